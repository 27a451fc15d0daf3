Bixbyite-WFS specification
==========================

Bixbyite-WFS is one codec slice of a video wall controller. The encoder takes
one 4:2:2 10-bit video stream, applies a reversible 5/3 wavelet (one vertical
level, three horizontal levels), codes every 256 x 2 precinct into a fixed
2,048-bit slot and writes the slot to an external frame store over AXI4. The
decoder reads the precincts that cover one output window, undoes the coding
and the wavelet, crops, and streams the window out. The block is one flat hard
macro, ``bixbyite_wfs``, in IHP SG13G2, with every pin on the south edge.

This document is the reference for the RTL, the reference model in
``model/`` and the testbench. Port and register details are in the interface
notes (Bixbyite-WFS interface), and chip-level rules in the integration notes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - domain
   * - ``core_clk``
     - 115 MHz (8.695 ns)
     - encoder, decoder, AXI ports, streams, memory BIST
   * - ``reg_clk``
     - 25 MHz (40 ns), asynchronous to ``core_clk``
     - register port and register file

``core_rst_n`` and ``reg_rst_n`` are active low. Each is asserted
asynchronously and released through a two-stage reset synchronizer in its
own domain. With ``test_mode`` high the synchronizers are bypassed and the
pin drives the reset directly.

Minimum reset length. Each reset must be held low for at least eight
``reg_clk`` periods (320 ns). This covers the far side's return to idle in
the configuration and status handshakes (at most four ``reg_clk`` edges to
see a request fall and three more to see the acknowledge fall), plus margin.

Reset of one domain alone:

* ``reg_rst_n`` returns the register file and the shadow registers to their
  defaults, and idles the register-side half of both handshakes. The core
  keeps the configuration it loaded and keeps running. The core ignores a
  configuration request while a synchronized copy of ``reg_rst_n`` shows the
  register side in reset. The status registers (``STATUS``, ``ENC_FRAMES``,
  ``DEC_FRAMES``, ``BIST``, ``BIST_FAIL``) read 0 until the first status
  transfer after the release, which can carry a status from before the
  reset. They follow the core within 645 ns of the release.
* ``core_rst_n`` restarts the whole core: encoder, decoder, BIST engine and
  the core-side half of both handshakes. After release the core requests the
  whole programmed configuration again, and the register side answers with
  the last committed set if one has been committed since the last
  ``reg_rst_n``. Shadow registers written after that commit are not sent,
  since they have not been checked.
* ``core_rst_n`` is also the reset of the fabric side of both AXI ports and
  both video streams. ``reg_rst_n`` is also the reset of the register-port
  master. The neighbours therefore never see a transfer cut in half.
* No port accepts a transfer while the logic behind it is in reset:
  ``in_tready``, ``out_tvalid``, ``wr_awvalid``, ``wr_wvalid``,
  ``wr_bready``, ``rd_arvalid``, ``rd_rready`` are low while
  ``core_rst_n`` is active or its synchronized release has not yet arrived,
  and ``reg_ack`` is low while the register side is in reset.

Modes
-----

``func`` is normal operation. ``scan_shift`` holds ``test_mode`` at 1 and
runs both clocks at 25 MHz from their own ports. ``scan_en`` is 1 while the
chains shift, and its changes between shift and capture are timed in this
mode against both clocks. Scan
chains never mix the two domains. ``mbist`` is functional operation with the
memory BIST engine driving every macro's BIST port, timed at 115 MHz.

Video format
------------

Both streams carry two pixels of 4:2:2 video per beat, ``tdata[9:0]`` = Cb,
``tdata[19:10]`` = Y0, ``tdata[29:20]`` = Cr, ``tdata[39:30]`` = Y1, all
unsigned 10-bit. ``tuser`` marks the first beat of a frame and ``tlast`` the
last beat of each line.

The frame size is programmable. The width W is a multiple of 128 pixels from
256 to 1,920 and the height H is even, from 4 to 1,080. A line is W/2 beats.

Precincts
---------

Line pair n holds lines 2n and 2n+1. Precinct column j covers pixels
256j to 256j + 255, and the last column is 128 pixels wide when W is an odd
multiple of 128. A precinct is the vertical low row s(n) and high row d(n) of
one column, which is P = 256 (or 128) pixel positions a row. Its samples per
row are Y y[0..P-1], Cb c[0..P/2-1] and Cr r[0..P/2-1]. Beat b of the column
carries c[b], y[2b], r[b], y[2b+1].

Wavelet
-------

Samples are level shifted to signed values (sample - 512) before the
transform.

Forward 1-D 5/3 on x[0..N-1], N even, with symmetric extension
x[N] = x[N-2] and d[-1] = d[0]::

    d[i] = x[2i+1] - floor((x[2i] + x[2i+2]) / 2)
    s[i] = x[2i]   + floor((d[i-1] + d[i] + 2) / 4)

The low band is s[0..N/2-1] and the high band d[0..N/2-1].

Vertical. One level over the whole frame height, per sample column, giving
rows s(n) and d(n) for n = 0 to H/2 - 1. The encoder works in place in two
line buffers (A and B), one pair of values per sample column:

* line 0: A = x(0).
* line 1: A = w = 2x(1) - x(0), B = v = 4x(0) + 2. Nothing is read from B.
* odd line 2k+1, k >= 1: read A = x(2k), B = d(k-1); write A = w = 2x(2k+1) - x(2k),
  B = v = 4x(2k) + d(k-1) + 2.
* even line 2k+2 <= H - 2: read A = w, B = v; form d(k) = floor((w - x(2k+2) + 1) / 2)
  and s(k) = floor((v + d(k)) / 4), except s(0) = floor((v + 2d(0)) / 4);
  send pair k; write A = x(2k+2), B = d(k).
* last line H - 1: A holds x(H-2) and B holds d(H/2 - 2). Form
  d(H/2-1) = x(H-1) - x(H-2) and s(H/2-1) = x(H-2) + floor((d(H/2-2) + d(H/2-1) + 2) / 4),
  and send the last pair during that line. Nothing is written back at the
  last line.

The in-place scheme equals the plain 5/3 with symmetric extension on every
frame, edge rows included (proved by the model, see Verification).

Horizontal. Each precinct column of each row is transformed on its own, with
symmetric extension at the column's edges, per component. Level 1 runs on
both rows. Levels 2 and 3 run on the low band of the s row only. For one
component with N samples a row, the bands in coding order are:

.. list-table::
   :header-rows: 1

   * - order
     - band
     - size
   * - 0
     - s row, level 3 low (LLL)
     - N/8
   * - 1
     - s row, level 3 high
     - N/8
   * - 2
     - s row, level 2 high
     - N/4
   * - 3
     - s row, level 1 high
     - N/2
   * - 4
     - d row, level 1 low
     - N/2
   * - 5
     - d row, level 1 high
     - N/2

The precinct's coefficient sequence is Y's six bands, then Cb's, then Cr's,
each band in index order. That is 4P coefficients (1,024 for a full column,
512 for a half column). Coefficient magnitudes stay below 2^14.

Groups and truncation
---------------------

A group is four consecutive coefficients of the sequence, so a full precinct
has G = 256 groups and a half one 128. Group g holds coefficients 4g to
4g + 3. Every band size is a multiple of four, so a group never spans two
bands. In the buffers a group is one 64-bit word, coefficient i in bits
[16i+15:16i] as sign (bit 15) and magnitude (bits 14:0).

The group's bit-plane count (GCLI) is the bit length of its largest
magnitude (0 when all four are 0, at most 14). Truncation level t (0 to 15)
drops the t least significant bit planes. A group's coded cost at level t is::

    cost(g, t) = 4                       if GCLI <= t
    cost(g, t) = 4 + 4 + 4 (GCLI - t)    otherwise

A precinct at level t costs 8 + sum of cost(g, t) over its groups (the 8 is
the slot header). The encoder picks the smallest t whose cost fits the
budget B. Level 15 always fits, since it costs 8 + 4G <= 1,032 bits and the
smallest accepted budget is 1,040 bits.

Slot format
-----------

A slot is 2,048 bits, sent as 16 beats of 128 bits. Bit k of the slot is bit
k mod 128 of beat k / 128, and beat data is little-endian, so bit k is bit
k mod 8 of byte k / 8 of the slot. Fields are written least significant bit
first, starting at bit 0:

* header, 8 bits: t in bits [3:0], bits [7:4] zero.
* each group in order:

  * GCLI, 4 bits. The field holds the group's true GCLI, also when it is at
    or below t.
  * if GCLI > t: four sign bits (coefficient 0 first), then the bit planes
    from GCLI - 1 down to t, each as 4 bits (coefficient 0 first). A sign
    bit is the sign of the original coefficient, also when its magnitude
    truncates to zero.

* zeros to the end of the slot.

A precinct fits when its cost is at most the budget.

Decoding a group gives magnitude m_i = (plane bits of i) << t and value
-m_i when the sign bit is set, else m_i. The decoder never reads past bit
2,047 of a slot. With the bit pointer at p, a group overruns when p + 4 >
2,048, or when its GCLI is above t and p + 8 + 4(GCLI - t) > 2,048. An
overrunning group is decoded as four zeros, every later group of the
precinct is zero too, and the sticky status bit ``dec_slot_overrun`` is set.
Header bits [7:4] are ignored, and a GCLI of 15 read from a slot is decoded
as written (15 - t planes).

Frame store
-----------

Precinct (pair n, column j) occupies the slot at base + (8n + j) x 256 bytes.
The base is 256-byte aligned, so a 16-beat burst never crosses a 4 KB
boundary. Every slot is written with one 16-beat INCR burst (AWLEN 15,
AWSIZE 4, all strobes set) and read with one 16-beat INCR burst.

Encoder
-------

When enabled, the encoder waits for a beat with ``in_tuser`` set and codes H
lines of W/2 beats. It loads the configuration (frame size, budget, base)
that the core holds when that beat leaves the input queue, between its
handshake and the handshake of the frame's fifth beat. A commit that reaches
the core in that time applies to this frame or to the next. Beats that
arrive while the encoder is disabled, or between the end of a frame and the
next ``in_tuser``, are accepted and discarded. Inside a frame the beat
counters rule: ``in_tlast`` on the wrong beat, or
``in_tuser`` inside a frame, sets the sticky bit ``enc_framing_error`` and
the beat is taken as data at its counted position. A frame is complete once
the write response of its last slot has arrived, and ``enc_frames`` then
counts up. A response other than OKAY sets ``enc_bresp_error``.

Clearing the encoder enable takes effect at the end of the current frame.

Decoder
-------

When enabled and idle, the decoder loads its configuration (frame size,
window, base) and decodes one frame. Its window is x0, y0, width w and
height h in pixels, with x0 and w even, w >= 2, h >= 1, x0 + w <= W and
y0 + h <= H. It fetches the columns floor(x0/256) to floor((x0 + w - 1)/256)
of line pairs max(0, floor(y0/2) - 1) to min(H/2 - 1, floor((y0 + h - 1)/2) + 1),
pair by pair and, within a pair, column by column, and sends h lines of w/2
beats. ``out_tuser`` marks the first beat of the window and ``out_tlast`` the
last beat of each line. The frame ends once the last beat has been sent and
every fetched precinct has been consumed, which includes the line pair below
the window. ``dec_frames`` then counts up and the decoder starts again with
the configuration it holds then. Clearing the
decoder enable takes effect at the end of the current frame.

Inverse 1-D 5/3, with d[-1] = d[0] and x[N] = x[N-2]::

    x[2i]   = s[i] - floor((d[i-1] + d[i] + 2) / 4)
    x[2i+1] = d[i] + floor((x[2i] + x[2i+2]) / 2)

Decoder value ranges. Every value formed by an inverse lifting step is
clipped at once, and the clipped value is the one used by later steps.
Dequantized coefficients and the outputs of inverse levels 3 and 2 are
clipped to [-32768, 32767]. Inverse level 1 forms the rows s(n) and d(n)
and clips its outputs to [-2048, 2047], including the even samples from
which its odd samples are formed. Every reconstructed sample x is clipped to
[-512, 511] as soon as it is formed, so x(2n+1) is formed from the clipped
x(2n) and x(2n+2), and the extension x(H) = x(H-2) uses the clipped value. The output
sample is x + 512. For any slot that the encoder wrote at t = 0 these clips
change nothing, so t = 0 is lossless.

Throughput and schedule
-----------------------

At CEA-861 1080p60 timing a beat arrives every 1.549 core cycles during the
960 active beats of a line, and a line pair lasts 3,407 cycles. A frame has
4,050 precincts (7.5 a line pair over 540 pairs), so the average need is one
precinct per 473 cycles.

* Encoder period. The packer takes one group a cycle, 256 cycles a full
  precinct. Every truncation level is summed while the groups arrive, C
  levels a cycle (C = ``CANDIDATES_PER_PASS``), so the choice is ready within
  8 x 16/C + 8 cycles of a precinct's last group and the period is set by
  the packer for C = 8 and 16. The plan's GCLI table and its extra passes
  are not built (see the design review record, A1). At full input rate the
  period is longer, because while the packer reads one precinct macro the
  groups can only be written to the other, so an even line takes at most
  half a beat a cycle, and a precinct needs at least 128 + 256 = 384 cycles
  of input. At a width of 1,920 the RTL takes 429.2 cycles a precinct (3,219
  cycles a line pair at C = 8, bench ``test=workload``; the same run at C = 4
  gives 440.4). ``enc_group`` keeps one queue per lane, so a group that waits
  for the other macro holds back the groups behind it, and the write cycles
  lost grow with the columns in a line pair. This is within the 473 cycles
  that 1080p60 needs.
* Decoder period. The unpacker takes one group a cycle, 256 cycles a full
  precinct. The inverse transforms set the pace, and at a width of 1,920 the
  RTL takes 321.1 cycles a precinct (2,408 cycles a line pair, bench
  ``test=workload`` at a read latency of 4 cycles).
* Input backlog. Precincts are produced only in even lines and in both last
  lines, and while the packer reads one precinct macro the groups can only
  be written to the other, so an even line accepts at most half a beat a
  cycle. The cycle model gives a largest backlog of 568 beats at C = 8 (427
  at C = 16, 769 at C = 4), reached in the frame's last line and drained in
  the vertical blanking. The source must absorb a backlog of 1,024 beats.
  The bound holds while the delay from a beat to its last group is at most
  96 cycles (48 at C = 4).
* Output lag. Pair k+1 is unpacked while lines 2k and 2k+1 are sent, 1,920
  cycles of unpacking against 3,407 cycles of display, so the steady state
  has no lag, and only line 1 of the window needs a lead. The frame store is
  taken to answer a read 40 cycles after its address, the latency of the
  decoder schedule in the reference model notes. The sink then sees no lag
  when display line 0 of a 1,920-pixel window is due at least 2,120 cycles
  after the decoder's first read address of the frame (2,084 cycles at a
  read latency of 4). With a lead of 2,048 cycles line 1 lags by up to 35
  beats (17 at 4 cycles), bench ``test=cea1080``.

The model's derivation and the figures for each C are in the reference
model notes.

Size
----

The plan sizes the block at about 31,000 placed cells, with
``CANDIDATES_PER_PASS`` (C) as the parameter that moves the count. The first
synthesis (flow notes, cell count by unit) gave about 80,000 cells without
ABC's buffers, and ``dec_hlift`` alone took 23,000 to 28,000 of them in the
versions built so far. C now sets only the cost lanes of ``enc_rate``, which
is 3,285 cells at C = 4, 3,565 at C = 8 and 3,907 at C = 16 (standalone
synthesis), so it cannot bring the block near 31,000. We keep C = 8: C = 4
would save about 300 cells and lengthen the input backlog (649 beats
against 610 at C = 8, bench ``test=cea1080`` with C set in a copy of the top;
see Throughput and schedule).

We therefore correct the planned size to the measured one, about 80,000
cells synthesized and 96,500 placed (run P6), rather than pad or cut the
design. The reason is the decoder's inverse horizontal transform: streaming
three inverse levels at one group a cycle from a coefficient ping-pong that
is read once per group needs one held group for each of the 18 component and
band streams, twelve lifting contexts and their queues. A version that wrote
levels 3 and 2 back into the ping-pong (about 6,000 cells) reached only 400
to 460 cycles a precinct. The count remains open against the requirements'
31,000 cells and above the plan's ceiling of 62,000.

RTL freeze
----------

The RTL is frozen at commit f23fdbd. From there on an RTL change needs a
reason from a report, a review or a failing test, and its commit names that
reason. Four have been made since:

* each SRAM wrapper takes the BIST background as one bit and returns a
  two-bit read reduction, because the street mouths of the turned-macro
  floorplan are short of tracks (review finding F1)
* that reduction runs in two register stages, because in one stage it
  missed setup by up to 5.4 ns on global routes across a macro's 784 um pin
  edge (run R6)
* ``enc_vlift`` closes a one-cycle bubble that held a full input at half
  rate, because the bench measured a backlog of 1,101 beats against the
  1,024 of this specification
* ``reg_file`` lets each copy of the other domain's reset reach the
  configuration capture, the sender and the status receiver only through
  two more stages clocked by the clock they gate, passes both requests
  through three stages, and resets the register side's qualifier to running,
  because a register reset inside the setup and hold window of the core edge
  that captured a transfer could load part of the configuration set or leave
  a register metastable (design review record, S6)

The outline recorded at freeze comes from the floorplan of run P7, and
every later floorplan keeps it:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 3,530.40 x 2,211.30 um
   * - core
     - 3,510.24 x 2,196.18 um (7.709 mm2)
   * - standard-cell and macro area over the core, as planned
     - 51.9% (1.506 mm2 of cells, 0.284 mm2 of scan growth, 15% repair
       allowance, 1.946 mm2 of macros)
   * - aspect ratio
     - 1.60

Configuration and status crossing
---------------------------------

Software writes shadow registers and then the commit bit. The register file
checks the shadow set (see the interface notes). A valid set is copied into
a snapshot register that has no reset, and crosses to the core under a
four-phase request and acknowledge. The snapshot changes only while the
request is low and the synchronized acknowledge is low. The core captures
the snapshot once its synchronized request is high, then raises the
acknowledge. A new request starts only after the synchronized acknowledge
has fallen. Status crosses back the same way, continuously, with the core as
sender.

Memory BIST
-----------

The BIST engine runs March C- on every macro through its BIST port, all
macros in parallel over addresses 0 to 511, the 256-word macros taking part
only at addresses below 256. A start is taken only when both enables are
clear, the encoder and decoder are idle and no AXI transfer is outstanding,
and is refused with the status bit ``bist_refused`` otherwise. Each macro's
wrapper holds A_MEN and A_BIST_MEN low for one cycle before and after each
change of A_BIST_EN. The result is one fail bit per macro. After BIST the
encoder and decoder pointers are cleared and the encoder restarts at the next
start of frame.

Every word that BIST writes holds the same value in all 64 bits. A read
passes when the word is all ones where ones are expected and holds no one
where zeros are expected, so each wrapper returns only those two facts about
its read word. Note that a fault coupling two bits of one word is found only
when it drives the victim bit against the value just written to the whole
word.

Physical checklist
------------------

The filled layout has no antenna violation, meets the kit's density rules in
every window and layer, and passes DRC with no waiver and LVS. Decap cells
in free row sites amount to at least 5% of the standard-cell area, which is
the area of every placed standard cell except fill, decap and spare gates.
Spare gates make up about 2% of the placed instances, with every input tied,
and every logic cell has a group of spares within 150 um. Signals route on
Metal1 to Metal5, and the supply grid uses Metal5 and TopMetal1 only.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - owner
     - contents
   * - ``u_enc_line0`` to ``u_enc_line3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``enc_vlift``
     - buffer A even beats, A odd, B even, B odd (four 16-bit values a word)
   * - ``u_enc_prec0``, ``u_enc_prec1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``enc_group``, ``enc_pack``
     - two precinct slots, even and odd groups
   * - ``u_enc_pay0``, ``u_enc_pay1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``enc_payload``
     - payload FIFO, 256 x 128 bits (low and high half)
   * - ``u_dec_fetch0``, ``u_dec_fetch1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``dec_fetch``
     - fetch buffer, 256 x 128 bits (low and high half)
   * - ``u_dec_coef0``, ``u_dec_coef1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``dec_hlift``
     - two coefficient slots, even and odd groups
   * - ``u_dec_line0`` to ``u_dec_line3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``dec_vlift``
     - decoder line buffers

Every macro has one port, and each owner's schedule gives it at most one
access a cycle.
