# Clock tree, SRAM clock branches, scan-enable tree and repair after the tree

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
read_db $build/3_place.odb
read_sdc $::env(PSB_SDC)
source $::kit_setrc
set_extraction_rules_file $::kit_rcx_rules
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires are estimated on M5, where the tree is routed. The platform's
# clock value of 51 ohm/um is far above M5's 19 and would bloat the tree.
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

set block [ord::get_db_block]
set db [ord::get_db]

# Options of the tool's own, where the tools set-up gives some
match_signoff_timing
proc tool_options {command} {
  if {[llength [info commands hook_options]]} {
    return [hook_options $command]
  }
  return {}
}

# Clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no clk arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# Ports that meet logic with no buffer between. Setup repair removes port
# buffers where that gains time, and sign-off wants one at every port.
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

proc location_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock gates off the tree
# Each macro is clocked through a clock gate of its own. The tree builder
# gives the macros a tree of their own that arrives well ahead of the
# registers, which costs hold buffers at every macro input, so the gates'
# clock pins are hung on the register tree after it is built.
set clock_net [$block findNet clk]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gated [[$inst findITerm clk] getNet]
  set driver [expr {$gated eq "NULL" ? "NULL" : [$gated getFirstOutput]}]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "cts: [plain_name $inst] is not clocked from a clock gate"
  }
  if {[llength [$gated getITerms]] != 2} {
    error "cts: the clock gate of [plain_name $inst] drives more than the macro"
  }
  set gate [$driver getInst]
  set pin [$gate findITerm CLK]
  if {[$pin getNet] ne $clock_net} {
    error "cts: [plain_name $gate] is not clocked from clk"
  }
  $pin disconnect
  set gate_of([$inst getName]) $gate
  lappend macros $inst
}
puts "cts: [llength $macros] SRAM clock gates taken off clk"

# Register tree
# Sinks per cluster and their span keep the leaf nets short enough for a
# slow-corner slew near 50 ps, which leaves the typical corner under its
# 60 ps limit. That slew aim binds only the register pins, so the distance
# between buffers bounds the trunk wires too. Gated branches behind the ICG
# cells are balanced with the rest.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set_max_transition 50 -clock_path [all_clocks]
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_R \
  -buf_list $clock_buffers \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -distance_between_buffers 60 \
  -apply_ndr root_only \
  {*}[tool_options clock_tree_synthesis]

# Long tree nets
# The builder sizes a buffer for its load, and a small one that it leaves
# driving leaves spread wider than its buffer distance reads over 55 ps at
# SS after routing. In the derivative a BUFx8 behind an entry's clock gate
# drove three leaves over 84 um and left 55.4 ps on the far one. Such
# drivers are raised to BUFx12f.
set raised 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![string match clkbuf_* [$inst getName]]
      || [[$inst getMaster] getName] ni {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}} {
    continue
  }
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > [dbu 60]} {
    $inst swapMaster [$db findMaster BUFx12f_ASAP7_75t_R]
    incr raised
  }
}
puts "cts: $raised tree buffers driving nets wider than 60 um raised to BUFx12f"

# Clock nets from a register's leaf up to the clk port, or nothing when a
# clock gate or an inverter lies on the way
proc buffer_chain {pin} {
  global clock_net
  set chain {}
  set net [$pin getNet]
  while {$net ne "NULL" && $net ne $clock_net} {
    lappend chain $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    return {}
  }
  lappend chain $net
  return $chain
}

# Clock net some levels above the leaf of the nearest ungated register,
# never the clk port's own net
proc tree_net_above {x y levels} {
  global block
  set best {}
  set best_distance 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFF* $master]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best ne {} && $distance >= $best_distance} {
      continue
    }
    set chain [buffer_chain [$inst findITerm CLK]]
    if {[llength $chain] > $levels + 1} {
      set best $chain
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "cts: no ungated register has $levels buffer levels above it"
  }
  return [lindex $best $levels]
}

proc add_buffer {name master x y input} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Each macro of a facing pair gets a BUFx24 of its own beside its clock pin,
# in the pair's channel, and its clock gate stands before the buffer, where
# the branch reaches the pin. A macro clock pin carries 25 fF. One BUFx24
# between the two pins of a pair left 52 to 53.4 ps of slew at SS on its
# output, and a BUFx12f near 78 ps. No clock gate of the kit drives the pin
# within the slew limit, so the buffer stays after the gate.
proc pair_branch {name lo hi input {row_y {}}} {
  global gate_of
  lassign [location_of [$lo findITerm clk]] lo_x lo_y
  lassign [location_of [$hi findITerm clk]] hi_x hi_y
  set middle [expr {($lo_x + $hi_x) / 2}]
  set step [dbu 2.0]
  foreach side {west east} inst [list $lo $hi] x [list $lo_x $hi_x] y [list $lo_y $hi_y] {
    set inward [expr {$x < $middle ? 1 : -1}]
    if {$row_y ne {}} {
      set y $row_y
    }
    set pin [$inst findITerm clk]
    set gated [$pin getNet]
    $pin disconnect
    set output [add_buffer ${name}_$side BUFx24_ASAP7_75t_R [expr {$x + $inward * $step}] $y $gated]
    $pin connect $output
    set gate $gate_of([$inst getName])
    $gate setLocation [expr {round($x + $inward * 3 * $step)}] [expr {round($y)}]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $input
  }
}

# Macros by role, found by master and hierarchy as the floorplan finds them
proc word_half {inst} {
  if {[regexp {(^|[._])(low|lo)([._]|$)} [plain_name $inst]]} {
    return lo
  }
  if {[regexp {(^|[._])(high|hi)([._]|$)} [plain_name $inst]]} {
    return hi
  }
  error "cts: cannot tell the half of [plain_name $inst]"
}
foreach inst $macros {
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64" && [regexp {^u_queue\..*pool.*bank\D*(\d)} $name -> bank]} {
    set macro(pool$bank,[word_half $inst]) $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {^u_queue\.} $name]} {
    set macro(table,[word_half $inst]) $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {^u_calendar\.} $name]} {
    set macro(params) $inst
  } elseif {$master eq "fakeram7_256x32" && [regexp {^u_calendar\.} $name]} {
    set macro(wheel) $inst
  } else {
    error "cts: macro $name ($master) belongs to no branch"
  }
}
set pairs {pool0,lo pool0,hi pool1,lo pool1,hi pool2,lo pool2,hi pool3,lo pool3,hi table,lo table,hi}
foreach role [concat $pairs params wheel] {
  if {![info exists macro($role)]} {
    error "cts: no macro for $role"
  }
}

# SRAM branches
# The pool and the queue table share one branch, because the E3 pool read
# drives the E4 queue-table write directly. A root buffer in the pool street
# feeds one buffer for each macro row, and each row buffer feeds the macro
# buffers of its row. From a single root the wire to the far west pair left
# 65 ps of slew at SS on the pair buffer's input, set by the wire and not the
# driver. The parameter and calendar pair hangs on its entry buffer alone.
#
# Each branch joins the register tree through an entry buffer that the tap
# search places beside the driver of the tapped net, so the tapped net takes
# only a short stub and the wire out to the branch has a driver of its own.
# Hung straight on the tapped net, the pool root's wire made that net 172 um
# long in the derivative and left 58.7 ps at SS on the root's input.
set street_y [expr {([[$macro(pool0,lo) getBBox] yMin] + [[$macro(pool2,lo) getBBox] yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pool_x 0
foreach {lo hi} $pairs {
  lassign [location_of [$macro($lo) findITerm clk]] lo_x lo_y
  lassign [location_of [$macro($hi) findITerm clk]] hi_x hi_y
  set pool_x [expr {$pool_x + ($lo_x + $hi_x) / 10.0}]
}
set pool_entry [add_buffer psb_cts_pool_entry BUFx16f_ASAP7_75t_R $pool_x $street_y [tree_net_above $pool_x $street_y 1]]
set pool_input [add_buffer psb_cts_pool_root BUFx16f_ASAP7_75t_R $pool_x $street_y $pool_entry]

# Rows by the side of the street on which the pair stands. The derivative's
# queue table reaches up to the street and its clock pins lie above the
# street's middle. Sorted by its pins, it went with the north row, whose
# buffer then drove 145 um of wire and left 49.6 ps at SS on the table's
# input.
foreach row {north south} {
  set row_pairs($row) {}
}
foreach {lo hi} $pairs {
  set box [$macro($lo) getBBox]
  set row [expr {([$box yMin] + [$box yMax]) / 2 > $street_y ? "north" : "south"}]
  lappend row_pairs($row) $lo $hi
}

# The north row's pins lie on the macros' far edge, so its buffer sits one
# row above them, clear of the macros. The south row's buffer sits in the
# street. The row buffers are BUFx24 because the south row's net runs the
# length of the street to six macro buffers (120 um in the derivative), where
# a BUFx16f left 51.1 ps at SS on the far input.
set index 0
set pool_macros {}
foreach row {north south} {
  set row_x 0
  set row_y 0
  set count [expr {[llength $row_pairs($row)] / 2}]
  foreach {lo hi} $row_pairs($row) {
    lassign [location_of [$macro($lo) findITerm clk]] lo_x lo_y
    lassign [location_of [$macro($hi) findITerm clk]] hi_x hi_y
    set row_x [expr {$row_x + ($lo_x + $hi_x) / (2.0 * $count)}]
    set row_y [expr {$row_y + ($lo_y + $hi_y) / (2.0 * $count)}]
  }
  if {$row eq "north"} {
    set row_y [expr {$row_y + $row_height}]
  } else {
    set row_y $street_y
  }
  set row_input [add_buffer psb_cts_pool_$row BUFx24_ASAP7_75t_R $row_x $row_y $pool_input]
  foreach {lo hi} $row_pairs($row) {
    pair_branch psb_cts_pool_pair$index $macro($lo) $macro($hi) $row_input
    lappend pool_macros $macro($lo) $macro($hi)
    incr index
  }
}
if {[llength $pool_macros] != 10} {
  error "cts: [llength $pool_macros] pool and queue-table macros on the branch"
}

set params $macro(params)
set wheel $macro(wheel)
lassign [location_of [$params findITerm clk]] corner_x corner_y
set corner_entry [add_buffer psb_cts_corner_entry BUFx16f_ASAP7_75t_R $corner_x $corner_y [tree_net_above $corner_x $corner_y 1]]
# A level whose supply grid is weak at the corner pair's clock pins gives a
# row lower in the pair's channel for its buffers (psb_level(corner_buffer_y),
# core-relative), which then drive the pins over the channel.
set corner_row {}
if {[info exists ::psb_level(corner_buffer_y)]} {
  set corner_row [dbu [expr {$::psb_level(corner_buffer_y) + $::psb_level(margin)}]]
}
pair_branch psb_cts_corner_pair $params $wheel $corner_entry $corner_row

# Tap level of each branch
# A branch taps the tree some levels above the leaf of the nearest register,
# never the clk port's own net, whose load would delay the whole tree. The
# entry buffer and the clock gate in front of each macro cost about a buffer
# delay each, so the search goes up to eight levels.
# The level is chosen so that the macros' clock comes about 20 ps ahead of
# the registers' mean at the slow corner. That early edge helps both the
# macro read paths, which carry 240 ps of clock-to-output, and the 50 ps
# hold at the macro inputs, and costs only the short address paths.
set macro_lead 20.0

proc choose_tap {buffer x y members} {
  global macro_lead
  set input [$buffer findITerm A]
  set best_net ""
  set best_error 0
  for {set levels 1} {$levels <= 8} {incr levels} {
    if {[catch {tree_net_above $x $y $levels} net]} {
      break
    }
    $input disconnect
    $input connect $net
    $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
    estimate_parasitics -placement
    set target [expr {[mean_clock_arrival clk slow] - $macro_lead}]
    set total 0.0
    foreach inst $members {
      set total [expr {$total + [clock_arrival [$inst getName]/clk slow]}]
    }
    set arrival [expr {$total / [llength $members]}]
    set error [expr {abs($arrival - $target)}]
    puts [format "cts: %s tapped %d levels up, macros at %.1f ps, aim %.1f ps" [$buffer getName] $levels $arrival $target]
    if {$best_net eq "" || $error < $best_error} {
      set best_net $net
      set best_error $error
    }
  }
  $input disconnect
  $input connect $best_net
  $buffer setLocation {*}[[[$best_net getFirstOutput] getInst] getLocation]
}

# The registers' mean arrival needs the tree flag, so the SDC is read again
# with it before the taps are chosen.
detailed_placement
set ::clock_tree_built 1
source $::env(PSB_SDC)
set_propagated_clock [all_clocks]
choose_tap [$block findInst psb_cts_pool_entry] $pool_x $street_y $pool_macros
choose_tap [$block findInst psb_cts_corner_entry] $corner_x $corner_y [list $params $wheel]

# Tap drivers
# The tapped net takes the entry's input on top of the loads that the tree
# builder sized it for, so its driver is raised to BUFx12f where it is
# smaller.
foreach name {psb_cts_pool_entry psb_cts_corner_entry} {
  set tap [[[$block findInst $name] findITerm A] getNet]
  set driver [[$tap getFirstOutput] getInst]
  if {[[$driver getMaster] getName] in {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}} {
    puts "cts: [$driver getName] driving [$tap getName] raised to BUFx12f"
    $driver swapMaster [$db findMaster BUFx12f_ASAP7_75t_R]
  }
}
detailed_placement

foreach inst $macros {
  if {[[$inst findITerm clk] getNet] eq "NULL" || [[$gate_of([$inst getName]) findITerm CLK] getNet] eq "NULL"} {
    error "cts: [plain_name $inst] has no clock"
  }
}
estimate_parasitics -placement

# Tree figures before repair
report_clock_skew > $reports/4_cts_skew.txt
report_clock_latency >> $reports/4_cts_skew.txt
set pool_arrivals {}
foreach role $pairs {
  lappend pool_arrivals [clock_arrival [$macro($role) getName]/clk slow]
}
set pool_spread [expr {[tcl::mathfunc::max {*}$pool_arrivals] - [tcl::mathfunc::min {*}$pool_arrivals]}]
puts [format "cts: pool and queue-table clock pins %.1f to %.1f ps at slow, spread %.1f ps" \
  [tcl::mathfunc::min {*}$pool_arrivals] [tcl::mathfunc::max {*}$pool_arrivals] $pool_spread]
if {$pool_spread > 50} {
  error "cts: pool and queue-table clock pins spread over $pool_spread ps"
}

# Port budgets follow the tree
source $::env(PSB_SDC)
set_propagated_clock [all_clocks]
hold_margin_at_inputs
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  set line [format "cts: %s corner, registers at %.1f ps on average, macros" $corner $mean]
  foreach inst $macros {
    append line [format " %+.0f" [expr {[clock_arrival [$inst getName]/clk $corner] - $mean}]]
  }
  puts $line
}

# Scan enable
# Functional mode holds scan_en at 0, so nothing above buffered it. Freed
# here, its tree is built for slew and the shift paths get hold repair.
unset_case_analysis [get_ports scan_en]
repair_design
estimate_parasitics -placement

# Buffers and largest fanout of the scan-enable tree
proc enable_tree {net} {
  global enable_buffers enable_sinks enable_fanout
  set enable_fanout [expr {max($enable_fanout, [llength [$net getITerms]] - 1)}]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      incr enable_buffers
      enable_tree [[$inst findITerm Y] getNet]
    } else {
      incr enable_sinks
    }
  }
}
set enable_buffers 0
set enable_sinks 0
set enable_fanout 0
enable_tree [$block findNet scan_en]
puts "cts: scan_en reaches $enable_sinks pins through $enable_buffers buffers, largest fanout $enable_fanout"
if {$enable_fanout > 64} {
  error "cts: a scan_en net drives $enable_fanout pins"
}

# Timing repair
# Setup at the slow corner and hold at both. The 15 ps hold margin covers
# extraction after routing and the few ps that flat timing at the top adds.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
foreach net [bare_ports] {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name port_buffer
}
detailed_placement
check_placement -verbose -report_file_name $reports/4_cts_check_placement.txt
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/4_cts_hold.txt
report_clock_skew >> $reports/4_cts_skew.txt
report_design_area

write_db $build/4_cts.odb
write_def $build/4_cts.def
