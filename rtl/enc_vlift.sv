// Forward vertical 5/3 lifting in place in the encoder line buffers.
module enc_vlift (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 px_valid,
  output logic                 px_ready,
  input  logic [3:0][9:0]      px_sample,
  input  logic [9:0]           px_beat,
  input  logic [10:0]          px_line,
  input  logic                 px_frame_start,
  input  logic                 px_line_end,
  input  logic                 px_last_line,
  input  logic [10:0]          px_frame_width,
  input  logic [11:0]          px_budget,
  input  logic [23:0]          px_base,

  input  logic                 test_enable,

  output logic [3:0]           line_read_enable,
  output logic [3:0]           line_write_enable,
  output logic [3:0][8:0]      line_address,
  output logic [3:0][63:0]     line_write_data,
  input  logic [3:0][63:0]     line_read_data,

  output logic                 vl_valid,
  input  logic                 vl_ready,
  output logic [3:0][11:0]     vl_low,         // s row, Cb Y0 Cr Y1
  output logic [3:0][11:0]     vl_high,        // d row
  output logic [6:0]           vl_column_beat,
  output logic                 vl_row_end,
  output logic                 vl_frame_start,
  output logic                 vl_frame_last,
  output logic [10:0]          vl_frame_width,
  output logic [11:0]          vl_budget,
  output logic [23:0]          vl_base
);

  typedef struct packed {
    logic            valid;
    logic [9:0]      beat;
    logic [3:0][9:0] sample;
    logic            line0;
    logic            line1;
    logic            line2;
    logic            even;
    logic            last;
    logic            row_end;
    logic            frame_start;
  } token_t;

  typedef struct packed {
    logic             valid;
    logic [9:0]       beat;
    logic             line0;
    logic             line2;
    logic             even;
    logic             last;
    logic             row_end;
    logic             frame_start;
    logic [3:0][15:0] a_word;        // write data of buffer A, d on the last line
    logic [3:0][15:0] b_word;        // write data of buffer B, v on the last line
    logic [3:0][12:0] v_value;
  } result_t;

  typedef struct packed {
    logic [3:0][11:0] low;
    logic [3:0][11:0] high;
    logic [6:0]       beat;
    logic             row_end;
    logic             frame_start;
    logic             frame_last;
  } pair_t;

  // Stored values stay within 13 bits, so the upper register bits are sign copies
  // that synthesis merges.
  function automatic logic [15:0] fit(input logic [12:0] value);
    fit = {{3{value[12]}}, value};
  endfunction

  // OUTPUT QUEUE
  pair_t [1:0] queue;
  logic       queue_write;
  logic       queue_read;
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  logic       queue_push;
  logic       queue_pop;
  pair_t      pair_new;
  logic       start_pending;

  // PIPELINE STATE
  logic    run;
  logic    run_next;
  token_t  stage0;
  token_t  stage1;
  token_t  stage2;
  result_t stage3;
  result_t result_new;
  token_t  token_new;
  logic    conflict;
  logic    gap;                          // entry would leave a single bubble ahead
  logic    accept;

  // INPUT SKID
  // px_ready is a register, so a beat that arrives while the pipeline cannot take it
  // waits in the skid register. The skid loads whenever it is empty, which keeps its
  // enable on one flop.
  token_t skid;
  token_t head;
  logic   skid_valid;
  logic   skid_valid_next;
  logic   arrive;
  logic   head_valid;

  always_comb begin
    token_new.valid       = 1'b1;
    token_new.beat        = px_beat;
    token_new.sample      = px_sample;
    token_new.line0       = px_line == 11'd0;
    token_new.line1       = px_line == 11'd1;
    token_new.line2       = px_line == 11'd2;
    token_new.even        = !px_line[0] & (px_line != 11'd0);
    token_new.last        = px_last_line;
    token_new.row_end     = px_line_end;
    token_new.frame_start = px_frame_start;
  end

  assign arrive     = px_valid & px_ready;
  assign head       = skid_valid ? skid : token_new;
  assign head_valid = skid_valid | arrive;

  // Entry check against the write that will meet this read
  assign conflict        = stage2.valid & !stage2.last & (stage2.beat[0] == head.beat[0]) & !head.line0;

  // A beat that enters right behind a single bubble would make the next beat meet
  // the write-back of the beat before it, and a full input would then move at one
  // beat every two cycles for good. The beat waits a cycle instead, which closes
  // the bubble.
  assign gap             = !stage0.valid & stage1.valid & !stage1.last & (stage1.beat[0] != head.beat[0]) & !head.line0;
  assign accept          = head_valid & run & !conflict & !gap;
  assign skid_valid_next = head_valid & !accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      px_ready   <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      px_ready   <= !skid_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      skid <= '0;
    else if (!skid_valid)
      skid <= token_new;
  end

  // READ DATA COMPUTE
  logic [3:0][15:0] word_a;
  logic [3:0][15:0] word_b;

  logic [3:0][9:0]  stage2_samples;
  logic [3:0][15:0] stage3_a;
  logic [3:0][15:0] stage3_b;
  logic [3:0][12:0] stage3_v;

  assign stage2_samples = stage2.sample;
  assign stage3_a       = stage3.a_word;
  assign stage3_b       = stage3.b_word;
  assign stage3_v       = stage3.v_value;

  assign word_a = line_read_data[{1'b0, stage2.beat[0]}];
  assign word_b = line_read_data[{1'b1, stage2.beat[0]}];

  always_comb begin
    logic signed [15:0] x;
    logic signed [15:0] a;
    logic signed [15:0] b;
    logic signed [15:0] diff;
    logic [3:0][15:0]   a_words;
    logic [3:0][15:0]   b_words;
    logic [3:0][12:0]   v_values;
    x           = '0;
    a           = '0;
    b           = '0;
    diff        = '0;
    result_new             = '0;
    result_new.valid       = stage2.valid;
    result_new.beat        = stage2.beat;
    result_new.line0       = stage2.line0;
    result_new.line2       = stage2.line2;
    result_new.even        = stage2.even;
    result_new.last        = stage2.last;
    result_new.row_end     = stage2.row_end;
    result_new.frame_start = stage2.frame_start;
    for (int i = 0; i < 4; i++) begin
      x    = 16'(signed'(stage2_samples[i]));
      a    = signed'(word_a[i]);
      b    = stage2.line1 ? 16'sd0 : signed'(word_b[i]);
      diff = a - x + 16'sd1;
      if (stage2.even) begin
        a_words[i] = x;
        b_words[i] = fit(13'(diff >>> 1));
      end else if (stage2.last) begin
        a_words[i] = fit(13'(x - a));
        b_words[i] = fit(13'((a <<< 2) + b + 16'sd2));
      end else if (stage2.line0) begin
        a_words[i] = x;
        b_words[i] = '0;
      end else begin
        a_words[i] = fit(13'((x <<< 1) - a));
        b_words[i] = fit(13'((a <<< 2) + b + 16'sd2));
      end
      v_values[i] = b[12:0];
    end
    result_new.a_word  = a_words;
    result_new.b_word  = b_words;
    result_new.v_value = v_values;
  end

  // OUTPUT PAIR
  always_comb begin
    logic signed [15:0] d;
    logic signed [15:0] v;
    logic signed [15:0] d_weighted;
    logic [3:0][11:0]   lows;
    logic [3:0][11:0]   highs;
    pair_new.beat        = stage3.beat[6:0];
    pair_new.row_end     = stage3.row_end;
    pair_new.frame_start = start_pending;
    pair_new.frame_last  = stage3.last;
    for (int i = 0; i < 4; i++) begin
      d          = stage3.last ? signed'(stage3_a[i]) : signed'(stage3_b[i]);
      v          = stage3.last ? signed'(stage3_b[i]) : 16'(signed'(stage3_v[i]));
      d_weighted = stage3.line2 ? (d <<< 1) : d;
      lows[i]    = 12'((v + d_weighted) >>> 2);
      highs[i]   = d[11:0];
    end
    pair_new.low  = lows;
    pair_new.high = highs;
  end

  assign queue_push = run & stage3.valid & (stage3.even | stage3.last);

  // Line 0 sends nothing on, so the frame start rides on the first pair of the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      start_pending <= 1'b0;
    else if (run & stage3.valid & stage3.frame_start)
      start_pending <= 1'b1;
    else if (queue_push)
      start_pending <= 1'b0;
  end
  assign queue_pop  = vl_valid & vl_ready;

  always_comb begin
    queue_count_next = queue_count;
    if (queue_push & !queue_pop)
      queue_count_next = queue_count + 2'd1;
    else if (!queue_push & queue_pop)
      queue_count_next = queue_count - 2'd1;
  end

  // The pipeline runs only in cycles known a cycle ahead to have room for its output,
  // so the macro enables can be registers and a stall never splits a read from its write-back.
  assign run_next = queue_count_next != 2'd2;

  // Pipeline stages move together on run cycles
  logic run_clk;

  // The gate is also open in reset, so that the stages are cleared even when the reset
  // has no falling edge (a simulation that starts with it low).
  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0 <= '0;
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
    end else begin
      stage0       <= head;
      stage0.valid <= accept;
      stage1       <= stage0;
      stage2       <= stage1;
      stage3       <= result_new;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run         <= 1'b0;
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
      queue_count <= '0;
    end else begin
      run <= run_next;
      if (queue_push)
        queue_write <= !queue_write;
      if (queue_pop)
        queue_read <= !queue_read;
      queue_count <= queue_count_next;
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_queue
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_push & (queue_write == 1'(q))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    pair_t entry;

    always_ff @(posedge entry_clk)
      entry <= pair_new;

    assign queue[q] = entry;
  end

  assign vl_valid       = queue_count != 2'd0;
  assign vl_low         = queue[queue_read].low;
  assign vl_high        = queue[queue_read].high;
  assign vl_column_beat = queue[queue_read].beat;
  assign vl_row_end     = queue[queue_read].row_end;
  assign vl_frame_start = queue[queue_read].frame_start;
  assign vl_frame_last  = queue[queue_read].frame_last;

  // FRAME SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vl_frame_width  <= '0;
      vl_budget       <= '0;
      vl_base         <= '0;
    end else if (arrive & px_frame_start) begin
      vl_frame_width  <= px_frame_width;
      vl_budget       <= px_budget;
      vl_base         <= px_base;
    end
  end

  // MACRO PORTS
  logic       read_valid;
  logic [9:0] read_beat;
  logic       read_line0;
  logic       write_valid;
  logic [9:0] write_beat;
  logic       write_line0;
  logic       write_last;
  logic [3:0] read_next;
  logic [3:0] write_next;

  // Next-cycle view of stage 0 and stage 3, so the macro pins can be registers
  assign read_valid  = run ? accept : stage0.valid;
  assign read_beat   = run ? head.beat : stage0.beat;
  assign read_line0  = run ? head.line0 : stage0.line0;
  assign write_valid = run ? result_new.valid : stage3.valid;
  assign write_beat  = run ? result_new.beat : stage3.beat;
  assign write_line0 = run ? result_new.line0 : stage3.line0;
  assign write_last  = run ? result_new.last : stage3.last;

  always_comb begin
    read_next  = '0;
    write_next = '0;
    if (run_next & read_valid & !read_line0) begin
      read_next[{1'b0, read_beat[0]}] = 1'b1;
      read_next[{1'b1, read_beat[0]}] = 1'b1;
    end
    if (run_next & write_valid & !write_last) begin
      write_next[{1'b0, write_beat[0]}] = 1'b1;
      write_next[{1'b1, write_beat[0]}] = !write_line0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_read_enable  <= '0;
      line_write_enable <= '0;
      line_address      <= '0;
    end else begin
      line_read_enable  <= read_next;
      line_write_enable <= write_next;
      for (int m = 0; m < 4; m++)
        line_address[m] <= read_next[m] ? read_beat[9:1] : write_beat[9:1];
    end
  end

  assign line_write_data[0] = stage3.a_word;
  assign line_write_data[1] = stage3.a_word;
  assign line_write_data[2] = stage3.b_word;
  assign line_write_data[3] = stage3.b_word;

  // ASSERTIONS
  always @(posedge clk) begin
    if (rst_n)
      assert ((line_read_enable & line_write_enable) == 4'd0)
        else $error("enc_vlift: read and write in one macro");
  end

endmodule
