Rotary attention engine interface
=================================

This document gives what you see at the ports and registers of
``rotary_attention``: every port, every register, the AXI responses, the
interrupt, and the outcome wherever two requests meet on one address or
resource. The numeric formats and the word order of every stream group are in
*Rotary attention engine specification*, sections *Numeric formats* and
*Stream formats*.

Ports
-----

==================  =====  =====  ===========  =============================================
port                dir    width  clock        use
==================  =====  =====  ===========  =============================================
``clk``             in     1                   core clock, 1,066 MHz
``axi_clk``         in     1                   register clock, ``clk`` divided by two
``rst_n``           in     1      async        core reset, active low
``axi_rst_n``       in     1      async        register reset, active low
``in_valid``        in     1      ``clk``      input word offered
``in_ready``        out    1      ``clk``      input word taken
``in_data``         in     128    ``clk``      input word
``in_tag``          in     2      ``clk``      0 activation, 1 swap-in, 2 weights, 3 header
``in_last``         in     1      ``clk``      last word of a group
``out_valid``       out    1      ``clk``      output word offered
``out_ready``       in     1      ``clk``      output word taken
``out_data``        out    128    ``clk``      output word
``out_tag``         out    2      ``clk``      0 result, 1 key or value swap-out, 2 history
                                               swap-out
``out_last``        out    1      ``clk``      last word of a group
``s_axi_*``         both   \      ``axi_clk``  AXI4-Lite slave, 16-bit address, 32-bit data
``irq``             out    1      ``axi_clk``  interrupt, level, active high
``scan_en``         in     1      both         scan shift enable, 0 in mode ``func``
``test_mode``       in     1      both         test mode, 0 in mode ``func``
``scan_in``         in     8      both         scan chain inputs
``scan_out``        out    8      both         scan chain outputs
==================  =====  =====  ===========  =============================================

The AXI4-Lite port has ``s_axi_awaddr[15:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[15:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid`` and
``s_axi_rready``. Protection signals are not used.

Streams
-------

Both streams transfer a word in a cycle in which valid and ready are both high
at the rising edge of ``clk``. Once ``out_valid`` is high, ``out_data``,
``out_tag`` and ``out_last`` hold until the word is taken, also across a stream
error. ``in_ready`` may depend on ``in_valid`` and ``in_tag`` only through
registered state, so it can be low in the cycle in which a word is first
offered. While a header is expected (between chunk-layers, after a core reset or
after a stream error) a word that is not a header is taken in the cycle after it
is offered and dropped, so such words are dropped at one every second cycle.
The first such word after a chunk-layer or a core reset is a stream error and
raises ``STREAM_ERROR`` (see the specification, section *Stream errors*). A
header is held with ``in_ready`` low until ``ENABLE`` is set and the previous
chunk-layer's last score pass has ended. It is taken at the second rising edge
of ``clk`` after the edge at which its hold ends (for ``ENABLE``, the edge of
the write's handshake), or after it is first offered if that is later.
``out_valid`` does not depend on ``out_ready``.

After the edge at which a word that raises a stream error is taken,
``in_ready`` is low for three ``clk`` cycles, so the next word (a dropped word
or the restart header) is taken at the fourth rising edge after that edge at
the earliest.

The core reset takes effect at the second rising edge of ``clk`` after
``rst_n`` falls, and ``in_ready`` and ``out_valid`` are low after that edge.
An input word taken at the first or the second edge is lost with the reset.
After ``rst_n`` rises, ``in_ready`` is low up to the third rising edge of
``clk``, so the first input word can be taken at the fourth.

Registers
---------

Addresses are byte addresses. Address bits [1:0] are ignored.

==========  ===============  ======  ============  =============================================
address     name             access  reset         fields
==========  ===============  ======  ============  =============================================
0x0000      ``ID``           RO      0x524F5441    block identifier
0x0004      ``CAPABILITY``   RO      ``LANES``     [7:0] MAC lanes of each array
0x0008      ``CTRL``         RW      0             [0] ``ENABLE``: headers are accepted
0x000C      ``CONFIG``       RW      0x00000703    [3:0] ``SCORE_SHIFT``, [11:8] ``CONV_SHIFT``
0x0010      ``STATUS``       RO      see fields    [0] ``CORE_RESET``: the core is in reset;
                                                   [1] ``BUSY``: a chunk-layer is in progress
0x0014      ``IRQ_STATUS``   RW1C    0             [0] ``STREAM_ERROR``, [1] ``CHUNK_DONE``
0x0018      ``IRQ_ENABLE``   RW      0             [1:0] enables of the two sources
0x001C      ``CHUNK_COUNT``  RO      0             [15:0] chunk-layers completed, wraps
0x0020      ``CORE_STATUS``  RO      0             [7:0] layer of the latest header,
                                                   [11:8] frames of it whose values are
                                                   written (0 to 8), kept through a
                                                   cancel until the next header,
                                                   [12] ``BUSY``; a core resource
0x4000 to   angle tables     RW      undefined     see `Angle table window`_; a core resource
0x7FFF
==========  ===============  ======  ============  =============================================

Unlisted bits read 0 and ignore writes. Writes honour ``s_axi_wstrb`` byte by
byte. A write to an RO register is ignored and answered OKAY.

A read returns the value that the register holds just before the rising edge
of its address handshake (``s_axi_arvalid`` and ``s_axi_arready`` high), so a
core event or status change at that edge shows in the next read. A core event
sets its ``IRQ_STATUS`` bit, and ``CHUNK_DONE`` is counted in ``CHUNK_COUNT``,
at the first rising edge of ``axi_clk`` after the ``clk`` edge of the event,
which is the handshake of the last history word or of the word that raises the
stream error. ``BUSY`` changes at the first ``clk`` edge after the handshake of
a header, of the last history word or of an erroring word. A write takes
effect at the rising edge of its handshake (``s_axi_wvalid`` and
``s_axi_wready`` high).

``CONFIG`` is latched by the core one ``clk`` cycle after the handshake of a
header on the input stream, so a write during a chunk-layer takes effect at the
next one. ``ENABLE`` is read by the core only while a header is offered, so
clearing it lets the current chunk-layer finish.

``IRQ_STATUS`` bits are set by the core's events and cleared by writing 1.

``STREAM_ERROR`` is set once for each stream error. ``CHUNK_DONE`` is set and
``CHUNK_COUNT`` is incremented when the last word of a chunk-layer's history
swap-out has been taken on the output stream. Events during an AXI reset are
lost. A core reset loses none (see `Resets`_).

After a stream error ``BUSY`` reads 0 from the first ``clk`` edge after the
erroring word's handshake, also while the output word offered at the error
still waits to be taken. Taking that word leaves ``BUSY`` as it is, even when it
is the last word of a history swap-out, so a header taken after the error
starts a chunk-layer with ``BUSY`` at 1 until its own history swap-out has been
taken.

Angle table window
~~~~~~~~~~~~~~~~~~

Address bits [13:12] select the table (0 fine low, 1 fine high, 2 coarse low,
3 coarse high), bits [11:4] the word and bits [3:2] the lane. Lane ``l`` of a
word is the pair of frequency ``16*(table mod 2) + 4*(word mod 4) + l``, at
index ``word div 4``, with the cosine in [15:0] and the sine in [31:16].

A write to lanes 0, 1 or 2 stores the data in a staging word of the register
block and is answered at once. A write to lane 3 writes the macro word at its
address with lane 3 from the write and lanes 0 to 2 from the staging word, and is
answered after the macro write. The staging word is not tied to an address, so
write the four lanes of a word in order 0 to 3. A read returns the addressed
lane of the macro word. The staging word is not visible. A table write that is
answered SLVERR (``s_axi_wstrb`` other than 0xF, or the core in reset) changes
nothing, the staging word included. A core reset keeps the staging word, and an
AXI reset clears it.

Responses
---------

==================================================  ======  ===================
access                                              resp    read data
==================================================  ======  ===================
a listed register                                   OKAY    its value
``CORE_STATUS`` or a table, core not in reset       OKAY    its value
``CORE_STATUS`` or a table, core in reset           SLVERR  0
a table write with partial ``s_axi_wstrb``          SLVERR  \
any other address                                   SLVERR  0
==================================================  ======  ===================

The slave takes one access at a time. It asserts ``s_axi_awready`` and
``s_axi_wready`` together, in the cycle after both ``s_axi_awvalid`` and
``s_axi_wvalid`` are high, and ``s_axi_arready`` in the cycle after
``s_axi_arvalid``. It raises ``s_axi_bvalid`` or ``s_axi_rvalid`` when the access
is done and holds it until the master takes it. At the response handshake it
returns to idle, and it raises the next ready one ``axi_clk`` cycle later, so
the handshake of the next access comes at the second ``axi_clk`` edge after the
response handshake at the earliest.

The AXI reset takes effect at the second rising edge of ``axi_clk`` after
``axi_rst_n`` falls and ends at the second rising edge after it rises. From the
first of these edges to the second, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid`` and ``irq`` are low, so
no access is taken in the reset. The first access after it can be taken at the
fourth rising edge of ``axi_clk`` after ``axi_rst_n`` rises.

Where requests meet
-------------------

The tables below give the outcome wherever two requests can meet on one address
or resource. Where a table says that an order is free, the order is left to
timing, and neither software nor the producer may depend on it.

Register accesses
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - AXI read and write pending together, any addresses
     - In each idle cycle the slave takes a read if ``s_axi_arvalid`` is high,
       and otherwise a write if ``s_axi_awvalid`` and ``s_axi_wvalid`` are both
       high. A read offered in the same cycle as a write, or before the later of
       its address and data, is served first and returns the value before the
       write. Note that a master that offers a read in every idle cycle holds
       writes off.
   * - AXI access after another to the same address
     - An access completes, response handshake included, before the next one is
       taken, so a read that follows a write returns the written value.
   * - AXI read at the edge of a core event (``IRQ_STATUS``, ``CHUNK_COUNT``,
       ``STATUS``, ``CORE_STATUS``)
     - The read returns the value before the event.
   * - core event and an ``IRQ_STATUS`` write of 1 to its bit at one edge
     - The bit stays set.
   * - ``STREAM_ERROR`` and ``CHUNK_DONE`` at one edge
     - Both bits are set.
   * - ``CONFIG`` write and a header
     - The header uses the new value if the write's handshake edge is at or
       before the header's handshake edge, and the old one if it is later.
   * - ``ENABLE`` cleared while a header is offered
     - A header whose handshake comes up to one ``clk`` cycle after the write's
       handshake is still taken.
   * - ``ENABLE`` written at the edge of a core event
     - The two are independent. ``ENABLE`` only gates the taking of headers and
       never stops a chunk-layer, and events are recorded whatever its value.
   * - header taken in the cycle in which the previous chunk-layer completes
     - ``BUSY`` stays 1, and ``CHUNK_COUNT`` counts the completed chunk-layer.

Angle tables
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - AXI table access while the rotator reads that table
     - The rotator has priority on the macro. The access is done in a cycle in
       which the pipeline does not read that macro and is not stalled, and the
       response is delayed accordingly. The pipeline stalls while a rotated key
       waits for its ring write and swap-out copy, so ``out_ready`` held low can
       delay a table access for as long as it is low.
   * - AXI table read while a chunk-layer is in progress
     - The read returns the addressed word, delayed as in the row above. The
       registers that answer table accesses run on the unit clock, as the
       macros do, so a stall does not lose the read word. The RTL of builds up
       to m3 (commit f950f26), among them build c1e4, clocked them with the
       rotator's pipeline clock: a read whose macro access was followed by a
       stall returned a wrong word, and with those builds tables are read back
       only while ``BUSY`` is 0 (*Rotary attention engine design review*, RT-1).
   * - AXI table write while a chunk-layer is in progress
     - Pairs rotated after the macro write use the new entry. Which pairs those
       are is free, so load tables only between utterances or with unchanged
       values.
   * - staging lanes and the lane 3 write
     - The slave takes one access at a time, so a lane 3 write always uses the
       staging word as the preceding lane 0 to 2 writes left it, whatever their
       addresses.

Stream transfers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - groups of different tags ready on the output stream together
     - Each group is sent whole. The order between tags is free, and the order
       within each tag is as the specification's *Output word order* gives.
   * - ``out_ready`` low while other requests wait
     - The offered word holds. Each key and value word is written to its ring
       together with its swap-out copy, so back-pressure on the output also
       holds the rotator, the input stream (``in_ready`` low) and AXI table
       accesses. ``CHUNK_DONE`` waits for the last history word to be taken.
   * - stream error during an output group
     - The word that ``out_valid`` offers at the edge at which the erroring word
       is taken is completed, and the rest of the group is not sent
       (specification, section *Stream errors*). The cancel also ends the output
       of an earlier chunk-layer that is not complete. If the completed word is
       the last word of a history swap-out, that chunk-layer is complete and
       ``CHUNK_DONE`` is set as well as ``STREAM_ERROR``.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - ring write and pass read of one macro in one cycle
     - The read is served and the write waits. At 8 lanes a pass reads a macro
       at most every second cycle, so the write goes in the next cycle (a
       rotated key against a score pass, a value against a value pass). The
       convolution reads its parked inputs while every value ring write is held.
   * - ring write and pass read of one slot
     - Never meet. A frame's key or value overwrites a slot only after the last
       pass that needs the old word has read it, and a pass reads the newest
       slot only after the frame's words are written there (specification,
       section *Holds*).
   * - score pass write and value pass read of the score buffer in one cycle
     - The write is served and the read waits a cycle. The two passes never use
       the same word, because a region is written again only after its value
       pass has read it.
   * - query buffer write and score pass read
     - Never meet on one half. The query words of a head pair are held until the
       previous frame's score pass of that pair has ended.
   * - convolution and history or weight swap-in
     - Never meet. History swap-in words are held until the previous history
       swap-out has read the macro, and weight words until the previous
       convolution has ended. Inside the convolution a tap read wins over a GLU
       write, which takes the free cycle of the bias step.
   * - swap-in against a pass of the previous chunk-layer
     - Never meet. The key ring swap-in follows the header, which is held until
       the previous chunk-layer's last score pass has ended. The value ring
       swap-in is held until the previous convolution has read its parked
       inputs. The passes of the new chunk-layer start only after its queries,
       which follow the whole swap-in.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - ``rst_n`` during an input or output transfer
     - The transfer in progress is lost, and the producer restarts from the
       first chunk-layer that is not complete. Every register keeps its value,
       ``ENABLE`` included, so the restarted header is taken without a new
       write to ``ENABLE``.
   * - ``rst_n`` during an AXI access
     - An access to ``CORE_STATUS`` or a table whose handshake comes from the
       third rising edge of ``clk`` after ``rst_n`` falls up to the second edge
       after ``rst_n`` rises is answered SLVERR. A pending table access is
       answered SLVERR, and a write then may or may not have been done. Every
       other access completes as usual.
   * - core event at the edge at which a core reset takes effect
     - The event is recorded on either phase of ``axi_clk``. If the last history
       word is taken at the second ``clk`` edge after ``rst_n`` falls, the last
       one with ``out_valid`` high, the chunk-layer is complete, ``CHUNK_DONE``
       is set and ``CHUNK_COUNT`` counts it. An input word taken at that edge is
       lost with the reset, but a stream error that it raises sets
       ``STREAM_ERROR``.
   * - ``axi_rst_n`` during an AXI access
     - The access is lost, and the master starts again after the reset. A table
       write is either done whole or not at all.
   * - ``axi_rst_n`` during a chunk-layer
     - The core finishes the chunk-layer with the configuration latched at its
       header. Events in the reset are lost, and no further header is taken
       until ``ENABLE`` is set again.
   * - ``rst_n`` and ``axi_rst_n`` released together
     - The core leaves reset one or two ``clk`` cycles before the register
       block, so the first AXI access finds ``CORE_RESET`` at 0. ``ENABLE``
       reads 0, so headers are held until it is set, and a stream error raised
       by a word offered at the release is recorded in ``IRQ_STATUS``.

Interrupt
---------

``irq`` is a level on ``axi_clk``, high while an enabled bit of ``IRQ_STATUS``
is set. It is low during an AXI reset, and a core reset leaves it as it is.
