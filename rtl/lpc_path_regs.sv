// Path registers behind the ring node, with coefficient access through the bank ports.
module lpc_path_regs (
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

  input  logic        mbist,
  input  logic        apply,
  output logic [7:0]  delay,
  output logic [1:0]  fine_delay,
  output logic [7:0]  mu,

  input  logic [3:0]  active_set,
  input  logic [3:0]  update_set,
  input  logic        updating,
  output logic        sets_write,
  output logic [3:0]  sets_active,
  output logic [3:0]  sets_update,

  input  logic        bist_done,
  input  logic [3:0]  bist_fail,       // bank A, bank B, history, capture

  output logic        coef_request,
  output logic        coef_write,
  output logic [2:0]  coef_pair,
  output logic [3:0]  coef_set,
  output logic [63:0] coef_wdata,
  input  logic        coef_done,
  input  logic [63:0] coef_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4C50_5001;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_ALIGN = 8'h01;
  localparam logic [7:0] ADDR_SETS = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_COEF_ADDR = 8'h04;
  localparam logic [7:0] ADDR_COEF_EVEN = 8'h05;
  localparam logic [7:0] ADDR_COEF_ODD = 8'h06;

  // DECODE
  logic coef_register;
  logic error;
  logic memory_access;
  logic register_access;

  assign coef_register = req_addr == ADDR_COEF_ADDR || req_addr == ADDR_COEF_EVEN || req_addr == ADDR_COEF_ODD;

  always_comb begin
    error = 1'b0;
    if (req_addr > ADDR_COEF_ODD) begin
      error = 1'b1;
    end else if (req_write && (req_addr == ADDR_ID || req_addr == ADDR_STATUS)) begin
      error = 1'b1;
    end else if (req_write && req_addr == ADDR_SETS && updating) begin
      error = 1'b1;
    end else if (coef_register && mbist) begin
      error = 1'b1;
    end
  end

  assign memory_access = !error && (req_addr == ADDR_COEF_ODD || (req_addr == ADDR_COEF_EVEN && !req_write));
  assign register_access = req & ~memory_access;

  // SHADOW AND WORKING ALIGN
  logic [7:0] shadow_delay;
  logic [1:0] shadow_fine_delay;
  logic [7:0] shadow_mu;
  logic       shadow_clk;
  logic       working_clk;

  lpc_clock_gate u_shadow_align_gate (
    .clk         (clk),
    .enable      ((req & req_write & ~error & req_addr == ADDR_ALIGN) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_delay <= '0;
      shadow_fine_delay <= '0;
      shadow_mu <= '0;
    end else begin
      shadow_delay <= req_wdata[7:0];
      shadow_fine_delay <= req_wdata[9:8];
      shadow_mu <= req_wdata[23:16];
    end
  end

  lpc_clock_gate u_working_align_gate (
    .clk         (clk),
    .enable      (apply | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (working_clk)
  );

  always_ff @(posedge working_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
      fine_delay <= '0;
      mu <= '0;
    end else begin
      delay <= shadow_delay;
      fine_delay <= shadow_fine_delay;
      mu <= shadow_mu;
    end
  end

  // SETS
  assign sets_write = req & req_write & ~error & req_addr == ADDR_SETS;
  assign sets_active = req_wdata[3:0];
  assign sets_update = req_wdata[11:8];

  // COEFFICIENT ACCESS
  // COEF_ADDR and the staging value are not reset. The ring node holds the
  // write data until the access ends, so the memory word is taken from it.
  logic [31:0] staging;
  logic        staging_clk;

  always_ff @(posedge clk) begin
    if (req && req_write && !error && req_addr == ADDR_COEF_ADDR) begin
      coef_pair <= req_wdata[2:0];
      coef_set <= req_wdata[11:8];
    end
  end

  lpc_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (req & req_write & ~error & req_addr == ADDR_COEF_EVEN),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= req_wdata;
  end

  assign coef_request = req & memory_access;
  assign coef_write = req_write;
  assign coef_wdata = {req_wdata, staging};

  // READ VALUE
  logic [31:0] read_value;

  always_comb begin
    case (req_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_ALIGN: read_value = {8'd0, shadow_mu, 6'd0, shadow_fine_delay, shadow_delay};
      ADDR_SETS: read_value = {20'd0, update_set, 4'd0, active_set};
      ADDR_STATUS: read_value = {24'd0, bist_fail, 2'd0, bist_done, updating};
      ADDR_COEF_ADDR: read_value = {20'd0, coef_set, 5'd0, coef_pair};
      default: read_value = '0;
    endcase
  end

  // RESPONSE
  logic response_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      ack_err <= 1'b0;
    end else begin
      ack <= register_access | coef_done;
      ack_err <= register_access & error;
    end
  end

  lpc_clock_gate u_ack_rdata_gate (
    .clk         (clk),
    .enable      (register_access | coef_done),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (register_access) begin
      ack_rdata <= error || req_write ? 32'd0 : read_value;
    end else begin
      ack_rdata <= req_addr == ADDR_COEF_ODD ? coef_rdata[63:32] : coef_rdata[31:0];
    end
  end

endmodule
