Rotary attention engine integration
===================================

The rotary attention engine (``rotary_attention``) is delivered as one flat
hard block in ASAP7. You place it beside the NPU's matrix array with its south
edge facing the array, since both streams leave on that edge. The AXI4-Lite
port, the interrupt, both clocks, both resets and the scan ports are on the west
edge. The north and east edges have no pins. Inside, the block holds its 23 SRAM
macros, its clock tree with seven root clock gates and its own power grid up to
M9.

The ports, registers and their behaviour are given in *Rotary attention engine
interface*. The clocks, resets, modes and the floorplan are derived in *Rotary
attention engine specification*, sections *Clocks and resets* and *Floorplan
and clocking*.

Hand-off views
--------------

``make views`` writes every view from the final database of the flow into
``build/views/``. It needs the database of ``make finish`` or ``make signoff``
and takes a few minutes. The views are built, never committed, so each hand-off
names the commit that it was built from.

======================================  ========================================  ===================================
file                                    content                                   written by
======================================  ========================================  ===================================
``rotary_attention.gds``                layout, with the macros and cells merged  copy of the flow's final GDS
``rotary_attention.lef``                abstract: size, pins, supply straps,      ``write_abstract_lef`` on the final
                                        obstructions                              database
``rotary_attention.v``                  flat gate-level netlist, without taps,    ``write_verilog`` on the final
                                        fill and decap cells                      database
``rotary_attention_slow.lib``           timing view at SS (0.63 V, 100 C)         ``write_timing_model``, SS alone
``rotary_attention_fast.lib``           timing view at FF                         ``write_timing_model``, FF alone
``rotary_attention_slow.spef``,         parasitics of the routed block            OpenRCX on the final database
``rotary_attention_fast.spef``
``rotary_attention_func.sdc``,          constraints of the modes ``func`` and     ``write_sdc`` after the mode's
``rotary_attention_shift.sdc``          ``shift``, as sign-off reads them         constraints, with both corners
``grade.tcl``                           the long-life grade                       copy of ``constraints/grade.tcl``
``rotary_attention_scan_chains.txt``    order of the scan chains                  scan stitching in the flow
======================================  ========================================  ===================================

Each timing view is written in an OpenROAD session that has only its own corner
loaded, because with several corners loaded every view gets the slow corner's
clock-to-output delay. The views are written from the functional constraints
without their driving cell (``constraints/views.sdc``), because
``write_timing_model`` would otherwise count the driver of the clock port into
every arc. Your own drivers then come in at the top.

The kit has one set of extraction rules, so both SPEF files hold the same
parasitics. They are written per corner so that your flow can read one for
each corner.

The two SDC files stand alone. They hold the grade and the port budgets as
plain commands, with the budget reference resolved to the engine's register
that lies nearest the mean clock arrival at both corners. Use them to time the
engine flat with its netlist and SPEF. ``grade.tcl`` is the same grade for your
own logic.

Placement, pins and keep-outs
-----------------------------

Place the block as built (orientation R0), so that the streams face the matrix
array to the south. The abstract gives the exact size, about 355 x 238 um, and
every pin position.

==================  ================  =======  ===================================================
ports               edge              layer    place
==================  ================  =======  ===================================================
``in_*``            south             M5       just west of the centre of the edge
``out_*``           south             M5       just east of the centre of the edge
``s_axi_*``,        west              M4       spread over the lower two thirds of the edge
``irq``, ``clk``,
``axi_clk``,
``rst_n``,
``axi_rst_n``,
``scan_*``,
``test_mode``
``VDD``, ``VSS``    top               M9       vertical straps over the whole block
==================  ================  =======  ===================================================

The abstract obstructs every layer from M1 to M9 over the whole block, so none
of your wires can cross it. Route the stream buses into the south edge and the
register, clock and test signals into the west edge. The engine keeps its own
rows 2 um inside its edge, and your cells may stand next to it.

Supplies
--------

The engine has one supply, ``VDD`` and ``VSS``. Its pins are its M9 straps,
1.6 um wide, one pair every 21.6 um across the block. M8 and M9 carry power
only, and every signal of the engine stays on M1 to M7. Connect your grid to
the M9 straps from above.

The engine's own static IR drop is held to 2% of the supply on each rail, fed
at its M9 straps, with 3 mW on each 256x128 macro and 1.5 mW on the 256x32
macro. The drop of your grid down to those straps adds to it, so it must fit
within the share of the supply that you keep for the chip level.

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
groups, and its paths between them are single-cycle paths of 0.938 ns. Inside
the engine, the skew between the two clocks at the registers of a crossing is at
most 80 ps. In mode ``shift`` both ports run at 100 MHz in phase.

The port budgets below count from the mean clock arrival, that is the rising
edge of the clock as it reaches the engine's registers on average. Your
registers on these interfaces must be clocked at that time, so your clock tree
must balance them to the engine's insertion delay:

=============  ===================  ==================  ==================
clock          limit at SS, graded  mean arrival at SS  mean arrival at FF
=============  ===================  ==================  ==================
``clk``        350 ps               531 ps              330 ps
``axi_clk``    420 ps               571 ps              316 ps
=============  ===================  ==================  ==================

These arrivals come from the clock-tree run c2, with parasitics estimated from
placement. They are over the limits, and the routed figures replace them.

The timing views carry the same figures as the clock tree path of each clock
pin.

Port budgets
------------

The budgets of mode ``func`` split each period between the engine and your
side. An input budget is the delay outside the engine from the reference edge
to the port, and an output budget is the time outside the engine from the port
to your capturing register. Both minima are 0, so no input may change before
the reference edge and no output changes before it.

=================================================  ===========  ==========  ==========
ports                                              clock        outside     inside
=================================================  ===========  ==========  ==========
``in_valid``, ``in_data``, ``in_tag``,             ``clk``      420 ps      518 ps
``in_last``, ``out_ready`` (inputs)
``in_ready``, ``out_valid``, ``out_data``,         ``clk``      420 ps      518 ps
``out_tag``, ``out_last`` (outputs)
``s_axi_*`` inputs and outputs                     ``axi_clk``  1,030 ps    846 ps
``irq``                                            ``axi_clk``  1,030 ps    846 ps
``scan_in``, ``scan_out``                          ``clk``      420 ps      518 ps
=================================================  ===========  ==========  ==========

The inside share still includes the clock uncertainty (3% of the period for
setup). The budgets hold for a ``BUFx2_ASAP7_75t_R`` driving each input and a
load of 10 fF on each output. Buffer a larger load next to the pin.

``rst_n`` and ``axi_rst_n`` are asynchronous and have no budget. In mode
``shift`` every port has 2 ns outside and 8 ns inside the 10 ns period.

Resets
------

Both resets are active low and may change at any time. Each is synchronized by
two flip-flops in its own clock, so both its assertion and its release take
effect two cycles later, and the clock must run while the reset is low.

=============  ===========  ===================  ======================================================
port           clock        minimum length       while asserted
=============  ===========  ===================  ======================================================
``rst_n``      ``clk``      8 ``clk`` cycles     ``in_ready`` and ``out_valid`` are low, an AXI access
                                                 to a table or ``CORE_STATUS`` returns SLVERR
``axi_rst_n``  ``axi_clk``  4 ``axi_clk``        the AXI ready outputs and ``irq`` are low, the core
                            cycles               keeps the configuration of its current chunk-layer
=============  ===========  ===================  ======================================================

Each reset may be applied alone while the other domain runs. After a core reset
the producer restarts from the header of the first chunk-layer that is not
complete. *Rotary attention engine interface*, section *Where requests meet*,
gives the outcome of a reset during a transfer.

Scan
----

The engine has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 6 are on ``clk`` and chain 7 on ``axi_clk``, so no chain crosses a
clock. To shift, hold ``test_mode`` and ``scan_en`` at 1, hold ``rst_n`` and
``axi_rst_n`` at 1, and run both clocks at 100 MHz in phase. ``test_mode``
opens every clock gate and passes the reset ports straight to the logic.

``rotary_attention_scan_chains.txt`` has one line for each scan flop: its chain,
its position from ``scan_in`` (0 first), its instance and its clock. The scan
flops have an inverting output only, so every flop inverts the bit that it
passes on, and a chain of odd length delivers the complement of its input.

Only the modes ``func`` and ``shift`` are constrained. A capture cycle, with
``test_mode`` at 1 and ``scan_en`` at 0, is timed by neither. Its setup paths are
those of mode ``func``, but its hold checks, with every clock gate open and the
reset synchronizers bypassed, have not been run.

Timing at the chip level
------------------------

The timing views contain no derate. ``write_timing_model`` leaves every
``set_timing_derate`` out of the arcs that it writes, and a cell derate of 2.0
in the session of a view changed none of its values. When you source
``grade.tcl`` at the chip level, the engine's delay arcs (clock to output, clock
tree paths) are derated like every other cell. Its setup and hold arcs are timing
checks, which ``-cell_delay`` does not touch, and the extra 10% on the macros
does not reach inside the view. The views are therefore somewhat optimistic at
the engine's input ports. Use them to build and balance your tree, and sign the
interfaces off flat with ``rotary_attention.v``, the SPEF of each corner and the
SDC of each mode.

Status
------

``make views`` has so far been run only on a placed database, with parasitics
estimated from placement, which tried every step except the extraction. The
extraction was tried on the flow's small example design (``gcd``), where its
SPEF equalled the one of the flow's final report. No view of a
routed engine has been handed over yet, and the arrivals above come from the
clock-tree run.
