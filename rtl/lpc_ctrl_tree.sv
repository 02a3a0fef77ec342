// Control tree that carries the released resets, block pulses, BIST mode and BIST command to the partitions.
module lpc_ctrl_tree #(
  parameter int PATHS = 4
) (
  input  logic             clk,
  input  logic             ring_clk,
  input  logic             rst_n,            // port, asynchronous
  input  logic             ring_rst_n,       // port, asynchronous
  input  logic             test_mode,
  input  logic             scan_en,

  input  logic             blk_start,
  input  logic             blk_apply,
  input  logic             blk_commit,

  input  logic             mbist,            // synchronized mbist_mode
  input  logic             bist_run,
  input  logic             bist_clear,
  input  logic             bist_done,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [7:0]       bist_addr,
  input  logic [1:0]       bist_bg,
  input  logic             bist_inv,
  input  logic             bist_cmp,

  output logic [PATHS-1:0] path_rst_n,
  output logic [PATHS-1:0] path_ring_rst_n,
  output logic [PATHS-1:0] path_blk_start,
  output logic [PATHS-1:0] path_blk_apply,
  output logic [PATHS-1:0] path_blk_commit,
  output logic [PATHS-1:0] path_mbist,
  output logic [PATHS-1:0] path_bist_run,
  output logic [PATHS-1:0] path_bist_clear,
  output logic [PATHS-1:0] path_bist_done,
  output logic [PATHS-1:0] path_bist_men,
  output logic [PATHS-1:0] path_bist_wen,
  output logic [PATHS-1:0] path_bist_ren,
  output logic [7:0]       path_bist_addr [PATHS],
  output logic [1:0]       path_bist_bg [PATHS],
  output logic [PATHS-1:0] path_bist_inv,
  output logic [PATHS-1:0] path_bist_cmp,

  output logic             top_rst_n,        // released with the partitions
  output logic             top_ring_rst_n,
  output logic             top_blk_load,     // start or apply, in the cycle it is at the partition pins
  output logic             top_mbist,
  output logic             top_bist_run,
  output logic             top_bist_clear,
  output logic             top_bist_men,
  output logic             top_bist_wen,
  output logic             top_bist_ren,
  output logic [7:0]       top_bist_addr,
  output logic [1:0]       top_bist_bg,
  output logic             top_bist_inv,
  output logic             top_bist_cmp
);

  // Index PATHS of a last-stage array is the top's own copy.
  localparam int COPIES = PATHS + 1;

  // CLK RESET
  logic             rst_released;
  logic             rst_stage1;
  logic [COPIES-1:0] rst_stage2;

  lpc_reset_sync #(
    .ASSERT_AT_ONCE (1'b1)
  ) u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_released)
  );

  // The port clears every stage at once, and release moves on clock edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_stage1 <= 1'b0;
      rst_stage2 <= '0;
    end else begin
      rst_stage1 <= rst_released;
      for (int copy = 0; copy < COPIES; copy++) begin
        rst_stage2[copy] <= rst_stage1;
      end
    end
  end

  // The scan bypass sits after the last stage, so a shift never clears a partition.
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      path_rst_n[p] = test_mode ? rst_n : rst_stage2[p];
    end
  end

  assign top_rst_n = test_mode ? rst_n : rst_stage2[PATHS];

  // RING RESET
  logic             ring_released;
  logic             ring_stage1;
  logic [COPIES-1:0] ring_stage2;

  lpc_reset_sync #(
    .ASSERT_AT_ONCE (1'b1)
  ) u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_released)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_stage1 <= 1'b0;
      ring_stage2 <= '0;
    end else begin
      ring_stage1 <= ring_released;
      for (int copy = 0; copy < COPIES; copy++) begin
        ring_stage2[copy] <= ring_stage1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      path_ring_rst_n[p] = test_mode ? ring_rst_n : ring_stage2[p];
    end
  end

  assign top_ring_rst_n = test_mode ? ring_rst_n : ring_stage2[PATHS];

  // BLOCK PULSES
  logic              start_stage1;
  logic              apply_stage1;
  logic              commit_stage1;
  logic [COPIES-1:0] start_stage2;
  logic [COPIES-1:0] apply_stage2;
  logic [PATHS-1:0]  commit_stage2;

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      start_stage1 <= 1'b0;
      apply_stage1 <= 1'b0;
      commit_stage1 <= 1'b0;
      start_stage2 <= '0;
      apply_stage2 <= '0;
      commit_stage2 <= '0;
    end else begin
      start_stage1 <= blk_start;
      apply_stage1 <= blk_apply;
      commit_stage1 <= blk_commit;
      for (int copy = 0; copy < COPIES; copy++) begin
        start_stage2[copy] <= start_stage1;
        apply_stage2[copy] <= apply_stage1;
      end
      commit_stage2 <= {PATHS{commit_stage1}};
    end
  end

  assign path_blk_start = start_stage2[PATHS-1:0];
  assign path_blk_apply = apply_stage2[PATHS-1:0];
  assign path_blk_commit = commit_stage2;
  assign top_blk_load = start_stage2[PATHS] | apply_stage2[PATHS];

  // BIST MODE
  // No reset, like the synchronizer ahead of it, so a mode held through rst_n
  // is seen by the top and the partitions in the first cycle after release.
  logic              mode_stage1;
  logic [COPIES-1:0] mode_stage2;

  always_ff @(posedge clk) begin
    mode_stage1 <= mbist;
    mode_stage2 <= {COPIES{mode_stage1}};
  end

  assign path_mbist = mode_stage2[PATHS-1:0];
  assign top_mbist = mode_stage2[PATHS];

  // BIST COMMAND
  // No reset: the command reaches the macro collars, and bist_done must
  // stay readable in the partitions through rst_n.
  logic       run_stage1;
  logic       clear_stage1;
  logic       done_stage1;
  logic       men_stage1;
  logic       wen_stage1;
  logic       ren_stage1;
  logic [7:0] addr_stage1;
  logic [1:0] bg_stage1;
  logic       inv_stage1;
  logic       cmp_stage1;

  logic [COPIES-1:0] run_stage2;
  logic [COPIES-1:0] clear_stage2;
  logic [PATHS-1:0]  done_stage2;
  logic [COPIES-1:0] men_stage2;
  logic [COPIES-1:0] wen_stage2;
  logic [COPIES-1:0] ren_stage2;
  logic [7:0]        addr_stage2 [COPIES];
  logic [1:0]        bg_stage2 [COPIES];
  logic [COPIES-1:0] inv_stage2;
  logic [COPIES-1:0] cmp_stage2;

  // Each stage's gate opens on its incoming run flag or its own run copy, so
  // the stage still takes the fall of bist_run. It also opens while the BIST
  // controller is in reset, so its reset values reach the collars.
  logic stage1_clk;

  lpc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (bist_run | run_stage1 | ~top_rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    run_stage1 <= bist_run;
    clear_stage1 <= bist_clear;
    men_stage1 <= bist_men;
    wen_stage1 <= bist_wen;
    ren_stage1 <= bist_ren;
    addr_stage1 <= bist_addr;
    bg_stage1 <= bist_bg;
    inv_stage1 <= bist_inv;
    cmp_stage1 <= bist_cmp;
  end

  // The copies always hold the same values, so the top's copy stands for
  // the stage's own run flag. Each copy has a gate of its own, which the
  // layout places beside it, since one gate for the copies at all four
  // partitions put them behind a long branch of the clock tree.
  logic stage2_enable;

  assign stage2_enable = run_stage1 | run_stage2[PATHS] | ~top_rst_n;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_stage2
    logic stage2_clk;

    lpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage2_enable),
      .test_enable (scan_en),
      .gated_clk   (stage2_clk)
    );

    // Registers of the copy's own block, since an array written under
    // several gated clocks reads as a memory with several write clocks,
    // which no formal model of the RTL takes.
    logic       run;
    logic       clear;
    logic       men;
    logic       wen;
    logic       ren;
    logic [7:0] addr;
    logic [1:0] bg;
    logic       inv;
    logic       cmp;

    always_ff @(posedge stage2_clk) begin
      run <= run_stage1;
      clear <= clear_stage1;
      men <= men_stage1;
      wen <= wen_stage1;
      ren <= ren_stage1;
      addr <= addr_stage1;
      bg <= bg_stage1;
      inv <= inv_stage1;
      cmp <= cmp_stage1;
    end

    assign run_stage2[copy] = run;
    assign clear_stage2[copy] = clear;
    assign men_stage2[copy] = men;
    assign wen_stage2[copy] = wen;
    assign ren_stage2[copy] = ren;
    assign addr_stage2[copy] = addr;
    assign bg_stage2[copy] = bg;
    assign inv_stage2[copy] = inv;
    assign cmp_stage2[copy] = cmp;
  end

  // BIST DONE
  always_ff @(posedge clk) begin
    done_stage1 <= bist_done;
    done_stage2 <= {PATHS{done_stage1}};
  end

  assign path_bist_run = run_stage2[PATHS-1:0];
  assign path_bist_clear = clear_stage2[PATHS-1:0];
  assign path_bist_done = done_stage2;
  assign path_bist_men = men_stage2[PATHS-1:0];
  assign path_bist_wen = wen_stage2[PATHS-1:0];
  assign path_bist_ren = ren_stage2[PATHS-1:0];
  assign path_bist_inv = inv_stage2[PATHS-1:0];
  assign path_bist_cmp = cmp_stage2[PATHS-1:0];

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      path_bist_addr[p] = addr_stage2[p];
      path_bist_bg[p] = bg_stage2[p];
    end
  end

  assign top_bist_run = run_stage2[PATHS];
  assign top_bist_clear = clear_stage2[PATHS];
  assign top_bist_men = men_stage2[PATHS];
  assign top_bist_wen = wen_stage2[PATHS];
  assign top_bist_ren = ren_stage2[PATHS];
  assign top_bist_addr = addr_stage2[PATHS];
  assign top_bist_bg = bg_stage2[PATHS];
  assign top_bist_inv = inv_stage2[PATHS];
  assign top_bist_cmp = cmp_stage2[PATHS];

endmodule
