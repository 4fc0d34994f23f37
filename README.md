# Rotary attention engine

`rotary_attention` is the streaming rotary-position attention engine of an
automotive speech NPU. For each 8-frame chunk of an encoder layer it rotates the
new query and key by their position, attends over the last 128 frames of the
layer with a score array, a softmax and a value array, and then runs the layer's
depthwise convolution between a GLU and a swish gate. It has 128-bit valid/ready
streams to the NPU's matrix array, an AXI4-Lite register port and 23 SRAM
macros, and is implemented flat in ASAP7 for 1,066 MHz at the long-life grade.

![Routed layout](runs/routed.png)

The picture is the GDS of run r2 after detailed routing (M2 blue, M3 green, M4
orange, M5 purple, M6 red, M7 cyan, M8 and M9 outlined): the key and value
rings along the north edge, the angle tables on the west side, the convolution
history and weights on the east side and the score buffer in the middle.

## Status

The design is **not signed off**. The RTL is frozen (see the specification,
RTL freeze). The flow takes it to a routed GDS with no routing violation (run
r2), and the first full `signoff run` on it (run s1) ends in SIGNOFF FAIL with
19 checks passed, among them drc, lvs, routing, equiv, gatesim, power and
coverage. Still failing in s1: rtl (249 rotator and value-array registers
whose next state the check cannot match to the RTL, cause not found), slack
(setup -12.4 ps at SS; hold -129 ps in mode shift from the reset ports),
electrical (129 pins over the slew limit), clocks (port skew 52 ps against
46.9 ps at the reset synchronizer, clock slew 64.7 ps against 60 ps at TT),
grid and ir (the clock balance buffers' supply pins), structure and crossings
(both configuration entries, now corrected), and mutants (83%, open). Every
miss has a row in `signoff/pending`. A scripted ECO on the routed database
(`make eco`, `flow/scripts/eco.tcl`) targets slack, electrical and grid.

| target | limit | measured | run |
| --- | --- | --- | --- |
| frame time, scaled to 16 lanes | 3,000 cycles | 2,650.5 (5,301 at 8 lanes) | s1 (bench) |
| MAC lanes | 8 to 16 | 8 | RTL |
| placed instances | about 50,000 | 109,446 in the final netlist, taps and fill aside (open) | r2 |
| synthesized cells | 150,000 (1.5 x 100,000) | 93,213 | s1 (size) |
| setup WNS, both modes, SS/TT/FF, with the grade | 0 | -12.4 ps, func SS, 2 endpoints (open) | s1 |
| hold WNS, both modes, SS/TT/FF | 0 | -12.0 ps func SS; -129 ps shift SS from the reset ports (open) | s1 |
| routing | no violation | 0 after 7 iterations; drc, lvs and routing pass | r2, s1 |
| core shape | 3:2 | 350.5 x 233.3 um | r2 |
| cell area | | 14,928 um2 of standard cells, 57% utilization with macros | s1, r2 |
| SLVT share | 28% of instances | 8.8% | c3, `make check-cells` |
| mutants caught | 85% of 30, 70% of 20 | 83%, 70% (open) | s1 |
| RTL lines and branches covered | 90% | 99.6%, 98.8% | s1 (coverage) |
| clk insertion delay, SS | 350 ps | 440 ps mean, 502 ps worst (open) | r2, `make check-clock` |
| axi_clk insertion delay, SS | 420 ps | 439 ps (open) | r2 |
| skew within clk, SS | 80 ps | 76.1 ps | r2 |
| clock transition, SS | 80 ps | 34 tree pins over, worst 184 ps (open) | r2 |
| trunk on M6 and M7 | only | all but 35 um of clk_trunk_west on M5 (open) | r2 |
| flops behind a clock gate | at least 95% | 96.7% (15,082 of 15,597) | r2, `make check-cells` |
| hold buffer area | under 10% of cell area | 6.0% | r2, `make check-hold-buffers` |
| scan chains | 8, shift through every flop | all 8 pass, 15,597 flops | r2, `make scan-shift-sim` |
| idle standard-cell power over the gap, TT | at most 15% of full load | 3.02% (1.579 of 52.338 mW), on the c2 tree | c2, `make check-idle-power` |
| power at the sign-off workload | | 173.0 mW | s1 (power) |
| control outputs known after reset (four-state, Icarus) | no X or Z | all 9 known | synthesized netlist, `make reset-sim` |
| IR drop | see the specification | not computed (open) | s1 (ir) |

Figures come from the runs listed in `runs/README.rst`: c3, g2 and r2 at
commit b72faba on the RTL of 2192712 (unchanged since), s1 with the sign-off
configuration of commit 644c9c9.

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
| `make eco ECO_FROM=FOLDER ECO_WORK=FOLDER` | scripted ECO on a routed build from the sign-off run's parasitics and reports, then the final report and GDS |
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
