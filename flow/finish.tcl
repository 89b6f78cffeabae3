# Fill, final database and netlist, parasitics and final timing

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
read_db $build/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(PSB_SDC)
set_propagated_clock [all_clocks]
source $::kit_setrc
set_extraction_rules_file $::kit_rcx_rules
match_signoff_timing

# Fill
# Every row is filled, as the ASAP7 deck expects, with fillers of each
# threshold so that the implant layers stay continuous beside every cell.
# Decap cells are left out because they can break spacing to wires that are
# already routed.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $reports/6_check_placement.txt

# Final checks on the layout
drt::check_drc -output_file $reports/6_drc.rpt
set markers 0
set stream [open $reports/6_drc.rpt]
foreach line [split [read $stream] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $stream
puts "finish: $markers design-rule markers"

# Every port keeps its buffer
set bare 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$net getITerms] {
    if {![string match BUF* [[[$pin getInst] getMaster] getName]]} {
      puts "finish: port [$bterm getName] meets [[$pin getInst] getName] with no buffer between"
      incr bare
      break
    }
  }
}

if {$markers > 0 || $bare > 0} {
  error "finish: the final layout has $markers design-rule markers and $bare ports without a buffer"
}

# Final database and netlist
# Both are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $build/6_final.v
write_sdc $build/6_final.sdc

# Parasitics
extract_parasitics -ext_model_file $::kit_rcx_rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

# Final timing at both corners
foreach corner {slow fast} {
  puts "finish: $corner corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/6_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/6_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.txt
report_clock_skew > $reports/6_clock.txt
report_clock_latency >> $reports/6_clock.txt
report_design_area

