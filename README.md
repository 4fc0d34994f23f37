# Rotary attention engine

`rotary_attention` is the streaming rotary-position attention engine of an
automotive speech NPU. For each 8-frame chunk of an encoder layer it rotates the
new query and key by their position, attends over the last 128 frames of the
layer with a score array, a softmax and a value array, and then runs the layer's
depthwise convolution between a GLU and a swish gate. It has 128-bit valid/ready
streams to the NPU's matrix array, an AXI4-Lite register port and 23 SRAM
macros, and is implemented flat in ASAP7 for 1,066 MHz at the long-life grade.

![Routed layout](runs/routed.png)

The picture is the final database of build m9 (drawn by `make
layout-picture`): the placed cells in light blue, the macros in orange, the
clock trunk from the `clk` port through the H-tree to the tap points in dark
red, the other clock nets above the leaves in pink, and the M8 and M9 power
straps as outlines. The key and value rings stand along the north edge, the
angle tables on the west side, the convolution history and weights on the east
side and the score buffer in the middle. Build m9 is not a release build
(release 1.0 is m5, below).

## Status

**The design is not signed off.** The specification's sign-off is one `make
signoff` that gives SIGNOFF PASS with every own check passing. Release 1.0
(build m5, commit e7d4942) passes the sign-off command, but the project's own
clock check fails on it, and it fails on every later build too.

The latest build is m10, one `make signoff SIGNOFF_ARGS=--record` on a clean
clone of commit e153404 (`runs/README.rst`, Build m10). It is the first build
of the RTL repairs of commit fa1c4d1: the cancel after a stream error no longer
hangs a restarted chunk-layer (R2-2) and offers no word that it had not offered
at the error (RT-3), the AXI readies, response valids and `irq` are low from
the edge at which the AXI reset arrives (RT-4), and events at the edge of a
core reset are kept (RT-2). The bench runs `cancel_hang`, `cancel_word`,
`axi_reset_edge` and `reset_event` fail on the RTL before fa1c4d1 and pass on
it. Release 1.0 (m5) and build m9 still have these four defects
(design review, *Probes of the frozen RTL*).

Its sign-off run s18 gives **SIGNOFF FAIL** on one group, electrical: 14 loads
of one net (`net22568`, a BUFx24 placement repair buffer with 52 loads) read
150.2 to 159.8 ps of slew at FF against 150 ps, in both modes. The ECO stage
counted them in each pass and could not size the driver up. The other 26
groups pass: setup +18.0 ps at SS, hold +6.5 ps at FF, power 175.4 mW, mutants
26 of 30 and 15 of 20. Every own check but the clock check passes on m10, and
idle power is now judged at SS: 10.50% (4.176 of 39.770 mW, limit 15%).

On s18's parasitics the clock check reads, in both modes:

- Clock transition: no tree pin over 80 ps at SS, TT or FF. Met, with the
  buffers of the two heaviest taps moved halfway to their clones (commit
  5afb34f).
- Skew: 53.8 ps within `clk` at SS; from `axi_clk` to `clk` 39.8 / 54.1 /
  66.9 ps at SS / TT / FF (limit 80). Met.
- Insertion delay, open: `clk` 316.0 ps mean and 357.2 ps worst at SS (limit
  350), `axi_clk` 326.1 ps worst (limit 420). The latest sink is the rotator's
  table handshake register `u_rotator.tbl_issued_table[0]`, placed 50 um from
  the rest of its leaf, which the tree stage's leaf repair gave a twin buffer
  of its own fed over 68.5 um of M7 from the level above.
- Trunk layers, open: 33 wire runs on 27 clock nets above the leaves lie off
  M6 and M7 beyond pin access.
- The check's own segment budgets, open: port to centre 112.5 ps (110), centre
  to tap up to 90.2 ps (80), tap to registers up to 159.2 ps (130).

So m10 is not released. Closing it needs the slow net split in the ECO stage
and the rotator's table handshake registers clocked from a leaf near them; the
last build that passes the sign-off command is m9, below.

Build m9 is the build of commit a7eb7d1 (`runs/README.rst`, Build m9). Its
sign-off run s17 gives SIGNOFF PASS (28 checks passed, 6 not applicable; setup
+3.9 ps at SS, hold +7.0 ps at FF, power 175.0 mW), and every own check but
the clock check passes on it (transition, trunk layers and segment budgets
open, insertion 343.2 ps worst at SS). Idle power on m9 was measured at TT
only (4.77%).

Build m5 is one `make signoff SIGNOFF_ARGS=--record` on a clean clone of
commit e7d4942 with an empty build folder (14 threads, 12:38 to 19:00), run
from start to end without a stop. Its sign-off run s15 gives SIGNOFF PASS
(28 checks passed, 6 not applicable), and every own check but the clock check
passes on it.

**Release 1.0** is build m5, from commit e7d4942, and `make signoff` at that
commit rebuilds it. `signoff run signoff/rotary_attention.toml --release -D
work=build/flow/eco3` on it (run r3, in the clone of m5, 10 threads, after
s15) gives SIGNOFF PASS with the release bars applied: 29 checks passed, 5 not
applicable (frozen, antenna, rebuilt, levels, faults), and the record check
found s15's figures. Release 1.0 is handed off with the clock check open. The
`--release` runs on the earlier builds c1e4 (r1) and m4e4 (r2) passed too.
c1e4's RTL has the table-read defect RT-1, fixed since commit efbd0a4, which
m5 is built from (`doc/design_review.rst`, RT-1).

| target | limit | measured | run |
| --- | --- | --- | --- |
| frame time at 8 lanes | 6,000 cycles (3,000 at 16 lanes, inverse to the lane count) | 5,300.5 cycles, printed as 5,301; the goal's 2,650.5 at 16 lanes is the limit's rule applied to it, not a measurement | s15 (bench, goals) |
| MAC lanes | 8 to 16 | 8 | RTL |
| size, logic cells (taps, fill and decaps apart) | about 50,000 planned, corrected to about 111,000 (specification, Size) | 109,205 placed logic cells; 284,746 instances with 5,146 taps, 64,181 fill and 106,191 decaps | m5 (`make check-cells`) |
| synthesized cells | 150,000 (1.5 x 100,000) | 93,633 (86,347 without buffers and ties) | s15 (size) |
| die area | at most 84,300 um2 | 84,275 um2 (354.54 x 237.70 um), fixed in the flow settings | s15 (goals) |
| core shape | 3:2 | 350.46 x 233.28 um, 56.7% placed | m5 (`make check-floorplan`) |
| setup WNS, both modes, SS/TT/FF, with the grade | 0 | +24.5 ps (func SS, `u_stream_in.key_held` to `u_stream_out.spare_data[84]`) | s15 (slack) |
| hold WNS, both modes, SS/TT/FF | 0 | +7.2 ps (func FF, `u_value_array.chain[1][927]` to `chain[0][679]/SI`); +14.7 ps at SS | s15 (slack) |
| slew | 0.15 ns | 0 pins over; worst 0.147 ns (`out_data[17]`, SS) | s15 (electrical) |
| register clock-pin slew at TT | 60 ps | 47.3 ps worst, 0 of 15,597 pins over | s15 (clocks) |
| port-register skew | 46.9 ps | 22.4 ps (`clk`, func SS) | s15 (clocks) |
| routing, DRC, LVS | no violation | 0 in each (258 deck rules) | s15 (routing, lvs, drc) |
| RTL against the final netlist | equal | 7 of 7 items | s15 (rtl) |
| SLVT share | 28% of logic cells | 10.0% of 109,205 | m5 (`make check-cells`) |
| flops behind a clock gate | at least 95% | 96.7% (15,082 of 15,597) | m5 (`make check-cells`) |
| hold buffer area | under 10% of cell area | 4.73% | m5 (`make check-hold-buffers`) |
| scan chains | 8, shift through every flop | all 8 pass | m5 (`make scan-shift-sim`) |
| control outputs known after reset (four-state, Icarus) | no X or Z | all known | m5 (`make reset-sim`, final netlist) |
| AXI angle-table reads during a chunk-layer, with output back-pressure | the written word | 0 of 3,078 reads wrong (seed 1; seeds 2 to 10 also pass); on the RTL of c1e4, 12 of 2,979 wrong, all X (defect RT-1) | RTL of commit efbd0a4 (`make sim-table-read`); c1e4's RTL at commit 8795ae9 |
| clk insertion delay, with the grade | 350 ps | SS 350.2 ps mean, 405.6 ps worst (open); TT 275.1 / 324.0 ps; FF 234.3 / 280.3 ps | m5 (`make check-clock`, both modes, s15 parasitics) |
| axi_clk insertion delay, SS | 420 ps | 399.1 ps mean, 402.6 ps worst | m5 (`make check-clock`) |
| skew within clk and between the clocks, SS | 80 ps | 116.0 ps within clk, 112.1 ps from axi_clk to clk (open) | m5 (`make check-clock`) |
| clock transition at tree pins | 80 ps | 18 / 17 / 17 pins over at SS / TT / FF, worst 121.9 ps at a balance buffer (open) | m5 (`make check-clock`) |
| clock tree on M6 and M7 | only | 212 runs on 56 trunk and subtree nets elsewhere (open) | m5 (`make check-clock`) |
| mutants caught | 85% of 30, 70% of 20 | 26 of 30, 14 of 20 on m5's RTL; 26 of 30, 15 of 20 (two equivalent) on the repaired RTL | s15 (mutants); s18 (mutants) |
| idle standard-cell power over the gap, SS | at most 15% of full load | 10.50% (4.176 of 39.770 mW) on m10; m5 at TT only, 4.58% (2.056 of 44.889 mW) | m10 (`make check-idle-power`, SS parasitics of s18); m5 (TT parasitics of s15) |
| power at the sign-off workload, TT | | 174.4 mW | s15 (power) |
| IR drop, static | 2% per rail | 0.67% (VDD), 0.59% (VSS) | s15 (ir) |
| hand-off views read back as the SoC would | agree with sign-off | every view built; 99 of 99 comparisons with s15 agree (worst setup and hold of both modes at SS, TT and FF, clock arrivals, timing-model arcs) | m5 (`make views views-readback`, s15 parasitics) |

The table gives release 1.0's figures (m5, s15) unless a row names another
run. The own clock check's figures on m9 and m10 stand in `signoff/pending`
beside those of the release build.

The builds before: m8 was m7's tree stage routed again (no sign-off); m7 (s16) passed
sign-off with the views' read-back failing; m6 ended in its first ECO pass; m4e4 (s14) passed sign-off from build m4 plus a fourth
ECO pass by hand; m4 (s13) failed clocks on 12 register clock pins at TT;
c1e4 (s12) passed sign-off and its `--release` run r1, but its RTL has RT-1; c1e (s9) missed setup by
1.3 ps with two slew pins and four M6.W.3 errors at the clock pins; c1e2
(s10t) and c1e3 (s11t) missed setup by 3.0 and 1.4 ps at `in_valid`; n2e
(s8) missed setup by 22.8 ps with clk insertion 405.4 ps worst; e5 (s7)
passed sign-off from four hand-written ECO rounds with clk insertion 482 ps
worst (`runs/README.rst`).

## Use

The tools are the ones installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys, OpenROAD, Verilator, Icarus Verilog, Python 3 and KLayout.

| command | what it does |
| --- | --- |
| `signoff run signoff/rotary_attention.toml --only lock,design,bench,mutants,coverage` | lock, design, testbench, mutant and coverage checks (the test command) |
| `make ci-flow check-floorplan check-cells` | flow through global placement, placed-design checks, the floorplan check and the SLVT and clock-gating shares |
| `make place`, `make cts`, `make route`, `make finish` | the flow's stages into `build/flow`, each at a fixed thread count |
| `make eco-final` | the final ECO stage on the routed build: finds setup, hold, slew and register clock-pin slew misses by query, repairs only the classes that miss and reroutes the touched nets into `build/flow/eco` (after a DRT-1231 or DRT-0206 stop, the whole design in a new process), or copies the build when nothing misses |
| `make eco-route ECO_FROM=FOLDER ECO_WORK=FOLDER` | resumes an ECO pass whose router stopped with DRT-1231 or DRT-0206: routes the whole design from the pass's saved state, then writes the report and GDS |
| `make sim-table-read` | directed testbench of AXI angle-table reads during a chunk-layer with output back-pressure |
| `make eco-pins ECO_WORK=FOLDER` | narrows clock pins of an even multiple of the minimum width (builds placed before commit 6c843eb) on a routed build and writes its final files again |
| `make signoff` | the flow to the GDS, up to three passes of `make eco-final` (into `build/flow/eco`, `eco2` and `eco3`, each from the one before, a pass that finds nothing copying the build), then `make signoff-checks` on `build/flow/eco3` |
| `make signoff-checks [WORK_HOME=FOLDER]` | the full `signoff run` (10 threads, in the background) and every own check on a routed build beside it, the checks that read its parasitics once they exist and the views' read-back after it, each judged against `signoff/pending` |
| `make check-clock`, `make check-hold-buffers` | insertion delay by segment, skew, clock transition and trunk layers in both modes at SS, TT and FF, and the hold-buffer area |
| `make views`, `make views-readback` | hand-off views into `build/views`, and their read-back against the sign-off run (see `doc/integration.rst`) |
| `make check-idle-power`, `make reset-sim` | idle against full-load power from a gate-level simulation of the workload run, and the four-state reset simulation |
| `make layout-picture [PICTURE_ODB=FILE PICTURE=PNG]` | draws the cells, macros and clock nets above the leaves of a database, with the upper power straps as outlines |
| `make size-by-unit` | cell count and area of each unit from a synthesis that keeps the unit boundaries |
| `python3 model/generate.py` | regenerates the test cases from the reference model |
| `python3 scripts/scan_shift_sim.py NETLIST CHAINS` | scan shift simulation through all eight chains |

CI runs `.ci/run`, which calls the test command above, `make sim-table-read`, the flow through global
placement, `signoff run --early` on the placed database, the floorplan check and the cell mix check.
The `signoff` command is a tool that the project needs; only its verdict
SIGNOFF PASS is a sign-off.

## Layout of the repository

| folder | content |
| --- | --- |
| `doc/` | specification, interface, design review, integration guide |
| `rtl/` | SystemVerilog of every unit, one module per file |
| `sim/` | the project's own SRAM simulation models |
| `tb/` | top-level testbench and the table-read testbench |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated test cases |
| `constraints/` | the grade and the func and shift constraints |
| `flow/` | flow settings and scripts (floorplan, power grid, taps, scan, clock trunk and balance, clock layers) |
| `mk/` | make fragments of the own checks |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off limits (locked), configuration and open items |
| `runs/` | run table, run records and the layout picture |
