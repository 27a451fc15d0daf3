// March C- engine that tests all 16 macros in parallel through their BIST ports.
module mbist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  // command and start conditions
  input  logic              bist_start,
  input  logic              cfg_enc_enable,
  input  logic              cfg_dec_enable,
  input  logic              enc_active,
  input  logic              dec_active,
  input  logic              axi_busy,

  // result
  output logic              bist_busy,
  output logic              bist_done,
  output logic              bist_refused,
  output logic [15:0]       bist_fail,

  // BIST side of the wrappers, in the order of the memory table
  output logic              bist_mode,
  output logic [15:0]       bist_read,
  output logic [15:0]       bist_write,
  output logic [8:0]        bist_address,
  output logic              bist_background,
  input  logic [15:0]       bist_all_ones,
  input  logic [15:0]       bist_any_one
);

  // Macros 4 to 11 have 256 words and take part only below address 256.
  localparam logic [15:0] SMALL_MACROS = 16'h0FF0;

  localparam int ENTRY_CYCLES = 1;
  localparam int EXIT_CYCLES = 4;
  localparam int DRAIN_CYCLES = 7;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE
  } state_t;

  // March C- elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam int LAST_ELEMENT = 5;

  state_t      state;
  logic [2:0]  element;
  logic        second_operation;
  logic [8:0]  address;
  logic [2:0]  wait_count;
  logic        gated_clk;
  logic        clock_enable;
  logic        start_allowed;

  // CLOCK GATE
  assign clock_enable = bist_start || (state != IDLE);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  assign start_allowed = !cfg_enc_enable && !cfg_dec_enable && !enc_active && !dec_active && !axi_busy;

  // OPERATION OF THE CURRENT STEP
  logic        step_read;
  logic        step_data;
  logic        descending;
  logic        last_address;
  logic        element_done;

  always_comb begin
    step_read = 1'b0;
    step_data = 1'b0;
    case (element)
      3'd0: begin
        step_read = 1'b0;
        step_data = 1'b0;
      end
      3'd1, 3'd3: begin
        step_read = !second_operation;
        step_data = second_operation;
      end
      3'd2, 3'd4: begin
        step_read = !second_operation;
        step_data = !second_operation;
      end
      default: begin
        step_read = 1'b1;
        step_data = 1'b0;
      end
    endcase
  end

  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_address = descending ? (address == 9'd0) : (address == 9'd511);
  assign element_done = last_address && ((element == 3'd0) || (element == 3'd5) || second_operation);

  // SEQUENCER
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      second_operation <= 1'b0;
      address <= 9'd0;
      wait_count <= 3'd0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_refused <= 1'b0;
      bist_mode <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_start && start_allowed) begin
            state <= ENTER;
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
            bist_refused <= 1'b0;
            bist_mode <= 1'b1;
            wait_count <= 3'(ENTRY_CYCLES);
            element <= 3'd0;
            second_operation <= 1'b0;
            address <= 9'd0;
          end else if (bist_start) begin
            bist_refused <= 1'b1;
          end
        end

        // Wait for the wrappers' guard cycle before the first access.
        ENTER: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            state <= MARCH;
          end
        end

        MARCH: begin
          if ((element == 3'd1) || (element == 3'd2) || (element == 3'd3) || (element == 3'd4)) begin
            second_operation <= !second_operation;
          end
          if (element_done) begin
            second_operation <= 1'b0;
            if (element == 3'(LAST_ELEMENT)) begin
              state <= DRAIN;
              wait_count <= 3'(DRAIN_CYCLES);
            end else begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) || (element == 3'd3)) ? 9'd511 : 9'd0;
            end
          end else if ((element == 3'd0) || (element == 3'd5) || second_operation) begin
            address <= descending ? address - 9'd1 : address + 9'd1;
          end
        end

        // Let the last reads reach the fail bits, then leave BIST mode.
        DRAIN: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            state <= LEAVE;
            bist_mode <= 1'b0;
            wait_count <= 3'(EXIT_CYCLES);
          end
        end

        // The wrappers reopen the functional port three cycles after bist_mode falls.
        LEAVE: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            state <= IDLE;
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // BIST PORT REGISTERS
  logic        issue;

  assign issue = (state == MARCH);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read <= 16'd0;
      bist_write <= 16'd0;
      bist_address <= 9'd0;
      bist_background <= 1'b0;
    end else begin
      bist_read <= (issue && step_read) ? (address[8] ? ~SMALL_MACROS : 16'hFFFF) : 16'd0;
      bist_write <= (issue && !step_read) ? (address[8] ? ~SMALL_MACROS : 16'hFFFF) : 16'd0;
      bist_address <= address;
      bist_background <= step_data;
    end
  end

  // COMPARE PIPELINE
  // A read's result returns five cycles after the read leaves this block:
  // the wrapper's input register, the macro, the capture register and the
  // wrapper's two reduction registers.
  logic [15:0] check_delay [5];
  logic        expect_delay [5];
  logic [15:0] mismatch;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_delay[0] <= 16'd0;
      check_delay[1] <= 16'd0;
      check_delay[2] <= 16'd0;
      check_delay[3] <= 16'd0;
      check_delay[4] <= 16'd0;
      expect_delay[0] <= 1'b0;
      expect_delay[1] <= 1'b0;
      expect_delay[2] <= 1'b0;
      expect_delay[3] <= 1'b0;
      expect_delay[4] <= 1'b0;
    end else begin
      check_delay[0] <= bist_read;
      check_delay[1] <= check_delay[0];
      check_delay[2] <= check_delay[1];
      check_delay[3] <= check_delay[2];
      check_delay[4] <= check_delay[3];
      expect_delay[0] <= bist_background;
      expect_delay[1] <= expect_delay[0];
      expect_delay[2] <= expect_delay[1];
      expect_delay[3] <= expect_delay[2];
      expect_delay[4] <= expect_delay[3];
    end
  end

  // Expected ones need an all-ones word, expected zeros a word with no one.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 16'd0;
    end else if (expect_delay[4]) begin
      mismatch <= check_delay[4] & ~bist_all_ones;
    end else begin
      mismatch <= check_delay[4] & bist_any_one;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 16'd0;
    end else if ((state == IDLE) && bist_start && start_allowed) begin
      bist_fail <= 16'd0;
    end else begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
