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
  // x[n] goes to index n. The read of x[n-DREF] is issued 3 cycles after
  // afb[n] arrives, so its data holds through the error stage. A write that
  // falls on that read waits one cycle; nothing else can meet it, because
  // samples are at least 8 cycles apart.
  logic [7:0]  write_index;
  logic [7:0]  arrival_index;
  logic [7:0]  read_address;
  logic        read_due1;
  logic        read_due2;
  logic        write_pending;
  logic        write_go;

  logic        reference_men;
  logic        reference_wen;
  logic [7:0]  reference_addr;
  logic [31:0] reference_wdata;
  logic [31:0] reference_rdata;

  assign write_go = (sample_valid || write_pending) && !read_due2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_due1 <= 1'b0;
      read_due2 <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      read_due1 <= arrival;
      read_due2 <= read_due1;
      write_pending <= sample_valid && read_due2;
      if (write_go) begin
        write_index <= write_index + 8'd1;
      end
    end
  end

  logic arrival_clk;

  lpc_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (arrival | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_index <= '0;
    end else begin
      arrival_index <= arrival_index + 8'd1;
    end
  end

  always_ff @(posedge arrival_clk) begin
    read_address <= arrival_index - dref;
  end

  // SRAM pins: no reset, enables come from reset-cleared state only.
  always_ff @(posedge clk) begin
    reference_men <= read_due2 || write_go;
    reference_wen <= !read_due2;
  end

  // Address and data load only for an access. The gate also opens in reset,
  // so they leave reset loaded on clock edges like the enables.
  logic reference_clk;

  lpc_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (read_due2 | write_go | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    reference_addr <= read_due2 ? read_address : write_index;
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
    error_data[31:16] <= saturate17(17'(signed'(reference_rdata[31:16])) - 17'(signed'(est_data[31:16])));
    error_data[15:0] <= saturate17(17'(signed'(reference_rdata[15:0])) - 17'(signed'(est_data[15:0])));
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
  slot_before_next : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !take || !slot_pending
  ) else $error("error sample taken before the previous slot was written");

  writer_enters_free_block : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !take_first || !capture_full
  ) else $error("capture started into a block the correlator holds");

endmodule
