Runs R24 to R26: box guides off the macros, router cleanup, timing-driven placement
==================================================================================

Three runs on the scripts of adf1ab5 and the commits after it, eight threads
a stage.

- **R24** starts at R23's ECO stage (R21's placement and tree, the flow of
  main up to 0c3e266; stages up to ``5_3_eco_extract`` reused, built by the
  same scripts) with the box guides of adf1ab5. It stopped after the ECO
  stage.
- **R25** starts at R22's ECO stage (R20's placement with R20's trees for
  every spread net, ``flow/broadcast.tcl`` and ``flow/place.tcl`` of
  ec8c683, on branch r25) with the same box guides, then the antenna stage,
  the cleanup stage of c3c1e2e, final and GDS.
- **R26** starts at placement, on R21's synthesis, floorplan, scan and grid
  (stages up to ``2_power`` reused), with timing-driven global placement
  (1db4d51), and runs the flow of main from there (branch r26).

R24 and R25 ran side by side, then R25's antenna stage beside R26's
placement; a second placement with R20's tree rule (R27, branch r27) came
out byte-identical to R26's and was stopped after placement.

Box guides off the macros (R24, R25)
------------------------------------

**Cause.** Probe R22B (R22's ECO without box guides) ended with 2 router
violations instead of R22E's 90, but one detoured net left -11.587 ns. The
box guide of 3837395 covers the pins' box widened by five gcells on Metal2
to Metal5, macros included. Metal1 to Metal4 are blocked over a macro, so the
router took such nets across the macros on Metal5, against its direction,
where the SRAM grid leaves few tracks and the macros' own read-data nets
already run: R23E's sign-off listed 16 Metal5 shorts over ``u_dec_line3`` and
``u_dec_line1``, each with a box-guided net (``u_dec_line3/net17266``,
``u_dec_line1/net12719``).

**Fix (adf1ab5).** The box leaves out every gcell that lies wholly on a
macro; the pins' own gcells keep their guides on every layer. Where the pins
are not joined inside the box without the macros (pins on either side of a
macro), the box is taken down below the band; if they still are not
joined, the whole box stays and is counted (none was, in either run).

.. list-table:: after the ECO stage (``5_3_eco_summary.txt``); R22E and R23E as recorded with the whole boxes
   :header-rows: 1

   * - run
     - box guides: off the macros / lowered / whole
     - router violations
     - setup WNS / TNS (ns)
     - hold fast WNS (ns)
     - slew / cap misses
     - time
   * - R22E
     - - / - / 44
     - 90 (86 Metal5 shorts)
     - -2.883 / -445.1
     - -0.017
     - 93 / 55
     -
   * - R25E
     - 42 / 2 / 0
     - 2 (Metal5 shorts)
     - -2.848 / -432.8
     - -0.015
     - 94 / 54
     - 2,329 s
   * - R23E
     - - / - / 17
     - 76 (68 Metal5 shorts)
     - -2.128 / -329.2
     - -0.009
     - 110 / 86
     -
   * - R24E
     - 16 / 1 / 0
     - 53 (45 Metal5 shorts, 8 Metal2 spacing)
     - -2.120 / -332.2
     - +0.019
     - 110 / 86
     - 3,004 s

Repair and legalization are unchanged, so the cells added (956 on R23E and
R24E, 1,046 on R22E and R25E) and the detoured nets are the same; only the
guides of the boxed nets and the routes differ. R24E's 45 Metal5 shorts are
no longer the boxed nets': 16 lie over ``u_dec_line3`` and ``u_dec_line1``
at the band's foot (y 1,432 to 1,467 um) among restored and unboxed nets,
and 29 lie over the AXI logic in the south-east (x 2,600 to 3,430 um, y 160
to 280 um), where R21's placement overflows most.

Router cleanup (probe, then R25)
--------------------------------

The ECO and antenna stages stop the router after ten iterations. A probe
routed R23E's antenna database again for 30 iterations (four threads, 25
minutes): 157 violations became 22 after the first iteration, 5 after the
ninth and 4 after the thirtieth. The last four are the Metal5 shorts of the
box-guided ``u_dec_line3/net17266`` across ``u_dec_line3``, which adf1ab5
removes. Antenna nets stayed at 5. That probe became the cleanup stage
(c3c1e2e).

Timing-driven placement (R26)
-----------------------------

**Cause.** R23E's worst path (``u_dec_hlift``, ``fifo_count[1]`` to
``s1_previous[15]``, 38 levels, -2.145 ns in an own replay with ideal
clocks) spends about 4 ns in five single-drive gates (``nand3b_1``,
``o21ai_1``, ``nand2_2``, ``nand3_1``, ``nand2_2``) each driving 0.07 to
0.25 pF: two-pin nets of 283 to 518 um half perimeter, one of them routed
1,069 um. ``u_dec_unpack``'s worst path has a ``nand3_1`` driving 0.221 pF
(438 um half perimeter, 993 um routed) for 2.29 ns. The issue logic of the
lifting unit was spread over the unit's whole area, since the placement
weighed every net alike; at placement ``u_dec_hlift`` was already -1.581 ns
(58 levels).

**Fix (1db4d51).** ``global_placement -timing_driven``. The placer ran
``repair_design`` twice on its way (10,772 and then 1,699 buffers, kept) and
weighted the nets of the worst paths. It did not fail with scan flops
present, which was the reason it had been left out.

.. list-table:: slow-corner setup WNS / TNS (ns) by stage
   :header-rows: 1

   * - stage
     - R21 / R23 (not timing driven)
     - R26 (timing driven)
   * - after global placement, before repair
     - -281.993
     - -3.109 / -582.0
   * - ``3_place``
     - -1.581 / -181.0
     - +0.186 / 0
   * - ``4_cts``
     - -1.731 / -279.2
     - -0.004 / -0.004
   * - ``5_1_groute``
     - -4.624 / -617.0
     - -4.767 / -109.0
   * - ``5_2_route``
     - -3.860 / -575.0
     - -3.555 / -57.7
   * - ``5_3_eco``
     - -2.128 / -329.2
     - -0.785 / -8.4

.. list-table:: global route
   :header-rows: 1

   * - run
     - overflow Metal2 / Metal3 / Metal4 / Metal5
     - total
     - wirelength
   * - R22 (R20's placement)
     - 130 / 1,284 / 387 / 1,595
     - 3,396
     - 16.63 m
   * - R23 (R21's placement)
     - 565 / 3,436 / 1,611 / 3,087
     - 8,699
     - 17.24 m
   * - R26
     - 387 / 94 / 1,231 / 409
     - 2,121
     - 14.32 m

R26's stages: place 861 s, tree 465 s, spares 43 s, global route 841 s,
detailed route 2,975 s (12 iterations, 67 violations: 60 Metal5 shorts and
7 Metal2 spacing markers, 6 of them at south-edge pins), ECO extraction
88 s, ECO 1,605 s.

After the ECO stage (R26E): setup -0.785 ns (TNS -8.363 ns), hold met at
both corners (+0.164 slow, +0.011 ns fast; 94 hold buffers), 102 slew and
64 capacitance misses, 69 router violations (all Metal5 shorts, at the
foot of the decoder line and coefficient macros, y 1,440 to 1,520 um), 554
cells added, 23 moved more than 50 um by legalization (R23E: 233), 33
detoured nets (30 given old guides back, 3 boxes off the macros). The
failing endpoints by unit:

- ``u_dec_line1`` -0.785 ns and ``u_dec_line0`` -0.231 ns, 8 endpoints each:
  ``bist_background_q`` to the SRAM's ``A_BIST_DIN``. The placer's own
  ``repair_design`` buffered this 64-sink net as a chain of 14 buffers along
  the 784 um macro edge (6.8 ns from the register to the pin on placement
  parasitics, own replay on ``5_1_groute.odb``; -4.767 ns on global routes),
  and the broadcast trees, which come later, no longer see a wide net
  there. The ECO's setup repair took it to -0.785 ns.
- ``u_enc_pay0`` -0.180 ns (SRAM read data to ``group_all_ones[6]``, 6
  levels), ``u_dec_axi_read`` -0.071 ns (``rd_rvalid`` port to
  ``read_outstanding``).

``u_dec_hlift`` and ``u_dec_unpack`` have no failing endpoint after the ECO.

Placement without the placer's buffers (R28, probe)
---------------------------------------------------

To see whether the placer's kept buffers or its net weights made R26's
gain, R28 placed the same netlist timing driven with
``-keep_resize_below_overflow 0``, so that the placer's ``repair_design``
only informs its timing and its buffers are dropped (branch r28, four
threads, stopped after global route). After placement -0.488 ns (TNS
-5.7), after the tree -0.674 ns, on global routes -4.334 ns (TNS -242,
``u_enc_pack``; ``u_dec_hlift`` -0.909 ns on 680 endpoints) with overflow
6,940 and 17.22 m of wire. The kept buffers are worth most of R26's gain, so
main keeps them.

Antenna and cleanup stages, and sign-off on R25E
-------------------------------------------------

R25's antenna stage (7,326 s) repaired 1,293 nets down to 6 in three rounds
(2,025, 112 and 51 diodes); the router's own count at
the end of the last round was 73, and a fresh check at the start of the
cleanup stage read 3 (two Metal2 shorts and one spacing marker between
``enc_line_read_data[1]`` and ``[29]`` at (295.1, 1,805.0) um in
``u_enc_line0``'s street). Thirty cleanup iterations left one; timing did not
move (setup -2.769 ns, hold fast -0.087 ns).

Sign-off on R25E (``signoff run --only layout,decks,timing,logic -j 6``,
branch r25 with the cleanup stage, 2,500 s; function and project checks not
run): SIGNOFF FAIL.

::

    FAIL  antenna      0 of 1 items passed
          6 nets break an antenna rule: dec_line_read_data[226] on Metal2 at
          u_dec_line3/read_data[47]$_DFF_P_/SCD (ratio 333.54, at most 200.00),
          dec_line_read_data[33] (308.01), tie_sg13g2_tiehi_226_net (200.71) and 3 more
    OPEN  routing      4 of 6 items passed
          rules/Short/Metal2: enc_line_read_data[1] and enc_line_read_data[29] at 294.755 1806.000 um
    OPEN  drc          3 of 4 items passed      rule/TM2.c only
    OPEN  lvs          10 of 11 items passed    1 short, the same two nets
    OPEN  slack        49 of 60 items passed
          setup/func/slow: -2.7691 ns, u_dec_hlift/lift_half to s1_previous[14]; 910 endpoints
          output_setup/func/slow: -0.13899 ns to wr_wlast; 5 endpoints
          hold/func/typ: -0.022633 ns, scan_in[12]; hold/func/fast: -0.086983 ns, 6 SRAM inputs
          recovery/scan_shift/slow: -0.11834 ns, core_rst_n; 6 endpoints
    OPEN  electrical   9 of 28 items passed     85 slew, 58 capacitance (slow)
    PASS  size, structure, placement, equiv, crossings, grid, parasitics, corners,
          macros, power, rtl, exceptions, constrained, clocks, sdc, ir
          ir: 1.3162 % VDD, 1.5417 % VSS (at most 1.6)

Against R20E on the same placement: the short moved from Metal5 over
``u_enc_line3`` to Metal2 in ``u_enc_line0``'s street, antennas went from
none to six, setup from -2.753 to -2.769 ns, hold fast from -0.291 to
-0.087 ns (the macro clock advance of 3837395). Against R22E (the same
placement with whole box guides): 20 short pairs and 5 LVS shorts became
one.

Trees by place for macro pin nets (R29, probe)
----------------------------------------------

R29 (branch r29, commit 218a606 there; four threads, stopped after global
route) adds to the place stage a tree for every net that reaches 32 or
more macro input pins through buffers: the placer's buffers on it are
removed and a tree of ``sg13g2_buf_8`` is built by place, each sink taken at
its pin, 10 um into the street. It found the 16 BIST background nets (64
sinks each; 128 buffers removed, 64 made).

.. list-table:: global route, R26 against R29
   :header-rows: 1

   * - run
     - setup WNS / TNS (ns)
     - hold fast WNS / TNS (ns)
     - overflow (Metal2 / Metal4)
     - wire
   * - R26
     - -4.767 / -109.0
     - -0.527 / -7.8
     - 2,121 (387 / 1,231)
     - 14.32 m
   * - R29
     - -1.804 / -14.0
     - -0.121 / -0.8
     - 5,346 (873 / 3,646)
     - 14.59 m

The BIST background paths no longer fail (worst now ``u_dec_fetch1``'s read
data to ``group_any_one[2]``, 7 levels, and ``u_enc_pay1`` -1.394 ns), but
vertical overflow rose at every street's mouth (y 1,200 to 1,600 um, every
400 um column). The tree buffers did not stay by their pins: legalization
put them at the foot of each street (y 1,413 to 1,425 um; half of them
below it, outside the street's group), since the streets' rows are full, so
each street gained 64 wires from its foot up the street. R29's tree stays
off main until its buffers can be kept beside their pins (room in the
street, or fewer and stronger buffers placed before the street fills).

R26's antenna and cleanup stages
--------------------------------

Antenna stage (5,567 s): 1,239 nets before, 2 after three rounds (1,973, 49
and 14 diodes); the router's own count at the end of the last round was
270 (174, 235 and 270 at the ends of the rounds). Cleanup stage (2,344 s):
a fresh check read 35 violations, 30 iterations left 5, all Metal5 shorts
at the foot of ``u_dec_line3`` (x 2,853 to 2,938 um, y 1,489 to 1,498 um),
between the macro's own nets and read-data nets that cross it; antenna nets
stayed at 2 (``tie_sg13g2_tiehi_3011_net``, ``u_enc_pay0/net54454``).

Timing after the cleanup stage (``5_5_cleanup_timing.txt``): setup
-0.296 ns, TNS -3.747 ns (``u_dec_line0``'s BIST background to
``A_BIST_DIN[56]``, 8 endpoints; ``u_dec_line1`` -0.167 ns; the
``rd_rvalid`` port to ``u_dec_axi_read`` -0.054 ns), hold +0.165 ns slow and
+0.012 ns fast.

Sign-off on R26E
----------------

``signoff run --only layout,decks,timing,logic -j 6`` on R26's filled GDS
and final database (2,084 s, beside a CI clone for its first minutes;
function and project checks not run): SIGNOFF FAIL.

::

    OPEN  routing      5 Metal5 shorts at the foot of u_dec_line3: net36396 to
          u_dec_line3/net38886 at 2883.380 1492.680 um, net36396 to net38891,
          net36392 to net38891 and to net38886, tie_sg13g2_tiehi_1702_net to net38884
    OPEN  lvs          2 shorts, the same nets, no supply
    OPEN  antenna      2 nets: u_enc_pay0/net54454 at bist_address_q[6]/SCD (335.15),
          tie_sg13g2_tiehi_3011_net at u_enc_line2/bist_address_q[3]/RESET_B (240.79)
    OPEN  slack        55 of 60 items passed
          setup/func and mbist/slow: -0.29631 ns, u_dec_line0/bist_background_q to
          u_dec_line0/u_sram/A_BIST_DIN[56]; 16 endpoints, 3.692 ns in all
          hold/func, scan_shift, mbist/fast: -0.011176 ns, scan_in[12] to
          u_enc_axi_write/hold_data[60]/SCD; 1 endpoint
    OPEN  electrical   67 slew (place39930/A 3.198 ns), 60 capacitance
          (u_dec_fetch1/read_data[34] 733.3 fF) at the slow corner
    FAIL  drc          TM2.c (tool: row) and the stale M2.b row
    FAIL  parasitics   only the stale row: nothing fails under it
    FAIL  clocks       only the stale slew row: nothing fails under it
    PASS  size, placement, structure, equiv, crossings, grid, macros, power,
          corners, rtl, ir, exceptions, constrained, sdc
          ir: 1.2938 % VDD, 1.4132 % VSS (at most 1.6)

The three stale rows are removed. Output setup and recovery, which R25E
and R23E missed, are met.

The south-edge pin notch (read, not fixed)
------------------------------------------

R23E's five M2.b markers at south-edge signal pins (``out_tdata[0]`` and
four more) were read on R23E's routed nets: the pin is 0.26 um wide on the
track of a 0.20 um wire, and where the router turns back just above the
pin's end (``out_tdata[0]``: up to y 1.26 um, over to x 1,787.04 um and
down to 0.84 um) the pin's 0.03 um overhang beside the wire leaves a
same-net notch 0.16 um tall. Neither R25E nor R26E has such a marker, so
the row is gone, but nothing prevents it: a 0.20 um pin on the track would,
and the floorplan stage owns the pins.
