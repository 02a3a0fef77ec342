// March C- memory BIST sequencer for all memories in parallel.
module lpc_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mbist_mode,
  output logic        bist_run,
  output logic        bist_clear,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic [1:0]  bist_bg,
  output logic        bist_inv,
  output logic        bist_cmp,
  output logic        bist_active,
  output logic        bist_done,
  output logic        bist_started,
  output logic [31:0] bist_cycles
);

  // Quiet cycles with bist_run high before the first and after the last operation
  localparam int QUIET = 4;

  typedef enum logic [1:0] {
    IDLE,
    LEAD,
    MARCH,
    TAIL
  } state_t;

  state_t     state;
  logic       mode_q;
  logic [2:0] wait_count;
  logic [1:0] background;
  logic [2:0] element;
  logic       second;
  logic [7:0] index;
  logic       complete;

  // start and stop
  // mode_q leaves reset high, so a mode held through reset does not count as a rise.
  logic start;
  logic abort;

  assign start = state == IDLE && mbist_mode && !mode_q;
  assign abort = (state == LEAD || state == MARCH) && !mbist_mode;

  // CLOCKS
  // Between BISTs nothing here moves but mode_q and bist_done, so the sequence,
  // the command and the cycle count are clocked only on start and while
  // bist_run is high.
  logic running;
  logic sequence_clk;
  logic command_clk;
  logic cycles_clk;

  assign running = start | bist_run;

  // The sequence and command gates also open in reset, so a reset held low
  // from power-up clears their registers on clock edges, as the sample lines
  // are cleared. The cycle count has no reset and must keep its value.
  lpc_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (running | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  lpc_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (running | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  lpc_clock_gate u_cycles_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (cycles_clk)
  );

  // March C- elements 0 to 5
  // Elements 1 to 4 read then write each address, elements 3 and 4 run downwards.
  logic pair;
  logic down;
  logic write;
  logic value;
  logic last_op;

  assign pair = element != 3'd0 && element != 3'd5;
  assign down = element == 3'd3 || element == 3'd4;
  assign write = element == 3'd0 || second;
  assign value = (element == 3'd2 || element == 3'd4) ? !second : (element == 3'd1 || element == 3'd3) && second;
  assign last_op = background == 2'd3 && element == 3'd5 && index == 8'd255;

  // mode edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q <= 1'b1;
    end else begin
      mode_q <= mbist_mode;
    end
  end

  // sequence
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      background <= '0;
      element <= '0;
      second <= 1'b0;
      index <= '0;
      complete <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LEAD;
            wait_count <= '0;
            background <= '0;
            element <= '0;
            second <= 1'b0;
            index <= '0;
            complete <= 1'b0;
          end
        end

        LEAD: begin
          wait_count <= wait_count + 3'd1;
          if (abort) begin
            state <= TAIL;
            wait_count <= '0;
          end else if (wait_count == 3'(QUIET - 2)) begin
            // The command register adds a cycle to the QUIET - 1 spent here.
            state <= MARCH;
          end
        end

        MARCH: begin
          if (abort || last_op) begin
            state <= TAIL;
            wait_count <= '0;
            complete <= !abort;
          end else if (pair && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            index <= index + 8'd1;
            if (index == 8'd255) begin
              if (element == 3'd5) begin
                element <= '0;
                background <= background + 2'd1;
              end else begin
                element <= element + 3'd1;
              end
            end
          end
        end

        default: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'(QUIET)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // command registers
  logic issue;

  assign issue = state == MARCH && !abort;

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_run <= 1'b0;
      bist_clear <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_bg <= '0;
      bist_inv <= 1'b0;
    end else begin
      bist_clear <= start;
      if (start) begin
        bist_run <= 1'b1;
      end else if (state == TAIL && wait_count == 3'(QUIET)) begin
        bist_run <= 1'b0;
      end

      bist_men <= issue;
      bist_wen <= issue && write;
      bist_ren <= issue && !write;
      bist_addr <= down ? ~index : index;
      bist_bg <= background;
      bist_inv <= value;
    end
  end

  // Every read is compared, and the run, the clear and the start share their
  // registers with these outputs so that no two registers are equal.
  assign bist_cmp = bist_ren;
  assign bist_active = bist_run;
  assign bist_started = bist_clear;

  // results
  // Done and the cycle count have no reset, so they can be read after rst_n.
  always_ff @(posedge clk) begin
    if (start) begin
      bist_done <= 1'b0;
    end else if (state == TAIL && wait_count == 3'(QUIET) && complete) begin
      bist_done <= 1'b1;
    end
  end

  always_ff @(posedge cycles_clk) begin
    if (start) begin
      bist_cycles <= '0;
    end else begin
      bist_cycles <= bist_cycles + 32'd1;
    end
  end

endmodule
