# Long-life grade for ASAP7

# Derate cells for aging on top of OCV
set_timing_derate -late [expr {1.05 * 1.05}] -cell_delay
set_timing_derate -early [expr {0.95 * 0.95}] -cell_delay

# Derate nets for OCV
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.95 -net_delay

# Derate the macros by 10% for OCV because their Liberty views are typical only, and by 5% for aging on top.
foreach macro {fakeram_256x128 fakeram7_256x32} {
  set_timing_derate -late [expr {1.10 * 1.05}] -cell_delay [get_lib_cells */$macro]
  set_timing_derate -early [expr {0.90 * 0.95}] -cell_delay [get_lib_cells */$macro]
}

# Limit transitions
set_max_transition 150 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# Name the clock trunk layers
set ::clock_trunk_layers {M6 M7}
