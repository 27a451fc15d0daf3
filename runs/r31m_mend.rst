Run R31M: the mend stage and the east taps on R31
=================================================

R31M is R31's database (``r31_main_checkout.rst``) taken through the mend
stage (``flow/mend.tcl``, ``make mend``) and the final, stream and fill
stages again, with the supply taps of the power stage's new rule. The flow
is that of 6bf05c1, at 14 threads.

Why
---

R31's sign-off left five misses: setup -0.019 ns on one endpoint, 22 slew
misses at macro input pins, 9 ``scan_out`` ports without a buffer, one tie
net without parasitics and the static drop on VSS, 1.6448% against 1.6%
in the peak window. The first four come from the last repair rounds; each
has a rule in the mend stage. The drop was read on the voltage map:

- With the taps at the quarter points, the east tap pair stood at
  x = 2,619.52 um (VSS). Everything east of it, where the decoder's line
  and coefficient macros and most of its logic stand, was fed sideways
  through the Metal5 straps: the whole strip from x = 2,800 um to the east
  edge sat at 17 to 19.7 mV, from the south edge to the north, while the
  west side, as far from the west pair, stayed at 10 to 12 mV.
- Sign-off's ir check, run with other sources on R31's final layout and
  activity (probes, not the run of record): east pair at 0.80 of the core
  width (VSS strap 2,779.18 um, VDD 2,815.40 um): VSS 1.4469%, VDD 1.2184%;
  at 0.82 (VSS 2,897.14 um, VDD 2,914.42 um): VSS 1.3862%, VDD 1.1427%,
  with 16.6 mV east and 15.5 mV between the centre and the east pair, so a
  pair farther east would raise the middle. The power stage now places the
  east pair at 0.82.

The taps are a report of the power stage; the grid is not changed. The
floorplan, scan and power stages were run again after their scripts'
change (a comment in ``flow/floorplan.tcl``, the tap rule in
``flow/power.tcl``) and wrote databases byte-identical to R31's (sha256 of
``2_power.odb`` 8664b335...). The stages from placement to the second
tuning stage have byte-identical inputs, so they were not run again; their
stamps were written with the keys that ``flow/stage.sh`` computes from
those inputs. A clean checkout runs every stage.

Mend stage
----------

The stage ran twice. The first run (flow of d017bdd, 4,550 s at 14
threads, of which the first detailed route took 36.7 min, one worker
alone for 26.7 min of its third iteration) laid ``spare_032_tie0_net``
again after removing only its wire. The router laid it exactly as before,
and sign-off on that layout (``-j 10``, every check) still found the net
without parasitics, while every other check passed but DRC's TM2.c: setup
+0.380 ns slow, hold +0.046 ns fast, no slew, capacitance or fanout miss,
every port buffered, drop VSS 1.3862% and VDD 1.1427%. A probe on that
database moved the tie cell to its loads' centroid and routed the net
again, and the flow's extraction then gave a tree reaching all eight loads.
The stage does that now (6bf05c1), and the second run is the run of
record (4,156 s):

- Setup repair by sizing alone, 0.03 ns margin: one endpoint, one cell
  resized.
- Buffers beside macro edges (``sg13g2_buf_4``): 4, for the 7
  ``A_BIST_DIN[14]`` to ``[20]`` pins of ``u_dec_fetch1``, ``u_enc_line3``
  and ``u_dec_line0`` and for ``u_enc_line3`` ``A_DIN[42]``.
- ``scan_out`` buffers (``sg13g2_buf_2``): 9, at ``scan_out[3]`` to
  ``[8]`` and ``[10]`` to ``[12]``.
- ``spare_032_tie0`` moved to the centroid of its 8 loads, its net laid
  again.
- 13 cells added; wires removed from 14 nets; the detailed route ended with
  no violation (612, 51, 28 after its first three iterations); 5 antenna
  nets, then 1, then none after two diode rounds.

.. list-table::
   :header-rows: 1

   * - figure (stage's own extraction)
     - before (R31, second tuning stage)
     - after
   * - setup WNS, slow
     - -0.019 ns
     - +0.147 ns
   * - hold WNS, fast / slow
     - +0.046 / +0.165 ns
     - +0.012 / +0.165 ns
   * - slew, capacitance misses
     - 22, 0
     - 0, 0
   * - router violations, antenna nets
     - 0, 0
     - 0, 0

Final 20 s, stream 44 s, fill 206 s (with sign-off and the own checks
starting beside it).

Sign-off
--------

``signoff run signoff/bixbyite_wfs.toml -j 10 --record`` on the filled GDS
(flow and configuration of 6bf05c1, with the pending rows of R31's misses
removed): SIGNOFF OPEN, 28 checks pass, DRC open on TM2.c alone (the
``tool:`` row, tried again). A first run on this layout, started with
R31's rows still in the pending file, was stopped, since it read them at
its start and every such row that no longer fails is a failure.

- slack: setup +0.380 ns slow in ``func`` and ``mbist``, +0.333 ns in
  ``scan_shift``; hold +0.046 ns fast, +0.165 ns slow.
- electrical: no slew, capacitance or fanout miss (worst slew 0.5409 ns at
  ``u_enc_line2`` ``A_BIST_DIN[15]`` against 0.5952 ns; worst capacitance
  63.19 fF at ``u_enc_pay1`` ``A_DOUT[16]`` against 64 fF); every port
  buffered.
- parasitics: every loaded net, ``spare_032_tie0_net`` among them.
- power 240 mW in the peak window; ir: VSS 1.3862% (16.6 mV at
  ``u_dec_coef0``), VDD 1.1427%.
- clocks: clock-pin slew 68.2 ps typical; port skew within 0.14 ns
  (``core_clk``) and 0.27 ns (``reg_clk``) slow.
- routing, antenna, LVS, equivalence, rtl, gate-level bench, structure,
  crossings, bench (15 runs), coverage 99.86% / 99.49%, mutants 26 of 30
  and 19 of 20: pass. ``runs/signoff.csv`` is that run's record.

Own checks
----------

On the final database and netlist (``make`` of each target):

- floorplan (final): fails, utilization 57.7% against 48% to 56%, and the
  south mouth of the ``u_enc_pay0`` street, 453 nets against 441; the 16
  chains run from ``scan_in`` to ``scan_out``.
- spares: fails, 1,971 gates in 219 groups, 1.60% of 123,493 logic cells,
  58 cells without a group within 150 um.
- decap 5.43%, scan shift, four-state run, scan capture, BIST (5 cases),
  density after fill (TM2.c only), GDS stream, hand-off views: pass; each
  bad case fails, the density check's after its expected markers were
  corrected (the unfilled GDS no longer breaks TM1.c: TopMetal1 is at
  33.60% before fill; it fails AFil.g and M2.j, among others).
- ``make scan-enable-report``: insertion 3.27 to 11.38 ns slow, setup
  slack 12.04 ns, hold 2.47 ns slow and 0.72 ns fast, settle 17.96 ns.

The antenna rounds' incremental global route wrote a congestion report
into the working folder under a file name made of detailed-route options;
it was deleted, and the cause is not mended.
