// Cross-path update that turns each tap's four gradients into the four paths' deltas, and the commit.
module lpc_xupdate #(
  parameter int PATHS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             functional,

  input  logic [PATHS-1:0] path_grad_valid,
  input  logic [47:0]      path_grad_data [PATHS],

  input  logic [31:0]      couple [PATHS*PATHS],    // C[p][q] at 4p+q
  input  logic [4:0]       step,

  input  logic             block_begin,
  input  logic             block_clean,
  output logic             gradients_done,          // the last tap's gradients have arrived
  output logic             update_busy,
  output logic             commit,                  // to the control tree
  output logic             discard,

  output logic [PATHS-1:0] path_upd_valid,
  output logic [3:0]       path_upd_tap [PATHS],
  output logic [31:0]      path_upd_data [PATHS]
);

  localparam int LAST_TAP = 15;

  // Cycles from the last delta at the partition pins to the commit register,
  // which reaches the pins 2 cycles later, at least 16 after the delta.
  localparam logic [4:0] COMMIT_WAIT = 5'd16;

  // RECEIVE REGISTERS
  logic [PATHS-1:0] grad_valid;
  logic [47:0]      grad_data [PATHS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grad_valid <= '0;
    end else begin
      grad_valid <= path_grad_valid;
    end
  end

  // One gate per word, so the valid pin loads only the gate and grad_valid.
  logic [PATHS-1:0] grad_clk;

  for (genvar p = 0; p < PATHS; p++) begin : g_grad
    lpc_clock_gate u_grad_gate (
      .clk         (clk),
      .enable      (path_grad_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (grad_clk[p])
    );

    // A word of its own in each block, since one array written under four
    // gated clocks reads as a memory with four write clocks, which no
    // formal model of the RTL takes.
    logic [47:0] word;

    always_ff @(posedge grad_clk[p]) begin
      word <= path_grad_data[p];
    end

    assign grad_data[p] = word;
  end

  // BLOCK
  logic       block_active;
  logic       clean;
  logic [3:0] tap_count;
  logic       arrival;
  logic       last_arrival;
  logic       running;
  logic [5:0] product;
  logic [3:0] run_tap;
  logic       run_last;
  logic       commit_pending;
  logic [4:0] commit_count;
  logic       launch_last;

  assign arrival = grad_valid[0] && block_active && functional;
  assign last_arrival = arrival && tap_count == 4'(LAST_TAP);
  assign update_busy = block_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_active <= 1'b0;
      clean <= 1'b0;
      tap_count <= '0;
      running <= 1'b0;
      product <= '0;
      run_tap <= '0;
      run_last <= 1'b0;
      commit_pending <= 1'b0;
      commit_count <= '0;
      commit <= 1'b0;
      discard <= 1'b0;
      gradients_done <= 1'b0;
    end else begin
      commit <= 1'b0;
      discard <= 1'b0;
      gradients_done <= last_arrival;

      if (block_begin) begin
        block_active <= 1'b1;
        clean <= block_clean;
        tap_count <= '0;
      end

      if (arrival) begin
        tap_count <= tap_count + 4'd1;
      end

      if (arrival && clean) begin
        running <= 1'b1;
        product <= '0;
        run_tap <= tap_count;
        run_last <= tap_count == 4'(LAST_TAP);
      end else if (running) begin
        product <= product + 6'd1;
        if (product == 6'd63) begin
          running <= 1'b0;
        end
      end

      if (last_arrival && !clean) begin
        block_active <= 1'b0;
        discard <= 1'b1;
      end

      if (launch_last) begin
        commit_pending <= 1'b1;
        commit_count <= COMMIT_WAIT;
      end else if (commit_pending) begin
        commit_count <= commit_count - 5'd1;
        if (commit_count == 5'd1) begin
          commit_pending <= 1'b0;
          block_active <= 1'b0;
          commit <= functional;
        end
      end
    end
  end

  // OPERANDS
  // Product number: path p in [5:4], source q in [3:2], term in [1:0].
  //   term 0: Ci*gi to I    term 1: -Cq*gq to I
  //   term 2: Ci*gq to Q    term 3:  Cq*gi to Q
  logic [1:0]  product_path;
  logic [1:0]  product_source;
  logic [1:0]  product_term;
  logic [31:0] product_couple;
  logic [47:0] product_grad;

  assign product_path = product[5:4];
  assign product_source = product[3:2];
  assign product_term = product[1:0];
  assign product_grad = grad_data[product_source];

  // HELD ROW AND STEP
  // The working copies can change at any edge. Each delta reads C[p][0]
  // at its first product and holds its row of C and S from that edge, so
  // it uses one C and one S. S is held per path parity, because a delta's
  // shift comes 3 cycles after the next delta has started.
  logic        delta_start;
  logic        held_clk;
  logic [31:0] held_row [PATHS];
  logic [4:0]  held_step [2];

  assign delta_start = running && product[3:0] == 4'd0;

  lpc_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (delta_start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int q = 0; q < PATHS; q++) begin
      held_row[q] <= couple[{product_path, 2'(q)}];
    end
    held_step[product_path[0]] <= step;
  end

  assign product_couple = product[3:0] == 4'd0 ? couple[{product_path, 2'd0}] : held_row[product_source];

  logic               operand_valid;
  logic [1:0]         operand_path;
  logic               operand_quadrature;
  logic               operand_negate;
  logic               operand_first;
  logic               operand_last;
  logic signed [15:0] operand_couple;
  logic signed [23:0] operand_grad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_path <= '0;
      operand_quadrature <= 1'b0;
      operand_negate <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand_valid <= running;
      operand_path <= product_path;
      operand_quadrature <= product_term[1];
      operand_negate <= product_term == 2'd1;
      operand_first <= product_source == 2'd0 && !product_term[0];
      operand_last <= product_source == 2'd3 && product_term == 2'd3;
    end
  end

  logic operand_clk;

  lpc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_couple <= product_term[0] ? product_couple[15:0] : product_couple[31:16];
    if (product_term == 2'd1 || product_term == 2'd2) begin
      operand_grad <= product_grad[23:0];
    end else begin
      operand_grad <= product_grad[47:24];
    end
  end

  // PARTIAL PRODUCTS
  // The 16x24 product is split at bit 12 of the gradient, so each stage
  // holds no more than a 16x16 multiply.
  logic               partial_valid;
  logic [1:0]         partial_path;
  logic               partial_quadrature;
  logic               partial_negate;
  logic               partial_first;
  logic               partial_last;
  logic signed [27:0] partial_high;
  logic signed [28:0] partial_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_path <= '0;
      partial_quadrature <= 1'b0;
      partial_negate <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
      partial_path <= operand_path;
      partial_quadrature <= operand_quadrature;
      partial_negate <= operand_negate;
      partial_first <= operand_first;
      partial_last <= operand_last;
    end
  end

  logic partial_clk;

  lpc_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_high <= operand_couple * signed'(operand_grad[23:12]);
    partial_low <= operand_couple * signed'({1'b0, operand_grad[11:0]});
  end

  // FULL PRODUCT
  logic               full_valid;
  logic [1:0]         full_path;
  logic               full_quadrature;
  logic               full_negate;
  logic               full_first;
  logic               full_last;
  logic signed [39:0] full_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_valid <= 1'b0;
      full_path <= '0;
      full_quadrature <= 1'b0;
      full_negate <= 1'b0;
      full_first <= 1'b0;
      full_last <= 1'b0;
    end else begin
      full_valid <= partial_valid;
      full_path <= partial_path;
      full_quadrature <= partial_quadrature;
      full_negate <= partial_negate;
      full_first <= partial_first;
      full_last <= partial_last;
    end
  end

  logic full_clk;

  lpc_clock_gate u_full_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (full_clk)
  );

  always_ff @(posedge full_clk) begin
    full_product <= (40'(partial_high) <<< 12) + 40'(partial_low);
  end

  // SUMS OVER Q
  logic               sum_done;
  logic [1:0]         sum_path;
  logic signed [42:0] sum_i;
  logic signed [42:0] sum_q;
  logic signed [42:0] sum_old;
  logic signed [42:0] sum_new;

  // A negated term is never the first of its sum.
  assign sum_old = full_first ? 43'sd0 : (full_quadrature ? sum_q : sum_i);
  assign sum_new = full_negate ? sum_old - 43'(full_product) : sum_old + 43'(full_product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
      sum_path <= '0;
    end else begin
      sum_done <= full_valid && full_last;
      sum_path <= full_path;
    end
  end

  logic sum_i_clk;
  logic sum_q_clk;

  lpc_clock_gate u_sum_i_gate (
    .clk         (clk),
    .enable      (full_valid && !full_quadrature),
    .test_enable (scan_en),
    .gated_clk   (sum_i_clk)
  );

  lpc_clock_gate u_sum_q_gate (
    .clk         (clk),
    .enable      (full_valid && full_quadrature),
    .test_enable (scan_en),
    .gated_clk   (sum_q_clk)
  );

  always_ff @(posedge sum_i_clk) begin
    sum_i <= sum_new;
  end

  always_ff @(posedge sum_q_clk) begin
    sum_q <= sum_new;
  end

  // STEP SHIFT
  // The next path's first term overwrites sum_i one cycle after sum_done,
  // so both sums are taken in that cycle.
  logic               shift_valid;
  logic [1:0]         shift_path;
  logic signed [28:0] shift_i;
  logic signed [28:0] shift_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
      shift_path <= '0;
    end else begin
      shift_valid <= sum_done;
      shift_path <= sum_path;
    end
  end

  logic shift_clk;

  lpc_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (sum_done),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_i <= 29'(sum_i >>> 14) >>> held_step[sum_path[0]];
    shift_q <= 29'(sum_q >>> 14) >>> held_step[sum_path[0]];
  end

  // DELTA LAUNCH
  // One register set per partition, above its north pins.
  function automatic logic [15:0] saturate29(input logic signed [28:0] value);
    if (value > 29'sd32767) begin
      return 16'h7FFF;
    end else if (value < -29'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  assign launch_last = shift_valid && shift_path == 2'(PATHS - 1) && run_last;

  logic [PATHS-1:0] launch;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      launch[p] = shift_valid && shift_path == 2'(p);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_upd_valid <= '0;
    end else begin
      path_upd_valid <= launch & {PATHS{functional}};
    end
  end

  // Each word's gate opens on its path select, the data input of
  // path_upd_valid. A gate on the valid itself would open one word late.
  logic [PATHS-1:0] launch_clk;

  for (genvar p = 0; p < PATHS; p++) begin : g_launch
    lpc_clock_gate u_upd_gate (
      .clk         (clk),
      .enable      (launch[p] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (launch_clk[p])
    );

    always_ff @(posedge launch_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        path_upd_tap[p] <= '0;
      end else begin
        path_upd_tap[p] <= run_tap;
      end
    end

    always_ff @(posedge launch_clk[p]) begin
      path_upd_data[p] <= {saturate29(shift_i), saturate29(shift_q)};
    end
  end

  // HAZARDS
  gradients_between_runs : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !arrival || !(running || operand_valid || partial_valid || full_valid || sum_done || shift_valid)
  ) else $error("gradients arrived while the previous tap was in the multiplier");

  paths_together : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    grad_valid == '0 || grad_valid == '1
  ) else $error("gradients of the paths not in the same cycle");

endmodule
