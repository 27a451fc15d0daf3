`timescale 1ns/10ps

// Scan flop of the reference copy. It takes D alone, so the scan path
// plays no part, and the testbench sets and reads its state directly.
module capture_reference_flop #(
  parameter integer CHAIN = 0,
  parameter integer POSITION = 0
) (
  output Q,
  input  CLK,
  input  D,
  input  RESET_B,
  input  SCD,
  input  SCE
);

  reg state;

  assign #0.1 Q = state;

  always @(posedge CLK or negedge RESET_B) begin
    if (RESET_B === 1'b0) begin
      state <= 1'b0;
    end else if (RESET_B === 1'b1) begin
      state <= D;
    end else begin
      state <= 1'bx;
    end
  end

  always @(scan_capture_tb.load_reference) begin
    state = scan_capture_tb.load_bits[CHAIN][POSITION];
  end

  always @(scan_capture_tb.sample_reference) begin
    scan_capture_tb.expected_bits[CHAIN][POSITION] = state;
  end

endmodule

// SRAM macros of the reference copy. The macros are not on a chain, and
// the scan load writes them at random, so their read data is unknown.
module capture_blackbox_512x64 (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  assign A_DOUT = {64{1'bx}};

endmodule

module capture_blackbox_256x64 (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  assign A_DOUT = {64{1'bx}};

endmodule
