Run R31: main's checkout from synthesis
=======================================

R31 is the first run of main's checkout from synthesis since R26, on the
RTL with the new reset qualifiers of ``reg_file`` (3a1cb76), the constraints
that time ``scan_en`` in ``scan_shift``, the ``scan_in`` buffers of the
place stage, and every stage at 14 threads (the flow of 3ed6514). It was
started three times before that commit, and each start was stopped on
something that its early stages showed.

Starts that were stopped
------------------------

- At 8376d70 the bench failed both ``bist_fault`` runs ("BIST busy never
  seen after the start"). The register side's new qualifier stages reset to
  0, so a BIST start written in the first cycle after both resets fell in
  their two extra edges and was dropped as a command to a core in reset.
  3a1cb76 resets them to running, and the place stage was started again.
- The bounds of ``scan_en`` against the other chain clock named the port
  with ``-through``. Sign-off's early run on the placed database found that
  they matched no path ("2 of 11 exceptions match no path in any mode"),
  and ``-through`` the net made the timer crash in the same run. With the
  common crossing bound alone, ``scan_en`` missed it by 4.8 ns at the slow
  corner on the clock tree database, because the bound counts the
  reference pin's clock latency and the tree reaches 18,814 flops in up to
  4.96 ns.
- Bounds that named the 18,872 scan enable pins passed the early run, but
  every timing tag that carried them printed the pin list, and the arrival
  measurement of the port budgets reads the tags at every register clock
  pin. The clock tree stage took 1,774 s (407 s before), and the global
  route stage's first read of the constraints had not ended after 14
  minutes, where ``gdb`` showed it sorting the list in
  ``ExceptionTo::to_string``. Bounded from the port to each clock
  (3ed6514), the constraints read in 22.6 s after the tree, against 21.4 s
  for those of 49e9d57.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (14 threads)
     - figures
   * - place
     - 896 s
     - setup +0.240 ns slow (placement estimate, ideal clocks)
   * - clock tree
     - 426 s
     - 1,173 hold buffers; setup +0.101 ns, hold +0.030 ns fast in every mode
   * - global route
     - 834 s
     - overflow 1,762 (R26: 2,121), 14.20 m of wire; setup -3.724 ns,
       TNS -61.9 ns; ``scan_shift`` -0.094 ns on the reset pin bound to
       ``u_reg_file`` shadow registers in test mode; no macro clock
       advance below 1.15 / 0.55 ns
   * - detailed route
     - 1,439 s (R26: 2,975 s at 8 threads)
     - 36 violations after 12 iterations, all Metal5 shorts (R26: 67);
       setup -2.389 ns, TNS -29.2 ns before repair (R26: -3.555 ns,
       -57.7 ns)
   * - ECO
     - 1,091 s (R26: 1,605 s)
     - 275 buffers in 361 nets, 115 hold buffers; setup -0.439 ns, TNS
       -7.0 ns (R26E: -0.785, -8.4 ns); hold +0.139 ns slow, -0.026 ns
       fast; 134 slew misses (353 before); 28 router violations
   * - antenna
     - 2,841 s (R26: 5,567 s)
     - three rounds, 1,172 antenna nets before (1,981 diodes in the first
       round), 3 after; 28 router violations; setup -0.149 ns, TNS -1.2 ns
       on the stage's extraction, hold -0.031 ns fast
   * - cleanup
     - 799 s (R26: 2,344 s)
     - 30 router iterations: router violations 8 before, 1 after (a
       Metal5 short between two nets of ``u_dec_line1``); 3 antenna nets
   * - first tuning stage
     - 4,892 s
     - on the stage's extraction: setup +0.141 ns (-0.149 before), hold
       +0.022 ns fast (-0.031), 12 slew and 16 capacitance misses (92 and
       57 before), no router violation, no antenna net (120, 4 and 1 in
       its three rounds), 2 tie cells added
   * - second tuning stage
     - 2,155 s
     - on the stage's extraction: setup -0.019 ns on one path (+0.141
       before), hold +0.046 ns fast, 22 slew misses (12 before), no
       capacitance miss (16), no router violation, no antenna net (30 and
       4 nets in its two rounds), 8 buffers at long nets
   * - final, stream, fill
     - 12 s, 32 s, 151 s
     - filled GDS written

Sign-off
--------

``signoff run signoff/bixbyite_wfs.toml --only layout,decks,timing,logic
-j 12`` on the filled GDS, with the taps at the quarter points (the DRC
check's verdict came from ``--only drc -j 4`` on the same GDS, since the
first run was stopped by the session's end while it ran):

- pass: size, placement, structure, antenna, equiv, rtl, grid, routing,
  lvs, crossings, macros, corners, power (activity from 48,328 to 173,968 ns of
  the workload), clocks, sdc, constrained, exceptions; every hold item and
  every ``scan_shift`` item of slack.
- ir: VSS 1.6448% in the peak window against 1.6% (19.7 mV at
  ``u_dec_coef0``), VDD 1.46%.
- slack: setup -0.019 ns in ``func`` and ``mbist`` at the slow corner, one
  endpoint (``u_enc_payload/read_now`` to ``u_enc_pay0/u_sram/A_MEN``).
- parasitics: ``spare_032_tie0_net`` has none at any corner.
- electrical: 22 slew misses in every mode and corner, at macro input
  pins: ``A_BIST_DIN[14]`` to ``[20]`` of ``u_dec_fetch1``, ``u_enc_line3``
  and ``u_dec_line0`` (worst ``u_dec_fetch1`` ``A_BIST_DIN[14]``, 0.9848 ns
  against 0.5952 ns slow) and ``A_DIN[42]`` of ``u_enc_line3`` (0.8216 ns).
  Each of the four nets ran from its driver at the street's mouth round
  the macros, with 325 to 437 fF of wire (``u_enc_line3``'s BIST data net
  by way of the die's north edge). No capacitance miss; 9 ``scan_out``
  ports with no buffer, while every ``scan_in`` port has one.
- drc: no marker but TM2.c, the chip's global TopMetal2 minimum (``tool:``
  row, tried again on this GDS); front, back, well and density decks ran.

``make scan-enable-report`` on the hand-off SPEF: ``scan_en`` insertion
3.27 to 11.38 ns slow, setup slack 12.05 ns, hold slack 2.47 ns slow and
0.72 ns fast.

Own checks on the final database and netlist (``make`` of each target,
with ``SPARES_DB``, ``DECAP_DB`` and ``NETLIST_DB`` set to
``6_final.odb``):

- floorplan (final): fails on utilization, 57.7% against 48% to 56%, and on
  the south mouth of the ``u_enc_pay0`` street, 453 nets against its budget
  of 441 (buffers of the ECO and tuning stages); every other mouth is
  within its budget, the 16 chains run from ``scan_in`` to ``scan_out``.
- spares: fails, 1,971 spare gates in 219 groups are 1.60% of 123,469 logic
  cells (1.8% to 2.2%), and 56 logic cells have no group within 150 um;
  its bad case fails as it should.
- decap: passes; its bad case fails.
- scan shift (16 chains, 18,820 scan flops), four-state run, scan capture
  and BIST on the netlist (5 cases, a stuck-at and a coupling fault planted
  in each macro size): pass; each bad case fails.
- The density, stream and views checks were run on the mended layout
  (``r31m_mend.rst``) instead.

The
``scan_shift`` miss on the reset pin bound is on a path that only test mode
has (pin, test multiplexer, reset tree). The ECO stage repairs with the test
controls free, so it sees that path too.
