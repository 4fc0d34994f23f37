# Scan chain stitching

proc scan_cell_kind { master } {
  set name [$master getName]
  if { [regexp {^ICG} $name] } {
    return gate
  }
  if { [regexp {^TIE(HI|LO)} $name] } {
    return tie
  }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if { $cell eq "" } {
    return other
  }
  if { [get_property $cell is_buffer] } {
    return buffer
  }
  if { [get_property $cell is_inverter] } {
    return inverter
  }
  return other
}

proc scan_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc scan_input_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc scan_net_loads { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# Trace a clock net back to its port through buffers, inverters and clock gates. The result is the port name and
# the number of inversions on the way.
proc scan_clock_root { net } {
  set key [$net getName]
  if { [info exists ::scan_clock_roots($key)] } {
    return $::scan_clock_roots($key)
  }
  set root [list "" 0]
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set root [list [$bterm getName] 0]
    }
  }
  set driver [scan_net_driver $net]
  if { [lindex $root 0] eq "" && $driver ne "NULL" } {
    set inst [$driver getInst]
    set kind [scan_cell_kind [$inst getMaster]]
    if { $kind eq "gate" } {
      set source [[$inst findITerm CLK] getNet]
    } elseif { $kind in {buffer inverter} } {
      set source [[scan_input_pin $inst] getNet]
    } else {
      set source NULL
    }
    if { $source ne "NULL" } {
      lassign [scan_clock_root $source] port inversions
      if { $kind eq "inverter" } {
        incr inversions
      }
      set root [list $port $inversions]
    }
  }
  set ::scan_clock_roots($key) $root
  return $root
}

# Remove the buffers and tie cells that fed a net which has lost its last load
proc scan_prune_net { net } {
  if { [scan_net_loads $net] > 0 } {
    return 0
  }
  set driver [scan_net_driver $net]
  if { $driver eq "NULL" } {
    odb::dbNet_destroy $net
    return 0
  }
  set inst [$driver getInst]
  set kind [scan_cell_kind [$inst getMaster]]
  if { $kind ni {buffer tie} } {
    return 0
  }
  set source NULL
  if { $kind eq "buffer" } {
    set source [[scan_input_pin $inst] getNet]
  }
  puts "scan_stitch: removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set removed 1
  if { $source ne "NULL" } {
    incr removed [scan_prune_net $source]
  }
  return $removed
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set block [ord::get_db_block]
set database_units [$block getDbUnitsPerMicron]
array unset ::scan_clock_roots

# Read the settings
set chain_plan {clk 7 axi_clk 1}
if { [info exists ::env(SCAN_CHAINS)] } {
  set chain_plan $::env(SCAN_CHAINS)
}
set scan_in_port scan_in
if { [info exists ::env(SCAN_IN_PORT)] } {
  set scan_in_port $::env(SCAN_IN_PORT)
}
set scan_out_port scan_out
if { [info exists ::env(SCAN_OUT_PORT)] } {
  set scan_out_port $::env(SCAN_OUT_PORT)
}
set sync_patterns {*u_core_reset.* *u_axi_reset.*}
if { [info exists ::env(SCAN_SYNC_PATTERNS)] } {
  set sync_patterns $::env(SCAN_SYNC_PATTERNS)
}
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
if { [info exists ::env(SCAN_CHAIN_FILE)] } {
  set chain_file $::env(SCAN_CHAIN_FILE)
}

# Sort the scan flops by clock port
foreach { clock count } $chain_plan {
  set domain_flops($clock) {}
}
set unclocked {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^SDF([HL])x} $master_name -> edge] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net eq "NULL" } {
    lappend unclocked "[$inst getName] (no clock net)"
    continue
  }
  lassign [scan_clock_root $clock_net] port inversions
  if { ![info exists domain_flops($port)] } {
    lappend unclocked "[$inst getName] (clock from '$port')"
    continue
  }
  set falling [expr { ($edge eq "L") != ($inversions % 2 == 1) }]
  lappend domain_flops($port) [list [$inst getName] $inst $falling]
}
if { [llength $unclocked] > 0 } {
  foreach entry [lrange $unclocked 0 19] {
    puts "scan_stitch: no chain for $entry"
  }
  error "scan_stitch: [llength $unclocked] scan flops are not on a clock of SCAN_CHAINS ($chain_plan)"
}

# Order each domain into chains
# Each chain takes a horizontal stripe of its domain with an equal share of the flops and runs a serpentine over an
# even number of bands, so that it starts and ends on the west side next to the scan ports.
set chains {}
set chain_index 0
foreach { clock count } $chain_plan {
  set total [llength $domain_flops($clock)]
  if { $total < $count } {
    error "scan_stitch: $total flops on $clock cannot fill $count chains"
  }
  puts "scan_stitch: $total scan flops on $clock in $count chains"

  # Gather the stages of each synchronizer into one element
  # The stages then sit next to each other in name order, so a first stage feeds only its second stage.
  set elements {}
  array unset group_element
  foreach flop [lsort -dictionary -index 0 $domain_flops($clock)] {
    lassign $flop name inst falling
    set group ""
    foreach pattern $sync_patterns {
      if { $group eq "" && [string match $pattern $name] } {
        set group $pattern
      }
    }
    if { $group ne "" && [info exists group_element($group)] } {
      set position $group_element($group)
      lset elements $position 0 [concat [lindex $elements $position 0] [list $inst]]
      continue
    }
    if { $group ne "" } {
      set group_element($group) [llength $elements]
    }
    lappend elements [list [list $inst] {*}[scan_center $inst] $falling [expr { $group ne "" }]]
  }
  set elements [lsort -integer -index 2 $elements]

  # Give the lowest stripe to the lowest scan input pin
  set indices {}
  for { set k 0 } { $k < $count } { incr k } {
    set index [expr { $chain_index + $k }]
    set pin_y $index
    set pin_term [$block findBTerm "$scan_in_port\[$index\]"]
    if { $pin_term ne "NULL" } {
      lassign [$pin_term getFirstPinLocation] placed pin_x pin_y
      if { !$placed } {
        set pin_y $index
      }
    }
    lappend indices [list $index $pin_y]
  }
  set indices [lsort -integer -index 1 $indices]

  set start 0
  set remaining $total
  for { set k 0 } { $k < $count } { incr k } {
    set target [expr { int(round(double($remaining) / ($count - $k))) }]
    set stripe {}
    set length 0
    while { $start < [llength $elements] && ($length < $target || $k == $count - 1) } {
      lappend stripe [lindex $elements $start]
      incr length [llength [lindex $elements $start 0]]
      incr start
    }
    incr remaining -$length
    if { $length == 0 } {
      error "scan_stitch: chain [lindex $indices $k 0] on $clock is empty"
    }

    # Lay a serpentine over the stripe
    set y_min [lindex $stripe 0 2]
    set y_max [lindex $stripe end 2]
    set by_x [lsort -integer -index 1 $stripe]
    set width [expr { max(1, [lindex $by_x end 1] - [lindex $by_x 0 1]) }]
    set height [expr { max(1, $y_max - $y_min) }]
    set band_height [expr { sqrt(3.0 * $width * $height / $length) }]
    set bands [expr { max(2, int(ceil($height / $band_height))) }]
    if { $bands % 2 == 1 } {
      incr bands
    }
    set band_height [expr { double($height) / $bands + 1e-6 }]
    set keyed {}
    foreach element $stripe {
      lassign $element members x y falling is_sync
      set band [expr { min($bands - 1, int(($y - $y_min) / $band_height)) }]
      set along [expr { $band % 2 == 0 ? $x : -$x }]
      lappend keyed [list $members $falling $is_sync $band $along]
    }
    set keyed [lsort -integer -index 4 $keyed]
    set keyed [lsort -integer -index 3 $keyed]

    # Put falling-edge flops first
    # A falling-edge flop behind a rising-edge one would take its bit in the same cycle and lose a position.
    set keyed [lsort -integer -decreasing -index 1 $keyed]

    # Keep synchronizers off the end of the chain
    if { [lindex $keyed end 2] } {
      set last [expr { [llength $keyed] - 1 }]
      while { $last >= 0 && [lindex $keyed $last 2] } {
        incr last -1
      }
      if { $last < 0 } {
        error "scan_stitch: chain [lindex $indices $k 0] on $clock holds only synchronizer flops"
      }
      set keyed [concat [lreplace $keyed $last $last] [list [lindex $keyed $last]]]
    }

    set members {}
    foreach element $keyed {
      lappend members {*}[lindex $element 0]
    }
    lappend chains [list [lindex $indices $k 0] $clock $members]
  }
  incr chain_index $count
}

# Connect the chains
set removed_cells 0
set chains [lsort -integer -index 0 $chains]
foreach chain $chains {
  lassign $chain index clock members
  set in_term [$block findBTerm "$scan_in_port\[$index\]"]
  set out_term [$block findBTerm "$scan_out_port\[$index\]"]
  if { $in_term eq "NULL" || $out_term eq "NULL" } {
    error "scan_stitch: chain $index needs ports $scan_in_port\[$index\] and $scan_out_port\[$index\]"
  }

  # Start from the scan input port, or from its port buffer
  set previous [$in_term getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block [$in_term getName]]
    $in_term connect $previous
  }
  set port_loads {}
  foreach iterm [$previous getITerms] {
    if { [$iterm isInputSignal] } {
      lappend port_loads $iterm
    }
  }
  if { [llength $port_loads] == 1 && [scan_cell_kind [[[lindex $port_loads 0] getInst] getMaster]] eq "buffer" } {
    set buffer [[lindex $port_loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set previous [$iterm getNet]
      }
    }
  } elseif { [llength $port_loads] > 0 } {
    error "scan_stitch: [$in_term getName] already has [llength $port_loads] loads"
  }

  # Link each SI to the QN ahead of it
  set wire 0
  lassign [$in_term getFirstPinLocation] placed last_x last_y
  foreach inst $members {
    lassign [scan_center $inst] x y
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $placed } {
      set wire [expr { $wire + abs($x - $last_x) + abs($y - $last_y) }]
    }
    set last_x $x
    set last_y $y
    set placed 1
  }

  # Drive the scan output from the last QN
  # The RTL ties each scan output low, so the tie cell and any buffers between it and the port are removed.
  set out_net [$out_term getNet]
  set driver NULL
  if { $out_net ne "NULL" } {
    set driver [scan_net_driver $out_net]
  }
  set kind none
  if { $driver ne "NULL" } {
    set kind [scan_cell_kind [[$driver getInst] getMaster]]
  }
  if { $kind eq "buffer" && [scan_net_loads $out_net] == 1 } {
    set port_buffer_input [scan_input_pin [$driver getInst]]
    set old_net [$port_buffer_input getNet]
    $port_buffer_input disconnect
    $port_buffer_input connect $previous
  } elseif { $kind in {tie none} } {
    set old_net $out_net
    $out_term disconnect
    $out_term connect $previous
  } else {
    error "scan_stitch: [$out_term getName] is driven by [[$driver getInst] getName], not by a tie or port buffer"
  }
  if { $old_net ne "NULL" } {
    incr removed_cells [scan_prune_net $old_net]
  }
  lassign [$out_term getFirstPinLocation] placed out_x out_y
  if { $placed } {
    set wire [expr { $wire + abs($out_x - $last_x) + abs($out_y - $last_y) }]
  }

  set first [[lindex $members 0] getName]
  set last [[lindex $members end] getName]
  puts [format "scan_stitch: chain %d on %s: %d flops, %.0f um, %s ... %s" $index $clock [llength $members] \
    [expr { double($wire) / $database_units }] $first $last]
}
puts "scan_stitch: removed $removed_cells tie and buffer cells from the scan outputs"

# Write the chain description
file mkdir [file dirname $chain_file]
set stream [open $chain_file w]
puts $stream "# chain position instance clock"
foreach chain $chains {
  lassign $chain index clock members
  set position 0
  foreach inst $members {
    puts $stream "$index $position [$inst getName] $clock"
    incr position
  }
}
close $stream
puts "scan_stitch: wrote $chain_file"
