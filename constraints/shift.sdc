# Scan shift mode

# Shift clocks
# The tester runs both clock ports at 100 MHz in phase, so the two clocks stay related as in mode func.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]
set_clock_uncertainty -setup 300 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# Test pins
# Hold scan_en and test_mode high for the whole shift, which opens every clock gate and bypasses the reset
# synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Grade
source constraints/grade.tcl

# Budget reference
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set register_reference [at_mean_arrival axi_clk]

# Tester budget
# The tester drives every input and strobes every output within 2 ns of the shift clock's edge, which leaves 8 ns
# of the 10 ns period inside the block. The functional ports keep their clocks so that paths through them stay
# timed while the chains shift.
set tester_ns 2000

# Scan chains
set_input_delay {*}$core_reference -max $tester_ns [get_ports {scan_in[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max $tester_ns [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[*]}]

# Streams
set stream_inputs [get_ports {in_valid in_data[*] in_tag[*] in_last out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_data[*] out_tag[*] out_last}]
set_input_delay {*}$core_reference -max $tester_ns $stream_inputs
set_input_delay {*}$core_reference -min 0 $stream_inputs
set_output_delay {*}$core_reference -max $tester_ns $stream_outputs
set_output_delay {*}$core_reference -min 0 $stream_outputs

# AXI4-Lite and interrupt
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports {s_axi_* irq} -filter "direction == output"]
set_input_delay {*}$register_reference -max $tester_ns $axi_inputs
set_input_delay {*}$register_reference -min 0 $axi_inputs
set_output_delay {*}$register_reference -max $tester_ns $axi_outputs
set_output_delay {*}$register_reference -min 0 $axi_outputs

# Resets
# test_mode passes rst_n and axi_rst_n straight to the logic, so here they are synchronous test inputs that the
# tester drives like any other port.
set_input_delay {*}$core_reference -max $tester_ns [get_ports rst_n]
set_input_delay {*}$core_reference -min 0 [get_ports rst_n]
set_input_delay {*}$register_reference -max $tester_ns [get_ports axi_rst_n]
set_input_delay {*}$register_reference -min 0 [get_ports axi_rst_n]
