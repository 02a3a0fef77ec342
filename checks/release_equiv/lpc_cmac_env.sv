// Complex MAC driven and read as the FIR drives and reads it.
module lpc_cmac_env #(
  parameter int ACC_WIDTH = 36,
  parameter int ROUND = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        slot_start,
  input  logic [31:0]                 sample,
  input  logic [31:0]                 weight,
  output logic signed [ACC_WIDTH-1:0] acc_i,
  output logic signed [ACC_WIDTH-1:0] acc_q
);

  // TAP COUNTER
  // A copy of lpc_fir's. Its slots start from accepted samples, at least 8
  // cycles apart (Redpoll-LPC interface, Drive input), so a slot starts only
  // when the MACs are idle or in their last tap (lpc_fir, slot_after_mac).
  logic       start;
  logic       mac_busy;
  logic [2:0] tap;

  assign start = slot_start & (~mac_busy | tap == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_busy <= 1'b0;
      tap <= '0;
    end else begin
      mac_busy <= start | (mac_busy & tap != 3'd7);
      tap <= mac_busy ? tap + 3'd1 : 3'd0;
    end
  end

  // OPERAND FLAGS
  logic valid;
  logic first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      first <= 1'b0;
    end else begin
      valid <= mac_busy;
      first <= mac_busy & tap == 3'd0;
    end
  end

  // SUM TAKEN
  // The FIR reads the sums only in the fourth cycle after the last tap
  // (lpc_fir, done_line[3]), so they are compared only there.
  logic [3:0] done_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_line <= '0;
    end else begin
      done_line <= {done_line[2:0], mac_busy & tap == 3'd7};
    end
  end

  // UNIT
  logic signed [ACC_WIDTH-1:0] sum_i;
  logic signed [ACC_WIDTH-1:0] sum_q;

  lpc_cmac #(
    .ACC_WIDTH (ACC_WIDTH),
    .ROUND     (ROUND)
  ) u_unit (
    .*,
    .acc_i (sum_i),
    .acc_q (sum_q)
  );

  assign acc_i = done_line[3] ? sum_i : '0;
  assign acc_q = done_line[3] ? sum_q : '0;

endmodule
