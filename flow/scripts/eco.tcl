# ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach name {ECO_ODB ECO_SPEF_SLOW ECO_SPEF_FAST ECO_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "eco: $name is unset or missing" }
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# The flow's cell restrictions, which only its own load step applies. Without them the repair of the first ECO
# attempt (e1) took HB1xp67 delay cells as repeaters and broke setup by 132 ps.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

# Constraints of mode func with the tree built, and the sign-off parasitics
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
}
eco_report "before"

# Remember every instance's place, master and nets, so that the nets touched by the edits can be found
proc eco_signature {inst} {
  set box [$inst getBBox]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
  }
  return [list [$box xMin] [$box yMin] [[$inst getMaster] getName] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER}} continue
  dict set before [$inst getName] [eco_signature $inst]
}

# Routing layers and adjustments as in the flow's global route
source $::env(PLATFORM_DIR)/fastroute.tcl
source flow/scripts/clock_layers.tcl

remove_fillers
global_route -start_incremental

# Supply pins of the kept clock cells
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept { $inst setDoNotTouch 1 }
puts "eco: supplies connected, [llength $kept] kept instances included"

# Hold in mode shift on the reset ports
# The sign-off run's shift-mode hold misses at FF (ps, with the 10 ps margin added) set how much each port's loads
# must be delayed. The chain starts with a BUFx4 that drives the loads, and delay cells go in ahead of it until the
# arrival at the worst pin has grown by the amount needed, measured at the fast corner.
# Mode func drops the hold check from the reset ports, so it has no early path from them: the late arrival at the
# fast corner measures the chain instead. Through buffers and delay cells the two differ only by the edge.
proc eco_arrival {pin corner} {
  set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -corner $corner] 0]
  if {$path eq ""} { error "eco: no path to $pin" }
  return [get_property [lindex [get_property $path points] end] arrival]
}

proc eco_delay_port {port pin need} {
  set block [ord::get_db_block]
  set bpin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [$bpin getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set start [eco_arrival $pin fast]
  set port_net [get_nets [[[$block findBTerm $port] getNet] getName]]
  insert_buffer -net $port_net -buffer_cell BUFx4_ASAP7_75t_R -location $location \
    -buffer_name u_eco_${port}_drive -net_name eco_${port}_drive
  # The delay cell is barred from the flow's repair; it is let in here alone, for the chain
  unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
  set count 0
  while {[eco_arrival $pin fast] - $start < $need} {
    if {[incr count] > 24} { error "eco: $port: 24 delay cells did not add $need ps" }
    insert_buffer -net $port_net -buffer_cell HB4xp67_ASAP7_75t_R \
      -location $location -buffer_name u_eco_${port}_delay_$count -net_name eco_${port}_delay_$count
  }
  set_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
  puts [format "eco: %s delayed by %.1f ps at FF with %d delay cells (%.1f ps needed at %s)" $port \
    [expr {[eco_arrival $pin fast] - $start}] $count $need $pin]
}
# Output ports over the slew limit in a sign-off slew report: every violated line without a pin name
proc eco_slow_ports {path} {
  if {![file exists $path]} { error "eco: $path is missing" }
  set ports {}
  set report [open $path]
  while {[gets $report line] >= 0} {
    if {[regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> name slew] && ![string match */* $name]} {
      if {[llength [get_ports -quiet $name]] && $name ni $ports} { lappend ports $name }
    }
  }
  close $report
  return $ports
}

# Input ports other than the resets that start a violated path in sign-off hold reports
proc eco_late_ports {paths} {
  set ports {}
  foreach path $paths {
    if {![file exists $path]} { error "eco: $path is missing" }
    set report [open $path]
    set start ""
    while {[gets $report line] >= 0} {
      if {[regexp {^Startpoint: (\S+) \(input port} $line -> name]} {
        set start $name
      } elseif {[regexp {^Startpoint:} $line]} {
        set start ""
      } elseif {[regexp {slack \(VIOLATED\)} $line] && $start ni [concat {"" rst_n axi_rst_n} $ports]} {
        lappend ports $start
      }
    }
    close $report
  }
  return $ports
}

# Put a buffer of the given cell by a port, on the port's side of its net
proc eco_port_buffer {name cell prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set safe [string map {[ _ ] _} $name]
  insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $cell \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name u_eco_${prefix}_$safe -net_name eco_${prefix}_$safe
}

# Edits of this round
if {![info exists ::env(ECO_EDITS)] || ![file exists $::env(ECO_EDITS)]} { error "eco: ECO_EDITS is unset or missing" }
source $::env(ECO_EDITS)
eco_report "after repair, mixed parasitics"

# Stop here in a trial, which judges the edits on mixed parasitics and writes nothing
if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)} {
  puts "eco: PASS, trial ends before legalization"
  exit
}

# Legalize, then find the touched nets
# A round that sets eco_lock_unchanged holds every cell with its old place and master during legalization, so
# that only new and resized cells move and the rerouting stays local. Round 3 moved neighbours freely and touched
# 11,730 nets.
set locked {}
if {[info exists eco_lock_unchanged] && $eco_lock_unchanged} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lrange [dict get $before $name] 0 2] eq [lrange [eco_signature $inst] 0 2]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] unchanged cells locked for legalization"
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    foreach net [lindex [eco_signature $inst] 3] { dict set touched $net 1 }
    continue
  }
  set old [dict get $before $name]
  set new [eco_signature $inst]
  if {$old ne $new} {
    foreach net [concat [lindex $old 3] [lindex $new 3]] { dict set touched $net 1 }
  }
  dict unset before $name
}
dict for {name old} $before {
  foreach net [lindex $old 3] { dict set touched $net 1 }
}
# Reroute every net of the instances that a round names in eco_reroute_instances
# Detailed routing can stop with DRT-1231 (a pin without access point) on a net that the edits did not touch
# but whose pin a new neighbour crowds. Its wires must go too, so that the router finds new access.
if {[info exists eco_reroute_instances]} {
  foreach name $eco_reroute_instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name to reroute" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, wires removed from $destroyed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -verbose 1
if {![design_is_routed]} { error "eco: the design has unrouted nets" }

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
foreach inst $kept { $inst setDoNotTouch 0 }
global_connect
foreach inst $kept { $inst setDoNotTouch 1 }

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: PASS, wrote 6_1_fill.odb"
