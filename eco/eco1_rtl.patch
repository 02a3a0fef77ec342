diff --git a/rtl/lpc_fir.sv b/rtl/lpc_fir.sv
index fe266d6..6ef18b7 100644
--- a/rtl/lpc_fir.sv
+++ b/rtl/lpc_fir.sv
@@ -12,6 +12,7 @@ module lpc_fir #(
   input  logic [31:0] drv_data,
   output logic        cor_valid,
   output logic [31:0] cor_data,
+  output logic        cor_clip,        // the output register loads a saturated sample
 
   output logic        sample_valid,    // x[n] in sample_data, one cycle
   output logic [31:0] sample_data,     // held until the next sample
@@ -294,6 +295,12 @@ module lpc_fir #(
     end
   endfunction
 
+  function automatic logic saturates(input logic signed [SUM_WIDTH-1:0] value);
+    return value > 32767 || value < -32768;
+  endfunction
+
+  assign cor_clip = output_load & enable & (saturates(sum_i) | saturates(sum_q));
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cor_valid <= 1'b0;
diff --git a/rtl/lpc_path.sv b/rtl/lpc_path.sv
index aa0b72b..5b49bc6 100644
--- a/rtl/lpc_path.sv
+++ b/rtl/lpc_path.sv
@@ -190,6 +190,7 @@ module lpc_path #(
   logic        fail_bank_b;
   logic        fail_history;
   logic        fail_capture;
+  logic        clip_event;
 
   lpc_path_regs u_regs (
     .clk          (clk),
@@ -215,6 +216,7 @@ module lpc_path #(
     .sets_update  (sets_update),
     .bist_done    (bist_done_q),
     .bist_fail    ({fail_bank_a, fail_bank_b, fail_history, fail_capture}),
+    .clip_event   (clip_event),
     .coef_request (coef_request),
     .coef_write   (coef_write),
     .coef_pair    (coef_pair),
@@ -244,6 +246,7 @@ module lpc_path #(
     .drv_data     (drv_data),
     .cor_valid    (cor_valid),
     .cor_data     (cor_data),
+    .cor_clip     (clip_event),
     .sample_valid (sample_valid),
     .sample_data  (sample_data),
     .active_set   (active_set),
diff --git a/rtl/lpc_path_regs.sv b/rtl/lpc_path_regs.sv
index 8284422..55a77dd 100644
--- a/rtl/lpc_path_regs.sv
+++ b/rtl/lpc_path_regs.sv
@@ -27,6 +27,7 @@ module lpc_path_regs (
 
   input  logic        bist_done,
   input  logic [3:0]  bist_fail,       // bank A, bank B, history, capture
+  input  logic        clip_event,      // a saturated sample goes out
 
   output logic        coef_request,
   output logic        coef_write,
@@ -59,7 +60,7 @@ module lpc_path_regs (
     error = 1'b0;
     if (req_addr > ADDR_COEF_ODD) begin
       error = 1'b1;
-    end else if (req_write && (req_addr == ADDR_ID || req_addr == ADDR_STATUS)) begin
+    end else if (req_write && req_addr == ADDR_ID) begin
       error = 1'b1;
     end else if (req_write && req_addr == ADDR_SETS && updating) begin
       error = 1'b1;
@@ -121,6 +122,21 @@ module lpc_path_regs (
   assign sets_active = req_wdata[3:0];
   assign sets_update = req_wdata[11:8];
 
+  // CLIP
+  // A saturated sample wins over a clearing write at the same edge.
+  logic clip;
+  logic clip_clear;
+
+  assign clip_clear = req & req_write & req_addr == ADDR_STATUS & req_wdata[2];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip <= 1'b0;
+    end else begin
+      clip <= clip_event | (clip & ~clip_clear);
+    end
+  end
+
   // COEFFICIENT ACCESS
   // COEF_ADDR and the staging value are not reset. The ring node holds the
   // write data until the access ends, so the memory word is taken from it.
@@ -157,7 +173,7 @@ module lpc_path_regs (
       ADDR_ID: read_value = ID_VALUE;
       ADDR_ALIGN: read_value = {8'd0, shadow_mu, 6'd0, shadow_fine_delay, shadow_delay};
       ADDR_SETS: read_value = {20'd0, update_set, 4'd0, active_set};
-      ADDR_STATUS: read_value = {24'd0, bist_fail, 2'd0, bist_done, updating};
+      ADDR_STATUS: read_value = {24'd0, bist_fail, 1'b0, clip, bist_done, updating};
       ADDR_COEF_ADDR: read_value = {20'd0, coef_set, 5'd0, coef_pair};
       default: read_value = '0;
     endcase
