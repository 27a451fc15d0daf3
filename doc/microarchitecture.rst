Bixbyite-WFS microarchitecture
==============================

These notes fix the hierarchy and the signals between units. The behaviour
they carry is defined in the specification.

Hierarchy
---------

``bixbyite_wfs`` holds the two reset synchronizers, every unit of the table
below and the 16 SRAM wrappers, named ``u_enc_line0`` to ``u_dec_line3`` as
in the memory table of the specification. Each unit drives the functional
side of the wrappers it owns, and ``mbist`` drives the BIST side of all 16.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``enc_input``
     - input skid buffer, level shift, raster counters, frame start
   * - ``enc_vlift``
     - forward vertical lifting in place in ``u_enc_line0`` to ``u_enc_line3``
   * - ``enc_hlift``
     - forward horizontal lifting, groups in coding order
   * - ``enc_group``
     - GCLI, precinct ping-pong writes through a queue for each macro
   * - ``enc_rate``
     - candidate cost sums, GCLI table, truncation choice
   * - ``enc_pack``
     - bit-plane packer into 128-bit words
   * - ``enc_payload``
     - payload FIFO in ``u_enc_pay0`` and ``u_enc_pay1``
   * - ``enc_axi_write``
     - AXI4 write master
   * - ``dec_axi_read``
     - decoder frame control, precinct list, AXI4 read master
   * - ``dec_fetch``
     - fetch buffer in ``u_dec_fetch0`` and ``u_dec_fetch1``
   * - ``dec_unpack``
     - one group a cycle out of the fetched words
   * - ``dec_hlift``
     - coefficient ping-pong in ``u_dec_coef0`` and ``u_dec_coef1``, inverse horizontal lifting
   * - ``dec_vlift``
     - inverse vertical lifting in ``u_dec_line0`` to ``u_dec_line3``
   * - ``dec_crop``
     - crop to the window, output skid buffer
   * - ``reg_file``
     - register port, shadow registers, both handshakes across the clock domains
   * - ``mbist``
     - March C- engine for all 16 macros
   * - ``sram_512x64``, ``sram_256x64``
     - macro wrappers with read capture register and BIST guard
   * - ``clock_gate``
     - wrapper of sg13g2_slgcp_1
   * - ``sync_2ff``
     - two-stage synchronizer
   * - ``reset_sync``
     - reset synchronizer with test bypass

SRAM wrapper
------------

Both wrappers have the same ports, with an address of 9 bits
(``sram_512x64``) or 8 bits (``sram_256x64``).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - ``core_clk``, to A_CLK and A_BIST_CLK
   * - ``read_enable``, ``write_enable``
     - in
     - one functional access; never both in one cycle
   * - ``address``, ``write_data``
     - in
     - sampled with the enables
   * - ``read_data``
     - out
     - capture register loaded from A_DOUT every cycle. Data of a read
       presented in cycle c is valid in cycle c + 2 and holds until the next
       read's data arrives.
   * - ``bist_mode``
     - in
     - level from ``mbist``; selects the BIST port after a guard cycle
   * - ``bist_read``, ``bist_write``, ``bist_address``
     - in
     - BIST access, registered in the wrapper before the macro pins
   * - ``bist_background``
     - in
     - BIST write data, one bit registered in the wrapper and copied to all
       64 A_BIST_DIN pins
   * - ``bist_all_ones``, ``bist_any_one``
     - out
     - AND and OR of the capture register, registered in the wrapper

A_DLY is tied high and A_BM and A_BIST_BM are all ones. The wrapper asserts
that the two functional enables never meet, and that no functional access
arrives while ``bist_mode`` is high or in a guard cycle.

Configuration in the core
-------------------------

``reg_file`` presents the configuration that the core holds, in the
``core_clk`` domain, with a one-cycle ``cfg_update`` strobe when a new
snapshot is taken. After a core reset every field is at its register reset
value and both enables are clear until the snapshot arrives again.

.. list-table::
   :header-rows: 1

   * - signal
     - width
   * - ``cfg_enc_enable``, ``cfg_dec_enable``
     - 1, 1
   * - ``cfg_frame_width``, ``cfg_frame_height``
     - 11, 11
   * - ``cfg_budget``
     - 12
   * - ``cfg_enc_base``, ``cfg_dec_base``
     - 24, 24 (address bits 31 to 8)
   * - ``cfg_win_x``, ``cfg_win_y``, ``cfg_win_width``, ``cfg_win_height``
     - 11 each

Commands from the register side arrive as one-cycle strobes in the core
domain: ``bist_start`` and ``error_clear[3:0]``. Status goes back as
levels: ``enc_active``, ``dec_active``, ``axi_busy``, ``enc_frames[15:0]``,
``dec_frames[15:0]``, the four error bits, ``bist_busy``, ``bist_done``,
``bist_refused``, ``bist_fail[15:0]``.

While ``bist_busy`` is high the encoder discards input beats and neither
encoder nor decoder starts a frame. Both are idle when BIST starts, so their
pointers are at rest and the encoder restarts at the next start of frame.

Encoder groups
--------------

``enc_hlift`` hands groups to ``enc_group`` on two lanes. A transfer takes
place in a cycle with ``grp_ready`` high and any of ``grp_valid[1:0]`` or
``grp_end`` high.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``grp_valid``
     - 2
     - lane carries a group
   * - ``grp_data``
     - 2 x 64
     - group word, four sign and magnitude coefficients
   * - ``grp_index``
     - 2 x 8
     - group index in coding order
   * - ``grp_end``
     - 1
     - after this transfer every group of the precinct has been handed over
   * - ``grp_slot_address``
     - 24
     - slot address bits 31 to 8 (base + 8n + j), valid with ``grp_end``
   * - ``grp_budget``
     - 12
     - budget of the precinct's frame, valid with ``grp_end``
   * - ``grp_half``
     - 1
     - precinct has 128 groups, valid with ``grp_end``
   * - ``grp_frame_end``
     - 1
     - last precinct of the frame, valid with ``grp_end``
   * - ``grp_ready``
     - 1
     - from ``enc_group``

Decoder groups
--------------

``dec_unpack`` hands dequantized groups to ``dec_hlift`` in coding order,
one a cycle at most, in the same word format.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``cw_valid``, ``cw_ready``
     - 1, 1
     - handshake
   * - ``cw_data``
     - 64
     - dequantized group
   * - ``cw_last``
     - 1
     - last group of the precinct

Decoder frames
--------------

``dec_axi_read`` starts a decoder frame when ``cfg_dec_enable`` is set, BIST
is not busy and the back end reports ``dec_idle``. It latches the frame size
and window and holds them as ``dframe_width``, ``dframe_height``,
``dframe_win_x``, ``dframe_win_y``, ``dframe_win_width`` and
``dframe_win_height`` with a one-cycle ``dframe_start``, for every decoder
unit. Precincts then reach the back end in fetch order. ``dec_crop`` pulses
``dframe_done`` once the window's last beat has left and the lifting units
above it are empty, because the pair below the window is still being taken
in, and the back end raises
``dec_idle`` again.
