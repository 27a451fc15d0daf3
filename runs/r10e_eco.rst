Run R10E: the ECO and antenna stages on R10's routed database
==============================================================

R10E runs the scripted post-route stages on R10's routed database
(``5_2_route``, see ``r10_route.rst``) to their end for the first time, then
the final stage, GDS stream, fill, the own netlist checks and sign-off. Its
stages ran by hand in a build folder of their own, eight threads, with the
stage scripts of b2a3a88 and two settings below the stage's defaults:
``ECO_ROUTE_ITERATIONS=3`` and ``ECO_ANTENNA_ROUNDS=1``. R10's router had
not converged after 13 iterations (4,379 violations, Metal5 shorts over the
macros), so more router iterations in the ECO could not clear what R10
left, and each costs 10 to 35 minutes there.

Two stops on the way, each traced to its cause
----------------------------------------------

DRT-1010 (R10's first ECO attempt). The ECO stage extracted the routed
database and then routed in the same session. Extraction orders every net's
wire in the database (the wire of ``wr_wvalid``, decoded before and after
``extract_parasitics`` in one session, shows its paths merged and reordered
from the pin outward), and the detailed router then read the ordered wires
of 11 pin and tie nets as non-orthogonal segments. Extraction now runs in a
session of its own (``flow/eco_extract.tcl``) and the ECO stage reads its
SPEF files. With that, the ECO's router ran four passes with no DRT-1010
(cd80a25).

DPL-0036, then DRT-0352 (antenna round). ``repair_antennas`` legalizes its
diodes before they can join a street's group, and 248 of 486 diodes for
gates inside the exclusive street regions found no site. With the street
regions taken away while diodes are placed and put back afterwards, the
diodes placed, but the router then refused their guides (DRT-0352: the
global router marks the guides it saves as congested while the block
overflows). The diode nets are now routed globally between
``global_route -start_incremental`` and ``-end_incremental``, both with
``-allow_congestion``, and the antenna rounds became a stage of their own
(``flow/antenna.tcl``, ``5_4_antenna``) that restarts from the ECO's
database (b2a3a88). R10E's antenna stage read the ECO's routed database as
saved before its failed round.

ECO stage
---------

Its repairs are those of R10's first attempt to the cell (498 buffers and
30 resized cells from ``repair_design``; 245 buffers, 270 sized cells and
184 pin swaps from setup repair; 573 hold buffers; 1,316 cells added,
wires removed from 7,095 nets). Router violations after each of its passes:
87,409, 12,643, 10,257, 6,725. The stage took 40 minutes.

Antenna stage
-------------

1,269 antenna nets before; 2,018 diodes; router passes 57,952, 13,123,
11,738, 7,707; 111 antenna nets after. 27 minutes.

Sign-off
--------

``signoff run signoff/bixbyite_wfs.toml -j 8 --out build/signoff/r10e`` on
the filled GDS of the final stage (``ROUTED_STAGE=5_4_antenna``), alone on
the machine. It failed only its record check, since ``runs/signoff.csv``
held R1's figures; a second run with ``--record`` (``build/signoff/r10e_rec``)
wrote R10E's figures there and ended SIGNOFF OPEN, with every figure below
equal in both runs.

.. list-table::
   :header-rows: 1

   * - check
     - R10 (no repair after global route)
     - R10E (ECO and antenna stages)
   * - setup, func, slow / typical
     - -7.104 ns, 2,031 endpoints / not read
     - -8.584 ns, 1,975 endpoints (``u_dec_hlift``) / -2.924 ns
   * - hold, func, slow / typical / fast
     - -0.600 / -1.028 / -1.098 ns
     - met / met / -0.008 ns on one endpoint (``u_dec_coef1`` BIST
       reduction into ``u_mbist``)
   * - recovery, func, slow
     - -2.163 ns
     - -6.382 ns, 32 endpoints (core reset into ``u_dec_unpack``)
   * - output setup, func, slow
     - -0.915 ns, 122 ports
     - -1.454 ns, 126 ports
   * - slew / capacitance pins, slow
     - 1,393 / 377
     - 511 / 218
   * - clock-pin slew, typical
     - 1,075.9 ps on 11 pins
     - 1,007.2 ps on 11 pins (``u_mbist/mismatch[2]``)
   * - antenna nets
     - 1,201
     - 111
   * - static drop
     - pass
     - pass
   * - routing (sign-off)
     - 4,015 Metal5 shorts with a supply, 2,484 shorts between nets
     - 4,254 shorts; 7,599 markers (5,381 Metal5 shorts), 3,640 of them
       over ``u_enc_pay0`` and 877 over ``u_dec_line3``
   * - DRC on the filled GDS
     - 131 markers and TM2.c
     - 471 markers (M2.a 2, M2.b 278, M3.b 22, M4.b 69, M5.a 2, M5.b 77,
       M5.e 18, V2.a 1, V4.a 1, V4.b 1) and TM2.c
   * - LVS
     - 57 shorts
     - 179 shorts, VDD with VSS among them
   * - final utilization (own floorplan check, 48% to 56%)
     - not read
     - 56.2% (fails)
   * - spares (own check)
     - not read
     - 1.76% of 112,015 logic cells (1.8% to 2.2%), 96 cells without a
       group within 150 um (fails)
   * - decap (own check)
     - 5.5% by the route stage
     - 5.42% (passes)

Every other check that ran passed: lock, design, size, structure, bench,
crossings, equiv, placement, coverage, grid, gatesim, rtl, parasitics,
power, corners, exceptions, constrained, sdc, macros, ir.

Reading
-------

Hold, antennas and the electrical limits improve as the stages intend.
Setup and recovery get worse, although the ECO's resizer estimated -0.453
ns before rerouting: its new and touched nets were estimated from
placement, and the router, on a layout that still overflows, laid them
round the congested places. The worst recovery path shows it: a
``buf_16`` on the reset tree drives a routed wire of 1.38 pF and takes
4.28 ns. Repair after routing cannot close timing on a floorplan whose
routing does not converge; R10E shows that the ECO and antenna stages now
run to their end, not a layout to sign.

Clock-pin slew: the 11 pins are the sinks of two leaf nets of
``u_mbist``'s gated clock, each driving seven registers spread over
1,259 and 1,507 um (``clknet_5_12_1`` and ``clknet_5_8_1``): the tree
builder's last level reaches registers that stand far apart. Sink
clustering with a 100 um diameter did not change those nets (clock tree
stage run again on R10's placement). Buffering the register tree's wires
to 400 um did, and it is now in the clock tree stage (7c43e59); it has
not been routed yet.

Own checks on R10E's final netlist (``make scan-sim scan-capture-sim
bist-sim xprop-sim`` with ``NETLIST_DB`` the final database): scan shift
passes on 16 chains; scan capture passes, 8 patterns, 138,748 chain bits
and 2,664 output bits compared, 11,764 masked, no mismatch; BIST passes on
its five cases (clean, a stuck-at and a coupling fault in a macro of each
size, each setting only that macro's fail bit); the four-state run after
reset passes. Their bad-input targets were not run on this netlist.

Hand-off views from R10E's final database (``make views VIEWS_STAGE=`` and
``make check-views VIEWS_STAGE=``): the check passes (LEF with 581 pins, the
two supplies among them, obstructions on Metal1 to TopMetal1; 26 arcs of
each corner's Liberty compared with the database's own timing; SPEF with
110,110 nets per corner; the three modes' SDC). Its bad-input target was not
run on these views.

Not done on R10E: the density check (sign-off's drc ran the kit's density
rules, and only TM2.c was reported among them), the release run.
