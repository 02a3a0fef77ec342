// Reset synchronizer that asserts and releases its output on clock edges.
module lpc_reset_sync (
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

  // The two stages have no reset, so assertion also waits for clock edges.
  always_ff @(posedge clk) begin
    meta <= caught;
    released <= meta;
  end

  // scan bypass
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
