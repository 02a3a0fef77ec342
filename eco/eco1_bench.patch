diff --git a/model/lpc_model.py b/model/lpc_model.py
index 477f763..fff3c23 100644
--- a/model/lpc_model.py
+++ b/model/lpc_model.py
@@ -72,15 +72,24 @@ class Settings:
 
 # FIR CORRECTOR
 
-def fir_output(taps, line):
-    """taps[k] and line[k] = x[n-k]; both complex 16-bit."""
+def fir_sums(taps, line):
+    """Rounded sums before saturation; taps[k] and line[k] = x[n-k], complex 16-bit."""
     acc_i = 0
     acc_q = 0
     for k in range(TAPS):
         product = cmul(taps[k], line[k])
         acc_i += product[0]
         acc_q += product[1]
-    return (sat((acc_i + (1 << 13)) >> 14, 16), sat((acc_q + (1 << 13)) >> 14, 16))
+    return ((acc_i + (1 << 13)) >> 14, (acc_q + (1 << 13)) >> 14)
+
+
+def fir_output(taps, line):
+    return tuple(sat(part, 16) for part in fir_sums(taps, line))
+
+
+def saturated(sums):
+    """Whether I or Q goes out clamped; a sum of exactly 32767 or -32768 does not."""
+    return any(part != sat(part, 16) for part in sums)
 
 
 def fir_stream(taps, samples):
@@ -92,6 +101,58 @@ def fir_stream(taps, samples):
     return out
 
 
+# PATH STATUS
+# Path register 0x03. CLIP is sticky and cleared by a ring write with bit 2 set.
+
+STATUS_UPDATING = 1 << 0
+STATUS_BIST_DONE = 1 << 1
+STATUS_CLIP = 1 << 2
+
+
+class PathStatus:
+    def __init__(self):
+        self.updating = False
+        self.bist_done = False
+        self.bist_fail = 0          # [3] bank A, [2] bank B, [1] history, [0] capture
+        self.clip = False
+
+    def edge(self, saturated_output=False, clear=False):
+        """One clk edge. A saturated output at the edge of a clearing write wins."""
+        self.clip = saturated_output or (self.clip and not clear)
+
+    def write(self, data):
+        """A ring write of STATUS; returns the error bit of its response."""
+        self.edge(clear=bool(data & STATUS_CLIP))
+        return False
+
+    def read(self):
+        return (self.bist_fail << 4) | (STATUS_CLIP if self.clip else 0) | \
+            (STATUS_BIST_DONE if self.bist_done else 0) | (STATUS_UPDATING if self.updating else 0)
+
+    def reset(self):
+        """rst_n keeps the BIST results."""
+        self.updating = False
+        self.clip = False
+
+    def bist(self, fail):
+        """A BIST run sends no output, so CLIP stays as it was."""
+        self.bist_done = True
+        self.bist_fail = fail & 0xF
+
+
+def clip_stream(taps, samples, status=None):
+    """CLIP after each sample of fir_stream's input, for one path."""
+    if status is None:
+        status = PathStatus()
+    line = [(0, 0)] * TAPS
+    out = []
+    for x in samples:
+        line = [x] + line[:-1]
+        status.edge(saturated_output=saturated(fir_sums(taps, line)))
+        out.append(status.clip)
+    return out
+
+
 # FEEDBACK ALIGNMENT
 
 def aligned_feedback(line, fine_delay, mu):
diff --git a/tb/lpc_ref_pkg.sv b/tb/lpc_ref_pkg.sv
index c5a01d1..a1e0fdc 100644
--- a/tb/lpc_ref_pkg.sv
+++ b/tb/lpc_ref_pkg.sv
@@ -56,7 +56,7 @@ package lpc_ref_pkg;
   // FIR CORRECTOR
   // line[k] is x[n-k], zero before the first sample since reset.
 
-  function automatic word_t fir(input taps_t w, input taps_t line);
+  function automatic void fir_sums(input taps_t w, input taps_t line, output longint sum_i, output longint sum_q);
     /* verilator no_inline_task */
     longint acc_i;
     longint acc_q;
@@ -66,7 +66,39 @@ package lpc_ref_pkg;
       acc_i += re16(w[k]) * re16(line[k]) - im16(w[k]) * im16(line[k]);
       acc_q += re16(w[k]) * im16(line[k]) + im16(w[k]) * re16(line[k]);
     end
-    return pack16(sat((acc_i + 8192) >>> 14, 16), sat((acc_q + 8192) >>> 14, 16));
+    sum_i = (acc_i + 8192) >>> 14;
+    sum_q = (acc_q + 8192) >>> 14;
+  endfunction
+
+  function automatic word_t fir(input taps_t w, input taps_t line);
+    /* verilator no_inline_task */
+    longint sum_i;
+    longint sum_q;
+    fir_sums(w, line, sum_i, sum_q);
+    return pack16(sat(sum_i, 16), sat(sum_q, 16));
+  endfunction
+
+  // Saturated parts of an output, I in bit 1 and Q in bit 0. A rounded sum of
+  // exactly 32767 or -32768 goes out unchanged and is not saturated.
+  function automatic logic [1:0] fir_clips(input taps_t w, input taps_t line);
+    /* verilator no_inline_task */
+    longint sum_i;
+    longint sum_q;
+    fir_sums(w, line, sum_i, sum_q);
+    return {sat(sum_i, 16) != sum_i, sat(sum_q, 16) != sum_q};
+  endfunction
+
+  // PATH STATUS
+  // CLIP is sticky. A ring write of STATUS with the bit set clears it, and a
+  // saturated output at the edge of that write wins.
+  localparam int STATUS_CLIP = 2;
+
+  function automatic bit clip_next(input bit clip, input bit saturated, input bit clearing_write);
+    return saturated || (clip && !clearing_write);
+  endfunction
+
+  function automatic bit clears_clip(input logic [31:0] status_write);
+    return status_write[STATUS_CLIP];
   endfunction
 
   // FEEDBACK ALIGNMENT
diff --git a/tb/lpc_tb.sv b/tb/lpc_tb.sv
index d66254a..4bdc4e1 100644
--- a/tb/lpc_tb.sv
+++ b/tb/lpc_tb.sv
@@ -183,6 +183,9 @@ module lpc_tb;
   int model_commits = 0;
   int model_discards = 0;
   bit model_drop = 1'b0;
+  bit model_clip [PATHS];
+  logic [1:0] clip_parts [PATHS];         // I and Q saturated, since the run last cleared them
+  int limit_outputs [PATHS];              // outputs at full scale that were not saturated
 
   // SAMPLE RECORD
   longint cycle = 0;
@@ -263,6 +266,9 @@ module lpc_tb;
       last_out_cycle[p] = -1;
       active_set[p] = 0;
       update_set[p] = 1;
+      model_clip[p] = 1'b0;
+      clip_parts[p] = 2'b00;
+      limit_outputs[p] = 0;
       for (int j = 0; j < 8; j++) out_line[p][j] = '0;
     end
     clear_settings();
@@ -385,6 +391,7 @@ module lpc_tb;
     x_line(n, line);
     y_current = fir(coef[p][chk_set[p]], line);
     if (out_word[p][n] === y_current) begin
+      note_clip(p, chk_set[p], line, y_current);
       if (fir_expect_on && n < FIR_CHECK && x_first[n] == 0 && fir_expect_vec[p * FIR_CHECK + n] !== y_current)
         return 3;
       return 0;
@@ -395,6 +402,7 @@ module lpc_tb;
         chk_set[p] = switch_set[p][switch_head[p]];
         switch_head[p] = (switch_head[p] + 1) % SWITCHES;
         switch_count[p]--;
+        note_clip(p, chk_set[p], line, y_next);
         if (first_new_cycle == 0 || out_cycle[p][n] < first_new_cycle) first_new_cycle = out_cycle[p][n];
         return 1;
       end
@@ -402,6 +410,17 @@ module lpc_tb;
     return 2;
   endfunction
 
+  // CLIP as the model sees it, from the set that the output was matched to.
+  // Only an output at full scale can have been saturated.
+  function automatic void note_clip(input int p, input int set, input taps_t line, input word_t y);
+    logic [1:0] parts;
+    if (at_limit(y) == 0) return;
+    parts = fir_clips(coef[p][set], line);
+    model_clip[p] = clip_next(model_clip[p], parts != 2'b00, 1'b0);
+    clip_parts[p] |= parts;
+    if (parts == 2'b00) limit_outputs[p]++;
+  endfunction
+
   task automatic report_mismatch(input int p, input longint n);
     taps_t line;
     x_line(n, line);
@@ -785,6 +804,7 @@ module lpc_tb;
         active_set[p] = data[3:0];
         update_set[p] = data[11:8];
       end
+      if (addr == PATH_STATUS) model_clip[p] = clip_next(model_clip[p], 1'b0, clears_clip(data));
     end
   endtask
 
@@ -1258,6 +1278,7 @@ module lpc_tb;
       update_set[p] = 1;
       held_count[p] = 0;
       switch_count[p] = 0;
+      model_clip[p] = 1'b0;
     end
     clear_settings();
     model_commits = 0;
@@ -1839,7 +1860,8 @@ module lpc_tb;
       reg_check(p + 1, COEF_ODD, 32'h8000_7FFF ^ (32'h00FF_0F0F << p));
     end
 
-    // Read-only registers refuse writes and keep their value
+    // Read-only registers refuse writes and keep their value. A path's STATUS
+    // takes a write, which can only clear CLIP.
     reg_refused(1'b1, TOP, TOP_ID, 32'h0);
     reg_refused(1'b1, TOP, BIST_CYCLES, 32'h1234);
     reg_refused(1'b1, TOP, UPDATE_CYCLES, 32'h1234);
@@ -1847,9 +1869,9 @@ module lpc_tb;
     reg_check(TOP, UPDATE_CYCLES, 32'h0);
     for (int p = 0; p < PATHS; p++) begin
       reg_refused(1'b1, p + 1, PATH_ID, 32'h0);
-      reg_refused(1'b1, p + 1, PATH_STATUS, 32'hFFFF_FFFF);
+      reg_write(p + 1, PATH_STATUS, 32'hFFFF_FFFF);
       reg_check(p + 1, PATH_ID, PATH_ID_VALUE);
-      reg_check(p + 1, PATH_STATUS, 32'h0, 32'h1);
+      reg_check(p + 1, PATH_STATUS, 32'h0, 32'h5);
     end
 
     // Addresses outside the map
@@ -1921,7 +1943,7 @@ module lpc_tb;
     for (int p = 0; p < PATHS; p++) begin
       reg_check(p + 1, ALIGN, 32'h0);
       reg_check(p + 1, SETS, 32'h0000_0100);
-      reg_check(p + 1, PATH_STATUS, 32'h0, 32'h1);
+      reg_check(p + 1, PATH_STATUS, 32'h0, 32'h5);
     end
   endtask
 
@@ -3248,27 +3270,382 @@ module lpc_tb;
     end
   endtask
 
+  // CLIP
+  // Set 0 gives each path its own way to saturate: path 0 gains 1.5, path 1
+  // multiplies by 1 + j, path 2 adds the last two samples and path 3 takes the
+  // older from the newer. Between events the drive stays within +-256.
+  localparam int CLIP_WORKLOAD = 512;
+  localparam int CLIP_FULL_SCALE = 128;
+  localparam int CLIP_QUIET = 256;
+
+  logic [31:0] clip_status_mask = 32'h0000_0005;  // UPDATING and CLIP until a BIST has run
+  bit clip_bist_done = 1'b0;
+
+  function automatic taps_t clip_taps(input int p);
+    taps_t taps;
+    for (int k = 0; k < TAPS; k++) taps[k] = '0;
+    case (p)
+      0: taps[0] = 32'h6000_0000;
+      1: taps[0] = 32'h4000_4000;
+      2: begin
+        taps[0] = 32'h4000_0000;
+        taps[1] = 32'h4000_0000;
+      end
+      default: begin
+        taps[0] = 32'h4000_0000;
+        taps[1] = 32'hC000_0000;
+      end
+    endcase
+    return taps;
+  endfunction
+
+  function automatic word_t quiet_word(input int index);
+    return pack16(longint'((index * 37) % (2 * CLIP_QUIET)) - CLIP_QUIET,
+                  longint'((index * 91) % (2 * CLIP_QUIET)) - CLIP_QUIET);
+  endfunction
+
+  // Drive words are staged while the drive is stopped, counted from the next
+  // sample to be placed.
+  function automatic void stage(input int offset, input longint i, input longint q);
+    drive_vec[(vec_index + offset) % DRIVE_VECTORS] = pack16(i, q);
+  endfunction
+
+  // Plays the staged words, then makes them quiet again.
+  task automatic play(input int count);
+    int first;
+    first = vec_index;
+    drive_start(SLOT);
+    wait_samples(n_total + count);
+    drive_stop();
+    for (int i = 0; i < count; i++) drive_vec[(first + i) % DRIVE_VECTORS] = quiet_word((first + i) % DRIVE_VECTORS);
+  endtask
+
+  function automatic void clear_parts();
+    for (int p = 0; p < PATHS; p++) clip_parts[p] = 2'b00;
+  endfunction
+
+  // The parts that the model saw saturate, two bits a path ({I, Q}, path 0
+  // lowest), tell whether the stimulus did what it was built for.
+  task automatic check_parts(input string title, input logic [2*PATHS-1:0] expected);
+    for (int p = 0; p < PATHS; p++)
+      if (clip_parts[p] !== expected[2 * p +: 2])
+        fail($sformatf("%s: stimulus saturated I and Q of path %0d as %b, built for %b", title, p, clip_parts[p],
+                       expected[2 * p +: 2]));
+    clear_parts();
+  endtask
+
+  function automatic logic [31:0] clip_status(input int p);
+    return {24'h0, 4'h0, 1'b0, model_clip[p], clip_bist_done, 1'b0};
+  endfunction
+
+  task automatic check_clip(input string title, input logic [PATHS-1:0] expected);
+    logic [31:0] status;
+    for (int p = 0; p < PATHS; p++) begin
+      if (model_clip[p] !== expected[p])
+        fail($sformatf("%s: model has CLIP %0d in path %0d, stimulus built for %0d", title, model_clip[p], p,
+                       expected[p]));
+      reg_read(p + 1, PATH_STATUS, status);
+      if ((status & clip_status_mask) !== (clip_status(p) & clip_status_mask))
+        fail($sformatf("%s: path %0d STATUS %08h, expected %08h (mask %08h)", title, p, status, clip_status(p),
+                       clip_status_mask));
+    end
+  endtask
+
+  // Writes STATUS of every path and checks that no bit but CLIP changed.
+  task automatic write_status_all(input string title, input logic [31:0] data);
+    logic [31:0] old_status;
+    logic [31:0] new_status;
+    for (int p = 0; p < PATHS; p++) begin
+      reg_read(p + 1, PATH_STATUS, old_status);
+      reg_write(p + 1, PATH_STATUS, data);
+      reg_read(p + 1, PATH_STATUS, new_status);
+      if ((new_status & ~32'h4) !== (old_status & ~32'h4))
+        fail($sformatf("%s: path %0d STATUS went from %08h to %08h", title, p, old_status, new_status));
+    end
+  endtask
+
+  task automatic run_clip();
+    logic [31:0] bist_cycles;
+    longint mark;
+
+    // The run can follow another in one simulation. The model takes the
+    // reset's values before the release, at which its outputs restart.
+    note_rst();
+    clear_parts();
+    start_up();
+    check_clip("after reset", 4'b0000);
+
+    // The workload's data at half scale never saturates the start taps
+    load_start_taps(0);
+    for (int i = 0; i < CLIP_WORKLOAD; i++) begin
+      int index;
+      index = (vec_index + i) % DRIVE_VECTORS;
+      drive_vec[index] = pack16(re16(drive_vec[index]) >>> 1, im16(drive_vec[index]) >>> 1);
+    end
+    play(CLIP_WORKLOAD);
+    check_parts("workload at half scale", '0);
+    check_clip("after the workload at half scale", 4'b0000);
+
+    // At full scale its corners saturate every path
+    play(CLIP_FULL_SCALE);
+    clear_parts();
+    check_clip("after the workload at full scale", 4'b1111);
+    write_status_all("clearing writes after the workload", 32'h0000_0004);
+    check_clip("after clearing writes", 4'b0000);
+
+    // From here on the drive is quiet unless staged otherwise
+    for (int i = 0; i < DRIVE_VECTORS; i++) drive_vec[i] = quiet_word(i);
+    for (int p = 0; p < PATHS; p++) load_set(p, 0, clip_taps(p));
+
+    // Exactly full scale is not saturated: path 2 at 32767 in I and -32768
+    // in Q, path 3 at -32768 and 32767 in I, path 1 at 32767 in Q and
+    // -32768 in I
+    for (int p = 0; p < PATHS; p++) limit_outputs[p] = 0;
+    stage(16, 16384, 0);
+    stage(17, 16383, 0);
+    stage(20, 0, -16384);
+    stage(21, 0, -16384);
+    stage(24, 16384, 0);
+    stage(25, -16384, 0);
+    stage(28, -16384, 0);
+    stage(29, 16383, 0);
+    stage(32, 16384, 16383);
+    stage(35, -16384, 16384);
+    play(40);
+    check_parts("outputs of exactly full scale", '0);
+    for (int p = 0; p < PATHS; p++)
+      if (limit_outputs[p] != ((p == 0) ? 0 : 2))
+        fail($sformatf("stimulus: path %0d has %0d outputs of exactly full scale", p, limit_outputs[p]));
+    check_clip("after outputs of exactly full scale", 4'b0000);
+
+    // Path 0 saturates in I alone, high and low
+    stage(2, 24000, 0);
+    stage(5, -24000, 0);
+    play(8);
+    check_parts("path 0 in I", 8'b00_00_00_10);
+    check_clip("after path 0 saturated in I", 4'b0001);
+
+    // Path 1 saturates in Q alone
+    stage(2, 17000, 17000);
+    stage(5, -17000, -17000);
+    play(8);
+    check_parts("path 1 in Q", 8'b00_00_01_00);
+    check_clip("after path 1 saturated in Q", 4'b0011);
+
+    // CLIP holds through outputs below full scale
+    play(32);
+    check_parts("quiet drive", '0);
+    check_clip("after 32 quiet outputs", 4'b0011);
+
+    // Writes with bit 2 clear change nothing and end without error
+    write_status_all("writes of FFFFFFFB", 32'hFFFF_FFFB);
+    write_status_all("writes of 0", 32'h0);
+    check_clip("after writes with bit 2 clear", 4'b0011);
+
+    // A write with bit 2 set clears CLIP of its own path alone, whatever its
+    // other bits
+    reg_write(1, PATH_STATUS, 32'hFFFF_FFFF);
+    check_clip("after FFFFFFFF to path 0", 4'b0010);
+    reg_write(2, PATH_STATUS, 32'h0000_0004);
+    check_clip("after 00000004 to path 1", 4'b0000);
+
+    clip_meeting();
+    clear_parts();
+
+    // One step beyond full scale saturates: path 2 at 32768 in I and -32769
+    // in Q, then path 3 at -32769 in I
+    write_status_all("clearing writes after the meeting", 32'h0000_0004);
+    stage(2, 16384, 0);
+    stage(3, 16384, 0);
+    stage(6, 0, -16384);
+    stage(7, 0, -16385);
+    play(10);
+    check_parts("path 2 one step beyond", 8'b00_11_00_00);
+    check_clip("after path 2 one step beyond full scale", 4'b0100);
+    stage(2, 16385, 0);
+    stage(3, -16384, 0);
+    play(6);
+    check_parts("path 3 one step beyond", 8'b10_00_00_00);
+    check_clip("after path 3 one step beyond full scale", 4'b1100);
+
+    // rst_n clears CLIP in every path
+    stage(2, 24000, 0);
+    stage(5, 17000, 17000);
+    play(8);
+    clear_parts();
+    check_clip("before rst_n", 4'b1111);
+    pulse_rst(12);
+    note_rst();
+    wait_cycles(16);
+    check_clip("after rst_n", 4'b0000);
+
+    // BIST leaves CLIP as it was. Its results make every field of STATUS
+    // known, so the writes after it are checked against the whole field set.
+    stage(5, 17000, 17000);
+    play(8);
+    check_parts("path 1 before BIST", 8'b00_00_01_00);
+    check_clip("before BIST", 4'b0010);
+    raise_mbist(mark);
+    wait_bist_done(mark, bist_cycles);
+    @(posedge clk);
+    #1;
+    mbist_mode = 1'b0;
+    clip_bist_done = 1'b1;
+    clip_status_mask = 32'h0000_00F7;
+    check_clip("after BIST", 4'b0010);
+    write_status_all("writes of FFFFFFFB after BIST", 32'hFFFF_FFFB);
+    check_clip("after writes with bit 2 clear after BIST", 4'b0010);
+    write_status_all("writes of FFFFFFFF after BIST", 32'hFFFF_FFFF);
+    check_clip("after writes of FFFFFFFF after BIST", 4'b0000);
+  endtask
+
+  // SATURATED OUTPUT AGAINST A CLEARING WRITE
+  // The bench cannot see the clk edge at which a ring access acts. A request
+  // sent at a fixed phase of the sample grid acts at a fixed edge, though, so
+  // reads of STATUS find the phase at which an access acts on the edge that
+  // loads a saturated output, and clearing writes are sent at that phase and
+  // its neighbours. This takes a read and a write sent at one phase to act at
+  // one edge, the read returning STATUS as it stood before that edge.
+  //
+  // Path 3 saturates on a pair of samples, the second one `slot` samples after
+  // the anchor, the last sample accepted before the request leaves. The
+  // request leaves `phase` + 0.5 cycles after the anchor, away from any clk
+  // edge. An attempt's offset, 8 slot - phase, grows as the access acts
+  // earlier against the saturated output.
+  localparam int MEETING_NODE = 4;
+  localparam int MEETING_FIRST = 17;      // the pair must not have been placed yet
+
+  task automatic meeting_attempt(input int offset, input bit write, output bit clip);
+    int slot;
+    int phase;
+    int anchor;
+    longint anchor_n;
+    bit err;
+    logic [31:0] data;
+    slot = (offset + 7) / 8;
+    phase = 8 * slot - offset;
+    wait_ring_phase((phase + 0.5) * period_ns);
+    anchor = vec_index - 1 - int'(presented);
+    anchor_n = n_total - 1;
+    drive_vec[(anchor + slot - 1) % DRIVE_VECTORS] = pack16(17000, 0);
+    drive_vec[(anchor + slot) % DRIVE_VECTORS] = pack16(-17000, 0);
+    ring_access(write, MEETING_NODE, PATH_STATUS, write ? 32'h0000_0004 : 32'h0, err, data, 1'b1);
+    if (err) fail($sformatf("STATUS %s at offset %0d ended with error", write ? "write" : "read", offset));
+    wait_samples(anchor_n + slot + 1);
+    wait_cycles(LATENCY + 2);
+    for (int i = slot - 1; i <= slot; i++)
+      drive_vec[(anchor + i) % DRIVE_VECTORS] = quiet_word((anchor + i) % DRIVE_VECTORS);
+    if (write) reg_read(MEETING_NODE, PATH_STATUS, data);
+    clip = data[STATUS_CLIP];
+    // The model cannot order the write against the output, so it takes the
+    // value read back.
+    if (write) model_clip[MEETING_NODE - 1] = clip;
+  endtask
+
+  // CLIP of path 3 set with the drive running.
+  task automatic meeting_set();
+    int first;
+    first = vec_index + 2;
+    drive_vec[first % DRIVE_VECTORS] = pack16(17000, 0);
+    drive_vec[(first + 1) % DRIVE_VECTORS] = pack16(-17000, 0);
+    while (vec_index < first + 3) @(posedge clk);
+    wait_cycles(LATENCY + SLOT + 2);
+    for (int i = first; i <= first + 1; i++) drive_vec[i % DRIVE_VECTORS] = quiet_word(i % DRIVE_VECTORS);
+  endtask
+
+  task automatic clip_meeting();
+    int low;
+    int high;
+    int edge_offset;
+    bit seen;
+    bit kept [4];
+    measure_round_trips();
+    drive_start(SLOT);
+    wait_samples(n_total + 4);
+
+    // Reads sent before and after: the offset at which a read stops seeing
+    // the saturated output is the one whose access acts at its edge. An access
+    // acts before its response leaves, which bounds the search.
+    low = MEETING_FIRST;
+    high = int'(round_trip[MEETING_NODE] * 20.0 / period_ns) + 2 * SLOT;
+    meeting_attempt(low, 1'b0, seen);
+    if (!seen) fail($sformatf("meeting: a read at offset %0d acts before the saturated output", low));
+    reg_write(MEETING_NODE, PATH_STATUS, 32'h0000_0004);
+    meeting_attempt(high, 1'b0, seen);
+    if (seen) fail($sformatf("meeting: a read at offset %0d acts after the saturated output", high));
+    while (high - low > 1) begin
+      int middle;
+      middle = (low + high) / 2;
+      reg_write(MEETING_NODE, PATH_STATUS, 32'h0000_0004);
+      meeting_attempt(middle, 1'b0, seen);
+      if (seen) low = middle;
+      else high = middle;
+    end
+    edge_offset = high;
+
+    // Clearing writes one edge before the output, at its edge, and one and two
+    // edges after it. Each starts with CLIP set.
+    for (int i = 0; i < 4; i++) begin
+      if (!model_clip[MEETING_NODE - 1]) meeting_set();
+      meeting_attempt(edge_offset + 1 - i, 1'b1, kept[i]);
+    end
+    $display("CLIP meeting: reads stop seeing the output at offset %0d, writes at %0d down to %0d leave %0d%0d%0d%0d",
+             edge_offset, edge_offset + 1, edge_offset - 2, kept[0], kept[1], kept[2], kept[3]);
+
+    // The write one edge after is only printed, since a read that returned
+    // STATUS as it stands after its edge would make that one the meeting.
+    if (!kept[0]) fail("meeting: a clearing write one edge before the saturated output left CLIP clear");
+    if (kept[1] !== clip_next(1'b1, 1'b1, 1'b1))
+      fail("meeting: a clearing write at the edge of a saturated output left CLIP clear");
+    if (kept[3]) fail("meeting: a clearing write two edges after the saturated output left CLIP set");
+
+    // The reads on each side of that edge once more. A request phase too close
+    // to the edge that samples the request would let them land either way.
+    for (int i = 0; i < 2; i++) begin
+      reg_write(MEETING_NODE, PATH_STATUS, 32'h0000_0004);
+      meeting_attempt(edge_offset - i, 1'b0, seen);
+      if (seen !== (i == 1))
+        fail($sformatf("meeting: a read at offset %0d gave %0d, the search had %0d", edge_offset - i, seen, i == 1));
+    end
+    drive_stop();
+  endtask
+
   // MAIN
+  // A run may name several tests, parted by commas, which follow each other
+  // in one simulation, each from its own start-up.
+  string tests[$];
+
   initial begin
+    int first;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    $display("test %s", test_name);
+    first = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(test_name.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
     load_vectors();
     self_test();
-    case (test_name)
-      "workload": run_workload();
-      "align": run_align();
-      "sets": run_sets();
-      "pause": run_pause();
-      "slow": run_slow();
-      "discard": run_discard();
-      "registers": run_registers();
-      "bist": run_bist();
-      "bist_fault": run_bist_fault();
-      "reset_clk": run_reset_clk();
-      "reset_ring": run_reset_ring();
-      "ring_slow": run_ring_slow();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[t]) begin
+      $display("test %s", tests[t]);
+      case (tests[t])
+        "workload": run_workload();
+        "align": run_align();
+        "sets": run_sets();
+        "pause": run_pause();
+        "slow": run_slow();
+        "discard": run_discard();
+        "registers": run_registers();
+        "bist": run_bist();
+        "bist_fault": run_bist_fault();
+        "reset_clk": run_reset_clk();
+        "reset_ring": run_reset_ring();
+        "ring_slow": run_ring_slow();
+        "clip": run_clip();
+        default: fail($sformatf("unknown test %s", tests[t]));
+      endcase
+    end
     wait_cycles(4);
     check_held_empty();
     if (errors == 0) begin
