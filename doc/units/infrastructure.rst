Infrastructure units
====================

These notes cover the SRAM wrappers, the synchronizers and clock gate, the
register file with both clock-domain crossings, the memory BIST engine and the
top level. Cycle numbers count ``core_clk`` periods unless a ``reg_clk``
period is named.

SRAM wrappers
-------------

``sram_512x64`` and ``sram_256x64`` differ only in the address width. The
functional enables, address and write data go straight to the macro pins, so
the owning unit must drive them from its own registers. A_DOUT is loaded into
the capture register in every cycle, so read data presented in cycle c is
valid in cycle c + 2 and holds until the next read of that macro. A BIST read
lands in the same capture register. Two registers load the AND and the OR of
the capture register in every cycle, so the reduction of a read presented in
cycle c is valid in cycle c + 3. These two bits are the wrapper's only BIST
outputs.

The BIST write data arrives as one bit (``bist_background``), is registered
beside the other BIST inputs and drives all 64 A_BIST_DIN pins.

Both wrappers have a ``rst_n`` port (the synchronized core reset) in addition
to the ports in the microarchitecture notes, because the guard state below
must start from a known value.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - ``core_clk``, to A_CLK and A_BIST_CLK
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset
   * - ``read_enable``, ``write_enable``
     - in
     - 1, 1
     - functional access, never both in one cycle
   * - ``address``, ``write_data``
     - in
     - 9 or 8, 64
     - sampled by the macro with the enables
   * - ``read_data``
     - out
     - 64
     - capture register
   * - ``bist_mode``
     - in
     - 1
     - level from ``mbist``
   * - ``bist_read``, ``bist_write``, ``bist_address``, ``bist_background``
     - in
     - 1, 1, 9 or 8, 1
     - registered in the wrapper before the macro pins
   * - ``bist_all_ones``, ``bist_any_one``
     - out
     - 1, 1
     - AND and OR of ``read_data``, registered

BIST guard
~~~~~~~~~~

A_BIST_EN is ``bist_mode`` delayed by two registers. The macro allows no
access in the cycle before and the cycle after A_BIST_EN changes, so A_MEN
and A_BIST_MEN are forced low in both. With ``bist_mode`` rising in cycle t:

.. list-table::
   :header-rows: 1

   * - cycle
     - A_BIST_EN
     - functional port
     - BIST port
   * - t
     - 0
     - open (the unit must already be idle)
     - closed
   * - t + 1
     - 0
     - closed
     - closed
   * - t + 2
     - 1
     - closed
     - closed
   * - t + 3 onward
     - 1
     - closed
     - open

A BIST access therefore reaches the macro only if it is presented to the
wrapper in cycle t + 2 or later. When ``bist_mode`` falls in cycle u, the BIST
port is closed from u + 1 and the functional port reopens in cycle u + 3.

The wrapper asserts that the two functional enables are never high together,
that no functional access arrives while ``bist_mode`` is high or the
functional port is closed, that no BIST access arrives with both enables, and
that no registered BIST access is dropped by the guard. Any of these would
lose an access.

Synchronizers and clock gate
----------------------------

``sync_2ff`` is two flip-flops with an asynchronous reset to the parameter
``RESET_VALUE``. Every signal that crosses between ``core_clk`` and
``reg_clk`` goes through one. ``reset_sync`` is a ``sync_2ff`` with its data
tied high and its reset taken from the pin, so the reset asserts at once and
releases on the second clock edge. With ``test_mode`` high the pin drives the
output directly.

``clock_gate`` holds one ``sg13g2_slgcp_1``. Its ``test_enable`` is
``scan_en`` at the top, so every gated register shifts during scan.

Register file
-------------

Besides the ports named in the microarchitecture notes, ``reg_file`` takes
both reset pins ahead of their synchronizers.

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - meaning
   * - ``reg_clk``, ``reg_rst_n``
     - reg_clk
     - register clock and synchronized register reset
   * - ``reg_rst_n_in``
     - none
     - ``reg_rst_n`` pin, clears the core's copy of the register reset
   * - ``clk``, ``rst_n``
     - core_clk
     - core clock and synchronized core reset
   * - ``core_rst_n_in``
     - none
     - ``core_rst_n`` pin, clears the register side's copy of the core reset

The register port is served on ``reg_clk``. A request seen with ``reg_ack``
low is performed at the next edge, which also raises ``reg_ack`` with
``reg_rdata`` valid (zero after a write). ``reg_ack`` falls at the first edge
that sees ``reg_req`` low. A BUDGET write is saturated on the whole 32-bit
value, so a write of 0x1_0400 stores 2,048.

Commit
~~~~~~

A COMMIT write checks the shadow registers as they stand. A valid set is
copied into the snapshot register and the transfer to the core starts at the
same edge. An invalid set sets COMMIT bit 1 and nothing crosses. A commit
while one is pending is ignored. A commit that arrives while a transfer of
another kind is open (a command, or a resend to the core) holds ``reg_ack``
low until that transfer ends, because the snapshot may change only when the
crossing is idle. Such a wait lasts a few ``reg_clk`` periods. An open
transfer is withdrawn as soon as the core enters reset, so a reset core never
blocks the register port.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

One transfer carries a flag that the configuration is included, the
``bist_start`` command and the four ``error_clear`` bits. The fields sit in
registers without reset that change only while the request and its
synchronized acknowledge are both low.

* The register side starts a transfer when the crossing is idle, the core is
  out of reset and there is something to send: a new or pending commit, a
  command, or a configuration request from the core while a set has been
  committed since the last ``reg_rst_n``.
* The request passes three ``core_clk`` stages, and the core captures the
  fields on the edge after the third shows it high, provided its qualifier
  of ``reg_rst_n`` shows the register side running. The qualifier starts
  from a copy of the pin, a ``sync_2ff`` on ``core_clk`` that the pin clears
  at once and that releases two edges after it, and passes two more stages,
  so it changes only at ``core_clk`` edges. A request flop that is reset at
  the moment it rises can give a runt pulse. The request has one stage more
  than the qualifier after the copy, so such a pulse reaches the capture no
  earlier than the qualifier shows the reset, and a snapshot whose load was
  cut is never captured. The capture raises the acknowledge, and with the
  configuration flag it loads the ``cfg_*`` registers and pulses
  ``cfg_update``. The commands become one-cycle strobes, and the units act
  on them at the next edge.
* The register side drops the request when it sees the acknowledge, and COMMIT
  bit 0 clears at that point. The core drops the acknowledge when it sees the
  request low.
* After a core reset the ``cfg_*`` outputs hold their reset values and a
  request flag is raised towards the register side, which answers with the
  last committed snapshot if one exists. The flag clears when a configuration
  is captured.
* Commands written while the register side's qualifier shows the core in
  reset are dropped, as is any command in a transfer withdrawn by the core
  reset. The qualifier falls at most three ``reg_clk`` edges after the
  ``core_rst_n`` pin and rises four or five edges after its release.

Latencies across the crossing are counted with a change that just misses an
edge at every synchronizer and one ``core_clk`` period for the path into it,
the constraints' bound on every crossing path. The ``cfg_*`` outputs
change three to five ``core_clk`` periods after the COMMIT write is
acknowledged, and COMMIT bit 0 clears three to four ``reg_clk`` periods
after it. A transfer holds the crossing for at most eight ``reg_clk``
periods from its start, so a command waits at most seven periods behind an
open transfer. Its strobe then acts at most six ``core_clk`` periods after
its own transfer starts, 332 ns after its acknowledge in all, within the 9
``reg_clk`` periods of the interface notes.

Status transfer
~~~~~~~~~~~~~~~

The core loads a status snapshot (without reset) whenever its request and the
synchronized acknowledge are both low, and raises the request at the same
edge. The request passes three ``reg_clk`` stages, and the register side
then copies the snapshot into the readable view and raises its
acknowledge. This repeats for as long as both sides run. A change of a
status input reaches the view within 14 ``reg_clk`` periods plus one
``core_clk`` period (569 ns). The register side's qualifier of
``core_rst_n`` is built the same way, from a copy that the pin clears at
once and that releases two ``reg_clk`` edges after it, through two more
stages. Those two stages reset to running, so that a command written in the
first cycle after both resets is sent. A core still in reset holds its half
of both handshakes idle, and the qualifier falls two edges later. While the qualifier shows the core in reset, the view reads as
zero, status requests are ignored and an open configuration request is
withdrawn.

* BIST. The ``BIST`` register shows the previous start's result until a
  start has crossed and its status has come back. A start waits at most
  seven ``reg_clk`` periods behind an open transfer and acts in ``mbist``
  at most six ``core_clk`` periods after its transfer starts, and the status
  latency follows. The view therefore shows the start's result by the 22nd
  ``reg_clk`` edge after its acknowledge, which is the wait of the interface
  notes (Bixbyite-WFS interface, Register map).
* ``reg_rst_n`` alone. The core's request stays high through the reset with
  its snapshot held, so the first transfer after the release shows a status
  taken before it. The register side leaves reset at most two ``reg_clk``
  periods plus the 5 ns pin bound after the pin's release. That transfer
  reaches the view four edges later and the next one ten edges after that,
  at most 645 ns after the release.

Memory BIST
-----------

``mbist`` runs March C- on all 16 macros at once: up(w0), up(r0, w1),
up(r1, w0), down(r0, w1), down(r1, w0), up(r0), over addresses 0 to 511 with
one access a cycle. The 256-word macros (indices 4 to 11 in the memory table)
are enabled only while address bit 8 is clear. The data background is all
zeros or all ones, and the engine sends it as one bit. Each wrapper reduces
its own read word, so a read fails when a one is expected and
``bist_all_ones`` is low, or when a zero is expected and ``bist_any_one`` is
high. The engine reads no read-data net of any macro.

* A ``bist_start`` strobe in the idle state is accepted only with both
  enables clear and ``enc_active``, ``dec_active`` and ``axi_busy`` low.
  Otherwise ``bist_refused`` is set. A start while BIST runs is ignored.
* An accepted start clears ``bist_done``, ``bist_refused`` and
  ``bist_fail``, raises ``bist_busy`` and ``bist_mode`` at the same edge, and
  the first access leaves the engine two cycles later, in time for the
  wrapper guard.
* A read leaves the engine in cycle c and its result is compared in cycle
  c + 5 (wrapper input register, macro, capture register, and the two
  reduction registers, eight groups of eight bits and then the word). A mismatch sets the macro's fail bit two cycles later.
* After the last read the engine waits seven cycles, drops ``bist_mode`` and
  keeps ``bist_busy`` high for four more cycles, so the functional ports are
  open again before any unit can start. Then ``bist_done`` is set.

A full run takes 5,132 cycles from the start strobe to ``bist_done``
(44.6 us). The engine's registers run on a clock gated by a ``clock_gate``
that is enabled while it is not idle or a start strobe is present.

Top level
---------

``bixbyite_wfs`` holds the two ``reset_sync`` instances, the 16 wrappers under
the names of the memory table, and the units. It adds two OR gates:
``enc_active`` is ``enc_input``'s frame flag or the encoder back end's busy
flag, and ``axi_busy`` is the OR of the write and read outstanding flags.
``error_clear`` bit 0 goes to ``enc_input``, bit 1 to ``enc_axi_write``,
bit 2 to ``dec_axi_read`` and bit 3 to ``dec_unpack``. ``scan_out`` is tied
low and ``scan_in`` is unused until the chains are stitched.
