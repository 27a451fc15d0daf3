// Register port, shadow registers and the configuration and status handshakes to the core.
module reg_file (
  // register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_rst_n_in,     // pin, before its synchronizer
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n_in,    // pin, before its synchronizer

  // configuration held in the core
  output logic        cfg_enc_enable,
  output logic        cfg_dec_enable,
  output logic [10:0] cfg_frame_width,
  output logic [10:0] cfg_frame_height,
  output logic [11:0] cfg_budget,
  output logic [23:0] cfg_enc_base,
  output logic [23:0] cfg_dec_base,
  output logic [10:0] cfg_win_x,
  output logic [10:0] cfg_win_y,
  output logic [10:0] cfg_win_width,
  output logic [10:0] cfg_win_height,
  output logic        cfg_update,

  // commands to the core
  output logic        bist_start,
  output logic [3:0]  error_clear,

  // status from the core
  input  logic        enc_active,
  input  logic        dec_active,
  input  logic        axi_busy,
  input  logic [15:0] enc_frames,
  input  logic [15:0] dec_frames,
  input  logic        enc_framing_error,
  input  logic        enc_bresp_error,
  input  logic        dec_rresp_error,
  input  logic        dec_slot_overrun,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_refused,
  input  logic [15:0] bist_fail
);

  typedef struct packed {
    logic        enc_enable;
    logic        dec_enable;
    logic [10:0] frame_width;
    logic [10:0] frame_height;
    logic [11:0] budget;
    logic [23:0] enc_base;
    logic [23:0] dec_base;
    logic [10:0] win_x;
    logic [10:0] win_y;
    logic [10:0] win_width;
    logic [10:0] win_height;
  } config_t;

  typedef struct packed {
    logic        enc_active;
    logic        dec_active;
    logic        axi_busy;
    logic        bist_busy;
    logic        bist_done;
    logic        bist_refused;
    logic [3:0]  errors;
    logic [15:0] enc_frames;
    logic [15:0] dec_frames;
    logic [15:0] bist_fail;
  } status_t;

  localparam config_t CONFIG_RESET = {
    1'b0,        // enc_enable
    1'b0,        // dec_enable
    11'd1920,    // frame_width
    11'd1080,    // frame_height
    12'd2048,    // budget
    24'd0,       // enc_base
    24'd0,       // dec_base
    11'd0,       // win_x
    11'd0,       // win_y
    11'd1920,    // win_width
    11'd1080     // win_height
  };

  localparam logic [7:0]  ADDR_CTRL         = 8'h00;
  localparam logic [7:0]  ADDR_COMMIT       = 8'h01;
  localparam logic [7:0]  ADDR_FRAME_WIDTH  = 8'h02;
  localparam logic [7:0]  ADDR_FRAME_HEIGHT = 8'h03;
  localparam logic [7:0]  ADDR_BUDGET       = 8'h04;
  localparam logic [7:0]  ADDR_ENC_BASE     = 8'h05;
  localparam logic [7:0]  ADDR_DEC_BASE     = 8'h06;
  localparam logic [7:0]  ADDR_WIN_X        = 8'h07;
  localparam logic [7:0]  ADDR_WIN_Y        = 8'h08;
  localparam logic [7:0]  ADDR_WIN_WIDTH    = 8'h09;
  localparam logic [7:0]  ADDR_WIN_HEIGHT   = 8'h0A;
  localparam logic [7:0]  ADDR_STATUS       = 8'h10;
  localparam logic [7:0]  ADDR_ENC_FRAMES   = 8'h11;
  localparam logic [7:0]  ADDR_DEC_FRAMES   = 8'h12;
  localparam logic [7:0]  ADDR_ERROR_CLEAR  = 8'h13;
  localparam logic [7:0]  ADDR_BIST         = 8'h18;
  localparam logic [7:0]  ADDR_BIST_FAIL    = 8'h19;
  localparam logic [7:0]  ADDR_ID           = 8'h1F;

  localparam logic [31:0] BLOCK_ID          = 32'h4258_5746;
  localparam logic [31:0] BUDGET_MIN        = 32'd1040;
  localparam logic [31:0] BUDGET_MAX        = 32'd2048;
  localparam logic [23:0] BASE_MAX          = 24'hFFEF20;

  // REGISTER SIDE STATE
  config_t     shadow;
  config_t     snapshot;             // no reset, stable while a transfer is open
  logic        send_config;          // no reset, transfer fields
  logic        send_bist_start;
  logic [3:0]  send_error_clear;
  logic        config_request;
  logic        config_ack_sync;
  logic        commit_pending;
  logic        commit_refused;
  logic        committed;
  logic        pending_bist_start;
  logic [3:0]  pending_error_clear;
  logic        core_wants_config;
  logic        core_running;
  status_t     status_view;
  logic        status_request_sync;
  logic        status_request_seen;
  logic        core_reset_released;
  logic        status_ack;

  // CORE SIDE STATE
  logic        config_request_sync;
  logic        config_request_seen;
  logic        config_ack;
  logic        register_reset_released;
  logic        register_side_running;
  logic        wants_config;
  status_t     status_snapshot;      // no reset, stable while a transfer is open
  logic        status_request;
  logic        status_ack_sync;

  // SYNCHRONIZERS INTO THE REGISTER SIDE
  sync_2ff u_sync_config_ack (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (config_ack),
    .q     (config_ack_sync)
  );

  sync_2ff u_sync_wants_config (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (wants_config),
    .q     (core_wants_config)
  );

  sync_2ff u_sync_status_request (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (status_request),
    .q     (status_request_sync)
  );

  // A copy of the core reset, cleared at once by the core reset pin and
  // released two reg_clk edges after it. Its fall has no relation to
  // reg_clk, so it feeds only the two stages below, which give the register
  // side a qualifier that changes in step with reg_clk. The status request
  // passes three stages, one more than the qualifier after the copy, so a
  // request that a core reset cuts as it rises reaches the status receiver
  // no earlier than the qualifier shows the reset. The two stages reset to
  // running, so that a command written right after both resets is sent. A
  // core still in reset then holds its half of the handshakes idle until
  // the qualifier falls two edges later and withdraws the request.
  sync_2ff u_sync_core_reset (
    .clk   (reg_clk),
    .rst_n (core_rst_n_in),
    .d     (1'b1),
    .q     (core_reset_released)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_sync_core_running (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_reset_released),
    .q     (core_running)
  );

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      status_request_seen <= 1'b0;
    end else begin
      status_request_seen <= status_request_sync;
    end
  end

  // SYNCHRONIZERS INTO THE CORE
  sync_2ff u_sync_config_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (config_request_sync)
  );

  sync_2ff u_sync_status_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  // A copy of the register reset, cleared at once by the register reset pin
  // and released two core_clk edges after it. It feeds only the two stages
  // below, so the qualifier of the configuration capture changes in step
  // with core_clk. The configuration request passes three stages, one more
  // than the qualifier after the copy, so a request that a register reset
  // cuts as the snapshot loads reaches the capture no earlier than the
  // qualifier shows the reset.
  sync_2ff u_sync_register_reset (
    .clk   (clk),
    .rst_n (reg_rst_n_in),
    .d     (1'b1),
    .q     (register_reset_released)
  );

  sync_2ff u_sync_register_running (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (register_reset_released),
    .q     (register_side_running)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_request_seen <= 1'b0;
    end else begin
      config_request_seen <= config_request_sync;
    end
  end

  // REGISTER ACCESS DECODE
  logic        access;
  logic        write_access;
  logic        commit_write;
  logic        commit_stall;
  logic        config_idle;
  logic        commit_valid;
  logic        commit_load;
  logic        commit_reject;
  logic [11:0] window_right;
  logic [11:0] window_bottom;
  logic [11:0] budget_written;
  logic [31:0] read_value;

  assign config_idle = !config_request && !config_ack_sync;
  assign commit_write = reg_write && (reg_addr == ADDR_COMMIT) && reg_wdata[0] && !commit_pending;

  // A commit waits for the crossing to go idle, because the snapshot may
  // change only then. A transfer in flight ends within a few reg_clk cycles,
  // or is withdrawn if the core enters reset.
  assign commit_stall = commit_write && !config_idle;
  assign access = reg_req && !reg_ack && !commit_stall;
  assign write_access = access && reg_write;

  // COMMIT CHECKS
  assign window_right = {1'b0, shadow.win_x} + {1'b0, shadow.win_width};
  assign window_bottom = {1'b0, shadow.win_y} + {1'b0, shadow.win_height};

  assign commit_valid = (shadow.frame_width[6:0] == 7'd0)
                     && (shadow.frame_width >= 11'd256)
                     && (shadow.frame_width <= 11'd1920)
                     && !shadow.frame_height[0]
                     && (shadow.frame_height >= 11'd4)
                     && (shadow.frame_height <= 11'd1080)
                     && !shadow.win_x[0]
                     && !shadow.win_width[0]
                     && (shadow.win_width >= 11'd2)
                     && (shadow.win_height >= 11'd1)
                     && (window_right <= {1'b0, shadow.frame_width})
                     && (window_bottom <= {1'b0, shadow.frame_height})
                     && (shadow.enc_base <= BASE_MAX)
                     && (shadow.dec_base <= BASE_MAX);

  assign commit_load = access && commit_write && commit_valid;
  assign commit_reject = access && commit_write && !commit_valid;

  // BUDGET SATURATION
  always_comb begin
    if (reg_wdata < BUDGET_MIN) begin
      budget_written = BUDGET_MIN[11:0];
    end else if (reg_wdata > BUDGET_MAX) begin
      budget_written = BUDGET_MAX[11:0];
    end else begin
      budget_written = reg_wdata[11:0];
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    read_value = 32'd0;
    case (reg_addr)
      ADDR_CTRL:         read_value = {30'd0, shadow.dec_enable, shadow.enc_enable};
      ADDR_COMMIT:       read_value = {30'd0, commit_refused, commit_pending};
      ADDR_FRAME_WIDTH:  read_value = {21'd0, shadow.frame_width};
      ADDR_FRAME_HEIGHT: read_value = {21'd0, shadow.frame_height};
      ADDR_BUDGET:       read_value = {20'd0, shadow.budget};
      ADDR_ENC_BASE:     read_value = {shadow.enc_base, 8'd0};
      ADDR_DEC_BASE:     read_value = {shadow.dec_base, 8'd0};
      ADDR_WIN_X:        read_value = {21'd0, shadow.win_x};
      ADDR_WIN_Y:        read_value = {21'd0, shadow.win_y};
      ADDR_WIN_WIDTH:    read_value = {21'd0, shadow.win_width};
      ADDR_WIN_HEIGHT:   read_value = {21'd0, shadow.win_height};
      ADDR_STATUS:       read_value = {20'd0, status_view.errors, 4'd0, status_view.axi_busy,
                                       status_view.bist_busy, status_view.dec_active, status_view.enc_active};
      ADDR_ENC_FRAMES:   read_value = {16'd0, status_view.enc_frames};
      ADDR_DEC_FRAMES:   read_value = {16'd0, status_view.dec_frames};
      ADDR_BIST:         read_value = {28'd0, (|status_view.bist_fail), status_view.bist_refused,
                                       status_view.bist_done, status_view.bist_busy};
      ADDR_BIST_FAIL:    read_value = {16'd0, status_view.bist_fail};
      ADDR_ID:           read_value = BLOCK_ID;
      default:           read_value = 32'd0;
    endcase
  end

  // REGISTER PORT HANDSHAKE
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (access) begin
      reg_ack <= 1'b1;
      reg_rdata <= reg_write ? 32'd0 : read_value;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // SHADOW REGISTERS
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      shadow <= CONFIG_RESET;
    end else if (write_access) begin
      case (reg_addr)
        ADDR_CTRL:         {shadow.dec_enable, shadow.enc_enable} <= reg_wdata[1:0];
        ADDR_FRAME_WIDTH:  shadow.frame_width <= reg_wdata[10:0];
        ADDR_FRAME_HEIGHT: shadow.frame_height <= reg_wdata[10:0];
        ADDR_BUDGET:       shadow.budget <= budget_written;
        ADDR_ENC_BASE:     shadow.enc_base <= reg_wdata[31:8];
        ADDR_DEC_BASE:     shadow.dec_base <= reg_wdata[31:8];
        ADDR_WIN_X:        shadow.win_x <= reg_wdata[10:0];
        ADDR_WIN_Y:        shadow.win_y <= reg_wdata[10:0];
        ADDR_WIN_WIDTH:    shadow.win_width <= reg_wdata[10:0];
        ADDR_WIN_HEIGHT:   shadow.win_height <= reg_wdata[10:0];
        default:           ;
      endcase
    end
  end

  // CONFIGURATION SENDER
  logic        send_start;
  logic        config_due;
  logic        bist_written;
  logic [3:0]  clear_written;

  assign bist_written = write_access && (reg_addr == ADDR_BIST) && reg_wdata[0];
  assign clear_written = (write_access && (reg_addr == ADDR_ERROR_CLEAR)) ? reg_wdata[3:0] : 4'd0;
  assign config_due = commit_load || commit_pending || (core_wants_config && committed);
  assign send_start = config_idle && core_running
                   && (config_due || pending_bist_start || bist_written
                       || (|pending_error_clear) || (|clear_written));

  always_ff @(posedge reg_clk) begin
    if (commit_load) begin
      snapshot <= shadow;
    end
    if (send_start) begin
      send_config <= config_due;
      send_bist_start <= pending_bist_start || bist_written;
      send_error_clear <= pending_error_clear | clear_written;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      config_request <= 1'b0;
      commit_pending <= 1'b0;
      commit_refused <= 1'b0;
      committed <= 1'b0;
      pending_bist_start <= 1'b0;
      pending_error_clear <= 4'd0;
    end else begin
      // Withdraw an open request while the core is in reset, and drop
      // commands, which a core reset makes void.
      if (!core_running) begin
        config_request <= 1'b0;
      end else if (send_start) begin
        config_request <= 1'b1;
      end else if (config_request && config_ack_sync) begin
        config_request <= 1'b0;
      end

      if (commit_load) begin
        commit_pending <= 1'b1;
      end else if (config_request && config_ack_sync) begin
        commit_pending <= 1'b0;
      end

      if (commit_load) begin
        commit_refused <= 1'b0;
      end else if (commit_reject) begin
        commit_refused <= 1'b1;
      end

      if (commit_load) begin
        committed <= 1'b1;
      end

      if (!core_running || send_start) begin
        pending_bist_start <= 1'b0;
        pending_error_clear <= 4'd0;
      end else begin
        pending_bist_start <= pending_bist_start || bist_written;
        pending_error_clear <= pending_error_clear | clear_written;
      end
    end
  end

  // CONFIGURATION RECEIVER
  logic        config_capture;

  assign config_capture = config_request_seen && !config_ack && register_side_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
      wants_config <= 1'b1;
      cfg_update <= 1'b0;
      bist_start <= 1'b0;
      error_clear <= 4'd0;
      {cfg_enc_enable, cfg_dec_enable, cfg_frame_width, cfg_frame_height, cfg_budget,
       cfg_enc_base, cfg_dec_base, cfg_win_x, cfg_win_y, cfg_win_width, cfg_win_height} <= CONFIG_RESET;
    end else begin
      if (config_capture) begin
        config_ack <= 1'b1;
      end else if (!config_request_seen) begin
        config_ack <= 1'b0;
      end

      cfg_update <= config_capture && send_config;
      bist_start <= config_capture && send_bist_start;
      error_clear <= config_capture ? send_error_clear : 4'd0;

      if (config_capture && send_config) begin
        wants_config <= 1'b0;
        {cfg_enc_enable, cfg_dec_enable, cfg_frame_width, cfg_frame_height, cfg_budget,
         cfg_enc_base, cfg_dec_base, cfg_win_x, cfg_win_y, cfg_win_width, cfg_win_height} <= snapshot;
      end
    end
  end

  // STATUS SENDER
  status_t     status_live;

  assign status_live = {
    enc_active,
    dec_active,
    axi_busy,
    bist_busy,
    bist_done,
    bist_refused,
    dec_slot_overrun,
    dec_rresp_error,
    enc_bresp_error,
    enc_framing_error,
    enc_frames,
    dec_frames,
    bist_fail
  };

  always_ff @(posedge clk) begin
    if (!status_request && !status_ack_sync) begin
      status_snapshot <= status_live;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_ack_sync) begin
      status_request <= 1'b1;
    end else if (status_request && status_ack_sync) begin
      status_request <= 1'b0;
    end
  end

  // STATUS RECEIVER
  // The view reads as reset while the core is in reset.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      status_ack <= 1'b0;
      status_view <= '0;
    end else if (!core_running) begin
      status_ack <= 1'b0;
      status_view <= '0;
    end else if (status_request_seen && !status_ack) begin
      status_ack <= 1'b1;
      status_view <= status_snapshot;
    end else if (!status_request_seen) begin
      status_ack <= 1'b0;
    end
  end

  // ASSERTIONS
  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      assert (!(commit_load && !config_idle))
        else $error("reg_file: snapshot loaded while a configuration transfer is open");
    end
  end

endmodule
