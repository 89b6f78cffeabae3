# Hand-off views: timing models of one corner (PSB_CORNER slow, typical or
# fast), or the constraints of one mode (PSB_MODE func or shift)

source [file join [file dirname [info script]] common.tcl]
set views $build/views
file mkdir $views

if {[info exists ::env(PSB_MODE)]} {
  # Constraints of one mode
  # Sign-off reads the mode's SDC on the routed layout with its parasitics,
  # and the helper that the SDC sources ties each port budget to a register
  # at the mean clock arrival. write_sdc names that register, so the file
  # handed off reads without the helper.
  set mode $::env(PSB_MODE)
  define_corners slow fast
  foreach lib $::kit_libs_slow {
    read_liberty -corner slow $lib
  }
  foreach lib $::kit_libs_fast {
    read_liberty -corner fast $lib
  }
  read_db $build/6_final.odb
  read_spef $build/6_final.spef
  set ::clock_tree_built 1
  read_sdc $::env(PSB_SDC)
  set_propagated_clock [all_clocks]
  match_signoff_timing
  set sdc $views/gunnison_psb.$mode.sdc
  if {[info exists ::env(PSB_SDC_VIEW)]} {
    set sdc $views/$::env(PSB_SDC_VIEW)
  }
  write_sdc $sdc

  # The writer names the slow library on every driving cell. A session of
  # another corner cannot find it and stops reading the file there, so the
  # case analysis and derates after it would be lost. The cell name alone is
  # found at every corner.
  set stream [open $sdc]
  set written [read $stream]
  close $stream
  set drivers [regsub -all -line {^(set_driving_cell) -library \S+} $written {\1} written]
  if {[regexp -line {^\s*source\s} $written] || ![string match "*-reference_pin*" $written]} {
    error "views: $mode constraints still source a file or lost their reference pins"
  }
  set stream [open $sdc w]
  puts -nonewline $stream $written
  close $stream
  puts "views: $mode constraints written, $drivers driving cells without their library"
  exit
}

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
# set_driving_cell. The copy still sources the sign-off helper, so it stays
# out of the hand-off folder.
set reports $build/reports
file mkdir $reports
set stream [open $::env(PSB_SDC)]
set lines [split [read $stream] "\n"]
close $stream
set copy [open $reports/views_$corner.sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $copy $line
  }
}
close $copy
set ::clock_tree_built 1
read_sdc $reports/views_$corner.sdc
set_propagated_clock [all_clocks]
match_signoff_timing
read_spef $build/6_final.spef

write_timing_model -library_name gunnison_psb_$corner -cell_name gunnison_psb $views/gunnison_psb_$corner.lib
report_worst_slack -max
report_worst_slack -min

if {$corner ne "typical"} {
  exit
}

# Clock slew at the typical corner
# Sign-off holds ASAP7 clock pins to 60 ps here, and every pin of the
# tree is held to the same so that a trunk cannot hide a slow edge.
set_max_transition 60 -clock_path [all_clocks]
set report $reports/clock_slew_typical.txt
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

# Abstract
# The writer covers every layer in use with one rectangle over the whole
# die, which would also cover the process monitor's corner. That corner is
# cut out of each layer, so the top can place the monitor and route to it
# from the south and east on any layer.
set lef $views/gunnison_psb.lef
write_abstract_lef -bloat_occupied_layers $lef

set block [ord::get_db_block]
set die [$block getDieArea]
set corners {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    lappend corners [list [$box xMin] [$box yMax]]
  }
}
set corners [lsort -unique $corners]
if {[llength $corners] != 1} {
  error "views: expected one south-east corner among the routing obstructions, found [llength $corners]"
}
lassign [lindex $corners 0] corner_left corner_top
set width [microns [expr {[$die xMax] - [$die xMin]}]]
set height [microns [expr {[$die yMax] - [$die yMin]}]]
set left [microns [expr {$corner_left - [$die xMin]}]]
set top [microns [expr {$corner_top - [$die yMin]}]]
set outline [list [list 0 0 $left $height] [list $left $top $width $height]]

set stream [open $lef]
set lines [split [read $stream] "\n"]
close $stream
set rewritten {}
set in_obstructions 0
set layers 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {!$in_obstructions} {
    lappend rewritten $line
    set in_obstructions [expr {$words eq "OBS"}]
    continue
  }
  switch -- [lindex $words 0] {
    LAYER {
      lappend rewritten $line
      incr layers
    }
    RECT {
      set whole [list 0 0 $width $height]
      foreach value [lrange $words 1 4] expected $whole {
        if {abs($value - $expected) > 0.0005} {
          error "views: the abstract's obstruction '$line' is not the whole die"
        }
      }
      foreach rect $outline {
        lappend rewritten [format "     RECT  %s ;" [lmap value $rect {format %.3f $value}]]
      }
    }
    END {
      lappend rewritten $line
      set in_obstructions 0
    }
    default {
      error "views: unexpected line in the abstract's obstructions: $line"
    }
  }
}
if {$layers == 0} {
  error "views: the abstract has no obstructions"
}
set stream [open $lef w]
puts -nonewline $stream [join $rewritten "\n"]
close $stream
puts [format "views: corner %.3f %.3f to %.3f %.3f cut from the obstructions on %d layers" \
  $left 0 $width $top $layers]

# Netlist and parasitics
file copy -force $build/6_final.v $views/gunnison_psb.v
file copy -force $build/6_final.spef $views/gunnison_psb.spef

if {$over > 0} {
  error "views: $over slew checks over at the typical corner, see $report"
}
