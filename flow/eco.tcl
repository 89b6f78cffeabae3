# Timing ECO on the routed database: repair on extracted wires, then route
# the touched nets again

source [file join [file dirname [info script]] common.tcl]
set reports $build/reports
file mkdir $reports

define_corners slow fast
foreach lib $::kit_libs_slow {
  read_liberty -corner slow $lib
}
foreach lib $::kit_libs_fast {
  read_liberty -corner fast $lib
}
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(PSB_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $::kit_setrc
set_extraction_rules_file $::kit_rcx_rules
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}
match_signoff_timing
hold_margin_at_inputs

set block [ord::get_db_block]

proc read_extraction {name} {
  global reports
  extract_parasitics -ext_model_file $::kit_rcx_rules
  write_spef $reports/$name.spef
  read_spef $reports/$name.spef
}

proc report_corners {} {
  foreach corner {slow fast} {
    puts "eco: $corner corner"
    report_checks -path_delay min_max -scenes $corner -format slack_only
  }
}

read_extraction 5_eco_before
report_corners

# Margins of the ECO
# The setup margin stays small: the misses left by now are a few ps. The
# hold aim lies just under zero, since any hold aim at or above zero has
# the routed repair pad every end that meets hold narrowly (about 1,100
# buffers here) as soon as a round runs for some other reason, such as one
# pin at its slew limit.
set setup_margin 5
set hold_margin -0.01

if {[llength [info commands hook_routed_repair]]} {
  # The tool's own rounds of repair, routing and extraction
  hook_routed_repair $setup_margin $hold_margin
} else {
  # Cells as they stand, to find what the repair touches
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement

  # New, moved and resized cells lose the wires of their nets, which the
  # detailed router then routes again. Supply nets keep theirs.
  set touched {}
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[info exists before([$inst getName])] && $before([$inst getName]) eq $now} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route \
    -output_drc $reports/5_eco_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1
}
global_connect

# Checks
drt::check_drc -output_file $reports/5_eco_check_drc.rpt
set markers 0
set stream [open $reports/5_eco_check_drc.rpt]
foreach line [split [read $stream] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $stream

set bare 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$net getITerms] {
    if {![string match BUF* [[[$pin getInst] getMaster] getName]]} {
      puts "eco: port [$bterm getName] meets [[$pin getInst] getName] with no buffer between"
      incr bare
      break
    }
  }
}
puts "eco: $markers design-rule markers, $bare ports without a buffer"

write_db $build/5_eco.odb
write_def $build/5_eco.def

read_extraction 5_eco_after
report_corners
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/5_eco_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/5_eco_hold.txt
report_design_area

if {$markers > 0 || $bare > 0} {
  error "eco: the layout has $markers design-rule markers and $bare ports without a buffer"
}
