# Stitch the scan chains by placed location

set block [ord::get_db_block]
set clock_chains {clk 16 hclk 1}

# Scan flops by clock domain
foreach {clock count} $clock_chains {
  set flops($clock) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![info exists flops($clock)]} {
    error "scan stitch: [plain_name $inst] is clocked from '$clock'"
  }
  lappend flops($clock) [list $inst {*}[$inst getLocation]]
}

# Flop that feeds D, through buffers and inverters
proc data_source {inst} {
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

# The first stage of a two-flop synchronizer may go metastable, so no chain
# ends on one, where the tester would capture it directly. A stage is known by
# its name or by data that come from a flop of the other clock.
proc synchronizer_stage {inst} {
  if {[regexp {sync[^.]*\.meta(\[|\$|$)} [plain_name $inst]]} {
    return 1
  }
  set source [data_source $inst]
  if {$source eq ""} {
    return 0
  }
  return [expr {[clock_source [$source findITerm CLK]] ne [clock_source [$inst findITerm CLK]]}]
}

# Chains on one clock as west-to-east stripes of equal count. Each chain runs
# north up the west half of its stripe and back down the east half, so both
# ends lie near the south edge, where its pins are.
proc cut_stripes {flops count} {
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set chains {}
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * $total / $count}]
    set last [expr {($stripe + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    set order {}
    foreach entry [concat $up $down] {
      lappend order [lindex $entry 0]
    }
    set tail [llength $order]
    while {$tail > 0 && [synchronizer_stage [lindex $order [expr {$tail - 1}]]]} {
      incr tail -1
    }
    if {$tail == 0} {
      error "scan stitch: stripe $stripe holds only synchronizer stages"
    }
    set order [concat [lreplace $order [expr {$tail - 1}] [expr {$tail - 1}]] [list [lindex $order [expr {$tail - 1}]]]]
    lappend chains $order
  }
  return $chains
}

# Chain numbers per clock, west to east by their scan_in pin
set chain 0
foreach {clock count} $clock_chains {
  set candidates {}
  for {set index 0} {$index < $count} {incr index} {
    set pin [$block findBTerm "scan_in\[$chain\]"]
    if {$pin eq "NULL"} {
      error "scan stitch: no port scan_in\[$chain\]"
    }
    lappend candidates [list $chain [[$pin getBBox] xMin]]
    incr chain
  }
  set numbers($clock) {}
  foreach entry [lsort -integer -index 1 $candidates] {
    lappend numbers($clock) [lindex $entry 0]
  }
}
if {$chain != 17} {
  error "scan stitch: $chain chains planned, 17 expected"
}

# Net on an output pin, made if the pin drives nothing yet
proc output_net {iterm} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Removes a net that nothing reads any more, with the cells that drove it
proc remove_dead_logic {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_logic $input
    }
  }
}

# Wiring
# The scan outputs come tied low from synthesis. The tie and its buffer are
# removed and the last flop of each chain drives the port from its own net.
set report [open $build/scan_chains.txt w]
puts $report "# chain clock length polarity scan_in scan_out, then the cells from scan_in to scan_out"
foreach {clock count} $clock_chains {
  foreach number $numbers($clock) order [cut_stripes $flops($clock) $count] {
    set in_port [$block findBTerm "scan_in\[$number\]"]
    set out_port [$block findBTerm "scan_out\[$number\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$number\]"]
      $in_port connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net [$inst findITerm QN]]
    }

    set tie_net [$out_port getNet]
    $out_port disconnect
    remove_dead_logic $tie_net
    $out_port connect $net

    # SDFH has only QN, so every stage inverts
    set length [llength $order]
    set polarity [expr {$length % 2 ? "inverting" : "non-inverting"}]
    puts $report "chain $number $clock $length $polarity scan_in\[$number\] scan_out\[$number\]"
    foreach inst $order {
      puts $report "  [plain_name $inst]"
    }
    puts "scan stitch: chain $number on $clock, $length flops, $polarity"
  }
}
close $report
