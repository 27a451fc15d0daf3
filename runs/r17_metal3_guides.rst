Run R17: the global router's Metal3 budget, and what the ECO stage does
=======================================================================

R17 takes run R16's placement, clock tree and spare stage
(``r14e_r15_band_order.rst``; the committed flow of 74974bd, RTL
a2fe7ef) through global routing again with one change: Metal3 keeps 70% of
its tracks in the global router (``set_global_routing_layer_adjustment
Metal3 0.3``) instead of 50%. Eight threads a stage. This record also holds
the probes that found the cause of R16's router residue and of the ECO
stage's loss of setup on R15E, and run R18, which was stopped.

Where R16's residue comes from
------------------------------

R16's router ended at 769 violations, 731 of them Metal5 shorts, most of
them over ``u_dec_line1`` and ``u_dec_line3`` near the band's lower edge.
The markers are 0.2 um squares in columns: at x = 2,844.6 and 2,853.7 um
over ``u_dec_line3`` (west edge 2,796.00 um) ten or more markers stand one
above another. Reading the wires of the nets in them (an own probe on
``5_2_route.odb``) shows why. ``dec_line_write_data[169]`` runs from
``u_dec_vlift``'s register at (2,873.3, 1,383.5 um), below
``u_dec_line3``, to a buffer in the street at (2,676.0, 1,727.5 um). Its
wire climbs over the macro on Metal5 in a staircase: upright Metal5 pieces
at x = 2,885.66 (y 1,417 to 1,452), 2,874.26 (1,452 to 1,482), 2,853.74
(1,482 to 1,504), 2,844.62 (1,504 to 1,512) and 2,830.94 um (1,512 to
1,533), each joined by a level piece. Metal5 is the only layer over the
macro, and its preferred direction is level, so each upright piece crosses
the level Metal5 wires of other nets there (the coefficient pair's read
data on its way west), and every crossing is a short.

The detailed router followed its guides. The global router's guides for
that net (read from ``5_1_groute.odb``) run upright on Metal4 over
``u_dec_line3`` from y = 1,382 to 1,461 um at x = 2,880 um, from 1,454 to
1,512 um at x = 2,851 um and from 1,505 to 1,533 um at x = 2,837 um, and
level on Metal3 from x = 2,808 to 2,844 um: on layers that the macro blocks
completely (its abstract's Metal3 obstruction covers it whole, its Metal4
strips leave no upright gap). The global router lets such routes through
when it cannot meet its capacities elsewhere (``-allow_congestion``), and
its capacities were tight: Metal3 kept half of its tracks, 915,734 of
1,914,916, and R16 overflowed by 34,647, 12,360 on Metal3 and 13,976 on
Metal5.

A measure for this, judged at global route (``runs/probes/macro_guides.py``,
run on each ``5_1_groute.odb``): the length of guides on Metal2, Metal3
or Metal4 more than one gcell inside a macro's outline.

Run R17: Metal3 at 70% in the global router
-------------------------------------------

Metal3 carries no cell pins (the cells' pins are on Metal1), so the stage's
half budget on it served only to speed up the detailed router. R17 keeps
70% of its tracks. ``make groute`` on R16's ``4_1_spares.odb`` (the stamps
of R16's stages were copied; 21 minutes):

.. list-table::
   :header-rows: 1

   * - figure
     - R16 (Metal3 at 50%)
     - R17 (Metal3 at 70%)
   * - overflow, total
     - 34,647
     - 17,652
   * - overflow Metal2 / Metal3 / Metal4 / Metal5
     - 2,357 / 12,360 / 5,954 / 13,976
     - 1,115 / 7,214 / 2,996 / 6,327
   * - global route wire length
     - 20,548,627 um
     - 19,877,277 um
   * - guides on a blocked layer over the macros
     - 96,725 um on 765 nets
     - 57,939 um on 515 nets
   * - of them over ``u_dec_line1`` / ``u_dec_line2`` / ``u_dec_line3``
     - 12,590 / 7,948 / 3,702 um
     - 2,930 / 940 / 1,110 um
   * - of them over ``u_enc_pay0`` / ``u_enc_pay1``
     - 38,176 / 14,958 um
     - 34,698 / 9,040 um
   * - ``core_clk`` setup WNS on global routes, slow (ns)
     - -2.938 (``u_dec_hlift``, 1,315 endpoints)
     - -2.718 (``u_mbist``, 4 endpoints); ``u_dec_hlift`` -1.456 on 193
   * - setup TNS on global routes, slow (ns)
     - -1,172.1
     - -79.8
   * - recovery WNS on global routes, slow (ns)
     - -5.769
     - -5.032 (core reset into ``u_mbist``)
   * - hold WNS on global routes, slow / fast (ns)
     - +0.043 / -0.088
     - +0.111 / -0.048

The guides over the decoder line macros, where R16's residue lies, fell to
a fifth. Over the payload pair they fell little; R16's router cleared
most of that (130 markers over both macros).

Detailed route of R17 (``make route``, eight threads, 2 hours 35 minutes
with other runs beside it; the stage's decap and its 12 router iterations
unchanged):

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 3
     - 5
     - 7
     - 9
     - 10
     - 11
     - 12
   * - R16
     - 104,682
     - 24,506
     - 6,987
     - 5,563
     - 4,778
     - 3,038
     - 1,911
     - 1,298
     - 769
   * - R17
     - 90,075
     - 21,873
     - 4,231
     - 3,128
     - 2,549
     - 1,678
     - 1,024
     - 727
     - 445

R17 ends at 445 violations: 302 Metal5 shorts, 41 Metal4, 34 Metal3 and
21 Metal2 shorts, 47 spacing markers, and no router short with VDD or VSS.
By the macro under each marker (an own script): 179 over ``u_enc_pay0``,
nearly all within its lowest 40 um (y 100 to 200 um, above the AXI pins),
70 over ``u_dec_line1``, 41 over ``u_dec_line3``, 7 over other macros and
148 in the logic area. Over the decoder line macros, R16's largest cluster,
111 markers are left of 494.

Timing on the extracted routed database, no repair (``5_2_route_timing.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - R16
     - R17
   * - setup WNS / TNS, slow (ns)
     - -5.485 / -3,694.5
     - -5.432 / -2,660.3
   * - worst register path, slow
     - ``u_dec_hlift``
     - ``u_mbist/expect_delay[0]`` to ``mismatch[8]``, 6 levels, -5.432 ns;
       ``u_dec_hlift`` -3.913 ns on 1,701 endpoints, ``u_dec_unpack``
       -3.491 ns on 262
   * - recovery WNS, slow (ns)
     - -4.711
     - -3.234
   * - setup WNS, fast (ns)
     - +0.518
     - +1.670
   * - hold WNS, slow / fast (ns)
     - +0.012 / -0.003
     - +0.044 / -0.019

The router gains from sane guides, but setup on the routed database is
still far from the global route's figure (-2.718 ns), and ``u_mbist``'s
read comparison (4 endpoints at -2.718 ns on global routes, 13 at
-5.432 ns routed) is now the worst path; its cause was not read.

Run R18, stopped: routability-driven placement
-----------------------------------------------

R18 ran the place stage with ``global_placement -routability_driven`` on
R16's power database. The placer's routability passes estimated the
congestion (weighted 1.156 to 1.152, 12% of tiles over) but inflated only
1,117 to 1,815 um2 of cells (0.06% to 0.11%) in each pass, since the
placement's target density already leaves little free area (minimum
feasible density 0.42 against 0.50). Its placement is R16's in substance,
so the run was stopped before global routing and the option is not in the
flow.

The ECO stage's loss of setup
-----------------------------

On R15E the ECO stage took setup from -5.990 to -24.826 ns. Its worst path
(read with ``report_checks`` on R15E's database and SPEF) runs through
``u_dec_unpack/_09903_``, a ``nand3_1`` that drives one input through
1.163 pF (9.6 ns): its net, whose two cells stand 444 um apart in x and
174 um in y, has 622 um of wire on R15 and 5,928 um on R15E.
``runs/probes/net_detours.py`` on R15 against R15E: total wire 16,779,254
against 17,242,002 um; 66 nets laid more than twice as long and at least
1 mm longer (``u_dec_hlift/net5200`` 1,858 to 9,133 um,
``u_dec_unpack/net7791`` 764 to 7,512 um); 250 nets over four times their
cells' span.

Two causes, each found with the ECO stage's repair replayed on R16's
routed database (own probe scripts, four threads; the repair adds 801
cells and takes the wires off 5,972 nets, as the stage would):

* The incremental global route lays the unwired nets on a grid that
  every other net's guides already fill. Of the 6,773 nets that it routed,
  340 got guides longer than twice their cells' half perimeter plus
  500 um (``u_dec_hlift/net16535``: 700.6 um of half perimeter,
  8,395 um of guides). ``global_route -end_incremental -infinite_cap``
  gave the same guides, byte for byte, so that option does not act on an
  incremental route.
* The legalizer moves the repair's buffers far. 308 of the cells that the
  repair added or resized moved more than 50 um, 836.7 um at most
  (``u_enc_line2/wire15482``, from (418.0, 2,201.7) to (380.6, 1,402.4
  um)). The repair puts buffers for a macro pin on the macro's edge, where
  no row lies; the nearest rows are in the street, but the street is an
  exclusive region whose group the new cell does not belong to, so the
  legalizer takes it below the band, 600 um from the pin it serves.

A probe treated both (own scripts on R16's routed database, the same
repair; the treatment is the one that ``flow/eco_guides.tcl`` holds, in an
earlier form that did not yet count a cell at the band's top as beside a
street):

* before legalization, every new or resized cell whose centre lies on a
  macro or its halo goes to the nearest point with a row, in a street
  (joining its group) or outside the streets, whichever is nearer: 186
  cells moved, 161 of them into a street. 282 cells still moved more than
  50 um; the farthest were two at the band's top, which that earlier form
  missed, and buffers inside the payload and fetch streets, whose rows are
  full near the pins (``u_enc_pay1/wire15834`` 361 um);
* after the incremental global route, a net whose new guides exceed twice
  its half perimeter plus 500 um gets the union of the old guides of the
  nets that its pins were on before the repair, where every pin lies within
  a gcell of them: 116 of 290 such nets; the other 174 are nets between
  new cells, which have no old guides, or have a pin that moved away.

The probe then ran the ECO's detailed route (ten iterations, six threads)
and extraction. Its router went 70,628, 7,596, 5,616, 2,790,
2,446, 2,223, 2,113, 1,799, 1,585, 1,248 and 855 violations; the
first figure was read then as the router laying every net again; that
reading is wrong (see the correction under R17E). Setup at the slow corner
ended at -9.045 ns (R16 routed, unrepaired: -5.485 ns); hold +0.111 and
+0.024 ns. The worst path, in ``u_dec_hlift``, runs through an
``a21oi_2`` that drives 1.064 pF (3.1 ns, and 4.5 ns in the next gate), a
net laid far round again.

The same probe without the two changes (the same repair, then the same
router and extraction, same thread counts):

.. list-table::
   :header-rows: 1

   * - figure
     - ECO as in 89149fc
     - with both treatments
   * - router after iterations 0, 1, 2, 10
     - 80,807 / 8,493 / 6,222 / 933
     - 70,628 / 7,596 / 5,616 / 855
   * - setup WNS, slow / fast (ns)
     - -16.191 / -5.838
     - -9.045 / -2.109
   * - hold WNS, slow / fast (ns)
     - +0.109 / +0.026
     - +0.111 / +0.024
   * - worst path
     - ``u_dec_hlift`` into ``s1_previous[14]``, with ``_39618_`` driving
       0.992 pF (10.0 ns)
     - the same endpoint, ``_39618_`` driving 1.064 pF (3.1 ns)

Both treatments are in the ECO stage now (``flow/eco_guides.tcl``), with
the cell at the band's top counted as beside a street. They cut the
ECO's loss of setup on R16 from 10.7 to 3.6 ns but do not remove it: the
repaired layout still ends 3.6 ns worse than the unrepaired one, because
some of the nets it lays again still run far round.

Run R17E: R17 through the ECO stage
-----------------------------------

``make eco ECO_ROUTE_ITERATIONS=10`` on R17's routed database with the
stage of 49cd228 (eight threads, 92 minutes with other runs beside it).
The repair added 864 cells and took the wires off 6,464 nets; 180 new
cells stood on a macro and were moved to the nearest row (158 into a
street), and still 281 repaired cells moved more than 50 um in
legalization, 790.0 um at most (which cells was not read); 271 nets came
out of the incremental global route detoured, and 96 of them got their old
guides back. Its router went 68,481, 6,403, 4,558, 1,497, 1,219, 1,148,
1,079, 1,008, 952 and 740, and the stage's last count is 594. From
``5_3_eco_summary.txt``:

.. list-table::
   :header-rows: 1

   * - figure
     - R17 routed
     - R17E
   * - setup WNS / TNS, slow (ns)
     - -5.432 / -2,660.3
     - -8.394 / -1,812.0
   * - setup WNS / TNS, fast (ns)
     - +1.670 / 0
     - -0.648 / -1.927
   * - hold WNS, slow / fast (ns)
     - +0.044 / -0.019
     - +0.051 / +0.024
   * - slew / capacitance violations, slow
     - 1,235 / 329
     - 292 / 200
   * - router violations
     - 445
     - 594
   * - antenna nets
     - 1,269
     - 1,238

Worst paths after the ECO (``5_3_eco_timing.txt``): ``u_dec_hlift``
-8.394 ns on 1,739 endpoints (``fifo_count[1]`` to ``s1_lo[14]``, 32
levels, the path that carries the place stage's chain of rebuffer cells),
``u_mbist`` -6.355 ns (the read comparison), ``u_dec_unpack`` -1.132 ns
(routed, unrepaired: -3.491 ns). Against R14E (-6.994 to -12.971 ns) and
R15E (-5.990 to -24.826 ns), the stage now loses less, and it mends hold,
slew and capacitance, but its router still ends above the route stage's.
R17E's antenna, final and GDS stages then ran (``make gds
ECO_ROUTE_ITERATIONS=10 ECO_ANTENNA_ROUNDS=1``): one antenna round put in
2,046 diodes, antenna nets 1,238 before and 72 after, router 566
violations after it, setup -8.370 ns and hold +0.074 / +0.021 ns at the
slow and fast corners (``5_4_antenna_timing.txt``); fill ended. Sign-off
on R17E followed (below).

Correction: the ECO's router keeps the nets it was given routed. An own
probe compared every net's wire in R17's ``5_2_route.odb`` and R17E's
``5_3_eco.odb``: 100,495 nets have the same wire points and layers,
7,952 differ (the 6,464 nets the stage unwired and those that later
iterations moved to clear markers). The router's source takes its first
three iterations in an incremental mode when the database holds routed
nets. The 68,481 violations after iteration 0 come from laying the
unwired nets into a full fabric, not from laying every net again, as this
record, the README and the flow notes had read them. Where the stage
loses setup: the resizer's own estimate after its setup repair was
-1.885 ns (``5_3_eco.log``), against -8.394 ns extracted after the
reroute. The worst path after the ECO runs through ``wire15350``, a buffer
that the repair put in for a long wire, whose output net is 1.47 pF
routed (7.21 ns in the next gate), and the fast corner's setup went from
+1.670 to -0.648 ns, which only such far-routed nets can do.

Run R17L: more router iterations in one call
--------------------------------------------

R17L repeats R17's route stage on R17's global route, in a folder of its
own, with ``-droute_end_iter 30`` in place of 12 (eight threads, started
with R17's stamps). Its iterations 0 to 12 equal R17's, count for count,
which shows that the router repeats exactly at a fixed thread count. After
that:

.. list-table::
   :header-rows: 1

   * - iteration
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
   * - violations
     - 445
     - 412
     - 241
     - 167
     - 167
     - 377
   * - minutes
     - 26
     - 10
     - 21
     - 33
     - 26
     - 4

The residue keeps falling in one call, unlike in a second call on R14
(1,917 to 1,725 in ten iterations), but slowly and at up to half an hour an
iteration, mostly one worker at a time; the rise at iteration 17 comes with
the router's next stage of its schedule. The run was at iteration 18
when this was written and stops with the session, so it is not known
whether it reaches zero; its database was not saved.


Sign-off on R17E
----------------

``signoff run signoff/bixbyite_wfs.toml --only layout,decks,timing,logic -j 4``
(signoff 1.6d) on R17E's final database and filled GDS, in R17's folder,
with the configuration and scripts of R17E's stages. The function and
project checks (bench, coverage, mutants, gatesim, rebuilt, levels, goals,
faults, record) and the lock were left out; the run took 46 minutes.
Verdict: SIGNOFF FAIL, failed: ir, parasitics, clocks.

.. list-table::
   :header-rows: 1

   * - check
     - R17E
     - R14E
   * - routing
     - 287 shorts, 561 markers (Metal5 shorts 365); 374 markers within
       250 um of ``u_enc_pay0``'s lower edge (x 2,500 to 2,750 um, y 0 to
       250 um)
     - 1,247 shorts, 1,852 markers
   * - drc (filled GDS)
     - M2.b 27, M3.b 2, M4.b 10, M5.b 3, M5.e 1, and TM2.c
     - 106 markers and TM2.c
   * - lvs
     - 43 shorts, VDD and VSS among them
     - 88 shorts
   * - antenna
     - 72 nets
     - 79 nets
   * - slack, setup at the slow corner, func
     - -8.370 ns, 2,022 of 40,038 endpoints
       (``u_dec_hlift/fifo_count[1]`` to ``s1_lo[14]``)
     - -11.109 ns, 2,462 endpoints
   * - slack, other rows
     - recovery -5.428 ns (func, mbist) and -8.585 ns (scan_shift), into
       ``u_mbist/check_delay[70]``; output setup -0.616 ns on 114 of 303
       ports; typical setup -2.985 ns; hold met
     - recovery -0.624 and -3.882 ns, output setup -2.522 ns, hold
       -0.112 ns fast
   * - electrical, slow corner
     - 301 pins over the slew limit, 200 over the capacitance limit
     - 666 and 263
   * - clocks
     - every item passes; the check fails only because the pending row
       ``clocks`` no longer matches a miss, so the row goes
     - 214.63 ps clock-pin slew on 8 pins
   * - parasitics
     - fails: ``spare_099_tie0_net`` has partial parasitics at every
       corner (sign-off's extraction leaves the tie-low output's branch
       unconnected to the other eight pins), while LVS finds no open on
       it; cause not traced
     - passed
   * - ir
     - error: the configuration's centre taps (1,761.46 and 1,744.18 um)
       lie on no strap; see below. With the reported taps
       (``--only ir``, 14 minutes): 1.345% VDD, 1.534% VSS, worst at
       clock leaf buffers in the north-east logic under the band
     - 1.23% VDD, 1.39% VSS

The ir error is the configuration's, not the layout's: the taps in
``signoff/bixbyite_wfs.toml`` were R9's, and since R15's band order the
grid's centre straps stand 9.22 um further east (the power stage's tap
report on R16, R17 and R19: VDD 1,770.68 um, VSS 1,753.40 um; the other
eight taps are unchanged). The configuration now holds the reported taps,
and ``signoff run --only ir`` with it passes on R17E. The integration notes
give the taps by the power stage's report, not as numbers, so they stand.
