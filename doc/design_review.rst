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
       ``in_ready`` stays low.
     - serious
     - A stream error cancels the chunk-layer: passes and the convolution stop,
       results not yet offered are dropped, an offered word completes, and every
       hold is cleared before the next header.
     - ``test=errors``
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
