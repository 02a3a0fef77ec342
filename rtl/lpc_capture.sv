// Capture of the aligned drive in two blocks and the correlator that forms g[k].
module lpc_capture #(
  parameter int TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        parity,          // 1 in odd cycles
  input  logic        enable,

  input  logic        capture_start,   // blk_start, one cycle after the pin
  input  logic        sample_valid,
  output logic        capture_mark,    // with sample_valid: first sample of a block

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

  localparam int FIRST_INDEX = 15;
  localparam int LAST_INDEX = 127;

  // BLOCK COUNTERS
  // Block number in bit 0 and wrap in bit 1: equal is empty, equal blocks
  // with different wraps is full.
  logic [1:0] write_count;
  logic [1:0] read_count;
  logic       full;

  assign full = (write_count ^ read_count) == 2'b10;

  // WRITER
  // Samples that enter the input register from 2 cycles after blk_start was
  // at the pin are captured, so arming waits one more cycle.
  logic       start_delayed;
  logic       armed;
  logic       capturing;
  logic [6:0] write_index;
  logic       take;
  logic [7:0] write_slot;
  logic       write_final;
  logic       arm;

  assign take = sample_valid & (armed | capturing);
  assign arm = start_delayed & ~capturing & ~full;
  assign capture_mark = sample_valid & armed;

  capture_start_free : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !capture_start || !full
  ) else $error("capture started with both blocks full");

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
      armed <= 1'b0;
      capturing <= 1'b0;
      write_index <= '0;
      write_final <= 1'b0;
    end else begin
      start_delayed <= capture_start;
      if (arm) begin
        armed <= 1'b1;
        write_index <= '0;
      end else if (take) begin
        armed <= 1'b0;
        capturing <= write_index != 7'(LAST_INDEX);
        write_index <= write_index + 7'd1;
        write_final <= write_index == 7'(LAST_INDEX);
      end
    end
  end

  logic slot_clk;

  lpc_clock_gate u_write_slot_gate (
    .clk         (clk),
    .enable      ((take & ~arm) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else begin
      write_slot <= {write_count[0], write_index};
    end
  end

  // The history read data holds a[n] from 4 cycles after the sample until
  // the next sample, and the write takes the first odd cycle after that.
  logic [3:1] write_step;
  logic       write_wait;
  logic       write_issue;

  assign write_issue = ~parity & (write_step[3] | write_wait);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_step <= '0;
      write_wait <= 1'b0;
      write_count <= '0;
    end else begin
      write_step <= {write_step[2:1], take};
      write_wait <= parity & write_step[3];
      if (write_issue && write_final) begin
        write_count <= write_count + 2'd1;
      end
    end
  end

  // ERROR INPUT
  logic        err_valid_q;
  logic        err_last_q;
  logic [3:0]  err_tap_q;
  logic [6:0]  err_index_q;
  logic [31:0] err_data_q;
  logic        input_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid_q <= 1'b0;
    end else begin
      err_valid_q <= err_valid & enable;
    end
  end

  lpc_clock_gate u_error_input_gate (
    .clk         (clk),
    .enable      (err_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    err_last_q <= err_last;
    err_tap_q <= err_tap;
    err_index_q <= err_index;
    err_data_q <= err_data;
  end

  // CORRELATOR READS
  // a[n0+i-k] is read in the first even cycle after the word arrives. After
  // the last word of the last tap the block is released.
  logic       read_wait;
  logic       read_issue;
  logic [7:0] read_direct;
  logic [7:0] read_held;

  assign read_direct = {read_count[0], err_index_q - 7'(err_tap_q)};
  assign read_issue = parity & (err_valid_q | read_wait);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      read_count <= '0;
    end else begin
      read_wait <= ~parity & err_valid_q;
      if (err_valid_q && err_last_q && err_tap_q == 4'(TAPS - 1)) begin
        read_count <= read_count + 2'd1;
      end
    end
  end

  // CAPTURE PORT
  // Set up in odd cycles for the correlator read of the next even cycle, and
  // in even cycles for the capture write of the next odd cycle.
  always_ff @(posedge clk) begin
    if (parity) begin
      capture_men <= read_issue;
      capture_wen <= 1'b0;
    end else begin
      capture_men <= write_issue;
      capture_wen <= 1'b1;
    end
  end

  // The address loads with every access and also in reset, so that it leaves
  // reset known and never changes between clock edges.
  logic address_clk;

  lpc_clock_gate u_capture_addr_gate (
    .clk         (clk),
    .enable      (read_issue | write_issue | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (parity) begin
      capture_addr <= read_wait ? read_held : read_direct;
    end else begin
      capture_addr <= write_slot;
    end
  end

  // WORD STEPS
  // Step k is high k cycles after the word was at the pins.
  logic [9:2]  word_step;
  logic [9:2]  word_first;
  logic [10:2] word_last;
  logic        word_active;
  logic        step_clk;

  // The steps only change while a word is in flight, and word_last reaches
  // one stage further than word_step.
  assign word_active = err_valid_q | (|word_step) | word_last[10];

  lpc_clock_gate u_word_step_gate (
    .clk         (clk),
    .enable      (word_active | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_step <= '0;
      word_first <= '0;
      word_last <= '0;
    end else begin
      word_step <= {word_step[8:2], err_valid_q};
      word_first <= {word_first[8:2], err_valid_q && err_index_q == 7'(FIRST_INDEX)};
      word_last <= {word_last[9:2], err_valid_q && err_last_q};
    end
  end

  // HELD WORD
  logic [31:0] error_hold;
  logic        held_clk;

  lpc_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (err_valid_q),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    read_held <= read_direct;
    error_hold <= err_data_q;
  end

  // OPERANDS
  // The read data is there in step 5 whatever the word's parity, and only
  // until step 6, when the next word's data can arrive. Both operands are
  // held for steps 6 and 7, in which two multipliers form the four products,
  // with the halves of e swapped for the second step. Words come at most
  // every second cycle, so e waits in two stages before that.
  logic [31:0] error_wait;
  logic [31:0] error_operand;
  logic [31:0] aligned_operand;
  logic        error_wait_clk;
  logic        error_operand_clk;
  logic        aligned_operand_clk;

  lpc_clock_gate u_error_wait_gate (
    .clk         (clk),
    .enable      (word_step[3]),
    .test_enable (scan_en),
    .gated_clk   (error_wait_clk)
  );

  always_ff @(posedge error_wait_clk) begin
    error_wait <= error_hold;
  end

  lpc_clock_gate u_error_operand_gate (
    .clk         (clk),
    .enable      (word_step[5] | word_step[6]),
    .test_enable (scan_en),
    .gated_clk   (error_operand_clk)
  );

  always_ff @(posedge error_operand_clk) begin
    if (word_step[5]) begin
      error_operand <= error_wait;
    end else begin
      error_operand <= {error_operand[15:0], error_operand[31:16]};
    end
  end

  lpc_clock_gate u_aligned_operand_gate (
    .clk         (clk),
    .enable      (word_step[5]),
    .test_enable (scan_en),
    .gated_clk   (aligned_operand_clk)
  );

  always_ff @(posedge aligned_operand_clk) begin
    aligned_operand <= capture_rdata;
  end

  // PRODUCTS
  // e * conj(a): steps 6 and 7 give ei*ai and eq*aq, then eq*ai and ei*aq.
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic signed [32:0] term;
  logic               product_clk;
  logic               term_clk;

  lpc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (word_step[6] | word_step[7]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_i <= $signed(error_operand[31:16]) * $signed(aligned_operand[31:16]);
    product_q <= $signed(error_operand[15:0]) * $signed(aligned_operand[15:0]);
  end

  lpc_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (word_step[7] | word_step[8]),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    if (word_step[8]) begin
      term <= 33'(product_i) - 33'(product_q);
    end else begin
      term <= 33'(product_i) + 33'(product_q);
    end
  end

  // SUMS
  // 113 terms of at most 2^31 need 39 bits, so G >>> 16 always fits 24 bits.
  localparam int ACC_WIDTH = 40;

  logic signed [ACC_WIDTH-1:0] acc_i;
  logic signed [ACC_WIDTH-1:0] acc_q;
  logic                        acc_i_clk;
  logic                        acc_q_clk;

  lpc_clock_gate u_acc_i_gate (
    .clk         (clk),
    .enable      (word_step[8]),
    .test_enable (scan_en),
    .gated_clk   (acc_i_clk)
  );

  always_ff @(posedge acc_i_clk) begin
    acc_i <= (word_first[8] ? '0 : acc_i) + ACC_WIDTH'(term);
  end

  lpc_clock_gate u_acc_q_gate (
    .clk         (clk),
    .enable      (word_step[9]),
    .test_enable (scan_en),
    .gated_clk   (acc_q_clk)
  );

  always_ff @(posedge acc_q_clk) begin
    acc_q <= (word_first[9] ? '0 : acc_q) + ACC_WIDTH'(term);
  end

  // GRADIENT OUTPUT
  logic grad_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grad_valid <= 1'b0;
    end else begin
      grad_valid <= word_last[10] & enable;
    end
  end

  lpc_clock_gate u_grad_gate (
    .clk         (clk),
    .enable      (word_last[10] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (grad_clk)
  );

  always_ff @(posedge grad_clk or negedge rst_n) begin
    if (!rst_n) begin
      grad_data <= '0;
    end else begin
      grad_data <= {acc_i[ACC_WIDTH-1:16], acc_q[ACC_WIDTH-1:16]};
    end
  end

endmodule
