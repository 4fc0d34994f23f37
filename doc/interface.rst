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

==================  =====  =====  ==========  =============================================
port                dir    width  clock       use
==================  =====  =====  ==========  =============================================
``clk``             in     1                  core clock, 1,066 MHz
``axi_clk``         in     1                  register clock, ``clk`` divided by two
``rst_n``           in     1      async       core reset, active low
``axi_rst_n``       in     1      async       register reset, active low
``in_valid``        in     1      ``clk``     input word offered
``in_ready``        out    1      ``clk``     input word taken
``in_data``         in     128    ``clk``     input word
``in_tag``          in     2      ``clk``     0 activation, 1 swap-in, 2 weights, 3 header
``in_last``         in     1      ``clk``     last word of a group
``out_valid``       out    1      ``clk``     output word offered
``out_ready``       in     1      ``clk``     output word taken
``out_data``        out    128    ``clk``     output word
``out_tag``         out    2      ``clk``     0 result, 1 swap-out
``out_last``        out    1      ``clk``     last word of a group
``s_axi_*``         both   \      ``axi_clk`` AXI4-Lite slave, 16-bit address, 32-bit data
``irq``             out    1      ``axi_clk`` interrupt, level, active high
``scan_en``         in     1      both        scan shift enable, 0 in mode ``func``
``test_mode``       in     1      both        test mode, 0 in mode ``func``
``scan_in``         in     8      both        scan chain inputs
``scan_out``        out    8      both        scan chain outputs
==================  =====  =====  ==========  =============================================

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
after a stream error) ``in_ready`` rises in the cycle after a word is offered,
whatever ``ENABLE`` says, and a header is then held until the engine may take
it; non-header words are dropped at that rate. ``out_valid`` does not depend on ``out_ready``.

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

``CONFIG`` is latched by the core when it accepts a header, so a write during a
chunk-layer takes effect at the next one. ``ENABLE`` is read by the core only
when a header is offered: clearing it lets the current chunk-layer finish.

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

=====================================  ========================================================
requests                               outcome
=====================================  ========================================================
AXI read and write pending in the      the read is taken first and returns the value before the
same cycle, any addresses              write
AXI table access while the rotator     the rotator has priority on the macro; the access waits
reads that table                       for a free cycle (at most 3 cycles while frames are being
                                       rotated, longer while a rotated key waits for the ring)
                                       and the response is delayed
AXI table write during a chunk-layer   pairs rotated after the macro write use the new entry;
                                       which pairs those are depends on timing, so load tables
                                       only between utterances or with unchanged values
ring write and pass read of one macro  the read is served; the write waits a cycle
in one cycle
swap-in against swap-out               never meet: each swap-in part is held until the swap-out
                                       or pass that needs the old contents is done (holds in the
                                       specification's *Schedule*)
core event and ``IRQ_STATUS`` write    the bit stays set
of 1 in one cycle
``rst_n`` during an input or output    the transfer in progress is lost; the producer restarts
transfer                               from the first chunk-layer that is not complete
``axi_rst_n`` during an AXI access     the access is lost; the master starts again after the
                                       reset
``rst_n`` during a table handshake     SLVERR, see above
stream error during an output group    the offered word is completed, the rest of the group is
                                       not sent
=====================================  ========================================================

Interrupt
---------

``irq`` is a level on ``axi_clk``, high while an enabled bit of ``IRQ_STATUS``
is set. It is low during an AXI reset.
