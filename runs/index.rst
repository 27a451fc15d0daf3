Runs
====

Every run of the flow that decided something, in order. Slack figures are
func mode at the slow corner (1.08 V, 125 C) with 5% derates and 0.26 ns of
setup uncertainty, on placement parasitics with ideal clocks. Hold before the
clock tree is not repaired and is shown only for the record. Overflow is the
global router's total after its congestion iterations.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells (synthesized / placed)
     - die (um)
   * - P1
     - a3bdac1
     - placement
     - -12.24
     - -16,366
     - not read
     - not run
     - not run
     - 79,626 / not read
     - 3,376 x 2,113
   * - P2
     - between a3bdac1 and 8b82e4b
     - placement
     - -17.2
     - not read
     - not read
     - not run
     - not run
     - not read
     - 3,376 x 2,113
   * - P3
     - 8b82e4b with later encoder edits
     - placement, gain buffering, one setup repair round
     - -1.35
     - -136
     - not read
     - not run
     - not run
     - not read
     - 3,376 x 2,113
   * - P4
     - f733a5d
     - placement
     - -0.443
     - -22.9
     - -0.722
     - not run
     - not run
     - 80,209 / 96,480
     - 3,504 x 2,196
   * - P5
     - f23fdbd
     - placement, longer setup repair with margin
     - -0.307
     - -7.7
     - -0.722
     - not run
     - not run
     - 80,209 / 96,527
     - 3,504 x 2,196

   * - P6
     - P5 with the tie fix
     - placement
     - -0.307
     - -7.7
     - -0.722
     - not run
     - not run
     - 80,209 / 96,527
     - 3,504 x 2,196
   * - P7
     - 2441aea
     - placement (clock tree and global route judged on P5 and in trials)
     - -0.139
     - -1.7
     - -0.725
     - not run
     - not run
     - 81,433 / 98,438
     - 3,530 x 2,211

   * - R1a
     - f23fdbd (synthesis of 2441aea)
     - global route, new power grid
     - -0.139 placed, -0.127 after the tree
     - -2.36 after the tree
     - +0.030 after the tree
     - 135,837
     - not run
     - 81,433 / not read
     - 3,530 x 2,211
   * - R1
     - f23fdbd (synthesis of 2441aea)
     - detailed route (5 iterations), fill, GDS, sign-off
     - +0.060 placed, -0.002 after the tree, -4.897 routed (sign-off)
     - -2,008 routed (sign-off)
     - -0.688 routed (sign-off)
     - 74,644
     - 99,759 router violations; 10,280 spacing markers in DRC
     - 81,433 / not read
     - 3,530 x 2,211
   * - R2
     - f23fdbd (synthesis of 2441aea)
     - global route, east streets as exclusive regions, spares after the tree
     - -0.012 placed, -0.064 after the tree, -1.099 on global routes
     - -123.4 on global routes
     - +0.034 after the tree, -0.750 on global routes
     - 42,137
     - not run
     - 81,433 / 107,030
     - 3,530 x 2,211
   * - R3
     - f23fdbd (synthesis of 2441aea)
     - global route, Metal5 straps off the rails
     - -0.012 placed, -0.064 after the tree, -2.046 on global routes
     - -18.2 on global routes
     - +0.034 after the tree, -0.636 on global routes
     - 43,771
     - not run
     - 81,433 / 107,030
     - 3,530 x 2,211
   * - R4
     - 88f0069
     - global route, band variant (all pairs turned in one north band)
     - -1.038 placed, -6.112 after the tree, -13.981 on global routes
     - -1,332 on global routes
     - +0.095 / -0.579 after the tree (slow / fast)
     - 185,638
     - not run
     - 81,937 / 113,794
     - 3,530 x 2,211
   * - R5
     - 88f0069
     - global route, split variant (payload and fetch pairs above the AXI pins)
     - -0.465 placed, -0.783 after the tree, -3.717 on global routes
     - -641.6 on global routes
     - +0.095 / -0.196 after the tree, -1.742 / -2.116 on global routes
     - 64,229
     - not run
     - 81,937 / 110,990
     - 3,530 x 2,211
   * - R6
     - 88f0069
     - global route, split variant against the east edge, density 0.50
     - -0.052 placed, -0.050 after the tree, -6.729 on global routes
     - -2,154 on global routes
     - +0.060 / +0.014 after the tree, -1.729 / -1.212 on global routes
     - 30,695
     - not run
     - 81,937 / 110,382
     - 3,530 x 2,211
   * - R7
     - 88f0069
     - global route, split variant with wider low streets
     - -1.342 placed, -1.453 after the tree, -2.952 on global routes
     - -210.5 on global routes
     - +0.052 / +0.027 after the tree, -2.176 / -1.248 on global routes
     - 32,943
     - not run
     - 81,937 / not read
     - 3,530 x 2,211
   * - R8
     - a2fe7ef
     - clock tree (stopped), floorplan check failed on the coefficient mouth
     - +0.016 placed
     - 0.000 placed
     - not read
     - not run
     - not run
     - 82,924 / not read
     - 3,530 x 2,211
   * - R9
     - a2fe7ef
     - global route, split variant frozen as numbers
     - -0.209 placed, -0.485 after the tree, -3.721 on global routes
     - -692.0 on global routes
     - +0.084 / -0.042 after the tree, -0.142 / -0.989 on global routes
     - 38,227
     - not run
     - 82,924 / 111,309
     - 3,530 x 2,211

   * - R10
     - a2fe7ef
     - detailed route, fill, GDS, sign-off (no repair after global routing)
     - -0.485 after the tree, -3.721 on global routes, -7.104 routed
     - -692.0 on global routes
     - +0.084 / -0.042 after the tree, -0.600 / -1.098 routed
     - 38,227
     - 4,379 router violations; 131 DRC markers and TM2.c
     - 82,924 / 111,309
     - 3,530 x 2,211
   * - R10E
     - a2fe7ef
     - R10's routed database through the ECO and antenna stages (3 router passes each), final, GDS, fill, sign-off
     - -8.584 routed and repaired (typical -2.924)
     - -5,438 (sign-off)
     - met / -0.008 routed and repaired
     - 38,227 (R10's)
     - 4,254 shorts in sign-off's routing check; 471 DRC markers and TM2.c; 179 LVS shorts
     - 82,924 / 112,015 logic cells
     - 3,530 x 2,211
   * - R11
     - a2fe7ef
     - global route, R10 with the low pairs 80 rows up and Metal5 blocked over them (trial, not taken on)
     - +0.064 placed, -0.112 after the tree, -1.647 on global routes
     - -35.3 on global routes
     - +0.033 / +0.030 after the tree, -0.303 / -0.458 on global routes
     - 45,677
     - not run
     - 82,924 / 111,249
     - 3,530 x 2,211
   * - R12
     - a2fe7ef
     - global route, R11 with the AXI units moved below the low pairs and seven other units mirrored west after global placement (trial, not taken on)
     - -0.694 placed, -2.714 after the tree
     - -158.4 after the tree
     - +0.083 / +0.026 after the tree
     - 266,126
     - not run
     - 82,924 / not read
     - 3,530 x 2,211
   * - R13b
     - a2fe7ef
     - global route, east fence by two placement passes (trial, not taken on)
     - -0.208 placed, -0.863 after the tree, -5.622 on global routes
     - -237.7 on global routes
     - +0.092 / +0.028 after the tree, +0.008 / -0.137 on global routes
     - 94,244
     - not run
     - 82,924 / not read
     - 3,530 x 2,211
   * - R13c
     - a2fe7ef
     - global route, R10 with the wrapper seeds packed into legal rows (four threads)
     - -0.199 placed, -0.071 after the tree, -3.813 on global routes
     - -1,566 on global routes
     - +0.039 / +0.023 after the tree, -0.304 / -0.456 on global routes
     - 41,138
     - not run
     - 82,924 / not read
     - 3,530 x 2,211
   * - R14
     - a2fe7ef
     - R13c with one row of cuts in the SRAM grid's stacks; global route (eight threads), then detailed routing in the main build folder
     - -0.199 placed, -0.071 after the tree, -4.312 on global routes, -6.994 routed with no repair
     - -2,049 on global routes, -6,393 routed
     - +0.039 / +0.023 after the tree, -0.297 / -0.443 on global routes, -0.200 / -0.219 routed
     - 37,192
     - 1,917 router violations (1,421 Metal5 shorts)
     - 82,924 / not read
     - 3,530 x 2,211
   * - R14E
     - a2fe7ef
     - R14's routed database through the ECO (10 router iterations), antenna (one round), final and GDS stages of fcb48bd
     - -12.971 after the ECO stage
     - -8,410 after the ECO stage
     - +0.098 / -0.103 after the ECO stage
     - 37,192 (R14)
     - 2,328 router violations after the ECO stage (2,085 Metal5 shorts)
     - 82,924 / not read
     - 3,530 x 2,211
   * - R15
     - a2fe7ef
     - precinct pair between the encoder and decoder line pairs (a37ed68); global route, then detailed routing (eight threads)
     - -1.706 placed, -2.080 after the tree, -3.598 on global routes
     - -158.5 after the tree
     - +0.080 / +0.025 after the tree, +0.039 / -0.099 on global routes
     - 34,503
     - 688 router violations (669 Metal5 shorts), -5.990 ns setup routed with no repair
     - 82,924 / not read
     - 3,530 x 2,211
   * - R16
     - a2fe7ef
     - R15 with a second setup repair after legalization in the place stage (74974bd); global route
     - -0.848 placed, -1.327 after the tree, -2.938 on global routes
     - -46.8 after the tree
     - +0.080 / +0.025 after the tree, +0.043 / -0.088 on global routes
     - 34,647
     - 769 router violations (731 Metal5 shorts), -5.485 ns setup routed with no repair
     - 82,924 / not read
     - 3,530 x 2,211
   * - R17
     - a2fe7ef
     - R16's placement, Metal3 at 70% in the global router (93bc708); detailed route
     - -2.718 on global routes, -5.432 routed with no repair
     - -79.8 on global routes, -2,660 routed
     - +0.111 / -0.048 on global routes, +0.044 / -0.019 routed
     - 17,652
     - 445 router violations (302 Metal5 shorts), none with a supply
     - 82,924 / not read
     - 3,530 x 2,211
   * - R17E
     - a2fe7ef
     - R17's routed database through the ECO stage of 49cd228 (10 router iterations)
     - -8.394 after the ECO
     - -1,812 after the ECO
     - +0.051 / +0.024 after the ECO
     - not run
     - 594 router violations after the ECO; sign-off after the antenna, final and GDS stages: 561 routing markers, 43 DRC markers, 43 LVS shorts, 72 antenna nets
     - 82,924 / not read
     - 3,530 x 2,211
   * - R17L
     - a2fe7ef
     - R17's global route, route stage with 30 router iterations in one call; stopped at iteration 18 by the session's end
     - not read
     - not read
     - not read
     - 17,652
     - 167 router violations after iterations 15 and 16, 377 after 17
     - 82,924 / not read
     - 3,530 x 2,211
   * - R18
     - a2fe7ef
     - R16 with a routability-driven global placement; stopped after the place stage (inflation 0.06% to 0.11%)
     - not read
     - not read
     - not read
     - not run
     - not run
     - 82,924 / not read
     - 3,530 x 2,211
   * - R19
     - a2fe7ef
     - floorplan to global route with wire estimates fitted to R17's extraction (3f4b4fd) and critical nets first in the global router (3aec2d5); detailed route stopped at iteration 6 (4,322 violations)
     - -1.802 placed, -2.555 after the tree, -4.540 on global routes (recovery -6.425), all on the fitted estimates
     - -72.6 placed, -169.0 after the tree, -953 on global routes
     - +0.101 / +0.030 after the tree
     - 20,610
     - not read
     - 82,924 / not read
     - 3,530 x 2,211
   * - R20
     - a2fe7ef
     - R19 with buffer trees by place for the 63 spread nets (ec8c683); detailed route
     - -2.585 placed, -2.747 after the tree, -5.782 on global routes (recovery +2.718), on the fitted estimates; -4.552 routed with no repair (recovery +2.788)
     - -262.5 placed, -464.7 after the tree, -925.6 on global routes, -755.4 routed
     - +0.095 / +0.029 after the tree, -1.079 / -1.026 on global routes, -0.367 / -0.430 routed
     - 3,396
     - 6 router violations (4 Metal2 spacing at edge pins, 2 Metal5 shorts), none with a supply
     - 82,924 / not read
     - 3,530 x 2,211
   * - R20E
     - a2fe7ef
     - R20's routed database through the ECO stage (10 router iterations), three antenna rounds, final stage and filled GDS
     - -2.804 after the ECO, -2.753 after the antenna stage
     - -473.4 after the ECO, -431.5 after the antenna stage
     - +0.142 / -0.031 after the ECO, +0.049 / -0.291 after the antenna stage
     - not run
     - 14 router violations after the ECO, 47 after the antenna stage; no antenna net left
     - 82,924 / not read
     - 3,530 x 2,211
   * - R21
     - a2fe7ef
     - R19 with buffer trees by place for reset and scan enable nets only (c7fb5aa); detailed route
     - -1.581 placed, -1.731 after the tree, -4.624 on global routes, on the fitted estimates; -3.628 routed with no repair (recovery +2.639)
     - -181.0 placed, -279.2 after the tree, -617.0 on global routes, -538.3 routed
     - +0.094 / +0.029 after the tree, -0.274 / -0.468 routed
     - 8,699
     - 17 router violations (8 Metal2 spacing at edge pins, 9 Metal5 shorts), none with a supply
     - 82,924 / not read
     - 3,530 x 2,211
   * - R21E
     - a2fe7ef
     - R21's routed database through the ECO stage (10 router iterations)
     - -4.150 after the ECO (``u_dec_line3`` SRAM input behind a displaced hold buffer; ``u_dec_hlift`` -1.789)
     - -232.4 after the ECO
     - +0.082 / -0.030 after the ECO
     - not run
     - 63 router violations after the ECO
     - 82,924 / not read
     - 3,530 x 2,211
   * - R22
     - a2fe7ef
     - R20's placement, tree and spares; macro clock advance measured again and delay cells stepped down on global routes (3837395, branch r22 with R20's trees); detailed route
     - -5.782 on global routes; -4.554 routed with no repair
     - -924.8 on global routes, -755.9 routed
     - -0.686 / -0.651 on global routes (R20: -1.079 / -1.026), -0.359 / -0.424 routed
     - 3,396
     - 4 router violations (Metal2 spacing at edge pins), no short
     - 82,924 / not read
     - 3,530 x 2,211
   * - R22E
     - a2fe7ef
     - R22 through the ECO stage (box guides for detoured nets), three antenna rounds, final stage and filled GDS
     - -2.883 after the ECO, -2.840 after the antenna stage
     - -445.1 after the ECO, -416.2 after the antenna stage
     - +0.151 / -0.017 after the ECO, +0.142 / -0.070 after the antenna stage
     - not run
     - 90 router violations after the ECO, 276 after the antenna stage; 1 antenna net left
     - 82,924 / not read
     - 3,530 x 2,211
   * - R23
     - a2fe7ef
     - R21's placement, tree and spares; macro clock advance measured again and delay cells stepped down on global routes (3837395, the flow of main); detailed route
     - -4.624 on global routes; -3.860 routed with no repair
     - -617.0 on global routes, -575.0 routed
     - -0.098 / -0.248 on global routes (R21: -0.563 / -0.673), -0.007 / -0.211 routed
     - 8,699
     - 25 router violations (8 Metal2 spacing at edge pins, 17 Metal5 shorts)
     - 82,924 / not read
     - 3,530 x 2,211
   * - R23E
     - a2fe7ef
     - R23 through the ECO stage (box guides for detoured nets), three antenna rounds, final stage and filled GDS
     - -2.128 after the ECO, -2.383 after the antenna stage
     - -329.2 after the ECO, -321.2 after the antenna stage
     - +0.138 / -0.009 after the ECO, +0.139 / -0.087 after the antenna stage
     - not run
     - 76 router violations after the ECO, 157 after the antenna stage; 5 antenna nets left
     - 82,924 / not read
     - 3,530 x 2,211
   * - R22B
     - a2fe7ef
     - probe: R22's routed database through the ECO stage without box guides (branch r22b)
     - -11.587 after the ECO (a detoured net into ``u_dec_line3``; ``u_dec_hlift`` -2.811)
     - -474.9 after the ECO
     - +0.149 / +0.004 after the ECO
     - not run
     - 2 router violations after the ECO; antenna stage not run
     - 82,924 / not read
     - 3,530 x 2,211
   * - R24E
     - a2fe7ef
     - R23's routed database through the ECO stage with box guides off the macros (adf1ab5)
     - -2.120 after the ECO
     - -332.2 after the ECO
     - +0.134 / +0.019 after the ECO
     - not run
     - 53 router violations after the ECO (R23E: 76); antenna stage not run
     - 82,924 / not read
     - 3,530 x 2,211
   * - R25E
     - a2fe7ef
     - R22's routed database through the ECO stage with box guides off the macros (adf1ab5, branch r25 with R20's trees), three antenna rounds, cleanup stage, final stage and filled GDS
     - -2.848 after the ECO
     - -432.8 after the ECO
     - +0.151 / -0.015 after the ECO
     - not run
     - 2 router violations after the ECO (R22E: 90)
     - 82,924 / not read
     - 3,530 x 2,211
   * - R26
     - a2fe7ef
     - R21's synthesis, floorplan and grid; timing-driven global placement (1db4d51, the flow of main), tree, spares, global and detailed route
     - +0.186 placed, -0.004 after the tree, -4.767 on global routes (``bist_background_q`` to ``A_BIST_DIN`` of ``u_dec_line1``), -3.555 routed with no repair
     - 0 placed, -0.004 after the tree, -109.0 on global routes, -57.7 routed
     - -0.506 placed (not repaired), +0.154 / +0.028 after the tree, -0.531 / -0.527 on global routes, -0.343 / -0.400 routed
     - 2,121
     - 67 router violations (60 Metal5 shorts, 7 Metal2 spacing)
     - 82,924 / not read
     - 3,530 x 2,211
   * - R26E
     - a2fe7ef
     - R26's routed database through the ECO stage, three antenna rounds, cleanup stage, final stage and filled GDS
     - -0.785 after the ECO (``u_dec_line1`` ``A_BIST_DIN``; no failing endpoint in ``u_dec_hlift`` or ``u_dec_unpack``), -0.296 after the cleanup stage (``u_dec_line0`` ``A_BIST_DIN``)
     - -8.4 after the ECO, -3.7 after the cleanup stage
     - +0.164 / +0.011 after the ECO, +0.165 / +0.012 after the cleanup stage
     - not run
     - 69 router violations after the ECO (Metal5 shorts at the foot of the decoder macros), 35 at the start of the cleanup stage, 5 after it; 2 antenna nets; sign-off: 5 Metal5 shorts, LVS 2 shorts, DRC TM2.c only, setup -0.296 ns (16 endpoints), hold -0.011 ns
     - 82,924 / not read
     - 3,530 x 2,211
   * - R26T
     - a2fe7ef
     - R26's cleanup database through the first version of the tuning stage (old cells within 15 um free, no buffers at long nets' ends)
     - -0.159
     - -0.228
     - +0.103 / +0.036
     - not run
     - 1 router violation (Metal5 short at ``u_dec_coef1``'s foot), 3 antenna nets, 62 slew and 36 capacitance misses
     - 82,924 / not read
     - 3,530 x 2,211
   * - R26U
     - a2fe7ef
     - R26's cleanup database, tuning stage of 4aadede with old cells within 15 um free; stopped in its first antenna round
     - not read
     - not read
     - not read
     - not run
     - first route still at 53 router violations after its iterations; 5,719 nets laid again
     - 82,924 / not read
     - 3,530 x 2,211
   * - R30T
     - a2fe7ef
     - R26's cleanup database, tuning stage of 4aadede (old cells locked but at a new cell's origin), final stage and filled GDS (branch r30)
     - -0.077 (``rd_rvalid`` to ``u_dec_axi_read``); sign-off: +0.117
     - -0.077
     - +0.161 / -0.042
     - not run
     - 0 router violations, 1 antenna net, 4 slew and 4 capacitance misses; sign-off: no short, LVS clean, DRC TM2.c only, hold -0.042 ns (one endpoint), 1 antenna net, 3 + 4 electrical misses at the slow corner
     - 82,924 / not read
     - 3,530 x 2,211
   * - R30T2
     - a2fe7ef
     - R30T's database through the second tuning stage (``flow/tune2.tcl``), final stage and filled GDS (branch r30)
     - -0.047 (``rd_rvalid`` input path); sign-off: +0.117
     - -0.047
     - +0.180 / +0.037; sign-off: +0.033
     - not run
     - 0 router violations, 0 antenna nets, 0 slew and 1 capacitance miss; sign-off: no short, LVS clean, no antenna net, DRC TM2.c only, one capacitance miss and 11 ports without a buffer
     - 82,924 / 122,558 logic cells in the spares check
     - 3,530 x 2,211
   * - R31
     - 3a1cb76
     - both tuning stages, final stage and filled GDS (main's checkout from synthesis, the flow of 3ed6514, 14 threads)
     - +0.240 placed; -3.724 on global routes; -2.389 routed with no repair; -0.439 after the ECO; -0.149 after the antenna stage; +0.141 after the first tuning stage; -0.019 after the second (one path)
     - -61.9 on global routes; -29.2 routed; -7.0 after the ECO; -1.2 after the antenna stage
     - +0.030 fast after the tree; -0.026 fast after the ECO; -0.031 after the antenna stage; +0.022 after the first tuning stage; +0.046 after the second
     - 1,762
     - 36 router violations routed (Metal5 shorts), 28 after the ECO and the antenna stage, 1 after the cleanup, 0 and no antenna net after the first tuning stage (12 slew, 16 capacitance misses) and after the second (22 slew, no capacitance miss)
     - not read
     - 3,530 x 2,211
   * - R31M
     - 3a1cb76
     - R31's second tuning stage through the mend stage (``flow/mend.tcl``), final stage and filled GDS, east taps at 0.82 (flow of 6bf05c1)
     - +0.147 after the mend stage; sign-off: +0.380 (``scan_shift`` +0.333)
     - 0
     - +0.012 fast after the mend stage; sign-off: +0.046
     - 1,762 (R31's)
     - 0 router violations, 0 antenna nets, no slew or capacitance miss; sign-off OPEN: DRC TM2.c only, LVS clean, drop VSS 1.386% and VDD 1.143%
     - 83,070 / 123,493 logic cells in the spares check
     - 3,530 x 2,211

P6 differs from P5 only in ``flow/ties.tcl``: a port tied to a constant had
been moved off the net named after it, so the written netlist drove that
name twice (sign-off's structure check: ``2 nets with drivers that can
fight ... rd_araddr[0], wr_awaddr[0]``). The port now keeps its net. On P6's
database ``signoff run --only crossings,structure`` passes (30 constant
outputs listed, every crossing listed with its scheme). A clean clone ran
``.ci/run`` in 16 minutes and reproduced P5's slack to the picosecond.

P7 adds the synthesis hook that keeps every register as its own flop (see
``p6_signoff_checks.rst``), which also gave repair more room: 25 failing
endpoints against 64, all of them ``wr_wdata`` outputs.

The clock tree and global route stages were first run on a copy of P5's
placement (``cts7_groute.rst``).

R1a and R1 rebuild P7's netlist with the reworked power grid, and R1 with
wider macro streets (``r1_grid_streets.rst``). R2 keeps the east streets to
their own wrappers' cells (``r2_east_streets.rst``), and R3 moves the Metal5
straps off the rails, which was the cause of R1's drop
(``r3_grid_rails.rst``, with two placement-density trials). R4 to R6 turn
every macro and put the pairs in a north band, R4 with all of them there and
R5 and R6 with the payload and fetch pairs out of it, and R7 to R9 size the
low streets and freeze that plan (``r4_r6_turned_macros.rst``). R10 takes
the frozen plan into detailed routing (``r10_route.rst``). R10E takes R10's routed
database through the ECO and antenna stages to sign-off (``r10e_eco.rst``).
R11 raises the
low pairs and closes Metal5 over them, judged at global route
(``r11_low_pairs_raised.rst``, with trial R12). R13 finds why the global
placer stalled (stacked wrapper seeds) and tries an east fence, and R14
thins the SRAM grid's stacks over the macros
(``r13_r14_seeds_and_stacks.rst``). R14E takes R14 through the ECO and
antenna stages, and R15 moves the precinct pair between the encoder and
decoder line pairs, and R16 adds a second setup repair to the place
stage (``r14e_r15_band_order.rst``). R17 gives Metal3 70% of its tracks in
the global router; R18 tried a routability-driven placement and was
stopped (``r17_metal3_guides.rst``). R19 fits the wire estimates to R17's
extraction and gives critical nets precedence in the global router, and
R20 builds the buffer trees of spread nets by place
(``r19_wire_estimates.rst``). R22 and R23 measure the macro clock advance
again on global routes and give detoured ECO nets box guides, on R20's and
R21's placements (``r22_r23_macro_clock.rst``). R24 and R25 take the
ECO box guides off the macros on R23's and R22's routed databases, R25 adds
the router cleanup stage, and R26 places R21's netlist timing driven
(``r24_r26_guides_placement.rst``). R26T, R26U, R30T and R30T2 add the two
tuning stages after the cleanup stage on R26's database
(``r30_tuning.rst``). R31 is main's checkout from synthesis with the reset
qualifiers of ``reg_file``, the ``scan_en`` constraints and the ``scan_in``
buffers (``r31_main_checkout.rst``). R31M takes R31's database through
the mend stage, with the east supply taps at 0.82 of the core width
(``r31m_mend.rst``).

Records: ``p1_first_placement.rst``, ``p3_gain_buffering.rst``,
``p5_setup_repair.rst``, ``p6_signoff_checks.rst``, ``cts7_groute.rst``,
``r1_grid_streets.rst``, ``r1_route_signoff.rst``, ``r2_east_streets.rst``, ``r3_grid_rails.rst``,
``r4_r6_turned_macros.rst``, ``r1_supply_short.rst`` (the trace of R1's
VDD-to-VSS short), ``r10_route.rst``, ``r10e_eco.rst``, ``r11_low_pairs_raised.rst``,
``r13_r14_seeds_and_stacks.rst``, ``r14e_r15_band_order.rst``,
``r17_metal3_guides.rst``, ``r19_wire_estimates.rst``,
``r22_r23_macro_clock.rst``, ``r24_r26_guides_placement.rst``,
``r30_tuning.rst``, ``r31_main_checkout.rst``, ``r31m_mend.rst``.
