# Level gunnison_psb, release 1.3: outline, macro arrangement, pin ranges,
# supply straps and spare-cell grid
#
# Read by the floorplan, grid, placement and clock-tree stages, which are
# shared with the other levels, and by scripts/check_floorplan.py, which
# reads the 'set psb_level(...)' lines. Lengths are in um.

# Outline
# The outline is fixed at the RTL freeze. Its core is the one that 53% of
# cells and macros over the core less the keep-out gave for the frozen scan
# netlist, at 1.3:1, so a later netlist changes the utilization and not the
# outline. The margin between core and die is four rows.
set psb_level(core_width) 189.432
set psb_level(core_height) 145.800
set psb_level(margin) 1.080
set psb_level(keepout) 30.0
# utilization at placement by the specification's measure, spares included
set psb_level(utilization_max) 0.55

# Ports
# The positions are those of the released abstract, read from the pin table,
# so a new netlist cannot move a pin that the top has wired to.
set psb_level(pin_table) flow/levels/gunnison_psb.pins.txt
set psb_level(strap_table) flow/levels/gunnison_psb.straps.txt

# Supply straps on M8 and M9: width, spacing, pitch and offset
# M8 and M9 are as wide as the deck allows (2 um) and repeat every 10.8 um,
# with VDD 5.4 um past VSS. The top feeds the block over every fourth M8
# strap, so these offsets and pitches also fix the feed points that the
# sign-off configuration lists.
set psb_level(m8_straps) {2.0 3.4 10.8 2.7}
set psb_level(m9_straps) {2.0 3.4 10.8 2.7}

# The top's Pad rows: net, first row (die y) and row count, every 43.2 um
# The floorplan check holds the sign-off configuration's feed points to the
# crossings of these rows' M8 straps with the M9 straps.
set psb_level(feed_rows) {VSS 3.78 4 VDD 9.18 4}

# Placement density: the cells fill a third of the free core
set psb_level(place_density) 0.6

# Spare islands: columns and rows of a regular grid over the core
set psb_level(spare_grid) {6 4}

# Macro arrangement
# Returns role, x, y and orientation of each macro, core-relative and before
# the floorplan snaps x to the site grid and y to the M4 track pitch. Roles:
# pool<bank>,lo and pool<bank>,hi, table,lo and table,hi, params and wheel.
# Each 128-bit word is a facing pair, lo mirrored so that its pins face the
# channel. The pool is two rows of two pairs on either side of a street; the
# queue table hangs below the east end of the street, so the lower pool row
# starts high enough for it to clear the keep-out by its halo; the TWT
# parameters and the calendar stand in the north-east corner.
proc level_arrangement {macro_width macro_height wheel_width site_width} {
  set core_width $::psb_level(core_width)
  set core_height $::psb_level(core_height)
  set keepout $::psb_level(keepout)
  set channel [expr {round(14.0 / $site_width) * $site_width}]
  set back_gap [expr {round(2.0 / $site_width) * $site_width}]
  set street 10.0
  set west_strip 20.0
  set table_gap 4.0
  set pair_width [expr {2 * $macro_width + $channel}]
  set pool_width [expr {2 * $pair_width + $back_gap}]
  set pool_height [expr {2 * $macro_height + $street}]

  set lower_row [expr {max(($core_height - $pool_height) / 2.0, $keepout + 2.0)}]
  set upper_row [expr {$lower_row + $macro_height + $street}]

  # The strip over the pool holds the AHB slave and needs rows long enough
  # for taps, so a core too low for the pool stack stops here.
  set north_strip [expr {$core_height - $upper_row - $macro_height}]
  if {$north_strip < 14.0} {
    error [format "floorplan: %.1f um over the pool, rows under 14 um get no taps" $north_strip]
  }

  set places {}
  foreach {bank row column} [list 0 $upper_row 0 1 $upper_row 1 2 $lower_row 0 3 $lower_row 1] {
    set x [expr {$west_strip + $column * ($pair_width + $back_gap)}]
    lappend places pool$bank,lo $x $row MY
    lappend places pool$bank,hi [expr {$x + $macro_width + $channel}] $row R0
  }
  set table_x [expr {$west_strip + $pool_width + $table_gap}]
  lappend places table,lo $table_x $lower_row MY
  lappend places table,hi [expr {$table_x + $macro_width + $channel}] $lower_row R0
  set corner_x [expr {$core_width - $macro_width - $channel - $wheel_width}]
  set corner_y [expr {$core_height - $macro_height}]
  lappend places params $corner_x $corner_y MY
  lappend places wheel [expr {$core_width - $wheel_width}] $corner_y R0
  return $places
}

# Soft blockages at the outer channel mouths: pair and side. The mouths on
# the street stay open for the bank mux.
set psb_level(mouths) {pool0 north pool1 north pool2 south pool3 south table south corner south}

# Port ranges by edge, die coordinates, once the macros stand
# mac_* leave the east edge between the keep-out and the corner macros,
# dma_* the west edge beside the pool, ahb_* the north edge west of the queue
# table, and scan, clocks and resets the south edge west of the keep-out.
proc level_pin_ranges {} {
  global core_x core_y core_right macro_inst
  set keepout $::psb_level(keepout)
  set pool_low [microns [[$macro_inst(pool2,lo) getBBox] yMin]]
  set pool_high [microns [[$macro_inst(pool0,lo) getBBox] yMax]]
  return [list \
    east [list [expr {$core_y + $keepout + 2.0}] [expr {[microns [[$macro_inst(params) getBBox] yMin]] - 2.0}]] \
    west [list $pool_low $pool_high] \
    north [list [expr {$core_x + 20.0}] [microns [[$macro_inst(table,lo) getBBox] xMin]]] \
    south [list [expr {$core_x + 2.0}] [expr {$core_right - $keepout - 2.0}]]]
}
