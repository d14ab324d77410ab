// ----------------------------------------------------------------------
// cb_writer_tb.sv   Unit testbench of the level buffer writer
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module cb_writer_tb;

  import re_pkg::*;

  localparam int LANES = 4;

  // ====================================================================
  // DUT
  // ====================================================================

  logic                  clk = 1'b0;
  logic                  rst;
  logic                  desc_valid;
  logic [63:0]           desc_data;
  logic                  desc_ready;
  logic                  lvl_valid;
  logic                  lvl_first;
  logic [15:0]           lvl_tag;
  logic [127:0]          lvl_data;
  logic                  lvl_ready;
  logic                  bind_fire;
  logic [1:0]            bind_src;
  logic [15:0]           bind_start_tag;
  logic [15:0]           bind_tag;
  logic                  bind_keep;
  logic                  bind_shape_bad;
  logic                  bind_stall;
  logic [1:0]            bind_kind;
  logic [1:0]            bind_idx;
  logic [3:0]            bind_gen;
  logic                  bind_tag_miss;
  logic [1:0]            bind_store_slot;
  logic [LANES-1:0]      wr_en;
  logic                  wr_buf;
  logic [7:0]            wr_addr;
  logic [63:0]           wr_data;
  logic [LANES-1:0][1:0] hdr_we;
  cand_hdr_t             hdr_out;
  logic [LANES-1:0][1:0] buf_free;
  logic                  lvl_framing_error_set;

  cb_writer #(.LANES(LANES)) dut (.*);

  always #0.3545 clk = ~clk;

  // ====================================================================
  // Settings and counters
  // ====================================================================

  int unsigned seed;
  int          lane_style;
  int          hold_max;
  int          candidates;
  bit          reset_test;
  int          errors = 0;
  int          framing_expected = 0;
  int          framing_seen = 0;
  int          headers_seen = 0;
  int          truncated_seen = 0;
  int          mismatch_sent = 0;
  int          cycle = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endtask

  // ====================================================================
  // Reference summary
  // ====================================================================

  typedef struct {
    int x;
    int y;
  } point_t;

  // Forward up-right diagonal scan of a block
  function automatic void diag_scan(input int width, input int height, ref point_t order[$]);
    int x;
    int y;
    int count;
    order.delete();
    x = 0;
    y = 0;
    count = 0;
    while (count < width * height) begin
      while (y >= 0) begin
        if (x < width && y < height) begin
          order.push_back('{x: x, y: y});
          count++;
        end
        y--;
        x++;
      end
      y = x;
      x = 0;
    end
  endfunction

  function automatic int log2_of(input int value);
    int result;
    result = 0;
    while ((1 << result) < value) result++;
    return result;
  endfunction

  function automatic void summarize(input logic signed [15:0] levels[], input int log2_w, input int log2_h,
                                    input bit split, output strip_info_t [3:0] info);
    int     strips;
    int     lw;
    int     lh;
    int     sbw;
    int     sbh;
    int     sb;
    point_t grid[$];
    point_t group[$];

    info = '0;
    strips = (log2_w + log2_h == 5) ? 2 : 4;
    lw = split ? log2_w - log2_of(strips) : log2_w;
    lh = split ? log2_h : log2_h - log2_of(strips);

    // CG shape
    sb = (lw < 2 || lh < 2) ? 1 : 2;
    sbw = sb;
    sbh = sb;
    if (lw + lh > 3) begin
      if (lw < 2) begin
        sbw = lw;
        sbh = 4 - lw;
      end else if (lh < 2) begin
        sbh = lh;
        sbw = 4 - lh;
      end
    end
    diag_scan(1 << (lw - sbw), 1 << (lh - sbh), grid);
    diag_scan(1 << sbw, 1 << sbh, group);

    for (int k = 0; k < strips; k++) begin
      for (int i = 0; i < grid.size(); i++) begin
        for (int n = 0; n < 16; n++) begin
          int sx;
          int sy;
          int cx;
          int cy;
          sx = (grid[i].x << sbw) + group[n].x;
          sy = (grid[i].y << sbh) + group[n].y;
          cx = split ? sx + k * (1 << lw) : sx;
          cy = split ? sy : sy + k * (1 << lh);
          if (levels[cy * (1 << log2_w) + cx] != 0) begin
            info[k].cbf       = 1'b1;
            info[k].cg_map[i] = 1'b1;
            if (16 * i + n >= info[k].last_scan) begin
              info[k].last_scan = 8'(16 * i + n);
              info[k].last_x    = 5'(sx);
              info[k].last_y    = 5'(sy);
            end
          end
        end
      end
    end
  endfunction

  // ====================================================================
  // Stimulus plan
  // ====================================================================

  typedef struct {
    logic [63:0]        data;
    int                 log2_w;
    int                 log2_h;
    int                 beats_sent;
    logic signed [15:0] levels[];
  } cand_t;

  typedef struct {
    logic         first;
    logic [15:0]  tag;
    logic [127:0] data;
  } beat_t;

  cand_t cands[$];
  beat_t beats[$];
  int    desc_next = 0;
  int    beat_next = 0;

  function automatic logic signed [15:0] random_level(input int density);
    int pick;
    if ($urandom_range(99, 0) >= density) return 16'sd0;
    pick = $urandom_range(9, 0);
    if (pick == 0) return -16'sd32768;
    if (pick < 3) return 16'($urandom);
    return 16'($signed($urandom_range(8, 0)) - 4);
  endfunction

  // Descriptors and beats of one run, with framing faults mixed in
  task automatic plan(input int count, input int shape_bad_pct);
    bit previous_truncated;
    previous_truncated = 1'b0;
    for (int c = 0; c < count; c++) begin
      cand_t cand;
      desc_t desc;
      int    density;
      int    beats_total;
      int    deliver;
      bit    truncate;

      desc = desc_t'({$urandom, $urandom});
      desc.tag = 16'($urandom);
      if ($urandom_range(99, 0) < shape_bad_pct) begin
        desc.log2_width_m2  = 2'd0;
        desc.log2_height_m2 = 2'd0;
      end else begin
        do begin
          desc.log2_width_m2  = 2'($urandom);
          desc.log2_height_m2 = 2'($urandom);
        end while (desc.log2_width_m2 == 2'd0 && desc.log2_height_m2 == 2'd0);
      end
      cand.data   = desc;
      cand.log2_w = desc.log2_width_m2 + 2;
      cand.log2_h = desc.log2_height_m2 + 2;

      case ($urandom_range(4, 0))
        0:       density = 0;
        1:       density = 2;
        2:       density = 20;
        3:       density = 60;
        default: density = 100;
      endcase
      cand.levels = new[1 << (cand.log2_w + cand.log2_h)];
      foreach (cand.levels[i]) cand.levels[i] = random_level(density);

      // Stray beats while a first beat is expected
      if (!previous_truncated && $urandom_range(9, 0) == 0) begin
        repeat ($urandom_range(2, 1)) begin
          beats.push_back('{first: 1'b0, tag: 16'($urandom), data: {4{$urandom}}});
          framing_expected++;
        end
      end

      // A packet with a foreign tag, discarded whole
      if ($urandom_range(9, 0) == 0) begin
        int extra;
        extra = $urandom_range(3, 1);
        for (int b = 0; b < extra; b++) begin
          beats.push_back('{first: (b == 0), tag: desc.tag ^ 16'(1 << $urandom_range(15, 0)), data: {4{$urandom}}});
        end
        if (previous_truncated) framing_expected++;
        framing_expected++;
        mismatch_sent++;
        previous_truncated = 1'b0;
      end

      if (previous_truncated) framing_expected++;

      // The packet, perhaps cut short by the next first beat
      beats_total = (1 << (cand.log2_w + cand.log2_h)) / 8;
      truncate = (c != count - 1) && ($urandom_range(9, 0) == 0);
      deliver = truncate ? $urandom_range(beats_total - 1, 1) : beats_total;
      if (truncate && beats_total == 1) deliver = beats_total;
      for (int b = 0; b < deliver; b++) begin
        beat_t beat;
        beat.first = (b == 0);
        beat.tag   = (b == 0) ? desc.tag : 16'($urandom);
        for (int j = 0; j < 8; j++) beat.data[16*j +: 16] = cand.levels[8*b + j];
        beats.push_back(beat);
      end
      for (int i = 8 * deliver; i < cand.levels.size(); i++) cand.levels[i] = 16'sd0;
      cand.beats_sent = deliver;
      previous_truncated = deliver < beats_total;
      cands.push_back(cand);
    end
  endtask

  // ====================================================================
  // Stream drivers
  // ====================================================================

  int  desc_gap_pct = 30;
  int  lvl_gap_pct = 20;
  bit  drivers_on = 1'b0;
  int  desc_taken[$];
  int  lvl_transfers_back_to_back = 0;
  logic lvl_taken_last = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (!rst && desc_valid && desc_ready) begin
      desc_taken.push_back(desc_next);
      desc_next++;
    end
    if (!rst && lvl_valid && lvl_ready) begin
      beat_next++;
    end
    lvl_taken_last <= lvl_valid && lvl_ready;
    if (lvl_valid && lvl_ready && lvl_taken_last) begin
      fail("level beats taken in two cycles in a row");
    end
  end

  int desc_driven = -1;
  int beat_driven = -1;

  // Next values, chosen after the edge; valid drops only after a transfer
  always @(posedge clk) begin
    #0.05;
    if (!drivers_on || desc_next >= cands.size()) begin
      desc_valid = 1'b0;
    end else if (!desc_valid || desc_driven != desc_next) begin
      desc_valid  = ($urandom_range(99, 0) >= desc_gap_pct);
      desc_data   = cands[desc_next].data;
      desc_driven = desc_valid ? desc_next : -1;
    end
    if (!drivers_on || beat_next >= beats.size()) begin
      lvl_valid = 1'b0;
    end else if (!lvl_valid || beat_driven != beat_next) begin
      lvl_valid   = ($urandom_range(99, 0) >= lvl_gap_pct);
      lvl_first   = beats[beat_next].first;
      lvl_tag     = beats[beat_next].tag;
      lvl_data    = beats[beat_next].data;
      beat_driven = lvl_valid ? beat_next : -1;
    end
  end

  // ====================================================================
  // Binding model
  // ====================================================================

  typedef struct {
    logic [1:0] kind;
    logic [1:0] idx;
    logic [3:0] gen;
    logic       tag_miss;
    logic [1:0] store_slot;
  } bound_t;

  bound_t bound[$];
  int     bound_count = 0;

  always @(posedge clk) begin
    if (!rst && bind_fire) begin
      desc_t expected;
      if (bound_count >= desc_taken.size()) begin
        fail("bind before any descriptor was taken");
      end else begin
        expected = desc_t'(cands[desc_taken[bound_count]].data);
        if (bind_tag !== expected.tag || bind_start_tag !== expected.start_tag ||
            bind_src !== expected.start_src || bind_keep !== expected.keep_end_set ||
            bind_shape_bad !== (expected.log2_width_m2 == 0 && expected.log2_height_m2 == 0)) begin
          fail($sformatf("bind fields of descriptor %0d", bound_count));
        end
      end
      if (bind_stall) fail("bind_fire while bind_stall");
      bound.push_back('{kind: bind_kind, idx: bind_idx, gen: bind_gen, tag_miss: bind_tag_miss,
                        store_slot: bind_store_slot});
      bound_count++;
    end
    #0.05;
    bind_kind       = 2'($urandom);
    bind_idx        = 2'($urandom);
    bind_gen        = 4'($urandom);
    bind_tag_miss   = 1'($urandom);
    bind_store_slot = 2'($urandom);
  end

  // The slot state of the snapshot manager is a register that can turn
  // against binding only through a bind, and clears at any time
  int stall_percent;

  always @(posedge clk) begin
    logic fired;
    fired = !rst && bind_fire;
    #0.05;
    if (rst) begin
      bind_stall = 1'b0;
    end else if (fired) begin
      bind_stall = ($urandom_range(99, 0) < stall_percent);
    end else if (bind_stall) begin
      bind_stall = ($urandom_range(99, 0) < 90);
    end
  end

  // ====================================================================
  // Descriptor handshake rules
  // ====================================================================

  // desc_ready follows from state alone: low in the cycle after a
  // handshake, with four entries queued and while bind_stall is high.
  // A descriptor is bound in the cycle after its handshake, always.
  int   binds_done = 0;
  int   packets_started = 0;
  logic taken_last = 1'b0;
  int   held_cycles = 0;
  int   full_cycles = 0;

  always @(posedge clk) begin
    if (rst) begin
      binds_done      = 0;
      packets_started = 0;
      taken_last      = 1'b0;
    end else begin
      logic expected_ready;
      if (wr_en != '0 && wr_addr == 8'd0) packets_started++;
      expected_ready = !taken_last && !bind_stall && (binds_done - packets_started) < 4;
      if (desc_ready !== expected_ready) begin
        fail($sformatf("desc_ready %b, expected %b (queued %0d, bind_stall %b, taken last cycle %b)",
                       desc_ready, expected_ready, binds_done - packets_started, bind_stall, taken_last));
      end
      if (bind_fire !== taken_last) begin
        fail($sformatf("bind_fire %b in the cycle after a handshake %b", bind_fire, taken_last));
      end
      if (desc_valid && desc_ready && bind_stall) fail("descriptor taken while bind_stall");
      if (bind_stall && desc_valid) held_cycles++;
      if (binds_done - packets_started == 4) full_cycles++;
      binds_done += int'(bind_fire);
      taken_last = desc_valid && desc_ready;
    end
  end

  // ====================================================================
  // Lane models
  // ====================================================================

  typedef enum int {
    BUFFER_FREE,
    BUFFER_WRITING,
    BUFFER_FULL
  } buffer_state_t;

  buffer_state_t    buffer_state [LANES][2];
  logic [63:0]      buffer_word  [LANES][2][256];
  int               buffer_count [LANES][2];
  int               buffer_next_addr [LANES][2];
  int               fill_next [LANES];
  int               work_next [LANES];
  int               work_left [LANES];
  logic [LANES-1:0][1:0] free_history [6];
  logic [LANES-1:0][1:0] busy_history [6];
  int               choices = 0;

  task automatic lanes_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int b = 0; b < 2; b++) begin
        buffer_state[lane][b] = BUFFER_FREE;
        buffer_count[lane][b] = 0;
        buffer_next_addr[lane][b] = 0;
      end
      fill_next[lane] = 0;
      work_next[lane] = 0;
      work_left[lane] = -1;
    end
  endtask

  // Check the lane and buffer of a new packet against the choice rule.
  // Only buffers seen free and idle for four cycles before the choice
  // count, because the writer sees buf_free one cycle late.
  task automatic check_choice(input int lane, input int buffer);
    logic [LANES-1:0][1:0] stable;
    int best_both;
    int best_one;
    bit chosen_both;
    stable = '1;
    for (int h = 2; h < 6; h++) stable &= free_history[h] & ~busy_history[h];
    best_both = LANES;
    best_one  = LANES;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (stable[l] == 2'b11) best_both = l;
      if (stable[l][fill_next[l]]) best_one = l;
    end
    if (buffer != fill_next[lane]) fail($sformatf("lane %0d filled buffer %0d out of turn", lane, buffer));
    if (buffer_state[lane][buffer] != BUFFER_FREE) fail($sformatf("lane %0d buffer %0d written while busy", lane, buffer));
    if (!free_history[1][lane][buffer]) fail($sformatf("lane %0d buffer %0d chosen while not free", lane, buffer));
    chosen_both = free_history[2][lane] == 2'b11 && busy_history[1][lane] == 2'b00;
    if (best_both < LANES && lane > best_both) begin
      fail($sformatf("lane %0d chosen over lane %0d with both buffers free", lane, best_both));
    end
    if (!chosen_both && best_both < LANES) begin
      fail($sformatf("lane %0d with one free buffer chosen over lane %0d with two", lane, best_both));
    end
    if (!chosen_both && best_one < lane) begin
      fail($sformatf("lane %0d chosen over free lane %0d", lane, best_one));
    end
    choices++;
  endtask

  task automatic check_header(input int lane, input int buffer);
    cand_t       cand;
    bound_t      bind_record;
    desc_t       desc;
    strip_info_t [3:0] info;
    int          words;
    if (headers_seen >= desc_taken.size() || headers_seen >= bound.size()) begin
      fail("header with no descriptor");
      return;
    end
    cand = cands[desc_taken[headers_seen]];
    bind_record = bound[headers_seen];
    desc = desc_t'(cand.data);
    words = (1 << (cand.log2_w + cand.log2_h)) / 4;

    if (buffer_count[lane][buffer] != words) fail($sformatf("header %0d after %0d words, expected %0d",
                                                             headers_seen, buffer_count[lane][buffer], words));
    for (int k = 0; k < words; k++) begin
      logic [63:0] expected;
      for (int j = 0; j < 4; j++) expected[16*j +: 16] = cand.levels[4*k + j];
      if (buffer_word[lane][buffer][k] !== expected) begin
        fail($sformatf("candidate %0d word %0d is %h, expected %h", headers_seen, k, buffer_word[lane][buffer][k], expected));
      end
    end

    if (hdr_out.tag !== desc.tag) fail("header tag");
    if (hdr_out.log2_width !== 3'(cand.log2_w) || hdr_out.log2_height !== 3'(cand.log2_h)) fail("header size");
    if (hdr_out.split_vertical !== desc.split_vertical || hdr_out.dep_quant !== desc.dep_quant ||
        hdr_out.sign_hiding !== desc.sign_hiding) fail("header coding flags");
    if (hdr_out.start_kind !== bind_record.kind || hdr_out.start_idx !== bind_record.idx ||
        hdr_out.generation !== bind_record.gen || hdr_out.tag_miss !== bind_record.tag_miss) fail("header binding");
    if (hdr_out.store_en !== desc.keep_end_set || hdr_out.store_slot !== bind_record.store_slot) fail("header store");
    if (hdr_out.shape_bad !== (cand.log2_w == 2 && cand.log2_h == 2)) fail("header shape_bad");
    if (hdr_out.truncated !== (cand.beats_sent * 8 < cand.levels.size())) fail($sformatf("header %0d truncated flag", headers_seen));

    if (cand.log2_w == 2 && cand.log2_h == 2) begin
      info = '0;
    end else begin
      summarize(cand.levels, cand.log2_w, cand.log2_h, desc.split_vertical, info);
    end
    for (int k = 0; k < 4; k++) begin
      if (hdr_out.strips[k] !== info[k]) begin
        fail($sformatf("candidate %0d (%0dx%0d split %0d) strip %0d: %p, expected %p", headers_seen,
                       1 << cand.log2_w, 1 << cand.log2_h, desc.split_vertical, k, hdr_out.strips[k], info[k]));
      end
    end
    if (hdr_out.truncated) truncated_seen++;
    headers_seen++;
  endtask

  always @(posedge clk) begin
    for (int h = 5; h > 0; h--) begin
      free_history[h] = free_history[h-1];
      busy_history[h] = busy_history[h-1];
    end
    free_history[0] = buf_free;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int b = 0; b < 2; b++) begin
        busy_history[0][lane][b] = buffer_state[lane][b] != BUFFER_FREE;
      end
    end

    if (rst) begin
      if (desc_ready || lvl_ready) fail("ready during reset");
    end else begin
      if (lvl_framing_error_set) framing_seen++;

      // Word writes
      if ($countones(wr_en) > 1) fail("two lanes written at once");
      for (int lane = 0; lane < LANES; lane++) begin
        if (wr_en[lane]) begin
          int b;
          b = wr_buf;
          if (wr_addr == 0) begin
            check_choice(lane, b);
            fill_next[lane] = 1 - b;
            buffer_state[lane][b] = BUFFER_WRITING;
            buffer_count[lane][b] = 0;
            buffer_next_addr[lane][b] = 0;
          end
          if (buffer_state[lane][b] != BUFFER_WRITING) fail("word into a buffer that is not being written");
          if (int'(wr_addr) != buffer_next_addr[lane][b]) fail($sformatf("word %0d out of order", wr_addr));
          buffer_word[lane][b][wr_addr] = wr_data;
          buffer_count[lane][b]++;
          buffer_next_addr[lane][b]++;
        end
      end

      // Headers
      if ($countones(hdr_we) > 1) fail("two headers at once");
      for (int lane = 0; lane < LANES; lane++) begin
        for (int b = 0; b < 2; b++) begin
          if (hdr_we[lane][b]) begin
            if (buffer_state[lane][b] != BUFFER_WRITING) fail("header for a buffer that was not written");
            check_header(lane, b);
            buffer_state[lane][b] = BUFFER_FULL;
          end
        end
      end

      // Each lane works its buffers in turn for a random time
      for (int lane = 0; lane < LANES; lane++) begin
        if (work_left[lane] < 0 && buffer_state[lane][work_next[lane]] == BUFFER_FULL) begin
          work_left[lane] = $urandom_range(hold_max, 1);
        end
        if (work_left[lane] == 0) begin
          buffer_state[lane][work_next[lane]] = BUFFER_FREE;
          work_next[lane] = 1 - work_next[lane];
          work_left[lane] = -1;
        end else if (work_left[lane] > 0) begin
          work_left[lane]--;
        end
      end
    end

    // buf_free is a register of the lane
    for (int lane = 0; lane < LANES; lane++) begin
      for (int b = 0; b < 2; b++) begin
        if (rst) begin
          buf_free[lane][b] <= 1'b1;
        end else if (lane_style == 0) begin
          buf_free[lane][b] <= buffer_state[lane][b] != BUFFER_FULL;
        end else begin
          buf_free[lane][b] <= buffer_state[lane][b] == BUFFER_FREE;
        end
      end
    end
  end

  // ====================================================================
  // Sequence
  // ====================================================================

  task automatic wait_done(input int limit);
    int waited;
    waited = 0;
    while ((headers_seen < cands.size() || beat_next < beats.size()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (10) @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("lane_style=%d", lane_style)) lane_style = 0;
    if (!$value$plusargs("hold=%d", hold_max)) hold_max = 100;
    if (hold_max < 1) hold_max = 1;
    if (!$value$plusargs("candidates=%d", candidates)) candidates = 300;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 30;
    reset_test = $test$plusargs("reset");
    void'($urandom(seed));

    lanes_clear();
    rst = 1'b1;
    desc_valid = 1'b0;
    lvl_valid = 1'b0;
    repeat (5) @(posedge clk);
    plan(candidates, 5);
    #0.1;
    rst = 1'b0;
    drivers_on = 1'b1;

    if (reset_test) begin
      int cut;
      int framing_before;
      int left;

      // Reset in the middle of a packet
      while (!(beat_next > beats.size() / 2 && !beats[beat_next].first && headers_seen > 5)) @(posedge clk);
      #0.1;
      rst = 1'b1;
      drivers_on = 1'b0;
      repeat ($urandom_range(6, 2)) @(posedge clk);

      // The sender resumes mid-packet, which must be dropped beat by beat
      cut = beat_next;
      left = 0;
      while (cut + left < beats.size() && !beats[cut + left].first) left++;
      framing_before = framing_seen;
      begin
        beat_t stale[$];
        for (int b = 0; b < left; b++) stale.push_back(beats[cut + b]);
        beats = stale;
      end
      beat_next = 0;
      cands.delete();
      desc_taken.delete();
      bound.delete();
      desc_next = 0;
      bound_count = 0;
      headers_seen = 0;
      lanes_clear();
      framing_expected = framing_before + left;
      plan(candidates / 2, 5);

      // A descriptor and a beat offered in the first cycle after release
      @(negedge clk);
      rst = 1'b0;
      desc_valid = 1'b1;
      desc_data = cands[0].data;
      desc_driven = 0;
      beat_driven = 0;
      lvl_valid = 1'b1;
      lvl_first = beats[0].first;
      lvl_tag = beats[0].tag;
      lvl_data = beats[0].data;
      #0.01;
      if (!desc_ready || !lvl_ready) fail("not ready in the first cycle after reset");
      drivers_on = 1'b1;
      $display("reset after beat %0d, %0d stale beats then %0d candidates", cut, left, cands.size());
    end

    wait_done(200000);

    $display("candidates %0d, headers %0d, truncated %0d, foreign packets %0d, framing errors %0d of %0d, choices %0d, cycles held by bind_stall %0d, with a full queue %0d",
             cands.size(), headers_seen, truncated_seen, mismatch_sent, framing_seen, framing_expected, choices,
             held_cycles, full_cycles);
    if (headers_seen != cands.size()) fail("missing headers");
    if (framing_seen != framing_expected) fail("framing error count");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
