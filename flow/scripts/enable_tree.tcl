# Scan-enable buffer tree
# scan_en reaches the SE pin of every scan flop. Both sign-off modes hold it constant by case analysis, so the flow's
# repair skips the net and one port would drive every pin. The tree here is built by location: clusters of at most
# 32 pins behind a BUFx4, and each level above joins up to 8 buffers of the level below, up to one buffer by the
# port. The flow's design repair then runs with scan_en and test_mode free, so that it sees their nets and fixes what
# the tree leaves over its slew and capacitance limits. The constraints are read again after the tree is built.

namespace eval enable_tree {
  variable count 0
}

proc enable_tree::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "enable_tree: no master $name" }
  return $master
}

proc enable_tree::centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of {x y item} into groups of at most size, halving along the longer side at the median
proc enable_tree::bisect {items size} {
  if {[llength $items] <= $size} { return [list $items] }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

# Put a buffer at the centroid of each group and move the group's pins to its output
proc enable_tree::level {port_name items size master_name} {
  variable count
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [master $master_name]
  set inputs {}
  foreach group [bisect $items $size] {
    set x 0
    set y 0
    foreach item $group {
      set x [expr {$x + [lindex $item 0]}]
      set y [expr {$y + [lindex $item 1]}]
    }
    set x [expr {max([$core xMin], min([$core xMax] - 2000, int($x / [llength $group])))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2000, int($y / [llength $group])))}]
    set name u_${port_name}_tree_[incr count]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${port_name}_tree_$count]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    set input [$buffer findITerm A]
    lappend inputs [concat [centre $input] [list $input]]
  }
  return $inputs
}

proc enable_tree::build {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} { error "enable_tree: no port $port_name" }
  set net [$bterm getNet]
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend items [concat [centre $iterm] [list $iterm]] }
  }
  set pins [llength $items]
  set before $enable_tree::count
  set items [level $port_name $items 32 BUFx4_ASAP7_75t_L]
  set levels 1
  while {[llength $items] > 8} {
    set items [level $port_name $items 8 BUFx8_ASAP7_75t_L]
    incr levels
  }
  # One buffer by the port drives the top level
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set port_item [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set top [level $port_name $items 8 BUFx16f_ASAP7_75t_L]
  set buffer [[lindex $top 0 2] getInst]
  set core [$block getCoreArea]
  $buffer setLocation \
    [expr {max([$core xMin], min([$core xMax] - 4000, [lindex $port_item 0]))}] \
    [expr {max([$core yMin], min([$core yMax] - 2000, [lindex $port_item 1]))}]
  [lindex $top 0 2] connect $net
  puts "enable_tree: $port_name drives $pins pins through [expr {$enable_tree::count - $before}] buffers in\
    [expr {$levels + 1}] levels"
}

enable_tree::build scan_en

# Repair what the tree leaves, with the enables free
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
global_connect
