// Alignment with the history address shown only where the macro takes it.
module lpc_align_env (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        fb_valid,
  input  logic [23:0] fb_data,
  input  logic        sample_valid,
  input  logic        capture_mark,
  input  logic [7:0]  delay,
  input  logic [1:0]  fine_delay,
  input  logic [7:0]  mu,
  output logic        afb_valid,
  output logic        afb_mark,
  output logic [31:0] afb_data,
  output logic        history_men,
  output logic        history_wen,
  output logic [7:0]  history_addr
);

  // UNIT
  logic [7:0] address;

  lpc_align u_unit (
    .*,
    .history_addr (address)
  );

  // SRAM ADDRESS
  // With A_MEN low the macro does no operation and ignores its address
  // (RM_IHPSG13_1P_256x32_c2_bm_bist datasheet, Operation Tables), so only
  // accesses are compared.
  assign history_addr = history_men ? address : '0;

endmodule
