// Node 0 register block on clk, with the shadow and working copies of the top's settings.
module lpc_top_regs #(
  parameter int PATHS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic        ack_err,
  output logic [31:0] ack_rdata,

  input  logic        blk_load,          // top copy of blk_start or blk_apply
  input  logic        drop,
  input  logic        busy,
  input  logic        commit,
  input  logic        discard,
  input  logic        bist_done,
  input  logic        reference_fail,
  input  logic        capture_fail,
  input  logic [31:0] bist_cycles,
  input  logic [15:0] update_cycles,

  output logic        adapt,
  output logic        apply,             // to the control tree
  output logic [7:0]  dref,
  output logic [4:0]  step,
  output logic [31:0] weight [PATHS],
  output logic [31:0] couple [PATHS*PATHS]
);

  localparam logic [31:0] ID = 32'h4C50_4301;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_DREF = 8'h03;
  localparam logic [7:0] ADDR_STEP = 8'h04;
  localparam logic [7:0] ADDR_BIST_CYCLES = 8'h05;
  localparam logic [7:0] ADDR_UPDATE_CYCLES = 8'h06;

  // DECODE
  logic is_weight;
  logic is_couple;
  logic mapped;
  logic read_only;
  logic access_error;

  assign is_weight = req_addr[7:2] == 6'b000010;
  assign is_couple = req_addr[7:4] == 4'h1;
  assign mapped = req_addr <= ADDR_UPDATE_CYCLES || is_weight || is_couple;
  assign read_only = req_addr == ADDR_ID || req_addr == ADDR_BIST_CYCLES || req_addr == ADDR_UPDATE_CYCLES;
  assign access_error = !mapped || (req_write && read_only);

  logic write;

  assign write = req && req_write && !access_error;

  // SHADOW REGISTERS
  // A write lands one cycle after the request. The weight and coupling words
  // load through their own clock gates, whose enables are registers without
  // reset that stay 0 while req is held in reset.
  localparam int WORDS = PATHS + PATHS * PATHS;   // WEIGHT0..3, then COUPLE

  logic [WORDS-1:0] word_write;
  logic [31:0]      write_data;
  logic [WORDS-1:0] word_clk;
  logic [31:0]      word_shadow [WORDS];

  // An access takes the request cycle and the acknowledge cycle, in which the
  // decoded writes return to 0. The gate also opens in reset, so the write
  // enables are 0 when reset ends.
  logic access_clk;

  lpc_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (req | ack | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    for (int p = 0; p < PATHS; p++) begin
      word_write[p] <= write && is_weight && req_addr[1:0] == 2'(p);
    end
    for (int entry = 0; entry < PATHS * PATHS; entry++) begin
      word_write[PATHS+entry] <= write && is_couple && req_addr[3:0] == 4'(entry);
    end
    write_data <= req_wdata;
  end

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    // Open in reset too, so the word clears on clock edges even when the
    // reset was already low at power-up.
    lpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_write[word] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk[word])
    );

    logic [31:0] value;

    always_ff @(posedge word_clk[word] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write_data;
      end
    end

    assign word_shadow[word] = value;
  end

  logic        dref_write;
  logic        step_write;
  logic [7:0]  dref_shadow;
  logic [4:0]  step_shadow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dref_write <= 1'b0;
      step_write <= 1'b0;
    end else begin
      dref_write <= write && req_addr == ADDR_DREF;
      step_write <= write && req_addr == ADDR_STEP;
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      dref_shadow <= '0;
      step_shadow <= '0;
    end else begin
      if (dref_write) begin
        dref_shadow <= write_data[7:0];
      end
      if (step_write) begin
        step_shadow <= write_data[4:0];
      end
    end
  end

  // WORKING COPIES
  // blk_load is registered once more, as a partition registers its blk_*
  // pins, so the working copies change in the same cycle at every level.
  // The register is a gate enable, so it has no reset; blk_load is 0 in reset.
  logic load;
  logic load_clk;

  always_ff @(posedge clk) begin
    load <= blk_load;
  end

  lpc_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      dref <= '0;
      step <= '0;
      for (int p = 0; p < PATHS; p++) begin
        weight[p] <= '0;
      end
      for (int entry = 0; entry < PATHS * PATHS; entry++) begin
        couple[entry] <= '0;
      end
    end else begin
      dref <= dref_shadow;
      step <= step_shadow;
      for (int p = 0; p < PATHS; p++) begin
        weight[p] <= word_shadow[p];
      end
      for (int entry = 0; entry < PATHS * PATHS; entry++) begin
        couple[entry] <= word_shadow[PATHS+entry];
      end
    end
  end

  // CONTROL AND STATUS
  logic       drop_flag;
  logic [7:0] commits;
  logic [7:0] discards;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt <= 1'b0;
      apply <= 1'b0;
      drop_flag <= 1'b0;
    end else begin
      apply <= write && req_addr == ADDR_CTRL && req_wdata[1];
      if (write && req_addr == ADDR_CTRL) begin
        adapt <= req_wdata[0];
      end

      // A drop in the cycle of the clearing write stays set.
      if (drop) begin
        drop_flag <= 1'b1;
      end else if (write && req_addr == ADDR_STATUS && req_wdata[0]) begin
        drop_flag <= 1'b0;
      end
    end
  end

  logic count_clk;

  lpc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (commit | discard | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      commits <= '0;
      discards <= '0;
    end else begin
      if (commit) begin
        commits <= commits + 8'd1;
      end
      if (discard) begin
        discards <= discards + 8'd1;
      end
    end
  end

  logic [31:0] status;

  assign status = {8'd0, discards, commits, 2'd0, capture_fail, reference_fail, bist_done, !adapt && !busy, busy, drop_flag};

  // READ
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_weight) begin
      read_value = word_shadow[5'(req_addr[1:0])];
    end else if (is_couple) begin
      read_value = word_shadow[5'(PATHS) + 5'(req_addr[3:0])];
    end else begin
      case (req_addr)
        ADDR_ID: read_value = ID;
        ADDR_CTRL: read_value = {31'd0, adapt};
        ADDR_STATUS: read_value = status;
        ADDR_DREF: read_value = {24'd0, dref_shadow};
        ADDR_STEP: read_value = {27'd0, step_shadow};
        ADDR_BIST_CYCLES: read_value = bist_cycles;
        ADDR_UPDATE_CYCLES: read_value = {16'd0, update_cycles};
        default: read_value = '0;
      endcase
    end
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      ack_err <= 1'b0;
    end else begin
      ack <= req;
      if (req) begin
        ack_err <= access_error;
      end
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_rdata <= '0;
    end else if (req) begin
      ack_rdata <= (req_write || access_error) ? 32'd0 : read_value;
    end
  end

endmodule
