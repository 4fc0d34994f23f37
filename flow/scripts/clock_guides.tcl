# Clock guides on the trunk layers

# Lift the clock guides above the leaves to M6 and M7
# Global routing keeps these nets on M6 and M7 in its first pass, but its later passes against overflow move parts
# of some of them to M4 and M5 (trial s1: 28 of 266 nets, 569 um of guides, none after the first pass alone), and
# the detailed router follows the guides. Every run of such a net on M2 to M5 longer than one gcell is moved to M6
# if it runs across and to M7 if it runs up, with a via stack at each end, where it meets the rest of the net on
# its old layer. Pin stacks, one gcell each, stay as they are.
proc clock_guide_runs {} {
  set block [ord::get_db_block]
  set runs {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]

      # Skip the tree builder's dummy loads, cells with open outputs, as the clock check does
      set open 1
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { set open 0 }
      }
      if {$open} continue
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match ICG* $master]} { set leaf 1 }
    }
    if {$leaf} continue
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getName] ni {M2 M3 M4 M5} || [$guide getViaLayer] ne $layer} continue
      set box [$guide getBox]
      if {max([$box dx], [$box dy]) > 1.5 * $::clock_gcell} { lappend runs [list $net $guide] }
    }
  }
  return $runs
}

# Take the gcell from the pin stacks of the clock port's net
set tech [ord::get_db_tech]
set ::clock_gcell 0
foreach guide [[[ord::get_db_block] findNet clk] getGuides] {
  set box [$guide getBox]
  set side [expr {min([$box dx], [$box dy])}]
  if {!$::clock_gcell || $side < $::clock_gcell} { set ::clock_gcell $side }
}
if {!$::clock_gcell} { error "clock_guides: the clk net has no global route guides" }
set runs [clock_guide_runs]
set nets [lsort -unique [lmap run $runs { [lindex $run 0] getName }]]
set length 0.0
foreach run $runs {
  lassign $run net guide
  set box [$guide getBox]
  set low [$guide getLayer]
  set across [expr {[$box dx] > [$box dy]}]
  set top [$tech findLayer [expr {$across ? "M6" : "M7"}]]
  set length [expr {$length + max([$box dx], [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set ends [list [odb::new_Rect $x1 $y1 [expr {$across ? $x1 + $::clock_gcell : $x2}] \
                   [expr {$across ? $y2 : $y1 + $::clock_gcell}]] \
                 [odb::new_Rect [expr {$across ? $x2 - $::clock_gcell : $x1}] \
                   [expr {$across ? $y1 : $y2 - $::clock_gcell}] $x2 $y2]]
  odb::dbGuide_destroy $guide
  odb::dbGuide_create $net $top $top [odb::new_Rect $x1 $y1 $x2 $y2] 0
  foreach end $ends {
    odb::dbGuide_create $net $low $low $end 0
    for {set number [$low getRoutingLevel]} {$number < [$top getRoutingLevel]} {incr number} {
      set layer [$tech findRoutingLayer $number]
      odb::dbGuide_create $net $layer [$tech findRoutingLayer [expr {$number + 1}]] $end 0
    }
  }
}
puts [format "clock_guides: %d runs on %d clock nets above the leaves lifted to M6 and M7 (%.1f um)" \
  [llength $runs] [llength $nets] $length]
set left [llength [clock_guide_runs]]
if {$left} { error "clock_guides: $left guide runs still below M6" }
