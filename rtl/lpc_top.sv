// Top level of Redpoll-LPC with the four path partitions and the logic they share.
module lpc_top (
  input  logic        drv_valid,
  input  logic [31:0] drv_data,
  output logic        cor0_valid,
  output logic [31:0] cor0_data,
  input  logic        fb0_valid,
  input  logic [23:0] fb0_data,
  output logic        cor1_valid,
  output logic [31:0] cor1_data,
  input  logic        fb1_valid,
  input  logic [23:0] fb1_data,
  output logic        cor2_valid,
  output logic [31:0] cor2_data,
  input  logic        fb2_valid,
  input  logic [23:0] fb2_data,
  output logic        cor3_valid,
  output logic [31:0] cor3_data,
  input  logic        fb3_valid,
  input  logic [23:0] fb3_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        mbist_mode,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out,
  input  logic        ring_in_frame,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_frame,
  output logic [7:0]  ring_out_data
);

  localparam int PATHS = 4;

  // RESETS AND CONTROL TREE
  logic             top_rst_n;
  logic             top_ring_rst_n;
  logic             top_blk_load;
  logic [PATHS-1:0] path_rst_n;
  logic [PATHS-1:0] path_ring_rst_n;
  logic [PATHS-1:0] path_blk_start;
  logic [PATHS-1:0] path_blk_apply;
  logic [PATHS-1:0] path_blk_commit;

  logic             capture_start;
  logic             apply;
  logic             commit;

  logic             mbist;
  logic [PATHS-1:0] path_mbist;
  logic             top_mbist;
  logic             bist_run;
  logic             bist_clear;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [7:0]       bist_addr;
  logic [1:0]       bist_bg;
  logic             bist_inv;
  logic             bist_cmp;
  logic             bist_done;
  logic [31:0]      bist_cycles;

  logic [PATHS-1:0] path_bist_run;
  logic [PATHS-1:0] path_bist_clear;
  logic [PATHS-1:0] path_bist_done;
  logic [PATHS-1:0] path_bist_men;
  logic [PATHS-1:0] path_bist_wen;
  logic [PATHS-1:0] path_bist_ren;
  logic [7:0]       path_bist_addr [PATHS];
  logic [1:0]       path_bist_bg [PATHS];
  logic [PATHS-1:0] path_bist_inv;
  logic [PATHS-1:0] path_bist_cmp;

  logic             top_bist_run;
  logic             top_bist_clear;
  logic             top_bist_men;
  logic             top_bist_wen;
  logic             top_bist_ren;
  logic [7:0]       top_bist_addr;
  logic [1:0]       top_bist_bg;
  logic             top_bist_inv;
  logic             top_bist_cmp;

  lpc_ctrl_tree #(
    .PATHS (PATHS)
  ) u_ctrl_tree (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .blk_start       (capture_start),
    .blk_apply       (apply),
    .blk_commit      (commit),
    .mbist           (mbist),
    .bist_run        (bist_run),
    .bist_clear      (bist_clear),
    .bist_done       (bist_done),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_bg         (bist_bg),
    .bist_inv        (bist_inv),
    .bist_cmp        (bist_cmp),
    .path_rst_n      (path_rst_n),
    .path_ring_rst_n (path_ring_rst_n),
    .path_blk_start  (path_blk_start),
    .path_blk_apply  (path_blk_apply),
    .path_blk_commit (path_blk_commit),
    .path_mbist      (path_mbist),
    .path_bist_run   (path_bist_run),
    .path_bist_clear (path_bist_clear),
    .path_bist_done  (path_bist_done),
    .path_bist_men   (path_bist_men),
    .path_bist_wen   (path_bist_wen),
    .path_bist_ren   (path_bist_ren),
    .path_bist_addr  (path_bist_addr),
    .path_bist_bg    (path_bist_bg),
    .path_bist_inv   (path_bist_inv),
    .path_bist_cmp   (path_bist_cmp),
    .top_rst_n       (top_rst_n),
    .top_ring_rst_n  (top_ring_rst_n),
    .top_blk_load    (top_blk_load),
    .top_mbist       (top_mbist),
    .top_bist_run    (top_bist_run),
    .top_bist_clear  (top_bist_clear),
    .top_bist_men    (top_bist_men),
    .top_bist_wen    (top_bist_wen),
    .top_bist_ren    (top_bist_ren),
    .top_bist_addr   (top_bist_addr),
    .top_bist_bg     (top_bist_bg),
    .top_bist_inv    (top_bist_inv),
    .top_bist_cmp    (top_bist_cmp)
  );

  // BIST
  // mbist_mode is synchronized here alone. The BIST controller takes the
  // synchronized level, and the top's functional logic and the partitions
  // take the control tree's copies of it, so that all five leave functional
  // mode on the same edge. The synchronizer is not reset, so it shows the
  // true level as soon as rst_n is released. A reset value of 1 would idle
  // the top after every reset, and one of 0 would turn a mode held through
  // reset into a rise.
  lpc_sync u_mbist_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (mbist_mode),
    .q     (mbist)
  );

  lpc_bist_ctrl u_bist_ctrl (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .mbist_mode   (mbist),
    .bist_run     (bist_run),
    .bist_clear   (bist_clear),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_bg      (bist_bg),
    .bist_inv     (bist_inv),
    .bist_cmp     (bist_cmp),
    .bist_active  (),
    .bist_done    (bist_done),
    .bist_started (),
    .bist_cycles  (bist_cycles)
  );

  // DRIVE INPUT AND BROADCAST
  logic             functional;
  logic             sample_valid;
  logic [31:0]      sample_data;
  logic             sample_gap;
  logic             drop;
  logic [PATHS-1:0] path_drv_valid;
  logic [31:0]      path_drv_data [PATHS];

  lpc_drive_in #(
    .PATHS (PATHS)
  ) u_drive_in (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .drv_valid      (drv_valid),
    .drv_data       (drv_data),
    .mbist          (top_mbist),
    .functional     (functional),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_gap     (sample_gap),
    .drop           (drop),
    .path_drv_valid (path_drv_valid),
    .path_drv_data  (path_drv_data)
  );

  // MIXER
  logic [PATHS-1:0] path_afb_valid;
  logic [PATHS-1:0] path_afb_mark;
  logic [31:0]      path_afb_data [PATHS];
  logic [31:0]      weight [PATHS];
  logic             arrival_dirty;
  logic             arrival;
  logic             reference_read;
  logic             est_valid;
  logic             est_mark;
  logic             est_dirty;
  logic [31:0]      est_data;

  lpc_mixer #(
    .PATHS (PATHS)
  ) u_mixer (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .path_afb_valid (path_afb_valid),
    .path_afb_mark  (path_afb_mark),
    .path_afb_data  (path_afb_data),
    .weight         (weight),
    .weight_hold    (reference_read),
    .arrival_dirty  (arrival_dirty),
    .arrival        (arrival),
    .est_valid      (est_valid),
    .est_mark       (est_mark),
    .est_dirty      (est_dirty),
    .est_data       (est_data)
  );

  // ERROR
  logic        parity;
  logic [7:0]  dref;
  logic        capturing;
  logic        capture_full;
  logic        capture_empty;
  logic        block_written;
  logic        written_block;
  logic        read_block;
  logic        read_clean;
  logic        stream_read;
  logic [6:0]  stream_index;
  logic        stream_release;
  logic [31:0] stream_data;
  logic        reference_fail;
  logic        capture_fail;

  lpc_error u_error (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .parity         (parity),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .arrival        (arrival),
    .dref           (dref),
    .reference_read (reference_read),
    .est_valid      (est_valid),
    .est_mark       (est_mark),
    .est_dirty      (est_dirty),
    .est_data       (est_data),
    .capture_arm    (capture_start),
    .capturing      (capturing),
    .capture_full   (capture_full),
    .capture_empty  (capture_empty),
    .block_written  (block_written),
    .written_block  (written_block),
    .read_block     (read_block),
    .read_clean     (read_clean),
    .stream_read    (stream_read),
    .stream_index   (stream_index),
    .stream_release (stream_release),
    .stream_data    (stream_data),
    .bist_run       (top_bist_run),
    .bist_clear     (top_bist_clear),
    .bist_men       (top_bist_men),
    .bist_wen       (top_bist_wen),
    .bist_ren       (top_bist_ren),
    .bist_addr      (top_bist_addr),
    .bist_bg        (top_bist_bg),
    .bist_inv       (top_bist_inv),
    .bist_cmp       (top_bist_cmp),
    .reference_fail (reference_fail),
    .capture_fail   (capture_fail)
  );

  // BLOCK SEQUENCER
  logic             adapt;
  logic             block_begin;
  logic             block_clean;
  logic             gradients_done;
  logic             update_busy;
  logic             busy;
  logic [15:0]      update_cycles;
  logic [PATHS-1:0] path_err_valid;
  logic [PATHS-1:0] path_err_last;
  logic [3:0]       path_err_tap [PATHS];
  logic [6:0]       path_err_index [PATHS];
  logic [31:0]      path_err_data [PATHS];

  lpc_sequencer #(
    .PATHS (PATHS)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .functional     (functional),
    .adapt          (adapt),
    .parity         (parity),
    .sample_valid   (sample_valid),
    .sample_gap     (sample_gap),
    .drop           (drop),
    .arrival_dirty  (arrival_dirty),
    .capture_start  (capture_start),
    .capturing      (capturing),
    .capture_full   (capture_full),
    .capture_empty  (capture_empty),
    .block_written  (block_written),
    .written_block  (written_block),
    .read_block     (read_block),
    .read_clean     (read_clean),
    .stream_read    (stream_read),
    .stream_index   (stream_index),
    .stream_release (stream_release),
    .stream_data    (stream_data),
    .block_begin    (block_begin),
    .block_clean    (block_clean),
    .gradients_done (gradients_done),
    .update_busy    (update_busy),
    .commit         (commit),
    .path_err_valid (path_err_valid),
    .path_err_last  (path_err_last),
    .path_err_tap   (path_err_tap),
    .path_err_index (path_err_index),
    .path_err_data  (path_err_data),
    .busy           (busy),
    .update_cycles  (update_cycles)
  );

  // CROSS-PATH UPDATE
  logic [PATHS-1:0] path_grad_valid;
  logic [47:0]      path_grad_data [PATHS];
  logic [31:0]      couple [PATHS*PATHS];
  logic [4:0]       step;
  logic             discard;
  logic [PATHS-1:0] path_upd_valid;
  logic [3:0]       path_upd_tap [PATHS];
  logic [31:0]      path_upd_data [PATHS];

  lpc_xupdate #(
    .PATHS (PATHS)
  ) u_xupdate (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .functional      (functional),
    .path_grad_valid (path_grad_valid),
    .path_grad_data  (path_grad_data),
    .couple          (couple),
    .step            (step),
    .block_begin     (block_begin),
    .block_clean     (block_clean),
    .gradients_done  (gradients_done),
    .update_busy     (update_busy),
    .commit          (commit),
    .discard         (discard),
    .path_upd_valid  (path_upd_valid),
    .path_upd_tap    (path_upd_tap),
    .path_upd_data   (path_upd_data)
  );

  // RING NODE 0 AND REGISTERS
  logic        req;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_err;
  logic [31:0] ack_rdata;
  logic        ring_frame [PATHS+1];
  logic [7:0]  ring_data [PATHS+1];

  lpc_ring_node u_node0 (
    .ring_clk       (ring_clk),
    .ring_rst_n     (top_ring_rst_n),
    .ring_in_frame  (ring_in_frame),
    .ring_in_data   (ring_in_data),
    .ring_out_frame (ring_frame[0]),
    .ring_out_data  (ring_data[0]),
    .clk            (clk),
    .rst_n          (top_rst_n),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_err        (ack_err),
    .ack_rdata      (ack_rdata)
  );

  lpc_top_regs #(
    .PATHS (PATHS)
  ) u_regs (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_err        (ack_err),
    .ack_rdata      (ack_rdata),
    .blk_load       (top_blk_load),
    .drop           (drop),
    .busy           (busy),
    .commit         (commit),
    .discard        (discard),
    .bist_done      (bist_done),
    .reference_fail (reference_fail),
    .capture_fail   (capture_fail),
    .bist_cycles    (bist_cycles),
    .update_cycles  (update_cycles),
    .adapt          (adapt),
    .apply          (apply),
    .dref           (dref),
    .step           (step),
    .weight         (weight),
    .couple         (couple)
  );

  assign ring_out_frame = ring_frame[PATHS];
  assign ring_out_data = ring_data[PATHS];

  // PARTITION PINS
  logic [PATHS-1:0] path_fb_valid;
  logic [23:0]      path_fb_data [PATHS];
  logic [PATHS-1:0] path_cor_valid;
  logic [31:0]      path_cor_data [PATHS];

  assign path_fb_valid[0] = fb0_valid;
  assign path_fb_data[0] = fb0_data;
  assign cor0_valid = path_cor_valid[0];
  assign cor0_data = path_cor_data[0];

  assign path_fb_valid[1] = fb1_valid;
  assign path_fb_data[1] = fb1_data;
  assign cor1_valid = path_cor_valid[1];
  assign cor1_data = path_cor_data[1];

  assign path_fb_valid[2] = fb2_valid;
  assign path_fb_data[2] = fb2_data;
  assign cor2_valid = path_cor_valid[2];
  assign cor2_data = path_cor_data[2];

  assign path_fb_valid[3] = fb3_valid;
  assign path_fb_data[3] = fb3_data;
  assign cor3_valid = path_cor_valid[3];
  assign cor3_data = path_cor_data[3];

  // The top's own chains, 32 to 37, are stitched after synthesis.
  assign scan_out[39:32] = '0;

  // PATH PARTITIONS
  lpc_path u_path0 (
    .drv_valid      (path_drv_valid[0]),
    .drv_data       (path_drv_data[0]),
    .cor_valid      (path_cor_valid[0]),
    .cor_data       (path_cor_data[0]),
    .fb_valid       (path_fb_valid[0]),
    .fb_data        (path_fb_data[0]),
    .clk            (clk),
    .rst_n          (path_rst_n[0]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (path_ring_rst_n[0]),
    .ring_in_frame  (ring_frame[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_frame (ring_frame[1]),
    .ring_out_data  (ring_data[1]),
    .afb_valid      (path_afb_valid[0]),
    .afb_mark       (path_afb_mark[0]),
    .afb_data       (path_afb_data[0]),
    .err_valid      (path_err_valid[0]),
    .err_last       (path_err_last[0]),
    .err_tap        (path_err_tap[0]),
    .err_index      (path_err_index[0]),
    .err_data       (path_err_data[0]),
    .grad_valid     (path_grad_valid[0]),
    .grad_data      (path_grad_data[0]),
    .upd_valid      (path_upd_valid[0]),
    .upd_tap        (path_upd_tap[0]),
    .upd_data       (path_upd_data[0]),
    .blk_start      (path_blk_start[0]),
    .blk_apply      (path_blk_apply[0]),
    .blk_commit     (path_blk_commit[0]),
    .bist_run       (path_bist_run[0]),
    .bist_clear     (path_bist_clear[0]),
    .bist_done      (path_bist_done[0]),
    .bist_men       (path_bist_men[0]),
    .bist_wen       (path_bist_wen[0]),
    .bist_ren       (path_bist_ren[0]),
    .bist_addr      (path_bist_addr[0]),
    .bist_bg        (path_bist_bg[0]),
    .bist_inv       (path_bist_inv[0]),
    .bist_cmp       (path_bist_cmp[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .mbist_mode     (path_mbist[0]),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  lpc_path u_path1 (
    .drv_valid      (path_drv_valid[1]),
    .drv_data       (path_drv_data[1]),
    .cor_valid      (path_cor_valid[1]),
    .cor_data       (path_cor_data[1]),
    .fb_valid       (path_fb_valid[1]),
    .fb_data        (path_fb_data[1]),
    .clk            (clk),
    .rst_n          (path_rst_n[1]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (path_ring_rst_n[1]),
    .ring_in_frame  (ring_frame[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_frame (ring_frame[2]),
    .ring_out_data  (ring_data[2]),
    .afb_valid      (path_afb_valid[1]),
    .afb_mark       (path_afb_mark[1]),
    .afb_data       (path_afb_data[1]),
    .err_valid      (path_err_valid[1]),
    .err_last       (path_err_last[1]),
    .err_tap        (path_err_tap[1]),
    .err_index      (path_err_index[1]),
    .err_data       (path_err_data[1]),
    .grad_valid     (path_grad_valid[1]),
    .grad_data      (path_grad_data[1]),
    .upd_valid      (path_upd_valid[1]),
    .upd_tap        (path_upd_tap[1]),
    .upd_data       (path_upd_data[1]),
    .blk_start      (path_blk_start[1]),
    .blk_apply      (path_blk_apply[1]),
    .blk_commit     (path_blk_commit[1]),
    .bist_run       (path_bist_run[1]),
    .bist_clear     (path_bist_clear[1]),
    .bist_done      (path_bist_done[1]),
    .bist_men       (path_bist_men[1]),
    .bist_wen       (path_bist_wen[1]),
    .bist_ren       (path_bist_ren[1]),
    .bist_addr      (path_bist_addr[1]),
    .bist_bg        (path_bist_bg[1]),
    .bist_inv       (path_bist_inv[1]),
    .bist_cmp       (path_bist_cmp[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .mbist_mode     (path_mbist[1]),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  lpc_path u_path2 (
    .drv_valid      (path_drv_valid[2]),
    .drv_data       (path_drv_data[2]),
    .cor_valid      (path_cor_valid[2]),
    .cor_data       (path_cor_data[2]),
    .fb_valid       (path_fb_valid[2]),
    .fb_data        (path_fb_data[2]),
    .clk            (clk),
    .rst_n          (path_rst_n[2]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (path_ring_rst_n[2]),
    .ring_in_frame  (ring_frame[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_frame (ring_frame[3]),
    .ring_out_data  (ring_data[3]),
    .afb_valid      (path_afb_valid[2]),
    .afb_mark       (path_afb_mark[2]),
    .afb_data       (path_afb_data[2]),
    .err_valid      (path_err_valid[2]),
    .err_last       (path_err_last[2]),
    .err_tap        (path_err_tap[2]),
    .err_index      (path_err_index[2]),
    .err_data       (path_err_data[2]),
    .grad_valid     (path_grad_valid[2]),
    .grad_data      (path_grad_data[2]),
    .upd_valid      (path_upd_valid[2]),
    .upd_tap        (path_upd_tap[2]),
    .upd_data       (path_upd_data[2]),
    .blk_start      (path_blk_start[2]),
    .blk_apply      (path_blk_apply[2]),
    .blk_commit     (path_blk_commit[2]),
    .bist_run       (path_bist_run[2]),
    .bist_clear     (path_bist_clear[2]),
    .bist_done      (path_bist_done[2]),
    .bist_men       (path_bist_men[2]),
    .bist_wen       (path_bist_wen[2]),
    .bist_ren       (path_bist_ren[2]),
    .bist_addr      (path_bist_addr[2]),
    .bist_bg        (path_bist_bg[2]),
    .bist_inv       (path_bist_inv[2]),
    .bist_cmp       (path_bist_cmp[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .mbist_mode     (path_mbist[2]),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  lpc_path u_path3 (
    .drv_valid      (path_drv_valid[3]),
    .drv_data       (path_drv_data[3]),
    .cor_valid      (path_cor_valid[3]),
    .cor_data       (path_cor_data[3]),
    .fb_valid       (path_fb_valid[3]),
    .fb_data        (path_fb_data[3]),
    .clk            (clk),
    .rst_n          (path_rst_n[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (path_ring_rst_n[3]),
    .ring_in_frame  (ring_frame[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_frame (ring_frame[4]),
    .ring_out_data  (ring_data[4]),
    .afb_valid      (path_afb_valid[3]),
    .afb_mark       (path_afb_mark[3]),
    .afb_data       (path_afb_data[3]),
    .err_valid      (path_err_valid[3]),
    .err_last       (path_err_last[3]),
    .err_tap        (path_err_tap[3]),
    .err_index      (path_err_index[3]),
    .err_data       (path_err_data[3]),
    .grad_valid     (path_grad_valid[3]),
    .grad_data      (path_grad_data[3]),
    .upd_valid      (path_upd_valid[3]),
    .upd_tap        (path_upd_tap[3]),
    .upd_data       (path_upd_data[3]),
    .blk_start      (path_blk_start[3]),
    .blk_apply      (path_blk_apply[3]),
    .blk_commit     (path_blk_commit[3]),
    .bist_run       (path_bist_run[3]),
    .bist_clear     (path_bist_clear[3]),
    .bist_done      (path_bist_done[3]),
    .bist_men       (path_bist_men[3]),
    .bist_wen       (path_bist_wen[3]),
    .bist_ren       (path_bist_ren[3]),
    .bist_addr      (path_bist_addr[3]),
    .bist_bg        (path_bist_bg[3]),
    .bist_inv       (path_bist_inv[3]),
    .bist_cmp       (path_bist_cmp[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .mbist_mode     (path_mbist[3]),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

endmodule
