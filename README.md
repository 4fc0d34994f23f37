# Rotary attention engine

`rotary_attention` is the streaming rotary-position attention engine of an
automotive speech NPU. For each 8-frame chunk of an encoder layer it rotates the
new query and key by their position, attends over the last 128 frames of the
layer with a score array, a softmax and a value array, and then runs the layer's
depthwise convolution between a GLU and a swish gate. It has 128-bit valid/ready
streams to the NPU's matrix array, an AXI4-Lite register port and 23 SRAM
macros, and is implemented flat in ASAP7 for 1,066 MHz at the long-life grade.

![Routed layout](runs/routed.png)

The picture is the GDS of build m4e4 (drawn by `scripts/gds_picture.py`) (M2 blue, M3 green, M4 orange, M5 purple,
M6 red, M7 cyan, M8 and M9 outlined): the key and value rings along the north
edge, the angle tables on the west side, the convolution history and weights on
the east side and the score buffer in the middle.

## Status

The sign-off command gives **SIGNOFF PASS** on build m4e4 (run s14, 28 checks passed, 6 not applicable),
the first build of the fixed RTL, as it did on build c1e4 (run s12), which is
release 1.0. Those verdicts sign the layouts off. The design as a whole is
**not closed**, for the reasons below:

- `make signoff` has not yet run through in one go. m4e4 is build m4, `make
  signoff` on a clean clone of commit d5c7e67, plus a fourth ECO pass run by
  hand. m4's second ECO pass stopped when the router found the `clk` net open
  (DRT-0206) and was resumed with `make eco-route` (commit faab0bc); its
  third pass found nothing to repair (setup +22.8 ps, hold +5.6 ps, no slew
  pin). Sign-off of m4 (run s13) failed one check, clocks: 12 register clock
  pins of one leaf net over the 60 ps that sign-off allows at TT (73.2 ps
  worst), which no stage checked. The fourth pass (`make eco-final
  ECO_FROM=build/flow/eco3 ECO_WORK=build/flow/eco4`, commit 6eba305) gives
  such pins a clock buffer of their own. Every stage that made m4e4 is one
  that `make signoff` runs at 6eba305, which adds that class to every pass,
  but no run has gone from start to end (`runs/README.rst`, Build m4).
- The project's own clock check fails (listed in `signoff/pending`; best
  figures from c1e4): worst `clk` insertion 384.4 ps at SS against 350 ps
  (mean 350.6 ps), skew 85.3 ps within `clk` and 119.4 ps from `axi_clk`,
  13 tree pins over 80 ps (worst 96.0 ps), and 240 trunk runs on 59 nets off
  M6 and M7. Three structures were tried (`runs/README.rst`, Clock structure
  at closure). m4 reads 350.8 ps mean and 392.1 ps worst.

The RTL of c1e4 has one defect, found by a probe after the freeze: an AXI
read of an angle table while the rotator stalls can return a wrong word (X
with the project's SRAM model; 12 of 2,979 reads wrong in `make
sim-table-read`). It is fixed in the RTL since commit efbd0a4, which clocks
the table-answer registers on the unit clock; the test passes there with
seeds 1 to 10 (`doc/design_review.rst`, RT-1), and m4e4 is built from it.
With c1e4, read the tables back only while `BUSY` is 0 (`doc/interface.rst`,
Where requests meet).

**Release 1.0** is build c1e4. `signoff run signoff/rotary_attention.toml
--release` on it (run r1, from the clone of c1 at commit eaaa23d, 10 threads)
gives SIGNOFF PASS with the release bars applied: 29 checks passed, 5 not
applicable (frozen, antenna, rebuilt, levels, faults). The release's open
items are the own clock check, `make signoff` in one go and the table-read
defect of its RTL. The `--release` run on m4e4 has not been made yet.

Build m4e4: `make signoff SIGNOFF_ARGS=--record` on a clean clone of commit
d5c7e67 (build m4, resumed once with `make eco-route` at faab0bc), then
`make eco-final ECO_FROM=build/flow/eco3 ECO_WORK=build/flow/eco4` at commit
6eba305. Run s14 is `make signoff-checks WORK_HOME=build/flow/eco4
SIGNOFF_ARGS=--record` on it (the full `signoff run --record`, 10 threads),
and the own checks ran on m4e4 with the parasitics of s14.

| target | limit | measured | run |
| --- | --- | --- | --- |
| frame time, scaled to 16 lanes | 3,000 cycles | 2,650.5 (5,301 at 8 lanes) | s14 (bench, goals) |
| MAC lanes | 8 to 16 | 8 | RTL |
| size, logic cells (taps, fill and decaps apart) | about 50,000 planned, corrected to about 111,000 (specification, Size) | 109,235 placed logic cells; 284,796 instances with 5,146 taps, 64,204 fill and 106,188 decaps | m4e4 (`make check-cells`) |
| synthesized cells | 150,000 (1.5 x 100,000) | 93,633 (86,347 without buffers and ties) | s14 (size) |
| die area | at most 84,300 um2 | 84,275 um2 (354.54 x 237.70 um), fixed in the flow settings | s14 (goals) |
| core shape | 3:2 | 350.46 x 233.28 um, 56.7% placed | m4e4 (`make check-floorplan`) |
| setup WNS, both modes, SS/TT/FF, with the grade | 0 | +20.0 ps (func SS, `u_stream_in.head_kind[1]` to `u_stream_out.spare_data[23]`) | s14 (slack) |
| hold WNS, both modes, SS/TT/FF | 0 | +7.8 ps (func FF, `out_ready` to `u_stream_out.spare_valid`); +13.3 ps at SS | s14 (slack) |
| slew | 0.15 ns | 0 pins over; worst 0.143 ns (`out_data[118]`, SS) | s14 (electrical) |
| register clock-pin slew at TT | 60 ps | 45.9 ps worst, 0 of 15,597 pins over (73.2 ps on m4, run s13) | s14 (clocks) |
| port-register skew | 46.9 ps | 23.3 ps (`clk`, func SS) | s14 (clocks) |
| routing, DRC, LVS | no violation | 0 in each (258 deck rules) | s14 (routing, lvs, drc) |
| RTL against the final netlist | equal | 7 of 7 items | s14 (rtl) |
| SLVT share | 28% of logic cells | 10.0% of 109,235 | m4e4 (`make check-cells`) |
| flops behind a clock gate | at least 95% | 96.7% (15,082 of 15,597) | m4e4 (`make check-cells`) |
| hold buffer area | under 10% of cell area | 4.75% | m4e4 (`make check-hold-buffers`) |
| scan chains | 8, shift through every flop | all 8 pass | m4e4 (`make scan-shift-sim`) |
| control outputs known after reset (four-state, Icarus) | no X or Z | all known | m4e4 (`make reset-sim`, final netlist) |
| AXI angle-table reads during a chunk-layer, with output back-pressure | the written word | 0 of 3,078 reads wrong (seed 1; seeds 2 to 10 also pass); on the RTL of c1e4, 12 of 2,979 wrong, all X (defect RT-1) | RTL of commit efbd0a4 (`make sim-table-read`); c1e4's RTL at commit 8795ae9 |
| clk insertion delay, with the grade | 350 ps | SS 350.0 ps mean, 402.7 ps worst (open); TT 274.8 / 320.9 ps; FF 234.0 / 277.0 ps | m4e4 (`make check-clock`, both modes, s14 parasitics) |
| axi_clk insertion delay, SS | 420 ps | 398.7 ps mean, 401.3 ps worst | m4e4 (`make check-clock`) |
| skew within clk and between the clocks, SS | 80 ps | 112.7 ps within clk, 111.3 ps from axi_clk to clk (open) | m4e4 (`make check-clock`) |
| clock transition at tree pins | 80 ps | 19 / 18 / 17 pins over at SS / TT / FF, worst 119.5 ps at a balance buffer (open) | m4e4 (`make check-clock`) |
| clock tree on M6 and M7 | only | 214 runs on 57 trunk and subtree nets elsewhere (open) | m4e4 (`make check-clock`) |
| mutants caught | 85% of 30, 70% of 20 | 26 of 30, 14 of 20 | s14 (mutants) |
| idle standard-cell power over the gap, TT | at most 15% of full load | 4.58% (2.057 of 44.898 mW) | m4e4 (`make check-idle-power`, TT parasitics of s14) |
| power at the sign-off workload, TT | | 174.5 mW | s14 (power) |
| IR drop, static | 2% per rail | 0.67% (VDD), 0.59% (VSS) | s14 (ir) |
| hand-off views read back as the SoC would | agree with sign-off | every view built; 99 of 99 comparisons with s14 agree (worst setup and hold of both modes at SS, TT and FF, clock arrivals, timing-model arcs) | m4e4 (`make views views-readback`, s14 parasitics) |

The own clock check's best figures over all builds stand in `signoff/pending`
(c1e4, run s12: 384.4 ps worst, skew 85.3 ps, 13 tree pins, 240 runs). m4
read 392.1 ps worst and 101.8 ps of skew before the fourth pass; where
m4e4's worst sinks sit against the 13 pins that its clock buffer moved was
not read.

The builds before: m4 (run s13) failed clocks on 12 register clock pins at
TT; c1e4 (s12) passed sign-off and is release 1.0; c1e (s9) missed setup by 1.3 ps with two slew pins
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
| `make eco-final` | the final ECO stage on the routed build: finds setup, hold, slew and register clock-pin slew misses by query, repairs only the classes that miss and reroutes the touched nets into `build/flow/eco` (after a DRT-1231 or DRT-0206 stop, the whole design in a new process), or copies the build when nothing misses |
| `make eco-route ECO_FROM=FOLDER ECO_WORK=FOLDER` | resumes an ECO pass whose router stopped with DRT-1231 or DRT-0206: routes the whole design from the pass's saved state, then writes the report and GDS |
| `make sim-table-read` | directed testbench of AXI angle-table reads during a chunk-layer with output back-pressure |
| `make eco-pins ECO_WORK=FOLDER` | narrows clock pins of an even multiple of the minimum width (builds placed before commit 6c843eb) on a routed build and writes its final files again |
| `make signoff` | the flow to the GDS, up to three passes of `make eco-final` (into `build/flow/eco`, `eco2` and `eco3`, each from the one before, a pass that finds nothing copying the build), then `make signoff-checks` on `build/flow/eco3` |
| `make signoff-checks [WORK_HOME=FOLDER]` | the full `signoff run` (10 threads, in the background) and every own check on a routed build beside it, the checks that read its parasitics once they exist and the views' read-back after it, each judged against `signoff/pending` |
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
