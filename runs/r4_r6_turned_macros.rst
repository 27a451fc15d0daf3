Runs R4 to R6: turned macros in a north band
=============================================

Cause
-----

Runs R1 to R3 kept the first floorplan (a west tier of 512x64 macros, an
east column of 256x64 macros and a spine of logic between them), and global
routing never fell below 42,000 overflow, three quarters of it on Metal2 and
Metal4. The macros block Metal1 to Metal4, so the spine was the only
vertical path from the north half to the south pins, and units with cells on
both sides of a macro row had no vertical path at all.

The new floorplan turns every macro so that it stands 784.48 um tall, puts
the pairs along the north edge with their streets open to the south, and
places the pins first (``doc/units/flow.rst``, Floorplan). Two variants were
built side by side in their own folders, from the same netlist (synthesis of
88f0069, with the one-bit BIST background and two-bit read reduction per
wrapper, 81,937 cells without ABC's buffers):

* R4, ``band``: all eight pairs in the band.
* R5, ``split``: the payload and fetch pairs out of the band, standing
  above the AXI pins with their streets open at both ends.

R6 is R5 changed at the causes that R5's congestion map and placement
showed. Every run used four or eight threads and placement density 0.60,
except R6 (0.50).

Street mouths
-------------

The floorplan counts the nets between each pair's wrappers and the rest of
the netlist (after the BIST change, 211 to 299 a pair) and sizes the streets
at 80% of the mouth's Metal2 and Metal4 tracks after the global router's
adjustments, 2.5 tracks a micron. In the band variant what the macros leave
is 987 um for eight streets, which needs 1,108 um, so every street was cut
in proportion and the floorplan report shows each mouth over its budget::

    street          u_dec_line0    u_dec_line1  ...  130.26   299    260
    street          u_enc_pay0     u_enc_pay1   ...  127.94   294    255

The split variant leaves six band streets of 213 to 257 um (budgets 425 to
513) and sized the low streets at 163 and 167 um.

Placement
---------

A first attempt let the placer place every cell and then held the wrappers'
cells where they fell, as R2 did. With turned macros that failed at
legalization (``DPL-0017 cannot place instance``): 164 to 306 of each
street's 306 wrapper cells had been pulled out of their street toward the
logic they feed. The wrappers' cells now start beside the macro pin they
serve, 10 um into the street, and are held there while the rest is placed.
Legalization then still stopped on buffers that repair had dropped on wires
over the band, 46 of them, because the nearest free row is past a 784 um
macro and the legalizer reached only 100 rows. Its reach is now 800 um, and
the street regions are cut in to whole sites and rows.

Results
-------

Slack in ``func`` at the slow corner; hold at the slow and fast corners;
overflow after 15 congestion iterations.

.. list-table::
   :header-rows: 1

   * - figure
     - R4 band
     - R5 split
     - R6 split, revised
   * - setup placed (ns)
     - -1.038
     - -0.465
     - -0.052
   * - setup after the tree (ns)
     - -6.112
     - -0.783
     - -0.050
   * - hold after the tree, slow / fast (ns)
     - +0.095 / -0.579
     - +0.095 / -0.196
     - +0.060 / +0.014
   * - macro advance, slow / fast (ns)
     - 0.722 / -0.030
     - 1.146 / 0.449
     - 1.380 / 0.557
   * - overflow Metal2 / Metal3 / Metal4 / Metal5
     - 30,475 / 45,328 / 74,607 / 35,228
     - 4,061 / 25,120 / 9,701 / 25,347
     - 1,879 / 10,428 / 5,695 / 12,693
   * - overflow total
     - 185,638
     - 64,229
     - 30,695
   * - wire length (m)
     - 24.1
     - 21.0
     - 20.4
   * - setup on global routes (ns)
     - -13.981
     - -3.717 (``core_clk``), -10.581 reset recovery
     - -6.729
   * - hold on global routes, slow / fast (ns)
     - -0.288 / -0.297
     - -1.742 / -2.116
     - -1.729 / -1.212
   * - cells after the spare stage
     - 113,794
     - 110,990
     - 110,382

R4's overflow lies along the band's bottom edge, on the vertical layers,
which is where the mouth budget said it would. R5 had 64,229, and its map
put most of it on the horizontal layers over and beside the low pairs (bins
of 100 um, overflow per bin up to 685 over ``u_enc_pay0``). The nets there
were ``u_enc_pack`` (1,016 of the congested cells' nets) and ``u_dec_hlift``
(730): both units had cells west and east of the low pairs, and with Metal3
blocked their nets crossed the macros on Metal5 alone. R5's placement also
packed the logic against the band at density 0.60 and left the south-west of
the core almost empty, and its wrapper cells without a macro pin of their
own all started at the clock pin.

R4 is dropped. R6 changes R5 at those causes:

* the low pairs stand against the east edge of the core, so no logic lies
  east of them
* the wrapper cells without a macro pin start at the mean of their seeded
  neighbours
* placement density 0.50
* the TopMetal1 straps are placed where the grid script meant them (the
  grid generator takes ``-offset`` to a strap's centre, which had shifted
  every strap west by half its width)
* the macro clock advance also holds the fast corner's 0.55 ns (R5 met
  1.146 ns slow but only 0.449 ns fast)

R6 has half of R5's overflow and is the best global route of any run so far
(R3: 43,771). What remains is horizontal over and beside the low pairs
(``x`` 2,250 to 3,000 um) and vertical at the band's mouths above them.
Setup after the tree is -0.050 ns and hold is met, but on global routes
setup is -6.729 ns on 1,209 ``u_dec_hlift`` endpoints, and the BIST read
reductions of the decoder line wrappers miss by 4.5 to 5.4 ns: their 64
capture registers stand along the 784 um pin edge and one register stage
reduced them all. No stage after global route repaired timing.

Not checked on R4 to R6
-----------------------

No detailed route, extraction, drop analysis or sign-off check ran on these
runs. Setup on global routes is OpenROAD's estimate from the global routes.

Runs R7 to R9: sizing the low streets, freezing the plan
--------------------------------------------------------

R6's floorplan check failed after placement: placement had added buffers,
ties and scan links to the nets through the low pairs' mouths, and the
payload pair's south mouth carried 418 nets against a budget of 333 (the
netlist count was 294). R7 sizes the low streets for half as many nets
again (220.58 and 214.60 um), and the check passes on its placement.

R8 is R7 on the RTL with the two-stage BIST read reduction (a2fe7ef). It
placed with +0.016 ns of setup, but the check failed on the coefficient
street's mouth (515 nets against 509), because buffer trees of the resets
and the test controls serve the wrappers from inside the street. R9 moves
30.72 um from the two encoder line streets, which had the most room (318
nets against 433), to the coefficient street, and fixes the split
variant's macro positions as numbers in the script, so that the pins and
taps no longer follow the netlist. R8 was stopped after its clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - R7
     - R9
   * - RTL
     - 88f0069
     - a2fe7ef
   * - setup placed / after the tree (ns)
     - -1.342 / -1.453
     - -0.209 / -0.485
   * - hold after the tree, slow / fast (ns)
     - +0.052 / +0.027
     - +0.084 / -0.042
   * - macro advance, slow / fast (ns)
     - 1.200 / 0.548
     - 1.449 / 0.583
   * - overflow Metal2 / Metal3 / Metal4 / Metal5
     - 1,393 / 13,076 / 4,285 / 14,189
     - 3,012 / 11,604 / 8,775 / 14,836
   * - overflow total
     - 32,943
     - 38,227
   * - setup on global routes (ns)
     - -2.952 (BIST read reduction of ``u_dec_line1``)
     - -3.721 (``u_dec_hlift``, 526 endpoints)
   * - hold on global routes, slow / fast (ns)
     - -2.176 / -1.248
     - -0.142 / -0.989

R9's overflow comes from its global route run again on four threads in a
session of its own, because the stage's log had not been written when the
figures were read; its slack comes from the stage itself, on eight threads.
R9 overflows more than R6 (30,695) and R7: the map shows the same two
places, horizontal overflow over ``u_enc_pay0`` (up to 335 in a 250 um bin,
the payload street's nets to logic west of the pair crossing the macro on
Metal5) and vertical overflow at the band's mouths, and a new row of
vertical overflow inside the band's streets at about 1,750 um, which has
not been traced. The next floorplan change has to give the payload
street's west-bound nets a way round the pair.

The two-stage reduction removed every wrapper endpoint from the failing
list on global routes. What fails on R9 is ``u_dec_hlift``'s
``lift_active`` fanout. The repair after global routing (``repair_design``
and ``repair_timing`` with incremental global routes) inserted 586 buffers
for 265 slew and 249 capacitance misses on R7 and was still in setup repair
after 30 minutes, when R7 was stopped. On R9 it inserted 477 buffers for 232
slew and 176 capacitance misses and had not ended 85 minutes after the
first global route, when it was stopped too. Neither run's repaired figures
were read, and the stage's incremental routes on a grid that still
overflows are the likely cost; this was not traced.

Not checked on R7 to R9: no detailed route, extraction, drop analysis or
sign-off check beyond ``signoff run --early``, which passes on R7's and
R9's placements (exceptions, constrained, sdc).
