// ----------------------------------------------------------------------
// blackcap_re_tests.svh   Test sequences of the top-level testbench
// ----------------------------------------------------------------------

  // ----------------------------------------------------------------------
  // Sustained dense 16x16 workload
  // ----------------------------------------------------------------------
  task automatic test_workload();
    int count;
    int first;
    int span;
    int figure;

    watchdog_cycles = 12000;
    power_up();
    send_snapshot_and_wait(0);

    count = 48;
    for (int i = 0; i < count; i++)
      send(make_candidate(SRC_COMMITTED, '0, 4, 4, PAT_DENSE, 0));
    wait_drained(8000, "workload");

    // steady state, away from the first and last results
    first  = 8;
    span   = 32;
    figure = (result_cycle[first + span] - result_cycle[first] + span - 1) / span;
    $display("FIGURE cycles_per_16x16 %0d", figure);
    finish_run($sformatf(" cycles_per_16x16=%0d", figure));
  endtask

  // ----------------------------------------------------------------------
  // Every shape and split, with every level pattern
  // ----------------------------------------------------------------------
  task automatic test_shapes();
    tb_candidate candidate;
    int          index;
    pattern_t    extremes [3];

    watchdog_cycles = 30000;
    power_up();
    load_init_table();
    send_snapshot_and_wait(2);
    desc_gap          = 10;
    lvl_gap           = 10;
    res_ready_percent = 90;

    // shapes 4x8 to 32x32, both splits, the four coding modes in turn
    index = int'(seed);
    for (int log2_width = 2; log2_width <= 5; log2_width++)
      for (int log2_height = 2; log2_height <= 5; log2_height++)
        if (log2_width != 2 || log2_height != 2)
          for (int split = 0; split < 2; split++) begin
            candidate = make_candidate((index % 3 == 0) ? SRC_INIT : SRC_COMMITTED, '0,
                                       log2_width, log2_height, pattern_t'(index % int'(PAT_COUNT)),
                                       0, split, index % 2, (index / 2) % 2);
            send(candidate);
            index++;
          end

    // full-scale levels, a single far-corner level and budget exhaustion
    extremes[0] = PAT_EXTREME;
    extremes[1] = PAT_CORNER;
    extremes[2] = PAT_BUDGET;
    for (int log2_width = 2; log2_width <= 5; log2_width++)
      for (int log2_height = 2; log2_height <= 5; log2_height++)
        if (log2_width != 2 || log2_height != 2) begin
          candidate = make_candidate(SRC_COMMITTED, '0, log2_width, log2_height,
                                     extremes[index % 3], 0, -1, index % 2, (index / 2) % 2);
          send(candidate);
          index++;
        end

    // all-zero candidates and zero strips ahead of a coded one
    for (int i = 0; i < 6; i++) begin
      candidate = make_candidate(SRC_COMMITTED, '0, 3 + i % 3, 2 + i % 4, (i < 2) ? PAT_ZERO : PAT_STRIPS, 0);
      send(candidate);
    end
    wait_drained(12000, "shapes");

    // Coded-group maps of 16-group strips (32x32, both splits) and of the
    // 2x4 grid (32x16, vertical), in each lane in turn. Dense 16x16
    // candidates ahead of it keep the lower lanes busy, because a packet
    // goes to the lowest lane with both buffers free.
    desc_gap          = 0;
    lvl_gap           = 0;
    res_ready_percent = 100;
    for (int lane = 0; lane < 4; lane++)
      for (int shape = 0; shape < 3; shape++) begin
        for (int i = 0; i < lane; i++)
          send(make_candidate(SRC_COMMITTED, '0, 4, 4, PAT_DENSE, 0));
        candidate = make_candidate(SRC_COMMITTED, '0, 5, (shape == 2) ? 4 : 5, PAT_ZERO, 0, shape != 0);
        candidate.fill_groups(rng);
        send(candidate);
        wait_drained(4000, "coded groups");
      end

    // The same in strips one group wide (4x16 and 4x32), where the coded
    // flag of the group below alone sets a group's context
    for (int lane = 0; lane < 4; lane++)
      for (int log2_height = 4; log2_height <= 5; log2_height++) begin
        for (int i = 0; i < lane; i++)
          send(make_candidate(SRC_COMMITTED, '0, 4, 4, PAT_DENSE, 0));
        candidate = make_candidate(SRC_COMMITTED, '0, 4, log2_height, PAT_ZERO, 0, 1);
        candidate.fill_groups(rng);
        send(candidate);
        wait_drained(4000, "coded groups of narrow strips");
      end

    // last positions 16 to 23 along strips of 32 samples
    for (int log2_side = 2; log2_side <= 5; log2_side++)
      for (int split = 0; split < 2; split++) begin
        if (split == 0)
          candidate = make_candidate(SRC_COMMITTED, '0, 5, log2_side, PAT_ZERO, 0, split);
        else
          candidate = make_candidate(SRC_COMMITTED, '0, log2_side, 5, PAT_ZERO, 0, split);
        candidate.fill_band(rng);
        send(candidate);
      end
    wait_drained(4000, "last positions mid-strip");

    finish_run();
  endtask

  // ----------------------------------------------------------------------
  // Every start source
  // ----------------------------------------------------------------------
  task automatic test_sources();
    tb_candidate candidate;
    tb_candidate keeper;
    tb_candidate reader;
    tb_candidate shape_bad;
    tb_candidate held;
    tb_candidate truncated;
    tb_candidate early;
    tb_snapshot  cut;
    tb_ahb       transfer;
    int          flagged;

    watchdog_cycles = 16000;

    // Descriptors of every source wait at the port, and a register read waits
    // on the bus, when the resets end.
    send(make_candidate(SRC_INIT, '0, 3, 3, PAT_DENSE, 0));
    send(make_candidate(SRC_COMMITTED, '0, 3, 2, PAT_DENSE, 0));
    send(make_candidate(SRC_END_SET, unused_tag(), 2, 3, PAT_DENSE, 1));
    send(make_candidate(SRC_RESERVED, '0, 4, 3, PAT_SPARSE, 0));
    send(make_candidate(SRC_COMMITTED, '0, 2, 2, PAT_DENSE, 0));
    transfer = ahb_read_item(ADDR_CORE_RST);
    transfer.check_data  = 1'b1;
    transfer.expect_data = 32'h1;
    transfer.expect_mask = 32'h1;
    ahb_q.push_back(transfer);
    power_up();
    wait_drained(2000, "descriptors at reset release");
    ahb_wait_done(transfer);
    if (results_flagged != 5)
      fail($sformatf("%0d of 5 candidates after reset flagged, all should lack a start set", results_flagged));

    // core_reset_seen clears on a write of 1
    ahb_write(ADDR_CORE_RST, 32'h1);
    ahb_check(ADDR_CORE_RST, 32'h0, 32'h1);
    check_status(8'h00, 8'hFB, "after reset");

    // init set
    load_init_table();
    for (int i = 0; i < 6; i++)
      send(make_candidate(SRC_INIT, '0, 2 + i % 3, 3 + i % 2, random_pattern(), 0));
    wait_drained(6000, "init set");

    // committed set
    send_snapshot_and_wait(1);
    check_status(8'h18, 8'hF8, "first snapshot");
    for (int i = 0; i < 4; i++)
      send(make_candidate(SRC_COMMITTED, '0, 3 + i % 2, 4 - i % 2, random_pattern(), 0));
    wait_drained(6000, "committed set");

    // end set by tag, from another lane and from the same lane
    keeper = make_candidate(SRC_COMMITTED, '0, 4, 3, PAT_MIXED, 1);
    send(keeper);
    reader = make_candidate(SRC_END_SET, keeper.desc.tag, 3, 4, PAT_DENSE, 1);
    send(reader);
    wait_drained(4000, "end set, other lane");

    // With every lane idle these go to lanes 0 and 1, whose flops still hold
    // the named end sets.
    send(make_candidate(SRC_END_SET, keeper.desc.tag, 2, 4, PAT_DENSE, 0));
    send(make_candidate(SRC_END_SET, reader.desc.tag, 3, 3, PAT_DECAY, 0));
    wait_drained(4000, "end set, same lane");

    // tag not found, reserved source
    flagged = results_flagged;
    send(make_candidate(SRC_END_SET, unused_tag(), 3, 3, PAT_DENSE, 0));
    send(make_candidate(SRC_RESERVED, '0, 3, 3, PAT_DENSE, 1));
    wait_drained(4000, "tag miss and reserved source");
    if (results_flagged != flagged + 2)
      fail("tag miss or reserved source not flagged");

    // A 4x4 descriptor still takes a slot, whose readers find no start set.
    shape_bad = make_candidate(SRC_COMMITTED, '0, 2, 2, PAT_DENSE, 1);
    send(shape_bad);
    send(make_candidate(SRC_END_SET, shape_bad.desc.tag, 3, 3, PAT_DENSE, 0));
    send(make_candidate(SRC_COMMITTED, '0, 2, 3, PAT_DENSE, 0));
    wait_drained(4000, "4x4 descriptor");

    // init_in_use while an init descriptor waits for its levels
    check_status(8'h00, 8'h04, "no init candidate");
    held = make_candidate(SRC_INIT, '0, 3, 3, PAT_DENSE, 0);
    held.hold_packet = 1'b1;
    send(held);
    while (!held.accepted)
      @(posedge clk_core);
    check_status(8'h04, 8'h04, "init candidate queued");
    held.hold_packet = 1'b0;
    wait_drained(4000, "held init candidate");
    check_status(8'h00, 8'h04, "init candidate done");

    // A first beat with no descriptor queued waits at the input, and no
    // further beat is taken until its descriptor arrives.
    early = make_candidate(SRC_COMMITTED, '0, 3, 3, PAT_DENSE, 0);
    early.hold_desc = 1'b1;
    send(early);
    while (lvl_beat == 0)
      @(posedge clk_core);
    repeat (30) begin
      @(posedge clk_core);
      if (lvl_beat != 1 || sampled_lvl_ready)
        fail($sformatf("level stream went on without a descriptor: beat %0d, lvl_ready %b", lvl_beat, sampled_lvl_ready));
    end
    early.hold_desc = 1'b0;
    wait_drained(2000, "early first beat");

    // A packet cut short by the next first beat is padded with zeros.
    check_status(8'h00, 8'h03, "before framing error");
    truncated = make_candidate(SRC_COMMITTED, '0, 4, 4, PAT_DENSE, 0);
    truncated.truncate(5);
    send(truncated);
    send(make_candidate(SRC_COMMITTED, '0, 3, 4, PAT_DENSE, 0));
    wait_drained(4000, "truncated packet");
    check_status(8'h01, 8'h03, "after truncated packet");
    ahb_write(ADDR_STATUS, 32'h1);
    check_status(8'h00, 8'h01, "framing error cleared");

    // A 4x4 packet cut after one beat, right behind a full packet, pads its
    // last word while the header of that packet is still being summed.
    send(make_candidate(SRC_COMMITTED, '0, 3, 2, PAT_DENSE, 0));
    truncated = make_candidate(SRC_COMMITTED, '0, 2, 2, PAT_DENSE, 0);
    truncated.truncate(1);
    send(truncated);
    send(make_candidate(SRC_COMMITTED, '0, 2, 3, PAT_DENSE, 0));
    wait_drained(2000, "short packet cut after one beat");
    check_status(8'h01, 8'h01, "after short packet cut");
    ahb_write(ADDR_STATUS, 32'h1);
    check_status(8'h00, 8'h01, "framing error cleared again");

    // init set marked invalid
    ahb_write(ADDR_CTRL, 32'h0);
    flagged = results_flagged;
    send(make_candidate(SRC_INIT, '0, 3, 3, PAT_DENSE, 0));
    wait_drained(2000, "invalid init set");
    if (results_flagged != flagged + 1)
      fail("init candidate with init_valid low not flagged");

    // second snapshot
    send_snapshot_and_wait(2);
    check_status(8'h28, 8'hF8, "second snapshot");
    for (int i = 0; i < 4; i++)
      send(make_candidate(SRC_COMMITTED, '0, 2 + i, 5 - i, random_pattern(), 0));
    wait_drained(6000, "second committed set");

    // A snapshot cut short by the next first beat is dropped.
    cut = make_snapshot(1);
    cut.send_beats = 9;
    snap_q.push_back(cut);
    send_snapshot_and_wait(0);
    check_status(8'h3A, 8'hFA, "snapshot cut short");
    for (int i = 0; i < 4; i++)
      send(make_candidate(SRC_COMMITTED, '0, 3, 2 + i, PAT_DENSE, 0));
    finish_run();
  endtask

  // ----------------------------------------------------------------------
  // Chains of end sets
  // ----------------------------------------------------------------------
  task automatic chain_behind_long_candidates(input bit own_lane, input tb_candidate anchor);
    tb_candidate stored;
    tb_candidate follower;

    // Three long candidates take lanes 0 to 2 and the stored one lane 3.
    // Three short ones then fill the second buffers of lanes 0 to 2, so the
    // follower can only go behind the stored candidate in lane 3.
    for (int i = 0; i < 3; i++)
      send(make_candidate(SRC_COMMITTED, '0, 4, 4, PAT_DENSE, 0));
    stored = make_candidate(SRC_COMMITTED, '0, 4, 4, PAT_DENSE, 1);
    send(stored);
    for (int i = 0; i < 3; i++)
      send(make_candidate(SRC_COMMITTED, '0, 2, 3, PAT_DENSE, 0));
    follower = make_candidate(SRC_END_SET, own_lane ? stored.desc.tag : anchor.desc.tag, 2, 3, PAT_DENSE, 1);
    send(follower);
    wait_drained(6000, own_lane ? "follower in own lane" : "follower loading another end set");

    // later readers of both end sets
    send(make_candidate(SRC_END_SET, stored.desc.tag, 4, 3, PAT_DENSE, 0));
    send(make_candidate(SRC_END_SET, follower.desc.tag, 3, 3, PAT_MIXED, 0));
    wait_drained(4000, "readers of stored end sets");
  endtask

  task automatic test_chains();
    tb_candidate first;
    tb_candidate second;
    tb_candidate third;
    tb_candidate anchor;
    tb_candidate keepers [4];
    tb_candidate reader;
    tb_candidate replacer;
    tb_candidate candidate;
    tb_candidate kept;
    tb_candidate loaded;
    int          saved;
    int          log2_width;
    int          log2_height;

    watchdog_cycles = 21000;
    power_up();
    send_snapshot_and_wait(0);

    // another lane, no later traffic
    first = make_candidate(SRC_COMMITTED, '0, 4, 4, PAT_DENSE, 1);
    send(first);
    second = make_candidate(SRC_END_SET, first.desc.tag, 4, 3, PAT_MIXED, 1);
    send(second);
    wait_drained(3000, "chain to another lane");

    // same lane: every lane is idle, so this one goes to lane 0 again
    third = make_candidate(SRC_END_SET, first.desc.tag, 3, 4, PAT_DENSE, 1);
    send(third);
    wait_drained(3000, "chain in one lane");

    // A lane that keeps its flops runs a job of 7 cycles where a load takes
    // 21, so the kept candidate's result must come at least 14 cycles
    // sooner, after its last level beat, than that of a copy that loads the
    // committed set in the same lane. Both go to lane 0 with every lane
    // idle and no store pending.
    wait_core(40);
    kept = make_candidate(SRC_END_SET, third.desc.tag, 3, 3, PAT_DENSE, 0);
    send(kept);
    wait_drained(3000, "kept flops");
    wait_core(40);
    loaded = make_candidate(SRC_COMMITTED, '0, 3, 3, PAT_DENSE, 0, kept.desc.split_vertical,
                            kept.desc.dep_quant, kept.desc.sign_hiding);
    loaded.copy_levels(kept);
    send(loaded);
    wait_drained(3000, "loaded copy");
    saved = (result_cycle_of(loaded.desc.tag) - loaded.last_beat_cycle)
          - (result_cycle_of(kept.desc.tag) - kept.last_beat_cycle);
    if (saved < KEEP_SAVING)
      fail($sformatf("kept flops saved %0d cycles against a load, %0d expected", saved, KEEP_SAVING));

    // both again, with res_ready held low until both have finished
    res_hold = 1'b1;
    first = make_candidate(SRC_END_SET, third.desc.tag, 4, 4, PAT_DENSE, 1);
    send(first);
    second = make_candidate(SRC_END_SET, first.desc.tag, 4, 4, PAT_DENSE, 1);
    send(second);
    wait_core(1200);
    third = make_candidate(SRC_END_SET, second.desc.tag, 3, 3, PAT_BUDGET, 1);
    send(third);
    wait_core(600);
    res_hold = 1'b0;
    wait_drained(3000, "chains with res_ready low");

    // a lane stores its end set while it loads another lane's
    anchor = make_candidate(SRC_COMMITTED, '0, 3, 3, PAT_DENSE, 1);
    send(anchor);
    wait_drained(2000, "anchor");
    chain_behind_long_candidates(1'b0, anchor);

    // a lane keeps its flops for its own last candidate while that one is stored
    chain_behind_long_candidates(1'b1, anchor);

    // Four keepers fill the four slots, so the next allocation replaces the
    // first keeper's slot. It must wait while a reader of that slot waits.
    for (int i = 0; i < 4; i++) begin
      keepers[i] = make_candidate(SRC_COMMITTED, '0, 3, 3, PAT_DENSE, 1);
      send(keepers[i]);
    end
    wait_drained(3000, "keepers");
    reader = make_candidate(SRC_END_SET, keepers[0].desc.tag, 3, 3, PAT_DENSE, 0);
    reader.hold_packet = 1'b1;
    send(reader);
    replacer = make_candidate(SRC_COMMITTED, '0, 3, 3, PAT_DENSE, 1);
    send(replacer);
    while (!reader.accepted)
      @(posedge clk_core);
    wait_core(150);
    if (replacer.accepted)
      fail($sformatf("tag 0x%04h took the slot of tag 0x%04h while tag 0x%04h still had to read it",
                     replacer.desc.tag, keepers[0].desc.tag, reader.desc.tag));
    reader.hold_packet = 1'b0;
    wait_drained(3000, "slot reuse");

    // a descriptor that reads the slot it replaces
    candidate = make_candidate(SRC_END_SET, keepers[1].desc.tag, 3, 3, PAT_DENSE, 1);
    send(candidate);
    send(make_candidate(SRC_END_SET, candidate.desc.tag, 3, 2, PAT_DENSE, 0));
    wait_drained(3000, "read of the replaced slot");

    // random chains
    res_ready_percent = 70;
    desc_gap          = 20;
    lvl_gap           = 20;
    for (int i = 0; i < 40; i++) begin
      while (desc_q.size() > 2)
        @(posedge clk_core);
      random_shape(4, log2_width, log2_height);
      candidate = make_candidate(SRC_COMMITTED, '0, log2_width, log2_height, random_pattern(), rng.chance(60));
      if (rng.chance(75) && keep_tags.size() > 0) begin
        candidate.desc.start_src = 2'(SRC_END_SET);
        candidate.desc.start_tag = keep_tags[rng.range(0, keep_tags.size() - 1)];
      end else if (rng.chance(30)) begin
        candidate.desc.start_src = 2'(SRC_END_SET);
        candidate.desc.start_tag = unused_tag();
      end
      send(candidate);
    end
    finish_run($sformatf(" kept_saving=%0d", saved));
  endtask

  // ----------------------------------------------------------------------
  // Random back-pressure on every stream
  // ----------------------------------------------------------------------
  task automatic test_backpressure();
    tb_candidate candidate;
    int          log2_width;
    int          log2_height;

    watchdog_cycles = 18000;
    power_up();
    load_init_table();
    send_snapshot_and_wait(1);
    desc_gap = 30;
    lvl_gap  = 30;
    snap_gap = 30;

    for (int i = 0; i < 70; i++) begin
      while (desc_q.size() > 2)
        @(posedge clk_core);

      if (i % 8 == 0)
        res_ready_percent = rng.range(15, 95);
      if (i % 20 == 10)
        fork
          begin
            res_hold = 1'b1;
            wait_core(rng.range(60, 250));
            res_hold = 1'b0;
          end
        join_none
      if (i % 12 == 5)
        snap_q.push_back(make_snapshot(rng.range(0, 2)));

      if (rng.chance(3)) begin
        log2_width  = 2;
        log2_height = 2;
      end else begin
        random_shape(rng.chance(10) ? 5 : 4, log2_width, log2_height);
      end
      candidate = make_candidate(SRC_COMMITTED, '0, log2_width, log2_height, random_pattern());
      random_start(candidate);
      if (i < 69 && candidate.beats > 2 && rng.chance(4))
        candidate.truncate(rng.range(1, candidate.beats - 1));
      send(candidate);
    end
    finish_run();
  endtask

  // ----------------------------------------------------------------------
  // Snapshots among small candidates
  // ----------------------------------------------------------------------
  task automatic test_snapshots();
    tb_candidate candidate;
    tb_candidate unit [8];
    tb_snapshot  snapshot;
    int          shapes [5][2];
    int          pick;
    logic [3:0]  generation;

    watchdog_cycles = 10000;
    power_up();
    send_snapshot_and_wait(0);

    // snapshots offered throughout a run of small candidates
    shapes = '{'{2, 3}, '{3, 2}, '{3, 3}, '{2, 4}, '{4, 2}};
    for (int i = 0; i < 80; i++) begin
      while (desc_q.size() > 2)
        @(posedge clk_core);
      if (snap_q.size() == 0)
        snap_q.push_back(make_snapshot(rng.range(0, 2)));
      pick = rng.range(0, 4);
      candidate = make_candidate(SRC_COMMITTED, '0, shapes[pick][0], shapes[pick][1], PAT_DENSE);
      if (rng.chance(30) && keep_tags.size() > 0) begin
        candidate.desc.start_src = 2'(SRC_END_SET);
        candidate.desc.start_tag = keep_tags[rng.range(0, keep_tags.size() - 1)];
      end
      send(candidate);
    end
    wait_drained(6000, "snapshots among small candidates");
    if (snapshot_worst > SNAPSHOT_BOUND)
      fail($sformatf("a snapshot took %0d cycles, bound %0d", snapshot_worst, SNAPSHOT_BOUND));

    // A snapshot completes between the fourth and fifth descriptor of one CU.
    for (int i = 0; i < 8; i++)
      unit[i] = make_candidate(SRC_COMMITTED, '0, 3, 3, PAT_DENSE, 0, i % 2);
    for (int i = 0; i < 4; i++)
      send(unit[i]);
    while (!unit[3].accepted)
      @(posedge clk_core);
    send_snapshot_and_wait(1);
    for (int i = 4; i < 8; i++)
      send(unit[i]);
    wait_drained(3000, "one CU across a snapshot");
    generation = taken[int'(unit[0].desc.tag)].generation;
    for (int i = 0; i < 8; i++)
      if (taken[int'(unit[i].desc.tag)].generation != ((i < 4) ? generation : generation + 4'd1))
        fail($sformatf("tag 0x%04h of the CU has generation %0d", unit[i].desc.tag,
                       taken[int'(unit[i].desc.tag)].generation));

    // A snapshot completes in the cycle that a descriptor is accepted. The
    // last beat and the descriptor are held back until both readies are high.
    for (int attempt = 0; attempt < 12 && coincidences == 0; attempt++) begin
      snapshot = make_snapshot(attempt % 3);
      snapshot.hold_at_beat = SET_WORDS - 1;
      snap_q.push_back(snapshot);
      candidate = make_candidate(SRC_COMMITTED, '0, 3, 2, PAT_DENSE, 0);
      candidate.hold_desc = 1'b1;
      send(candidate);
      while (!(snap_q.size() > 0 && snap_q[0] == snapshot && snap_beat == SET_WORDS - 1 && !snap_on))
        @(posedge clk_core);
      while (!(sampled_desc_ready && sampled_snap_ready))
        @(posedge clk_core);
      snapshot.hold_at_beat = -1;
      candidate.hold_desc   = 1'b0;
      wait_drained(2000, "snapshot beside a descriptor");
    end
    if (coincidences == 0)
      fail("no snapshot completed in the cycle of a descriptor acceptance");

    finish_run($sformatf(" snapshot_worst=%0d same_cycle=%0d", snapshot_worst, coincidences));
  endtask

  // ----------------------------------------------------------------------
  // Core and fabric resets in mid-traffic
  // ----------------------------------------------------------------------
  task automatic send_each_source();
    send(make_candidate(SRC_INIT, '0, 3, 3, PAT_DENSE, 0));
    send(make_candidate(SRC_COMMITTED, '0, 3, 2, PAT_DENSE, 0));
    send(make_candidate(SRC_END_SET, unused_tag(), 2, 3, PAT_DENSE, 1));
    send(make_candidate(SRC_RESERVED, '0, 3, 3, PAT_DENSE, 0));
  endtask

  task automatic test_resets();
    tb_candidate candidate;
    tb_candidate stored;
    tb_snapshot  snapshot;
    tb_ahb       transfer;
    tb_ahb       pending;
    tb_ahb       first_access;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] data;
    logic [11:0] cut_addr;
    logic [11:0] first_addr;
    int          flagged;

    watchdog_cycles = 30000;
    power_up();
    load_init_table();
    send_snapshot_and_wait(0);

    // a slot stored before the reset, named after it
    stored = make_candidate(SRC_COMMITTED, '0, 3, 3, PAT_DENSE, 1);
    send(stored);
    wait_drained(2000, "slot before reset");

    // --- core reset in mid-candidate, with lanes busy
    for (int i = 0; i < 12; i++) begin
      candidate = make_candidate((i % 3 == 0) ? SRC_INIT : SRC_COMMITTED, '0, 4, 3 + i % 2, PAT_DENSE, 0);
      if (i % 3 == 2 && keep_tags.size() > 0) begin
        candidate.desc.start_src = 2'(SRC_END_SET);
        candidate.desc.start_tag = keep_tags[0];
      end
      send(candidate);
    end
    // Results wait at the port when the reset comes, and must never appear.
    res_ready_percent = 30;
    while (!(descs_accepted >= 8 && lvl_beat >= 5 && res_pending))
      @(posedge clk_core);
    core_reset_request = 1'b1;
    res_ready_percent  = 100;

    // the fabric side answers with ERROR while the core is in reset
    wait_fab(6);
    ahb_read(ADDR_STATUS, data, EXPECT_ERROR);
    ahb_write(ADDR_CTRL, 32'h1, EXPECT_ERROR);
    ahb_check(ADDR_CORE_RST, 32'h1, 32'h1);
    wait_core(10);

    // A descriptor of every source and a register read wait for the end of
    // the reset. The read may still find the core in reset.
    send_each_source();
    send(make_candidate(SRC_END_SET, stored.desc.tag, 3, 3, PAT_DENSE, 0));
    flagged = results_flagged;
    @(posedge clk_core);
    core_reset_request = 1'b0;
    first_access = ahb_read_item(ADDR_ID, EXPECT_EITHER);
    first_access.check_data  = 1'b1;
    first_access.expect_data = ID_VALUE;
    first_access.expect_mask = '1;
    ahb_q.push_back(first_access);
    wait_drained(8000, "traffic after core reset");
    if (results_at_reset != 1)
      fail($sformatf("%0d results taken at the edge after rst_core_n fell, where one was shown", results_at_reset));
    ahb_wait_done(first_access);
    check_status(8'h01, 8'h0B, "after core reset in mid-candidate");
    ahb_check(ADDR_CORE_RST, 32'h1, 32'h1);
    ahb_write(ADDR_CORE_RST, 32'h1);
    ahb_check(ADDR_CORE_RST, 32'h0, 32'h1);
    ahb_check(ADDR_CTRL, 32'h0, 32'h1);
    ahb_check(ADDR_INIT + 12'h14, 32'h0, '1);
    ahb_write(ADDR_STATUS, 32'h3);
    check_status(8'h00, 8'h03, "framing errors cleared");

    // every candidate after the reset lacked a start set
    if (results_flagged - flagged < 5)
      fail("candidates after the core reset were not flagged");

    // correct results once the sets are loaded again
    load_init_table();
    send_snapshot_and_wait(1);
    for (int i = 0; i < 6; i++)
      send(make_candidate((i % 2 == 0) ? SRC_INIT : SRC_COMMITTED, '0, 3 + i % 2, 4, PAT_MIXED));
    wait_drained(6000, "traffic after reload");

    // The old slot stays unknown, and a new chain in lane 0 keeps its flops.
    send(make_candidate(SRC_END_SET, stored.desc.tag, 3, 3, PAT_DENSE, 0));
    wait_drained(2000, "old slot after the reset");
    candidate = make_candidate(SRC_COMMITTED, '0, 3, 3, PAT_DENSE, 1);
    send(candidate);
    wait_drained(2000, "chain after reset");
    wait_core(40);
    send(make_candidate(SRC_END_SET, candidate.desc.tag, 3, 3, PAT_MIXED, 0));
    wait_drained(2000, "chain after reset");

    // --- core reset in mid-snapshot, with a register read in the bridge
    snapshot = make_snapshot(2);
    snapshot.hold_at_beat = 7;
    snap_q.push_back(snapshot);
    while (!(snap_beat == 7 && !snap_on))
      @(posedge clk_core);
    pending = ahb_read_item(ADDR_STATUS, EXPECT_EITHER);
    ahb_q.push_back(pending);
    while (ahb_data != pending)
      @(posedge clk_fab);
    @(posedge clk_core);
    core_reset_request    = 1'b1;
    snapshot.hold_at_beat = -1;
    ahb_wait_done(pending);
    wait_core(30);
    send(make_candidate(SRC_COMMITTED, '0, 3, 3, PAT_DENSE, 0));
    @(posedge clk_core);
    core_reset_request = 1'b0;

    // an access in the first fabric cycle after the core reset may end
    // with ERROR; from the tenth fabric edge on, accesses complete
    wait (rst_core_n);
    pending = ahb_read_item(ADDR_ID, EXPECT_EITHER);
    ahb_q.push_back(pending);
    wait_fab(10);
    ahb_wait_done(pending);
    ahb_check(ADDR_ID, ID_VALUE, '1);
    wait_drained(3000, "snapshot after core reset");
    check_status(8'h02, 8'h0A, "after core reset in mid-snapshot");
    send_snapshot_and_wait(0);
    check_status(8'h18, 8'hF8, "snapshot after core reset");
    for (int i = 0; i < 4; i++)
      send(make_candidate(SRC_COMMITTED, '0, 4, 2 + i, PAT_DENSE));
    wait_drained(4000, "committed set after core reset");

    // --- fabric reset in mid-transfer while the core runs
    load_init_table();
    for (int i = 0; i < 10; i++)
      send(make_candidate(SRC_COMMITTED, '0, 4, 4, random_pattern()));

    // The reset cuts a bridge write at a growing depth, and the shorter
    // resets end while the core half still holds its acknowledge.
    for (int depth = 0; depth < 6; depth++) begin
      cut_addr   = 12'(ADDR_INIT + 4 * (8 + depth));
      first_addr = 12'(ADDR_INIT + 4 * (16 + depth));
      ahb_read(cut_addr, old_word);
      new_word = (32'h1122_3344 ^ old_word) & 32'h7F7F_7F7F;
      transfer = ahb_write_item(cut_addr, new_word, EXPECT_EITHER);
      ahb_q.push_back(transfer);
      while (ahb_data != transfer)
        @(posedge clk_fab);
      wait_fab(depth);
      fab_reset_request = 1'b1;
      wait_fab((depth < 2) ? 6 : 1);

      // a write in the first fabric cycle after the reset, and a descriptor
      // in the first core cycle
      fab_reset_request = 1'b0;
      first_access = ahb_write_item(first_addr, 32'h0506_0708 + depth);
      ahb_q.push_back(first_access);
      send(make_candidate(SRC_COMMITTED, '0, 3, 3, PAT_DENSE, 0));
      ahb_wait_done(first_access);
      ahb_check(first_addr, 32'h0506_0708 + depth, '1);
      ahb_read(cut_addr, data);
      if (data != old_word && data != new_word)
        fail($sformatf("INIT word at 0x%03h reads %h after a write cut by the fabric reset, expected %h or %h",
                       cut_addr, data, old_word, new_word));
      ahb_write(cut_addr, new_word);
      ahb_check(ADDR_CORE_RST, 32'h1, 32'h1);
    end
    wait_drained(8000, "traffic through the fabric reset");

    // init candidates see the table as last written
    for (int i = 0; i < 4; i++)
      send(make_candidate(SRC_INIT, '0, 3, 2 + i, PAT_DENSE));
    wait_drained(3000, "init candidates after the fabric resets");

    // --- both resets in test mode, where the pins bypass the synchronizers
    test_mode = 1'b1;
    wait_core(4);
    core_reset_request = 1'b1;
    fab_reset_request  = 1'b1;
    send_each_source();
    wait_core(10);
    first_access = ahb_read_item(ADDR_CORE_RST);
    first_access.check_data  = 1'b1;
    first_access.expect_data = 32'h1;
    first_access.expect_mask = 32'h1;
    ahb_q.push_back(first_access);
    @(posedge clk_core);
    core_reset_request = 1'b0;
    fab_reset_request  = 1'b0;
    ahb_wait_done(first_access);
    pending = ahb_read_item(ADDR_ID, EXPECT_EITHER);
    ahb_q.push_back(pending);
    wait_fab(10);
    ahb_wait_done(pending);
    test_mode = 1'b0;
    ahb_check(ADDR_ID, ID_VALUE, '1);
    wait_drained(3000, "descriptors after the test-mode resets");
    send_snapshot_and_wait(2);
    check_status(8'h18, 8'hF8, "snapshot after the test-mode resets");
    for (int i = 0; i < 4; i++)
      send(make_candidate(SRC_COMMITTED, '0, 2 + i, 3, PAT_MIXED));
    finish_run();
  endtask

  // ----------------------------------------------------------------------
  // AHB-Lite transfers
  // ----------------------------------------------------------------------
  task automatic test_ahb();
    tb_ahb       transfer;
    tb_ahb       last;
    logic [31:0] data;
    logic [11:0] unmapped [8];
    real         nominal_ns;

    watchdog_cycles = 15000;
    power_up();

    // single transfers with idle cycles between them
    ahb_check(ADDR_ID, ID_VALUE, '1);
    wait_fab(3);
    ahb_check(ADDR_CORE_RST, 32'h1, 32'h1);
    ahb_write(ADDR_CORE_RST, 32'h1);
    ahb_check(ADDR_CORE_RST, 32'h0, 32'h1);
    ahb_write(ADDR_CORE_RST, 32'h0);
    ahb_check(ADDR_CORE_RST, 32'h0, 32'h1);
    ahb_write(ADDR_CTRL, 32'h1);
    wait_fab(2);
    ahb_check(ADDR_CTRL, 32'h1, 32'h1);
    ahb_write(ADDR_CTRL, 32'h0);
    ahb_check(ADDR_CTRL, 32'h0, 32'h1);
    check_status(8'h00, 8'hFF, "idle");

    // back-to-back writes and reads, a read right after a write of one address
    ahb_q.push_back(ahb_write_item(ADDR_INIT + 12'h00, 32'h0102_0304));
    ahb_q.push_back(ahb_write_item(ADDR_INIT + 12'h04, 32'h7F00_FF55));
    transfer = ahb_read_item(ADDR_INIT + 12'h00);
    transfer.check_data  = 1'b1;
    transfer.expect_data = 32'h0102_0304;
    transfer.expect_mask = '1;
    ahb_q.push_back(transfer);
    transfer = ahb_read_item(ADDR_INIT + 12'h04);
    transfer.check_data  = 1'b1;
    transfer.expect_data = 32'h7F00_7F55;
    transfer.expect_mask = '1;
    ahb_q.push_back(transfer);
    ahb_q.push_back(ahb_write_item(ADDR_INIT + 12'h00, 32'h4030_2010));
    last = ahb_read_item(ADDR_INIT + 12'h00);
    last.check_data  = 1'b1;
    last.expect_data = 32'h4030_2010;
    last.expect_mask = '1;
    ahb_q.push_back(last);
    ahb_wait_done(last);

    // IDLE, and BUSY inside an incrementing burst
    transfer = new(AHB_IDLE, ADDR_CTRL, '0);
    ahb_q.push_back(transfer);
    transfer = ahb_write_item(ADDR_INIT + 12'h08, 32'h0A0B_0C0D);
    transfer.burst = 3'b001;
    ahb_q.push_back(transfer);
    transfer = new(AHB_BUSY, ADDR_INIT + 12'h0C, '0);
    transfer.burst = 3'b001;
    ahb_q.push_back(transfer);
    transfer = ahb_write_item(ADDR_INIT + 12'h0C, 32'h1A1B_1C1D);
    transfer.burst = 3'b001;
    transfer.trans = 2'b11;
    ahb_q.push_back(transfer);
    transfer = new(AHB_IDLE, ADDR_ID, '0);
    ahb_q.push_back(transfer);
    ahb_wait_done(transfer);
    ahb_check(ADDR_INIT + 12'h08, 32'h0A0B_0C0D, '1);
    ahb_check(ADDR_INIT + 12'h0C, 32'h1A1B_1C1D, '1);

    // the last INIT word holds context 144 alone, and its other bytes read zero
    ahb_write(12'(ADDR_INIT + 4 * (INIT_WORDS - 1)), 32'hFFFF_FFFF);
    ahb_check(12'(ADDR_INIT + 4 * (INIT_WORDS - 1)), 32'h0000_007F, '1);

    // a transfer with the slave not selected has no effect
    transfer = new(AHB_UNSELECTED, ADDR_CTRL, 32'h1);
    ahb_q.push_back(transfer);
    ahb_wait_done(transfer);
    ahb_check(ADDR_CTRL, 32'h0, 32'h1);

    // sizes other than 32 bits, each followed at once by a good read
    for (int size = 0; size < 4; size++) begin
      if (size == 2)
        continue;
      transfer = ahb_write_item(ADDR_CTRL, 32'h1, EXPECT_ERROR);
      transfer.size = 3'(size);
      ahb_q.push_back(transfer);
      transfer = ahb_read_item(ADDR_ID, EXPECT_ERROR);
      transfer.size = 3'(size);
      ahb_q.push_back(transfer);
      transfer = ahb_write_item(ADDR_CORE_RST, 32'h1, EXPECT_ERROR);
      transfer.size = 3'(size);
      ahb_q.push_back(transfer);
      transfer = ahb_read_item(ADDR_ID);
      transfer.check_data  = 1'b1;
      transfer.expect_data = ID_VALUE;
      transfer.expect_mask = '1;
      ahb_q.push_back(transfer);
      ahb_wait_done(transfer);
    end
    ahb_check(ADDR_CTRL, 32'h0, 32'h1);

    // unmapped and unaligned addresses, reads and writes
    unmapped = '{12'h010, 12'h0FC, 12'h194, 12'h200, 12'h800, 12'hFFC, 12'h006, 12'h101};
    foreach (unmapped[i]) begin
      ahb_q.push_back(ahb_write_item(unmapped[i], 32'hFFFF_FFFF, EXPECT_ERROR));
      transfer = ahb_read_item(unmapped[i], EXPECT_ERROR);
      ahb_q.push_back(transfer);
    end
    ahb_wait_done(transfer);
    check_status(8'h00, 8'hFF, "after unmapped writes");
    ahb_check(ADDR_CTRL, 32'h0, 32'h1);

    // the whole init table, and candidates that start from it
    load_init_table();
    send_snapshot_and_wait(0);
    for (int i = 0; i < 6; i++)
      send(make_candidate(SRC_INIT, '0, 2 + i % 3, 3 + i % 3, random_pattern()));
    wait_drained(6000, "init candidates");

    // register traffic beside core traffic
    for (int i = 0; i < 6; i++)
      send(make_candidate(SRC_COMMITTED, '0, 4, 3, random_pattern()));
    for (int i = 0; i < 8; i++) begin
      ahb_check(ADDR_ID, ID_VALUE, '1);
      check_status(8'h18, 8'h18, "during traffic");
    end
    wait_drained(6000, "core traffic beside AHB");

    // With clk_core far slower than clk_fab, the acknowledge of each
    // transfer is still high when the next one reaches the bridge.
    if (slow_core_ns > 0.0) begin
      nominal_ns = core_period_ns;
      @(posedge clk_core);
      core_period_ns = slow_core_ns;
      wait_core(3);
      for (int i = 0; i < 6; i++)
        ahb_q.push_back(ahb_write_item(12'(ADDR_INIT + 4 * (24 + i)), 32'h0A1B_2C3D ^ (32'h0101_0101 * i)));
      for (int i = 0; i < 6; i++) begin
        transfer = ahb_read_item(12'(ADDR_INIT + 4 * (24 + i)));
        transfer.check_data  = 1'b1;
        transfer.expect_data = 32'h0A1B_2C3D ^ (32'h0101_0101 * i);
        transfer.expect_mask = '1;
        ahb_q.push_back(transfer);
        ahb_q.push_back(ahb_read_item(ADDR_STATUS));
      end
      ahb_wait_done(transfer);
      ahb_check(ADDR_ID, ID_VALUE, '1);

      // A core reset while the next transfer still waits for the last
      // acknowledge to fall. The core never saw that transfer, so it ends
      // with ERROR.
      ahb_q.push_back(ahb_write_item(12'(ADDR_INIT + 4 * 30), 32'h3C2D_1E0F));
      transfer = ahb_read_item(ADDR_ID, EXPECT_ERROR);
      ahb_q.push_back(transfer);
      while (ahb_data != transfer)
        @(posedge clk_fab);
      core_reset_request = 1'b1;
      ahb_wait_done(transfer);

      @(posedge clk_core);
      core_period_ns = nominal_ns;
      wait_core(3);
      core_reset_request = 1'b0;
      wait (rst_core_n);
      transfer = ahb_read_item(ADDR_ID, EXPECT_EITHER);
      ahb_q.push_back(transfer);
      wait_fab(10);
      ahb_wait_done(transfer);
      ahb_check(ADDR_ID, ID_VALUE, '1);
      ahb_check(ADDR_CORE_RST, 32'h1, 32'h1);
      ahb_check(12'(ADDR_INIT + 4 * 30), 32'h0, '1);
      ahb_write(ADDR_CORE_RST, 32'h1);
    end

    // while the core is in reset, only CORE_RST answers
    core_reset_request = 1'b1;
    wait_fab(6);
    ahb_read(ADDR_ID, data, EXPECT_ERROR);
    ahb_write(ADDR_INIT, 32'h1, EXPECT_ERROR);
    ahb_read(ADDR_CTRL, data, EXPECT_ERROR);
    ahb_check(ADDR_CORE_RST, 32'h1, 32'h1);
    @(posedge clk_core);
    core_reset_request = 1'b0;
    transfer = ahb_read_item(ADDR_ID, EXPECT_EITHER);
    transfer.check_data  = 1'b1;
    transfer.expect_data = ID_VALUE;
    transfer.expect_mask = '1;
    ahb_q.push_back(transfer);
    ahb_wait_done(transfer);
    wait_fab(4);
    ahb_check(ADDR_ID, ID_VALUE, '1);
    ahb_check(ADDR_INIT, 32'h0, '1);
    ahb_check(ADDR_CTRL, 32'h0, 32'h1);

    finish_run();
  endtask

  // ----------------------------------------------------------------------
  // Lanes finishing together
  // ----------------------------------------------------------------------
  task automatic test_latency();
    tb_candidate candidate;
    tb_candidate group [4];
    int          together;
    int          spread;
    int          last;
    string       spreads;

    watchdog_cycles = 7000;
    power_up();
    send_snapshot_and_wait(0);

    // Lanes start one level packet apart. Each later candidate walks fewer
    // positions, by a stagger swept across the packet time, so that in some
    // group all four lanes finish in the same cycle.
    together = 0;
    spreads  = "";
    for (int stagger = 28; stagger <= 40; stagger++) begin
      for (int lane = 0; lane < 4; lane++) begin
        candidate = make_candidate(SRC_COMMITTED, '0, 4, 3, PAT_ZERO, 0, 0, 0, 0);
        candidate.set_walk(128 - lane * stagger, rng);
        send(candidate);
      end
      wait_drained(2000, "latency group");
      last   = result_cycle.size() - 1;
      spread = result_cycle[last] - result_cycle[last - 3];
      spreads = {spreads, $sformatf(" %0d", spread)};
      if (spread == 3)
        together++;
      wait_core(20);
    end
    if (together == 0)
      fail($sformatf("no group of four results left on consecutive cycles, spreads%s", spreads));

    // Equal candidates finish while res_ready is low. They must then leave
    // on four consecutive cycles, in the order in which they finished.
    res_hold = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      group[lane] = make_candidate(SRC_COMMITTED, '0, 3, 3, PAT_DENSE, 0, 1, 0, 0);
      if (lane > 0)
        group[lane].copy_levels(group[0]);
      send(group[lane]);
    end
    while (!group[3].accepted)
      @(posedge clk_core);
    wait_core(400);
    res_hold = 1'b0;
    wait_drained(200, "held results");
    last = result_cycle.size() - 1;
    if (result_cycle[last] - result_cycle[last - 3] != 3)
      fail($sformatf("held results left over %0d cycles", result_cycle[last] - result_cycle[last - 3] + 1));
    for (int lane = 0; lane < 4; lane++)
      if (result_tag[last - 3 + lane] != int'(group[lane].desc.tag))
        fail($sformatf("held result %0d has tag 0x%04h, expected 0x%04h", lane,
                       result_tag[last - 3 + lane], group[lane].desc.tag));

    // Candidates without a start set finish at once. With res_ready low,
    // each lane holds two results and a third waits until one is taken.
    res_hold = 1'b1;
    for (int i = 0; i < 14; i++)
      send(make_candidate(SRC_RESERVED, '0, 2, 3, PAT_DENSE, 0));
    wait_core(400);
    res_hold = 1'b0;
    wait_drained(400, "held results without a start set");

    finish_run($sformatf(" spreads%s together=%0d", spreads, together));
  endtask
