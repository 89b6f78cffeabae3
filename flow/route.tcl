# Global route, repair on routed estimates, antennas and detailed route

source [file join [file dirname [info script]] common.tcl]
set reports $build/reports
file mkdir $reports

# Slow corner for setup, fast corner for hold
define_corners slow fast
foreach lib $::kit_libs_slow {
  read_liberty -corner slow $lib
}
foreach lib $::kit_libs_fast {
  read_liberty -corner fast $lib
}
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(PSB_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $::kit_setrc
set_extraction_rules_file $::kit_rcx_rules
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}
match_signoff_timing
hold_margin_at_inputs

set block [ord::get_db_block]

# Routing layers
# Signals stay on M2 to M7 (M1 only for pin access) and the tree on M4 to
# M7. M8 and M9 hold the supply straps alone.
set_routing_layers -signal M2-M7 -clock M4-M7

# A fifth of each layer's tracks is kept back for detailed routing, less
# than the platform's quarter, which overflowed beside the queue table.
set reserve 0.2
set_global_routing_layer_adjustment M2-M7 $reserve

# Ports that meet logic with no buffer between. Setup repair removes such
# buffers where that gains time, but sign-off wants one at every port.
proc bare_ports {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$net getITerms] {
      if {![string match BUF* [[[$pin getInst] getMaster] getName]]} {
        lappend bare $net
        break
      }
    }
  }
  return $bare
}

# Tracks over the reserve, summed over the congestion report's gcell
# edges, and the edges whose usage is beyond all their tracks. The report
# gives each edge's capacity after the reserve is taken off. The router
# writes the report only when some edge is over that capacity.
proc global_overflow {report} {
  global reserve
  set overflow 0
  set beyond 0
  if {![file exists $report]} {
    return [list 0 0]
  }
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage tracks]} {
      incr overflow $tracks
      if {$usage > floor($capacity / (1.0 - $reserve))} {
        incr beyond
      }
    }
  }
  close $stream
  return [list $overflow $beyond]
}

proc route_globally {report args} {
  file delete $report
  global_route -congestion_report_file $report -allow_congestion {*}$args
  return [global_overflow $report]
}

# Global route
# The route may end with overflow, which is judged after the repair.
set congestion $reports/5_groute_congestion.rpt
lassign [route_globally $congestion -verbose] overflow beyond
puts "route: global-route overflow $overflow, $beyond edges beyond their tracks"

estimate_parasitics -global_routing
puts "route: before repair on global routes"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 15
foreach net [bare_ports] {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name port_buffer
}
detailed_placement
lassign [route_globally $congestion -end_incremental] overflow beyond
global_connect

# The incremental route moves only the nets that the repair touched. Where
# it leaves an edge beyond its tracks (one edge by one track at a macro's pin
# edge in a 900 MHz build), every net is routed again once.
if {$beyond > 0} {
  puts "route: $beyond edges beyond their tracks after the incremental route, routing every net again"
  lassign [route_globally $congestion] overflow beyond
}

estimate_parasitics -global_routing
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "route: after repair, overflow %d, %d edges beyond their tracks, setup %.1f ps, hold %.1f ps" \
  $overflow $beyond $setup_slack $hold_slack]
report_tns -max
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/5_groute_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/5_groute_hold.txt
report_design_area
write_db $build/5_groute.odb
write_def $build/5_groute.def

# Gate before detailed routing
# Detailed routing starts only when no gcell edge is beyond its tracks and
# setup is within 25 ps, which routed extraction usually recovers. A few
# edges over the 20% reserve are left to the detailed router, which uses
# that reserve for its own detours. A worse result is mended at placement
# or in the tree instead.
if {$beyond > 0} {
  error "route: global route left $beyond edges beyond their tracks, see $congestion"
}
if {$setup_slack < -25.0} {
  error "route: setup misses by [expr {-$setup_slack}] ps at global route"
}

# Antennas
# The technology LEF carries no antenna rules and the kit no diode, so any
# repair is by metal bridges alone.
repair_antennas -jumper_only
check_antennas -report_file $reports/5_antennas.txt

# Detailed route
detailed_route \
  -output_drc $reports/5_route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -droute_end_iter 64 \
  -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "route: $violations router violations after detailed route"

# The process monitor's keep-out holds no wire or via
set core [$block getCoreArea]
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$core xMax] && [$box yMin] == [$core yMin]} {
    set keepout $box
  }
}
if {$keepout eq {}} {
  error "route: no keep-out blockage in the database"
}
proc overlaps {box x1 y1 x2 y2} {
  return [expr {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]}]
}
set intruders 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set reach [$wire getBBox]
  if {![overlaps $keepout [$reach xMin] [$reach yMin] [$reach xMax] [$reach yMax]]} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[overlaps $keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      incr intruders
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr intruders
      }
    }
  }
}
puts "route: $intruders wire and via shapes in the keep-out"

write_db $build/5_route.odb
write_def $build/5_route.def

if {$intruders > 0} {
  error "route: $intruders shapes lie in the process monitor's keep-out"
}
if {$violations > 0} {
  error "route: $violations router violations remain, see $reports/5_route_drc.rpt"
}
