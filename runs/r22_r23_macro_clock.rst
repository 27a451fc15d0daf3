Runs R22 and R23: macro clock advance on global routes, box guides in the ECO
============================================================================

R22 and R23 start from the global route stage of R20 and R21 (same
synthesis, floorplan, placement, tree and spare gates; stages up to
``4_1_spares`` reused, their outputs built by the same scripts) with two
changes of 3837395, each found on R20E and R21E. R22 keeps R20's buffer
trees for every spread net (``flow/broadcast.tcl`` and ``flow/place.tcl`` of
ec8c683, on branch r22); R23 is the flow of main (trees for reset and scan
enable nets only, c7fb5aa). Eight threads a stage; the two runs went side by
side.

Causes
------

**The macros' clock came late after routing.** The tree stage puts delay
cells before each macro's clock pins until the macro leads the mean register
arrival by 1.15 ns slow and 0.55 ns fast, on placement estimates. R20E's
sign-off read 0.291 ns of hold at six SRAM data inputs of ``u_dec_line3``
(fast corner). In that path the SRAM's clock arrived at 2.501 ns and the
launching register's at 2.291 ns: the macro was behind, not ahead. Its
branch ``clknet_2_3_0_macro_clock`` (one ``sg13g2_buf_16`` feeding the delay
cells of ``u_dec_line2``, ``u_dec_line3``, ``u_dec_coef0`` and
``u_dec_coef1`` in two streets) had 2,714 um of global-route guides for a
half perimeter of 1,437 um, and drove 433 fF. Measured on R20's global
routes (own probe, ``flow/macro_advance.tcl`` on ``5_1_groute.odb``), those
four macros led the mean register arrival by 0.010 to 0.256 ns slow and
trailed it by 0.441 to 0.541 ns fast; the other twelve were short at the
fast corner too (0.382 to 0.544 ns). On R21's global routes all sixteen were
short at the fast corner (-0.208 to 0.208 ns).

**Hold buffers crowded the streets.** A probe that repeated R21E's repair
and legalization (``repair_design``, setup and hold repair, the same
locking) listed 595 repaired cells moved more than 50 um; 172 hold buffers
in ``u_dec_coef0``'s street and 137 in ``u_dec_line2``'s went from the SRAM
pins at mid-height (y about 1,800 um) to the street's ends, 360 to 419 um
away, and one long-wire buffer placed above a street's top row
(``u_enc_prec0/wire16336``) went 799 um to the band's foot. The hold
buffers were there because the macros' clock was late.

**Detoured ECO nets kept their detour.** The ECO gives a net routed far
round the old guides of the nets its pins were on, but only where they reach
every pin. On R21E 242 of 288 detoured nets kept their detoured guides, among
them ``u_dec_line3/net17599`` from hold buffer ``hold17609`` below the band
to ``A_DIN[18]`` 334 um away, guided over 1,735 x 1,440 um and routed in
6,252 um (1.18 pF); it set R21E's worst slack (-4.150 ns). The old code also
placed each pin at its cell's box, which for a macro pin is the macro's
corner.

Fixes (3837395)
---------------

- The global route stage measures the advance again on global-route
  parasitics and steps the largest delay cell of each macro short of it down
  in place, one step per macro per round (``sd3``, ``sd2``, ``sd1``,
  ``sg13g2_buf_1``, never wider), before detailed routing
  (``5_1_groute_macro_clock.txt``).
- In the ECO, a detoured net that no old guide reaches gets one box over its
  pins widened by five gcells on Metal2 to Metal5; pins are placed by their
  own shapes.

Global route
------------

Same placement, so the same overflow as R20 and R21: R22 3,396 (16.63 m of
wire), R23 8,699 (17.24 m).

.. list-table:: macro advance on global routes (ns), least of the 16 macros
   :header-rows: 1

   * - run
     - cells stepped
     - slow before
     - fast before
     - slow after
     - fast after
   * - R22
     - 17 (one ``sd3`` each, two for ``u_enc_prec1``)
     - 0.010
     - -0.541
     - 1.849
     - 0.642
   * - R23
     - 56
     - 0.492
     - -0.208
     - 1.909
     - 0.558

.. list-table:: timing on global routes, slow corner setup and both corners' hold (ns)
   :header-rows: 1

   * - run
     - setup WNS / TNS
     - hold slow WNS / TNS
     - hold fast WNS / TNS
   * - R20
     - -5.782 / -925.6
     - -1.079 / -227.6
     - -1.026 / -409.7
   * - R22
     - -5.782 / -924.8
     - -0.686 / -5.2
     - -0.651 / -18.4
   * - R21
     - -4.624 / -617.0
     - -0.563 / -70.9
     - -0.673 / -356.6
   * - R23
     - -4.624 / -617.0
     - -0.098 / -0.1
     - -0.248 / -0.7

Setup on global routes did not move: its worst paths are not at the macros.

Detailed route
--------------

.. list-table:: routed, extracted, before the ECO
   :header-rows: 1

   * - run
     - router violations
     - setup WNS / TNS (ns)
     - hold fast WNS / TNS (ns)
     - time
   * - R20
     - 6
     - -4.552 / -755.4
     - -0.430 / -92.2
     - 
   * - R22
     - 4 (Metal2 spacing at south-edge pins, no short)
     - -4.554 / -755.9
     - -0.424 / -36.2
     - 3,646 s
   * - R21
     - 17
     - -3.628 / -538.3
     - -0.468 / -165.7
     - 
   * - R23
     - 25 (8 Metal2 spacing at south-edge pins, 17 Metal5 shorts)
     - -3.860 / -575.0
     - -0.211 / -19.4
     - 4,385 s

ECO stage
---------

.. list-table:: after the ECO stage (``5_3_eco_summary.txt``)
   :header-rows: 1

   * - run
     - setup WNS / TNS (ns)
     - hold slow / fast WNS (ns)
     - slew / cap misses
     - router
     - hold buffers
     - moved over 50 um
     - detoured nets: old guides / boxes
   * - R20E
     - -2.804 / -473.4
     - 0.142 / -0.031
     - 230 / 100
     - 14
     - 276
     - 426
     - 56 of 330 / none
   * - R22E
     - -2.883 / -445.1
     - 0.151 / -0.017
     - 93 / 55
     - 90 (86 Metal5 shorts)
     - 130
     - 203
     - 65 of 109 / 44
   * - R21E
     - -4.150 / -232.4
     - 0.082 / -0.030
     - 238 / 112
     - 63
     - 392
     - 659
     - 46 of 288 / none
   * - R23E
     - -2.128 / -329.2
     - 0.138 / -0.009
     - 110 / 86
     - 76 (68 Metal5 shorts)
     - 34
     - 233
     - 62 of 79 / 17

After the ECO neither run has a failing path at a macro. R23E's worst
paths by unit: ``u_dec_hlift`` -2.128 ns (776 endpoints, ``lift_half`` to
``s1_lo[7]``, 29 levels), ``u_dec_unpack`` -1.848 ns, ``u_dec_fetch0``
-1.250 ns, ports -0.478 ns. R22E's: ``u_dec_hlift`` -2.883 ns (852, 40
levels, through the data-select trees), ``u_dec_unpack`` -1.398 ns.

The ECO's router ends with more shorts than before (R22E 86, R23E 68, all on
Metal5). The shorts come in groups around one net each, for example
``dec_coef_read_data[61]`` on R22E, whose guides from the incremental global
route run on Metal2 and Metal3 over ``u_dec_line3``'s macro, which blocks
both layers; the detailed router then crosses the macro on Metal5. Whether
the box guides add to this was not separated.

Antenna, final and GDS stages
-----------------------------

Three antenna rounds each, as on R20E.

.. list-table:: after the antenna stage (``5_4_antenna_summary.txt``, ``5_4_antenna_timing.txt``)
   :header-rows: 1

   * - run
     - diodes by round
     - antenna nets left
     - router violations by round
     - setup WNS / TNS (ns)
     - hold slow / fast WNS (ns)
     - stage time
   * - R20E
     - 2,012, 100, 3
     - 0
     - 43, 46, 47
     - -2.753 / -431.5
     - 0.049 / -0.291
     - 
   * - R22E
     - 2,012, 94, 9
     - 1
     - 139, 233, 276 (229 shorts, 47 Metal spacing)
     - -2.840 / -416.2
     - 0.142 / -0.070
     - 6,742 s
   * - R23E
     - 2,240, 163, 32
     - 5
     - 103, 135, 157 (110 shorts, 46 Metal spacing, 1 recheck)
     - -2.383 / -321.2
     - 0.139 / -0.087
     - 4,850 s

Timing held through the antenna rounds (R20E lost 0.26 ns of fast-corner
hold there; R22E and R23E lost 0.05 to 0.08 ns), but every round added
router violations, where R20E's added four in all. On R23E's last round
72 of the 110 shorts are on Metal5, 28 on Metal2 and 10 on Metal3, and they
gather on a few nets: ``u_dec_line3/net17266`` alone has 27, all on Metal5
over ``u_dec_line3``'s macro. That net runs from hold buffer ``hold17276``
at (2,907.7, 1,400.3) um, below the macro and east of its street, to
``A_DIN[11]`` on the macro's west edge at (2,796.1, 1,544.6) um; Metal2 to
Metal4 are blocked over the macro, so the router crossed it on Metal5
against that layer's direction. 38 of the 46 spacing markers lie at the
south-edge pins (y below 1.2 um). R23E's worst paths after the stage:
``u_dec_hlift`` -2.383 ns (751 endpoints, ``fifo_count[1]`` to
``s1_previous[15]``, 38 levels), ``u_dec_unpack`` -1.808 ns,
``u_dec_fetch0`` -1.123 ns, ports -0.490 ns (47 ``wr_wdata`` outputs).

Sign-off
--------

``signoff run signoff/bixbyite_wfs.toml --only layout,decks,timing,logic -j 6``
on each run's filled GDS and final database, the two side by side. The
function and project checks were not run. Excerpt of R23E's verdict
(signoff 1.6d)::

    FAIL  antenna      0 of 1 items passed
    FAIL  parasitics   0 of 3 items passed
    OPEN  electrical   9 of 28 items passed
    OPEN  slack        51 of 60 items passed
    FAIL  clocks       21 of 24 items passed
    OPEN  lvs          10 of 11 items passed
    PASS  ir           2 of 2 items passed
    OPEN  routing      4 of 7 items passed
    FAIL  drc          3 of 5 items passed
    SIGNOFF FAIL bixbyite_wfs (not signed off): 14 passed; failed: antenna,
    drc, parasitics, clocks; open: routing, lvs, slack, electrical

.. list-table:: sign-off figures
   :header-rows: 1

   * - check
     - R23E (flow of main)
     - R20E
   * - setup, slow corner
     - -2.383 ns, 825 endpoints (``u_dec_hlift/fifo_count[1]`` to
       ``s1_previous[15]``)
     - -2.753 ns, 953 endpoints
   * - output setup
     - -0.586 ns on 73 of 303 ports (``wr_wdata``)
     - -0.183 ns on 7
   * - hold
     - -0.087 ns fast on one SRAM input of ``u_dec_line3``
     - -0.226 ns typical, -0.291 ns fast on six
   * - ``scan_shift``
     - setup -0.068 ns on 4 endpoints and recovery -0.014 ns on 6, from
       ``core_rst_n``
     - met
   * - slew / capacitance misses, slow corner
     - 94 / 81
     - 150 / 79
   * - routing check
     - 16 Metal5 shorts (15 pairs), 6 Metal2 spacing at south-edge pins
     - one Metal5 short
   * - LVS
     - one short (net8822, net8729, net5274 over ``u_dec_coef0``)
     - one short
   * - DRC
     - 5 M2.b at south-edge pins, TM2.c
     - TM2.c
   * - antenna
     - 5 nets (``tie_sg13g2_tiehi_3299_net`` on Metal2, ratio 392.07)
     - none
   * - parasitics
     - ``spare_128_tie0_net`` partial at every corner
     - pass
   * - clock-pin slew, typical
     - 570.23 ps on 5 pins (``clknet_leaf_603_core_clk_regs``)
     - pass
   * - static drop
     - 1.373% VDD, 1.546% VSS
     - 1.317% VDD, 1.548% VSS

The clock slew comes from R21's placement and tree, not from these
changes: leaf buffer ``clkbuf_leaf_603_core_clk_regs`` stands at the foot of
``u_dec_line0``'s street (2,131, 1,416 um) and its four flops 400 um up it;
the net is laid in 2,374 um for a 402 um half perimeter, already so on R21's and R23's
routed database before the ECO. The antenna nets are tie-cell nets to
reset pins, which three rounds did not clear. A spare group's tie net with
partial parasitics failed sign-off before on R17E and R1; its cause was not
traced.

R22E's sign-off ran beside R23E's and was stopped by the kernel's
out-of-memory killer at 20:11 (a 16 GB ``python3`` process), after its
power check: two sign-offs of this block at once do not fit in 47 GB. Its
results up to then: size, placement, structure, equiv, crossings, grid,
parasitics, corners, macros and power pass; antenna fails (one tie net,
``tie_sg13g2_tiehi_1647_net`` on Metal2, ratio 211.00); slack: setup
-2.840 ns (957 endpoints, ``u_dec_hlift/lift_half`` to ``s1_previous[14]``),
output setup -0.238 ns on 4 ports, hold -0.022 ns typical (one scan input)
and -0.070 ns fast (5 endpoints, ``u_mbist/bist_address[2]`` to
``u_dec_line3/bist_address_q[2]``); electrical 76 slew and 57 capacitance
misses at the slow corner. Its layout and deck checks were run again on
their own afterwards (``--only layout,decks -j 4``, 45 minutes): routing
fails on 7 Metal2 spacing markers at south-edge pins, 18 Metal2 shorts in
one place in ``u_enc_line0``'s street (``u_enc_line0/_045_`` with ``_103_``
and ``_143_`` at (304.8, 1,801.0) um) and 17 Metal5 shorts over
``u_dec_line3``'s macro (``dec_coef_read_data[19]`` and others), 20 short
pairs in all; LVS finds 5 shorts, all among signal nets; DRC 5 M2.b markers
(four at south-edge pins, one at (304.54, 1,807.74) um) and TM2.c; antenna
one tie net; ir, grid, macros, power and placement pass. R22E's layout is
thus no cleaner than R23E's, though R20E, on the same placement, had one
short: the difference lies in the ECO and antenna stages of 3837395.

Probe R22B: the ECO without box guides
--------------------------------------

To separate the box guides, R22's routed database went through the ECO
stage again with the ``box_guides`` call taken out (branch r22b; old guides
still restored by pin shapes), everything else as R22E. Eight threads,
2,186 s.

.. list-table:: after the ECO stage
   :header-rows: 1

   * - run
     - box guides
     - router violations
     - setup WNS / TNS (ns)
     - hold fast WNS (ns)
     - slew / cap misses
   * - R22E
     - 44 nets
     - 90 (86 Metal5 shorts)
     - -2.883 / -445.1
     - -0.017
     - 93 / 55
   * - R22B
     - none (65 of 109 detoured nets restored, 44 left detoured)
     - 2 (shorts)
     - -11.587 / -474.9
     - +0.004
     - 163 / 76

The box guides cause the ECO's Metal5 shorts: without them the router ends
at 2 violations (R20E, with the older guide code: 14). But the nets they
cover stay detoured: R22B's worst path, ``u_dec_line3/read_data[42]`` to
``group_all_ones[5]`` (9 levels, three endpoints), misses by 11.587 ns,
and ``u_dec_line2``'s BIST data inputs by 1.029 ns; every other unit's
worst path is within 0.1 ns of R22E's. A box over the pins lets the router
cross a macro on Metal5 against its direction; what is wanted is a guide
that keeps off the macros (through the street and below the band), which
is not built yet. The antenna stage was not run on R22B.
