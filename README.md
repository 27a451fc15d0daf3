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

![placed layout](doc/layout_placed.png)

**Status: not signed off.** The turned-macro floorplan (frozen split plan,
RTL a2fe7ef) does not yet route. Run R14 (4b35040, `runs/r13_r14_seeds_and_stacks.rst`)
fixed two causes found this time: the global placer had never converged,
because the wrapper cells' seeds stood on one another in each street (they
are now packed into legal rows, and setup after the clock tree went from
-0.485 to -0.071 ns), and the SRAM grid's stacks closed 55% of the Metal5
tracks across every macro (one row of cuts now closes 21%). R14's global
route still overflows (37,192 with the stage's adjustments), and its
detailed router ended at 1,917 violations (R10: 4,379), 1,421 of them
Metal5 shorts, now mostly over the decoder line macros at the band's lower
edge rather than over `u_enc_pay0` (247 against 3,324). The last full sign-off is
run R10E's (R10's routed database through the ECO and antenna stages,
`runs/r10e_eco.rst`), which ends SIGNOFF OPEN: 22 checks pass; routing,
antenna, drc, lvs, slack, clocks and electrical are open, each a row of
`signoff/pending`. Rows that name R1 come from the first floorplan's full
sign-off run. The picture is R14's placement. Each row names its run:
R14's figures were recorded from 4b35040 on, the routed ones in the
commit that wrote this sentence,
R10E's in e4090e5 (its stages are those of b2a3a88), R11's in 81356d7, and
older rows in earlier commits.

| target | specification | measured | run |
|---|---|---|---|
| global route overflow | 0 | 37,192 with the stage's adjustments (R14, thinner stacks); 41,138 (R13c, seeds packed); 38,227 (R9, R10); 3,592 on the raw tracks (trial on R9's database); R6: 30,695; R1: 74,644; 45,677 with the low pairs raised (R11 trial) | R14, R13c, R9, R10, R11 |
| `core_clk` setup, slow corner | 0 | R14: -0.199 ns placed, -0.071 ns after the tree, -4.312 ns on global routes (`u_dec_hlift`, 1,864 endpoints), -6.994 ns routed with no repair; R10: -0.485 ns after the tree, -3.721 ns on global routes, -7.104 ns routed with no repair (`u_dec_hlift`, 2,031 endpoints), -8.584 ns after the ECO and antenna stages (1,975 endpoints; -0.453 ns was the resizer's estimate before rerouting) | R14 stages, R10, R10E sign-off |
| hold, slow and fast corners | 0 | R14: +0.039 and +0.023 ns after the tree, -0.200 and -0.219 ns routed with no repair; R10: +0.084 and -0.042 ns after the tree; -0.600 and -1.098 ns routed with no repair; met and -0.008 ns (one endpoint) after the ECO and antenna stages | R14 clock tree, R10, R10E sign-off |
| macro clock advance | at least 1.14 ns slow, 0.52 ns fast (from the Liberty) | 1.614 ns, 0.478 ns (R14, fast under); 1.769 ns, 0.570 ns with the macro branch's buffers 200 um apart (the clock tree stage now, tried on R14's placement to the tree only); R9: 1.449 ns, 0.583 ns | R14 clock tree |
| street mouths | at most 80% of the adjusted Metal2 and Metal4 tracks | every mouth within but the payload street's south mouth, 468 nets against 441 (R14's placement, a listed miss); R9: every mouth within | `make check-floorplan` on R14, R9 |
| router violations, shorts | 0 | R14: 1,917 after 13 iterations, 1,421 of them Metal5 shorts, 1,116 over the decoder line macros and 247 over `u_enc_pay0`; 4 router shorts with a supply; R10: 4,379 after 13 iterations, nearly all Metal5 shorts over the macros; sign-off's routing check after the ECO and antenna stages: 4,254 shorts, 7,599 markers, 4,517 of them over `u_enc_pay0` and `u_dec_line3` (R10E); R1: 99,759 after 5 iterations | R14 and R10 route stage, R10E sign-off, R1 |
| antenna | no violation | 111 nets after one antenna round (2,018 diodes); 1,201 unrepaired (R10) | R10E sign-off, R10 sign-off |
| static drop, five taps a rail | at most 1.6% | 1.10% VDD, 1.25% VSS on the rebuilt grid (R1: 20.0% and 21.3%) | R10 and R10E sign-off (ir) |
| DRC, LVS | no marker, clean | DRC: 471 width, spacing and via markers and TM2.c (R10 unrepaired: 131; R1: 10,280); LVS: 179 shorts, VDD with VSS among them (R10: 57) | R10E sign-off (drc, lvs) |
| density after fill | every layer and window | every rule passes but TM2.c, which is the chip's (see below) | R10E sign-off (drc, the kit's density deck); `make density-check` on R1 |
| logic checks on the final netlist | pass | gatesim, equiv, rtl, structure, crossings pass | R10E sign-off |
| scan shift and capture, BIST, four-state run | pass | shift: 16 chains, no mismatch; capture: 8 patterns, 138,748 chain bits and 2,664 output bits, no mismatch; BIST with a stuck-at and a coupling fault per macro size sets only that macro's bit; four-state run passes (their bad-input cases last ran on R1's netlist) | own checks on R10E's final netlist |
| decap, spares | at least 5%; about 2% with a group within 150 um | 5.42%; 1,971 spare gates in 219 groups, 1.76%, 96 logic cells without a group within 150 um | own checks on R10E's final database |
| encoder cycles a precinct | at most 473 (requirements: 320) | 383.5 | bench `test=workload` |
| decoder cycles a precinct | at most 473 (requirements: 256) | 306 | bench `test=workload` |
| input backlog at 1080p60 | at most 1,024 beats | 610 (judged by the bench) | bench `test=cea1080` |
| output lag at display timing | 0 beats with a 2,048-cycle lead | 15 | bench `test=cea1080` |
| cells | about 31,000; sign-off's bar 93,000 | 82,924 synthesized without ABC's buffers, which synthesis now removes; 111,309 after the spare stage | synthesis of a2fe7ef, R9 |
| utilization, aspect | 52%, about 1.6:1 | 51.6% placed (R9), 56.2% final against the floorplan check's 48% to 56% (R10E), 1.60 (3,530.40 x 2,211.30 um) | `make check-floorplan` on R9, own check on R10E's final database |
| coverage | 90% lines and branches | 99.86% and 99.49% | `make check` on a clean clone of aa38cb0 |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 95% (19 of 20) | `make check` on a clean clone of aa38cb0 |

The bench rows come from `signoff run --only lock,design,bench` on a2fe7ef.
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
- RTL of every unit and a self-checking bench of 11 runs, with BIST fault
  runs that plant a stuck-at and a coupling cell in each macro in turn. Two
  RTL changes after freeze, each with its reason in its commit: each SRAM
  wrapper takes the BIST background as one bit and returns a two-bit,
  two-stage read reduction (street mouths and long paths in the new
  floorplan), and `enc_vlift` closes the bubble that held the input backlog
  at 1,101 beats.
- Constraints for `func`, `scan_shift` and `mbist`, and the flow stages from
  synthesis to detailed routing, the post-route ECO and antenna stages
  (run to their end on R10E), final stage, GDS stream and fill, and the
  hand-off views (GDS, LEF with the taps as supply pins, Liberty per corner,
  netlist, SPEF, SDC, pin order) with their check.
- The floorplan of turned macros: two variants taken to global route side by
  side, the split variant frozen as numbers, street mouths checked against
  their track budget, a macro grid with its own TopMetal1 straps and a stack
  check in the grid stage.
- Own checks for the floorplan, the grid, scan shift and capture, BIST on
  the netlist, unknown outputs after reset, spare gates, decap, density,
  the GDS stream and the views, each seen to fail on a broken input.

Open (each a row of `signoff/pending` unless noted):

- Routing. R14's router ended at 1,917 violations, 1,421 of them Metal5
  shorts, most over the decoder line macros within 100 um of the band's
  lower edge (R10: 4,379, 3,324 of them over `u_enc_pay0`), and its global
  route overflows by 37,192 with the stage's adjustments. The global router still reads almost no Metal5
  capacity over `u_enc_pay0` (about 2 of 17 tracks a gcell), although the
  grid now leaves 79% of them free; that reading was not traced. Closing
  Metal5 over every macro moved the load to Metal3 (56,222); raising the
  low pairs (R11) gave 45,677; moving units into the east part by script
  (R12) gave 266,126; holding them there by a fence (R13b) gave 94,244.
- The payload street's south mouth is over the floorplan check's budget on
  R14's placement (468 nets against 441), a listed miss of `make check`.
- The fast macro clock advance is 0.478 ns on R14 (0.52 ns needed); the
  clock tree stage now places the macro branch's buffers 200 um apart,
  which gave 0.570 ns on R14's placement; not yet routed.
- Slack, electrical limits, clock-pin slew and antennas stand at R10E's
  figures: the ECO stage repairs by estimate, and rerouting on a layout
  that overflows undoes the setup repair. The clock-pin slew fix in the
  clock tree stage (7c43e59) is in R14, which has not reached sign-off.
- Final utilization (56.2%) and spare reach (96 cells) on R10E's final
  database.
- TM2.c is the chip's (`tool:` row).
- Size: 82,924 cells against about 31,000; `dec_hlift` alone is 27,422.
- Throughput against the requirements' periods (320 and 256 cycles) and the
  output lag (15 beats against 0).
- Four mutant survivors that change no port in any bench run, and a control
  survivor (`enc_group`'s busy flag) that no port can show (see the
  testbench notes); not a pending row, since both bars are met.
- The clean-checkout `make signoff` has not been run since R1; R10E's stages
  ran by hand with 3 router passes and one antenna round (the stages'
  defaults are 10 and 3).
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
`eco`, `antenna`, `final` and `gds`, `make views` (hand-off views), `make picture`, and the own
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
