# Level gunnison_psb_c, release 2.0, the compact derivative: outline, macro
# arrangement, pin ranges, supply straps and spare-cell grid
#
# Read by the floorplan, grid, placement and clock-tree stages, which are
# shared with release 1.3, and by scripts/check_floorplan.py, which reads the
# 'set psb_level(...)' lines. Lengths are in um, core-relative unless said.

# Outline
# Release 1.3's scan netlist and spares at placement plus the macros come to
# 14,250.0 um2 (6,120.0 + 54.2 + 8,075.8). At the derivative's own target of
# 65% over the core less the 900 um2 keep-out, the core is 22,823.1 um2; at
# 1.3:1 that is 172.249 x 132.499 um, snapped to the nearest site (0.054) and
# row (0.27): 172.260 x 132.570 um, 0.6496. The die adds 1.3's four-row margin:
# 174.420 x 134.730 um, 23,499.6 um2.
set psb_level(core_width) 172.260
set psb_level(core_height) 132.570
set psb_level(margin) 1.080
set psb_level(keepout) 30.0
# utilization at placement by the specification's measure, spares included
set psb_level(utilization_min) 0.645
set psb_level(utilization_max) 0.655

# Ports: the first table by the derivative's rule (scripts/pin_rule.py)
set psb_level(pin_table) flow/levels/gunnison_psb_c.pins.txt
set psb_level(strap_table) flow/levels/gunnison_psb_c.straps.txt

# Supply straps on M8 and M9: width, spacing, pitch and offset
# 1.3's widths and pitch. The offsets put a VSS strap 1.35 um into the core
# on both layers, so that four VSS feed rows 43.2 um apart fit the 132.57 um
# core and VDD, 5.4 um further on, gets three.
set psb_level(m8_straps) {2.0 3.4 10.8 1.35}
set psb_level(m9_straps) {2.0 3.4 10.8 1.35}

# The top's Pad rows: net, first row (die y) and row count, every 43.2 um
# The floorplan check holds the sign-off configuration's feed points to the
# crossings of these rows' M8 straps with the M9 straps.
set psb_level(feed_rows) {VSS 2.43 4 VDD 7.83 3}

# Corner pair's clock buffers
# VDD has no feed row above die y 94.23, 39 um below the north edge, where
# the corner macros' clock pins lie. With their two BUFx24 beside those pins
# the channel's top row read 7.3 mV of drop (1.04%). They stand on a row
# just above that feed row instead (die y 96.08) and drive the pins up the
# channel.
set psb_level(corner_buffer_y) 95.0

# Placement density
# The cells fill 45% of the free core. At 1.3's 0.6 the placer spread the
# units over the whole core: the TSF compare into the queue table's enable
# ran about 450 um from the TSF register through the south band and back
# (-126 ps at placement). A target of 0.85 keeps each unit together.
set psb_level(place_density) 0.85

# Spare islands: columns and rows of a regular grid over the core
set psb_level(spare_grid) {6 4}

# Macro arrangement
# Returns role, x, y and orientation of each macro, before the floorplan
# snaps x to the site grid and y to the M4 track pitch. Each 128-bit word is
# a facing pair, lo mirrored so that its pins face a 14 um channel.
# - The pool: two rows of two pairs either side of a 10 um street, where the
#   bank mux and the admit decision sit, 12 um in from the west edge so that
#   the enqueue staging stands between the pool and the west pins.
# - The queue table below the east end of the street, 2 um east of the pool
#   and 2 um above the keep-out, its channel opening north into the street:
#   the E4 write leaves the street straight into its mouth.
# - The TWT parameters and the calendar (the admission corner) in the
#   north-east, flush with the north edge and above the table's west part,
#   so that between the table and them the street runs on east, 16.6 um
#   high, to the release register and the east pins.
# - The lower pool row stands 24.5 um up: the strip above the pool is then
#   14.07 um high for the AHB slave, and the band below it holds the
#   active table's logic, as in 1.3.
proc level_arrangement {macro_width macro_height wheel_width site_width} {
  set core_width $::psb_level(core_width)
  set core_height $::psb_level(core_height)
  set keepout $::psb_level(keepout)
  set channel [expr {round(14.0 / $site_width) * $site_width}]
  set back_gap [expr {round(2.0 / $site_width) * $site_width}]
  set street 10.0
  set west_strip 12.0
  set table_gap 2.0
  set pair_width [expr {2 * $macro_width + $channel}]
  set pool_width [expr {2 * $pair_width + $back_gap}]

  set lower_row 24.5
  set upper_row [expr {$lower_row + $macro_height + $street}]
  set north_strip [expr {$core_height - $upper_row - $macro_height}]
  if {$north_strip < 14.0} {
    error [format "floorplan: %.2f um over the pool, under the 14 um for the AHB slave" $north_strip]
  }

  set places {}
  foreach {bank row column} [list 0 $upper_row 0 1 $upper_row 1 2 $lower_row 0 3 $lower_row 1] {
    set x [expr {$west_strip + $column * ($pair_width + $back_gap)}]
    lappend places pool$bank,lo $x $row MY
    lappend places pool$bank,hi [expr {$x + $macro_width + $channel}] $row R0
  }
  set table_x [expr {$west_strip + $pool_width + $table_gap}]
  set table_y [expr {$keepout + 2.0}]
  if {$table_y + $macro_height > $lower_row + $macro_height + $street} {
    error "floorplan: the queue table's mouth would stand above the street"
  }
  lappend places table,lo $table_x $table_y MY
  lappend places table,hi [expr {$table_x + $macro_width + $channel}] $table_y R0
  set corner_y [expr {$core_height - $macro_height}]
  lappend places params $table_x $corner_y MY
  lappend places wheel [expr {$table_x + $macro_width + $channel}] $corner_y R0
  return $places
}

# Soft blockages at the outer channel mouths: pair and side. The mouths on
# the street stay open for the bank mux and the queue-table write.
set psb_level(mouths) {pool0 north pool1 north pool2 south pool3 south table south corner south}

# Port ranges by edge, die coordinates, once the macros stand
# mac_* on the east edge from 2 um above the keep-out to 2 um under the
# north edge, dma_* on the west edge beside the pool, ahb_* on the north edge
# west of the admission corner, and scan, clocks and resets on the south
# edge west of the keep-out.
proc level_pin_ranges {} {
  global core_x core_y core_right core_top macro_inst
  set keepout $::psb_level(keepout)
  set pool_low [microns [[$macro_inst(pool2,lo) getBBox] yMin]]
  set pool_high [microns [[$macro_inst(pool0,lo) getBBox] yMax]]
  return [list \
    east [list [expr {$core_y + $keepout + 2.0}] [expr {$core_top - 2.0}]] \
    west [list $pool_low $pool_high] \
    north [list [expr {$core_x + 2.0}] [microns [[$macro_inst(params) getBBox] xMin]]] \
    south [list [expr {$core_x + 2.0}] [expr {$core_right - $keepout - 2.0}]]]
}
