Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second review of the plan added
cases S1 to S5. Each row gives the failing case, its severity, the fix now in
the specification, and the test or run that covers it. Bench runs are named
as ``test=NAME`` of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At line 1 the plan read d(-1) from buffer B, which holds the previous
       frame or BIST data, and pair 539 was to be formed at a line 1080 that
       does not exist. The column 100, 300, 100 with a stale -50 gave
       s(0) = 138 instead of 200.
     - high
     - Line 1 stores v = 4x(0) + 2 and s(0) = floor((v + 2d(0)) / 4). The last
       line forms and sends the last pair directly.
     - ``model/check_vertical.py`` (and its ``--inject stale_edge`` run,
       which fails); bench ``test=bist`` (first and last pair after BIST);
       every bench case compares whole frames.
   * - R2
     - Low-row and high-row groups in separate macros needed three accesses
       a cycle from two single-port macros, and the backlog grew without
       bound.
     - high
     - Consecutive groups alternate between the macros; writes go through a
       queue per macro to the macro the packer is not reading.
     - Assertions in both SRAM wrappers (no lost access); the cycle model
       checks one access per macro a cycle; bench ``test=cea1080``.
   * - R3
     - C = 4 with the rate passes ahead of packing gave a 448-cycle period
       and a backlog of about 117,000 beats.
     - high
     - The GCLI table has a bank per slot and the extra passes overlap
       packing, so the period is 256 cycles for every C.
     - ``model/cycle_model.py`` (``--candidates 4 --serial`` reproduces the
       failure); bench ``test=cea1080`` reports ``enc_max_backlog_beats``.
   * - R4
     - The odd output line needs the whole next line pair, so the decoder
       fell 186 beats behind display timing on every pair.
     - high
     - Pair k+1 is unpacked while lines 2k and 2k+1 are sent, with
       reconstructed pixels kept in the decoder line buffers.
     - ``model/cycle_model.py``; bench ``test=cea1080`` reports
       ``dec_max_lag_beats``.
   * - R5
     - Toggle crossings made a reset of one domain depend on the number of
       earlier commits.
     - high
     - Four-phase handshakes whose reset state is idle on both sides; the
       core asks for the configuration again after its own reset.
     - Bench ``test=resets``.
   * - R6
     - Window registers crossing one at a time let the decoder fetch from
       the next line pair's slots.
     - medium
     - Shadow registers, one committed snapshot, loaded at each unit's frame
       start; windows outside the frame are refused.
     - Bench ``test=config``.
   * - R7
     - BIST started mid-frame broke the macro's enable rule and sent March
       data to the frame store.
     - medium
     - BIST starts only with the codec disabled and idle and no AXI transfer
       outstanding; the wrappers keep the guard cycles.
     - Bench ``test=bist`` and ``test=bist_fault`` (a stuck-at and a
       coupling fault planted in each macro must set only its fail bit);
       wrapper assertions.
   * - R8
     - A core reset after 7 of 16 W beats shifted every later precinct by 9
       beats.
     - medium
     - ``core_rst_n`` also resets the fabric side of both AXI ports.
     - Bench ``test=resets`` (core reset in mid-burst, slave models reset
       by the same signal).
   * - R9
     - Budgets of 0 or 4,096 bits and bases near a 4 KB boundary or the top
       of the address space had no defined outcome.
     - medium
     - The budget saturates to 1,040 to 2,048 bits, bases hold bits 31 to 8,
       and a commit with a base above 0xFFEF_2000 is refused.
     - Bench ``test=config``; case ``budget_min_512x4``.
   * - R10
     - A 0.5 ns macro clock advance left about -0.36 ns of hold on every
       data and address pin of the 16 macros.
     - medium
     - The advance is sized from the Liberty, about 1.0 ns at the slow corner.
     - The clock tree stage (``flow/cts.tcl``) derives the advance from the
       Liberty and measures it: 1.16 ns at the slow corner and 0.56 ns at the
       fast one, with hold met in every mode at both corners after the tree
       (placement parasitics). Sign-off timing on extracted parasitics is not
       yet run.
   * - R11
     - A run with 45,000 placed cells passes the ceiling of 62,000.
     - medium
     - No change to the ceiling. The placed count is reported against
       31,000 and C is set to come nearest it.
     - Cell count by unit at the first synthesis; run table.
   * - S1
     - The slot held no room for the truncation level, so a precinct whose
       groups cost exactly 2,048 bits lost its last bits.
     - high
     - An 8-bit header carries t, its cost counts in every candidate, and
       the smallest budget (1,040) lies above the coarsest cost (1,032).
     - Bench compares every slot with the model; the model's
       ``precinct_cost`` includes the header.
   * - S2
     - A slot read while it is rewritten, or never written, let the
       unpacker run into the next slot and hang at the window's end.
     - high
     - The unpacker never reads past bit 2,047 of a slot, zeros the rest of
       the precinct and sets ``dec_slot_overrun``. ``ENC_FRAMES`` counts a
       frame only after its last write response, and the integration notes
       give the buffer rotation.
     - Bench ``test=config`` (a slot whose groups run past bit 2,047: the
       decoder keeps finishing frames and ``dec_slot_overrun`` is set).
   * - S3
     - A register-side reset just before the core captured the snapshot
       could load a mix of programmed and default bits.
     - high
     - Snapshot registers have no reset and change only while the
       handshake is idle on both sides.
     - Bench ``test=resets`` (reset swept across the transfer); the crossing
       check of sign-off.
   * - S4
     - After a short core reset a stale acknowledge made the next status
       transfer disappear.
     - medium
     - Each reset lasts at least eight ``reg_clk`` periods, and no request
       starts until the synchronized acknowledge is low.
     - Bench ``test=resets`` (resets at the minimum length).
   * - S5
     - An asynchronous core reset changed the stream handshakes while the
       video fabric kept running.
     - medium
     - ``core_rst_n`` is the reset of the fabric side of both streams and
       ``reg_rst_n`` of the register-port master, as the integration notes
       require.
     - Integration rule; bench ``test=resets`` checks that no port accepts a
       transfer in reset.
   * - S6
     - Later change. The register reset pin fell inside the setup and hold
       window of the core edge at which the core captured a transfer. The
       core's copy of ``reg_rst_n``, cleared at once by the pin, was a term
       of the load enable of the 128 ``cfg_*`` registers and of the D inputs
       of ``config_ack``, ``wants_config``, ``cfg_update``, ``bist_start``
       and ``error_clear``, so some of them could load the new set while the
       rest kept the old one, or go metastable. The register reset then
       clears the committed flag, so the set is never sent again. The
       register side's copy of ``core_rst_n`` gated its sender and status
       receiver in the same way.
     - high
     - Each copy of the other domain's reset feeds only two more
       synchronizer stages, whose output qualifies the capture, the sender
       and the status receiver and changes only with the clock that it
       gates. Both requests pass three stages, one more than the qualifier
       after the copy, so a request cut by a reset as it rises reaches its
       receiver no earlier than the qualifier shows the reset. The register
       side's two stages reset to running, so that a command written right
       after both resets is sent.
     - No simulation here shows the tear. The bench runs the RTL at zero
       delay and sign-off's netlist runs give cells no delay, so every flop
       sees the same enable at an edge, and Icarus cannot read the kit's
       timing checks. The structure in ``reg_file`` covers it. Bench
       ``test=resets`` sweeps the resets across the transfer at zero delay,
       and sign-off's crossing check finds the synchronizer chains (it does
       not judge reset-domain crossings).
   * - S7
     - Later change. ``scan_en`` was held constant in every mode, so its
       path to the 18,814 scan flops and 52 clock gates was timed in none,
       neither its fall after the last shift pulse nor its rise after the
       capture pulse.
     - medium
     - ``scan_shift`` holds only ``test_mode``. ``scan_en`` has input delays
       of a quarter period against both chain clocks. Its setup is bounded
       at one shift period from the port, and its hold is judged against
       the clock of the flop or gate that it reaches.
     - Sign-off timing in ``scan_shift`` at every corner, with the port
       budget of ``scan_en`` in the sign-off configuration.
   * - A1
     - Later change. The plan's GCLI table (2 x 256 groups of 4 bits, about
       2,048 flops with no macro) and its extra passes delayed the choice
       behind the last group and cost area.
     - low
     - Every level is summed while the groups arrive, C levels a cycle; C now
       sets the cost lanes and the intake rate, not a number of passes.
     - ``enc_rate`` runs at C = 4, 8 and 16 against the model (unit
       regression, not committed); every bench run compares each slot's t.
   * - F1
     - Later change (the floorplan of turned macros). Sixteen macros in one
       band leave eight streets of about 111 um, 277 adjusted Metal2 and
       Metal4 tracks a mouth, while a pair needed about 358 nets through it.
     - high
     - The floorplan check counts the nets through every mouth against 80%
       of its adjusted tracks and fails above it. The BIST background reaches
       each wrapper as one bit and each wrapper returns a two-bit reduction
       (1,130 engine nets became 75). Streets are sized from each pair's net
       count, and the payload and fetch pairs stand out of the band.
     - ``make check-floorplan`` and ``check-floorplan-bad`` (a street
       narrowed to 25 um); global route of both variants, runs R4 and R5
       (``runs/r4_r6_turned_macros.rst``); bench ``test=bist``,
       ``test=bist_fault``.
   * - F2
     - Later change. Turned, each macro's periphery supply lies in a 38.8 um
       window, which the core's TopMetal1 straps at 100.8 um pitch miss for
       seven macros, and one array window fell between two VDD straps.
     - high
     - TopMetal1 straps are placed from each instance over its periphery and
       array windows, and the grid stage fails when any ``VDD!``,
       ``VDDARRAY!`` or ``VSS!`` strip of any macro has no stack.
     - ``checks/check_grid.tcl`` in the grid stage and ``make
       check-grid-bad`` (one strap removed: 64 strips reported); sign-off's
       grid and ir checks on run R10 (drop 1.10% VDD, 1.25% VSS). The
       one-row stacks of run R14 pass the grid check (3,200 strips, none
       without a stack) and its bad case, and sign-off's ir check on run
       R14E (drop 1.23% VDD, 1.39% VSS, ``runs/r14e_r15_band_order.rst``).
   * - F3
     - Later change. Mirrored neighbours (R270 beside R90) interleave their
       supply strips, and only 7 of 1,867 Metal5 tracks over the band pass
       clear.
     - medium
     - The west macro of a pair is R90 and the east one MXR90, so that every
       macro's strips share rows. No routing budget counts on Metal5 over
       the macros.
     - The floorplan check (every macro R90 or MXR90, the west one of each
       pair R90); the global route overflow map of runs R4 to R6. Open:
       with every strip stacked, 60% of the Metal5 tracks over a macro are
       taken, global routing still sends wires across, and run R10's router
       left 4,476 Metal5 shorts there (``runs/r10_route.rst``), 3,324
       of its violations over ``u_enc_pay0``. Closing Metal5 over the low
       pairs did not keep global routing off them (run R11,
       ``runs/r11_low_pairs_raised.rst``). The stacks now have one row of
       cuts, which leaves 79% of the Metal5 tracks across each macro free
       instead of 45%; run R14's router ended at 1,917 violations (1,421
       Metal5 shorts, 247 over ``u_enc_pay0``), against R10's 4,379
       (``runs/r13_r14_seeds_and_stacks.rst``). With the precinct pair
       moved between the encoder and decoder line pairs, so that the
       encoder's precinct and the decoder's line write data no longer cross
       along the band's lower edge, run R15's router ended at 688 (669
       Metal5 shorts, most over ``u_dec_line1`` and ``u_dec_line3`` near
       that edge; ``runs/r14e_r15_band_order.rst``).
   * - F4
     - Later change. With the payload and fetch pairs at the east end of the
       band, the AXI write pins fell under the coefficient and precinct
       pairs and the two 128-bit paths crossed below the streets.
     - medium
     - Pins are centred below what they serve, and the payload and fetch
       pairs stand above the AXI write and read pins.
     - The pin positions in the floorplan report and the pin-order view;
       global route of runs R5 and R6.
