Encoder front end
=================

The front end turns the input stream into groups of four coefficients for
``enc_group``. Three units work on it in turn:

* ``enc_input`` takes the stream through a registered skid queue, drops the
  beats that belong to no frame, counts lines and beats and level-shifts the
  samples.
* ``enc_vlift`` runs the vertical 5/3 in place in ``u_enc_line0`` to
  ``u_enc_line3`` and sends the s and d row of every beat column on the even
  lines and on the last line.
* ``enc_hlift`` runs the three horizontal levels on each precinct column and
  hands the groups over in coding order, two lanes at a time.

Each unit passes data on with a valid and ready handshake, and a low
``grp_ready`` holds everything back to ``in_tready`` without losing a beat.
Every ready between the units (``px_ready``, ``vl_ready``) is a register, so
no path runs from one unit's ready to another unit's ready or macro
controls. A receiving unit keeps a one-entry skid register for the beat that
arrives in a cycle in which it cannot move on. The clock gates of the input
queue, the vertical stages and the horizontal steps are open while the
reset is asserted, so the reset also clears these registers in a simulation
that starts with the reset already low. Cycle numbers below count
``core_clk`` periods.

Input port
----------

Every input pin goes into a register first. A beat taken in cycle c sits in
the pin register in cycle c + 1 and enters a four-entry queue at the end of
that cycle. ``in_tready`` is itself a register, set for the next cycle only if
the queue would still hold two more beats with no beat leaving it:

.. code-block:: text

   in_tready(c+1) = (entries after cycle c) + in_tready(c) <= 3

It does not look at ``in_tvalid``, and it resets to 0.

Beats leave the queue at its head. Outside a frame a beat with ``in_tuser``
starts one when ``cfg_enc_enable`` is set and ``bist_busy`` is low, and the
frame width, height, budget and base are loaded at that moment. Every other
beat outside a frame is dropped. Inside a frame the counters decide the
position of a beat. ``enc_framing_error`` is set by ``in_tuser`` on any beat
but the first of a frame, and by ``in_tlast`` that differs from the counted
end of line, in either direction. The beat is still taken as data at its
counted position. A one-cycle ``error_clear`` clears the bit, and a new error
in the same cycle wins. Clearing the enable inside a frame has no effect
until the frame ends, because the enable is only looked at when a frame
starts.

The level shift inverts bit 9 of each sample, which gives the signed value
sample - 512. The output register carries the four samples with their beat
and line numbers and the flags below to ``enc_vlift``. It loads in every
cycle in which it is free (``px_valid`` low or ``px_ready`` high), whatever
the queue holds, and only ``px_valid`` depends on the frame logic. The frame
settings are a separate register that follows the configuration outside a
frame and holds from the frame's first beat to its end.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``px_valid``, ``px_ready``
     - 1, 1
     - handshake
   * - ``px_sample``
     - 4 x 10
     - Cb, Y0, Cr, Y1, signed
   * - ``px_beat``, ``px_line``
     - 10, 11
     - position in the frame
   * - ``px_frame_start``
     - 1
     - first beat of the frame
   * - ``px_line_end``, ``px_last_line``
     - 1, 1
     - last beat of the line, line H - 1
   * - ``px_frame_width``, ``px_budget``, ``px_base``
     - 11, 12, 24
     - settings of the frame, valid with ``px_frame_start``

Vertical lifting
----------------

A beat column p is kept in buffer A and buffer B as one 64-bit word each
(Cb, Y0, Cr, Y1, 16 bits each). Even columns are in ``u_enc_line0``
(A) and ``u_enc_line2`` (B), odd columns in ``u_enc_line1`` and
``u_enc_line3``, at address p / 2. The line rules are those of the
specification's vertical wavelet section:

.. list-table::
   :header-rows: 1

   * - line
     - reads
     - writes A, B
     - sends
   * - 0
     - nothing
     - x(0), nothing
     - nothing
   * - 1
     - A
     - 2x(1) - x(0), 4x(0) + 2
     - nothing
   * - odd 2k + 1 < H - 1
     - A, B
     - 2x - A, 4A + B + 2
     - nothing
   * - even 2k + 2
     - A, B
     - x, d = floor((A - x + 1) / 2)
     - s = floor((B + d) / 4), with 2d on line 2, and d
   * - H - 1
     - A, B
     - nothing
     - d = x - A and s = floor((4A + B + 2 + d) / 4)

The last-line sum is the odd-line value v formed from the stored x(H-2) and
d(H/2-2), so both cases share one adder. Stored values stay within 13 bits
and are written sign-extended.

The pipeline has four stages that move together:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 0
     - read of column p presented to both macros of p's parity
   * - 1
     - macro access
   * - 2
     - read data in the wrappers' capture registers, write data and d formed
   * - 3
     - write-back of column p presented, s formed and pushed to the output queue

So the write-back of column p meets the read of column p + 3, which has the
other parity, and a read and a write never meet in one macro. The stages only
move in a cycle in which ``run`` is high, and the macro enables are registers
loaded with the next cycle's stage 0 and stage 3 gated by the next cycle's
``run``. ``run`` is a register too, high for the next cycle when the
two-entry output queue will not be full. A stalled column therefore keeps its
read and its write-back three moving cycles apart, and a capture register is
never overwritten before its stage 2 has used it, because the next read of
the same macro happens two moving cycles later.

When no beat arrives the stages still move with a bubble, so the last pairs
of a frame leave without waiting for the next frame. After a bubble the
columns in flight are no longer consecutive, so a beat does not enter when
it would be read in the same cycle as the write-back of a column of its
parity (stage 2 holds a column of its parity). It then enters one cycle
later. Stage 0 is gated off on line 0, stage 3 on line H - 1, and B is not
written on line 0.

A beat also waits one cycle when stage 0 is empty and stage 1 holds a column
of the other parity. If it entered, the next beat would find that column in
stage 2 with its own parity, wait, and leave a new single bubble behind it.
With the input backed up the pipeline would then take one beat every two
cycles for good. Waiting closes the bubble instead, and the pipeline returns
to one beat a cycle. This rule only delays a beat, so the macro ports are
still protected by the parity check alone.

The beat that enters stage 0 is the head of the input: the skid register
when it is full, else the beat on the ``px_`` port. A head that does not
enter (queue full or parity conflict) is kept in the skid register, and
``px_ready`` is a register set for the next cycle only when the skid will be
empty. The skid loads from the port in every cycle in which it is empty, so
its load enable is one flop. A conflict or a wait therefore costs one input
cycle. ``vl_frame_width``, ``vl_budget`` and ``vl_base`` load when a beat
with ``px_frame_start`` is taken from the port.

Line 0 sends nothing, so ``vl_frame_start`` rides on the first pair of the
frame (line 2, beat 0). The unit's output:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``vl_valid``, ``vl_ready``
     - 1, 1
     - handshake
   * - ``vl_low``, ``vl_high``
     - 4 x 12
     - s row and d row of the beat column, Cb, Y0, Cr, Y1, signed
   * - ``vl_column_beat``
     - 7
     - beat within the precinct column (beat mod 128)
   * - ``vl_row_end``
     - 1
     - last beat of the line
   * - ``vl_frame_start``, ``vl_frame_last``
     - 1, 1
     - first pair of the frame, pair sent on line H - 1
   * - ``vl_frame_width``, ``vl_budget``, ``vl_base``
     - 11, 12, 24
     - settings of the frame, valid with ``vl_frame_start``

Horizontal lifting
------------------

Everything in ``enc_hlift`` moves in steps. A step is a cycle in which a beat
column is taken, or a cycle of the gap that follows a precinct column, and
no step happens while the unit stalls. All lifting registers run on a clock
gated by the step. Beat k of a column is taken in step k, counted from the
column's first beat, and spends one step in an input register before the
engines see it, so every step number below counts from that register.

Beats arrive through a skid register. ``vl_ready`` is a register, set for
the next cycle only when the skid will be empty, and the skid loads from the
port in every cycle in which it is empty. Registers that move only on steps
see a beat as taken whenever the head is valid outside the gap, because a
step never happens during a stall. This keeps the stall logic off the
lifting inputs.

The lifting is done by six engines. Each one forms d from the two samples
it holds and the next even sample (the held even sample at the column's
right edge), and one step later forms s from a registered sum
4 x(2i) + 2 + d(i-1), or 4 x(0) + 2 for the first pair, plus d (2d for the
first pair). So a pair is ready two steps after its right-hand sample, and
the right edge is handled in the step where the next even sample would have
arrived. The engines shared by several components see at most one of them a
step:

.. list-table::
   :header-rows: 1

   * - engine
     - components
     - d formed in step
   * - luma level 1, s row
     - Y
     - k for pair k - 1
   * - luma level 1, d row
     - Y, two steps later
     - k + 2 for pair k - 1
   * - chroma level 1, s row
     - Cb, Cr one step later
     - 2i + 2 (Cb), 2i + 3 (Cr)
   * - chroma level 1, d row
     - Cb three and Cr four steps later
     - 2i + 5 (Cb), 2i + 6 (Cr)
   * - level 2
     - Y, Cb, Cr one step later
     - 2i + 5 (Y), 4i + 8 (Cb), 4i + 10 (Cr)
   * - level 3
     - Y, Cb, Cr
     - 4i + 11 (Y), 8i + 18 (Cb), 8i + 20 (Cr)

The d row is delayed so that level 1 groups of the two rows complete in
different steps. The last coefficient of a column is formed in step N + 13
for a column of N beats.

Each engine registers which component fires in the next step, one step
ahead, from the flags its inputs will hold. The operands of the firing
component are then AND-OR selected from flops, and d is formed as
floor((2 x_odd - x_even - x_next + 1) / 2) in one carry-save stage and one
carry chain.

Each of the 18 bands has a collector, a shift register of four coefficients
on its own gated clock. The band write flags are registers loaded with the
lifting results, so the stall logic starts from flops. After the fourth coefficient the collector holds a
complete group until the band's next coefficient arrives. The bands are
spread over the two lanes:

.. list-table::
   :header-rows: 1

   * - lane
     - bands
   * - 0
     - Y s level 1 high, Y d high, Cr d high, Y level 2 high, Y level 3 high,
       Cb level 3 low and high, Cr level 2 high, Cr level 3 low and high
   * - 1
     - Y d low, Cb s level 1 high, Cb d low and high, Cr s level 1 high,
       Cr d low, Y level 3 low, Cb level 2 high

A lane takes, in every cycle that the output register is free, one complete
group of the column being handed over. A group whose band writes in this
cycle goes first, then the lowest band number. A step waits while a complete
group would be overwritten without being taken. The group index is the
band's offset in coding order (halved for a 128-pixel column) plus the
band's group count, so groups leave out of index order. Band offsets and
group numbers never share a set bit, in full and half columns, so the index
is their OR, and each band's group counter is only as wide as its group
count. The lane grant is one-hot and selects the word and index by AND-OR.
Coefficients are sign and magnitude from the collector on.

The handover counts the column's groups. The transfer that completes 256
(or 128) of them also carries ``grp_end`` with the slot address
base + 8n + j, the budget, ``grp_half`` and ``grp_frame_end``. The count is
compared with the last two values before the grants arrive, so the column
end is two gates after the lane grants. Groups of the next column wait in
their collectors until then. The output register loads in every cycle in
which it is free (a registered busy flag low, or ``grp_ready`` high).

A column of a row is followed by a gap of eight steps before the next one
enters. The next column's first group can meet a full collector no earlier
than step 14 after the last beat, when every coefficient of the previous
column has been collected. The input register delays both columns alike, so
this margin holds. A wait for the previous column's handover
therefore never holds a step that the previous column still needs, so it
cannot lock up. At the end of a row the unit runs steps until its engines
are empty and the row's last column has been handed over, and only then
takes the next beat. The frame settings are loaded when the frame's first
beat is at the head outside the gap. Nothing of the previous frame is left
then and no band writes, so the step cannot stall, and the load does not
wait for the stall logic (an assertion checks this).

Value ranges follow from the input range. Vertical s and d are within
+/-1,023, horizontal level 1 within +/-2,046, level 2 within +/-4,092 and
level 3 within +/-8,184. Registers hold 12, 13 and 14 bits for the three
levels.

Throughput
----------

With ``grp_ready`` held high and no gaps in the input, ``enc_hlift`` takes a
beat in 88.4% of the cycles in which one is offered. A 128-beat column
costs the eight-step gap and about eight stalled steps, mostly where two
groups of one lane fall due together. The odd lines pass ``enc_input`` and
``enc_vlift`` at one beat a cycle, because only even lines and the last line
produce pairs. Without the wait for a single bubble ahead, a stall anywhere
below locked ``enc_vlift`` into one beat every two cycles: in the bench's
1080p60 run (``test=cea1080``) 8,987 of the 23,152 cycles with a backlog had
a parity conflict, and a precinct column of an even line took 262 cycles to
enter with the packer idle and 333 with it running. The registered readies cost no throughput, because every
receiver holds the beat it could not take in its skid register. The input
register of ``enc_hlift`` adds one step to the flush at the end of a row,
which matters only where two rows follow each other (the last two lines of a
frame).

Timing
------

Every ready between the units and every load enable of more than 64 flops
comes from a flop or one gate. The deepest remaining paths are the lifting
arithmetic in ``enc_hlift`` (operand selection, one carry-save stage and one
carry chain, and the low-pass sum followed by the sign and magnitude
conversion into the collectors).

Verification
------------

A scratch testbench drove the three units with a two-cycle SRAM model,
random gaps on ``in_tvalid`` and random ``grp_ready``. It compared every
group word, index, slot address, budget, ``grp_half`` and ``grp_frame_end``
with the reference model. The frames were 256 x 4, 384 x 6, 512 x 8,
640 x 4, 1,920 x 4 and 1,664 x 6, with random, full-scale, near-flat and
checkerboard content. Further cases covered a wrong ``in_tlast``,
``in_tuser`` inside a frame, a frame start during ``bist_busy``, the enable
cleared inside a frame followed by a whole frame offered while disabled, and
a reset in mid-traffic with a beat offered through it. The runs used
Verilator (48 runs over four sets of frame contents) and, for a few cases,
Icarus with four-state values and a check that no control output is unknown
after reset. All runs passed. Two altered copies of the RTL (the parity
check of ``enc_vlift`` removed, lane 1 of ``enc_hlift`` never granted) made
the testbench fail. No formal proof covers the schedule of the shared
engines or the column gap. Assertions in ``enc_hlift`` check the engine
schedule, the registered fire and band write flags against their
combinational form, the stall rule, the frame start and the group index,
and one in ``enc_vlift`` checks the macro ports.

The wait for a single bubble ahead changes only when beats enter, so only
the backlog shows it: without it ``test=cea1080`` measures 1,101 beats and
fails against the specification's 1,024, and every other run passes. The figures come from the bench's 1080p60 run
(``test=cea1080``, two frames of 1,920 x 6) and its workload run
(``test=workload``, full input rate), with C set in a copy of the top for
4 and 16:

.. list-table::
   :header-rows: 1

   * - figure
     - C
     - without the wait
     - with the wait
   * - ``enc_max_backlog_beats``
     - 4, 8, 16
     - 1,106, 1,101, 1,096
     - 649, 610, 610
   * - ``enc_cycles_per_precinct``
     - 4, 8, 16
     - 410.5, 383.5, 383.0
     - 410.5, 383.5, 383.0

The workload's period does not move because at full input rate the limit is
the write side of the precinct ping-pong (see the encoder back end notes).
