Hand-off views of e5
====================

``make views`` ran for the first time on a routed build: the round-4 ECO
build e5, with the parasitics that the full sign-off run s7 extracted from it.
``make views-readback`` then read every view back and held it to s7. Both ran
on 4 threads from the worktree of commit b4dbae0, with the build, the views and
the logs in separate folders::

    make views WORK_HOME=build/flow_e5 VIEW_SPEF_DIR=build/signoff/s7/parasitics \
      VIEW_DIR=VIEWS VIEW_WORK=WORK NUM_CORES=4
    make views-readback WORK_HOME=build/flow_e5 VIEW_SPEF_DIR=build/signoff/s7/parasitics \
      VIEW_SIGNOFF=build/signoff/s7 VIEW_DIR=VIEWS VIEW_WORK=WORK NUM_CORES=4

The views took 8 minutes (three timing models of about 1 minute each, two SDC
sessions of about 2 minutes) and the read-back 9 minutes (twelve sessions and
the comparison). A flat read-back session took 1.6 GB.

What was compared
-----------------

The read-back times each corner in four sessions: modes ``func`` and ``shift``
from the tech LEF, cell LEFs, netlist, SPEF and SDC alone, the flat netlist
against ideal clock edges at 22 ports, and the corner's timing model inside a
one-instance top with the abstract. The comparison holds the results to the
slack tables and ``report.json`` of s7, and checks that the GDS and the
database are the files that s7 judged and that the SPEF files equal s7's.

.. code-block:: text

   compare_views: PASS setup func ss: 24.3 ps here, 24.3 ps in the sign-off
   compare_views: PASS setup func tt: 146.9 ps here, 146.1 ps in the sign-off
   compare_views: PASS hold shift ff: 3.9 ps here, 3.9 ps in the sign-off
   compare_views: PASS hold endpoints shift ss: 34454 here, 34454 in the sign-off
   compare_views: PASS ss: 34 arc slacks of the model within 0.00 ps (input_max_s_axi_rready)
   compare_views: PASS mean clock arrival of clk at ss: 397.1 ps here, 397.1 ps in the sign-off
   compare_views: PASS

All 101 checks passed. The tolerances are 2 ps on every worst slack and every
model arc and 0.5 ps on the mean clock arrival, and no timed endpoint may be
missing. The only difference from the sign-off's sessions is the budget
reference: one register for all corners in the hand-off SDC, where the sign-off
picks the register nearest the mean at each corner. On e5 the two lie within
0.1 ps of each other, and the largest slack difference is 0.8 ps (setup at TT,
an ``out_ready`` path).

=======  ======  ==========  ==========  ==========  ==========
mode     corner  setup here  setup s7    hold here   hold s7
=======  ======  ==========  ==========  ==========  ==========
func     SS      24.3        24.3        15.3        15.3
func     TT      146.9       146.1       11.3        11.3
func     FF      201.7       202.0       3.9         3.9
shift    SS      5,060.7     5,060.7     15.3        15.3
shift    TT      5,255.4     5,255.4     11.3        11.3
shift    FF      5,360.1     5,360.1     3.9         3.9
=======  ======  ==========  ==========  ==========  ==========

The figures are in ps.

Clock gate models in mode shift
-------------------------------

The first read-back read the kit's libraries unchanged and missed in mode
``shift``: hold at SS read 20.4 ps against s7's 15.3 ps, and the path of s7's
worst hold had no check at all (``report_checks -to
u_stream_out.out_data[72]$_DFFE_PP_/SI`` gave ``No paths found``). Only 993
endpoints were timed, against 34,454 with the sign-off's copies of the
sequential libraries, which differ from the kit's in one line per ICG cell: the
``when : "(ENA) + (!ENA * SE)"`` of the enabled clock arc is removed. With
``test_mode`` held at 1, OpenSTA times no register behind a gate that has the
condition. Mode ``func`` gave the same figures either way.

The same fault had moved the budget reference of the shift SDC. Its session
found the mean arrival over the ungated registers only and picked
``u_stream_in.here_index[6]$_SDFFE_PP0P_/CLK``, so the input hold at FF read
8.9 ps against s7's 3.9 ps. Every view session now reads copies without the
condition (``scripts/view_libraries.tcl``), and the shift SDC takes the same
reference as the functional one, ``u_rotator.k_data[76]$_DFFE_PP_/CLK``.

==================================  ==============  ================  ========
figure, mode shift                  kit libraries   without the when  s7
==================================  ==============  ================  ========
timed endpoints, SS                 993             34,454            34,454
hold WNS, SS                        20.4 ps         15.3 ps           15.3 ps
hold WNS, FF                        8.9 ps          3.9 ps            3.9 ps
budget reference of ``clk``         here_index[6]   k_data[76]        per corner
==================================  ==============  ================  ========

What did not agree
------------------

The timing models agree with the flat netlist at no load, to 0.01 ps on every
compared arc, so the comparison is made there. At the budgets' 10 fF the flat
clock-to-output of ``in_ready`` is 17.0 ps (SS) to 18.6 ps (FF) later than the
model's, and the other ``clk`` outputs 4 to 12 ps. The model's delay on
``in_ready`` grows by 0.9 ps per fF of load, the flat one by 2.4 ps per fF, and
the wire from the last buffer (``place15979``) to the pin alone takes 41.5 ps at
SS with 10 fF. A buffer next to each output pin would remove most of it. A model
also holds one clock-to-output table, so its minimum equals its maximum, which
is 211 ps (SS) more than the flat minimum at ``in_ready``. These figures are
printed as notes, not held to a tolerance, and *Rotary attention engine
integration* tells the SoC to check the interfaces flat.

The GDS holds the 23 macros as empty cells, because the kit has no layout of its
fakeram macros. The read-back checks that every other cell is drawn.

A bad input
-----------

A copy of the views with the SS SPEF cut at 100 MB (of 173 MB) failed as it
should. Every flat SS session stopped at the cut, and the comparison failed on
the missing sessions, their figures and the file:

.. code-block:: text

   [ERROR STA-1670] .../views_bad/rotary_attention_ss.spef line 3662467, syntax error
   compare_views: FAIL session func at ss ran to its end (0 figures)
   compare_views: FAIL rotary_attention_ss.spef equals build/signoff/s7/parasitics/SS.spef
   compare_views: FAIL 13 checks failed
   make: *** [Makefile:220: views-readback] Error 1

That run also showed that the clock arrivals of a missing session were skipped
without a failure. The comparison now fails on them as well, and run again on
the same logs it gave 14 failures, and on the good read-back PASS.

What was not read back
----------------------

The GDS was checked for its top cell, outline and drawn cells only. DRC and LVS
are those of s7 on the same file. The abstract's obstructions were not compared
with the layout. The scan chain file and ``grade.tcl`` are copies, and the scan
shift simulation of e5 stands in the run table. The SPEF files at TT and FF
equal the SS one, since the kit has one set of extraction rules. The models
were compared on 22 ports and at one load besides zero, and no power view was
written. A capture cycle in test mode is timed by neither SDC.
