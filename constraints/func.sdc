# Functional mode

# Core clock
create_clock -name clk -period 938 -waveform {0 469} [get_ports clk]
set_clock_uncertainty -setup 28.1 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock
# axi_clk is clk divided by two in the SoC's clock controller, so it is created on its own port with its rising
# edges on every second rising edge of clk. The two clocks are timed together and have no clock groups.
create_clock -name axi_clk -period 1876 -waveform {0 938} [get_ports axi_clk]
set_clock_uncertainty -setup 56.3 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Test pins
# Hold scan_en and test_mode low because the functional mode never shifts, bypasses a reset synchronizer or forces a
# clock gate open.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Grade
source constraints/grade.tcl

# Budget reference
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set register_reference [at_mean_arrival axi_clk]

# Input stream
set_input_delay {*}$core_reference -max 420 [get_ports {in_valid in_data[*] in_tag[*] in_last}]
set_input_delay {*}$core_reference -min 0 [get_ports {in_valid in_data[*] in_tag[*] in_last}]
set_output_delay {*}$core_reference -max 420 [get_ports in_ready]
set_output_delay {*}$core_reference -min 0 [get_ports in_ready]

# Output stream
set_input_delay {*}$core_reference -max 420 [get_ports out_ready]
set_input_delay {*}$core_reference -min 0 [get_ports out_ready]
set_output_delay {*}$core_reference -max 420 [get_ports {out_valid out_data[*] out_tag[*] out_last}]
set_output_delay {*}$core_reference -min 0 [get_ports {out_valid out_data[*] out_tag[*] out_last}]

# AXI4-Lite
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$register_reference -max 1030 $axi_inputs
set_input_delay {*}$register_reference -min 0 $axi_inputs
set_output_delay {*}$register_reference -max 1030 $axi_outputs
set_output_delay {*}$register_reference -min 0 $axi_outputs

# Interrupt
set_output_delay {*}$register_reference -max 1030 [get_ports irq]
set_output_delay {*}$register_reference -min 0 [get_ports irq]

# Resets
# rst_n and axi_rst_n are asynchronous and reach only the first stage of their synchronizers while test_mode is low.
# Bound the wire to that stage by one period of its clock and drop the hold check, which no asynchronous input has.
set_max_delay -ignore_clock_latency 938 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 1876 -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# Scan ports
# The chains carry no function in this mode, and scan_en holds every scan mux on its functional input. The ports
# get the streams' budget so that the paths to and from them stay bounded without an exception.
set_input_delay {*}$core_reference -max 420 [get_ports {scan_in[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max 420 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[*]}]
