# Second routing process of the final ECO
# Runs when eco_final.tcl ended with RETRY, or from make eco-route on a stage whose router failed. It loads the
# state that eco_final.tcl wrote before its router, removes the wires of every net and routes the whole design
# again in detail from the global guides. Rerouting only the
# lost pins' cells and their neighbours stopped again with DRT-1231 in the second iteration, on two other pins that
# no edit touched (first pass of build m2). A stop of this run is an error.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source flow/scripts/eco.tcl

foreach name {ECO_SDC ECO_GRT_ODB ECO_ROUTE_REASONS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "eco_route: $name is unset or missing" }
}
read_db $::env(ECO_GRT_ODB)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

set file [open $::env(ECO_ROUTE_REASONS)]
set reasons [split [string trim [read $file]] \n]
close $file
if {![llength $reasons]} { error "eco_route: no reason in $::env(ECO_ROUTE_REASONS)" }
puts "eco_route: the first run stopped: [join $reasons {, }]"

# Remove every wire but the supplies'
source $::env(PLATFORM_DIR)/fastroute.tcl
source flow/scripts/clock_layers.tcl
global_route -start_incremental
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { lappend nets [$net getName] }
}
puts "eco_route: wires removed from [remove_wires $nets] of [llength $nets] nets"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route.rpt
source flow/scripts/clock_guides.tcl

set reasons [route_detail eco_route]
if {[llength $reasons]} { error "eco_route: the whole-design route stopped too: [join $reasons {, }]" }
finish_route eco_route
