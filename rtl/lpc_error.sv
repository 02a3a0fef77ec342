// Reference history of the drive, error against the combined estimate, and the two-block error capture.
module lpc_error (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        parity,           // 0 in even cycles

  input  logic        sample_valid,     // accepted drive sample x[n]
  input  logic [31:0] sample_data,
  input  logic        arrival,          // afb[n] in the mixer's receive registers
  input  logic [7:0]  dref,
  output logic        reference_read,   // the read of x[n - DREF] is issued at the end of this cycle

  input  logic        est_valid,
  input  logic        est_mark,
  input  logic        est_dirty,
  input  logic [31:0] est_data,

  input  logic        capture_arm,      // capture start, first block slot is the next mark
  output logic        capturing,
  output logic        capture_full,
  output logic        capture_empty,
  output logic        block_written,    // in the cycle of the last slot's write
  output logic        written_block,
  output logic        read_block,
  output logic        read_clean,

  input  logic        stream_read,      // in an odd cycle, for a read in the next cycle
  input  logic [6:0]  stream_index,
  input  logic        stream_release,
  output logic [31:0] stream_data,

  input  logic        bist_run,
  input  logic        bist_clear,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_bg,
  input  logic        bist_inv,
  input  logic        bist_cmp,
  output logic        reference_fail,
  output logic        capture_fail
);

  function automatic logic [15:0] saturate17(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7FFF;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // REFERENCE HISTORY
  // x[n] goes to index n, and x[n-DREF] is read 7 cycles after that write,
  // one cycle before the next sample can write. The read must not come
  // later, because at DREF = 255 its index is the one that x[n+1] takes.
  logic [7:0]  write_index;
  logic [2:0]  read_wait;        // cycles since the write
  logic        read_go;
  logic        write_go;

  logic        reference_men;
  logic        reference_wen;
  logic [7:0]  reference_addr;
  logic [31:0] reference_wdata;
  logic [31:0] reference_rdata;

  assign write_go = sample_valid;
  assign read_go = read_wait == 3'd7;
  assign reference_read = read_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_wait <= '0;
    end else begin
      if (write_go) begin
        write_index <= write_index + 8'd1;
        read_wait <= 3'd1;
      end else if (read_wait != 3'd0) begin
        read_wait <= read_wait + 3'd1;
      end
    end
  end

  // SRAM pins: no reset, enables come from reset-cleared state only.
  always_ff @(posedge clk) begin
    reference_men <= read_go || write_go;
    reference_wen <= write_go;
  end

  // Address and data load only for an access. The gate also opens in reset,
  // so they leave reset loaded on clock edges like the enables.
  logic reference_clk;

  lpc_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (read_go | write_go | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  // write_index is n + 1 by the time of the read.
  always_ff @(posedge reference_clk) begin
    reference_addr <= write_go ? write_index : write_index - 8'd1 - dref;
    reference_wdata <= sample_data;
  end

  lpc_mem #(
    .WORDS (256),
    .WIDTH (32)
  ) u_reference (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .men        (reference_men),
    .wen        (reference_wen),
    .addr       (reference_addr),
    .wdata      (reference_wdata),
    .rdata      (reference_rdata),
    .bist_run   (bist_run),
    .bist_clear (bist_clear),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_inv   (bist_inv),
    .bist_cmp   (bist_cmp),
    .fail       (reference_fail)
  );

  // REFERENCE WORD
  // The next sample's read replaces the read data before the error stage,
  // so the word is taken 7 cycles after afb[n] arrives and held until the
  // next sample's word.
  logic [2:0]  hold_wait;        // cycles since afb[n] arrived
  logic        hold_go;
  logic        hold_clk;
  logic [31:0] reference_word;

  assign hold_go = hold_wait == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_wait <= '0;
    end else if (arrival) begin
      hold_wait <= 3'd1;
    end else if (hold_wait != 3'd0) begin
      hold_wait <= hold_wait + 3'd1;
    end
  end

  lpc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_go),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    reference_word <= reference_rdata;
  end

  // ERROR
  logic        error_valid;
  logic        error_mark;
  logic        error_dirty;
  logic [31:0] error_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_mark <= 1'b0;
      error_dirty <= 1'b0;
    end else begin
      error_valid <= est_valid;
      if (est_valid) begin
        error_mark <= est_mark;
        error_dirty <= est_dirty;
      end
    end
  end

  logic error_clk;

  lpc_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (est_valid),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_data[31:16] <= saturate17(17'(signed'(reference_word[31:16])) - 17'(signed'(est_data[31:16])));
    error_data[15:0] <= saturate17(17'(signed'(reference_word[15:0])) - 17'(signed'(est_data[15:0])));
  end

  // BLOCK COUNTERS
  // Writer and correlator each advance only their own counter. Equal
  // counters with equal wrap bits mean empty, with different wrap bits full.
  logic write_block;
  logic write_wrap;
  logic read_wrap;

  assign capture_empty = write_block == read_block && write_wrap == read_wrap;
  assign capture_full = write_block == read_block && write_wrap != read_wrap;

  // CAPTURE WRITER
  logic       armed;
  logic       taking;
  logic [6:0] next_slot;
  logic       block_dirty;
  logic       take;
  logic       take_first;
  logic       slot_pending;
  logic [6:0] slot;
  logic       slot_go;
  logic       slot_last;

  assign take_first = error_valid && armed && error_mark;
  assign take = take_first || (error_valid && taking);
  assign capturing = armed || taking || slot_pending;

  // Capture writes use odd cycles, so they are loaded at the end of even ones.
  assign slot_go = slot_pending && !parity;
  assign slot_last = slot == 7'd127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      taking <= 1'b0;
      next_slot <= '0;
      block_dirty <= 1'b0;
      slot_pending <= 1'b0;
      slot <= '0;
      write_block <= 1'b0;
      write_wrap <= 1'b0;
      block_written <= 1'b0;
    end else begin
      if (capture_arm) begin
        armed <= 1'b1;
      end else if (take_first) begin
        armed <= 1'b0;
      end

      if (take) begin
        slot_pending <= 1'b1;
        slot <= take_first ? 7'd0 : next_slot;
        next_slot <= take_first ? 7'd1 : next_slot + 7'd1;
        block_dirty <= (block_dirty && !take_first) || error_dirty;
        taking <= take_first || next_slot != 7'd127;
      end else if (slot_go) begin
        slot_pending <= 1'b0;
      end

      block_written <= slot_go && slot_last;
      if (slot_go && slot_last) begin
        {write_wrap, write_block} <= {write_wrap, write_block} + 2'd1;
      end
    end
  end

  // CLEAN FLAGS
  logic [1:0] block_clean;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_clean <= '0;
      written_block <= 1'b0;
    end else if (slot_go && slot_last) begin
      block_clean[write_block] <= !block_dirty;
      written_block <= write_block;
    end
  end

  // CORRELATOR COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_block <= 1'b0;
      read_wrap <= 1'b0;
    end else if (stream_release) begin
      {read_wrap, read_block} <= {read_wrap, read_block} + 2'd1;
    end
  end

  assign read_clean = block_clean[read_block];

  // ERROR CAPTURE
  logic        capture_men;
  logic        capture_wen;
  logic [7:0]  capture_addr;
  logic [31:0] capture_wdata;

  logic capture_access;
  logic capture_clk;

  assign capture_access = parity ? stream_read : slot_pending;

  // SRAM pins: no reset. Odd parity loads a stream read for the next, even, cycle.
  always_ff @(posedge clk) begin
    capture_men <= capture_access;
    capture_wen <= !parity;
  end

  // Opens in reset too, as the reference gate does.
  lpc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_access | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_addr <= parity ? {read_block, stream_index} : {write_block, slot};
    capture_wdata <= error_data;
  end

  lpc_mem #(
    .WORDS (256),
    .WIDTH (32)
  ) u_capture (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .men        (capture_men),
    .wen        (capture_wen),
    .addr       (capture_addr),
    .wdata      (capture_wdata),
    .rdata      (stream_data),
    .bist_run   (bist_run),
    .bist_clear (bist_clear),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_inv   (bist_inv),
    .bist_cmp   (bist_cmp),
    .fail       (capture_fail)
  );

  // HAZARDS
  // The mixer holds the weights for a sample at the edge of this read, and
  // the receive registers must load afb[n] at that same edge. (A read whose
  // feedback never comes, as at BIST entry, forms no error.)
  reference_read_at_arrival : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !arrival || $past(read_go)
  ) else $error("aligned feedback loaded at an edge with no reference read");

  reference_read_alone : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !read_go || !write_go
  ) else $error("reference read and write in one cycle");

  slot_before_next : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !take || !slot_pending
  ) else $error("error sample taken before the previous slot was written");

  writer_enters_free_block : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !take_first || !capture_full
  ) else $error("capture started into a block the correlator holds");

endmodule
