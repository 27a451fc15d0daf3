Run R19: wire estimates fitted to the extraction; R20: buffer trees by place
===========================================================================

R19 takes the frozen floorplan (RTL a2fe7ef, the synthesis of R17) from
the floorplan stage again with two changes, each judged on R17's routed
database first. R20 adds a third, found on R19's global route. Eight
threads a stage.

Why the estimates were changed
------------------------------

Setup on R16 and R17 fell at every stage: -0.848 ns placed, -1.327 ns after
the tree, -2.718 ns on global routes (R17) and -5.432 ns routed and
extracted (R17, TNS -2,660 ns). An own probe on R17's ``5_2_route.odb``
timed the same netlist three ways at the slow corner:

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup WNS (ns)
     - TNS (ns)
   * - placement estimate, the kit's ``setRC.tcl``
     - -1.327
     - -47
   * - placement estimate, values fitted to R17's extraction
     - -2.599
     - -930
   * - extraction of the routed wires (``flow/extract.tcl``)
     - -5.432
     - -2,660

``flow/rc_fit.py`` fits per-layer resistance and capacitance to a routed
database and its SPEF by least squares over 90,239 signal nets (totals
within 2.2% for capacitance and 0.1% for resistance), with the LEF's 20
ohms a cut:

.. list-table::
   :header-rows: 1

   * - layer
     - fitted r (ohm/um)
     - kit r
     - fitted c, nominal (fF/um)
     - kit c
   * - Metal2
     - 0.435
     - 2.535
     - 0.124
     - 0.169
   * - Metal3
     - 0.448
     - 1.543
     - 0.214
     - 0.183
   * - Metal4
     - 0.439
     - 0.631
     - 0.183
     - 0.166
   * - Metal5
     - 0.443
     - 0.684
     - 0.210
     - 0.086
   * - vias (ohm a cut)
     - 20
     - 2
     -
     -

For placement estimates, which know no layers, the signal nets longer than
200 um give 1.281 ohm/um with their vias and 0.196 fF/um (kit: 2.073 and
0.173). The kit's values also leave out the extraction's 12% at the slow
corner. ``flow/layer_rc.tcl`` (generated from R17 by that script) sets the
fitted values per corner, capacitance 12% up at the slow corner and 12%
down at the fast one, after the kit's file (3f4b4fd).

The rest of the gap is detour. ``runs/probes/route_vs_hpwl.py`` on R17's
routed database: signal nets are routed 1.137 times their half perimeter in
all, 1.078 for nets under 250 um and 1.343 for the 379 nets over 2,000 um.
The nets of the worst paths are far longer: ``u_mbist/_006_``, a two-pin
net, is routed in 6,389 um across a half perimeter of 1,929 um, and
``u_dec_hlift/net4590`` (the reset tree, eight pins) in 6,477 um across
2,391 um. Their global routes were as long already (6,624 and 6,610 um of
guides in ``5_1_groute.odb``), so the global router chose the detours.
R19's second change gives the 10% of nets with the worst slack precedence
when the global router resolves congestion (``-critical_nets_percentage
10``, 3aec2d5).

R19 stages
----------

``make groute`` then ``make route`` in R19's folder (main's scripts of
3aec2d5; the synthesis stamp of R17 copied and stamped again for the
folder's paths).

.. list-table::
   :header-rows: 1

   * - figure
     - R19 (fitted estimates)
     - R16 / R17 (kit estimates)
   * - setup after placement, slow (ns; TNS)
     - -1.802 (-72.6)
     - -0.848 (-10.8)
   * - setup after the tree (ns; TNS)
     - -2.555 (-169.0)
     - -1.327 (-46.8); -2.599 (-930) when R16's spare database is timed
       with the fitted values
   * - place stage time
     - 26 min
     - 22 min (CI on 473ef20)
   * - global route overflow, Metal2 / 3 / 4 / 5
     - 1,555 / 7,696 / 4,374 / 6,985 (20,610)
     - 1,115 / 7,214 / 2,996 / 6,327 (17,652; R17)
   * - global route wire length, time
     - 20.24 m, 25 min
     - 19.88 m, 19 min (R17)
   * - guides on a blocked layer over the macros
       (``runs/probes/macro_guides.py``)
     - 71,506 um on 565 nets (``u_enc_pay0`` 37,318)
     - 57,939 um on 515 nets (34,698; R17)
   * - setup on global routes, slow (ns; TNS)
     - core_clk -4.540; recovery -6.425; TNS -953
     - core_clk -2.718; TNS -79.8 (R17)

The two columns are timed with different estimates, so only like rows
compare: after the tree, with the same fitted values, R19's placement has a
sixth of R16's total negative slack (-169 against -930 ns) at the same
worst slack. On global routes R19 overflows 17% more than R17 and lays
23% more guide length on blocked layers over the macros; which of the two
changes causes that was not separated.

The worst path on R19's global routes is the reset's recovery into
``u_dec_hlift/pair_half[8]``: the buffer ``u_dec_hlift/gain4594`` drives
six registers at x = 3,118 to 3,203 um, y = 1,085 to 1,100 um and two at
(1,259, 616) and (1,850, 643) um, from (2,734, 922) um. Its net has 7,502
um of guides and 1.67 pF, and its slew at the registers is 8.77 ns. The
place stage built that tree by gain-based buffering (``repair_design
-buffer_gain``), which groups a net's sinks by required time, not by
place; the reset net of R17 had the same form. That is R20's change.
The bist_mode net to the 16 wrappers (-3.490 ns into ``u_enc_pay1``) and
the wide enables of ``u_dec_hlift`` and ``u_dec_vlift`` (sinks over 2.3 to
2.6 mm) are trees of the same kind.

ECO stage with the fitted estimates, on R17 (stopped)
-----------------------------------------------------

An own replay of the ECO stage (main's scripts of 7d057fe, six threads)
on R17's routed database and its extraction, to see whether the stage
loses less when its repair sees the fitted values, was stopped during its
router's first iteration to free the cores for R20. Up to there, against
R17E (the kit's values): ``repair_design`` inserted 802 buffers (610), the
setup repair's own estimate ended at -2.244 ns (-1.885 ns), 950 cells were
added (864), wires came off 5,882 nets (6,464) and 206 repaired cells
moved more than 50 um in legalization (281). Its routed result is not
known.

R19's detailed route was stopped at iteration 6 (96,263, 24,565, 21,184,
5,962, 5,088, 4,616 and 4,322 violations, against R17's 90,075 to 3,128
at the same iterations) to give its cores to R20, whose global route had
come out far less congested; R19 has no routed result.

Run R20: buffer trees by place
------------------------------

R20 is R19 with ``flow/broadcast.tcl`` in the place stage (ec8c683): before
gain-based buffering, every signal net with 32 or more sinks (no clock
pin among them) across 1,000 um or more of half perimeter gets a tree of
``sg13g2_buf_8`` with at most 16 loads each, built by cutting the sinks'
box across its wider side between the groups they need. On R19's global
placement that rule takes 63 nets and adds 2,051 buffers: the core reset
(5,674 sinks, 380 buffers), the scan enable (18,866 sinks, 1,259
buffers), ``bist_mode``, and 60 wide selects and enables, 21 of them in
``u_dec_vlift`` and 12 in ``u_dec_hlift``. Gain-based buffering then put
in 12,750 buffers on 24,158 nets (R19: 13,244 on 22,118).

.. list-table::
   :header-rows: 1

   * - figure
     - R20
     - R19
   * - setup placed, slow (ns; TNS)
     - -2.585 (-262.5)
     - -1.802 (-72.6)
   * - setup after the tree (ns; TNS)
     - -2.747 (-464.7)
     - -2.555 (-169.0)
   * - reset recovery after the tree (ns)
     - +2.940
     - +2.813
   * - global route overflow, Metal2 / 3 / 4 / 5
     - 130 / 1,284 / 387 / 1,595 (3,396)
     - 1,555 / 7,696 / 4,374 / 6,985 (20,610)
   * - global route wire length, time
     - 16.63 m, 15 min
     - 20.24 m, 25 min
   * - guides on a blocked layer over the macros
     - 10,782 um on 123 nets (``u_enc_pay0`` 8,012)
     - 71,506 um on 565 nets (37,318)
   * - on global routes, slow: core_clk setup, recovery, scan_shift setup (ns)
     - -5.782 (``u_enc_pack``), +2.718, -0.430
     - -4.540 (``u_dec_hlift``), -6.425, -9.365
   * - TNS on global routes (ns)
     - -925.6
     - -953.1
   * - hold on global routes, slow / fast (ns)
     - -1.079 / -1.026
     - -0.099 / -0.278
   * - street mouths (``make check-floorplan``)
     - all within; payload street's south mouth 389 nets against 441
     - (R15, R16: 438 against 441)

The trees took a fifth of the global router's wire length away and most
of its overflow: the gain-buffered trees of the reset and of the scan
enable, whose sinks cover the whole core, had been crossing it at random.
The guides over the macros on blocked layers fell by 85%. The reset's
recovery, which failed by 6.4 ns on R19's global routes, passes.

What R20 costs: the wide data selects and enables lose the order by slack
that gain-based buffering gives their sinks, so setup after the tree is
0.19 ns worse with 2.7 times the TNS. The next run, R21 (c7fb5aa), keeps
the trees for the control nets only (at least 90% of the sinks on reset,
set or scan enable pins), which on R19's placement are the core reset and
the scan enable.

Hold on R20's global routes is -1.079 ns at the slow corner, while the
same database timed on placement estimates holds +0.095 ns. A replay of
the global route stage (own probe, two threads, same script) read the
paths: SRAM data inputs of ``u_dec_line2``, whose clock arrives at
6.360 ns on global routes against 4.1 ns after the tree (the macro clock
advance turned into a 0.7 ns lag). Walking that clock branch back to the
root in ``5_1_groute.odb``, one net stands out:
``clknet_2_3_0_macro_clock``, a ``sg13g2_buf_16`` at (2,714, 1,206) um
driving four macro branches of the east band, has 3,175 um of guides
(R19: 2,232 um); every other net of the branch has under 450 um but the
root's 1,382 and 2,376 um. The global router detours that clock net; the
critical-net precedence (slack-ordered) does not cover clock nets.
Whether the detailed route keeps the lag is read from R20's routed
timing.

R20's detailed route (``make route``, eight threads, 40 minutes for the
router, 50 for the stage) went 57,111, 9,873, 8,060, 527, 306, 276, 213,
145, 125, 44, 14, 7 and 6 violations (R17: 90,075 down to 445), none with
a supply. The six: four Metal2 spacing markers at pins on the south edge
(``out_tdata[0]``, ``rd_rdata[95]``, ``rd_arlen[2]`` and a tie net, at
y = 1.0 um) and two Metal5 shorts, one over ``u_enc_pay1``'s street at
(3,038.3, 217.5) um and one at the band's lower edge at (2,283.6, 1,437.6)
um. Routed wire 13.57 m (R17: 16.48 m); signal nets are routed 1.110
times their half perimeter (``runs/probes/route_vs_hpwl.py``; R17: 1.137),
1.218 for the 165 nets over 2,000 um (R17: 1.343 for 379).

Extracted, with no repair yet (``5_2_route_timing.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - R20 routed
     - R17 routed
   * - setup WNS / TNS, slow (ns)
     - -4.552 / -755.4
     - -5.432 / -2,660.3
   * - worst paths, slow
     - ``u_dec_hlift`` -4.552 (1,022 endpoints, ``fifo_count[1]`` to
       ``s1_previous[15]``), ``u_enc_pack`` -4.279, ``u_dec_fetch1``
       -3.824
     - ``u_mbist`` -5.432, ``u_dec_hlift`` -3.913
   * - reset recovery, slow (ns)
     - +2.788
     - -3.234
   * - hold WNS slow / fast (ns; TNS fast)
     - -0.367 / -0.430 (-92.2)
     - +0.044 / -0.019
   * - setup, fast corner (ns)
     - +2.230
     - +1.670
   * - router violations
     - 6
     - 445

The hold misses are the macro inputs whose clock branch the global router
detoured (above); the ECO stage repairs hold. R20's ECO stage was started
(``make eco``, ten router iterations).

Run R21: trees by place for the control nets only
-------------------------------------------------

R21 (c7fb5aa) builds the trees of ``flow/broadcast.tcl`` only for nets
whose sinks are at least 90% reset, set or scan enable pins; on R21's
global placement these are the core reset (380 buffers) and the scan
enable (1,259 buffers). The wide data selects go back to gain-based
buffering. ``make groute`` then ``make route`` in R21's folder.

.. list-table::
   :header-rows: 1

   * - figure
     - R21
     - R20
     - R19
   * - setup placed, slow (ns; TNS)
     - -1.581 (-181.0)
     - -2.585 (-262.5)
     - -1.802 (-72.6)
   * - setup after the tree (ns; TNS)
     - -1.731 (-279.2)
     - -2.747 (-464.7)
     - -2.555 (-169.0)
   * - global route overflow, Metal2 / 3 / 4 / 5
     - 565 / 3,436 / 1,611 / 3,087 (8,699)
     - 130 / 1,284 / 387 / 1,595 (3,396)
     - 1,555 / 7,696 / 4,374 / 6,985 (20,610)
   * - global route wire length
     - 17.24 m
     - 16.63 m
     - 20.24 m
   * - guides on a blocked layer over the macros
     - 31,635 um on 292 nets (``u_enc_pay0`` 20,274)
     - 10,782 um on 123 nets
     - 71,506 um on 565 nets
   * - on global routes, slow: core_clk setup, TNS, recovery (ns)
     - -4.624, -617.0, +2.327
     - -5.782, -925.6, +2.718
     - -4.540, -953.1, -6.425
   * - hold on global routes, slow / fast (ns)
     - -0.563 / -0.673
     - -1.079 / -1.026
     - -0.099 / -0.278
   * - street mouths
     - all within; payload south mouth 387 of 441
     - all within; 389 of 441
     -

Most of the gain in wire length and overflow comes from the reset and
scan enable trees (R19 to R21: 20.24 to 17.24 m, 20,610 to 8,699); the
trees of the wide data selects took R20 further (16.63 m, 3,396), at a
cost in setup that R21 does not pay (after the tree -1.731 ns against
R20's -2.747 ns; on global routes -4.624 against -5.782 ns).

Run R20E: R20 through the ECO stage
-----------------------------------

``make eco`` in R20's folder (the stage of 49cd228 as on main, ten router
iterations, eight threads, 44 minutes beside R21's route). The repair
inserted 370 buffers for slew and capacitance, resized 158 cells and put
in 161 buffers for setup (its own estimate: -2.365 ns) and 276 for hold;
1,424 cells in all, wires taken off 5,905 nets. 198 new cells stood on a
macro and went to the nearest row (160 into a street); 426 repaired cells
still moved more than 50 um in legalization (799.3 um at most); 330 nets
came out of the incremental global route detoured and 56 got their old
guides back. Its router went 44,087, 3,430, 2,504, 130, 107, 98, 23, 22,
21, 21 and 14. From ``5_3_eco_summary.txt``:

.. list-table::
   :header-rows: 1

   * - figure
     - R20 routed
     - R20E
     - R17E, for comparison
   * - setup WNS / TNS, slow (ns)
     - -4.552 / -755.4
     - -2.804 / -473.4
     - -8.394 / -1,812.0
   * - hold WNS slow / fast (ns)
     - -0.367 / -0.430
     - +0.142 / -0.031 (TNS -0.078)
     - +0.051 / +0.024
   * - setup WNS, fast (ns)
     - +2.230
     - +2.215
     - -0.648
   * - slew / capacitance violations, slow
     - 609 / 253
     - 230 / 100
     - 292 / 200
   * - router violations
     - 6
     - 14
     - 594
   * - antenna nets
     - 1,272
     - 1,254
     - 1,238

For the first time the ECO stage gains setup instead of losing it: the
nets it unwires are laid again into a fabric with room. Worst paths after
it (``5_3_eco_timing.txt``): ``u_dec_hlift`` -2.804 ns on 839 endpoints
(``lift_half`` to ``s1_previous[14]``, 40 levels), ``u_dec_line2``
-2.048 ns (the macro's read through its clock pin into ``read_data[27]``)
and ``u_dec_line3`` -1.531 ns on 40 endpoints (BIST background into the
macro): the last two sit behind the macro clock net that the global
router laid long, whose clock now arrives late at those macros. Reset
recovery +2.814 ns.

R20E's antenna, final and GDS stages (``make gds``, three antenna rounds
of ten router iterations each, eight threads, about 85 minutes beside
R21's ECO stage): the rounds found 1,254, 53 and 3 antenna nets and put in
2,012, 100 and 3 diodes, and ``check_antennas`` then finds none. The
router ended at 47 violations. From ``5_4_antenna_timing.txt``: setup
-2.753 ns (TNS -431.5 ns), hold +0.049 ns slow and -0.291 ns fast (TNS
-0.664 ns), reset recovery +3.397 ns. Final, stream and fill ended (fill
126 s).

R21's detailed route (eight threads beside R20's ECO stage, 62 minutes
for the router) went 65,586, 12,566, 10,484, 1,514, 1,232, 1,086, 928,
768, 595, 278, 129, 64 and 17 violations, none with a supply: eight
Metal2 spacing markers at pins on the south edge (y = 1.0 um, as in R20)
and nine Metal5 shorts, five of them over ``u_dec_fetch0``'s street at
x = 3,111 to 3,123 um, y = 262 to 288 um. Routed wire 14.12 m.

.. list-table::
   :header-rows: 1

   * - routed, no repair, slow corner
     - R21
     - R20
   * - setup WNS / TNS (ns)
     - -3.628 / -538.3
     - -4.552 / -755.4
   * - worst paths (ns)
     - ``u_dec_hlift`` -3.628 (954 endpoints), ``u_enc_pack`` -3.593,
       ``u_dec_fetch0`` -2.403
     - ``u_dec_hlift`` -4.552, ``u_enc_pack`` -4.279, ``u_dec_fetch1``
       -3.824
   * - reset recovery (ns)
     - +2.639
     - +2.788
   * - hold WNS slow / fast (ns)
     - -0.274 / -0.468
     - -0.367 / -0.430
   * - router violations
     - 17
     - 6

R21 routes to nearly the same residue with 0.9 ns better setup; its ECO
stage was started.

Run R21E: R21 through the ECO stage
-----------------------------------

``make eco`` in R21's folder (ten router iterations, eight threads beside
R20E's antenna stage, 51 minutes). The repair added 2,316 cells (385
buffers for slew and capacitance, 348 resized and 302 buffers for setup,
its own estimate -1.646 ns, and 392 hold buffers), took wires off 6,867
nets; 326 new cells stood on a macro and went to the nearest row, 659
repaired cells moved more than 50 um in legalization (799.3 um at most),
288 nets came out detoured and 46 got their old guides back. Router:
54,660, 4,782, 3,506, 466, 372, 352, 288, 249, 198, 115 and 63.

.. list-table::
   :header-rows: 1

   * - figure
     - R21 routed
     - R21E
     - R20E
   * - setup WNS / TNS, slow (ns)
     - -3.628 / -538.3
     - -4.150 / -232.4
     - -2.804 / -473.4
   * - hold WNS slow / fast (ns)
     - -0.274 / -0.468
     - +0.082 / -0.030 (TNS -0.090)
     - +0.142 / -0.031
   * - slew / capacitance violations
     - 615 / 256
     - 238 / 112
     - 230 / 100
   * - router violations
     - 17
     - 63
     - 14

R21E halves the total negative slack and brings ``u_dec_hlift`` to
-1.789 ns (734 endpoints), but its worst slack is two SRAM data inputs of
``u_dec_line3``: the hold buffer ``u_dec_line3/hold17609`` (a
``sg13g2_buf_4``) drives 1.18 pF to ``A_DIN[18]`` (2.89 ns), a repaired
cell that legalization took far from the pin. The ECO's legalization
displacement (659 cells over 50 um here) is the stage's weakness that
this run shows most.

Sign-off on R20E
----------------

``signoff run signoff/bixbyite_wfs.toml --only layout,decks,timing,logic -j 6``
(signoff 1.6d) in R20's folder on R20E's final database and filled GDS,
with the configuration of ec8c683; 40 minutes. The function and project
checks did not run. Verdict SIGNOFF FAIL, failed: antenna and parasitics,
each only because its pending row (R17E's) no longer matches a miss; both
rows go.

.. list-table::
   :header-rows: 1

   * - check
     - R20E
     - R17E
   * - routing
     - one Metal5 short (``net5245`` to ``u_enc_line3/net11928`` at
       (1,068.5, 1,821.1) um, over ``u_enc_line3``), no other marker
     - 287 shorts, 561 markers
   * - drc (filled GDS)
     - only TM2.c, the chip's (590 rules run)
     - 43 markers and TM2.c
   * - lvs
     - one short, the routing check's; no supply in it
     - 43 shorts, VDD and VSS among them
   * - antenna
     - passes (no net)
     - 72 nets
   * - parasitics
     - passes
     - one net in two pieces
   * - slack, setup at the slow corner
     - -2.753 ns, 953 of 40,038 endpoints (``u_dec_hlift/lift_half`` to
       ``s1_previous[14]``); output setup -0.183 ns on 7 ports; recovery
       met
     - -8.370 ns, 2,022 endpoints; recovery -5.428 ns
   * - slack, hold
     - -0.226 ns typical, -0.291 ns fast, on 6 SRAM data inputs of
       ``u_dec_line3`` (``A_DIN[60]`` worst)
     - met
   * - electrical, slow corner
     - 150 pins over the slew limit, 79 over the capacitance limit
     - 301 and 200
   * - clocks
     - passes
     - passes
   * - ir
     - 1.317% VDD, 1.548% VSS
     - 1.345% and 1.534%
   * - placement, grid, macros, size, structure, equiv, rtl, crossings,
       power, corners, sdc, constrained, exceptions
     - pass
     - pass

What stays open on R20E: one short, setup (-2.753 ns), hold at six macro
inputs behind the late macro clock, and electrical misses on nets the ECO
laid again.
