# Standard-cell power of one activity window

foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)

# Propagate the clocks once the tree is built
if {[llength [get_cells -quiet {clkbuf_* u_clk_*}]] > 0} {
  set_propagated_clock [all_clocks]
  puts "idle_power: clock tree found, clocks propagated"
}

# Read or estimate the parasitics
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# Annotate the window
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_power

# Count the standard-cell outputs that take their activity from the simulation
# Constant cells have nothing to annotate, and the macros are left out of the figures.
set annotated 0
set drivers 0
foreach pin [get_pins -hierarchical -filter "direction == output"] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match TIE* $master] || $master in $::env(POWER_MACROS)} {
    continue
  }
  incr drivers
  if {[lindex [get_property $pin activity] 2] eq "saif"} {
    incr annotated
  }
}

# Show the activity that each clock gate output takes
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set activity [get_property [get_pins [get_full_name $gate]/GCLK] activity]
  puts [format "idle_power: window %s gate %s density %.4e origin %s" $::env(POWER_WINDOW) \
          [get_full_name $gate] [lindex $activity 0] [lindex $activity 2]]
}

# Report the groups: total, sequential, combinational, clock, macro and pad, each internal, switching, leakage, total
set groups [sta::design_power [sta::cmd_scene]]
set total [lindex $groups 3]
set sequential [lindex $groups 7]
set combinational [lindex $groups 11]
set clock [lindex $groups 15]
set macro [lindex $groups 19]
set pad [lindex $groups 23]
set leakage [expr {[lindex $groups 2] - [lindex $groups 18] - [lindex $groups 22]}]
puts [format "idle_power: window %s total %.6e macro %.6e pad %.6e clock %.6e sequential %.6e combinational %.6e\
  leakage %.6e annotated %d of %d" $::env(POWER_WINDOW) $total $macro $pad $clock $sequential $combinational \
  $leakage $annotated $drivers]
