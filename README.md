# Rotary attention engine

`rotary_attention` is the streaming rotary-position attention engine of an
automotive speech NPU. For each 8-frame chunk of an encoder layer it rotates the
new query and key by their position, attends over the last 128 frames of the
layer with a score array, a softmax and a value array, and then runs the layer's
depthwise convolution between a GLU and a swish gate. It has 128-bit valid/ready
streams to the NPU's matrix array, an AXI4-Lite register port and 23 SRAM
macros, and is implemented flat in ASAP7 for 1,066 MHz at the long-life grade.

![Routed layout](runs/routed.png)

The picture is the GDS of build c1e4 (drawn by `scripts/gds_picture.py`) (M2 blue, M3 green, M4 orange, M5 purple,
M6 red, M7 cyan, M8 and M9 outlined): the key and value rings along the north
edge, the angle tables on the west side, the convolution history and weights on
the east side and the score buffer in the middle.

## Status

The sign-off command gives **SIGNOFF PASS** on build c1e4 (run s12, 28 checks
passed, 6 not applicable). That verdict signs the layout off. The design as a
whole is **not closed**, for the reasons below:

- `make signoff` has not yet run through in one go. c1e4 is build c1 (`make
  signoff` on a clean clone of commit f14010c, stopped once in the repair
  after global routing and continued from its clock-tree database on commit
  2e5f980) and four passes of the final ECO stage, run by hand one after the
  other. The latest attempt, build m4, is `make signoff` on a clean clone of
  commit d5c7e67, the first build of the fixed RTL. Its second ECO pass
  stopped when the router found the `clk` net open (DRT-0206) and was resumed
  with `make eco-route` (commit faab0bc); the third pass found nothing to
  repair (setup +22.8 ps, hold +5.6 ps, no slew pin). Sign-off of that build
  (run s13) gives **SIGNOFF FAIL** on one check, clocks: 12 register clock
  pins of one leaf net over the 60 ps that sign-off allows at TT (73.2 ps
  worst), which no stage checked. Every other check of s13 passes. A fourth
  ECO pass, which gives such pins a clock buffer of their own (commit
  6eba305), was run on m4 by hand as build m4e4 (`runs/README.rst`, Build m4).
- The project's own clock check fails (listed in `signoff/pending`): worst
  `clk` insertion 384.4 ps at SS against 350 ps (mean 350.6 ps), skew 85.3 ps
  within `clk` and 119.4 ps from `axi_clk`, both at the angle-table macros,
  13 tree pins over 80 ps (worst 96.0 ps), and 240 trunk runs on 59 nets off
  M6 and M7. Three structures were tried (`runs/README.rst`, Clock structure
  at closure).

Every other own check passes on c1e4. The RTL of c1e4 has one defect, found
by a probe after the freeze: an AXI read of an angle table while the rotator
stalls can return a wrong word (X with the project's SRAM model; 12 of 2,979
reads wrong in `make sim-table-read`). It is fixed in the RTL since commit
efbd0a4, which clocks the table-answer registers on the unit clock, and the
test passes there with seeds 1 to 10 (`doc/design_review.rst`, RT-1). With
c1e4, read the tables back only while `BUSY` is 0 (`doc/interface.rst`,
Where requests meet).

**Release 1.0** is build c1e4. `signoff run signoff/rotary_attention.toml
--release` on it (run r1, from the clone of c1 at commit eaaa23d, 10 threads)
gives SIGNOFF PASS with the release bars applied: 29 checks passed, 5 not
applicable (frozen, antenna, rebuilt, levels, faults). The release's open
items are those above: the own clock check, `make signoff` in one go and the
table-read defect of its RTL.

Build c1e4: `make eco-final ECO_FROM=build/flow/eco3 ECO_WORK=build/flow/eco4`
on c1e3, in the clone of c1, at commit 151c2e6. Run s12 is the full `signoff
run --record` on c1e4, from that clone at commit eaaa23d (the same sign-off
configuration, constraints and RTL). The own checks ran on c1e4 with the
parasitics of s12.

| target | limit | measured | run |
| --- | --- | --- | --- |
| frame time, scaled to 16 lanes | 3,000 cycles | 2,650.5 (5,301 at 8 lanes) | s12 (bench, goals) |
| MAC lanes | 8 to 16 | 8 | RTL |
| size, logic cells (taps, fill and decaps apart) | about 50,000 planned, corrected to about 111,000 (specification, Size) | 109,215 placed logic cells; 284,474 instances with 5,146 taps, 63,756 fill and 106,334 decaps | c1e4 (`make check-cells`) |
| synthesized cells | 150,000 (1.5 x 100,000) | 93,633 (86,347 without buffers and ties) | s12 (size) |
| die area | at most 84,300 um2 | 84,275 um2 (354.54 x 237.70 um), fixed in the flow settings | s12 (goals) |
| core shape | 3:2 | 350.46 x 233.28 um, 56.8% placed | c1e4 (`make check-floorplan`) |
| setup WNS, both modes, SS/TT/FF, with the grade | 0 | +4.7 ps (func SS, `in_valid` to `u_stream_in.header_data[76]`) | s12 (slack) |
| hold WNS, both modes, SS/TT/FF | 0 | +9.6 ps (FF, both modes); +16.9 ps at SS | s12 (slack) |
| slew | 0.15 ns | 0 pins over; worst 0.146 ns (`out_data[66]`, SS) | s12 (electrical) |
| port-register skew | 46.9 ps | 17.8 ps (`clk`, func SS) | s12 (clocks) |
| routing, DRC, LVS | no violation | 0 in each (258 deck rules) | s12 (routing, lvs, drc) |
| RTL against the final netlist | equal | 7 of 7 items | s12 (rtl) |
| SLVT share | 28% of logic cells | 10.1% of 109,215 | c1e4 (`make check-cells`) |
| flops behind a clock gate | at least 95% | 96.7% (15,082 of 15,597) | c1e4 (`make check-cells`) |
| hold buffer area | under 10% of cell area | 4.72% | c1e4 (`make check-hold-buffers`) |
| scan chains | 8, shift through every flop | all 8 pass | c1e4 (`make scan-shift-sim`) |
| control outputs known after reset (four-state, Icarus) | no X or Z | all known | c1e4 (`make reset-sim`, final netlist) |
| AXI angle-table reads during a chunk-layer, with output back-pressure | the written word | 0 of 3,078 reads wrong (seed 1; seeds 2 to 10 also pass); on the RTL of c1e4, 12 of 2,979 wrong, all X (defect RT-1) | RTL of commit efbd0a4 (`make sim-table-read`); c1e4's RTL at commit 8795ae9 |
| clk insertion delay, with the grade | 350 ps | SS 350.6 ps mean, 384.4 ps worst (open); TT 274.9 / 301.2 ps; FF 233.9 / 256.7 ps | c1e4 (`make check-clock`, both modes, s12 parasitics) |
| axi_clk insertion delay, SS | 420 ps | 399.7 ps | c1e4 (`make check-clock`) |
| skew within clk and between the clocks, SS | 80 ps | 85.3 ps within clk, 119.4 ps from axi_clk to clk, both at the angle-table macros (open) | c1e4 (`make check-clock`) |
| clock transition at tree pins | 80 ps | 13 / 6 / 6 pins over at SS / TT / FF, worst 96.0 ps (open) | c1e4 (`make check-clock`) |
| clock tree on M6 and M7 | only | 240 runs on 59 trunk and subtree nets elsewhere (open) | c1e4 (`make check-clock`) |
| mutants caught | 85% of 30, 70% of 20 | 26 of 30, 14 of 20 | s12 (mutants) |
| idle standard-cell power over the gap, TT | at most 15% of full load | 4.63% (2.076 of 44.800 mW) | c1e4 (`make check-idle-power`, TT parasitics of s12) |
| power at the sign-off workload, TT | | 174.4 mW | s12 (power) |
| IR drop, static | 2% per rail | 0.69% (VDD), 0.64% (VSS) | s12 (ir) |
| hand-off views read back as the SoC would | agree with sign-off | every view built; 99 of 99 comparisons with s12 agree (worst setup and hold of both modes at SS, TT and FF, clock arrivals, timing-model arcs) | c1e4 (`make views views-readback`, s12 parasitics) |

The builds before: c1e (run s9) missed setup by 1.3 ps with two slew pins
and four M6.W.3 errors at the clock pins; c1e2 (s10t) and c1e3 (s11t) missed
setup by 3.0 and 1.4 ps at `in_valid`; n2e (s8) missed setup by 22.8 ps with
clk insertion 405.4 ps worst; e5 (s7) passed sign-off from four hand-written
ECO rounds with clk insertion 482 ps worst (`runs/README.rst`).

## Use

The tools are the ones installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys, OpenROAD, Verilator, Icarus Verilog, Python 3 and KLayout.

| command | what it does |
| --- | --- |
| `signoff run signoff/rotary_attention.toml --only lock,design,bench,mutants,coverage` | lock, design, testbench, mutant and coverage checks (the test command) |
| `make ci-flow check-floorplan check-cells` | flow through global placement, placed-design checks, the floorplan check and the SLVT and clock-gating shares |
| `make place`, `make cts`, `make route`, `make finish` | the flow's stages into `build/flow`, each at a fixed thread count |
| `make eco-final` | the final ECO stage on the routed build: finds setup, hold and slew misses by query, repairs them and reroutes the touched nets into `build/flow/eco` (after a DRT-1231 stop, the whole design in a new process), or copies the build when nothing misses |
| `make sim-table-read` | directed testbench of AXI angle-table reads during a chunk-layer with output back-pressure |
| `make eco-pins ECO_WORK=FOLDER` | narrows clock pins of an even multiple of the minimum width (builds placed before commit 6c843eb) on a routed build and writes its final files again |
| `make signoff` | the flow to the GDS, up to three passes of `make eco-final` (into `build/flow/eco`, `eco2` and `eco3`, each from the one before, a pass that finds nothing copying the build), then `make signoff-checks` on `build/flow/eco3` |
| `make signoff-checks [WORK_HOME=FOLDER]` | the full `signoff run` and every own check on a routed build, each judged against `signoff/pending` |
| `make check-clock`, `make check-hold-buffers` | insertion delay by segment, skew, clock transition and trunk layers in both modes at SS, TT and FF, and the hold-buffer area |
| `make views`, `make views-readback` | hand-off views into `build/views`, and their read-back against the sign-off run (see `doc/integration.rst`) |
| `make check-idle-power`, `make reset-sim` | idle against full-load power from a gate-level simulation of the workload run, and the four-state reset simulation |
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
