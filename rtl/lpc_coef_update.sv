// Coefficient bank ports shared by FIR reads, tap updates and ring access, with the set numbers.
module lpc_coef_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        parity,          // 1 in odd cycles
  input  logic        enable,

  input  logic        fir_read,        // odd cycles
  input  logic [5:0]  fir_address,

  input  logic        upd_valid,
  input  logic [3:0]  upd_tap,
  input  logic [31:0] upd_data,
  input  logic        commit,

  input  logic        sets_write,
  input  logic [3:0]  sets_active,
  input  logic [3:0]  sets_update,
  output logic [3:0]  active_set,
  output logic [3:0]  update_set,
  output logic        updating,

  input  logic        coef_request,    // pulse; the fields below hold until coef_done
  input  logic        coef_write,
  input  logic [2:0]  coef_pair,
  input  logic [3:0]  coef_set,
  input  logic [63:0] coef_wdata,
  output logic        coef_done,
  output logic [63:0] coef_rdata,

  output logic        bank_a_men,
  output logic        bank_a_wen,
  output logic [5:0]  bank_a_addr,
  output logic        bank_b_men,
  output logic        bank_b_wen,
  output logic [5:0]  bank_b_addr,
  output logic [63:0] bank_wdata,
  input  logic [63:0] bank_a_rdata,
  input  logic [63:0] bank_b_rdata
);

  // UPDATE INPUT
  logic        upd_valid_q;
  logic [3:0]  upd_tap_q;
  logic [31:0] upd_data_q;
  logic [31:0] delta_even;
  logic [31:0] delta_odd;
  logic [2:0]  pair;
  logic        input_clk;
  logic        even_clk;
  logic        odd_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid_q <= 1'b0;
    end else begin
      upd_valid_q <= upd_valid & enable;
    end
  end

  lpc_clock_gate u_update_input_gate (
    .clk         (clk),
    .enable      (upd_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    upd_tap_q <= upd_tap;
    upd_data_q <= upd_data;
  end

  lpc_clock_gate u_delta_even_gate (
    .clk         (clk),
    .enable      (upd_valid_q & ~upd_tap_q[0]),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    delta_even <= upd_data_q;
  end

  lpc_clock_gate u_delta_odd_gate (
    .clk         (clk),
    .enable      (upd_valid_q & upd_tap_q[0]),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    delta_odd <= upd_data_q;
  end

  always_ff @(posedge clk) begin
    if (upd_valid_q && upd_tap_q[0]) begin
      pair <= upd_tap_q[3:1];
    end
  end

  // READ-MODIFY-WRITE
  // The odd tap of a pair reads the active word in the next odd cycle, adds
  // both deltas when the word arrives two cycles later, and writes the update
  // set two odd cycles after its read. Updates are at least 4 cycles apart,
  // so one pair is in flight at a time.
  logic       rmw_wait;
  logic       rmw_read;
  logic [2:0] rmw_pair;
  logic [3:0] rmw_line;
  logic       rmw_write;

  assign rmw_read = ~parity & ((upd_valid_q & upd_tap_q[0]) | rmw_wait);
  assign rmw_pair = rmw_wait ? pair : upd_tap_q[3:1];
  assign rmw_write = rmw_line[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_wait <= 1'b0;
      rmw_line <= '0;
    end else begin
      rmw_wait <= parity & upd_valid_q & upd_tap_q[0];
      rmw_line <= {rmw_line[2:0], rmw_read};
    end
  end

  function automatic logic [15:0] add_saturate(input logic [15:0] tap, input logic [15:0] delta);
    logic signed [16:0] sum;
    sum = 17'($signed(tap)) + 17'($signed(delta));
    if (sum > 32767) begin
      return 16'h7FFF;
    end else if (sum < -32768) begin
      return 16'h8000;
    end else begin
      return sum[15:0];
    end
  endfunction

  logic [63:0] active_word;
  logic [63:0] updated_word;

  assign active_word = pair[2] ? bank_b_rdata : bank_a_rdata;
  assign updated_word = {add_saturate(active_word[63:48], delta_odd[31:16]),
                         add_saturate(active_word[47:32], delta_odd[15:0]),
                         add_saturate(active_word[31:16], delta_even[31:16]),
                         add_saturate(active_word[15:0], delta_even[15:0])};

  // RING ACCESS
  // A ring access takes an odd cycle that the update leaves free.
  logic       ring_pending;
  logic       ring_issue;
  logic [2:0] ring_line;

  assign ring_issue = ~parity & ring_pending & ~rmw_read & ~rmw_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_pending <= 1'b0;
      ring_line <= '0;
    end else begin
      ring_pending <= coef_request | (ring_pending & ~ring_issue);
      ring_line <= {ring_line[1:0], ring_issue};
    end
  end

  assign coef_done = coef_write ? ring_line[0] : ring_line[2];
  assign coef_rdata = coef_pair[2] ? bank_b_rdata : bank_a_rdata;

  // ODD-CYCLE ACCESS
  logic       odd_access;
  logic       odd_bank;
  logic       odd_write;
  logic [5:0] odd_address;

  always_comb begin
    odd_access = 1'b1;
    odd_bank = coef_pair[2];
    odd_write = coef_write;
    odd_address = {coef_set, coef_pair[1:0]};
    if (rmw_write) begin
      odd_bank = pair[2];
      odd_write = 1'b1;
      odd_address = {update_set, pair[1:0]};
    end else if (rmw_read) begin
      odd_bank = rmw_pair[2];
      odd_write = 1'b0;
      odd_address = {active_set, rmw_pair[1:0]};
    end else if (!ring_issue) begin
      odd_access = 1'b0;
    end
  end

  // BANK PORTS
  // Set up in odd cycles for the FIR read of the next even cycle, and in even
  // cycles for the update or ring access of the next odd cycle.
  always_ff @(posedge clk) begin
    if (parity) begin
      bank_a_men <= fir_read;
      bank_a_wen <= 1'b0;
      bank_b_men <= fir_read;
      bank_b_wen <= 1'b0;
    end else begin
      bank_a_men <= odd_access & ~odd_bank;
      bank_a_wen <= odd_write;
      bank_b_men <= odd_access & odd_bank;
      bank_b_wen <= odd_write;
    end
  end

  // The addresses and the write word also load in reset, so that they leave
  // reset as in every other cycle and never change between clock edges.
  logic address_load;
  logic address_clk;
  logic wdata_load;
  logic wdata_clk;

  assign address_load = parity ? fir_read : odd_access;

  lpc_clock_gate u_bank_addr_gate (
    .clk         (clk),
    .enable      (address_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (parity) begin
      bank_a_addr <= fir_address;
      bank_b_addr <= fir_address;
    end else begin
      bank_a_addr <= odd_address;
      bank_b_addr <= odd_address;
    end
  end

  // The update's word is taken at the end of an odd cycle and a ring write's
  // data at the end of an even one, so the two never meet.
  assign wdata_load = rmw_line[2] | (ring_issue & coef_write);

  lpc_clock_gate u_bank_wdata_gate (
    .clk         (clk),
    .enable      (wdata_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (rmw_line[2]) begin
      bank_wdata <= updated_word;
    end else if (ring_issue && coef_write) begin
      bank_wdata <= coef_wdata;
    end
  end

  // SET NUMBERS
  // The flag rises with the first delta, ahead of the update's first read of
  // the active set, so that no SETS write is taken between that read and the
  // write of the update set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_set <= 4'd0;
      update_set <= 4'd1;
      updating <= 1'b0;
    end else if (commit) begin
      active_set <= update_set;
      update_set <= active_set;
      updating <= 1'b0;
    end else begin
      if (sets_write) begin
        active_set <= sets_active;
        update_set <= sets_update;
      end
      if (upd_valid_q) begin
        updating <= 1'b1;
      end
    end
  end

endmodule
