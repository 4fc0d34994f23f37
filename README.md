# Rotary attention engine

`rotary_attention` is the streaming rotary-position attention engine of an
automotive speech NPU. For each 8-frame chunk of an encoder layer it rotates the
new query and key by their position, attends over the last 128 frames of the
layer with a score array, a softmax and a value array, and then runs the layer's
depthwise convolution between a GLU and a swish gate. It has 128-bit valid/ready
streams to the NPU's matrix array, an AXI4-Lite register port and 23 SRAM
macros, and is implemented flat in ASAP7 for 1,066 MHz at the long-life grade.

![Placed layout](runs/placement.png)

The picture shows run p4 after detailed placement: the key and value rings
along the north edge, the angle tables on the west side, the convolution
history and weights on the east side and the score buffer in the middle.

## Status

The design is **not signed off**. It is at the trial-netlist stage: every unit
and macro is in at full size, the testbench passes, and the flow reaches
detailed placement with setup met. A first clock-tree run with the tree
builder's own settings (run c1) showed 845 ps of skew on ``clk`` and was stopped;
the designed clock structure, routing, GDS and a full sign-off run have not been
done yet. Open items stand in `signoff/pending`.

| target | limit | measured | run |
| --- | --- | --- | --- |
| frame time, scaled to 16 lanes | 3,000 cycles | 2,651 (5,301 at 8 lanes) | testbench `workload`, commit 2192712 |
| MAC lanes | 8 to 16 | 8 | RTL |
| placed instances | about 50,000 | 95,148 (5,146 taps aside) (open) | p4 |
| synthesized cells | 150,000 (1.5 x 100,000) | 93,236 | p4 |
| setup WNS after placement, func, SS, with the grade | -47 ps (trial target) | +7.2 ps, TNS 0 | p4 |
| starting utilization | 53% | 53% set, 54.5% with taps at the floorplan, 55% after placement | p4 |
| core shape | 3:2 | 350.5 x 233.3 um | p4 |
| SLVT share | 28% of instances | 8.9% | p4 |
| mutants caught | 85% of 30, 70% of 20 | 83%, 70% (open) | sign-off `mutants` |
| RTL lines and branches covered | 90% | passed | sign-off `coverage` |
| insertion delay, skew, clock transition | 350 ps, 80 ps, 80 ps | 1,104 ps and 845 ps of skew with the stock tree (open); transition not measured | c1 |
| flops behind a clock gate | at least 95% | 96.7% (15,082 of 15,597) | p4, `make check-cells` |
| hold buffers, idle power, IR drop | see the specification | not measured yet | |

Figures come from the runs listed in `runs/README.rst`, all at commit
2192712 or earlier as stated there.

## Use

The tools are the ones installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys, OpenROAD, Verilator, Icarus Verilog, Python 3 and KLayout.

| command | what it does |
| --- | --- |
| `signoff run signoff/rotary_attention.toml --only lock,design,bench,mutants` | lock, design, testbench and mutant checks (the test command) |
| `make ci-flow check-floorplan check-cells` | flow through global placement, placed-design checks, the floorplan check and the SLVT and clock-gating shares |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow` |
| `python3 model/generate.py` | regenerates the test cases from the reference model |
| `python3 scripts/scan_shift_sim.py NETLIST CHAINS` | scan shift simulation through all eight chains |

CI runs `.ci/run`, which calls the test command above, the flow through global
placement, `signoff run --early` on the placed database, the floorplan check and the cell mix check.

## Layout of the repository

| folder | content |
| --- | --- |
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog of every unit, one module per file |
| `sim/` | the project's own SRAM simulation models |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated test cases |
| `constraints/` | the grade and the func and shift constraints |
| `flow/` | flow settings and scripts (floorplan, power grid, taps, scan) |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off limits (locked), configuration and open items |
| `runs/` | run table, run records and the layout picture |
