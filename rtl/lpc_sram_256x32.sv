// 256x32 single-port SRAM macro with its bit masks and delay pin tied off.
module lpc_sram_256x32 (
  input  logic        clk,
  input  logic        bist_enable,
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] dout
);

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (~wen),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (~bist_wen),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

endmodule
