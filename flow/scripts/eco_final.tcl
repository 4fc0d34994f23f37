# Final ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/scripts/eco.tcl

foreach name {ECO_ODB ECO_SPEF ECO_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "eco_final: $name is unset or missing" }
}
foreach name {ECO_MISS_MARGIN ECO_SETUP_MARGIN ECO_CLOCK_PIN_SLEW} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "eco_final: $name is unset or not a number"
  }
}
set trial [expr {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)}]

# Load the routed database and the flow's extraction of it
# The cell restrictions are set here because only the flow's own load step applies them. Without them the first ECO
# attempt (e1) took HB1xp67 delay cells as repeaters and broke setup by 132 ps.
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

# Read the constraints once the parasitics are in
# The port budgets count from the register nearest the mean clock arrival, which is picked as the constraints are
# read. Read ahead of the parasitics, they picked another register on e5 and gave in_data[8] 15.5 ps of hold slack,
# against 3.9 ps in sign-off run s7; read after them, 3.3 ps.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
time_resets_as_shift

# Find the misses
# A miss is what sign-off would fail, with a margin of ECO_MISS_MARGIN on setup and hold. This session read e5
# within 0.6 ps of sign-off run s7, setup alike and hold on the safe side, and c1e within 0.1 ps of run s9.
report_repair eco_final "routed database"
set misses {}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set margin $::env(ECO_MISS_MARGIN)
lassign [electrical_violations] slew - capacitance
set repair_setup [expr {$setup < $margin}]
set repair_hold [expr {$hold < $margin}]
set repair_electrical [expr {$slew > 0 || $capacitance > 0}]
set clock_sinks [clock_sink_slew_violations $::env(ECO_CLOCK_PIN_SLEW)]
set clock_pins [llength [concat {*}[dict values $clock_sinks]]]
if {$repair_setup} { lappend misses [format "setup %.1f ps" $setup] }
if {$repair_hold} { lappend misses [format "hold %.1f ps" $hold] }
if {$slew > 0} { lappend misses "$slew slew violations" }
if {$capacitance > 0} { lappend misses "$capacitance capacitance violations" }
if {$clock_pins} {
  lappend misses "$clock_pins register clock pins over $::env(ECO_CLOCK_PIN_SLEW) ps on [dict size $clock_sinks] nets"
}
if {![llength $misses]} {
  puts "eco_final: nothing to repair"
  puts "eco_final: PASS, database unchanged"
  exit
}
puts "eco_final: to repair: [join $misses {, }]"

# Open the routing for changes
source $::env(PLATFORM_DIR)/fastroute.tcl
source flow/scripts/clock_layers.tcl
remove_fillers
global_route -start_incremental

# Remember every cell's place, master and nets
proc signature {inst} {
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
  dict set before [$inst getName] [signature $inst]
}

# Resize or split the leaf nets of the clock pins over the sign-off's limit, then read setup and hold again
# The pins see a sharper edge and a changed leaf delay, which can move the slack of the paths that they capture
# or launch.
if {$clock_pins} {
  lassign [repair_clock_leaves $clock_sinks] resized split
  puts "eco_final: $resized leaf drivers resized, $split leaf nets split"
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set repair_setup [expr {$repair_setup || $setup < $margin}]
  set repair_hold [expr {$repair_hold || $hold < $margin}]
  puts [format "eco_final: after the clock buffers: setup %.1f ps, hold %.1f ps" $setup $hold]
}

# Repair only the classes that miss
# A class that meets is left alone, except that hold is repaired to its margin whenever setup is, since the setup
# repair speeds paths up and its nets are rerouted. Build m3 repaired every class in every pass: its second pass,
# called for two slew pins, buffered in_valid, in_last and in_data[0] for hold (4.7 ps read against the margin of
# 10) and took setup from +16.7 ps toward the repair target of 35 ps over 2,283 nets, and the reroute of those nets
# left setup at +3.5 ps; its third pass, called for one slew pin, did the same and reached only +6.4 ps before
# rerouting. Changed nets are timed on placement estimates and the others on the extraction until they are routed.
set repair_hold [expr {$repair_hold || $repair_setup}]
if {$repair_electrical} {
  buffer_ports eco_final ""
}
if {$repair_hold} {
  set late [late_ports $::env(HOLD_SLACK_MARGIN)]
  foreach name $late { buffer_port $name BUFx2_ASAP7_75t_L hold_port }
  puts "eco_final: [llength $late] input ports under $::env(HOLD_SLACK_MARGIN) ps of hold slack get a buffer: $late"
}
if {$repair_electrical || $repair_setup} {
  repair_slew $::env(REPAIR_SLEW_MARGIN)
}
if {$repair_setup} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
}
if {$repair_hold} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

# Repair slew last, with its margin, for the nets that the repairs made, and hold once more if that undid some
# With no margin here (build m3), nets of the repairs that met the limit on their placement estimate broke it once
# routed: 2 slew pins after the first pass, 1 after the second.
repair_slew $::env(REPAIR_SLEW_MARGIN)
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $margin} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  repair_slew $::env(REPAIR_SLEW_MARGIN)
}
# Split the nets that design repair left over the slew limit
# Nets that the repairs changed read no wire until they are routed, so this acts on routed nets only.
if {$repair_electrical} {
  puts "eco_final: [split_slew_nets eco_final] nets over the slew limit split"
}
report_repair eco_final "after repair, before rerouting"
puts "eco_final: after repair, before rerouting: [llength [concat {*}[dict values \
  [clock_sink_slew_violations $::env(ECO_CLOCK_PIN_SLEW)]]]] register clock pins over $::env(ECO_CLOCK_PIN_SLEW) ps"

# Stop here in a trial, which writes nothing
if {$trial} {
  puts "eco_final: PASS, trial ends before legalization"
  exit
}

# Legalize, moving only new and resized cells
# Every cell whose place and master the repair left alone is locked while the new and resized cells are legalized,
# and placed again after. Without the lock, the legalizer on n2 shifted neighbours of the edits, the reroute took
# 15,871 nets and setup fell from +9.4 ps to -22.8 ps (sign-off run s8).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  set old [dict get $before $name]
  set new [signature $inst]
  if {[lrange $old 0 2] eq [lrange $new 0 2]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco_final: [llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Find the nets of every added, moved, resized or removed cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set new [signature $inst]
  if {![dict exists $before $name]} {
    foreach net [lindex $new 3] { dict set touched $net 1 }
    continue
  }
  set old [dict get $before $name]
  if {$old ne $new} {
    foreach net [concat [lindex $old 3] [lindex $new 3]] { dict set touched $net 1 }
  }
  dict unset before $name
}
dict for {name old} $before {
  foreach net [lindex $old 3] { dict set touched $net 1 }
}
if {![dict size $touched]} {
  global_route -end_incremental
  puts "eco_final: the repair changed no cell"
  puts "eco_final: PASS, database unchanged"
  exit
}

# Remove the wires of the touched nets and route them again globally
set removed [remove_wires [dict keys $touched]]
puts "eco_final: [dict size $touched] nets touched, wires removed from $removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_final.rpt
source flow/scripts/clock_guides.tcl

# Keep the globally routed state for a second routing process
# The router can stop with DRT-1231 on a pin that no edit touched (round 4 of the ECO, twice on one flop's scan
# enable; the first pass of build m2 at u_score_array.g_group[0].group_rows[4]$_DFF_P_/D, in the second
# iteration). Routing again in the same process does not recover: on m2 the second run started from the first
# one's state and ended after 64 iterations at the same 404 violations. In the second pass of build m4 it ended
# after 25 iterations at 11 violations on M6 and M7 by the clk port, and its connectivity check then found the clk
# net open (DRT-0206). The stage therefore writes the state before the router, and on either stop it ends with
# RETRY and names the reasons; eco_route.tcl then routes from that state in a new process.
write_db $::env(RESULTS_DIR)/6_eco_grt.odb
set reasons [route_detail eco_final]
if {[llength $reasons]} {
  set file [open $::env(RESULTS_DIR)/6_eco_route_reasons.txt w]
  puts $file [join $reasons \n]
  close $file
  puts "eco_final: the detailed route stopped: [join $reasons {, }]"
  puts "eco_final: RETRY, routing again from 6_eco_grt.odb in a new process"
  exit
}
finish_route eco_final
