// Node 0 registers under a reset as long as the control tree makes it.
module lpc_top_regs_env #(
  parameter int PATHS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic        ack_err,
  output logic [31:0] ack_rdata,
  input  logic        blk_load,
  input  logic        drop,
  input  logic        busy,
  input  logic        commit,
  input  logic        discard,
  input  logic        bist_done,
  input  logic        reference_fail,
  input  logic        capture_fail,
  input  logic [31:0] bist_cycles,
  input  logic [15:0] update_cycles,
  output logic        adapt,
  output logic        apply,
  output logic [7:0]  dref,
  output logic [4:0]  step,
  output logic [31:0] weight [PATHS],
  output logic [31:0] couple [PATHS*PATHS]
);

  // RESET
  // A reset lasts at least 8 cycles and the control tree releases it from a
  // clk register (Redpoll-LPC interface, Resets), so the unit sees 8 rising
  // edges in every reset at the least.
  logic [3:0] reset_edges;
  logic       released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_edges <= '0;
      released <= 1'b0;
    end else begin
      if (reset_edges != 4'd8) begin
        reset_edges <= reset_edges + 4'd1;
      end
      released <= reset_edges == 4'd8;
    end
  end

  // UNIT
  lpc_top_regs #(
    .PATHS (PATHS)
  ) u_unit (
    .*,
    .rst_n (released)
  );

endmodule
