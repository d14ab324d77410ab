// ----------------------------------------------------------------------
// re_model_pkg.sv   Bit-exact reference model of the rate estimator
// ----------------------------------------------------------------------

package re_model_pkg;

  import re_pkg::*;
  import re_tables_pkg::*;

  // ----------------------------------------------------------------------
  // Types
  // ----------------------------------------------------------------------
  typedef logic [14:0][255:0] set_words_t;
  typedef logic [23:0]        ctx_state_t;
  typedef int                 strip_levels_t [1024];

  typedef struct packed {
    int sum_pass1;
    int num_sig;
    int sum_abs;
  } template_t;

  typedef struct packed {
    bit mode1;
    bit sig_en;
    bit sig_bin;
    int sig_ctx;
    int gtx_ctx;
    bit gt1_en;
    bit gt1_bin;
    bit par_en;
    bit par_bin;
    bit gt3_en;
    bit gt3_bin;
    int rice;
    int rice_value;
    int rice_bins;
    int ctx_bins;
    int qstate_next;
    int rem_bins_next;
  } position_t;

  typedef struct packed {
    int prefix;
    int prefix_bins;
    int suffix_bits;
  } last_bins_t;

  typedef struct packed {
    int last_scan;
    int last_x;
    int last_y;
    int last_ctx_bins;
    int csbf_bins;
    int position_ctx_bins;
    int bypass_bins;
    int sign_bins;
    int positions;
    int mode1_positions;
    int rem_bins_end;
    int qstate_end;
  } strip_stats_t;

  // one record per walked position, kept while position_log_on is set
  typedef struct packed {
    int strip;
    int x;
    int y;
    int n;
    int cg;
    int qstate;
    position_t detail;
  } position_record_t;

  // one record per context-coded bin, kept while bin_log_on is set
  typedef struct packed {
    int         ctx;
    bit         bin;
    ctx_state_t state_before;
    int         cost;
  } bin_record_t;

  bit               position_log_on;
  position_record_t position_log [$];
  bit               bin_log_on;
  bin_record_t      bin_log [$];

  // ----------------------------------------------------------------------
  // Tables
  // ----------------------------------------------------------------------
  localparam int          BYPASS_COST    = 32768;
  localparam logic [39:0] UNCODABLE_COST = 40'hFF_FFFF_FFFF;

  // quantizer state transition, VVC (ITU-T H.266) clause 7.3.11.11
  function automatic int qstate_next(int qstate, int parity);
    case (qstate)
      0:       return (parity != 0) ? 2 : 0;
      1:       return (parity != 0) ? 0 : 2;
      2:       return (parity != 0) ? 3 : 1;
      default: return (parity != 0) ? 1 : 3;
    endcase
  endfunction

  // Rice parameter table, VVC (ITU-T H.266) clause 9.3.3.2
  function automatic int rice_table(int sum);
    if (sum < 7)
      return 0;
    if (sum < 14)
      return 1;
    if (sum < 28)
      return 2;
    return 3;
  endfunction

  // last position groupIdx, VVC (ITU-T H.266) clause 7.4.11.11
  function automatic int last_group(int value);
    if (value < 4)
      return value;
    if (value < 6)
      return 4;
    if (value < 8)
      return 5;
    if (value < 12)
      return 6;
    if (value < 16)
      return 7;
    if (value < 24)
      return 8;
    return 9;
  endfunction

  function automatic int last_offset_y(int log2_size);
    case (log2_size)
      1:       return 0;
      2:       return 0;
      3:       return 3;
      4:       return 6;
      5:       return 10;
      default: return 15;
    endcase
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int abs_level(logic signed [15:0] level);
    int value;
    value = int'(level);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int pass1_of(int a);
    return (a < 4) ? a : 4 + (a & 1);
  endfunction

  function automatic int remainder_of(int a);
    return (a - pass1_of(a)) >> 1;
  endfunction

  // ----------------------------------------------------------------------
  // Context states
  // ----------------------------------------------------------------------
  function automatic ctx_state_t get_state(set_words_t set, int c);
    return set[c / 10][24 * (c % 10) +: 24];
  endfunction

  function automatic void put_state(inout set_words_t set, input int c, input ctx_state_t state);
    set[c / 10][24 * (c % 10) +: 24] = state;
  endfunction

  function automatic ctx_state_t make_state(int s0, int s1);
    ctx_state_t state;
    state[9:0]   = s0[9:0];
    state[23:10] = s1[13:0];
    return state;
  endfunction

  function automatic ctx_state_t init_state(logic [6:0] p);
    return make_state(int'(p) << 3, int'(p) << 7);
  endfunction

  function automatic set_words_t init_set(logic [6:0] init [145]);
    set_words_t set;
    set = '0;
    for (int c = 0; c < NUM_CTX; c++)
      put_state(set, c, init_state(init[c]));
    return set;
  endfunction

  // two-rate update, VVC (ITU-T H.266) clause 9.3.4.3.2.2
  function automatic ctx_state_t ctx_update_shift(ctx_state_t state, int shift0, int shift1, bit bin);
    int s0;
    int s1;
    s0 = int'(state[9:0]);
    s1 = int'(state[23:10]);
    s0 = s0 - (s0 >> shift0) + ((1023 * int'(bin)) >> shift0);
    s1 = s1 - (s1 >> shift1) + ((16383 * int'(bin)) >> shift1);
    return make_state(s0, s1);
  endfunction

  function automatic ctx_state_t ctx_update(ctx_state_t state, int c, bit bin);
    return ctx_update_shift(state, int'(CTX_SHIFT0[c]), int'(CTX_SHIFT1[c]), bin);
  endfunction

  function automatic int prob_index(ctx_state_t state);
    return (int'(state[23:10]) + 16 * int'(state[9:0])) >> 8;
  endfunction

  function automatic int frac_bits(ctx_state_t state, bit bin);
    int idx;
    idx = prob_index(state);
    return bin ? int'(FRAC_BITS[idx]) : int'(FRAC_BITS[127 - idx]);
  endfunction

  // cost taken from the state before its update
  function automatic void code_bin(inout set_words_t set, inout longint cost, input int c, input bit bin);
    ctx_state_t state;
    int         bits;
    state = get_state(set, c);
    bits  = frac_bits(state, bin);
    cost  = cost + longint'(bits);
    put_state(set, c, ctx_update(state, c, bin));
    if (bin_log_on)
      bin_log.push_back('{ctx: c, bin: bin, state_before: state, cost: bits});
  endfunction

  // ----------------------------------------------------------------------
  // Bypass bins of abs_remainder and dec_abs_level
  // ----------------------------------------------------------------------
  // VVC (ITU-T H.266) clauses 9.3.3.11 and 9.3.3.6: a truncated Rice prefix
  // with cMax = 6 << r, then a limited Exp-Golomb suffix with k = r + 1,
  // maxPreExtLen = 11 and an escape length of 15 (log2TransformRange).
  function automatic int rice_bits(int value, int r);
    int prefix_max;
    int suffix_value;
    int pre_ext_len;
    if ((value >> r) < 6)
      return (value >> r) + 1 + r;

    prefix_max   = 6;
    suffix_value = value - (6 << r);
    pre_ext_len  = 0;
    while (pre_ext_len < 11 && (suffix_value >> (r + 1)) > ((2 << pre_ext_len) - 2))
      pre_ext_len++;
    if (pre_ext_len == 11)
      return prefix_max + pre_ext_len + 15;
    return prefix_max + pre_ext_len + 1 + pre_ext_len + r + 1;
  endfunction

  // ----------------------------------------------------------------------
  // Scan order
  // ----------------------------------------------------------------------
  // sub-block size, VVC (ITU-T H.266) clause 7.3.11.11
  function automatic void cg_shape(input int lw, input int lh, output int log2_sbw, output int log2_sbh);
    log2_sbw = (min_int(lw, lh) < 2) ? 1 : 2;
    log2_sbh = log2_sbw;
    if (lw + lh > 3) begin
      if (lw < 2) begin
        log2_sbw = lw;
        log2_sbh = 4 - lw;
      end else if (lh < 2) begin
        log2_sbh = lh;
        log2_sbw = 4 - lh;
      end
    end
  endfunction

  // up-right diagonal scan, VVC (ITU-T H.266) clause 6.5.3
  function automatic void diag_xy(input int blk_w, input int blk_h, input int index, output int x, output int y);
    int count;
    int px;
    int py;
    bit found;
    count = 0;
    px    = 0;
    py    = 0;
    x     = 0;
    y     = 0;
    found = 0;
    while (!found && count < blk_w * blk_h) begin
      while (py >= 0 && !found) begin
        if (px < blk_w && py < blk_h) begin
          if (count == index) begin
            x     = px;
            y     = py;
            found = 1;
          end
          count++;
        end
        py--;
        px++;
      end
      py = px;
      px = 0;
    end
  endfunction

  // scan index = 16 * sub-block index + index inside the sub-block
  function automatic void strip_scan_xy(input int lw, input int lh, input int scan, output int x, output int y);
    int log2_sbw;
    int log2_sbh;
    int cx;
    int cy;
    int px;
    int py;
    cg_shape(lw, lh, log2_sbw, log2_sbh);
    diag_xy(1 << (lw - log2_sbw), 1 << (lh - log2_sbh), scan >> 4, cx, cy);
    diag_xy(1 << log2_sbw, 1 << log2_sbh, scan & 15, px, py);
    x = (cx << log2_sbw) + px;
    y = (cy << log2_sbh) + py;
  endfunction

  function automatic int strip_scan_index(int lw, int lh, int x, int y);
    int sx;
    int sy;
    for (int scan = 0; scan < (1 << (lw + lh)); scan++) begin
      strip_scan_xy(lw, lh, scan, sx, sy);
      if (sx == x && sy == y)
        return scan;
    end
    return -1;
  endfunction

  // ----------------------------------------------------------------------
  // Template and context indices
  // ----------------------------------------------------------------------
  // Neighbours outside the strip count as zero. Levels that the coder has
  // not yet seen (skipped sub-blocks, beyond the last position) are zero
  // in the strip itself, so the finished strip can be read directly.
  function automatic template_t position_template(int lw, int lh, strip_levels_t a, int x, int y);
    template_t t;
    int        w;
    int        h;
    int        nx [5];
    int        ny [5];
    int        value;
    w     = 1 << lw;
    h     = 1 << lh;
    nx[0] = x + 1;
    ny[0] = y;
    nx[1] = x + 2;
    ny[1] = y;
    nx[2] = x;
    ny[2] = y + 1;
    nx[3] = x;
    ny[3] = y + 2;
    nx[4] = x + 1;
    ny[4] = y + 1;
    t     = '0;
    for (int k = 0; k < 5; k++) begin
      if (nx[k] < w && ny[k] < h) begin
        value       = a[ny[k] * w + nx[k]];
        t.sum_pass1 = t.sum_pass1 + pass1_of(value);
        t.num_sig   = t.num_sig + ((value > 0) ? 1 : 0);
        t.sum_abs   = t.sum_abs + value;
      end
    end
    return t;
  endfunction

  // sig_coeff_flag, luma, VVC (ITU-T H.266) clause 9.3.4.2.8
  function automatic int sig_ctx_of(template_t t, int diag, int qstate);
    int inc;
    inc = min_int((t.sum_pass1 + 1) >> 1, 3);
    if (diag < 2)
      inc = inc + 8;
    else if (diag < 5)
      inc = inc + 4;
    return 12 * max_int(0, qstate - 1) + inc;
  endfunction

  // abs_level_gtx_flag and par_level_flag, luma, VVC (ITU-T H.266) clause 9.3.4.2.9
  function automatic int gtx_ctx_of(template_t t, int diag, bit is_last);
    int inc;
    if (is_last)
      return 0;
    inc = min_int(t.sum_pass1 - t.num_sig, 4) + 1;
    if (diag == 0)
      inc = inc + 15;
    else if (diag < 3)
      inc = inc + 10;
    else if (diag < 10)
      inc = inc + 5;
    return inc;
  endfunction

  // VVC (ITU-T H.266) clause 9.3.3.2, base 4 for abs_remainder, 0 for dec_abs_level
  function automatic int rice_param(template_t t, int base);
    int sum;
    sum = t.sum_abs - 5 * base;
    if (sum < 0)
      sum = 0;
    if (sum > 31)
      sum = 31;
    return rice_table(sum);
  endfunction

  // ----------------------------------------------------------------------
  // Bins of one position
  // ----------------------------------------------------------------------
  // The position runs in the first pass (mode0) while RemCcbs >= 4, and as
  // dec_abs_level (mode1) from the first position that fails the test.
  function automatic position_t position_bins(int lw, int lh, strip_levels_t a, int x, int y, bit is_last, bit infer_dc,
                                              int n, int qstate, int rem_bins, bit dep_quant);
    position_t p;
    template_t t;
    int        level;
    int        diag;
    int        zero_pos;
    level = a[y * (1 << lw) + x];
    diag  = x + y;
    t     = position_template(lw, lh, a, x, y);
    p     = '0;
    p.sig_ctx    = -1;
    p.gtx_ctx    = -1;
    p.rice       = -1;
    p.rice_value = -1;

    if (rem_bins >= 4) begin
      if (!is_last && !(n == 0 && infer_dc)) begin
        p.sig_en  = 1;
        p.sig_bin = (level > 0);
        p.sig_ctx = sig_ctx_of(t, diag, qstate);
        rem_bins--;
      end
      if (level > 0) begin
        p.gtx_ctx = gtx_ctx_of(t, diag, is_last);
        p.gt1_en  = 1;
        p.gt1_bin = (level > 1);
        rem_bins--;
        if (level > 1) begin
          p.par_en  = 1;
          p.par_bin = ((level - 2) & 1) != 0;
          p.gt3_en  = 1;
          p.gt3_bin = (level > 3);
          rem_bins  = rem_bins - 2;
        end
      end
      if (level > 3) begin
        p.rice       = rice_param(t, 4);
        p.rice_value = remainder_of(level);
        p.rice_bins  = rice_bits(p.rice_value, p.rice);
      end
      p.qstate_next = dep_quant ? qstate_next(qstate, pass1_of(level) & 1) : qstate;
    end else begin
      p.mode1      = 1;
      p.rice       = rice_param(t, 0);
      zero_pos     = ((qstate < 2) ? 1 : 2) << p.rice;
      if (level == 0)
        p.rice_value = zero_pos;
      else if (level <= zero_pos)
        p.rice_value = level - 1;
      else
        p.rice_value = level;
      p.rice_bins   = rice_bits(p.rice_value, p.rice);
      p.qstate_next = dep_quant ? qstate_next(qstate, level & 1) : qstate;
    end

    p.ctx_bins      = int'(p.sig_en) + int'(p.gt1_en) + int'(p.par_en) + int'(p.gt3_en);
    p.rem_bins_next = rem_bins;
    return p;
  endfunction

  // ----------------------------------------------------------------------
  // Strip-level syntax
  // ----------------------------------------------------------------------
  // last_sig_coeff_x/y_prefix and suffix, VVC (ITU-T H.266) clauses 9.3.3 and 7.4.11.11
  function automatic last_bins_t last_bins(int value, int log2_size);
    last_bins_t b;
    int         c_max;
    b     = '0;
    c_max = (min_int(log2_size, 5) << 1) - 1;
    b.prefix      = last_group(value);
    b.prefix_bins = b.prefix + ((b.prefix < c_max) ? 1 : 0);
    b.suffix_bits = (b.prefix > 3) ? (b.prefix >> 1) - 1 : 0;
    return b;
  endfunction

  // ctxInc of prefix bin j, luma, VVC (ITU-T H.266) clause 9.3.4.2.4
  function automatic int last_ctx(int log2_size, int j);
    return (j >> ((log2_size + 1) >> 2)) + last_offset_y(log2_size);
  endfunction

  // bypass sign bins of one sub-block, levels indexed by n
  function automatic int cg_sign_bins(int levels [16], bit sign_hiding, bit dep_quant);
    int first;
    int last;
    int count;
    first = 16;
    last  = -1;
    count = 0;
    for (int n = 15; n >= 0; n--) begin
      if (levels[n] > 0) begin
        if (last < 0)
          last = n;
        first = n;
        count++;
      end
    end
    if (sign_hiding && !dep_quant && count > 0 && (last - first) > 3)
      count--;
    return count;
  endfunction

  function automatic void code_last(input int value, input int log2_size, input int base, inout set_words_t set,
                                    inout longint cost, inout strip_stats_t stats);
    last_bins_t b;
    if (log2_size == 0)
      return;
    b = last_bins(value, log2_size);
    for (int j = 0; j < b.prefix_bins; j++)
      code_bin(set, cost, base + last_ctx(log2_size, j), j < b.prefix);
    stats.last_ctx_bins = stats.last_ctx_bins + b.prefix_bins;
    stats.bypass_bins   = stats.bypass_bins + b.suffix_bits;
    cost                = cost + longint'(b.suffix_bits) * BYPASS_COST;
  endfunction

  // ----------------------------------------------------------------------
  // Residual coding of one strip
  // ----------------------------------------------------------------------
  // VVC (ITU-T H.266) clause 7.3.11.11, regular residual coding. The strip
  // must hold a non-zero level. Bypass bins are summed per position, since
  // their place in the bin string does not change the cost.
  function automatic void cost_residual(input int lw, input int lh, input strip_levels_t a, input bit dep_quant,
                                        input bit sign_hiding, input int strip_index, inout set_words_t set,
                                        inout longint cost, output strip_stats_t stats);
    int log2_sbw;
    int log2_sbh;
    int grid_w;
    int grid_h;
    int w;
    int last_sub_block;
    int last_scan_pos;
    int rem_bins;
    int qstate;
    int csbf [16];
    int cg_x [16];
    int cg_y [16];
    int x;
    int y;
    int first_n;
    int csbf_inc;
    bit infer_dc;
    bit is_last;
    int cg_levels [16];
    int signs;
    position_t p;

    stats = '0;
    w     = 1 << lw;
    cg_shape(lw, lh, log2_sbw, log2_sbh);
    grid_w = 1 << (lw - log2_sbw);
    grid_h = 1 << (lh - log2_sbh);

    // last significant position
    stats.last_scan = -1;
    for (int scan = 0; scan < (1 << (lw + lh)); scan++) begin
      strip_scan_xy(lw, lh, scan, x, y);
      if (a[y * w + x] > 0) begin
        stats.last_scan = scan;
        stats.last_x    = x;
        stats.last_y    = y;
      end
    end
    last_sub_block = stats.last_scan >> 4;
    last_scan_pos  = stats.last_scan & 15;

    code_last(stats.last_x, lw, CTX_LASTX, set, cost, stats);
    code_last(stats.last_y, lh, CTX_LASTY, set, cost, stats);

    // sub-block flags, inferred ones for the last sub-block and for sub-block 0
    for (int i = 0; i < 16; i++) begin
      csbf[i] = 0;
      cg_x[i] = 0;
      cg_y[i] = 0;
    end
    for (int i = 0; i <= last_sub_block; i++)
      diag_xy(grid_w, grid_h, i, cg_x[i], cg_y[i]);

    rem_bins = ((1 << (lw + lh)) * 7) >> 2;
    qstate   = 0;

    for (int i = last_sub_block; i >= 0; i--) begin
      // coded_sub_block_flag
      if (i == last_sub_block || i == 0) begin
        csbf[i] = 1;
      end else begin
        for (int n = 0; n < 16; n++) begin
          strip_scan_xy(lw, lh, 16 * i + n, x, y);
          if (a[y * w + x] > 0)
            csbf[i] = 1;
        end
        csbf_inc = 0;
        for (int k = i + 1; k <= last_sub_block; k++) begin
          if (csbf[k] == 1 && ((cg_x[k] == cg_x[i] + 1 && cg_y[k] == cg_y[i]) ||
                               (cg_x[k] == cg_x[i] && cg_y[k] == cg_y[i] + 1)))
            csbf_inc = 1;
        end
        code_bin(set, cost, CTX_CSBF + csbf_inc, csbf[i] == 1);
        stats.csbf_bins++;
      end
      if (csbf[i] == 0)
        continue;

      // positions, last sub-block from the last position
      infer_dc = (i > 0 && i < last_sub_block);
      first_n  = (i == last_sub_block) ? last_scan_pos : 15;
      for (int n = 0; n < 16; n++)
        cg_levels[n] = 0;
      for (int n = first_n; n >= 0; n--) begin
        strip_scan_xy(lw, lh, 16 * i + n, x, y);
        is_last      = (i == last_sub_block && n == last_scan_pos);
        p            = position_bins(lw, lh, a, x, y, is_last, infer_dc, n, qstate, rem_bins, dep_quant);
        cg_levels[n] = a[y * w + x];

        if (p.sig_en)
          code_bin(set, cost, CTX_SIG + p.sig_ctx, p.sig_bin);
        if (p.sig_bin)
          infer_dc = 0;
        if (p.gt1_en)
          code_bin(set, cost, CTX_GT1 + p.gtx_ctx, p.gt1_bin);
        if (p.par_en)
          code_bin(set, cost, CTX_PAR + p.gtx_ctx, p.par_bin);
        if (p.gt3_en)
          code_bin(set, cost, CTX_GT3 + p.gtx_ctx, p.gt3_bin);
        cost = cost + longint'(p.rice_bins) * BYPASS_COST;

        if (position_log_on)
          position_log.push_back('{strip: strip_index, x: x, y: y, n: n, cg: i, qstate: qstate, detail: p});
        stats.positions++;
        stats.mode1_positions   = stats.mode1_positions + int'(p.mode1);
        stats.position_ctx_bins = stats.position_ctx_bins + p.ctx_bins;
        stats.bypass_bins       = stats.bypass_bins + p.rice_bins;
        rem_bins                = p.rem_bins_next;
        qstate                  = p.qstate_next;
      end

      // coeff_sign_flag
      signs           = cg_sign_bins(cg_levels, sign_hiding, dep_quant);
      stats.sign_bins = stats.sign_bins + signs;
      cost            = cost + longint'(signs) * BYPASS_COST;
    end

    stats.bypass_bins  = stats.bypass_bins + stats.sign_bins;
    stats.rem_bins_end = rem_bins;
    stats.qstate_end   = qstate;
  endfunction

  // ----------------------------------------------------------------------
  // Candidate
  // ----------------------------------------------------------------------
  // Strip k of an H split covers CU rows k*h to k*h+h-1, of a V split CU
  // columns k*w to k*w+w-1.
  function automatic void candidate_shape(input desc_t d, output int log2_w, output int log2_h, output int strips,
                                          output int lw, output int lh);
    int log2_n;
    log2_w = int'(d.log2_width_m2) + 2;
    log2_h = int'(d.log2_height_m2) + 2;
    log2_n = (log2_w + log2_h == 5) ? 1 : 2;
    strips = 1 << log2_n;
    lw     = d.split_vertical ? log2_w - log2_n : log2_w;
    lh     = d.split_vertical ? log2_h : log2_h - log2_n;
  endfunction

  function automatic void strip_levels(input desc_t d, input logic signed [15:0] levels [1024], input int k,
                                       output strip_levels_t a);
    int log2_w;
    int log2_h;
    int strips;
    int lw;
    int lh;
    int cu_x;
    int cu_y;
    candidate_shape(d, log2_w, log2_h, strips, lw, lh);
    for (int j = 0; j < 1024; j++)
      a[j] = 0;
    for (int y = 0; y < (1 << lh); y++) begin
      for (int x = 0; x < (1 << lw); x++) begin
        cu_x = d.split_vertical ? k * (1 << lw) + x : x;
        cu_y = d.split_vertical ? y : k * (1 << lh) + y;
        a[y * (1 << lw) + x] = abs_level(levels[cu_y * (1 << log2_w) + cu_x]);
      end
    end
  endfunction

  // A 4x4 shape is rejected by the caller. Called with one, the function
  // returns zero cost and the start set.
  function automatic void cost_candidate(input desc_t d, input logic signed [15:0] levels [1024], input set_words_t start,
                                         output logic [39:0] cost, output set_words_t end_set, output logic uncodable);
    int            log2_w;
    int            log2_h;
    int            strips;
    int            lw;
    int            lh;
    bit            cbf [4];
    bit            any_cbf;
    bit            coded;
    strip_levels_t a;
    longint        total;
    strip_stats_t  stats;
    set_words_t    set;

    cost      = '0;
    end_set   = start;
    uncodable = 1'b0;
    if (d.log2_width_m2 == 0 && d.log2_height_m2 == 0)
      return;
    candidate_shape(d, log2_w, log2_h, strips, lw, lh);

    any_cbf = 0;
    for (int k = 0; k < strips; k++) begin
      strip_levels(d, levels, k, a);
      cbf[k] = 0;
      for (int j = 0; j < 1024; j++)
        if (a[j] > 0)
          cbf[k] = 1;
      any_cbf = any_cbf | cbf[k];
    end
    if (!any_cbf) begin
      cost      = UNCODABLE_COST;
      uncodable = 1'b1;
      return;
    end

    // tu_y_coded_flag, the last one inferred when every earlier one is zero
    set   = start;
    total = 0;
    coded = 0;
    for (int k = 0; k < strips; k++) begin
      if (k < strips - 1 || coded)
        code_bin(set, total, CTX_CBF + 2 + ((k > 0) ? int'(cbf[k - 1]) : 0), cbf[k]);
      coded = coded | cbf[k];
      if (cbf[k]) begin
        strip_levels(d, levels, k, a);
        cost_residual(lw, lh, a, d.dep_quant, d.sign_hiding, k, set, total, stats);
      end
    end

    cost    = total[39:0];
    end_set = set;
  endfunction

  // ----------------------------------------------------------------------
  // Block behaviour in acceptance order
  // ----------------------------------------------------------------------
  class re_block_model;

    logic [6:0]  init_values [145];
    bit          init_valid;
    bit          committed_valid;
    set_words_t  committed_set;
    logic [3:0]  generation;

    logic [15:0] slot_tag       [NUM_SLOTS];
    bit          slot_allocated [NUM_SLOTS];
    bit          slot_ok        [NUM_SLOTS];
    longint      slot_order     [NUM_SLOTS];
    set_words_t  slot_set       [NUM_SLOTS];
    int          alloc_pointer;
    longint      alloc_count;

    set_words_t  last_start_set;
    set_words_t  last_end_set;
    int          last_slot;

    function new();
      reset();
    endfunction

    // core reset: SRAM contents are kept, every validity is cleared
    function void reset();
      for (int c = 0; c < NUM_CTX; c++)
        init_values[c] = '0;
      init_valid      = 0;
      committed_valid = 0;
      generation      = '0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        slot_tag[s]       = '0;
        slot_allocated[s] = 0;
        slot_ok[s]        = 0;
        slot_order[s]     = 0;
      end
      alloc_pointer = 0;
      alloc_count   = 0;
      last_slot     = -1;
    endfunction

    function void set_init(logic [6:0] init [145]);
      for (int c = 0; c < NUM_CTX; c++)
        init_values[c] = init[c];
    endfunction

    function void set_init_valid(bit valid);
      init_valid = valid;
    endfunction

    // visible to descriptors accepted after this call
    function void snapshot_complete(set_words_t s);
      committed_set   = s;
      committed_valid = 1;
      generation      = generation + 4'd1;
    endfunction

    function int find_slot(logic [15:0] tag);
      int     found;
      longint newest;
      found  = -1;
      newest = -1;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (slot_allocated[s] && slot_tag[s] == tag && slot_order[s] > newest) begin
          found  = s;
          newest = slot_order[s];
        end
      end
      return found;
    endfunction

    // levels of a truncated packet are passed with the missing ones at zero
    function result_t accept(desc_t d, logic signed [15:0] levels [1024], bit truncated = 0);
      result_t     r;
      bit          shape_bad;
      bit          have_start;
      int          slot;
      set_words_t  start;
      set_words_t  finish;
      logic [39:0] cost;
      logic        uncodable;

      r            = '0;
      r.tag        = d.tag;
      r.generation = generation;
      shape_bad    = (d.log2_width_m2 == 0 && d.log2_height_m2 == 0);
      have_start   = 0;
      start        = '0;

      // bind the start set
      if (!shape_bad) begin
        case (d.start_src)
          2'd0: begin
            have_start = init_valid;
            start      = init_set(init_values);
          end
          2'd1: begin
            have_start = committed_valid;
            start      = committed_set;
          end
          2'd2: begin
            slot = find_slot(d.start_tag);
            if (slot >= 0) begin
              have_start = slot_ok[slot];
              start      = slot_set[slot];
            end else begin
              r.tag_miss = 1;
              have_start = committed_valid;
              start      = committed_set;
            end
          end
          default: have_start = 0;
        endcase
      end
      r.no_start  = !have_start;
      r.malformed = shape_bad | truncated;

      // cost, the end set follows the start set when nothing is coded
      finish = start;
      if (have_start) begin
        cost_candidate(d, levels, start, cost, finish, uncodable);
        r.cost      = cost;
        r.uncodable = uncodable;
      end
      last_start_set = start;
      last_end_set   = finish;

      // end-set slot, allocated after the read above
      last_slot = -1;
      if (d.keep_end_set) begin
        last_slot                     = alloc_pointer;
        slot_tag[alloc_pointer]       = d.tag;
        slot_allocated[alloc_pointer] = 1;
        slot_ok[alloc_pointer]        = have_start;
        slot_set[alloc_pointer]       = finish;
        alloc_count++;
        slot_order[alloc_pointer] = alloc_count;
        alloc_pointer             = (alloc_pointer + 1) % NUM_SLOTS;
      end
      return r;
    endfunction

  endclass

endpackage
