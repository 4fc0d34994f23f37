Own checks on e5 at every corner and mode
=========================================

The project's own checks ran on the round-4 ECO build e5 through ``make
signoff-checks`` at commit 56df72f, with the parasitics that the sign-off run
s7 extracted from e5 (SS, TT and FF). The sign-off command itself was left out
of this run because s7 is already its full run on e5. The build folder was a
folder of links to e5's final files, so that every log and view was written
beside it and e5 stayed as it was:

.. code-block:: text

   make signoff-checks WORK_HOME=FOLDER NUM_CORES=3 CLOCK_THREADS=3 POWER_THREADS=3 \
     SIGNOFF_PARASITICS=build/signoff/s7/parasitics SIGNOFF_VIEW_DIR=FOLDER/views \
     SIGNOFF_CHECKS="views check-floorplan check-cells check-hold-buffers scan-shift-sim \
       reset-sim check-clock check-idle-power"

The clock check now runs six sessions (modes func and shift at SS, TT and FF)
and judges the clock structure of the revised plan: the trunk from the port to
``u_clk_trunk_centre``, the segment from the centre to each tap net
``clk_tap_<n>``, and the segment from each gate clone on a tap to the latest
sink below it. The budgets are 90, 90 and 140 ps, and every clock net above the
leaf nets must run on M6 and M7. e5 still has the first structure (one centre
buffer, balance chains to seven single root gates), so the check is expected
to fail there. Every own check ran on e5's final database or netlist, and every check
other than the clock check passed.

Clock check
-----------

The six sessions took 7 minutes on 3 threads, about 70 s each. The modes give
the same figures, because the tree is the same and mode shift only frees
``test_mode`` at the clock gates.

======================================  ===========  ===========  ===========  ===========
figure                                  limit        SS           TT           FF
======================================  ===========  ===========  ===========  ===========
clk insertion, mean / worst             350 ps       441 / 482    348 / 387    297 / 336
axi_clk insertion, mean / worst         420 ps       441 / 443    320 / 322    249 / 251
port to the centre                      90 ps        175.7        146.0        130.2
centre to a tap, range                  90 ps        44 to 182    35 to 132    29 to 103
tap to the sinks, range                 140 ps       108 to 262   83 to 207    69 to 177
skew within clk                         80 ps        50.1         49.0         49.7
skew clk to axi_clk / axi_clk to clk    80 ps        41 / 38      67 / 64      86 / 83
tree pins over 80 ps of transition      none         15           12           12
worst tree transition                   80 ps        134.5        132.9        133.1
trunk runs off M6 and M7 (nets)         none         182 (52)     182 (52)     182 (52)
failed items, each mode                 0            27           20           17
======================================  ===========  ===========  ===========  ===========

The SS figures of insertion, skew and transition equal those of the func SS
session on e5 before the change. The new items that fail on e5 are these:

- No root gate hangs on a tap net. Each sits on the end of its own balance
  chain (``u_clk_balance_<n>_net...``), which the check names, and the
  register-level gate ``u_rotator.u_pipe_gate.u_icg`` sits behind a chain, not
  at its root gate's output:

  .. code-block:: text

     check_clock: FAIL root clones u_gate_softmax.u_icg hang on u_clk_balance_55_net31226, which is no tap net (clk_tap_*)
     check_clock: FAIL centre to tap u_clk_balance_55_net31226 182.3 ps over 90 ps
     check_clock: FAIL register-level clone u_rotator.u_pipe_gate.u_icg does not sit at the output of its root clone u_gate_rotator.u_icg

- The trunk layers are now judged on every net above the leaf nets, so the
  tree builder's upper levels count as well. 52 nets have 182 runs off M6 and
  M7 beyond the 2 um pin access allowance, most of them on M5 and M4 inside the
  trees of the value array, the rotator pipeline and the score array
  (``clknet_3_6_0_u_value_array.chain_clk M5 22.9 um``). 20 nets drive both
  sinks and tree cells and are judged as leaf nets.

- At FF, the skew from clk to axi_clk is 86.4 ps over its 80 ps, between
  ``u_rotator.tbl_rdata[87]`` (335.0 ps) and ``u_regs.s_axi_rdata[23]``
  (248.6 ps), because the short axi_clk tree gains less at FF than the deep clk
  tree. The earlier runs measured SS only and did not see it.

At TT the clk mean insertion (348.0 ps) is within the limit and the worst
(387.4 ps) is not. The limits are those of the slow corner and are applied
unchanged at TT and FF. Every SRAM clock pin has a buffer of its own
(``u_clk_macro_<n>``) in every session.

With the old names and budgets (``CLOCK_TRUNK_BUDGET_PS=130
CLOCK_TAP_BUDGET_PS=80 CLOCK_TAP_NETS=* CLOCK_TAP_BUFFERS=* CLOCK_TRUNK_SCOPE=root
CLOCK_REGISTER_GATE_DIRECT=0``) the SS session gives the same 18 items as
before the change (``FAIL in mode func at corner slow (18 failed)``).

The pre-route clock-tree database of c3 (``4_cts.odb``, ``CLOCK_ROUTED=0``,
placement estimates) gives 440.0 / 481.3 ps of clk insertion, 152.0 ps from
the port to the centre, 46.0 ps of skew and 35 pins over 80 ps, as the c3
record has them, and the trunk layers are reported as not run.

The new structure has not been built yet, so no database holds clk_tap nets or
gate clones. A copy of the c3 database with the trunk, tap buffers, tap nets,
one root gate and the free-branch buffer renamed to the new names, and a second
clone of ``u_gate_value_array.u_icg`` on the same tap, was read to see the
clone count and the tap report at work. The copy and its script stay in the
build folder. The check reported ``7 root gates in 8 clones`` and ``2
register-level gates in 2 clones``, found every tap net with its tap buffer,
and accepted ``u_value_array.u_chain_gate.u_icg_t0`` at its root clone's
output.

Other checks
------------

=====================================  =====================  ==============================
check                                  limit                  e5
=====================================  =====================  ==============================
logic cells (taps, fill, decaps out)                          110,824 of 286,716 instances
SLVT share of logic cells              at most 28%            8.8% (9,736)
flops behind a clock gate              at least 95%           96.7% (15,082 of 15,597)
hold buffer area                       under 10%              6.33% (953.2 of 15,061 um2)
scan shift, 8 chains                   every flop             PASS, 503 s
four-state reset, final netlist        9 outputs known        PASS, 28 s
floorplan and scan targets             see the check          PASS on ``6_final.odb``
views                                                         PASS, slow and fast
idle power over the gap, TT            at most 15% of load    3.30% (1.433 of 43.427 mW)
=====================================  =====================  ==============================

The SLVT share was 7.7% of 217,316 instances before, when decaps were counted
as cells. The logic cell count equals the cell count of the final netlist. The
reset simulation ran on the final netlist (``6_final.v``) for the first time.
The views step ran the ``make views`` target as it stands, which still extracts
its own SPEF and writes slow and fast views only.

The idle-power check ran on e5 for the first time, with s7's TT parasitics, in
26 minutes on 3 threads. Every root gate and both register-level gates are off
in the gap:

.. code-block:: text

   idle_power: window  cells mW  sequential  combinational  clock  leakage  macros left out  annotated
   idle_power: load      43.427      22.841          8.458 12.132    0.207           66.815      99.5%
   idle_power: idle       1.433       0.585          0.191  0.656    0.286            2.965      99.5%
   idle_power: idle 1.433 mW is 3.30% of load 43.427 mW (at most 15%)

The run ended open on the one listed check:

.. code-block:: text

   signoff-checks: check-clock: FAIL, pending
   signoff-checks: check-idle-power: PASS
   signoff-checks: OPEN ( check-clock )

Checks shown failing on a bad input
-----------------------------------

Each changed check was run once on an input that it must refuse:

===============================================  ======================================================================
input                                            last line
===============================================  ======================================================================
``SLVT_MAX_PCT=5``                               ``check_cells: FAIL SLVT share``, then ``FAIL (1 failed)``
``GATED_MIN_PCT=99``                             ``check_cells: FAIL clock gating share``
``HOLD_BUFFER_MAX_PCT=5``                        ``check_hold_buffers: FAIL hold buffer area``
``HOLD_BUFFER_PATTERN=holdbuf*``                 ``check_hold_buffers: FAIL cannot run: no buffer is named holdbuf*``
``CLOCK_SPEF_DIR`` of a missing folder           ``check_clock: FAIL cannot run: SPEF .../SS.spef is not readable``, all six sessions
routed database, no SPEF                         ``check_clock: FAIL cannot run: a routed database is judged on extracted parasitics``
``RESET_FLAGS=--force-x 0``                      ``reset_sim: FAIL control outputs unknown after reset: in_ready``
``POWER_SPEF`` missing                           ``idle_power: FAIL cannot run: parasitics .../TT.spef not found``
``FLOORPLAN_ODB=1_synth.odb`` of c3              ``check_floorplan: FAIL cannot run: 1_synth.odb has no core area``
``signoff-checks``, parasitics folder missing    ``signoff-checks: check-clock: FAIL, could not run``, then ``signoff-checks: FAIL ( check-clock )``
===============================================  ======================================================================

The last row shows the rule for listed checks: check-clock has a row in
``signoff/pending``, and its failure on e5 with the parasitics present is
judged ``FAIL, pending``, but a session that could not read its SPEF fails the
run.

Not run
-------

The sign-off command itself, since s7 is its full run on e5. The floorplan
check's new refusal of a database without scan flops was not exercised,
because every database of the flow after the floorplan has them.
