Reference model and schedule bounds
===================================

The reference model in ``model/wfs_model.py`` computes, bit for bit, what the
encoder writes into the frame store and what the decoder sends for a window.
It is written from the specification alone, in plain Python with integer
arithmetic (``>>`` on a negative integer is a floor, as the specification's
formulas need). The testbench cases in ``tests/cases/`` come from it, and
``model/check_vertical.py`` and ``model/cycle_model.py`` check the two
properties that the specification rests on: the in-place vertical scheme and
the 1080p60 schedule.

Functions
---------

.. list-table::
   :header-rows: 1

   * - function
     - job
   * - ``forward_53``, ``inverse_53``
     - 1-D 5/3 lifting with symmetric extension; the inverse clips every
       formed value when given a range
   * - ``vertical_plain``
     - plain vertical 5/3 over whole columns
   * - ``vertical_in_place``
     - the encoder's line-by-line scheme with buffers A and B, returning each
       pair with the line in which it is sent
   * - ``vertical_inverse``
     - decoder vertical inverse with the sample clip, over the fetched pairs only
   * - ``forward_horizontal``, ``inverse_horizontal``
     - three levels on the s row, one on the d row, bands in coding order
   * - ``precinct_coefficients``, ``precinct_rows``
     - one precinct's 4P coefficients (Y, Cb, Cr) and their inverse
   * - ``group_word``, ``gcli``, ``precinct_cost``, ``choose_level``
     - buffer word, bit-plane count, cost and truncation choice
   * - ``pack_precinct``, ``unpack_precinct``
     - slot bits, and their decoding with the 2,047-bit bound and the overrun rule
   * - ``encode_frame``
     - frame of beats, W, H and budget to ``{8n + j: 16 beats of 128 bits}``
   * - ``fetch_list``, ``decode_window``
     - the decoder's precinct list, and the window's output beats from those
       slots alone

``decode_window`` builds its rows only from the slots in ``fetch_list``, and
fails if a window line needs anything else, so every case also checks that
the fetch list of the specification is sufficient.

Interpretation of the specification
-----------------------------------

Where the specification leaves a detail open, the model takes the following
reading. Each one changes slot bits or output samples, so the RTL must follow
the same reading.

* A sign bit is the sign of the original coefficient, also when its
  magnitude truncates to zero. Such a coefficient decodes as 0.
* The GCLI field always holds the group's true bit-plane count, also when it
  is at or below t.
* A precinct fits when its cost is at most the budget (equal fits).
* The decoder ignores header bits [7:4].
* The overrun rule covers the 4-bit GCLI field too. With the pointer at p, a
  group overruns when p + 4 > 2,048, or when its GCLI is above t and
  p + 8 + 4(GCLI - t) > 2,048. A GCLI of 15 read from a slot is decoded as
  written (15 - t planes).
* In the inverse horizontal transform every value formed by a lifting step is
  clipped at once and the clipped value is used by the later step. Level 3
  and level 2 outputs are clipped to [-32768, 32767], level 1 outputs (the s
  and d rows) to [-2048, 2047], including the even samples from which the
  odd samples of level 1 are formed. Dequantized values are clipped to
  [-32768, 32767] first, which changes nothing because a magnitude has 15 bits.
* In the inverse vertical transform x(2n+1) is formed from the clipped x(2n)
  and x(2n+2), and x(H) = x(H-2) is the clipped value.
* At the last line the encoder writes nothing back. The buffers' content after
  the frame is never read (line 1 does not read B).
* The model clips a budget to 1,040 to 2,048 bits, as the ``BUDGET`` register does.

Vertical proof
--------------

``check_vertical.py`` runs the line-by-line scheme and the plain 5/3 on
frames of every even height from 4 to 40, with 400 sample columns each
(extremes, alternations, steps, single pixels at the first and last lines,
and random columns). Buffer B starts with random values between -3,000 and
3,000 to stand for an earlier frame or BIST data. It compares every s(n) and
d(n), checks that each pair is sent once, in order, in line 2n + 2 (the last
pair in line H - 1), and checks that the decoder's vertical inverse restores
every line exactly. It also runs the whole chain at t = 0 (vertical,
horizontal, group words, inverse with the decoder's clips) on three frames,
and 200 sparse slots through the slot format and back.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``python3 model/check_vertical.py``
     - 7,600 columns, 0 mismatches, lossless chain 0 mismatches, exit 0
   * - ``--inject stale_edge`` (v = 4x(0) + B + 2, s(0) by the general rule)
     - 7,636 mismatches, s(0) = 138 instead of 200 on the column 100, 300, 100, exit 1
   * - ``--inject s0_rule`` (s(0) = floor((v + d(0)) / 4))
     - 5,874 mismatches, exit 1
   * - ``--inject last_odd`` (last pair from the mirrored line, one line late)
     - 6,206 mismatches, exit 1
   * - ``--inject coefficient_flip`` (one coefficient bit changed before the inverse)
     - lossless chain 6 mismatches, exit 1

The check is randomized, not exhaustive. A coefficient search over extreme
and random rows gave a largest magnitude of 2,733, so the bound of 2^14 holds
with room; ``precinct_coefficients`` asserts it on every precinct it forms.

Encoder schedule
----------------

``cycle_model.py`` steps the encoder one core cycle at a time against
CEA-861 1080p60 input timing. A beat slot is 1.5488 cycles (115 MHz against
74.25 MHz), a line is 1,100 slots of which 960 carry beats, and a line pair
is 3,407.4 cycles. The frame has 1,080 active lines and 45 blanking lines.
The model follows these rules:

* A beat is accepted in a cycle when the source has one waiting and nothing
  below stops it. The backlog is the number of beats sent by the source and
  not yet accepted.
* Lines 2, 4, ..., H - 2 and line H - 1 produce precincts. Each of their
  beats yields two groups, one for each precinct macro.
* The first beat of a column claims one of the two precinct slots, and waits
  while both are held.
* Groups are written through a queue for each macro. A group can be written
  a fixed latency after its beat (48 cycles by default, the time from a
  column's last beat to its last groups, which include the level 3 bands).
  The queues and the pipeline hold at most latency + 8 groups a macro, and
  the input stops when either is full.
* The packer reads group g of its precinct from macro g mod 2, one a cycle,
  and a write goes only to the macro that is not read in that cycle. While
  the packer runs, the groups of the column being received are therefore
  written at one a cycle, and the input runs at half a beat a cycle at most.
* A precinct is complete when its last group is written. Its extra rate
  passes, 64(16/C - 1) cycles, start when it is complete and the previous
  precinct's passes are done, and packing starts 4 cycles after the passes
  and after the previous packing ends. A slot is free when its packing ends.
* The payload FIFO and the AXI write port never hold the packer back.
* Every precinct macro and line-buffer macro is checked for at most one
  access a cycle.

Derivation. In an even line the input is limited to 0.5 beat a cycle by the
write port while the source sends 1 / 1.5488 = 0.6457 beat a cycle, so the
backlog grows by about 0.146 beat a cycle over the 1,487 active cycles, to
about 217 beats, and drains in the following odd line at 0.354 beat a cycle.
Slot waits at the start of a column add to it. The frame's last two lines
both produce precincts, so 1,920 beats arrive in 3,191 cycles while at most
1,595 can be accepted. That gives at least 325 beats, and with the backlog
carried from line H - 3 and the slot waits the model reaches 568 beats, the
largest in the frame. It drains in the vertical blanking, and the next frame
starts with no backlog. A pair needs at least 1,920 + 960 = 2,880 cycles of
input against 3,407, so the backlog stays bounded only while the packer and
the rate passes keep up with the slots.

.. list-table::
   :header-rows: 1

   * - case (latency 48 unless stated)
     - largest backlog (beats)
     - backlog at next frame
     - largest bounded packer period (cycles)
   * - C = 16
     - 427
     - 0
     - 367
   * - C = 8
     - 568
     - 0
     - 356
   * - C = 4
     - 769
     - 0
     - 264
   * - C = 4, extra passes before packing (period 448)
     - 133,884
     - 95,779
     - none
   * - C = 8, latency 0 / 24 / 96
     - 478 / 522 / 651
     - 0
     -
   * - C = 4, latency 0 / 24 / 96
     - 705 / 730 / 18,584
     -
     -
   * - C = 16, latency 0 / 24 / 96
     - 336 / 368 / 474
     - 0
     -

The largest bounded period is the longest packer period for a full precinct
at which the backlog at the start of the even lines stops growing over a
400-line frame. The largest latency at which the backlog stays bounded is 65
cycles at C = 4, 186 at C = 8 and 284 at C = 16. At C = 4 the margin is
small: the 192 cycles of extra passes delay each packing, and with two slots
that delay holds back the input of the column after next.

We propose that the specification states these bounds:

* The source must absorb a backlog of 1,024 beats (``enc_max_backlog_beats``
  at most 1,024 in the bench's 1080p60 run). The model gives 568 at C = 8.
* The bound holds for C = 8 and C = 16 with a beat-to-group latency up to
  96 cycles, and for C = 4 only up to 48 cycles.
* The backlog is empty when the next frame starts.

Decoder schedule
----------------

The decoder model fetches one 16-beat burst at a time into a 16-slot fetch
buffer (40 cycles of read latency), unpacks one group a cycle into one of two
coefficient slots, and lets the inverse horizontal transform read the slot one
group a cycle, macros in turn, with the unpacker's writes going to the other
macro through a 4-entry queue per macro. The inverse vertical transform then
takes one beat column a cycle. For pair k + 1 it forms x(2k + 1) and
x(2k + 2) and overwrites x(2k), so it waits until line 2k has sent that beat.
Line 2k + 1 is therefore sent from pair k + 1, which is unpacked while lines
2k and 2k + 1 go out. The output stream sends a beat when it is ready and the
display has asked for it, and the lag is the number of beats the display has
asked for and not received.

Derivation. Unpacking a pair takes 7.5 x 256 = 1,920 cycles, against 3,407
cycles for the two lines it serves. Column j of line 2k + 1 is due 1,704 +
198j cycles after line 2k starts and column j of pair k + 1 is formed by
about 256(j + 1) plus the pipeline, which is earlier for every column, so
the steady state has no lag. Only the start of the frame needs a lead: pair
0 must be through before line 0 is sent.

.. list-table::
   :header-rows: 1

   * - display line 0 due after the decoder's frame start
     - largest lag (beats)
   * - 76,883 cycles (45 blanking lines and one horizontal blanking)
     - 0
   * - 1,284 cycles or more
     - 0
   * - at the first beat the decoder offers (sink locks to it)
     - 375
   * - at the frame start (0 cycles)
     - 689

Pair 0 is through 2,317 cycles after the frame start in the model. We propose
that the specification states: the lag is 0 (``dec_max_lag_beats`` = 0) when
display line 0 is due at least 2,048 cycles after the decoder's frame start.
A decoder that sends line 0 as soon as its first column is ready, with the
display locked to that beat, lags by about 375 beats at line 0. The RTL needs
a longer lead, 2,120 cycles from the decoder's first read address of the
frame at the model's read latency of 40 cycles (bench ``test=cea1080``).

Test cases
----------

``model/gen_cases.py`` writes the testbench cases (see the README in
``tests/cases``). The frame of each case is seeded and the files are the same
on every run. Every case decodes without overrun, and ``lossless_256x4``
asserts t = 0 in every slot and an output equal to its input.

.. list-table::
   :header-rows: 1

   * - case
     - frame
     - budget
     - window (x, y, w, h)
     - levels t
   * - ``noise_512x8``
     - uniform noise
     - 2,048
     - full
     - 9
   * - ``lossless_256x4``
     - flat with single-step dots
     - 2,048
     - full
     - 0
   * - ``full_1920x6``
     - uniform noise, half last column
     - 2,048
     - full
     - 8 to 9
   * - ``window_768x12``
     - noise, ramps, flat, full-scale steps
     - 2,048
     - 130, 3, 384, 6
     - 7 to 9
   * - ``budget_min_512x4``
     - uniform noise
     - 1,040
     - full
     - 11
   * - ``edge_384x10``
     - mixed, half last column
     - 2,048
     - 256, 8, 128, 2 (last pair)
     - 3 to 9
   * - ``top_384x10``
     - the same frame
     - 2,048
     - 0, 0, 384, 1
     - 3 to 9
   * - ``smooth_1920x4``
     - smooth ramps
     - 2,048
     - full
     - 0 to 1
   * - ``noise_1920x16``
     - uniform noise, half last column
     - 2,048
     - full
     - 8 to 9

Limits of the models
--------------------

* The vertical proof and the coefficient bound are randomized, not exhaustive.
* Truncation levels 10, 12 to 15 and the overrun path appear in no generated
  case. The overrun rule is exercised only by hand-made slots.
* The encoder cycle model keeps each group's write time fixed when the input
  stops, where a frozen pipeline would delay it, and it models no payload
  FIFO or AXI back-pressure. The decoder model covers the full 1080p60
  window only, and a window starting below line 0 needs a longer lead because
  it fetches one pair above.
