# Rotary attention engine

`rotary_attention` is the streaming rotary-position attention engine of an
automotive speech NPU. For each 8-frame chunk of an encoder layer it rotates the
new query and key by their position, attends over the last 128 frames of the
layer with a score array, a softmax and a value array, and then runs the layer's
depthwise convolution between a GLU and a swish gate. It has 128-bit valid/ready
streams to the NPU's matrix array, an AXI4-Lite register port and 23 SRAM
macros, and is implemented flat in ASAP7 for 1,066 MHz at the long-life grade.

![Globally routed layout](runs/global_route.png)

The picture shows run g1 after global routing: the key and value rings along
the north edge, the angle tables on the west side, the convolution history and
weights on the east side and the score buffer in the middle.

## Status

The design is **not signed off**. Every unit and macro is in at full size, the
testbench passes with 99.6% of lines and 98.8% of branches covered, and the
flow reaches global routing with no overflow. The designed clock structure
(trunk, root gates at their centroids, SRAM clock pins joined after the tree,
balanced branches) is built by the flow (run c2), and run g1 routed it globally.
Setup misses by 52 ps after global routing and hold is met there. The clock
tree is balanced but over its insertion-delay, transition and skew limits, and
the hold buffers are over their share. Detailed routing, the GDS, a full
sign-off run, and RTL freeze have not been done
yet. Open items stand in `signoff/pending`; the clock and routing misses are
listed in the run record and not yet there, because no full sign-off run has
judged them.

| target | limit | measured | run |
| --- | --- | --- | --- |
| frame time, scaled to 16 lanes | 3,000 cycles | 2,651 (5,301 at 8 lanes) | testbench `workload`, commit 2192712 |
| MAC lanes | 8 to 16 | 8 | RTL |
| placed instances | about 50,000 | 95,148 (5,146 taps aside) after placement, 127,293 with taps after global routing (open) | p4, g1 |
| synthesized cells | 150,000 (1.5 x 100,000) | 93,236 | p4 |
| setup WNS, func, SS, with the grade | 0 | +7.2 ps after placement; -52.0 ps, TNS -5,667 ps after global routing (open) | p4, g1 |
| hold WNS, func, SS and FF | 0 | +6.7 ps after global routing | g1 |
| global-route overflow | 0 | 0 | g1 |
| starting utilization | 53% | 53% set, 54.5% with taps at the floorplan, 55% after placement | p4 |
| core shape | 3:2 | 350.5 x 233.3 um | p4 |
| SLVT share | 28% of instances | 8.9% | p4 |
| mutants caught | 85% of 30, 70% of 20 | 83%, 70% (open) | sign-off `mutants` |
| RTL lines and branches covered | 90% | 99.6%, 98.8% | sign-off `coverage`, commit e29698c |
| clk insertion delay, SS | 350 ps | 531 ps mean, 597 ps worst (open) | c2, `make check-clock` |
| axi_clk insertion delay, SS | 420 ps | 571 ps mean (open) | c2 |
| skew within clk, SS | 80 ps | 92 ps (17 ps between branch means) (open) | c2 |
| clock transition, SS | 80 ps | 90 tree pins over, worst 154 ps (open) | c2 |
| flops behind a clock gate | at least 95% | 96.7% (15,082 of 15,597) | p4, `make check-cells` |
| hold buffer area | under 10% of cell area | 10.1% after the tree, 12.5% after global routing (open) | c2, g1, `make check-hold-buffers` |
| idle standard-cell power over the gap, TT | at most 15% of full load | 3.02% (1.579 of 52.338 mW) | c2, `make check-idle-power` |
| control outputs known after reset (four-state, Icarus) | no X or Z | all 9 known | synthesized netlist of 2192712, `make reset-sim` |
| IR drop | see the specification | not measured yet | |

Figures come from the runs listed in `runs/README.rst`: p4 at commit 2192712,
c2 and g1 at commit c4f0ba9 (flow scripts of that commit on the RTL of
2192712, which is unchanged since).

## Use

The tools are the ones installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys, OpenROAD, Verilator, Icarus Verilog, Python 3 and KLayout.

| command | what it does |
| --- | --- |
| `signoff run signoff/rotary_attention.toml --only lock,design,bench,mutants,coverage` | lock, design, testbench, mutant and coverage checks (the test command) |
| `make ci-flow check-floorplan check-cells` | flow through global placement, placed-design checks, the floorplan check and the SLVT and clock-gating shares |
| `make place`, `make cts`, `make route`, `make finish` | the flow's stages into `build/flow` |
| `make signoff` | the flow to the GDS, then `make signoff-checks` (not yet run to its end) |
| `make signoff-checks` | the full `signoff run` and every own check on an existing build, each judged against `signoff/pending` |
| `make check-clock`, `make check-hold-buffers` | insertion delay by segment, skew, clock transition and trunk layers at each corner and mode, and the hold-buffer area |
| `make views` | hand-off views into `build/views` (see `doc/integration.rst`) |
| `make check-idle-power`, `make reset-sim` | idle against full-load power from a gate-level simulation of the workload run, and the four-state reset simulation |
| `python3 model/generate.py` | regenerates the test cases from the reference model |
| `python3 scripts/scan_shift_sim.py NETLIST CHAINS` | scan shift simulation through all eight chains |

CI runs `.ci/run`, which calls the test command above, the flow through global
placement, `signoff run --early` on the placed database, the floorplan check and the cell mix check.
The `signoff` command is a tool that the project needs; only its verdict
SIGNOFF PASS is a sign-off.

## Layout of the repository

| folder | content |
| --- | --- |
| `doc/` | specification, interface, design review, integration guide |
| `rtl/` | SystemVerilog of every unit, one module per file |
| `sim/` | the project's own SRAM simulation models |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated test cases |
| `constraints/` | the grade and the func and shift constraints |
| `flow/` | flow settings and scripts (floorplan, power grid, taps, scan, clock trunk and balance, clock layers) |
| `mk/` | make fragments of the own checks |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off limits (locked), configuration and open items |
| `runs/` | run table, run records and the layout picture |
