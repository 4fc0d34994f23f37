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
is offered and dropped, so such words are dropped at one every second cycle. A
header is held with ``in_ready`` low until ``ENABLE`` is set and the previous
chunk-layer's last score pass has ended, and is taken in the cycle after that.
``out_valid`` does not depend on ``out_ready``.

After ``rst_n`` falls, ``in_ready`` and ``out_valid`` are low within two
``clk`` cycles and stay low until two cycles after ``rst_n`` rises. A word taken
in those two cycles, or one offered in the cycle in which ``rst_n`` rises, is
treated as follows: a taken word is lost with the reset, an offered word waits.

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
                                                   written (0 to 8),
                                                   [12] ``BUSY``; a core resource
0x4000 to   angle tables     RW      undefined     see `Angle table window`_; a core resource
0x7FFF
==========  ===============  ======  ============  =============================================

Unlisted bits read 0 and ignore writes. Writes honour ``s_axi_wstrb`` byte by
byte. A write to an RO register is ignored and answered OKAY.

A read returns the value that the register holds in the cycle of its address
handshake (``s_axi_arvalid`` and ``s_axi_arready`` high), so a core event or
status change in that cycle shows in the next read. A write takes effect at the
rising edge of its handshake (``s_axi_wvalid`` and ``s_axi_wready`` high).

``CONFIG`` is latched by the core one ``clk`` cycle after the handshake of a
header on the input stream, so a write during a chunk-layer takes effect at the
next one. ``ENABLE`` is read by the core only while a header is offered, so
clearing it lets the current chunk-layer finish.

``IRQ_STATUS`` bits are set by the core's events and cleared by writing 1. An
event in the same cycle as the write that clears its bit leaves the bit set.
``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero.

``STREAM_ERROR`` is set once for each stream error. ``CHUNK_DONE`` is set and
``CHUNK_COUNT`` is incremented when the last word of a chunk-layer's history
swap-out has been taken on the output stream. Events during an AXI reset are
lost.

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
lane of the macro word; the staging word is not visible. A table write with
``s_axi_wstrb`` other than 0xF is answered SLVERR and changes nothing, the
staging word included.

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

A table access that is pending when the core enters reset is answered SLVERR,
and a write then may or may not have been done. A table access during an AXI
reset is lost with the reset.

The slave takes one access at a time. It asserts ``s_axi_awready`` and
``s_axi_wready`` together, in the cycle after both ``s_axi_awvalid`` and
``s_axi_wvalid`` are high, and ``s_axi_arready`` in the cycle after
``s_axi_arvalid``. It raises ``s_axi_bvalid`` or ``s_axi_rvalid`` when the access
is done and holds it until the master takes it.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says that an order is free, the order is left to timing, and
neither software nor the producer may depend on it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - AXI read and write offered in the same cycle while the slave is idle, any addresses
     - the read is taken first and returns the value before the write; an access that has already been taken completes before the other is taken
   * - AXI read in the cycle of a core event (``IRQ_STATUS``, ``CHUNK_COUNT``, ``STATUS``, ``CORE_STATUS``)
     - the read returns the value before the event
   * - core event and ``IRQ_STATUS`` write of 1 in one cycle
     - the bit stays set
   * - ``CONFIG`` write and a header
     - the header uses the new value if the write's handshake is at or before the header's handshake, and the old one if it is later
   * - ``ENABLE`` cleared while a header is offered
     - a header whose handshake comes up to one ``clk`` cycle after the write's handshake is still taken
   * - AXI table access while the rotator reads that table
     - the rotator has priority on the macro; the access waits for a cycle in which the pipeline does not read it, and while a rotated key waits for the ring, until the stall ends; the response is delayed accordingly
   * - AXI table write during a chunk-layer
     - pairs rotated after the macro write use the new entry; which pairs those are is free, so load tables only between utterances or with unchanged values
   * - ring write and pass read of one macro in one cycle
     - the read is served and the write waits; a pass reads a macro at most every second cycle at 8 lanes, so the write goes in the next cycle (a rotated key against a score pass, a value against a value pass); the convolution reads its parked inputs while every value ring write is held
   * - score pass write and value pass read of the score buffer in one cycle
     - the write is served and the read waits a cycle; the two passes never use the same word, because a region is written again only after its value pass has read it
   * - convolution and history or weight swap-in
     - never meet: history swap-in words are held until the previous history swap-out has read the macro, and weight words until the previous convolution has ended; inside the convolution a tap read wins over a GLU write, which takes the free cycle of the bias step
   * - swap-in against a pass of the previous chunk-layer
     - never meet: the key ring swap-in follows the header, which is held until the previous chunk-layer's last score pass has ended, and the value ring swap-in is held until the previous convolution has read its parked inputs; the passes of the new chunk-layer start only after its queries, which follow the whole swap-in
   * - groups of different tags ready on the output stream together
     - each group is sent whole; the order between tags is free, and the order within each tag is as the specification's *Output word order* gives
   * - ``rst_n`` during an input or output transfer
     - the transfer in progress is lost; the producer restarts from the first chunk-layer that is not complete
   * - ``rst_n`` during an AXI access
     - an access to ``CORE_STATUS`` or a table whose address handshake falls in the core reset is answered SLVERR; a pending table access is answered SLVERR, and a write then may or may not have been done; every other access completes as usual
   * - ``axi_rst_n`` during an AXI access
     - the access is lost; the master starts again after the reset
   * - ``axi_rst_n`` during a chunk-layer
     - the core finishes the chunk-layer with the configuration latched at its header; events in the reset are lost, and no further header is taken until ``ENABLE`` is set again
   * - stream error during an output group
     - the offered word is completed, the rest of the group is not sent

Interrupt
---------

``irq`` is a level on ``axi_clk``, high while an enabled bit of ``IRQ_STATUS``
is set. It is low during an AXI reset.
