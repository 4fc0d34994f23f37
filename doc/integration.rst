Rotary attention engine integration
===================================

The rotary attention engine (``rotary_attention``) is delivered as one flat
hard block in ASAP7. You place it beside the NPU's matrix array with its south
edge facing the array, because both 128-bit streams leave on that edge. The
AXI4-Lite port, the interrupt, both clocks, both resets and the scan ports are on
the west edge, and the north and east edges have no pins. Inside, the block
holds its 23 SRAM macros, its clock tree with its clock gates and its own power
grid up to M9.

The ports, registers and their behaviour are given in *Rotary attention engine
interface*. The clocks, resets, modes and floorplan are derived in *Rotary
attention engine specification*, sections *Clocks and resets* and *Floorplan
and clocking*.

The figures of this guide come from build m11 (release 1.1), one
``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 47f7e9e, from
its sign-off run s20 and from the read-back of its views (103 comparisons with
s20, all agreeing).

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
     - flat netlist without taps, fill and decaps (108,017 instances on m11)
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
each corner's file in that corner's scenario, because the reference register
differs from corner to corner.

Placement and pins
------------------

Place the block as built (orientation R0), so that the streams face the matrix
array to the south. Its outline is 354.539 x 237.704 um. The abstract
obstructs every layer from M1 to M9 from the origin to (353.052, 237.483) um,
the extent of the engine's own shapes. The strips of 1.5 um along the east edge
and 0.2 um along the north edge inside the outline hold no shape of the engine
and are not obstructed, so keep your wires out of them with a routing blockage
over the outline. The engine keeps its own rows 2 um inside its edge, and your
cells may stand next to it.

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
     - x 192.3 to 266.9, east of the centre
   * - ``s_axi_*`` (114), ``irq``
     - west
     - M4
     - y 7.2 to 146.1
   * - ``clk``, ``axi_clk``
     - west
     - M6, 48 nm wide
     - y 75.600 and 76.624
   * - ``rst_n``, ``axi_rst_n``
     - west
     - M4
     - y 52.4 and 51.8
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` (18)
     - west
     - M4
     - y 7.9 to 145.7
   * - ``VDD``, ``VSS`` (17 straps each)
     - top
     - M9
     - x 4.1 to 352.3

These spans are read from the abstract of build m11 in the read-back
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
sign-off run s20 measures it with ideal supplies at the 17 M9 pins of each net,
at 0.7 V, from the power of each instance in the sign-off workload (175.4 mW at
TT). Of that, 131.8 mW is in the macros, for example 5.7 mW in a key ring macro
and 4.3 mW in the score buffer, above the specification's 3 mW and 1.5 mW.

=======  ===============  ==========================================
rail     drop in s20      worst near
=======  ===============  ==========================================
VDD      5.22 mV (0.75%)  ``clkbuf_0_u_value_array.chain_clk_t3``
VSS      4.78 mV (0.68%)  ``clkbuf_0_u_value_array.chain_clk_t3``
=======  ===============  ==========================================

The drop of your grid down to the M9 pins adds to these, since the engine's
figure starts at its pins. If the chip holds the same 2% per rail, your grid
may use at most 1.25% on VDD and 1.32% on VSS at the engine's pins.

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
SS       ``clk``      15,377       316.8       289 to 359   249.6                308 to 332
SS       ``axi_clk``  223          319.1       314 to 326   251.0
TT       ``clk``      15,377       252.2       229 to 288   200.4                242 to 264
TT       ``axi_clk``  223          233.9       230 to 240   185.3
FF       ``clk``      15,377       218.6       198 to 252   174.8                206 to 230
FF       ``axi_clk``  223          185.1       182 to 190   147.5
=======  ===========  ===========  ==========  ===========  ===================  ==============

The figures are in ps, from the read-back's sessions of mode ``func`` on m11.
The sign-off's own mean clock arrival, which averages the early and the late
arrival, is a different figure (283.2 ps for ``clk`` and 285.1 ps for
``axi_clk`` at SS in s20), and the read-back reproduces it at every corner.

The limit at SS is 350 ps on ``clk`` and 420 ps on ``axi_clk``. The mean
``clk`` arrival of 316.8 ps meets it, but the worst arrival, 358.8 ps at the
register ``u_rotator.tbl_issued_table[0]`` (``make check-clock`` with the
parasitics of s20), is over it. That item stays open in the project's pending
list. The skew within ``clk`` (55.1 ps at SS) and between ``axi_clk`` and
``clk`` (41.6 ps from ``axi_clk`` to ``clk`` and 40.7 ps the other way) meet
their 80 ps.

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

The read-back of m11 in mode ``func`` leaves these worst slacks at the ports, in ps:

====================================  ======  ======  ======  ======  ======  ======
interface                             setup   setup   setup   hold    hold    hold
                                      SS      TT      FF      SS      TT      FF
====================================  ======  ======  ======  ======  ======  ======
stream inputs                         29.8    136.6   192.3   62.5    36.6    19.7
stream outputs                        106.0   210.1   268.3   110.2   74.5    53.5
AXI4-Lite inputs                      182.9   364.5   464.1   52.1    27.8    13.6
AXI4-Lite outputs and ``irq``         502.4   595.2   647.6   106.3   73.0    53.7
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
``axi_clk`` (223), 15,600 in all, so no chain crosses a clock. To shift, hold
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
each corner and the SDC of each mode. That is how the read-back on m11 matches
the sign-off run s20: every worst setup and hold slack of both modes at SS, TT
and FF within 0.01 ps (setup in mode ``func`` at SS reads 15.9 ps in both), and
every timed endpoint the same (34,512 setup and 34,508 hold endpoints in mode
``func``).

Read the kit's sequential libraries with the condition ``(ENA) + (!ENA * SE)``
removed from the clock arc of each ICG cell (the ``combinational_fall`` arc from
``CLK`` to ``GCLK``). With the condition, OpenSTA times no register behind a
gate whose test enable is held at 1, so in mode ``shift`` most endpoints go
untimed and the worst slacks read better than they are. The sign-off and every
view session read such copies (``scripts/view_libraries.tcl``). Mode ``func`` is
the same either way.

The timing models match the flat netlist at no load: on m11 every compared arc
agreed to 0.01 ps at all three corners (setup and hold of 12 inputs, latest
clock to output of 10 outputs). Use them for floorplanning and for your tree,
and note what they do not carry. The figures below are the read-back's port
slacks on m11, each output and input timed against a zero budget, flat and in
the model:

* At the budgets' 10 fF the flat clock-to-output is later than the model's, by
  10.8, 12.4 and 13.4 ps at SS, TT and FF on ``out_valid``, up to 11.9 ps on
  the other ``clk`` outputs (``out_data[127]`` at FF) and up to 3.1 ps on the
  AXI4-Lite outputs and ``irq``. From no load to 10 fF the model's delay to
  ``out_valid`` grows by 9.0 ps at SS and the flat one by 19.8 ps, so the model
  appears to leave out the wire's resistance between the last buffer and the
  pin.
* A model holds one clock-to-output table, the latest path. At no load the
  shortest paths to ``out_valid``, ``in_ready``, ``s_axi_awready`` and
  ``s_axi_bvalid`` are 163.0, 106.3, 105.5 and 102.1 ps (SS) shorter than the
  model says, and those to the other outputs 17.1 to 41.1 ps, so check hold at
  your capturing registers flat.
* The grade derates the model's clock-to-output arcs but not its setup and hold
  arcs, and not by the macros' extra 10%. With ``grade.tcl`` sourced, an input
  reads up to 70.9 ps better in setup (``s_axi_awvalid`` and ``s_axi_wvalid``
  at SS) and up to 42.6 ps better in hold (``in_valid`` at SS) in the model
  than flat.

What rests on the SRAM models
-----------------------------

The fakeram macros have one typical Liberty view, which every corner reads with
10% more derate on top of the aging derate. Every figure that depends on a macro
is therefore an estimate: the timing of every path that starts or ends at a
macro, and the macro power behind the IR drop. On m11 the read-back gives these
worst slacks:

=======  ================  ==============  ===============  =============
corner   setup from SRAM   setup to SRAM   hold from SRAM   hold to SRAM
=======  ================  ==============  ===============  =============
SS       122.2             34.9            151.2            65.6
TT       245.9             245.9           155.9            32.2
FF       313.1             313.1           159.3            6.9
=======  ================  ==============  ===============  =============

The figures are in ps, from the read-back's sessions of mode ``func`` on m11.
The least setup slack at an SRAM is on the chip enable of an angle-table macro
(``u_rotator.g_table[3]``, launched by the core reset synchronizer
``u_core_reset.sync_stage2``, 34.9 ps at SS, the same in the endpoint list of
s20). The ring read path, from a key ring macro to its capture register, has the
least setup slack from an SRAM (122.2 ps at SS, from ``u_key_ring.u_bank6`` to
``u_key_ring.rd_data[108]``). The least hold slack at an SRAM, 6.9 ps at FF
into the data input of the convolution weight macro, is also the engine's worst
hold slack.
