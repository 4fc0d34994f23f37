Design review
=============

The plan of the engine was reviewed before design work by reviewers who took no
part in it and had only the requirements and the plan. Each finding below has a
worked failing case. A second round of cases against the same plan followed.
The table gives each case, its severity, the fix now in the specification (or
the reason for none), and the testbench run or flow run that covers it. Runs
named ``test=...`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - At power-on the sequencer drives every root gate enable low, so registers
       behind the gates, which have only synchronous resets, never see their
       reset, and an AXI table write at boot reaches an unclocked macro and never
       completes.
     - serious
     - Each root gate is also enabled by its domain's synchronized reset and by
       ``test_mode``, and the rotator's gate by a pending table access. ``rst_n``
       is at least 8 ``clk`` cycles long.
     - ``test=reset_cross``, ``test=axi`` (table access at boot), the four-state
       reset simulation
   * - DR-2
     - The first frame of an utterance scores 127 empty slots at 0 against its own
       slot, so nearly all weight goes to empty slots. A mask by position fails at
       the wrap from 4,095 to 0.
     - serious
     - The header carries a saturating valid frame count, cleared at utterance
       start and not at the wrap; slots beyond it take no part in the maximum,
       the sum or the value pass.
     - ``test=utterance``, ``test=wrap``
   * - DR-3
     - The shipped SRAM model ORs a write into the old word, so a score buffer or
       ring word that is written twice reads back the OR of both values.
     - serious
     - The project's own model of both macro types replaces the word, and is the
       model named for sign-off.
     - ``test=axi`` (one table word written twice), every multi-frame run
   * - DR-4
     - With the output held off after the convolution, the next layer's history
       swap-in overwrites this layer's history before it is sent out.
     - serious
     - History swap-in words are taken only after the last history swap-out word
       has been read from the macro.
     - ``test=backpressure``
   * - DR-5
     - After a core reset alone the producer resumes a swap-in in the middle, the
       engine takes a key word as its header, and the chunk is shifted or hangs.
     - serious
     - Tag 3 is a chunk header. After a core reset or an unexpected tag the
       engine drops words up to the next header, sets ``STREAM_ERROR`` and raises
       ``irq``, and the producer restarts.
     - ``test=core_reset``, ``test=errors``
   * - DR-6
     - Counted from the first swap-in word to the last output word, one
       chunk-layer takes 24,113 cycles, over 3,000 a frame.
     - serious
     - Frame time is the steady-state period between headers divided by 8, with
       the overlaps of DR-8; the budget is recomputed in the specification.
     - ``test=workload`` (``FIGURE frame_cycles``) and the frame-time goal of the
       sign-off limits
   * - DR-7
     - The value pass of a head still needs its maximum when the next frame's score
       pass starts a new running maximum in the same register.
     - serious
     - Each head's final maximum is latched into the value side at the end of its
       score pass, and a score pass of a region waits for the previous value pass
       of that region.
     - ``test=workload``, ``test=backpressure``
   * - DR-8
     - The convolution inputs fit in no planned memory, and with a store the next
       layer's key swap-in overwrites slots that the last frame still reads.
     - serious
     - The convolution inputs are parked in the value ring after its last value
       pass. The next layer's key ring waits for the last score pass and its value
       ring for the convolution's reads of the parked inputs.
     - ``test=workload`` (two layers, three chunks)
   * - DR-9
     - With upright ring macros the clock pins face away from the logic and a
       west-edge root is about 430 um from the farthest sinks, 345 to 585 ps of
       insertion against 350.
     - serious
     - Ring macros flipped (MX and R180) with clock pins towards the logic,
       output pins east of the centre rather than at the corner, a wide M6 and M7
       trunk, and a per-segment budget of 130, 80 and 140 ps.
     - the first clock-tree run and the project's insertion and skew scripts
   * - DR-10
     - Two stacked rows of angle tables (168 um) do not fit under the ring row in a
       224 um core.
     - minor
     - One row of two mirrored pairs on the west side.
     - the floorplan check in CI
   * - DR-11
     - Counted through the ring, the key path from table read to the score array
       is 11 stages, over the bound of 10.
     - minor
     - The bound covers the query path to the score array's operand register
       (8 stages) and the key path to the ring's write registers (7 stages); a key
       then waits in its slot by design.
     - assertions in the rotator, active in every run
   * - DR-12
     - The locked limits leave out insertion delay, idle power and the other
       targets that the project measures, so a run that misses them still matches
       every number there.
     - minor
     - No change. Those targets stand in the specification, and the project's own
       scripts fail ``make signoff`` on a miss. ``cells`` is a ceiling for the
       synthesized count.
     - ``make signoff``
   * - R2-1
     - A frame's query arrives and scoring starts, but the producer holds the key
       for 1,200 cycles. The pass reaches the newest slot after 1,016 cycles and
       scores the key of 128 frames ago. Values have the same gap.
     - serious
     - A written flag for each ring's newest slot. A pass stalls before order index
       127 until the frame's key or value is written in full.
     - ``test=gaps``
   * - R2-2
     - After a stream error in frame 5 the producer restarts from the header, but
       the swap-in is held for a score pass of frame 8 that never comes, so
       ``in_ready`` stays low. The restart also hangs when the previous
       chunk-layer's last history word is still offered at the error and is
       taken after the new header, if taking it counts the new chunk-layer as
       complete and so closes the value array's root gate.
     - serious
     - A stream error cancels the chunk-layer: passes and the convolution stop,
       results not yet offered are dropped, the word offered at the error
       completes, and every hold and the count of chunk-layers in progress are
       cleared before the next header. The completion of that word sets
       ``CHUNK_DONE`` but counts for no later chunk-layer, so a restarted
       chunk-layer completes, with ``BUSY`` at 1 while it runs.
     - ``test=errors``, ``test=cancel_hang`` (last history word held at
       the error, and the error at the edge of the second-to-last one)
   * - R2-3
     - A reset synchronizer with asynchronous assertion changes its output at any
       time, so running ``axi_clk`` logic and clock gate latches sample it inside
       their setup window.
     - serious
     - Both edges of each reset pass two plain flip-flops in their own clock before
       they reach logic, gate enables or the other domain. The minimum lengths
       include the delay.
     - ``test=reset_cross``, the timing of both modes (the resets are timed paths
       after the synchronizers)
   * - R2-4
     - A core reset after frame 5 of a chunk: the producer has already merged the
       swap-out of frames 1 to 5 into its cache image, and the restarted chunk
       attends to four future frames.
     - serious
     - The producer commits a chunk-layer's swap-out only after its history
       swap-out has been taken in full, and a restart uses the image from before
       the chunk-layer. This is a rule for the producer, stated in the
       specification.
     - ``test=core_reset`` (the testbench's producer follows the rule)
   * - R2-5
     - At utterance start the history swap-in still carries the previous
       utterance's last 14 frames, which no count masks, so the first 14 frames of
       the new utterance convolve old data.
     - serious
     - With ``utterance_start`` set the engine writes zeros in place of the
       history swap-in words.
     - ``test=utterance`` (nonzero old history)

Clock structure
---------------

A third round reviewed the clock structure of the Clock tree section against
the requirements and the rest of the specification. The scripts that build the
tree were not read. Delays and transitions were estimated with OpenSTA on a
hand-made netlist and parasitics of one branch from the ``clk`` port to the
registers, with the kit's SS Liberty tables (SLVT buffers, ICGx4 and ICGx8DC),
the grade's derates, the driving cell of the constraints, and wire RC of 5.9
ohm/um and 0.18 fF/um for M6 and M7 at double width, 11.9 ohm/um and 0.176
fF/um at single width, and 36.3 ohm/um and 0.154 fF/um on M3 for the leaf nets.
Register counts were taken from the cell positions of build c3, by the
nearest-tap rule of the specification. Taps are named by column, 1 to 4 from
the west, and row, S or N. Case A uses the lengths of the specification as
drawn. Case B uses 0.20 fF/um, the quadrant buffers and taps moved off the
angle tables, register tree wires 15% longer, BUFx8 leaves and leaf clusters 46
um long. No flow run was made, so every figure below is an estimate.

Several cases showed no fault. A folded gate passes exactly the edges of the
pair it replaces, because ``(a or t) and (b or t)`` equals ``(a and b) or t``
and the lower latch of the pair is transparent whenever the upper gate is off.
Every clone carries its root gate's enable, reset term and test enable, so the
gated registers see their reset, every clone is off in the gap between
chunk-layers, and the gating share stays at the 96.7% of build e5. The clone
clock pins and balance chains add about 0.45 pF that switches in the gap, or
roughly 0.3 mW, which would move the idle figure of build e3 from 3.3% to
about 4% of full load.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - CT-1
     - The score gate has 2,094 registers at tap 2N, and the accumulator chain
       1,898 and 1,974 at taps 3N and 4N. At SS an ICGx4 reaches 80 ps of
       transition at about 30 fF (63 ps at 23 fF, 120 ps at 46 fF), so a clone
       can drive only three BUFx12f and needs three buffer levels for such a
       group. With six first-level buffers its output reaches 96 ps. Tap to
       registers is then 139 ps in case A and 155 ps in case B against 140 ps,
       and ``clk`` insertion is 312 ps and 339 ps, or 353 ps with the trunk and
       H-tree wires also 15% longer. Groups range from 12 to 2,094 registers, so
       the trees below the clones cannot have equal depth (44 ps for 20
       registers).
     - serious
     - A clone whose group has more than 600 registers is an ICGx8DC, the kit's
       gate of the same function with twice the drive, or the group is split
       into clones of at most 600 registers at the same tap. An ICGx4 clone
       drives at most 25 fF. Tap to registers is then 118 ps in case A and
       126 ps in case B, and its budget is 130 ps. The trees take one to three
       levels, and chains of up to four BUFx2 ahead of the small clones make up
       the difference.
     - ``make check-clock`` at SS on the routed build (insertion, segments,
       transition)
   * - CT-2
     - The centre BUFx24 drives the whole first level of the H-tree as one net,
       324 um of double-width wire and four BUFx24 inputs (64 to 74 fF). The
       transition at the quadrant buffers' inputs is 65 ps in case A, 75 ps in
       case B and 89 ps with the trunk and H-tree 15% longer. Both west
       quadrant buffers and the west junction of the H (x = 89.7 um) fall on
       angle table A3 (x 79.2 to 95.9 um, y 34.5 to 118.5 um), so the west legs
       grow by about 6 um each and no repeater can stand at that junction.
     - serious
     - The centre holds two BUFx24 side by side on the end of the trunk, each
       driving one half of the H-tree (58 ps at the quadrant inputs in case B).
       Every trunk and H-tree net is sized for at most 70 ps at SS on the
       placement estimate, which leaves 10 ps for routing.
     - ``make check-clock`` in both modes at SS and FF (transition at every
       tree pin)
   * - CT-3
     - The budget of 90 ps from the port to the centre buffer's output counts
       two BUFx24 stages and the trunk wire only. The BUFx2 driving cell of the
       constraints adds 12 ps at the port buffer's input, the port buffer with
       175 um of double-width M6 takes 48 ps, and the centre buffer takes 44 ps
       because it drives the H-tree. The segment is 104 ps in case A and 109 ps
       in case B. Centre to the clone clock pins is 69 ps and 76 ps against its
       90 ps.
     - moderate
     - Port to centre buffer output 110 ps, centre buffer output to clone clock
       pin 80 ps, clone clock pin to register 130 ps (CT-1), 320 ps in all.
       With the fixes of CT-1 and CT-2 the estimate is 286 ps in case A and
       303 ps in case B.
     - ``make check-clock`` at SS (segment figures)
   * - CT-4
     - The clock pins of the four angle tables (x 33.8 to 79.2 um, y 35.1 um)
       belong to tap 1S. None of the 311 registers of the rotator's root gate
       sits in that region (42 at 2S, 260 at 3S and 9 in the north), so the rule
       of one clone for each gate with registers in the region gives these pins
       no clone. Fed from the clone at 2S, whose registers sit at x 166 to
       177 um, their buffers hang 100 to 145 um from the nearest leaf buffer.
       Build c3 read 88 to 102 ps at the same four buffers, fed from 37 to
       111 um away.
     - moderate
     - A region gets a clone of every gate that has registers or SRAM clock
       pins in it, and the SRAM clock pins of a gate count as a full group.
     - ``make check-clock`` (transition, SRAM arrivals)
   * - CT-5
     - ``make check-clock`` expects exactly seven root gates with registers
       below them and one buffer for the ungated registers, and applies the
       segment budgets of DR-9 (130, 80 and 140 ps). On the specified structure
       each clone heads a branch of its own (28 clones and four tap buffers in
       the c3 placement), and the ungated registers at three of the taps hang
       below no known head, so the check fails on the structure itself and
       does not judge the budget of this section.
     - moderate
     - The specification names the points between the segments (port, centre
       buffer output, clone or tap buffer clock pin, register or SRAM clock pin)
       and says that the clones and the tap buffers head the branches. The
       check takes its budgets and heads from there.
     - not yet covered
   * - CT-6
     - The section limits skew to 80 ps within each clock and between the two
       at the crossings, but does not say how skew is measured. With the
       grade's early and late derates and no common path, a ``clk`` register
       and an ``axi_clk`` register of equal arrival differ by 66 ps (late
       312 ps against early 246 ps in case A), and two ``clk`` registers below
       different quadrant buffers by 47 ps, because their paths part at the
       centre buffer. A reading that counts this variation leaves 14 ps for
       the balance at the crossings, while the project's check judges the
       difference of late arrivals.
     - minor
     - Skew is the largest difference of late arrivals, at SS with the grade,
       between the two clock pins of a timed register pair. The grade's
       variation is left to the setup and hold checks. The balance delay of
       ``axi_clk`` (about 200 ps) is one BUFx2 chain after its port buffer, so
       that it is common to every AXI register.
     - ``make check-clock`` (judged skew), setup and hold of the sign-off
       timing
   * - CT-7
     - The section puts the loss on a clone's enable at about 120 ps. The
       enable is launched at the registers (late 312 to 339 ps) and captured at
       the clone's clock pin (early 138 to 148 ps), 174 to 191 ps earlier, and
       the ICGx4 needs 40 to 51 ps of enable setup at SS. With the setup
       uncertainty of 28 ps an enable has about 670 ps after its launching
       edge, in which it must reach clones up to about 250 um apart (the value
       array has clones at 2N, 3N, 4N, 3S and 4S). The AND of each folded gate
       is on the same path.
     - minor
     - The section gives the enable budget. A clone's enable must settle
       within 660 ps of its launching edge at SS with the grade, and the AND of
       a folded gate sits beside its clone.
     - setup of the sign-off timing (``func``, SS) at the clone enable pins
   * - CT-8
     - The chains are to be ordered within one clock branch, but the branches
       exist only once the clones are placed at the clock-tree step, after the
       chains are stitched at placement. In the chain order of build c3, 2,127
       of the 15,589 scan links join registers of different clones as this
       section defines them, 211 of them across taps. At FF such a link sees 20
       to 29 ps of variation plus the 8 ps hold uncertainty against a
       clock-to-output of about 26 ps, so nearly every one needs a hold buffer.
     - minor
     - The chains are stitched by region and gate, with the nearest-tap rule of
       the clones, so that a chain leaves a clone's group only where it must.
       The hold-buffer limit judges the rest.
     - ``make check-hold-buffers``, ``make scan-shift-sim``

Clock structure for release 1.1
-------------------------------

A fourth round reviewed the revised Clock tree section (a tap buffer for each
tap point, clones held at their points while the tree builder runs, branches
balanced into a window, heavy leaves resized or split, the clock port
keep-out) against the requirements, with the kit's Liberty tables and the
databases of clock trials h2 and h5 (``runs/README.rst``), and no flow run.
Cases that showed no fault: the west and east legs of the H-tree differ by at
most 4.3 ps at the taps, the tap nets stay under 80 ps routed, the
``axi_clk`` chain moves the crossing skew to at most 58 ps at FF, no clone
enable gains a hold exposure, the port slots and tap pockets hold their
cells, and the 50 ps leaf threshold at SS leaves margin to the 60 ps at TT.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - CK-1
     - The segment budgets add to 320 ps, but the latest path of trial h5
       holds four stages that they leave out (trunk repeater, balance stage,
       kept root buffer, SRAM buffer): 388.7 ps worst at M5's RC, about
       344 ps with the routed trunk's RC.
     - serious
     - CK-2 and CK-4 below. The insertion limit stays open in
       ``signoff/pending`` with the routed build's figures and its latest
       path by stage. BUFx16f in place of BUFx24 at the centre and half
       buffers (about 3 ps a stage) is not built.
     - build m6 before its ECO passes: 351.2 ps worst, 1.2 ps over, on a tap
       net that global routing took off the trunk layers
   * - CK-2
     - The tree builder's clock-net repair put a BUFx6f on the 175 um trunk
       span (29.9 ps in h5). Its net had a generated name, so it missed the
       trunk's wide rule and was routed at the minimum width.
     - major
     - A named BUFx16f repeater (``u_clk_trunk_mid``) east of the angle
       tables, and the trunk nets and buffers kept from the tree builder's
       repair.
     - trial h6 (no unnamed repeater)
   * - CK-3
     - The final ECO fixes every clock cell in place, then resizes a leaf
       driver. The wider cell cannot be legalized, and the row has no room
       for it at 38% of the BUFx8 leaf drivers of h2, so the ECO stops at its
       placement check.
     - serious
     - A resized driver is released for the ECO's legalization, like a new
       cell.
     - not yet run on a routed build: m6's first ECO pass found no register
       clock pin over 60 ps, so it resized nothing
   * - CK-4
     - A BUFx4f balance stage costs 26 to 32 ps at SS, not 20. Rounded up,
       one stage took a branch from 327.7 to 359.6 ps, 6 ps past the latest
       branch, and h5's latest sink is behind a balance stage.
     - major
     - Each branch goes to the nearest 30 ps stage of a target 12 ps below
       the latest branch, so a raised branch ends within 3 ps of the latest.
       A 35 ps window rounded up (trial h6) met the insertion but left
       ``axi_clk`` 73 ps from the core registers at its crossings.
     - trials h6 and h7
   * - CK-5
     - The tree builder hangs dummy loads (inverters with open outputs) on its
       nets. The routing-layer step took such a net for a leaf and routed it
       with the signals, while the clock check judges it as a trunk net: 40
       nets in h2, a likely cause of m5's 212 runs off M6 and M7.
     - major
     - Dummy loads are no sinks when the nets are classed for routing, nor
       when the SRAM joins look for leaf nets.
     - build m6: still 205 runs on 63 nets off M6 and M7, from other causes
       (``runs/README.rst``, Build m6)

Probes of the frozen RTL
------------------------

Checks of the interface guide against the frozen RTL, with short simulations
of the rotator, of the sequencer with the register block and of the whole
engine, and with directed runs of the top-level testbench, found the cases
below in which the RTL departed from the specification, and the second case of
R2-2. Each is fixed in the RTL. RT-1 is fixed since commit efbd0a4, so builds up
to m3, among them c1e4, have it. Builds up to m9, among them release 1.0
(build m5), have RT-2 to RT-4 and the second case of R2-2. Release 1.1 (build
m11, commit 47f7e9e) has every fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - RT-1
     - An AXI read of an angle table is issued to the macro, and the rotator
       stalls in the next cycle because ``out_ready`` is low. The registers
       that answer table accesses run on the rotator's pipeline clock, which
       stops in the stall, while the macro keeps running. The read word is
       captured only when the stall ends, after the stalled pipeline has read
       the macro again, so the read returns X with the project's SRAM model.
     - major
     - Clock ``tbl_issued``, ``tbl_ack``, ``tbl_issued_table`` and
       ``tbl_rdata`` on the rotator's unit clock, as the macros are. Applied
       in commit efbd0a4. With earlier builds software reads tables back only
       while ``BUSY`` is 0 (interface guide, *Where requests meet*).
     - ``make sim-table-read`` failed on the old RTL (12 of 2,979 reads wrong
       with seed 1) and passes on the fixed RTL with seeds 1 to 10; CI runs it
   * - RT-2
     - The last history word is taken, or an input word raises a stream error,
       at the edge at which a core reset takes effect. If the reset clears the
       registers that stretch the event to two ``clk`` cycles, the pulse is one
       cycle long, and on one phase of ``axi_clk`` the register block misses
       it.
     - minor
     - The stretch registers have no reset, so both events stay two ``clk``
       cycles long. ``CHUNK_DONE`` is set, ``CHUNK_COUNT`` is incremented and
       ``STREAM_ERROR`` is set on either phase of ``axi_clk``.
     - ``test=reset_event`` (both phases of ``axi_clk``)
   * - RT-3
     - At full rate with ``out_ready`` high, frame 2's value word 8 is sent with
       ``in_last`` high. At the edge at which it is taken, the consumer takes
       the swap-out copy of value word 6 and the output register loads value
       word 7, which is offered in the next cycle although it was not offered
       at the error. A producer that follows the cancel rule counts it into the
       restarted chunk-layer's first swap-out group and commits a shifted cache
       image. Tags 0 and 2 behave the same.
     - serious
     - A word that the output register loads at the edge at which the erroring
       word is taken is dropped unoffered, so after that edge ``out_valid``
       offers only the word that it offered at that edge.
     - ``test=cancel_word``
   * - RT-4
     - ``irq`` is high when ``axi_rst_n`` falls, and the slave first sees a
       write at the edge at which the synchronized reset arrives. It raises
       ``s_axi_awready`` and ``s_axi_wready`` in the next cycle, takes the write
       with the register block in reset and never answers it, and ``irq``
       stays high for that cycle. A read does the same with ``s_axi_arready``.
     - moderate
     - The readies, both response valids and ``irq`` are gated with the
       synchronized AXI reset, so they are low from the edge at which it
       arrives until it ends.
     - ``test=axi_reset_edge``
