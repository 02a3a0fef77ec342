// Block sequencer: capture starts, clean-block tracking and the error stream to the correlators.
module lpc_sequencer #(
  parameter int PATHS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             functional,
  input  logic             adapt,
  output logic             parity,           // 0 in even cycles, the first after reset is even

  input  logic             sample_valid,
  input  logic             sample_gap,
  input  logic             drop,
  output logic             arrival_dirty,    // for the sample whose afb arrives now

  output logic             capture_start,
  input  logic             capturing,
  input  logic             capture_full,
  input  logic             capture_empty,
  input  logic             block_written,
  input  logic             written_block,
  input  logic             read_block,
  input  logic             read_clean,

  output logic             stream_read,
  output logic [6:0]       stream_index,
  output logic             stream_release,
  input  logic [31:0]      stream_data,

  output logic             block_begin,
  output logic             block_clean,
  input  logic             gradients_done,
  input  logic             update_busy,
  input  logic             commit,

  output logic [PATHS-1:0] path_err_valid,
  output logic [PATHS-1:0] path_err_last,
  output logic [3:0]       path_err_tap [PATHS],
  output logic [6:0]       path_err_index [PATHS],
  output logic [31:0]      path_err_data [PATHS],

  output logic             busy,
  output logic [15:0]      update_cycles
);

  localparam int CLEAN_AFTER = 272;
  localparam int FIRST_INDEX = 15;
  localparam int LAST_INDEX = 127;
  localparam int LAST_TAP = 15;

  // Cycles from the top's commit register to blk_commit at the partition pins
  localparam logic [15:0] COMMIT_TREE = 16'd2;

  // CYCLE PARITY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= !parity;
    end
  end

  // CLEAN SAMPLES
  // The first 272 accepted samples after reset, a gap or a drop are not
  // clean. A BIST leaves the logic idle until the next reset.
  logic [8:0] unclean_left;
  logic [8:0] unclean_now;
  logic       drop_seen;
  logic       sample_dirty;

  assign unclean_now = (sample_gap || drop_seen) ? 9'(CLEAN_AFTER) : unclean_left;
  assign sample_dirty = unclean_now != 9'd0;

  logic clean_clk;

  lpc_clock_gate u_clean_gate (
    .clk         (clk),
    .enable      (sample_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clean_clk)
  );

  always_ff @(posedge clean_clk or negedge rst_n) begin
    if (!rst_n) begin
      unclean_left <= 9'(CLEAN_AFTER);
    end else begin
      unclean_left <= sample_dirty ? unclean_now - 9'd1 : 9'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
    end else begin
      if (drop) begin
        drop_seen <= 1'b1;
      end else if (sample_valid) begin
        drop_seen <= 1'b0;
      end
    end
  end

  // The flag waits for the sample's aligned feedback, which arrives
  // 8 cycles after the sample leaves the first broadcast stage.
  localparam int ARRIVAL_DELAY = 8;

  logic [ARRIVAL_DELAY-1:0] dirty_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty_line <= '0;
    end else begin
      dirty_line <= {dirty_line[ARRIVAL_DELAY-2:0], sample_valid && sample_dirty};
    end
  end

  assign arrival_dirty = dirty_line[ARRIVAL_DELAY-1];

  // CAPTURE START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_start <= 1'b0;
    end else begin
      capture_start <= adapt && functional && !capturing && !capture_full && !capture_start;
    end
  end

  // STREAM
  // One read every second cycle, tap k outer and sample index i inner.
  typedef enum logic [1:0] {
    IDLE,
    STREAM,
    DRAIN
  } stream_state_t;

  stream_state_t state;
  logic          stream_begin;
  logic [3:0]    tap;
  logic [6:0]    index;
  logic          last_word;

  assign stream_begin = state == IDLE && functional && !capture_empty && !update_busy;
  assign stream_read = state == STREAM && parity && functional;

  // The correlator counter advances on the edge that returns to IDLE, so
  // the next begin already sees the released block.
  assign stream_release = state == DRAIN && gradients_done;
  assign stream_index = index;
  assign last_word = index == 7'(LAST_INDEX);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      tap <= '0;
      index <= 7'(FIRST_INDEX);
      block_begin <= 1'b0;
      block_clean <= 1'b0;
    end else begin
      block_begin <= 1'b0;

      case (state)
        IDLE: begin
          if (stream_begin) begin
            state <= STREAM;
            tap <= '0;
            index <= 7'(FIRST_INDEX);
            block_begin <= 1'b1;
            block_clean <= read_clean;
          end
        end

        STREAM: begin
          if (stream_read) begin
            index <= last_word ? 7'(FIRST_INDEX) : index + 7'd1;
            if (last_word) begin
              tap <= tap + 4'd1;
            end
            if (last_word && tap == 4'(LAST_TAP)) begin
              state <= DRAIN;
            end
          end
        end

        default: begin
          if (gradients_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // STREAM PIPELINE
  // Read in cycle c, read data from c+2 to c+3, launch at the end of c+3,
  // so err_* are at the partition pins in even cycles.
  localparam int READ_STAGES = 4;

  logic [READ_STAGES-1:0] word_valid;
  logic                   word_last [READ_STAGES];
  logic [3:0]             word_tap [READ_STAGES];
  logic [6:0]             word_index [READ_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else begin
      word_valid <= {word_valid[READ_STAGES-2:0], stream_read};
    end
  end

  // Each stage loads with the valid that it takes in.
  logic [READ_STAGES-1:0] word_load;
  logic [READ_STAGES-1:0] word_clk;
  logic                   word_last_in [READ_STAGES];
  logic [3:0]             word_tap_in [READ_STAGES];
  logic [6:0]             word_index_in [READ_STAGES];

  assign word_load = {word_valid[READ_STAGES-2:0], stream_read};

  always_comb begin
    word_last_in[0] = last_word;
    word_tap_in[0] = tap;
    word_index_in[0] = index;
    for (int stage = 1; stage < READ_STAGES; stage++) begin
      word_last_in[stage] = word_last[stage-1];
      word_tap_in[stage] = word_tap[stage-1];
      word_index_in[stage] = word_index[stage-1];
    end
  end

  for (genvar stage = 0; stage < READ_STAGES; stage++) begin : g_word
    lpc_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_load[stage] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk[stage])
    );

    always_ff @(posedge word_clk[stage] or negedge rst_n) begin
      if (!rst_n) begin
        word_last[stage] <= 1'b0;
        word_tap[stage] <= '0;
        word_index[stage] <= '0;
      end else begin
        word_last[stage] <= word_last_in[stage];
        word_tap[stage] <= word_tap_in[stage];
        word_index[stage] <= word_index_in[stage];
      end
    end
  end

  // ERROR LAUNCH
  // One register set per partition, above its north pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_err_valid <= '0;
      path_err_last <= '0;
    end else begin
      path_err_valid <= {PATHS{word_valid[READ_STAGES-1]}};
      if (word_valid[READ_STAGES-1]) begin
        path_err_last <= {PATHS{word_last[READ_STAGES-1]}};
      end
    end
  end

  // The gates open on word_valid, the data input of path_err_valid, so each
  // word loads on the same edge as its valid.
  logic [PATHS-1:0] launch_clk;

  for (genvar p = 0; p < PATHS; p++) begin : g_launch
    lpc_clock_gate u_err_gate (
      .clk         (clk),
      .enable      (word_valid[READ_STAGES-1] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (launch_clk[p])
    );

    always_ff @(posedge launch_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        path_err_tap[p] <= '0;
        path_err_index[p] <= '0;
      end else begin
        path_err_tap[p] <= word_tap[READ_STAGES-1];
        path_err_index[p] <= word_index[READ_STAGES-1];
      end
    end

    always_ff @(posedge launch_clk[p]) begin
      path_err_data[p] <= stream_data;
    end
  end

  // UPDATE CYCLES
  // Each block keeps the cycle of its last capture write until its commit.
  logic [15:0] cycle_count;
  logic [15:0] block_stamp [2];
  logic [15:0] update_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // One gate for the stamps, which keep their own load conditions.
  logic stamp_clk;

  lpc_clock_gate u_stamp_gate (
    .clk         (clk),
    .enable      (block_written | stream_begin | commit | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stamp_clk)
  );

  always_ff @(posedge stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_stamp[0] <= '0;
      block_stamp[1] <= '0;
      update_stamp <= '0;
      update_cycles <= '0;
    end else begin
      if (block_written) begin
        block_stamp[written_block] <= cycle_count;
      end
      // The last write of a block can fall in the cycle its stream begins.
      if (stream_begin) begin
        if (block_written && written_block == read_block) begin
          update_stamp <= cycle_count;
        end else begin
          update_stamp <= block_stamp[read_block];
        end
      end
      if (commit) begin
        update_cycles <= cycle_count - update_stamp + COMMIT_TREE;
      end
    end
  end

  assign busy = capture_start || capturing || !capture_empty || state != IDLE || update_busy;

  // HAZARDS
  stream_reads_written_block : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !stream_read || !capture_empty
  ) else $error("error stream reads a block that is not complete");

endmodule
