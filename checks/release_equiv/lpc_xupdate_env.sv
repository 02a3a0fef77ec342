// Cross-path update with each delta shown only with its valid, as a partition takes it.
module lpc_xupdate_env #(
  parameter int PATHS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             functional,
  input  logic [PATHS-1:0] path_grad_valid,
  input  logic [47:0]      path_grad_data [PATHS],
  input  logic [31:0]      couple [PATHS*PATHS],
  input  logic [4:0]       step,
  input  logic             block_begin,
  input  logic             block_clean,
  output logic             gradients_done,
  output logic             update_busy,
  output logic             commit,
  output logic             discard,
  output logic [PATHS-1:0] path_upd_valid,
  output logic [3:0]       path_upd_tap [PATHS],
  output logic [31:0]      path_upd_data [PATHS]
);

  logic [31:0] delta [PATHS];

  lpc_xupdate #(
    .PATHS (PATHS)
  ) u_unit (
    .*,
    .path_upd_data (delta)
  );

  // TAP UPDATES
  // A partition takes upd_data only in a cycle with upd_valid
  // (lpc_coef_update, update input; Redpoll-LPC interface, Path partition
  // ports), so the delta is compared only there.
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      path_upd_data[p] = path_upd_valid[p] ? delta[p] : '0;
    end
  end

endmodule
