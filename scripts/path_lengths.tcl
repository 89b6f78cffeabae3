# Lengths of the data-flow paths of a placed or final layout

source [file join [file dirname [info script]] .. flow common.tcl]

set stage 3_place
if {[info exists ::env(PSB_PATHS_STAGE)] && $::env(PSB_PATHS_STAGE) ne ""} {
  set stage $::env(PSB_PATHS_STAGE)
}
if {$stage ni {3_place 6_final}} {
  error "path_lengths: stage $stage is neither 3_place nor 6_final"
}

# Slow-corner timing
read_kit
read_db $build/$stage.odb
if {$stage eq "3_place"} {
  read_timing
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc $::env(PSB_SDC)
  set_propagated_clock [all_clocks]
  source $::kit_setrc
  match_signoff_timing
  read_spef $build/6_final.spef
}
if {[sta::unit_scale time] != 1e-12} {
  error "path_lengths: the timer's time unit is not 1 ps"
}
set block [ord::get_db_block]

proc pins_matching {patterns} {
  set pins [get_pins -quiet $patterns]
  if {[llength $pins] == 0} {
    error "path_lengths: no pin matches $patterns"
  }
  return $pins
}

proc input_ports {pattern} {
  set ports {}
  foreach port [get_ports -quiet $pattern] {
    if {[get_property $port direction] eq "input"} {
      lappend ports $port
    }
  }
  if {[llength $ports] == 0} {
    error "path_lengths: no input port matches $pattern"
  }
  return $ports
}

# Flip-flops and latches, macros left out
proc registers {pattern} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]
        && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend cells $cell
    }
  }
  if {[llength $cells] == 0} {
    error "path_lengths: no register matches $pattern"
  }
  return $cells
}

# Registers in the fan-in cone of the given nets, through logic alone
proc fanin_registers {nets} {
  set registers [dict create]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach driver [$net getITerms] {
      set master [[$driver getInst] getMaster]
      if {![$driver isOutputSignal] || [$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set registers [[$driver getInst] getName] 1
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  if {[dict size $registers] == 0} {
    error "path_lengths: no register drives [dict size $seen] nets"
  }
  return [get_cells [dict keys $registers]]
}

proc nets_of {pins} {
  lmap pin $pins {[sta::sta_to_db_pin $pin] getNet}
}

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    set location [$iterm getAvgXY]
  } else {
    set location [[$::block findBTerm [get_full_name $pin]] getFirstPinLocation]
  }
  lassign $location found x y
  if {!$found} {
    error "path_lengths: pin [get_full_name $pin] has no location"
  }
  return [list [microns $x] [microns $y]]
}

# Worst setup path between the given ends, as one row
proc worst_path {class args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    error "path_lengths: class $class finds no constrained path"
  }

  set length 0.0
  set previous ""
  foreach point [get_property $worst points] {
    set location [pin_location [get_property $point pin]]
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $location 0] - [lindex $previous 0])
                        + abs([lindex $location 1] - [lindex $previous 1])}]
    } else {
      set first $location
    }
    set previous $location
  }
  set direct [expr {abs([lindex $previous 0] - [lindex $first 0]) + abs([lindex $previous 1] - [lindex $first 1])}]
  return [list $class [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
    [get_property $worst slack] $length $direct]
}

set pool_reads [pins_matching u_queue.u_pool.g_bank*.u_*.u_macro/clk]
set rows {}

# Macro to macro
set write_pins {wd_in* we_in ce_in addr_in* w_mask_in*}
set writes {}
foreach macro {u_queue.u_pool.g_bank*.u_high.u_macro u_queue.u_table.u_*.u_macro} {
  foreach pin $write_pins {
    lappend writes $macro/$pin
  }
}
lappend rows [worst_path macro_to_macro -from $pool_reads -to [pins_matching $writes]]

# Same-station loop, worst bank
# The link read from the pool is registered before it addresses the next
# read, so the loop is timed as two paths through the link registers: those
# that drive the pool address and are reached from the pool.
set link_registers {}
foreach path_end [find_timing_paths -path_delay max -from $pool_reads \
    -to [fanin_registers [nets_of [pins_matching u_queue.u_pool.g_bank*.u_*.u_macro/addr_in*]]] \
    -group_path_count 1000 -endpoint_path_count 1] {
  lappend link_registers [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
}
set link_registers [get_cells [lsort -unique $link_registers]]
foreach segment {same_station_link same_station_address} {
  set worst($segment) ""
}
foreach bank {0 1 2 3} {
  set macros [format {u_queue.u_pool.g_bank\[%d\].u_*.u_macro} $bank]
  set bank_row(same_station_link) [worst_path same_station_link -from [pins_matching $macros/clk] -to $link_registers]
  set bank_row(same_station_address) [worst_path same_station_address -from $link_registers \
    -to [pins_matching $macros/addr_in*]]
  foreach segment {same_station_link same_station_address} {
    if {$worst($segment) eq "" || [lindex $bank_row($segment) 3] < [lindex $worst($segment) 3]} {
      set worst($segment) $bank_row($segment)
    }
  }
}
lappend rows $worst(same_station_link) $worst(same_station_address)

# Release bus
# The pool read is captured at E4 and reaches the output register by the
# east pins at E5, so the bus is timed as three paths: pool to capture
# register, capture to output register, output register to port.
set release_ports [get_ports -quiet mac_rel_desc*]
if {[llength $release_ports] == 0} {
  error "path_lengths: no port matches mac_rel_desc*"
}
set release_registers [fanin_registers [lmap port $release_ports {[$block findBTerm [get_full_name $port]] getNet}]]

# A capture register feeds one output register. The grant and the reset
# synchronizer feed them all and are left out.
set feeds [dict create]
foreach register $release_registers {
  set data [[sta::sta_to_db_inst $register] findITerm D]
  if {$data eq "NULL"} {
    error "path_lengths: output register [get_full_name $register] has no pin D"
  }
  foreach source [fanin_registers [list [$data getNet]]] {
    dict incr feeds [get_full_name $source]
  }
}
set capture_registers [get_cells [dict keys [dict filter $feeds value 1]]]
lappend rows [worst_path release_capture -from $pool_reads -to $capture_registers]
lappend rows [worst_path release_bus -from $capture_registers -to $release_registers]
lappend rows [worst_path release_out -from $release_registers -to $release_ports]

# Admission corner
set corner_macros {u_calendar.u_param.u_macro u_calendar.u_calendar.u_macro}
set corner_inputs {}
foreach macro $corner_macros {
  foreach pin $write_pins {
    lappend corner_inputs $macro/$pin
  }
}
set all_flops [registers *]
lappend rows [worst_path admission_read -from [pins_matching [lmap macro $corner_macros {string cat $macro /clk}]] \
  -to $all_flops]
lappend rows [worst_path admission_write -from $all_flops -to [pins_matching $corner_inputs]]

# Enqueue staging and AHB slave
lappend rows [worst_path enqueue_staging -from [input_ports dma_*] -to $all_flops]
lappend rows [worst_path ahb_slave -from [input_ports ahb_*] -to [registers u_ahb.*]]

# Report
set report_file $build/reports/path_lengths_$stage.txt
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "# $build/$stage.odb, slow corner, [expr {$stage eq "3_place" ? "placement estimate" : "6_final.spef"}]"
puts $report "# registers found: [llength $release_registers] drive the [llength $release_ports] mac_rel_desc ports,\
  [llength $capture_registers] capture the pool read for them, [llength $link_registers] hold the link"
puts $report [format "%-20s %-52s %-52s %9s %9s %9s" class startpoint endpoint slack_ps path_um direct_um]
foreach row $rows {
  lassign $row class start end slack length direct
  puts $report [format "%-20s %-52s %-52s %9.1f %9.1f %9.1f" $class $start $end $slack $length $direct]
}
close $report
puts "path_lengths: [llength $rows] classes measured in $report_file"
