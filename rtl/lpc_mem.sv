// Single-port SRAM with its clock gate, read register and BIST collar.
module lpc_mem #(
  parameter int WORDS = 256,
  parameter int WIDTH = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     men,
  input  logic                     wen,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [WIDTH-1:0]         wdata,
  output logic [WIDTH-1:0]         rdata,
  input  logic                     bist_run,
  input  logic                     bist_clear,
  input  logic                     bist_men,
  input  logic                     bist_wen,
  input  logic                     bist_ren,
  input  logic [7:0]               bist_addr,
  input  logic [1:0]               bist_bg,
  input  logic                     bist_inv,
  input  logic                     bist_cmp,
  output logic                     fail
);

  localparam int ADDR_BITS = $clog2(WORDS);

  function automatic logic [7:0] background(input logic [1:0] bg, input logic inv);
    logic [7:0] pattern;
    case (bg)
      2'd0: pattern = 8'h00;
      2'd1: pattern = 8'h55;
      2'd2: pattern = 8'h33;
      default: pattern = 8'h0F;
    endcase
    return pattern ^ {8{inv}};
  endfunction

  // reset level
  logic rst_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_q <= 1'b0;
    end else begin
      rst_q <= 1'b1;
    end
  end

  // COLLAR CLOCK
  // The enable takes bist_run and its three delayed copies, so the last stages
  // still load while the sequence drains. It also opens in reset, so these pin
  // registers are flushed on clock edges and never power up unknown into the
  // macro.
  logic run_q;
  logic bist_enable;
  logic bist_enable_q;
  logic collar_clk;

  lpc_clock_gate u_collar_gate (
    .clk         (clk),
    .enable      (bist_run | run_q | bist_enable | bist_enable_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  // BIST mode sequence
  // These registers have no reset because they drive macro pins. A_BIST_EN
  // follows bist_run two cycles late, and block keeps the functional enable low
  // from the cycle after bist_run rises until the cycle after A_BIST_EN falls.
  logic block;

  always_ff @(posedge collar_clk) begin
    run_q <= bist_run;
    bist_enable <= run_q;
    bist_enable_q <= bist_enable;
    block <= bist_run | run_q | bist_enable;
  end

  // BIST operation
  // An operation reaches the macro only with A_BIST_EN high in the cycle
  // before and the cycle after it, so no access falls beside a change.
  logic in_range;
  logic take;

  assign in_range = {1'b0, bist_addr} < 9'(WORDS);
  assign take = bist_men & (bist_wen | bist_ren) & in_range & bist_run & run_q & bist_enable & rst_q;

  logic                 collar_men;
  logic                 collar_wen;
  logic [ADDR_BITS-1:0] collar_addr;
  logic [7:0]           collar_pattern;
  logic                 collar_cmp;

  always_ff @(posedge collar_clk) begin
    collar_men <= take;
    collar_wen <= bist_wen;
    collar_addr <= bist_addr[ADDR_BITS-1:0];
    collar_pattern <= background(bist_bg, bist_inv);
    collar_cmp <= take & bist_cmp & ~bist_wen;
  end

  // functional port
  logic port_men;

  assign port_men = men & ~block;

  // macro clock
  logic macro_enable;
  logic macro_clk;

  assign macro_enable = port_men | collar_men | (run_q ^ bist_enable) | (bist_enable ^ bist_enable_q);

  lpc_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // macro
  logic [WIDTH-1:0] dout;

  if (WORDS == 64) begin : g_64x64
    lpc_sram_64x64 u_sram (
      .clk         (macro_clk),
      .bist_enable (bist_enable),
      .men         (port_men),
      .wen         (wen),
      .addr        (addr),
      .din         (wdata),
      .bist_men    (collar_men),
      .bist_wen    (collar_wen),
      .bist_addr   (collar_addr),
      .bist_din    ({(WIDTH / 8){collar_pattern}}),
      .dout        (dout)
    );
  end else begin : g_256x32
    lpc_sram_256x32 u_sram (
      .clk         (macro_clk),
      .bist_enable (bist_enable),
      .men         (port_men),
      .wen         (wen),
      .addr        (addr),
      .din         (wdata),
      .bist_men    (collar_men),
      .bist_wen    (collar_wen),
      .bist_addr   (collar_addr),
      .bist_din    ({(WIDTH / 8){collar_pattern}}),
      .dout        (dout)
    );
  end

  // read register
  // It is clocked through its own gate so that nothing sits between the macro
  // output and the register input.
  logic read_q;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_q <= (port_men & ~wen) | (collar_men & ~collar_wen);
  end

  lpc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= dout;
  end

  // expected data
  logic [7:0] expected_read;
  logic [7:0] expected_data;
  logic       compare_read;
  logic       compare_data;

  always_ff @(posedge collar_clk) begin
    expected_read <= collar_pattern;
    expected_data <= expected_read;
    compare_read <= collar_cmp;
    compare_data <= compare_read;
  end

  // sticky fail
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      fail <= 1'b0;
    end else if (compare_data && rdata != {(WIDTH / 8){expected_data}}) begin
      fail <= 1'b1;
    end
  end

  // The datasheet allows no access in the cycle before and after A_BIST_EN changes.
  logic macro_access;

  assign macro_access = port_men | collar_men;

  bist_enable_quiet : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    bist_enable == $past(bist_enable) || !(macro_access || $past(macro_access))
  ) else $error("macro accessed beside an A_BIST_EN change");

endmodule
