# Metal-only change on a released final database, using the spare cells
#
# The change description (PSB_ECO) is plain text, one pin a line, with # for
# comments:
#
#   connect spare_c2r1_nand2_0/A net _07859_
#   connect spare_c2r1_nand2_0/B net mac_tsf[3]
#   connect spare_c2r1_nand2_0/Y new eco_net_1
#   connect spare_c2r1_sdfh_0/D new eco_net_1
#
# "net NAME" is a signal net of the start database, named as in its DEF or
# without the escapes before brackets. "new NAME" is a net that the change
# creates, joined by every line that names it. An input of a spare leaves
# its tie-off net, and an output of a spare must be unconnected. The whole
# file is checked before anything is edited.

source [file join [file dirname [info script]] common.tcl]
set start $::env(PSB_ECO_START)
set change_file $::env(PSB_ECO)
set out $::env(PSB_ECO_OUT)
set reports $out/reports
file mkdir $reports

define_corners slow fast
foreach lib $::kit_libs_slow {
  read_liberty -corner slow $lib
}
foreach lib $::kit_libs_fast {
  read_liberty -corner fast $lib
}
read_db $start
set ::clock_tree_built 1
read_sdc $::env(PSB_SDC)
set_propagated_clock [all_clocks]
source $::kit_setrc
set_extraction_rules_file $::kit_rcx_rules
if {[info exists ::env(PSB_HOOKS)]} {
  source $::env(PSB_HOOKS)
}

set block [ord::get_db_block]
set started [clock seconds]

# Read the change
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc driver_count {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

set refusals {}
set changes {}
set named_pins {}
array set new_drivers {}
array set new_loads {}
set stream [open $change_file]
set number 0
foreach line [split [read $stream] "\n"] {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set verb [lindex $words 0]
  if {$verb ne "connect"} {
    lappend refusals "line $number: '$verb' is not taken, a metal-only change only connects pins of cells already placed"
    continue
  }
  if {[llength $words] != 4 || [lindex $words 2] ni {net new}} {
    lappend refusals "line $number: expected 'connect INSTANCE/PIN net NAME' or 'connect INSTANCE/PIN new NAME'"
    continue
  }
  lassign $words verb pin_path kind net_name
  set cut [string last / $pin_path]
  set inst_name [string range $pin_path 0 [expr {$cut - 1}]]
  set pin_name [string range $pin_path [expr {$cut + 1}] end]

  # Spare pin, not clock or supply, named once
  set inst [$block findInst $inst_name]
  if {$cut < 1 || $inst eq "NULL"} {
    lappend refusals "line $number: no instance $inst_name, and a metal-only change adds no cell"
    continue
  }
  if {![regexp {^spare_c\d+r\d+_} $inst_name] || [$inst getPlacementStatus] ne "FIRM"} {
    lappend refusals "line $number: $inst_name is not a spare cell"
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    lappend refusals "line $number: $inst_name has no pin $pin_name"
    continue
  }
  if {$pin_path in $named_pins} {
    lappend refusals "line $number: $pin_path is named twice"
    continue
  }
  lappend named_pins $pin_path
  set old_net [$iterm getNet]
  if {[$iterm isInputSignal]} {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $old_net eq "NULL"
        || ![regexp {^spare_c\d+r\d+_lo_} [$old_net getName]]} {
      lappend refusals "line $number: $pin_path is not tied off"
      continue
    }
  } elseif {[$iterm isOutputSignal]} {
    if {$old_net ne "NULL"} {
      lappend refusals "line $number: $pin_path already drives [$old_net getName]"
      continue
    }
  } else {
    lappend refusals "line $number: $pin_path is not a signal pin"
    continue
  }

  # Target net
  # Clock nets are refused because routing one again shifts the tree's
  # arrivals, which only a timing ECO can judge.
  if {$kind eq "net"} {
    set net [find_net $net_name]
    if {$net eq "NULL"} {
      lappend refusals "line $number: no net $net_name"
      continue
    }
    if {[$net getSigType] ne "SIGNAL" || [regexp {^spare_c\d+r\d+_lo_} [$net getName]]} {
      lappend refusals "line $number: $net_name is a clock, supply or tie-off net"
      continue
    }
    set key [$net getName]
    if {![info exists new_drivers($key)]} {
      set new_drivers($key) [driver_count $net]
      set new_loads($key) 1
    }
  } else {
    if {[find_net $net_name] ne "NULL"} {
      lappend refusals "line $number: new net $net_name exists already"
      continue
    }
    set key $net_name
    if {![info exists new_drivers($key)]} {
      set new_drivers($key) 0
      set new_loads($key) 0
    }
  }
  if {[$iterm isOutputSignal]} {
    incr new_drivers($key)
  } else {
    incr new_loads($key)
  }
  lappend changes [list $number $iterm $key]
}
close $stream

# One driver and some load on every net that the change touches
foreach key [lsort [array names new_drivers]] {
  if {$new_drivers($key) != 1} {
    lappend refusals "net $key would have $new_drivers($key) drivers"
  }
  if {$new_loads($key) == 0} {
    lappend refusals "net $key would have no load"
  }
}
if {[llength $changes] == 0 && [llength $refusals] == 0} {
  lappend refusals "$change_file holds no change"
}
foreach refusal $refusals {
  puts "metal_eco: refused, $refusal"
}
if {[llength $refusals] > 0} {
  error "metal_eco: [llength $refusals] refusals in $change_file, nothing changed"
}

# Cells and wires as released
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

foreach inst [$block getInsts] {
  set cells_before([$inst getName]) [cell_state $inst]
}
foreach net [$block getNets] {
  set wires_before([$net getName]) [wire_signature $net]
}

# Connect
# Spares and their tie-off nets are dont_touch, which stops any edit, so
# the flag is lifted for the edit alone and set again.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.2
global_route -start_incremental

set touched {}
foreach change $changes {
  lassign $change number iterm key
  set inst [$iterm getInst]
  set old_net [$iterm getNet]
  set net [$block findNet $key]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $key]
    $net setSigType SIGNAL
  }
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old_net ne "NULL"} {
    set old_kept [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    $iterm disconnect
    $old_net setDoNotTouch $old_kept
    dict set touched [$old_net getName] $old_net
  }
  $iterm connect $net
  $inst setDoNotTouch $inst_kept
  dict set touched [$net getName] $net
  puts "metal_eco: line $number, [[$iterm getInst] getName]/[[$iterm getMTerm] getName]\
    from [expr {$old_net eq "NULL" ? "no net" : [$old_net getName]}] to $key"
}

# Route the touched nets
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal_eco: [dict size $touched] nets touched: [join [dict keys $touched] {, }]"
global_route -end_incremental
detailed_route \
  -output_drc $reports/metal_eco_route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -verbose 1

# Checks
drt::check_drc -output_file $reports/metal_eco_drc.rpt
set markers 0
set stream [open $reports/metal_eco_drc.rpt]
foreach line [split [read $stream] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $stream

set faults 0
if {[llength [info commands hook_wiring_check]]} {
  set faults [hook_wiring_check]
}

set moved {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cells_before($name)]} {
    lappend added $name
  } elseif {$cells_before($name) ne [cell_state $inst]} {
    lappend moved $name
  }
}
set removed [expr {[array size cells_before] + [llength $added] - [llength [$block getInsts]]}]

set unrouted {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $touched $name] && [info exists wires_before($name)]
      && $wires_before($name) ne [wire_signature $net]} {
    lappend rerouted $name
  }
}

# The process monitor's keep-out holds no wire of a rerouted net
set core [$block getCoreArea]
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$core xMax] && [$box yMin] == [$core yMin]} {
    set keepout $box
  }
}
if {$keepout eq {}} {
  error "metal_eco: no keep-out blockage in the database"
}
set intruders 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach name [concat [dict keys $touched] $rerouted] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape xMin] < [$keepout xMax] && [$shape xMax] > [$keepout xMin]
        && [$shape yMin] < [$keepout yMax] && [$shape yMax] > [$keepout yMin]} {
      incr intruders
    }
  }
}

puts "metal_eco: $markers design-rule markers, $faults wiring faults, [llength $unrouted] touched nets unrouted,\
  $intruders shapes in the keep-out"
puts "metal_eco: cells moved or resized [llength $moved], added [llength $added], removed $removed"
puts "metal_eco: [llength $rerouted] untouched nets routed again"
foreach name [lrange $rerouted 0 49] {
  puts "metal_eco:   rerouted $name"
}

# Outputs
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
set no_netlist {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend no_netlist [$master getName]
    }
  }
}
write_verilog -remove_cells $no_netlist $out/6_final.v
write_sdc $out/6_final.sdc
extract_parasitics -ext_model_file $::kit_rcx_rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef

# Timing at both corners, and the paths through the changed pins
set changed_pins {}
foreach change $changes {
  set iterm [lindex $change 1]
  lappend changed_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
foreach corner {slow fast} {
  puts "metal_eco: $corner corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_checks -path_delay min_max -through [get_pins $changed_pins] -format full_clock_expanded \
  > $reports/metal_eco_paths.txt
puts "metal_eco: [expr {[clock seconds] - $started}] s from the start database to the outputs"

if {$markers > 0 || $faults > 0 || [llength $unrouted] > 0 || $intruders > 0
    || [llength $moved] > 0 || [llength $added] > 0 || $removed != 0} {
  error "metal_eco: the changed layout fails its checks, see $reports"
}
