Netlist simulations and the views check
=======================================

Four short simulations run on the gate-level netlist of the placed or final
layout. The first shifts a pattern through all 16 scan chains and checks
that every ``scan_out`` returns what its ``scan_in`` took, after exactly the
chain's length. The second runs the block in functional mode from reset
with every input at a known value and checks that no control output is
unknown afterwards. The third loads every chain, captures with ``scan_en``
low and unloads, against a copy of the netlist whose state is set directly.
The fourth runs memory BIST from the register port, with and without faults
in the macros' simulation models. Sign-off does not trace the chains, and
its gate simulations start from filled states rather than unknown ones, so
these cover what it leaves. The views check at the end compares the
hand-off views with the database.

Both run in Icarus with the kit's standard-cell models and the SRAM models
with ``FUNCTIONAL`` defined.

.. list-table::
   :header-rows: 1

   * - target
     - files
     - passes when
   * - ``scan-sim``
     - ``checks/scan_shift_sim/``
     - every chain returns its pattern with no mismatch
   * - ``xprop-sim``
     - ``checks/xprop_sim/``
     - no control output is X or Z after the first reset
   * - ``scan-sim-bad``
     - ``cut_link.py``
     - the scan check fails on chain 7 alone, with one link cut
   * - ``xprop-sim-bad``
     - ``float_driver.py``
     - the four-state check fails on ``out_tvalid`` alone, with its driver's input left open
   * - ``scan-capture-sim``
     - ``checks/scan_capture_sim/``
     - every unloaded bit and every output matches the reference copy after capture
   * - ``scan-capture-sim-bad``
     - ``break_netlist.py``
     - the capture check fails with a chain link cut, and with one flop's D input inverted
   * - ``bist-sim``
     - ``checks/bist_sim/``
     - BIST passes with no fault, and each injected fault sets exactly its macro's fail bit
   * - ``bist-sim-bad``
     - ``break_macro.py``
     - the BIST check fails on one macro's BIST data bit tied low, and on a run that expects the wrong macro

Netlist
-------

``checks/scan_shift_sim/write_netlist.tcl`` reads a database and writes it
as Verilog without fill and decap cells. The targets take the netlist as
``NETLIST`` (default ``build/bixbyite_wfs/3_place.v``) and write it from
``NETLIST_DB``, which defaults to the database of the same name. For the
final layout we run::

    make scan-sim xprop-sim NETLIST=build/bixbyite_wfs/6_final.v

The chain lengths come from the stitcher's report (``CHAIN_REPORT``, default
``build/bixbyite_wfs/reports/3_scan_chains.txt``). Work files go to
``build/checks/``.

Cell models
-----------

The kit's models are copied into the work folder at run time and changed in
three ways. None of the kit's files enter the repository.

* The specify blocks are removed, because Icarus rejects their edge paths
  with ``ifnone``.
* Each ``delayed_*`` input of a timing check is replaced by the plain input.
  Without the specify blocks nothing drives them, and a flop then never sees
  its clock.
* Every flop output gets a delay of 100 ps. In zero delay a flop behind a
  deeper clock branch (a clock gate or a few buffers) takes the new value of
  the flop before it in the same edge. A five-flop chain across two buffer
  branches and a gate lost one bit and doubled another that way, and shifted
  cleanly with the delay.

Latches, including the one inside ``sg13g2_slgcp_1``, keep zero delay.

We also built the scan simulation in Verilator from the same models. It
compiled 109 MB of C++ in 14 minutes on four jobs and then shifted in 7 s.
A build without inlining was still compiling after 17 minutes. Icarus reads
the netlist in 5 s, shifts in under four minutes and keeps four states, so
an unknown or floating link fails the check too.

Scan shift
----------

The testbench holds ``test_mode`` and ``scan_en`` at 1, both resets
released (in test mode the pins drive the resets directly) and every other
input at 0. Both clocks run at the shift period of 40 ns. Each clock skips
pulses on a schedule of its own (``core_clk`` every fifth period, ``reg_clk``
every seventh), and each chain's pattern advances with the pulses of its own
clock, so a chain holding a flop of the other domain loses step with its
pattern.

Before the simulation, the run script reads the report and fails on any line
it cannot parse, on a chain missing or listed twice, and when the 16 lengths
do not add up to the scan flops in the netlist. Each chain then gets:

* a single one in the first 64 bits, at a position that differs between
  chains
* an alternating run as long as the longest chain plus 40 bits, so that
  every flop holds both values with a different value on either side
* 256 pseudo-random bits, a different stream for each chain
* zeros until every bit has come out

``scan_in`` changes between pulses and ``scan_out`` is compared before each
pulse. After n pulses of its clock a chain of length L must show the bit
that went in at pulse n - L, so a chain one flop longer or shorter, a cut,
two crossed chains or an unknown bit each give mismatches. The check fails
on any mismatch and on a chain with nothing compared.

Unknowns after reset
--------------------

The testbench drives every input to a known value: no stream beat,
``out_tready`` and every AXI ready high, no AXI response, the register port
idle, ``test_mode`` and ``scan_en`` low. ``core_clk`` runs at 8.695 ns and
``reg_clk`` at 40 ns from time zero. The run then takes these steps:

#. Both resets are held low for 320 ns, the specification's minimum reset
   length (Bixbyite-WFS specification, Clocks and resets), and released
   together.
#. 400 ``core_clk`` cycles idle, then reads of ``ID`` and ``STATUS``.
#. A write of ``CTRL`` enabling both directions and a commit, then 400
   cycles. The decoder issues its first read bursts and waits for data that
   never comes.
#. ``core_rst_n`` alone for 320 ns, then 400 cycles, in which the core asks
   for its configuration again.
#. ``reg_rst_n`` alone for 320 ns, then 400 cycles and a read of ``ID``.

From the first release on, the outputs are sampled at every falling edge of
either clock. The check fails when any of these is X or Z in any sample:

.. list-table::
   :header-rows: 1

   * - group
     - outputs
   * - streams
     - ``in_tready``, ``out_tvalid``, ``out_tuser``, ``out_tlast``
   * - AXI write
     - ``wr_awvalid``, ``wr_awaddr``, ``wr_awlen``, ``wr_awsize``,
       ``wr_awburst``, ``wr_wvalid``, ``wr_wlast``, ``wr_wstrb``, ``wr_bready``
   * - AXI read
     - ``rd_arvalid``, ``rd_araddr``, ``rd_arlen``, ``rd_arsize``,
       ``rd_arburst``, ``rd_rready``
   * - register port
     - ``reg_ack``, and ``reg_rdata`` while ``reg_ack`` is high

It also fails when ``ID`` does not read 0x4258_5746. Unknown bits on
``out_tdata``, ``wr_wdata`` and ``scan_out`` are counted and printed but do
not fail the check, since those registers have no reset and nothing
qualifies them here. A control output still unknown at the end of the first
reset is printed as a note.

Failing inputs
--------------

``scan-sim-bad`` writes a copy of the netlist in which the scan input of the
last flop of chain 7 (named in the report) is tied low. It passes only when
the scan check fails with mismatches on chain 7 and on no other chain.
``xprop-sim-bad`` writes a copy in which every input of the cell driving
``out_tvalid`` (its port buffer) is left open. It passes only when the
four-state check fails on ``out_tvalid`` and on no other output.

Results
-------

On the placed netlist of the current RTL (96,527 cells, 18,907 scan flops,
chains of 1,235 and 1,236 flops and chain 15 of 373), one Icarus process
each:

.. list-table::
   :header-rows: 1

   * - target
     - result
     - build
     - simulation
   * - ``scan-sim``
     - pass, 2,045 or more bits compared on every chain, no mismatch
     - 5 s
     - 198 s
   * - ``xprop-sim``
     - pass, 2,127 samples, no control output unknown
     - 5 s
     - 9 s
   * - ``scan-sim-bad``
     - fails as intended, 778 mismatches on chain 7 only
     - 5 s
     - 207 s
   * - ``xprop-sim-bad``
     - fails as intended, ``out_tvalid`` unknown in every sample
     - 6 s
     - 14 s

``out_tdata``, ``wr_wdata`` and ``scan_out`` were unknown throughout, and no
control output was unknown at the end of the first reset.

The capture, BIST and views checks were run on run R1's final database
(``6_final.odb``) and the netlist of its own checks (``6_final_checks.v``),
with at most four processes:

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``scan-capture-sim``
     - pass: 16 chains traced (15 of 1,279 or 1,280 and one of 373), 19,563
       of 19,563 clocked flops on a chain, 18 of them synchronizer stages,
       230 spare flops off the chains; 8 patterns, 15,360 shift pulses and
       15 capture pulses; 145,547 bits compared, 10,957 masked (1,024 to
       2,057 unknown flops a pattern in the reference), 2,664 output bits,
       no mismatch
     - 10 s build, 283 s on four processes
   * - ``scan-capture-sim-bad``
     - fails as intended: chain 7 cut at position 639 gives 4,217
       mismatches (51 of them on outputs); the inverted D input at the same
       flop gives 2 mismatches, both at position 639, in patterns 0 and 3
       (one capture pulse each); patterns 1 and 2 (two and three pulses)
       showed none there, and why was not traced
     - 181 s and 176 s
   * - ``bist-sim``
     - pass: no fault, no fail bit; each of the four faults sets only its
       macro's bit (0002, 0100, 4000 and 0020 in hexadecimal) and the
       any-fail bit; 45.5 us from the start write to the done read
     - 5 s build, 153 s on four processes
   * - ``bist-sim-bad``
     - fails as intended: ``BIST_FAIL`` reads 0800 with the data bit of
       ``u_dec_coef1`` tied low; the run expecting macro 2 fails on bits 1
       and 2
     - 61 s and 71 s
   * - ``check-views``
     - pass: 579 pins, 10 taps, 109,490 instances, 107,144 nets, 26 arcs
       at each corner, the largest difference 37 ps (``reg_ack``, slow)
     - 24 s for both targets, once the views and the timing dumps stand
   * - ``check-views-bad``
     - fails as intended on all ten faults (15 failures reported)
     -

Scan capture
------------

``checks/scan_capture_sim/trace_chains.py`` traces every chain in the
netlist itself, from ``scan_in[i]`` through buffers and hold cells to each
scan input and on from each flop's output, and fails on a chain that forks,
loops, inverts or misses ``scan_out[i]``, on a scan flop left off the
chains and on any other flop but a spare with its clock tied. It prints the
chain lengths and the share of clocked flops on a chain.
``reference_netlist.py`` then writes a reference copy of the same netlist
in which every chain flop is a ``capture_reference_flop`` that takes only
its D input and knows its chain and position, and every SRAM macro is a
black box with unknown read data (``reference_models.v``).

The testbench instantiates both. The netlist under test runs in test mode
with both resets high. For each pattern:

#. The netlist under test shifts in a pseudo-random state on all chains,
   with both clocks pulsing together. The same state is set directly into
   the reference flops.
#. ``scan_en`` falls and both copies get the same pseudo-random inputs.
   Every output of the netlist under test must equal the reference's.
#. Both copies get 1 + k mod 3 capture pulses on both clocks (pattern k).
   The reference's flops are then read directly.
#. The next shift unloads the netlist under test, and each bit must equal
   the reference's state of that flop. A bit that the reference holds as
   unknown (behind the macros) is counted as masked and not compared.

So the expected values never come through a scan path. A cut link gives
mismatches at once, and a flop whose scan enable stays high in capture gives
them in every pattern in which its D input and its scan input differ. The patterns are shared out between four
Icarus processes (``CAPTURE_JOBS``), each of which loads its first pattern
and unloads its last.

``scan-capture-sim-bad`` writes two broken copies with ``break_netlist.py``,
at the middle flop of chain 7 (``BAD_CHAIN``): its scan input tied low, and
an inverter in front of its D input (a flop fed straight from a macro is
passed over). Each runs with the unbroken netlist as the reference and its
chains. The target passes only when the first fails with mismatches on
chain 7 and the second with a mismatch at that flop's position.

Memory BIST
-----------

``checks/bist_sim/bist_tb.sv`` drives only the ports. Both resets are held
for 320 ns, ``ID`` and ``BIST_FAIL`` are read, BIST is started by a write of
``BIST``, the testbench waits for busy or refused and then for done, and
reads ``BIST_FAIL``. That wait is sound only for the first start after both
resets, when ``BIST`` reads 0 (the interface notes give the procedure for
any start). It fails unless the start was taken, done is set, the
any-fail bit agrees and ``BIST_FAIL`` holds exactly the expected bits.

Faults go into the SRAM simulation model of one macro (``+macro``, numbered
as ``BIST_FAIL``), through its memory array. ``fault_sites.py`` finds the
16 macros in the netlist under their wrapper names and writes one process
for each. A stuck-at fault holds one bit of one word at a value after every
clock of the macro. A coupling fault sets a victim bit to a value whenever a
write takes an aggressor bit from 0 to 1 (idempotent coupling). The
testbench also fails when the fault never changed the array. The cases are
``BIST_CASES`` in ``checks/checks.mk``:

.. list-table::
   :header-rows: 1

   * - case
     - macro
     - fault
   * - ``clean``
     - none
     - none
   * - ``stuck_512``
     - 1, ``u_enc_line1`` (512x64)
     - word 300 bit 17 stuck at 1
   * - ``stuck_256``
     - 8, ``u_dec_fetch0`` (256x64)
     - word 77 bit 40 stuck at 0
   * - ``coupling_512``
     - 14, ``u_dec_line2`` (512x64)
     - word 400 bit 5 set to 1 when word 10 bit 5 rises
   * - ``coupling_256``
     - 5, ``u_enc_prec1`` (256x64)
     - word 3 bit 0 cleared when word 200 bit 63 rises

``bist-sim-bad`` ties bit 17 of ``A_BIST_DIN`` of ``u_dec_coef1``'s macro low
and runs the ``clean`` case, which must fail on fail bit 11 alone. It then
runs ``stuck_512`` on the unbroken netlist expecting macro 2, which must
fail both on bit 1 (set, not expected) and on bit 2 (expected, not set).

Hand-off views check
--------------------

``checks/views_facts.tcl`` dumps the final database: outline, every pin
shape, the supply straps on the top supply layer, the routing layers, the
instance and net counts and the outputs driven by tie cells.
``checks/views_timing.tcl`` runs once for each corner, with that corner's
libraries, the view's SPEF and ``func.sdc`` as the model reads it (no input
driving cell), no clock uncertainty and no derate. It takes the
clock-to-output of five outputs at 0.001 pF and the setup and hold
constraints of four inputs (``VIEWS_ARCS``). ``checks/check_views.py``
then checks:

* GDS: one top cell, the database's outline, fill on every metal, nothing
  on TopVia2 or TopMetal2
* LEF: size, every pin's direction, layer and shape as in the database,
  one supply shape at every tap and on a strap of its net, obstructions on
  every routing layer up to the top supply layer over the whole outline but
  for up to 2 um round each pin, none on the layers above, none on a pin
* pin order file: the order of ``flow/pin_order.txt``, west to east, and
  each pin's layer and centre as in the database
* netlist: the RTL's ports and the database's instances without fill and
  decap
* Liberty: corner voltage and temperature, the RTL's ports, supply
  ``pg_pin`` groups, an arc on every port but the constant outputs and
  ``test_mode`` and ``scan_en``, and each compared arc within 10 ps plus
  3% of the block's own timing
* SPEF: design name, every port, one ``*D_NET`` for each connected signal
  net of the database
* SDC: both clocks, and the ``core_clk`` period that the mode's constraint
  file sets

The arcs of ``reg_ack`` come out 2.7% above the block's own timing at the
slow corner (1.414 ns against 1.377 ns at 0.001 pF), against at most 0.6%
on the ``core_clk`` outputs, and the cause is not traced. That sets the 3%.
Without the derate removed, every arc differed by 4 to 5%, which shows that
the model carries no derate.

``check-views-bad`` copies the views with ten faults put in (a pin left
out, a pin moved, the VSS pin left out, Metal5 left open in a strip, two
pins swapped in the pin order file, a port renamed and a clock-to-output
table changed in the fast Liberty, an empty SPEF, a missing SDC and a GDS
without fill) and passes only when the check names every one of them.

What is left out
----------------

* Zero delay. Neither run uses the layout's delays, so shift hold and the
  skew between chain neighbours are left to timing in the ``scan_shift``
  mode.
* The capture test compares the netlist with itself, so it shows scan and
  capture faults, not logic faults, and it is no ATPG: its eight random
  patterns give no fault coverage figure. Macro read data is unknown in
  capture, so the paths behind the macros are masked.
* A flop whose scan enable is stuck high in capture is seen only in a
  pattern where its D input and its scan input differ. On run R1's netlist
  such a fault at the middle of chain 7 went unseen in two patterns.
* The BIST faults are single cell faults through the model's array. Faults
  in the macros' decoders or in the BIST port's own logic are not modelled.
* Both clocks share edges where both pulse, so a missing lockup between
  domains would show only through the skipped pulses, not through skew.
* The four-state run is short and mostly idle. No stream beat or AXI data
  enters, memory BIST is not started, and the resets are not applied in
  each cycle of a crossing. The functional bench covers those on RTL.
* The SRAM model takes an unknown enable as low, so an unknown enable at a
  macro does not show on its read data.
* ``scan-sim`` takes its chain lengths and the flop to cut from the
  stitcher's report, not from the netlist. A netlist whose chains were
  reordered after stitching needs the report of that change. The capture
  test traces the chains in the netlist.
