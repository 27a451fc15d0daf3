# Bixbyite-WFS

Bixbyite-WFS is one wavelet frame-store codec slice of a video wall
controller, built as a flat hard block (`bixbyite_wfs`) in IHP SG13G2 at
115 MHz. The encoder takes a 1080p60 4:2:2 10-bit AXI4-Stream, applies a
reversible 5/3 wavelet (one vertical, three horizontal levels), codes every
256 x 2 precinct into a fixed 2,048-bit slot and writes it to an external
frame store over a 128-bit AXI4 write port. The decoder reads the precincts
that cover one output window over a 128-bit AXI4 read port, undoes the coding
and the wavelet, crops and streams the window out. A request/acknowledge
register port on its own 25 MHz clock sets budget, window, base addresses and
memory BIST. The block holds 16 SRAM macros and has every pin on the south
edge.

![routed layout, R30T2](doc/layout_routed.png)

The picture is R30T2's streamed GDS before fill (`make picture-routed` on
branch r30, whose scripts are those of main): the macro band along the
north edge, the low pairs in the south-east, the TopMetal1 grid over
everything.

**Status: not signed off, and the layout figures below are of an older
RTL.** They come from R30T2, a layout of the RTL and constraints of
49e9d57. Since then 8376d70 and 3a1cb76 changed `reg_file` (each
domain's copy of the other domain's reset now qualifies the transfers only
through two more synchronizer stages, and the requests pass three), 8376d70
times `scan_en` in `scan_shift` and buffers the `scan_in` ports
after stitching (1b45e90 for the bound of `scan_en` against the other
chain clock), and ef6da2e moves the power workload to a 1,920-pixel steady
window at full rate both ways. A run of main's checkout from synthesis
(R31, flow of 3ed6514, `runs/r31_main_checkout.rst`) reached the filled
GDS: global route overflow 1,762; after the second tuning stage, on its
own extraction, setup -0.019 ns on one path, hold +0.046 ns fast, no router
violation, no antenna net, 22 slew misses and no capacitance miss. Its
sign-off (`--only layout,decks,timing,logic -j 12`) had reported these
checks when these lines were written, with DRC still running and the own
checks not run:

- pass: size, placement, structure, antenna, equiv, rtl, grid, routing,
  LVS, crossings, macros, corners, power, clocks, sdc, constrained, exceptions,
  and slack but for the two items below (hold and every `scan_shift` item
  met);
- fail: static drop in the workload's peak window (both directions at full
  rate on 1,920-pixel noise), VSS 1.6448% against 1.6% (VDD 1.46%), which
  the grid has not been mended for;
- fail: setup -0.019 ns on one endpoint in `func` and `mbist` at the slow
  corner (`u_enc_payload/read_now` to `u_enc_pay0`'s `A_MEN`); parasitics,
  one spare group's tie net without parasitics (`spare_032_tie0_net`);
  electrical, 22 slew misses at `u_dec_fetch1`'s `A_BIST_DIN` pins in
  every mode and corner, no capacitance miss, and 9 `scan_out` ports with
  no buffer (the `scan_in` ports now have theirs). Each is a row of
  `signoff/pending`, item by item.

`make scan-enable-report` on R31's hand-off SPEF: `scan_en` reaches its
18,872 scan enables in 3.27 to 11.38 ns at the slow corner (1.25 to 3.94
ns fast), with 12.05 ns of setup slack and 2.47 ns (slow) and 0.72 ns
(fast) of hold slack, so a tester must change it at least 17.95 ns before
the next chain clock edge. The table below is still R30T2's.

The turned-macro floorplan (frozen split plan,
RTL a2fe7ef) now routes clean on main's flow. Two tuning stages after the
cleanup stage (4aadede and the commits after it, `runs/r30_tuning.rst`)
repair once more on extracted parasitics, buffer the ends of long nets that
the resizer's own estimate passes, give the nets of the last router
violations box guides off the macros, and lay the last antenna nets above
the layer they break. On R26's database:

- R30T (first tuning stage), sign-off of layout, decks, timing and logic:
  no short, LVS clean, DRC only the chip's TM2.c, setup met (+0.117 ns),
  hold -0.042 ns on one scan-data endpoint, one antenna net, 3 slew and 4
  capacitance misses at the slow corner and one slew miss at the typical
  and fast corners (R26E before it: 5 shorts, 2 LVS shorts, 2 antenna
  nets, setup -0.296 ns, 67 and 60 misses).
- R30T2 (second tuning stage), the stage's own figures: no router
  violation, no antenna net, hold +0.037 ns fast, no slew and one
  capacitance miss, setup -0.047 ns on one input path.

Sign-off on R30T2's filled GDS (`signoff run ... --only
layout,decks,timing,logic -j 6`, branch r30 with main's pending rows;
function and project checks not run): setup met in every mode at every
corner (+0.117 ns), hold met (+0.033 ns), no routing short or marker, LVS
clean, no antenna net, drop 1.294% VDD and 1.413% VSS, clocks,
parasitics, equivalence, structure and crossings pass. Left open, each a
row of `signoff/pending`: DRC's TM2.c (the chip's, `tool:` row) and two
electrical items, one capacitance miss at an SRAM read-data pin
(`u_dec_line3` `A_DOUT[36]`, 76.85 fF against 64 fF) and 11 ports that
meet a cell with no buffer between. The run's verdict line read SIGNOFF
FAIL only because the routing, antenna, lvs and slack rows of R26E were
still in the pending file it read; they are removed. R30T2 is not yet a
run of main's checkout from its start: its stages up to the cleanup are
R26's, built by the same scripts. Own checks on R30T2's final database and
netlist: scan shift and capture, BIST with planted faults, the four-state
run, decap and the hand-off views (`make check-views`) pass; the floorplan
check (utilization 57.5%) and the spares check fail, each a pending row;
their bad-input cases and the density check were not run again.

Earlier rounds, each on a run of its own (`runs/r24_r26_guides_placement.rst`):
box guides off the macros (adf1ab5), the cleanup stage (c3c1e2e) and
timing-driven global placement (1db4d51), which took setup after placement
on R21's netlist from -1.581 to +0.186 ns and global route overflow from
8,699 to 2,121 (R26). Every failed or open check is a row of
`signoff/pending`. R26T, R26U, R30T and R30T2 are recorded in 4aadede and
the commits after it (the scripts of 4aadede). Figures come from the runs each row names: R24 to R26
were recorded in b1d15e9 and the commits after it (the scripts of adf1ab5,
c3c1e2e and 1db4d51), R22's and R23's in b7c3a73 and the commits after it
(the scripts of 3837395; R22 with R20's trees of ec8c683), R19's and
R20's in 7d057fe, 0cefedf and 6fdf12a (the scripts of 3aec2d5 and
ec8c683), R20E's in 29c93e5, a8196df and 4e4eb9a (sign-off), R21's in
c177e13 (the scripts of c7fb5aa), R17E's sign-off figures in 92e989d (the
scripts of 49cd228 with R17's stages), R17's in the commit that added its
record (the scripts of 93bc708, with R16's stages of 74974bd), R14E's,
R15's, R15E's and R16's in e94851f, 43a4116 and 456a72f (the scripts of
fcb48bd for R14E, of a37ed68 and 74974bd for R15 and R16), R14's from
4b35040 on, R10E's in e4090e5 (its stages are those of b2a3a88), R11's in
81356d7, and older rows in earlier commits.

| target | specification | measured | run |
|---|---|---|---|
| global route overflow | 0 | 2,121 with timing-driven placement (R26, the flow of main; 14.32 m of wire); 3,396 with trees built by place for every spread net (R20, R22); 8,699 with those for reset and scan enable only (R21, R23); 20,610 (R19, fitted estimates); 17,652 with the stage's adjustments (R17, Metal3 at 70%); 34,647 (R16) and 34,503 (R15) with Metal3 at 50%; 37,192 (R14); R1: 74,644 | R26, R20, R22, R21, R23, R19, R17, R16, R15, R14 |
| `core_clk` setup, slow corner | 0 | R30T2 sign-off: met in every mode (worst +0.117 ns); R30T sign-off: met (+0.117 ns); R30T2 stage: -0.047 ns on one input path (`rd_rvalid`), which sign-off meets; R26E sign-off: -0.296 ns (16 endpoints, BIST background to `A_BIST_DIN`; TNS -3.7 ns after the cleanup stage); R26E: -0.785 ns after the ECO stage (TNS -8.4 ns; `bist_background_q` to `A_BIST_DIN` of `u_dec_line1`, no failing endpoint in `u_dec_hlift` or `u_dec_unpack`); R26: +0.186 ns placed, -0.004 ns after the tree, -4.767 ns on global routes (TNS -109 ns), -3.555 ns routed with no repair (TNS -57.7 ns); R25E sign-off: -2.769 ns (910 endpoints; `u_dec_hlift`); R24E and R25E: -2.120 and -2.848 ns after the ECO stage; R23E sign-off: -2.383 ns (825 endpoints; `u_dec_hlift`); R22E sign-off: -2.840 ns (957 endpoints); R23E: -2.128 ns after the ECO stage (TNS -329 ns), R22E: -2.883 ns (TNS -445 ns); R20E sign-off: -2.753 ns (953 endpoints); R21: -3.628 ns routed with no repair (TNS -538 ns); R20E: -2.804 ns after the ECO stage (TNS -473 ns; `u_dec_hlift`, 839 endpoints); R20: -4.552 ns routed with no repair (TNS -755 ns; `u_dec_hlift`, 1,022 endpoints), -5.782 ns on global routes with the fitted estimates; R17: -2.718 ns on global routes, -5.432 ns routed with no repair (`u_mbist` read comparison; `u_dec_hlift` -3.913 ns on 1,701 endpoints), -8.394 ns after the ECO stage (R17E, `u_dec_hlift`, 1,739 endpoints); R16: -0.848 ns placed, -1.327 ns after the tree, -2.938 ns on global routes, -5.485 ns routed; R17E sign-off: -8.370 ns (2,022 endpoints; typical -2.985 ns); R14E sign-off: -11.109 ns (2,462 endpoints); R10E: -8.584 ns | R30T2 and R30T sign-off, R30T2 stage, R26E sign-off, R26, R26E, R24E, R25E, R23E, R22E, R21, R20E, R20, R17, R17E and R16 stages, R25E, R23E, R22E, R20E, R17E, R14E and R10E sign-off |
| hold, slow and fast corners | 0 | R30T2 sign-off: met at every corner in every mode (worst +0.033 ns); R30T sign-off: -0.042 ns fast (one scan-data endpoint in `u_dec_fetch0`); R26E sign-off: -0.011 ns fast from port `scan_in[12]` (one endpoint); R26E: +0.164 and +0.011 ns after the ECO stage (94 hold buffers); R25E sign-off: -0.023 ns typical (`scan_in[12]`), -0.087 ns fast on 6 SRAM inputs of `u_dec_line3`; R23E sign-off: -0.087 ns fast on one SRAM input of `u_dec_line3`; R22E sign-off: -0.022 ns typical, -0.070 ns fast (5 endpoints); R23 on global routes: -0.098 and -0.248 ns (R21: -0.563 and -0.673 ns, TNS -357 ns fast), after the macro clock advance was measured again; R20E sign-off: -0.226 ns typical, -0.291 ns fast on 6 SRAM inputs of `u_dec_line3`; R20E: +0.142 and -0.031 ns (TNS -0.078 ns) after the ECO stage; R20 routed with no repair: -0.367 and -0.430 ns (SRAM inputs); R17E sign-off: met at every corner in every mode; R17E: +0.051 and +0.024 ns after the ECO stage; R17: +0.044 and -0.019 ns routed with no repair; R16: +0.080 and +0.025 ns after the tree; R14E sign-off: met and -0.112 ns (44 endpoints); R10E: met and -0.008 ns | R30T2 and R30T sign-off, R26E sign-off and ECO stage, R25E, R23E and R22E sign-off, R23 and R21 global route, R20E ECO stage, R20 route, R17E sign-off and ECO stage, R17 route, R16 clock tree, R14E and R10E sign-off |
| slew and capacitance limits, every corner | no pin over | R30T2 sign-off: no slew miss; one capacitance miss (`u_dec_line3/u_sram/A_DOUT[36]`, 76.85 fF slow and 69.08 fF typical against 64 fF); 11 ports meet logic with no buffer between (`scan_in` bits; R26E: 17); R30T: 3 slew and 4 capacitance misses at the slow corner, one slew miss at typical and fast; R26E: 67 slew and 60 capacitance misses at the slow corner; R25E: 85 slew and 58 capacitance misses at the slow corner (`u_enc_payload/_1877_/A` 5.287 ns; `u_enc_pay1/read_data[7]` 980.9 fF); R26E: 102 and 64 after the ECO stage; R23E: 94 and 81; R20E: 150 and 79 | R30T2 and R30T sign-off (electrical), R26E, R25E and R23E sign-off (electrical), R26E ECO stage, R20E sign-off |
| macro clock advance | at least 1.14 ns slow, 0.52 ns fast (from the Liberty) | on global routes, after delay cells were stepped down: at least 1.664 ns and 0.553 ns (R26; before: 0.590 and -0.192 ns), 1.909 ns and 0.558 ns (R23; before: 0.492 and -0.208 ns), 1.849 and 0.642 ns (R22; before: 0.010 and -0.541 ns); after the tree: 1.796 ns, 0.570 ns (R15 and R16, with the macro branch's buffers 200 um apart); R14: 1.614 ns, 0.478 ns | R26, R23 and R22 global route, R15 and R16 clock tree, R14 |
| street mouths | at most 80% of the adjusted Metal2 and Metal4 tracks | every mouth within; the payload street's south mouth 438 nets against 441 (R15, R16; R14: 468) | `make check-floorplan` on R15 and R16 |
| router violations, shorts | 0 | sign-off's routing check on R30T2 and R30T: no short, no marker; the router: none after both tuning stages (R30T's first route: none after 30 iterations); sign-off's routing check on R26E: 5 Metal5 shorts at the foot of `u_dec_line3`; R26's router: 67 routed, 69 after the ECO, 35 at the start of the cleanup stage, 5 after it; sign-off's routing check on R25E: one Metal2 short (`enc_line_read_data[1]` with `[29]` in `u_enc_line0`'s street), nothing at the south-edge pins; R25's router: 2 after the ECO, 3 at the start of the cleanup stage, 1 after it; R24E: 53 after the ECO; R26: 67 routed, 69 after the ECO (Metal5 shorts at the foot of the decoder macros); sign-off's routing check on R23E: 16 Metal5 shorts (15 pairs, over the decoder line and coefficient macros) and 6 Metal2 spacing markers at south-edge pins; R23E's router: 76 after the ECO, 157 after three antenna rounds (R22E: 90 and 276); R23: 25; R21: 17 (8 Metal2 spacing at edge pins, 9 Metal5 shorts); R20: 6 after 13 iterations (4 Metal2 spacing at edge pins, 2 Metal5 shorts), none with a supply; R17: 445 after 13 iterations (302 Metal5 shorts; 179 over `u_enc_pay0`, 111 over the decoder line macros, 148 in the logic area), none with a supply; R16: 769; R15: 688; R14: 1,917; R10: 4,379; sign-off's routing check on R20E: one Metal5 short; on R17E: 287 shorts, 561 markers, 374 of them under `u_enc_pay0`; R14E: 1,247 shorts, 1,852 markers; R1: 99,759 after 5 iterations | R30T2 and R30T sign-off and tuning stages, R26E sign-off, R25, R24E, R26, R23E, R22E, R23, R21, R20, R17, R16, R15, R14 and R10 route stage, R25E, R23E, R20E, R17E and R14E sign-off, R1 |
| antenna | no violation | R30T2: none (sign-off and the flow's count); R30T: one net, `u_enc_pay0/net54454`, which six diode rounds had left and the second tuning stage's layer hopping cleared; R26E: 2 nets (ratio 335.15 and 240.79 against 200); R25E: 6 nets after three rounds and the cleanup (`dec_line_read_data[226]` on Metal2 at a scan-data pin, ratio 333.54 against 200; a tie net at 200.71); R23E: 5 nets after three rounds (tie nets to reset pins, ratio up to 392 against 200); R22E: 1; R20E: none after three antenna rounds (1,254, 53 and 3 nets; 2,115 diodes); R17E: 72 after one round | R30T2 and R30T sign-off, R26E, R25E, R23E, R22E, R20E and R17E sign-off |
| static drop, five taps a rail | at most 1.6% | 1.294% VDD, 1.413% VSS (R30T2); 1.294% VDD, 1.413% VSS (R26E); 1.316% VDD, 1.542% VSS (R25E); 1.373% VDD, 1.546% VSS (R23E); 1.317% VDD, 1.548% VSS (R20E); 1.345% and 1.534% (R17E, with the taps of the power stage's report); 1.23% and 1.39% with the one-row SRAM stacks (R14E); R1: 20.0% and 21.3% | R30T2, R26E, R25E, R23E and R20E sign-off (ir), R17E sign-off (`--only ir`), R14E sign-off (ir) |
| DRC, LVS | no marker, clean | R30T2: DRC none but TM2.c, LVS clean; R30T: DRC none but TM2.c, LVS clean; R26E: DRC none but TM2.c, LVS 2 shorts (the routing check's Metal5 shorts, no supply in them); R25E: DRC none but TM2.c, LVS one short (the routing check's Metal2 short, no supply in it); R23E: DRC 5 M2.b markers at south-edge pins and TM2.c, LVS one short (three nets over `u_dec_coef0`); R20E: DRC none but TM2.c, the chip's (R17E: 43 markers; R1: 10,280); LVS: one short, no supply in it (R17E: 43 shorts, VDD and VSS among them) | R30T2 and R30T sign-off (drc, lvs), R26E, R25E, R23E, R20E and R17E sign-off (drc, lvs) |
| density after fill | every layer and window | every rule passes but TM2.c, which is the chip's (see below) | R17E, R14E and R10E sign-off (drc, the kit's density deck); `make density-check` on R1 |
| clock-pin slew, typical corner | at most 150 ps | passes on R30T2 and R30T; passes on R26E and R25E; R23E: 570.23 ps on 5 pins (a leaf net laid 2,374 um for a 402 um half perimeter in `u_dec_line0`'s street); passes on R20E and R17E (R14E: 214.63 ps on 8 pins) | R30T2, R30T, R26E, R25E, R23E, R20E and R17E sign-off (clocks) |
| logic checks on the final netlist | pass | equiv, rtl, structure, crossings pass on R30T2 and R30T; equiv, rtl, structure, crossings pass on R26E, R25E, R23E, R20E and R17E (equiv, structure and crossings on R22E); gatesim passed on R14E and did not run since | R30T2, R30T, R26E, R25E, R20E, R17E and R14E sign-off |
| scan shift and capture, BIST, four-state run | pass | R30T2: shift 16 chains, 18,814 flops, no mismatch; capture 8 patterns, 137,615 chain bits (12,897 masked) and 2,664 output bits, no mismatch; BIST with a stuck-at and a coupling fault per macro size sets only that macro's bit; four-state run passes (bad-input cases not run again); earlier: shift: 16 chains, 18,814 flops, no mismatch; capture: 8 patterns, 137,832 chain bits and 2,664 output bits, no mismatch; BIST with a stuck-at and a coupling fault per macro size sets only that macro's bit; four-state run passes (their bad-input cases last ran on R1's netlist) | own checks on R30T2's final netlist, own checks on R14E's final netlist (R10E: the same results) |
| decap, spares | at least 5%; about 2% with a group within 150 um | R30T2: 5.43%; 1,998 spare gates in 222 groups, 1.63% of 122,558 logic cells (below the check's 1.8%), 100 logic cells without a group within 150 um; earlier: 5.50%; 2,070 spare gates in 230 groups, 1.94%, 285 logic cells without a group within 150 um (R14E; R10E: 5.42%, 1.76%, 96 cells) | own checks on R30T2's final database, own checks on R14E's final database |
| encoder cycles a precinct | at most 473 (requirements: 320) | 429.2 at a width of 1,920, full input rate | bench `test=workload` |
| decoder cycles a precinct | at most 473 (requirements: 256) | 321.1 at a width of 1,920, read latency 4 | bench `test=workload` |
| input backlog at 1080p60 | at most 1,024 beats | 610 (judged by the bench) | bench `test=cea1080` |
| output lag at display timing, 1,920-pixel window | 0 beats with a 2,120-cycle lead at read latency 40 (2,084 at 4) | 0 at those leads; 34 beats at a 2,048-cycle lead (16 at latency 4) | bench `test=cea1080` |
| cells | about 31,000; sign-off's bar 93,000 | 82,924 synthesized without ABC's buffers, which synthesis now removes; 111,309 after the spare stage | synthesis of a2fe7ef, R9 |
| utilization, aspect | 52%, about 1.6:1 | 57.5% final (R30T2, against the floorplan check's 48% to 56%); 51.6% placed (R15, R16), 56.5% final against the floorplan check's 48% to 56% (R14E; R10E: 56.2%), 1.60 (3,530.40 x 2,211.30 um) | own check on R30T2's final database, `make check-floorplan` on R15 and R16, own check on R14E's final database |
| coverage | 90% lines and branches | 99.86% and 99.49% | `make check` on a clean clone of 3ed6514 |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 95% (19 of 20) | `make check` on a clean clone of 3ed6514 |

The bench rows come from `signoff run --only lock,design,bench` on d017df2.
The static drop rows were judged
at the mean power of the earlier 512 x 8 workload, not in the peak window
that the power table now names.
TopMetal2 density over the block is the chip's: the block draws nothing
above TopMetal1 and the chip's TopMetal2 straps run over it, so the kit's
global TM2.c rule stays a pending row, and `make density-check` (the kit's
density deck) stands in for every other density rule.

## What is closed and what is open

Closed:

- Specification, interface, integration notes, unit notes and the design
  review record, with the floorplan review's findings F1 to F4.
- Reference model, the proof of the in-place vertical lifting, the 1080p60
  cycle model and the generated bench cases.
- RTL of every unit and a self-checking bench of 11 runs (a 1,920-pixel
  workload at full rate both ways whose steady window gives the power
  activity, and display timing at two leads and two read latencies), with BIST fault
  runs that plant a stuck-at and a coupling cell in each macro in turn. Two
  RTL changes after freeze, each with its reason in its commit: each SRAM
  wrapper takes the BIST background as one bit and returns a two-bit,
  two-stage read reduction (street mouths and long paths in the new
  floorplan), and `enc_vlift` closes the bubble that held the input backlog
  at 1,101 beats.
- Constraints for `func`, `scan_shift` and `mbist`, and the flow stages from
  synthesis to detailed routing, the post-route ECO and antenna stages
  (run to their end on R10E and R14E), final stage, GDS stream and fill, and the
  hand-off views (GDS, LEF with the taps as supply pins, Liberty per corner,
  netlist, SPEF, SDC, pin order) with their check.
- The floorplan of turned macros: two variants taken to global route side by
  side, the split variant frozen as numbers, street mouths checked against
  their track budget, a macro grid with its own TopMetal1 straps and a stack
  check in the grid stage.
- Own checks for the floorplan, the grid, scan shift and capture, BIST on
  the netlist, unknown outputs after reset, spare gates, decap, density,
  the GDS stream and the views, each seen to fail on a broken input.
- The macro clock advance (1.796 ns slow, 0.570 ns fast after the tree on
  R15 and R16; on global routes, after the delay cells are stepped down,
  at least 1.909 and 0.558 ns on R23), the street mouth budgets on R15's
  and R16's placement, and the static drop on the one-row SRAM stacks
  (R14E, R17E, R20E at 1.317% and 1.548%, R23E at 1.373% and 1.546%,
  R25E at 1.316% and 1.542%), and the clock-pin slew (R17E, R20E, R25E).
- On R20E's filled layout (sign-off of the layout, deck, timing and logic
  checks): no antenna net, no DRC marker but the chip's TM2.c, parasitics
  on every net. On R25E's: no DRC marker but TM2.c, none at the south-edge
  pins, parasitics on every net.

Open (each a row of `signoff/pending` unless noted):

- Electrical on R30T2: one capacitance miss at `u_dec_line3`'s
  `A_DOUT[36]` (76.85 fF against 64 fF) and 11 ports that meet a cell with
  no buffer between (`scan_in` bits among them; port_buffers).
- Routing, LVS, antenna and slack are met on R30T2 but not yet on a run
  of main's checkout from its start; R30T2's stages up to the cleanup are
  R26's (the same scripts), and the tuning stages' results depend on the
  database they start from (R26T, the first version of the stage, ended
  with one short and three antenna nets).
- The BIST background chains that the timing-driven placer builds along
  the macro edge (R26E: -0.296 ns) are met only after the tuning stages'
  repair; a tree by place for those nets (probe R29) raised overflow from
  2,121 to 5,346 and is not in main's flow.
- `flow/ties.tcl` groups a tie net's loads by 20 um columns, so one tie net
  can run the height of a street (R26E: 770 um to a reset pin, an antenna
  net); the tuning stages split such nets only when they break an antenna
  rule (a weakness, not a pending row).
- The place stage's setup repair builds chains of single-load buffers
  (62 `rebuffer` cells in series on R15's worst path); the second repair
  pass after legalization recovers most of what legalization costs them,
  but the chain stays (a weakness, not a pending row).
- Final utilization (57.5%) and spares (1.63%, 100 cells without a group
  within 150 um) on R30T2's final database.
- TM2.c is the chip's (`tool:` row).
- Size: 82,924 cells against about 31,000; `dec_hlift` alone is 27,422.
- Throughput against the requirements' periods (320 and 256 cycles): 429.2
  and 321.1 cycles a precinct at a width of 1,920. The display lead of the
  specification (2,120 cycles at a read latency of 40) is judged for one
  window size and two latencies only, and the lag at a shorter lead does
  not grow steadily with the latency (a weakness; `dec_lag` row).
- Run R31 of main's checkout, with the `reg_file` change, the `scan_en`
  timing and the `scan_in` buffers, has not reached sign-off. Still to be
  measured on it: the `scan_en` insertion delay and the settle time for the
  integration notes (`make scan-enable-report`), the static drop in the workload's peak window, and the
  electrical items, whose pending row is still R30T2's wildcard until the
  items that fail on R31 are known.
- Four mutant survivors that change no port in any bench run, and a control
  survivor (`enc_group`'s busy flag) that no port can show (see the
  testbench notes); not a pending row, since both bars are met.
- The clean-checkout `make signoff` has not been run since R1; R14E's
  stages ran with 10 router iterations and one antenna round (the antenna
  stage's default is 3 rounds), R10E's with 3 router passes and one round.
- Weakness: stall runs of the bench with seeds other than the committed
  ones fail the write-port hold check on `smooth_1920x4` and
  `budget_min_512x4`, on unchanged RTL, because those frames fit in the
  pipeline during the hold; the committed stall runs use cases that do not.

## Building and testing

Tools needed on the machine: the `signoff` command (sign-off judge), OpenROAD
and OpenROAD-flow-scripts, Yosys with read_slang, Verilator, KLayout, Python 3
and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs on every landing through `.ci/run`:

    make check

It runs `signoff run signoff/bixbyite_wfs.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (`make place`), the floorplan and scan check and
the grid check, each with its bad-input case, and `signoff run --early` on the
placed database.

Other targets: `make model` (vertical lifting proof and 1080p60 cycle
model), `make cases` (regenerates `tests/cases`), the flow stages `make synth`,
`floorplan`, `scan`, `power`, `place`, `cts`, `spares`, `groute`, `route`,
`eco`, `antenna`, `cleanup`, `tune`, `tune2`, `final` and `gds`, `make views` (hand-off views), `make scan-enable-report` (insertion delay and settle time of `scan_en` at each corner), `make picture` and `make picture-routed`, and the own
checks `make check-floorplan`, `check-grid`, `scan-sim`, `scan-capture-sim`,
`bist-sim`, `xprop-sim`, `check-spares`, `check-decap`, `density-check` and
`check-views` (each with a `-bad` target
that shows it failing on a broken copy, and `stream-check-bad` for the GDS
stream). `make signoff` builds everything from a clean checkout, runs the own
checks on the final database and then `signoff run` with every check.

## Documents

- `doc/specification.rst`: the specification, with the bitstream, the
  lifting, resets, throughput and memories.
- `doc/interface.rst`: ports and registers.
- `doc/integration.rst`: pin order, clocks, resets, backlog and supply taps.
- `doc/microarchitecture.rst` and `doc/units/`: units and their schedules.
- `doc/design_review.rst`: review findings and what covers them.
- `runs/`: the run table and run records.
