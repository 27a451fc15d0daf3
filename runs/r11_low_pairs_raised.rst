Run R11: low pairs raised, Metal5 blocked over them (global route trial)
=========================================================================

R11 asks whether the payload and fetch pairs' nets, which crossed
``u_enc_pay0`` on Metal5 in R10 (3,324 of R10's 4,379 router violations lie
over that macro, counted from the route stage's report by macro outline),
leave through their streets' mouths when the pairs stand higher and Metal5
over them is closed. It was judged at global route only, in a build folder
of its own, on the synthesis of R10 (a2fe7ef), eight threads.

Changes against R10
-------------------

Not committed; the trial's patch against ``flow/floorplan.tcl`` and
``flow/groute.tcl`` is described here in full.

* ``flow/floorplan.tcl``: the low pairs' bottoms stand 80 rows above the
  pins (``low_bottom`` = core bottom + 80 rows, 310.0 um) in place of 40,
  so that the AXI logic below their south mouths has 302 um of rows
  instead of 151 um. Macro x positions, street widths, pins and the
  TopMetal1 straps (which depend on x only) are unchanged.
* ``flow/groute.tcl``: an obstruction on Metal5 over each of the four low
  macros ahead of the global route.

Two further placement changes were tried and dropped before global
placement ended: holding the payload, AXI write, fetch and AXI read units
in an inclusive region below the low pairs (the global placer diverged,
GPL-0305, reading the region's free area as negative), and moving those
units into that area after a first placement pass, with either a second
pass around them (it diverged with ``-skip_initial_place``; from the start
it had not converged after 4,000 iterations, HPWL swinging between 24 and
98 m) or the area blocked during the first pass (GPL-0305 again). The
first pass diverges on R10 as well: the placer reverts to its snapshot at
iteration 393 with overflow 0.223 (R10) and 412 with 0.188 (R11), and
legalization does the rest. One probe on R10's grid database, with the
street blockages taken away before the placer and the wrapper cells held
as in the stage, ran to its end without divergence but stayed at overflow
0.100 for over 2,000 iterations while the wire length grew to 61 m (R10's
snapshot: 5.9 m), so the blockages are not the only cause. A second probe
with the blockages kept and the wrapper cells free (not held at their
seeds) diverged as well, at iteration 410, and kept its snapshot at
overflow 0.142: the held seeds are not the cause either. The cause was not
traced further.

Results
-------

Slack in ``func`` at the slow corner unless named; hold at slow and fast.

.. list-table::
   :header-rows: 1

   * - figure
     - R10
     - R11
   * - setup placed / after the tree (ns)
     - -0.209 / -0.485
     - +0.064 / -0.112
   * - hold after the tree, slow / fast (ns)
     - +0.084 / -0.042
     - +0.033 / +0.030
   * - overflow Metal2 / Metal3 / Metal4 / Metal5
     - 3,012 / 11,604 / 8,775 / 14,836
     - 4,346 / 17,518 / 8,193 / 15,620
   * - overflow total
     - 38,227
     - 45,677
   * - setup on global routes, slow (ns)
     - -3.721 (``u_dec_hlift``)
     - -1.647 (``u_mbist``), ``u_dec_hlift`` -1.346
   * - hold on global routes, slow / fast (ns)
     - -0.142 / -0.989
     - -0.303 / -0.458
   * - signal nets with pins on both sides of x = 2,592 um
     - 2,830
     - 2,347
   * - floorplan check (``make check-floorplan``)
     - pass
     - fails: south mouths of the payload street (455 nets, budget 441)
       and the fetch street (445, budget 429)

R11 times better at every stage up to global route and overflows more.
Its congestion map (bins of 200 um) puts the horizontal overflow in one
column, ``x`` 2,600 to 2,800 um, from the pins up to 1,200 um, with 670
to 1,380 per bin, and along the AXI area east of it (up to 1,790 per bin
at the south edge). Metal5 over ``u_enc_pay0`` was blocked, so the global
router, which lets overflow through, crossed the obstruction rather than
take a longer way. The vertical overflow moved with the pairs to their
pin rows (about 600 um).

The nets across the line ``x`` = 2,592 um (the west halo of
``u_enc_pay0``), counted from the spare-stage databases by the units of
their pins, show the cause. Everything east of that line reaches the rest
of the block through two horizontal passages, below the low pairs and
between them and the band, and the placer splits big units across it: in
R11, 549 of the crossing nets are internal to ``u_dec_unpack`` and 310 to
``u_dec_hlift`` (R10: 450 internal to ``u_dec_vlift``, 273 to
``u_enc_payload``, 269 to ``u_dec_hlift``). The share of each unit's cell
area placed east of the line, read from the placed databases, shows where
the units went:

.. list-table::
   :header-rows: 1

   * - unit
     - R10
     - R11
   * - ``u_enc_payload``
     - 50%
     - 3%
   * - ``u_enc_axi_write``
     - 25%
     - 3%
   * - ``u_dec_axi_read``
     - 30%
     - 31%
   * - ``u_dec_fetch``
     - 100%
     - 100%
   * - ``u_dec_unpack``
     - 15%
     - 89%
   * - ``u_dec_hlift``
     - 13%
     - 9%
   * - ``u_enc_pack``
     - 18%
     - 2%

The larger area below the low pairs did not draw the payload and AXI write
units there: they moved west of the line, and the decoder's unpacker filled
the area instead, with 11% of it left west of the line.

Conclusion
----------

R11 is not taken on. Raising the low pairs alone trades the crossing over
``u_enc_pay0`` for crossings through the two passages, and the street
mouth budget then fails. Left to the placer, the area below the low pairs
goes to whichever unit the wire length favours (here the unpacker), not to
the units that serve the low pairs. The east peninsula formed by the low pairs, the
precinct and coefficient pairs and the east edge needs the units that work
with its memories (payload, AXI write, fetch, AXI read, the coefficient
side of ``u_dec_hlift``) held inside it and every other unit held out of
it, which the global placer did not accept as a region on this block.
Placing them by an own seed, as the wrappers are, is the next step to try.

Trial R12: the units moved by script after placement
-----------------------------------------------------

R12 is R11 (same floorplan and Metal5 obstruction, clock tree stage of
7c43e59) with one change in the placement stage, not committed: after
global placement the payload, AXI write, fetch and AXI read units were
mapped into the area below the low pairs (2nd to 98th percentile of their
spread, linearly, order kept), and the cells of seven other units
(``u_dec_unpack``, ``u_dec_hlift``, ``u_enc_pack``, ``u_dec_vlift``,
``u_enc_rate``, ``u_enc_group``, ``u_enc_hlift``) that lay east of the line
and below the low pairs' tops were mirrored to its west side (5,725 and
5,706 cells). Legalization then moved cells up to 711 um.

The units went where they were sent (payload, AXI write and fetch 100%
east of the line, AXI read 98%), but the result is far worse: setup -0.694
ns placed and -2.714 ns after the tree (``u_dec_unpack``, 142 endpoints),
and global route overflow 266,126 (Metal2 53,135, Metal3 105,008, Metal4
56,314, Metal5 51,669), setup -5.166 ns on global routes, and global
wire length up from 21.6 m (R11) to 25.0 m. Moving cells after placement breaks the locality the placer
built, and legalization piles the moved cells up. Not taken on; the units
have to be placed where they belong by the placer itself.

Not checked on R11: no detailed route, extraction or sign-off check; the
slack is OpenROAD's estimate from global routes.

The placement picture of R11 is ``runs/r11_placed.png`` (``make picture``
in R11's build folder).
