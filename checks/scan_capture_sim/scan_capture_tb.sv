`timescale 1ns/10ps

module scan_capture_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 2048;
  localparam int INPUTS = 224;
  localparam int OUTPUTS = 333;

  // STIMULUS
  logic                core_clk = 1'b0;
  logic                reg_clk = 1'b0;
  logic                reference_core_clk = 1'b0;
  logic                reference_reg_clk = 1'b0;
  logic                scan_en = 1'b1;
  logic [15:0]         scan_in = '0;
  logic [INPUTS-1:0]   inputs = '0;
  wire  [OUTPUTS-1:0]  dut_outputs;
  wire  [OUTPUTS-1:0]  reference_outputs;

  // state loaded into the reference and read back from it after capture
  event                load_reference;
  event                sample_reference;
  logic                load_bits [CHAINS][MAX_LENGTH];
  logic                expected_bits [CHAINS][MAX_LENGTH];

  // NETLIST UNDER TEST
  // Loaded and unloaded through its chains. Both resets come straight from
  // their pins in test mode and stay released.
  bixbyite_wfs dut (
    .in_tdata   (inputs[39:0]),
    .in_tvalid  (inputs[40]),
    .in_tready  (dut_outputs[0]),
    .in_tuser   (inputs[41]),
    .in_tlast   (inputs[42]),
    .out_tdata  (dut_outputs[40:1]),
    .out_tvalid (dut_outputs[41]),
    .out_tready (inputs[43]),
    .out_tuser  (dut_outputs[42]),
    .out_tlast  (dut_outputs[43]),
    .wr_awaddr  (dut_outputs[75:44]),
    .wr_awlen   (dut_outputs[83:76]),
    .wr_awsize  (dut_outputs[86:84]),
    .wr_awburst (dut_outputs[88:87]),
    .wr_awvalid (dut_outputs[89]),
    .wr_awready (inputs[44]),
    .wr_wdata   (dut_outputs[217:90]),
    .wr_wstrb   (dut_outputs[233:218]),
    .wr_wlast   (dut_outputs[234]),
    .wr_wvalid  (dut_outputs[235]),
    .wr_wready  (inputs[45]),
    .wr_bresp   (inputs[47:46]),
    .wr_bvalid  (inputs[48]),
    .wr_bready  (dut_outputs[236]),
    .rd_araddr  (dut_outputs[268:237]),
    .rd_arlen   (dut_outputs[276:269]),
    .rd_arsize  (dut_outputs[279:277]),
    .rd_arburst (dut_outputs[281:280]),
    .rd_arvalid (dut_outputs[282]),
    .rd_arready (inputs[49]),
    .rd_rdata   (inputs[177:50]),
    .rd_rresp   (inputs[179:178]),
    .rd_rlast   (inputs[180]),
    .rd_rvalid  (inputs[181]),
    .rd_rready  (dut_outputs[283]),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
    .reg_req    (inputs[182]),
    .reg_write  (inputs[183]),
    .reg_addr   (inputs[191:184]),
    .reg_wdata  (inputs[223:192]),
    .reg_ack    (dut_outputs[284]),
    .reg_rdata  (dut_outputs[316:285]),
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (dut_outputs[332:317])
  );

  // REFERENCE COPY
  // The same netlist with scan muxes left out and the macros as black boxes.
  // Its state is set directly, its scan enable stays low and its clocks
  // pulse only in capture.
  capture_reference reference (
    .in_tdata   (inputs[39:0]),
    .in_tvalid  (inputs[40]),
    .in_tready  (reference_outputs[0]),
    .in_tuser   (inputs[41]),
    .in_tlast   (inputs[42]),
    .out_tdata  (reference_outputs[40:1]),
    .out_tvalid (reference_outputs[41]),
    .out_tready (inputs[43]),
    .out_tuser  (reference_outputs[42]),
    .out_tlast  (reference_outputs[43]),
    .wr_awaddr  (reference_outputs[75:44]),
    .wr_awlen   (reference_outputs[83:76]),
    .wr_awsize  (reference_outputs[86:84]),
    .wr_awburst (reference_outputs[88:87]),
    .wr_awvalid (reference_outputs[89]),
    .wr_awready (inputs[44]),
    .wr_wdata   (reference_outputs[217:90]),
    .wr_wstrb   (reference_outputs[233:218]),
    .wr_wlast   (reference_outputs[234]),
    .wr_wvalid  (reference_outputs[235]),
    .wr_wready  (inputs[45]),
    .wr_bresp   (inputs[47:46]),
    .wr_bvalid  (inputs[48]),
    .wr_bready  (reference_outputs[236]),
    .rd_araddr  (reference_outputs[268:237]),
    .rd_arlen   (reference_outputs[276:269]),
    .rd_arsize  (reference_outputs[279:277]),
    .rd_arburst (reference_outputs[281:280]),
    .rd_arvalid (reference_outputs[282]),
    .rd_arready (inputs[49]),
    .rd_rdata   (inputs[177:50]),
    .rd_rresp   (inputs[179:178]),
    .rd_rlast   (inputs[180]),
    .rd_rvalid  (inputs[181]),
    .rd_rready  (reference_outputs[283]),
    .reg_clk    (reference_reg_clk),
    .reg_rst_n  (1'b1),
    .reg_req    (inputs[182]),
    .reg_write  (inputs[183]),
    .reg_addr   (inputs[191:184]),
    .reg_wdata  (inputs[223:192]),
    .reg_ack    (reference_outputs[284]),
    .reg_rdata  (reference_outputs[316:285]),
    .core_clk   (reference_core_clk),
    .core_rst_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (reference_outputs[332:317])
  );

  // PATTERNS
  // Every pattern loads a pseudo-random state and pseudo-random inputs.
  // Pattern k captures 1 + k mod 3 times on both clocks, so the later
  // pulses also capture what the logic made of the first.
  int lengths [CHAINS];
  int longest;
  int first_pattern;
  int pattern_count;

  function automatic logic random_bit(int pattern, int stream, int index);
    logic [31:0] mix;
    mix = 32'(index) * 32'h9E37_79B1 ^ 32'(stream + 17) * 32'h85EB_CA77 ^ 32'(pattern + 1) * 32'hC2B2_AE3D;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    mix = mix * 32'h297A_2D39;
    mix = mix ^ (mix >> 15);
    return mix[11];
  endfunction

  function automatic int capture_pulses(int pattern);
    return 1 + pattern % 3;
  endfunction

  // CHECKING
  int compared [CHAINS];
  int masked [CHAINS];
  int errors [CHAINS];
  int output_compared = 0;
  int output_masked = 0;
  int output_errors = 0;
  int shift_pulses = 0;
  int capture_cycles = 0;

  task automatic pulse_shift();
    #10;
    core_clk = 1'b1;
    reg_clk = 1'b1;
    #20;
    core_clk = 1'b0;
    reg_clk = 1'b0;
    #10;
    shift_pulses++;
  endtask

  // One pass of shift pulses unloads what the last capture left and loads
  // the next pattern (none after the last one).
  task automatic shift_pass(input int unload_pattern, input int load_pattern);
    for (int step = 0; step < longest; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = lengths[chain] - 1 - step;
        if (unload_pattern >= 0 && position >= 0) begin
          expected = expected_bits[chain][position];
          if (expected === 1'bx) begin
            masked[chain]++;
          end else begin
            compared[chain]++;
            if (dut_outputs[317 + chain] !== expected) begin
              errors[chain]++;
              if (errors[chain] <= 5) begin
                $display("MISMATCH pattern %0d chain %0d position %0d: scan_out %b, expected %b",
                  unload_pattern, chain, position, dut_outputs[317 + chain], expected);
              end
            end
          end
        end
        position = longest - 1 - step;
        if (load_pattern >= 0 && position < lengths[chain]) begin
          scan_in[chain] = load_bits[chain][position];
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
      pulse_shift();
    end
  endtask

  task automatic fill_load_bits(input int pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < lengths[chain]; position++) begin
        load_bits[chain][position] = random_bit(pattern, chain, position);
      end
    end
  endtask

  task automatic capture(input int pattern);
    int unknown;
    scan_en = 1'b0;
    for (int bit_index = 0; bit_index < INPUTS; bit_index++) begin
      inputs[bit_index] = random_bit(pattern, CHAINS, bit_index);
    end
    -> load_reference;
    #10;

    // outputs before the capture edge
    for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
      if (reference_outputs[bit_index] === 1'bx || reference_outputs[bit_index] === 1'bz) begin
        output_masked++;
      end else begin
        output_compared++;
        if (dut_outputs[bit_index] !== reference_outputs[bit_index]) begin
          output_errors++;
          if (output_errors <= 5) begin
            $display("MISMATCH pattern %0d output bit %0d: %b, expected %b",
              pattern, bit_index, dut_outputs[bit_index], reference_outputs[bit_index]);
          end
        end
      end
    end

    repeat (capture_pulses(pattern)) begin
      #10;
      core_clk = 1'b1;
      reg_clk = 1'b1;
      reference_core_clk = 1'b1;
      reference_reg_clk = 1'b1;
      #20;
      core_clk = 1'b0;
      reg_clk = 1'b0;
      reference_core_clk = 1'b0;
      reference_reg_clk = 1'b0;
      #10;
      capture_cycles++;
    end
    -> sample_reference;
    #10;
    unknown = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < lengths[chain]; position++) begin
        unknown += int'(expected_bits[chain][position] === 1'bx);
      end
    end
    $display("pattern %0d: %0d capture pulses, %0d flops unknown in the reference", pattern,
      capture_pulses(pattern), unknown);
    scan_en = 1'b1;
    #10;
  endtask

  // SEQUENCE
  initial begin
    int total;
    int length;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("SCAN CAPTURE FAIL no length given for chain %0d", chain);
        $finish;
      end
      lengths[chain] = length;
      if (lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
        $display("SCAN CAPTURE FAIL chain %0d length %0d out of range", chain, lengths[chain]);
        $finish;
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      compared[chain] = 0;
      masked[chain] = 0;
      errors[chain] = 0;
    end
    if (!$value$plusargs("first=%d", first_pattern) || !$value$plusargs("patterns=%d", pattern_count)) begin
      $display("SCAN CAPTURE FAIL no pattern range given");
      $finish;
    end

    fill_load_bits(first_pattern);
    shift_pass(-1, first_pattern);
    for (int pattern = first_pattern; pattern < first_pattern + pattern_count; pattern++) begin
      capture(pattern);
      if (pattern + 1 < first_pattern + pattern_count) begin
        fill_load_bits(pattern + 1);
        shift_pass(pattern, pattern + 1);
      end else begin
        shift_pass(pattern, -1);
      end
    end

    // VERDICT
    total = output_errors;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d length %5d bits compared %6d masked %5d mismatches %5d",
        chain, lengths[chain], compared[chain], masked[chain], errors[chain]);
      total += errors[chain];
      if (compared[chain] == 0) begin
        total++;
      end
    end
    $display("outputs compared %0d masked %0d mismatches %0d", output_compared, output_masked, output_errors);
    $display("patterns %0d, shift pulses %0d, capture pulses %0d", pattern_count, shift_pulses, capture_cycles);
    if (total == 0) begin
      $display("SCAN CAPTURE PASS");
    end else begin
      $display("SCAN CAPTURE FAIL %0d mismatches", total);
    end
    $finish;
  end

endmodule
