`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_PERIOD = 7.2338;
  localparam realtime RING_PERIOD = 20.0;
  localparam logic [31:0] TOP_ID = 32'h4C50_4301;
  localparam logic [31:0] PATH_ID = 32'h4C50_5001;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.7;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // DUT
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        drv_valid = 1'b0;
  logic [31:0] drv_data = '0;
  logic [3:0]  fb_valid = '0;
  logic [23:0] fb_data [4] = '{default: '0};
  logic [3:0]  cor_valid;
  logic [31:0] cor_data [4];
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_frame;
  logic [7:0]  ring_out_data;
  logic [39:0] scan_out;

  lpc_top dut (
    .drv_valid      (drv_valid),
    .drv_data       (drv_data),
    .cor0_valid     (cor_valid[0]),
    .cor0_data      (cor_data[0]),
    .fb0_valid      (fb_valid[0]),
    .fb0_data       (fb_data[0]),
    .cor1_valid     (cor_valid[1]),
    .cor1_data      (cor_data[1]),
    .fb1_valid      (fb_valid[1]),
    .fb1_data       (fb_data[1]),
    .cor2_valid     (cor_valid[2]),
    .cor2_data      (cor_data[2]),
    .fb2_valid      (fb_valid[2]),
    .fb2_data       (fb_data[2]),
    .cor3_valid     (cor_valid[3]),
    .cor3_data      (cor_data[3]),
    .fb3_valid      (fb_valid[3]),
    .fb3_data       (fb_data[3]),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .mbist_mode     (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .ring_in_frame  (ring_in_frame),
    .ring_in_data   (ring_in_data),
    .ring_out_frame (ring_out_frame),
    .ring_out_data  (ring_out_data)
  );

  // CONTROL PORTS
  // Every control port of the four partitions, as the top drives and reads
  // them, in the order of the names below. bist_done is left out: it is a
  // BIST result kept through rst_n, with no reset, so it is unknown from
  // power-up until the first BIST.
  localparam int PATH_CONTROLS = 20;
  localparam string PATH_NAMES [PATH_CONTROLS] = '{
    "rst_n", "ring_rst_n", "drv_valid", "fb_valid", "cor_valid", "afb_valid", "afb_mark",
    "err_valid", "err_last", "grad_valid", "upd_valid", "blk_start", "blk_apply", "blk_commit",
    "bist_run", "bist_clear", "bist_men", "bist_wen", "bist_ren", "ring_out_frame"
  };

`define PATH_CONTROL(p) { \
    dut.u_path``p.rst_n, dut.u_path``p.ring_rst_n, dut.u_path``p.drv_valid, dut.u_path``p.fb_valid, \
    dut.u_path``p.cor_valid, dut.u_path``p.afb_valid, dut.u_path``p.afb_mark, dut.u_path``p.err_valid, \
    dut.u_path``p.err_last, dut.u_path``p.grad_valid, dut.u_path``p.upd_valid, dut.u_path``p.blk_start, \
    dut.u_path``p.blk_apply, dut.u_path``p.blk_commit, dut.u_path``p.bist_run, dut.u_path``p.bist_clear, \
    dut.u_path``p.bist_men, dut.u_path``p.bist_wen, dut.u_path``p.bist_ren, \
    dut.u_path``p.ring_out_frame }

  logic [PATH_CONTROLS-1:0] path_control [4];
  assign path_control[0] = `PATH_CONTROL(0);
  assign path_control[1] = `PATH_CONTROL(1);
  assign path_control[2] = `PATH_CONTROL(2);
  assign path_control[3] = `PATH_CONTROL(3);

  // MONITOR
  // Armed once both domains have left their first reset, and never disarmed,
  // so later resets of one domain are watched as well.
  bit armed = 1'b0;
  int unknown = 0;
  int samples = 0;

  function automatic void report_unknown(string name, logic value);
    unknown++;
    if (unknown <= 20) begin
      $display("RESET_X unknown %s = %b at %0t", name, value, $time);
    end
  endfunction

  task automatic sample();
    samples++;
    for (int p = 0; p < 4; p++) begin
      if ($isunknown(cor_valid[p])) report_unknown($sformatf("cor%0d_valid", p), cor_valid[p]);
      for (int c = 0; c < PATH_CONTROLS; c++) begin
        if ($isunknown(path_control[p][PATH_CONTROLS - 1 - c])) begin
          report_unknown($sformatf("u_path%0d.%s", p, PATH_NAMES[c]), path_control[p][PATH_CONTROLS - 1 - c]);
        end
      end
    end
    if ($isunknown(ring_out_frame)) report_unknown("ring_out_frame", ring_out_frame);
    for (int chain = 0; chain < 40; chain++) begin
      if ($isunknown(scan_out[chain])) report_unknown($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    end
  endtask

  always @(negedge clk) if (armed) sample();
  always @(negedge ring_clk) if (armed) sample();

  // STIMULUS
  int clk_cycle = 0;
  always @(posedge clk) clk_cycle++;

  bit traffic = 1'b0;

  // One drive and four feedback samples every 8 cycles.
  always @(posedge clk) begin
    #1;
    drv_valid = 1'b0;
    fb_valid = '0;
    if (traffic && clk_cycle % 8 == 0) begin
      drv_valid = 1'b1;
      drv_data = $urandom;
      fb_valid = '1;
      for (int p = 0; p < 4; p++) fb_data[p] = $urandom;
    end
  end

  // RING HOST
  task automatic ring_read(input logic [3:0] hop, input logic [31:0] expected);
    logic [47:0] packet;
    logic [47:0] response;
    int bytes;
    packet = {4'b0000, hop, 8'h00, 32'h0};
    @(posedge ring_clk);
    for (int i = 0; i < 6; i++) begin
      #1;
      ring_in_frame = 1'b1;
      ring_in_data = packet[47 - 8 * i -: 8];
      @(posedge ring_clk);
    end
    #1;
    ring_in_frame = 1'b0;
    bytes = 0;
    for (int cycle = 0; cycle < 200 && bytes < 6; cycle++) begin
      @(posedge ring_clk);
      if (ring_out_frame === 1'b1) begin
        response[47 - 8 * bytes -: 8] = ring_out_data;
        bytes++;
      end
    end
    if (bytes < 6) begin
      $error("RESET_X no response to a read of node %0d", hop);
    end else if (response[46] !== 1'b1 || response[45] !== 1'b0 || response[31:0] !== expected) begin
      $error("RESET_X read of node %0d gave %h", hop, response);
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // BOTH RESETS FROM POWER-UP
    repeat (12) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    armed = 1'b1;
    traffic = 1'b1;
    ring_read(4'd0, TOP_ID);
    ring_read(4'd1, PATH_ID);
    repeat (200) @(posedge clk);

    // RST_N ALONE IN TRAFFIC
    #1;
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (200) @(posedge clk);

    // RING_RST_N ALONE
    #1;
    ring_rst_n = 1'b0;
    repeat (10) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    ring_read(4'd4, PATH_ID);
    repeat (100) @(posedge clk);

    if (unknown != 0) begin
      $error("RESET_X %0d unknown control values in %0d samples", unknown, samples);
    end else begin
      $display("RESET_X PASS: %0d samples of %0d control signals", samples, 4 * (PATH_CONTROLS + 1) + 41);
    end
    $finish;
  end

endmodule
