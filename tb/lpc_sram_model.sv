// READ-DATA FAULTS
// A fault holds one read-data bit of every macro that fault_here picks.
module lpc_stuck_bits #(
  parameter int WIDTH = 32
) (
  input  wire [WIDTH-1:0] clean,
  output wire [WIDTH-1:0] read
);

  logic [WIDTH-1:0] high = '0;
  logic [WIDTH-1:0] low = '0;

  always @(lpc_ref_pkg::fault_serial) begin
    high = '0;
    low = '0;
    for (int f = 0; f < lpc_ref_pkg::FAULTS; f++) begin
      if (lpc_ref_pkg::fault_here(f, $sformatf("%m")) && lpc_ref_pkg::fault_bit[f] < WIDTH) begin
        high[lpc_ref_pkg::fault_bit[f]] = lpc_ref_pkg::fault_level[f];
        low[lpc_ref_pkg::fault_bit[f]] = !lpc_ref_pkg::fault_level[f];
      end
    end
  end

  assign read = (clean | high) & ~low;

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [5:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [5:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (6)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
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

  lpc_stuck_bits #(
    .WIDTH (64)
  ) u_stuck (
    .clean (core_dout),
    .read  (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  wire [31:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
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

  lpc_stuck_bits #(
    .WIDTH (32)
  ) u_stuck (
    .clean (core_dout),
    .read  (A_DOUT)
  );

endmodule
