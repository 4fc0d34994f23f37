# Rotary attention engine

`rotary_attention` is the streaming rotary-position attention engine of an
automotive speech NPU. For each 8-frame chunk of an encoder layer it rotates the
new query and key by their position, attends over the last 128 frames of the
layer with a score array, a softmax and a value array, and then runs the layer's
depthwise convolution between a GLU and a swish gate. It has 128-bit valid/ready
streams to the NPU's matrix array, an AXI4-Lite register port and 23 SRAM
macros, and is implemented flat in ASAP7 for 1,066 MHz at the long-life grade.

![Routed layout](runs/routed.png)

The picture is the final database of build m10e (drawn by `make
layout-picture`): the placed cells in light blue, the macros in orange, the
clock trunk from the `clk` port through the H-tree to the tap points in dark
red, the other clock nets above the leaves in pink, and the M8 and M9 power
straps as outlines. The key and value rings stand along the north edge, the
angle tables on the west side, the convolution history and weights on the east
side and the score buffer in the middle.

## Status

**The design is not signed off.** The specification's sign-off is one `make
signoff` that gives SIGNOFF PASS with every own check passing. The latest
build, m10e, passes the sign-off command and every own check but the clock
check, which fails on every build so far (`signoff/pending`).

Build m10e is one `make signoff SIGNOFF_ARGS=--record` at commit d22ddc5 in
the clone that had built m10 from commit e153404 (`runs/README.rst`, Build
m10e). The commits between them change only the ECO stage and the documents,
so the flow's stages were kept (make redid only the GDS merge) and the three
ECO passes and every check ran again, 15:19 to 18:13 on 14 threads. A clean
checkout of d22ddc5 would run the same stages from the start at the same
thread count; that full rebuild was not run. m10e is the first
build to pass the sign-off command with the RTL repairs of commit fa1c4d1: the
cancel after a stream error no longer hangs a restarted chunk-layer (R2-2) and
offers no word that it had not offered at the error (RT-3), the AXI readies,
response valids and `irq` are low from the edge at which the AXI reset arrives
(RT-4), and events at the edge of a core reset are kept (RT-2). The bench runs
`cancel_hang`, `cancel_word`, `axi_reset_edge` and `reset_event` fail on the
RTL before fa1c4d1 and pass on it. Release 1.0 (m5) and build m9 still have
these four defects (design review, *Probes of the frozen RTL*).

Its sign-off run s19 gives **SIGNOFF PASS** (27 checks passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record): setup
+15.9 ps at SS, hold +6.9 ps at FF, power 175.4 mW, mutants 26 of 30 and 15 of
20. Build m10 (s18) had failed on the slew of one net, `net22568` (52 loads of
a BUFx24 placement repair buffer, 159.8 ps worst at FF against 150 ps), which
the ECO's design repair cannot see; the ECO stage now gives such a net a twin
of its driver (commit d22ddc5), and s19 reads no pin over the limit (worst
138.9 ps). Idle power is judged at SS: 10.50% (4.176 of 39.773 mW, limit 15%).
`signoff run signoff/rotary_attention.toml --release -D work=build/flow/eco3`
on m10e (run r4, in its clone, 10 threads, after s19, 18:16 to 19:12) gives
SIGNOFF PASS with the release bars applied: 28 checks passed, 6 not applicable
(lock, frozen, antenna, rebuilt, levels, faults), and the record check found
s19's figures. The lock check is not applicable in the clone, which has no
locked limits beside it; `signoff run --only lock` in the working copy that
has them passes (2 of 2), and the commits since m5 leave `signoff/` apart from
`pending` unchanged. m10e is not named a release: the release bars pass, and
the clock check stays open as on release 1.0.

On s19's parasitics the clock check reads, in both modes:

- Clock transition: no tree pin over 80 ps at SS, TT or FF (worst 72.5 ps at
  SS). Met.
- Skew: 55.1 ps within `clk` at SS; from `axi_clk` to `clk` 40.7 / 52.5 /
  64.5 ps at SS / TT / FF (limit 80). Met.
- Insertion delay, open: `clk` 316.8 ps mean and 358.8 ps worst at SS (limit
  350), `axi_clk` 326.0 ps worst (limit 420). The latest sink is the rotator's
  table handshake register `u_rotator.tbl_issued_table[0]`, placed 50 um from
  the rest of its leaf, which the tree stage's leaf repair gave a twin buffer
  of its own fed over 68.5 um of M7 from the level above.
- Trunk layers, open: 32 wire runs on 26 clock nets above the leaves lie off
  M6 and M7 beyond pin access.
- The check's own segment budgets, open: port to centre 113.1 ps (110), centre
  to tap up to 90.4 ps (80), tap to registers up to 160.3 ps (130).

Closing the clock check needs a new build: the rotator's table handshake
registers clocked from a leaf near them (or their twin buffer fed from nearer),
and the trunk and segment work listed in `runs/README.rst`, Build m9 and Build
m10.

Build m9 is the build of commit a7eb7d1 (`runs/README.rst`, Build m9). Its
sign-off run s17 gives SIGNOFF PASS (28 checks passed, 6 not applicable; setup
+3.9 ps at SS, hold +7.0 ps at FF, power 175.0 mW), and every own check but
the clock check passes on it. Idle power on m9 was measured at TT only
(4.77%).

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
| frame time at 8 lanes | 6,000 cycles (3,000 at 16 lanes, inverse to the lane count) | 5,300.5 cycles, printed as 5,301; the goal's 2,650.5 at 16 lanes is the limit's rule applied to it, not a measurement | s19 (bench, goals) |
| MAC lanes | 8 to 16 | 8 | RTL |
| size, logic cells (taps, fill and decaps apart) | about 50,000 planned, corrected to about 111,000 (specification, Size) | 107,994 placed logic cells; 282,188 instances with 5,150 taps, 63,441 fill and 105,580 decaps | m10e (`make check-cells`) |
| synthesized cells | 150,000 (1.5 x 100,000) | 93,354 (86,188 without buffers and ties) | s19 (size) |
| die area | at most 84,300 um2 | 84,275 um2 (354.54 x 237.70 um), fixed in the flow settings | s19 (goals) |
| core shape | 3:2 | 350.46 x 233.28 um, 56.6% placed | m10e (`make check-floorplan`) |
| setup WNS, both modes, SS/TT/FF, with the grade | 0 | +15.9 ps (func SS, `u_rotator.tbl_issued_table[0]` to `u_rotator.tbl_rdata[105]`) | s19 (slack) |
| hold WNS, both modes, SS/TT/FF | 0 | +6.9 ps (func FF, `u_value_array.u_conv.weight_wdata[114]` to the weight SRAM's `wd_in[114]`); +19.0 ps at SS | s19 (slack) |
| slew | 0.15 ns | 0 pins over; worst 0.139 ns (`out_data[90]`, SS) | s19 (electrical) |
| register clock-pin slew at TT | 60 ps | 54.3 ps worst, 0 of 15,600 pins over | s19 (clocks) |
| port-register skew | 46.9 ps | 24.4 ps (`clk`, func SS) | s19 (clocks) |
| routing, DRC, LVS | no violation | 0 in each (258 deck rules) | s19 (routing, lvs, drc) |
| RTL against the final netlist | equal | 7 of 7 items | s19 (rtl) |
| SLVT share | 28% of logic cells | 12.8% of 107,994 | m10e (`make check-cells`) |
| flops behind a clock gate | at least 95% | 96.7% (15,082 of 15,600) | m10e (`make check-cells`) |
| hold buffer area | under 10% of cell area | 4.36% | m10e (`make check-hold-buffers`) |
| scan chains | 8, shift through every flop | all 8 pass | m10e (`make scan-shift-sim`) |
| control outputs known after reset (four-state, Icarus) | no X or Z | all known | m10e (`make reset-sim`, final netlist) |
| AXI angle-table reads during a chunk-layer, with output back-pressure | the written word | 0 of 3,078 reads wrong (seed 1); on the RTL of c1e4, 12 of 2,979 wrong, all X (defect RT-1) | `make sim-table-read` in local CI on d22ddc5; c1e4's RTL at commit 8795ae9 |
| clk insertion delay, with the grade | 350 ps | SS 316.8 ps mean, 358.8 ps worst (open); TT 252.2 / 287.9 ps; FF 218.6 / 251.7 ps | m10e (`make check-clock`, both modes, s19 parasitics) |
| axi_clk insertion delay, SS | 420 ps | 319.1 ps mean, 326.0 ps worst | m10e (`make check-clock`) |
| skew within clk and between the clocks | 80 ps | 55.1 ps within clk at SS; 40.7 / 52.5 / 64.5 ps from axi_clk to clk at SS / TT / FF | m10e (`make check-clock`) |
| clock transition at tree pins | 80 ps | 0 pins over at SS, TT and FF; worst 72.5 ps (SS) | m10e (`make check-clock`) |
| clock tree on M6 and M7 | only | 32 runs on 26 trunk and subtree nets elsewhere (open) | m10e (`make check-clock`) |
| mutants caught | 85% of 30, 70% of 20 | 26 of 30, 15 of 20 (two more found equivalent) | s19 (mutants) |
| idle standard-cell power over the gap, SS | at most 15% of full load | 10.50% (4.176 of 39.773 mW) | m10e (`make check-idle-power`, SS parasitics of s19) |
| power at the sign-off workload, TT | | 175.4 mW | s19 (power) |
| IR drop, static | 2% per rail | 0.75% (VDD), 0.68% (VSS) | s19 (ir) |
| hand-off views read back as the SoC would | agree with sign-off | every view built; 103 comparisons with s19, none differs (worst setup and hold of both modes at SS, TT and FF, clock arrivals, timing-model arcs) | m10e (`make views views-readback`, s19 parasitics) |

The table gives build m10e's figures (commit d22ddc5, sign-off run s19).
Release 1.0's figures (m5, s15) are in `runs/README.rst`, and the own clock
check's figures on m5, m9 and m10e stand in `signoff/pending`.

The builds before: m10 (s18) failed sign-off on the slew of one net, which m10e repairs; m8 was m7's tree stage routed again (no sign-off); m7 (s16) passed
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
| `make eco-final` | the final ECO stage on the routed build: finds setup, hold, slew and register clock-pin slew misses by query, repairs only the classes that miss, gives a net that stays over the slew limit behind a buffer a twin of its driver and reroutes the touched nets into `build/flow/eco` (after a DRT-1231 or DRT-0206 stop, the whole design in a new process), or copies the build when nothing misses |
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
