// FIR corrector with two time-multiplexed complex MACs over the drive sample line.
module lpc_fir #(
  parameter int TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        parity,          // 1 in odd cycles
  input  logic        enable,

  input  logic        drv_valid,
  input  logic [31:0] drv_data,
  output logic        cor_valid,
  output logic [31:0] cor_data,

  output logic        sample_valid,    // x[n] in sample_data, one cycle
  output logic [31:0] sample_data,     // held until the next sample

  input  logic [3:0]  active_set,
  output logic        read_request,    // odd cycles: read both banks in the next cycle
  output logic [5:0]  read_address,
  input  logic [63:0] bank_a_rdata,
  input  logic [63:0] bank_b_rdata
);

  localparam int MACS = TAPS / 8;
  localparam int LINE_BITS = $clog2(TAPS);
  localparam int ACC_WIDTH = 36;
  localparam int SUM_WIDTH = ACC_WIDTH + 1 - 14;

  // INPUT REGISTER
  // The sample is held here until the next one, because the line only takes
  // it when the slot starts and the history writes it from here.
  always_ff @(posedge clk) begin
    if (drv_valid) begin
      sample_data <= drv_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= drv_valid & enable;
    end
  end

  // SLOT START
  // A slot starts in the first odd cycle after the input register is loaded,
  // so that its three word reads fall on even cycles.
  logic start_wait;
  logic slot_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_wait <= 1'b0;
    end else begin
      start_wait <= sample_valid & ~parity;
    end
  end

  assign slot_start = (sample_valid & parity) | start_wait;

  // TAP COUNTER
  logic       mac_busy;
  logic [2:0] tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_busy <= 1'b0;
      tap <= '0;
    end else begin
      mac_busy <= slot_start | (mac_busy & tap != 3'd7);
      tap <= mac_busy ? tap + 3'd1 : 3'd0;
    end
  end

  slot_after_mac : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !slot_start || !mac_busy || tap == 3'd7
  ) else $error("slot started while the MACs were busy");

  // COEFFICIENT READS
  // Word 0 of the active set is read in every even cycle outside a slot's
  // word reads, so the read before a slot's first tap is always its first
  // word. The set of that read is kept for the slot's other three words.
  logic [1:0] read_word;
  logic [3:0] slot_set;

  always_comb begin
    if (slot_start) begin
      read_word = 2'd1;
    end else if (mac_busy && tap == 3'd1) begin
      read_word = 2'd2;
    end else if (mac_busy && tap == 3'd3) begin
      read_word = 2'd3;
    end else begin
      read_word = 2'd0;
    end
  end

  assign read_request = enable & parity;
  assign read_address = {read_word == 2'd0 ? active_set : slot_set, read_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_set <= '0;
    end else if (read_request && read_word == 2'd0) begin
      slot_set <= active_set;
    end
  end

  // SAMPLE LINE
  // The line shifts once a slot, at the edge that loads the first tap's
  // operands, so the first tap takes x[n] from the input register and x[n-8]
  // from the line before the shift.
  logic        line_shift;
  logic        line_clk;
  logic [31:0] line [TAPS];

  always_ff @(posedge clk) begin
    line_shift <= slot_start;
  end

  // The gate also opens in reset, so the line is cleared on clock edges even
  // when the reset was already low at power-up.
  lpc_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_shift | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TAPS; i++) begin
        line[i] <= '0;
      end
    end else begin
      line[0] <= sample_data;
      for (int i = 1; i < TAPS; i++) begin
        line[i] <= line[i-1];
      end
    end
  end

  // OPERANDS
  // A word is in the read register only in the even cycle after its read,
  // because odd cycles may read the bank for the update or the ring. Its
  // even tap goes to the operand then and its odd tap one cycle later.
  logic [31:0] sample_operand [MACS];
  logic [31:0] weight_operand [MACS];
  logic [31:0] odd_weight [MACS];
  logic [63:0] bank_rdata [MACS];
  logic        operand_clk;
  logic        odd_weight_clk;
  logic        operand_valid;
  logic        first_operand;

  assign bank_rdata[0] = bank_a_rdata;

  lpc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (mac_busy),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    sample_operand[0] <= tap == 3'd0 ? sample_data : line[LINE_BITS'(tap)];
  end

  if (MACS > 1) begin : g_mac_b_operand
    assign bank_rdata[1] = bank_b_rdata;

    always_ff @(posedge operand_clk) begin
      sample_operand[1] <= tap == 3'd0 ? line[7] : line[{1'b1, tap}];
    end
  end

  lpc_clock_gate u_odd_weight_gate (
    .clk         (clk),
    .enable      (mac_busy & ~tap[0]),
    .test_enable (scan_en),
    .gated_clk   (odd_weight_clk)
  );

  always_ff @(posedge odd_weight_clk) begin
    for (int mac = 0; mac < MACS; mac++) begin
      odd_weight[mac] <= bank_rdata[mac][63:32];
    end
  end

  always_ff @(posedge operand_clk) begin
    for (int mac = 0; mac < MACS; mac++) begin
      weight_operand[mac] <= parity ? odd_weight[mac] : bank_rdata[mac][31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      first_operand <= 1'b0;
    end else begin
      operand_valid <= mac_busy;
      first_operand <= mac_busy & tap == 3'd0;
    end
  end

  // MACS
  // MAC A starts its sum at 2^13, which rounds the output.
  logic signed [ACC_WIDTH-1:0] acc_i [MACS];
  logic signed [ACC_WIDTH-1:0] acc_q [MACS];

  for (genvar mac = 0; mac < MACS; mac++) begin : g_mac
    lpc_cmac #(
      .ACC_WIDTH (ACC_WIDTH),
      .ROUND     (mac == 0 ? 1 << 13 : 0)
    ) u_mac (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .sample  (sample_operand[mac]),
      .weight  (weight_operand[mac]),
      .valid   (operand_valid),
      .first   (first_operand),
      .acc_i   (acc_i[mac]),
      .acc_q   (acc_q[mac])
    );
  end

  // SLOT END
  // The last sum leaves the MACs four cycles after the last tap. A slot that
  // started late (odd sample cycle) goes out one cycle after the sum and an
  // early one two cycles after, so every output is 15 edges after its input.
  logic [3:0] done_line;
  logic       late_slot;
  logic       late_done;
  logic [1:0] output_line;
  logic       output_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_line <= '0;
      late_slot <= 1'b0;
      late_done <= 1'b0;
      output_line <= '0;
    end else begin
      done_line <= {done_line[2:0], mac_busy & tap == 3'd7};
      if (slot_start) begin
        late_slot <= start_wait;
      end
      if (mac_busy && tap == 3'd7) begin
        late_done <= late_slot;
      end
      output_line <= {output_line[0], done_line[3]};
    end
  end

  assign output_load = late_done ? output_line[0] : output_line[1];

  // SUM OF MACS
  logic signed [ACC_WIDTH:0]  total_i;
  logic signed [ACC_WIDTH:0]  total_q;
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;

  always_comb begin
    total_i = (ACC_WIDTH + 1)'(acc_i[0]);
    total_q = (ACC_WIDTH + 1)'(acc_q[0]);
    for (int mac = 1; mac < MACS; mac++) begin
      total_i = total_i + (ACC_WIDTH + 1)'(acc_i[mac]);
      total_q = total_q + (ACC_WIDTH + 1)'(acc_q[mac]);
    end
  end

  always_ff @(posedge clk) begin
    if (done_line[3]) begin
      sum_i <= total_i[ACC_WIDTH:14];
      sum_q <= total_q[ACC_WIDTH:14];
    end
  end

  // OUTPUT REGISTER
  // A slot in flight when mbist_mode rises may have lost its reads to BIST,
  // so its output is dropped, and the data keeps the last output's value.
  function automatic logic [15:0] saturate(input logic signed [SUM_WIDTH-1:0] value);
    if (value > 32767) begin
      return 16'h7FFF;
    end else if (value < -32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_valid <= 1'b0;
      cor_data <= '0;
    end else begin
      cor_valid <= output_load & enable;
      if (output_load && enable) begin
        cor_data <= {saturate(sum_i), saturate(sum_q)};
      end
    end
  end

endmodule
