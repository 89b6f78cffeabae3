# Hand-off views of one corner (PSB_CORNER slow, typical or fast)

source [file join [file dirname [info script]] common.tcl]
set views $build/views
file mkdir $views

# One corner a session. With several loaded, every view takes the slow
# corner's clock-to-output, which hides hold at the top.
set corner $::env(PSB_CORNER)
switch -- $corner {
  slow { set libs $::kit_libs_slow }
  typical { set libs $::kit_libs_typical }
  fast { set libs $::kit_libs_fast }
  default { error "views: unknown corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build/6_final.odb

# Constraints without driving cells
# The timing model would count the clock port's driving cell into every
# arc, about 25 ps, so the views are made from a copy of the SDC without
# set_driving_cell.
set stream [open $::env(PSB_SDC)]
set lines [split [read $stream] "\n"]
close $stream
set copy [open $views/views_$corner.sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $copy $line
  }
}
close $copy
set ::clock_tree_built 1
read_sdc $views/views_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

write_timing_model -library_name gunnison_psb_$corner -cell_name gunnison_psb $views/gunnison_psb_$corner.lib
report_worst_slack -max
report_worst_slack -min

if {$corner eq "typical"} {
  # Clock slew at the typical corner
  # Sign-off holds ASAP7 clock pins to 60 ps here, and every pin of the
  # tree is held to the same so that a trunk cannot hide a slow edge.
  set_max_transition 60 -clock_path [all_clocks]
  set report $views/clock_slew_typical.txt
  report_check_types -max_slew -violators > $report
  report_check_types -max_slew -verbose >> $report
  set over 0
  set read 0
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[string match *VIOLATED* $line]} {
      incr over
    }
    if {[regexp {\((MET|VIOLATED)\)} $line]} {
      incr read
    }
  }
  close $stream
  if {$read == 0} {
    error "views: no slew check in $report"
  }
  puts "views: $over slew checks over at the typical corner"

  # Abstract, netlist, parasitics and constraints
  write_abstract_lef -bloat_occupied_layers $views/gunnison_psb.lef
  file copy -force $build/6_final.v $views/gunnison_psb.v
  file copy -force $build/6_final.spef $views/gunnison_psb.spef
  file copy -force $build/6_final.sdc $views/gunnison_psb.sdc

  if {$over > 0} {
    error "views: $over slew checks over at the typical corner, see $report"
  }
}
