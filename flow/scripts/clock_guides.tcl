# Clock guides on the trunk layers

# The clock nets above the leaves, without the tree builder's dummy loads (cells with open outputs), as the clock
# check counts them
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set open 1
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { set open 0 }
      }
      if {$open} continue
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match ICG* $master]} { set leaf 1 }
    }
    if {!$leaf} { lappend nets $net }
  }
  return $nets
}

# Lift the clock guides above the leaves to M6 and M7
# Global routing keeps these nets on M6 and M7 in its first pass, but its later passes against overflow move parts
# of some of them to M4 and M5 (trial s1: 28 of 266 nets, 569 um of guides, none after the first pass alone), and
# the detailed router follows the guides. Every run of such a net on M2 to M5 longer than one gcell is moved to M6
# if it runs across and to M7 if it runs up. A via stack joins it to the rest of the net on its old layer at each
# end and wherever another guide of the net meets it. Pin stacks, one gcell each, stay as they are.
proc clock_guide_runs {} {
  set runs {}
  foreach net [clock_trunk_nets] {
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getName] ni {M2 M3 M4 M5} || [$guide getViaLayer] ne $layer} continue
      set box [$guide getBox]
      if {max([$box dx], [$box dy]) > 1.5 * $::clock_gcell} { lappend runs [list $net $guide] }
    }
  }
  return $runs
}

# Tell whether straps cover most of a gcell line
proc strap_covered {layer low high} {
  set covered 0
  foreach span [dict get $::clock_strap_spans $layer] {
    lassign $span from to
    set covered [expr {$covered + max(0, min($to, $high) - max($from, $low))}]
  }
  expr {2 * $covered >= $high - $low}
}

proc add_guide {net layer x1 y1 x2 y2} {
  odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
}

# Stack vias from one routing layer up to another in one gcell
proc add_stack {net low high x1 y1 x2 y2} {
  set tech [ord::get_db_tech]
  for {set level [$low getRoutingLevel]} {$level < [$high getRoutingLevel]} {incr level} {
    odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer [expr {$level + 1}]] \
      [odb::new_Rect $x1 $y1 $x2 $y2] 0
  }
}

# Take the gcell from the pin stacks of the clock port's net
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set ::clock_gcell 0
foreach guide [[$block findNet clk] getGuides] {
  set box [$guide getBox]
  set side [expr {min([$box dx], [$box dy])}]
  if {!$::clock_gcell || $side < $::clock_gcell} { set ::clock_gcell $side }
}
if {!$::clock_gcell} { error "clock_guides: the clk net has no global route guides" }
set gcell $::clock_gcell

# Find the M6 and M7 power straps
set ::clock_strap_spans {M6 {} M7 {}}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set name [[$box getTechLayer] getName]
      if {$name eq "M6" && [$box getDX] > 50 * $gcell} {
        dict lappend ::clock_strap_spans M6 [list [$box yMin] [$box yMax]]
      } elseif {$name eq "M7" && [$box getDY] > 50 * $gcell} {
        dict lappend ::clock_strap_spans M7 [list [$box xMin] [$box xMax]]
      }
    }
  }
}

set runs [clock_guide_runs]
set nets [lsort -unique [lmap run $runs { [lindex $run 0] getName }]]
set length 0.0
set shifted 0
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
foreach run $runs {
  lassign $run net guide
  set box [$guide getBox]
  set low [$guide getLayer]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set across [expr {$x2 - $x1 > $y2 - $y1}]
  set length [expr {$length + max($x2 - $x1, $y2 - $y1) / double([$block getDbUnitsPerMicron])}]

  # Find the other guides of the net that meet the run
  set joins {}
  foreach other [$net getGuides] {
    if {$other eq $guide} continue
    set name [[$other getLayer] getName]
    set other_box [$other getBox]
    if {[$other_box xMax] <= $x1 || [$other_box xMin] >= $x2 || [$other_box yMax] <= $y1 || [$other_box yMin] >= $y2} continue
    if {$across} {
      set from [expr {max($x1, [$other_box xMin])}]
      lappend joins [expr {$x1 + ($from - $x1) / $gcell * $gcell}]
    } else {
      set from [expr {max($y1, [$other_box yMin])}]
      lappend joins [expr {$y1 + ($from - $y1) / $gcell * $gcell}]
    }
  }
  lappend joins [expr {$across ? $x1 : $y1}] [expr {$across ? $x2 - $gcell : $y2 - $gcell}]
  set joins [lsort -integer -unique $joins]
  odb::dbGuide_destroy $guide

  # Move the run off a strap-covered line to the nearest free one
  set top [expr {$across ? $m6 : $m7}]
  set offset 0
  for {set step 0} {$step <= 8} {incr step} {
    set found 0
    foreach sign {1 -1} {
      set delta [expr {$sign * $step * $gcell}]
      if {$across} {
        set covered [strap_covered M6 [expr {$y1 + $delta}] [expr {$y2 + $delta}]]
      } else {
        set covered [strap_covered M7 [expr {$x1 + $delta}] [expr {$x2 + $delta}]]
      }
      if {!$covered} {
        set offset $delta
        set found 1
        break
      }
    }
    if {$found} break
  }
  if {$offset} { incr shifted }

  # Lay the run on its trunk layer, with a stack and a jog on the other trunk layer at each join
  if {$across} {
    add_guide $net $top $x1 [expr {$y1 + $offset}] $x2 [expr {$y2 + $offset}]
  } else {
    add_guide $net $top [expr {$x1 + $offset}] $y1 [expr {$x2 + $offset}] $y2
  }
  foreach join $joins {
    if {$across} {
      set cell [list $join $y1 [expr {$join + $gcell}] $y2]
      set moved [list $join [expr {$y1 + $offset}] [expr {$join + $gcell}] [expr {$y2 + $offset}]]
      set jog [list $join [expr {min($y1, $y1 + $offset)}] [expr {$join + $gcell}] [expr {max($y2, $y2 + $offset)}]]
    } else {
      set cell [list $x1 $join $x2 [expr {$join + $gcell}]]
      set moved [list [expr {$x1 + $offset}] $join [expr {$x2 + $offset}] [expr {$join + $gcell}]]
      set jog [list [expr {min($x1, $x1 + $offset)}] $join [expr {max($x2, $x2 + $offset)}] [expr {$join + $gcell}]]
    }
    add_guide $net $low {*}$cell
    if {$offset} {
      add_stack $net $low $m7 {*}$cell
      add_guide $net [expr {$across ? $m7 : $m6}] {*}$jog
      add_stack $net $m6 $m7 {*}$moved
    } else {
      add_stack $net $low $top {*}$cell
    }
  }
}
puts [format "clock_guides: %d runs on %d clock nets above the leaves lifted to M6 and M7 (%.1f um), %d moved off\
  the straps" [llength $runs] [llength $nets] $length $shifted]
set left [llength [clock_guide_runs]]
if {$left} { error "clock_guides: $left guide runs still below M6" }

# Keep the detailed router on the trunk layers
# The detailed router follows the guides' layers only as a start. Where it routes a net again it takes the path with
# the fewest vias, so a vertical run guided on M7 goes to M5, two vias fewer at each end: on build m7 both vertical
# H-tree legs (about 90 and 70 um) and about 40 short runs of the tree builder's nets lay on M5 although every guide
# of theirs was on M7. A routing blockage on M5 along each vertical M7 run longer than three gcells, one gcell to
# either side of the guide so that a jog round it on M4 costs more than the four vias up and down, leaves M7 as the
# cheaper path. It stops one gcell short of each end of the run and of every place where the net itself goes down
# (its pins and joins), stays clear of the pins of the macros and of the signal ports below M6, and is removed once
# the detailed router has ended (clock_route_unblock, after the flow's detailed route and after each ECO route).
# The same blockage on M4 along the horizontal M6 runs (trial blkA, from m7's global route) left the first iteration
# of the detailed router with 104,391 violations, against 29,420 without blockages and 50,257 with those on M5
# alone (trial blkB), so the few horizontal runs on M4 stay as they are.
# Take the parts of the interval from low to high that lie outside every interval of cuts
proc interval_rest {low high cuts} {
  set pieces [list [list $low $high]]
  foreach cut $cuts {
    lassign $cut from to
    set next {}
    foreach piece $pieces {
      lassign $piece a b
      if {$to <= $a || $from >= $b} { lappend next $piece; continue }
      if {$from > $a} { lappend next [list $a $from] }
      if {$to < $b} { lappend next [list $to $b] }
    }
    set pieces $next
  }
  return $pieces
}

proc clock_route_block {gcell} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clear [expr {2 * $dbu}]
  set m5 [$tech findLayer M5]
  set old [clock_route_unblock]

  # Keep-outs in x: two microns round the pins of the macros and one round the signal ports on M5 and below
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      lappend keepouts [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
                             [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [$m5 getRoutingLevel]} continue
        lappend keepouts [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] \
                               [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
      }
    }
  }

  set count 0
  set length 0.0
  set nets {}
  foreach net [clock_trunk_nets] {
    set guides [$net getGuides]
    foreach guide $guides {
      set layer [$guide getLayer]
      if {[$layer getName] ne "M7" || [$guide getViaLayer] ne $layer} continue
      set box [$guide getBox]
      if {[$box dy] <= 3 * $gcell} continue
      set low [$box yMin]
      set high [$box yMax]
      set left [expr {[$box xMin] - $gcell}]
      set right [expr {[$box xMax] + $gcell}]

      # Cut out the ends, the net's own descents and the keep-outs
      set cuts [list [list $low [expr {$low + $gcell}]] [list [expr {$high - $gcell}] $high]]
      foreach other $guides {
        if {[[$other getLayer] getRoutingLevel] > [$m5 getRoutingLevel]} continue
        set other_box [$other getBox]
        if {[$other_box xMax] <= $left || [$other_box xMin] >= $right} continue
        lappend cuts [list [expr {[$other_box yMin] - $gcell}] [expr {[$other_box yMax] + $gcell}]]
      }
      foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2
        if {$x2 <= $left || $x1 >= $right} continue
        lappend cuts [list $y1 $y2]
      }
      foreach piece [interval_rest $low $high $cuts] {
        lassign $piece from to
        if {$to - $from < $gcell} continue
        odb::dbObstruction_create $block $m5 $left $from $right $to
        incr count
        set length [expr {$length + ($to - $from) / double($dbu)}]
        dict set nets [$net getName] 1
      }
    }
  }
  puts [format "clock_guides: %d routing blockages on M5 along the M7 runs of %d clock nets (%.1f um), %d old ones\
    removed" $count [dict size $nets] $length $old]
}
clock_route_block $gcell
