Power grid and street widths (runs R1a and R1)
==============================================

Both runs use the RTL of f23fdbd with the synthesis of 2441aea, the outline
of P7 (die 3,530.40 x 2,211.30 um) and the flow of 9e216d0, built from
synthesis to global route by ``make groute``.

Grid. The first global route (``cts7_groute.rst``) overflowed because every
Metal5 strap sat on a Metal1 rail with a via bar along its whole length. The
Metal1-to-Metal5 connection is now limited to two cuts a rail
(``-max_columns 2``), and the rails reach TopMetal1 through six-column stacks
where they cross its straps. Dropping the connection altogether stops the
grid generator (``[ERROR PDN-0179] Unable to repair all channels``), and so
did Metal5 straps of 4 and 5 um.

The same change looked at the drop. A vectorless power estimate on P7's
placement (typical corner, 15% input activity, no clock tree) gave 0.413 W,
and ``flow/grid_model.py`` put the old grid at 2.97% worst drop from the five
taps, against the specification's 1.6%. Only Metal5 spreads current sideways,
so the straps now come every four rows for each net, and the TopMetal1 straps
are 15 um wide. The model gives 1.23% for that grid at the new taps. The
figure leaves out vias and the rails, so it is a lower bound, and sign-off's
own drop analysis on the routed block is what counts.

Streets. R1a kept the streets of P7 (40 rows in the west tier, 35 in the east
column). Overflow fell from 294,137 to 135,837, and the congestion report put
most of the rest over and between the macros: gcells over a macro have no
vertical capacity, since the macros block Metal1 to Metal4, and the streets
were full. R1 widens the streets to 75 and 52 rows, which the band south of
the macros had room for (the east band is now 274 um, the west 799 um).

.. list-table::
   :header-rows: 1

   * - figure
     - cts7 (P5 copy)
     - R1a
     - R1
   * - Metal2 / Metal4 capacity after adjustment
     - 309,245 / 763,371
     - 538,534 / 1,311,179
     - 539,282 / 1,317,333
   * - overflow, total
     - 294,137
     - 135,837
     - 74,644
   * - overflow Metal2 / Metal3 / Metal4 / Metal5
     - 116,717 / 27,481 / 134,516 / 15,423
     - 23,941 / 41,378 / 51,241 / 19,277
     - 11,012 / 15,916 / 35,864 / 11,852
   * - setup WNS after placement, slow, func (ns)
     - -0.307
     - -0.139
     - +0.060
   * - setup WNS after the clock tree (ns)
     - -0.283
     - -0.127
     - -0.002
   * - setup WNS on global routes (ns)
     - -7.6
     - not read
     - -3.347

R1's overflow is in the east column. Of the 20,000 gcells listed, the
overflow over east macros is 18,431 vertical and 8,015 horizontal, and 12,240
horizontal in the east streets, while the west tier and the spine list about
5,000 together. The nets over the macros are mostly ``u_dec_unpack`` (7,767
listings) and ``u_dec_hlift`` (5,808). The unpacker reads the fetch pair and
writes the coefficient pair, and the precinct pair lies between them, so its
wires cross two macros. The slow-corner setup miss on global routes is in the
same unit (``u_dec_unpack/nibble_select[3]`` to ``next_select[2]``, 29
levels, -3.35 ns).

R1 goes on to detailed routing as it stands, so that the whole sign-off can
be run once. Two trials on R1's flow, each in a folder of its own, looked for
the next step:

* East pairs reordered (coefficient, fetch, precinct, payload), so that the
  unpacker's two pairs are neighbours: 77,543 overflow at global route, and
  -3.04 ns after the clock tree, with ``u_dec_hlift``'s FIFO count driving 77
  levels of buffers to its entries. The order of the plan stays.
* ``u_dec_unpack`` and ``u_dec_hlift`` (34,849 cells) in an inclusive region
  over the spine: global placement stopped with GPL-0307 (divergence), and
  with ``-max_phi_coef 1.03`` with GPL-0305 (overflow 43.6 inside the region,
  step length not a number). Not judged further in this run.

The global-route stage also lost its antenna repair round: on R1 it rerouted
6,122 nets and had not ended after 30 minutes, so repair now follows
detailed routing (``flow/route.tcl``).
