// ----------------------------------------------------------------------
// blackcap_re_tb.sv   Self-checking top-level testbench of Blackcap-RE
// ----------------------------------------------------------------------

module blackcap_re_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import re_pkg::*;
  import re_model_pkg::*;
  import re_tb_pkg::*;

  // ----------------------------------------------------------------------
  // Design ports
  // ----------------------------------------------------------------------
  logic         clk_core;
  logic         clk_fab;
  logic         rst_core_n;
  logic         rst_fab_n;

  logic         lvl_valid;
  logic         lvl_ready;
  logic         lvl_first;
  logic [15:0]  lvl_tag;
  logic [127:0] lvl_data;

  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  desc_data;

  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;

  logic         snap_valid;
  logic         snap_ready;
  logic         snap_first;
  logic [255:0] snap_data;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic         test_mode;
  logic         scan_en;
  logic [24:0]  scan_in;
  logic [24:0]  scan_out;

  blackcap_re dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .lvl_valid     (lvl_valid),
    .lvl_ready     (lvl_ready),
    .lvl_first     (lvl_first),
    .lvl_tag       (lvl_tag),
    .lvl_data      (lvl_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .snap_valid    (snap_valid),
    .snap_ready    (snap_ready),
    .snap_first    (snap_first),
    .snap_data     (snap_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The block is the only slave on its AHB-Lite bus, and the bus holds
  // HREADY high while the fabric is in reset, as AHB-Lite requires.
  assign ahb_hready = !rst_fab_n || ahb_hreadyout;

  // ----------------------------------------------------------------------
  // Timing of the bench
  // ----------------------------------------------------------------------

  // Inputs change shortly after a rising edge, and outputs are sampled
  // shortly before the next one, so the bench never races the design.
  localparam real CORE_DRIVE_NS  = 0.050;
  localparam real CORE_SAMPLE_NS = 0.020;
  localparam real FAB_PERIOD_NS  = 2.5;
  localparam real FAB_DRIVE_NS   = 0.150;
  localparam real FAB_SAMPLE_NS  = 0.100;

  // longest wait state of one AHB transfer, in fabric cycles
  localparam int AHB_WAIT_LIMIT = 200;

  // Longest time from the first offer of a snapshot to its 15th beat while
  // small candidates run. A snapshot waits at most for the readers of one
  // older buffer to load: four queued descriptors and eight lane buffers,
  // 12 candidates of at most 64 positions, 3 rounds of 4 lanes at about
  // 100 cycles each (load, walk, pipeline), plus 30 cycles of beats that
  // alternate with lane loads.
  localparam int SNAPSHOT_BOUND = 400;

  // cycles that a kept start set saves against a load of 15 words
  localparam int KEEP_SAVING = 14;

  real         core_period_ns;
  real         next_rise_ns;
  real         slow_core_ns;
  real         fab_phase_ns;
  string       test_name;
  int unsigned seed;
  tb_random    rng;
  re_block_model model;

  // ----------------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------------
  int          core_cycle;
  int          fab_cycle;
  int          errors;
  bit          core_checking;
  bit          fab_checking;
  bit          powerup;

  // resets
  bit          core_reset_request;
  bit          core_reset_edge;
  bit          fab_reset_request;
  int          core_reset_samples;
  int          core_release_samples;
  bit          desc_ready_rose;
  bit          snap_ready_rose;
  int          fab_reset_samples;
  int          core_resets;
  int          fab_resets;

  // descriptor and level streams
  tb_candidate desc_q [$];
  tb_candidate lvl_q [$];
  bit          desc_on;
  bit          lvl_on;
  int          lvl_beat;
  int          desc_gap;
  int          lvl_gap;

  // snapshot stream and monitor
  tb_snapshot  snap_q [$];
  bit          snap_on;
  int          snap_beat;
  int          snap_gap;
  int          snap_count;
  set_words_t  snap_words;
  int          snapshots_done;
  int          snapshot_worst;
  int          snapshot_done_cycle;
  int          desc_done_cycle;
  int          coincidences;

  // result sink and scoreboard
  int          res_ready_percent;
  bit          res_hold;
  bit          res_pending;
  logic [63:0] res_pending_data;
  result_t     expected [int];
  result_t     expected_at_reset [int];
  bit          lost [int];
  result_t     taken [int];
  int          results_checked;
  int          results_flagged;
  int          results_at_reset;
  int          descs_accepted;
  int          beats_accepted;
  int          result_cycle [$];
  int          result_tag [$];

  // sampled handshake state of the last core cycle
  bit          sampled_desc_ready;
  bit          sampled_lvl_ready;
  bit          sampled_snap_ready;

  // tags
  int          tag_serial;
  int          tag_base;
  logic [15:0] keep_tags [$];

  // AHB master
  tb_ahb       ahb_q [$];
  tb_ahb       ahb_address;
  tb_ahb       ahb_data;
  bit          ahb_advance;
  bit          ahb_error_first;
  int          ahb_wait;
  int          ahb_done_count;
  int          ahb_error_count;
  logic [6:0]  init_shadow [145];

  int          watchdog_cycles;

  // ----------------------------------------------------------------------
  // Failure reporting
  // ----------------------------------------------------------------------
  function automatic void fail(input string message);
    $display("ERROR at core cycle %0d (%0t): %s", core_cycle, $realtime, message);
    errors++;
    if (errors >= 3) begin
      $display("BENCH FAIL test=%s, %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic string result_text(input result_t value);
    return $sformatf("cost %0d no_start %0d tag_miss %0d uncodable %0d malformed %0d generation %0d",
                     value.cost, value.no_start, value.tag_miss, value.uncodable, value.malformed,
                     value.generation);
  endfunction

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------
  // The period is taken at each rising edge, so that a test can slow the
  // core clock down for a while.
  task automatic run_core_clock();
    int period_ps;
    period_ps = int'(core_period_ns * 1000.0 + 0.5);
    #((period_ps - period_ps / 2) / 1000.0);
    forever begin
      clk_core     = 1'b1;
      period_ps    = int'(core_period_ns * 1000.0 + 0.5);
      next_rise_ns = $realtime + period_ps / 1000.0;
      #((period_ps / 2) / 1000.0);
      clk_core = 1'b0;
      #((period_ps - period_ps / 2) / 1000.0);
    end
  endtask

  task automatic run_fab_clock();
    #(fab_phase_ns);
    forever begin
      clk_fab = 1'b1;
      #(FAB_PERIOD_NS / 2.0);
      clk_fab = 1'b0;
      #(FAB_PERIOD_NS / 2.0);
    end
  endtask

  task automatic core_loop();
    forever begin
      @(posedge clk_core);
      #(CORE_DRIVE_NS);
      core_drive();
      #(next_rise_ns - CORE_SAMPLE_NS - $realtime);
      core_observe();
    end
  endtask

  task automatic fab_loop();
    forever begin
      @(posedge clk_fab);
      #(FAB_DRIVE_NS);
      fab_drive();
      #(FAB_PERIOD_NS - FAB_DRIVE_NS - FAB_SAMPLE_NS);
      fab_observe();
    end
  endtask

  task automatic watchdog();
    forever begin
      @(posedge clk_core);
      if (core_cycle > watchdog_cycles) begin
        $display("ERROR watchdog: %0d core cycles, %0d results outstanding, %0d descriptors and %0d packets unsent",
                 core_cycle, expected.size(), desc_q.size(), lvl_q.size());
        $display("BENCH FAIL test=%s, watchdog", test_name);
        $finish;
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Core domain: drive
  // ----------------------------------------------------------------------
  function automatic void on_core_reset();
    model.reset();
    foreach (init_shadow[i])
      init_shadow[i] = '0;
    model.set_init(init_shadow);
    model.set_init_valid(1'b0);
    foreach (expected[tag])
      lost[tag] = 1'b1;
    expected_at_reset = expected;
    expected.delete();
    snap_count           = 0;
    res_pending          = 1'b0;
    core_reset_samples   = 0;
    core_release_samples = 0;
    keep_tags.delete();
    core_resets++;
  endfunction

  function automatic void core_drive();
    tb_candidate candidate;
    tb_snapshot  snapshot;

    // reset pin
    if (core_reset_request && rst_core_n) begin
      rst_core_n      = 1'b0;
      core_reset_edge = 1'b1;
      on_core_reset();
    end else if (!core_reset_request && !rst_core_n) begin
      rst_core_n = 1'b1;
    end

    // descriptor stream
    if (!desc_on) begin
      if (desc_q.size() > 0 && !desc_q[0].hold_desc && !rng.chance(desc_gap)) begin
        desc_valid = 1'b1;
        desc_data  = desc_q[0].desc;
        desc_on    = 1'b1;
      end else begin
        desc_valid = 1'b0;
        desc_data  = rng.word64();
      end
    end

    // level stream
    if (!lvl_on) begin
      if (lvl_q.size() > 0 && !lvl_q[0].hold_packet && !rng.chance(lvl_gap)) begin
        candidate = lvl_q[0];
        lvl_valid = 1'b1;
        lvl_first = (lvl_beat == 0);
        lvl_tag   = (lvl_beat == 0) ? candidate.desc.tag : 16'(rng.next());
        lvl_data  = candidate.beat_data(lvl_beat);
        lvl_on    = 1'b1;
      end else begin
        lvl_valid = 1'b0;
        lvl_first = rng.chance(50);
        lvl_tag   = 16'(rng.next());
        lvl_data  = {rng.word64(), rng.word64()};
      end
    end

    // snapshot stream
    if (!snap_on) begin
      if (snap_q.size() > 0 && snap_q[0].hold_at_beat != snap_beat && !rng.chance(snap_gap)) begin
        snapshot = snap_q[0];
        if (!snapshot.offered) begin
          snapshot.offered     = 1'b1;
          snapshot.offer_cycle = core_cycle;
        end
        snap_valid = 1'b1;
        snap_first = (snap_beat == 0);
        snap_data  = snapshot.words[snap_beat];
        snap_on    = 1'b1;
      end else begin
        snap_valid = 1'b0;
        snap_first = rng.chance(50);
        snap_data  = {rng.word64(), rng.word64(), rng.word64(), rng.word64()};
      end
    end

    // result sink
    res_ready = (rst_core_n || core_reset_edge) && !res_hold && rng.chance(res_ready_percent);
  endfunction

  // ----------------------------------------------------------------------
  // Core domain: observe, just before the rising edge
  // ----------------------------------------------------------------------
  function automatic void accept_descriptor();
    tb_candidate        candidate;
    logic signed [15:0] levels [1024];
    result_t            value;
    candidate = desc_q.pop_front();
    desc_on   = 1'b0;
    candidate.model_levels(levels);
    value = model.accept(candidate.desc, levels, candidate.truncated);
    expected[int'(candidate.desc.tag)] = value;
    candidate.accepted     = 1'b1;
    desc_done_cycle        = core_cycle;
    descs_accepted++;
    if (candidate.desc.keep_end_set) begin
      keep_tags.push_back(candidate.desc.tag);
      if (keep_tags.size() > 6)
        void'(keep_tags.pop_front());
    end
  endfunction

  function automatic void accept_beat();
    lvl_on = 1'b0;
    lvl_beat++;
    beats_accepted++;
    if (lvl_beat >= lvl_q[0].send_beats) begin
      lvl_q[0].last_beat_cycle = core_cycle;
      void'(lvl_q.pop_front());
      lvl_beat = 0;
    end
  endfunction

  // The monitor follows the pins: a snapshot counts once 15 beats from a
  // first beat have been taken since the last core reset.
  function automatic void accept_snapshot_beat();
    tb_snapshot snapshot;
    snapshot = snap_q[0];
    snap_on  = 1'b0;
    snap_beat++;
    if (snap_beat >= snapshot.send_beats) begin
      void'(snap_q.pop_front());
      snap_beat = 0;
    end

    if (snap_first) begin
      snap_count    = 1;
      snap_words[0] = snap_data;
    end else if (snap_count > 0) begin
      snap_words[snap_count] = snap_data;
      snap_count++;
    end

    if (snap_count == SET_WORDS) begin
      model.snapshot_complete(snap_words);
      snap_count          = 0;
      snapshots_done++;
      snapshot_done_cycle = core_cycle;
      if (snap_beat == 0 && core_cycle - snapshot.offer_cycle > snapshot_worst)
        snapshot_worst = core_cycle - snapshot.offer_cycle;
    end
  endfunction

  function automatic void take_result();
    result_t actual;
    int      tag;
    actual = res_data;
    tag    = int'(actual.tag);
    if ($isunknown(res_data)) begin
      fail($sformatf("res_data unknown: %h", res_data));
      return;
    end
    if (expected.exists(tag)) begin
      if (expected[tag] !== actual)
        fail($sformatf("MISMATCH tag 0x%04h expected %s, actual %s",
                       tag, result_text(expected[tag]), result_text(actual)));
      if (actual.no_start || actual.tag_miss || actual.uncodable || actual.malformed)
        results_flagged++;
      expected.delete(tag);
      taken[tag] = actual;
      results_checked++;
      result_cycle.push_back(core_cycle);
      result_tag.push_back(tag);
    end else if (lost.exists(tag)) begin
      fail($sformatf("result of tag 0x%04h, accepted before a core reset, appeared", tag));
    end else if (taken.exists(tag)) begin
      fail($sformatf("second result for tag 0x%04h", tag));
    end else begin
      fail($sformatf("unexpected result tag 0x%04h: %s", tag, result_text(actual)));
    end
  endfunction

  // The result shown in the cycle in which rst_core_n falls may still be
  // taken at the next edge.
  function automatic void take_result_at_reset();
    result_t actual;
    int      tag;
    actual = res_data;
    tag    = int'(actual.tag);
    if ($isunknown(res_data) || !expected_at_reset.exists(tag) || !lost.exists(tag)) begin
      fail($sformatf("result %h taken at the core reset edge is not one of an accepted candidate", res_data));
      return;
    end
    if (expected_at_reset[tag] !== actual)
      fail($sformatf("MISMATCH at the core reset edge, tag 0x%04h expected %s, actual %s",
                     tag, result_text(expected_at_reset[tag]), result_text(actual)));
    lost.delete(tag);
    taken[tag] = actual;
    results_checked++;
    results_at_reset++;
    result_cycle.push_back(core_cycle);
    result_tag.push_back(tag);
  endfunction

  function automatic void core_observe();
    int sync_edges;
    core_cycle++;

    if (!rst_core_n) begin
      if (core_reset_edge && res_valid && res_ready)
        take_result_at_reset();
      core_reset_edge = 1'b0;
      core_reset_samples++;
      if (core_reset_samples >= (powerup ? 2 : 1) && (desc_ready !== 1'b0 || lvl_ready !== 1'b0 || snap_ready !== 1'b0))
        fail($sformatf("ready high during core reset: desc %b lvl %b snap %b", desc_ready, lvl_ready, snap_ready));
      if (core_reset_samples >= 2 && res_valid !== 1'b0)
        fail($sformatf("res_valid is %b during core reset", res_valid));
      sampled_desc_ready = 1'b0;
      sampled_lvl_ready  = 1'b0;
      sampled_snap_ready = 1'b0;
      return;
    end
    if (!core_checking)
      return;

    // Readies rise after the second edge from the release and, with nothing
    // queued, desc_ready and snap_ready are high after the third. In test
    // mode the pin bypasses the reset synchronizer, which takes two edges off.
    sync_edges = test_mode ? 0 : 2;
    if (core_release_samples < 5)
      core_release_samples++;
    if (core_release_samples <= sync_edges && (desc_ready !== 1'b0 || lvl_ready !== 1'b0 || snap_ready !== 1'b0))
      fail($sformatf("ready high at edge %0d after the core reset: desc %b lvl %b snap %b",
                     core_release_samples, desc_ready, lvl_ready, snap_ready));
    if (core_release_samples == sync_edges + 1) begin
      desc_ready_rose = desc_ready;
      snap_ready_rose = snap_ready;
    end
    if (core_release_samples == sync_edges + 2 && (!(desc_ready_rose || desc_ready) || !(snap_ready_rose || snap_ready)))
      fail($sformatf("desc_ready or snap_ready not high by edge %0d after the core reset: %b %b", sync_edges + 2,
                     desc_ready_rose || desc_ready, snap_ready_rose || snap_ready));

    if ($isunknown({desc_ready, lvl_ready, snap_ready, res_valid})) begin
      fail($sformatf("unknown control output: desc_ready %b lvl_ready %b snap_ready %b res_valid %b",
                     desc_ready, lvl_ready, snap_ready, res_valid));
      return;
    end
    sampled_desc_ready = desc_ready;
    sampled_lvl_ready  = lvl_ready;
    sampled_snap_ready = snap_ready;

    // Descriptors go ahead of snapshots: a snapshot completing in this cycle
    // is seen only by descriptors accepted from the next cycle on.
    if (desc_on && desc_ready)
      accept_descriptor();
    if (lvl_on && lvl_ready)
      accept_beat();
    if (snap_on && snap_ready) begin
      accept_snapshot_beat();
      if (snapshot_done_cycle == core_cycle && desc_done_cycle == core_cycle)
        coincidences++;
    end

    // results
    if (res_pending && (!res_valid || res_data !== res_pending_data))
      fail($sformatf("result withdrawn or changed while res_ready was low: %h then %h", res_pending_data, res_data));
    if (res_valid && res_ready)
      take_result();
    res_pending      = res_valid && !res_ready;
    res_pending_data = res_data;
  endfunction

  // ----------------------------------------------------------------------
  // Fabric domain: AHB-Lite master
  // ----------------------------------------------------------------------
  function automatic void on_fab_reset();
    if (ahb_address != null) begin
      ahb_address.aborted = 1'b1;
      ahb_address.done    = 1'b1;
    end
    if (ahb_data != null) begin
      ahb_data.aborted = 1'b1;
      ahb_data.done    = 1'b1;
    end
    ahb_address       = null;
    ahb_data          = null;
    ahb_error_first   = 1'b0;
    ahb_wait          = 0;
    fab_reset_samples = 0;
    fab_resets++;
  endfunction

  function automatic void drive_address_phase(input tb_ahb transfer);
    if (transfer == null || transfer.kind == AHB_UNSELECTED) begin
      ahb_hsel   = 1'b0;
      ahb_htrans = (transfer == null) ? 2'b00 : 2'b10;
    end else begin
      ahb_hsel   = 1'b1;
      ahb_htrans = transfer.trans;
    end
    ahb_haddr     = (transfer == null) ? 12'(rng.next()) : transfer.addr;
    ahb_hwrite    = (transfer == null) ? rng.chance(50) : (transfer.kind == AHB_WRITE || transfer.kind == AHB_UNSELECTED);
    ahb_hsize     = (transfer == null) ? 3'd2 : transfer.size;
    ahb_hburst    = (transfer == null) ? 3'd0 : transfer.burst;
    ahb_hprot     = 4'b0011;
    ahb_hmastlock = 1'b0;
  endfunction

  function automatic void fab_drive();
    if (fab_reset_request && rst_fab_n) begin
      rst_fab_n = 1'b0;
      on_fab_reset();
    end else if (!fab_reset_request && !rst_fab_n) begin
      rst_fab_n   = 1'b1;
      ahb_advance = 1'b1;
    end

    if (!rst_fab_n) begin
      drive_address_phase(null);
      ahb_hwdata = 32'(rng.next());
      return;
    end

    if (ahb_advance) begin
      // address phase taken at the last edge moves to its data phase
      ahb_data        = null;
      if (ahb_address != null) begin
        if (ahb_address.kind == AHB_UNSELECTED)
          ahb_address.done = 1'b1;
        else
          ahb_data = ahb_address;
      end
      ahb_error_first = 1'b0;
      ahb_wait        = 0;
      ahb_hwdata      = (ahb_data != null && ahb_data.kind == AHB_WRITE) ? ahb_data.wdata : 32'(rng.next());
      ahb_address     = (ahb_q.size() > 0) ? ahb_q.pop_front() : null;
      drive_address_phase(ahb_address);
      ahb_advance     = 1'b0;
    end
  endfunction

  // side effects of a completed write on the register shadow and the model
  function automatic void apply_write(input tb_ahb transfer);
    int word;
    if (transfer.addr == ADDR_CTRL) begin
      model.set_init_valid(transfer.wdata[0]);
    end else if (transfer.addr >= ADDR_INIT && transfer.addr < ADDR_INIT + 4 * INIT_WORDS) begin
      word = int'(transfer.addr - ADDR_INIT) / 4;
      for (int j = 0; j < 4; j++)
        if (4 * word + j < NUM_CTX)
          init_shadow[4 * word + j] = transfer.wdata[8*j +: 7];
      model.set_init(init_shadow);
    end
  endfunction

  function automatic void complete_transfer();
    tb_ahb transfer;
    transfer       = ahb_data;
    transfer.resp  = ahb_hresp;
    transfer.rdata = ahb_hrdata;
    transfer.waits = ahb_wait;
    transfer.done  = 1'b1;
    ahb_done_count++;
    if (ahb_hresp)
      ahb_error_count++;

    if (ahb_hresp && !ahb_error_first)
      fail($sformatf("AHB ERROR at 0x%03h without its first cycle", transfer.addr));
    if ((transfer.kind == AHB_IDLE || transfer.kind == AHB_BUSY) && (ahb_hresp || ahb_wait != 0))
      fail($sformatf("AHB %s at 0x%03h not answered OKAY without wait states",
                     transfer.kind == AHB_IDLE ? "IDLE" : "BUSY", transfer.addr));
    if (transfer.expect_resp == EXPECT_OKAY && ahb_hresp)
      fail($sformatf("AHB %s at 0x%03h size %0d: ERROR, OKAY expected",
                     transfer.kind == AHB_WRITE ? "write" : "read", transfer.addr, transfer.size));
    if (transfer.expect_resp == EXPECT_ERROR && !ahb_hresp)
      fail($sformatf("AHB %s at 0x%03h size %0d: OKAY, ERROR expected",
                     transfer.kind == AHB_WRITE ? "write" : "read", transfer.addr, transfer.size));

    if (!ahb_hresp && transfer.kind == AHB_WRITE)
      apply_write(transfer);
    if (!ahb_hresp && transfer.kind == AHB_READ) begin
      if ($isunknown(ahb_hrdata))
        fail($sformatf("AHB read at 0x%03h returned unknown data %h", transfer.addr, ahb_hrdata));
      else if (transfer.check_data && ((ahb_hrdata ^ transfer.expect_data) & transfer.expect_mask) != '0)
        fail($sformatf("AHB read at 0x%03h: expected %h (mask %h), actual %h",
                       transfer.addr, transfer.expect_data, transfer.expect_mask, ahb_hrdata));
    end
  endfunction

  function automatic void fab_observe();
    fab_cycle++;

    if (!rst_fab_n) begin
      fab_reset_samples++;
      if (fab_checking && fab_reset_samples >= 2 && ahb_hreadyout !== 1'b1)
        fail($sformatf("ahb_hreadyout is %b during fabric reset", ahb_hreadyout));
      return;
    end
    if (!fab_checking)
      return;

    if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
      fail($sformatf("unknown AHB response: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      return;
    end

    // read data is zero in every cycle but the last of an OKAY read
    if (!(ahb_data != null && ahb_data.kind == AHB_READ && ahb_hreadyout && !ahb_hresp) && ahb_hrdata !== '0)
      fail($sformatf("ahb_hrdata is %h outside the last cycle of a read", ahb_hrdata));

    if (ahb_data == null) begin
      if (!ahb_hreadyout)
        fail("ahb_hreadyout low with no transfer in its data phase");
    end else if (!ahb_hreadyout) begin
      if (ahb_hresp) begin
        if (ahb_error_first)
          fail($sformatf("AHB ERROR at 0x%03h held low for more than one cycle", ahb_data.addr));
        ahb_error_first = 1'b1;
      end else begin
        if (ahb_error_first)
          fail($sformatf("AHB ERROR at 0x%03h not completed in its second cycle", ahb_data.addr));
        ahb_wait++;
        if (ahb_wait > AHB_WAIT_LIMIT)
          fail($sformatf("AHB transfer at 0x%03h has waited %0d cycles", ahb_data.addr, ahb_wait));
      end
    end else begin
      complete_transfer();
    end
    ahb_advance = ahb_hreadyout;
  endfunction

  // ----------------------------------------------------------------------
  // Test helpers
  // ----------------------------------------------------------------------
  task automatic wait_core(input int cycles);
    repeat (cycles)
      @(posedge clk_core);
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles)
      @(posedge clk_fab);
  endtask

  task automatic wait_drained(input int limit, input string what);
    int start;
    start = core_cycle;
    while (desc_q.size() > 0 || lvl_q.size() > 0 || snap_q.size() > 0 || expected.size() > 0 ||
           desc_on || lvl_on || snap_on) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: not finished after %0d cycles (%0d results outstanding, %0d descriptors, %0d packets, %0d snapshots unsent)",
                       what, limit, expected.size(), desc_q.size(), lvl_q.size(), snap_q.size()));
        $display("BENCH FAIL test=%s, %s stalled", test_name, what);
        $finish;
      end
    end
  endtask

  // core cycle in which the result of a tag was taken, or -1
  function automatic int result_cycle_of(input logic [15:0] tag);
    foreach (result_tag[i])
      if (result_tag[i] == int'(tag))
        return result_cycle[i];
    return -1;
  endfunction

  function automatic logic [15:0] next_tag();
    tag_serial++;
    return 16'(tag_base + tag_serial * 40503);
  endfunction

  // a tag that this run never gives to a candidate
  function automatic logic [15:0] unused_tag();
    return 16'(tag_base + (tag_serial + 30000) * 40503);
  endfunction

  function automatic tb_candidate make_candidate(input int source, input logic [15:0] start_tag,
                                                 input int log2_width, input int log2_height,
                                                 input pattern_t pattern, input int keep = -1,
                                                 input int split = -1, input int dep_quant = -1,
                                                 input int sign_hiding = -1);
    tb_candidate candidate;
    candidate = new();
    candidate.desc.tag            = next_tag();
    candidate.desc.start_tag      = start_tag;
    candidate.desc.start_src      = 2'(source);
    candidate.desc.split_vertical = (split < 0) ? rng.chance(50) : split[0];
    candidate.desc.dep_quant      = (dep_quant < 0) ? rng.chance(50) : dep_quant[0];
    candidate.desc.sign_hiding    = (sign_hiding < 0) ? rng.chance(50) : sign_hiding[0];
    candidate.desc.keep_end_set   = (keep < 0) ? rng.chance(40) : keep[0];
    candidate.desc.reserved       = 22'(rng.next());
    candidate.set_shape(log2_width, log2_height);
    candidate.fill(pattern, rng);
    return candidate;
  endfunction

  function automatic void send(input tb_candidate candidate);
    desc_q.push_back(candidate);
    lvl_q.push_back(candidate);
  endfunction

  function automatic tb_snapshot make_snapshot(input int style);
    tb_snapshot snapshot;
    snapshot = new();
    snapshot.fill(style, rng);
    return snapshot;
  endfunction

  task automatic send_snapshot_and_wait(input int style);
    int target;
    target = snapshots_done + 1;
    snap_q.push_back(make_snapshot(style));
    while (snapshots_done < target)
      @(posedge clk_core);
  endtask

  // random legal shape, larger ones less often
  function automatic void random_shape(input int largest, output int log2_width, output int log2_height);
    do begin
      log2_width  = rng.range(2, largest);
      log2_height = rng.range(2, largest);
    end while (log2_width == 2 && log2_height == 2);
  endfunction

  function automatic pattern_t random_pattern();
    return pattern_t'(rng.range(0, int'(PAT_COUNT) - 1));
  endfunction

  // start source mix for random traffic
  function automatic void random_start(input tb_candidate candidate);
    int roll;
    roll = rng.range(0, 99);
    if (roll < 40) begin
      candidate.desc.start_src = 2'(SRC_COMMITTED);
    end else if (roll < 60) begin
      candidate.desc.start_src = 2'(SRC_INIT);
    end else if (roll < 92 && keep_tags.size() > 0) begin
      candidate.desc.start_src = 2'(SRC_END_SET);
      candidate.desc.start_tag = keep_tags[rng.range(0, keep_tags.size() - 1)];
    end else if (roll < 97) begin
      candidate.desc.start_src = 2'(SRC_END_SET);
      candidate.desc.start_tag = unused_tag();
    end else begin
      candidate.desc.start_src = 2'(SRC_RESERVED);
    end
  endfunction

  // ----------------------------------------------------------------------
  // AHB test helpers
  // ----------------------------------------------------------------------
  task automatic ahb_wait_done(input tb_ahb transfer);
    while (!transfer.done)
      @(posedge clk_fab);
  endtask

  function automatic tb_ahb ahb_read_item(input logic [11:0] addr, input ahb_expect_t expect_resp = EXPECT_OKAY);
    tb_ahb transfer;
    transfer = new(AHB_READ, addr, '0);
    transfer.expect_resp = expect_resp;
    return transfer;
  endfunction

  function automatic tb_ahb ahb_write_item(input logic [11:0] addr, input logic [31:0] data,
                                           input ahb_expect_t expect_resp = EXPECT_OKAY);
    tb_ahb transfer;
    transfer = new(AHB_WRITE, addr, data);
    transfer.expect_resp = expect_resp;
    return transfer;
  endfunction

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data,
                           input ahb_expect_t expect_resp = EXPECT_OKAY);
    tb_ahb transfer;
    transfer = ahb_write_item(addr, data, expect_resp);
    ahb_q.push_back(transfer);
    ahb_wait_done(transfer);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data,
                          input ahb_expect_t expect_resp = EXPECT_OKAY);
    tb_ahb transfer;
    transfer = ahb_read_item(addr, expect_resp);
    ahb_q.push_back(transfer);
    ahb_wait_done(transfer);
    data = transfer.rdata;
  endtask

  task automatic ahb_check(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                           input ahb_expect_t expect_resp = EXPECT_OKAY);
    tb_ahb transfer;
    transfer = ahb_read_item(addr, expect_resp);
    transfer.check_data  = 1'b1;
    transfer.expect_data = value;
    transfer.expect_mask = mask;
    ahb_q.push_back(transfer);
    ahb_wait_done(transfer);
  endtask

  task automatic check_status(input logic [7:0] value, input logic [7:0] mask, input string what);
    logic [31:0] data;
    ahb_read(ADDR_STATUS, data);
    if (((data[7:0] ^ value) & mask) != '0)
      fail($sformatf("%s: STATUS reads %02h, expected %02h under mask %02h", what, data[7:0], value, mask));
  endtask

  // writes a new init table, reads it back and sets init_valid
  task automatic load_init_table();
    logic [31:0] word_data;
    tb_ahb       transfer;
    logic [6:0]  table_values [145];
    foreach (table_values[i])
      table_values[i] = 7'(rng.range(1, 127));
    for (int word = 0; word < INIT_WORDS; word++) begin
      word_data = 32'(rng.next());
      for (int j = 0; j < 4; j++)
        if (4 * word + j < NUM_CTX)
          word_data[8*j +: 7] = table_values[4 * word + j];
      ahb_q.push_back(ahb_write_item(12'(ADDR_INIT + 4 * word), word_data));
    end

    // bit 7 of every byte and the unused bytes of the last word read 0
    for (int word = 0; word < INIT_WORDS; word++) begin
      transfer = ahb_read_item(12'(ADDR_INIT + 4 * word));
      transfer.check_data  = 1'b1;
      transfer.expect_mask = '1;
      for (int j = 0; j < 4; j++)
        if (4 * word + j < NUM_CTX)
          transfer.expect_data[8*j +: 8] = {1'b0, table_values[4 * word + j]};
      ahb_q.push_back(transfer);
    end
    ahb_wait_done(transfer);
    ahb_write(ADDR_CTRL, 32'h1);
    ahb_check(ADDR_CTRL, 32'h1, 32'h1);
  endtask

  // ----------------------------------------------------------------------
  // Reset at start
  // ----------------------------------------------------------------------
  task automatic power_up();
    core_reset_request = 1'b1;
    fab_reset_request  = 1'b1;
    rst_core_n         = 1'b0;
    rst_fab_n          = 1'b0;
    wait_core(16);
    core_checking      = 1'b1;
    fab_checking       = 1'b1;
    @(posedge clk_core);
    core_reset_request = 1'b0;
    fab_reset_request  = 1'b0;
    wait (rst_core_n);
    powerup            = 1'b0;

    // Both resets end together here, so the fabric side also waits for its
    // own synchronizer before it sees the core leave reset.
    wait_fab(8);
  endtask

  task automatic finish_run(input string extra = "");
    wait_drained(20000, "final drain");
    wait_core(40);
    $display("SUMMARY test=%s seed=%0d results=%0d flagged=%0d descriptors=%0d beats=%0d snapshots=%0d ahb=%0d ahb_errors=%0d core_resets=%0d fab_resets=%0d cycles=%0d%s",
             test_name, seed, results_checked, results_flagged, descs_accepted, beats_accepted,
             snapshots_done, ahb_done_count, ahb_error_count, core_resets - 1, fab_resets - 1,
             core_cycle, extra);
    if (errors > 0) begin
      $display("BENCH FAIL test=%s, %0d errors", test_name, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ----------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------
  `include "blackcap_re_tests.svh"

  // ----------------------------------------------------------------------
  // Start
  // ----------------------------------------------------------------------
  initial begin
    core_period_ns = 0.709;
    slow_core_ns   = 0.0;
    fab_phase_ns   = 1.2732;
    test_name      = "workload";
    seed           = 1;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("slow_core_ns=%f", slow_core_ns));
    void'($value$plusargs("fab_phase_ns=%f", fab_phase_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng   = new(seed);
    model = new();
    $timeformat(-9, 3, " ns", 0);

    clk_core       = 1'b0;
    clk_fab        = 1'b0;
    rst_core_n     = 1'b0;
    rst_fab_n      = 1'b0;
    lvl_valid      = 1'b0;
    lvl_first      = 1'b0;
    lvl_tag        = '0;
    lvl_data       = '0;
    desc_valid     = 1'b0;
    desc_data      = '0;
    res_ready      = 1'b0;
    snap_valid     = 1'b0;
    snap_first     = 1'b0;
    snap_data      = '0;
    ahb_hwdata     = '0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    drive_address_phase(null);

    next_rise_ns        = 0.0;
    core_cycle          = 0;
    fab_cycle           = 0;
    errors              = 0;
    core_checking       = 1'b0;
    fab_checking        = 1'b0;
    powerup             = 1'b1;
    core_reset_request  = 1'b1;
    core_reset_edge     = 1'b0;
    fab_reset_request   = 1'b1;
    core_reset_samples  = 0;
    fab_reset_samples   = 0;
    core_resets         = 0;
    fab_resets          = 0;
    desc_on             = 1'b0;
    lvl_on              = 1'b0;
    lvl_beat            = 0;
    desc_gap            = 0;
    lvl_gap             = 0;
    snap_on             = 1'b0;
    snap_beat           = 0;
    snap_gap            = 0;
    snap_count          = 0;
    snap_words          = '0;
    snapshots_done      = 0;
    snapshot_worst      = 0;
    snapshot_done_cycle = -1;
    desc_done_cycle     = -1;
    coincidences        = 0;
    res_ready_percent   = 100;
    res_hold            = 1'b0;
    res_pending         = 1'b0;
    res_pending_data    = '0;
    results_checked     = 0;
    results_flagged     = 0;
    results_at_reset    = 0;
    descs_accepted      = 0;
    beats_accepted      = 0;
    sampled_desc_ready  = 1'b0;
    sampled_lvl_ready   = 1'b0;
    sampled_snap_ready  = 1'b0;
    desc_ready_rose     = 1'b0;
    snap_ready_rose     = 1'b0;
    tag_serial          = 0;
    tag_base            = rng.range(0, 65535);
    ahb_address         = null;
    ahb_data            = null;
    ahb_advance         = 1'b1;
    ahb_error_first     = 1'b0;
    ahb_wait            = 0;
    ahb_done_count      = 0;
    ahb_error_count     = 0;
    foreach (init_shadow[i])
      init_shadow[i] = '0;
    watchdog_cycles     = 60000;
    on_core_reset();
    on_fab_reset();

    fork
      run_core_clock();
      run_fab_clock();
      core_loop();
      fab_loop();
      watchdog();
    join_none

    case (test_name)
      "workload":     test_workload();
      "shapes":       test_shapes();
      "sources":      test_sources();
      "chains":       test_chains();
      "backpressure": test_backpressure();
      "snapshots":    test_snapshots();
      "resets":       test_resets();
      "ahb":          test_ahb();
      "latency":      test_latency();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
