// 256x64 single-port SRAM macro with read capture register, BIST guard and BIST read reduction.
module sram_256x64 (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              read_enable,
  input  logic              write_enable,
  input  logic [7:0]        address,
  input  logic [63:0]       write_data,
  output logic [63:0]       read_data,
  input  logic              bist_mode,
  input  logic              bist_read,
  input  logic              bist_write,
  input  logic [7:0]        bist_address,
  input  logic              bist_background,
  output logic              bist_all_ones,
  output logic              bist_any_one
);

  logic              mode_sample;
  logic              bist_enable;      // A_BIST_EN
  logic              functional_open;
  logic              bist_open;
  logic              bist_read_q;
  logic              bist_write_q;
  logic [7:0]        bist_address_q;
  logic              bist_background_q;
  logic              macro_enable;
  logic              macro_bist_enable;
  logic [63:0]       macro_read_data;
  logic [7:0]        group_all_ones;   // one bit for eight neighbouring bits
  logic [7:0]        group_any_one;

  // BIST SELECT AND GUARD
  // A_BIST_EN follows bist_mode two cycles late. Both memory enables are
  // closed in the cycle before and the cycle after it changes, because the
  // macro allows no access there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_sample <= 1'b0;
      bist_enable <= 1'b0;
      functional_open <= 1'b1;
      bist_open <= 1'b0;
    end else begin
      mode_sample <= bist_mode;
      bist_enable <= mode_sample;
      functional_open <= !bist_mode && !mode_sample && !bist_enable;
      bist_open <= bist_mode && mode_sample && bist_enable;
    end
  end

  // BIST PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_q <= 1'b0;
      bist_write_q <= 1'b0;
    end else begin
      bist_read_q <= bist_read;
      bist_write_q <= bist_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_address_q <= bist_address;
    bist_background_q <= bist_background;
  end

  assign macro_enable = (read_enable || write_enable) && functional_open;
  assign macro_bist_enable = (bist_read_q || bist_write_q) && bist_open;

  // MACRO
  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (macro_bist_enable),
    .A_BIST_WEN  (bist_write_q),
    .A_BIST_REN  (bist_read_q),
    .A_BIST_ADDR (bist_address_q),
    .A_BIST_DIN  ({64{bist_background_q}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // READ CAPTURE
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

  // BIST READ REDUCTION
  // Every bit of a March background word is the same, so two bits tell the
  // engine whether a read matched. The capture registers stand along the
  // whole 784 um pin edge, so groups of eight neighbouring bits are reduced
  // and registered first, and only the second stage spans the edge.
  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++) begin
      group_all_ones[group] <= &read_data[8 * group +: 8];
      group_any_one[group] <= |read_data[8 * group +: 8];
    end
    bist_all_ones <= &group_all_ones;
    bist_any_one <= |group_any_one;
  end

  // ASSERTIONS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_enable && write_enable))
        else $error("sram_256x64: read and write enable in one cycle");
      assert (!((read_enable || write_enable) && (bist_mode || !functional_open)))
        else $error("sram_256x64: functional access during BIST or its guard cycle");
      assert (!(bist_read && bist_write))
        else $error("sram_256x64: BIST read and write in one cycle");
      assert (!((bist_read_q || bist_write_q) && !bist_open))
        else $error("sram_256x64: BIST access outside BIST mode or in a guard cycle");
    end
  end

endmodule
