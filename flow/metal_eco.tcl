# Metal-only change on a released final database, using the spare cells
#
# The change description (PSB_ECO) is plain text, one pin a line, with # for
# comments:
#
#   connect spare_c2r1_nand2_0/A reg u_regs.addr[13]
#   connect spare_c2r1_nand2_0/B net mac_tsf[3]
#   connect spare_c2r1_nand2_0/Y new eco_net_1
#   connect spare_c2r1_ao32_0/A1 new eco_net_1
#   connect spare_c2r1_ao32_0/A2 tree u_core_reset.u_bypass/Y
#   connect spare_c2r1_ao32_0/B1 pin u_regs.xerror/D
#   connect spare_c2r1_ao32_0/Y new eco_net_2
#   reconnect u_regs.xerror/D new eco_net_2
#
# "connect" wires a pin of a spare cell. An input of a spare leaves its
# tie-off net, and an output of a spare must be unconnected. "reconnect"
# moves an input of any other cell, such as a register's D, off its net. The
# old net keeps its other loads and is routed again. Clock pins and the scan
# pins SE and SI are never moved.
#
# The last two words name the net that the pin goes to:
#
#   net NAME        a signal net of the start database, named as in its DEF
#                   or without the escapes before brackets
#   new NAME        a net that the change creates, joined by every line that
#                   names it
#   reg NAME        the data output of the one register whose instance name,
#                   up to its first '$', is NAME, so that a description
#                   outlives the gate and net names of a new synthesis run.
#                   The flip-flops have only QN, so this is the register's
#                   complement.
#   pin INST/PIN    the net on that pin before the change. INST is an
#                   instance or a register named as for reg.
#   tree INST/PIN   the net of the buffer and inverter tree driven from that
#                   output which carries the pin's own polarity and whose
#                   driver stands nearest to the pin of this line, such as a
#                   leaf of the core reset tree beside a spare island
#
# A reconnected pin may also name its cell as a register. Every reference is
# resolved on the start database, the whole file is checked before anything
# is edited, and the log gives the net that each reference found.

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
match_signoff_timing

set block [ord::get_db_block]
set started [clock seconds]

# Cells by kind
proc cell_function {master} {
  set name [$master getName]
  if {![info exists ::cell_functions($name)]} {
    set function other
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne "" && [get_property $cell is_buffer]} {
      set function buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      set function inverter
    }
    set ::cell_functions($name) $function
  }
  return $::cell_functions($name)
}

proc clock_pin {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getSigType] eq "CLOCK" || [string equal -nocase [$mterm getName] CLK]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock nets: every net of sig type CLOCK, and every net that reaches a
# clock pin through buffers, inverters and clock gates
set clock_nets {}
set queue {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend queue $net
  }
}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists clock_masters($master_name)]} {
    set clock_masters($master_name) {}
    foreach iterm [$inst getITerms] {
      if {[clock_pin $iterm]} {
        lappend clock_masters($master_name) [[$iterm getMTerm] getName]
      }
    }
  }
  foreach pin $clock_masters($master_name) {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend queue $net
    }
  }
}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] $net
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set function [cell_function [$inst getMaster]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]
        && ([clock_pin $iterm] || $function ne "other")} {
      lappend queue [$iterm getNet]
    }
  }
}

puts "metal_eco: [dict size $clock_nets] clock nets, whose wires must not change"

# Signal nets that a change may join: no clock, supply or tie-off net. A
# driver without inputs is a tie cell.
proc plain_signal {net} {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $::clock_nets [$net getName]]
      || [regexp {^spare_c\d+r\d+_lo_} [$net getName]]} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 1
  }
  foreach mterm [[[$driver getInst] getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      return 1
    }
  }
  return 0
}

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

proc load_count {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Registers by their name up to the first '$'
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set cut [string first {$} $name]
  if {$cut >= 0} {
    set name [string range $name 0 [expr {$cut - 1}]]
  }
  lappend cells_by_register($name) $inst
}

proc find_register {name} {
  if {![info exists ::cells_by_register($name)]} {
    return -code error "no register $name"
  }
  set found $::cells_by_register($name)
  if {[llength $found] > 1} {
    return -code error "[llength $found] cells match register $name:\
      [join [lmap inst $found {plain_name $inst}] {, }]"
  }
  set inst [lindex $found 0]
  if {![[$inst getMaster] isSequential]} {
    return -code error "[plain_name $inst] is not a sequential cell"
  }
  return $inst
}

proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  if {![info exists ::cells_by_register($name)]} {
    return -code error "no cell $name"
  }
  return [find_register $name]
}

proc find_pin {path} {
  set cut [string last / $path]
  if {$cut < 1} {
    return -code error "$path names no pin"
  }
  set inst [find_cell [string range $path 0 [expr {$cut - 1}]]]
  set pin_name [string range $path [expr {$cut + 1}] end]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    return -code error "[plain_name $inst] has no pin $pin_name"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of the tree from an output with an even count of inverters on the
# way. The walk stays on signal nets, and the root wins a tie.
proc find_tree_net {path iterm} {
  set root_pin [find_pin $path]
  if {![$root_pin isOutputSignal]} {
    return -code error "$path is not an output pin"
  }
  if {[$root_pin getNet] eq "NULL"} {
    return -code error "$path drives no net"
  }
  lassign [centre [$iterm getInst]] x y
  set best ""
  set visited {}
  set queue [list [list [$root_pin getNet] 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverters
    if {[dict exists $visited [$net getName]] || ![plain_signal $net]} {
      continue
    }
    dict set visited [$net getName] 1
    if {$inverters % 2 == 0} {
      set driver [[driver_of $net] getInst]
      lassign [centre $driver] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance $driver $inverters]
      }
    }
    foreach load [$net getITerms] {
      set function [cell_function [[$load getInst] getMaster]]
      if {![$load isInputSignal] || $function eq "other"} {
        continue
      }
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverters + ($function eq "inverter")}]]
        }
      }
    }
  }
  if {$best eq ""} {
    return -code error "the tree from $path has no signal net of that pin's polarity"
  }
  lassign $best net distance driver inverters
  return [list $net "driven by [plain_name $driver] at [format %.1f [microns $distance]] um,\
    $inverters inverters from the root"]
}

# Net that a line's reference names, as {net key note}, with a NULL net
# for a new one
proc find_target {kind name iterm} {
  switch -- $kind {
    net {
      set net [find_net $name]
      if {$net eq "NULL"} {
        return -code error "no net $name"
      }
      if {![plain_signal $net]} {
        return -code error "$name is a clock, supply or tie-off net"
      }
      return [list $net [$net getName] ""]
    }
    new {
      if {[find_net $name] ne "NULL"} {
        return -code error "new net $name exists already"
      }
      return [list NULL $name "new"]
    }
    reg {
      set inst [find_register $name]
      set output NULL
      foreach pin {Q QN} {
        if {$output eq "NULL"} {
          set output [$inst findITerm $pin]
        }
      }
      if {$output eq "NULL"} {
        return -code error "register [plain_name $inst] has no Q or QN"
      }
      set net [$output getNet]
      set note "[[$output getMTerm] getName] of [plain_name $inst]"
    }
    pin {
      set pin [find_pin $name]
      set net [$pin getNet]
      set note "on [plain_name [$pin getInst]]/[[$pin getMTerm] getName]"
    }
    tree {
      lassign [find_tree_net $name $iterm] net note
    }
  }
  if {$net eq "NULL"} {
    return -code error "$kind $name is on no net"
  }
  if {![plain_signal $net]} {
    return -code error "[$net getName] ($kind $name) is a clock, supply or tie-off net"
  }
  return [list $net [$net getName] "$kind $name: $note"]
}

# Counts of every net that the change touches
proc count_net {key net} {
  if {[info exists ::new_drivers($key)]} {
    return
  }
  if {$net eq "NULL"} {
    set ::new_drivers($key) 0
    set ::new_loads($key) 0
  } else {
    set ::new_drivers($key) [driver_count $net]
    set ::new_loads($key) [load_count $net]
  }
}

set refusals {}
set changes {}
set named_pins {}
array set new_drivers {}
array set new_loads {}
array set left_by {}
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
  if {$verb ni {connect reconnect}} {
    lappend refusals "line $number: '$verb' is not taken, a metal-only change only connects pins of cells already placed"
    continue
  }
  if {[llength $words] != 4 || [lindex $words 2] ni {net new reg pin tree}} {
    lappend refusals "line $number: expected 'connect INSTANCE/PIN net NAME' or 'connect INSTANCE/PIN new NAME',\
      or reg, pin or tree in place of net, and reconnect alike"
    continue
  }
  lassign $words verb pin_path kind net_name
  set cut [string last / $pin_path]
  set inst_name [string range $pin_path 0 [expr {$cut - 1}]]
  set pin_name [string range $pin_path [expr {$cut + 1}] end]

  if {$verb eq "connect"} {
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
  } else {
    # Input of a cell that is not a spare, never a clock or scan pin
    if {[catch {find_pin $pin_path} iterm]} {
      lappend refusals "line $number: $iterm"
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^spare_c\d+r\d+_} [plain_name $inst]]} {
      lappend refusals "line $number: [plain_name $inst] is a spare cell, use connect"
      continue
    }
  }
  set pin_key "[plain_name $inst]/[[$iterm getMTerm] getName]"
  if {$pin_key in $named_pins} {
    lappend refusals "line $number: $pin_path is named twice"
    continue
  }
  lappend named_pins $pin_key
  set old_net [$iterm getNet]
  if {$verb eq "reconnect"} {
    if {[clock_pin $iterm]} {
      lappend refusals "line $number: $pin_path is a clock pin"
      continue
    }
    if {[[$iterm getMTerm] getName] in {SE SI} || [[$iterm getMTerm] getSigType] eq "SCAN"} {
      lappend refusals "line $number: $pin_path is a scan or test pin"
      continue
    }
    if {![$iterm isInputSignal]} {
      lappend refusals "line $number: $pin_path is not an input signal pin"
      continue
    }
  } elseif {[$iterm isInputSignal]} {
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
  if {[catch {find_target $kind $net_name $iterm} target]} {
    lappend refusals "line $number: $target"
    continue
  }
  lassign $target net key note
  if {$verb eq "reconnect" && $old_net ne "NULL" && $net ne "NULL" && [$old_net getName] eq $key} {
    lappend refusals "line $number: $pin_path is on $key already"
    continue
  }
  count_net $key $net
  if {[$iterm isOutputSignal]} {
    incr new_drivers($key)
  } else {
    incr new_loads($key)
  }
  if {$verb eq "reconnect" && $old_net ne "NULL"} {
    count_net [$old_net getName] $old_net
    incr new_loads([$old_net getName]) -1
    lappend left_by([$old_net getName]) $pin_path
  }
  lappend changes [list $number $iterm $key $note]
}
close $stream

# One driver and some load on every net that the change touches
foreach key [lsort [array names new_drivers]] {
  if {$new_drivers($key) != 1} {
    lappend refusals "net $key would have $new_drivers($key) drivers"
  }
  if {$new_loads($key) == 0 && [info exists left_by($key)]} {
    lappend refusals "net $key would have no load once [join $left_by($key) {, }] leaves it"
  } elseif {$new_loads($key) == 0} {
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
# Clock nets keep every shape, since a trunk that moves by one track keeps
# its length and box.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set result {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lappend result [[$shape getTechVia] getName]
    } else {
      lappend result [[$shape getTechLayer] getName]
    }
    lappend result [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
  }
  return $result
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
dict for {name net} $clock_nets {
  set clock_wires_before($name) [wire_shapes $net]
}

# The process monitor's keep-out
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

# Connect
# Spares and their tie-off nets are dont_touch, which stops any edit, so
# the flag is lifted for the edit alone and set again.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.2
global_route -start_incremental

set touched {}
set resolved {}
foreach change $changes {
  lassign $change number iterm key note
  set inst [$iterm getInst]
  set old_net [$iterm getNet]
  set net [$block findNet $key]
  set kind net
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $key]
    $net setSigType SIGNAL
    set kind new
  }
  set verb [expr {[regexp {^spare_c\d+r\d+_} [plain_name $inst]] ? "connect" : "reconnect"}]
  dict set resolved $number "$verb [plain_name $inst]/[[$iterm getMTerm] getName] $kind $key"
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
  puts "metal_eco: line $number, [plain_name $inst]/[[$iterm getMTerm] getName]\
    from [expr {$old_net eq "NULL" ? "no net" : [$old_net getName]}] to $key[expr {$note eq "" ? "" : " ($note)"}]"
}

# The description with every net and cell as the layout names them, line
# for line, for the spare check
set stream [open $change_file]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
set stream [open $out/resolved.eco w]
set number 0
foreach line $lines {
  incr number
  puts $stream [expr {[dict exists $resolved $number] ? [dict get $resolved $number] : $line}]
}
close $stream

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

# Planted faults, for the stage's own test
# PSB_ECO_PLANT names faults that are drawn into the routed layout, each as
# the router or a repair would leave it, so that every check below is seen
# to fail. A planted run stops after the checks and writes nothing.
set plants {}
if {[info exists ::env(PSB_ECO_PLANT)]} {
  set plants $::env(PSB_ECO_PLANT)
}
foreach plant $plants {
  if {$plant ni {marker open moved clock keepout added removed}} {
    error "metal_eco: no fault '$plant' to plant"
  }
}

proc add_path {net layer points} {
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [[[ord::get_db] getTech] findLayer $layer] ROUTED
  set last {}
  foreach {x y} $points {
    if {[list $x $y] ne $last} {
      $encoder addPoint $x $y
    }
    set last [list $x $y]
  }
  $encoder end
}

# First wire segment of a net, as {layer box}
proc first_segment {net} {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] >= 2} {
      return [list [[$shape getTechLayer] getName] [$shape getBox]]
    }
  }
  return ""
}

if {[llength $plants] > 0} {
  set routed {}
  foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    if {[$net getWire] ne "NULL" && [first_segment $net] ne ""} {
      lappend routed $net
    }
  }
  if {[llength $routed] < 2} {
    error "metal_eco: planting needs two routed touched nets"
  }
  set shorted_net [lindex $routed 0]
  set opened_net [lindex $routed end]
}

if {"marker" in $plants} {
  # A jog from the touched net onto the nearest wire of another net on the
  # same layer
  lassign [first_segment $shorted_net] layer box
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach [dbu 3]
  set best ""
  foreach inst [$block getInsts] {
    lassign [centre $inst] cx cy
    if {abs($cx - $x) > $reach || abs($cy - $y) > $reach} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $touched [$net getName]] || ![plain_signal $net]
          || [$net getWire] eq "NULL"} {
        continue
      }
      set shapes [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $shapes begin [$net getWire]
      while {[$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} {
          continue
        }
        set sx [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set sy [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance > 0 && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $sx $sy [$net getName]]
        }
      }
    }
  }
  if {$best eq ""} {
    error "metal_eco: no wire of another net on $layer near [$shorted_net getName] to plant a marker"
  }
  lassign $best distance sx sy victim
  add_path $shorted_net $layer [list $x $y $sx $y $sx $sy]
  puts "metal_eco: planted marker, a $layer jog of [$shorted_net getName] onto $victim"
}

if {"keepout" in $plants} {
  set x [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
  set y [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
  add_path $shorted_net M4 [list [expr {$x - [dbu 1]}] $y [expr {$x + [dbu 1]}] $y]
  puts "metal_eco: planted keepout, an M4 segment of [$shorted_net getName] at ([microns $x], [microns $y])"
}

if {"open" in $plants} {
  odb::dbWire_destroy [$opened_net getWire]
  puts "metal_eco: planted open, the wire of [$opened_net getName] destroyed"
}

if {"moved" in $plants} {
  set shifted ""
  foreach name [lsort [dict keys $touched]] {
    foreach iterm [[dict get $touched $name] getITerms] {
      set inst [$iterm getInst]
      if {$shifted eq "" && [$inst getPlacementStatus] eq "PLACED"} {
        set shifted $inst
      }
    }
  }
  if {$shifted eq ""} {
    error "metal_eco: no placed cell on a touched net to plant a move"
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign [$shifted getLocation] x y
  $shifted setLocation [expr {$x + $site_width}] $y
  puts "metal_eco: planted moved, [plain_name $shifted] one site east"
}

if {"clock" in $plants} {
  # A clock net lengthened at one end of a segment, as a detour of the
  # router would leave it
  set clock_net ""
  foreach name [lsort [dict keys $clock_nets]] {
    set net [dict get $clock_nets $name]
    if {$clock_net eq "" && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"
        && [first_segment $net] ne ""} {
      set clock_net $net
    }
  }
  if {$clock_net eq ""} {
    error "metal_eco: no routed clock net to plant a change on"
  }
  lassign [first_segment $clock_net] layer box
  if {[$box dx] >= [$box dy]} {
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set points [list [$box xMax] $y [expr {[$box xMax] + [dbu 0.2]}] $y]
  } else {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set points [list $x [$box yMax] $x [expr {[$box yMax] + [dbu 0.2]}]]
  }
  add_path $clock_net $layer $points
  puts "metal_eco: planted clock, [$clock_net getName] 0.2 um longer on $layer"
}

if {"added" in $plants} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] planted_buffer]
  puts "metal_eco: planted added, [$buffer getName]"
}

if {"removed" in $plants} {
  set filler ""
  foreach inst [$block getInsts] {
    if {$filler eq "" && [[$inst getMaster] getType] eq "CORE_SPACER"} {
      set filler $inst
    }
  }
  if {$filler eq ""} {
    error "metal_eco: no filler cell to plant a removal"
  }
  puts "metal_eco: planted removed, [plain_name $filler]"
  odb::dbInst_destroy $filler
}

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
    lappend added [plain_name $inst]
  } elseif {$cells_before($name) ne [cell_state $inst]} {
    lappend moved [plain_name $inst]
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
set clocks_rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $clock_nets $name]} {
    if {[info exists clock_wires_before($name)] && $clock_wires_before($name) ne [wire_shapes $net]} {
      lappend clocks_rerouted $name
    }
  } elseif {![dict exists $touched $name] && [info exists wires_before($name)]
      && $wires_before($name) ne [wire_signature $net]} {
    lappend rerouted $name
  }
}

# The keep-out holds no wire of a rerouted net
set intruders 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach name [concat [dict keys $touched] $rerouted $clocks_rerouted] {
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
puts "metal_eco: [llength $rerouted] untouched nets routed again, [llength $clocks_rerouted] clock nets"
foreach name [lrange $rerouted 0 49] {
  puts "metal_eco:   rerouted $name"
}

set failures {}
if {$markers > 0} {
  lappend failures "$markers design-rule markers in $reports/metal_eco_drc.rpt"
}
if {$faults > 0} {
  lappend failures "$faults wiring faults"
}
if {[llength $unrouted] > 0} {
  lappend failures "touched nets not routed: [join $unrouted {, }]"
}
if {[llength $moved] > 0} {
  lappend failures "[llength $moved] cells moved or resized: [join [lrange $moved 0 9] {, }]"
}
if {[llength $added] > 0} {
  lappend failures "[llength $added] cells added: [join [lrange $added 0 9] {, }]"
}
if {$removed != 0} {
  lappend failures "$removed cells removed"
}
# Hold at FF has only a few ps to spare, and a moved trunk shifts arrivals
# that the change's own timing report cannot be trusted to show.
if {[llength $clocks_rerouted] > 0} {
  lappend failures "clock nets routed again: [join [lrange $clocks_rerouted 0 9] {, }]"
}
if {$intruders > 0} {
  lappend failures "$intruders wire shapes in the keep-out"
}
foreach failure $failures {
  puts "metal_eco: failed, $failure"
}
if {[llength $plants] > 0} {
  error "metal_eco: [llength $failures] checks failed with faults planted ($plants), nothing written"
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
  lappend changed_pins [sta::find_pin "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
}
foreach corner {slow fast} {
  puts "metal_eco: $corner corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_checks -path_delay min_max -through $changed_pins -format full_clock_expanded \
  > $reports/metal_eco_paths.txt

# A spare input left on its tie can hold a changed pin constant, and the
# report above then has no path through it.
foreach pin $changed_pins {
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    puts "metal_eco: [get_full_name $pin] is constant $value in timing, so no path runs through it"
  }
}
puts "metal_eco: [expr {[clock seconds] - $started}] s from the start database to the outputs"

if {[llength $failures] > 0} {
  error "metal_eco: the changed layout fails its checks, see $reports"
}
