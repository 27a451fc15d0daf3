Implementation flow
===================

The block is synthesized by OpenROAD-flow-scripts and then taken through our
own OpenROAD stages: floorplan, scan flops, power grid, placement, clock tree,
spare gates, global route, detailed route, post-route ECO, antenna repair,
router cleanup, two smaller repair rounds (tuning) and the final stage. Each
stage starts from the database of the stage before it and writes its own
under ``build/bixbyite_wfs/``. The make targets are ``synth``,
``floorplan``, ``scan``, ``power``, ``place``, ``cts``, ``spares``,
``groute``, ``route``, ``eco``, ``antenna``, ``cleanup``, ``tune``, ``tune2``, ``mend``, ``final`` and ``gds``, each
depending on the one before.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - database
     - work
   * - ``synth``
     - ``flow/config.mk``, ``flow/synth.sh``
     - ``1_synth.odb``, ``1_synth.v``
     - Yosys with the slang front end, both corners' Liberty, cell count by unit
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``2_floorplan.odb``
     - ABC buffers removed, outline, tracks, macros, keep-outs, pins
   * - ``scan``
     - ``flow/scan.tcl``
     - ``2_scan.odb``
     - scan flops swapped in, scan enables tied to ``scan_en``
   * - ``power``
     - ``flow/power.tcl``
     - ``2_power.odb``
     - grid and tap positions
   * - ``place``
     - ``flow/place.tcl``, ``broadcast.tcl``, ``ties.tcl``, ``stitch.tcl``, ``report.tcl``
     - ``3_1_global_place.odb`` to ``3_place.odb``
     - global placement, tie cells, port buffers, trees of spread nets, repair, chains, detailed placement, timing report

A stage runs again only when the content of its inputs changes.
``flow/stage.sh`` hashes the stage's scripts, constraints and the stamp of
the stage before it, together with its command line, and compares the result
with the stamp in the build folder. Dates play no part, so a fresh checkout
or a touched file does not rebuild anything. Every OpenROAD stage runs with
eight threads.

Wire estimates (placement and global-route parasitics) take the kit's
``setRC.tcl`` and then ``flow/layer_rc.tcl``, which overrides Metal2 to
Metal5 and their cuts with values fitted to an extraction of this block
(run R17) by ``flow/rc_fit.py``: per-layer resistance and capacitance by
least squares over the routed nets, the LEF's 20 ohms a cut, the slow
corner's capacitance 12% up and the fast one's 12% down as in
``flow/extract.tcl``, and for placement estimates the averages of the nets
longer than 200 um. The kit's values, fitted on small designs, take Metal5
at 0.086 fF/um where this block's extraction gives 0.210; on R17's routed
database they estimated -1.327 ns where the extraction gives -5.432 ns, and
the fitted values -2.599 ns (``runs/r19_wire_estimates.rst``). The file is
generated; it is written again by running the script on a routed database
and its slow SPEF (the script's header gives the variables).

``make check-floorplan`` holds the placed database to the floorplan and scan
targets, ``make check-floorplan-bad`` shows that the check fails on a broken
copy, and ``make picture`` draws ``build/bixbyite_wfs/3_place.png``.

Constraints
-----------

There is one SDC for each mode, and all three share ``constraints/common.sdc``
(clocks, test controls, port loads and drivers, derates, port budgets,
crossings and resets) and ``constraints/scan_ports.sdc``. A mode file only
sets the ``core_clk`` period and the value of the test controls.

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_clk``
     - ``reg_clk``
     - ``test_mode``, ``scan_en``
   * - ``func``
     - 8.695 ns
     - 40 ns
     - 0
   * - ``mbist``
     - 8.695 ns
     - 40 ns
     - 0
   * - ``scan_shift``
     - 40 ns
     - 40 ns
     - ``test_mode`` 1, ``scan_en`` timed

Setup uncertainty is 0.26 ns on ``core_clk`` and 1.0 ns on ``reg_clk``, hold
uncertainty 0.05 ns on both. Cells and nets carry a 5% derate, early and
late. Every input is driven by ``sg13g2_buf_2``. Port delays count from the
mean clock arrival at the registers (``at_mean_arrival`` from
``/opt/signoff/sdc.tcl``), so after the clock tree they are measured against
the register nearest that mean.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay, max / min
     - load
   * - ``in_*``, ``out_*``
     - ``core_clk``
     - 3.5 / 0 ns
     - 10 fF
   * - ``wr_*``, ``rd_*``
     - ``core_clk``
     - 4.3 / 0 ns
     - 20 fF
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 18 / 0 ns
     - 10 fF
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - a quarter of the period / 0
     - 10 fF
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``reg_clk``
     - 10 / 0 ns
     - 10 fF
   * - ``scan_en``
     - both
     - a quarter of each clock's period / 0
     - none

The two clocks are asynchronous. Each direction of the crossing is bounded by
``set_max_delay -ignore_clock_latency`` at one ``core_clk`` period, with hold
removed by ``set_false_path -hold``, because the configuration and status
handshakes hold their data stable until the synchronized request is seen.
``core_rst_n`` and ``reg_rst_n`` are bounded the same way at 5 ns; their
release is timed at the synchronizer outputs. The setup side of
``scan_en`` is bounded at one shift period from the port, because against
the other chain clock the crossing bound counts the reference pin's clock
latency and a tree to 18,814 flops cannot meet it; its hold is timed against
each endpoint's own clock. No clock group or full false path is used.

The scan flops take ``scan_in`` through a buffer beside each pin, which the
place stage inserts after stitching, since the port buffering runs before
the chains exist.

The flow reads ``constraints/func.sdc``. Placement repair runs with the test
controls left free, so that port buffers and the scan enable tree are built
for shift as well, and the timing report puts them back to 0.

Synthesis
---------

Before Yosys's own script, ``flow/synth_registers.tcl`` (the hook
``SYNTH_CANONICALIZE_TCL``) splits every register into single-bit flops and
marks them keep. Without it synthesis merged about 650 registers that behave
alike after reset (``wr_wstrb`` with ``wr_bready``, the fixed AXI fields,
``mbist``'s fanned-out write data), and sign-off's comparison with the RTL,
which starts each RTL register from its own value, could not pair them. The
hook costs 656 flops and 2.9% of cell area, and keeps 28 flops that only
later optimization leaves unread.

Synthesis maps against the slow corner (``sg13g2_stdcell_slow_1p08V_125C``
and the SRAM views at ``slow_1p08V_125C``), with ``ABC_AREA = 1``, which maps
for delay on this kit, and with hierarchy kept, so that every cell carries
the name of its unit. ``sg13g2_slgcp_1`` is taken off the platform's
don't-use list for the whole flow, since ``clock_gate`` instantiates it. The
floorplan stage removes the buffers ABC leaves (about 13,000) before the
outline is sized.

Cell count by unit at the first synthesis of the complete top, without
ABC's buffers (13,498 more). ``build/bixbyite_wfs/reports/1_synth_units.txt``
gives the same table for every run.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - ``dec_hlift``
     - 29,897
     - 418,032
   * - ``enc_hlift``
     - 9,990
     - 181,616
   * - ``dec_unpack``
     - 7,375
     - 102,760
   * - ``dec_vlift``
     - 6,121
     - 108,418
   * - ``enc_rate``
     - 4,155
     - 63,571
   * - ``enc_pack``
     - 3,664
     - 52,567
   * - ``enc_vlift``
     - 3,587
     - 57,839
   * - ``enc_group``
     - 2,499
     - 51,101
   * - SRAM wrappers (16)
     - 2,456
     - 113,175
   * - ``reg_file``
     - 2,284
     - 43,422
   * - ``enc_payload``
     - 1,880
     - 33,447
   * - ``enc_axi_write``
     - 1,355
     - 24,141
   * - ``dec_axi_read``
     - 1,288
     - 25,460
   * - ``enc_input``
     - 1,115
     - 24,981
   * - ``mbist``
     - 1,061
     - 13,833
   * - ``dec_crop``
     - 660
     - 11,351
   * - ``dec_fetch``
     - 452
     - 12,294
   * - reset synchronizers and top
     - 21
     - 355
   * - total
     - 79,860
     - 1,338,363

This is more than twice the 31,000 cells the block is sized for, and above the
ceiling of 62,000. ``dec_hlift`` alone is larger than both horizontal units
were meant to be together. The RTL has kept changing since; the latest
synthesis gave 81,328 cells.

Floorplan
---------

The outline is fixed at RTL freeze: die 3,530.40 x 2,211.30 um, core
3,510.24 x 2,196.18 um. ``flow/floorplan.tcl`` holds these as numbers and
reports the utilization that results, so the outline no longer follows the
netlist's area.

Every macro is turned, so that it stands 784.48 um tall with its pin edge
upright. The two macros of a pair face each other across a street: the west
one is R90 (pins east) and the east one MXR90 (pins west). Both orientations
keep the macro's supply strips on the same rows, so neighbouring macros share
them. Macros are found by query (a block master under the wrapper instance of
that name).

Two variants are built by ``FLOORPLAN_VARIANT``:

* ``band``: all eight pairs in one band along the north edge, in the order
  encoder lines A and B, decoder lines A and B, precinct, payload, fetch,
  coefficient.
* ``split`` (the default): the payload and fetch pairs leave the band and
  stand side by side against the east edge of the core, 40 rows above the
  pins, their streets open at both ends. The band keeps the other six pairs.

The macros block Metal1 to Metal4, and Metal3 and Metal5 run across, so
every net between a pair and the logic leaves through a street's mouth on
Metal2 or Metal4. A street is sized from a count of the nets that cross
between its wrappers and the rest, at 80% of the mouth's tracks after the
global router's adjustments (0.65 on Metal2, 0.15 on Metal4, so 2.5 tracks
a micron). In the band, what the macros and 10 um channels leave is shared
out above that minimum, or cut in proportion where it does not reach it. A
low pair's street is sized for half as many nets again as the netlist
gives, because placement adds buffers, ties and scan links to the nets
through a mouth (run R6: 418 nets through the payload pair's south mouth
against the netlist's 294). The split variant's macro positions came from this sizing on the
netlist of run R7, with 30.72 um moved from the encoder line streets to the
coefficient street after run R8's placement put 515 nets through its mouth
against 509. They are now fixed numbers in the script, because the pins and
the supply taps are placed from them and must not move again.

Keep-outs are an 8 um hard halo round every macro, with the rows cut there.
The channels between pairs are narrower than two halos, so they hold no rows.
Tracks on Metal1 to Metal5 are laid on the cells' grid, 0.48 um in x and
0.42 um in y. Signals route on Metal2 to Metal5.

Pins
----

Every pin is on the south edge, in the order of ``flow/pin_order.txt``: input
stream, output stream, AXI write, AXI read, register port, then core clock,
reset and test, bits ascending. Each group is centred below what it serves
where its neighbours leave room: the input stream below the first encoder
street, the output stream between the decoder streets, AXI write and read
below the payload and fetch streets, and the register port and core pins
packed east of them. Pins are 2.4 um apart and alternate between Metal2 and
Metal4. The two clock pins sit on Metal4 with three free slots on either
side. ``make views`` writes each pin's position to the pin-order view.

Power grid
----------

* Metal1 rails along every row.
* Metal5 horizontal straps, 2.2 um wide, a VDD and VSS pair every 22.68 um
  (six rows), each in the middle of a row and clear of the rails. Run R3's
  grid had a pair every four rows and dropped 0.68% against the 1.6%
  budget, so the straps were thinned to give Metal5 tracks back.
* TopMetal1 vertical straps over the whole core height. A turned macro
  carries its supply strips across on Metal4: ``VDD!`` reaches only 38.8 um
  in from the pin edge, ``VDDARRAY!`` covers the array behind it, and
  ``VSS!`` runs the whole width. Every macro needs a VDD strap over each
  window and a VSS strap over the array. A strap of the net that covers at
  least 6 um of a window serves it, since the strips run across the whole
  window; otherwise the window gets a 12 um strap of its own at the free
  position nearest its centre (band macros first, the low pairs' straps
  moving aside for theirs). Each street gets a 15 um pair at its centre, and
  15 um pairs every 100.8 um fill the rest wherever they clear those straps
  by 5 um. The strap list is written
  to ``build/bixbyite_wfs/reports/2_power_straps.txt``.
* Every rail reaches a TopMetal1 strap of its net through a four-column
  stack where they cross, Metal5 joins TopMetal1 where they cross, and every
  crossing of a macro strip with a TopMetal1 strap of its net gets a stack of
  Via4, a Metal5 pad and TopVia1. No routing budget counts on Metal5 over the
  macros, which carries those pads.

The grid stage runs ``checks/check_grid.tcl`` after the grid generator and
stops when any ``VDD!``, ``VDDARRAY!`` or ``VSS!`` strip of any macro has no
stack. ``make check-grid-bad`` removes the VDD strap over the periphery
window of ``u_enc_pay0`` from a copy and passes only when the check then
reports all 64 of that macro's ``VDD!`` strips.

Supply enters at five taps a rail on TopMetal1, under the chip's TopMetal2
straps, each on the nearest strap of its net: one at the centre of the
core, a west pair at a quarter of its width and an east pair at 0.82 of it,
both pairs at a quarter and three quarters of its height, with every VSS tap
50 um above its VDD tap so that east-west TopMetal2 straps can serve both.
The east pair stands east of the three-quarter point because the decoder's
half draws more: on R31's final layout, in the workload's peak window, the
strip east of taps at three quarters dropped up to 19.7 mV on VSS (1.6448%)
against 10 to 12 mV west of the west pair; with the east pair at 0.82 the
same layout and activity drop 16.6 mV on VSS (1.3862%) and 13.7 mV on VDD
(1.1427%), with the region between the centre and the east pair at 15.5 mV
(sign-off's ir check with those sources, run as a probe). The positions are
written to ``build/bixbyite_wfs/reports/2_power_taps.txt``.

Scan
----

``scan_replace`` swaps every flop for its scan twin before the grid is built,
because on this kit it fails once the grid exists, and every scan enable is
tied to ``scan_en`` then so that placement repair buffers that tree. The
chains are stitched by ``flow/stitch.tcl`` after global placement, because
``execute_dft_plan`` cannot give one chain count per clock domain. The
``core_clk`` flops are cut into fifteen strips of equal count from west to
east, and each chain climbs the west half of its strip and comes down the
east half, so both ends lie near the south edge. The ``reg_clk`` flops form
chain 15. No chain ends on a synchronizer's first stage. The RTL drives
``scan_out`` low, and that tie cell goes when the chain is joined.

Placement
---------

Each street holds only its own two wrappers' cells. Before global
placement every wrapper cell is set beside the macro pin that it serves,
10 um into the street, and cells with no macro pin of their own (the BIST
read reductions, the guard) at the mean of their seeded neighbours. They are
held there while global placement runs with the streets blocked, at a target
density of 0.50 and timing driven. In that mode the placer runs
``repair_design`` twice on its way and keeps its buffers, and weights the
nets of the worst paths; on R21's netlist (run R26) the placed setup slack
was +0.186 ns against -1.581 ns without it, and global route overflowed by
2,121 against 8,699 (R23). Up to R25 the mode was left out, as it had
failed here once with scan flops present; it ran without error on R26. The streets then become exclusive regions, cut in to whole
sites and rows, for the legalizer, and every cell that a later step adds
inside a street joins its group. Left free in a first pass, the placer pulled
most wrapper cells out of the streets toward the logic they feed, and the
legalizer could not bring them back. The legalizer reaches 800 um, because
a buffer dropped on a wire over the band must pass a 784 um macro to a free
row. Every flop has a reset
pin, so each flop without a reset has it tied high; the netlist's single tie
cell is split so that one tie serves at most four nearby loads, which gave
about 4,000 tie cells where one tie a load gave 14,000. Port buffers
and ``repair_design`` follow, then the chains, a second ``repair_design`` for
the chain nets and detailed placement. Before the repair,
``flow/broadcast.tcl`` builds the buffer trees of control nets (at least
90% of the sinks on reset, set or scan enable pins) with 32 or more sinks
spread over 1,000 um or more, which are the core reset and the scan enable:
the sinks are cut across the wider side of their box until each group has
at most 16, a ``sg13g2_buf_8`` at each group's centre drives it, and the
buffers are grouped the same way up to the net's driver. After the
timing-driven placement only the core reset is left to rebuild (R26: one
net, 1,259 buffers), under R20's wider rule as well. Gain-based
buffering, which groups sinks by required time, had given one reset buffer
registers 1.9 mm apart (run R19). Built for every spread net (run R20),
such trees cost the wide data selects the slack that gain buffering uses. ``repair_design`` runs with gain-based
buffering for the other nets: without it the wide nets came out as
chains of the smallest buffer, and the placed slack was -17.2 ns against
-4.0 ns with it, on the same netlist. One round of setup repair in ``func``
(``repair_timing -repair_tns 0``, ten passes) then mends the worst paths, and
the placement is legalized and mirrored again.

Results
-------

The last run, on the RTL as it stood then (80,209 cells after synthesis
without ABC's buffers), eight threads:

.. list-table::
   :header-rows: 1

   * - stage
     - run time
   * - synthesis
     - 109 s
   * - floorplan
     - 16 s
   * - scan
     - 2 s
   * - power
     - 3 s
   * - place
     - 655 s

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 3,504 x 2,196 um
   * - utilization after placement
     - 51.9%
   * - aspect
     - 1.60
   * - placed cells
     - 96,480, of them 12,349 buffers and 3,961 tie cells
   * - chains
     - 15 of 1,235 or 1,236 flops, one of 373

Slow-corner setup in ``func`` with ideal clocks and placement parasitics:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
   * - floorplan (no wires, no repair)
     - -93.0
     - -328,743
   * - global placement (no repair)
     - -177.3
     - -909,239
   * - placement, plain ``repair_design`` (earlier netlist)
     - -17.2
     - -17,384
   * - placement, gain buffering (earlier netlist)
     - -4.0
     - -1,774
   * - placement, with setup repair
     - -0.443
     - -22.9

The first two rows are dominated by nets that only repair buffers (the reset
and the scan enable fan out to thousands of pins). After placement the
reset recovery has 3.2 ns to spare and ``reg_clk`` 15.8 ns; the fast corner
has no setup miss. What is left on ``core_clk``, by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - WNS (ns)
     - failing endpoints
     - worst path
   * - top level ports
     - -0.443
     - 92
     - ``u_enc_axi_write/data_wready_n`` to ``wr_wdata[101]``, 10 levels: the
       write data reaches its pins through a mux and a select tree, not from a
       register at the pin
   * - ``dec_unpack``
     - -0.080
     - 1
     - ``nibble_select[12]`` to ``dec_slot_overrun``, 24 levels

On earlier netlists of the same day ``dec_hlift`` (up to 42 levels,
``hold_data`` and ``coef_address``), ``dec_vlift`` (30 levels into
``pixel_data``) and ``mbist`` (``expect_delay`` to ``mismatch``, a compare
fed across the die) were the worst units. Hold is not repaired before the
clock tree, and the macros' address and data hold (about 1 ns at the slow
corner) shows as -0.72 ns, as the clock plan expects.

Checks
------

``checks/check_floorplan.tcl`` reads the placed database and fails unless:

* utilization is within 0.48 to 0.56 and the aspect within 1.5 to 1.7
* the 16 macros are present under their wrapper names, R0 or MX, fixed, on
  the manufacturing grid, inside the core and apart
* no cell lies within 8 um of a macro and at least eight soft blockages exist
* every port is on the south edge, on Metal2 or Metal4, in the order of the
  pin order file and 2.4 um or more from the pin before it
* signal routing ends at Metal5 and no supply shape is above TopMetal1
* each ``scan_out[i]`` traces back through scan flops to ``scan_in[i]``, no
  chain ends on a synchronizer's first stage, and the chains hold every scan
  flop

``checks/make_bad_floorplan.tcl`` writes a copy with ``u_enc_prec1`` mirrored
about the y axis and ``in_tdata[0]`` moved to the north edge; the check fails
on it with both faults named.

Open items
----------

* The RTL is well above its planned size (80,000 cells after synthesis,
  96,000 placed, against 31,000 and a ceiling of 62,000), so the outline is
  3,504 x 2,196 um instead of about 2,950 x 1,845 um.
* Placed setup misses by 0.44 ns on the AXI write data outputs, which are not
  driven from a register at the pin.
* The macros' pin edges sit on row boundaries; their top edges are not yet
  placed against the routing grid, and the streets and channels are judged
  only at placement. Global routing and its congestion map come with the
  routing stages.
* Reset recovery and the enable trees rest on what ``repair_design`` builds;
  they are repaired again after the clock tree.

Clock tree
----------

``make cts`` runs ``flow/cts.tcl`` on ``3_place.odb`` and writes
``4_cts.odb``. The registers of ``core_clk`` and ``reg_clk`` get a tree from
``clock_tree_synthesis`` with sink clustering by eight, because the kit's
fanout limit of 8 holds on clock nets too. The tree uses ``sg13g2_buf_4``,
``_8`` and ``_16`` with a ``sg13g2_buf_16`` root and a buffer every 100 um,
and no non-default rule, since timing repair after the tree can stop on one.

Macro clock advance
~~~~~~~~~~~~~~~~~~~

The SRAMs' address and data inputs have a large hold time and a negative
setup time, so the macro clock pins (``A_CLK`` and ``A_BIST_CLK`` of all 16
macros) are fed ahead of the registers that drive them. The advance is sized
from the Liberty of the slow corner (1.08 V, 125 C):

.. list-table::
   :header-rows: 1

   * - quantity
     - slow
     - fast
   * - ``A_DIN`` hold, clock slew 0.06 to 0.11 ns, data slew 0.03 ns
     - 1.05 to 1.06 ns
     - 0.41 to 0.42 ns
   * - ``A_ADDR`` hold at the same slews
     - 0.90 to 0.94 ns
     - 0.35 to 0.39 ns
   * - ``sg13g2_sdfrbpq_1`` clock to Q, about 10 fF
     - 0.35 ns
     - 0.15 ns
   * - mean register clock arrival *L* after the tree
     - 4.23 ns
     - 2.26 ns

With a hold uncertainty of 0.05 ns and the 5% derates (early on the launching
register's clock, late on the macro's), the hold check at a macro input is met
when the advance *A* satisfies

   0.95 *L* + 0.95 *t*\ :sub:`CQ` >= 1.05 (*L* - *A*) + *t*\ :sub:`hold` + 0.05

that is *A* >= (*t*\ :sub:`hold` + 0.05 + 0.10 *L* - 0.95 *t*\ :sub:`CQ`) / 1.05.
The slow corner gives *A* >= (1.06 + 0.05 + 0.42 - 0.33) / 1.05 = 1.14 ns, and
the fast corner 0.52 ns. The tenth of *L* is the derate on the part of the
tree that the two clocks do not share, which is why the advance is above the
1.0 ns first estimated for a shorter tree. The script aims at 1.15 ns at the
slow corner. The fast corner follows from the cell delays, and what is left is
mended by hold repair.

The macro clock pins are taken off ``core_clk`` before the register tree is
built. A second ``clock_tree_synthesis`` then builds a branch for the 16
``A_CLK`` pins from a ``sg13g2_buf_16`` beside the clock port, and each
``A_BIST_CLK`` joins the net of its ``A_CLK``. That branch arrives about
2.1 ns ahead of the registers, so delay cells (``sg13g2_dlygate4sd3_1``
for more than 0.5 ns still to add, ``sg13g2_dlygate4sd1_1`` for more than
0.15 ns) are put in front of each macro's pins, one round at a time, with the
arrivals measured again after every round. Sink clustering stays off for the
branch, because characterization for a second tree in one session fails with
it (CTS-0065).

The delay cells are chosen on placement estimates, and the global router
lays some macro clock nets far longer than their Steiner estimate. On R20's
global routes the four macros behind ``clknet_2_3_0_macro_clock`` (2,714 um
of guides for a half perimeter of 1,437 um) led the mean register arrival by
only 0.010 to 0.256 ns at the slow corner and trailed it by 0.441 to
0.541 ns at the fast one, and R20E's sign-off read 0.291 ns of hold at
``u_dec_line3``'s SRAM inputs. So the global route stage measures the
advance again on global-route parasitics (``flow/macro_advance.tcl``) and,
for each macro short of 1.15 ns slow or 0.55 ns fast, steps its largest
delay cell down in place (``sd3`` to ``sd2`` to ``sd1`` to ``sg13g2_buf_1``,
never to a wider cell, so that nothing needs legalization and the guides
stay valid), one cell per macro per round, up to eight rounds, before any
wire is laid in detail. A macro that leads by more is left alone. The stage
writes ``5_1_groute_macro_clock.txt`` (advance per macro before and after,
and the cells stepped). On R21's global routes, as a probe, 56 cells were
stepped and every macro then led by 1.91 to 2.01 ns slow and 0.56 to
0.58 ns fast; before, all 16 were short at the fast corner.

After the tree the SDC is read again with ``::clock_tree_built`` set, so that
the port budgets count from the mean register arrival. Setup repair
(``-setup_margin 0.05``, 40 passes) and hold repair (``-hold_margin 0.03``)
then run at both corners with ``test_mode`` and ``scan_en`` free, so that
shift paths get hold repair too, and the placement is legalized again. The
stage writes ``4_cts_clock.txt`` (register and macro arrivals, advance),
``4_cts_timing.txt`` (``func``, as at placement) and ``4_cts_modes.txt``
(all three modes) under ``build/bixbyite_wfs/reports/``.

Global route
------------

``make groute`` runs ``flow/groute.tcl`` on ``4_1_spares.odb`` and writes
``5_1_groute.odb``. Signals and clocks route on Metal2 to Metal5 over the
floorplan's tracks. The layer adjustments are 0.65 on Metal2, 0.3 on Metal3
and 0.15 on Metal4 and Metal5, which keeps Metal2 free for pin access and
speeds up detailed routing; the floorplan check reads the Metal2 and Metal4
numbers for the street mouths. Metal3 kept only half its tracks up to run
R16, and the global router then overflowed by 34,647 and laid guides over
the macros on layers that they block (run R17's record). Congestion is allowed through, and the extra congestion
iterations are capped at 15, because each takes close to a minute on this
block. The 10% of nets with the worst slack on placement estimates go first
when congestion is resolved (``-critical_nets_percentage 10``), since the
nets of R17's worst paths had guides 2.6 to 3.4 times their half
perimeter. Timing is reported on global-route parasitics and by mode, antennas
are checked, and the stage ends there: the repair that once followed never
ended on the congested grid (85 minutes on R9, over 40 on R10) and moved to
the ECO stage after detailed routing. The stage writes
``5_1_groute_timing.txt``, ``5_1_groute_modes.txt``,
``5_1_groute_congestion.rpt`` (the overflowing gcells) and
``5_1_groute_antennas.txt``.

Detailed route and post-route stages
------------------------------------

.. list-table::
   :header-rows: 1

   * - target
     - script
     - database
     - work
   * - ``route``
     - ``flow/route.tcl``, ``decap.tcl``, ``extract.tcl``
     - ``5_2_route.odb``
     - decap to 5.5% of the standard-cell area, detailed route (12
       iterations), router shorts with a supply counted, extraction per
       corner and timing
   * - ``eco``
     - ``flow/eco_extract.tcl``, ``flow/eco.tcl``, ``eco_guides.tcl``
     - ``5_3_eco.odb``
     - extraction in a session of its own, ``repair_design``, setup and
       hold repair, new cells on a macro moved to the nearest row (a
       street's joining its group), legalization with the old cells
       locked, wires removed from the touched nets, incremental global
       route, old guides back on nets that it routed far round (or, where
       no old guide reaches every pin, one box over the pins widened by
       five gcells on Metal2 to Metal5, less the gcells wholly on a
       macro), detailed route
       (``ECO_ROUTE_ITERATIONS``, 10), before and after summary
   * - ``antenna``
     - ``flow/antenna.tcl``
     - ``5_4_antenna.odb``
     - diode repair and detailed route for ``ECO_ANTENNA_ROUNDS`` (3) rounds,
       the street regions lifted while diodes are placed, extraction and
       timing
   * - ``cleanup``
     - ``flow/cleanup.tcl``
     - ``5_5_cleanup.odb``
     - where the router's own check finds violations, detailed route again
       for ``ECO_CLEANUP_ITERATIONS`` (30) iterations, which the ten of the
       ECO and antenna stages never reach; extraction and timing
   * - ``tune``
     - ``flow/tune.tcl``, ``eco_guides.tcl``
     - ``5_6_tune.odb``
     - on the cleanup stage's extracted parasitics: a tie cell of its own
       beside each load farther than 40 um from its tie, for tie nets that
       break an antenna rule; ``repair_design`` with 15% slew and
       capacitance margins, setup repair with a 0.10 ns margin and hold
       repair with 0.05 ns; a buffer beside each macro input pin over
       0.52 ns and a strong buffer beside each driver over its capacitance
       limit or driving a cell input over its slew limit (extracted
       parasitics); legalization in which old cells within
       ``TUNE_UNLOCK_UM`` (0.001 um, only cells at a new cell's origin) of
       a new or resized cell may move;
       incremental global route of every touched net and of every net in a
       remaining router violation, guides as in the ECO, detailed route
       (``TUNE_ROUTE_ITERATIONS``, 30), antenna rounds
       (``TUNE_ANTENNA_ROUNDS``, 3), box guides and routing again for nets
       still in a router violation (``TUNE_BOX_PASSES``, 2), extraction and
       timing
   * - ``tune2``
     - ``flow/tune2.tcl``, ``tune_lib.tcl``
     - ``5_7_tune2.odb``
     - the same repair once more on the first tuning stage's database, old
       cells locked; nets that still break an antenna rule are laid above
       the layer they break (guides there, every layer only over their
       pins' gcells), before and after three antenna rounds; extraction and
       timing
   * - ``mend``
     - ``flow/mend.tcl``, ``tune_lib.tcl``
     - ``5_8_mend.odb``
     - on the second tuning stage's extracted parasitics: setup repair by
       cell sizing alone (0.03 ns margin); a buffer beside the macro edge
       for the pins of one net on one edge wherever a macro input pin is
       over its slew limit at the slow corner; a buffer beside each
       ``scan_out`` pin whose net reaches more than one cell pin; the
       driver of each net named in the script moved to its loads' centroid
       and the net laid again (``spare_032_tie0_net``, whose wire the
       extractor could not follow, and which the router laid the same way
       when only its wire was removed); legalization with old cells
       locked, wires removed only from the nets that changed, routing,
       antenna rounds and box passes as in ``tune2``, extraction and timing
   * - ``final``, ``gds``
     - ``flow/final.tcl``, ``stream.py``, ``fill.py``
     - ``6_final.odb``, ``6_final.gds``
     - fill cells, DEF and netlist, GDS stream, metal and active fill

Three traps met on this block shaped the post-route stages (run records
``r10_route.rst`` and ``r10e_eco.rst``). Extraction reorders every net's
wire in the database, and a detailed route in the same session then stops
with DRT-1010 on pin nets, so the ECO stage extracts in a session of its
own and reads the SPEF files. ``repair_antennas`` legalizes its diodes
before they can join a street's group, so the exclusive street regions are
lifted while it runs and restored afterwards. While the block overflows,
the global router marks the guides it saves for the diodes as congested and
the detailed router refuses them (DRT-0352), so the diodes' nets are routed
inside an incremental global route session that lets congestion through.

The ECO's incremental global route lays the nets that the repair unwired on
a grid that the other nets' guides already fill, and routes some far round.
A net whose guides are longer than twice its half perimeter plus 500 um
gets back the old guides of the nets its pins were on, where those reach
every pin. On R21E that held for 46 of 288 such nets; the other 242 kept
their detoured guides, among them ``u_dec_line3/net17599`` from hold buffer
``hold17609`` below the band to an SRAM data pin 334 um away, laid in
6,252 um (1.18 pF), which set the stage's worst slack at -4.150 ns. Those
nets now get one box over their pins widened by five gcells, so that a pin
on a macro's edge is reached from the street beside it, and the detailed
router finds its own way inside it. Pins are placed by their own shapes; the
cell's box, used before, put a macro pin at the macro's corner. The box
leaves out every gcell that lies wholly on a macro: with it whole, R22E and
R23E routed such nets across a macro on Metal5, where the SRAM grid leaves
few tracks and the macros' read-data nets already run, and ended with 90 and
76 router violations, most of them Metal5 shorts over ``u_dec_line3`` and
``u_dec_line1``; with the macros left out the same ECO ended with 2 (R25)
and 53 (R24). Where the pins are not joined without the macros (pins on
either side of one), the box is taken down below the band.

The ECO and antenna stages stop the router after ten iterations so that a
layout that does not converge still ends with a database whose violations
can be read; the router's later iterations, which rip up more, are never
reached there. The cleanup stage routes again for up to 30 iterations where
violations remain: on R23E's antenna database (own probe) 157 violations
became 4 in 25 minutes, the four being the Metal5 shorts of one box-guided
net across ``u_dec_line3``.

The tuning stage is one more, smaller repair round on the cleanup stage's
routed database, with its extracted parasitics. On R26E the ECO's repair
had met setup on its own estimate (+0.057 ns) and read -0.785 ns once
routed; after the antenna rounds and the cleanup, 67 slew and 60
capacitance misses, two antenna nets (one a tie net that ran the height of
a street, since ``flow/ties.tcl`` groups loads by 20 um columns) and five
Metal5 shorts at the foot of ``u_dec_line3`` were left. The stage repairs
with margins, splits the far loads of antenna tie nets onto tie cells of
their own, and lays the nets of the remaining router violations again
inside box guides off the macros: laid again from a fresh global route
alone, the same nets met at the same place (first try on R26E: four shorts
after 30 iterations). ``repair_design`` judges a wire by its own estimate
from the cells' places, which put a macro data pin 1,078 um from its driver
well under its limit while the extracted net read 0.93 ns against 0.60 ns
(``u_dec_line0/u_sram/A_DIN[57]``); so, on the extracted parasitics, each
macro input pin over 0.52 ns at the slow corner gets a buffer of its own
beside it, and each driver over its capacitance limit, or driving a cell
input over its slew limit, gets a strong buffer beside it for its far
loads. Nets still in a router violation after the antenna rounds get box
guides and are routed again, at most ``TUNE_BOX_PASSES`` (2) times. On
R30T (run record ``r30_tuning.rst``) the first round left no router
violation, setup met in sign-off, one hold miss of -0.042 ns, 4 slew and
4 capacitance misses, and one antenna net that six diode rounds had not
moved, a scan-data net whose Metal2 run to a flop's SCD pin reached its
diodes only through Metal3. The second round repairs once more and lays
such a net on the layers above the one it breaks, every layer staying open
only over its pins' gcells; after R30T2's first route that net no longer
broke the rule.

Clock tree and global route results
-----------------------------------

The run below started from a fresh placement of the same netlist
(``3_place`` took 629 s), eight threads.

.. list-table::
   :header-rows: 1

   * - stage
     - run time
   * - cts
     - 346 s
   * - groute
     - not finished; stopped after 73 min in antenna repair (global routing
       alone 17 min)

Clock tree:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - ``core_clk`` register arrival, min / mean / max (18,534 registers)
     - 3.83 / 4.23 / 4.80 ns
     - 2.06 / 2.26 / 2.73 ns
   * - ``reg_clk`` register arrival, min / mean / max (373 registers)
     - 0.96 / 1.08 / 1.11 ns
     - 0.45 / 0.51 / 0.53 ns
   * - macro clock arrival, min / mean / max (16 macros)
     - 3.04 / 3.08 / 3.12 ns
     - 1.52 / 1.70 / 1.85 ns
   * - advance, mean register less mean macro arrival
     - 1.16 ns
     - 0.56 ns

The tree holds 4,737 clock buffers, 1,385 dummy loads from the tree builder
and the 40 delay cells of the macro branch. The register tree is 22 to 23
buffers deep, since a buffer is placed every 100 um on runs of up to 3 mm
from the south edge. Hold repair added 1,787 buffers, and the block has
104,564 instances after the stage. At the fast corner the delay cells leave
the 512x64 line buffers 0.41 ns ahead and the 256x64 macros 0.74 ns ahead,
so the line buffers rely on a few hold buffers there.

Timing after the tree, with placement parasitics and propagated clocks:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns)
   * - ``func``
     - slow
     - -0.283 / -6.68
     - 0.030 / 0
   * - ``func``
     - fast
     - 2.276 / 0
     - 0.026 / 0
   * - ``scan_shift``
     - slow
     - 0.014 / 0
     - 0.030 / 0
   * - ``scan_shift``
     - fast
     - 1.994 / 0
     - 0.026 / 0
   * - ``mbist``
     - slow
     - -0.283 / -6.68
     - 0.030 / 0
   * - ``mbist``
     - fast
     - 2.276 / 0
     - 0.026 / 0

``mbist`` shares every constraint with ``func``, so its figures are the same.
The remaining setup miss is the AXI write data at the ports (63 endpoints,
worst ``u_enc_axi_write/data_wready_n`` to ``wr_wdata[55]``, 8 levels), which
setup repair cannot mend because the data is not registered at the pin.
``4_cts_timing.txt`` gives -0.290 / -7.07 ns for the same database. It is
written with the SDC as read before repair, while the table above reads each
mode's SDC again, which picks the port reference register anew.

Global route:

.. list-table::
   :header-rows: 1

   * - layer
     - resources
     - demand
     - usage
     - overflow
   * - Metal2
     - 309,245
     - 299,233
     - 96.8%
     - 116,717
   * - Metal3
     - 885,183
     - 672,074
     - 75.9%
     - 27,481
   * - Metal4
     - 763,371
     - 340,331
     - 44.6%
     - 134,516
   * - Metal5
     - 1,319,306
     - 728,825
     - 55.2%
     - 15,423
   * - total
     - 3,277,105
     - 2,040,463
     - 62.3%
     - 294,137

The global route does not converge (19 million um of wire), so the block
cannot go on to detailed routing as it stands. The congestion report lists
20,000 gcells of 7.2 um. Two thirds of their overflow is vertical, and 26,748
of the 36,684 vertical overflow sits outside the macros in gcells with no
vertical capacity at all, in rows every 18.9 um over the whole die. Those rows are the Metal5 straps. The grid joins each
strap to the Metal1 rail under it with a via stack along the full length of
the strap (for example ``via2_3_3484320_220_1_8498_410_410``, one row of 8,498
cuts), so Metal2, Metal3 and Metal4 carry a continuous bar there, and no
vertical wire can cross it. The grid has to connect the straps through
separate stacks with gaps for the vertical tracks before congestion elsewhere
can be judged.

The hottest 100 um tiles by listed overflow are the fetch street and its
mouth into the spine (x 2,600 to 3,100 um, y 1,000 to 1,300 um, up to 744 a
tile) and the mouth of the coefficient street (x 2,700 to 2,900 um, y 1,800
to 2,100 um, up to 491 a tile). Both are dead-end streets in the east column,
whose macros block Metal1 to Metal4 over their whole width.

Timing on global-route parasitics in ``func``, before antenna repair and with
no repair at this stage:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns)
   * - slow
     - -7.609 / -246.9
     - -1.486 / -944.7
   * - fast
     - -1.122 / -5.0
     - -1.680 / -1,558.8

These figures follow from the congestion. At the slow corner the port
reference register, the one nearest the mean ``core_clk`` arrival, is reached
at 6.12 ns instead of about 4.2 ns with the detoured clock wires, and
nets that placement had judged short now run for millimetres, such as the
``wr_wdata[117]`` driver (``sg13g2_o21ai_1``) with 0.63 pF and a 9.5 ns slew.

One round of ``repair_antennas`` found 567 violations and added 289 jumpers
on 259 nets and 488 diodes. Its reroute of 2,531 nets on the congested grid had
not finished after 50 minutes, and the run was stopped there, so ``make
groute`` has not yet written ``5_1_groute.odb``. The figures above and the
table below come from separate sessions of the same script up to the timing
report, whose global route matched the stage's to the last overflow.

Timing on global-route parasitics by mode, each SDC read again (no antenna
repair):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns)
   * - ``func``
     - slow
     - -7.214 / -230.1
     - -1.486 / -897.6
   * - ``func``
     - fast
     - -0.821 / -2.1
     - -1.680 / -1,514.4
   * - ``scan_shift``
     - slow
     - -5.049 / -567.0
     - -1.485 / -897.6
   * - ``scan_shift``
     - fast
     - -1.867 / -15.2
     - -1.680 / -1,514.3
   * - ``mbist``
     - slow
     - -7.214 / -230.1
     - -1.486 / -897.6
   * - ``mbist``
     - fast
     - -0.821 / -2.1
     - -1.680 / -1,514.4

Open items of these stages:

* The turned-macro floorplan does not route clean: R17's router left 445
  violations, Metal5 shorts over ``u_enc_pay0``'s lowest 40 um and over
  the decoder line macros above all (``runs/r17_metal3_guides.rst``).
* The setup that the ECO stage's repair gains is lost on the way (R10E,
  R14E, R15E, R17E; R17's record): the incremental global route gives a
  share of the unwired nets long detours, and the legalizer moved repaired
  cells far. Its router keeps the nets that stayed routed (100,495 of
  108,447 nets unchanged on R17E) and lays only the unwired ones in its
  first iterations. The stage's two
  treatments (cells off the macros, old guides for detoured nets) reduce
  both but do not remove them.
* The global placer diverges on this block and keeps its snapshot at
  overflow 0.19 to 0.22, leaving the rest to legalization (R10, R11); the
  cause was not traced.
* The register tree is 4.2 ns long at the slow corner, mostly buffer chains
  at 100 um spacing. A trial at 250 um gave a mean arrival of 3.45 ns with
  the same spread (3.02 to 4.05 ns), and was not taken further.
* The clock tree stage buffers the register tree's wires to 400 um
  (7c43e59); no routed run has used it yet.
