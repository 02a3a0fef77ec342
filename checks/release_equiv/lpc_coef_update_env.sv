// Coefficient bank ports with each address and the write word shown only where a macro takes them.
module lpc_coef_update_env (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        parity,
  input  logic        enable,
  input  logic        fir_read,
  input  logic [5:0]  fir_address,
  input  logic        upd_valid,
  input  logic [3:0]  upd_tap,
  input  logic [31:0] upd_data,
  input  logic        commit,
  input  logic        sets_write,
  input  logic [3:0]  sets_active,
  input  logic [3:0]  sets_update,
  output logic [3:0]  active_set,
  output logic [3:0]  update_set,
  output logic        updating,
  input  logic        coef_request,
  input  logic        coef_write,
  input  logic [2:0]  coef_pair,
  input  logic [3:0]  coef_set,
  input  logic [63:0] coef_wdata,
  output logic        coef_done,
  output logic [63:0] coef_rdata,
  output logic        bank_a_men,
  output logic        bank_a_wen,
  output logic [5:0]  bank_a_addr,
  output logic        bank_b_men,
  output logic        bank_b_wen,
  output logic [5:0]  bank_b_addr,
  output logic [63:0] bank_wdata,
  input  logic [63:0] bank_a_rdata,
  input  logic [63:0] bank_b_rdata
);

  logic [5:0]  address_a;
  logic [5:0]  address_b;
  logic [63:0] word;

  lpc_coef_update u_unit (
    .*,
    .bank_a_addr (address_a),
    .bank_b_addr (address_b),
    .bank_wdata  (word)
  );

  // SRAM PINS
  // With A_MEN low a macro does no operation, and it writes its data only
  // with A_WEN high as well (RM_IHPSG13_1P_64x64_c2_bm_bist datasheet,
  // Operation Tables), so only what a bank takes is compared. Both banks
  // share the write word.
  assign bank_a_addr = bank_a_men ? address_a : '0;
  assign bank_b_addr = bank_b_men ? address_b : '0;
  assign bank_wdata = (bank_a_men & bank_a_wen) | (bank_b_men & bank_b_wen) ? word : '0;

endmodule
