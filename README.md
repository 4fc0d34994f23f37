# Rotary attention engine

`rotary_attention` is the streaming rotary-position attention engine of an
automotive speech NPU. For each 8-frame chunk of an encoder layer it rotates the
new query and key by their position, attends over the last 128 frames of the
layer with a score array, a softmax and a value array, and then runs the layer's
depthwise convolution between a GLU and a swish gate. It has 128-bit valid/ready
streams to the NPU's matrix array, an AXI4-Lite register port and 23 SRAM
macros, and is implemented flat in ASAP7 for 1,066 MHz at the long-life grade.

![Routed layout](runs/routed.png)

The picture is the GDS of build n2e (M2 blue, M3 green, M4 orange, M5 purple,
M6 red, M7 cyan, M8 and M9 outlined): the key and value rings along the north
edge, the angle tables on the west side, the convolution history and weights on
the east side and the score buffer in the middle.

## Status

The design is **not signed off**. The last build with the sign-off command's
verdict SIGNOFF PASS is e5 (run s7), but e5 came from four hand-written ECO
rounds that the flow cannot rebuild, and its clock tree misses the project's
own clock check. The flow has since been reworked, and its first build, n2e,
has not passed sign-off. Open are:

- The clock tree (`make check-clock`, listed in `signoff/pending`). The new
  structure (matched trunk, H-tree to eight tap points, root gates cloned at
  the taps) brought the mean insertion within the limit, but not the worst
  sink, the transition at 80 tree pins or the trunk layers.
- Sign-off of n2e (run s8): slack, electrical, clocks, drc and routing fail
  (see the table). Two causes are fixed in the flow since n2 was built, but
  not yet routed: a clone that drove the four angle-table clock pins directly,
  and the trunk rule of double width, which the kit's width rules forbid. Two
  are not: the setup that the final ECO stage's reroute lost (-22.8 ps), and
  the core reset synchronizer on the free branch of a far tap, which breaks
  the port-register skew.
- `make signoff` has not run from a clean checkout in one go. n2 ran the same
  stages one by one (`make finish`, then `make eco-final`).
- Release 1.0 waits for that build.

Build n2 is the flow at commit 6bfdc36 (clock tree) on the RTL of commit
b6a478a, routed to 0 violations; n2e is the final ECO stage's output of n2
(`make eco-final`, commit a7b9aa4). Run s8 is the full `signoff run` on n2e
and the own checks of `make signoff-checks` on the same build.

| target | limit | measured | run |
| --- | --- | --- | --- |
| frame time, scaled to 16 lanes | 3,000 cycles | 2,650.5 (5,301 at 8 lanes) | s8 (bench) |
| MAC lanes | 8 to 16 | 8 | RTL |
| size, logic cells (taps, fill and decaps apart) | about 50,000 planned, corrected to about 111,000 (specification, Size) | 108,656 placed logic cells; 284,577 instances with 5,146 taps, 63,569 fill and 107,183 decaps | s8 (`make check-cells`) |
| synthesized cells | 150,000 (1.5 x 100,000) | 93,656 | n2 (synthesis), s8 (size) |
| die area | at most 84,300 um2 | 84,277 um2 (354.54 x 237.70 um), fixed in the flow settings | s8 (goals) |
| core shape | 3:2 | 350.46 x 233.28 um | s8 (`make check-floorplan`) |
| setup WNS, both modes, SS/TT/FF, with the grade | 0 | -22.8 ps (func SS, 4 endpoints; open) | s8 (slack) |
| hold WNS, both modes, SS/TT/FF | 0 | -0.6 ps (FF, 1 endpoint; open) | s8 (slack) |
| slew | 0.15 ns | 49 pins over at SS, worst 0.300 ns at a clone's output (open) | s8 (electrical) |
| port-register skew | 46.9 ps | 53.7 ps at SS, 3 of 601 port registers over (open) | s8 (clocks) |
| routing, DRC, LVS | no violation | lvs passes; drc finds 24 M6.W.3 and 16 M7.W.3 errors on the double-width trunk, and routing one M7 spacing error on `clk_tap_3` (open; the rule is 1.5 times the width since commit 4e67dd2) | s8 (lvs, drc, routing) |
| RTL against the final netlist | equal | passes on the placed netlist without the retimed entry | n2_rtl |
| SLVT share | 28% of logic cells | 10.0% of 108,656 | s8 (`make check-cells`) |
| flops behind a clock gate | at least 95% | 96.7% (15,082 of 15,597) | s8 (`make check-cells`) |
| hold buffer area | under 10% of cell area | 4.94% | s8 (`make check-hold-buffers`) |
| scan chains | 8, shift through every flop | all 8 pass, 15,597 flops | s8 (`make scan-shift-sim`) |
| control outputs known after reset (four-state, Icarus) | no X or Z | all 9 known | s8 (`make reset-sim`, final netlist) |
| clk insertion delay, with the grade | 350 ps | SS 349.8 ps mean, 405.4 ps worst (open); TT 273.3 / 329.1 ps; FF 231.9 / 287.3 ps | s8 (`make check-clock`, both modes) |
| axi_clk insertion delay, SS | 420 ps | 401.4 ps | s8 (`make check-clock`) |
| skew within clk and between the clocks, SS | 80 ps | 75.6 ps, 57.3 ps | s8 (`make check-clock`) |
| clock transition at tree pins | 80 ps | 80 / 76 / 37 pins over at SS / TT / FF, worst 300.5 ps (open) | s8 (`make check-clock`) |
| clock tree on M6 and M7 | only | 149 runs on 44 subtree nets on M4 and M5 (open) | s8 (`make check-clock`) |
| mutants caught | 85% of 30, 70% of 20 | 26 of 30, 14 of 20 | s8 (mutants) |
| idle standard-cell power over the gap, TT | at most 15% of full load | 4.19% (1.871 of 44.698 mW) | s8 (`make check-idle-power`, TT parasitics of s8) |
| power at the sign-off workload, TT | | 174.3 mW (131.8 mW in the macros, by their Liberty) | s8 (power) |
| IR drop, static | 2% per rail | 0.70% | s8 (ir) |
| hand-off views read back as the SoC would | agree with sign-off | 101 of 101 checks pass (slack of each mode and corner, endpoints, model arcs, clock arrivals) | s8 (`make views views-readback` on n2e) |
| RTL lines and branches covered | 90% | 99.6%, 98.8% | s8 (coverage) |

The previous build of record, e5, measured setup +24.3 ps, hold +3.9 ps,
clk insertion 441 ps mean and 482 ps worst, 7.7% SLVT counted against all
217,316 instances or 8.8% of its 110,824 logic cells, and idle power 3.30% of
full load (runs s7 and checks_e5, `runs/checks_e5.rst`).

## Use

The tools are the ones installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys, OpenROAD, Verilator, Icarus Verilog, Python 3 and KLayout.

| command | what it does |
| --- | --- |
| `signoff run signoff/rotary_attention.toml --only lock,design,bench,mutants,coverage` | lock, design, testbench, mutant and coverage checks (the test command) |
| `make ci-flow check-floorplan check-cells` | flow through global placement, placed-design checks, the floorplan check and the SLVT and clock-gating shares |
| `make place`, `make cts`, `make route`, `make finish` | the flow's stages into `build/flow`, each at a fixed thread count |
| `make eco-final` | the final ECO stage on the routed build: finds setup, hold and slew misses by query, repairs them and reroutes the touched nets into `build/flow/eco`, or copies the build when nothing misses |
| `make signoff` | the flow to the GDS, `make eco-final`, then `make signoff-checks` on its output |
| `make signoff-checks [WORK_HOME=FOLDER]` | the full `signoff run` and every own check on a routed build, each judged against `signoff/pending` |
| `make check-clock`, `make check-hold-buffers` | insertion delay by segment, skew, clock transition and trunk layers in both modes at SS, TT and FF, and the hold-buffer area |
| `make views`, `make views-readback` | hand-off views into `build/views`, and their read-back against the sign-off run (see `doc/integration.rst`) |
| `make check-idle-power`, `make reset-sim` | idle against full-load power from a gate-level simulation of the workload run, and the four-state reset simulation |
| `make size-by-unit` | cell count and area of each unit from a synthesis that keeps the unit boundaries |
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
