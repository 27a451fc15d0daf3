Bixbyite-WFS integration notes
==============================

The slice is one flat hard block, ``bixbyite_wfs``, placed four times on the
controller. These notes give what the chip needs from the block and what the
block needs from the chip.

Pins
----

Every pin is on the south edge, west to east in this group order: input
stream, output stream, AXI write, AXI read, register port, then core clock,
reset and test. Bits are in ascending order inside a bus. The order is fixed
by ``flow/pin_order.txt``, which the floorplan reads, and the video fabric is
laid out from the same file. It never moves.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - notes
   * - ``core_clk``
     - 8.695 ns (115 MHz); 40 ns in scan shift
     - every stream and AXI port is timed to it
   * - ``reg_clk``
     - 40 ns (25 MHz), asynchronous to ``core_clk``
     - register port only

Port budgets follow the specification's limits: 3.5 ns outside the block on
both video streams, 4.3 ns on both AXI ports and 18 ns on the register port,
all counted from the mean clock arrival at the block's port registers. Every
input and output has a register next to its pin.

Resets
------

* ``core_rst_n`` must also reset the fabric side of both AXI ports and both
  video streams, so a burst or a beat is never left half done on one side.
* ``reg_rst_n`` must also reset the register-port master.
* Each reset is held low for at least eight ``reg_clk`` periods (320 ns).
* Both are asserted asynchronously and released synchronously inside the
  block. In test mode the pins drive the resets directly.

Video source and sink
---------------------

At CEA-861 1080p60 timing the source must absorb a backlog of up to 1,024
beats while ``in_tready`` is low (the specification's bound). The decoder
sends the window without lag against display timing when display line 0 of
the window is due at least 2,048 core cycles after the decoder's frame
start. These figures come from the cycle model; the bench's 1080p60 run
reports what the RTL does.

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

Supply
------

The grid uses Metal5 and TopMetal1. Supply enters at five taps per rail on
TopMetal1, under the chip's TopMetal2 straps. The tap positions are given
below and are the only sources used for the drop analysis.

The taps are placed with the grid and move with the outline. For the
outline of run P7 (die 3,530.40 x 2,211.30 um) and the grid of run R1 they
are, in um from the die's lower left corner:

.. list-table::
   :header-rows: 1

   * - tap
     - VDD (x, y)
     - VSS (x, y)
   * - 1
     - 908.02, 556.60
     - 928.02, 556.60
   * - 2
     - 2,621.62, 556.60
     - 2,641.62, 556.60
   * - 3
     - 1,815.22, 1,105.65
     - 1,835.22, 1,105.65
   * - 4
     - 908.02, 1,654.69
     - 928.02, 1,654.69
   * - 5
     - 2,621.62, 1,654.69
     - 2,641.62, 1,654.69

``make power`` writes the current positions to
``build/bixbyite_wfs/reports/2_power_taps.txt``.

AXI and stream outputs
----------------------

Every input goes straight into a register next to its pin. Outputs come
from registers, except ``wr_wvalid``, ``wr_wdata``, ``wr_wlast``,
``wr_awvalid``, ``out_tvalid``, ``out_tdata``, ``out_tuser`` and
``out_tlast``, which pass one 2:1 multiplexer (or one gate) after their
registers. The ready inputs are registered at the pin, so the block learns a
cycle late whether a beat was taken and shows the next beat through that
multiplexer without a lost cycle.
