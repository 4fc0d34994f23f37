# Second routing process of the final ECO
# Runs when eco_final.tcl ended with RETRY: it loads the state that eco_final.tcl wrote before its router, removes
# the wires of every net of the cells at and next to the pins that the router found without access point, routes
# them again globally and then routes the whole design in detail. A pin without access point in this run too is an
# error.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source flow/scripts/eco.tcl

foreach name {ECO_SDC ECO_GRT_ODB ECO_LOST_PINS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "eco_route: $name is unset or missing" }
}
read_db $::env(ECO_GRT_ODB)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

set file [open $::env(ECO_LOST_PINS)]
set lost [split [string trim [read $file]] \n]
close $file
if {![llength $lost]} { error "eco_route: no pin in $::env(ECO_LOST_PINS)" }

# Collect the nets of each pin's cell and of every cell within 1 um and two rows of it
# The first run stopped on a pin whose cell the repair left alone; its access depends on the wires around it, so the
# neighbours' nets are routed again with it.
set nets [dict create]
set cells 0
foreach pin $lost {
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} { error "eco_route: no cell for pin $pin" }
  set box [$inst getBBox]
  set dx [$block micronsToDbu 1.0]
  set dy [$block micronsToDbu 0.54]
  set x0 [expr {[$box xMin] - $dx}]
  set x1 [expr {[$box xMax] + $dx}]
  set y0 [expr {[$box yMin] - $dy}]
  set y1 [expr {[$box yMax] + $dy}]
  foreach other [$block getInsts] {
    set b [$other getBBox]
    if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} continue
    incr cells
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] 1 }
    }
  }
}

source $::env(PLATFORM_DIR)/fastroute.tcl
source flow/scripts/clock_layers.tcl
global_route -start_incremental
puts "eco_route: [llength $lost] pins, $cells cells, wires removed from [remove_wires [dict keys $nets]] nets"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route.rpt

set lost [route_detail eco_route]
if {[llength $lost]} { error "eco_route: pins still without access point: $lost" }
finish_route eco_route
