`timescale 1ns/1ps

module lpc_tb;
  import lpc_ref_pkg::*;

  // TIMING AND LIMITS
  localparam int LATENCY = 18;            // edges, drive-input register to output register
  localparam int LATENCY_LIMIT = 24;
  localparam int SLOT = 8;
  localparam int RESET_END = 5;           // port high at edge k, domain out of reset from cycle k + 5
  localparam int STOP_WINDOW = 8;         // cycles after a reset or BIST pin in which outputs may still come
  localparam int CORRELATION_MIN = 3600;  // 16 x 113 error words, at most one every second cycle
  localparam int CAPTURE_DELAY = 40;      // drive pins to the error-capture write, generous
  localparam int UPDATE_LIMIT = 8192;
  localparam int BIST_LIMIT = 20000;
  localparam int MARCH_MIN = 10240;       // 10 operations x 256 addresses x 4 backgrounds
  localparam int RING_TIMEOUT = 600;
  localparam int HOLD_LIMIT = 20000;
  localparam int MAX_SAMPLES = 32768;
  localparam int MAX_FEEDBACK = 32768;
  localparam int QUEUE = 64;
  localparam int HOLD_QUEUE = 4096;
  localparam int SWITCHES = 4;
  localparam int DRIVE_VECTORS = 4096;
  localparam int FIR_CHECK = 512;
  localparam int SELFTEST_N0 = 300;

  // REGISTER MAP
  localparam int TOP = 0;
  localparam logic [7:0] TOP_ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h01;
  localparam logic [7:0] TOP_STATUS = 8'h02;
  localparam logic [7:0] DREF = 8'h03;
  localparam logic [7:0] STEP = 8'h04;
  localparam logic [7:0] BIST_CYCLES = 8'h05;
  localparam logic [7:0] UPDATE_CYCLES = 8'h06;
  localparam logic [7:0] WEIGHT = 8'h08;
  localparam logic [7:0] COUPLE = 8'h10;
  localparam logic [7:0] PATH_ID = 8'h00;
  localparam logic [7:0] ALIGN = 8'h01;
  localparam logic [7:0] SETS = 8'h02;
  localparam logic [7:0] PATH_STATUS = 8'h03;
  localparam logic [7:0] COEF_ADDR = 8'h04;
  localparam logic [7:0] COEF_EVEN = 8'h05;
  localparam logic [7:0] COEF_ODD = 8'h06;
  localparam logic [31:0] TOP_ID_VALUE = 32'h4C50_4301;
  localparam logic [31:0] PATH_ID_VALUE = 32'h4C50_5001;

  // CLOCKS
  real period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    period_ns = 7.2338;
    if ($value$plusargs("period_ns=%f", period_ns)) $display("clk period %0.4f ns", period_ns);
    // A run may slow clk well below ring_clk, so that a clk-side access
    // outlasts a ring reset and the travel of the next packet.
    if ($value$plusargs("clk_ns=%f", period_ns)) $display("clk period set to %0.4f ns for this run", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #10.0 ring_clk = ~ring_clk;
  end

  // DUT
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic mbist_mode = 1'b0;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;
  logic drv_valid = 1'b0;
  logic [31:0] drv_data = '0;
  logic [3:0] fb_valid = '0;
  logic [3:0][23:0] fb_data = '0;
  wire [3:0] cor_valid;
  wire [3:0][31:0] cor_data;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_frame;
  wire [7:0] ring_out_data;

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
    .ring_in_frame  (ring_in_frame),
    .ring_in_data   (ring_in_data),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .mbist_mode     (mbist_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ring_out_frame (ring_out_frame),
    .ring_out_data  (ring_out_data)
  );

  // VECTORS
  word_t drive_vec [DRIVE_VECTORS];
  word_t taps_vec [TAPS * PATHS];
  word_t amp_vec [3 * PATHS];
  word_t settings_vec [26 * 4];
  word_t fir_expect_vec [FIR_CHECK * PATHS];
  logic [23:0] selftest_fb_vec [512 * PATHS];
  logic [47:0] selftest_expect_vec [2 * TAPS * PATHS];

  // A file that is missing or short leaves the marker in its last entry.
  task automatic load_vectors();
    drive_vec[DRIVE_VECTORS - 1] = 32'hA5A5_5A5A;
    taps_vec[TAPS * PATHS - 1] = 32'hA5A5_5A5A;
    amp_vec[3 * PATHS - 1] = 32'hA5A5_5A5A;
    settings_vec[26 * 4 - 1] = 32'hA5A5_5A5A;
    fir_expect_vec[FIR_CHECK * PATHS - 1] = 32'hA5A5_5A5A;
    selftest_fb_vec[512 * PATHS - 1] = 24'hA55A5A;
    selftest_expect_vec[2 * TAPS * PATHS - 1] = 48'hA5A5_5A5A_A5A5;
    $readmemh("tests/cases/drive.hex", drive_vec);
    $readmemh("tests/cases/taps.hex", taps_vec);
    $readmemh("tests/cases/amp.hex", amp_vec);
    $readmemh("tests/cases/settings.hex", settings_vec);
    $readmemh("tests/cases/fir_expect.hex", fir_expect_vec);
    $readmemh("tests/cases/selftest_feedback.hex", selftest_fb_vec);
    $readmemh("tests/cases/selftest_expect.hex", selftest_expect_vec);
    if (drive_vec[DRIVE_VECTORS - 1] === 32'hA5A5_5A5A || taps_vec[TAPS * PATHS - 1] === 32'hA5A5_5A5A ||
        amp_vec[3 * PATHS - 1] === 32'hA5A5_5A5A || settings_vec[26 * 4 - 1] === 32'hA5A5_5A5A ||
        fir_expect_vec[FIR_CHECK * PATHS - 1] === 32'hA5A5_5A5A || selftest_fb_vec[512 * PATHS - 1] === 24'hA55A5A ||
        selftest_expect_vec[2 * TAPS * PATHS - 1] === 48'hA5A5_5A5A_A5A5)
      fail("a vector file in tests/cases is missing or short");
  endtask

  // RESULTS
  string test_name;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $time);
    if (errors >= 12) begin
      $error("too many mismatches");
      $finish;
    end
  endtask

  // MODEL STATE
  // Coefficient memories, set numbers and the working settings as the bench
  // knows them from its own writes and from the commits it has resolved.
  word_t coef [PATHS][16][TAPS];
  int active_set [PATHS];
  int update_set [PATHS];
  word_t work_align [PATHS];
  word_t work_weight [PATHS];
  word_t work_couple [PATHS][PATHS];
  int work_dref;
  int work_step;
  word_t shadow_align [PATHS];
  word_t shadow_weight [PATHS];
  word_t shadow_couple [PATHS][PATHS];
  int shadow_dref;
  int shadow_step;
  int settings_version = 0;
  int model_commits = 0;
  int model_discards = 0;
  bit model_drop = 1'b0;

  // SAMPLE RECORD
  longint cycle = 0;
  longint n_total = 0;
  word_t x_word [MAX_SAMPLES];
  longint x_cycle [MAX_SAMPLES];
  longint x_first [MAX_SAMPLES];
  bit x_clean [MAX_SAMPLES];
  word_t out_word [PATHS][MAX_SAMPLES];
  longint out_cycle [PATHS][MAX_SAMPLES];
  logic [23:0] fb_word [PATHS][MAX_FEEDBACK];
  longint fb_cycle [MAX_FEEDBACK];
  longint fb_total = 0;

  // CLK DOMAIN AS SEEN AT THE PINS
  bit running = 1'b0;
  bit in_reset = 1'b1;
  bit bist_idle = 1'b0;
  bit mbist_seen = 1'b0;
  longint restart_cycle = 0;
  longint epoch_first = 0;
  longint epoch_count = 0;
  longint since_event = 0;
  longint last_accept_cycle = 0;
  realtime last_accept_time = 0;

  // EXPECTED OUTPUTS
  longint exp_n [PATHS][QUEUE];
  longint exp_t [PATHS][QUEUE];
  bit exp_optional [PATHS][QUEUE];
  int exp_head [PATHS];
  int exp_count [PATHS];

  // OUTPUT CHECKER
  int chk_set [PATHS];
  int switch_set [PATHS][SWITCHES];
  int switch_head [PATHS];
  int switch_count [PATHS];
  longint held_n [PATHS][HOLD_QUEUE];
  int held_head [PATHS];
  int held_count [PATHS];
  longint held_since [PATHS];
  bit hold_allowed = 1'b0;
  longint first_new_cycle = 0;
  bit fir_expect_on = 1'b0;
  longint outputs_checked = 0;

  // FIGURES
  int latency_min [PATHS];
  int latency_max [PATHS];
  bit measure_intervals = 1'b0;
  longint last_out_cycle [PATHS];
  longint interval_max = 0;
  longint update_max = 0;

  // DRIVE AND AMPLIFIERS
  bit drive_on = 1'b0;
  int drive_interval = SLOT;
  longint next_drive_cycle = 0;
  int vec_index = 0;
  bit gap_request = 1'b0;
  bit drop_request = 1'b0;
  longint drop_cycle = -1;
  bit presented = 1'b0;
  word_t presented_data;
  word_t out_line [PATHS][8];

  initial begin
    for (int p = 0; p < PATHS; p++) begin
      exp_head[p] = 0;
      exp_count[p] = 0;
      switch_head[p] = 0;
      switch_count[p] = 0;
      held_head[p] = 0;
      held_count[p] = 0;
      latency_min[p] = 1 << 30;
      latency_max[p] = 0;
      last_out_cycle[p] = -1;
      active_set[p] = 0;
      update_set[p] = 1;
      for (int j = 0; j < 8; j++) out_line[p][j] = '0;
    end
    clear_settings();
  end

  // SETTINGS

  task automatic clear_settings();
    for (int p = 0; p < PATHS; p++) begin
      shadow_align[p] = '0;
      shadow_weight[p] = '0;
      work_align[p] = '0;
      work_weight[p] = '0;
      for (int q = 0; q < PATHS; q++) begin
        shadow_couple[p][q] = '0;
        work_couple[p][q] = '0;
      end
    end
    shadow_dref = 0;
    shadow_step = 0;
    work_dref = 0;
    work_step = 0;
    settings_version++;
  endtask

  task automatic apply_settings();
    for (int p = 0; p < PATHS; p++) begin
      work_align[p] = shadow_align[p];
      work_weight[p] = shadow_weight[p];
      for (int q = 0; q < PATHS; q++) work_couple[p][q] = shadow_couple[p][q];
    end
    work_dref = shadow_dref;
    work_step = shadow_step;
    settings_version++;
  endtask

  // SAMPLE ACCEPTANCE

  function automatic void push_expected(input longint n, input longint t);
    for (int p = 0; p < PATHS; p++) begin
      int slot;
      slot = (exp_head[p] + exp_count[p]) % QUEUE;
      exp_n[p][slot] = n;
      exp_t[p][slot] = t;
      exp_optional[p][slot] = 1'b0;
      exp_count[p]++;
    end
  endfunction

  function automatic void accept(input longint t, input word_t data);
    longint n;
    n = n_total;
    n_total++;
    x_word[n] = data;
    x_cycle[n] = t;
    x_first[n] = epoch_first;
    x_clean[n] = since_event >= CLEAN_AFTER;
    since_event++;
    last_accept_cycle = t;
    last_accept_time = $realtime;
    epoch_count++;
    push_expected(n, t);
  endfunction

  // A sample less than a slot after the previous accepted one is dropped, and
  // a longer interval is a gap. Either restarts the clean count.
  function automatic void accept_or_drop(input longint t, input word_t data);
    if (epoch_count > 0 && t - last_accept_cycle < SLOT) begin
      model_drop = 1'b1;
      since_event = 0;
    end else begin
      if (epoch_count > 0 && t - last_accept_cycle > SLOT) since_event = 0;
      accept(t, data);
    end
  endfunction

  function automatic void present_sample(input longint t, input word_t data);
    if (running && t >= restart_cycle) accept_or_drop(t, data);
  endfunction

  // Outputs due within the stop window may still come, later ones must not.
  function automatic void stop_outputs(input longint c);
    for (int p = 0; p < PATHS; p++) begin
      int kept;
      kept = 0;
      for (int i = 0; i < exp_count[p]; i++) begin
        int slot;
        slot = (exp_head[p] + i) % QUEUE;
        if (exp_t[p][slot] + LATENCY + 1 <= c + STOP_WINDOW) begin
          exp_optional[p][slot] = 1'b1;
          kept = i + 1;
        end
      end
      exp_count[p] = kept;
    end
  endfunction

  function automatic void new_epoch(input longint c);
    running = 1'b1;
    restart_cycle = c;
    epoch_first = n_total;
    epoch_count = 0;
    since_event = 0;
    for (int p = 0; p < PATHS; p++) begin
      chk_set[p] = active_set[p];
      switch_count[p] = 0;
    end
  endfunction

  // OUTPUT CHECK

  function automatic void x_line(input longint n, output taps_t line);
    for (int k = 0; k < TAPS; k++) line[k] = (n - k >= x_first[n]) ? x_word[n - k] : '0;
  endfunction

  function automatic int match_output(input int p, input longint n);
    taps_t line;
    word_t y_current;
    word_t y_next;
    x_line(n, line);
    y_current = fir(coef[p][chk_set[p]], line);
    if (out_word[p][n] === y_current) begin
      if (fir_expect_on && n < FIR_CHECK && x_first[n] == 0 && fir_expect_vec[p * FIR_CHECK + n] !== y_current)
        return 3;
      return 0;
    end
    if (switch_count[p] > 0) begin
      y_next = fir(coef[p][switch_set[p][switch_head[p]]], line);
      if (out_word[p][n] === y_next) begin
        chk_set[p] = switch_set[p][switch_head[p]];
        switch_head[p] = (switch_head[p] + 1) % SWITCHES;
        switch_count[p]--;
        if (first_new_cycle == 0 || out_cycle[p][n] < first_new_cycle) first_new_cycle = out_cycle[p][n];
        return 1;
      end
    end
    return 2;
  endfunction

  task automatic report_mismatch(input int p, input longint n);
    taps_t line;
    x_line(n, line);
    fail($sformatf("path %0d sample %0d output in cycle %0d: expected %08h, got %08h",
                   p, n, out_cycle[p][n], fir(coef[p][chk_set[p]], line), out_word[p][n]));
  endtask

  task automatic check_output(input int p, input longint n);
    int verdict;
    outputs_checked++;
    if (held_count[p] > 0) begin
      held_n[p][(held_head[p] + held_count[p]) % HOLD_QUEUE] = n;
      held_count[p]++;
      if (held_count[p] >= HOLD_QUEUE) fail($sformatf("path %0d: held outputs overflow", p));
      return;
    end
    verdict = match_output(p, n);
    if (verdict == 3) fail($sformatf("path %0d sample %0d: scoreboard and model vectors disagree", p, n));
    if (verdict == 2) begin
      if (hold_allowed) begin
        held_n[p][held_head[p]] = n;
        held_count[p] = 1;
        held_since[p] = cycle;
      end else begin
        report_mismatch(p, n);
      end
    end
  endtask

  task automatic replay_held(input int p);
    while (held_count[p] > 0) begin
      longint n;
      n = held_n[p][held_head[p]];
      held_head[p] = (held_head[p] + 1) % HOLD_QUEUE;
      held_count[p]--;
      if (match_output(p, n) == 2) report_mismatch(p, n);
    end
    held_head[p] = 0;
  endtask

  // Outputs are checked against a set by number. A set is written again only
  // after the next commit, when every path has long left it.
  task automatic push_switch(input int p, input int set, input bit immediate);
    if (immediate) begin
      chk_set[p] = set;
    end else begin
      switch_set[p][(switch_head[p] + switch_count[p]) % SWITCHES] = set;
      switch_count[p]++;
    end
    replay_held(p);
  endtask

  // CLK EDGE
  // Everything the bench does on clk happens here, so that the cycle count,
  // the pins it samples and the drive it places cannot race each other.
  always @(posedge clk) begin
    logic rst_pin;
    logic mbist_pin;
    cycle = cycle + 1;
    rst_pin = rst_n;
    mbist_pin = mbist_mode;

    // Domain state
    if (!rst_pin) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        if (running) stop_outputs(cycle);
        running = 1'b0;
      end
      bist_idle = 1'b0;
    end else if (in_reset) begin
      in_reset = 1'b0;
      if (!mbist_pin && !bist_idle) new_epoch(cycle + RESET_END);
    end
    if (mbist_pin && !mbist_seen && rst_pin) begin
      bist_idle = 1'b1;
      if (running) stop_outputs(cycle);
      running = 1'b0;
    end
    mbist_seen = mbist_pin;

    // Outputs
    for (int p = 0; p < PATHS; p++) begin
      if (!in_reset && cycle > 4 && $isunknown(cor_valid[p])) fail($sformatf("path %0d: cor_valid unknown", p));
      if (cycle > 4 && cor_valid[p] === 1'b1) begin
        while (exp_count[p] > 0 && exp_optional[p][exp_head[p]] && cycle - exp_t[p][exp_head[p]] - 1 > LATENCY) begin
          exp_head[p] = (exp_head[p] + 1) % QUEUE;
          exp_count[p]--;
        end
        if (exp_count[p] == 0) begin
          fail($sformatf("path %0d: output with no sample to answer", p));
        end else begin
          longint n;
          longint t;
          int latency;
          n = exp_n[p][exp_head[p]];
          t = exp_t[p][exp_head[p]];
          exp_head[p] = (exp_head[p] + 1) % QUEUE;
          exp_count[p]--;
          latency = int'(cycle - t - 1);
          if (latency < latency_min[p]) latency_min[p] = latency;
          if (latency > latency_max[p]) latency_max[p] = latency;
          if (latency != LATENCY) fail($sformatf("path %0d sample %0d: latency %0d edges", p, n, latency));
          if (measure_intervals && last_out_cycle[p] > 0 && cycle - last_out_cycle[p] > interval_max)
            interval_max = cycle - last_out_cycle[p];
          last_out_cycle[p] = cycle;
          out_word[p][n] = cor_data[p];
          out_cycle[p][n] = cycle;
          for (int j = 7; j > 0; j--) out_line[p][j] = out_line[p][j - 1];
          out_line[p][0] = cor_data[p];
          check_output(p, n);
        end
      end
      if (exp_count[p] > 0 && !exp_optional[p][exp_head[p]] && cycle - exp_t[p][exp_head[p]] - 1 > LATENCY_LIMIT) begin
        fail($sformatf("path %0d sample %0d: no output by cycle %0d", p, exp_n[p][exp_head[p]], cycle));
        exp_head[p] = (exp_head[p] + 1) % QUEUE;
        exp_count[p]--;
      end
      if (held_count[p] > 0 && cycle - held_since[p] > HOLD_LIMIT) begin
        fail($sformatf("path %0d: output held since cycle %0d matches no resolved commit", p, held_since[p]));
        held_count[p] = 0;
      end
    end

    // Acceptance of the sample placed for this cycle
    if (presented) present_sample(cycle, presented_data);

    // Drive and feedback for the next cycle
    presented = 1'b0;
    drv_valid <= 1'b0;
    fb_valid <= '0;
    drv_data <= ~drive_vec[vec_index % DRIVE_VECTORS];
    for (int p = 0; p < PATHS; p++) fb_data[p] <= ~out_line[p][p][23:0];
    if (drive_on && cycle + 1 >= next_drive_cycle) begin
      if (gap_request) begin
        gap_request = 1'b0;
        next_drive_cycle = next_drive_cycle + drive_interval;
      end else begin
        place_sample(cycle + 1);
        next_drive_cycle = cycle + 1 + drive_interval;
        if (drop_request) begin
          drop_request = 1'b0;
          drop_cycle = cycle + 4;
        end
      end
    end else if (cycle + 1 == drop_cycle) begin
      place_sample(cycle + 1);
      drop_cycle = -1;
    end
  end

  task automatic place_sample(input longint t);
    word_t data;
    data = drive_vec[vec_index % DRIVE_VECTORS];
    vec_index++;
    drv_valid <= 1'b1;
    drv_data <= data;
    presented = 1'b1;
    presented_data = data;
    for (int p = 0; p < PATHS; p++) begin
      int late;
      logic [23:0] f;
      late = amp_vec[3 * p] - 3;
      f = amplifier(amp_vec[3 * p + 1], amp_vec[3 * p + 2], out_line[p][late], out_line[p][late + 1]);
      fb_valid[p] <= 1'b1;
      fb_data[p] <= f;
      fb_word[p][fb_total] = f;
    end
    fb_cycle[fb_total] = t;
    fb_total++;
  endtask

  // RING MONITOR
  longint rcycle = 0;
  logic [47:0] rx_packet [16];
  longint rx_cycle [16];
  int rx_head = 0;
  int rx_count = 0;
  logic [47:0] rx_shift;
  int rx_bytes = 0;
  int ring_reset_low = 0;
  bit fragments_allowed = 1'b0;

  always @(posedge ring_clk) begin
    rcycle = rcycle + 1;
    if (!ring_rst_n) ring_reset_low++;
    else ring_reset_low = 0;
    // Only the release of a reset has a fixed delay, so the assertion is
    // allowed the same five cycles and one more for the output register.
    if (ring_reset_low > RESET_END + 1 && ring_out_frame !== 1'b0)
      fail($sformatf("ring_out_frame high %0d ring cycles into a ring reset", ring_reset_low));
    if (ring_rst_n && rcycle > 4 && $isunknown(ring_out_frame)) fail("ring_out_frame unknown");
    if (rcycle > 2 && ring_out_frame === 1'b1) begin
      if (rx_bytes == 6) fail("ring_out frame longer than six cycles");
      rx_shift = {rx_shift[39:0], ring_out_data};
      rx_bytes++;
    end else begin
      if (rx_bytes == 6) begin
        rx_packet[(rx_head + rx_count) % 16] = rx_shift;
        rx_cycle[(rx_head + rx_count) % 16] = cycle;
        rx_count++;
      end else if (rx_bytes > 0 && !fragments_allowed) begin
        fail($sformatf("ring_out fragment of %0d bytes", rx_bytes));
      end
      rx_bytes = 0;
    end
  end

  // RING HOST
  // Call right after a ring_clk edge: byte 0 is on ring_in in the next cycle.
  // Every change is made 1 ns after the edge, so that no edge in the same time
  // step can sample it or end a wait early.
  task automatic ring_send(input logic [47:0] packet);
    #1;
    for (int i = 0; i < 6; i++) begin
      ring_in_frame = 1'b1;
      ring_in_data = packet[47 - 8 * i -: 8];
      @(posedge ring_clk);
      #1;
    end
    ring_in_frame = 1'b0;
    ring_in_data = packet[7:0] ^ 8'h5A;
  endtask

  task automatic ring_receive(input int timeout, output bit got, output logic [47:0] packet,
                              output longint at_cycle);
    got = 1'b0;
    packet = '0;
    at_cycle = 0;
    for (int i = 0; i < timeout && !got; i++) begin
      if (rx_count > 0) begin
        got = 1'b1;
        packet = rx_packet[rx_head];
        at_cycle = rx_cycle[rx_head];
        rx_head = (rx_head + 1) % 16;
        rx_count--;
      end else begin
        @(posedge ring_clk);
      end
    end
  endtask

  longint last_send_rcycle;
  longint last_response_cycle;
  longint last_response_rcycle;

  // The host is one process serving requests, because a task with timing is
  // copied into every caller.
  localparam int ACCESS = 0;
  localparam int EXCHANGE = 1;
  localparam int SEND = 2;
  int request_mode;
  bit request_aligned;
  logic [47:0] request_packet;
  bit request_pending = 1'b0;
  bit reply_got;
  logic [47:0] reply_packet;
  bit reply_err;
  logic [31:0] reply_data;

  initial forever begin
    bit switch_pushed;
    int node;
    wait (request_pending);
    if (!request_aligned) @(posedge ring_clk);
    last_send_rcycle = rcycle;

    // A SETS write may reach the outputs before its response comes back
    node = request_packet[43:40];
    switch_pushed = 1'b0;
    if (request_mode == ACCESS && request_packet[47] && node >= 1 && node <= PATHS &&
        request_packet[39:32] == SETS && request_packet[3:0] != 4'(active_set[node - 1])) begin
      push_switch(node - 1, request_packet[3:0], 1'b0);
      switch_pushed = 1'b1;
    end

    ring_send(request_packet);
    if (request_mode != SEND) begin
      ring_receive(RING_TIMEOUT, reply_got, reply_packet, last_response_cycle);
      last_response_rcycle = rcycle;
    end
    if (request_mode == ACCESS) begin
      reply_err = 1'b1;
      reply_data = '0;
      if (!reply_got) fail($sformatf("no response to request %012h", request_packet));
      else check_response(request_packet, reply_packet, reply_err, reply_data);
      if (reply_got && !reply_err && request_packet[47])
        note_write(request_packet[43:40], request_packet[39:32], request_packet[31:0]);
      if (switch_pushed && reply_err) begin
        if (switch_count[node - 1] > 0) switch_count[node - 1]--;
        else fail($sformatf("path %0d outputs took the set of a refused SETS write", node - 1));
      end
    end
    request_pending = 1'b0;
  end

  task automatic ring_request(input int mode, input logic [47:0] packet, input bit aligned);
    request_mode = mode;
    request_packet = packet;
    request_aligned = aligned;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  // One register access. Returns the error bit and the read data after
  // checking that the response is the request with ack set.
  task automatic ring_access(input bit write, input int node, input logic [7:0] addr,
                             input logic [31:0] wdata, output bit err, output logic [31:0] rdata,
                             input bit aligned = 1'b0);
    ring_request(ACCESS, {write, 1'b0, 1'b0, 1'b0, 4'(node), addr, write ? wdata : 32'h0}, aligned);
    err = reply_err;
    rdata = reply_data;
  endtask

  // Read data may hold unknown bits where a register has no defined value yet
  // (BIST results before the first BIST), so the caller judges them.
  task automatic check_response(input logic [47:0] request, input logic [47:0] response,
                                output bit err, output logic [31:0] rdata);
    bit write;
    write = request[47];
    err = response[45];
    rdata = response[31:0];
    if (response[47] !== write || response[46] !== 1'b1 || response[44] !== 1'b0 || response[43:40] !== 4'd0 ||
        response[39:32] !== request[39:32] || (write && response[31:0] !== request[31:0]) ||
        (!write && err && response[31:0] !== 32'h0) || $isunknown(response[47:32]))
      fail($sformatf("bad response %012h to request %012h", response, request));
  endtask

  task automatic reg_read(input int node, input logic [7:0] addr, output logic [31:0] data);
    bit err;
    ring_access(1'b0, node, addr, 32'h0, err, data);
    if (err) fail($sformatf("read of node %0d address %02h ended with error", node, addr));
  endtask

  task automatic reg_write(input int node, input logic [7:0] addr, input logic [31:0] data);
    bit err;
    logic [31:0] unused;
    ring_access(1'b1, node, addr, data, err, unused);
    if (err) fail($sformatf("write of node %0d address %02h ended with error", node, addr));
  endtask

  task automatic reg_check(input int node, input logic [7:0] addr, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(node, addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("node %0d address %02h reads %08h, expected %08h (mask %08h)", node, addr, data, expected, mask));
  endtask

  task automatic reg_refused(input bit write, input int node, input logic [7:0] addr,
                             input logic [31:0] data = 32'h0);
    bit err;
    logic [31:0] rdata;
    ring_access(write, node, addr, data, err, rdata);
    if (!err) fail($sformatf("%s of node %0d address %02h did not end with error", write ? "write" : "read", node, addr));
  endtask

  // Track what a successful write changes in the model.
  logic [31:0] coef_addr_model [PATHS];
  logic [31:0] coef_even_model [PATHS];

  task automatic note_write(input int node, input logic [7:0] addr, input logic [31:0] data);
    if (node == TOP) begin
      if (addr == CTRL && data[1]) apply_settings();
      if (addr == TOP_STATUS && data[0]) model_drop = 1'b0;
      if (addr == DREF) shadow_dref = data[7:0];
      if (addr == STEP) shadow_step = data[4:0];
      if (addr >= WEIGHT && addr < WEIGHT + 4) shadow_weight[addr - WEIGHT] = data;
      if (addr >= COUPLE && addr < COUPLE + 16) shadow_couple[(addr - COUPLE) / 4][(addr - COUPLE) % 4] = data;
    end else begin
      int p;
      p = node - 1;
      if (addr == ALIGN) shadow_align[p] = data;
      if (addr == COEF_ADDR) coef_addr_model[p] = data;
      if (addr == COEF_EVEN) coef_even_model[p] = data;
      if (addr == COEF_ODD) begin
        coef[p][coef_addr_model[p][11:8]][2 * coef_addr_model[p][2:0]] = coef_even_model[p];
        coef[p][coef_addr_model[p][11:8]][2 * coef_addr_model[p][2:0] + 1] = data;
      end
      if (addr == SETS) begin
        active_set[p] = data[3:0];
        update_set[p] = data[11:8];
      end
    end
  endtask

  // COEFFICIENTS

  task automatic load_set(input int p, input int set, input taps_t taps);
    for (int j = 0; j < 8; j++) begin
      reg_write(p + 1, COEF_ADDR, {20'h0, 4'(set), 5'h0, 3'(j)});
      reg_write(p + 1, COEF_EVEN, taps[2 * j]);
      reg_write(p + 1, COEF_ODD, taps[2 * j + 1]);
    end
  endtask

  task automatic load_start_taps(input int set);
    taps_t taps;
    for (int p = 0; p < PATHS; p++) begin
      for (int k = 0; k < TAPS; k++) taps[k] = taps_vec[p * TAPS + k];
      load_set(p, set, taps);
    end
  endtask

  task automatic read_pair(input int p, input int set, input int j, output word_t even, output word_t odd);
    reg_write(p + 1, COEF_ADDR, {20'h0, 4'(set), 5'h0, 3'(j)});
    reg_read(p + 1, COEF_EVEN, even);
    reg_read(p + 1, COEF_ODD, odd);
  endtask

  task automatic check_pair(input int p, input int set, input int j);
    word_t even;
    word_t odd;
    read_pair(p, set, j, even, odd);
    if (even !== coef[p][set][2 * j] || odd !== coef[p][set][2 * j + 1])
      fail($sformatf("path %0d set %0d pair %0d reads %08h %08h, model %08h %08h", p, set, j,
                     even, odd, coef[p][set][2 * j], coef[p][set][2 * j + 1]));
  endtask

  task automatic check_set(input int p, input int set);
    for (int j = 0; j < 8; j++) check_pair(p, set, j);
  endtask

  // SETTINGS OVER THE RING

  task automatic write_settings(input int scenario, input bit apply = 1'b1);
    int base;
    base = 26 * scenario;
    reg_write(TOP, DREF, settings_vec[base + 4]);
    reg_write(TOP, STEP, settings_vec[base + 5]);
    for (int p = 0; p < PATHS; p++) reg_write(TOP, WEIGHT + 8'(p), settings_vec[base + 6 + p]);
    for (int i = 0; i < 16; i++)
      if (settings_vec[base + 10 + i] != shadow_couple[i / 4][i % 4])
        reg_write(TOP, COUPLE + 8'(i), settings_vec[base + 10 + i]);
    for (int p = 0; p < PATHS; p++) reg_write(p + 1, ALIGN, settings_vec[base + p]);
    if (apply) reg_write(TOP, CTRL, 32'h2);
  endtask

  // BLOCK UPDATE
  // The error and aligned drive of a sample are formed from the samples and
  // feedback that the bench placed at the pins.
  word_t err_cache [MAX_SAMPLES];
  int err_version [MAX_SAMPLES];

  function automatic longint feedback_end(input longint n);
    longint low;
    longint high;
    longint limit;
    limit = x_cycle[n] + 3;
    low = 0;
    high = fb_total;
    while (low < high) begin
      longint middle;
      middle = (low + high) / 2;
      if (fb_cycle[middle] <= limit) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  function automatic word_t afb_at(input int p, input longint line_end);
    int fd;
    logic [23:0] near;
    logic [23:0] far;
    fd = work_align[p][9:8];
    near = (line_end - 1 - fd >= 0) ? fb_word[p][line_end - 1 - fd] : '0;
    far = (line_end - 2 - fd >= 0) ? fb_word[p][line_end - 2 - fd] : '0;
    return aligned_feedback(near, far, work_align[p][23:16]);
  endfunction

  function automatic word_t err_at(input longint n);
    word_t afb [PATHS];
    longint line_end;
    if (err_version[n] == settings_version) return err_cache[n];
    line_end = feedback_end(n);
    for (int p = 0; p < PATHS; p++) afb[p] = afb_at(p, line_end);
    err_cache[n] = error_sample(x_word[n - work_dref], work_weight, afb);
    err_version[n] = settings_version;
    return err_cache[n];
  endfunction

  function automatic void block_inputs(input longint n0, output word_t err [BLOCK],
                                       output word_t drive [PATHS][BLOCK + TAPS]);
    for (int i = 0; i < BLOCK; i++) err[i] = err_at(n0 + i);
    for (int q = 0; q < PATHS; q++)
      for (int j = 0; j < BLOCK + TAPS; j++)
        drive[q][j] = (j >= FIRST_INDEX) ? x_word[n0 - FIRST_INDEX + j - work_align[q][7:0]] : '0;
  endfunction

  function automatic word_t updated_tap(input int p, input int k, input word_t err [BLOCK],
                                       input word_t drive [PATHS][BLOCK + TAPS]);
    logic [47:0] grads [PATHS];
    word_t row [PATHS];
    word_t lane [BLOCK + TAPS];
    for (int q = 0; q < PATHS; q++) begin
      lane = drive[q];
      grads[q] = gradient(err, lane, k);
      row[q] = work_couple[p][q];
    end
    return new_tap(coef[p][active_set[p]][k], row, grads, work_step);
  endfunction

  function automatic int at_limit(input word_t w);
    return (w[31:16] == 16'h7FFF || w[31:16] == 16'h8000 || w[15:0] == 16'h7FFF || w[15:0] == 16'h8000) ? 1 : 0;
  endfunction

  function automatic bit block_clean(input longint n0);
    if (n0 < 0 || n0 + BLOCK > n_total) return 1'b0;
    for (longint n = n0; n < n0 + BLOCK; n++) if (!x_clean[n]) return 1'b0;
    return 1'b1;
  endfunction

  // COMMIT RESOLUTION
  // The block start n0 is not visible at the pins. Every clean block that can
  // have ended early enough for the observed commit is a candidate, and the
  // taps read back over the ring must match exactly one of them.
  longint search_lo = 0;
  longint poll_before = 0;

  longint resolve_observed;
  int resolve_path;
  int resolve_first;
  int resolve_pairs;
  word_t resolve_even [8];
  word_t resolve_odd [8];
  bit resolve_immediate;
  longint resolve_n0;
  bit resolve_pending = 1'b0;

  initial forever begin
    wait (resolve_pending);
    resolve_block();
    resolve_pending = 1'b0;
  end

  task automatic resolve_commit(input longint observed, input int path, input int first_pair, input int pairs,
                                input word_t even [8], input word_t odd [8], input bit immediate,
                                output longint n0);
    resolve_observed = observed;
    resolve_path = path;
    resolve_first = first_pair;
    resolve_pairs = pairs;
    resolve_even = even;
    resolve_odd = odd;
    resolve_immediate = immediate;
    resolve_pending = 1'b1;
    wait (!resolve_pending);
    n0 = resolve_n0;
  endtask

  task automatic resolve_block();
    longint observed;
    int path;
    int first_pair;
    int pairs;
    bit immediate;
    longint n0;
    word_t err [BLOCK];
    word_t drive [PATHS][BLOCK + TAPS];
    longint high;
    int found;
    taps_t fresh;
    int clamped;
    observed = resolve_observed;
    path = resolve_path;
    first_pair = resolve_first;
    pairs = resolve_pairs;
    immediate = resolve_immediate;
    n0 = -1;
    resolve_n0 = -1;
    high = search_lo - 1;
    for (longint n = search_lo; n + BLOCK <= n_total; n++)
      if (x_cycle[n + BLOCK - 1] + CORRELATION_MIN <= observed) high = n;
    found = 0;
    for (longint n = search_lo; n <= high; n++) begin
      bit same;
      if (!block_clean(n)) continue;
      block_inputs(n, err, drive);
      same = 1'b1;
      for (int j = first_pair; j < first_pair + pairs && same; j++) begin
        if (updated_tap(path, 2 * j, err, drive) !== resolve_even[j - first_pair]) same = 1'b0;
        else if (updated_tap(path, 2 * j + 1, err, drive) !== resolve_odd[j - first_pair]) same = 1'b0;
      end
      if (same) begin
        found++;
        n0 = n;
      end
    end
    if (found != 1) begin
      fail($sformatf("commit seen by cycle %0d: %0d of the blocks starting %0d to %0d match the taps read from path %0d",
                     observed, found, search_lo, high, path));
      n0 = -1;
      return;
    end

    block_inputs(n0, err, drive);
    clamped = 0;
    for (int i = 0; i < BLOCK; i++) clamped += at_limit(err[i]);
    for (int p = 0; p < PATHS; p++) begin
      int swap;
      for (int k = 0; k < TAPS; k++) begin
        fresh[k] = updated_tap(p, k, err, drive);
        clamped += 1000 * at_limit(fresh[k]);
      end
      coef[p][update_set[p]] = fresh;
      swap = active_set[p];
      active_set[p] = update_set[p];
      update_set[p] = swap;
      push_switch(p, active_set[p], immediate);
    end
    $display("commit %0d: block n0 = %0d (candidates %0d to %0d), last slot in cycle %0d, seen by cycle %0d",
             model_commits + 1, n0, search_lo, high, x_cycle[n0 + BLOCK - 1], observed);
    $display("commit %0d: %0d errors and %0d new taps at full scale", model_commits + 1, clamped % 1000,
             clamped / 1000);
    model_commits++;
    search_lo = n0 + BLOCK;
    resolve_n0 = n0;
  endtask

  // STATUS POLLING

  task automatic read_status(output logic [31:0] status);
    reg_read(TOP, TOP_STATUS, status);
  endtask

  // Poll until COMMITS reaches the count. The commit happened between the
  // send of the last poll that did not show it and the response that did.
  task automatic wait_commit(input int count, input longint timeout, output longint observed);
    logic [31:0] status;
    longint start;
    start = cycle;
    observed = 0;
    forever begin
      longint sent;
      sent = cycle;
      read_status(status);
      if (status[15:8] == 8'(count)) begin
        observed = last_response_cycle;
        return;
      end
      if (status[23:16] != 8'(model_discards))
        fail($sformatf("DISCARDS %0d while waiting for commit %0d", status[23:16], count));
      poll_before = sent;
      if (cycle - start > timeout) begin
        fail($sformatf("commit %0d not seen within %0d cycles (COMMITS %0d)", count, timeout, status[15:8]));
        return;
      end
    end
  endtask

  task automatic wait_discard(input int count, input longint timeout, output longint observed);
    logic [31:0] status;
    longint start;
    start = cycle;
    observed = 0;
    forever begin
      longint sent;
      sent = cycle;
      read_status(status);
      if (status[23:16] == 8'(count)) begin
        observed = last_response_cycle;
        model_discards = count;
        return;
      end
      if (status[15:8] != 8'(model_commits)) fail($sformatf("COMMITS %0d while a discard was due", status[15:8]));
      poll_before = sent;
      if (cycle - start > timeout) begin
        fail($sformatf("discard %0d not seen within %0d cycles", count, timeout));
        return;
      end
    end
  endtask

  // After a commit: UPDATE_CYCLES first, because the next commit replaces it,
  // then SETS and a few pairs of the new set from one path.
  task automatic after_commit(input longint observed, input int path, input int first_pair, input int pairs,
                              input bit immediate = 1'b0);
    logic [31:0] update_cycles;
    logic [31:0] sets;
    word_t even [8];
    word_t odd [8];
    longint n0;
    longint earlier;
    earlier = poll_before;
    first_new_cycle = 0;
    reg_read(TOP, UPDATE_CYCLES, update_cycles);
    reg_read(path + 1, SETS, sets);
    if (sets[3:0] != 4'(update_set[path]) || sets[11:8] != 4'(active_set[path]))
      fail($sformatf("path %0d SETS %08h after commit, expected active %0d update %0d", path, sets,
                     update_set[path], active_set[path]));
    for (int j = 0; j < pairs; j++) read_pair(path, update_set[path], first_pair + j, even[j], odd[j]);
    resolve_commit(observed, path, first_pair, pairs, even, odd, immediate, n0);
    if (n0 >= 0) check_update_cycles(update_cycles, n0, earlier, observed);
  endtask

  task automatic check_update_cycles(input longint value, input longint n0, input longint earlier,
                                     input longint observed);
    longint last_slot;
    longint seen;
    last_slot = x_cycle[n0 + BLOCK - 1];
    seen = observed;
    if (first_new_cycle > 0 && first_new_cycle < seen) seen = first_new_cycle;
    $display("UPDATE_CYCLES %0d, commit between cycles %0d and %0d after the last slot", value,
             earlier - last_slot, seen - last_slot);
    if (value < CORRELATION_MIN || value > UPDATE_LIMIT || value > seen - last_slot ||
        (earlier > last_slot && value + CAPTURE_DELAY < earlier - last_slot))
      fail($sformatf("UPDATE_CYCLES %0d against the bench's bounds %0d to %0d and limit %0d", value,
                     earlier - last_slot, seen - last_slot, UPDATE_LIMIT));
    if (value > update_max) update_max = value;
  endtask

  // ADAPTATION CONTROL
  // A capture starts when ADAPT reaches the clk side, somewhere between the
  // send and the response of the write, and loads the working settings from
  // the shadows.
  longint adapt_hi = 0;

  task automatic adapt_on();
    longint low;
    low = n_total;
    hold_allowed = 1'b1;
    apply_settings();
    reg_write(TOP, CTRL, 32'h1);
    if (low > search_lo) search_lo = low;
    adapt_hi = n_total + 4;
  endtask

  task automatic adapt_off();
    reg_write(TOP, CTRL, 32'h0);
  endtask

  task automatic wait_samples(input longint count);
    while (n_total < count) @(posedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drive_start(input int interval);
    @(posedge clk);
    drive_interval = interval;
    next_drive_cycle = cycle + 1;
    drive_on = 1'b1;
  endtask

  task automatic drive_stop();
    @(posedge clk);
    drive_on = 1'b0;
    wait_cycles(LATENCY + 8);
  endtask

  task automatic wait_idle(input longint timeout, input int path);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      longint sent;
      sent = cycle;
      read_status(status);
      if (status[15:8] != 8'(model_commits)) begin
        after_commit(last_response_cycle, path, 0, 2);
        path = (path + 1) % PATHS;
      end else if (status[2]) begin
        if (status[1]) fail($sformatf("STATUS %08h has both BUSY and IDLE", status));
        return;
      end
      poll_before = sent;
      if (cycle - start > timeout) begin
        fail($sformatf("IDLE not reached within %0d cycles (STATUS %08h)", timeout, status));
        return;
      end
    end
  endtask

  // Waits for the next commit or discard, whichever the block gets. A
  // commit is resolved against the clean blocks only.
  task automatic wait_block_end(input int path);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      longint sent;
      sent = cycle;
      read_status(status);
      if (status[15:8] != 8'(model_commits)) begin
        after_commit(last_response_cycle, path, 0, 8);
        return;
      end
      if (status[23:16] != 8'(model_discards)) begin
        model_discards++;
        if (status[23:16] != 8'(model_discards)) fail($sformatf("DISCARDS %0d, expected %0d", status[23:16], model_discards));
        return;
      end
      poll_before = sent;
      if (cycle - start > 16000) begin
        fail($sformatf("block neither committed nor discarded within 16000 cycles (STATUS %08h)", status));
        return;
      end
    end
  endtask

  // A request sent from this ring_clk edge reaches the clk side at the same
  // point of the sample grid every time, as long as the drive runs on.
  localparam real GRID_PHASE = 4.5;       // clk periods after an accepted sample

  task automatic wait_ring_phase(input real phase);
    real since;
    int guard;
    guard = 0;
    do begin
      @(posedge ring_clk);
      since = $realtime - last_accept_time;
      guard++;
    end while ((since < phase - 0.25 || since > phase + 0.25) && guard < 2000);
    if (guard >= 2000) fail("no ring_clk edge at the wanted phase of the sample grid");
  endtask

  task automatic check_counts();
    logic [31:0] status;
    read_status(status);
    if (status[15:8] != 8'(model_commits) || status[23:16] != 8'(model_discards) || status[0] != model_drop)
      fail($sformatf("STATUS %08h, expected COMMITS %0d DISCARDS %0d DROP %0d", status, model_commits,
                     model_discards, model_drop));
  endtask

  task automatic check_held_empty();
    for (int p = 0; p < PATHS; p++) begin
      if (held_count[p] > 0) fail($sformatf("path %0d: %0d outputs never matched a resolved set", p, held_count[p]));
      held_count[p] = 0;
    end
  endtask

  task automatic check_switched();
    for (int p = 0; p < PATHS; p++)
      if (switch_count[p] > 0) fail($sformatf("path %0d never switched to its new set", p));
  endtask

  // RESETS

  task automatic pulse_rst(input int low_cycles);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    #1;
    rst_n = 1'b1;
  endtask

  // Model state that rst_n returns to reset values.
  task automatic note_rst();
    for (int p = 0; p < PATHS; p++) begin
      active_set[p] = 0;
      update_set[p] = 1;
      held_count[p] = 0;
      switch_count[p] = 0;
    end
    clear_settings();
    model_commits = 0;
    model_discards = 0;
    model_drop = 1'b0;
    search_lo = n_total;
  endtask

  // SCOREBOARD SELF-TEST
  // The bench's own arithmetic must agree with the model's vectors before it
  // judges the design.
  task automatic self_test();
    word_t err [BLOCK];
    word_t drive [PATHS][BLOCK + TAPS];
    word_t lane [BLOCK + TAPS];
    word_t afb [PATHS];
    word_t weight [PATHS];
    word_t row [PATHS];
    logic [47:0] grads [TAPS][PATHS];
    int base;
    int bad;
    base = 26 * 3;
    bad = 0;
    for (int p = 0; p < PATHS; p++) weight[p] = settings_vec[base + 6 + p];
    for (int i = 0; i < BLOCK; i++) begin
      longint n;
      n = SELFTEST_N0 + i;
      for (int p = 0; p < PATHS; p++) begin
        int fd;
        logic [23:0] near;
        logic [23:0] far;
        fd = settings_vec[base + p][9:8];
        near = (n - fd >= 0) ? selftest_fb_vec[(n - fd) * PATHS + p] : '0;
        far = (n - fd - 1 >= 0) ? selftest_fb_vec[(n - fd - 1) * PATHS + p] : '0;
        afb[p] = aligned_feedback(near, far, settings_vec[base + p][23:16]);
      end
      err[i] = error_sample(drive_vec[n - settings_vec[base + 4]], weight, afb);
    end
    for (int q = 0; q < PATHS; q++)
      for (int j = 0; j < BLOCK + TAPS; j++)
        drive[q][j] = (j >= FIRST_INDEX) ? drive_vec[SELFTEST_N0 - FIRST_INDEX + j - settings_vec[base + q][7:0]] : '0;
    for (int q = 0; q < PATHS; q++) begin
      lane = drive[q];
      for (int k = 0; k < TAPS; k++) begin
        grads[k][q] = gradient(err, lane, k);
        if (grads[k][q] !== selftest_expect_vec[q * TAPS + k]) bad++;
      end
    end
    for (int p = 0; p < PATHS; p++) begin
      for (int q = 0; q < PATHS; q++) row[q] = settings_vec[base + 10 + 4 * p + q];
      for (int k = 0; k < TAPS; k++)
        if (new_tap(taps_vec[p * TAPS + k], row, grads[k], settings_vec[base + 5]) !==
            selftest_expect_vec[PATHS * TAPS + p * TAPS + k][31:0])
          bad++;
    end
    for (int p = 0; p < PATHS; p++) begin
      taps_t taps;
      taps_t line;
      for (int k = 0; k < TAPS; k++) taps[k] = taps_vec[p * TAPS + k];
      for (int n = 0; n < FIR_CHECK; n++) begin
        for (int k = 0; k < TAPS; k++) line[k] = (n - k >= 0) ? drive_vec[n - k] : '0;
        if (fir(taps, line) !== fir_expect_vec[p * FIR_CHECK + n]) bad++;
      end
    end
    if (bad > 0) fail($sformatf("scoreboard self-test: %0d values differ from the model vectors", bad));
  endtask

  // START-UP
  // Both resets are held for more than 16 cycles of their own clock and
  // released apart, in no fixed phase.
  task automatic start_up();
    // Both resets fall 1 ns in, so the design sees an edge on them even from
    // a random start state.
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (20) @(posedge ring_clk);
    while (cycle < 16) @(posedge clk);
    #3.1;
    ring_rst_n = 1'b1;
    wait_cycles(5);
    #1;
    rst_n = 1'b1;
    wait_cycles(16);
  endtask

  // RUNS

  // WORKLOAD
  localparam int WORKLOAD_COMMITS = 5;

  task automatic run_workload();
    longint observed;
    start_up();
    load_start_taps(0);
    write_settings(0);
    fir_expect_on = 1'b1;
    drive_start(SLOT);
    wait_samples(300);
    measure_intervals = 1'b1;
    adapt_on();
    hold_allowed = 1'b1;
    for (int c = 1; c <= WORKLOAD_COMMITS; c++) begin
      wait_commit(c, 12000, observed);
      if (observed == 0) break;
      after_commit(observed, (c - 1) % PATHS, 4 * (((c - 1) / PATHS) % 2), 4);
    end
    adapt_off();
    wait_idle(20000, 0);
    wait_samples(n_total + 64);
    hold_allowed = 1'b0;
    check_held_empty();
    measure_intervals = 1'b0;
    drive_stop();
    check_counts();

    $display("FIGURE sample_cycles %0d", interval_max);
    $display("FIGURE latency_cycles %0d", max_latency());
    $display("FIGURE latency_spread_cycles %0d", max_latency() - min_latency());
    $display("FIGURE update_cycles %0d", update_max);
    if (interval_max != SLOT) fail($sformatf("longest output interval %0d cycles", interval_max));
    if (model_commits < WORKLOAD_COMMITS) fail($sformatf("only %0d commits", model_commits));
  endtask

  function automatic int max_latency();
    int value;
    value = 0;
    for (int p = 0; p < PATHS; p++) if (latency_max[p] > value) value = latency_max[p];
    return value;
  endfunction

  function automatic int min_latency();
    int value;
    value = 1 << 30;
    for (int p = 0; p < PATHS; p++) if (latency_min[p] < value) value = latency_min[p];
    return value;
  endfunction

  // One block: ADAPT is set and cleared at once, so exactly one capture runs.
  task automatic single_block();
    adapt_on();
    adapt_off();
  endtask

  task automatic full_readback_commit(input longint observed);
    after_commit(observed, 0, 0, 8);
    for (int p = 1; p < PATHS; p++) check_set(p, active_set[p]);
  endtask

  // ALIGNMENT (R1, R5, R6)
  task automatic run_align();
    longint observed;
    start_up();
    load_start_taps(0);
    load_edge_taps();
    write_settings(1);
    drive_start(SLOT);
    wait_samples(300);
    hold_allowed = 1'b1;
    single_block();
    wait_commit(1, 12000, observed);
    full_readback_commit(observed);
    wait_idle(12000, 0);

    // Loop delay: D is each path's amplifier delay, C the identity. The
    // capture start applies these settings, with no APPLY write. ALIGN
    // written during the capture stays in the shadows.
    write_settings(2, 1'b0);
    wait_samples(n_total + 8);
    single_block();
    for (int p = 0; p < PATHS; p++) reg_write(p + 1, ALIGN, settings_vec[26 * 2 + p] ^ 32'h005A_0107);
    wait_commit(2, 12000, observed);
    full_readback_commit(observed);
    wait_idle(12000, 0);
    wait_samples(n_total + 32);
    hold_allowed = 1'b0;
    check_held_empty();
    drive_stop();
    check_counts();
    oldest_reference();
  endtask

  // DREF = 255 takes the oldest word of the reference history, the index
  // that the next sample overwrites. The block's taps must follow x[n - 255].
  task automatic oldest_reference();
    longint observed;
    int commits;
    write_settings(2, 1'b0);
    reg_write(TOP, DREF, 32'hFF);
    drive_start(SLOT);
    wait_samples(n_total + CLEAN_AFTER + 8);
    hold_allowed = 1'b1;
    commits = model_commits;
    single_block();
    wait_commit(commits + 1, 12000, observed);
    if (observed > 0) full_readback_commit(observed);
    if (model_commits != commits + 1) begin
      fail("DREF 255: the committed taps match no block with e[n] = sat16(x[n - 255] - est[n])");
      drive_stop();
      return;
    end
    wait_idle(12000, 0);
    wait_samples(n_total + 32);
    hold_allowed = 1'b0;
    check_held_empty();
    drive_stop();
    check_counts();
  endtask

  // Two pairs of each path's start set just inside full scale, one positive
  // and one negative in all four halves, so that an update lands close to
  // the saturation limits.
  task automatic load_edge_taps();
    logic [15:0] high;
    for (int p = 0; p < PATHS; p++) begin
      high = 16'(32600 - 150 * p);
      reg_write(p + 1, COEF_ADDR, {20'h0, 4'd0, 5'h0, 3'((p + 2) % 8)});
      reg_write(p + 1, COEF_EVEN, {high, high});
      reg_write(p + 1, COEF_ODD, {high, high});
      reg_write(p + 1, COEF_ADDR, {20'h0, 4'd0, 5'h0, 3'((p + 5) % 8)});
      reg_write(p + 1, COEF_EVEN, {-high, -high});
      reg_write(p + 1, COEF_ODD, {-high, -high});
    end
  endtask

  // SETS (R3, R4)
  task automatic run_sets();
    longint observed;
    logic [31:0] status;
    logic [31:0] data;
    int guard;
    start_up();
    load_start_taps(0);
    write_settings(0);
    drive_start(SLOT);
    wait_samples(300);
    hold_allowed = 1'b1;

    // Two consecutive blocks: clear ADAPT once the second has started
    adapt_on();
    read_status(status);
    if (!status[1] || status[2]) fail($sformatf("STATUS %08h just after ADAPT, expected BUSY", status));
    reg_check(TOP, CTRL, 32'h1);
    wait_samples(adapt_hi + BLOCK + 4);
    adapt_off();

    // SETS write while the first block's update runs
    guard = 0;
    do begin
      reg_read(1, PATH_STATUS, data);
      guard++;
    end while (!data[0] && guard < 100);
    if (!data[0]) fail("path 0 never showed UPDATING");
    reg_refused(1'b1, 1, SETS, 32'h0000_0302);
    reg_check(1, SETS, 32'h0000_0100);

    wait_commit(1, 12000, observed);
    after_commit(observed, 0, 0, 4);
    wait_commit(2, 12000, observed);
    after_commit(observed, 1, 4, 4);
    wait_idle(12000, 2);
    if (model_commits != 2) fail($sformatf("%0d commits, expected 2", model_commits));

    // Back to the first block's taps while the drive runs on
    for (int p = 0; p < PATHS; p++) reg_write(p + 1, SETS, {20'h0, 4'(active_set[p]), 4'h0, 4'(update_set[p])});
    for (int p = 0; p < PATHS; p++) reg_check(p + 1, SETS, {20'h0, 4'(update_set[p]), 4'h0, 4'(active_set[p])});
    wait_samples(n_total + 40);
    hold_allowed = 1'b0;
    check_held_empty();
    check_switched();
    for (int p = 0; p < PATHS; p++) check_set(p, update_set[p]);
    drive_stop();
    check_counts();
    sets_during_update();
  endtask

  // SETS DURING AN UPDATE
  // A SETS write must be taken wholly before an update or refused. Each try
  // is one block, and its ADAPT write leaves at a fixed phase of the sample
  // grid, so that every block lies against the drive as the first one did.
  // One SETS write with a new ACTIVE and a new UPDATE goes to path 2 a set
  // time after the block's last slot. The tries close in on the latest time
  // at which the write is still taken, where a write that is taken comes
  // nearest to the start of the update.
  localparam int UPDATE_PATH = 2;
  localparam int SETS_LATE = 1000;        // cycles after the last slot, inside every update

  task automatic sets_write_in_update(input longint last_slot, input int offset, output bit taken);
    int fresh [2];
    int found;
    bit err;
    logic [31:0] data;
    logic [31:0] previous;
    previous = {20'h0, 4'(update_set[UPDATE_PATH]), 4'h0, 4'(active_set[UPDATE_PATH])};
    found = 0;
    for (int set = 0; set < 4 && found < 2; set++)
      if (set != active_set[UPDATE_PATH] && set != update_set[UPDATE_PATH]) fresh[found++] = set;
    while (cycle < last_slot + offset) @(negedge clk);
    ring_access(1'b1, UPDATE_PATH + 1, SETS, {20'h0, 4'(fresh[1]), 4'h0, 4'(fresh[0])}, err, data);
    taken = !err;
    $display("path %0d SETS write %0d cycles after the last slot: %s", UPDATE_PATH, offset, taken ? "taken" : "refused");
    if (err) begin
      reg_read(UPDATE_PATH + 1, SETS, data);
      if (data !== previous)
        fail($sformatf("path %0d SETS reads %08h after a refused write, expected %08h", UPDATE_PATH, data, previous));
      reg_read(UPDATE_PATH + 1, PATH_STATUS, data);
      if (!data[0])
        fail($sformatf("path %0d STATUS %08h after a refused SETS write, expected UPDATING", UPDATE_PATH, data));
    end
  endtask

  task automatic sets_during_update();
    longint sent;
    longint observed;
    int start_offset;
    int early;
    int late;
    int offset;
    bit taken;
    real phase;
    for (int set = 2; set < 4; set++) load_set(UPDATE_PATH, set, spare_taps(set));
    drive_start(SLOT);
    wait_samples(n_total + CLEAN_AFTER + 8);
    hold_allowed = 1'b1;

    // The first block gives the start offset, with the write deep in its update
    start_offset = 0;
    early = 0;
    late = SETS_LATE;
    offset = SETS_LATE;
    for (int attempt = 0; attempt == 0 || late - early > 2; attempt++) begin
      // At 161.28 MHz the ring edges fall on a 0.8 ns lattice of the sample
      // grid, so each try waits for the phase of the first try's edge.
      if (attempt == 0) begin
        @(posedge ring_clk);
        phase = $realtime - last_accept_time;
      end else begin
        wait_ring_phase(phase);
      end
      sent = n_total;
      single_block();
      wait_samples(sent + start_offset + BLOCK);
      sets_write_in_update(x_cycle[sent + start_offset + BLOCK - 1], offset, taken);
      if (attempt == 0 && taken)
        fail($sformatf("path %0d SETS write %0d cycles after the last slot ended without error", UPDATE_PATH, offset));
      wait_commit(model_commits + 1, 12000, observed);
      after_commit(observed, UPDATE_PATH, 0, 2);
      if (resolve_n0 < 0) begin
        if (taken)
          fail($sformatf("path %0d took the SETS write %0d cycles after the last slot, and its update matches w_active + d of no block",
                         UPDATE_PATH, offset));
        return;
      end
      wait_idle(4000, 0);
      if (attempt == 0) start_offset = int'(search_lo - BLOCK - sent);
      else if (taken) early = offset;
      else late = offset;
      offset = (early + late) / 2;
    end
    $display("path %0d takes a SETS write up to %0d cycles after the last slot and refuses one from %0d", UPDATE_PATH,
             early, late);
    wait_samples(n_total + 32);
    hold_allowed = 1'b0;
    check_held_empty();
    check_switched();
    drive_stop();
    check_counts();
  endtask

  // PAUSE (R11)
  task automatic run_pause();
    longint observed;
    longint observed_second;
    logic [31:0] first_cycles;
    logic [31:0] second_cycles;
    longint first_before;
    longint second_before;
    word_t even [8];
    word_t odd [8];
    longint n0;
    int first_set;
    start_up();
    load_start_taps(0);
    write_settings(0);
    drive_start(SLOT);
    wait_samples(300);

    // Drive paused after the block's end, commit while no slot runs
    single_block();
    wait_samples(adapt_hi + BLOCK + 2);
    drive_stop();
    wait_commit(1, 12000, observed);
    after_commit(observed, 0, 0, 8, 1'b1);
    if (observed - x_cycle[search_lo - 1] > UPDATE_LIMIT)
      fail($sformatf("commit seen %0d cycles after the block with the drive paused", observed - x_cycle[search_lo - 1]));
    for (int p = 1; p < PATHS; p++) check_set(p, active_set[p]);
    wait_idle(4000, 0);
    drive_start(SLOT);
    wait_samples(n_total + 300);

    // Drive stopped with two blocks captured: both updates accumulate
    adapt_on();
    wait_samples(adapt_hi + BLOCK + 4);
    adapt_off();
    wait_samples(adapt_hi + 2 * BLOCK + 4);
    drive_stop();
    wait_commit(2, 12000, observed);
    first_before = poll_before;
    reg_read(TOP, UPDATE_CYCLES, first_cycles);
    wait_commit(3, 12000, observed_second);
    second_before = poll_before;
    reg_read(TOP, UPDATE_CYCLES, second_cycles);

    first_set = update_set[2];
    for (int j = 0; j < 8; j++) read_pair(2, first_set, j, even[j], odd[j]);
    first_new_cycle = 0;
    resolve_commit(observed, 2, 0, 8, even, odd, 1'b1, n0);
    if (n0 >= 0) check_update_cycles(first_cycles, n0, first_before, observed);
    for (int j = 0; j < 8; j++) read_pair(3, update_set[3], j, even[j], odd[j]);
    resolve_commit(observed_second, 3, 0, 8, even, odd, 1'b1, n0);
    if (n0 >= 0) check_update_cycles(second_cycles, n0, second_before, observed_second);
    for (int p = 0; p < PATHS; p++) begin
      check_set(p, active_set[p]);
      if (p < 2) check_set(p, update_set[p]);
    end
    wait_idle(4000, 0);
    drive_start(SLOT);
    wait_samples(n_total + 40);
    drive_stop();
    check_counts();
  endtask

  // SLOW DRIVE (R11)
  task automatic run_slow();
    longint observed;
    longint low;
    start_up();
    load_start_taps(0);
    load_edge_taps();
    write_settings(0);

    // Path 0 couples to no gradient, so its update adds exactly zero and the
    // edge taps must come back unchanged
    for (int q = 0; q < PATHS; q++) reg_write(TOP, COUPLE + 8'(q), 32'h0);
    drive_start(SLOT);
    wait_samples(300);
    single_block();
    wait_samples(adapt_hi + BLOCK + 1);
    drive_stop();
    drive_start(18);
    wait_commit(1, 12000, observed);
    after_commit(observed, 1, 0, 8);
    check_set(0, active_set[0]);
    if (observed - x_cycle[search_lo - 1] > UPDATE_LIMIT)
      fail($sformatf("commit seen %0d cycles after the block with drive every 18 cycles",
                     observed - x_cycle[search_lo - 1]));
    wait_idle(4000, 0);

    // Every interval is a gap now, so this block is correlated and discarded
    low = n_total;
    single_block();
    wait_discard(1, 16000, observed);
    if (observed - x_cycle[low + BLOCK - 1] > UPDATE_LIMIT)
      fail($sformatf("discard seen %0d cycles after the block's end", observed - x_cycle[low + BLOCK - 1]));
    wait_idle(4000, 0);
    wait_samples(n_total + 16);
    drive_stop();
    check_counts();
  endtask

  // DISCARD
  task automatic run_discard();
    longint observed;
    logic [31:0] status;
    longint sent;
    longint start_offset;
    start_up();
    load_start_taps(0);
    write_settings(0);
    drive_start(SLOT);
    wait_samples(300);

    // A gap inside the block
    single_block();
    wait_samples(search_lo + 60);
    gap_request = 1'b1;
    wait_discard(1, 16000, observed);
    wait_idle(4000, 0);
    reg_check(1, SETS, 32'h0000_0100);

    // A dropped sample inside the next block
    wait_samples(n_total + 280);
    single_block();
    wait_samples(search_lo + 60);
    drop_request = 1'b1;
    wait_discard(2, 16000, observed);
    wait_idle(4000, 0);
    read_status(status);
    if (!status[0]) fail("DROP not set after a dropped sample");
    reg_write(TOP, TOP_STATUS, 32'h0000_0000);
    reg_check(TOP, TOP_STATUS, 32'h1, 32'h1);
    reg_write(TOP, TOP_STATUS, 32'h0000_0001);
    reg_check(TOP, TOP_STATUS, 32'h0, 32'h1);

    // A clean block still commits afterwards. Its ADAPT write leaves at a
    // fixed phase of the sample grid, which gives the block's first sample
    // for the blocks below.
    wait_samples(n_total + 280);
    hold_allowed = 1'b1;
    wait_ring_phase(GRID_PHASE * period_ns);
    sent = n_total;
    single_block();
    wait_commit(1, 12000, observed);
    after_commit(observed, 3, 2, 4);
    start_offset = search_lo - BLOCK - sent;
    $display("block starts %0d samples after its ADAPT write", start_offset);
    wait_idle(4000, 0);

    // A drop just before the last slot makes that slot alone unclean. The
    // second block runs on the other cycle parity, after one odd interval.
    for (int attempt = 0; attempt < 2; attempt++) begin
      if (attempt == 1) begin
        drive_interval = SLOT + 1;
        wait_samples(n_total + 1);
        drive_interval = SLOT;
      end
      wait_samples(n_total + CLEAN_AFTER + 8);
      wait_ring_phase(GRID_PHASE * period_ns);
      sent = n_total;
      single_block();
      wait_samples(sent + start_offset + BLOCK - 2);
      drop_request = 1'b1;
      wait_block_end(3);
      wait_idle(4000, 0);
    end
    wait_samples(n_total + 32);
    hold_allowed = 1'b0;
    check_held_empty();
    drive_stop();
    check_counts();
  endtask

  // REGISTERS
  task automatic run_registers();
    logic [31:0] pattern;
    logic [47:0] response;
    bit got;
    longint at;
    start_up();

    // Identification and reset values
    reg_check(TOP, TOP_ID, TOP_ID_VALUE);
    for (int p = 0; p < PATHS; p++) reg_check(p + 1, PATH_ID, PATH_ID_VALUE);
    check_reset_values();

    // Read and write back
    reg_write(TOP, DREF, 32'hA5);
    reg_write(TOP, STEP, 32'h1F);
    for (int i = 0; i < 4; i++) reg_write(TOP, WEIGHT + 8'(i), 32'h1357_9BDF ^ (32'h1111_1111 * i));
    for (int i = 0; i < 16; i++) reg_write(TOP, COUPLE + 8'(i), 32'h8001_7FFE + 32'h0103_0507 * i);
    reg_write(TOP, CTRL, 32'h2);
    reg_check(TOP, CTRL, 32'h0);
    reg_check(TOP, DREF, 32'hA5);
    reg_check(TOP, STEP, 32'h1F);
    for (int i = 0; i < 4; i++) reg_check(TOP, WEIGHT + 8'(i), 32'h1357_9BDF ^ (32'h1111_1111 * i));
    for (int i = 0; i < 16; i++) reg_check(TOP, COUPLE + 8'(i), 32'h8001_7FFE + 32'h0103_0507 * i);
    for (int p = 0; p < PATHS; p++) begin
      pattern = {8'h0, 8'(8'h40 + 37 * p), 6'h0, 2'(p + 1), 8'(8'hC3 - 29 * p)};
      reg_write(p + 1, ALIGN, pattern);
      reg_check(p + 1, ALIGN, pattern);
      reg_write(p + 1, SETS, {20'h0, 4'(p + 7), 4'h0, 4'(p + 2)});
      reg_check(p + 1, SETS, {20'h0, 4'(p + 7), 4'h0, 4'(p + 2)});
      reg_write(p + 1, SETS, 32'h0000_0100);
      reg_write(p + 1, COEF_ADDR, {20'h0, 4'(9 + p), 5'h0, 3'(5 - p)});
      reg_check(p + 1, COEF_ADDR, {20'h0, 4'(9 + p), 5'h0, 3'(5 - p)});
      reg_write(p + 1, COEF_EVEN, 32'h7FFF_8000 ^ (32'h0F0F_00FF << p));
      reg_write(p + 1, COEF_ODD, 32'h8000_7FFF ^ (32'h00FF_0F0F << p));
      reg_check(p + 1, COEF_EVEN, 32'h7FFF_8000 ^ (32'h0F0F_00FF << p));
      reg_check(p + 1, COEF_ODD, 32'h8000_7FFF ^ (32'h00FF_0F0F << p));
    end

    // Read-only registers refuse writes and keep their value
    reg_refused(1'b1, TOP, TOP_ID, 32'h0);
    reg_refused(1'b1, TOP, BIST_CYCLES, 32'h1234);
    reg_refused(1'b1, TOP, UPDATE_CYCLES, 32'h1234);
    reg_check(TOP, TOP_ID, TOP_ID_VALUE);
    reg_check(TOP, UPDATE_CYCLES, 32'h0);
    for (int p = 0; p < PATHS; p++) begin
      reg_refused(1'b1, p + 1, PATH_ID, 32'h0);
      reg_refused(1'b1, p + 1, PATH_STATUS, 32'hFFFF_FFFF);
      reg_check(p + 1, PATH_ID, PATH_ID_VALUE);
      reg_check(p + 1, PATH_STATUS, 32'h0, 32'h1);
    end

    // Addresses outside the map
    reg_refused(1'b0, TOP, 8'h07);
    reg_refused(1'b1, TOP, 8'h07, 32'h55);
    reg_refused(1'b0, TOP, 8'h0C);
    reg_refused(1'b0, TOP, 8'h0F);
    reg_refused(1'b1, TOP, 8'h20, 32'h1);
    reg_refused(1'b0, TOP, 8'hFF);
    for (int p = 0; p < PATHS; p++) begin
      reg_refused(1'b0, p + 1, 8'h07);
      reg_refused(1'b1, p + 1, 8'h10, 32'h1);
      reg_refused(1'b0, p + 1, 8'h81);
    end

    // Hop 5 and above pass every node without an access
    for (int hop = 5; hop < 16; hop += 5) begin
      ring_request(EXCHANGE, {1'b1, 1'b0, 1'b0, 1'b0, 4'(hop), DREF, 32'h0000_005A}, 1'b0);
      got = reply_got;
      response = reply_packet;
      if (!got || response !== {1'b1, 1'b0, 1'b0, 1'b0, 4'(hop - 5), DREF, 32'h0000_005A})
        fail($sformatf("hop %0d packet came back as %012h", hop, response));
    end
    reg_check(TOP, DREF, 32'hA5);

    // A packet that reaches node 0 while it still holds one is discarded
    ring_request(SEND, {1'b0, 3'b000, 4'd0, TOP_ID, 32'h0}, 1'b0);
    @(posedge ring_clk);
    ring_request(SEND, {1'b0, 3'b000, 4'd0, DREF, 32'h0}, 1'b1);
    ring_receive(RING_TIMEOUT, got, response, at);
    if (!got || response !== {1'b0, 1'b1, 1'b0, 1'b0, 4'd0, TOP_ID, TOP_ID_VALUE})
      fail($sformatf("first of two close packets came back as %012h", response));
    repeat (200) @(posedge ring_clk);
    if (rx_count != 0) fail("second packet to a busy node was answered");

    // A response already acknowledged passes unchanged
    ring_request(EXCHANGE, {1'b0, 1'b1, 1'b1, 1'b0, 4'd2, 8'h33, 32'hC0FF_EE00}, 1'b0);
    got = reply_got;
    response = reply_packet;
    if (!got || response !== {1'b0, 1'b1, 1'b1, 1'b0, 4'd2, 8'h33, 32'hC0FF_EE00})
      fail($sformatf("acknowledged packet came back as %012h", response));

    // COEF_ADDR and the staged even tap survive rst_n, and every register
    // written above returns to its reset value
    for (int p = 0; p < PATHS; p++) reg_write(p + 1, SETS, {20'h0, 4'(p + 3), 4'h0, 4'(12 - p)});
    reg_write(2, COEF_ADDR, 32'h0000_0E03);
    reg_write(2, COEF_EVEN, 32'h1234_5678);
    pulse_rst(12);
    note_rst();
    wait_cycles(16);
    reg_check(2, COEF_ADDR, 32'h0000_0E03);
    reg_write(2, COEF_ODD, 32'h9ABC_DEF0);
    reg_check(2, COEF_EVEN, 32'h1234_5678);
    reg_check(2, COEF_ODD, 32'h9ABC_DEF0);
    check_reset_values();

    // Working copies loaded while an estimate or a delta is formed
    settings_in_use();
  endtask

  task automatic check_reset_values();
    reg_check(TOP, CTRL, 32'h0);
    reg_check(TOP, TOP_STATUS, 32'h0000_0004, 32'hFFFF_FFC7);
    reg_check(TOP, DREF, 32'h0);
    reg_check(TOP, STEP, 32'h0);
    reg_check(TOP, UPDATE_CYCLES, 32'h0);
    for (int i = 0; i < 4; i++) reg_check(TOP, WEIGHT + 8'(i), 32'h0);
    for (int i = 0; i < 16; i++) reg_check(TOP, COUPLE + 8'(i), 32'h0);
    for (int p = 0; p < PATHS; p++) begin
      reg_check(p + 1, ALIGN, 32'h0);
      reg_check(p + 1, SETS, 32'h0000_0100);
      reg_check(p + 1, PATH_STATUS, 32'h0, 32'h1);
    end
  endtask

  // SETTINGS IN USE
  // An estimate takes the four weights of one moment and a delta one C and
  // one S, however the working copies change around them.
  localparam int APPLY_PHASES = 8;

  typedef logic [47:0] grads_t [PATHS];

  task automatic settings_in_use();
    load_start_taps(0);
    write_settings(0);
    drive_start(SLOT);
    wait_samples(n_total + 300);
    hold_allowed = 1'b1;
    apply_within_capture();
    apply_dref_within_capture();
    load_within_last_tap();
    wait_samples(n_total + 32);
    hold_allowed = 1'b0;
    check_held_empty();
    drive_stop();
    check_counts();
  endtask

  function automatic word_t weighted_error(input longint n, input word_t weight [PATHS], input int dref);
    word_t afb [PATHS];
    longint line_end;
    line_end = feedback_end(n);
    for (int p = 0; p < PATHS; p++) afb[p] = afb_at(p, line_end);
    return error_sample(x_word[n - dref], weight, afb);
  endfunction

  function automatic void block_drive(input longint n0, output word_t drive [PATHS][BLOCK + TAPS]);
    for (int q = 0; q < PATHS; q++)
      for (int j = 0; j < BLOCK + TAPS; j++)
        drive[q][j] = (j >= FIRST_INDEX) ? x_word[n0 - FIRST_INDEX + j - work_align[q][7:0]] : '0;
  endfunction

  function automatic longint first_sample_from(input longint c);
    for (longint n = 0; n < n_total; n++) if (x_cycle[n] >= c) return n;
    return n_total;
  endfunction

  // The model takes the taps that the paths hold now as their new sets, so
  // that a commit the bench could not explain leaves one failure only.
  task automatic adopt_commit(input longint n0, input taps_t fresh [PATHS]);
    for (int p = 0; p < PATHS; p++) begin
      int swap;
      coef[p][update_set[p]] = fresh[p];
      swap = active_set[p];
      active_set[p] = update_set[p];
      update_set[p] = swap;
      push_switch(p, active_set[p], 1'b0);
    end
    model_commits++;
    search_lo = n0 + BLOCK;
  endtask

  task automatic read_new_taps(input int p, output taps_t taps);
    for (int j = 0; j < 8; j++) read_pair(p, update_set[p], j, taps[2 * j], taps[2 * j + 1]);
  endtask

  // WEIGHTS APPLIED WITHIN A CAPTURE
  // Each block takes one APPLY of new weights, sent at a phase of the
  // sample grid one cycle later than the last, so that over the eight
  // blocks the load meets every step of the mixer. Every error sample of
  // the block must then come from the old weights or the new ones, and all
  // samples from the first new one on from the new ones. W[1] stays, so
  // that three writes leave the APPLY well inside the block.
  task automatic apply_within_capture();
    word_t weights [2][PATHS];
    for (int p = 0; p < PATHS; p++) begin
      weights[0][p] = settings_vec[6 + p];
      weights[1][p] = (p == 1) ? weights[0][p] : {weights[0][p][15:0], weights[0][p][31:16]};
    end
    for (int i = 0; i < APPLY_PHASES; i++) begin
      longint observed;
      longint sent;
      longint answered;
      longint n0_low;
      int path;
      taps_t taps;
      path = i % PATHS;
      n0_low = n_total;
      adapt_on();
      for (int p = 0; p < PATHS; p++) if (p != 1) reg_write(TOP, WEIGHT + 8'(p), weights[(i + 1) % 2][p]);
      wait_apply_phase((0.5 + i) * period_ns);
      sent = cycle;
      reg_write(TOP, CTRL, 32'h2);
      answered = last_response_cycle;
      wait_commit(model_commits + 1, 12000, observed);
      if (observed == 0) return;
      read_new_taps(path, taps);
      resolve_weight_apply(path, taps, weights[i % 2], weights[(i + 1) % 2], work_dref, work_dref, n0_low, adapt_hi,
                           sent, answered);
      wait_idle(4000, 0);
    end
  endtask

  // DREF AND A WEIGHT APPLIED TOGETHER WITHIN A CAPTURE
  // As above, with one APPLY per block that changes DREF and W[2] together.
  // The error stage takes DREF and the mixer the weights for each error
  // sample, so every sample of the block must use both old settings or
  // both new ones, switching at one sample for both.
  task automatic apply_dref_within_capture();
    word_t weights [2][PATHS];
    int drefs [2];
    for (int p = 0; p < PATHS; p++) begin
      weights[0][p] = shadow_weight[p];
      weights[1][p] = (p == 2) ? {shadow_weight[p][15:0], shadow_weight[p][31:16]} : shadow_weight[p];
    end
    drefs[0] = shadow_dref;
    drefs[1] = (shadow_dref + 179) % 256;
    for (int i = 0; i < APPLY_PHASES; i++) begin
      longint observed;
      longint sent;
      longint answered;
      longint n0_low;
      int path;
      taps_t taps;
      path = (i + 2) % PATHS;
      n0_low = n_total;
      adapt_on();
      reg_write(TOP, DREF, 32'(drefs[(i + 1) % 2]));
      reg_write(TOP, WEIGHT + 8'd2, weights[(i + 1) % 2][2]);
      wait_apply_phase((0.5 + i) * period_ns);
      sent = cycle;
      reg_write(TOP, CTRL, 32'h2);
      answered = last_response_cycle;
      wait_commit(model_commits + 1, 12000, observed);
      if (observed == 0) return;
      read_new_taps(path, taps);
      resolve_weight_apply(path, taps, weights[i % 2], weights[(i + 1) % 2], drefs[i % 2], drefs[(i + 1) % 2],
                           n0_low, adapt_hi, sent, answered);
      wait_idle(4000, 0);
    end
  endtask

  // Like wait_ring_phase with a wider window, so that the wait stays short.
  // Mid-cycle phases keep the window clear of clk edges.
  task automatic wait_apply_phase(input real phase);
    real since;
    int guard;
    guard = 0;
    do begin
      @(posedge ring_clk);
      since = $realtime - last_accept_time;
      guard++;
    end while ((since < phase - 1.5 || since > phase + 1.5) && guard < 200);
    if (guard >= 200) fail("no ring_clk edge near the wanted phase of the sample grid");
  endtask

  task automatic resolve_weight_apply(input int path, input taps_t taps, input word_t old_weight [PATHS],
                                      input word_t new_weight [PATHS], input int old_dref, input int new_dref,
                                      input longint n0_low, input longint n0_high,
                                      input longint sent, input longint answered);
    word_t err_old [BLOCK];
    word_t err_new [BLOCK];
    word_t err [BLOCK];
    word_t drive [PATHS][BLOCK + TAPS];
    taps_t fresh [PATHS];
    longint first_low;
    longint first_high;
    longint n0;
    longint first;
    int found;
    first_low = first_sample_from(sent - 12);
    first_high = first_sample_from(answered + 8);
    found = 0;
    n0 = -1;
    first = -1;
    for (longint n = n0_low; n <= n0_high; n++) begin
      if (!block_clean(n)) continue;
      block_drive(n, drive);
      for (int i = 0; i < BLOCK; i++) begin
        err_old[i] = weighted_error(n + i, old_weight, old_dref);
        err_new[i] = weighted_error(n + i, new_weight, new_dref);
      end
      for (longint m = first_low; m <= first_high; m++) begin
        bit same;
        for (int i = 0; i < BLOCK; i++) err[i] = (n + i < m) ? err_old[i] : err_new[i];
        same = 1'b1;
        for (int k = 0; k < TAPS && same; k++) if (updated_tap(path, k, err, drive) !== taps[k]) same = 1'b0;
        if (same && found == 0) begin
          n0 = n;
          first = m;
        end
        if (same) found++;
      end
    end
    if (found == 0) begin
      fail($sformatf("path %0d taps after %s APPLY within the block (sent cycle %0d, answered %0d) match no block with the old %s up to one sample and the new from it",
                     path, (old_dref == new_dref) ? "a weight" : "a DREF and weight", sent, answered,
                     (old_dref == new_dref) ? "weights" : "DREF and weights"));
      for (int p = 0; p < PATHS; p++) read_new_taps(p, fresh[p]);
      adopt_commit(n0_low, fresh);
      return;
    end
    if (first <= n0 || first_high >= n0 + BLOCK)
      fail($sformatf("weight APPLY (sent cycle %0d, answered %0d) not inside the block at n0 = %0d", sent, answered, n0));
    block_drive(n0, drive);
    for (int i = 0; i < BLOCK; i++)
      err[i] = (n0 + i < first) ? weighted_error(n0 + i, old_weight, old_dref) : weighted_error(n0 + i, new_weight, new_dref);
    for (int p = 0; p < PATHS; p++)
      for (int k = 0; k < TAPS; k++) fresh[p][k] = updated_tap(p, k, err, drive);
    $display("%s APPLY sent in cycle %0d: block n0 = %0d, new settings from sample %0d (cycle %0d), %0d of %0d boundaries match",
             (old_dref == new_dref) ? "weight" : "DREF and weight", sent, n0, first, x_cycle[first], found,
             first_high - first_low + 1);
    adopt_commit(n0, fresh);
  endtask

  // COUPLING AND STEP LOADED IN THE LAST TAP
  // With ADAPT held, the block after next starts its capture when the
  // first block is released at its last tap's gradients, and that start
  // loads new COUPLE and STEP shadows while the tap's deltas are formed.
  // Taps 0 to 14 must use the old values, and each delta of tap 15 the old
  // or the new ones, in the order of the paths. Only taps 14 and 15 are
  // read, so that the reads end before the second block commits.
  task automatic load_within_last_tap();
    word_t old_couple [PATHS][PATHS];
    word_t new_couple [PATHS][PATHS];
    int old_step;
    int new_step;
    longint observed;
    longint n0_low;
    taps_t taps [PATHS];
    old_step = work_step;
    new_step = work_step + 1;
    for (int p = 0; p < PATHS; p++)
      for (int q = 0; q < PATHS; q++) begin
        old_couple[p][q] = work_couple[p][q];
        new_couple[p][q] = {work_couple[p][q][15:0], work_couple[p][q][31:16]};
      end
    n0_low = n_total;
    adapt_on();
    wait_samples(adapt_hi + BLOCK + 4);
    for (int p = 0; p < PATHS; p++)
      for (int q = 0; q < PATHS; q++) reg_write(TOP, COUPLE + 8'(4 * p + q), new_couple[p][q]);
    reg_write(TOP, STEP, 32'(new_step));
    wait_commit(model_commits + 1, 12000, observed);
    adapt_off();
    if (observed == 0) return;
    for (int p = 0; p < PATHS; p++) read_pair(p, update_set[p], 7, taps[p][14], taps[p][15]);
    resolve_last_tap(taps, old_couple, new_couple, old_step, new_step, n0_low, adapt_hi);

    // The capture start loaded the shadows, so both later blocks use the new
    // values. The second block's taps are read briefly, since the third
    // commits one correlation later.
    apply_settings();
    wait_commit(model_commits + 1, 12000, observed);
    if (observed > 0) after_commit(observed, 1, 0, 2);
    wait_commit(model_commits + 1, 12000, observed);
    if (observed > 0) after_commit(observed, 2, 0, 8);
    wait_idle(4000, 3);
  endtask

  task automatic resolve_last_tap(input taps_t taps [PATHS], input word_t old_couple [PATHS][PATHS],
                                  input word_t new_couple [PATHS][PATHS], input int old_step, input int new_step,
                                  input longint n0_low, input longint n0_high);
    word_t err [BLOCK];
    word_t drive [PATHS][BLOCK + TAPS];
    grads_t grads [TAPS];
    taps_t fresh [PATHS];
    longint n0;
    int found;
    bit seen_new;
    found = 0;
    n0 = -1;
    for (longint n = n0_low; n <= n0_high; n++) begin
      bit same;
      if (!block_clean(n)) continue;
      block_inputs(n, err, drive);
      grads[14] = gradient_row(err, drive, 14);
      same = 1'b1;
      for (int p = 0; p < PATHS && same; p++)
        if (new_tap(coef[p][active_set[p]][14], old_couple[p], grads[14], old_step) !== taps[p][14]) same = 1'b0;
      if (same) begin
        found++;
        n0 = n;
      end
    end
    if (found != 1) begin
      fail($sformatf("tap 14 of the paths matches %0d blocks from %0d to %0d with the COUPLE and STEP of the capture",
                     found, n0_low, n0_high));
      for (int p = 0; p < PATHS; p++) read_new_taps(p, fresh[p]);
      adopt_commit(n0_low, fresh);
      return;
    end

    block_inputs(n0, err, drive);
    for (int k = 0; k < TAPS; k++) grads[k] = gradient_row(err, drive, k);
    for (int p = 0; p < PATHS; p++)
      for (int k = 0; k < TAPS; k++) fresh[p][k] = new_tap(coef[p][active_set[p]][k], old_couple[p], grads[k], old_step);
    seen_new = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      word_t with_new;
      with_new = new_tap(coef[p][active_set[p]][15], new_couple[p], grads[15], new_step);
      if (taps[p][15] === fresh[p][15] && !seen_new) begin
        $display("path %0d tap 15 takes the COUPLE and STEP of the capture", p);
      end else if (taps[p][15] === with_new) begin
        $display("path %0d tap 15 takes the COUPLE and STEP loaded at the next capture start", p);
        seen_new = 1'b1;
      end else if (seen_new) begin
        fail($sformatf("path %0d tap 15 reads %08h, expected %08h with the COUPLE and STEP loaded at the next capture start, which an earlier path took",
                       p, taps[p][15], with_new));
      end else begin
        fail($sformatf("path %0d tap 15 reads %08h, expected %08h with the COUPLE and STEP of the capture or %08h with those loaded at the next capture start",
                       p, taps[p][15], fresh[p][15], with_new));
      end
      fresh[p][15] = taps[p][15];
    end
    adopt_commit(n0, fresh);
  endtask

  function automatic grads_t gradient_row(input word_t err [BLOCK], input word_t drive [PATHS][BLOCK + TAPS],
                                          input int k);
    grads_t grads;
    word_t lane [BLOCK + TAPS];
    for (int q = 0; q < PATHS; q++) begin
      lane = drive[q];
      grads[q] = gradient(err, lane, k);
    end
    return grads;
  endfunction

  // BIST (R9)
  task automatic run_bist();
    logic [31:0] bist_cycles;
    longint mark;
    start_up();
    load_start_taps(0);
    drive_start(SLOT);
    wait_samples(100);

    // Enter BIST in mid-traffic
    raise_mbist(mark);
    for (logic [7:0] addr = COEF_ADDR; addr <= COEF_ODD; addr++) begin
      reg_refused(1'b0, 3, addr);
      reg_refused(1'b1, 3, addr, 32'h0000_0F07);
    end
    reg_check(4, PATH_ID, PATH_ID_VALUE);
    wait_bist_done(mark, bist_cycles);
    check_bist("after a full run", 1'b1, '0, 1'b1);

    // Leave BIST in mid-traffic: no output until rst_n
    @(posedge clk);
    #1;
    mbist_mode = 1'b0;
    wait_cycles(2000);
    drive_stop();
    pulse_rst(16);
    note_rst();
    wait_cycles(16);
    check_bist("after rst_n", 1'b1, '0);

    // March C- ends on a read of the last background, so every word of both
    // banks holds 0x0F0F... until coefficients are loaded again
    for (int p = 0; p < PATHS; p++) begin
      for (int set = 0; set < 16; set++)
        for (int k = 0; k < TAPS; k++) coef[p][set][k] = 32'h0F0F_0F0F;
      for (int j = 0; j < 8; j += 3) check_pair(p, 0, j);
      check_pair(p, 15, 7 - p);
      check_pair(p, 6 + p, p);
    end

    // Coefficients again, since BIST wrote every memory
    load_start_taps(0);
    drive_start(SLOT);
    wait_samples(n_total + 100);
    $display("FIGURE mbist_cycles %0d", bist_cycles);

    bist_cut_by_mode();
    bist_cut_by_reset();
    bist_entry_phases();
    bist_cut_in_sweep();
  endtask

  // BIST ENTRY AT EACH PHASE OF A SLOT
  // mbist_mode rises once in each cycle of the sample grid, and corP_data
  // must keep the last output's value while corP_valid is low. Every run is
  // let to finish, so the next round's outputs use the 0x0F0F... words that
  // the March leaves in both banks.
  bit entry_watch = 1'b0;

  task automatic bist_entry_phases();
    logic [31:0] bist_cycles;
    longint mark;
    for (int phase = 0; phase < SLOT; phase++) begin
      drive_start(SLOT);
      wait_samples(n_total + 4);
      entry_watch = 1'b1;
      fork
        watch_output_hold(phase);
        begin
          raise_mbist_at(phase, mark);
          wait_bist_done(mark, bist_cycles);
          entry_watch = 1'b0;
        end
      join
      @(posedge clk);
      #1;
      mbist_mode = 1'b0;
      drive_stop();
      pulse_rst(16);
      note_rst();
      wait_cycles(16);
      for (int p = 0; p < PATHS; p++)
        for (int set = 0; set < 16; set++)
          for (int k = 0; k < TAPS; k++) coef[p][set][k] = 32'h0F0F_0F0F;
    end
  endtask

  // The edge that samples mbist_mode high falls the given number of cycles
  // after a drive sample's cycle.
  task automatic raise_mbist_at(input int phase, output longint mark);
    wait_cycles(16);
    do begin
      @(posedge clk);
      #1;
    end while ((cycle + 1 - last_accept_cycle) % SLOT != phase);
    mbist_mode = 1'b1;
    mark = cycle;
  endtask

  // Pins are read at the falling edge, so a value seen after edge c is the
  // one that edge c + 1 samples. Cycles are counted from the edge M that
  // samples mbist_mode high.
  task automatic watch_output_hold(input int phase);
    word_t held [PATHS];
    bit seen [PATHS];
    longint entry;
    longint last_valid;
    int changes;
    string first;
    entry = 0;
    last_valid = 0;
    changes = 0;
    for (int p = 0; p < PATHS; p++) seen[p] = 1'b0;
    while (entry_watch) begin
      @(negedge clk);
      if (entry == 0 && mbist_mode) entry = cycle + 1;
      for (int p = 0; p < PATHS; p++) begin
        if (cor_valid[p] === 1'b1) begin
          held[p] = cor_data[p];
          seen[p] = 1'b1;
          last_valid = cycle + 1;
        end else if (seen[p] && cor_data[p] !== held[p]) begin
          if (changes == 0)
            first = $sformatf("path %0d in cycle M + %0d, %08h to %08h", p, cycle + 1 - entry, held[p], cor_data[p]);
          changes++;
          held[p] = cor_data[p];
        end
      end
    end
    $display("BIST entry %0d cycles after a sample: last output in cycle M + %0d", phase, last_valid - entry);
    if (changes > 0)
      fail($sformatf("BIST entry %0d cycles after a sample: cor_data changed %0d times with cor_valid low, first on %s",
                     phase, changes, first));
  endtask

  // Polls STATUS from the rise of mbist_mode until BIST_DONE, and holds
  // BIST_CYCLES to the cycles that the polls bracket.
  task automatic wait_bist_done(input longint mark, output logic [31:0] bist_cycles);
    logic [31:0] status;
    longint earlier;
    longint done;
    done = 0;
    earlier = mark;
    while (done == 0 && cycle - mark < BIST_LIMIT + 4000) begin
      longint sent;
      sent = cycle;
      read_status(status);
      if (status[3]) done = last_response_cycle;
      else earlier = sent;
    end
    if (done == 0) fail("BIST_DONE not set");
    reg_read(TOP, BIST_CYCLES, bist_cycles);
    $display("BIST_CYCLES %0d, done between %0d and %0d cycles after mbist_mode rose", bist_cycles,
             earlier - mark, done - mark);
    if (bist_cycles < MARCH_MIN || bist_cycles > BIST_LIMIT || bist_cycles > done - mark ||
        bist_cycles + 16 < earlier - mark)
      fail($sformatf("BIST_CYCLES %0d against the bench's bounds %0d to %0d", bist_cycles, earlier - mark, done - mark));
  endtask

  task automatic raise_mbist(output longint mark);
    @(posedge clk);
    #1;
    mbist_mode = 1'b1;
    mark = cycle;
  endtask

  // A run ended early is not described by the specification. It is taken to
  // leave BIST_DONE low and the results that its start cleared clear, and
  // BIST_CYCLES to count the cycles that the run lasted.
  task automatic check_cut_cycles(input string cause, input longint lasted);
    logic [31:0] bist_cycles;
    reg_read(TOP, BIST_CYCLES, bist_cycles);
    $display("BIST_CYCLES %0d for a run that %s after %0d cycles", bist_cycles, cause, lasted);
    if (bist_cycles + 8 < lasted || bist_cycles > lasted + 16)
      fail($sformatf("BIST_CYCLES %0d for a run that %s after %0d cycles", bist_cycles, cause, lasted));
  endtask

  // mbist_mode falls before the March and in the March. Waiting past the end
  // of a full run shows that the run stopped.
  task automatic bist_cut_by_mode();
    longint mark;
    longint lasted;
    raise_mbist(mark);
    wait_cycles(1);
    @(posedge clk);
    #1;
    mbist_mode = 1'b0;
    lasted = cycle - mark;
    wait_cycles(40);
    check_bist("after a two-cycle pulse of mbist_mode", 1'b0, '0);
    check_cut_cycles("mbist_mode ended", lasted);

    raise_mbist(mark);
    wait_cycles(1000);
    @(posedge clk);
    #1;
    mbist_mode = 1'b0;
    lasted = cycle - mark;
    wait_cycles(MARCH_MIN);
    check_bist("after mbist_mode fell in the March", 1'b0, '0);
    check_cut_cycles("mbist_mode ended", lasted);
    drive_stop();
    pulse_rst(16);
    note_rst();
    wait_cycles(16);
    load_start_taps(0);
    drive_start(SLOT);
    wait_samples(n_total + 40);
  endtask

  // rst_n falls in the March, where every cycle holds an operation, and
  // mbist_mode stays high through the reset. That is no new rise, so no run
  // starts again. The functional logic stays idle until the next rst_n after
  // mbist_mode falls.
  task automatic bist_cut_by_reset();
    longint mark;
    longint lasted;
    raise_mbist(mark);
    wait_cycles(3000);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    lasted = cycle - mark;
    wait_cycles(16);
    #1;
    rst_n = 1'b1;
    note_rst();
    wait_cycles(MARCH_MIN);
    check_bist("after rst_n in the March", 1'b0, '0);
    check_cut_cycles("rst_n ended", lasted);
    reg_refused(1'b0, 2, COEF_EVEN);
    @(posedge clk);
    #1;
    mbist_mode = 1'b0;
    wait_cycles(400);
    drive_stop();
    pulse_rst(16);
    note_rst();
    wait_cycles(16);
    check_bist("after the next rst_n", 1'b0, '0);
    load_start_taps(0);
    drive_start(SLOT);
    wait_samples(n_total + 100);
    drive_stop();
  endtask

  // BIST CUT IN AN ADDRESS SWEEP
  // mbist_mode falls while the March's second element climbs through the
  // 64-word banks. An element visits the addresses in order, so each bank is
  // left with one word below some address and its inverse from there up. The
  // banks take the same operations, so both split at one address, and so do
  // the banks of every path. The check does not depend on where the cut lands
  // inside the sweep.
  localparam int SWEEP_CUT = 338;         // cycles after the rise of mbist_mode, near bank address 40

  function automatic bit background_word(input logic [63:0] word);
    logic [7:0] pattern;
    pattern = word[7:0];
    return word === {8{pattern}} && pattern inside {8'h00, 8'h55, 8'h33, 8'h0F, 8'hFF, 8'hAA, 8'hCC, 8'hF0};
  endfunction

  // Bank A holds pairs 0 to 3 and bank B pairs 4 to 7, at address 4 x SET + PAIR mod 4.
  task automatic read_bank_word(input int p, input int bank, input int address, output logic [63:0] word);
    word_t even;
    word_t odd;
    read_pair(p, address / 4, 4 * bank + address % 4, even, odd);
    word = {odd, even};
  endtask

  task automatic bist_cut_in_sweep();
    logic [63:0] words [2][64];
    int split [2];
    longint mark;
    longint lasted;
    raise_mbist(mark);
    wait_cycles(SWEEP_CUT);
    @(posedge clk);
    #1;
    mbist_mode = 1'b0;
    lasted = cycle - mark;
    wait_cycles(40);
    pulse_rst(16);
    note_rst();
    wait_cycles(16);

    // Every word of both banks of path 0
    for (int bank = 0; bank < 2; bank++) begin
      int changes;
      changes = 0;
      split[bank] = 0;
      for (int address = 0; address < 64; address++) begin
        read_bank_word(0, bank, address, words[bank][address]);
        if (address > 0 && words[bank][address] !== words[bank][address - 1]) begin
          changes++;
          split[bank] = address;
        end
      end
      $display("BIST cut after %0d cycles: path 0 bank %s holds %016h below address %0d and %016h from there",
               lasted, bank ? "B" : "A", words[bank][0], split[bank], words[bank][63]);
      if (changes != 1 || words[bank][63] !== ~words[bank][0] || !background_word(words[bank][0]))
        fail($sformatf("BIST cut in a sweep: path 0 bank %s changes %0d times over its addresses, first %016h, last %016h",
                       bank ? "B" : "A", changes, words[bank][0], words[bank][63]));
    end
    if (split[1] != split[0] || words[1][0] !== words[0][0] || words[1][63] !== words[0][63])
      fail($sformatf("BIST cut in a sweep: path 0 banks split at %0d and %0d", split[0], split[1]));

    // The other paths on both sides of the split
    for (int p = 1; p < PATHS; p++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int address = split[0] - 1; address >= 0 && address <= split[0]; address++) begin
          logic [63:0] word;
          read_bank_word(p, bank, address, word);
          if (word !== words[bank][address])
            fail($sformatf("BIST cut in a sweep: path %0d bank %s address %0d holds %016h, path 0 %016h", p,
                           bank ? "B" : "A", address, word, words[bank][address]));
        end
      end
    end
  endtask

  // BIST RESULTS
  // Fail bits in ring order: the reference history and error capture of
  // node 0, then bank A, bank B, history and capture of each path.
  localparam int MEMORIES = 2 + 4 * PATHS;

  function automatic string memory_name(input int m);
    string name;
    if (m == 0) name = "node 0 reference history";
    else if (m == 1) name = "node 0 error capture";
    else begin
      case ((m - 2) % 4)
        0: name = "bank A";
        1: name = "bank B";
        2: name = "history";
        default: name = "capture";
      endcase
      name = $sformatf("node %0d %s", (m - 2) / 4 + 1, name);
    end
    while (name.len() < 26) name = {name, " "};
    return name;
  endfunction

  task automatic read_bist_results(output logic [PATHS:0] done, output logic [MEMORIES-1:0] failed);
    logic [31:0] status;
    reg_read(TOP, TOP_STATUS, status);
    done[0] = status[3];
    failed[0] = status[4];
    failed[1] = status[5];
    for (int p = 0; p < PATHS; p++) begin
      reg_read(p + 1, PATH_STATUS, status);
      done[p + 1] = status[1];
      failed[2 + 4 * p +: 4] = {status[4], status[5], status[6], status[7]};
    end
  endtask

  // Every node must show the expected BIST_DONE, and exactly the memories in
  // failed_expected must show a fail.
  task automatic check_bist(input string title, input bit done_expected, input logic [MEMORIES-1:0] failed_expected,
                            input bit show = 1'b0);
    logic [PATHS:0] done;
    logic [MEMORIES-1:0] failed;
    logic [31:0] bist_cycles;
    read_bist_results(done, failed);
    if (done !== {(PATHS + 1){done_expected}})
      fail($sformatf("BIST %s: BIST_DONE %b at nodes 4 to 0, expected all %0d", title, done, done_expected));
    if (failed !== failed_expected)
      fail($sformatf("BIST %s: fail bits %b, expected %b", title, failed, failed_expected));
    if (show) begin
      reg_read(TOP, BIST_CYCLES, bist_cycles);
      $display("BIST results %s: BIST_CYCLES %0d, BIST_DONE %b at nodes 4 to 0", title, bist_cycles, done);
      for (int m = 0; m < MEMORIES; m++) $display("  %s %s", memory_name(m), failed[m] ? "fail" : "pass");
    end
  endtask

  // BIST WITH PLANTED FAULTS
  // The March's first read stands at the BIST inputs of a path's memory
  // collars, one cycle before it reaches the macro, 267 cycles after the
  // bench raises mbist_mode: the 256 writes of the first element, and the
  // synchronizer, lead-in and command registers on the way.
  localparam int FIRST_READ = 267;

  task automatic plant_fault(input int f, input string unit, input string memory, input int bit_index,
                             input bit level);
    fault_unit[f] = unit;
    fault_memory[f] = memory;
    fault_bit[f] = bit_index;
    fault_level[f] = level;
    fault_serial++;
  endtask

  task automatic clear_faults();
    for (int f = 0; f < FAULTS; f++) fault_unit[f] = "";
    fault_serial++;
  endtask

  // rst_n falls in the given cycle after the rise of mbist_mode and
  // mbist_mode falls after the reset.
  task automatic bist_with_reset(input int offset);
    longint mark;
    raise_mbist(mark);
    while (cycle + 1 < mark + offset) @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(16);
    #1;
    rst_n = 1'b1;
    note_rst();
    wait_cycles(16);
    @(posedge clk);
    #1;
    mbist_mode = 1'b0;
    wait_cycles(16);
  endtask

  task automatic run_bist_fault();
    logic [31:0] bist_cycles;
    logic [MEMORIES-1:0] failing;
    longint mark;
    start_up();
    load_start_taps(0);
    drive_start(SLOT);
    wait_samples(60);

    // A bit stuck at 1 in bank B of path 3 and one stuck at 0 in the
    // reference history fail exactly those two memories, and the run ends
    plant_fault(0, "u_path3", "u_bank_b", 37, 1'b1);
    plant_fault(1, "u_error", "u_reference", 12, 1'b0);
    failing = '0;
    failing[0] = 1'b1;
    failing[2 + 4 * 3 + 1] = 1'b1;
    raise_mbist(mark);
    wait_bist_done(mark, bist_cycles);
    check_bist("with stuck bits in node 4 bank B and node 0 reference history", 1'b1, failing, 1'b1);
    @(posedge clk);
    #1;
    mbist_mode = 1'b0;
    wait_cycles(400);
    drive_stop();

    // A bit stuck at 1 in the history of path 0 fails the March's first read
    // of it. With rst_n falling one cycle after that read reaches the collar,
    // the read is made at the first edge of the reset and fails. One cycle
    // earlier the memory enables fall before it, so it is never made.
    clear_faults();
    plant_fault(0, "u_path0", "u_history", 3, 1'b1);
    failing = '0;
    failing[2 + 2] = 1'b1;
    bist_with_reset(FIRST_READ + 1);
    check_bist("with rst_n just after the first read of a faulty memory", 1'b0, failing);
    bist_with_reset(FIRST_READ);
    check_bist("with rst_n at the first read of a faulty memory", 1'b0, '0);

    clear_faults();
    pulse_rst(16);
    note_rst();
    wait_cycles(16);
    check_bist("after rst_n", 1'b0, '0);
    load_start_taps(0);
    drive_start(SLOT);
    wait_samples(n_total + 100);
    drive_stop();
  endtask

  // RESET OF THE CLK DOMAIN (R10)
  // Round trip of an undisturbed access, ring cycles from send to response.
  longint round_trip [5];

  task automatic measure_round_trips();
    logic [31:0] data;
    for (int node = 0; node < 5; node++) begin
      reg_read(node, 8'h00, data);
      round_trip[node] = last_response_rcycle - last_send_rcycle;
    end
    $display("ring round trip %0d to %0d ring cycles", round_trip[0], round_trip[4]);
  endtask

  // The clk domain is out of reset from cycle k + 5 when rst_n is high at
  // edge k. The release is placed so that a drive sample lands in cycle
  // k + 5 + offset, and the read's first byte is in the first ring cycle
  // that starts after the reset has ended.
  task automatic release_rst_and_read(input int offset, input int node, input logic [7:0] addr,
                                      input logic [31:0] expected);
    bit err;
    logic [31:0] data;
    longint t;
    longint k;
    @(negedge clk);
    t = next_drive_cycle;
    while (t - RESET_END - offset - 2 <= cycle) t += drive_interval;
    k = t - RESET_END - offset;
    while (cycle < k - 2) @(negedge clk);
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (RESET_END) @(posedge clk);
    @(posedge ring_clk);
    ring_access(1'b0, node, addr, 32'h0, err, data, 1'b1);
    if (err || data !== expected)
      fail($sformatf("first access after rst_n: node %0d address %02h error %0d data %08h, expected %08h",
                     node, addr, err, data, expected));
  endtask

  // Reset offsets from the first byte of an access, in ring cycles: every
  // cycle where the packet reaches the node and where its response leaves,
  // every fourth cycle elsewhere. The phase within the ring cycle moves too,
  // to catch a clk-side synchronizer window shorter than a ring cycle.
  function automatic int next_offset(input int offset, input int node);
    int arrive;
    arrive = 6 * (node + 1) + node;
    if ((offset >= arrive - 4 && offset < arrive + 16) || offset >= round_trip[node] - 6) return offset + 1;
    return offset + 4;
  endfunction

  function automatic real offset_phase(input int offset);
    return 2.3 + 6.1 * (offset % 3);
  endfunction

  task automatic run_reset_clk();
    logic [31:0] data;
    logic [31:0] old_even;
    logic [31:0] old_odd;
    logic [31:0] new_even;
    logic [31:0] new_odd;
    logic [31:0] even;
    logic [31:0] odd;
    logic [31:0] value;
    bit err;
    int node;
    int arrive;
    start_up();
    load_start_taps(0);
    measure_round_trips();
    drive_start(SLOT);
    wait_samples(60);

    // State that rst_n clears, then a reset in mid-traffic
    reg_write(4, ALIGN, 32'h00AB_0231);
    reg_write(TOP, DREF, 32'h5A);
    reg_write(2, SETS, 32'h0000_0200);
    drop_request = 1'b1;
    wait_cycles(40);
    reg_check(TOP, TOP_STATUS, 32'h1, 32'h1);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    wait_cycles(16);
    note_rst();
    release_rst_and_read(0, 4, ALIGN, 32'h0);
    reg_check(TOP, DREF, 32'h0);
    reg_check(2, SETS, 32'h0000_0100);
    reg_check(TOP, TOP_STATUS, 32'h0000_0004, 32'hFFFF_FF07);
    wait_samples(n_total + 20);

    // Every node answers with error while the clk domain is in reset
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    for (int n = 0; n < 5; n++) reg_refused(1'b0, n, 8'h00);
    reg_refused(1'b1, 2, ALIGN, 32'h0000_0001);
    note_rst();
    release_rst_and_read(-1, 0, TOP_ID, TOP_ID_VALUE);
    reg_check(2, ALIGN, 32'h0);
    wait_samples(n_total + 20);

    // Reset at offsets across a handshake: a read of a register that rst_n
    // clears on each end of the ring, and a memory write on the far end
    for (int combo = 0; combo < 3; combo++) begin
      int i;
      int offset;
      node = (combo == 0) ? TOP : 4;
      i = 0;
      offset = 0;
      while (offset <= round_trip[node] + 3) begin
        int hold;
        bit long_hold;
        long_hold = (offset == round_trip[node] + 3);
        if (long_hold) offset = 0;
        hold = long_hold ? int'(round_trip[node] * 20.0 / period_ns) + 40 : 16;
        arrive = 6 * (node + 1) + node;
        if (combo == 0) value = 32'h0000_003C + i;
        if (combo == 1) value = 32'h0012_0100 + i;
        if (combo == 2) begin
          old_even = 32'h0101_0101 * (i + 1);
          old_odd = ~old_even;
          new_even = 32'h7654_3210 ^ (i << 4);
          new_odd = ~new_even ^ 32'h8000_0001;
          reg_write(4, COEF_ADDR, {20'h0, 4'd9, 5'h0, 3'(i % 8)});
          reg_write(4, COEF_EVEN, old_even);
          reg_write(4, COEF_ODD, old_odd);
          reg_write(4, COEF_EVEN, new_even);
        end else begin
          // The ID read leaves a value in the read-data path that neither
          // outcome of the disturbed read can return.
          reg_write(node, (combo == 0) ? DREF : ALIGN, value);
          reg_check(node, 8'h00, (node == TOP) ? TOP_ID_VALUE : PATH_ID_VALUE);
        end

        @(posedge ring_clk);
        fork
          begin
            repeat (offset) @(posedge ring_clk);
            #(offset_phase(offset));
            rst_n = 1'b0;
            wait_cycles(hold);
            #1;
            rst_n = 1'b1;
          end
          begin
            if (combo == 2) ring_access(1'b1, 4, COEF_ODD, new_odd, err, data, 1'b1);
            else ring_access(1'b0, node, (combo == 0) ? DREF : ALIGN, 32'h0, err, data, 1'b1);
          end
        join
        note_rst();
        wait_cycles(24);

        if (long_hold && !err) fail($sformatf("access under a reset held throughout ended without error (combo %0d)", combo));
        if (combo < 2 && !err && data !== value && data !== 32'h0)
          fail($sformatf("read during rst_n at offset %0d returned %08h", offset, data));
        if (combo < 2 && !err && data === value && offset < arrive)
          fail($sformatf("read at node %0d returned the old value with reset asserted at offset %0d, before the request",
                         node, offset));
        if (combo == 2) begin
          read_pair(3, 9, i % 8, even, odd);
          if (!((even === old_even && odd === old_odd) || (even === new_even && odd === new_odd)))
            fail($sformatf("memory word after rst_n at offset %0d is %08h %08h", offset, even, odd));
          if (!err && !(even === new_even && odd === new_odd))
            fail($sformatf("memory write at offset %0d ended OK but the word is %08h %08h", offset, even, odd));
        end
        $display("rst_n at ring offset %0d (hold %0d): combo %0d error %0d", offset, hold, combo, err);
        wait_samples(n_total + 4);
        i++;
        offset = long_hold ? round_trip[node] + 4 : next_offset(offset, node);
      end
    end

    // An update in progress is abandoned
    write_settings(0);
    wait_samples(n_total + 300);
    adapt_on();
    begin
      int guard;
      guard = 0;
      do begin
        reg_read(1, PATH_STATUS, data);
        guard++;
      end while (!data[0] && guard < 100);
      if (!data[0]) fail("path 0 never showed UPDATING");
    end
    pulse_rst(16);
    note_rst();
    wait_cycles(16);
    reg_check(1, PATH_STATUS, 32'h0, 32'h1);
    reg_check(1, SETS, 32'h0000_0100);
    reg_check(TOP, CTRL, 32'h0);
    reg_check(TOP, TOP_STATUS, 32'h0000_0004, 32'hFFFF_FF07);
    wait_cycles(4000);
    reg_check(TOP, TOP_STATUS, 32'h0000_0004, 32'hFFFF_FF07);
    reset_in_capture_write();
    drive_stop();
  endtask

  // While a capture runs, the capture memories of the paths and the error
  // capture of the top all write one cycle after each sample's cycle, when
  // samples fall in even cycles counted from the reset. rst_n falls in such a
  // cycle. The capture is abandoned, the coefficients stay, and a block taken
  // after the reset commits as the model says.
  task automatic reset_in_capture_write();
    longint write_cycle;
    longint observed;
    write_settings(0);
    if ((last_accept_cycle - restart_cycle) % 2 != 0) begin
      drive_interval = SLOT + 1;
      wait_samples(n_total + 1);
      drive_interval = SLOT;
    end
    wait_samples(n_total + 4);
    adapt_on();
    wait_samples(adapt_hi + 40);
    @(negedge clk);
    write_cycle = last_accept_cycle + 1;
    while (write_cycle <= cycle + 1) write_cycle += SLOT;
    while (cycle + 1 < write_cycle) @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(16);
    #1;
    rst_n = 1'b1;
    note_rst();
    wait_cycles(16);
    reg_check(TOP, CTRL, 32'h0);
    reg_check(TOP, TOP_STATUS, 32'h0000_0004, 32'hFFFF_FF07);
    for (int p = 0; p < PATHS; p++) begin
      reg_check(p + 1, PATH_STATUS, 32'h0, 32'h1);
      check_set(p, 0);
    end

    write_settings(0);
    wait_samples(n_total + CLEAN_AFTER + 8);
    hold_allowed = 1'b1;
    single_block();
    wait_commit(1, 12000, observed);
    full_readback_commit(observed);
    wait_idle(4000, 0);
    wait_samples(n_total + 16);
    hold_allowed = 1'b0;
    check_held_empty();
  endtask

  // RESET OF THE RING DOMAIN (R10)
  logic [31:0] ring_model [6];

  // Registers that a ring reset must leave alone, read back after each one.
  task automatic check_ring_registers(input int skip);
    if (skip != 0) reg_check(TOP, DREF, ring_model[0]);
    reg_check(TOP, STEP, ring_model[1]);
    if (skip != 2) reg_check(4, ALIGN, ring_model[2]);
    reg_check(1, ALIGN, ring_model[3]);
    reg_check(4, COEF_ADDR, ring_model[4]);
    reg_check(3, SETS, 32'h0000_0100);
  endtask

  // The ring domain is out of reset from ring cycle k + 5 when ring_rst_n is
  // high at ring edge k, and the read's first byte is in that cycle.
  task automatic release_ring_read(input int node, input logic [7:0] addr, output logic [31:0] data);
    bit err;
    @(posedge ring_clk);
    #0.5;
    ring_rst_n = 1'b1;
    repeat (RESET_END) @(posedge ring_clk);
    ring_access(1'b0, node, addr, 32'h0, err, data, 1'b1);
    if (err) fail($sformatf("first access after ring_rst_n: node %0d address %02h ended with error", node, addr));
  endtask

  task automatic release_ring_and_read(input int node, input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    release_ring_read(node, addr, data);
    if (data !== expected)
      fail($sformatf("first access after ring_rst_n: node %0d address %02h reads %08h, expected %08h",
                     node, addr, data, expected));
  endtask

  task automatic run_reset_ring();
    logic [31:0] data;
    logic [31:0] even;
    logic [31:0] odd;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [47:0] request;
    logic [47:0] response;
    bit got;
    bit err;
    longint at;
    start_up();
    load_start_taps(0);
    measure_round_trips();
    drive_start(SLOT);
    wait_samples(60);

    ring_model[0] = 32'h5A;
    ring_model[1] = 32'h11;
    ring_model[2] = 32'h0012_0113;
    ring_model[3] = 32'h0034_0225;
    ring_model[4] = 32'h0000_0A05;
    reg_write(TOP, DREF, ring_model[0]);
    reg_write(TOP, STEP, ring_model[1]);
    reg_write(4, ALIGN, ring_model[2]);
    reg_write(1, ALIGN, ring_model[3]);
    reg_write(4, COEF_ADDR, ring_model[4]);

    // Ring reset in mid-traffic with the ring idle
    @(posedge ring_clk);
    #2.3;
    ring_rst_n = 1'b0;
    repeat (12) @(posedge ring_clk);
    release_ring_and_read(4, ALIGN, ring_model[2]);
    check_ring_registers(-1);

    // Ring reset at offsets from the first byte of a write, a read and a
    // memory write. The response may be lost, the access either happens with
    // its own address and data or not at all, and nothing else changes.
    for (int combo = 0; combo < 4; combo++) begin
      int i;
      int node;
      int offset;
      node = (combo == 1) ? TOP : 4;
      i = 0;
      for (offset = 1; offset <= round_trip[node] + 2; offset = next_offset(offset, node)) begin
        case (combo)
          0: begin
            old_value = ring_model[2];
            new_value = 32'h0056_0300 + i;
            request = {1'b1, 3'b000, 4'd4, ALIGN, new_value};
          end
          1: begin
            old_value = ring_model[0];
            new_value = 32'h0000_0080 + i;
            request = {1'b1, 3'b000, 4'd0, DREF, new_value};
          end
          2: begin
            old_value = ring_model[2];
            new_value = old_value;
            request = {1'b0, 3'b000, 4'd4, ALIGN, 32'h0};
          end
          default: begin
            old_value = 32'h0F0F_0F0F * (i + 1);
            new_value = 32'h1357_2468 ^ (i << 8);
            reg_write(4, COEF_ADDR, {20'h0, 4'd12, 5'h0, 3'(i % 8)});
            reg_write(4, COEF_EVEN, old_value);
            reg_write(4, COEF_ODD, ~old_value);
            reg_write(4, COEF_EVEN, new_value);
            request = {1'b1, 3'b000, 4'd4, COEF_ODD, ~new_value};
          end
        endcase

        fragments_allowed = 1'b1;
        @(posedge ring_clk);
        fork
          begin
            repeat (offset) @(posedge ring_clk);
            #(offset_phase(offset));
            ring_rst_n = 1'b0;
          end
          ring_request(SEND, request, 1'b1);
        join
        repeat (10) @(posedge ring_clk);
        ring_receive(1, got, response, at);
        fragments_allowed = 1'b0;
        if (got) check_response(request, response, err, data);
        if (!got && offset > round_trip[node] + 2)
          fail($sformatf("response lost with the ring reset at offset %0d, after its round trip", offset));
        if (got && !err && combo == 2 && data !== old_value)
          fail($sformatf("read under ring reset returned %08h", data));
        if (got && err) fail($sformatf("access under ring reset at offset %0d ended with error", offset));

        // The first access after the release reads the target back
        if (combo == 3) begin
          release_ring_and_read(4, COEF_ADDR, {20'h0, 4'd12, 5'h0, 3'(i % 8)});
          reg_read(4, COEF_EVEN, even);
          reg_read(4, COEF_ODD, odd);
          if (!((even === old_value && odd === ~old_value) || (even === new_value && odd === ~new_value)) ||
              (got && even !== new_value))
            fail($sformatf("memory word after ring reset at offset %0d is %08h %08h", offset, even, odd));
          reg_write(4, COEF_ADDR, ring_model[4]);
        end else begin
          release_ring_read(node, (combo == 1) ? DREF : ALIGN, data);
          if ((data !== old_value && data !== new_value) || (got && data !== new_value))
            fail($sformatf("register after ring reset at offset %0d reads %08h, old %08h, new %08h",
                           offset, data, old_value, new_value));
          ring_model[(combo == 1) ? 0 : 2] = data;
        end
        check_ring_registers((combo == 1) ? 0 : 2);
        $display("ring_rst_n at ring offset %0d: combo %0d response %0d", offset, combo, got);
        i++;
      end
    end
    drive_stop();
  endtask

  // RING AGAINST A SLOW CLK DOMAIN
  localparam int SPARE_SET = 7;
  localparam int SLOW_COMMITS = 4;

  // Run with clk far slower than ring_clk, so that a node holds its packet
  // for many ring cycles while the clk side serves it. The run uses 110 ns.
  // From about 250 ns the acknowledge of an access caught by a ring reset
  // can outlast the reset, and the next access then gets the lost response.
  task automatic run_ring_slow();
    start_up();
    measure_round_trips();
    for (int node = 0; node < 5; node++) busy_node_discard(node);
    for (int node = 0; node < 5; node++) ring_reset_in_access(node);
    reg_check(TOP, DREF, 32'h0000_00C6);
    for (int p = 0; p < PATHS; p++) reg_check(p + 1, ALIGN, 32'h0093_0165 + 32'(p));

    // Coefficient reads of path 0, back to back while blocks update its taps.
    // At this clk period they come every few cycles and meet the update's
    // odd-cycle reads and writes.
    load_start_taps(0);
    for (int p = 0; p < PATHS; p++) load_set(p, SPARE_SET, spare_taps(p));
    write_settings(0);
    drive_start(SLOT);
    wait_samples(300);
    adapt_on();
    for (int c = 1; c <= SLOW_COMMITS; c++) begin
      longint observed;
      wait_commit_reading(c, observed);
      if (observed == 0) break;
      after_commit(observed, c % PATHS, 4 * (c % 2), 4);
    end
    adapt_off();
    wait_idle(20000, 0);
    wait_samples(n_total + 16);
    hold_allowed = 1'b0;
    check_held_empty();
    drive_stop();
    check_counts();
  endtask

  function automatic taps_t spare_taps(input int p);
    taps_t taps;
    for (int k = 0; k < TAPS; k++) taps[k] = 32'h5A00_A500 ^ (32'h0101_0101 * (k + 16 * p));
    return taps;
  endfunction

  // Like wait_commit, with a burst of coefficient reads between polls.
  task automatic wait_commit_reading(input int count, output longint observed);
    logic [31:0] status;
    logic [31:0] data;
    longint start;
    int j;
    start = cycle;
    observed = 0;
    j = 0;
    forever begin
      longint sent;
      sent = cycle;
      read_status(status);
      if (status[15:8] == 8'(count)) begin
        observed = last_response_cycle;
        return;
      end
      if (status[23:16] != 8'(model_discards))
        fail($sformatf("DISCARDS %0d while waiting for commit %0d", status[23:16], count));
      poll_before = sent;
      if (cycle - start > 12000) begin
        fail($sformatf("commit %0d not seen within 12000 cycles (COMMITS %0d)", count, status[15:8]));
        return;
      end
      reg_write(1, COEF_ADDR, {20'h0, 4'(SPARE_SET), 5'h0, 3'(j)});
      for (int i = 0; i < 8; i++) begin
        reg_read(1, (i % 2) ? COEF_ODD : COEF_EVEN, data);
        if (data !== coef[0][SPARE_SET][2 * j + i % 2])
          fail($sformatf("path 0 set %0d tap %0d reads %08h during an update, model %08h", SPARE_SET, 2 * j + i % 2,
                         data, coef[0][SPARE_SET][2 * j + i % 2]));
      end
      j = (j + 3) % 8;
    end
  endtask

  // The second packet follows the first as closely as the nodes before the
  // target allow, so it reaches the target while that still waits for clk.
  task automatic busy_node_discard(input int node);
    logic [7:0] addr;
    logic [31:0] value;
    logic [47:0] first;
    logic [47:0] second;
    logic [47:0] response;
    bit got;
    longint at;
    addr = (node == TOP) ? DREF : ALIGN;
    value = (node == TOP) ? 32'h0000_00C6 : 32'h0093_0164 + 32'(node);
    first = {1'b1, 3'b000, 4'(node), addr, value};
    second = {1'b0, 3'b000, 4'(node), 8'h00, 32'h0};
    ring_request(SEND, first, 1'b0);
    repeat (8) @(posedge ring_clk);
    ring_request(SEND, second, 1'b1);
    ring_receive(RING_TIMEOUT, got, response, at);
    if (!got || response !== {1'b1, 1'b1, 1'b0, 1'b0, 4'd0, addr, value})
      fail($sformatf("node %0d: first of two close packets came back as %012h (got %0d)", node, response, got));
    else note_write(node, addr, value);
    repeat (RING_TIMEOUT) @(posedge ring_clk);
    if (rx_count != 0) begin
      fail($sformatf("node %0d: second packet to the busy node was answered", node));
      rx_count = 0;
    end
  endtask

  // A ring reset lands while the clk side serves a read, and the first
  // access after it must get its own response, not the lost one.
  task automatic ring_reset_in_access(input int node);
    logic [47:0] request;
    logic [47:0] response;
    logic [31:0] data;
    bit got;
    bit err;
    longint at;
    int arrive;
    arrive = 8 * node + 6;
    if (node == TOP) request = {1'b0, 3'b000, 4'd0, DREF, 32'h0};
    else request = {1'b0, 3'b000, 4'(node), COEF_EVEN, 32'h0};
    for (int offset = arrive; offset <= round_trip[node] + 24; offset += 3) begin
      fragments_allowed = 1'b1;
      @(posedge ring_clk);
      fork
        begin
          repeat (offset) @(posedge ring_clk);
          #(offset_phase(offset));
          ring_rst_n = 1'b0;
        end
        ring_request(SEND, request, 1'b1);
      join
      repeat (10) @(posedge ring_clk);
      ring_receive(1, got, response, at);
      fragments_allowed = 1'b0;
      if (got) check_response(request, response, err, data);
      if (got && err) fail($sformatf("node %0d: read under ring reset at offset %0d ended with error", node, offset));
      release_ring_and_read(node, 8'h00, (node == TOP) ? TOP_ID_VALUE : PATH_ID_VALUE);
      $display("ring_rst_n at ring offset %0d of a slow access to node %0d: response %0d", offset, node, got);
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s", test_name);
    load_vectors();
    self_test();
    case (test_name)
      "workload": run_workload();
      "align": run_align();
      "sets": run_sets();
      "pause": run_pause();
      "slow": run_slow();
      "discard": run_discard();
      "registers": run_registers();
      "bist": run_bist();
      "bist_fault": run_bist_fault();
      "reset_clk": run_reset_clk();
      "reset_ring": run_reset_ring();
      "ring_slow": run_ring_slow();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(4);
    check_held_empty();
    if (errors == 0) begin
      $display("%0d outputs checked in %0d cycles", outputs_checked, cycle);
      $display("BENCH PASS");
    end else begin
      $error("%0d mismatches", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    fail("watchdog");
    $finish;
  end

endmodule
