Runs
====

Each run of the flow that decided something is listed here, failed ones too.
Figures are func mode at the SS corner with the grade, from the flow's own
reports: placement parasitics and ideal clocks up to placement. Cell counts are
ASAP7 cells; the area includes the 31,249 um2 of macros. A record of each run
stands beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - RTL
     - stage reached
     - cells
     - area (um2)
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
   * - s1
     - c63d1d0 (RTL before it)
     - LANES 16
     - synthesis
     - 198,715
     - 54,777
     - not timed
     - not timed
     - not timed
     - not run
     - not run
   * - p1
     - c63d1d0
     - LANES 8
     - resized placement
     - 103,275
     - 46,187
     - -70.3
     - -18,798
     - not timed
     - not run
     - not run
   * - p2
     - 9bb7273
     - input queue, accumulator gate
     - detailed placement
     - 96,555
     - 45,446
     - -376.3
     - -17,588
     - not timed
     - not run
     - not run
   * - p3
     - 405c2bf
     - one-hot ring select, rotator pipeline gate
     - detailed placement
     - 92,617
     - 45,048
     - -105.3
     - -12,099
     - not timed
     - not run
     - not run
   * - p4
     - 2192712
     - key holding register, table reads off the stall
     - detailed placement
     - 93,236
     - 45,112
     - +7.2
     - 0
     - -10.0 at SS/FF before repair
     - not run
     - not run

   * - c1
     - 73c1b53 (flow settings of the next commit)
     - as p4
     - clock tree, repair stopped
     - as p4
     - 45,678
     - -698 (budgets against the built tree)
     - -57,750
     - not timed
     - not run
     - not run
   * - c2
     - c4f0ba9
     - as p4
     - clock tree and repair
     - 120,870 with taps
     - not read
     - +0.1
     - not read
     - -81.6 with the 20 ps margin
     - not run
     - not run
   * - g1
     - c4f0ba9
     - as p4
     - global route and repair
     - 127,293 with taps
     - not read
     - -52.0
     - -5,667
     - +6.7, met at SS and FF
     - 0
     - not run
   * - r1
     - c4f0ba9
     - as p4
     - detailed route of g1, stopped in its second iteration
     - as g1
     - not read
     - not timed
     - not timed
     - not timed
     - 0
     - 8,886 at 90% of iteration 1
   * - c3
     - b72faba
     - as p4
     - clock tree and repair
     - 107,960 without taps
     - not read
     - +0.1
     - 0
     - met with the 10 ps margin
     - not run
     - not run
   * - g2
     - b72faba
     - as p4
     - global route and repair
     - 109,423 without taps
     - not read
     - -0.05
     - -0.05
     - met with the 10 ps margin
     - 0
     - not run
   * - r2
     - b72faba
     - as p4
     - detailed route, fill, GDS (sign-off s1)
     - 109,446 in the netlist
     - 14,928 cells
     - -12.4 (s1)
     - -22.1 (flow)
     - -129 shift, -12.0 func (s1)
     - 0
     - 0; drc passes
   * - e2
     - 06e51d4
     - as p4
     - ECO on r2, rerouted, GDS (sign-off s3)
     - 109,856 in the netlist
     - 14,960 cells
     - -27.9 (s3)
     - -27.9 (s3)
     - -22.6 shift FF, -0.7 func FF (s3)
     - 0
     - 0; drc passes
   * - e3
     - 332cf5d
     - as p4
     - ECO round 2 on e2, rerouted, GDS (sign-off s5)
     - 110,098 in the netlist
     - 14,987 cells
     - +11.7 (s5)
     - 0 (s5)
     - -0.2 func and shift FF (s5)
     - 0
     - 0; drc passes
   * - e5
     - 1e6b9d6
     - as p4
     - ECO round 4 on e4, rerouted, GDS (sign-off s7t, s7)
     - not counted
     - not counted
     - +24.3 (s7t)
     - 0 (s7t)
     - met, +3.9 func FF (s7t)
     - 0
     - 0 (router)
   * - e4
     - 332cf5d
     - as p4
     - ECO round 3 on e3, rerouted, GDS (sign-off s6t, timing only)
     - not counted
     - not counted
     - -4.2 (s6t)
     - -7.0 (s6t)
     - -0.3 func and shift FF (s6t)
     - 0
     - 0 (router)

Records: `First synthesis and sizing`_ (s1, p1), `Placement at 8 lanes`_
(p1 to p4), `First clock tree`_ (c1) and `Designed clock tree and global route`_
(c2, g1) below. The layout pictures are ``placement.png`` (p4) and
``global_route.png`` (g1), made by ``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py`` from the databases.

First synthesis and sizing
--------------------------

Run s1 synthesized the whole engine at 16 lanes with the flow's settings for
speed (no adder map, Kogge-Stone adders, LVT, RVT and SLVT). It gave 198,715
cells, 20,077 flops and 23,528 um2 of standard cells, where the plan expected
about 8,500 um2 and 50,000 placed instances. The sign-off size check allows 1.5
times the ``cells`` ceiling of 100,000, so this netlist would fail it.

.. code-block:: text

      198715 5.48E+04 cells
       20077 DFFHQNx1
   Chip area for module '\rotary_attention': 54776.954600

Generic gate counts per unit put 43,000 of about 100,000 gates in the value
array (with 16 dedicated 31 x 16 normalization multipliers), 21,000 in the
rotator and 17,000 in the convolution. Three changes followed: the normalization
reuses the lane multipliers a byte at a time, the query buffer refills by halves
instead of holding two frames, and ``LANES`` is set to 8, the lower end of the
accepted range. At 8 lanes the workload measures 5,301 cycles a frame, 2,651
scaled to 16 lanes, against the limit of 3,000 (testbench run ``workload``).

=====================  =========  =========
figure                 s1         p1
=====================  =========  =========
LANES                  16         8
cells                  198,715    103,275
flops                  20,077     15,433
area with macros, um2  54,777     43,685
=====================  =========  =========

The placed design still has about twice the planned instance count. It is
listed as open in ``signoff/pending``.

Placement at 8 lanes
--------------------

Run p1 placed the 8-lane netlist on the designed floorplan. The macro placer
first stopped with ``[ERROR MPL-0065] The movable cells do not fit in the macro
placement area``, because it counted the hard keep-outs over the placed macro
rows as well as the macros. The keep-outs are now made in the tap cell step,
after macro placement. The worst path after resizing was the input stream:

.. code-block:: text

   Startpoint: in_tag[1] (input port clocked by clk)
   Endpoint: u_stream_in.tail_data[52]$_DFFE_PP_
                        420.00  420.00 ^ input external delay
                                957.17   data arrival time
                                -70.18   slack (VIOLATED)

The tag and last check of the offered word fed the load enable of 128 queue
flops after the 420 ps input budget. The queue now loads every taken word into a
free entry and only its full flags wait for the check. Run p2 also put the value
array's 3,968 accumulator flops behind a clock gate in place of a load enable.

Run p2 then showed the ring read path, 206 endpoints in the key and value rings
and the rotator:

.. code-block:: text

   WORST -376.3 u_key_ring.macro_bank[1]$_DFFE_PP_/QN -> u_key_ring.rd_data[18]$_DFFE_PP_/D
   WORST -345.8 u_value_ring.macro_bank[1]$_DFFE_PP_/QN -> u_value_ring.rd_data[0]$_DFFE_PP_/D
   WORST  -72.7 u_rotator.k_valid$_SDFF_PP0_/QN -> u_rotator.s2_fine[43]$_DFFE_PN_/D

The 3-bit bank select drove a thousand gates of the bank mux across the ring
row through 14 buffers. The ring now registers a one-hot select that also
carries the read, in two polarities so that synthesis keeps two copies, and the
capture register needs no load enable. The rotator's stall, which drove the load
enables of every pipeline register, now stops a register-level clock gate.

Run p3 left 285 endpoints, all starting at the rotator's key output:

.. code-block:: text

   WORST -105.3 u_rotator.k_valid$_SDFF_PP0_/QN -> u_rotator.g_table[3].u_table.u_macro/ce_in
   WORST  -72.0 u_rotator.k_valid$_SDFF_PP0_/QN -> u_stream_out.out_data[125]$_DFFE_PP_/D

The key's acceptance combined the key ring's write arbitration at the north edge
with the output stream at the south edge, and fed back into the rotator's table
reads. The input stream now takes each rotated key into a holding register, so
the rotator waits on one flop, and the table reads no longer depend on the
stall. The key path to the ring grows by one stage (8 for its last part, 11 for
its first); the NPU's bound of 10 applies to the query path, which is unchanged
at 8.

Run p4 met setup after detailed placement, with 7.2 ps to spare, on 95,148
instances (5,146 taps aside) in a core of 350.5 x 233.3 um:

.. code-block:: text

   global place report_wns   wns max -33.72
   resizer report_wns        wns max 0.00
   detailed place report_tns tns max 0.00
   u_stream_in.tail_data[44]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  886.62  879.39    7.23 (MET)

The worst setup paths are again the input stream's queue, now after the full
420 ps input budget, a fanout of 128 and one gate. Hold is not repaired before
the clock tree: the score buffer's write data misses the macro's 58 ps hold
requirement by 10 ps, which the hold repair after the clock tree must cover.
8,446 instances (8.9%) are SLVT, and 15,082 of 15,597 flops (96.7%) sit behind a
clock gate (``scripts/check_cells.tcl``; it fails at 71.3% on a copy of the
database whose accumulator chain was moved onto the clock port). The placed-design checks, the floorplan check
and ``signoff run --early`` passed on the CI flow's own placement of the same
commit.

======================  =======  =======  =======  =======
figure                  p1       p2       p3       p4
======================  =======  =======  =======  =======
WNS after placement     -70.3    -376.3   -105.3   +7.2
TNS, ps                 -18,798  -17,588  -12,099  0
failing endpoints       not run  206      285      0
instances (no taps)     not run  not run  not run  95,148
======================  =======  =======  =======  =======

Not done in these runs: clock tree, hold repair, routing, extraction and any
sign-off timing. The figures use placement parasitics and ideal clocks.

First clock tree
----------------

Run c1 built the clock tree on the placement of p4 with the tree builder's own
settings. The flow's repair after the tree is skipped, and the project's hook
(``flow/scripts/post_cts.tcl``) reads the constraints again with the tree built,
so that the port budgets count from the mean clock arrival, before it repairs
setup and hold. The tree came out far from the plan:

.. code-block:: text

   Clock clk
   1103.78 source latency u_core_reset.sync_stage2$_DFF_P_/CLK ^
   -261.25 target latency u_gate_rotator.u_icg/CLK ^
    844.68 setup skew
   Clock axi_clk
     76.29 setup skew
   [INFO RSZ-0094] Found 1522 endpoints with setup violations.
   WNS -698.389  u_regs.chunk_count\[15\]$_SDFFE_PP0P_/D

The tree builder treats the seven root clock gates, the register-level gates of
the rotator pipeline and the accumulator chain, the ungated registers and the 23
macro clock pins as one set of sinks, and balances the gated branches against the
free ones only coarsely. Ungated registers, the reset synchronizers among them,
end up 1.1 ns from the port while the root gates see 261 ps, so paths between the
sequencer and the gated units and the ``clk`` to ``axi_clk`` crossing fail by up
to 0.7 ns. Timing repair could not close that, and the run was stopped during
repair.

The fix is the clock structure of the specification, which has not been built
yet: a trunk on M6 and M7 from the west port to the root gates, each root gate at
the centroid of its subtree, a tree below each gate built with its own nets
listed, the macro clock pins joined to the register tree after it is built, and
the ``axi_clk`` tree balanced against ``clk`` at the crossing registers. Its
insertion delay, skew and transition have not been measured.
Designed clock tree and global route
------------------------------------

Run c2 built the clock structure of the specification on the placement of p4.
``flow/scripts/clock_trunk.tcl``, ahead of the tree builder, moves each root
gate (now ICGx4) to the centroid of its registers, puts the 292 ungated
registers behind ``u_clk_free``, builds the trunk from the west port through
``u_clk_trunk_west``, ``u_clk_trunk_middle`` and ``u_clk_trunk_centre`` to the
seven root gates, and detaches the 23 SRAM clock pins. The tree builder then
builds a tree below each gate and below ``axi_clk`` with those nets listed.
``flow/scripts/post_cts.tcl`` joins each SRAM to the nearest leaf net of its own
gate's tree (or to a new buffer of the same depth beside it, where that leaf is
more than 40 um away), moves the two register-level gates to the top of their
root gate's tree, and adds chains of BUFx2 ahead of the early branches:

.. code-block:: text

   post_cts: branch u_gate_softmax.u_icg        mean arrival  278.9 ps   (before)
   post_cts: branch u_rotator.u_pipe_gate.u_icg mean arrival  425.4 ps   (before)
   post_cts: branch axi_clk                     mean arrival   99.1 ps   (before)
   post_cts: branch u_value_array.u_chain_gate.u_icg mean arrival 465.8 ps  (after, lowest)
   post_cts: branch u_gate_softmax.u_icg        mean arrival  482.9 ps   (after, highest)

The branch means at SS then lie within 17 ps of each other, against 845 ps of
skew in c1, and setup repair after the tree met setup (+0.1 ps). The cost is
insertion delay: every branch is brought up to the latest one. Hold repair
left 1,181 endpoints under 0 ps at FF, 1,011 of them scan inputs. The worst,
-60 ps, are the first flop of a chain after its ``scan_in`` port, whose minimum
input delay counts from the mean clock arrival while the flop is clocked 70 ps
after it.

``scripts/check_clock.tcl`` measured the c2 database (func mode, placement
parasitics with clock wires on M5):

==================================  =============  =============  ==============
figure                              limit          SS             FF
==================================  =============  =============  ==============
clk insertion, mean / worst         350 ps         531 / 597 ps   330 / 376 ps
axi_clk insertion, mean             420 ps         571 ps         316 ps
port to the centre buffer           130 ps         173 ps         116 ps
centre to the root gates            80 ps          18 to 252 ps   17 to 142 ps
root gate to the registers          140 ps         129 to 380 ps  76 to 234 ps
skew within clk                     80 ps          92 ps          69 ps
skew clk to axi_clk / axi_clk back  80 ps          29 / 58 ps     62 / 50 ps
tree pins over 80 ps of transition  none           90             35
hold buffer area                    under 10%      10.1%
==================================  =============  =============  ==============

Run g1 routed the c2 database globally with the clock nets above the leaves on
M6 and M7 (``flow/scripts/clock_layers.tcl``) and repaired it. Global routing
ended with no overflow after its extra iterations, and the repair took 67
minutes (2 h 16 min for the stage on 8 threads):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1415757        391531           27.66%             0 /  0 /  0
   M3             1833096        521234           28.43%             0 /  0 /  0
   M6             1369065        199485           14.57%             0 /  0 /  0
   Total          9068968       1733455           19.11%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 6077 hold buffers.
   global route report_wns   wns max -52.03
   global route report_tns   tns max -5666.68
   global route max_slew_check_slack -667592.125

Hold is met at both corners in the flow's report (worst +6.7 ps). The worst
setup path reads key ring bank 0, whose clock pin was joined 38 um from its leaf
buffer and sees 187 ps of transition:

.. code-block:: text

   11   64.31  111.66   47.80  572.40 ^ clkbuf_leaf_3_key_ring_clk/Y (BUFx8_ASAP7_75t_L)
                186.55   77.74  650.14 ^ u_key_ring.u_bank0.u_macro/clk (fakeram_256x128)
                               -52.03   slack (VIOLATED)

``scripts/check_clock.tcl`` on the g1 database (SS, global-route parasitics)
gave a worst clk insertion of 676 ps, 100 ps of skew within clk and a worst
tree transition of 196 ps, and ``scripts/check_hold_buffers.tcl`` 12.5% of the
standard-cell area in hold buffers. The slew figure of the flow's report comes
from a net far over its limit. The router warns about ``scan_en``, which drives
15,598 pins from its port without buffers, and that net is the likely source,
though the report was not traced to it.

Next changes, none of them made yet: give every SRAM clock pin a buffer of its
own beside the pin, build a buffer tree on ``scan_en`` and ``test_mode``, make
the deepest branches (the value array's six levels and the rotator pipeline)
shallower so that the balance target drops, shorten the trunk's first segment,
and order each scan chain within one clock branch to cut the hold buffers on
scan inputs. Detailed routing, the GDS and the full sign-off run have not been
done.

Clock tree with its own SRAM buffers and a scan-enable tree
-----------------------------------------------------------

Run c3 (commit b72faba) rebuilt the clock tree on the placement of p4 with the
changes that c2 and g1 called for:

- ``flow/scripts/enable_tree.tcl``, ahead of the trunk, builds a tree for
  ``scan_en`` by location (clusters of up to 32 pins behind a BUFx4, up to 8
  buffers a level above, a BUFx16f by the port), then runs the design repair
  with ``scan_en`` and ``test_mode`` free of their case analysis:

  .. code-block:: text

     enable_tree: scan_en drives 15597 pins through 585 buffers in 4 levels
     [INFO RSZ-0038] Inserted 91 buffers in 94 nets.

- every SRAM clock pin gets a buffer of its own outside the macro's edge, fed
  from the net ahead of the nearest leaf buffer of its gate's tree;
- the trunk, root gates and tree buffers are SLVT;
- the tree builder takes clusters of up to 20 registers within 40 um. Left to
  size them by the buffers' capacitance limit, it had made clusters of about
  eight (2,929 score registers became 375 clusters in c2, and 149 in c3);
- the balance rounds estimate 30 ps for a stage ahead of a root gate's loads and
  20 ps ahead of one clock pin, since the 18 ps of c2 overshot;
- ``HOLD_SLACK_MARGIN`` is 10 ps in place of 20. A first attempt of c3 at 20 ps
  found 18,095 endpoints under the margin after the tree, nearly every scan
  input, and was stopped; at 10 ps the repair found 6,144 and met hold with all
  of them (``[INFO RSZ-0032] Inserted 6337 hold buffers.``).

The stage took 11 min 15 s on 6 threads. Before balancing, the branch means
at SS lay from 249 ps (softmax) to 371 ps (rotator pipeline); after it, from
384 ps (``axi_clk``) to 408 ps (rotator). The first round still overshot: four
stages ahead of the rotator's registers added 112 ps, not the 79 ps asked for.

``scripts/check_clock.tcl`` and ``scripts/check_hold_buffers.tcl`` on the c3
database (func, SS, placement parasitics, clock wires on M5), against c2:

==================================  =============  =============  ==============
figure                              limit          c2             c3
==================================  =============  =============  ==============
clk insertion, mean / worst         350 ps         531 / 597 ps   440 / 481 ps
axi_clk insertion, mean             420 ps         571 ps         445 ps
port to the centre buffer           130 ps         173 ps         152 ps
centre to the root gates            80 ps          18 to 252 ps   53 to 186 ps
root gate to the registers          140 ps         129 to 380 ps  112 to 277 ps
skew within clk                     80 ps          92 ps          46 ps
skew clk to axi_clk / axi_clk back  80 ps          29 / 58 ps     35 / 33 ps
tree pins over 80 ps of transition  none           90             35
worst tree transition               80 ps          154 ps         115 ps
hold buffer area                    under 10%      10.1%          5.5%
SLVT share                          28%            8.9% (p4)      8.8%
==================================  =============  =============  ==============

Skew and the hold buffers are now within their limits; insertion delay and
transition are not. The worst transitions are the inputs of the rotator
pipeline's leaf buffers (115 ps), whose register-level gate drives them over a
long net once it is moved to the top of its root gate's tree, the inputs of the
balance chains' BUFx2 where they drive a root gate's whole net (94 to 104 ps),
and the inputs of the four angle tables' new buffers (88 to 102 ps), fed from
a net 37 to 111 um away. The centre-to-gate segments are long because the
balance chains sit there. The rotator's branch sets the balance target; its
registers spread over the west half (``input to sinks`` 230 to 277 ps).

Global route of c3
------------------

Run g2 routed the c3 database globally on 6 threads in 29 min 22 s, against
2 h 16 min for g1. No layer overflowed (19.06% of all resources used), the
design repair fixed 224 slew violations with 345 buffers, setup repair met
setup from 76 failing endpoints, and hold repair met hold at SS and FF with the
10 ps margin from 792 endpoints:

.. code-block:: text

   Total          9068972       1728471           19.06%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 601 hold buffers.
   global route report_wns      wns max -0.05
   global route max_slew_check_slack   -187.34

The worst slew left is an output port: ``scan_out[0]`` read 392 ps after
placement, driven by the last flop of a chain with no buffer, and ``out_data``
ports read up to 168 ps under the constraints' output load. Neither was traced
further at this stage. ``scan_en`` no longer appears.

``scripts/check_clock.tcl`` on g2 (func, SS, global-route parasitics): clk
insertion 470 ps mean and 533 ps worst, ``axi_clk`` 458 ps, port to the centre
buffer 181 ps, skew within clk 84.7 ps (the reset synchronizer behind
``u_clk_free`` at 533 ps against the key ring's read enable at 449 ps), and 42
tree pins over 80 ps of transition, the worst 229 ps at the input of
``clkbuf_leaf_14_clk_free`` and 160 to 180 ps at the value ring's leaf buffers.
Global-route parasitics lengthen the upper tree's nets, which the placement
estimate had drawn straight. ``scripts/check_hold_buffers.tcl``: 6.0% of the
standard-cell area (12,187 buffers named ``hold*``, 897 um2), against 12.5% in
g1.

Run r1, the detailed route of g1, ran on 8 threads alongside c3 and g2. Its first
iteration ended with 32,134 violations after 31 min at a peak of 35 GB, and the
second stood at 8,886 at 90%. It was stopped there, since g2 is the better
start and the machine's 47 GB hold one detailed route of this size at a time.

Detailed route, GDS and the first full sign-off run
---------------------------------------------------

Run r2 routed g2 in detail on 14 threads in 42 min 29 s (peak 36.9 GB). The
router's violations per iteration went 29,225, 3,503, 1,880, 42, 3, 3 and 0.
Fill cells, the final report and the GDS followed (6 min 48 s for the report).
The flow's final report, with its own extraction: setup WNS -12.44 ps, TNS
-22.14 ps, two endpoints in the rotator's second stage. ``runs/routed.png``
was first drawn from this GDS by ``scripts/gds_picture.py`` (M2 blue, M3
green, M4 orange, M5 purple, M6 red, M7 cyan, M8 and M9 outlined); it now shows
the GDS of e5, drawn the same way.

Run s1 was the first full ``signoff run`` (every group, both modes, SS, TT and
FF) on r2, on 14 threads in about 29 min, with the configuration of commit
644c9c9. Its verdict:

.. code-block:: text

   SIGNOFF FAIL rotary_attention (not signed off): 19 passed; failed: rtl, structure, crossings, grid, ir,
   slack, clocks, electrical; open: mutants

Passed: lock, size, placement, design, bench, coverage, equiv, macros,
parasitics, corners, lvs, gatesim, exceptions, constrained, sdc, power,
routing, drc and goals. Antenna, frozen, rebuilt, levels, faults and record had
nothing to judge. The misses and their causes:

- structure: ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant and
  ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]`` unread. Both follow the
  interface specification (OKAY or SLVERR only; address bits [1:0] ignored),
  and are now listed under ``[[allow]]`` with that reason.
- crossings: the configuration gave mode shift a crossing from both reset
  ports, but shift.sdc times them as synchronous test inputs, so the mode has
  none (``axi_rst_n: matches no crossing``). The entry is removed.
- grid and ir: 116 supply pins of the 58 clock balance buffers were on no
  net. ``flow/scripts/post_cts.tcl`` sets them dont_touch before the flow's
  ``global_connect`` runs, which then skips them; ir could not count their
  current.
- electrical: 129 pins over the 0.15 ns slew limit at SS (20 at TT, 25 at FF),
  the worst ``place30048/A`` at 0.261 ns and ``scan_out[0]`` at 0.229 ns;
  also the ``test_mode`` net at the ICG enables (0.20 ns) and ``out_data``
  ports under the 10 fF load.
- slack: setup func SS -12.4 ps (``u_rotator.s1_valid`` to
  ``u_rotator.s2_fine[18]``, 2 endpoints); hold func SS -12.0 ps
  (``scan_in[7]`` to ``u_regs.access_wdata[22]/SI``); hold func FF -0.1 ps;
  hold shift -129 ps at SS and -106 ps at FF from ``rst_n`` to
  ``u_core_reset.sync_stage1`` and from ``axi_rst_n`` to ``u_axi_reset``
  and the register block. The flow times mode func only, where hold from the
  reset ports is a false path, so nothing repaired them.
- clocks: port skew 52 ps at SS against 46.9 ps, at
  ``u_core_reset.sync_stage2`` (448 ps against a mean of 396 ps), and a clock
  pin slew of 64.7 ps at TT against 60 ps (``u_key_ring.rd_data[118]``).
- rtl: 249 of 15,776 registers' next states differ from the RTL, all in the
  rotator's stages 3 to 6 (``s3_cos_rows``, ``s3_sin_rows``, ``s4_*``,
  ``s5_*_rows``, the output word ``k_data``) and 20 bits of
  ``u_value_array.partial``; 88 RTL registers there have no partner in the
  netlist. equiv (final against synthesized netlist) and gatesim (the bench on
  both netlists) pass. The cause has not been found: the synthesized netlist
  comes from the RTL of 2192712, which is the current RTL, so an out-of-date
  layout is ruled out; synthesis removing or merging pipeline registers in
  unreachable states is the suspicion, not yet checked.
- mutants: 83% against 85%, listed as before.

Figures from s1 (``runs/signoff.csv``, a generated file written by
``signoff run signoff/rotary_attention.toml --record``): cell area
14,928 um2, core 81,755 um2, wire length 997,775 um, power 173.0 mW at the
sign-off workload, setup slack -12.4 ps, hold slack -129.4 ps, 68,910 timed
endpoints.

``scripts/check_clock.tcl`` on r2 with the sign-off parasitics (func, SS):
clk insertion 440 ps mean and 502 ps worst, ``axi_clk`` 439 ps, port to the
centre buffer 174 ps, skew within clk 76.1 ps (within 80 ps), clk to
``axi_clk`` 57.5 ps, 34 tree pins over 80 ps of transition (worst 184 ps at the
input of ``clkbuf_leaf_14_clk_free``), and the trunk on M6 and M7 but for one
35 um run of ``clk_trunk_west`` on M5 beside the west port.

ECO on the routed design
------------------------

``make eco`` runs ``flow/scripts/eco.tcl`` on a routed build with the
parasitics and the slow-corner slew report of the full sign-off run on it. In
one session it connects the kept clock cells' supplies, puts a delay chain
after each reset port (a BUFx4 that drives the loads and HB4xp67 delay cells
ahead of it, added until the late arrival at the synchronizer's first stage at
FF has grown by the shift-mode hold miss of s1 plus 10 ps), runs the design
repair, puts a BUFx6f beside the driver of each output port over the slew
limit, repairs setup (5 ps margin) and hold (10 ps) in mode func, legalizes,
removes the wires of every net whose cells were added, moved, resized or
removed, routes those nets again (incremental global route, then detailed
route), places the fill and writes ``6_1_fill.odb``, from which the flow's
final report and GDS steps run.

The first attempt, e1 (on r2, with s1's parasitics), routed clean (8,589, 419,
308 and 0 violations) but broke setup: the flow's final report read WNS
-132.4 ps, TNS -2,057 ps. The script had read the libraries without the
flow's cell restrictions, which only the flow's own load step applies, and the
design repair took HB1xp67 delay cells as repeaters (``wire43789``, 299 ps of
slew on the rotator path ``s1_valid`` to ``s2_fine[18]``). Its sign-off run
was stopped. The script now sets the flow's dont-use list and lets in
HB4xp67 only while it builds the reset chains. The second attempt, e2, ran
with that change:

.. code-block:: text

   eco: rst_n delayed by 121.5 ps at FF with 2 delay cells (116.0 ps needed at u_core_reset.sync_stage1$_DFF_P_/D)
   eco: axi_rst_n delayed by 69.4 ps at FF with 1 delay cells (60.0 ps needed at u_axi_reset.sync_stage1$_DFF_P_/D)
   [INFO RSZ-0038] Inserted 53 buffers in 52 nets.
   [INFO RSZ-0032] Inserted 344 hold buffers.
   eco: 5530 nets touched, wires removed from 5120

The delays are measured by the late arrival at FF, since mode func, which the
session times, has no hold check from the reset ports; through buffers and
delay cells the early and late arrivals differ only by the edge.

It routed clean (7,650, 338, 2 and 0 violations). The flow's final report on
e2 read setup WNS -27.87 ps on one endpoint. Run s3 was the full ``signoff
run`` on e2 (12 threads, about 33 min, configuration of commit 06e51d4 with
the pending rows of s1):

- now passing: structure and crossings (the configuration's corrections),
  grid and ir (the balance buffers' supplies). Both failed in s3 only because
  their pending rows still stood; ``--only grid`` then passed with the row
  removed (run s3_grid), and ir's drop is 5.3 mV worst on VDD (0.76%) and
  7.7 mV on VSS (1.10%), static, fed over the 17 M9 pin shapes of each net;
- slack: setup func SS -27.9 ps, one endpoint (``u_rotator.s1_valid`` to
  ``u_rotator.s2_fine[18]``; the repair reached +5.1 ps on mixed parasitics,
  and the rerouting took it back); func SS hold now met; func FF hold -0.7 ps
  (``in_data[42]``); shift hold -22.6 ps at FF and -1.9 ps at TT from
  ``rst_n`` to ``u_core_reset.sync_stage1`` (was -129 ps): the chain was
  sized on late arrivals at FF and fell short on the early edge;
- electrical: 64 pins over the slew limit at SS (129 in s1), 8 at TT and FF;
  the worst, ``scan_out[0]`` at 0.213 ns, got its buffer beside the driver,
  where the long wire to the port stays behind it;
- clocks: as s1 (port skew 52.2 ps at ``u_core_reset.sync_stage2``, 64.5 ps
  of clock slew at TT);
- mutants open as before; rtl as in s1 (249 registers, 1,869 s).

.. code-block:: text

   SIGNOFF FAIL rotary_attention (not signed off): 21 passed; failed: grid, ir; open: mutants, rtl, slack,
   clocks, electrical

``runs/signoff.csv`` now holds s3's figures (``--record``): cell area
14,960 um2, wire length 998,180 um, power 173.0 mW, setup slack -27.9 ps, hold
slack -22.6 ps.

Own checks on e2: ``make check-cells`` SLVT 7.6% of 216,678 instances (fill
and taps counted) and 96.7% of flops gated; ``make check-hold-buffers`` 6.16%;
``make check-floorplan`` PASS; ``make scan-shift-sim`` PASS on all 8 chains of
the final netlist (502 s); ``make check-clock`` with s3's parasitics (func,
SS): clk insertion 440 ps mean, 499 ps worst, axi_clk 440 ps, skew within clk
74.7 ps, 34 tree pins over 80 ps of transition, and the 35 um M5 run of
``clk_trunk_west``. The idle-power check was not run on a routed build.

Run s4 repeated the full ``signoff run`` on e2 with those two rows removed
(14 threads, about 32 min, commit cb3a459):

.. code-block:: text

   SIGNOFF OPEN rotary_attention (not signed off): 24 passed; open: mutants, rtl, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

Its figures lie within 2% of ``runs/signoff.csv`` (the record check passed).

Second and third ECO rounds
---------------------------

``flow/scripts/eco.tcl`` now sources the edits of one round from
``ECO_EDITS``: ``eco_round1.tcl`` is the e2 edit set unchanged, and each later
round is written from the reports of the sign-off run on the build before it.
``ECO_TRIAL=1`` stops a round before legalization, so that its edits can be
judged on mixed parasitics in about 4 minutes.

Round 2 (``eco_round2.tcl``, build e3 from e2 and the parasitics and reports
of s4) took the causes that s4 showed:

- ``clkbuf_leaf_14_clk_free`` stands beside the west port with the core reset
  synchronizer, 120 um from the level-1 buffer that drove it, so its input
  slew was 184 ps and its registers were clocked 52 ps after the mean of the
  port registers. A BUFx12f halfway on that wire now drives it. A trial that
  fed it from the level-0 buffer instead put it 45 ps before the mean, too
  early. With the synchronizer near the mean, the shift-mode hold from
  ``rst_n`` no longer needs a longer delay chain;
- two key ring registers 80 and 98 um from their leaf buffer
  (``u_key_ring.rd_data[118]`` set the 64.5 ps clock slew at TT) moved to the
  nearest leaf of the same gate;
- one more delay cell on ``axi_rst_n`` (shift FF hold was -1.3 ps);
- a buffer by the ``scan_out[0]`` port, and a BUFx2 by ``in_data[42]`` for
  hold, since sign-off reads input ports about 10 ps tighter than the session;
- design repair with ``scan_en`` and ``test_mode`` free of case analysis, so
  that their nets were repaired as well (138 slew violations, 185 buffers);
- setup repair to 20 ps (150 endpoints), hold repair to the flow's 10 ps
  (49 buffers).

A first trial read the pin properties as ns where they are ps and upsized
every clock buffer (1,806 hold buffers followed); it was discarded before
routing. The round touched 7,128 nets, which routed clean in 34 min 44 s on
10 threads (11,773, 503, 267, 6, 2, 2 and 0 violations, peak 38.6 GB). The
flow's final report read setup WNS +10.6 ps and TNS 0.

Run s5 was the full ``signoff run`` on e3 with the rtl entry (40 min 36 s on
11 threads):

.. code-block:: text

   SIGNOFF FAIL rotary_attention (not signed off): 25 passed; failed: clocks, record; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

clocks failed only on its pending row, which no longer applied (port skew and
clock slew both pass), and record because setup and hold had moved away from
the recorded figures of s3. rtl passed (15,687 of 15,688 registers proved,
one on random cycles) and mutants passed (26 of 30 and 14 of 20).

=====================================  ==================  ==================
item                                   s4 (e2)             s5 (e3)
=====================================  ==================  ==================
setup, func SS                         -27.9 ps            +11.7 ps
hold, worst                            -22.6 ps shift FF   -0.2 ps func FF
slew pins over 0.15 ns, SS             64                  14
port skew at SS                        52.2 ps (46.9)      passes
clock-pin slew at TT                   64.5 ps (60)        passes
rtl                                    249 registers       passes
mutants                                25 of 30            26 of 30
=====================================  ==================  ==================

What s5 left: one hold miss of -0.2 ps at FF on ``scan_in[1]`` to
``u_score_array.key_code[82]/SI``, and 14 slew pins at SS. The worst two came
from round 2 itself. Its port buffer was put in with ``insert_buffer -net``,
which also hung the net's one internal load (``load_slew31059``, beside the
driver at the far end of the die) behind the buffer, so the wire ran 190 um to
the port and back. Five value ring leaf inputs on one level-1 clock net were
at 151 to 161 ps at every corner, a wire-bound edge that round 2's upsizing of
their driver had not cured.

Round 3 (``eco_round3.tcl``, build e4 from e3 and s5) puts that load back
ahead of the port buffer and halves the wire to the port with a repeater,
splits the five value ring leaves onto a BUFx12f at their centroid, repairs
slew again with the test inputs free (slew margin 15 ps), buffers
``scan_in[1]`` for hold and repairs setup to 5 ps.

Clock tree trials k4 (CTS only)
-------------------------------

Runs k4a to k4f rebuilt the ``clk`` tree on the placement of c3 to find where
its 440 ps go and what the insertion budget of 350 ps would take. They were
judged with ``make check-clock CLOCK_ROUTED=0`` (placement estimate, func,
SS) and ``make check-hold-buffers``, and none was routed. The scripts of k4f
are kept as ``runs/k4_clock_tree.patch`` against ``flow/scripts/clock_trunk.tcl``
and ``flow/scripts/post_cts.tcl`` of commit b72faba. The flow does not use them,
because the routed build (r2 and its ECOs) came from the c3 scripts.

The trace of c3 showed three causes. The rotator pipeline's 1,227 registers
sit in the west half, but their root gate hung on the centre buffer, so their
clock ran 185 um east and back; the tree builder put one more fanout-1 buffer
(32 to 37 ps) ahead of the register trees of the rotator and value array
gates; and the balance rounds overshot and raised their own target from 371
to 408 ps. k4d and k4f add a tap buffer beside the halfway trunk buffer for
the west root gates, remove the extra buffer, fix the balance target at the
latest branch mean and give each load of a gate its own balance chain.

==========  ==================  ========  ==========  ==================  ================
attempt     clk mean / worst    axi_clk   skew clk    pins over 80 ps     hold buffers
==========  ==================  ========  ==========  ==================  ================
c3          440.0 / 481.3       445.4     46.0        35 (114.8)          11,067, 5.51%
k4c         404.6 / 446.5       414.0     52.5        46 (147.9)          12,421, 6.08%
k4d         387.1 / 420.3       402.7     54.8        32 (114.8)          10,800, 5.34%
k4e         394.2 / 427.5       406.0     52.1        23 (111.8)          11,372, 5.61%
k4f         387.1 / 420.3       402.7     54.8        29 (114.8)          10,761, 5.33%
==========  ==================  ========  ==========  ==================  ================

k4a and k4b (clusters of 40 with BUFx16f leaves) stopped in the setup repair
with ``[ERROR EST-0104] inconsistent parasitics state``, which a fresh
``estimate_parasitics -placement`` ahead of the repair avoids. Setup and hold
were met after the post-tree repair in every finished attempt.

The best attempt is still 37 to 70 ps over the budget. The value array's chain
gate sets the target: its clock runs about 255 um from the port to the root
gate (216 ps at the gate's output), then through a second clock gate (34 ps)
and a tree of 8,000 registers over 120 x 80 um (163 ps). More trunk repeaters
do not pay at SS with the grade (a BUFx24 stage costs 27 to 30 ps, so four
50 um legs would take about 135 ps against 104 for two), and the routed trunk
of c3 (174 ps) was slower than its M5 estimate (152 ps). Meeting 350 ps needs
a floorplan or RTL change: the value array nearer the clock port, or the chain
gate's enable folded into its root gate so that one gate level goes. The
insertion item stays open.

Round 3 routed clean (14,274, 754, 314, 2 and 0 violations), but it had
touched 11,730 nets, since legalization moved the neighbours of its 600 new
cells. Run s6t judged e4 for slack, electrical and clocks only (32 min):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst hold44771/Y 0.2325 ns (at most 0.15)
   OPEN  slack        33 of 36 items passed
         fail setup/func/SS: -0.004153 ns, u_stream_in.key_held to u_stream_out.spare_data[56]; 3 of 34275 endpoints
         fail hold/func/FF: -0.000342 ns, in_data[53] to u_stream_in.tail_data[53]; 1 of 34271 endpoints

clocks passed. The scan_out[0] and value ring slews were gone, but round 3
had repaired setup only to 5 ps on mixed parasitics and lost about 10 ps in
the rerouting, and its hold repair came after its slew repair, so one new hold
buffer (``hold44771``, a BUFx2 on bit 64 of the write data of three value ring
banks) drove 232 ps. Each round so far has also uncovered one more input port
a fraction of a picosecond short of hold (``in_data[42]``, ``scan_in[1]``,
``in_data[53]``), with ``in_data[60]``, ``[110]``, ``[32]`` and ``[82]``
within 3 ps.

Round 4 (``eco_round4.tcl``, build e5 from e4 and s6t) repairs slew with the
test inputs free, buffers every data input whose loads have less than 15 ps of
hold slack in the session (24 ports: five ``in_data`` bits and 19 AXI inputs),
repairs setup to 15 ps and hold to 10 ps, and repairs slew once more after the
hold repair. Its trial (``ECO_TRIAL=1``, 3.5 min) ended at setup +15.1 ps and
hold +10.0 ps on mixed parasitics. A first attempt locked every unchanged cell
during legalization and touched only 4,526 nets, but detailed routing stopped
in its third iteration with ``[ERROR DRT-1231] Pin
u_value_array.u_conv.u_glu.gate[45]$_DFFE_PP_/SE does not have access point``
after 52 min. The round now legalizes as rounds 2 and 3 did.

The idle-power check ran on a routed build for the first time: on e3 with the
TT parasitics of s5 (``make check-idle-power``, 32 min on 4 threads), idle
standard-cell power over the testbench's gap is 1.428 mW, 3.29% of the
43.442 mW under load (limit 15%), with 99.5% of the nets annotated from the
simulation. Own checks on e3: ``make check-cells`` SLVT 7.7% of 216,843
instances and 96.7% of flops gated, ``make check-hold-buffers`` 6.18%.

Own checks on e3 as well: ``make scan-shift-sim`` passed on all 8 chains of the
final netlist (424 s), and ``make check-clock-func-slow`` with the SS
parasitics of s5 read clk insertion 439.2 ps mean and 500.2 ps worst, axi_clk
439.3 ps, port to the centre buffer 173.6 ps, skew within clk 76.5 ps, 25 tree
pins over 80 ps of transition (worst 160.8 ps at
``clkbuf_leaf_15_u_gate_value_ring.gclk/A``, the net that round 3 splits),
and two trunk runs off M6 and M7: the 34.9 um of ``clk_trunk_west`` on M5 and
2.7 um of ``clk_free`` on M3. The other three sessions of ``make check-clock``
were not run on e3.

The second attempt of round 4 legalized as rounds 2 and 3 did (5,445 nets
touched) and stopped with the same DRT-1231 on the same pin after 45 min, so
the new cells beside that flop, not the locking, took its access. ``eco.tcl``
now also removes the wires of every net of the instances that a round lists in
``eco_reroute_instances``, and round 4 lists that flop. The third attempt
touched 5,450 nets and routed clean in 23 min 42 s on 14 threads (7,394, 290,
155, 2 and 0 violations, peak 39.5 GB). The flow's final report on e5 read
setup WNS +24.3 ps and TNS 0.

Run s7t judged e5 for slack, electrical and clocks (stopped once those two had
reported, to start the full run). Both slack and electrical passed every item
and failed only on their pending rows, which are removed:

=====================================  ==================  ==================
item                                   s6t (e4)            s7t (e5)
=====================================  ==================  ==================
setup, worst of both modes and corners -4.2 ps, 3 paths    +24.3 ps (func SS)
hold, worst                            -0.3 ps func FF     +3.9 ps (func FF)
slew pins over 0.15 ns, SS / TT / FF   4 / 0 / 0           0 / 0 / 0
worst slew, SS                         0.233 ns            0.147 ns
=====================================  ==================  ==================

Own checks on e5: ``make check-cells`` SLVT 7.7% of 217,316 instances and
96.7% of flops gated, ``make check-hold-buffers`` 6.33%, ``make
scan-shift-sim`` PASS on all 8 chains (487 s), and ``make
check-clock-func-slow`` with the SS parasitics of s7: clk insertion 441.4 ps
mean and 482.3 ps worst, axi_clk 440.8 ps, port to the centre buffer
175.7 ps, skew within clk 50.1 ps, 15 tree pins over 80 ps (worst 134.5 ps at
``u_clk_trunk_middle/A``), and the same two trunk runs off M6 and M7 as on
e3. The idle-power check and ``make views`` were not run on e5.

Run s7 was the full ``signoff run`` on e5 with ``--record`` (14 threads, about
32 min, configuration of commit 1e6b9d6, pending list of 90439da):

.. code-block:: text

   SIGNOFF PASS rotary_attention: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` now holds s7's figures (a generated file, written by
``--record``): cell area 15,061 um2, wire length 999,430 um, power 173.0 mW.

Clock structure at closure (trials A to C, run n2)
--------------------------------------------------

The first structure (one centre buffer driving seven root gates at their
centroids, then delay chains) measured 441 ps mean and 482 ps worst at SS on
e5. The specification's Clock tree section now gives a structure that
balances by construction. Each trial below rebuilt only the clock tree step
(``CLOCK_TRIAL=1``, which stops after the balance chains and before the timing
repair) on a placement, and is judged by the mean clock arrival of each branch
at placement estimates (M5 wire RC for every clock net, func, SS with the
grade), as the tree step's hook reports it. Trials A to B3 used the placement
of the netlist before the packed arrays (run trial_A, which also placed both
clock pins on M6), C1 and n2 the placement of n2.

========  =================================================  ======  ===================  ================
trial     structure                                          clones  branches before      after balance
                                                                     balance, ps          (mean / max), ps
========  =================================================  ======  ===================  ================
A         one centre buffer into four quadrant buffers,      20      294 / 329 / 381      387 / 398
          eight tap points, clones at the tap points
A2        two centre buffers, groups over 450 split,         52      300 / 334 / 389      382 / 396
          clones halfway to their parts, no root buffer
A3        a buffer in each half and quadrant, a repeater     43      293 / 325 / 354      357 / 368
          halfway to the centre, ICGx4 clones
A4        A3 without the repeater, every clone at its tap    43      291 / 323 / 352      356 / 366
          point
B1 to B3  as A to A4 with sixteen tap points                 54-59   306 / 325 / 368      not finished
C1        a spine of four buffers east from the port, one    45      200 / 308 / 370      stopped
          tap buffer a column
n2        A4 on the n2 placement, balance target fixed       45      289 / 329 / 360      354 / 370
========  =================================================  ======  ===================  ================

The branch columns give the minimum, median and maximum of the branch means.
In trial A the single centre buffer left the quadrant buffers at 131 to 147 ps
of input transition, and the largest clones (1,793 and 2,061 registers) took
four buffer levels. Splitting the groups and dropping the tree builder's
fanout-1 root buffer (A2) did not pay as long as the clones stood halfway to
their parts: one tap net then spread over 120 um and cost 71 ps. A3 and A4
keep every clone at its tap point.

The sixteen tap points of B1 to B3 did not lower the latest branch, and their
balance round stopped on a branch that walks up to the port (``post_cts: no
instance clk``), so they were not finished. The spine of C1 clocked the west
columns 100 to 170 ps before the east ones, and its latest branch (370 ps) was
no earlier than the H-tree's, so it would only have added balance chains; it
was stopped before its balance round ended.

At placement every trunk net is estimated on M5 (19.3 ohm/um). The trunk is
routed on M6 and M7 at double width, so the estimate is pessimistic for its
175 um to the centre and 169 um to the taps: the same A3 tree read 64 ps
earlier at the tap buffers with the RC of double-width M6 on every clock net.
The routed build n2 gives the figure that counts.
