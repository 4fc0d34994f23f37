# Sign-off configuration of the rotary attention engine

include = "signoff/rotary_attention.limits.toml"
design = "design.json"

# The flat design has about 127,000 instances with taps, so every tool gets twice its default time
patience = 2

# axi_clk is clk divided by two in the SoC, with its rising edges on rising edges of clk
related_clocks = [["clk", "axi_clk"]]

# The flow's work folder; a run on another build names it with -D work=FOLDER
[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/rotary_attention/base/1_2_yosys.v"
odb = "$work/results/asap7/rotary_attention/base/6_final.odb"
gds = "$work/results/asap7/rotary_attention/base/6_final.gds"

# Macros, simulated with the project's own models, in which a write replaces the word
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets that the specification leaves open
# In mode func the scan ports carry no function and take the streams' budget. In mode shift the tester drives
# every input and strobes every output within 2 ns of the 100 MHz shift clock's edge, and test_mode makes the
# resets synchronous inputs.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL has the scan ports, with scan_out tied low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into the two-flop synchronizer of its own clock"
# In mode shift, test_mode bypasses both synchronizers, and shift.sdc times rst_n and axi_rst_n as synchronous test
# inputs against their clocks, so that mode has no crossing from them.

# AXI4-Lite
# The register block answers only OKAY (0b00) and SLVERR (0b10), and every register is a 32-bit word at an aligned
# address (the interface specification, Registers: address bits [1:0] are ignored), so the low response bit is
# always 0 and the two low address bits are not read.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI4-Lite responses are OKAY or SLVERR only, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the interface specification ignores address bits [1:0] (registers and table lanes are 32-bit words)"
