# Rotary attention engine

`rotary_attention` is the streaming rotary-position attention engine of an
automotive speech NPU. For each 8-frame chunk of an encoder layer it rotates the
new query and key by their position, attends over the last 128 frames of the
layer with a score array, a softmax and a value array, and then runs the layer's
depthwise convolution between a GLU and a swish gate. It has 128-bit valid/ready
streams to the NPU's matrix array, an AXI4-Lite register port and 23 SRAM
macros, and is implemented flat in ASAP7 for 1,066 MHz at the long-life grade.

![Routed layout](runs/routed.png)

The picture is the final database of build m11 (drawn by `make
layout-picture`): the placed cells in light blue, the macros in orange, the
clock trunk from the `clk` port through the H-tree to the tap points in dark
red, the other clock nets above the leaves in pink, and the M8 and M9 power
straps as outlines. The key and value rings stand along the north edge, the
angle tables on the west side, the convolution history and weights on the east
side and the score buffer in the middle.

## Status

**The design is not signed off**, because the own clock check fails.
Release 1.1 is build m11, one `make signoff SIGNOFF_ARGS=--record` on a clean
checkout of commit 47f7e9e. Its sign-off run s20 gives SIGNOFF PASS, the
release run r5 (`signoff run signoff/rotary_attention.toml --release -D
work=build/flow/eco3`) gives SIGNOFF PASS with the release bars, and the
hand-off views are built from it (`doc/integration.rst`). The lock check is
not applicable in the build's clone, which has no locked limits beside it, and
passes when run alone in the working copy. Every own check
passes on m11 but the clock check, which `signoff/pending` lists: the worst
`clk` insertion delay at SS is 358.8 ps against 350 ps (at
`u_rotator.tbl_issued_table[0]`), 32 clock wire runs on 26 nets lie off M6 and
M7, and the check's own segment budgets are missed. Release 1.0 (build m5,
commit e7d4942) is superseded, because it has the four RTL defects that commit
fa1c4d1 repairs (design review, *Probes of the frozen RTL*).

| target | limit | measured | run |
| --- | --- | --- | --- |
| frame time at 8 lanes | 6,000 cycles (3,000 at 16 lanes, inverse to the lane count) | 5,300.5 cycles, printed as 5,301; the goal's 2,650.5 at 16 lanes is the limit's rule applied to it, not a measurement | s20 (bench, goals) |
| MAC lanes | 8 to 16 | 8 | RTL |
| size, logic cells (taps, fill and decaps apart) | about 50,000 planned, corrected to about 111,000 (specification, Size) | 107,994 placed logic cells; 282,188 instances with 5,150 taps, 63,441 fill and 105,580 decaps | m11 (`make check-cells`) |
| synthesized cells | 150,000 (1.5 x 100,000) | 93,354 (86,188 without buffers and ties) | s20 (size) |
| die area | at most 84,300 um2 | 84,275 um2 (354.54 x 237.70 um), fixed in the flow settings | s20 (goals) |
| core shape | 3:2 | 350.46 x 233.28 um, 56.6% placed | m11 (`make check-floorplan`) |
| setup WNS, both modes, SS/TT/FF, with the grade | 0 | +15.9 ps (func SS, `u_rotator.tbl_issued_table[0]` to `u_rotator.tbl_rdata[105]`) | s20 (slack) |
| hold WNS, both modes, SS/TT/FF | 0 | +6.9 ps (func FF, `u_value_array.u_conv.weight_wdata[114]` to the weight SRAM's `wd_in[114]`); +19.0 ps at SS | s20 (slack) |
| slew | 0.15 ns | 0 pins over; worst 0.139 ns (`out_data[90]`, SS) | s20 (electrical) |
| register clock-pin slew at TT | 60 ps | 54.3 ps worst, 0 of 15,600 pins over | s20 (clocks) |
| port-register skew | 46.9 ps | 24.4 ps (`clk`, func SS) | s20 (clocks) |
| routing, DRC, LVS | no violation | 0 in each (258 deck rules) | s20 (routing, lvs, drc) |
| RTL against the final netlist | equal | 7 of 7 items | s20 (rtl) |
| SLVT share | 28% of logic cells | 12.8% of 107,994 | m11 (`make check-cells`) |
| flops behind a clock gate | at least 95% | 96.7% (15,082 of 15,600) | m11 (`make check-cells`) |
| hold buffer area | under 10% of cell area | 4.36% | m11 (`make check-hold-buffers`) |
| scan chains | 8, shift through every flop | all 8 pass | m11 (`make scan-shift-sim`) |
| control outputs known after reset (four-state, Icarus) | no X or Z | all known | m11 (`make reset-sim`, final netlist) |
| AXI angle-table reads during a chunk-layer, with output back-pressure | the written word | 0 of 3,078 reads wrong (seed 1); on the RTL of c1e4, 12 of 2,979 wrong, all X (defect RT-1) | `make sim-table-read` in local CI on 748dea3; c1e4's RTL at commit 8795ae9 |
| clk insertion delay, with the grade | 350 ps | SS 316.8 ps mean, 358.8 ps worst (open); TT 252.2 / 287.9 ps; FF 218.6 / 251.7 ps | m11 (`make check-clock`, both modes, s20 parasitics) |
| axi_clk insertion delay, SS | 420 ps | 319.1 ps mean, 326.0 ps worst | m11 (`make check-clock`) |
| skew within clk and between the clocks | 80 ps | 55.1 ps within clk at SS; between the clocks 41.6 / 55.6 / 68.2 ps from axi_clk to clk and 40.7 / 52.5 / 64.5 ps from clk to axi_clk at SS / TT / FF | m11 (`make check-clock`) |
| clock transition at tree pins | 80 ps | 0 pins over at SS, TT and FF; worst 72.5 ps (SS) | m11 (`make check-clock`) |
| clock tree on M6 and M7 | only | 32 runs on 26 trunk and subtree nets elsewhere (open) | m11 (`make check-clock`) |
| mutants caught | 85% of 30, 70% of 20 | 26 of 30, 15 of 20 (two more found equivalent) | s20 (mutants) |
| idle standard-cell power over the gap, SS | at most 15% of full load | 10.50% (4.176 of 39.773 mW) | m11 (`make check-idle-power`, SS parasitics of s20) |
| power at the sign-off workload, TT | | 175.4 mW | s20 (power) |
| IR drop, static | 2% per rail | 0.75% (VDD), 0.68% (VSS) | s20 (ir) |
| hand-off views read back as the SoC would | agree with sign-off | every view built; 103 comparisons with s20, none differs (worst setup and hold of both modes at SS, TT and FF, clock arrivals, timing-model arcs) | m11 (`make views views-readback`, s20 parasitics) |

The table gives build m11's figures (commit 47f7e9e, sign-off run s20).
`runs/README.rst` records every build and run, with m11 under Build m11.

Open besides the clock check:

- The ECO stage's incremental route can stop with DRT-1231 at a scan input
  that no repair touched. The whole-design route that follows clears it, and
  the cause was not found.
- Nine mutants survive. `tb/README.rst` gives a reason for each, read from the
  RTL and not proven.
- The abstract leaves strips of 1.5 um along the east edge and 0.2 um along the
  north edge unobstructed (`doc/integration.rst`, *Placement and pins*).
- The read-back's message on the supply pins counts 18 shapes for each net
  where the abstract has 17, because it also counts the word DIRECTION. The
  check itself judges only that the pins exist and lie on M9.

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

## Tools kept outside the build

These serve builds of older commits. Neither `make signoff` nor CI runs them.

| tool | what it does | commit at which it runs |
| --- | --- | --- |
| `make eco-pins ECO_WORK=FOLDER` | narrows the 64 nm clock pins of a routed build placed up to commit 2e5f980 to 48 nm, and writes its final files again | 6c843eb (run on build c1e2) |
| `runs/k4_clock_tree.patch` | the clock trunk and post-tree scripts of clock-tree trial k4f | applies to commit b72faba |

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
