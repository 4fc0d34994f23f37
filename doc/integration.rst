Rotary attention engine integration
===================================

The rotary attention engine (``rotary_attention``) is delivered as one flat
hard block in ASAP7. You place it beside the NPU's matrix array with its south
edge facing the array, because both 128-bit streams leave on that edge. The
AXI4-Lite port, the interrupt, both clocks, both resets and the scan ports are on
the west edge, and the north and east edges have no pins. Inside, the block
holds its 23 SRAM macros, its clock tree with seven root clock gates and its own
power grid up to M9.

The ports, registers and their behaviour are given in *Rotary attention engine
interface*. The clocks, resets, modes and floorplan are derived in *Rotary
attention engine specification*, sections *Clocks and resets* and *Floorplan
and clocking*.

The figures of this guide come from build m5, its full sign-off run s15 and
from the read-back of its views (99 comparisons with s15, all agreeing),
unless a paragraph names another build. Build m5 is one
``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit e7d4942, and
it is the first build to pass sign-off from one run of ``make signoff``.

Hand-off views
--------------

``make views`` writes the views from the final database of a build, and
``make views-readback`` reads them back as your flow would and holds them to
the sign-off run of the same database::

    make views WORK_HOME=BUILD VIEW_SPEF_DIR=SIGNOFF/parasitics VIEW_DIR=VIEWS VIEW_WORK=WORK NUM_CORES=4
    make views-readback WORK_HOME=BUILD VIEW_SPEF_DIR=SIGNOFF/parasitics VIEW_SIGNOFF=SIGNOFF \
      VIEW_DIR=VIEWS VIEW_WORK=WORK NUM_CORES=4

The views are built, never committed, so each hand-off names the commit that it
was built from. Times are in ps and capacitances in fF, the units of the kit's
Liberty files.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - file
     - content
     - corner and mode
   * - ``rotary_attention.gds``
     - layout, copy of the flow's final GDS
     - 
   * - ``rotary_attention.lef``
     - abstract: outline, pins, supply pins, obstructions
     - 
   * - ``rotary_attention.v``
     - flat netlist without taps, fill and decaps (109,228 instances on m5)
     - 
   * - ``rotary_attention_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics that the sign-off run extracted from the final layout
     - SS, TT, FF
   * - ``rotary_attention_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model, one OpenROAD session per corner with only that corner loaded
     - SS, TT, FF; mode ``func``
   * - ``rotary_attention_func_ss.sdc`` to ``rotary_attention_shift_ff.sdc``
     - constraints of each mode at each corner, standing alone, one OpenROAD
       session per corner with only that corner loaded
     - SS, TT, FF; modes ``func`` and ``shift``
   * - ``grade.tcl``
     - the long-life grade, copy of ``constraints/grade.tcl``
     - every corner and mode
   * - ``rotary_attention_scan_chains.txt``
     - order of the scan chains
     - mode ``shift``

The GDS has the standard cells merged. The 23 macros are placed as the cells
``fakeram_256x128`` and ``fakeram7_256x32``, which are empty, because the kit has
no layout of its fakeram macros.

The kit has one set of extraction rules, so the three SPEF files hold the same
parasitics. They are given per corner so that your flow can read one for each
corner.

The timing models are written from the functional constraints without their
driving cell, because ``write_timing_model`` would otherwise count the driver of
the clock port into every arc. They hold no derate.

The SDC files read no other file. The grade and the port budgets are written
out as plain commands, and every port budget counts from one register of its
clock (``-reference_pin``): the register whose clock arrival lies nearest the
mean at that corner, the one that the sign-off run names at that corner. Read
each corner's file in that corner's scenario. Up to build m7 one file per mode
served every corner, with a register near the mean at all three; at FF its
clock arrived 3.2 ps before the sign-off's reference on m7, and the budgets
moved by that much.

Placement and pins
------------------

Place the block as built (orientation R0), so that the streams face the matrix
array to the south. Its outline is 354.539 x 237.704 um. The abstract
obstructs every layer from M1 to M9 over the whole block, so none of your wires
can cross it. The engine keeps its own rows 2 um inside its edge, and your cells
may stand next to it.

.. list-table::
   :header-rows: 1
   :widths: 45 10 10 35

   * - ports
     - edge
     - layer
     - span along the edge (um)
   * - ``in_valid``, ``in_ready``, ``in_data``, ``in_tag``, ``in_last`` (133)
     - south
     - M5
     - x 159.6 to 172.2, west of the centre at 177.3
   * - ``out_valid``, ``out_ready``, ``out_data``, ``out_tag``, ``out_last`` (133)
     - south
     - M5
     - x 198.3 to 259.8, east of the centre
   * - ``s_axi_*`` (114), ``irq``
     - west
     - M4
     - y 27.9 to 146.1
   * - ``clk``, ``axi_clk``
     - west
     - M6, 48 nm wide
     - y 75.600 and 76.624
   * - ``rst_n``, ``axi_rst_n``
     - west
     - M4
     - y 68.8 and 68.7
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` (18)
     - west
     - M4
     - y 29.0 to 145.7
   * - ``VDD``, ``VSS`` (17 straps each)
     - top
     - M9
     - x 4.1 to 352.3

These spans are read from the abstract of build m5 in the read-back
(session model). The clock pins sit on M6, the layer of the clock trunk.

Supplies
--------

The engine has one supply, ``VDD`` and ``VSS``. Its pins are its M9 straps:
17 of each net, vertical, 1.6 um wide, one pair every 21.6 um, from y 2.151 to
235.449 um. Below them run 11 horizontal M8 straps of each net at the same
width and pitch, joined to the M9 straps at every crossing. The M8 straps are
not pins, and the abstract obstructs M8 and M9 over the block. Connect your
grid from above with V9 vias from Pad straps onto the M9 pins. M8 and M9 carry
power only, and every signal of the engine stays on M1 to M7.

The static IR drop of the engine is held to 2% of the supply on each rail. The
sign-off run s15 measured it on m5 with ideal supplies at the 17 M9 pins of
each net, at 0.7 V, from the power of each instance in the sign-off workload
(174.4 mW at TT). On e5 (run s7, 173.0 mW) 131.8 mW of it was in the macros,
for example 5.7 mW in a key ring macro and 4.3 mW in the score buffer, above
the specification's 3 mW and 1.5 mW.

=======  ===============  ==========================================  ============================
rail     drop in s15      worst near                                  drop in s7, on build e5
=======  ===============  ==========================================  ============================
VDD      4.66 mV (0.67%)  ``u_score_array.u_score_buffer.u_macro``    0.76%
VSS      4.13 mV (0.59%)  ``clkbuf_0_u_gate_value_ring.gclk_t7``      0.97%
=======  ===============  ==========================================  ============================

The drop of your grid down to the M9 pins adds to these, since the engine's
figure starts at its pins. If the chip holds the same 2% per rail, your grid
may use at most 1.33% on VDD and 1.41% on VSS at the engine's pins.

Clocks
------

=============  ===========  ==================================================================
port           period       source
=============  ===========  ==================================================================
``clk``        0.938 ns     core clock, 1,066 MHz, shared with the NPU fabric
``axi_clk``    1.876 ns     ``clk`` divided by two in your clock controller
=============  ===========  ==================================================================

Every rising edge of ``axi_clk`` must coincide with a rising edge of ``clk`` at
the engine's ports. The engine times the two clocks together, with no clock
groups, and its paths between them are single-cycle paths of 0.938 ns. In mode
``shift`` both ports run at 100 MHz in phase.

The table gives the clock arrival at the engine's registers, late and with the
grade, as the port budgets see it for setup. Balance your tree so that your
registers on these interfaces are clocked at the engine's mean arrival. The
early mean is the one that hold sees.

=======  ===========  ===========  ==========  ===========  ===================  ==============
corner   clock        registers    late mean   late range   early mean           SRAM clock pins
=======  ===========  ===========  ==========  ===========  ===================  ==============
SS       ``clk``      15,374       350.2       330 to 406   278.0                290 to 380
SS       ``axi_clk``  223          399.1       394 to 403   314.5
TT       ``clk``      15,374       275.0       257 to 324   220.5                228 to 301
TT       ``axi_clk``  223          290.7       287 to 294   230.4
FF       ``clk``      15,374       234.3       218 to 280   189.4                195 to 258
FF       ``axi_clk``  223          227.7       224 to 231   181.5
=======  ===========  ===========  ==========  ===========  ===================  ==============

The figures are in ps, from the read-back's sessions of mode ``func`` on m5.
The sign-off's own mean clock arrival is a different figure (314.1 ps for
``clk`` and 356.8 ps for ``axi_clk`` at SS in s15), and the read-back
reproduces it at every corner. The limit at SS is 350 ps on ``clk`` and
420 ps on ``axi_clk``. The mean ``clk`` arrival of 350.2 ps is just over it,
and so is the worst arrival, 405.6 ps at the register
``u_rotator.upper_fine[22]``. The skew within ``clk`` (116.0 ps at SS,
``make check-clock`` with the parasitics of s15) and from ``axi_clk`` to
``clk`` (112.1 ps) are over their 80 ps. Both worst pairs have the
angle-table macro ``u_rotator.g_table[1]`` at one end, whose clock pin is the
earliest ``clk`` sink at 289.6 ps. These items stay open in the project's
pending list.

Port budgets
------------

Each budget splits a period between your side and the engine. An input budget
is the delay outside the engine from the reference edge to the port, an output
budget the time outside the engine from the port to your capturing register.
The reference edge is the clock's arrival at the reference register named above.
Both minima are 0, so no input may change before the reference edge and no
output changes before it.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - ports
     - clock
     - outside
     - inside
   * - ``in_valid``, ``in_data``, ``in_tag``, ``in_last``, ``out_ready`` (inputs)
     - ``clk``
     - 420 ps
     - 518 ps
   * - ``in_ready``, ``out_valid``, ``out_data``, ``out_tag``, ``out_last`` (outputs)
     - ``clk``
     - 420 ps
     - 518 ps
   * - ``s_axi_*`` inputs and outputs, ``irq``
     - ``axi_clk``
     - 1,030 ps
     - 846 ps
   * - ``scan_in``, ``scan_out`` in mode ``func``
     - ``clk``
     - 420 ps
     - 518 ps
   * - every port in mode ``shift``
     - its clock
     - 2 ns
     - 8 ns

The inside share includes the setup uncertainty (28.1 ps on ``clk``, 56.3 ps on
``axi_clk``). The hold uncertainty is 8 ps. The budgets hold for a
``BUFx2_ASAP7_75t_R`` driving each input and a load of 10 fF on each output, as
the functional constraints and the sign-off configuration give them. Buffer a
larger load next to the pin.

The read-back of m5 in mode ``func`` leaves these worst slacks at the ports, in ps:

====================================  ======  ======  ======  ======  ======  ======
interface                             setup   setup   setup   hold    hold    hold
                                      SS      TT      FF      SS      TT      FF
====================================  ======  ======  ======  ======  ======  ======
stream inputs                         37.7    148.6   205.0   51.3    27.8    12.0
stream outputs                        39.0    161.8   234.6   107.2   76.6    57.6
AXI4-Lite inputs                      189.5   362.9   459.0   46.6    23.1    11.6
AXI4-Lite outputs and ``irq``         591.1   653.4   688.6   101.7   69.0    49.4
====================================  ======  ======  ======  ======  ======  ======

``rst_n`` and ``axi_rst_n`` are asynchronous in mode ``func``. Their wire to the
first synchronizer stage is bounded by one period of its clock, and they have no
hold check. In mode ``shift`` they are synchronous test inputs with the 2 ns
budget of every other port.

Resets
------

Both resets are active low and may change at any time. Each is synchronized by
two flip-flops in its own clock, so both its assertion and its release take
effect two cycles later, and the clock must run while the reset is low.

=============  ===========  ===================  ======================================================
port           clock        minimum length       what it clears
=============  ===========  ===================  ======================================================
``rst_n``      ``clk``      8 ``clk`` cycles     every core register, every pass, hold and stream
                                                 state; the tables, rings and history keep their
                                                 contents, and a new chunk-layer reloads all but the
                                                 tables
``axi_rst_n``  ``axi_clk``  4 ``axi_clk``        every register of the register block, the table
                            cycles               staging word and the interrupt
=============  ===========  ===================  ======================================================

Each reset may be applied alone while the other domain runs. While the core is
in reset, ``in_ready`` and ``out_valid`` are low and an AXI access to a table
or ``CORE_STATUS`` returns SLVERR. While the AXI domain is in reset, its ready
outputs and ``irq`` are low, and the core keeps the configuration of its current
chunk-layer. After a core reset the producer restarts from the header of the
first chunk-layer that is not complete. In ``test_mode`` both synchronizers pass
their port straight through.

Test mode and scan
------------------

The engine has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 6 are on ``clk`` (2,196 or 2,197 flip-flops each) and chain 7 on
``axi_clk`` (223), 15,597 in all, so no chain crosses a clock. To shift, hold
``test_mode`` and ``scan_en`` at 1, hold ``rst_n`` and ``axi_rst_n`` at 1, and
run both clocks at 100 MHz in phase. ``test_mode`` opens every clock gate and
passes the reset ports straight to the logic.

``rotary_attention_scan_chains.txt`` has one line for each scan flop: its chain,
its position from ``scan_in`` (0 first), its instance and its clock. The scan
flops have an inverting output only, so every flop inverts the bit that it
passes on, and a chain of odd length delivers the complement of its input.

Only the modes ``func`` and ``shift`` are constrained. A capture cycle, with
``test_mode`` at 1 and ``scan_en`` at 0, is timed by neither. Its setup paths are
those of mode ``func``, but its hold checks, with every clock gate open and the
reset synchronizers bypassed, have not been run.

The grade
---------

``grade.tcl`` applies the long-life grade to the kit: cell delay derates of
1.1025 late and 0.9025 early, net derates of 1.05 and 0.95, 1.155 and 0.855 on
the SRAM macros, whose views are typical only, a maximum transition of 150 ps on
the design and 80 ps on clock paths, and the clock trunk layers M6 and M7 for
the clock tree and routing stages. The SDC of each mode already holds the same
commands, so do not source the file again for the engine. Source it after your
own clocks for your own logic, so that the whole chip is timed at one grade.

Timing at the chip level
------------------------

Sign the engine's interfaces off flat, with ``rotary_attention.v``, the SPEF of
each corner and the SDC of each mode. That is how the read-back on m5 matched
the sign-off run s15: every worst setup and hold slack of both modes at SS, TT
and FF within 0.3 ps (setup at TT read 148.6 ps against 148.3 ps), and every
timed endpoint the same (34,502 setup and 34,498 hold endpoints in mode
``func``).

Read the kit's sequential libraries with the condition ``(ENA) + (!ENA * SE)``
removed from the clock arc of each ICG cell (the ``combinational_fall`` arc from
``CLK`` to ``GCLK``). With the condition, OpenSTA times no register behind a
gate whose test enable is held at 1. On build e5, mode ``shift`` then timed only
993 of the 34,454 endpoints, with a hold slack 5.1 ps better than the
sign-off's at SS. The sign-off and every view session read such copies
(``scripts/view_libraries.tcl``). Mode ``func`` is the same either way.

The timing models match the flat netlist at no load: on m5 every compared arc
agreed to 0.01 ps at all three corners (setup and hold of 12 inputs, latest
clock to output of 10 outputs). Use them for floorplanning and for your tree,
and note what they do not carry. The figures below are the read-back's port
slacks on m5, each output and input timed against a zero budget, flat and in
the model:

* At the budgets' 10 fF the flat clock-to-output is later than the model's, by
  7.2, 9.2 and 10.8 ps at SS, TT and FF on ``out_last``, up to 8.0 ps on the
  other ``clk`` outputs (``in_ready`` at FF) and up to 1.1 ps on the AXI4-Lite
  outputs and ``irq``. From no load to 10 fF the model's delay to ``out_last``
  grows by 17.1 ps at SS and the flat one by 24.3 ps, so the model appears to
  leave out the wire's resistance between the last buffer and the pin.
* A model holds one clock-to-output table, the latest path. At no load the
  shortest paths to ``in_ready`` and ``out_valid`` are 131 and 172 ps (SS)
  shorter than the model says, and those to the other outputs 19 to 37 ps, so
  check hold at your capturing registers flat.
* The grade derates the model's clock-to-output arcs but not its setup and hold
  arcs, and not by the macros' extra 10%. With ``grade.tcl`` sourced, an input
  reads up to 76.2 ps better in setup (``s_axi_awvalid`` and ``s_axi_wvalid``
  at SS) and up to 52.4 ps better in hold (``s_axi_bready`` at SS) in the model
  than flat.

What rests on the SRAM models
-----------------------------

The fakeram macros have one typical Liberty view, which every corner reads with
10% more derate on top of the aging derate. Every figure that depends on a macro
is therefore an estimate: the timing of every path that starts or ends at a
macro, and the macro power behind the IR drop. On m5 the read-back gives these
worst slacks:

=======  ================  ==============  ===============  =============
corner   setup from SRAM   setup to SRAM   hold from SRAM   hold to SRAM
=======  ================  ==============  ===============  =============
SS       202.1             49.8            85.6             63.5
TT       285.2             275.9           135.0            30.4
FF       320.8             320.8           107.7            9.7
=======  ================  ==============  ===============  =============

The figures are in ps, from the read-back's sessions of mode ``func`` on m5.
The least setup slack at an SRAM is on the write enable of an angle-table macro
(``u_rotator.g_table[2]``, launched by ``u_rotator.k_valid``, 49.8 ps at SS in
the endpoint list of s15). The ring read path, from a key ring macro to its
capture register, has the least setup slack from an SRAM (202.1 ps at SS, and
202.5 ps in the endpoint list of s15).
