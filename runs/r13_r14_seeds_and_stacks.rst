Runs R13 and R14: the placer's stall, an east fence, thinner stacks
====================================================================

All runs here start from the synthesis, floorplan and scan stages of R10
(RTL a2fe7ef) and ran in build folders of their own. R13's trials ran
with four threads a stage, R14 with eight.

The placer's stall (cause found)
--------------------------------

From R10 on, the global placer never reached its stop at 10% overflow:
it reverted to a snapshot (R10 at iteration 393, overflow 0.223; R11 at
412, 0.188) or, in the probes recorded with R11, stayed near 0.10 while
the wire length grew. A count of cell area in 50 um bins of R10's
``3_1_global_place.odb`` (an own probe, not committed) found each
street's wrapper cells in one or two bins: 13,000 to 14,925 um2 of cells
on 2,500 um2 in the bin of every street. The seeds
put every wrapper cell 10 um into its street at the height of the macro
pin it serves, and a macro's pins lie within about 50 um of each other,
so 500 to 600 held cells stood on one another. The placer counts held
cells as fixed area and cannot move them, so that excess stayed as
overflow it could not remove; the streets' blockages alone (the first
probe recorded with R11) or free wrapper cells pulled into the blocked
streets (the second) give the same floor.

``flow/place.tcl`` now packs each street's seeds into legal rows before
the placer runs: in order of their seed's height, each cell takes the
nearest row with room on its macro's side of the street, filled outward
from the macro. On R13c the placer then ran to its stop with no
divergence warning (iteration 441, overflow 0.0992).

The east fence (tried, not taken on)
-------------------------------------

R11 showed that the units which work with the low pairs have to stand east
of the low pairs' west halo (x = 2,592.48 um) and every other unit west of
it. Three ways to hold them there were tried, with the payload, AXI write,
AXI read and fetch units (R13b, 133,438 um2 of cells) and with the
unpacker as well (R13a, 258,409 um2), in the east part's 550,636 um2:

* The fence as a region of the global placer: it read the region's area
  as its bounding box (1,297,677 um2) and the fixed cells outside it as
  inside it (3,524,176 um2), so the free area came out negative
  (utilization -12.4% and -6.1%) and it stopped with GPL-0305.
* Two passes with blockages, the second with every other cell held and the
  west blocked: the cells under the blockage were counted twice (utilization
  -35.7% and -15.4%), GPL-0305 again.
* Two passes where the fence's members, placed in the first pass with the
  east blocked, were mapped into the fence (mirrored about its edge, their
  heights compressed onto its rows) and legalized. The first pass diverged
  (GPL-0324), because the AXI pins and the low streets pull cells into the
  blocked area. R13a placed at -4.807 ns and was stopped during global
  route. R13b held its units east (95% to 100% of their area) and cut the
  nets across the line from 2,949 (R13c) to 2,189, but its global route
  overflowed 94,244 with 24.8 m of wire, and setup after the tree was
  -0.863 ns.

None is taken on. The committed placement has no fence.

Thinner stacks over the macros (R14)
------------------------------------

R13c (packed seeds, no fence) placed well but overflowed as R10 did
(41,138 against 38,227), and its congestion map (bins of 200 um) puts the
horizontal overflow in the column x = 2,600 to 2,800 um from the pins up
to 800 um, 2,050 to 2,230 a bin: over ``u_enc_pay0``, where R10's router
left 3,324 of its 4,379 violations. Over a macro only Metal5 is free, and
a count of the supply metal on Metal5 across each macro (an own probe on
the grid database) showed why it carries so little: the SRAM grid's
stacks filled each Metal4 strip's height with cuts (via arrays of six rows
under TopVia1 arrays of two), so every Metal5 pad was 1.46 to 2.60 um
tall and the pads closed 1,036 of the 1,868 Metal5 tracks across every
macro (55%). ``flow/power.tcl`` now builds the stacks with one row of cuts
(``add_pdn_connect -max_rows 1``); the pads are 0.62 um tall and close
394 tracks (21%). The grid check still finds a stack on every one of the
3,200 macro supply strips.

.. list-table::
   :header-rows: 1

   * - figure
     - R10
     - R13c
     - R14
   * - global placement
     - reverted at 0.223
     - converged, 0.0992
     - converged, 0.0992
   * - setup placed / after the tree (ns)
     - -0.209 / -0.485
     - -0.199 / -0.071
     - -0.199 / -0.071
   * - hold after the tree, slow / fast (ns)
     - +0.084 / -0.042
     - +0.039 / +0.023
     - +0.039 / +0.023
   * - Metal5 tracks closed across a macro
     - 1,036 of 1,868
     - 1,036 of 1,868
     - 394 of 1,868
   * - overflow Metal2 / Metal3 / Metal4 / Metal5
     - 3,012 / 11,604 / 8,775 / 14,836
     - 2,541 / 14,383 / 6,896 / 17,318
     - 2,186 / 13,337 / 6,598 / 15,071
   * - overflow total
     - 38,227
     - 41,138
     - 37,192
   * - wire length on global routes (m)
     - 21.6
     - 21.0
     - 21.0
   * - setup on global routes, slow (ns)
     - -3.721
     - -3.813
     - -4.312 (``u_dec_hlift``, 1,864 endpoints)
   * - hold on global routes, slow / fast (ns)
     - -0.142 / -0.989
     - -0.304 / -0.456
     - -0.297 / -0.443
   * - nets across x = 2,592 um
     - 2,830
     - 2,949
     - same placement as R13c
   * - macro clock advance, slow / fast (ns)
     - 1.821 / 0.561 (the tree stage of 7c43e59 on R10's placement)
     - 1.614 / 0.478
     - 1.614 / 0.478

R13c's setup after the tree (-0.071 ns) is the best of any run; it came
with the placer's convergence, since the grid change does not reach the
placement (R13c and R14 read the same figures to the last digit up to
the clock tree). The fast macro advance, 0.478 ns, is under the 0.52 ns the
review asks for: the delay cells of the clock tree stage can only delay a
macro, and here the macros lead by too little at the fast corner. Hold
after the tree is met at both corners, macro inputs included.

The global router still reads overflow over ``u_enc_pay0`` (2,050 to
2,410 a 200 um bin, capacity 0 to 5 of 17 Metal5 tracks in the gcells at
the macro straps), although the pads close a fifth of the tracks there,
and Metal5's capacity in its resource table rose only 0.7%. How the global
router derates Metal5 around the stacks was not traced. Since R10's
router failed on the real tracks, which are now 79% free over every macro
instead of 45%, R14 goes on to detailed routing in the main build folder:
its global route databases came from the trial folder, built by the
committed scripts, and the stage stamps were written for them.

Setup on global routes binds in ``u_dec_hlift`` (-4.312 ns, 1,864
endpoints, paths of 18 levels from its queue addresses into its lifting
steps); the next unit is the BIST address copies of the payload wrappers
(-1.753 ns). No repair runs on global routes (see ``flow/groute.tcl``).

Not checked on R13 and R14 up to here: no detailed route, extraction,
drop analysis or sign-off check. Slack is OpenROAD's estimate at each
stage. The seed packing was judged by the placer's log and by the
figures above, not by a count of the packed rows.

Macro clock advance
-------------------

The clock tree stage was run again on R14's placement, each time only up to
its clock report (no timing repair, nothing routed), with two changes to
the macro branch:

.. list-table::
   :header-rows: 1

   * - macro branch
     - advance slow / fast (ns)
     - register arrival mean, slow / fast (ns)
   * - R14: buffers 100 um apart, ``sg13g2_buf_8`` and ``_16``
     - 1.614 / 0.478
     - 4.614 / 2.313
   * - buffers 200 um apart
     - 1.769 / 0.570
     - 4.614 / 2.313
   * - buffers 200 um apart, ``sg13g2_buf_16`` only, no net repair
     - 1.914 / 0.390
     - 5.286 / 2.614

Fewer buffer stages on the long branch take delay off both corners, the
fast one relatively more. The second row is taken into ``flow/cts.tcl``;
it is not in R14's routed database.

R14's detailed route
--------------------

The route stage (``make route`` in the main build folder, eight threads,
12 iterations after the first) placed decap for 5.5% of the standard-cell
area and started the router at 14:53. The violations after each
iteration, against R10's (from ``r10_route.rst``), read from the stage's
log while it ran:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - R10
     - 118,711
     - 29,998
     - 26,764
     - 11,471
     - 10,233
     - 9,576
     - 9,106
     - 8,645
     - 8,186
     - 7,499
     - 6,297
     - 5,146
     - 4,379
   * - R14
     - 109,363
     - 27,538
     - 23,947
     - 9,899
     - 9,113
     - 8,853
     - 8,572
     - 7,982
     - 7,472
     - 6,088
     - 4,454
     - 2,725
     - 1,917
   * - R14 minutes
     - 15
     - 14
     - 13
     - 10
     - 6
     - 6
     - 5
     - 8
     - 11
     - 14
     - 29
     - 19
     - 27

As in R10, what stays is almost all Metal5 shorts (iteration 1: 14,114 of
27,538; iteration 4: 7,756 of 9,113; iteration 11: 2,000 of 2,725). R14
runs under R10 at every iteration, by 8% at the first and by 47% at
iteration 11, where R10 had flattened out:

::

    iteration 11    Metal2 Metal3 Metal4 Metal5
    Metal Spacing       66     16     32     16
    Short              166    306    123   2000 The stage took 3 hours 7 minutes and ended at 1,917
violations (R10: 4,379)::

    iteration 12    Metal2 Metal3   Via3 Metal4 Metal5
    Metal Spacing       42     20      0     17      5
    Short              121    224      1     66   1421

and counted 4 router shorts with VDD or VSS in its report (R10: 220).
Its violations, read from ``5_2_route_drc.rpt`` by the macro under each
marker's centre (an own script, not committed):

.. list-table::
   :header-rows: 1

   * - where
     - markers
     - R10
   * - over ``u_dec_line3``
     - 689, all Metal5 shorts
     - 877
   * - logic area
     - 527 (Metal3 219, Metal2 162, Metal4 66, Metal5 42 shorts)
     - not read
   * - over ``u_dec_line1``
     - 323, all Metal5 shorts
     - not read
   * - over ``u_enc_pay0``
     - 247, 238 of them Metal5 shorts
     - 3,324
   * - over ``u_dec_line2``
     - 104
     - not read
   * - over the other macros
     - 27
     - not read

The thinner stacks cleared ``u_enc_pay0``. What stays over
``u_dec_line3`` lies at the band's lower edge: 534 of its 689 markers are
within 83 um of the macro's bottom (y 1,417 to 1,500 um) and 108 more up
to 1,600 um. Their nets are the decoder's line write data, the wrapper's
own nets, ``u_dec_vlift`` and ``u_enc_prec0``: wires along the band's
lower edge that the global router laid over the macros' bottom ends on
Metal5 rather than in the crowded rows below.

Timing on the extracted routed database, with no repair (the ECO stage
repairs): setup -6.994 ns at the slow corner (R10: -7.104 ns), hold
-0.200 / -0.219 ns at the slow and fast corners (R10: -0.600 / -1.098
ns). R14 has not been taken through the ECO, antenna, final or sign-off
stages.
