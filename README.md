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

![routed layout, R31M](doc/layout_routed.png)

The picture is R31M's streamed GDS before fill (`make picture-routed`): the
macro band along the north edge, the low pairs in the south-east, the
TopMetal1 grid over everything.

**Status: SIGNOFF OPEN, not signed off.** The figures below are of run R31M
(`runs/r31m_mend.rst`): main's checkout from synthesis through the second
tuning stage (R31, RTL of 3a1cb76, flow of 3ed6514,
`runs/r31_main_checkout.rst`), then the mend stage, final, stream and fill
of 6bf05c1, signed off with `signoff run signoff/bixbyite_wfs.toml -j 10
--record` on the same commit (verdict: 28 checks pass, DRC open). Every check passes but DRC's TM2.c, the kit's
global TopMetal2 minimum, which only the chip can meet (a `tool:` row of
`signoff/pending`). The specification's targets that the design misses
(cells, the two precinct periods, the display lead) and the own checks that
fail (final utilization, one street mouth, spare gates) are rows of
`signoff/pending` with their figures.

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode and corner | 0 or more | +0.380 ns slow (`func`, `mbist`), +0.333 ns in `scan_shift` | R31M sign-off (slack) |
| hold, every mode and corner | 0 or more | +0.046 ns fast, +0.165 ns slow | R31M sign-off (slack) |
| slew, capacitance, fanout; port buffers | no pin over; a buffer at every port | none over (worst slew 0.541 ns against 0.595 ns at a macro pin, slow); every port buffered | R31M sign-off (electrical) |
| clock-pin slew, typical corner | at most 150 ps | 68.2 ps | R31M sign-off (clocks) |
| static drop, five taps a rail, peak window | at most 1.6% | VSS 1.386%, VDD 1.143% (both directions at full rate on 1,920-pixel noise, 240 mW) | R31M sign-off (power, ir) |
| router violations, antenna | none | none | R31M sign-off (routing, antenna) |
| DRC, LVS | no marker, clean | DRC: TM2.c only (the chip's); LVS clean | R31M sign-off (drc, lvs) |
| density after fill | every rule | every rule but TM2.c | R31M, `make density-check` |
| parasitics | every loaded net | every net | R31M sign-off (parasitics) |
| logic on the final netlist | equivalent, no new crossing | equiv, rtl, gate-level bench, structure, crossings pass | R31M sign-off |
| scan shift and capture, BIST, four-state run | pass | shift (16 chains, 18,820 flops), capture, BIST (5 cases), four-state run pass | R31M own checks |
| decap, spares | at least 5%; about 2%, a group within 150 um | 5.43% decap; spares 1.60% (1,971 gates), 58 cells without a group within 150 um | R31M own checks |
| utilization, street mouths | 48% to 56% final; every mouth within budget | 57.7%; the `u_enc_pay0` street's south mouth 453 nets against 441 | R31M own check (floorplan) |
| global route overflow | 0 | 1,762 (the router then cleared every violation) | R31 |
| `scan_en` settle time | stated for the tester | insertion 3.27 to 11.38 ns slow; change it at least 17.96 ns before the next chain clock edge | R31M, `make scan-enable-report` |
| cells | about 31,000; sign-off's bar 93,000 | 83,070 logic cells (sign-off's count, buffers and ties aside) | R31M sign-off (size) |
| encoder cycles a precinct | at most 473 (requirements: 320) | 429.2 at a width of 1,920, full input rate | bench `test=workload` |
| decoder cycles a precinct | at most 473 (requirements: 256) | 321.1 at a width of 1,920, read latency 4 | bench `test=workload` |
| input backlog at 1080p60 | at most 1,024 beats | 610 | bench `test=cea1080` |
| output lag, 1,920-pixel window | 0 beats with a 2,120-cycle lead at read latency 40 (2,084 at 4) | 0 at those leads; 34 beats at a 2,048-cycle lead (16 at latency 4) | bench `test=cea1080` |
| coverage | 90% lines and branches | 99.86% and 99.49% | R31M sign-off (coverage) |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 95% (19 of 20) | R31M sign-off (mutants) |

The bench rows come from the same sign-off run (RTL of 3a1cb76). Since
that run, `test=bist` ends with one more BIST run, right after a core reset
that leaves ones in every macro's output word (fed3a67, bench only). On
fed3a67, `signoff run --only lock,design,bench,coverage,mutants` passes
with the same bench, coverage and mutant figures and survivors, and
sign-off's gatesim passes every run on the synthesised netlist; the final
netlist has not been simulated with the new run. TopMetal2
density over the block is the chip's: the block draws nothing above
TopMetal1 and the chip's TopMetal2 straps run over it, so `make
density-check` (the kit's density deck) stands in for every other density
rule.

## What is closed and what is open

Closed on R31M:

- Setup and hold in `func`, `scan_shift` and `mbist` at the slow, typical
  and fast corners with extracted parasitics; slew, capacitance and fanout;
  a buffer at every port; clocks, port skew and clock-pin slew; the static
  drop in the peak window; routing, antenna, LVS, DRC but TM2.c;
  equivalence, the gate-level bench, structure and crossings; the bench of
  15 runs, coverage and mutants.
- `scan_en` is timed in `scan_shift` against both chain clocks, and the
  integration notes give its insertion delay and settle time per corner.
- A register reset during a commit leaves the core with the old or the new
  configuration whole (`reg_file`'s qualifiers change only with
  `core_clk`; design review S6).
- Own checks on the final database and netlist: scan shift and capture,
  BIST with planted faults, the four-state run, decap, density, the GDS
  stream and the hand-off views, each seen to fail on a broken input.

Open (each a row of `signoff/pending`):

- DRC TM2.c, the chip's (`tool:` row).
- Size: 83,070 cells against about 31,000; `dec_hlift` alone is 27,422.
- Throughput against the requirements' periods (320 and 256 cycles): 429.2
  and 321.1 cycles a precinct at a width of 1,920. The display lead is
  judged for one window size and two read latencies.
- Final utilization 57.7% against the floorplan check's 48% to 56%, and the
  `u_enc_pay0` street's south mouth, 453 nets against 441.
- Spare gates: 1.60% of the logic cells against about 2%, and 58 cells without a group within 150 um.

Weaknesses, not pending rows: four mutant survivors and a control
survivor (testbench notes, Not covered); the output lag does not grow
steadily with the read latency; the power window leaves out the frame's
last line pair; BIST faults are planted one macro at a time; no run makes
a BIST start refused after a core reset and before any BIST run, so the
reset value of `mbist`'s compare register is not seen; `flow/ties.tcl`
groups a tie net's loads by 20 um columns; bench stall runs with other
seeds fail the write-port hold check on two cases; sign-off's 5% OCV is not
in the flow's own timing, whose setup figure is lower than sign-off's
(+0.147 against +0.380 ns on R31M, since the stages read no derate);
the place stage's setup repair builds chains of single-load buffers.

Scripts that no later layout needs stay in the tree, outside the flow's
chain and CI: `make eco-names` (`flow/eco_names.tcl`, the renaming of run
R1's spare tie nets, which `flow/spares.tcl` now names apart) runs on the
final database at any commit from 17d7964, the commit of run R1, on. The run records in `runs/` hold the
history of every run (`runs/index.rst`).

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
