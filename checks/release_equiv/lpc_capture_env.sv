// Capture and correlator with the parity, samples and error words that its partition gives it.
module lpc_capture_env #(
  parameter int TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mbist,            // synchronized mbist_mode
  input  logic        capture_start,
  input  logic        sample_valid,
  output logic        capture_mark,
  input  logic        err_valid,
  input  logic        err_last,
  input  logic [3:0]  err_tap,
  input  logic [6:0]  err_index,
  input  logic [31:0] err_data,
  output logic        grad_valid,
  output logic [47:0] grad_data,
  output logic        capture_men,
  output logic        capture_wen,
  output logic [7:0]  capture_addr,
  input  logic [31:0] capture_rdata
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

  // ACCEPTED SAMPLES
  // The FIR passes on accepted samples only, at least 8 cycles apart
  // (Redpoll-LPC interface, Drive input).
  localparam logic [3:0] GAP = 4'd9;

  logic [3:0] interval;
  logic       accepted;

  assign accepted = sample_valid && interval >= 4'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= GAP;
    end else if (accepted) begin
      interval <= 4'd1;
    end else if (interval != GAP) begin
      interval <= interval + 4'd1;
    end
  end

  // ERROR WORDS
  // The top sends a word only in even cycles at the partition's pins
  // (Redpoll-LPC interface, Path partition ports, Correlation).
  logic error_word;

  assign error_word = err_valid & ~parity;

  // UNIT
  logic [7:0] address;

  lpc_capture #(
    .TAPS (TAPS)
  ) u_unit (
    .*,
    .sample_valid (accepted),
    .err_valid    (error_word),
    .capture_addr (address)
  );

  // SRAM ADDRESS
  // With A_MEN low the macro does no operation and ignores its address
  // (RM_IHPSG13_1P_256x32_c2_bm_bist datasheet, Operation Tables), so only
  // accesses are compared.
  assign capture_addr = capture_men ? address : '0;

endmodule
