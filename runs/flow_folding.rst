ECO rounds folded into the flow
===============================

The routed build e5 passed sign-off (run s7), but it came from the flow's route
r2 and four hand-written ECO rounds (``flow/scripts/eco_round1.tcl`` to
``eco_round4.tcl`` of commit 1e6b9d6), each written from the sign-off reports
of the build before it and naming instances that the repair had made. ``make
signoff`` could not rebuild it. What the rounds learned now lives in three
places that find their targets by query and name no instance:

- ``flow/scripts/repair_cts.tcl``, the repair at the end of the clock stage,
  sourced by ``post_cts.tcl`` in place of its closing lines;
- ``flow/scripts/repair_grt.tcl``, the hook after global routing
  (``POST_GLOBAL_ROUTE_TCL``);
- ``flow/scripts/eco_final.tcl``, a final ECO stage on the routed database
  (``make eco-final``), which times the database on the flow's own extraction
  (``6_final.spef`` of the same build) and repairs only what misses.

``make signoff`` now runs the flow to the GDS, then ``eco-final`` into
``WORK_HOME/eco``, then ``signoff-checks`` on that folder. The procedures that
the three share are in ``flow/scripts/eco.tcl``, and the margins in
``flow/config.mk``.

Where each round's edit went
----------------------------

.. list-table::
   :header-rows: 1

   * - round
     - edit
     - now in
     - generalized by
   * - 1, 2
     - delay chains on ``rst_n`` and ``axi_rst_n``, sized from the shift-mode
       hold misses of s1 on late arrivals at FF, and one more delay cell on
       ``axi_rst_n`` when the chain fell short on the early edge
     - ``time_resets_as_shift`` in the clock stage; the added checks are
       written into ``4_cts.sdc`` and kept by the later repairs, and the ECO
       adds them again
     - the shift-mode hold check of both ports (no delay after the mean clock
       arrival) is added to the func constraints, and hold repair builds the
       delay on the early edge at FF
   * - 1 to 4
     - design repair, from round 2 on with ``scan_en`` and ``test_mode`` free
       of case analysis, at a slew margin of 10 to 15%, and in round 4 once
       more after the hold repair
     - ``repair_slew`` in all three places
     - with the test inputs free: to 15% inside the limits ahead of the timing
       repair, and to the limits only after it
   * - 1 to 3
     - a buffer beside the driver (round 1) or by the port (round 2) of each
       output port in the slew report of the sign-off run; the internal load
       that round 2 had hung behind the ``scan_out[0]`` buffer put back ahead
       of it (round 3)
     - ``buffer_ports`` in all three places
     - every port whose net is over the slew limit in the session's own check
       gets a BUFx6f by the port, and the net's cell loads stay ahead of it
   * - 2 to 4
     - a BUFx2 by the input ports that missed hold in the sign-off reports,
       and in round 4 by every data input with less than 15 ps of hold slack
     - ``buffer_ports`` after global routing (``PORT_HOLD_MARGIN``, 15 ps) and
       in the ECO (``HOLD_SLACK_MARGIN``, 10 ps)
     - every input port other than the clocks whose worst hold path has less
       slack than the margin
   * - 1 to 4
     - setup repaired to 5, 20, 5 and 15 ps, hold to 10 ps
     - ``REPAIR_SETUP_MARGIN`` (15 ps) in the clock and routing hooks,
       ``ECO_SETUP_MARGIN`` (35 ps since build c2, 20 before) in the ECO, ``HOLD_SLACK_MARGIN`` (10 ps)
     - one margin for each stage, from the slack that routing took
   * - 4
     - every net of the flop whose scan enable lost its access point
       (DRT-1231) rerouted, by its instance name
     - ``route_detail`` in ``eco_final.tcl``
     - the pin is read from the router's message, every net of its cell loses
       its wires, and the route is tried once more
   * - 2, 3
     - a repeater ahead of the west leaf of the free clock branch, far clock
       sinks moved to nearer leaves, clock buffers upsized, one level-1 clock
       net of the value ring split
     - not folded
     - these are clock-tree edits, and the clock structure is being
       redesigned; the ECO repairs no clock net

Port budgets and the order of reading
-------------------------------------

The rounds read the constraints before the parasitics, and each found one more
input port a fraction of a picosecond short of hold at sign-off. The port
budgets count from the register nearest the mean clock arrival, which
``at_mean_arrival`` picks when the constraints are read. Read ahead of the
parasitics, it picks another register. Sessions on e5 with the flow's
extraction, against s7 at FF:

=================================  ================  ================  ========
figure                             SDC, then SPEF    SPEF, then SDC    s7
=================================  ================  ================  ========
setup, func                        +14.9 ps          +24.3 ps          +24.3 ps
hold, func                         +8.9 ps           +3.3 ps           +3.9 ps
hold, ``in_data[8]``               +15.5 ps          +3.3 ps           +3.9 ps
hold, ``rst_n`` as in shift        not read          +11.4 ps          +12.0 ps
hold, ``axi_rst_n`` as in shift    not read          +33.1 ps          +33.1 ps
=================================  ================  ================  ========

So the "10 ps that sign-off reads tighter on input ports" came from the read
order, and the ECO now reads the parasitics first. It tracks s7 within 0.6 ps,
on the safe side. The stages before it time the ports against the reference
register that the clock stage chose (``u_query_buffer.words[10][46]``), which on
e5 is clocked 4 ps later at FF than the one that s7 chose, so the routing hook
buffers ports below 15 ps.

Trials
------

Every trial ran on 4 threads or fewer, on copies or read-only inputs, in
``/var/cache/rotary_attention/build/flow_work``.

Trial x5 ran ``make eco-final ECO_FROM=build/flow_e5 ECO_TRIAL=1`` (4 threads,
2 min 48 s, 3.1 GB). It found nothing to repair and stopped before opening the
routing:

.. code-block:: text

   eco_final: routed database: setup 24.3 ps, hold 3.3 ps, 0 slew and 0 capacitance violations
   eco_final: nothing to repair
   eco_final: PASS, database unchanged

Run x5p repeated it outside a trial (2 threads, 3 min 5 s). The make target
copied the final files of e5 into ``ECO_WORK`` after the same three lines, with
no detailed route, and ``make check-hold-buffers`` and ``make check-cells`` on
the copy read 6.33% of the cell area in hold buffers and 7.7% SLVT, as on e5.

Trial x4 ran the same on e4, the build whose sign-off run s6t had missed
(2 threads, 7 min 12 s, 4.4 GB). The stage found the misses of s6t and
repaired them before rerouting:

.. code-block:: text

   eco_final: routed database: setup -4.2 ps, hold -0.6 ps, 4 slew and 0 capacitance violations
   eco_final: 90 input ports under 10 ps of hold slack get a buffer: out_ready {in_data[126]} ...
   [INFO RSZ-0038] Inserted 72 buffers in 83 nets.
   [INFO RSZ-0094] Found 15 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 59 hold buffers.
   eco_final: after repair, before rerouting: setup 24.3 ps, hold 10.0 ps, 0 slew and 0 capacitance violations

=====================  ===============  =================  ====================
figure                 s6t (e4)         x4 before repair   x4 after, unrouted
=====================  ===============  =================  ====================
setup, worst           -4.2 ps          -4.2 ps            +24.3 ps
hold, worst            -0.3 ps          -0.6 ps            +10.0 ps
slew violations, SS    4 pins           4 pins             0
=====================  ===============  =================  ====================

Trials c4a to c4c ran the clock stage (``do-4_1_cts``) on the placement of c3,
with ``post_cts.tcl`` ending in ``source flow/scripts/repair_cts.tcl`` (a copy
in the trial folder, given as ``POST_CTS_TCL``). c4a stopped at its first
repair with ``[ERROR EST-0104] inconsistent parasitics state``, as the k4a and
k4b trials had, so the hook estimates the parasitics again first. In c4b the
last slew repair, still at 15%, put 415 buffers on 294 nets after the hold
repair and left hold at -6.4 ps, so that last repair now goes to the limit only.
c4c (4 threads, 12 min 43 s, 2.7 GB):

.. code-block:: text

   repair_cts: before repair: setup -79.4 ps, hold -112.2 ps, 83 slew and 0 capacitance violations
   repair_cts: 51 ports over the slew limit get a buffer: {scan_out[0]} {out_data[45]} ...
   [INFO RSZ-0038] Inserted 420 buffers in 297 nets.
   [INFO RSZ-0032] Inserted 6424 hold buffers.
   repair_cts: after repair: setup 16.5 ps, hold 10.0 ps, 0 slew and 0 capacitance violations

=====================================  ================  ================
figure                                 c3                c4c
=====================================  ================  ================
setup after the stage                  +0.1 ps           +16.5 ps
hold after the stage                   +10 ps, func      +10.0 ps, func
                                       only              and reset ports
hold buffers (``check-hold-buffers``)  5.51%             5.50%
SLVT (``check-cells``)                 8.8%              8.8%
flops behind a clock gate              96.7%             96.7%
=====================================  ================  ================

Trial g3 ran the global route stage (``do-5_1_grt``) on c4c with
``repair_grt.tcl`` as its hook (4 threads, 45 min 53 s while other jobs ran on the
machine, 4.0 GB; the hook took 1,069 s of it):

.. code-block:: text

   repair_grt: after the flow's repair: setup 1.0 ps, hold 9.1 ps, 45 slew and 0 capacitance violations
   repair_grt: 1 ports over the slew limit get a buffer: {out_data[76]}
   repair_grt: 102 input ports under 15 ps of hold slack get a buffer: axi_rst_n out_ready rst_n ...
   [INFO RSZ-0038] Inserted 999 buffers in 555 nets.
   [INFO RSZ-0094] Found 53 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 17 hold buffers.
   repair_grt: after repair: setup 14.3 ps, hold 10.0 ps, 7 slew and 0 capacitance violations

The seven pins left were all in the clock tree: the inputs of six leaf buffers
of the value ring (160 to 180 ps), the net that round 3 had split, and
``u_clk_trunk_middle/A`` (150.8 ps). No repair here edits the clock network,
so the stages now count clock pins apart from the slew misses. Without that a
rebuild would open the ECO on misses that it cannot repair. A session on the g3
database with the new count read 0 slew violations and 7 clock pins, and the
reset ports' shift check at 21.7 ps (``rst_n``) and 22.3 ps (``axi_rst_n``) at
FF. Trials x4 and x5, repeated with the new count, gave the figures above.

=====================================  ======================  ==================
figure after the global route stage    g2                      g3
=====================================  ======================  ==================
setup                                  -0.05 ps                +14.3 ps
hold                                   met, 10 ps margin       +10.0 ps
data pins over the slew limit          some (``scan_out[0]``)  0
clock pins over the slew limit         not counted             7
hold buffers (``check-hold-buffers``)  6.01%                   5.99%
SLVT (``check-cells``)                 8.7%                    8.7%
=====================================  ======================  ==================

Threads
-------

The Makefile sets ``NUM_CORES`` to 14 for every stage and ``SIGNOFF_THREADS``
to 14 for the sign-off run's ``-j``, with plain assignments, so that the
environment no longer chooses them. That is 14 of the machine's 15 cores, the
count that r2, the last ECO round and s7 ran on. Detailed routing peaked at
36.9 GB (r2) to 40.3 GB (an attempt of round 4) of the 48 GB, so only one build
fits at a time. The clock check keeps 1 thread and the idle-power check 4, the
counts they were measured with. The trials above named their own counts on
make's command line.

Not run
-------

No detailed route was run: not the flow's, not the ECO's, and so not the retry
after DRT-1231, whose reading of the router's message was tried only with a
stand-in for ``detailed_route`` that raised that error. Nor were an ECO's final
report and GDS, a whole ``make signoff``, or a sign-off run on any new build.
The ECO times SS and FF only, so sign-off's TT items (clock-pin slew among
them) are not queried. Without the clock edits of rounds 2 and 3, a rebuild can
miss port skew and clock slew at sign-off again until the clock structure
covers them.

Later runs of the ECO stage
---------------------------

The "Not run" list above was written before n2. Since then the ECO stage has
routed twice in detail. On n2 (build n2e) it legalized every cell and rerouted
15,871 nets, and setup fell from +9.4 ps in the flow's report to -22.8 ps at
sign-off (run s8). Since commit f14010c every cell whose place and master the
repair left alone is locked while the legalizer runs. On build c1 that locked
107,537 cells, and the repair touched 4,561 nets. Its first detailed route
stopped with DRT-1231 on ``u_score_array.key_code[21]$_DFF_P_/SE``. The retry
removed the wires of that cell's five nets and routed clean. That was the
retry's first real use. Setup was +21.3 ps before rerouting and -8.48 ps in the
flow's report after it (``in_valid`` to ``u_stream_in.header_data[76]``).
