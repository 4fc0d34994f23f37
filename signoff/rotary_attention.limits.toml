# Rotary attention engine: the specification's sign-off limits (ASAP7, flat)
kind = "block"
kit = "asap7"

# about 50,000 placed instances; this is a ceiling at twice that estimate
cells = 100000

[limits]
ir_drop_pct = 2

[timing]
max_slew_ns = 0.150

# functional mode: core clock 1,066 MHz, AXI4-Lite clock divided by two
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.876
uncertainty_ns = [0.008, 0.0563]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.0281]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# activation, cache and weight streams, south edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite and interrupt, west edge, on axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.030]
output_ns = [0.0, 1.030]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.030]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# every other port, in every mode: the same driver and load
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_256x32 = 1.5 }

# one frame of one layer: 3,000 cycles at 16 lanes, inverse to the lane count
[[goal]]
figure = "frame_cycles_at_16_lanes"
value = "bench_frame_cycles * bench_mac_lanes / 16"
max = 3000

# outline at the RTL freeze: 53% starting utilization of cells and macros on a 3:2 rectangle
[[goal]]
figure = "die_area_um2"
max = 84300
