// Complex multiply-accumulate for the FIR, with registered products, terms and sum.
module lpc_cmac #(
  parameter int ACC_WIDTH = 36,
  parameter int ROUND = 0            // added to the first term of a sum
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [31:0]                 sample,
  input  logic [31:0]                 weight,
  input  logic                        valid,     // with the operands: they hold a tap
  input  logic                        first,     // with the operands: start a new sum
  output logic signed [ACC_WIDTH-1:0] acc_i,
  output logic signed [ACC_WIDTH-1:0] acc_q
);

  localparam logic signed [ACC_WIDTH-1:0] ROUND_VALUE = ACC_WIDTH'(ROUND);

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;

  assign sample_i = sample[31:16];
  assign sample_q = sample[15:0];
  assign weight_i = weight[31:16];
  assign weight_q = weight[15:0];

  // STAGE VALIDS
  logic product_valid;
  logic term_valid;
  logic first_product;
  logic first_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      term_valid <= 1'b0;
      first_product <= 1'b0;
      first_term <= 1'b0;
    end else begin
      product_valid <= valid;
      term_valid <= product_valid;
      first_product <= first;
      first_term <= first_product;
    end
  end

  // PRODUCTS
  logic               product_clk;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_qq;
  logic signed [31:0] product_iq;
  logic signed [31:0] product_qi;

  lpc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_ii <= sample_i * weight_i;
    product_qq <= sample_q * weight_q;
    product_iq <= sample_i * weight_q;
    product_qi <= sample_q * weight_i;
  end

  // TERMS
  logic               term_clk;
  logic signed [32:0] term_i;
  logic signed [32:0] term_q;

  lpc_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_i <= 33'(product_ii) - 33'(product_qq);
    term_q <= 33'(product_iq) + 33'(product_qi);
  end

  // SUM
  // The sum holds from its last term until the next slot's first term, which
  // comes no earlier than the cycle in which the FIR takes it.
  logic acc_clk;

  lpc_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_i <= (first_term ? ROUND_VALUE : acc_i) + ACC_WIDTH'(term_i);
    acc_q <= (first_term ? ROUND_VALUE : acc_q) + ACC_WIDTH'(term_q);
  end

endmodule
