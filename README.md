# Rotary attention engine

`rotary_attention` is the streaming rotary-position attention engine of an
automotive speech NPU. For each 8-frame chunk of an encoder layer it rotates the
new query and key by their position, attends over the last 128 frames of the
layer with a score array, a softmax and a value array, and then runs the layer's
depthwise convolution between a GLU and a swish gate. It has 128-bit valid/ready
streams to the NPU's matrix array, an AXI4-Lite register port and 23 SRAM
macros, and is implemented flat in ASAP7 for 1,066 MHz at the long-life grade.

![Routed layout](runs/routed.png)

The picture is the GDS of build c1e (drawn by `scripts/gds_picture.py`) (M2 blue, M3 green, M4 orange, M5 purple,
M6 red, M7 cyan, M8 and M9 outlined): the key and value rings along the north
edge, the angle tables on the west side, the convolution history and weights on
the east side and the score buffer in the middle.

## Status

The design is **not signed off**. The last build with the sign-off command's
verdict SIGNOFF PASS is e5 (run s7), but e5 came from four hand-written ECO
rounds that the flow cannot rebuild, and its clock tree misses the project's
own clock check. The build of record is now c1e. It is `make signoff` on a
clean clone, continued once after a fix (see below). Its sign-off run s9 fails
three checks, and the run record (its figures are not yet written to
`runs/signoff.csv`):

- slack: setup -1.3 ps at one endpoint (`u_rotator.s2_fine[5]`, func SS);
- electrical: the slew of the same net (0.213 ns at SS against 0.15), driven
  by a repeater that the final ECO stage timed on a placement estimate;
- drc: four M6.W.3 errors at the two clock pins, which the floorplan placed
  64 nm wide. The floorplan now places them 48 nm wide (commit 6c843eb), and
  `make eco-pins` narrows them on a routed build.

Every other check of s9 passed, the port-register skew among them (it failed
on n2e in s8). A second pass of the final ECO stage on c1e, with the clock pins
narrowed (build c1e2), cleared the slew miss and the setup miss at
`u_rotator.s2_fine[5]`. In a sign-off run of slack and electrical only (s10t),
electrical passed and setup missed by 3.0 ps at one endpoint (`in_valid` to
`u_stream_in.header_data[76]`). The other checks were not run on c1e2. Also
open:

- The clock tree (`make check-clock`, listed in `signoff/pending`): worst
  insertion 383.0 ps at SS against 350 ps (mean 350.4 ps), skew 84.9 ps and
  119.2 ps to the angle-table macros, 13 tree pins over 80 ps, and 224 trunk
  runs off M6 and M7.
- `make signoff` in one go: on c1 it stopped in the repair after global
  routing (GRT-0232). The clock cells are now fixed in place before that
  repair legalizes (commit 2e5f980), and c1 was continued from its clock-tree
  database with that fix.
- Release 1.0 waits for a signed-off build.

Build c1 is `make signoff` on a clean clone of commit f14010c, continued from
the clock-tree stage on commit 2e5f980. c1e is its final ECO stage's output.
Run s9 is the full `signoff run` on c1e. The own checks ran on c1e with the
parasitics of s9.

| target | limit | measured | run |
| --- | --- | --- | --- |
| frame time, scaled to 16 lanes | 3,000 cycles | 2,650.5 (5,301 at 8 lanes) | s9 (bench) |
| MAC lanes | 8 to 16 | 8 | RTL |
| size, logic cells (taps, fill and decaps apart) | about 50,000 planned, corrected to about 111,000 (specification, Size) | 109,116 placed logic cells; 284,366 instances with 5,146 taps, 63,726 fill and 106,355 decaps | c1e (`make check-cells`) |
| synthesized cells | 150,000 (1.5 x 100,000) | 93,633 (86,347 without buffers and ties) | s9 (size) |
| die area | at most 84,300 um2 | 84,277 um2 (354.54 x 237.70 um), fixed in the flow settings | s9 (goals) |
| core shape | 3:2 | 350.46 x 233.28 um | c1e (`make check-floorplan`) |
| setup WNS, both modes, SS/TT/FF, with the grade | 0 | -1.3 ps (func SS, 1 of 34,320 endpoints; open) | s9 (slack) |
| hold WNS, both modes, SS/TT/FF | 0 | met at every corner | s9 (slack) |
| slew | 0.15 ns | 2 pins over at SS on one net, worst 0.213 ns (open) | s9 (electrical) |
| port-register skew | 46.9 ps | met | s9 (clocks) |
| routing, DRC, LVS | no violation | routing and lvs pass; drc finds 4 M6.W.3 errors at the two clock pins (open) | s9 (routing, lvs, drc) |
| RTL against the final netlist | equal | 7 of 7 items | s9 (rtl) |
| SLVT share | 28% of logic cells | 10.1% of 109,116 | c1e (`make check-cells`) |
| flops behind a clock gate | at least 95% | 96.7% (15,082 of 15,597) | c1e (`make check-cells`) |
| hold buffer area | under 10% of cell area | 4.69% | c1e (`make check-hold-buffers`) |
| scan chains | 8, shift through every flop | all 8 pass | c1e (`make scan-shift-sim`) |
| control outputs known after reset (four-state, Icarus) | no X or Z | all known | c1e (`make reset-sim`, final netlist) |
| clk insertion delay, with the grade | 350 ps | SS 350.4 ps mean, 383.0 ps worst (open); TT 274.8 / 299.6 ps; FF 233.8 / 255.7 ps | c1e (`make check-clock`, both modes, s9 parasitics) |
| axi_clk insertion delay, SS | 420 ps | 399.5 ps | c1e (`make check-clock`) |
| skew within clk and between the clocks, SS | 80 ps | 84.9 ps within clk, 119.2 ps from axi_clk to clk, both at the angle-table macros (open) | c1e (`make check-clock`) |
| clock transition at tree pins | 80 ps | 13 / 6 / 6 pins over at SS / TT / FF, worst 96.2 ps (open) | c1e (`make check-clock`) |
| clock tree on M6 and M7 | only | 224 runs on 46 trunk and subtree nets elsewhere (open) | c1e (`make check-clock`) |
| mutants caught | 85% of 30, 70% of 20 | 26 of 30, 14 of 20 | s9 (mutants) |
| idle standard-cell power over the gap, TT | at most 15% of full load | 4.63% (2.075 of 44.783 mW) | c1e (`make check-idle-power`, TT parasitics of s9) |
| power at the sign-off workload, TT | | 174.4 mW (131.8 mW in the macros, by their Liberty) | s9 (power) |
| IR drop, static | 2% per rail | 0.69% (VDD), 0.64% (VSS) | s9 (ir) |
| hand-off views read back as the SoC would | agree with sign-off | not run on c1e; 101 of 101 checks passed on n2e against s8 | s8 (`make views views-readback`) |

The previous builds of record: n2e (run s8) measured setup -22.8 ps, 49 slew
pins, clk insertion 405.4 ps worst and 80 clock pins over 80 ps; e5 (run s7)
passed sign-off with clk insertion 482 ps worst (`runs/README.rst`).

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
| `make eco-pins ECO_WORK=FOLDER` | narrows clock pins of an even multiple of the minimum width (builds placed before commit 6c843eb) on a routed build and writes its final files again |
| `make signoff` | the flow to the GDS, up to three passes of `make eco-final` (into `build/flow/eco`, `eco2` and `eco3`, each from the one before, a pass that finds nothing copying the build), then `make signoff-checks` on `build/flow/eco3` |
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
