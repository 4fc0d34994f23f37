# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable_port scan_en
if { [info exists ::env(SCAN_ENABLE_PORT)] } {
  set scan_enable_port $::env(SCAN_ENABLE_PORT)
}
set scan_enable_term [$block findBTerm $scan_enable_port]
if { $scan_enable_term eq "NULL" } {
  error "scan_swap: the design has no port $scan_enable_port"
}
set scan_enable_net [$scan_enable_term getNet]
if { $scan_enable_net eq "NULL" } {
  set scan_enable_net [odb::dbNet_create $block $scan_enable_port]
  $scan_enable_term connect $scan_enable_net
}

# Sort the sequential cells
# A plain flop maps to the scan flop of the same edge, drive and threshold voltage. A flop with Q (DFFHQx4) or an
# asynchronous set or reset has no twin and stops the run, since it can be neither swapped nor left out of a chain.
set plain_flops {}
set scan_flops {}
set clock_gates 0
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || ![$master isSequential] } {
    continue
  }
  set master_name [$master getName]
  if { [regexp {^ICG} $master_name] } {
    incr clock_gates
  } elseif { [regexp {^SDF[HL]x[0-9]+_} $master_name] } {
    lappend scan_flops $inst
  } elseif { [regexp {^DFF([HL])QNx([0-9]+)_(.*)$} $master_name -> edge drive suffix]
             && [$db findMaster SDF${edge}x${drive}_$suffix] ne "NULL" } {
    lappend plain_flops [list $inst [$db findMaster SDF${edge}x${drive}_$suffix]]
  } else {
    lappend missing "[$inst getName] ($master_name)"
  }
}
puts "scan_swap: [llength $plain_flops] plain flops, [llength $scan_flops] scan flops, $clock_gates clock gates"
if { [llength $missing] > 0 } {
  foreach entry [lrange $missing 0 19] {
    puts "scan_swap: no scan twin for $entry"
  }
  error "scan_swap: [llength $missing] sequential cells have no scan twin"
}

# Swap each plain flop for its twin
# The odb swap refuses masters with other pins, so the flop is rebuilt under its own name and connections.
set area_before 0
set area_after 0
foreach entry $plain_flops {
  lassign $entry inst twin
  set name [$inst getName]
  set module [$inst getModule]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set area_before [expr { $area_before + [[$inst getMaster] getArea] }]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  if { $module ne "NULL" && $module ne [$block getTopModule] } {
    $module addInst $scan_inst
  }
  foreach { pin net } $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  set area_after [expr { $area_after + [$twin getArea] }]
  lappend scan_flops $scan_inst
}

# Connect scan enable and a provisional scan input
# Each SI is tied to its own QN until the chains are stitched after placement.
set created_nets 0
foreach inst $scan_flops {
  [$inst findITerm SE] connect $scan_enable_net
  set output_net [[$inst findITerm QN] getNet]
  if { $output_net eq "NULL" } {
    set output_net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    [$inst findITerm QN] connect $output_net
    incr created_nets
  }
  set scan_input [$inst findITerm SI]
  if { [$scan_input getNet] eq "NULL" } {
    $scan_input connect $output_net
  }
}

# Report the swap
set database_units [$block getDbUnitsPerMicron]
set area_unit [expr { double($database_units) * $database_units }]
puts [format "scan_swap: swapped %d flops, cell area %.1f -> %.1f um2" [llength $plain_flops] \
  [expr { $area_before / $area_unit }] [expr { $area_after / $area_unit }]]
puts "scan_swap: [llength $scan_flops] scan flops on $scan_enable_port, $created_nets output nets created"
