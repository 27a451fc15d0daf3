`timescale 1ns/1ps

// FAULT SITE AND OUTPUT WATCH
// A site acts only while its macro is the chosen one. A stuck-at cell is
// forced back at every falling clock edge, so every read at a rising edge sees
// the stuck value. A coupling fault is idempotent: a rising transition of the
// aggressor cell writes the victim cell. The victim lies in another word,
// because March C- with solid backgrounds cannot see coupling inside a word.
module macro_fault (
  input wire clock
);

  import bench_faults::*;

  int   index = -1;
  logic aggressor_before = 1'b1;          // no transition is seen in the first cycle of a fault

  initial begin
    index = macro_index($sformatf("%m"));
    if (index >= 0)
      sites_found[index] = 1'b1;
  end

  always @(negedge clock) begin
    if (index >= 0 && index == macro) begin
      logic aggressor_now;
      case (kind)
        STUCK_AT: begin
          if (i_SRAM_1P_behavioral_bm_bist.memory[victim_address][victim_bit] !== victim_value) begin
            i_SRAM_1P_behavioral_bm_bist.memory[victim_address][victim_bit] = victim_value;
            events++;
          end
        end
        COUPLING: begin
          aggressor_now = i_SRAM_1P_behavioral_bm_bist.memory[aggressor_address][aggressor_bit];
          if (aggressor_now === 1'b1 && aggressor_before === 1'b0
              && i_SRAM_1P_behavioral_bm_bist.memory[victim_address][victim_bit] !== victim_value) begin
            i_SRAM_1P_behavioral_bm_bist.memory[victim_address][victim_bit] = victim_value;
            events++;
          end
          aggressor_before = aggressor_now;
        end
        default: ;
      endcase
    end else begin
      aggressor_before = 1'b1;
    end
  end

  // OUTPUT WATCH
  // Whether the model's output word is all ones, sampled between clock edges,
  // so that a test can tell when every macro holds ones at its output.
  always @(negedge clock) begin
    if (index >= 0)
      output_all_ones[index] = (i_SRAM_1P_behavioral_bm_bist.dr_r === {64{1'b1}});
  end

endmodule

// MACRO MODELS
// Each is the kit's functional model, its behavioral core connected as the kit
// connects it, with a fault site beside the core. The bench plants a fault
// through the bench_faults package and never reaches into the design.

// 512 x 64
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  macro_fault u_fault (
    .clock (A_CLK)
  );

endmodule

// 256 x 64
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  macro_fault u_fault (
    .clock (A_CLK)
  );

endmodule
