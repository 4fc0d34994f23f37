Rotary attention engine specification
=====================================

The rotary attention engine (``rotary_attention``) does the sequence mixing of
every encoder layer of the in-cabin speech NPU. It sits beside the NPU's matrix
array and works on chunks of 8 frames. For each frame it rotates the new query
and key by their position, attends over the last 128 frames of the layer, and
after the eighth frame it runs the layer's depthwise convolution between a GLU
and a swish gate. It is one flat block in ASAP7, clocked at 1,066 MHz.

The ports, registers and ordering rules that are visible outside the block are
given in *Rotary attention engine interface*. This document gives the numeric
formats, the memories, the schedule, the clocks and resets, the floorplan and
the power intent, and derives the main sizes and margins.

Data flow
---------

Every transfer on the input stream belongs to one *chunk-layer*: one chunk of
8 frames of one layer. A chunk-layer arrives in this order:

#. the header (tag 3), one word;
#. the cache swap-in (tag 1): the key ring, the value ring and the convolution
   history of the layer;
#. the layer's weight set (tag 2);
#. the activations of 8 frames (tag 0): query, key and value of each frame;
#. the convolution inputs of 8 frames (tag 0).

For each frame the rotator turns the query and the key. The query goes to the
query buffer, the key to its slot in the key ring, and the value to its slot in
the value ring. Every key and value word written by a frame is also copied to
the output stream as a swap-out word, so the producer can update its image of
the layer's cache. The score array then makes one score pass per head pair over
the 128 slots of the key ring, oldest first, and writes the scores to the score
buffer. Behind it, the softmax and value array make one value pass per head pair
over the value ring and send the attention result of the frame on the output
stream.

After the last value pass of the chunk-layer the convolution inputs are parked
in the value ring. The convolution then applies the GLU gate, the 15-tap
depthwise convolution over time, the bias and the swish gate, and sends one
result frame per input frame. The updated convolution history follows as
swap-out words.

Numeric formats
---------------

All stream words are 128 bits. Element ``i`` of a word of INT8 values is bits
``[8i+7:8i]``, two's complement. Rounding is always half up: a right shift by
``n`` of ``x`` is computed as ``(x + 2^(n-1)) >>> n`` for ``n > 0`` and as ``x``
for ``n = 0``, with ``>>>`` an arithmetic shift. Only ``round_shift`` and the
explicit ``+ 2^(n-1)`` terms round; every other shift (``>>``, ``>>>``)
discards the low bits. ``sat8`` clamps to [-128, 127] and ``sat16`` to
[-32768, 32767].

Angle pairs
~~~~~~~~~~~

A cosine-sine pair is two signed 16-bit values in Q1.14 (1.0 is 16384). The
angle of frequency ``j`` (0 to 31) at position ``p`` (0 to 4095) is composed
from a fine pair ``F[p mod 64][j] = (cf, sf)`` and a coarse pair
``C[p div 64][j] = (cc, sc)``:

.. code-block:: text

   c = sat16((cf*cc - sf*sc + 2^13) >>> 14)
   s = sat16((sf*cc + cf*sc + 2^13) >>> 14)

Positions count modulo 4,096 in each utterance. Attention across the wrap from
4,095 to 0 is exact only if software loads tables whose angles are periodic
over 4,096 positions (for example frequencies that are multiples of
``2*pi/4096``). Otherwise the score of a slot written before the wrap uses a key
rotated for another angle, which the block does not detect.

Rotation
~~~~~~~~

A head has 64 dimensions, which form 32 pairs. Pair ``j`` is dimensions
``2j`` (``x``) and ``2j+1`` (``y``) and is turned by frequency ``j``:

.. code-block:: text

   x' = sat8((x*c - y*s + 2^13) >>> 14)
   y' = sat8((x*s + y*c + 2^13) >>> 14)

The query and the key of a frame use the position of the frame.

Scores
~~~~~~

The score of the query of head ``h`` against slot ``t`` is the dot product of
the two rotated INT8 vectors over 64 dimensions, a signed value of at most 22
bits (``64 * (-128) * (-128) = 2^20``). It is scaled by the configured
``SCORE_SHIFT`` (``CONFIG`` register):

.. code-block:: text

   score = sat16(round_shift(dot, SCORE_SHIFT))

A slot is *valid* for frame ``f`` if it is one of the ``n_f`` newest slots (see
`Valid frame count`_). Only valid slots take part in the maximum, the sum and
the value pass.

Softmax
~~~~~~~

The score unit is 1/16 of a binary logarithm. For each head the running maximum
``m`` of the valid scores is found in the score pass. In the value pass each
valid score gives

.. code-block:: text

   d = m - score                       (0 or more)
   e = 0                                if d >= 256
   e = T[d mod 16] >> (d div 16)        otherwise

with the 16 entries of the exponent table ``T[k] = round(32768 * 2^(-k/16))``:

===  =====  ===  =====  ===  =====  ===  =====
k    T[k]   k    T[k]   k    T[k]   k    T[k]
===  =====  ===  =====  ===  =====  ===  =====
0    32768  4    27554  8    23170  12   19484
1    31379  5    26386  9    22188  13   18658
2    30048  6    25268  10   21247  14   17867
3    28774  7    24196  11   20347  15   17109
===  =====  ===  =====  ===  =====  ===  =====

An invalid slot gives ``e = 0``. The sum ``S`` of the ``e`` of a head is at
least 32,768, because the slot that holds the maximum gives ``T[0]``, and at
most ``128 * 32768``, which needs 23 bits. The reciprocal is

.. code-block:: text

   r = floor(2^30 / S)                 (256 to 32768, 16 bits unsigned)

Attention result
~~~~~~~~~~~~~~~~

For each dimension ``k`` of head ``h`` the value array accumulates
``acc[k] = sum over valid slots of e * v[k]`` with the INT8 value ``v`` of the
slot, a signed value of at most 31 bits, and normalizes it:

.. code-block:: text

   out[k] = sat8((acc[k] * r + 2^29) >>> 30)

GLU, depthwise convolution and swish
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A convolution input frame holds 256 channels of the GLU's two halves ``a`` and
``b``, INT8 with 4 fractional bits. The gate uses a hard sigmoid with 6
fractional bits:

.. code-block:: text

   hs(x) = min(max(32 + x, 0), 64)
   g     = sat8((a * hs(b) + 32) >>> 6)

The depthwise convolution of channel ``c`` at frame ``t`` runs over the GLU
outputs of frames ``t-14`` to ``t``, with tap 14 on the current frame, INT8
weights ``w[k][c]`` and an INT8 bias ``beta[c]``:

.. code-block:: text

   y   = sum over k = 0..14 of w[k][c] * g[t-14+k][c]       (at most 19 bits)
   z   = sat8(round_shift(y, CONV_SHIFT) + beta[c])
   out = sat8((z * hs(z) + 32) >>> 6)

Stream formats
--------------

Input word order
~~~~~~~~~~~~~~~~

``in_last`` closes every group. A group is one of the rows below, and every
other word of a group has ``in_last`` low.

=====================  ===  =======  ==================================================
group                  tag  words    word ``i``
=====================  ===  =======  ==================================================
header                 3    1        see `Header`_ (``in_last`` high)
swap-in                1    4,320    0 to 2,047 key ring, 2,048 to 4,095 value ring,
                                     4,096 to 4,319 history
weight set             2    256      ``16k + c``: tap ``k`` (0 to 14) of channels
                                     ``16c`` to ``16c+15``; ``240 + c``: bias of
                                     channels ``16c`` to ``16c+15``
activation frame       0    48       0 to 15 query, 16 to 31 key, 32 to 47 value
convolution frame      0    32       0 to 15 ``a``, 16 to 31 ``b``, 16 channels a word
=====================  ===  =======  ==================================================

A chunk-layer has one header, one swap-in, one weight set, 8 activation frames
and 8 convolution frames, in that order. Query, key and value words of a frame
are ordered by head and then by word: word ``4h + w`` of a group of 16 holds
dimensions ``16w`` to ``16w+15`` of head ``h``.

A ring word ``i`` of the swap-in (0 to 2,047 within its ring) belongs to slot
``i div 16``, head ``(i div 4) mod 4`` and word ``i mod 4``. The ring image is
held by physical slot, not by age. History word ``i`` (0 to 223) is channel
group ``i mod 16`` of history frame ``i div 16``, oldest first: history frame 0
is frame ``-14`` relative to the chunk's first frame, history frame 13 is frame
``-1``.

Header
~~~~~~

==========  ================  ===================================================
bits        field             meaning
==========  ================  ===================================================
[7:0]       layer             layer number, reported in ``CORE_STATUS``
[8]         utterance_start   first chunk of an utterance
[23:16]     valid_count       valid frames in the ring before this chunk; values
                              above 128 count as 128
[43:32]     position          position of the chunk's first frame
[54:48]     ring_pointer      ring slot of the chunk's first frame
others      reserved          ignored
==========  ================  ===================================================

Frame ``f`` (0 to 7) of the chunk has position ``(position + f) mod 4096`` and
ring slot ``(ring_pointer + f) mod 128``.

Valid frame count
~~~~~~~~~~~~~~~~~

The count of valid frames before the chunk is ``n = 0`` if ``utterance_start``
is set, else ``min(valid_count, 128)``. Frame ``f`` attends over
``n_f = min(128, n + f + 1)`` slots: its own slot and the ``n_f - 1`` slots
written before it. The count, not the position, marks empty slots, because the
position wraps. The producer sends ``min(128, n + 8)`` in the next chunk's
header of the same layer.

When ``utterance_start`` is set the engine also writes zeros in place of the 224
history words of the swap-in, so the first 14 frames of an utterance see no
history of the previous one. The words are still consumed, and the history
swap-out of that chunk-layer carries zeros for frames -6 to -1.

Output word order
~~~~~~~~~~~~~~~~~

=====================  ===  =====  =================================================
group                  tag  words  content
=====================  ===  =====  =================================================
attention result       0    16     word ``4h + w``: dimensions ``16w`` to ``16w+15``
                                   of head ``h``, one group a frame
convolution result     0    16     channels ``16c`` to ``16c+15`` in word ``c``,
                                   one group a frame
key swap-out           1    16     the frame's rotated key, as written to its slot,
                                   word ``4h + w`` as in the input
value swap-out         1    16     the frame's value, as written to its slot,
                                   word ``4h + w`` as in the input
history swap-out       2    224    frames ``-6`` to ``7`` of the chunk, oldest first,
                                   word ``16k + c`` holding channel group ``c`` of
                                   frame ``k - 6``
=====================  ===  =====  =================================================

``out_last`` is high on the last word of each group, and the words of one group
are sent without another group between them. For each tag the order of groups
is fixed: on tag 0 the 8 attention results and then the 8 convolution results of
each chunk-layer; on tag 1, for each frame, its key swap-out and then its value
swap-out; on tag 2 one history swap-out per chunk-layer. The interleaving of
groups of different tags depends on timing and is free. The history swap-out
has a tag of its own because it is sent while the next chunk-layer's key and
value swap-outs may already start.

Memories
--------

=================  ========  ==================  =====================================
macros             owner     organization        word address
=================  ========  ==================  =====================================
8 x 256x128 (K)    kv_ring   128 slots x 4       bank ``slot[2:0]``, address
                             heads x 4 words     ``{slot[6:3], head, word}``
8 x 256x128 (V)    kv_ring   as the key ring     as the key ring; convolution inputs
                                                 parked by linear index ``j``: bank
                                                 ``j[2:0]``, address ``j[7:3]``
4 x 256x128 (A)    rotator   angle tables        ``{index[5:0], group[1:0]}``
1 x 256x128 (CH)   value     16 frame slots x    ``16 * frame_slot + channel_group``
                   array     16 words
1 x 256x128 (CW)   value     weight set          weight set word index
                   array
1 x 256x32 (SB)    score     2 regions x 128     ``{region, order_index[6:0]}``
                   array     slots x 2 heads
=================  ========  ==================  =====================================

Angle tables
~~~~~~~~~~~~

Table 0 holds the fine pairs of frequencies 0 to 15, table 1 the fine pairs of
16 to 31, table 2 the coarse pairs of 0 to 15 and table 3 the coarse pairs of
16 to 31. The fine tables are indexed by ``p mod 64`` and the coarse ones by
``p div 64``. Group ``g`` of a word holds the four frequencies
``16*(table mod 2) + 4g + lane``, lane ``l`` in bits ``[32l+31:32l]`` with the
cosine in the low half and the sine in the high half.

Rings
~~~~~

Each ring macro returns 128 bits through an eight-way bank mux. The address and
the bank select are registered at the ring, the macro reads in the next cycle,
and the selected word is captured in the third cycle by one register bank under
the middle of the ring row, so a ring read has a latency of 3 cycles. Only the
addressed macro has ``ce_in`` high. When a write and a read address the same
macro in one cycle, the read is served and the write waits.

Convolution history
~~~~~~~~~~~~~~~~~~~

The history macro is a circular store of 16 frame slots. Frame ``t`` of the
chunk (``t`` from -14 to 7) lives in frame slot ``(t + 14) mod 16``. The swap-in
writes history frames 0 to 13 to frame slots 0 to 13. The GLU output of frame
``t`` goes to frame slot ``(t + 14) mod 16``, which held frame ``t - 16``, a frame
that no later convolution needs. The history swap-out reads frames -6 to 7, that
is frame slots 8 to 15 and then 0 to 5.

Score buffer
~~~~~~~~~~~~

Each word holds two 16-bit scores: head ``2P`` in bits [15:0] and head
``2P+1`` in bits [31:16] for head pair ``P``. Pass region ``P`` is the head pair
index, and the order index is the slot's place in the pass, 0 for the oldest.

SRAM model
~~~~~~~~~~

The shipped fakeram simulation model ORs a write into the old word. The project
models both macro types itself (``sim/fakeram_256x128.v``,
``sim/fakeram7_256x32.v``): a write replaces the word, and a read returns the
word as it was before the cycle's write. With ``ce_in`` low the output is
unknown, so no read data may be used unless it was addressed.

Schedule
--------

Passes
~~~~~~

Frame ``f`` has newest slot ``(ring_pointer + f) mod 128`` and oldest slot one
above it. The slots of a pass are taken in order index ``i`` from 0 (oldest) to 127
(newest), at physical slot ``(newest + 1 + i) mod 128``, and slot ``i`` is valid
if ``i >= 128 - n_f``. A pass starts at the first valid index ``128 - n_f`` and
skips the empty slots, so the first frames of an utterance take fewer cycles.

The score array makes two score passes per frame, head pair 0 (heads 0 and 1)
and then head pair 1 (heads 2 and 3). For each slot it scores head ``2P`` and
then head ``2P+1``, reading 4 key words each, so each score buffer word is
written once. With ``LANES`` MAC lanes a 64-dimension score takes
``64 / LANES`` cycles, and a pass over a full ring ``128 * 2 * 64 / LANES``
cycles (2,048 at 8 lanes). Score passes run back to back across the frames of a chunk.

At the end of a score pass the final maximum of both heads is latched into the
value side, and the value pass of the same head pair starts as soon as the value
array is free. It reads the score buffer region and 8 value words per slot,
accumulates, and at the end computes the reciprocals and normalizes the 128
accumulators. A score pass of region ``P`` starts only when the previous value
pass of region ``P`` has read its last score, so the score array stalls when the
value array falls behind.

Rotator pipeline
~~~~~~~~~~~~~~~~

The rotator takes one 128-bit word (8 pairs) every 4 cycles and turns 2 pairs a
cycle, in four parts of a word. Its stages are:

=====  ===================================================================
stage  work
=====  ===================================================================
1      table address register
2      macro read, table word capture
3      composition partial products (each 16 x 16 multiply split in two
       16 x 8 halves)
4      composition sum, rounding and saturation
5      rotation partial products
6      rotation sum, rounding and saturation to INT8
7      query buffer write, or the key holding register
8      score array operand register (query)
=====  ===================================================================

Each part of a query word is written to the query buffer as it leaves stage 6,
so every query pair reaches the score array's operand register 8 stages after its
table address, within the NPU's bound of 10. A key word is assembled from its
four parts, because the ring has no byte mask, and waits in a holding register of
the input stream for its ring write and swap-out copy, so that the rotator's stall
depends on one flop. Its last part reaches the ring's registers after 8 stages
and its first part after 11. The key is read back hundreds of cycles later, so
the NPU's bound applies to the query path only. Each composition multiply spans stages 3 and 4 and is not spread further.
Assertions in the rotator hold these latencies in every simulation.

Holds
~~~~~

The producer may send at any rate. The engine holds words with ``in_ready`` low
until the resource that they need is free:

==============================  ============================================================
words                           held until
==============================  ============================================================
header                          ``ENABLE`` is set and the previous chunk-layer's last score
                                pass has ended
key ring swap-in                (follows the header directly)
value ring swap-in              the previous chunk-layer's convolution has read all parked
                                inputs
history swap-in                 the previous history swap-out has read its last word from
                                the history macro
weight set                      the previous convolution has ended
query of frame ``f``            words 0 to 7 (8 to 15) wait until frame ``f-1``'s score pass
                                of head pair 0 (1) has ended
key of frame ``f``              frame ``f-1``'s last score pass has read its oldest slot
value of frame ``f``            frame ``f-1``'s last value pass has read its oldest slot,
                                and the frame's 16 key words are in the key ring
convolution inputs              the chunk-layer's last value pass has ended
==============================  ============================================================

A key or value word is written to its ring and copied to the output stream in
the same step, so output backpressure also holds ring writes. A value word also
waits for its frame's key, which keeps each key swap-out group ahead of its value
group on tag 1. Behind ``in_ready`` a queue of two words takes words ahead of a
wait for the history or weight macro, the rotator or a ring write port.

A pass never reads the newest slot before the frame's own key (score pass) or
value (value pass) has been written there in full. It stalls before order index
127 until the frame's written flag is set. The producer may therefore hold
``in_valid`` low for any time between the query, key and value of a frame.

Convolution
~~~~~~~~~~~

The convolution starts when all 256 parked words are in the value ring. For
each frame ``t`` it first computes the GLU output of the frame from its 32 parked
words and writes the 16 words to the history macro, then computes the 16 channel
groups, each from 15 history reads, 15 weight reads and one bias read, and sends
the convolution result frame. The GLU of frame ``t+1`` may overlap the
convolution of frame ``t``, because it writes a frame slot that frame ``t`` does
not read. After frame 7 the history swap-out sends frames -6 to 7.

Frame time
~~~~~~~~~~

Frame time is the steady-state period between the headers of consecutive
chunk-layers in the sustained workload, divided by 8. At 16 lanes:

=============================================================  ========
step of one chunk-layer                                        cycles
=============================================================  ========
score passes, 8 frames x 4 heads x 128 slots x 4                 16,384
score stalls behind value-pass normalization, 16 passes x 40        640
last value pass, normalization, pipeline                          1,100
convolution inputs into the value ring, 8 x 32 words                256
convolution, 32 + 8 x 256, while the next key ring arrives        2,080
rest of the next value ring after the last GLU                    1,800
next history (224) and weight set (256), first query and key        630
period                                                           22,890
=============================================================  ========

That is about 2,861 cycles a frame against the limit of 3,000. The limit scales
inversely with ``LANES``, so at 8 lanes it is 6,000 cycles. At 8 lanes the same
steps give about 5,200 cycles, since each score and value pass takes twice as
long and the swap-in overlaps more of the passes. The frame time itself is not
inverse to the lane count. The sustained workload measures 5,300.5 cycles a
frame at 8 lanes, the delivered design, and 2,901.0 cycles a frame with the RTL
built with ``LANES=16``, and both meet their limits. The testbench prints the
figure rounded to a whole cycle as ``FIGURE frame_cycles N`` and the lane count
as ``FIGURE mac_lanes N``. The sign-off goal compares ``N * LANES / 16`` with
3,000. That product is the limit's rule applied to the measured figure, not the
frame time of a 16-lane build.

Stream errors
~~~~~~~~~~~~~

``stream_in`` expects the tag and group end that the order above gives. A word
with another tag, ``in_last`` high before a group's last word, or low on it, is a
stream error, and so is any word but a header while a header is expected after
a core reset or between chunk-layers. On a stream error the engine

#. drops the word and every following word up to the next header with
   ``in_last`` high. While words are dropped, a header with ``in_last`` low is
   dropped like any other word and raises no further ``STREAM_ERROR``;
#. cancels the chunk-layer: stops every pass and the convolution, completes the
   word that ``out_valid`` offers at the edge at which the erroring word is
   taken, offers no other result or swap-out word after that edge, and clears
   every hold;
#. raises ``STREAM_ERROR`` in ``IRQ_STATUS`` once for the error, not for each
   dropped word.

The cancel also stops the remaining work of an earlier chunk-layer, such as
its convolution. A chunk-layer is complete when the last word of its history
swap-out has been taken. After a stream error or a core reset the producer
restarts from the header of the first chunk-layer that is not complete, with the
cache image that it had before that chunk-layer. Swap-out words of a chunk-layer
that is not complete must therefore not be committed to the producer's image,
since a restart reads the original slots. The next header starts a chunk-layer
with no holds. It completes, with ``BUSY`` at 1 until then, whether the word
offered at the error is taken before or after that header.

Clocks and resets
-----------------

Clocks
~~~~~~

``clk`` runs at 1,066 MHz (0.938 ns). ``axi_clk`` is ``clk`` divided by two by
the SoC's clock controller, so every rising edge of ``axi_clk`` coincides with a
rising edge of ``clk``. The two are timed together as related clocks, and paths
between them are single-cycle paths of 0.938 ns. A level that crosses from
``clk`` to ``axi_clk`` is held for at least two ``clk`` cycles, so that
``axi_clk`` samples it exactly once if it is a pulse and at least once if it is a
level. Signals from ``axi_clk`` to ``clk`` are levels or four-phase handshakes,
never single-cycle pulses.

Resets
~~~~~~

``rst_n`` resets the core (``clk``) and ``axi_rst_n`` the register block
(``axi_clk``). Both are active low and may change at any time. Each goes through
its own ``reset_sync``, two plain flip-flops in its own clock, so both the
assertion and the release reach the logic, the clock gate enables and the other
domain two cycles later and aligned to the domain's clock. Every register has a
synchronous reset or none. In ``test_mode`` the synchronizer passes the port
straight through.

=============  ===============  ====================================================
reset          minimum length   what it clears
=============  ===============  ====================================================
``rst_n``      8 ``clk``        every core register, every pass, hold and stream
               cycles           state; the tables, rings and history keep their
                                contents but a new chunk-layer reloads all but the
                                tables
``axi_rst_n``  4 ``axi_clk``    every register of ``axi_lite_regs``, the staging
               cycles           word and the interrupt
=============  ===============  ====================================================

The length covers the two synchronizer stages, the cycle in which the root clock
gates open on the synchronized reset, and a margin for the pipelines, which all
clear in one cycle.

While the core is in reset, ``in_ready`` and ``out_valid`` are low, and an AXI
access to a core resource (the angle tables, ``CORE_STATUS``) completes with
SLVERR. While the AXI domain is in reset, ``s_axi_awready``, ``s_axi_wready``
and ``s_axi_arready`` are low, ``irq`` is low, and the core keeps the
configuration that it latched at the current chunk-layer's header. ``ENABLE``
reads 0 after an AXI reset, so the core accepts no further header until software
sets it again. A reset of one domain alone leaves the other running.

Modes
~~~~~

In mode ``func`` ``scan_en`` and ``test_mode`` are held at 0. In mode ``shift``
both are held at 1 and both clock ports run at 100 MHz. In ``test_mode`` the
reset synchronizers pass the reset ports straight through and every clock gate
is enabled. There are eight scan chains, seven on ``clk`` and one on
``axi_clk``, so no chain crosses a clock.

Power intent
------------

Seven root clock gates divide the core's clock tree:

=====================  ==========================================================
root gate              enabled while
=====================  ==========================================================
key ring               a chunk-layer is between its header and its last score
                       pass, or its key ring is being read
value ring             value ring words are written or read (swap-in, values,
                       value passes, parking, convolution)
rotator                activation frames are being received or rotated, or an AXI
                       table access is pending
score                  a score or value pass is running (query buffer, score
                       array, score buffer)
softmax                a value pass is running
value array            a value pass, a history or weight swap-in, the
                       convolution or the history swap-out is running
streams                a word is held or offered on a stream datapath
=====================  ==========================================================

Every root gate is also enabled while its domain's synchronized reset is
asserted, so gated registers see their synchronous reset, and in ``test_mode``.
The sequencer, the stream handshakes and the AXI domain are not gated at the
root. In the gap between chunk-layers every root gate is off. The idle
standard-cell power over that gap must be at most 15% of the power under full
load, and at least 95% of the flip-flops must sit behind a clock gate.

Floorplan and clocking
----------------------

Core size
~~~~~~~~~

The core is a 3:2 rectangle at 53% starting utilization, counting standard
cells and macros as the flow does. The macros cover
``22 * 16.72 * 84 + 8.36 * 42 = 31,249`` um2. With the standard-cell area of the
first synthesis, ``A_cells``, the core area is ``(A_cells + 31,249) / 0.53``, and
the width and height follow from the 3:2 ratio. The placement run record gives
the measured figure.

Macro placement
~~~~~~~~~~~~~~~

The 16 ring macros stand in one row against the north edge, the key ring in the
west half and the value ring in the east half. Each is flipped upright (MX, and
R180 for its mirrored partner) in pairs whose pin edges face a shared channel, so
the clock, address and control pins sit at the bottom of the row next to the
logic and the read data pins at the top. Read buses leave the channels on M5 to
M7. Each bank mux and its capture register sit under the middle of their half of
the row, and the score and value arrays under them. The four angle tables stand
in one row of two mirrored pairs on the west side, near the rotator and the
register block. The history and weight macros stand as one pair on the east side,
next to the value array, and the score buffer between the score array and the
softmax.

Pins
~~~~

The streams are on the south edge, facing the matrix array: ``in_*`` west of
the centre and ``out_*`` east of it. The AXI4-Lite port, ``irq``, the clocks, the
resets and the scan ports are on the west edge. Signals use M1 to M7, and M8 and
M9 carry power only.

Clock tree
~~~~~~~~~~

The ``clk`` port enters on M6 on the west edge at mid-height of the logic rows.
The tree balances by construction. A matched trunk carries the clock to eight
tap points spread evenly over the logic area, every root gate is cloned at the
tap points where its unit has registers, and each clone drives only the
registers and SRAM clock pins of its own region through a small tree.

============================  ================================================
segment                       structure
============================  ================================================
port to centre                a BUFx24 by the port drives about 105 um of
                              M6 to a BUFx16f repeater 60% of the way, clear
                              of the west half's buffer, which drives about
                              70 um to two BUFx24
                              side by side at the centre of the logic area
                              below the ring row
centre to taps                each centre buffer drives a BUFx24 at the
                              centre of its half (88 um), which drives two
                              BUFx24 tap buffers 4 um to either side of the
                              centre of each quadrant (37 um); each tap buffer
                              drives the clones at one tap point 44 um to its
                              east or west; the buffer of a tap with 12 loads
                              or more moves halfway to its clones once they
                              are placed
tap to registers              ICGx4 clones of at most 500 registers each, then
                              a tree of BUFx8 and BUFx12f with clusters of up
                              to 20 registers within 40 um; the clone drives
                              the tree's first level itself where that level
                              has at most four buffers within 40 um of the
                              clone, and through the tree builder's root
                              buffer otherwise; a buffer inside a tree whose
                              input reads over 72 ps at SS with M6's wire RC
                              gets a larger driver
============================  ================================================

The tap points are the centres of the eighths of the logic area (four columns
and two rows). A buffer or tap point that would fall on a macro moves to the
nearest free spot beside it. Every trunk buffer, tap point and clone then
moves at least 1 um clear of the M6 power straps in y and of the M7 straps in
x, so that the trunk legs between them find free tracks on both layers. Each register belongs to the nearest tap point. A
group of fewer than 12 registers joins the nearest tap point where its gate has
a full group, and a group of more than 500 is split by location among several
clones at the same tap point. Every clone stands at its tap point, so the tap
nets stay short. Before the clones are placed, the cells in an 8 um square at
each tap point are moved aside, so that the clones legalize within a few um of
the point, and the clones and free-branch buffers are held fixed while the tree
builder runs, because it would otherwise move each gate toward its registers. Each SRAM clock pin has its own BUFx16f beside the macro, fed
from the net above the nearest leaf buffer of its clone's tree. The SRAMs of a
tap point where their gate has no registers hang on a clone of their own.

Every clone has the enable and the test enable of its root gate. The two
register-level gates (the rotator's pipeline and the value array's
accumulator chain) are folded into root-level gates. Each takes the AND of its
own and its root gate's enable and is clocked from the tap like a root gate, so
no branch passes two gates. The pair and the folded gate pass the same edges,
because ``(a | t) & (b | t)`` equals ``(a & b) | t`` for the enables ``a`` and
``b`` and the test enable ``t``, and the lower latch of the pair is transparent
whenever the upper gate is off. The ungated registers take a BUFx12f at each
tap point. ``axi_clk`` enters on M6 beside ``clk``, with a BUFx24 by its port
and a tree of its own.

The tree builder balances each clone's tree. A leaf net whose register clock
pins read over 50 ps at SS on the placement estimate then gets a larger driver,
or a second driver of the same size fed from the same net, so that no leaf adds
a level. Chains of BUFx4f beside the early clones bring each branch's mean
arrival, SRAM clock pins included, to the nearest stage of a target 12 ps
below the latest branch (one stage costs 26 to 32 ps at SS, so a raised
branch stays within 3 ps of the latest). A chain at the root of the
``axi_clk`` tree brings it 35 ps below that target on the placement
estimate, since the core clock's trunk reads about 40 ps faster once routed
and the chain does not. The final ECO treats a register clock pin
over the sign-off limit the same way, by resizing or splitting its leaf net.
A placement keep-out of 10 by 11 um stands in front of the two clock ports, with
a slot on each pin's row for its port buffer, so that the router finds free
tracks between each port and its buffer.
The trunk nets and buffers are kept out of the tree builder's clock-net repair,
and the tree builder puts no wide rule of its own on the trees' root nets,
because several of them leave each tap point.
The tree builder's dummy loads (inverters and buffers with open outputs) are
no sinks, so a net that drives only buffers and dummy loads is routed with the
trunk.
From the repair after global routing on, every cell of the clock network is
fixed in place, so that no later legalization moves it and no later
incremental route has to route a trunk net again. The final ECO legalizes only
the cells that it adds or resizes.

===========================  =========  ======================================
segment                      budget     basis at SS with the grade
===========================  =========  ======================================
port to centre buffer out    110 ps     two BUFx24 stages, the BUFx16f
                                        repeater and 175 um of M6, with
                                        the port's driving cell
centre to tap points         80 ps      two BUFx24 stages and 169 um of
                                        H-tree wire
tap to registers             130 ps     ICGx4, one to three buffer levels,
                                        leaf wire
``clk`` insertion            320 ps     against the limit of 350 ps
===========================  =========  ======================================

The nets from each port through the trunk to the tap points are routed on M6
and M7 on a rule of twice the minimum spacing at the minimum width. M6 and M7
allow only the widths of their width table (0.032 um, then 0.16 um and up), and
a trunk of 1.5 times the minimum width (up to build m8) could not join M6 to
M7 within the kit's rect-only rule, so the router kept it off M7. From the root through the clones
to the last buffer above the leaves, every clock net is routed on M6 and M7
only, with at most 80 ps of transition at every tree pin at every corner.
After global routing, every guide run of these nets that lies on M2 to M5 over
more than one gcell is lifted to M6 or M7. While the detailed router runs, a
routing blockage lies on M5 along each of their vertical M7 runs longer than
three gcells, one gcell to either side and short of the net's own pins and
joins, because the router otherwise takes M5, with four vias fewer, wherever it
routes such a run again (build m7: both H-tree legs on M5). The blockages are
removed once the router has ended, in the flow and in each ECO route. The same
blockage on M4 along the horizontal runs crowded the signal routing too much
(trial blkA).
``axi_clk`` may take up to 420 ps. Skew is at most 80 ps within each clock and
between the two at the registers of a crossing, measured as the difference of
late arrivals.

The clones bring three hazards, each checked on the final build. The enable of
a clone is launched by a register at the end of the tree and captured at the
tap about 180 ps earlier, so the enable paths lose that time. Equivalence must
hold with cloned and folded gates. A scan chain that runs through registers of
several clones crosses branches and needs hold buffers.

The grade
~~~~~~~~~

The long-life grade is applied to the installed kit by one Tcl file that every
mode's constraints source: cell delay derates of 1.05 x 1.05 late and
0.95 x 0.95 early (aging on top of OCV), net derates of 1.05 and 0.95, 10% more
on the macros, whose views are typical only, a maximum transition of 150 ps on
the design and 80 ps on clock paths, and the trunk layers M6 and M7 for the clock
and routing stages.

Size
~~~~

The plan estimated about 50,000 placed instances. The first synthesis at 16
lanes gave 198,715 cells and 23,528 um2 of standard cells, most of them in the
value array, the rotator's composition and rotation multipliers and the
convolution, so ``LANES`` is 8, the end of the accepted range nearest the
estimate. At 8 lanes the design synthesizes flat to 93,656 cells and 11,571 um2
of standard cells. The clock tree, the scan and repair buffers and the hold
buffers raise that to about 111,000 logic cells in the routed netlist, with
taps, fill and decaps counted apart. That is the planned size, and nothing is
padded or cut to move it.

The table splits a synthesis that keeps the unit boundaries (``make
size-by-unit``), which optimizes less across units than the flat synthesis of
the flow, so its total is about 13% higher. The area includes each unit's
macros.

================  =======  =====  ==========  ====================================
unit              cells    share  area um2    most of it
================  =======  =====  ==========  ====================================
value array       45,112   42.7%  8,785       128 accumulators of 31 bits, the
                                              multipliers, softmax, convolution,
                                              2 macros
rotator           24,854   23.5%  8,553       angle composition and rotation
                                              multipliers, 4 macros
query buffer      11,061   10.5%  1,370       16 query words and their muxes
score array       7,753    7.3%   1,382       MACs, adder tree, running maximum,
                                              score buffer macro
output stream     7,206    6.8%   920         result buffer and swap-out
input stream      3,166    3.0%   371         decode and hold registers
key ring          1,896    1.8%   11,284      capture register, 8 macros
value ring        1,896    1.8%   11,284      capture register, 8 macros
registers         1,483    1.4%   177         AXI4-Lite slave
sequencer         1,300    1.2%   161
other             38       0.0%   5           gates, synchronizers, top level
total             105,765         44,292
================  =======  =====  ==========  ====================================

The outline is fixed at the freeze: a core of 350.46 x 233.28 um in a die of
354.54 x 237.70 um (84,277 um2), within the limit of 84,300 um2. It is set in
the flow settings, not derived from the utilization of each run.

Microarchitecture
-----------------

Units
~~~~~

================  ================================================================
module            job
================  ================================================================
stream_in         accepts input words, checks tags and group ends, applies the
                  holds, dispatches to the rotator, rings and value array
rotator           angle table reads, composition, rotation; the four angle macros;
                  the core side of AXI table accesses
kv_ring           one ring: eight macros, bank mux, capture register, read-wins
                  arbitration (two instances)
query_buffer      16 query words; each half is refilled when the score pass of its
                  head pair ends
score_array       ``LANES`` INT8 MACs, adder tree, running maximum; score buffer
softmax           exponent table, running sums, reciprocals
value_array       ``LANES`` multipliers, 128 accumulators, normalization; holds
                  ``depthwise_conv``
depthwise_conv    GLU, 15-tap depthwise convolution, bias and swish; history and
                  weight macros; history swap-out
stream_out        output groups, an 8-word buffer that holds head pair 0's result
                  until pair 1's follows, swap-out and result arbitration
sequencer         chunk, frame and pass control, holds, root clock gate enables,
                  stream errors
axi_lite_regs     AXI4-Lite slave, registers, interrupt, table access handshake
sram_256x128,     macro wrappers
sram_256x32
clock_gate        ICG wrapper (enable, test enable)
reset_sync        two-flop reset synchronizer with test bypass
================  ================================================================

Table access between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An AXI access to an angle table is a four-phase handshake between
``axi_lite_regs`` (``axi_clk``) and the rotator (``clk``). ``tbl_req`` rises
with ``tbl_write``, ``tbl_table``, ``tbl_word`` and ``tbl_wdata`` stable. The
rotator performs the access in a cycle in which its own pipeline does not use
that macro, captures the read word in ``tbl_rdata``, and raises ``tbl_ack``. The
register block completes the AXI response and drops ``tbl_req``, and the rotator
then drops ``tbl_ack``. Every signal of the handshake is a level that stays put
for at least two ``clk`` cycles. If the core enters reset while ``tbl_req`` is
high, the register block answers SLVERR, drops ``tbl_req`` and waits for
``tbl_ack`` low. A table write that meets an AXI reset is either done whole or not
at all.

Events that the core reports to the register block (``STREAM_ERROR``,
``CHUNK_DONE``) are pulses two ``clk`` cycles long, which ``axi_clk`` samples
exactly once. This holds also for an event at the edge at which a core reset
takes effect, on either phase of ``axi_clk``.

RTL freeze
----------

The RTL is frozen at the state that the first full layout pass was built from
(the ``rtl/`` folder as of commit 2192712). From here on, a change to the RTL
needs a reason from a report, a review finding or a failing test, and the
reason goes into the change's description. The first full pass called for no
RTL change. At closure, five small register arrays were declared packed in
place of unpacked: the rotator's stage 3 and stage 5 row registers
(``s3_cos_rows``, ``s3_sin_rows``, ``s5_x_rows``, ``s5_y_rows``) and the value
array's normalization partial sums (``partial``). Synthesis had inferred a
one-word memory from each, widened it and dropped its constant columns, so the
flip-flops it made carried bit numbers that no longer matched the RTL, and the
equivalence of RTL and netlist could pair them only by random simulation.
Packed, they are plain vectors on both sides. The function is unchanged. One departure from the power intent above stands and is known: the
sequencer enables the score and softmax root gates for the whole span from a
chunk-layer's header to its last value pass, which holds both gates open
between passes as well. It is coarser than the table, costs power only while a
chunk-layer is in flight, and leaves the gap between chunk-layers gated.
