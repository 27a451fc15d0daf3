Bixbyite-WFS interface
======================

Every port of ``bixbyite_wfs`` is listed here in pin order, west to east on
the south edge, with bits in ascending order inside a bus.

Ports
-----

.. list-table::
   :header-rows: 1

   * - group
     - port
     - dir
     - width
     - clock
     - meaning
   * - input stream
     - ``in_tdata``
     - in
     - 40
     - core_clk
     - Cb, Y0, Cr, Y1 from bit 0 up, 10 bits each
   * -
     - ``in_tvalid``
     - in
     - 1
     - core_clk
     -
   * -
     - ``in_tready``
     - out
     - 1
     - core_clk
     -
   * -
     - ``in_tuser``
     - in
     - 1
     - core_clk
     - start of frame
   * -
     - ``in_tlast``
     - in
     - 1
     - core_clk
     - end of line
   * - output stream
     - ``out_tdata``, ``out_tvalid``, ``out_tready``, ``out_tuser``, ``out_tlast``
     - out, out, in, out, out
     - 40, 1, 1, 1, 1
     - core_clk
     - as the input stream
   * - AXI write
     - ``wr_awaddr``, ``wr_awlen``, ``wr_awsize``, ``wr_awburst``, ``wr_awvalid``
     - out
     - 32, 8, 3, 2, 1
     - core_clk
     - AWLEN 15, AWSIZE 4, AWBURST INCR
   * -
     - ``wr_awready``
     - in
     - 1
     - core_clk
     -
   * -
     - ``wr_wdata``, ``wr_wstrb``, ``wr_wlast``, ``wr_wvalid``
     - out
     - 128, 16, 1, 1
     - core_clk
     - all strobes set
   * -
     - ``wr_wready``
     - in
     - 1
     - core_clk
     -
   * -
     - ``wr_bresp``, ``wr_bvalid``
     - in
     - 2, 1
     - core_clk
     -
   * -
     - ``wr_bready``
     - out
     - 1
     - core_clk
     -
   * - AXI read
     - ``rd_araddr``, ``rd_arlen``, ``rd_arsize``, ``rd_arburst``, ``rd_arvalid``
     - out
     - 32, 8, 3, 2, 1
     - core_clk
     - ARLEN 15, ARSIZE 4, ARBURST INCR
   * -
     - ``rd_arready``
     - in
     - 1
     - core_clk
     -
   * -
     - ``rd_rdata``, ``rd_rresp``, ``rd_rlast``, ``rd_rvalid``
     - in
     - 128, 2, 1, 1
     - core_clk
     -
   * -
     - ``rd_rready``
     - out
     - 1
     - core_clk
     -
   * - register port
     - ``reg_clk``, ``reg_rst_n``
     - in
     - 1, 1
     -
     - register clock and reset
   * -
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - reg_clk
     -
   * -
     - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - reg_clk
     -
   * - core clock and test
     - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     -
     -
   * -
     - ``scan_in``
     - in
     - 16
     -
     - chain 15 is on ``reg_clk``
   * -
     - ``scan_out``
     - out
     - 16
     -
     - driven low in the RTL until the chains are stitched

AXI ports
---------

Both AXI ports use one ID, INCR bursts of 16 beats of 16 bytes at 256-byte
aligned addresses, and all write strobes. A burst's data can come before its
address, as AXI4 allows, and a slave may still hold ``wr_wready`` low until
it has taken the address. Responses other than OKAY set the sticky error
bits of ``STATUS``, and the data is used as delivered. ``rd_rready`` is high
whenever the block is out of reset, since a read address is issued only when
the fetch buffer has room for the whole burst.

Register port
-------------

A four-phase handshake on ``reg_clk``. The master raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the block performs the
access and raises ``reg_ack`` with ``reg_rdata`` valid, the master drops
``reg_req``, and the block drops ``reg_ack``. ``reg_rdata`` is zero after a
write. Addresses are word addresses.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - RW shadow
     - 0
     - bit 0 encoder enable, bit 1 decoder enable; other bits read 0
   * - 0x01
     - ``COMMIT``
     - W, R
     - 0
     - write bit 0 = 1 to commit the shadow set. Read: bit 0 commit pending, bit 1 last commit refused
   * - 0x02
     - ``FRAME_WIDTH``
     - RW shadow
     - 1920
     - bits [10:0], pixels
   * - 0x03
     - ``FRAME_HEIGHT``
     - RW shadow
     - 1080
     - bits [10:0], lines
   * - 0x04
     - ``BUDGET``
     - RW shadow
     - 2048
     - bits [11:0], bits a slot. The whole 32-bit write value is compared as an unsigned number: below 1,040 stores 1,040, above 2,048 stores 2,048
   * - 0x05
     - ``ENC_BASE``
     - RW shadow
     - 0
     - bits [31:8] of the encoder's frame store base; bits [7:0] read 0
   * - 0x06
     - ``DEC_BASE``
     - RW shadow
     - 0
     - bits [31:8] of the decoder's frame store base; bits [7:0] read 0
   * - 0x07
     - ``WIN_X``
     - RW shadow
     - 0
     - bits [10:0]
   * - 0x08
     - ``WIN_Y``
     - RW shadow
     - 0
     - bits [10:0]
   * - 0x09
     - ``WIN_WIDTH``
     - RW shadow
     - 1920
     - bits [10:0]
   * - 0x0A
     - ``WIN_HEIGHT``
     - RW shadow
     - 1080
     - bits [10:0]
   * - 0x10
     - ``STATUS``
     - R
     - 0
     - see below
   * - 0x11
     - ``ENC_FRAMES``
     - R
     - 0
     - bits [15:0], frames whose last write response arrived
   * - 0x12
     - ``DEC_FRAMES``
     - R
     - 0
     - bits [15:0], decoder frames that have ended
   * - 0x13
     - ``ERROR_CLEAR``
     - W
     -
     - write 1 to bit k (k = 0 to 3) to clear ``STATUS`` bit 8 + k. Reads 0. A command (this write or a BIST start) acts in the core within 9 ``reg_clk`` periods of its acknowledge, and an error of the same bit in that time may remain set or be cleared
   * - 0x18
     - ``BIST``
     - W, R
     - 0
     - write bit 0 = 1 to start; read: bit 0 busy, bit 1 done, bit 2 refused, bit 3 any fail. A start is a command (see ``ERROR_CLEAR``). A start that crosses together with a commit (one written while the start waits behind an open transfer) is judged against the committed enables. Until a start has crossed and the status has come back, the bits show the previous start, so after a start software waits 22 ``reg_clk`` periods from its acknowledge and then reads ``BIST``: busy shows that the start was taken, refused that it was not. It then waits for done. A start written while BIST runs is ignored, and busy stays 1
   * - 0x19
     - ``BIST_FAIL``
     - R
     - 0
     - bits [15:0], one fail bit per macro in the order of the memory table
   * - 0x1F
     - ``ID``
     - R
     - 0x4258_5746
     - constant

``STATUS``: bit 0 encoder active (from the frame's first beat leaving the
input queue, see the specification's Encoder section, until the response to
its last slot has arrived), bit 1 decoder active (until the
frame ends, see the specification's Decoder section), bit 2 BIST busy, bit 3
AXI transfer outstanding, bit 8 ``enc_framing_error``,
bit 9 ``enc_bresp_error``, bit 10 ``dec_rresp_error``, bit 11
``dec_slot_overrun``. Bits 8 to 11 are sticky until cleared through
``ERROR_CLEAR`` or a core reset.

Bit 3 is the OR of a read part and a write part. The read part is high in
every ``core_clk`` cycle in which ``rd_arvalid`` is high or an accepted
burst has not yet had its RLAST handshake. The write part is set when the
packer hands a finished slot to the write master, which the ports do not
show, so a burst that finds it low raises it one cycle before its
``wr_awvalid`` and at least one cycle before its first ``wr_wvalid``. It
falls two cycles after the write response handshake of the last outstanding
burst. A BIST start that acts in the core while bit 3 is set there is
refused.

A core reset returns ``BIST`` bits 3:0 and ``BIST_FAIL`` to 0. Other
addresses read 0 and ignore writes. Apart from ``BUDGET``, a write to a
shadow register stores the bits of its field and drops the others, and the
commit checks the stored fields (``FRAME_WIDTH`` written 0x900 holds 256 and
commits).

Commit checks. A commit is refused (``COMMIT`` bit 1 set, nothing crosses)
when the frame width is not a multiple of 128 in 256 to 1,920, the height
is odd or outside 4 to 1,080, the window breaks the rules of the decoder
section of the specification, or a base is above 0xFFEF_2000 (the highest
base whose 4,320 slots end inside the 32-bit address space). A commit while
one is pending is ignored. ``COMMIT`` bit 0 stays set from the commit until
the core has acknowledged the snapshot.
