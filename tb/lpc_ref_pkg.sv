package lpc_ref_pkg;

  localparam int TAPS = 16;
  localparam int PATHS = 4;
  localparam int BLOCK = 128;
  localparam int FIRST_INDEX = 15;
  localparam int CLEAN_AFTER = 272;

  typedef logic [31:0] word_t;
  typedef word_t taps_t [TAPS];

  // WORD FORMATS

  function automatic longint sat(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint re16(input word_t w);
    return longint'($signed(w[31:16]));
  endfunction

  function automatic longint im16(input word_t w);
    return longint'($signed(w[15:0]));
  endfunction

  function automatic longint re12(input logic [23:0] w);
    return longint'($signed(w[23:12]));
  endfunction

  function automatic longint im12(input logic [23:0] w);
    return longint'($signed(w[11:0]));
  endfunction

  function automatic word_t pack16(input longint i, input longint q);
    logic [15:0] hi;
    logic [15:0] lo;
    hi = i[15:0];
    lo = q[15:0];
    return {hi, lo};
  endfunction

  function automatic logic [23:0] pack12(input longint i, input longint q);
    logic [11:0] hi;
    logic [11:0] lo;
    hi = i[11:0];
    lo = q[11:0];
    return {hi, lo};
  endfunction

  // FIR CORRECTOR
  // line[k] is x[n-k], zero before the first sample since reset.

  function automatic word_t fir(input taps_t w, input taps_t line);
    /* verilator no_inline_task */
    longint acc_i;
    longint acc_q;
    acc_i = 0;
    acc_q = 0;
    for (int k = 0; k < TAPS; k++) begin
      acc_i += re16(w[k]) * re16(line[k]) - im16(w[k]) * im16(line[k]);
      acc_q += re16(w[k]) * im16(line[k]) + im16(w[k]) * re16(line[k]);
    end
    return pack16(sat((acc_i + 8192) >>> 14, 16), sat((acc_q + 8192) >>> 14, 16));
  endfunction

  // FEEDBACK ALIGNMENT

  function automatic word_t aligned_feedback(input logic [23:0] near, input logic [23:0] far,
                                             input int mu);
    /* verilator no_inline_task */
    longint i;
    longint q;
    i = ((256 - mu) * re12(near) + mu * re12(far)) >>> 4;
    q = ((256 - mu) * im12(near) + mu * im12(far)) >>> 4;
    return pack16(i, q);
  endfunction

  // MIXER AND ERROR

  function automatic word_t error_sample(input word_t reference, input word_t weight [PATHS],
                                         input word_t afb [PATHS]);
    /* verilator no_inline_task */
    longint s_i;
    longint s_q;
    longint est_i;
    longint est_q;
    s_i = 0;
    s_q = 0;
    for (int p = 0; p < PATHS; p++) begin
      s_i += re16(weight[p]) * re16(afb[p]) - im16(weight[p]) * im16(afb[p]);
      s_q += re16(weight[p]) * im16(afb[p]) + im16(weight[p]) * re16(afb[p]);
    end
    est_i = sat((s_i + 8192) >>> 14, 16);
    est_q = sat((s_q + 8192) >>> 14, 16);
    return pack16(sat(re16(reference) - est_i, 16), sat(im16(reference) - est_q, 16));
  endfunction

  // CORRELATOR AND UPDATE
  // err[i] = e[n0+i], drive[i] = a[n0+i-15] so that a[n0+i-k] is drive[i-k+15].

  function automatic logic [47:0] gradient(input word_t err [BLOCK], input word_t drive [BLOCK + TAPS],
                                           input int k);
    /* verilator no_inline_task */
    longint g_i;
    longint g_q;
    word_t a;
    g_i = 0;
    g_q = 0;
    for (int i = FIRST_INDEX; i < BLOCK; i++) begin
      a = drive[i - k + FIRST_INDEX];
      g_i += re16(err[i]) * re16(a) + im16(err[i]) * im16(a);
      g_q += im16(err[i]) * re16(a) - re16(err[i]) * im16(a);
    end
    g_i = sat(g_i >>> 16, 24);
    g_q = sat(g_q >>> 16, 24);
    return {g_i[23:0], g_q[23:0]};
  endfunction

  function automatic word_t new_tap(input word_t active, input word_t couple [PATHS],
                                    input logic [47:0] grad [PATHS], input int step);
    /* verilator no_inline_task */
    longint s_i;
    longint s_q;
    longint g_i;
    longint g_q;
    longint d_i;
    longint d_q;
    s_i = 0;
    s_q = 0;
    for (int q = 0; q < PATHS; q++) begin
      g_i = longint'($signed(grad[q][47:24]));
      g_q = longint'($signed(grad[q][23:0]));
      s_i += re16(couple[q]) * g_i - im16(couple[q]) * g_q;
      s_q += re16(couple[q]) * g_q + im16(couple[q]) * g_i;
    end
    d_i = sat(s_i >>> (14 + step), 16);
    d_q = sat(s_q >>> (14 + step), 16);
    return pack16(sat(re16(active) + d_i, 16), sat(im16(active) + d_q, 16));
  endfunction

  // AMPLIFIER MODEL
  // Two-tap response (Q1.14) on the path's two older outputs, rounded to Q1.11.

  function automatic logic [23:0] amplifier(input word_t h0, input word_t h1,
                                            input word_t newer, input word_t older);
    /* verilator no_inline_task */
    longint i;
    longint q;
    i = re16(h0) * re16(newer) - im16(h0) * im16(newer) + re16(h1) * re16(older) - im16(h1) * im16(older);
    q = re16(h0) * im16(newer) + im16(h0) * re16(newer) + re16(h1) * im16(older) + im16(h1) * re16(older);
    return pack12(sat((i + 131072) >>> 18, 12), sat((q + 131072) >>> 18, 12));
  endfunction

  // MEMORY FAULTS
  // The testbench plants a stuck read-data bit in a macro, which the macro
  // models apply. A macro is named by its unit and memory instances (u_path3
  // and u_bank_b, say) and not by a full path, because netlists flatten and
  // rename the levels around a macro.
  localparam int FAULTS = 2;

  string fault_unit [FAULTS];
  string fault_memory [FAULTS];
  int fault_bit [FAULTS];
  bit fault_level [FAULTS];
  int fault_serial = 0;

  function automatic bit holds(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit fault_here(input int f, input string place);
    if (fault_unit[f] == "") return 1'b0;
    return holds(place, {fault_unit[f], "."}) && holds(place, {fault_memory[f], "."});
  endfunction

endpackage
