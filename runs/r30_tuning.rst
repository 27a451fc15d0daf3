Runs R26T, R26U, R30T and R30T2: the tuning stages
===================================================

Each starts at R26's cleanup database (R21's netlist and floorplan, the flow
of main with timing-driven placement, stages up to ``5_5_cleanup`` as R26
ran them), eight threads a stage. R26E, the sign-off of that database
through the final stage, had failed on 5 Metal5 shorts at the foot of
``u_dec_line3``, 2 LVS shorts, 2 antenna nets, setup -0.296 ns on 16
endpoints (the BIST background chains), hold -0.011 ns from
``scan_in[12]`` and 67 slew and 60 capacitance misses.

- **R26T** (R26's folder) ran the first version of ``flow/tune.tcl``: repair
  with margins on the extracted parasitics, tie split for antenna tie nets,
  legalization in which old cells within 15 um of a new cell may move,
  incremental global route, 30 router iterations, two antenna rounds. Three
  earlier tries stopped on their own errors (below).
- **R26U** (R26's folder) added the buffers at long nets' ends, box guides
  for the nets of the router's last violations, three antenna rounds and
  the last box passes; it kept the 15 um reach and was stopped in its first
  antenna round.
- **R30T** (branch r30, the same scripts as R26U) ran beside R26U with a
  reach of 0.001 um, which frees only cells at a new cell's own origin, and
  went on through the final stage and GDS to sign-off. Its stage ran 4,260 s
  beside R26U.
- **R30T2** (branch r30) is the second round, ``flow/tune2.tcl``, on R30T's
  database.

Tries that stopped
------------------

Tie cells split with ``odb`` calls before the resizer ran left the
parasitics estimator in a state that ``repair_design`` refuses (EST-0104,
twice: once after ``global_route -start_incremental``, once before it).
Split before the parasitics were estimated, the new tie net was created
before the incremental global route began, which then never laid it, and
the stage ended with an unrouted net. The split now runs after the
resizer's last call and inside the incremental global route.

R26T
----

.. list-table::
   :header-rows: 1

   * - figure (the stage's own extraction)
     - before (R26E's cleanup)
     - after R26T
   * - setup WNS / TNS, slow
     - -0.296 / -3.747 ns
     - -0.159 / -0.228 ns (``u_enc_pay0`` read data to ``group_any_one``)
   * - hold WNS, slow / fast
     - +0.165 / +0.012 ns
     - +0.103 / +0.036 ns
   * - slew / capacitance misses
     - 74 / 60
     - 62 / 36
   * - router violations
     - 5
     - 1 (a Metal5 short at ``u_dec_coef1``'s foot)
   * - antenna nets
     - 2
     - 3

``repair_design`` found 121 slew and 172 capacitance violations and
inserted 272 buffers in 343 nets; setup repair reached +0.091 ns on its own
estimate, hold repair added 81 buffers. Legalization freed 6,170 old cells
and moved 733; the stage laid 5,070 nets again. The five nets of R26E's
shorts, laid again from a fresh global route, met at the same place
(four shorts between the same nets after 30 iterations), so they now get
box guides off the macros.

The slew misses were largely the same pins as before: an own probe on the
cleanup database ran the same ``repair_design`` and read the net of
``u_dec_line0/u_sram/A_DIN[57]`` unchanged afterwards (driver
``place38788`` at (2,216, 1,380) um, the pin at (1,889, 2,131) um, 0.43 pF,
0.93 ns against 0.60 ns). The resizer judges the wire by its estimate from
the two cells' places and leaves it. The stage now puts a buffer beside each
such macro pin, and a strong buffer beside each driver over its capacitance
limit or driving a cell input over its slew limit, from the extracted
parasitics (on the cleanup database: 81 and 59 of them).

R26U and R30T: reach of the old cells
-------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - R26U (15 um)
     - R30T (0.001 um)
   * - new or resized cells
     - 482
     - 482
   * - old cells free / moved
     - 6,627 / 981
     - 0 / 5
   * - cells moved more than 50 um by legalization
     - 48 (518.9 um at most)
     - 30 (505.6 um at most)
   * - nets laid again
     - 5,719
     - 4,388
   * - first route
     - 53 violations when stopped (still iterating)
     - 0 after 30 iterations

Freeing the neighbours gave the new cells no nearer room (more cells moved
far, not fewer) and laid a third more nets again, so the flow's default is
the 0.001 um of R30T. Buffers at long nets' ends: 59 beside macro pins and
31 beside drivers on both.

R30T's stage, then sign-off
---------------------------

.. list-table::
   :header-rows: 1

   * - figure (the stage's own extraction)
     - before (R26E's cleanup)
     - after R30T
   * - setup WNS / TNS, slow
     - -0.296 / -3.747 ns
     - -0.077 / -0.077 ns (``rd_rvalid`` to ``u_dec_axi_read/read_outstanding``)
   * - hold WNS, slow / fast
     - +0.165 / +0.012 ns
     - +0.161 / -0.042 ns
   * - slew / capacitance misses
     - 74 / 60
     - 4 / 4
   * - router violations
     - 5
     - 0
   * - antenna nets
     - 2
     - 1 (``u_enc_pay0/net54454``, after 82, 4 and 2 in three rounds)

Sign-off on R30T's filled GDS (``signoff run signoff/bixbyite_wfs.toml
--only layout,decks,timing,logic -j 6``, branch r30; function and project
checks not run), SIGNOFF FAIL:

- routing: no short, no marker (6 of 7 items; the seventh is the stale
  pending row); LVS: clean but for the stale pending row of R26E's shorts;
- DRC: TM2.c only (the chip's, a ``tool:`` row);
- setup met at every corner in every mode, worst +0.117 ns;
- hold -0.042 ns at the fast corner in every mode, one endpoint:
  ``u_dec_fetch0/read_data[39]`` to ``read_data[29]``'s SCD;
- antenna: ``u_enc_pay0/net54454`` on Metal2 at
  ``u_enc_pay0/bist_address_q[6]``'s SCD, ratio 335.15 against 200, as on
  R26E: six diode rounds did not move it;
- electrical: at the slow corner 3 slew (``u_dec_line0/_212_/A`` 2.776 ns
  against 2.507) and 4 capacitance misses (``gain48516/X`` 305.7 fF against
  300, three SRAM ``A_DOUT`` pins at 67.7 fF against 64); at the typical
  and fast corners one slew miss, ``u_dec_line3/u_sram/A_DIN[59]``
  (0.4933 against 0.476 ns, 0.4156 against 0.38 ns);
- pass: size, placement, structure, equiv, crossings, grid, macros, power,
  corners, ir, rtl, exceptions, constrained, sdc, and clocks and parasitics
  but for their stale pending rows (branch r30 holds R26's pending file).

R30T2: the second round
-----------------------

``flow/tune2.tcl`` makes the same repair once more on R30T's database
(``repair_design`` 45 buffers in 95 nets, one cell resized, 6 hold
buffers, no tie split), legalizes with every old cell locked (7 cells more
than 50 um, 116.5 um at most), lays 2,176 nets again, and gives the
antenna net left after R30T's rounds guides above the layer it breaks:
``u_enc_pay0/net54454`` on Metal3 to Metal5 outside its pins' gcells. The
first route ended with no violation; its antenna check found 17 nets (not
``net54454``), and two diode rounds took them to 3 and then none, with no
router violation. The stage ran 4,125 s, beside R30T's sign-off.

.. list-table::
   :header-rows: 1

   * - figure (the stage's own extraction)
     - before (R30T)
     - after R30T2
   * - setup WNS, slow
     - -0.077 ns
     - -0.047 ns (``rd_rvalid`` input path)
   * - hold WNS, slow / fast
     - +0.161 / -0.042 ns
     - +0.180 / +0.037 ns
   * - slew / capacitance misses
     - 4 / 4
     - 0 / 1
   * - router violations / antenna nets
     - 0 / 1
     - 0 / 0

Sign-off on R30T2's filled GDS (same command, branch r30 with main's
pending file): setup met everywhere (+0.117 ns; the flow's -0.047 ns input
path is met there), hold met (+0.033 ns), routing and LVS clean, no antenna
net, drop 1.294% VDD and 1.413% VSS, clocks and parasitics pass. Open:
DRC's TM2.c (the chip's) and electrical, one capacitance miss
(``u_dec_line3/u_sram/A_DOUT[36]``, 76.85 fF slow and 69.08 fF typical
against 64 fF) and 11 ports that meet a cell with no buffer between. The
verdict line read SIGNOFF FAIL because the pending file still held R26E's
routing, antenna, lvs and slack rows, under which nothing failed; they are
removed.

Own checks on R30T2's final database and netlist (branch r30): floorplan
check fails on utilization only (57.5% against 48% to 56%; every mouth
within budget, 16 chains); spares fail (1.63% of 122,558 logic cells, 100
cells without a group within 150 um); decap 5.43% passes; scan shift, scan
capture (8 patterns, 137,615 chain bits and 2,664 output bits, no
mismatch), BIST on the netlist with four planted faults, and the four-state
run pass. ``make check-views`` then built the hand-off views from R30T2's
final database and passed (database 579 pins, 125,238 instances, 120,529
nets, 10 taps; LEF 581 pins; Liberty at three corners, 26 arcs compared at
each; SPEF of 120,529 nets; SDC per mode; the filled GDS 3,530.4 x
2,211.3 um with fill on six metals). The own checks' bad-input cases and
the density check were not run on R30T2.

A clean clone of 31048c7 ran ``.ci/run`` with an empty HOME and passed in
1,725 s.
