`timescale 1ns/1ps

module bist_tb;

  localparam real CORE_HALF = 4.3475;   // 115 MHz
  localparam real REG_HALF = 20.0;      // 25 MHz
  localparam real RESET_LENGTH = 320.0; // eight reg_clk periods
  localparam real WATCHDOG = 400000.0;

  localparam logic [7:0] BIST = 8'h18;
  localparam logic [7:0] BIST_FAIL = 8'h19;
  localparam logic [7:0] ID = 8'h1F;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(REG_HALF) reg_clk = ~reg_clk;

  // Functional mode with every other input idle: no stream beat, every
  // ready high and no AXI response.
  bixbyite_wfs dut (
    .in_tdata   (40'd0),
    .in_tvalid  (1'b0),
    .in_tready  (),
    .in_tuser   (1'b0),
    .in_tlast   (1'b0),
    .out_tdata  (),
    .out_tvalid (),
    .out_tready (1'b1),
    .out_tuser  (),
    .out_tlast  (),
    .wr_awaddr  (),
    .wr_awlen   (),
    .wr_awsize  (),
    .wr_awburst (),
    .wr_awvalid (),
    .wr_awready (1'b1),
    .wr_wdata   (),
    .wr_wstrb   (),
    .wr_wlast   (),
    .wr_wvalid  (),
    .wr_wready  (1'b1),
    .wr_bresp   (2'b00),
    .wr_bvalid  (1'b0),
    .wr_bready  (),
    .rd_araddr  (),
    .rd_arlen   (),
    .rd_arsize  (),
    .rd_arburst (),
    .rd_arvalid (),
    .rd_arready (1'b1),
    .rd_rdata   (128'd0),
    .rd_rresp   (2'b00),
    .rd_rlast   (1'b0),
    .rd_rvalid  (1'b0),
    .rd_rready  (),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   ()
  );

  // FAULT
  // +fault=stuck holds one bit of one macro's array at +value.
  // +fault=coupling sets that bit to +value whenever a write takes the
  // aggressor bit from 0 to 1 (idempotent coupling fault).
  string       fault_kind = "none";
  int          fault_macro = -1;
  int          fault_address = 0;
  int          fault_bit = 0;
  logic        fault_value = 1'b0;
  int          aggressor_address = 0;
  int          aggressor_bit = 0;
  logic        aggressor_before;
  int          activations = 0;

`include "bist_faults.svh"

  // REGISTER PORT
  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge reg_clk);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge reg_clk);
    data = reg_rdata;
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_addr = address;
    reg_wdata = data;
    reg_write = 1'b1;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  // SEQUENCE
  int          errors = 0;
  int          core_cycles = 0;
  logic [15:0] expected;
  logic [31:0] value;
  logic [31:0] status;
  logic [31:0] fail_bits;
  int          value_argument;
  int          expect_argument;
  realtime     started;

  always @(posedge core_clk) begin
    core_cycles++;
  end

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s", message);
  endtask

  initial begin
    void'($value$plusargs("fault=%s", fault_kind));
    void'($value$plusargs("macro=%d", fault_macro));
    void'($value$plusargs("address=%d", fault_address));
    void'($value$plusargs("bit=%d", fault_bit));
    void'($value$plusargs("aggressor_address=%d", aggressor_address));
    void'($value$plusargs("aggressor_bit=%d", aggressor_bit));
    if ($value$plusargs("value=%d", value_argument)) begin
      fault_value = value_argument[0];
    end
    if (fault_kind != "none" && fault_kind != "stuck" && fault_kind != "coupling") begin
      $display("BIST SIM FAIL unknown fault %s", fault_kind);
      $finish;
    end
    if (fault_kind != "none" && (fault_macro < 0 || fault_macro > 15 || fault_bit > 63 ||
        fault_address >= macro_words[fault_macro] || aggressor_address >= macro_words[fault_macro] ||
        aggressor_bit > 63)) begin
      $display("BIST SIM FAIL fault outside macro %0d", fault_macro);
      $finish;
    end
    expected = fault_kind == "none" ? 16'd0 : 16'(1) << fault_macro;
    if ($value$plusargs("expect=%h", expect_argument)) begin
      expected = expect_argument[15:0];
    end
    if (fault_kind == "stuck") begin
      $display("fault: macro %0d word %0d bit %0d stuck at %b", fault_macro, fault_address, fault_bit, fault_value);
    end else if (fault_kind == "coupling") begin
      $display("fault: macro %0d word %0d bit %0d goes to %b when word %0d bit %0d rises",
        fault_macro, fault_address, fault_bit, fault_value, aggressor_address, aggressor_bit);
    end else begin
      $display("fault: none");
    end
    $display("expected BIST_FAIL %04h", expected);

    // both resets at the minimum length
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (100) @(posedge core_clk);
    register_read(ID, value);
    if (value !== 32'h4258_5746) begin
      fail($sformatf("ID reads %h", value));
    end
    register_read(BIST_FAIL, value);
    if (value !== 32'd0) begin
      fail($sformatf("BIST_FAIL reads %h after reset", value));
    end

    // First start after both resets, when BIST reads 0, so busy or refused
    // can only come from this start
    started = $realtime;
    register_write(BIST, 32'd1);
    do begin
      register_read(BIST, status);
    end while (status[0] !== 1'b1 && status[2] !== 1'b1);
    if (status[2] !== 1'b0) begin
      fail($sformatf("start refused, BIST reads %h", status));
    end
    while (status[0] === 1'b1) begin
      repeat (200) @(posedge core_clk);
      register_read(BIST, status);
    end
    $display("BIST done after %0.1f us, BIST reads %h", ($realtime - started) / 1000.0, status);
    register_read(BIST_FAIL, fail_bits);
    $display("BIST_FAIL reads %h", fail_bits);

    // VERDICT
    if (status[3:0] !== {expected != 16'd0, 1'b0, 1'b1, 1'b0}) begin
      fail($sformatf("BIST status bits 3:0 are %b, expected any fail %b, refused 0, done 1, busy 0",
        status[3:0], expected != 16'd0));
    end
    if (fail_bits[31:16] !== 16'd0) begin
      fail($sformatf("BIST_FAIL bits 31:16 are %h", fail_bits[31:16]));
    end
    for (int macro = 0; macro < 16; macro++) begin
      if (fail_bits[macro] !== expected[macro]) begin
        fail($sformatf("BIST_FAIL bit %0d is %b, expected %b", macro, fail_bits[macro], expected[macro]));
      end
    end
    if (fault_kind != "none") begin
      $display("fault activated %0d times", activations);
      if (activations == 0) begin
        fail("the fault never changed the array");
      end
    end
    if (errors == 0) begin
      $display("BIST SIM PASS");
    end else begin
      $display("BIST SIM FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("BIST SIM FAIL watchdog at %0.1f us", $realtime / 1000.0);
    $finish;
  end

endmodule
