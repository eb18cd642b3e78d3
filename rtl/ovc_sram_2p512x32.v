// Two-port 512 x 32 SRAM, written on port A and read on port B in two cycles.
module ovc_sram_2p512x32 (
  input         clk,
  input         rst_n,       // the owner's reset, seen only by the read pattern checks
  input         test_mode,
  input         a_men,
  input         a_wen,
  input   [8:0] a_addr,
  input  [31:0] a_din,
  input         b_men,
  input         b_ren,
  input   [8:0] b_addr,
  output [31:0] b_dout,
  input         bist_en,
  input         bist_a_men,
  input         bist_a_wen,
  input   [8:0] bist_a_addr,
  input  [31:0] bist_a_din,
  input         bist_b_men,
  input         bist_b_ren,
  input   [8:0] bist_b_addr
);

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men & ~test_mode),
    .A_WEN       (a_wen),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men & ~test_mode),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men & ~test_mode),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (32'b0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men & ~test_mode),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (32'b0),
    .B_BIST_BM   ({32{1'b1}})
  );

  // PORT B READ PATTERN
  // B_DOUT settles only after the following edge, so every read must be followed by an idle cycle with the
  // address held, or the register behind it would capture a mixture of two words.
  // A reset ends the read and its data is discarded, so the checks are off while the owner is in reset.
  functional_read_then_idle: assert property (@(posedge clk) disable iff (test_mode | ~rst_n)
    (b_men & b_ren & ~bist_en) |=> (~b_men & (b_addr == $past(b_addr))));

  bist_read_then_idle: assert property (@(posedge clk) disable iff (test_mode | ~rst_n)
    (bist_b_men & bist_b_ren & bist_en) |=> (~bist_b_men & (bist_b_addr == $past(bist_b_addr))));

endmodule
