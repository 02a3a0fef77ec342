// Reset synchronizer with a catch flop and two stages.
module lpc_reset_sync #(
  parameter bit ASSERT_AT_ONCE = 1'b0   // 1: the output falls with the input
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic caught;
  logic meta;
  logic released;

  // catch flop
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      caught <= 1'b0;
    end else begin
      caught <= 1'b1;
    end
  end

  // A domain's own reset falls at once, so its logic is in reset from
  // power-up. A foreign reset reaches running logic only through the two
  // plain stages, which change on clock edges alone.
  if (ASSERT_AT_ONCE) begin : g_at_once
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        meta <= 1'b0;
        released <= 1'b0;
      end else begin
        meta <= caught;
        released <= meta;
      end
    end
  end else begin : g_on_edges
    always_ff @(posedge clk) begin
      meta <= caught;
      released <= meta;
    end
  end

  // scan bypass
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
