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
       address, responses after a random delay, optional SLVERR, optional
       hold of the response to a frame's last slot; reset by ``core_rst_n``
     - AWLEN 15, AWSIZE 4, INCR, 256-byte aligned address, all strobes,
       WLAST on beat 16 only, no ``wr_wvalid`` before its address, valid and
       payload held until ready, each burst equal to the expected slot at its
       address
   * - AXI read slave
     - sparse memory keyed by address, up to four open bursts, random gaps,
       optional SLVERR; reset by ``core_rst_n``
     - ARLEN 15, ARSIZE 4, INCR, alignment, held address, fetch order of the
       specification (Decoder), no read of an address without a slot, no
       first read of a frame while an earlier window still has beats to send
   * - register master
     - four-phase handshake, inputs changed 1 ns after the ``reg_clk`` edge,
       dropped at once by ``reg_rst_n``
     - ``reg_ack`` only after ``reg_req``, low while the register side is in
       reset and for two edges after release, ``reg_rdata`` zero after a
       write, timeout of 200 cycles a phase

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
     - ``noise_512x8``
     - four frames encoded at one beat a cycle into one base while the decoder
       sends the same case from another base with ``out_tready`` always high;
       every slot and beat, both frame counters, no error bit; throughput
       figures
   * - ``+test=cea1080``
     - ``full_1920x6``
     - two frames at 1080p60 line timing (three blank lines between frames),
       decoder output taken at display timing; largest input backlog and
       output lag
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
       fourth from the reset state, then the codec again
   * - ``+test=bist_fault +fault=stuck`` and ``+fault=coupling``
     - ``noise_512x8``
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

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - definition
   * - ``enc_cycles_per_precinct``
     - workload
     - core cycles from the completion of the first slot burst of line pair
       0 to that of line pair H/2 - 2, divided by the precincts of the
       H/2 - 2 line pairs in between, summed over frames 1 to 3
   * - ``dec_cycles_per_precinct``
     - workload
     - core cycles from the first beat of window line 2 to the first beat of
       window line h - 2, divided by the precincts of the (h - 4)/2 line
       pairs in between, summed over frames 1 to 3
   * - ``enc_frame_cycles_per_precinct``
     - workload
     - core cycles from the first slot burst of frame 1 to that of frame 3,
       divided by the 16 slots written in between
   * - ``dec_frame_cycles_per_precinct``
     - workload
     - core cycles from the first read address handshake of decoder frame 1
       to that of frame 3, divided by the 16 precincts fetched in between
   * - ``enc_max_backlog_beats``
     - cea1080
     - largest difference, sampled every cycle, between the beats that the
       line timing has made available and the beats accepted; the run fails
       above 1,024, and on 0, which means the measurement never ran
   * - ``dec_max_lag_beats``
     - cea1080
     - largest difference, sampled every cycle, between the beats that the
       display has asked for and the beats accepted

The input is offered at one beat a cycle and the output is always ready. The
first two figures are the steady state inside a frame: they leave out the
first line pair, whose precincts wait for the pipeline fill, and the last,
which the encoder sends during the frame's last line. They are the
throughput figures held against the 473-cycle goal, because a 1,080-line
frame spreads its start and end over 540 line pairs. The frame figures
include each frame's start and end as well. Frame 0 is left out of every
figure. None of them can fall below 256 cycles for ``noise_512x8``, whose line
pair of 512 beats holds two precincts.

Line timing is 2,200 beat times in 3,407 core cycles (1,703.5 cycles a line),
of which the first 960 of each 1,100 are active. The display starts when the
first beat of the window is offered, and from then asks for one beat in each
active beat time of the window's lines. Its ``out_tready`` is high only while
it is owed beats, so a decoder that keeps up gives a lag of 0.

Interpretations
---------------

Where the interface notes leave a choice, the bench takes the following:

* ``ERROR_CLEAR`` bit k (0 to 3) clears ``STATUS`` bit 8 + k, the same bit
  of the field ``STATUS[15:8]``.
* ``BIST`` done and refused may still show an earlier run, so a run is judged
  by busy rising after its start and then falling with done set and no fail.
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
* The decoder's use of data that arrives with SLVERR is not judged; that
  frame is checked for shape only.
* A commit of a valid set while one is pending cannot be told apart at the
  ports, so only the invalid case of that rule is tested.
* A mix of fields from two configurations that both lie in allowed regions
  (for example the new encoder base with the old decoder base) is not caught
  in the ``reg_rst_n`` sweep.
* The BIST run checks that every macro passes. No memory fault is injected,
  so a fail bit stuck at 0 would not be seen. The engine drives the expected
  value on its write data during reads, and the macro model returns the
  write data when both enables are set, so a BIST write enable stuck high
  is not seen either.
* Apart from the budget sweep, the truncation choice is checked only through
  the model's slots, whose costs rarely sit within a few bits of the budget,
  so an error that moves a precinct's cost by a few bits can pass there.
* The largest output lag is reported as a figure and not judged. The input
  backlog is judged against the specification's 1,024 beats, but only in the
  two six-line frames of ``test=cea1080`` at C = 8, not at a frame's last
  line at full height.
* ``lossless_256x4`` is flat apart from seven beats, so in the runs that use
  it a misplaced window or line mostly goes unseen there. The other cases
  carry varied data.
* No run can catch the loss of the lane 1 count term of ``group_busy`` in
  ``enc_group``, because no port changes without it. The other terms are all
  low while lane 1 holds a group only in the cycle that takes a precinct's
  first group, and only if lane 0 takes none. ``enc_hlift`` always grants
  lane 0 in that cycle, because its luma level 1 high band is on lane 0 and
  fills its first group at least two steps before any lane 1 band.
