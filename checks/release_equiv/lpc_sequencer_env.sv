// Block sequencer with each error word shown only with its valid, as a partition takes it.
module lpc_sequencer_env #(
  parameter int PATHS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             functional,
  input  logic             adapt,
  output logic             parity,
  input  logic             sample_valid,
  input  logic             sample_gap,
  input  logic             drop,
  output logic             arrival_dirty,
  output logic             capture_start,
  input  logic             capturing,
  input  logic             capture_full,
  input  logic             capture_empty,
  input  logic             block_written,
  input  logic             written_block,
  input  logic             read_block,
  input  logic             read_clean,
  output logic             stream_read,
  output logic [6:0]       stream_index,
  output logic             stream_release,
  input  logic [31:0]      stream_data,
  output logic             block_begin,
  output logic             block_clean,
  input  logic             gradients_done,
  input  logic             update_busy,
  input  logic             commit,
  output logic [PATHS-1:0] path_err_valid,
  output logic [PATHS-1:0] path_err_last,
  output logic [3:0]       path_err_tap [PATHS],
  output logic [6:0]       path_err_index [PATHS],
  output logic [31:0]      path_err_data [PATHS],
  output logic             busy,
  output logic [15:0]      update_cycles
);

  logic [31:0] error_word [PATHS];

  lpc_sequencer #(
    .PATHS (PATHS)
  ) u_unit (
    .*,
    .path_err_data (error_word)
  );

  // ERROR WORDS
  // A partition takes err_data only in a cycle with err_valid (lpc_capture,
  // error input; Redpoll-LPC interface, Path partition ports), so the word is
  // compared only there.
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      path_err_data[p] = path_err_valid[p] ? error_word[p] : '0;
    end
  end

endmodule
