// Drive history and feedback alignment with the integer delay FD and the MU interpolator.
module lpc_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  input  logic        fb_valid,
  input  logic [23:0] fb_data,

  input  logic        sample_valid,    // x[n] in the FIR input register
  input  logic        capture_mark,    // with sample_valid: first sample of a block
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

  // SAMPLE STEPS
  // Step k is high k cycles after the input register took the sample.
  logic [5:2] step;
  logic [5:2] mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      mark <= '0;
    end else begin
      step <= {step[4:2], sample_valid};
      mark <= {mark[4:2], capture_mark};
    end
  end

  // DRIVE HISTORY
  // x[n] is written one cycle before the read at delay D, so D = 0 reads it back.
  logic [7:0] write_pointer;
  logic       pointer_clk;
  logic       address_clk;

  lpc_clock_gate u_write_pointer_gate (
    .clk         (clk),
    .enable      (step[2] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    history_men <= sample_valid | step[2];
    history_wen <= sample_valid;
  end

  // The address loads with every access and also in reset, so that it leaves
  // reset known and never changes between clock edges.
  lpc_clock_gate u_history_addr_gate (
    .clk         (clk),
    .enable      (sample_valid | step[2] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    history_addr <= sample_valid ? write_pointer : write_pointer - delay;
  end

  // FEEDBACK LINE
  logic        fb_shift;
  logic [23:0] fb_sample;
  logic        sample_clk;
  logic        line_clk;
  logic [23:0] feedback [5];

  always_ff @(posedge clk) begin
    fb_shift <= fb_valid & enable;
  end

  lpc_clock_gate u_fb_sample_gate (
    .clk         (clk),
    .enable      (fb_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    fb_sample <= fb_data;
  end

  // The gate also opens in reset, so the line is cleared on clock edges even
  // when the reset was already low at power-up.
  lpc_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (fb_shift | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        feedback[i] <= '0;
      end
    end else begin
      feedback[0] <= fb_sample;
      for (int i = 1; i < 5; i++) begin
        feedback[i] <= feedback[i-1];
      end
    end
  end

  // INTERPOLATOR
  // Formed as 256 * f[FD] + MU * (f[FD+1] - f[FD]), which always fits 16 bits
  // after the shift. Each stage loads in its sample step, and the line that
  // step 2 takes holds every feedback sample that was at the pins up to the
  // sample's own cycle.
  logic [23:0]        near;
  logic [23:0]        far;
  logic signed [11:0] base_i;
  logic signed [11:0] base_q;
  logic signed [12:0] slope_i;
  logic signed [12:0] slope_q;
  logic [7:0]         fraction;
  logic               base_clk;

  assign near = feedback[3'(fine_delay)];
  assign far = feedback[3'(fine_delay) + 3'd1];

  lpc_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (step[2]),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    base_i <= near[23:12];
    base_q <= near[11:0];
    slope_i <= 13'($signed(far[23:12])) - 13'($signed(near[23:12]));
    slope_q <= 13'($signed(far[11:0])) - 13'($signed(near[11:0]));
    fraction <= mu;
  end

  logic signed [11:0] base_i_q;
  logic signed [11:0] base_q_q;
  logic signed [21:0] product_i;
  logic signed [21:0] product_q;
  logic               product_clk;

  lpc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (step[3]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    base_i_q <= base_i;
    base_q_q <= base_q;
    product_i <= slope_i * $signed({1'b0, fraction});
    product_q <= slope_q * $signed({1'b0, fraction});
  end

  logic [21:0] sum_i;
  logic [21:0] sum_q;
  logic [15:0] value_i;
  logic [15:0] value_q;
  logic        value_clk;

  assign sum_i = {{2{base_i_q[11]}}, base_i_q, 8'd0} + product_i;
  assign sum_q = {{2{base_q_q[11]}}, base_q_q, 8'd0} + product_q;

  lpc_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (step[4]),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value_i <= sum_i[19:4];
    value_q <= sum_q[19:4];
  end

  // OUTPUT REGISTER
  logic afb_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      afb_valid <= 1'b0;
      afb_mark <= 1'b0;
    end else begin
      afb_valid <= step[5] & enable;
      afb_mark <= step[5] & mark[5] & enable;
    end
  end

  lpc_clock_gate u_afb_gate (
    .clk         (clk),
    .enable      (step[5] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (afb_clk)
  );

  always_ff @(posedge afb_clk or negedge rst_n) begin
    if (!rst_n) begin
      afb_data <= '0;
    end else begin
      afb_data <= {value_i, value_q};
    end
  end

endmodule
