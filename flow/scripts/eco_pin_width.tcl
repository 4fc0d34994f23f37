# Clock port pins at a width that the kit's rules allow

# The kit's rules M6.W.3 and M7.W.3 forbid a width that is an even multiple of the minimum (32 nm). The clock
# pins were placed 64 nm wide up to commit 2e5f980, which sign-off run s9 found as four M6.W.3 errors at the two
# clock pins of build c1. This stage narrows every M6 or M7 pin shape of such a width to the trunk wire's 48 nm
# about its centre line, on the routed database, and leaves every other shape as it is. The floorplan places them
# at 48 nm since then.

if {![info exists ::env(ECO_PIN_ODB)] || ![file exists $::env(ECO_PIN_ODB)]} { error "eco_pin_width: ECO_PIN_ODB is unset or missing" }
read_db $::env(ECO_PIN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set minimum [expr {round(0.032 * $dbu)}]
set width [expr {round(0.048 * $dbu)}]
set changed 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes {}
    set bad 0
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set name [$layer getName]
      set across [expr {$name eq "M6" ? [$box yMax] - [$box yMin] : [$box xMax] - [$box xMin]}]
      if {$name in {M6 M7} && $across % (2 * $minimum) == 0} { set bad 1 }
      lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {!$bad} continue
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach item $boxes {
      lassign $item layer x1 y1 x2 y2
      set name [$layer getName]
      if {$name eq "M6" && ($y2 - $y1) % (2 * $minimum) == 0} {
        set centre [expr {($y1 + $y2) / 2}]
        set y1 [expr {$centre - $width / 2}]
        set y2 [expr {$centre + $width / 2}]
      } elseif {$name eq "M7" && ($x2 - $x1) % (2 * $minimum) == 0} {
        set centre [expr {($x1 + $x2) / 2}]
        set x1 [expr {$centre - $width / 2}]
        set x2 [expr {$centre + $width / 2}]
      }
      odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
      puts [format "eco_pin_width: %s %s %.3f %.3f %.3f %.3f" [$bterm getName] $name \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
    }
    $bpin setPlacementStatus $status
    incr changed
  }
}
puts "eco_pin_width: $changed pins narrowed"
write_db $::env(ECO_PIN_ODB)
puts "eco_pin_width: PASS"
