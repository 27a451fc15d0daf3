Bixbyite-WFS integration notes
==============================

The slice is one flat hard block, ``bixbyite_wfs``, placed four times on the
controller. These notes give what the chip needs from the block and what the
block needs from the chip. Positions that follow the layout are not typed in
here: ``make views`` writes them from the final database, and the figures
of the run that was handed off stand in the last section.

Hand-off views
--------------

``make views`` builds every view from the final database and writes it to
``build/bixbyite_wfs/views/``. ``make check-views`` compares each view with
that database (see the checks notes, Hand-off views check).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``bixbyite_wfs.gds``
     - the filled layout, top cell ``bixbyite_wfs``
   * - ``bixbyite_wfs.lef``
     - abstract: outline, signal pins as placed, supply pins at the taps,
       obstructions
   * - ``bixbyite_wfs_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of the functional mode at each corner
   * - ``bixbyite_wfs.v``
     - final netlist, without fill and decap cells
   * - ``bixbyite_wfs_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of every signal net at each corner
   * - ``bixbyite_wfs_func.sdc``, ``_scan_shift.sdc``, ``_mbist.sdc``
     - the block's constraints in each mode, after the clock tree
   * - ``bixbyite_wfs_pins.txt``
     - the pin order file: every signal pin west to east with its direction,
       layer and centre, generated from the database

Outline and pins
----------------

The outline was frozen at RTL freeze (Bixbyite-WFS specification, RTL
freeze) and is 3,530.40 x 2,211.30 um, origin at the lower left corner.
Every signal pin is on the south edge, west to east in this group order:
input stream, output stream, AXI write, AXI read, register port, then core
clock, reset and test. Bits are in ascending order inside a bus. The order
is fixed by ``flow/pin_order.txt``, which the floorplan reads, and the video
fabric is laid out from the same file. It never moves.

Each pin is a 0.26 x 1.0 um shape touching the south edge, on Metal2 and
Metal4 in turn, 2.4 um from the pin before it, so each layer has a pitch of
4.8 um. The clock pins are on Metal4 with three free slots on either side.
The positions are in ``bixbyite_wfs_pins.txt`` and in the LEF. The chip
reaches the pins from the south only: the abstract obstructs Metal1 to
TopMetal1 over the whole outline, with a gap of one spacing around each pin.

Supply
------

The grid uses Metal1 rails, Metal5 straps and TopMetal1 straps, and
nothing of the block is above TopMetal1. Every macro has TopMetal1 straps of
its own over its supply windows, so the straps do not stand at a regular
pitch. Supply enters at five taps per rail on TopMetal1, each on the
nearest strap of its net: one at the centre of the core, a west pair at a
quarter of its width and an east pair at 0.82 of it (the decoder's half
draws more), both pairs at a quarter and three quarters of its height, with
every VSS tap 50 um above its VDD tap. The taps are the only supply pins of
the abstract: each is a 15 x 15 um square of TopMetal1 on its strap, and
every other part of TopMetal1 is obstructed. The drop analysis of sign-off
takes the same ten points as its only sources. ``make power`` writes the
positions to ``build/bixbyite_wfs/reports/2_power_taps.txt``, and the
abstract checks each against the straps of the final database.

The chip must provide, over every tap square, a TopMetal2 strap of the
tap's net with a TopVia2 array over the square. Since each VSS tap stands
50 um above its VDD tap, east-west TopMetal2 straps can serve the ten taps,
one strap over each row of squares.

The block draws nothing on TopVia2 or TopMetal2. The kit's TopMetal2
density rules are global over the chip (at least 25% and at most 70%,
TM2.c and TM2.d), so TopMetal2 over the block's 7.807 mm2, straps and fill
alike, counts as the chip's. The block's own density check passes every
other rule after fill and shows TM2.c as a chip-level marker.

The block is signed off against the specification's static drop limit
(1.6% at peak power, which is 2% at 1.25 times peak) measured from ideal
taps. The chip's drop from its pads to the taps adds to it, and no share of
the limit has been set aside for it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - notes
   * - ``core_clk``
     - 8.695 ns (115 MHz), 40 ns in scan shift
     - every stream and AXI port, memory BIST
   * - ``reg_clk``
     - 40 ns (25 MHz), asynchronous to ``core_clk``
     - register port only

The clocks need no phase relation, because every crossing inside the block
is a synchronized handshake. The block's own trees are in the timing model
as the clock pins' ``min_clock_tree_path`` and ``max_clock_tree_path``, and
the chip's tree allows for that latency at the ports. On run R31M
(sign-off's clocks check, mean arrival at the port registers, from the
clock pin):

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk``
     - ``reg_clk``
   * - slow
     - 5.38 ns (port registers within 0.14 ns of it)
     - 1.68 ns (within 0.27 ns)
   * - typical
     - 3.38 ns (within 0.09 ns)
     - 1.07 ns (within 0.17 ns)
   * - fast
     - 2.26 ns (within 0.06 ns)
     - 0.73 ns (within 0.11 ns)

Port budgets follow the specification's limits: 3.5 ns outside the block on
both video streams, 4.3 ns on both AXI ports and 18 ns on the register port,
all counted from the mean clock arrival at the block's port registers. Every
input and output has a register next to its pin.

Resets
------

* Each reset is held low for at least eight ``reg_clk`` periods (320 ns)
  with both clocks running, because the handshakes between the domains
  return to idle through synchronizers.
* The resets may be applied together or alone and released in either
  order. The specification states what a reset of one domain alone does.
* ``core_rst_n`` must also reset the fabric side of both AXI ports and both
  video streams, so a burst or a beat is never left half done on one side.
  ``reg_rst_n`` must also reset the register-port master.
* Both are asserted asynchronously and released through a two-stage
  synchronizer in their own domain. Until the release has passed the
  synchronizer, no port accepts a transfer. With ``test_mode`` high the
  pins drive the resets directly.

Test
----

Scan. Every clocked flop of the block is a scan flop on one of 16 chains,
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are on ``core_clk`` and
chain 15 on ``reg_clk``. Chains never mix the two domains, so there is no
lockup latch. The synchronizer stages are on the chains too, and no chain
ends on a first stage. The spare flops stand off the chains with their
clocks tied.

.. list-table::
   :header-rows: 1

   * - phase
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - shift
     - 1
     - 1
     - both clocks, at most 25 MHz, one pulse a bit
   * - capture
     - 1
     - 0
     - one or more pulses of either clock
   * - functional and BIST
     - 0
     - 0
     - 115 MHz and 25 MHz

The tester changes ``scan_en`` no earlier than a chain clock edge and no
later than a quarter of the shift period (10 ns) after it, both as seen at
the registers' mean clock arrival, the budget of the scan ports. The
block's ``scan_shift`` mode times it at every scan flop and clock gate, for
setup within one shift period of the port and for hold against the
endpoint's own chain clock (``make scan-enable-report`` gives the insertion
delay and the settle time at each corner from the hand-off SPEF).

.. list-table::
   :header-rows: 1

   * - corner (run R31M)
     - ``scan_en`` insertion delay
     - setup slack
     - hold slack
     - settle time before the next edge
   * - slow
     - 3.27 to 11.38 ns
     - 12.04 ns
     - 2.47 ns
     - 17.96 ns
   * - typical
     - 1.99 to 6.63 ns
     - 19.56 ns
     - 1.22 ns
     - 10.44 ns
   * - fast
     - 1.25 to 3.94 ns
     - 23.58 ns
     - 0.72 ns
     - 6.42 ns

``test_mode`` is held high through shift and capture, so both resets come
straight from their pins, which stay high. The clock gates open with
``scan_en`` in shift and follow their functional enables in capture. The
SRAM macros are not on a chain. A capture therefore loads unknown data into
the 1,024 read capture registers behind the macros, and a pattern
generator must treat the macros' read data as unknown. The chain order and
lengths come from the final netlist (``checks/scan_capture_sim/trace_chains.py``).

Memory BIST. A March C- engine tests all 16 macros in parallel through
their BIST ports. It is started and read through the register port:

.. list-table::
   :header-rows: 1

   * - address
     - register
     - use
   * - 0x18
     - ``BIST``
     - write bit 0 = 1 to start; read bit 0 busy, bit 1 done, bit 2
       refused, bit 3 any fail
   * - 0x19
     - ``BIST_FAIL``
     - bits [15:0], one fail bit per macro

A start is refused unless both enables of ``CTRL`` are clear, the encoder
and decoder are idle and no AXI transfer is outstanding. After a start,
software follows the ``BIST`` procedure of the interface notes
(Bixbyite-WFS interface, Register map) and then reads ``BIST_FAIL``. The
bits follow the specification's memory table:

.. list-table::
   :header-rows: 1

   * - bits
     - macros
   * - 0 to 3
     - ``u_enc_line0`` to ``u_enc_line3`` (512x64)
   * - 4, 5
     - ``u_enc_prec0``, ``u_enc_prec1`` (256x64)
   * - 6, 7
     - ``u_enc_pay0``, ``u_enc_pay1`` (256x64)
   * - 8, 9
     - ``u_dec_fetch0``, ``u_dec_fetch1`` (256x64)
   * - 10, 11
     - ``u_dec_coef0``, ``u_dec_coef1`` (256x64)
   * - 12 to 15
     - ``u_dec_line0`` to ``u_dec_line3`` (512x64)

A run takes about 5,200 ``core_clk`` cycles. After it the encoder and
decoder pointers are cleared and the encoder restarts at the next start of
frame.

Timing model
------------

Each corner's Liberty is written by OpenROAD in a session of its own, from
the final database, the SPEF of that corner and the ``func`` constraints.
With the corners loaded together, the fast model took the slow
clock-to-output.

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - SRAM macros
     - extraction (resistance, coupling, ground)
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.17, 1.11, 1.15 times nominal
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 0.83, 0.90, 0.86 times nominal

The arcs start from an ideal edge at each input and carry no clock
uncertainty and no derate. The chip counts its own input drivers, and it
derates the block as one of its cells (5% early and late, as the block's
own sign-off does inside).

The model covers the functional mode. These are left out:

* ``test_mode`` and ``scan_en`` have no arc, since ``func`` holds both at 0.
  In shift, ``scan_en`` reaches every scan flop and all 52 clock gates, and
  its timing against both clocks at 40 ns, with the budget of the scan
  section above, is the block's ``scan_shift`` mode
  (``bixbyite_wfs_scan_shift.sdc``), not the model.
* In test mode the reset pins drive the flops' resets directly. Their
  recovery and removal against the clocks in that mode are not in the
  model, which gives only the bound from each reset pin to its
  synchronizer.
* The ``scan_in`` and ``scan_out`` arcs are in the model, because the scan
  flops' arcs carry no condition on their scan enable, but they were timed
  at the functional clock period.
* The BIST engine drives the macros from inside the block and is started
  and read through the register port, whose arcs are in the model. Its own
  paths at 115 MHz are the block's ``mbist`` mode.
* The constant outputs (``wr_awaddr[7:0]``, ``rd_araddr[7:0]``, the upper
  length, size and burst bits) have no arc.

Video source and sink
---------------------

At CEA-861 1080p60 timing the source must absorb a backlog of up to 1,024
beats while ``in_tready`` is low (the specification's bound). The display
must be timed from the decoder's first read address of each frame. With a
frame store that answers a read 40 core cycles after its address, display
line 0 of a 1,920-pixel window must be due at least 2,120 core cycles after
that address (2,084 cycles at a latency of 4), and the decoder then sends
the window without lag (bench ``test=cea1080``). The lag does not grow
steadily with the latency, and other latencies and window sizes were not
run, so a frame store with another latency needs its own lead from that
run (``+read_latency`` and ``+display_lead``).

Frame buffers
-------------

The encoder and the decoder have their own base registers and independent
frame timing. AXI bursts are not atomic, so a slot read while it is being
rewritten can mix two frames. Software should rotate at least two frame
buffers:

#. The encoder writes buffer A. ``ENC_FRAMES`` counts up after the last write
   response of a frame.
#. Software then commits ``ENC_BASE`` = buffer B and ``DEC_BASE`` = buffer A.
   The encoder takes its new base at its next start of frame, and the
   decoder at its next frame start.

A decoder that still reads a slot in the middle of a rewrite never runs past
the slot: the damaged precinct decodes to wrong pixels or zeros, and
``STATUS`` bit 11 (``dec_slot_overrun``) may be set.

AXI and stream outputs
----------------------

Every input goes straight into a register next to its pin. Outputs come
from registers, except ``wr_wvalid``, ``wr_wdata``, ``wr_wlast``,
``wr_awvalid``, ``out_tvalid``, ``out_tdata``, ``out_tuser`` and
``out_tlast``, which pass one 2:1 multiplexer (or one gate) after their
registers. The ready inputs are registered at the pin, so the block learns a
cycle late whether a beat was taken and shows the next beat through that
multiplexer without a lost cycle.

Figures of the handed-off run
-----------------------------

.. note::

   These are the figures of run R30T2 (R21's netlist and floorplan with
   the flow of main through the second tuning stage, branch r30), which is
   not signed off (see the README). ``make check-views`` built the
   hand-off views from its final database and passed; the clock tree
   latencies of the timing model were not read from them here.

.. list-table::
   :header-rows: 1

   * - item
     - run R30T2
     - source
   * - outline
     - 3,530.40 x 2,211.30 um
     - final database
   * - signal pins
     - 579 on the south edge in the pin order file's order, Metal2 and
       Metal4, 2.4 um or more apart, centres from x = 249.12 to 3,493.92 um
     - ``make check-floorplan-final``, ``bixbyite_wfs_pins.txt``
   * - netlist
     - 125,238 instances, 120,529 signal nets (database); LEF with 581
       pins; Liberty at three corners, 26 arcs compared with the block's own
       timing at each
     - ``make check-views``
   * - supply taps
     - five a rail, 15 x 15 um on TopMetal1
     - power stage's tap report
   * - utilization
     - 57.5% of the core (the floorplan check's range is 48% to 56%)
     - ``make check-floorplan-final``
   * - scan chains
     - 16: 15 of 1,229 or 1,230 flops and one of 373, 18,814 scan flops
     - ``make scan-sim``
   * - scan capture on the final netlist
     - 8 patterns, 14,760 shift pulses and 15 capture pulses; no mismatch
       in 137,615 compared chain bits (12,897 masked behind the macros) and
       2,664 output bits
     - ``make scan-capture-sim``
   * - memory BIST on the final netlist
     - passes with no fault; a stuck-at and a coupling fault in one 512x64
       and one 256x64 macro each set only that macro's bit; 45.5 us from the
       start write to the done read, polling included
     - ``make bist-sim``
   * - decap, spares
     - decap 5.43% of the standard-cell area; 1,998 spare gates in 222
       groups, 1.63% of 122,558 logic cells, 100 logic cells without a
       group within 150 um
     - ``make check-decap``, ``make check-spares``
   * - setup and hold in sign-off
     - setup met at every corner in every mode (+0.117 ns), hold met (+0.033 ns)
     - R30T2 sign-off
