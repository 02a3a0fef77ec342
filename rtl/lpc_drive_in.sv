// Drive-input register, accepted-sample rule and balanced drive broadcast to the partitions.
module lpc_drive_in #(
  parameter int PATHS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             drv_valid,
  input  logic [31:0]      drv_data,

  input  logic             mbist,            // synchronized mbist_mode
  output logic             functional,

  output logic             sample_valid,     // accepted sample, first broadcast stage
  output logic [31:0]      sample_data,
  output logic             sample_gap,
  output logic             drop,

  output logic [PATHS-1:0] path_drv_valid,
  output logic [31:0]      path_drv_data [PATHS]
);

  // INPUT REGISTER
  logic        input_valid;
  logic [31:0] input_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= drv_valid;
    end
  end

  // Enabled straight from the port, because only a word with drv_valid is ever accepted.
  logic input_clk;

  lpc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (drv_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= drv_data;
  end

  // IDLE AFTER BIST
  // Any cycle of mbist_mode counts, whether or not a BIST started, so the
  // top stays idle until the next reset exactly when the partitions do.
  logic mbist_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_seen <= 1'b0;
    end else if (mbist) begin
      mbist_seen <= 1'b1;
    end
  end

  assign functional = !mbist && !mbist_seen;

  // ACCEPT RULE
  // interval counts the cycles since the last accepted sample and stops at
  // 9, which stands for any gap. It starts there, so the first sample after
  // reset is accepted.
  localparam logic [3:0] GAP = 4'd9;

  logic [3:0] interval;
  logic       early;
  logic       accept;

  assign early = interval < 4'd8;
  assign accept = input_valid && functional && !early;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= GAP;
    end else if (accept) begin
      interval <= 4'd1;
    end else if (interval != GAP) begin
      interval <= interval + 4'd1;
    end
  end

  // BROADCAST STAGE 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_gap <= 1'b0;
      drop <= 1'b0;
    end else begin
      sample_valid <= accept;
      sample_gap <= accept && interval == GAP;
      drop <= input_valid && functional && early;
    end
  end

  logic sample_clk;

  lpc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_data <= input_data;
  end

  // BROADCAST STAGE 2
  // One register set per partition, placed at its drive pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_drv_valid <= '0;
    end else begin
      path_drv_valid <= {PATHS{sample_valid}};
    end
  end

  // The gates open on sample_valid, the data input of path_drv_valid, so the
  // word loads on the same edge as its valid.
  logic [PATHS-1:0] broadcast_clk;

  for (genvar p = 0; p < PATHS; p++) begin : g_broadcast
    lpc_clock_gate u_drv_gate (
      .clk         (clk),
      .enable      (sample_valid),
      .test_enable (scan_en),
      .gated_clk   (broadcast_clk[p])
    );

    always_ff @(posedge broadcast_clk[p]) begin
      path_drv_data[p] <= sample_data;
    end
  end

endmodule
