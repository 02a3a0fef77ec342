// Feedback mixer that weights and sums the four aligned feedbacks into the combined estimate.
module lpc_mixer #(
  parameter int PATHS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [PATHS-1:0] path_afb_valid,
  input  logic [PATHS-1:0] path_afb_mark,
  input  logic [31:0]      path_afb_data [PATHS],

  input  logic [31:0]      weight [PATHS],
  input  logic             weight_hold,      // the error stage reads x[n - DREF] at the end of this cycle
  input  logic             arrival_dirty,    // sample arriving now is not clean

  output logic             arrival,          // afb of one sample in the receive registers
  output logic             est_valid,
  output logic             est_mark,
  output logic             est_dirty,
  output logic [31:0]      est_data
);

  // RECEIVE REGISTERS
  // The data is held until the next sample, because the products read it for 8 cycles.
  logic [PATHS-1:0] afb_valid;
  logic [PATHS-1:0] afb_mark;
  logic [31:0]      afb_data [PATHS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      afb_valid <= '0;
      afb_mark <= '0;
    end else begin
      afb_valid <= path_afb_valid;
      afb_mark <= path_afb_mark;
    end
  end

  // One gate per word, so the valid pin loads only the gate and afb_valid.
  logic [PATHS-1:0] afb_clk;

  for (genvar p = 0; p < PATHS; p++) begin : g_afb
    lpc_clock_gate u_afb_gate (
      .clk         (clk),
      .enable      (path_afb_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (afb_clk[p])
    );

    // A word of its own in each block, since one array written under four
    // gated clocks reads as a memory with four write clocks, which no
    // formal model of the RTL takes.
    logic [31:0] word;

    always_ff @(posedge afb_clk[p]) begin
      word <= path_afb_data[p];
    end

    assign afb_data[p] = word;
  end

  assign arrival = afb_valid[0];

  // STEP COUNTER
  // Step j takes path j/2, the I part of the sum on even steps and the Q
  // part on odd ones. Two multipliers do all 16 real products in 8 cycles.
  logic [2:0] step_count;
  logic [2:0] step;
  logic       step_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= '0;
    end else if (arrival) begin
      step_count <= 3'd1;
    end else if (step_count != 3'd0) begin
      step_count <= step_count + 3'd1;
    end
  end

  assign step = arrival ? 3'd0 : step_count;
  assign step_valid = arrival || step_count != 3'd0;

  // SAMPLE FLAGS
  // Taken again at the last step, because the next sample can arrive
  // before this one leaves the pipeline.
  logic sample_mark;
  logic sample_dirty;
  logic tail_mark;
  logic tail_dirty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_mark <= 1'b0;
      sample_dirty <= 1'b0;
      tail_mark <= 1'b0;
      tail_dirty <= 1'b0;
    end else begin
      if (arrival) begin
        sample_mark <= afb_mark[0];
        sample_dirty <= arrival_dirty;
      end
      if (step_count == 3'd7) begin
        tail_mark <= sample_mark;
        tail_dirty <= sample_dirty;
      end
    end
  end

  // OPERANDS
  logic               operand_valid;
  logic               operand_quadrature;
  logic               operand_first;
  logic               operand_last;
  logic signed [15:0] operand_weight_i;
  logic signed [15:0] operand_weight_q;
  logic signed [15:0] operand_afb_a;
  logic signed [15:0] operand_afb_b;

  logic [1:0]  step_path;
  logic [31:0] step_afb;
  logic [31:0] step_weight;

  assign step_path = step[2:1];
  assign step_afb = afb_data[step_path];

  // HELD WEIGHTS
  // A working weight can change at any edge. All four are held at the edge
  // at which the error stage issues its read of x[n - DREF] with the working
  // DREF, the edge at which the receive registers load afb[n], so that every
  // error sample uses the weights and DREF of one moment. The strobe is the
  // error stage's own, a register of the top: the partition's afb_valid pin
  // would leave its port budget too little for a clock gate. The next
  // sample's hold comes after step 6's read, the last of a sample.
  logic [31:0] held_weight [PATHS];
  logic        held_clk;

  lpc_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (weight_hold),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int p = 0; p < PATHS; p++) begin
      held_weight[p] <= weight[p];
    end
  end

  assign step_weight = held_weight[step_path];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_quadrature <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand_valid <= step_valid;
      operand_quadrature <= step[0];
      operand_first <= step_path == 2'd0;
      operand_last <= step == 3'd7;
    end
  end

  logic operand_clk;
  logic weight_clk;

  lpc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  // The weight loads on even steps only, so the Q part of a path reuses
  // the weight of its I part.
  lpc_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (step_valid && !step[0]),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  // I: Wi*ai - Wq*aq, Q: Wi*aq + Wq*ai
  always_ff @(posedge weight_clk) begin
    operand_weight_i <= step_weight[31:16];
    operand_weight_q <= step_weight[15:0];
  end

  always_ff @(posedge operand_clk) begin
    operand_afb_a <= step[0] ? step_afb[15:0] : step_afb[31:16];
    operand_afb_b <= step[0] ? step_afb[31:16] : step_afb[15:0];
  end

  // PRODUCTS
  logic               product_valid;
  logic               product_quadrature;
  logic               product_first;
  logic               product_last;
  logic signed [31:0] product_a;
  logic signed [31:0] product_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_quadrature <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      product_quadrature <= operand_quadrature;
      product_first <= operand_first;
      product_last <= operand_last;
    end
  end

  logic product_clk;

  lpc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_a <= operand_weight_i * operand_afb_a;
    product_b <= operand_weight_q * operand_afb_b;
  end

  // COMPLEX TERM
  logic               term_valid;
  logic               term_quadrature;
  logic               term_first;
  logic               term_last;
  logic signed [32:0] term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_quadrature <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_valid <= product_valid;
      term_quadrature <= product_quadrature;
      term_first <= product_first;
      term_last <= product_last;
    end
  end

  logic term_clk;

  lpc_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    if (product_quadrature) begin
      term <= 33'(product_a) + 33'(product_b);
    end else begin
      term <= 33'(product_a) - 33'(product_b);
    end
  end

  // SUMS
  logic               sum_done;
  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= term_valid && term_last;
    end
  end

  logic sum_i_clk;
  logic sum_q_clk;

  lpc_clock_gate u_sum_i_gate (
    .clk         (clk),
    .enable      (term_valid && !term_quadrature),
    .test_enable (scan_en),
    .gated_clk   (sum_i_clk)
  );

  lpc_clock_gate u_sum_q_gate (
    .clk         (clk),
    .enable      (term_valid && term_quadrature),
    .test_enable (scan_en),
    .gated_clk   (sum_q_clk)
  );

  always_ff @(posedge sum_i_clk) begin
    sum_i <= term_first ? 35'(term) : sum_i + 35'(term);
  end

  always_ff @(posedge sum_q_clk) begin
    sum_q <= term_first ? 35'(term) : sum_q + 35'(term);
  end

  // ESTIMATE
  function automatic logic [15:0] round_saturate(input logic signed [34:0] sum);
    logic signed [35:0] rounded;
    logic signed [21:0] scaled;
    rounded = 36'(sum) + 36'sd8192;
    scaled = 22'(rounded >>> 14);
    if (scaled > 22'sd32767) begin
      return 16'h7FFF;
    end else if (scaled < -22'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
      est_mark <= 1'b0;
      est_dirty <= 1'b0;
    end else begin
      est_valid <= sum_done;
      if (sum_done) begin
        est_mark <= tail_mark;
        est_dirty <= tail_dirty;
      end
    end
  end

  logic estimate_clk;

  lpc_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (sum_done),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    est_data <= {round_saturate(sum_i), round_saturate(sum_q)};
  end

  // HAZARDS
  // The receive registers, the held weights and the flags serve one sample for 8 cycles.
  arrival_spacing : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !arrival || step_count == 3'd0
  ) else $error("aligned feedback less than 8 cycles after the previous one");

  paths_together : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    afb_valid == '0 || (afb_valid == '1 && (afb_mark == '0 || afb_mark == '1))
  ) else $error("aligned feedback of the paths not in the same cycle or not marked alike");

endmodule
