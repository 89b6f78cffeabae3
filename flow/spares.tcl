# Spare cells for metal-only changes
#
# Islands on a regular grid over the standard-cell rows, placed and fixed
# before global placement. Every input is tied low through the island's own
# TIELO cells and outputs drive nothing. The flip-flops' clock pins are on
# clk, so the tree reaches them and a change needs only their data pins.
# They are in no scan chain. The mix and the grid are the specification's
# (Spare cells).

set block [ord::get_db_block]
set db [ord::get_db]

lassign $::psb_level(spare_grid) spare_columns spare_rows
set spare_mix {
  SDFHx1_ASAP7_75t_R  sdfh   2 flops
  AO32x1_ASAP7_75t_R  ao32   2 flops
  NAND2x1_ASAP7_75t_R nand2  2 gates
  NOR2x1_ASAP7_75t_R  nor2   2 gates
  INVx1_ASAP7_75t_R   inv    3 gates
  XOR2x2_ASAP7_75t_R  xor2   1 gates
  XNOR2x2_ASAP7_75t_R xnor2  1 gates
  AOI22x1_ASAP7_75t_R aoi22  1 gates
  OAI22x1_ASAP7_75t_R oai22  1 gates
  BUFx2_ASAP7_75t_R   buf    1 gates
  TIEHIx1_ASAP7_75t_R tiehi  1 none
}
# One TIELO for the flip-flops and their input gates, one for the rest
set spare_ties {flops gates}

# Free room
# Rows are already cut around the macros' halos and the keep-out. Islands
# also keep out of every blockage, soft ones included, since those guard
# channel mouths and the keep-out's edges.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_blocked {}
foreach blockage [$block getBlockages] {
  set box [[$blockage getBBox] getBox]
  lappend spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Taken intervals per row: taps and anything else placed so far
array set spare_taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend spare_taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

# Rows by their y, each a list of x spans
array set spare_row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spare_row_spans([$box yMin]) [list [$box xMin] [$box xMax] $row]
}

proc span_blocked {x0 y0 x1 y1} {
  foreach box $::spare_blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Row span at y that holds [x0, x1], or ""
proc row_holding {y x0 x1} {
  if {![info exists ::spare_row_spans($y)]} {
    return ""
  }
  foreach span $::spare_row_spans($y) {
    lassign $span sx0 sx1 row
    if {$sx0 <= $x0 && $sx1 >= $x1} {
      return $row
    }
  }
  return ""
}

# First free site at or after x in the row at y for a cell of width w
proc free_site {row y x w} {
  set origin_x [lindex [$row getOrigin] 0]
  set step $::site_width
  set x [expr {$origin_x + int(ceil(double($x - $origin_x) / $step)) * $step}]
  set limit [[$row getBBox] xMax]
  while {$x + $w <= $limit} {
    set clash ""
    if {[info exists ::spare_taken($y)]} {
      foreach interval $::spare_taken($y) {
        lassign $interval t0 t1
        if {$x < $t1 && $x + $w > $t0} {
          set clash $t1
          break
        }
      }
    }
    if {$clash eq ""} {
      return $x
    }
    set x [expr {$origin_x + int(ceil(double($clash - $origin_x) / $step)) * $step}]
  }
  return ""
}

# Island size: the cells share two rows
set island_width 0
foreach {master tag count group} $spare_mix {
  set island_width [expr {$island_width + $count * [[$db findMaster $master] getWidth]}]
}
foreach group $spare_ties {
  set island_width [expr {$island_width + [[$db findMaster TIELOx1_ASAP7_75t_R] getWidth]}]
}
# Half the cells a row, with room for a tap and the odd site
set island_width [expr {$island_width / 2 + 20 * $site_width}]
set island_height [expr {2 * $row_height}]

# Lower left of the island nearest to (cx, cy), as {x y}
proc island_spot {cx cy} {
  set best ""
  set best_distance 0
  set half [expr {$::island_width / 2}]
  foreach y [lsort -integer [array names ::spare_row_spans]] {
    set upper [expr {$y + $::row_height}]
    foreach span $::spare_row_spans($y) {
      lassign $span sx0 sx1 row
      set x0 [expr {max($sx0, min($cx - $half, $sx1 - $::island_width))}]
      set x1 [expr {$x0 + $::island_width}]
      if {$x1 > $sx1} {
        continue
      }
      if {[row_holding $upper $x0 $x1] eq ""} {
        continue
      }
      if {[span_blocked $x0 $y $x1 [expr {$y + $::island_height}]]} {
        continue
      }
      set distance [expr {hypot($x0 + $half - $cx, $y + $::row_height - $cy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $x0 $y]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc add_spare {name master row y x} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend ::spare_taken($y) [list [$box xMin] [$box xMax]]
  return $inst
}

set spare_clock [$block findNet clk]
if {$spare_clock eq "NULL"} {
  error "spares: no clk net"
}

set core [$block getCoreArea]
set pitch_x [expr {double([$core dx]) / $spare_columns}]
set pitch_y [expr {double([$core dy]) / $spare_rows}]
set placed_spares 0
set island_count 0
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set line 0} {$line < $spare_rows} {incr line} {
    set cx [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set cy [expr {round([$core yMin] + ($line + 0.5) * $pitch_y)}]
    set spot [island_spot $cx $cy]
    if {$spot eq ""} {
      error "spares: no room for island $column,$line near ($cx, $cy)"
    }
    lassign $spot x0 y0
    set island "spare_c${column}r${line}"
    incr island_count

    # Ties first, then the cells in turn on the two rows
    set spare_cursor(0) $x0
    set spare_cursor(1) $x0
    set cells {}
    foreach group $spare_ties {
      lappend cells TIELOx1_ASAP7_75t_R tielo_$group ""
    }
    foreach {master tag count group} $spare_mix {
      for {set index 0} {$index < $count} {incr index} {
        lappend cells $master ${tag}_$index $group
      }
    }
    set slot 0
    foreach {master tag group} $cells {
      set level [expr {$slot % 2}]
      set y [expr {$y0 + $level * $row_height}]
      set width [[$db findMaster $master] getWidth]
      set row [row_holding $y $spare_cursor($level) [expr {$spare_cursor($level) + $width}]]
      set x ""
      if {$row ne ""} {
        set x [free_site $row $y $spare_cursor($level) $width]
      }
      if {$x eq "" || [row_holding $y $x [expr {$x + $width}]] eq ""} {
        error "spares: island $island has no room for ${island}_$tag"
      }
      set inst [add_spare ${island}_$tag $master $row $y $x]
      set spare_cursor($level) [expr {$x + $width}]
      lappend spare_island_cells($island) [list $inst $group]
      incr slot
      incr placed_spares
    }

    # Tie-off nets
    foreach group $spare_ties {
      set net [odb::dbNet_create $block ${island}_lo_$group]
      [[$block findInst ${island}_tielo_$group] findITerm L] connect $net
      set spare_tie_net($group) $net
    }
    foreach entry $spare_island_cells($island) {
      lassign $entry inst group
      if {$group eq "" || $group eq "none"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $spare_clock
        } else {
          $iterm connect $spare_tie_net($group)
        }
      }
    }
  }
}

# Kept through every repair, resizing, tree and ECO stage. The tree
# builder stops at a flip-flop that may not be touched, so the flip-flops
# are only fixed in place; no repair sizes a cell without a timed path.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spares: $placed_spares cells in $island_count islands"
unset spare_taken spare_row_spans spare_blocked spare_cursor spare_island_cells spare_tie_net
