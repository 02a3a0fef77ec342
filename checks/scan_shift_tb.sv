`timescale 1ns/10ps

module scan_shift_tb;
  import scan_plan::*;

  localparam realtime PERIOD = 40.0;
  localparam int FILL = LONGEST;
  localparam int SHIFTS = FILL + LONGEST + 8;
  localparam logic [3:0] FLUSH = 4'b0011;   // first bit on the left

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '1;
  logic [CHAINS-1:0] scan_out;

  // Both domains shift on one tester clock, and the partitions' reset pins
  // follow rst_n through the test_mode bypass.
  scan_level dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .mbist_mode (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  // Bit that enters every chain ahead of shift edge n, counted from 1.
  function automatic logic stimulus(int shift);
    if (shift <= FILL) begin
      return 1'b1;
    end
    return FLUSH[3 - (shift - FILL - 1) % 4];
  endfunction

  int errors [CHAINS];
  int emerged [CHAINS];
  string first_error [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      emerged[chain] = -1;
      first_error[chain] = "";
    end

    @(negedge clk);
    scan_in = {CHAINS{stimulus(1)}};
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(posedge clk);
      #(PERIOD / 4);

      // COMPARE
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (shift > FILL && emerged[chain] < 0 && scan_out[chain] === (1'b0 ^ INVERTED[chain])) begin
          emerged[chain] = shift - FILL;
        end
        if (shift < LENGTH[chain]) begin
          continue;
        end
        expected = stimulus(shift - LENGTH[chain] + 1) ^ INVERTED[chain];
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0) begin
            first_error[chain] = $sformatf(" at shift %0d: %b, not %b", shift, scan_out[chain], expected);
          end
          errors[chain]++;
        end
      end

      @(negedge clk);
      scan_in = {CHAINS{stimulus(shift + 1)}};
    end

    // REPORT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d emerged %0d errors %0d%s", chain, emerged[chain], errors[chain], first_error[chain]);
      if (errors[chain] != 0 || emerged[chain] != LENGTH[chain]) begin
        $error("chain %0d: %0d flops, flush emerged after %0d shifts, %0d wrong bits",
               chain, LENGTH[chain], emerged[chain], errors[chain]);
      end
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
