# Kit and helpers shared by the layout stages

set build $::env(PSB_BUILD)
source $::env(PSB_KIT)/kit.tcl
# The level's outline, macro arrangement, pins, straps and spare grid
source $::env(PSB_LEVEL)
set_thread_count $::env(PSB_THREADS)

# Technology and cells
proc read_kit {} {
  read_lef $::kit_tech_lef
  foreach lef $::kit_cell_lefs {
    read_lef $lef
  }
  foreach lef $::kit_macro_lefs {
    read_lef $lef
  }
  foreach lib $::kit_libs_slow {
    read_liberty $lib
  }
}

# Timing as sign-off reads it
# The tools set-up may hold settings of the timer that differ from the
# sign-off timer's defaults. Each stage applies them once its design and
# constraints are read, so that repair works against sign-off's view.
proc match_signoff_timing {} {
  if {[info exists ::env(PSB_HOOKS)]} {
    source $::env(PSB_HOOKS)
  }
  if {[llength [info commands hook_timing_setup]]} {
    hook_timing_setup
  }
}

# Slow-corner timing set-up
# Clock wires are estimated on M5, where the tree will run, because the kit's
# single clock value is nearly three times M5's resistance.
proc read_timing {} {
  read_sdc $::env(PSB_SDC)
  source $::kit_setrc
  set_wire_rc -clock -layer M5
  match_signoff_timing
}

# Hold margin at the port inputs
# Port budgets count from the register whose clock arrives nearest the mean,
# and sign-off picks that register with its own parasitics, so its reference
# can come a few ps earlier than the flow's. The layout stages time every
# input's minimum delay 10 ps earlier than the SDC's 0, so that hold repair
# pads the port paths past that difference. The variables are the SDC's.
proc hold_margin_at_inputs {} {
  set margin -10
  foreach {ports edge} [list $::mac_inputs $::core_edge $::dma_inputs $::core_edge $::core_scan_inputs $::core_edge \
      $::ahb_inputs $::fabric_edge [get_ports {scan_in[16]}] $::fabric_edge] {
    set_input_delay {*}$edge -min $margin $ports
  }
}

# Every plain flip-flop has a scan twin of the same drive and threshold
# (DFFHQNx2_ASAP7_75t_R becomes SDFHx2_ASAP7_75t_R). Returns "" for cells
# that are not swapped, such as the asynchronous-reset flops.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    return "SDFHx${drive}_ASAP7_75t_${flavour}"
  }
  return ""
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Clock domain of a register, traced back through clock gates and buffers
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [plain_name $bterm]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Name without the netlist's escapes, for matching
proc plain_name {object} {
  return [string map {"\\" ""} [$object getName]]
}
