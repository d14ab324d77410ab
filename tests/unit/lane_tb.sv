// ----------------------------------------------------------------------
// lane_tb.sv   Unit testbench of one lane against the reference model
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module lane_tb;

  import re_pkg::*;
  import re_model_pkg::*;

  logic                 clk = 1'b0;
  logic                 rst;
  logic                 scan_en;

  logic                 wr_en;
  logic                 wr_buf;
  logic [7:0]           wr_addr;
  logic [63:0]          wr_data;
  logic [1:0]           hdr_we;
  cand_hdr_t            hdr_in;
  logic [1:0]           buf_free;

  logic                 job_req;
  logic [1:0]           job_ld;
  logic [1:0]           job_ld_idx;
  logic                 job_keep;
  logic                 job_st;
  logic [1:0]           job_st_slot;
  logic                 job_st_ok;
  logic                 job_ack;
  logic                 xfer_step;
  logic                 xfer_load;
  logic [255:0]         ld_data;
  logic [255:0]         st_data;
  logic                 slot_ok_in;
  logic [NUM_SLOTS-1:0] slot_stored_by_lane;

  logic                 res_valid;
  result_t              res_data;
  logic                 res_take;
  logic                 last_read;
  logic                 idle;

  always #0.3545 clk = ~clk;

  lane #(.LANE_ID(0)) dut (.*);

  int errors = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL cycle %0d: %s", cycle, what);
  endtask

  // Every input changes 50 ps after an edge.
  task automatic next_cycle();
    @(posedge clk);
    #0.05;
  endtask

  // --------------------------------------------------------------------
  // Candidates in acceptance order
  // --------------------------------------------------------------------

  typedef logic signed [15:0] cu_levels_t [1024];

  typedef struct {
    desc_t       desc;
    cand_hdr_t   hdr;
    cu_levels_t  levels;
    result_t     result;
    set_words_t  start_set;
    set_words_t  end_set;
  } candidate_t;

  candidate_t cands [$];
  int         written = 0;

  // expected contents of the end-set slots, in acceptance order
  set_words_t slot_expect [NUM_SLOTS];
  bit         slot_expect_ok [NUM_SLOTS];
  bit         slot_allocated [NUM_SLOTS];
  int         alloc_ptr = 0;

  // sets offered by the load bus
  set_words_t init_set;
  set_words_t committed_set [3];

  function automatic set_words_t random_set();
    set_words_t set;
    for (int w = 0; w < 15; w++)
      for (int j = 0; j < 8; j++)
        set[w][32 * j +: 32] = $urandom;
    return set;
  endfunction

  // a valid state of the standard, both estimates from one 7-bit value
  function automatic set_words_t init_like_set();
    set_words_t set;
    set = '0;
    for (int c = 0; c < NUM_CTX; c++)
      put_state(set, c, init_state(7'($urandom_range(1, 127))));
    return set;
  endfunction

  function automatic logic signed [15:0] random_level(input int density, input int large_share);
    int magnitude;
    if ($urandom_range(0, 99) >= density)
      return 16'sd0;
    magnitude = $urandom_range(1, 3);
    if ($urandom_range(0, 99) < large_share)
      magnitude = $urandom_range(4, 60);
    if ($urandom_range(0, 299) == 0)
      magnitude = $urandom_range(1000, 32768);
    if (magnitude == 32768)
      return 16'sh8000;
    return $urandom_range(0, 1) ? 16'(magnitude) : -16'(magnitude);
  endfunction

  // strip summaries as the writer builds them
  function automatic cand_hdr_t header_of(input desc_t d, input cu_levels_t levels);
    cand_hdr_t     h;
    int            log2_w;
    int            log2_h;
    int            strips;
    int            lw;
    int            lh;
    strip_levels_t a;
    int            x;
    int            y;

    h = '0;
    candidate_shape(d, log2_w, log2_h, strips, lw, lh);
    h.tag = d.tag;
    h.log2_width = 3'(log2_w);
    h.log2_height = 3'(log2_h);
    h.split_vertical = d.split_vertical;
    h.dep_quant = d.dep_quant;
    h.sign_hiding = d.sign_hiding & ~d.dep_quant;
    for (int k = 0; k < strips; k++) begin
      strip_levels(d, levels, k, a);
      for (int scan = 0; scan < (1 << (lw + lh)); scan++) begin
        strip_scan_xy(lw, lh, scan, x, y);
        if (a[y * (1 << lw) + x] != 0) begin
          h.strips[k].cbf = 1'b1;
          h.strips[k].last_scan = 8'(scan);
          h.strips[k].last_x = 5'(x);
          h.strips[k].last_y = 5'(y);
          h.strips[k].cg_map[scan >> 4] = 1'b1;
        end
      end
    end
    return h;
  endfunction

  // flops of the lane, in acceptance order
  set_words_t flops;
  int         flops_slot = -1;

  task automatic make_candidate(input int index, input int mode);
    candidate_t cand;
    desc_t      d;
    int         density;
    int         large_share;
    int         log2_w;
    int         log2_h;
    int         kind;
    logic [39:0] cost;
    logic        uncodable;
    bit          no_start;

    // shape, 4x4 only for the malformed case
    d = '0;
    d.tag = 16'(index + 16'h100);
    do begin
      d.log2_width_m2 = 2'($urandom_range(0, 3));
      d.log2_height_m2 = 2'($urandom_range(0, 3));
    end while (d.log2_width_m2 == 0 && d.log2_height_m2 == 0);
    if (mode == 1) begin
      d.log2_width_m2 = 2'd2;
      d.log2_height_m2 = 2'd2;
    end
    d.split_vertical = $urandom_range(0, 1);
    d.dep_quant = $urandom_range(0, 1);
    d.sign_hiding = $urandom_range(0, 1);
    d.keep_end_set = ($urandom_range(0, 2) != 0);
    log2_w = d.log2_width_m2 + 2;
    log2_h = d.log2_height_m2 + 2;

    // levels
    density = ($urandom_range(0, 9) == 0) ? 0 : (mode == 1) ? 100 : $urandom_range(2, 90);
    large_share = $urandom_range(0, 30);
    for (int j = 0; j < 1024; j++)
      cand.levels[j] = (j < (1 << (log2_w + log2_h))) ? random_level(density, large_share) : 16'sd0;
    if ($urandom_range(0, 4) == 0)
      for (int y = 0; y < (1 << log2_h); y++)
        for (int x = 0; x < (1 << log2_w); x++)
          if ((d.split_vertical ? x : y) < (1 << (d.split_vertical ? log2_w : log2_h)) / 2)
            cand.levels[(y << log2_w) + x] = 16'sd0;

    cand.hdr = header_of(d, cand.levels);
    cand.hdr.tag_miss = ($urandom_range(0, 19) == 0);
    cand.hdr.truncated = ($urandom_range(0, 19) == 0);

    // a 4x4 descriptor arrives with its shape flagged and no strips
    if (mode == 2) begin
      d.log2_width_m2 = 2'd0;
      d.log2_height_m2 = 2'd0;
      cand.hdr.log2_width = 3'd2;
      cand.hdr.log2_height = 3'd2;
      cand.hdr.shape_bad = 1'b1;
      cand.hdr.strips = '0;
    end

    // start set from init, committed, an end set (kept or loaded) or none
    kind = $urandom_range(0, 9);
    if (kind < 2 || mode == 1) begin
      d.start_src = 2'd0;
      cand.hdr.start_kind = START_INIT;
      cand.start_set = init_set;
    end else if (kind < 4) begin
      d.start_src = 2'd1;
      cand.hdr.start_kind = START_COMMITTED;
      cand.hdr.start_idx = 2'($urandom_range(0, 2));
      cand.start_set = committed_set[cand.hdr.start_idx];
    end else if (kind < 9) begin
      int slot;
      slot = (flops_slot >= 0 && $urandom_range(0, 2) != 0) ? flops_slot : $urandom_range(0, NUM_SLOTS - 1);
      if (slot_allocated[slot]) begin
        d.start_src = 2'd2;
        cand.hdr.start_kind = START_END_SET;
        cand.hdr.start_idx = 2'(slot);
        cand.start_set = slot_expect[slot];
      end else begin
        cand.hdr.start_kind = START_INIT;
        cand.start_set = init_set;
      end
    end else begin
      d.start_src = 2'd3;
      cand.hdr.start_kind = START_NONE;
      cand.start_set = flops;
    end
    if (mode == 2) begin
      d.start_src = 2'd3;
      cand.hdr.start_kind = START_NONE;
      cand.start_set = flops;
    end
    no_start = (cand.hdr.start_kind == START_NONE)
             || (cand.hdr.start_kind == START_END_SET && !slot_expect_ok[cand.hdr.start_idx]);

    // reference cost and end set
    cost_candidate(d, cand.levels, cand.start_set, cost, cand.end_set, uncodable);
    cand.result = '0;
    cand.result.tag = d.tag;
    cand.result.generation = 4'(index);
    cand.result.no_start = no_start;
    cand.result.tag_miss = cand.hdr.tag_miss;
    cand.result.malformed = cand.hdr.shape_bad | cand.hdr.truncated;
    cand.result.uncodable = uncodable & ~no_start;
    cand.result.cost = no_start ? 40'd0 : cost;
    cand.hdr.generation = 4'(index);
    if (no_start)
      cand.end_set = (cand.hdr.start_kind == START_NONE) ? flops : cand.start_set;
    flops = cand.end_set;
    flops_slot = -1;

    // end-set slot, allocated in acceptance order
    cand.hdr.store_en = d.keep_end_set;
    if (d.keep_end_set) begin
      cand.hdr.store_slot = 2'(alloc_ptr);
      slot_allocated[alloc_ptr] = 1'b1;
      slot_expect[alloc_ptr] = cand.end_set;
      slot_expect_ok[alloc_ptr] = ~no_start;
      flops_slot = alloc_ptr;
      alloc_ptr = (alloc_ptr + 1) % NUM_SLOTS;
    end

    cand.desc = d;
    cands.push_back(cand);
  endtask

  // --------------------------------------------------------------------
  // Writer
  // --------------------------------------------------------------------

  task automatic write_candidate(input int index);
    int   b;
    int   words;
    b = index % 2;
    while (!buf_free[b])
      next_cycle();
    words = (1 << (int'(cands[index].hdr.log2_width) + int'(cands[index].hdr.log2_height))) / 4;
    for (int k = 0; k < words; k++) begin
      wr_en <= 1'b1;
      wr_buf <= 1'(b);
      wr_addr <= 8'(k);
      wr_data <= {cands[index].levels[4 * k + 3], cands[index].levels[4 * k + 2],
                  cands[index].levels[4 * k + 1], cands[index].levels[4 * k]};
      next_cycle();
    end
    wr_en <= 1'b0;
    hdr_in <= cands[index].hdr;
    hdr_we <= 2'(1 << b);
    next_cycle();
    hdr_we <= '0;
  endtask

  // --------------------------------------------------------------------
  // Start-set jobs
  // --------------------------------------------------------------------

  // expected stores, in order
  typedef struct {
    int         slot;
    bit         ok;
    set_words_t data;
  } store_t;

  store_t stores_expected [$];
  int     stores_seen = 0;

  set_words_t slot_data [NUM_SLOTS];
  bit         slot_good [NUM_SLOTS];
  int         loads_seen = 0;
  int         keeps_seen = 0;

  task automatic serve_job();
    set_words_t source;
    set_words_t stored;
    bit         load;
    bit         ok;
    store_t     want;

    repeat ($urandom_range(0, 3))
      next_cycle();
    load = (job_ld != LOAD_NONE) && !job_keep;
    ok = 1'b1;
    case (job_ld)
      LOAD_INIT:      source = init_set;
      LOAD_COMMITTED: source = committed_set[job_ld_idx];
      default:        source = slot_data[job_ld_idx];
    endcase
    if (job_ld == LOAD_END_SET) begin
      ok = slot_good[job_ld_idx];
      if (job_st)
        fail("store and end-set load in one job");
    end

    // Words may come with gaps. Bits of a word that hold no context
    // carry random data, which the lane must ignore.
    for (int w = 0; w < 15; w++) begin
      while ($urandom_range(0, 4) == 0)
        next_cycle();
      if (job_st || load) begin
        logic [255:0] word;
        word = {16'($urandom), source[w][239:0]};
        if (w == 14)
          word[239:120] = {$urandom, $urandom, $urandom, $urandom};
        xfer_step <= 1'b1;
        xfer_load <= load;
        ld_data <= word;
        #0.3;
        stored[w] = st_data;
        if (job_st && (st_data[255:240] !== '0 || (w == 14 && st_data[239:120] !== '0)))
          fail($sformatf("store word %0d has bits beyond its contexts: %h", w, st_data));
        next_cycle();
        xfer_step <= 1'b0;
        xfer_load <= 1'b0;
      end
    end

    if (job_st) begin
      stores_seen++;
      slot_data[job_st_slot] = stored;
      slot_good[job_st_slot] = job_st_ok;
      slot_stored_by_lane[job_st_slot] <= 1'b1;
      if (stores_expected.size() == 0) begin
        fail("unexpected store");
      end else begin
        want = stores_expected.pop_front();
        if (job_st_slot != want.slot || job_st_ok != want.ok)
          fail($sformatf("store to slot %0d ok %b, expected slot %0d ok %b", job_st_slot, job_st_ok, want.slot, want.ok));
        else if (want.ok)
          for (int c = 0; c < NUM_CTX; c++)
            if (get_state(stored, c) !== get_state(want.data, c))
              fail($sformatf("context %0d stored to slot %0d is %h, expected %h",
                             c, want.slot, get_state(stored, c), get_state(want.data, c)));
      end
    end
    if (load)
      loads_seen++;
    if (job_keep)
      keeps_seen++;

    job_ack <= 1'b1;
    slot_ok_in <= ok;
    next_cycle();
    job_ack <= 1'b0;
    slot_ok_in <= 1'b0;
  endtask

  initial begin
    job_ack = 1'b0;
    slot_ok_in = 1'b0;
    xfer_step = 1'b0;
    xfer_load = 1'b0;
    ld_data = '0;
    slot_stored_by_lane = '0;
    forever begin
      next_cycle();
      if (!rst && job_req)
        serve_job();
    end
  end

  // --------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------

  int results_seen = 0;
  int no_start_seen = 0;
  int uncodable_seen = 0;
  int malformed_seen = 0;
  int last_read_cycle = -1;
  int worst_latency = 0;
  bit take_always = 1'b0;

  initial begin
    res_take = 1'b0;
    forever begin
      next_cycle();
      res_take <= 1'b0;
      if (!rst && res_valid) begin
        if (take_always || $urandom_range(0, 3) != 0) begin
          res_take <= 1'b1;
          if (results_seen >= cands.size()) begin
            fail("result without a candidate");
          end else if (res_data !== cands[results_seen].result) begin
            fail($sformatf("candidate %0d result %h, expected %h", results_seen, res_data, cands[results_seen].result));
          end else begin
            no_start_seen += int'(res_data.no_start);
            uncodable_seen += int'(res_data.uncodable);
            malformed_seen += int'(res_data.malformed);
          end
          results_seen++;
        end
      end
    end
  end

  // Latency from the read of the last coefficient while the result
  // register is free. The result must be there 9 cycles later.
  logic res_valid_d;
  always @(posedge clk) begin
    res_valid_d <= res_valid;
    if (rst) begin
      last_read_cycle <= -1;
    end else if (last_read) begin
      last_read_cycle <= cycle;
    end else if (res_valid && !res_valid_d) begin
      last_read_cycle <= -1;
      if (last_read_cycle >= 0 && take_always) begin
        if (cycle - last_read_cycle > worst_latency)
          worst_latency = cycle - last_read_cycle;
        if (cycle - last_read_cycle != 9)
          fail($sformatf("result %0d cycles after the last read", cycle - last_read_cycle));
      end
    end
  end

  // control outputs are known in every cycle after the reset
  always @(posedge clk) begin
    if (!rst && $isunknown({buf_free, job_req, job_ld, job_keep, job_st, res_valid, last_read, idle}))
      fail("control output unknown");
  end

  // --------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------

  initial begin
    int unsigned seed;
    int          count;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("count=%d", count))
      count = 60;

    scan_en = 1'b0;
    rst = 1'b1;
    wr_en = 1'b0;
    wr_buf = 1'b0;
    wr_addr = '0;
    wr_data = '0;
    hdr_we = '0;
    hdr_in = '0;
    init_set = init_like_set();
    for (int i = 0; i < 3; i++)
      committed_set[i] = random_set();
    flops = 'x;
    repeat (4) next_cycle();
    rst <= 1'b0;
    next_cycle();

    // a dense 16x16 first, then random candidates
    make_candidate(0, 1);
    for (int i = 1; i < count; i++)
      make_candidate(i, ($urandom_range(0, 24) == 0) ? 2 : 0);
    foreach (cands[i]) begin
      if (cands[i].hdr.store_en) begin
        store_t s;
        s.slot = cands[i].hdr.store_slot;
        s.ok = ~cands[i].result.no_start;
        s.data = cands[i].end_set;
        stores_expected.push_back(s);
      end
    end

    // the writer keeps at most two candidates ahead
    for (int i = 0; i < count; i++) begin
      take_always = $test$plusargs("take_always") || (i >= count - 10);
      write_candidate(i);
    end

    fork
      begin
        while (results_seen < count || stores_expected.size() > 0 || !idle)
          next_cycle();
      end
      begin
        repeat (400000) next_cycle();
        fail("timeout waiting for results");
      end
    join_any

    $display("lane_tb: %0d candidates, %0d results (%0d no start, %0d uncodable, %0d malformed), %0d stores, %0d loads, %0d kept",
             count, results_seen, no_start_seen, uncodable_seen, malformed_seen, stores_seen, loads_seen, keeps_seen);
    $display("lane_tb: worst latency %0d, %0d errors", worst_latency, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL");
    $finish;
  end

endmodule
