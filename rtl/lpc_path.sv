// Path partition with the FIR corrector, coefficient banks, alignment, capture and correlator of one amplifier.
module lpc_path #(
  parameter int TAPS = 16
) (
  input  logic        drv_valid,
  input  logic [31:0] drv_data,
  output logic        cor_valid,
  output logic [31:0] cor_data,
  input  logic        fb_valid,
  input  logic [23:0] fb_data,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_frame,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_frame,
  output logic [7:0]  ring_out_data,
  output logic        afb_valid,
  output logic        afb_mark,
  output logic [31:0] afb_data,
  input  logic        err_valid,
  input  logic        err_last,
  input  logic [3:0]  err_tap,
  input  logic [6:0]  err_index,
  input  logic [31:0] err_data,
  output logic        grad_valid,
  output logic [47:0] grad_data,
  input  logic        upd_valid,
  input  logic [3:0]  upd_tap,
  input  logic [31:0] upd_data,
  input  logic        blk_start,
  input  logic        blk_apply,
  input  logic        blk_commit,
  input  logic        bist_run,
  input  logic        bist_clear,
  input  logic        bist_done,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_bg,
  input  logic        bist_inv,
  input  logic        bist_cmp,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        mbist_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after synthesis, and the reset bypass for test_mode
  // sits in the top's control tree.
  assign scan_out = '0;

  // RUN STATE
  // Functional logic stops when mbist_mode rises and stays idle until the
  // next reset, because BIST leaves the memories overwritten. mbist_mode
  // comes from a register of the top's control tree, on the same edge in
  // every path and the top, so it is taken without a synchronizer.
  logic parity;
  logic reset_done;
  logic bist_seen;
  logic enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
      reset_done <= 1'b0;
      bist_seen <= 1'b0;
    end else begin
      parity <= ~parity;
      reset_done <= 1'b1;
      bist_seen <= bist_seen | mbist_mode;
    end
  end

  assign enable = reset_done & ~mbist_mode & ~bist_seen;

  // The first coefficient word after a reset arrives in the fourth cycle, too
  // late for a sample in the first.
  drive_after_reset : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !drv_valid || reset_done
  ) else $error("drive sample in the first cycle after reset");

  // CONTROL INPUTS
  logic blk_start_q;
  logic blk_apply_q;
  logic blk_commit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_start_q <= 1'b0;
      blk_apply_q <= 1'b0;
      blk_commit_q <= 1'b0;
    end else begin
      blk_start_q <= blk_start & enable;
      blk_apply_q <= blk_apply & enable;
      blk_commit_q <= blk_commit & enable;
    end
  end

  // BIST COMMAND
  // No reset, like the control tree that drives it, so BIST_DONE stays
  // readable through rst_n.
  logic       bist_run_q;
  logic       bist_clear_q;
  logic       bist_done_q;
  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [7:0] bist_addr_q;
  logic [1:0] bist_bg_q;
  logic       bist_inv_q;
  logic       bist_cmp_q;
  logic       command_clk;

  // The gate also opens on the stage's own run copy, so the stage takes the
  // fall of bist_run, and in reset, so the collars are flushed with the
  // controller's reset values.
  lpc_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (bist_run | bist_run_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    bist_run_q <= bist_run;
    bist_clear_q <= bist_clear;
    bist_men_q <= bist_men;
    bist_wen_q <= bist_wen;
    bist_ren_q <= bist_ren;
    bist_addr_q <= bist_addr;
    bist_bg_q <= bist_bg;
    bist_inv_q <= bist_inv;
    bist_cmp_q <= bist_cmp;
  end

  always_ff @(posedge clk) begin
    bist_done_q <= bist_done;
  end

  // RING NODE AND REGISTERS
  logic        req;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_err;
  logic [31:0] ack_rdata;

  lpc_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_frame  (ring_in_frame),
    .ring_in_data   (ring_in_data),
    .ring_out_frame (ring_out_frame),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (rst_n),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_err        (ack_err),
    .ack_rdata      (ack_rdata)
  );

  logic [7:0]  delay;
  logic [1:0]  fine_delay;
  logic [7:0]  mu;
  logic [3:0]  active_set;
  logic [3:0]  update_set;
  logic        updating;
  logic        sets_write;
  logic [3:0]  sets_active;
  logic [3:0]  sets_update;
  logic        coef_request;
  logic        coef_write;
  logic [2:0]  coef_pair;
  logic [3:0]  coef_set;
  logic [63:0] coef_wdata;
  logic        coef_done;
  logic [63:0] coef_rdata;
  logic        fail_bank_a;
  logic        fail_bank_b;
  logic        fail_history;
  logic        fail_capture;

  lpc_path_regs u_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_err      (ack_err),
    .ack_rdata    (ack_rdata),
    .mbist        (mbist_mode),
    .apply        (blk_start_q | blk_apply_q),
    .delay        (delay),
    .fine_delay   (fine_delay),
    .mu           (mu),
    .active_set   (active_set),
    .update_set   (update_set),
    .updating     (updating),
    .sets_write   (sets_write),
    .sets_active  (sets_active),
    .sets_update  (sets_update),
    .bist_done    (bist_done_q),
    .bist_fail    ({fail_bank_a, fail_bank_b, fail_history, fail_capture}),
    .coef_request (coef_request),
    .coef_write   (coef_write),
    .coef_pair    (coef_pair),
    .coef_set     (coef_set),
    .coef_wdata   (coef_wdata),
    .coef_done    (coef_done),
    .coef_rdata   (coef_rdata)
  );

  // FIR CORRECTOR
  logic        sample_valid;
  logic [31:0] sample_data;
  logic        fir_read;
  logic [5:0]  fir_address;
  logic [63:0] bank_a_rdata;
  logic [63:0] bank_b_rdata;

  lpc_fir #(
    .TAPS (TAPS)
  ) u_fir (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .parity       (parity),
    .enable       (enable),
    .drv_valid    (drv_valid),
    .drv_data     (drv_data),
    .cor_valid    (cor_valid),
    .cor_data     (cor_data),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .active_set   (active_set),
    .read_request (fir_read),
    .read_address (fir_address),
    .bank_a_rdata (bank_a_rdata),
    .bank_b_rdata (bank_b_rdata)
  );

  // COEFFICIENT BANKS
  logic        bank_a_men;
  logic        bank_a_wen;
  logic [5:0]  bank_a_addr;
  logic        bank_b_men;
  logic        bank_b_wen;
  logic [5:0]  bank_b_addr;
  logic [63:0] bank_wdata;

  lpc_coef_update u_coef_update (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .parity       (parity),
    .enable       (enable),
    .fir_read     (fir_read),
    .fir_address  (fir_address),
    .upd_valid    (upd_valid),
    .upd_tap      (upd_tap),
    .upd_data     (upd_data),
    .commit       (blk_commit_q),
    .sets_write   (sets_write),
    .sets_active  (sets_active),
    .sets_update  (sets_update),
    .active_set   (active_set),
    .update_set   (update_set),
    .updating     (updating),
    .coef_request (coef_request),
    .coef_write   (coef_write),
    .coef_pair    (coef_pair),
    .coef_set     (coef_set),
    .coef_wdata   (coef_wdata),
    .coef_done    (coef_done),
    .coef_rdata   (coef_rdata),
    .bank_a_men   (bank_a_men),
    .bank_a_wen   (bank_a_wen),
    .bank_a_addr  (bank_a_addr),
    .bank_b_men   (bank_b_men),
    .bank_b_wen   (bank_b_wen),
    .bank_b_addr  (bank_b_addr),
    .bank_wdata   (bank_wdata),
    .bank_a_rdata (bank_a_rdata),
    .bank_b_rdata (bank_b_rdata)
  );

  lpc_mem #(
    .WORDS (64),
    .WIDTH (64)
  ) u_bank_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .men        (bank_a_men),
    .wen        (bank_a_wen),
    .addr       (bank_a_addr),
    .wdata      (bank_wdata),
    .rdata      (bank_a_rdata),
    .bist_run   (bist_run_q),
    .bist_clear (bist_clear_q),
    .bist_men   (bist_men_q),
    .bist_wen   (bist_wen_q),
    .bist_ren   (bist_ren_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_inv   (bist_inv_q),
    .bist_cmp   (bist_cmp_q),
    .fail       (fail_bank_a)
  );

  lpc_mem #(
    .WORDS (64),
    .WIDTH (64)
  ) u_bank_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .men        (bank_b_men),
    .wen        (bank_b_wen),
    .addr       (bank_b_addr),
    .wdata      (bank_wdata),
    .rdata      (bank_b_rdata),
    .bist_run   (bist_run_q),
    .bist_clear (bist_clear_q),
    .bist_men   (bist_men_q),
    .bist_wen   (bist_wen_q),
    .bist_ren   (bist_ren_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_inv   (bist_inv_q),
    .bist_cmp   (bist_cmp_q),
    .fail       (fail_bank_b)
  );

  // ALIGNMENT
  logic        capture_mark;
  logic        history_men;
  logic        history_wen;
  logic [7:0]  history_addr;
  logic [31:0] history_rdata;

  lpc_align u_align (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (enable),
    .fb_valid     (fb_valid),
    .fb_data      (fb_data),
    .sample_valid (sample_valid),
    .capture_mark (capture_mark),
    .delay        (delay),
    .fine_delay   (fine_delay),
    .mu           (mu),
    .afb_valid    (afb_valid),
    .afb_mark     (afb_mark),
    .afb_data     (afb_data),
    .history_men  (history_men),
    .history_wen  (history_wen),
    .history_addr (history_addr)
  );

  // The history writes x[n] straight from the FIR input register.
  lpc_mem #(
    .WORDS (256),
    .WIDTH (32)
  ) u_history (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .men        (history_men),
    .wen        (history_wen),
    .addr       (history_addr),
    .wdata      (sample_data),
    .rdata      (history_rdata),
    .bist_run   (bist_run_q),
    .bist_clear (bist_clear_q),
    .bist_men   (bist_men_q),
    .bist_wen   (bist_wen_q),
    .bist_ren   (bist_ren_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_inv   (bist_inv_q),
    .bist_cmp   (bist_cmp_q),
    .fail       (fail_history)
  );

  // CAPTURE AND CORRELATOR
  logic        capture_men;
  logic        capture_wen;
  logic [7:0]  capture_addr;
  logic [31:0] capture_rdata;

  lpc_capture #(
    .TAPS (TAPS)
  ) u_capture (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .parity        (parity),
    .enable        (enable),
    .capture_start (blk_start_q),
    .sample_valid  (sample_valid),
    .capture_mark  (capture_mark),
    .err_valid     (err_valid),
    .err_last      (err_last),
    .err_tap       (err_tap),
    .err_index     (err_index),
    .err_data      (err_data),
    .grad_valid    (grad_valid),
    .grad_data     (grad_data),
    .capture_men   (capture_men),
    .capture_wen   (capture_wen),
    .capture_addr  (capture_addr),
    .capture_rdata (capture_rdata)
  );

  // The capture writes a[n] straight from the history read register.
  lpc_mem #(
    .WORDS (256),
    .WIDTH (32)
  ) u_capture_mem (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .men        (capture_men),
    .wen        (capture_wen),
    .addr       (capture_addr),
    .wdata      (history_rdata),
    .rdata      (capture_rdata),
    .bist_run   (bist_run_q),
    .bist_clear (bist_clear_q),
    .bist_men   (bist_men_q),
    .bist_wen   (bist_wen_q),
    .bist_ren   (bist_ren_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_inv   (bist_inv_q),
    .bist_cmp   (bist_cmp_q),
    .fail       (fail_capture)
  );

endmodule
