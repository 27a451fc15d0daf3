Runs R14E and R15: R14 after its ECO, and the precinct pair moved
=================================================================

R14E takes R14's routed database (``r13_r14_seeds_and_stacks.rst``)
through the ECO, antenna, final and GDS stages with the scripts of
fcb48bd, in a build folder of its own. R15 rebuilds from the floorplan with
the precinct pair between the encoder and decoder line pairs (a37ed68,
otherwise the scripts of 156495c, among them the clock tree stage's 200 um
macro branch buffers, b282614). Both use RTL a2fe7ef and eight threads a
stage.

Probes on R14
-------------

Three probes (own scripts, not committed) looked for why R14's router
stopped at 1,917 violations.

More router iterations. A second ``detailed_route`` call on R14's saved
routed database kept the routing (1,917 after its iteration 0) and went
down by 1% to 3% an iteration::

    iteration    0     1     2     3     4     5     6     7     8     9
    violations 1917  1916  1917  1869  1848  1842  1832  1793  1766  1725

It was stopped there: at that rate the router does not clear the
residue, which is therefore not a matter of iterations.

The global router's Metal5 over the macros. R14's congestion report gives
the horizontal capacity of every overflowing gcell (7.2 um) over
``u_enc_pay0`` as 0 to 6, where Metal5 has 17 tracks, with the zeros
spread over the macro's whole width. A global route of R14's placement
with every supply box that has Metal5 over ``u_enc_pay0`` removed (1,020
boxes: the stacks' Metal5 pads, Via4 and TopVia1 cuts) read the same
capacities there (0 to 6; 584 of 1,261 listed gcells at 0 against 617 of
1,299) and overflowed 36,640 against 37,192. The low reading therefore
does not come from the SRAM grid; it comes from the global router's
handling of the macro itself, which was not traced further.

Where the residue's nets go. Over ``u_dec_line3`` and ``u_enc_prec0``
(x 2,293 to 2,613 um), within 100 um of the band's lower edge, R14's
report holds 540 Metal5 shorts between signal nets, spread over the
macros' width. Their nets are
``dec_line_write_data`` and the ``u_dec_line3`` wrapper (392 and 332
marker sources), the ``u_enc_prec0`` wrapper (250) and ``u_dec_vlift``
(189). Traced back on R14's placement:

* ``u_enc_prec0/u_sram/A_DIN[17]`` (pin at x = 2,613 um) is driven by a
  wire buffer at x = 2,329 um, fed from
  ``u_enc_group/prec_write_data[17]`` at x = 1,203 um;
* ``u_dec_line3/u_sram/A_DIN[40]`` (pin at x = 2,293 um) is driven by a
  wire buffer at x = 2,437 um, fed from
  ``u_dec_vlift/line_write_data[232]`` at x = 2,656 um.

The encoder's precinct write data ran east and the decoder's line write
data ran west, both along the band's lower edge and over the macros'
bottom ends, because the precinct pair stood east of the decoder line
pairs while ``u_enc_group`` (mean x 1,116 um) stands west of them.
Counting, on R14's placement, the nets between each wrapper and each unit
times the distance from the unit's mean x to the pair's street centre
gives 561,000 net-um for the precinct and decoder line pairs as placed and
402,000 with the precinct pair moved between the encoder and decoder line
pairs, the order R15 takes.

R14E: R14 through the ECO and antenna stages
--------------------------------------------

``make gds ECO_ROUTE_ITERATIONS=10 ECO_ANTENNA_ROUNDS=1`` on R14's routed
database. The ECO stage added 1,317 cells (558 buffers from
``repair_design``, 107 from setup repair, 652 for hold) and took the wires
off 6,929 nets, which its router laid again (``-droute_end_iter 10``,
which ran iterations 0 to 10: 77,946, 9,899, 7,763, 4,533, 4,296, 4,198,
3,972, 3,558, 3,271, 2,793 and 2,328; 72 minutes for the stage). From
``5_3_eco_summary.txt``:

.. list-table::
   :header-rows: 1

   * - figure
     - before (R14 routed)
     - after the ECO stage
   * - setup WNS / TNS, slow (ns)
     - -6.994 / -6,393
     - -12.971 / -8,410
   * - hold WNS, slow / fast (ns)
     - -0.200 / -0.219
     - +0.098 / -0.103
   * - setup WNS, fast (ns)
     - +1.359
     - -0.547
   * - slew / capacitance violations
     - 1,646 / 391
     - 902 / 293
   * - router violations
     - 1,917
     - 2,328
   * - antenna nets
     - 1,311
     - 1,301

The resizer's own estimate before rerouting was -1.251 ns; after
rerouting the worst paths are wires that the router laid round congested
places, among them ``u_dec_line1/bist_background_q`` to
``u_dec_line1/u_sram/A_BIST_DIN[43]`` (-12.971 ns, 5 levels) and the core
reset into ``u_mbist`` (recovery -3.620 ns through a 1.48 pF net). The
router's 2,328 markers, by the macro under each (an own script): 823 over
``u_dec_line3``, 528 over ``u_dec_line1``, 514 over ``u_enc_pay0``, 250 in
the logic area, 131 over ``u_dec_line2``; 2,085 of them are Metal5 shorts.
An ECO on a layout whose routing has not converged makes timing worse, as
on R10E.

The antenna stage (one round, 10 router iterations) inserted 1,983 diodes:
antenna nets 1,301 before, 79 after; its router ended at 1,882 violations.
The final, stream and fill stages followed (``make gds``).

Sign-off on R14E (``signoff run`` with every check, in R14E's folder): the
run was killed by the machine's memory limit after its timing checks,
while other runs stood beside it, and the layout checks were then run on
their own (``--only macros,routing,ir,drc,lvs``). Figures from the two
runs:

.. list-table::
   :header-rows: 1

   * - check
     - R14E
     - R10E
   * - slack, setup at the slow corner, func
     - -11.109 ns, 2,462 of 40,038 endpoints
       (``u_dec_line1/bist_background_q`` to
       ``u_dec_line1/u_sram/A_BIST_DIN[41]``)
     - -8.584 ns, 1,975 endpoints
   * - slack, other rows
     - recovery -0.624 ns (func), -3.882 ns (``scan_shift``, from
       ``core_rst_n``); output setup -2.522 ns on 79 of 303 ports; setup
       -3.354 ns typical and -0.126 ns fast; hold -0.112 ns fast on 44
       endpoints (``u_enc_vlift`` into ``u_enc_line0``), slow met
     - recovery -6.382 ns, output setup -1.454 ns on 126 ports, hold
       -0.008 ns fast on one endpoint
   * - clocks, clock-pin slew at the typical corner
     - 214.63 ps on 8 of 18,814 pins (``u_dec_line1/bist_address_q[6]``)
     - 1,007.2 ps on 11 pins
   * - electrical, slow corner
     - 666 pins over the slew limit (``u_dec_vlift/wire15699/A``
       14.21 ns), 263 over the capacitance limit
     - 511 and 218
   * - antenna
     - 79 nets (``bist_address[2]`` on Metal4, ratio 436.9)
     - 111 nets
   * - routing
     - 1,247 shorts; 1,852 markers (Metal5 shorts 1,096, Metal3 shorts
       311, Metal2 shorts 176, Metal4 shorts 123, spacing 145, one Via3
       cut short)
     - 4,254 shorts, 7,599 markers
   * - ir (static drop from the five taps a rail)
     - passes: 1.233% VDD, 1.387% VSS
     - 1.10% VDD, 1.25% VSS
   * - drc on the filled GDS
     - M2.a 2, M2.b 58, M3.b 4, M4.b 35, M5.b 6, M5.e 1 (106), and TM2.c
     - 471 and TM2.c
   * - lvs
     - 88 shorts, VDD and VSS among them
     - 179 shorts
   * - design, size, structure, bench, crossings, equiv, coverage,
       gatesim, placement, grid, macros, power, parasitics, corners, sdc,
       constrained, exceptions
     - pass
     - pass

The drop check passes on the one-row stacks of R14 (run R14E), which
answers the open question of R14's record. Not run on R14E: the mutants,
rtl, goals, faults, levels and record checks, which the killed run had not
reached.

Own checks on R14E's final database (``make check-floorplan-final
check-spares check-spares-bad check-decap check-decap-bad``, then ``make
scan-sim xprop-sim scan-capture-sim bist-sim`` with the final netlist,
whose bad-input cases were not run again here):

* floorplan check: fails on utilization 56.5% (48% to 56%) and on 486 nets
  through the payload street's south mouth (R14's floorplan);
* spares: 2,070 spare gates in 230 groups, 1.94% of 106,714 logic cells,
  but 285 logic cells with no group within 150 um (the ECO's buffers and
  the diodes came after the spare stage); fails; its bad case passes;
* decap: 5.50% of the standard-cell area; passes, and its bad case passes;
* scan shift: 16 chains, 18,814 scan flops; passes;
* scan capture: 8 patterns, 137,832 chain bits and 2,664 output bits
  compared, 12,680 masked behind the macros, no mismatch; passes;
* BIST on the netlist: passes with no fault, and a stuck-at and a coupling
  fault in one 512x64 and one 256x64 macro each set only that macro's
  bit; passes;
* four-state run after each reset: passes.

Hand-off views from R14E's final database (``make check-views``, which
builds them first): the check passes (database 579 pins, 115,716
instances, 110,936 nets and 10 taps; LEF with 581 pins; Liberty at three
corners, 26 arcs compared at each; SPEF of 110,936 nets; SDC per mode;
the filled GDS 3,530.4 x 2,211.3 um with fill on six metals).
Their bad-input case was not run again.

R15: the precinct pair between the line pairs
---------------------------------------------

``flow/floorplan.tcl`` puts ``u_enc_prec0`` at x = 1,194.72 um and
``u_enc_prec1`` at 1,568.64 um, and shifts the decoder line pairs east by
503.04 um (``u_dec_line0`` at 1,697.76 um to ``u_dec_line3`` at
2,796.00 um); every street keeps its width. The output stream's pins are
anchored at the number the old plan gave them (1,839.51 um), and a
comparison of all 579 pin boxes with R14's floorplan found no difference.
The grid's tap report moved the two centre taps by 9.22 um (VDD to
x = 1,770.68 um, VSS to 1,753.40 um), since the straps near the centre
follow the macros; the other eight taps stand where they stood.

A first try with the decoder line pairs computed from a macro width of
201.6 um (it is 191.34 um) left a 3.84 um row strip beside
``u_dec_line3`` that the grid could not reach (PDN-0179); the committed
positions keep the old 10.26 um channel between pairs.

Placement: the global placer stopped at iteration 438 (overflow 0.0992)
with 5.768 m of half-perimeter wire (R14: 5.840 m). ``make
check-floorplan`` passes: every mouth within its budget, the payload
street's south mouth at 438 nets against 441 (R14: 468).

.. list-table::
   :header-rows: 1

   * - figure
     - R14
     - R15
   * - setup WNS placed / after the tree, slow (ns)
     - -0.199 / -0.071
     - -1.706 / -2.080
   * - hold WNS after the tree, slow / fast (ns)
     - +0.039 / +0.023
     - +0.080 / +0.025
   * - macro clock advance after the tree, slow / fast (ns)
     - 1.614 / 0.478
     - 1.796 / 0.570 (the 200 um macro branch buffers)
   * - global route overflow
     - 37,192
     - 34,503
   * - overflow Metal2 / Metal3 / Metal4 / Metal5
     - 2,186 / 13,337 / 6,598 / 15,071
     - 2,225 / 12,448 / 5,973 / 13,857
   * - overflow at the band's lower edge (y 1,340 to 1,500 um), horizontal / vertical
     - 1,842 / 3,465
     - 1,391 / 1,351
   * - overflow over the band, horizontal
     - 3,043
     - 2,491
   * - overflow in the logic area below the band, horizontal
     - 9,797
     - 11,041
   * - overflow over the low pairs, horizontal / vertical
     - 9,679 / 1,090
     - 8,235 / 4,016
   * - ``core_clk`` setup WNS on global routes, slow (ns)
     - -4.312
     - -3.598 (``u_dec_hlift``, 1,597 endpoints)
   * - recovery WNS on global routes, slow (ns)
     - +1.409
     - -5.651 (core reset into ``u_dec_hlift``, a 1.26 pF net)
   * - hold WNS on global routes, slow / fast (ns)
     - -0.297 / -0.443
     - +0.039 / -0.099

The band's lower edge, where R14's residue lay, lost 61% of its vertical
and 24% of its horizontal overflow; the logic area below the band gained
13% horizontally and the low pairs gained vertical overflow (columns at
x = 2,800 to 3,530 um near their south ends).

Setup after placement is worse, and not because of the floorplan: the
worst path (``u_dec_hlift/fifo_count[1]`` to ``g_fifo[0].entry[41]``, 77
levels after the tree) runs through 62 ``sg13g2_buf_1`` cells in series,
each with one load, within a 45 x 40 um patch, all named ``rebuffer*``.
``3_3_scan.odb`` holds no ``rebuffer`` cell and ``3_place.odb`` holds 166
(R14: 70), so the place stage's setup repair built the chain. Replaying
that repair on R15's ``3_3_scan.odb`` (own probe, two threads) gave the
same -1.769 ns after legalization (the repair itself ended at -0.890 ns
before it); without buffering moves the repair stopped near -3.1 ns; a
second identical repair after the legalization gave -0.894 ns, with 219
rebuffer cells. That second pass is not in the flow yet.

Detailed route of R15 (``make route`` in R15's folder, eight threads,
1 hour 43 minutes with other runs beside it; R14: 3 hours 7 minutes):

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 3
     - 5
     - 8
     - 9
     - 10
     - 11
     - 12
   * - R14
     - 109,363
     - 27,538
     - 9,899
     - 8,853
     - 7,472
     - 6,088
     - 4,454
     - 2,725
     - 1,917
   * - R15
     - 103,365
     - 24,780
     - 6,651
     - 5,277
     - 4,110
     - 2,705
     - 1,732
     - 1,067
     - 688

R15 ends at 688 violations: 669 Metal5 shorts, 16 Metal2 and 2 Metal5
spacing markers, one Metal3 short, and no router short with VDD or VSS
(R14: 4). By the macro under each marker (an own script): 365 over
``u_dec_line1``, 178 over ``u_dec_line3``, 49 over ``u_dec_line2``, 32
over ``u_enc_pay1``, 26 over ``u_dec_fetch0``, 9 over ``u_enc_pay0``, 3
over ``u_dec_line0`` and 26 in the logic area (R14: 527). Over
``u_dec_line1`` 345 of the 365 lie within 100 um of the band's lower edge;
their nets are again ``dec_line_write_data`` and the line wrappers', with
``u_dec_hlift`` and ``u_dec_vlift``. Over ``u_dec_line3`` the nets are
``dec_coef_read_data`` (159 marker sources) and ``dec_line_write_data``
(114): the coefficient pair's read data on its way west to
``u_dec_hlift``. Timing on the extracted routed database, no repair:
setup -5.990 ns at the slow corner (``u_dec_hlift``, 2,056 endpoints),
hold -0.004 / -0.081 ns at the slow and fast corners.

R15's routed database was not taken through the ECO stage in this
session. Its placement is not the committed one: the second setup repair
of the place stage (74974bd) came after it. R16 is R15 with that repair:
placed at -0.848 ns, the floorplan check passing (payload south mouth 438
of 441); setup -1.327 ns after the tree (macro advance 1.796 / 0.570 ns,
hold +0.080 / +0.025 ns); at global route overflow 34,647 (Metal2 2,357,
Metal3 12,360, Metal4 5,954, Metal5 13,976), ``core_clk`` setup -2.938 ns
and recovery -5.769 ns on global routes, hold +0.043 / -0.088 ns. Its
detailed route (``make route`` in R16's folder, eight threads, 1 hour 48
minutes with other runs beside it) ended at 769 violations after 13
iterations (731 Metal5 shorts; 330 over ``u_dec_line1``, 164 over
``u_dec_line3``, 68 over ``u_enc_pay1``, 65 over ``u_dec_line2``, 62 over
``u_enc_pay0``, 39 in the logic area), no router short with a supply;
routed with no repair: setup -5.485 ns, hold +0.012 / -0.003 ns.

R15E: R15's routed database through the ECO stage (``make gds
ECO_ROUTE_ITERATIONS=10 ECO_ANTENNA_ROUNDS=1`` in R15's folder; the
antenna and later stages were still running when this was written). The
ECO added 991 cells and took the wires off 6,365 nets; its router went
79,058, 7,989, 6,048, 2,553, 2,321, 2,123, 1,965, 1,686, 1,626, 1,160 and
834. From ``5_3_eco_summary.txt``: setup -5.990 ns before and -24.826 ns
after at the slow corner (``u_dec_unpack``, 255 endpoints, and
``u_dec_hlift`` at -17.437 ns), -7.188 ns at the fast corner; hold met at
both corners (+0.129 / +0.011 ns); slew violations 1,483 to 638,
capacitance 344 to 249; router violations 688 to 834. As on R10E and
R14E, the ECO's rerouting makes setup much worse than its estimate; the
cause on R15E was not read in this session.
