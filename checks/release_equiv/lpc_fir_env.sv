// Corrector with the drive samples, parity and run state that its partition gives it.
module lpc_fir_env #(
  parameter int TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mbist,            // synchronized mbist_mode
  input  logic        drv_valid,
  input  logic [31:0] drv_data,
  output logic        cor_valid,
  output logic [31:0] cor_data,
  output logic        sample_valid,
  output logic [31:0] sample_data,
  input  logic [3:0]  active_set,
  output logic        read_request,
  output logic [5:0]  read_address,
  input  logic [63:0] bank_a_rdata,
  input  logic [63:0] bank_b_rdata
);

  // RUN STATE
  // As lpc_path builds them: parity is 0 in the first cycle out of reset
  // (Redpoll-LPC interface, Path partition ports), and enable stays low from
  // the first cycle of mbist_mode until the next reset (BIST).
  logic parity;
  logic reset_done;
  logic bist_seen;
  logic enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
      reset_done <= 1'b0;
      bist_seen <= 1'b0;
    end else begin
      parity <= ~parity;
      reset_done <= 1'b1;
      bist_seen <= bist_seen | mbist;
    end
  end

  assign enable = reset_done & ~mbist & ~bist_seen;

  // ACCEPT RULE
  // The partition only sees accepted samples, at least 8 cycles apart, so a
  // valid passes only 8 or more cycles after the last one that passed
  // (Redpoll-LPC interface, Drive input). The count starts as a gap, as in
  // lpc_drive_in.
  localparam logic [3:0] GAP = 4'd9;

  logic [3:0] interval;
  logic       accepted;

  assign accepted = drv_valid && interval >= 4'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= GAP;
    end else if (accepted) begin
      interval <= 4'd1;
    end else if (interval != GAP) begin
      interval <= interval + 4'd1;
    end
  end

  // UNIT
  lpc_fir #(
    .TAPS (TAPS)
  ) u_unit (
    .*,
    .drv_valid (accepted)
  );

endmodule
