Top-level testbench
===================

``bixbyite_wfs_tb`` drives every port of ``bixbyite_wfs`` from its own models
and checks every transfer the block makes against the Bixbyite-WFS
specification and the interface notes. It never looks inside the design. The
expected slots and output beats come from the reference model's test cases in
``tests/cases`` (see the reference model notes, Test cases), read with
``$readmemh`` from the project root. A missing or short case file is an
error, never a skipped check.

Each run is selected with ``+test=NAME``. The core clock period comes from
``+period_ns``, and ``reg_clk`` runs at 40 ns with a first edge at 33.37 ns,
so that the two clocks keep drifting against each other. Resets are applied
at the specification's minimum length (320 ns) unless a run says otherwise,
and every reset edge falls between clock edges.

Models
------

.. list-table::
   :header-rows: 1

   * - model
     - behaviour
     - checks
   * - stream source
     - sends queued frames with ``in_tuser`` on the first beat and
       ``in_tlast`` on the last beat of each line; full rate, random gaps or
       CEA-861 1080p60 pace; reset by ``core_rst_n``
     - ``in_tready`` low while the core is in reset
   * - stream sink
     - ``out_tready`` always high, random, held, or at display timing;
       optionally low for the last beat of each window
     - every beat against the window of the frame's configuration,
       ``out_tuser`` on the first beat, ``out_tlast`` on the last beat of each
       window line, ``out_tvalid`` and the beat held until accepted
   * - AXI write slave
     - up to four open addresses, ``wr_wready`` only behind an accepted
       address (in the workload also in every cycle in which an address can
       be taken, so that a first beat can pass with its address), responses
       after a random delay, optional SLVERR, optional hold of the response
       to a frame's last slot; reset by ``core_rst_n``
     - AWLEN 15, AWSIZE 4, INCR, 256-byte aligned address, all strobes,
       WLAST on beat 16 only, no ``wr_wvalid`` before its address, valid and
       payload held until ready, each burst equal to the expected slot at its
       address
   * - AXI read slave
     - sparse memory keyed by address, up to four open bursts, a read
       latency (the first data beat of a burst comes at least that many
       cycles after its address handshake, 1 unless a run sets it), random
       gaps, optional SLVERR; reset by ``core_rst_n``
     - ARLEN 15, ARSIZE 4, INCR, alignment, held address, fetch order of the
       specification (Decoder), no read of an address without a slot, no
       first read of a frame while an earlier window still has beats to send
   * - register master
     - four-phase handshake, inputs changed 1 ns after the ``reg_clk`` edge,
       dropped at once by ``reg_rst_n``
     - ``reg_ack`` only after ``reg_req``, low while the register side is in
       reset and for two edges after release, ``reg_rdata`` zero after a
       write, timeout of 200 cycles a phase

The SRAM macros are simulated with the kit's behavioral core, each with a
fault site and an output watch of the bench beside it (``tb/sram_fault_model.sv``).
The fault sites serve the BIST fault runs. The watch records whether each
model's output word is all ones, so that ``test=bist`` can reset the core
while every macro holds ones at its output and fails if that never happens
or the ones are gone before the next BIST run; it reads the macro models
only, never the design.

The memory holds frame-store regions. A region is a base address and a test
case, and a run lists the regions that each direction may use at each point.
A write burst outside every allowed region, a frame whose slots move from one
region to another, or a slot written twice in one frame is an error. A
decoder frame takes its region from its first read burst, and its output
beats are compared with that region's window. Together these rules check that a
configuration reaches the core whole and only at a frame start.

While ``core_rst_n`` is low, and at the first two core clock edges after its
release, ``in_tready``, ``out_tvalid``, ``wr_awvalid``, ``wr_wvalid``,
``wr_bready``, ``rd_arvalid`` and ``rd_rready`` must be low. They are also
checked 1 ns after the reset is asserted. Likewise ``reg_ack`` must be low
while ``reg_rst_n`` is low and at the first two ``reg_clk`` edges after its
release. Two exceptions apply. With ``test_mode`` high the synchronizers are
bypassed, so only the pin counts. At power-up the ports are judged from the
first clock edge in reset on, because a simulator that starts every variable
at random gives an internal reset net no falling edge, and a flop with an
asynchronous reset then clears only at its clock.

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - case
     - checks
   * - ``+test=workload``
     - ``noise_1920x16``
     - one frame each way, encoded at one beat a cycle into one base and sent
       by the decoder from another base with ``out_tready`` always high, read
       latency 4; every slot and beat, ``STATUS`` while both directions
       run, both frame counters, no error bit; the steady window and its
       throughput figures
   * - ``+test=cea1080``
     - ``full_1920x6``
     - two input frames at 1080p60 line timing (three blank lines between
       frames), and four decoder frames taken at display timing, each with
       its own display lead and read latency; largest input backlog, output
       lag of each display frame
   * - ``+test=resets +verilator+rand+reset+2 +verilator+seed+7``
     - ``lossless_256x4``
     - both resets together from a random start state; each reset alone in
       mid-traffic; a core reset in the middle of a write burst with the AXI
       models reset too; register and stream accesses in the first cycle after
       each release; a commit held pending through a long core reset; both
       resets together in mid-traffic; ``reg_rst_n`` swept over 14
       ``reg_clk`` cycles and ``core_rst_n`` over 56 core cycles of a commit
   * - ``+test=config``
     - ``lossless_256x4``, ``edge_384x10``, ``top_384x10``,
       ``budget_min_512x4``, ``noise_512x8``
     - reset values and field widths, budget saturation, unused addresses,
       15 refused commits, the highest legal base, framing faults together
       and each alone, SLVERR on each AXI port, a slot that overruns bit
       2047, the smallest budget, a window and base change in mid-frame,
       a sweep of six budgets at the edge of a truncation, and four narrow
       windows
   * - ``+test=bist``
     - ``noise_512x8``
     - BIST from idle after reset, the codec right after it, starts refused
       while the codec runs and while only the encoder is enabled, a second
       BIST after codec traffic, a core reset in the middle of a third, a
       fourth from the reset state, then the codec again; last, a core reset
       in a fifth as soon as every macro's output word is all ones (the
       engine's up(r1,w0) element), and a sixth right after it, whose
       ``BIST_FAIL`` must read zero although its first reads of expected
       zeros meet the ones left in the output and capture registers
   * - ``+test=bist_fault +fault=stuck`` and ``+fault=coupling``
     - ``lossless_256x4``
     - BIST from the register port with one faulty cell planted in each
       macro in turn through the bench models of both macros (stuck-at 0
       and 1 alternately, or a coupling from a rising cell of another word);
       ``BIST_FAIL`` must read exactly that macro's bit, then a fault-free
       BIST and one codec frame
   * - ``+test=stalls +seed=1``
     - ``window_768x12``
     - random stalls on every port, end-of-frame holds, a write port hold,
       disable in mid-frame
   * - ``+test=stalls +seed=2 +case=edge_384x10``
     - ``edge_384x10``
     - as above, window on the half column and the last line pair
   * - ``+test=case +case=NAME``
     - ``window_768x12``, ``top_384x10``, ``budget_min_512x4``,
       ``smooth_1920x4``
     - end-of-frame holds, two frames each way at full rate, then both
       enables cleared in mid-frame: each direction must finish its frame, a
       further input frame must be taken and dropped, and no further read may
       start
   * - ``+test=case +case=lossless_256x4 +verilator+rand+reset+2 +verilator+seed+11``
     - ``lossless_256x4``
     - as above, from a second random start state

The stall settings are: 30% gaps on ``in_tvalid``, 30% low ``out_tready``,
50% low ``wr_awready``, 30% low ``wr_wready``, 0 to 20 cycles before
``wr_bvalid``, 50% low ``rd_arready`` and 30% gaps on ``rd_rvalid``.

Details of the workload and 1080p60 runs:

* The workload queues its input frame once the decoder's first output beat
  has been taken. After 100 input beats ``STATUS`` must show both directions
  active, and both enables are then cleared and committed, so each direction
  stops at the end of its frame and the register port is idle in the steady
  window. ``+read_latency=N`` runs it at another read latency, and a latency
  below 1 fails.
* The steady window opens at the later of the handshakes of the first beat
  of input line 2 and of output line 2. It closes at the earlier of the
  handshakes of the first beat of input line H - 2 and of output line
  h - 2. The run fails when there is no window, or when fewer than three
  whole line pairs of either direction lie inside it. Inside the window it
  fails on any of the following:

  * a cycle with ``in_tvalid`` or ``out_tready`` low
  * a cycle with ``wr_awvalid`` high and ``wr_awready`` low, ``wr_wvalid``
    high and ``wr_wready`` low, or ``rd_arvalid`` high and ``rd_arready``
    low
  * a cycle with ``reg_req`` or ``reg_ack`` high
  * either direction moving less than one precinct (256 beats) every 473
    cycles, the pace of the specification's 4,050 precincts a frame at
    1080p60
  * ``in_tuser`` or ``out_tuser`` on any beat but the first counted one

* The 1080p60 run shows four display frames, each with its own display lead
  (the cycles from the frame's first read address to display line 0 of the
  window) and read latency, as in the table under Figures. A display frame
  ends with its last beat, and the next frame's lead and latency apply from
  there. ``+display_lead=N``, ``+read_latency=N`` and ``+display_frames=N``
  show that many display frames (one by default) at one lead and latency
  (2,048 and 40 cycles unless given), with no bound on their lag. A read
  latency below 1 fails.

Details of the reset and configuration runs:

* The resets run asserts both resets 1 ns after time zero and releases them
  together 320 ns later. With ``+verilator+rand+reset+2`` every variable of
  the design starts random, so nothing may depend on a power-up value. The
  run ends with the same sequence in test mode, where the codec must still
  start cleanly.
* ``reg_rst_n`` alone must leave the core running on its configuration while
  every register reads its reset value. A following ``core_rst_n`` alone,
  with no commit since the register reset, must leave the core unconfigured
  (input taken and dropped, no AXI traffic, counters at zero).
* After a commit, ``core_rst_n`` alone must bring the core back to the
  committed configuration with no register access.
* A commit made while ``core_rst_n`` is held stays pending, a second commit
  of an invalid set meanwhile is ignored (the refused bit stays clear), and
  after release the core takes the shadow set. The core reset sweep
  writes a new base pair before each commit, and the core must end with that
  pair whatever the cycle of the reset.
* In the ``reg_rst_n`` sweep either configuration is allowed, but it must be
  whole. The run notes which one the core kept at each step and fails when
  the sweep never gives both, since it would then not span the transfer.
* Refused commits are made while the decoder runs, with both bases set to
  addresses that no region allows, so a refused set that crossed would show as
  traffic.
* The framing faults put ``in_tlast`` on beat 5 of line 1, drop it from the
  end of that line and set ``in_tuser`` on beat 3 of line 2. The slots must
  still be exact and ``enc_framing_error`` must be set. Three more frames
  follow, each checked on its own after the bit is cleared: a clean frame
  must leave it clear, and ``in_tuser`` on the last beat of line 2 alone, or
  ``in_tlast`` one beat early on the last line alone, must set it.
* The overrun slot has a header for t = 0 and every group at 14 bit planes,
  64 bits a group, so group 31 runs past bit 2047. Only the shape of the
  output is checked for that frame.
* The mid-frame change holds the input after two lines of an ``edge_384x10``
  frame and the output halfway through an ``edge_384x10`` window, commits the
  ``top_384x10`` window with new bases, and releases both. The encoder frames
  that follow must be edge, top, top, and so must the decoder frames.
* The budget sweep encodes one ``noise_512x8`` frame at each of six budgets,
  with the decoder disabled. Each budget is the cost of one precinct of the
  model's slots at a truncation t, or one bit less, so that precinct sits on
  the edge between t and t + 1. No expected slots exist for these budgets,
  so every slot is judged on its own: header bits 7:4 zero, the groups parsed from
  their bit-plane counts ending at the cost of the chosen truncation, zeros
  after them, the cost within the budget, and the next finer truncation over
  it.
* The narrow windows are decoded from the ``lossless_256x4`` slots, whose
  output equals the input frame, so the expected beats are taken from the
  frame. The windows are (x0, y0, w, h) = (84, 1, 2, 3), (106, 2, 2, 1),
  (254, 3, 2, 1) and (100, 1, 6, 2), three of them one beat wide. The frame
  is flat apart from seven beats, so every window except the corner one
  covers one of those beats, and a window moved by one beat fails.

Details of the case and stall runs:

* End-of-frame holds. During the first frame each way, the write slave holds
  the response to the frame's last slot and the sink holds ``out_tready`` low
  for the window's last beat. 2,000 cycles later ``STATUS`` must show both
  directions active and a transfer outstanding, and both frame counters must
  read 0. Once the response is given, ``ENC_FRAMES`` must read 1 and
  ``STATUS`` must show the decoder alone active, with ``DEC_FRAMES`` still 0.
  No read of the next decoder frame may start while the beat is held.
* Write port hold, stall runs only. ``wr_awready`` and ``wr_wready`` are held
  low from the start of the second input frame for 6,000 cycles. No input
  beat may be taken in the last 2,000 of them, the frame must not have been
  taken whole, and ``STATUS`` must show the encoder active. After release the
  frame's slots must be exact. The mid-frame disable then uses the third
  input frame.

Details of the BIST run:

* The core reset falls 500 core cycles after busy is seen, in the March
  elements. After release ``BIST`` bits 3:0, ``BIST_FAIL`` and ``STATUS``
  bits 3:0 must read 0, and the next run must pass.

Figures
-------

The values are those of the runs ``test=workload`` and ``test=cea1080`` of
the bench at ef6da2e.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - definition
     - value
   * - ``steady_from_ns``, ``steady_to_ns``
     - workload
     - start and end of the steady window; the power table of the sign-off
       configuration names both, so the activity for power is taken in that
       window only
     - 48,328 and 173,968 ns (14,448 cycles)
   * - ``enc_cycles_per_precinct``
     - workload
     - core cycles between the first-beat handshakes of the first and the
       last even input line (2 to H - 2) inside the window, divided by the
       precincts of the line pairs in between; the run fails above 429.2 and
       below 256
     - 429.2 (3,219 cycles a line pair, input lines 4 to 12)
   * - ``dec_cycles_per_precinct``
     - workload
     - the same over the output lines (2 to h - 2); the run fails above
       321.1 and below 256
     - 321.1 (2,408 cycles a line pair, output lines 2 to 14)
   * - ``enc_max_backlog_beats``
     - cea1080
     - largest difference, sampled every cycle, between the beats that the
       line timing has made available and the beats accepted; the run fails
       above 1,024, and on 0, which means the measurement never ran
     - 610
   * - ``dec_max_lag_beats`` and the three that name a lead or a latency
     - cea1080
     - largest difference in one display frame, sampled every cycle,
       between the beats that the display has asked for and the beats
       accepted
     - see the table below

Both directions in the steady window are inside their frame and past its
first line pair, with the input offered every cycle and the output always
ready. The window holds about 4.5 of the encoder's six steady line pairs,
and the encoder figure uses the four whole pairs inside it. A line pair of
1,920 pixels holds 7.5 precincts of 256 beats, so neither figure can be
below 256 cycles at one beat a cycle. The upper bounds are this run's own
figures on the frozen RTL, so that any loss of throughput fails.

.. list-table::
   :header-rows: 1

   * - display frame
     - lead (cycles)
     - read latency (cycles)
     - figure
     - value (beats)
     - the run fails
   * - 0
     - 2,048
     - 40
     - ``dec_max_lag_beats``
     - 34
     - above 35
   * - 1
     - 2,120
     - 40
     - ``dec_max_lag_lead_2120_beats``
     - 0
     - above 0
   * - 2
     - 2,048
     - 4
     - ``dec_max_lag_latency_4_beats``
     - 16
     - above 17
   * - 3
     - 2,084
     - 4
     - ``dec_max_lag_lead_2084_latency_4_beats``
     - 0
     - above 0

The lead of 2,048 cycles is the one that the reference model notes propose,
and a latency of 40 cycles is that of their decoder schedule. Over eight
frames at the lead of 2,048 cycles the lag alternates between 34 and 35
beats at latency 40 and between 16 and 17 beats at latency 4, so each bound
is the larger of the two. The shortest leads that left no lag in eight
frames in a row are 2,118 cycles at latency 40, 2,082 at latency 4 and
2,078 at latency 1 (probe runs with ``+display_lead``, ``+read_latency``
and ``+display_frames``). The leads of frames 1 and 3 add two cycles to
these, because a frame's latest beat moves by two cycles from one frame to
the next.

At the lead of 2,048 cycles the lag depends on the read latency as follows
(probe runs ``+test=cea1080 +read_latency=N``, range over the frames shown).
The late beats are the last 40 of window line 1.

.. list-table::
   :header-rows: 1

   * - read latency (cycles)
     - largest lag (beats)
   * - 1
     - 14 to 15
   * - 2
     - 15 to 16
   * - 4
     - 16 to 17
   * - 8
     - 18 to 19
   * - 16
     - 22 to 23
   * - 32
     - 30 to 31
   * - 40
     - 34 to 35
   * - 48
     - 38 to 39
   * - 50
     - 15 to 16
   * - 52 to 120
     - 0
   * - 200
     - 33 to 34

Line timing is 2,200 beat times in 3,407 core cycles (1,703.5 cycles a line),
of which the first 960 of each 1,100 are active. The display asks for beat 0
of the window a lead after the cycle in which the frame's first read address
is presented, and from then for one beat in each active beat time of the
window's lines. Its ``out_tready`` is high only while it is owed beats, so a
decoder that keeps up gives a lag of 0.

Interpretations
---------------

Where the interface notes leave a choice, the bench takes the following:

* ``ERROR_CLEAR`` bit k (0 to 3) clears ``STATUS`` bit 8 + k, the same bit
  of the field ``STATUS[15:8]``.
* ``BIST`` shows the previous start until a new one has crossed and its
  status has come back, so the bench follows the interface's start
  procedure. It reads ``BIST`` once, 22 ``reg_clk`` periods after the start's
  acknowledge. A start that must be taken must show busy there, and one
  that must be refused must show refused with busy clear. A taken start is
  then read until busy falls, and must end with done set and the expected
  fail bits. The start that a core reset cuts short in the BIST run is
  instead read until busy is seen.
* Unused ``CTRL`` bits read 0.
* ``STATUS`` bit 0 stays set until the write response of a frame's last slot
  has arrived, and bit 1 until the frame ends, once its last beat has been
  taken and the pair below the window has been consumed (specification,
  Decoder). While a frame's last
  response is outstanding, bit 3 is set too.
* A core reset returns ``BIST`` bits 3:0 and ``BIST_FAIL`` to 0.

Not covered
-----------

* ``scan_en`` and ``scan_in`` are held low, and ``scan_out`` is not
  checked. ``test_mode`` is raised only at the end of the resets run.
* The BIST fault runs plant a fault in one macro at a time, so faults in two
  macros in one BIST run are never tried.
* No run makes a BIST start that is refused after a core reset and before
  any BIST run. A start refused there clocks ``mbist`` once, so the reset
  value of its compare register ``mismatch`` would reach ``BIST_FAIL``: a
  scratch build with that register reset to 1 instead of 0 passes all 11
  bench runs (found by reasoning, not one of sign-off's mutants).
* The decoder's use of data that arrives with SLVERR is not judged; that
  frame is checked for shape only.
* A commit of a valid set while one is pending cannot be told apart at the
  ports, so only the invalid case of that rule is tested.
* A mix of fields from two configurations that both lie in allowed regions
  (for example the new encoder base with the old decoder base) is not caught
  in the ``reg_rst_n`` sweep.
* Apart from the budget sweep, the truncation choice is checked only through
  the model's slots, whose costs rarely sit within a few bits of the budget,
  so an error that moves a precinct's cost by a few bits can pass there.
* The input backlog is judged against the specification's 1,024 beats, but
  only in the two six-line frames of ``test=cea1080`` at C = 8, not at a
  frame's last line at full height.
* Every bench run builds the top at C = 8. Built at C = 4 and at C = 16,
  ``test=workload`` gives 440.4 and 429.3 cycles a precinct and fails its
  bound of 429.2, which is the C = 8 figure.
* The output lag is judged at read latencies of 4 and 40 cycles only. It
  does not grow steadily with the latency (see Figures), so a pass at those
  two latencies bounds no other.
* The lag-free leads were found for one window, the full 1,920-pixel
  window of ``full_1920x6``. Other window sizes are not judged.
* The steady window leaves out the frame's last line pair, in which the
  encoder produces precincts in both lines, so the power taken from the
  window may be below that of the frame's end.
* ``lossless_256x4`` is flat apart from seven beats, so in the runs that use
  it a misplaced window or line mostly goes unseen there. The other cases
  carry varied data.
* No run can catch the loss of the lane 1 count term of ``group_busy`` in
  ``enc_group``, because no port changes without it. The other terms are all
  low while lane 1 holds a group only in the cycle that takes a precinct's
  first group, and only if lane 0 takes none. ``enc_hlift`` always grants
  lane 0 in that cycle, because its luma level 1 high band is on lane 0 and
  fills its first group at least two steps before any lane 1 band.
* Four mutants of sign-off's mutant run survive every bench run (run R31M,
  26 of 30 killed, the bar being 85%). Each is listed with what is known of
  it; none has a test that kills it yet.

  - ``u_enc_rate`` row clock gate 5 with its enable stuck at 1 (row 5 of
    the row queue then takes every row's data), ``u_dec_fetch.read_tag``
    inverted, and ``dframe_start`` stuck at 1 in the logic of
    ``u_dec_crop.beat_final``: not analysed.
  - ``u_reg_file.u_sync_register_reset`` never reset: the copy of the
    register reset in the core domain then never blocks the configuration
    capture. The snapshot has no reset, so in a zero-delay run a capture
    during a register reset loads the committed set whole, which the
    specification allows; the copy guards against a capture whose enable
    changes inside a ``core_clk`` edge's setup window, which no run here
    can show (design review, S6).
