# Rotary attention engine

`rotary_attention` is the streaming rotary-position attention engine of an
automotive speech NPU. For each 8-frame chunk of an encoder layer it rotates the
new query and key by their position, attends over the last 128 frames of the
layer with a score array, a softmax and a value array, and then runs the layer's
depthwise convolution between a GLU and a swish gate. It has 128-bit valid/ready
streams to the NPU's matrix array, an AXI4-Lite register port and 23 SRAM
macros, and is implemented flat in ASAP7 for 1,066 MHz at the long-life grade.

![Routed layout](runs/routed.png)

The picture is the GDS of the round-4 ECO build e5 (M2 blue, M3 green, M4
orange, M5 purple, M6 red, M7 cyan, M8 and M9 outlined): the key and value
rings along the north edge, the angle tables on the west side, the convolution
history and weights on the east side and the score buffer in the middle.

## Status

The `signoff` command signs the design off: the full `signoff run` s7 on the
round-4 ECO build e5 ends in **SIGNOFF PASS** with 28 checks passed, among them
drc, lvs, routing, equiv, rtl, gatesim, mutants, slack, electrical, clocks,
structure, crossings, grid, ir and power (not applicable: frozen, antenna,
rebuilt, levels, faults and record, which `--record` rewrote). The RTL is
frozen (see the specification, RTL freeze). The flow takes it to a routed GDS
(run r2), and four scripted ECO rounds on the routed database (`make eco`, one
edit file a round) mended what each sign-off run found.

Two items of the project's own checks stay open, each listed in
`signoff/pending`: the clock tree's insertion delay, transition and two short
trunk runs off M6 and M7 (`make check-clock`), and the placed instance count,
about twice the plan.

| target | limit | measured | run |
| --- | --- | --- | --- |
| frame time, scaled to 16 lanes | 3,000 cycles | 2,650.5 (5,301 at 8 lanes) | s5 (bench) |
| MAC lanes | 8 to 16 | 8 | RTL |
| placed instances | about 50,000 | 110,824 cells in the final netlist, 217,316 instances with taps and fill (open) | e5 |
| synthesized cells | 150,000 (1.5 x 100,000) | 93,213 | s7 (size) |
| setup WNS, both modes, SS/TT/FF, with the grade | 0 | +24.3 ps (func SS) | s7t on e5 |
| hold WNS, both modes, SS/TT/FF | 0 | +3.9 ps (func FF) | s7t on e5 |
| slew | 0.15 ns | no pin over, worst 0.147 ns at SS | s7t on e5 |
| clock-pin slew at TT, port-register skew | 60 ps, 46.9 ps | both pass | s7 (clocks) |
| routing | no violation | 0; drc, lvs and routing pass | e5, s7 |
| RTL against the final netlist | equal | passes | s7 (rtl) |
| IR drop, static | see the specification | passes (0.76% VDD, 1.10% VSS in s3) | s7 (ir) |
| core shape | 3:2 | 350.5 x 233.3 um | e3 |
| SLVT share | 28% of instances | 7.7% of 217,316 with fill | e5, `make check-cells` |
| mutants caught | 85% of 30, 70% of 20 | 26 of 30, 14 of 20 | s5, s7 |
| RTL lines and branches covered | 90% | 99.6%, 98.8% | coverage in CI and s5 |
| clk insertion delay, SS | 350 ps | 441 ps mean, 482 ps worst (open); 387/420 ps at CTS in trial k4f | e5 with s7's parasitics, `make check-clock` |
| axi_clk insertion delay, SS | 420 ps | 441 ps (open) | e5 |
| skew within clk, SS | 80 ps | 50.1 ps | e5 |
| clock transition, SS | 80 ps | 15 tree pins over, worst 134.5 ps (open) | e5 |
| trunk on M6 and M7 | only | all but 35 um of `clk_trunk_west` on M5 and 2.7 um of `clk_free` on M3 (open) | e5 |
| flops behind a clock gate | at least 95% | 96.7% (15,082 of 15,597) | e5, `make check-cells` |
| hold buffer area | under 10% of cell area | 6.33% | e5, `make check-hold-buffers` |
| scan chains | 8, shift through every flop | all 8 pass, 15,597 flops | e5, `make scan-shift-sim` |
| idle standard-cell power over the gap, TT | at most 15% of full load | 3.29% (1.428 of 43.442 mW) | e3 with the TT parasitics of s5, `make check-idle-power` |
| power at the sign-off workload, TT | | 173.0 mW | s7 (power) |
| control outputs known after reset (four-state, Icarus) | no X or Z | all 9 known | synthesized netlist, `make reset-sim` |

Figures come from the runs listed in `runs/README.rst`: c3, g2 and r2 at
commit b72faba on the RTL of 2192712 (unchanged since), the ECO rounds e2
(scripts of 06e51d4), e3 (round 2, commit 332cf5d) and e5 (round 4, commit
1e6b9d6), s5, the full sign-off run on e3 with the configuration of commit
332cf5d, s7t, the timing and electrical run on e5 at commit 1e6b9d6, and s7, the full
run on e5 with that configuration and the pending list of commit 90439da. The clock-tree
figures are `make check-clock` in mode func at SS on e5 with the parasitics of
s7; the other three sessions of the check were not run on e5.

## Use

The tools are the ones installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys, OpenROAD, Verilator, Icarus Verilog, Python 3 and KLayout.

| command | what it does |
| --- | --- |
| `signoff run signoff/rotary_attention.toml --only lock,design,bench,mutants,coverage` | lock, design, testbench, mutant and coverage checks (the test command) |
| `make ci-flow check-floorplan check-cells` | flow through global placement, placed-design checks, the floorplan check and the SLVT and clock-gating shares |
| `make place`, `make cts`, `make route`, `make finish` | the flow's stages into `build/flow` |
| `make signoff` | the flow to the GDS, then `make signoff-checks` (not run from a clean checkout in one go; its stages were run one by one) |
| `make signoff-checks [WORK_HOME=FOLDER]` | the full `signoff run` and every own check on an existing build, each judged against `signoff/pending` |
| `make eco ECO_FROM=FOLDER ECO_WORK=FOLDER ECO_SIGNOFF=FOLDER ECO_EDITS=FILE` | one scripted ECO round (`flow/scripts/eco_round*.tcl`) on a routed build from the sign-off run's parasitics and reports, then the final report and GDS; `ECO_TRIAL=1` stops before legalization |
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
