// Wavelet frame-store codec slice: encoder, decoder, register port and memory BIST.
module bixbyite_wfs #(
  parameter int CANDIDATES_PER_PASS = 8
) (
  // input stream
  input  logic [39:0]  in_tdata,
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic         in_tuser,
  input  logic         in_tlast,

  // output stream
  output logic [39:0]  out_tdata,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic         out_tuser,
  output logic         out_tlast,

  // AXI write
  output logic [31:0]  wr_awaddr,
  output logic [7:0]   wr_awlen,
  output logic [2:0]   wr_awsize,
  output logic [1:0]   wr_awburst,
  output logic         wr_awvalid,
  input  logic         wr_awready,
  output logic [127:0] wr_wdata,
  output logic [15:0]  wr_wstrb,
  output logic         wr_wlast,
  output logic         wr_wvalid,
  input  logic         wr_wready,
  input  logic [1:0]   wr_bresp,
  input  logic         wr_bvalid,
  output logic         wr_bready,

  // AXI read
  output logic [31:0]  rd_araddr,
  output logic [7:0]   rd_arlen,
  output logic [2:0]   rd_arsize,
  output logic [1:0]   rd_arburst,
  output logic         rd_arvalid,
  input  logic         rd_arready,
  input  logic [127:0] rd_rdata,
  input  logic [1:0]   rd_rresp,
  input  logic         rd_rlast,
  input  logic         rd_rvalid,
  output logic         rd_rready,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // core clock, reset and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic rst_n;
  logic reg_side_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_side_rst_n)
  );

  // Chains are stitched after synthesis.
  assign scan_out = 16'd0;

  // CONFIGURATION AND STATUS
  logic        cfg_enc_enable;
  logic        cfg_dec_enable;
  logic [10:0] cfg_frame_width;
  logic [10:0] cfg_frame_height;
  logic [11:0] cfg_budget;
  logic [23:0] cfg_enc_base;
  logic [23:0] cfg_dec_base;
  logic [10:0] cfg_win_x;
  logic [10:0] cfg_win_y;
  logic [10:0] cfg_win_width;
  logic [10:0] cfg_win_height;
  logic        cfg_update;
  logic        bist_start;
  logic [3:0]  error_clear;
  logic        enc_active;
  logic        dec_active;
  logic        axi_busy;
  logic [15:0] enc_frames;
  logic [15:0] dec_frames;
  logic        enc_framing_error;
  logic        enc_bresp_error;
  logic        dec_rresp_error;
  logic        dec_slot_overrun;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_refused;
  logic [15:0] bist_fail;
  logic        enc_in_frame;
  logic        enc_back_busy;
  logic        write_outstanding;
  logic        read_outstanding;

  assign enc_active = enc_in_frame || enc_back_busy;
  assign axi_busy = write_outstanding || read_outstanding;

  // MACRO PORTS, in the order of the memory table
  logic [3:0]       enc_line_read_enable;
  logic [3:0]       enc_line_write_enable;
  logic [3:0][8:0]  enc_line_address;
  logic [3:0][63:0] enc_line_write_data;
  logic [3:0][63:0] enc_line_read_data;
  logic [1:0]       enc_prec_read_enable;
  logic [1:0]       enc_prec_write_enable;
  logic [1:0][7:0]  enc_prec_address;
  logic [1:0][63:0] enc_prec_write_data;
  logic [1:0][63:0] enc_prec_read_data;
  logic [1:0]       enc_pay_read_enable;
  logic [1:0]       enc_pay_write_enable;
  logic [1:0][7:0]  enc_pay_address;
  logic [1:0][63:0] enc_pay_write_data;
  logic [1:0][63:0] enc_pay_read_data;
  logic [1:0]       dec_fetch_read_enable;
  logic [1:0]       dec_fetch_write_enable;
  logic [1:0][7:0]  dec_fetch_address;
  logic [1:0][63:0] dec_fetch_write_data;
  logic [1:0][63:0] dec_fetch_read_data;
  logic [1:0]       dec_coef_read_enable;
  logic [1:0]       dec_coef_write_enable;
  logic [1:0][7:0]  dec_coef_address;
  logic [1:0][63:0] dec_coef_write_data;
  logic [1:0][63:0] dec_coef_read_data;
  logic [3:0]       dec_line_read_enable;
  logic [3:0]       dec_line_write_enable;
  logic [3:0][8:0]  dec_line_address;
  logic [3:0][63:0] dec_line_write_data;
  logic [3:0][63:0] dec_line_read_data;

  logic              bist_mode;
  logic [15:0]       bist_read;
  logic [15:0]       bist_write;
  logic [8:0]        bist_address;
  logic              bist_background;
  logic [15:0]       bist_all_ones;
  logic [15:0]       bist_any_one;

  // REGISTER FILE
  reg_file u_reg_file (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_side_rst_n),
    .reg_rst_n_in      (reg_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (core_clk),
    .rst_n             (rst_n),
    .core_rst_n_in     (core_rst_n),
    .cfg_enc_enable    (cfg_enc_enable),
    .cfg_dec_enable    (cfg_dec_enable),
    .cfg_frame_width   (cfg_frame_width),
    .cfg_frame_height  (cfg_frame_height),
    .cfg_budget        (cfg_budget),
    .cfg_enc_base      (cfg_enc_base),
    .cfg_dec_base      (cfg_dec_base),
    .cfg_win_x         (cfg_win_x),
    .cfg_win_y         (cfg_win_y),
    .cfg_win_width     (cfg_win_width),
    .cfg_win_height    (cfg_win_height),
    .cfg_update        (cfg_update),
    .bist_start        (bist_start),
    .error_clear       (error_clear),
    .enc_active        (enc_active),
    .dec_active        (dec_active),
    .axi_busy          (axi_busy),
    .enc_frames        (enc_frames),
    .dec_frames        (dec_frames),
    .enc_framing_error (enc_framing_error),
    .enc_bresp_error   (enc_bresp_error),
    .dec_rresp_error   (dec_rresp_error),
    .dec_slot_overrun  (dec_slot_overrun),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_refused      (bist_refused),
    .bist_fail         (bist_fail)
  );

  // MEMORY BIST
  mbist u_mbist (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .bist_start      (bist_start),
    .cfg_enc_enable  (cfg_enc_enable),
    .cfg_dec_enable  (cfg_dec_enable),
    .enc_active      (enc_active),
    .dec_active      (dec_active),
    .axi_busy        (axi_busy),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_refused    (bist_refused),
    .bist_fail       (bist_fail),
    .bist_mode       (bist_mode),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_all_ones   (bist_all_ones),
    .bist_any_one    (bist_any_one)
  );

  // ENCODER FRONT END
  logic             px_valid;
  logic             px_ready;
  logic [3:0][9:0]  px_sample;
  logic [9:0]       px_beat;
  logic [10:0]      px_line;
  logic             px_frame_start;
  logic             px_line_end;
  logic             px_last_line;
  logic [10:0]      px_frame_width;
  logic [11:0]      px_budget;
  logic [23:0]      px_base;
  logic             vl_valid;
  logic             vl_ready;
  logic [3:0][11:0] vl_low;
  logic [3:0][11:0] vl_high;
  logic [6:0]       vl_column_beat;
  logic             vl_row_end;
  logic             vl_frame_start;
  logic             vl_frame_last;
  logic [10:0]      vl_frame_width;
  logic [11:0]      vl_budget;
  logic [23:0]      vl_base;
  logic [1:0]       grp_valid;
  logic [1:0][63:0] grp_data;
  logic [1:0][7:0]  grp_index;
  logic             grp_end;
  logic [23:0]      grp_slot_address;
  logic [11:0]      grp_budget;
  logic             grp_half;
  logic             grp_frame_end;
  logic             grp_ready;

  enc_input u_enc_input (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .in_tdata         (in_tdata),
    .in_tvalid        (in_tvalid),
    .in_tready        (in_tready),
    .in_tuser         (in_tuser),
    .in_tlast         (in_tlast),
    .cfg_enc_enable   (cfg_enc_enable),
    .cfg_frame_width  (cfg_frame_width),
    .cfg_frame_height (cfg_frame_height),
    .cfg_budget       (cfg_budget),
    .cfg_enc_base     (cfg_enc_base),
    .bist_busy        (bist_busy),
    .error_clear      (error_clear[0]),
    .test_enable      (scan_en),
    .enc_in_frame     (enc_in_frame),
    .framing_error    (enc_framing_error),
    .px_valid         (px_valid),
    .px_ready         (px_ready),
    .px_sample        (px_sample),
    .px_beat          (px_beat),
    .px_line          (px_line),
    .px_frame_start   (px_frame_start),
    .px_line_end      (px_line_end),
    .px_last_line     (px_last_line),
    .px_frame_width   (px_frame_width),
    .px_budget        (px_budget),
    .px_base          (px_base)
  );

  enc_vlift u_enc_vlift (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .px_valid          (px_valid),
    .px_ready          (px_ready),
    .px_sample         (px_sample),
    .px_beat           (px_beat),
    .px_line           (px_line),
    .px_frame_start    (px_frame_start),
    .px_line_end       (px_line_end),
    .px_last_line      (px_last_line),
    .px_frame_width    (px_frame_width),
    .px_budget         (px_budget),
    .px_base           (px_base),
    .test_enable       (scan_en),
    .line_read_enable  (enc_line_read_enable),
    .line_write_enable (enc_line_write_enable),
    .line_address      (enc_line_address),
    .line_write_data   (enc_line_write_data),
    .line_read_data    (enc_line_read_data),
    .vl_valid          (vl_valid),
    .vl_ready          (vl_ready),
    .vl_low            (vl_low),
    .vl_high           (vl_high),
    .vl_column_beat    (vl_column_beat),
    .vl_row_end        (vl_row_end),
    .vl_frame_start    (vl_frame_start),
    .vl_frame_last     (vl_frame_last),
    .vl_frame_width    (vl_frame_width),
    .vl_budget         (vl_budget),
    .vl_base           (vl_base)
  );

  enc_hlift u_enc_hlift (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .vl_valid         (vl_valid),
    .vl_ready         (vl_ready),
    .vl_low           (vl_low),
    .vl_high          (vl_high),
    .vl_column_beat   (vl_column_beat),
    .vl_row_end       (vl_row_end),
    .vl_frame_start   (vl_frame_start),
    .vl_frame_last    (vl_frame_last),
    .vl_frame_width   (vl_frame_width),
    .vl_budget        (vl_budget),
    .vl_base          (vl_base),
    .grp_valid        (grp_valid),
    .grp_data         (grp_data),
    .grp_index        (grp_index),
    .grp_end          (grp_end),
    .grp_slot_address (grp_slot_address),
    .grp_budget       (grp_budget),
    .grp_half         (grp_half),
    .grp_frame_end    (grp_frame_end),
    .grp_ready        (grp_ready),
    .test_enable      (scan_en)
  );

  // ENCODER BACK END
  logic [1:0]      pack_read_next;
  logic [7:0]      pack_read_address;
  logic            pack_slot_free;
  logic            pack_slot;
  logic [1:0]      slot_written;
  logic [1:0]      gcli_valid;
  logic [1:0][3:0] gcli_value;
  logic            gcli_end;
  logic [23:0]     gcli_slot_address;
  logic [11:0]     gcli_budget;
  logic            gcli_half;
  logic            gcli_frame_end;
  logic            rate_space;
  logic            group_busy;
  logic            rate_valid;
  logic [3:0]      rate_truncation;
  logic            rate_slot;
  logic            rate_half;
  logic [23:0]     rate_slot_address;
  logic            rate_frame_end;
  logic            rate_accept;
  logic            enc_word_valid;
  logic [127:0]    enc_word_data;
  logic            desc_ready;
  logic            desc_push;
  logic [23:0]     desc_address;
  logic            desc_frame_end;
  logic [4:0]      desc_words;
  logic            pack_busy;
  logic            enc_beat_valid;
  logic [127:0]    enc_beat_data;
  logic            enc_beat_ready;

  enc_group u_enc_group (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_enable       (scan_en),
    .grp_valid         (grp_valid),
    .grp_data          (grp_data),
    .grp_index         (grp_index),
    .grp_end           (grp_end),
    .grp_slot_address  (grp_slot_address),
    .grp_budget        (grp_budget),
    .grp_half          (grp_half),
    .grp_frame_end     (grp_frame_end),
    .grp_ready         (grp_ready),
    .prec_read_enable  (enc_prec_read_enable),
    .prec_write_enable (enc_prec_write_enable),
    .prec_address      (enc_prec_address),
    .prec_write_data   (enc_prec_write_data),
    .pack_read_next    (pack_read_next),
    .pack_read_address (pack_read_address),
    .pack_slot_free    (pack_slot_free),
    .pack_slot         (pack_slot),
    .slot_written      (slot_written),
    .gcli_valid        (gcli_valid),
    .gcli_value        (gcli_value),
    .gcli_end          (gcli_end),
    .gcli_slot_address (gcli_slot_address),
    .gcli_budget       (gcli_budget),
    .gcli_half         (gcli_half),
    .gcli_frame_end    (gcli_frame_end),
    .rate_space        (rate_space),
    .group_busy        (group_busy)
  );

  enc_rate #(
    .CANDIDATES_PER_PASS (CANDIDATES_PER_PASS)
  ) u_enc_rate (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_enable       (scan_en),
    .gcli_valid        (gcli_valid),
    .gcli_value        (gcli_value),
    .gcli_end          (gcli_end),
    .gcli_slot_address (gcli_slot_address),
    .gcli_budget       (gcli_budget),
    .gcli_half         (gcli_half),
    .gcli_frame_end    (gcli_frame_end),
    .rate_space        (rate_space),
    .rate_valid        (rate_valid),
    .rate_truncation   (rate_truncation),
    .rate_slot         (rate_slot),
    .rate_half         (rate_half),
    .rate_slot_address (rate_slot_address),
    .rate_frame_end    (rate_frame_end),
    .rate_accept       (rate_accept)
  );

  enc_pack u_enc_pack (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .rate_valid        (rate_valid),
    .rate_truncation   (rate_truncation),
    .rate_slot         (rate_slot),
    .rate_half         (rate_half),
    .rate_slot_address (rate_slot_address),
    .rate_frame_end    (rate_frame_end),
    .rate_accept       (rate_accept),
    .slot_written      (slot_written),
    .pack_read_next    (pack_read_next),
    .pack_read_address (pack_read_address),
    .pack_slot_free    (pack_slot_free),
    .pack_slot         (pack_slot),
    .prec_read_data    (enc_prec_read_data),
    .word_valid        (enc_word_valid),
    .word_data         (enc_word_data),
    .desc_ready        (desc_ready),
    .desc_push         (desc_push),
    .desc_address      (desc_address),
    .desc_frame_end    (desc_frame_end),
    .desc_words        (desc_words),
    .pack_busy         (pack_busy)
  );

  enc_payload u_enc_payload (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .word_valid       (enc_word_valid),
    .word_data        (enc_word_data),
    .pay_read_enable  (enc_pay_read_enable),
    .pay_write_enable (enc_pay_write_enable),
    .pay_address      (enc_pay_address),
    .pay_write_data   (enc_pay_write_data),
    .pay_read_data    (enc_pay_read_data),
    .beat_valid       (enc_beat_valid),
    .beat_data        (enc_beat_data),
    .beat_ready       (enc_beat_ready)
  );

  enc_axi_write u_enc_axi_write (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .desc_push         (desc_push),
    .desc_address      (desc_address),
    .desc_frame_end    (desc_frame_end),
    .desc_words        (desc_words),
    .desc_ready        (desc_ready),
    .beat_valid        (enc_beat_valid),
    .beat_data         (enc_beat_data),
    .beat_ready        (enc_beat_ready),
    .wr_awaddr         (wr_awaddr),
    .wr_awlen          (wr_awlen),
    .wr_awsize         (wr_awsize),
    .wr_awburst        (wr_awburst),
    .wr_awvalid        (wr_awvalid),
    .wr_awready        (wr_awready),
    .wr_wdata          (wr_wdata),
    .wr_wstrb          (wr_wstrb),
    .wr_wlast          (wr_wlast),
    .wr_wvalid         (wr_wvalid),
    .wr_wready         (wr_wready),
    .wr_bresp          (wr_bresp),
    .wr_bvalid         (wr_bvalid),
    .wr_bready         (wr_bready),
    .error_clear       (error_clear[1]),
    .enc_bresp_error   (enc_bresp_error),
    .enc_frames        (enc_frames),
    .group_busy        (group_busy),
    .pack_busy         (pack_busy),
    .enc_back_busy     (enc_back_busy),
    .write_outstanding (write_outstanding)
  );

  // DECODER FRONT END
  logic         dec_idle;
  logic         dframe_done;
  logic         slot_release;
  logic         dframe_start;
  logic [10:0]  dframe_width;
  logic [10:0]  dframe_height;
  logic [10:0]  dframe_win_x;
  logic [10:0]  dframe_win_y;
  logic [10:0]  dframe_win_width;
  logic [10:0]  dframe_win_height;
  logic         dec_beat_valid;
  logic [127:0] dec_beat_data;
  logic         dec_word_request;
  logic         slot_take;
  logic         dec_word_valid;
  logic         dec_word_head;
  logic         dec_word_tag;
  logic [127:0] dec_word_data;
  logic         cw_valid;
  logic         cw_ready;
  logic [63:0]  cw_data;
  logic         cw_last;

  dec_axi_read u_dec_axi_read (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .cfg_dec_enable    (cfg_dec_enable),
    .cfg_frame_width   (cfg_frame_width),
    .cfg_frame_height  (cfg_frame_height),
    .cfg_dec_base      (cfg_dec_base),
    .cfg_win_x         (cfg_win_x),
    .cfg_win_y         (cfg_win_y),
    .cfg_win_width     (cfg_win_width),
    .cfg_win_height    (cfg_win_height),
    .bist_busy         (bist_busy),
    .dec_idle          (dec_idle),
    .dframe_done       (dframe_done),
    .slot_release      (slot_release),
    .rresp_error_clear (error_clear[2]),
    .dframe_start      (dframe_start),
    .dframe_width      (dframe_width),
    .dframe_height     (dframe_height),
    .dframe_win_x      (dframe_win_x),
    .dframe_win_y      (dframe_win_y),
    .dframe_win_width  (dframe_win_width),
    .dframe_win_height (dframe_win_height),
    .dec_active        (dec_active),
    .dec_frames        (dec_frames),
    .read_outstanding  (read_outstanding),
    .dec_rresp_error   (dec_rresp_error),
    .rd_araddr         (rd_araddr),
    .rd_arlen          (rd_arlen),
    .rd_arsize         (rd_arsize),
    .rd_arburst        (rd_arburst),
    .rd_arvalid        (rd_arvalid),
    .rd_arready        (rd_arready),
    .rd_rdata          (rd_rdata),
    .rd_rresp          (rd_rresp),
    .rd_rlast          (rd_rlast),
    .rd_rvalid         (rd_rvalid),
    .rd_rready         (rd_rready),
    .beat_valid        (dec_beat_valid),
    .beat_data         (dec_beat_data)
  );

  dec_fetch u_dec_fetch (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .beat_valid         (dec_beat_valid),
    .beat_data          (dec_beat_data),
    .word_request       (dec_word_request),
    .slot_take          (slot_take),
    .slot_release       (slot_release),
    .word_valid         (dec_word_valid),
    .word_head          (dec_word_head),
    .word_tag           (dec_word_tag),
    .word_data          (dec_word_data),
    .fetch_read_enable  (dec_fetch_read_enable),
    .fetch_write_enable (dec_fetch_write_enable),
    .fetch_address      (dec_fetch_address),
    .fetch_write_data   (dec_fetch_write_data),
    .fetch_read_data    (dec_fetch_read_data)
  );

  dec_unpack u_dec_unpack (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .test_enable      (scan_en),
    .dframe_start     (dframe_start),
    .dframe_width     (dframe_width),
    .dframe_win_x     (dframe_win_x),
    .dframe_win_width (dframe_win_width),
    .word_valid       (dec_word_valid),
    .word_head        (dec_word_head),
    .word_tag         (dec_word_tag),
    .word_data        (dec_word_data),
    .word_request     (dec_word_request),
    .slot_take        (slot_take),
    .slot_release     (slot_release),
    .cw_valid         (cw_valid),
    .cw_ready         (cw_ready),
    .cw_data          (cw_data),
    .cw_last          (cw_last),
    .overrun_clear    (error_clear[3]),
    .dec_slot_overrun (dec_slot_overrun)
  );

  // DECODER BACK END
  logic        row_valid;
  logic        row_ready;
  logic [47:0] row_s;
  logic [47:0] row_d;
  logic        hlift_busy;
  logic        pixel_valid;
  logic        pixel_ready;
  logic [39:0] pixel_data;
  logic        vlift_busy;

  dec_hlift u_dec_hlift (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .dframe_start      (dframe_start),
    .dframe_width      (dframe_width),
    .dframe_win_x      (dframe_win_x),
    .dframe_win_width  (dframe_win_width),
    .cw_valid          (cw_valid),
    .cw_ready          (cw_ready),
    .cw_data           (cw_data),
    .cw_last           (cw_last),
    .coef_read_enable  (dec_coef_read_enable),
    .coef_write_enable (dec_coef_write_enable),
    .coef_address      (dec_coef_address),
    .coef_write_data   (dec_coef_write_data),
    .coef_read_data    (dec_coef_read_data),
    .row_valid         (row_valid),
    .row_ready         (row_ready),
    .row_s             (row_s),
    .row_d             (row_d),
    .hlift_busy        (hlift_busy)
  );

  dec_vlift u_dec_vlift (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .dframe_start      (dframe_start),
    .dframe_width      (dframe_width),
    .dframe_height     (dframe_height),
    .dframe_win_x      (dframe_win_x),
    .dframe_win_y      (dframe_win_y),
    .dframe_win_width  (dframe_win_width),
    .dframe_win_height (dframe_win_height),
    .row_valid         (row_valid),
    .row_ready         (row_ready),
    .row_s             (row_s),
    .row_d             (row_d),
    .line_read_enable  (dec_line_read_enable),
    .line_write_enable (dec_line_write_enable),
    .line_address      (dec_line_address),
    .line_write_data   (dec_line_write_data),
    .line_read_data    (dec_line_read_data),
    .pixel_valid       (pixel_valid),
    .pixel_ready       (pixel_ready),
    .pixel_data        (pixel_data),
    .vlift_busy        (vlift_busy)
  );

  dec_crop u_dec_crop (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .dframe_start      (dframe_start),
    .dframe_win_width  (dframe_win_width),
    .dframe_win_height (dframe_win_height),
    .pixel_valid       (pixel_valid),
    .pixel_ready       (pixel_ready),
    .pixel_data        (pixel_data),
    .hlift_busy        (hlift_busy),
    .vlift_busy        (vlift_busy),
    .out_tdata         (out_tdata),
    .out_tvalid        (out_tvalid),
    .out_tready        (out_tready),
    .out_tuser         (out_tuser),
    .out_tlast         (out_tlast),
    .dframe_done       (dframe_done),
    .dec_idle          (dec_idle)
  );

  // SRAM WRAPPERS
  sram_512x64 u_enc_line0 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .read_enable     (enc_line_read_enable[0]),
    .write_enable    (enc_line_write_enable[0]),
    .address         (enc_line_address[0]),
    .write_data      (enc_line_write_data[0]),
    .read_data       (enc_line_read_data[0]),
    .bist_mode       (bist_mode),
    .bist_read       (bist_read[0]),
    .bist_write      (bist_write[0]),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_all_ones   (bist_all_ones[0]),
    .bist_any_one    (bist_any_one[0])
  );

  sram_512x64 u_enc_line1 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .read_enable     (enc_line_read_enable[1]),
    .write_enable    (enc_line_write_enable[1]),
    .address         (enc_line_address[1]),
    .write_data      (enc_line_write_data[1]),
    .read_data       (enc_line_read_data[1]),
    .bist_mode       (bist_mode),
    .bist_read       (bist_read[1]),
    .bist_write      (bist_write[1]),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_all_ones   (bist_all_ones[1]),
    .bist_any_one    (bist_any_one[1])
  );

  sram_512x64 u_enc_line2 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .read_enable     (enc_line_read_enable[2]),
    .write_enable    (enc_line_write_enable[2]),
    .address         (enc_line_address[2]),
    .write_data      (enc_line_write_data[2]),
    .read_data       (enc_line_read_data[2]),
    .bist_mode       (bist_mode),
    .bist_read       (bist_read[2]),
    .bist_write      (bist_write[2]),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_all_ones   (bist_all_ones[2]),
    .bist_any_one    (bist_any_one[2])
  );

  sram_512x64 u_enc_line3 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .read_enable     (enc_line_read_enable[3]),
    .write_enable    (enc_line_write_enable[3]),
    .address         (enc_line_address[3]),
    .write_data      (enc_line_write_data[3]),
    .read_data       (enc_line_read_data[3]),
    .bist_mode       (bist_mode),
    .bist_read       (bist_read[3]),
    .bist_write      (bist_write[3]),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_all_ones   (bist_all_ones[3]),
    .bist_any_one    (bist_any_one[3])
  );

  sram_256x64 u_enc_prec0 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .read_enable     (enc_prec_read_enable[0]),
    .write_enable    (enc_prec_write_enable[0]),
    .address         (enc_prec_address[0]),
    .write_data      (enc_prec_write_data[0]),
    .read_data       (enc_prec_read_data[0]),
    .bist_mode       (bist_mode),
    .bist_read       (bist_read[4]),
    .bist_write      (bist_write[4]),
    .bist_address    (bist_address[7:0]),
    .bist_background (bist_background),
    .bist_all_ones   (bist_all_ones[4]),
    .bist_any_one    (bist_any_one[4])
  );

  sram_256x64 u_enc_prec1 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .read_enable     (enc_prec_read_enable[1]),
    .write_enable    (enc_prec_write_enable[1]),
    .address         (enc_prec_address[1]),
    .write_data      (enc_prec_write_data[1]),
    .read_data       (enc_prec_read_data[1]),
    .bist_mode       (bist_mode),
    .bist_read       (bist_read[5]),
    .bist_write      (bist_write[5]),
    .bist_address    (bist_address[7:0]),
    .bist_background (bist_background),
    .bist_all_ones   (bist_all_ones[5]),
    .bist_any_one    (bist_any_one[5])
  );

  sram_256x64 u_enc_pay0 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .read_enable     (enc_pay_read_enable[0]),
    .write_enable    (enc_pay_write_enable[0]),
    .address         (enc_pay_address[0]),
    .write_data      (enc_pay_write_data[0]),
    .read_data       (enc_pay_read_data[0]),
    .bist_mode       (bist_mode),
    .bist_read       (bist_read[6]),
    .bist_write      (bist_write[6]),
    .bist_address    (bist_address[7:0]),
    .bist_background (bist_background),
    .bist_all_ones   (bist_all_ones[6]),
    .bist_any_one    (bist_any_one[6])
  );

  sram_256x64 u_enc_pay1 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .read_enable     (enc_pay_read_enable[1]),
    .write_enable    (enc_pay_write_enable[1]),
    .address         (enc_pay_address[1]),
    .write_data      (enc_pay_write_data[1]),
    .read_data       (enc_pay_read_data[1]),
    .bist_mode       (bist_mode),
    .bist_read       (bist_read[7]),
    .bist_write      (bist_write[7]),
    .bist_address    (bist_address[7:0]),
    .bist_background (bist_background),
    .bist_all_ones   (bist_all_ones[7]),
    .bist_any_one    (bist_any_one[7])
  );

  sram_256x64 u_dec_fetch0 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .read_enable     (dec_fetch_read_enable[0]),
    .write_enable    (dec_fetch_write_enable[0]),
    .address         (dec_fetch_address[0]),
    .write_data      (dec_fetch_write_data[0]),
    .read_data       (dec_fetch_read_data[0]),
    .bist_mode       (bist_mode),
    .bist_read       (bist_read[8]),
    .bist_write      (bist_write[8]),
    .bist_address    (bist_address[7:0]),
    .bist_background (bist_background),
    .bist_all_ones   (bist_all_ones[8]),
    .bist_any_one    (bist_any_one[8])
  );

  sram_256x64 u_dec_fetch1 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .read_enable     (dec_fetch_read_enable[1]),
    .write_enable    (dec_fetch_write_enable[1]),
    .address         (dec_fetch_address[1]),
    .write_data      (dec_fetch_write_data[1]),
    .read_data       (dec_fetch_read_data[1]),
    .bist_mode       (bist_mode),
    .bist_read       (bist_read[9]),
    .bist_write      (bist_write[9]),
    .bist_address    (bist_address[7:0]),
    .bist_background (bist_background),
    .bist_all_ones   (bist_all_ones[9]),
    .bist_any_one    (bist_any_one[9])
  );

  sram_256x64 u_dec_coef0 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .read_enable     (dec_coef_read_enable[0]),
    .write_enable    (dec_coef_write_enable[0]),
    .address         (dec_coef_address[0]),
    .write_data      (dec_coef_write_data[0]),
    .read_data       (dec_coef_read_data[0]),
    .bist_mode       (bist_mode),
    .bist_read       (bist_read[10]),
    .bist_write      (bist_write[10]),
    .bist_address    (bist_address[7:0]),
    .bist_background (bist_background),
    .bist_all_ones   (bist_all_ones[10]),
    .bist_any_one    (bist_any_one[10])
  );

  sram_256x64 u_dec_coef1 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .read_enable     (dec_coef_read_enable[1]),
    .write_enable    (dec_coef_write_enable[1]),
    .address         (dec_coef_address[1]),
    .write_data      (dec_coef_write_data[1]),
    .read_data       (dec_coef_read_data[1]),
    .bist_mode       (bist_mode),
    .bist_read       (bist_read[11]),
    .bist_write      (bist_write[11]),
    .bist_address    (bist_address[7:0]),
    .bist_background (bist_background),
    .bist_all_ones   (bist_all_ones[11]),
    .bist_any_one    (bist_any_one[11])
  );

  sram_512x64 u_dec_line0 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .read_enable     (dec_line_read_enable[0]),
    .write_enable    (dec_line_write_enable[0]),
    .address         (dec_line_address[0]),
    .write_data      (dec_line_write_data[0]),
    .read_data       (dec_line_read_data[0]),
    .bist_mode       (bist_mode),
    .bist_read       (bist_read[12]),
    .bist_write      (bist_write[12]),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_all_ones   (bist_all_ones[12]),
    .bist_any_one    (bist_any_one[12])
  );

  sram_512x64 u_dec_line1 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .read_enable     (dec_line_read_enable[1]),
    .write_enable    (dec_line_write_enable[1]),
    .address         (dec_line_address[1]),
    .write_data      (dec_line_write_data[1]),
    .read_data       (dec_line_read_data[1]),
    .bist_mode       (bist_mode),
    .bist_read       (bist_read[13]),
    .bist_write      (bist_write[13]),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_all_ones   (bist_all_ones[13]),
    .bist_any_one    (bist_any_one[13])
  );

  sram_512x64 u_dec_line2 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .read_enable     (dec_line_read_enable[2]),
    .write_enable    (dec_line_write_enable[2]),
    .address         (dec_line_address[2]),
    .write_data      (dec_line_write_data[2]),
    .read_data       (dec_line_read_data[2]),
    .bist_mode       (bist_mode),
    .bist_read       (bist_read[14]),
    .bist_write      (bist_write[14]),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_all_ones   (bist_all_ones[14]),
    .bist_any_one    (bist_any_one[14])
  );

  sram_512x64 u_dec_line3 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .read_enable     (dec_line_read_enable[3]),
    .write_enable    (dec_line_write_enable[3]),
    .address         (dec_line_address[3]),
    .write_data      (dec_line_write_data[3]),
    .read_data       (dec_line_read_data[3]),
    .bist_mode       (bist_mode),
    .bist_read       (bist_read[15]),
    .bist_write      (bist_write[15]),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_all_ones   (bist_all_ones[15]),
    .bist_any_one    (bist_any_one[15])
  );

endmodule
