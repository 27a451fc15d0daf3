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
