// ----------------------------------------------------------------------
// lane_front_tb.sv   Unit testbench of lane_seq and lane_tpl
// ----------------------------------------------------------------------

module lane_front_tb;

  import re_pkg::*;
  import re_scan_pkg::*;

  // ====================================================================
  // Clock, DUT and level buffer
  // ====================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic        start = 1'b0;
  cand_hdr_t   hdr = '0;
  logic        busy;
  logic        walk_done;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic        last_read;
  pos_rec_t    rec;
  logic [63:0] rd_data;

  logic        valid;
  logic        sig_en;
  logic        sig_bin;
  logic [5:0]  sig_ctx;
  logic [4:0]  gtx_ctx;
  logic        gt1_en;
  logic        gt1_bin;
  logic        par_en;
  logic        par_bin;
  logic        gt3_en;
  logic        gt3_bin;
  logic [6:0]  byp_bits;
  logic        last_pos_of_candidate;
  logic [1:0]  strip;
  logic        strip_end;

  lane_seq u_seq (
    .clk       (clk),
    .rst       (rst),
    .start     (start),
    .hdr       (hdr),
    .busy      (busy),
    .walk_done (walk_done),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .last_read (last_read),
    .rec       (rec)
  );

  lane_tpl u_tpl (
    .clk                   (clk),
    .rst                   (rst),
    .rd_data               (rd_data),
    .rec                   (rec),
    .valid                 (valid),
    .sig_en                (sig_en),
    .sig_bin               (sig_bin),
    .sig_ctx               (sig_ctx),
    .gtx_ctx               (gtx_ctx),
    .gt1_en                (gt1_en),
    .gt1_bin               (gt1_bin),
    .par_en                (par_en),
    .par_bin               (par_bin),
    .gt3_en                (gt3_en),
    .gt3_bin               (gt3_bin),
    .byp_bits              (byp_bits),
    .last_pos_of_candidate (last_pos_of_candidate),
    .strip                 (strip),
    .strip_end             (strip_end)
  );

  logic [63:0] buffer [256];

  always_ff @(posedge clk) begin
    if (rd_en)
      rd_data <= buffer[rd_addr];
  end

  // ====================================================================
  // Candidate as the bench sees it
  // ====================================================================
  typedef struct {
    int strip;
    int x;
    int y;
    int n;
    int group;
    int addr;
    int word_lane;
    bit last_sig;
    bit group_first;
    bit group_last;
    bit strip_last;
    bit cand_last;
    bit infer_dc;
  } walk_t;

  typedef struct {
    bit       sig_en;
    bit       sig_bin;
    int       sig_ctx;
    int       gtx_ctx;
    bit       gt1_en;
    bit       gt1_bin;
    bit       par_en;
    bit       par_bin;
    bit       gt3_en;
    bit       gt3_bin;
    int       byp_bits;
    bit       cand_last;
    int       strip;
    bit       strip_end;
  } packet_t;

  int          errors = 0;
  int          log2_w;
  int          log2_h;
  bit          split;
  bit          dep_quant;
  bit          sign_hiding;
  int          strips;
  int          log2_sw;
  int          log2_sh;
  int          log2_sbw;
  int          log2_sbh;
  int          levels [1024];
  int          strip_abs [4][1024];
  bit          strip_cbf [4];
  int          strip_last [4];
  walk_t       expected_walk [$];

  int          read_addr [$];
  pos_rec_t    seen_rec [$];
  packet_t     seen_packet [$];
  int          start_cycle;
  int          first_read_cycle;
  int          last_read_cycle;
  int          walk_done_cycle;
  int          cycle = 0;
  bit          reading;
  bit          bad_header = 0;
  bit          bad_level = 0;

  function automatic void fail(input string what);
    $display("ERROR %s", what);
    errors++;
  endfunction

  // up-right diagonal scan, written from the loop of VVC 6.5.3
  function automatic void scan_xy(input int w, input int h, input int index, output int x, output int y);
    int i;
    int px;
    int py;
    i = 0;
    px = 0;
    py = 0;
    x = -1;
    y = -1;
    while (i < w * h) begin
      while (py >= 0) begin
        if (px < w && py < h) begin
          if (i == index) begin
            x = px;
            y = py;
          end
          i++;
        end
        py--;
        px++;
      end
      py = px;
      px = 0;
    end
  endfunction

  // strip scan index to strip coordinates
  function automatic void strip_xy(input int scan, output int x, output int y);
    int gx;
    int gy;
    int px;
    int py;
    scan_xy(1 << (log2_sw - log2_sbw), 1 << (log2_sh - log2_sbh), scan >> 4, gx, gy);
    scan_xy(1 << log2_sbw, 1 << log2_sbh, scan & 15, px, py);
    x = (gx << log2_sbw) + px;
    y = (gy << log2_sbh) + py;
  endfunction

  function automatic int cu_index(input int k, input int x, input int y);
    int cu_x;
    int cu_y;
    cu_x = split ? x + (k << log2_sw) : x;
    cu_y = split ? y : y + (k << log2_sh);
    return cu_y * (1 << log2_w) + cu_x;
  endfunction

  // ====================================================================
  // Header and expected walk
  // ====================================================================
  task automatic prepare(input int lw, input int lh, input bit sv, input bit dq, input bit sh);
    int   log2_n;
    int   x;
    int   y;
    int   map [4];
    int   last_k;
    int   grid_size;
    int   first_n;
    walk_t step;

    log2_w = lw;
    log2_h = lh;
    split = sv;
    dep_quant = dq;
    sign_hiding = sh;
    log2_n = (lw + lh == 5) ? 1 : 2;
    strips = 1 << log2_n;
    log2_sw = sv ? lw - log2_n : lw;
    log2_sh = sv ? lh : lh - log2_n;
    log2_sbw = (log2_sw < 2 || log2_sh < 2) ? 1 : 2;
    log2_sbh = log2_sbw;
    if (log2_sw + log2_sh > 3) begin
      if (log2_sw < 2) begin
        log2_sbw = log2_sw;
        log2_sbh = 4 - log2_sw;
      end else if (log2_sh < 2) begin
        log2_sbh = log2_sh;
        log2_sbw = 4 - log2_sh;
      end
    end
    grid_size = 1 << (log2_sw + log2_sh - 4);

    // buffer words, four levels each
    for (int j = 0; j < 256; j++) begin
      for (int lane = 0; lane < 4; lane++)
        buffer[j][16*lane +: 16] = 16'(levels[4*j + lane]);
    end

    // strip summaries
    hdr = '0;
    hdr.log2_width = 3'(lw);
    hdr.log2_height = 3'(lh);
    hdr.split_vertical = sv;
    hdr.dep_quant = dq;
    hdr.sign_hiding = sh;
    last_k = -1;
    for (int k = 0; k < strips; k++) begin
      strip_cbf[k] = 0;
      strip_last[k] = -1;
      map[k] = 0;
      for (int scan = 0; scan < (1 << (log2_sw + log2_sh)); scan++) begin
        strip_xy(scan, x, y);
        strip_abs[k][y * (1 << log2_sw) + x] = (levels[cu_index(k, x, y)] < 0) ? -levels[cu_index(k, x, y)]
                                                                               : levels[cu_index(k, x, y)];
        if (levels[cu_index(k, x, y)] != 0) begin
          strip_cbf[k] = 1;
          strip_last[k] = scan;
          map[k] = map[k] | (1 << (scan >> 4));
          hdr.strips[k].last_x = 5'(x);
          hdr.strips[k].last_y = 5'(y);
        end
      end
      hdr.strips[k].cbf = strip_cbf[k];
      hdr.strips[k].last_scan = 8'(strip_last[k]);
      hdr.strips[k].cg_map = 16'(map[k]);
      if (strip_cbf[k])
        last_k = k;
    end

    // walk: coded strips, coded groups from lastSubBlock, positions down to 0
    expected_walk.delete();
    for (int k = 0; k < strips; k++) begin
      if (!strip_cbf[k])
        continue;
      for (int i = strip_last[k] >> 4; i >= 0; i--) begin
        if (i != 0 && i != (strip_last[k] >> 4) && ((map[k] >> i) & 1) == 0)
          continue;
        first_n = (i == (strip_last[k] >> 4)) ? (strip_last[k] & 15) : 15;
        for (int n = first_n; n >= 0; n--) begin
          strip_xy(16 * i + n, x, y);
          step.strip = k;
          step.x = x;
          step.y = y;
          step.n = n;
          step.group = i;
          step.addr = cu_index(k, x, y) >> 2;
          step.word_lane = cu_index(k, x, y) & 3;
          step.last_sig = (16 * i + n == strip_last[k]);
          step.group_first = (n == first_n);
          step.group_last = (n == 0);
          step.strip_last = (i == 0 && n == 0);
          step.cand_last = (i == 0 && n == 0 && k == last_k);
          step.infer_dc = (i > 0 && i < (strip_last[k] >> 4));
          expected_walk.push_back(step);
        end
      end
    end
    if (grid_size > 16)
      $fatal(1, "bench: grid of %0d groups", grid_size);

    // faults for checking the checks
    if (bad_header) begin
      for (int k = 0; k < strips; k++)
        hdr.strips[k].cg_map = hdr.strips[k].cg_map & ~16'h0002;
    end
    if (bad_level)
      buffer[0][15:0] = buffer[0][15:0] + 16'd1;
  endtask

  // ====================================================================
  // Monitors
  // ====================================================================
  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      if ($isunknown({busy, walk_done, rd_en, last_read, rec.valid, valid}))
        fail("control output unknown after reset");
      if (rd_en && $isunknown(rd_addr))
        fail("read address unknown");
      if (valid && $isunknown({sig_en, sig_bin, sig_ctx, gtx_ctx, gt1_en, gt1_bin, par_en, par_bin,
                               gt3_en, gt3_bin, byp_bits, last_pos_of_candidate, strip, strip_end}))
        fail("packet field unknown");
      if (rd_en) begin
        read_addr.push_back(int'(rd_addr));
        if (read_addr.size() == 1)
          first_read_cycle = cycle;
        else if (!reading)
          fail($sformatf("bubble in the read stream before read %0d", read_addr.size()));
        reading = !last_read;
      end else if (reading) begin
        fail($sformatf("bubble in the read stream after read %0d", read_addr.size()));
        reading = 0;
      end
      if (last_read)
        last_read_cycle = cycle;
      if (last_read && !rd_en)
        fail("last_read without rd_en");
      if (walk_done)
        walk_done_cycle = cycle;
      if (rec.valid)
        seen_rec.push_back(rec);
      if (valid)
        seen_packet.push_back('{sig_en: sig_en, sig_bin: sig_bin, sig_ctx: int'(sig_ctx),
                                gtx_ctx: int'(gtx_ctx), gt1_en: gt1_en, gt1_bin: gt1_bin,
                                par_en: par_en, par_bin: par_bin, gt3_en: gt3_en, gt3_bin: gt3_bin,
                                byp_bits: int'(byp_bits), cand_last: last_pos_of_candidate,
                                strip: int'(strip), strip_end: strip_end});
    end
  end

  // ====================================================================
  // Run and check one candidate
  // ====================================================================
  task automatic run_candidate();
    read_addr.delete();
    seen_rec.delete();
    seen_packet.delete();
    reading = 0;
    first_read_cycle = -1;
    last_read_cycle = -1;
    walk_done_cycle = -1;

    while (busy)
      @(negedge clk);
    @(negedge clk);
    start = 1'b1;
    start_cycle = cycle + 1;
    @(negedge clk);
    start = 1'b0;
    while (walk_done_cycle < 0)
      @(negedge clk);
    repeat (6)
      @(negedge clk);
  endtask

  function automatic void check_walk();
    walk_t  e;
    pos_rec_t r;

    if (read_addr.size() != expected_walk.size())
      fail($sformatf("%0d reads, expected %0d", read_addr.size(), expected_walk.size()));
    if (seen_rec.size() != expected_walk.size())
      fail($sformatf("%0d records, expected %0d", seen_rec.size(), expected_walk.size()));
    if (seen_packet.size() != expected_walk.size())
      fail($sformatf("%0d packets, expected %0d", seen_packet.size(), expected_walk.size()));

    if (expected_walk.size() == 0) begin
      if (walk_done_cycle != start_cycle + 2)
        fail($sformatf("empty walk done at %0d cycles", walk_done_cycle - start_cycle));
      return;
    end
    if (first_read_cycle != start_cycle + 3)
      fail($sformatf("first read %0d cycles after start", first_read_cycle - start_cycle));
    if (last_read_cycle != first_read_cycle + expected_walk.size() - 1)
      fail("last_read not with the last read");
    if (walk_done_cycle != last_read_cycle + 1)
      fail("walk_done not one cycle after last_read");

    for (int j = 0; j < expected_walk.size() && j < read_addr.size() && j < seen_rec.size(); j++) begin
      e = expected_walk[j];
      r = seen_rec[j];
      if (read_addr[j] != e.addr)
        fail($sformatf("read %0d address %0d, expected %0d (strip %0d x %0d y %0d)", j, read_addr[j], e.addr,
                       e.strip, e.x, e.y));
      if (int'(r.strip) != e.strip || int'(r.x) != e.x || int'(r.y) != e.y || int'(r.position) != e.n
          || int'(r.group) != e.group || int'(r.word_lane) != e.word_lane)
        fail($sformatf("record %0d strip %0d (%0d,%0d) group %0d n %0d lane %0d, expected %0d (%0d,%0d) %0d %0d %0d",
                       j, r.strip, r.x, r.y, r.group, r.position, r.word_lane,
                       e.strip, e.x, e.y, e.group, e.n, e.word_lane));
      if (r.last_sig != e.last_sig || r.group_first != e.group_first || r.group_last != e.group_last
          || r.strip_last != e.strip_last || r.cand_last != e.cand_last || r.infer_dc != e.infer_dc)
        fail($sformatf("record %0d flags %b%b%b%b%b%b, expected %b%b%b%b%b%b", j,
                       r.last_sig, r.group_first, r.group_last, r.strip_last, r.cand_last, r.infer_dc,
                       e.last_sig, e.group_first, e.group_last, e.strip_last, e.cand_last, e.infer_dc));
    end

    for (int j = 0; j < expected_walk.size() && j < seen_packet.size(); j++) begin
      if (seen_packet[j].strip != expected_walk[j].strip || seen_packet[j].strip_end != expected_walk[j].strip_last
          || seen_packet[j].cand_last != expected_walk[j].cand_last)
        fail($sformatf("packet %0d strip or end flags", j));
    end
  endfunction

  // Compares one packet with expected values; a context of -1 is not compared.
  function automatic void check_packet(input string where, input packet_t got, input packet_t want);
    bit bad;
    bad = 0;
    if (got.sig_en != want.sig_en || got.gt1_en != want.gt1_en || got.par_en != want.par_en
        || got.gt3_en != want.gt3_en || got.byp_bits != want.byp_bits)
      bad = 1;
    if (want.sig_en && (got.sig_bin != want.sig_bin || (want.sig_ctx >= 0 && got.sig_ctx != want.sig_ctx)))
      bad = 1;
    if (want.gt1_en && (got.gt1_bin != want.gt1_bin || (want.gtx_ctx >= 0 && got.gtx_ctx != want.gtx_ctx)))
      bad = 1;
    if (want.par_en && (got.par_bin != want.par_bin || got.gt3_bin != want.gt3_bin))
      bad = 1;
    if (bad)
      fail($sformatf("%s: got sig %b/%b/%0d gtx %0d gt1 %b/%b par %b/%b gt3 %b/%b byp %0d, expected %b/%b/%0d %0d %b/%b %b/%b %b/%b %0d",
                     where, got.sig_en, got.sig_bin, got.sig_ctx, got.gtx_ctx, got.gt1_en, got.gt1_bin,
                     got.par_en, got.par_bin, got.gt3_en, got.gt3_bin, got.byp_bits,
                     want.sig_en, want.sig_bin, want.sig_ctx, want.gtx_ctx, want.gt1_en, want.gt1_bin,
                     want.par_en, want.par_bin, want.gt3_en, want.gt3_bin, want.byp_bits));
  endfunction

  // ====================================================================
  // Reference model comparison
  // ====================================================================
  function automatic void check_model();
    re_model_pkg::strip_levels_t       a;
    re_model_pkg::set_words_t          set;
    re_model_pkg::strip_stats_t        stats;
    re_model_pkg::position_record_t    p;
    longint                            cost;
    int                                index;
    int                                group_levels [16];
    packet_t                           want;
    int                                group_start;

    index = 0;
    for (int k = 0; k < strips; k++) begin
      if (!strip_cbf[k])
        continue;
      for (int j = 0; j < 1024; j++)
        a[j] = (j < (1 << (log2_sw + log2_sh))) ? strip_abs[k][j] : 0;
      set = '0;
      cost = 0;
      re_model_pkg::position_log.delete();
      re_model_pkg::position_log_on = 1;
      re_model_pkg::cost_residual(log2_sw, log2_sh, a, dep_quant, sign_hiding, k, set, cost, stats);
      re_model_pkg::position_log_on = 0;

      group_start = 0;
      for (int j = 0; j < re_model_pkg::position_log.size(); j++) begin
        p = re_model_pkg::position_log[j];
        if (j == 0 || re_model_pkg::position_log[j - 1].cg != p.cg) begin
          for (int m = 0; m < 16; m++)
            group_levels[m] = 0;
        end
        group_levels[p.n] = a[p.y * (1 << log2_sw) + p.x];
        want.sig_en = p.detail.sig_en;
        want.sig_bin = p.detail.sig_bin;
        want.sig_ctx = p.detail.sig_ctx;
        want.gtx_ctx = p.detail.gtx_ctx;
        want.gt1_en = p.detail.gt1_en;
        want.gt1_bin = p.detail.gt1_bin;
        want.par_en = p.detail.par_en;
        want.par_bin = p.detail.par_bin;
        want.gt3_en = p.detail.gt3_en;
        want.gt3_bin = p.detail.gt3_bin;
        want.byp_bits = p.detail.rice_bins;
        if (p.n == 0)
          want.byp_bits = want.byp_bits + re_model_pkg::cg_sign_bins(group_levels, sign_hiding, dep_quant);
        if (index >= seen_packet.size() || index >= seen_rec.size()) begin
          fail($sformatf("model position %0d has no packet", index));
          return;
        end
        if (int'(seen_rec[index].strip) != p.strip || int'(seen_rec[index].x) != p.x || int'(seen_rec[index].y) != p.y)
          fail($sformatf("model position %0d at strip %0d (%0d,%0d), walk at %0d (%0d,%0d)", index, p.strip, p.x, p.y,
                         seen_rec[index].strip, seen_rec[index].x, seen_rec[index].y));
        check_packet($sformatf("model position %0d strip %0d (%0d,%0d) n %0d", index, p.strip, p.x, p.y, p.n),
                     seen_packet[index], want);
        index++;
      end
    end
    if (index != seen_packet.size())
      fail($sformatf("model has %0d positions, block gave %0d packets", index, seen_packet.size()));
  endfunction

  // ====================================================================
  // Hand-worked cases
  // ====================================================================
  int hand_checked = 0;

  task automatic run_cases(input string path);
    int      file;
    string   line;
    string   word;
    int      count;
    int      values [16];
    string   name;
    packet_t want;
    packet_t expect_list [$];
    int      expect_at [$][3];
    bit      found;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      count = $sscanf(line, "%s", word);
      if (count < 1 || word.substr(0, 0) == "#")
        continue;
      if (word == "case") begin
        count = $sscanf(line, "%s %s", word, name);
        for (int j = 0; j < 1024; j++)
          levels[j] = 0;
        expect_list.delete();
        expect_at.delete();
      end else if (word == "cu") begin
        count = $sscanf(line, "%s %d %d %d %d %d", word, values[0], values[1], values[2], values[3], values[4]);
        log2_w = values[0];
        log2_h = values[1];
        split = values[2][0];
        dep_quant = values[3][0];
        sign_hiding = values[4][0];
      end else if (word == "level") begin
        count = $sscanf(line, "%s %d %d %d", word, values[0], values[1], values[2]);
        levels[values[1] * (1 << log2_w) + values[0]] = values[2];
      end else if (word == "expect") begin
        count = $sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d %d %d %d %d", word, values[0], values[1], values[2],
                        values[3], values[4], values[5], values[6], values[7], values[8], values[9], values[10],
                        values[11], values[12], values[13]);
        if (count != 15)
          fail($sformatf("case %s: bad expect line", name));
        want.sig_en = values[3][0];
        want.sig_bin = values[4][0];
        want.sig_ctx = values[5];
        want.gtx_ctx = values[6];
        want.gt1_en = values[7][0];
        want.gt1_bin = values[8][0];
        want.par_en = values[9][0];
        want.par_bin = values[10][0];
        want.gt3_en = values[11][0];
        want.gt3_bin = values[12][0];
        want.byp_bits = values[13];
        expect_list.push_back(want);
        expect_at.push_back('{values[0], values[1], values[2]});
      end else if (word == "end") begin
        prepare(log2_w, log2_h, split, dep_quant, sign_hiding);
        run_candidate();
        check_walk();
        for (int e = 0; e < expect_list.size(); e++) begin
          found = 0;
          for (int j = 0; j < seen_rec.size() && j < seen_packet.size(); j++) begin
            if (int'(seen_rec[j].strip) == expect_at[e][0] && int'(seen_rec[j].x) == expect_at[e][1]
                && int'(seen_rec[j].y) == expect_at[e][2]) begin
              found = 1;
              check_packet($sformatf("case %s strip %0d (%0d,%0d)", name, expect_at[e][0], expect_at[e][1],
                                     expect_at[e][2]), seen_packet[j], expect_list[e]);
              hand_checked++;
            end
          end
          if (!found)
            fail($sformatf("case %s: position strip %0d (%0d,%0d) not walked", name, expect_at[e][0],
                           expect_at[e][1], expect_at[e][2]));
        end
      end
    end
    $fclose(file);
  endtask

  // ====================================================================
  // Random candidates
  // ====================================================================
  task automatic random_candidate(input bit use_model);
    int shape;
    int density;
    int magnitude;
    int lw;
    int lh;
    int zero_strip;

    // every legal CU shape, 4x4 excluded
    do begin
      lw = 2 + $urandom_range(0, 3);
      lh = 2 + $urandom_range(0, 3);
    end while (lw == 2 && lh == 2);
    density = $urandom_range(0, 6);
    zero_strip = $urandom_range(0, 7);
    for (int j = 0; j < 1024; j++) begin
      levels[j] = 0;
      if (j < (1 << (lw + lh)) && $urandom_range(0, 99) < (density == 0 ? 2 : density == 6 ? 100 : density * 12)) begin
        shape = $urandom_range(0, 99);
        if (shape < 70)
          magnitude = $urandom_range(1, 3);
        else if (shape < 95)
          magnitude = $urandom_range(4, 60);
        else if (shape < 98)
          magnitude = $urandom_range(61, 5000);
        else
          magnitude = $urandom_range(5001, 32768);
        levels[j] = $urandom_range(0, 1) ? -magnitude : magnitude;
      end
    end
    shape = $urandom_range(0, 1);
    prepare(lw, lh, shape[0], $urandom_range(0, 1), $urandom_range(0, 1));

    // clear one strip now and then, and redo the header
    if (zero_strip < strips) begin
      for (int y = 0; y < (1 << log2_sh); y++)
        for (int x = 0; x < (1 << log2_sw); x++)
          levels[cu_index(zero_strip, x, y)] = 0;
      prepare(lw, lh, split, dep_quant, sign_hiding);
    end

    run_candidate();
    check_walk();
    if (use_model)
      check_model();
  endtask

  // ====================================================================
  // Test sequence
  // ====================================================================
  initial begin
    string cases_path;
    int    seed;
    int    count;

    if (!$value$plusargs("cases=%s", cases_path))
      cases_path = "tests/cases/lane_front_cases.txt";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("count=%d", count))
      count = 400;
    bad_header = $test$plusargs("bad_header");
    bad_level = $test$plusargs("bad_level");
    void'($urandom(seed));

    repeat (4)
      @(negedge clk);
    rst = 1'b0;

    run_cases(cases_path);
    $display("hand-worked positions checked: %0d", hand_checked);

    // all-zero candidate: no reads, walk_done two cycles after start
    for (int j = 0; j < 1024; j++)
      levels[j] = 0;
    prepare(4, 4, 0, 0, 0);
    run_candidate();
    check_walk();

    for (int c = 0; c < count; c++)
      random_candidate(1);
    $display("random candidates: %0d", count);

    if (errors != 0)
      $fatal(1, "FAIL lane_front_tb: %0d errors", errors);
    $display("PASS lane_front_tb");
    $finish;
  end

endmodule
