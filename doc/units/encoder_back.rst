Encoder back end
================

The back end takes the groups of a precinct from ``enc_hlift`` and writes the
precinct's 2,048-bit slot to the frame store. Five units work on it in turn:

* ``enc_group`` forms each group's bit-plane count (GCLI), writes the group
  into the precinct ping-pong and keeps track of the two slots.
* ``enc_rate`` sums the cost of all 16 truncation levels over the precinct and
  picks the smallest level that fits the budget.
* ``enc_pack`` reads the groups back in coding order and packs the slot into
  128-bit words.
* ``enc_payload`` is the payload FIFO in ``u_enc_pay0`` and ``u_enc_pay1``.
* ``enc_axi_write`` writes each slot with one 16-beat INCR burst and counts
  frames.

Cycle numbers below count ``core_clk`` periods. Only ``enc_group`` and
``enc_axi_write`` face other units; everything between them is internal to
the back end.

Precinct ping-pong
------------------

The two slots of the ping-pong alternate with every precinct, starting at
slot 0 after reset, in ``enc_group``, ``enc_rate`` and ``enc_pack`` alike.
Group g of the precinct in slot s is stored in ``u_enc_prec0`` when g is even
and in ``u_enc_prec1`` when g is odd, at address 128s + g/2. ``enc_group``
drives every pin of both macros: its own writes and the packer's reads, which
the packer announces one cycle ahead on ``pack_read_next`` and
``pack_read_address``. The packer reads the two macros in turn, one group a
cycle, and a macro is written only in a cycle in which it is not read.

A slot passes through three owners:

#. ``enc_group`` fills it. ``grp_ready`` stays low while the next slot to
   fill is still held by the packer.
#. Once the end of the precinct has been taken and no queue entry of the slot
   is left, ``slot_written`` shows it to the packer.
#. The packer releases it with ``pack_slot_free`` in the cycle after its last
   read has been presented.

Group intake
------------

``enc_group`` has one queue of four entries for each lane. An entry holds the
group word, its macro and its address. Every entry is clocked through its own
``clock_gate``, so the 584 entry flops need no hold multiplexer. Each cycle a
lane offers the entry behind the one that is being written, and each macro
takes the offer that targets it if the packer does not read it in that cycle.
When both lanes offer the same macro the fuller lane goes first. The entry in
its write cycle leaves the queue at the end of that cycle.

The choice starts from registers. Each lane keeps a pointer to its offered
entry, a valid bit and the macro of that entry, and one more register says
which lane is fuller. All of them are loaded with next-cycle values, with a
bypass for a group that is written into the offered entry in the same cycle.
In the cycle of the choice the offered word is loaded into the macro's
``prec_write_data`` register together with the address and the write enable,
so every pin of both macros comes straight from a register.

``grp_ready`` is a register. It is set for the next cycle only if both lanes
could take a group, the slot to fill is free and ``enc_rate`` has room for
the rows that the counts on their way can still form (``rate_space``).

The GCLI of each lane is the bit length of the OR of the four magnitudes. It
goes to ``enc_rate`` registered, with the precinct's budget, slot address,
size and frame end at the end of the precinct.

Rate loop
---------

``enc_rate`` collects the counts in arrival order, four to a row of 16 bits,
and queues the rows in an eight-row queue. The order does not matter, since
only the sum over the precinct is used. The engine sums all 16 truncation
levels while the precinct arrives. It has one 13-bit accumulator for each
level and C cost lanes (C = ``CANDIDATES_PER_PASS``). A row is read from the
queue 16/C times in consecutive cycles, as soon as it has been queued, and
then dropped. Read p of a row (p = 0 to 16/C - 1) covers the levels pC to
pC + C - 1 and adds into their accumulators.

The cost of a group at level t is counted in units of 4 bits: 1 when
GCLI <= t, else GCLI - t + 2. A precinct fits at level t when
8 + 4 S(t) <= B, that is S(t) <= floor((B - 8)/4).

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - row read from the queue head
   * - 2
     - cost units of the four groups for C levels, sums of two pairs (6 bits)
   * - 3
     - sum of the pair sums (7 bits), and a registered load strobe for the
       accumulators of read p
   * - 4
     - accumulate (13 bits, one register per level)
   * - evaluate
     - compare all 16 sums with the limit
   * - decide
     - smallest fitting level (15 if none fits), handed to the packer

The engine works on one precinct at a time, in slot order. Its choice stays
in the output register until the packer takes it with ``rate_accept``. The
accumulators are cleared in the cycle after the decision, from a register,
and the next precinct's first sum reaches them three cycles later at the
earliest. The next precinct's rows can be queued meanwhile, and
``rate_space`` holds ``enc_group`` off when the queue could overflow.

With the groups arriving at two a cycle and the packer busy, the fill is
limited to one group a cycle by the ping-pong's free cycles, so a row arrives
every four cycles. At C = 4 the engine needs four cycles a row and at C = 8
two. In the period runs below the choice followed the precinct's end at the
input of ``enc_rate`` by 9 cycles at C = 16, 10 at C = 8 and 18 to 24 at
C = 4, well inside the packing of the precinct before.

Rate schedule and the candidate count
-------------------------------------

The specification (Throughput and schedule) describes a different schedule:
a first pass of C candidates while the groups arrive, then 16/C - 1 further
passes of 64 cycles over a GCLI table with one bank for each slot, run while
the previous precinct is packed. ``enc_rate`` has no GCLI table. Every level
is summed while the groups arrive, for these reasons:

* The table holds 2 x 256 groups of 4 bits, 2,048 flops with no macro
  planned for it, plus a read multiplexer of four groups a cycle. The on-the-fly
  sums need 16 accumulators of 13 bits, that is (16 - C) x 13 flops more than
  a single pass of C levels, at most 156 at C = 4. The row queue that
  replaces the table holds 8 x 16 bits.
* The choice is ready a few cycles after the precinct's last count, so the
  packer never waits for further passes and no bank has to be kept for each
  slot. The queue holds eight rows, so the delay is at most about
  8 x 16/C + 8 cycles (40 at C = 4). The largest delays measured were 27
  cycles at C = 4, 10 at C = 8 and 9 at C = 16.

This changes what ``CANDIDATES_PER_PASS`` sets:

* C is the number of cost lanes that work in one cycle. It no longer sets a
  number of passes over stored counts.
* A row of four groups holds the engine for 16/C cycles, so the engine takes
  C/4 groups a cycle: one at C = 4, two at C = 8 and four at C = 16.
* There are 16 accumulators for every C, and the chosen level does not
  depend on C.
* At C = 8 and 16 the encoder period is set by the packer, 259 cycles a
  precinct plus the waits of the ping-pong and the row queue. At C = 4 the
  engine is slower than an intake of two groups a cycle and ``rate_space``
  holds ``enc_group`` off for a few cycles a precinct (263 cycles against 260
  in the period runs; 440.4 against 429.2 at C = 8 in bench
  ``test=workload`` at full input rate).
  Above C = 8 there is nothing to gain, because the free cycles of the
  ping-pong limit the intake to about one group a cycle while the packer
  runs.
* C therefore sets the area of ``enc_rate`` (cells below) and the rate of
  intake, and the legal values stay 4, 8 and 16.

In the specification, the encoder period bullet of Throughput and schedule
then reads: the packer takes one group a cycle, 256 cycles a full precinct,
and every truncation level is summed while the groups arrive, C levels a
cycle, so the choice is ready within 8 x 16/C + 8 cycles of a precinct's last
group and the period is set by the packer for C = 8 and 16.

Packer
------

The sequencer of ``enc_pack`` takes a choice when its slot is written and
``enc_axi_write`` can hold two more descriptors. It then plans a header token,
one group token a cycle for the 256 (or 128) groups and an end token. A group
planned in cycle p is read in p + 1 and reaches the wrapper's capture
register in p + 3. After the end token the sequencer returns to idle, where
it can take the next precinct at once, so a precinct takes 259 cycles.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - field 1
     - macro select by group parity, GCLI, sign bits (a zero magnitude gives
       sign 0)
   * - field 2
     - planes GCLI - 1 down to 0 moved to the top of the field, four bits
       each, coefficient 0 first, the number of planes kept (GCLI - t) and
       whether GCLI is above t
   * - field 3
     - planes below t cleared and the field length (4, or 8 + 4(GCLI - t),
       at most 64 bits). The header token gives t in an 8-bit field, the end
       token an empty one.
   * - place
     - new offset (7 bits) and the flag of a field that crosses into the next
       word; field shifted by offset bits 1:0
   * - shift
     - field shifted by offset bits 3:2
   * - align
     - field shifted by offset bits 6:4, split into the part for the current
       word (128 bits) and the part for the next one (63 bits)
   * - assemble
     - part merged into the current word, or the finished word sent and the
       next one started from the rest

The only loop is the 7-bit offset adder in the place stage. Each shift stage
has at most three multiplexer levels behind registered selects, and the
current word is loaded under the control of two registered flags. A field of
at most 64 bits crosses at most one word boundary. A word is valid in
``word_data`` for one cycle and ``enc_payload`` registers it. The group in
the capture register in cycle c reaches the current word in c + 7.

The end token carries an empty field. It sends the current word when the
offset is not zero and pushes a descriptor with the slot address, frame end
and the number of words sent, 1 to 16. It can follow a finished word in the
next cycle, so two words can be sent in consecutive cycles. The zero fill of
the slot is not written to the payload FIFO.

Because the next precinct can enter the pipeline while this one finishes, the
tail keeps its own copies of t and the slot address. They are loaded when the
header token reaches the capture stage, and the descriptor is loaded when the
end token passes it.

Payload FIFO
------------

``u_enc_pay0`` holds bits 63:0 and ``u_enc_pay1`` bits 127:64 of each word,
with the same address and enables. Every macro input comes from a register
of ``enc_payload``. The packer's words have priority: a word sent in cycle c
is registered with its address and write enable in c and written in c + 1.
A read is started only in a cycle with no word and only if the three-entry
prefetch can hold every word in flight, so a stalled W channel never loses
data. Read data goes to the W channel straight from the capture registers
when the prefetch is empty. Every arrival is also written into the prefetch
entry at the tail, which the read reservation keeps free, and the tail only
moves when the word stays. The 128-bit load therefore waits for no pop
decision.

With W ready every cycle, reads run one a cycle. A burst shows a gap only
when the packer writes several words during it.

AXI write master
----------------

``enc_axi_write`` keeps up to four descriptors. Address, data and response
each have their own pointer into them. ``wr_awready``, ``wr_wready``,
``wr_bvalid`` and ``wr_bresp`` go into registers at the pins, so the master
sees each handshake one cycle after it took place.

* AW is loaded as soon as a descriptor is present: the slot address with
  bits 7:0 zero, AWLEN 15, AWSIZE 4 (16 bytes), AWBURST INCR.
  ``wr_awvalid`` is the valid of that register, gated off in the cycle after
  the handshake, which is the first cycle in which the registered ready shows
  it. The next address is loaded in that cycle at the earliest, so two AW
  transfers are at least two cycles apart.
* W beats 0 to n - 1 come from the payload FIFO and beats n to 15 are zeros,
  where n is the descriptor's word count. WSTRB is all ones and WLAST marks
  beat 15. W may lead AW. Two holding registers form a skid buffer with a
  head pointer and a count of 0 to 2 beats. The head register holds the beat
  shown in the cycle before. The pins show the other register when the
  registered ready says that this beat was taken, and the head register
  otherwise. With ``wr_wready`` high in every cycle a burst runs one beat a
  cycle. Whether the next beat is zero fill is decided a cycle ahead, so
  ``beat_ready`` comes from registers through two gates.
* ``wr_bready`` is high from the first cycle after reset. A response frees
  the oldest descriptor one cycle after its handshake. ``enc_frames`` counts
  up when it belongs to the last precinct of a frame, and a response other
  than OKAY sets ``enc_bresp_error``, which ``error_clear`` clears. A
  response that arrives together with the clear wins.

``wr_awvalid`` is one gate after its registers, and ``wr_wvalid``,
``wr_wdata`` and ``wr_wlast`` are one 2:1 multiplexer after theirs, with a
select formed by two gates from registers. The 129-bit data select is formed
from its own inverted copies of the ready, shown-valid and head registers,
so its buffer tree does not delay the handshake logic, and an assertion
keeps the copies in step. Every other output comes straight
from a register. With the ready inputs registered at the pins, no output
register alone can hold a beat for exactly as long as the slave stalls it
without losing a cycle after every beat, so this one gate is the price of
full rate. Every port output is low in reset. Two status outputs are
registered as well.

.. list-table::
   :header-rows: 1

   * - output
     - high while
   * - ``write_outstanding``
     - a descriptor has been pushed and its write response has not arrived
       (this covers AW, W and B)
   * - ``enc_back_busy``
     - a precinct is anywhere between ``enc_group`` and its write response

Internal signals
----------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from, to
     - meaning
   * - ``gcli_valid``, ``gcli_value``
     - 2, 2 x 4
     - group, rate
     - count of each lane's group
   * - ``gcli_end`` with ``gcli_slot_address``, ``gcli_budget``,
       ``gcli_half``, ``gcli_frame_end``
     - 1, 24, 12, 1, 1
     - group, rate
     - end of the precinct and its data
   * - ``rate_space``
     - 1
     - rate, group
     - the row queue can take the rows still on their way
   * - ``rate_valid``, ``rate_accept``
     - 1, 1
     - rate, pack
     - choice ready, taken (a one-cycle strobe)
   * - ``rate_truncation``, ``rate_slot``, ``rate_half``,
       ``rate_slot_address``, ``rate_frame_end``
     - 4, 1, 1, 24, 1
     - rate, pack
     - the choice and its precinct
   * - ``slot_written``
     - 2
     - group, pack
     - slot fully in the ping-pong
   * - ``pack_read_next``, ``pack_read_address``
     - 2, 8
     - pack, group
     - read of the next cycle
   * - ``pack_slot_free``, ``pack_slot``
     - 1, 1
     - pack, group
     - slot released
   * - ``word_valid``, ``word_data``
     - 1, 128
     - pack, payload
     - slot word, valid for one cycle
   * - ``desc_push``, ``desc_address``, ``desc_frame_end``, ``desc_words``
     - 1, 24, 1, 5
     - pack, axi
     - slot written to the payload FIFO
   * - ``desc_ready``
     - 1
     - axi, pack
     - room for two more descriptors
   * - ``beat_valid``, ``beat_data``, ``beat_ready``
     - 1, 128, 1
     - payload, axi
     - W data, taken when both are high
   * - ``group_busy``, ``pack_busy``
     - 1, 1
     - group and pack, axi
     - terms of ``enc_back_busy``

``enc_group`` and ``enc_rate`` also take ``test_enable`` for their clock
gates, which is tied to ``scan_en``.

Measured figures
----------------

A unit testbench drove the five units with the wrapper's read timing,
random groups, AXI backpressure on all three channels, error responses and
core resets in mid-traffic, and compared every slot, slot address, AXI field
and chosen level with the reference model at C = 4, 8 and 16. It also checks
that AW and W hold their valid and payload until the handshake. To measure
the period, groups were offered two a cycle with no backpressure, and the
cycles between packer starts were averaged over the last 27 of 32
precincts.

.. list-table::
   :header-rows: 1

   * - group order on the two lanes
     - C = 4
     - C = 8
     - C = 16
   * - consecutive groups on the two lanes
     - 263
     - 260
     - 260
   * - each lane a run of consecutive groups
     - 263
     - 260
     - 260
   * - random order
     - 296
     - 289
     - 289
   * - all even groups first, then all odd groups
     - 381
     - 382
     - 381

The period does not depend on the picture or the budget. The last row is a
bound rather than a case: with every group aimed at one macro, only the
cycles in which the packer reads the other macro can take a write.
``enc_hlift`` sends the groups of a band in index order on one lane, which
is close to the second row.

In the full design the groups come from ``enc_hlift``, and the groups of a
band that complete together share a group number and therefore a macro (the
three luma level 1 bands every four beats, the six chroma level 1 bands
every eight). Each macro then receives its groups in bursts, while it can
take only every other cycle during packing. The bench's workload run
(``test=workload``, full input rate) gives 383.5 cycles a precinct at C = 8,
against 320 in the requirements. We counted the packer's read cycles, in
each of which exactly one macro is free for a write:

.. list-table::
   :header-rows: 1

   * - run
     - free write cycles
     - written
     - no group for that macro queued
     - group queued behind one for the other macro
   * - ``test=cea1080``
     - 11,520
     - 7,058
     - 1,962
     - 2,500
   * - ``test=workload``
     - 8,192
     - 3,584
     - 3,332
     - 1,276

Most cycles without a queued group fall in odd lines, where no groups
arrive. The last column is the head-of-line loss of the lane queues. In
scratch copies of the RTL (not kept) we measured other intakes at C = 8:

.. list-table::
   :header-rows: 1

   * - intake
     - entries
     - ``enc_group`` cells
     - ``enc_max_backlog_beats``
     - ``enc_cycles_per_precinct``
   * - one queue a lane (this RTL)
     - 8
     - 1,444
     - 610
     - 383.5
   * - one queue a lane and macro
     - 8
     - 1,947
     - 614
     - 388.0
   * - one queue a macro, two write ports
     - 8
     - 2,131
     - 608
     - 384.5
   * - one pool a lane, oldest group for each macro
     - 8
     - 2,028
     - 426
     - 336.5
   * - one queue a lane and macro
     - 16
     - 3,281
     - 401
     - 331.5
   * - one queue a lane and macro
     - 32
     - 6,612
     - 349
     - 315.0

At full input rate the write ports bound the period: with one read a cycle
during packing and writes only in even lines, a pair of precincts needs
E + O cycles with O at least 256 (the odd line) and E at least 384 (512
writes and the 256 reads that do not fit into the odd line, two accesses a
cycle). That is 320 cycles a precinct, unless groups are held across lines,
which only the 32-entry intake does. The pool intake closes most of the gap
at the same flop count. It is not built, because it adds about 580 cells
and because with it the workload run fails its check of STATUS inside both
frames. That check needs the output inside its window when the input has
reached 1.25 frames, which depends on the relative speed of the two
directions and holds at the present encoder speed.

With ``wr_wready`` high throughout, every burst took 16 cycles in runs of
24 precincts on uniform content, and one burst in 40 took 17 cycles on mixed
content, where the packer wrote a word during the burst.

Each unit was synthesized alone with Yosys on the slow-corner library
(1.08 V, 125 C). The slack comes from a mapping with ABC's delay script,
timed with OpenSTA at 8.695 ns with 0.26 ns uncertainty, without wires and
with every input and output at the clock edge. It leaves out wire delay and
the buffering of large fanouts, so it is a check of logic depth and not a
prediction for the placed block. Cells and flops come from a plain mapping
without buffers.

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack (ns)
     - cells
     - flops
   * - ``enc_group``
     - 3.28
     - 1,444
     - 822
   * - ``enc_rate`` at C = 4, 8, 16
     - 4.82, 4.52, 4.84
     - 3,285, 3,565, 3,907
     - 627, 690, 781
   * - ``enc_pack``
     - 4.20
     - 3,277
     - 951
   * - ``enc_payload``
     - 5.65
     - 1,969
     - 555
   * - ``enc_axi_write``
     - 5.55
     - 1,573
     - 462
