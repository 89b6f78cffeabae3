# Outline, macros, keep-out, rows, taps, power grid, pins and scan flops

source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $build/synth.v
link_design gunnison_psb

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# Outline and macro record, in the log and in the reports
file mkdir $build/reports
set record [open $build/reports/2_floorplan.txt w]
proc note {line} {
  puts "floorplan: $line"
  puts $::record $line
}

# Area of the scan netlist
# Flops are counted at their scan twin's size because the swap follows the
# floorplan, so the outline is sized for the netlist that is placed.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline, from the level's description
set core_width $psb_level(core_width)
set core_height $psb_level(core_height)
set keepout $psb_level(keepout)
foreach lib [$db getLibs] {
  if {[$lib findSite $::kit_site] ne "NULL"} {
    set site [$lib findSite $::kit_site]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
foreach {size step} [list $core_width $site_width $core_height $row_height $psb_level(margin) $row_height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "floorplan: size $size is off the $step um grid"
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_area - $keepout * $keepout)}]
note [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
note [format "core %.3f x %.3f um = %.1f um2, utilization %.4f" $core_width $core_height $core_area $utilization]

# The grid has no ring, so the die margin only keeps the edge pins clear of
# the straps, which stop at the core.
set margin $psb_level(margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
note [format "die %.3f x %.3f um = %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
initialize_floorplan -site $::kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::kit_tracks

set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# Macros by master and hierarchy
set pool {}
set table {}
set params {}
set wheel {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {$master eq "fakeram_256x64" && [regexp {^u_queue\..*pool} $name]} {
    lappend pool $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {^u_queue\.} $name]} {
    lappend table $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {^u_calendar\.} $name]} {
    lappend params $inst
  } elseif {$master eq "fakeram7_256x32" && [regexp {^u_calendar\.} $name]} {
    lappend wheel $inst
  } else {
    error "floorplan: macro $name ($master) belongs to no group"
  }
}
foreach {group count} [list pool 8 table 2 params 1 wheel 1] {
  if {[llength [set $group]] != $count} {
    error "floorplan: found [llength [set $group]] macros for $group, expected $count"
  }
}

# Half of a 128-bit word, from the wrapper's instance name
proc word_half {inst} {
  set name [plain_name $inst]
  if {[regexp {(^|[._])(low|lo)([._]|$)} $name]} {
    return lo
  }
  if {[regexp {(^|[._])(high|hi)([._]|$)} $name]} {
    return hi
  }
  error "floorplan: cannot tell the half of $name"
}

foreach inst $pool {
  if {![regexp {bank\D*(\d)} [plain_name $inst] -> bank]} {
    error "floorplan: no bank number in [plain_name $inst]"
  }
  set pool_macro($bank,[word_half $inst]) $inst
}
foreach inst $table {
  set table_macro([word_half $inst]) $inst
}
if {[array size pool_macro] != 8 || [array size table_macro] != 2} {
  error "floorplan: pool or queue-table halves do not pair up"
}

# Macro arrangement, from the level's description
# x steps on the site grid. y steps on the M4 track pitch from the die
# origin, so the macro pins, which sit on that pitch inside the macro, line
# up with the tracks.
set macro_width [microns [[$pool_macro(0,lo) getMaster] getWidth]]
set macro_height [microns [[$pool_macro(0,lo) getMaster] getHeight]]
set wheel_width [microns [[[lindex $wheel 0] getMaster] getWidth]]
set track_pitch 0.048

foreach bank {0 1 2 3} {
  foreach half {lo hi} {
    set macro_inst(pool$bank,$half) $pool_macro($bank,$half)
  }
}
foreach half {lo hi} {
  set macro_inst(table,$half) $table_macro($half)
}
set macro_inst(params) [lindex $params 0]
set macro_inst(wheel) [lindex $wheel 0]

proc place_at {inst x y orient} {
  global core_x core_y site_width track_pitch
  set x [expr {round($x / $site_width) * $site_width + $core_x}]
  set y [expr {floor(($core_y + $y) / $track_pitch) * $track_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set placed_roles {}
foreach {role x y orient} [level_arrangement $macro_width $macro_height $wheel_width $site_width] {
  if {![info exists macro_inst($role)]} {
    error "floorplan: the arrangement names role $role, which no macro has"
  }
  if {$role in $placed_roles} {
    error "floorplan: the arrangement places $role twice"
  }
  place_at $macro_inst($role) $x $y $orient
  lappend placed_roles $role
}
if {[llength $placed_roles] != [array size macro_inst]} {
  error "floorplan: the arrangement places [llength $placed_roles] of [array size macro_inst] macros"
}

# Macro legality
set macros [concat $pool $table $params $wheel]
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: macro [plain_name $inst] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "floorplan: macro [plain_name $inst] is off the manufacturing grid"
  }
  if {[lsearch {R0 MY} [$inst getOrient]] < 0} {
    error "floorplan: macro [plain_name $inst] is in [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: macros [plain_name $inst] and [plain_name $other] overlap"
    }
  }
  note [format "%-44s %-3s %8.3f %8.3f" [plain_name $inst] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}

# Process monitor keep-out
# Routing is blocked on every layer out to the die corner, since the monitor
# owns that corner of the parent's floorplan too.
set keepout_box [list [dbu [expr {$core_right - $keepout}]] [dbu $core_y] [dbu $core_right] [dbu [expr {$core_y + $keepout}]]]
odb::dbBlockage_create $block {*}$keepout_box
set die [$block getDieArea]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [lindex $keepout_box 0] [$die yMin] [$die xMax] [lindex $keepout_box 3]
  }
}

# Wires from the east pins and the release register bank turn round the
# keep-out's north-west corner, where the blocked layers halve the gcells'
# tracks. A soft band of 3 um along its north and west sides keeps the placer
# from packing pins into those gcells.
set band [dbu 3.0]
[odb::dbBlockage_create $block [expr {[lindex $keepout_box 0] - $band}] [lindex $keepout_box 3] \
  [lindex $keepout_box 2] [expr {[lindex $keepout_box 3] + $band}]] setSoft
[odb::dbBlockage_create $block [expr {[lindex $keepout_box 0] - $band}] [lindex $keepout_box 1] \
  [lindex $keepout_box 0] [lindex $keepout_box 3]] setSoft

# Rows stop at the keep-out, which tapcell cuts only around macros
set keepout_left [lindex $keepout_box 0]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [lindex $keepout_box 3] || [$box xMax] <= $keepout_left} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($keepout_left - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $spacing
}

# Soft blockages at the outer channel mouths
# The placer would fill the mouths with logic and leave no way into the
# channel for its wires. The mouths on the street stay open for the bank mux.
set mouth_depth [dbu 4.0]
proc block_mouth {lo hi side} {
  global block mouth_depth
  set x1 [[$lo getBBox] xMax]
  set x2 [[$hi getBBox] xMin]
  if {$side eq "north"} {
    set y1 [[$lo getBBox] yMax]
    set y2 [expr {$y1 + $mouth_depth}]
  } else {
    set y2 [[$lo getBBox] yMin]
    set y1 [expr {$y2 - $mouth_depth}]
  }
  [odb::dbBlockage_create $block $x1 $y1 $x2 $y2] setSoft
}

foreach {pair side} $psb_level(mouths) {
  if {$pair eq "corner"} {
    block_mouth $macro_inst(params) $macro_inst(wheel) $side
  } else {
    block_mouth $macro_inst($pair,lo) $macro_inst($pair,hi) $side
  }
}

# Rows and taps
# ASAP7 wants a tap within 30 um along both wells. The halo keeps rows off
# the macro edges, and row pieces too short for a tap are dropped.
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.08 -halo_width_y 1.08

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

# Pins by interface
# Each port is placed where the level's pin table has it, and still has to
# lie in its interface's range, which the level's description gives.
set ranges [level_pin_ranges]
lassign [dict get $ranges east] east_low east_high
lassign [dict get $ranges west] west_low west_high
lassign [dict get $ranges north] north_low north_high
lassign [dict get $ranges south] south_low south_high

set pin_table $psb_level(pin_table)
set table_file [open $pin_table]
set table_pins [dict create]
while {[gets $table_file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name layer x_low y_low x_high y_high
  dict set table_pins $name [list $layer $x_low $y_low $x_high $y_high]
}
close $table_file

set placed_count 0
foreach bterm [$block getBTerms] {
  set name [plain_name $bterm]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  if {![dict exists $table_pins $name]} {
    error "floorplan: port $name is not in $pin_table"
  }
  lassign [dict get $table_pins $name] layer x_low y_low x_high y_high
  set x [expr {($x_low + $x_high) / 2.0}]
  set y [expr {($y_low + $y_high) / 2.0}]
  switch -regexp -- $name {
    {^mac_} { set inside [expr {abs($x_high - $die_width) < 0.001 && $y >= $east_low && $y <= $east_high}] }
    {^dma_} { set inside [expr {abs($x_low) < 0.001 && $y >= $west_low && $y <= $west_high}] }
    {^ahb_} { set inside [expr {abs($y_high - $die_height) < 0.001 && $x >= $north_low && $x <= $north_high}] }
    {^(scan_|clk$|hclk$|rst_n$|hresetn$)} { set inside [expr {abs($y_low) < 0.001 && $x >= $south_low && $x <= $south_high}] }
    default { error "floorplan: port $name belongs to no edge" }
  }
  if {!$inside} {
    error "floorplan: port $name at ($x, $y) in $pin_table lies outside its interface's range (die $die_width x $die_height, east $east_low-$east_high, west $west_low-$west_high, north $north_low-$north_high, south $south_low-$south_high)"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
  incr placed_count
}
if {$placed_count != [dict size $table_pins]} {
  error "floorplan: $pin_table has [dict size $table_pins] ports, the netlist $placed_count"
}
note "$placed_count ports placed from $pin_table"

# Scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

close $record
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
