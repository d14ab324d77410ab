// ----------------------------------------------------------------------
// snap_mgr_tb.sv   Unit testbench of the snapshot manager
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module snap_mgr_tb;

  import re_pkg::*;

  localparam int LANES = 4;

  typedef logic [255:0] word_t;
  typedef word_t        set_t [SET_WORDS];

  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] idx;
    logic [3:0] gen;
    logic       miss;
    logic [1:0] store_slot;
  } bind_result_t;

  // ====================================================================
  // Device under test
  // ====================================================================

  logic                            clk = 1'b0;
  logic                            rst;
  logic                            snap_valid;
  logic                            snap_first;
  logic [255:0]                    snap_data;
  logic                            snap_ready;
  logic                            snap_framing_error_set;
  logic                            bind_fire;
  logic [1:0]                      bind_src;
  logic [15:0]                     bind_start_tag;
  logic [15:0]                     bind_tag;
  logic                            bind_keep;
  logic                            bind_shape_bad;
  logic                            bind_stall;
  logic [1:0]                      bind_kind;
  logic [1:0]                      bind_idx;
  logic [3:0]                      bind_gen;
  logic                            bind_tag_miss;
  logic [1:0]                      bind_store_slot;
  logic                            init_valid;
  logic                            init_in_use;
  logic                            committed_valid;
  logic [3:0]                      generation;
  logic [3:0]                      init_word;
  logic [255:0]                    init_data;
  logic [LANES-1:0]                job_req;
  logic [LANES-1:0][1:0]           job_ld;
  logic [LANES-1:0][1:0]           job_ld_idx;
  logic [LANES-1:0]                job_keep;
  logic [LANES-1:0]                job_st;
  logic [LANES-1:0][1:0]           job_st_slot;
  logic [LANES-1:0]                job_st_ok;
  logic [LANES-1:0]                job_ack;
  logic                            slot_ok;
  logic [LANES-1:0]                xfer_step;
  logic                            xfer_load;
  logic [255:0]                    ld_data;
  logic [LANES-1:0][255:0]         st_data;
  logic [LANES-1:0][NUM_SLOTS-1:0] slot_stored_by_lane;

  always #0.3545 clk = ~clk;

  snap_mgr #(.LANES(LANES)) dut (.*);

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("BENCH FAIL %0t %s", $time, what);
    end
  endtask

  // ====================================================================
  // Init set source
  // ====================================================================

  logic [31:0] init_seed = 32'h1234_5678;

  function automatic word_t init_pattern(input logic [3:0] w, input logic [31:0] seed);
    word_t value;
    for (int k = 0; k < 8; k++) begin
      value[32 * k +: 32] = (seed ^ {w, 28'd0}) * (k + 3) + {28'd0, w} * 32'h9E37_79B1;
    end
    return value;
  endfunction

  assign init_data = init_pattern(init_word, init_seed);

  // ====================================================================
  // Lane models
  // ====================================================================

  // A lane shifts its set by one word a step. The tail takes ld_data on a
  // load step and the old head otherwise, and st_data shows the head.
  word_t lane_regs [LANES][SET_WORDS];
  bit      job_active [LANES];
  int      words_seen [LANES];
  realtime first_word_at [LANES];
  realtime last_ack_at [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      st_data[l] = lane_regs[l][0];
    end
  end

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (xfer_step[l]) begin
        for (int w = 0; w < SET_WORDS - 1; w++) begin
          lane_regs[l][w] <= lane_regs[l][w + 1];
        end
        lane_regs[l][SET_WORDS - 1] <= xfer_load ? ld_data : lane_regs[l][0];
      end
    end
  end

  // One lane at a time, and only inside a job
  int framing_pulses = 0;

  always @(negedge clk) begin
    if (!rst) begin
      check(!$isunknown({snap_ready, snap_framing_error_set, bind_stall, job_ack, slot_ok, xfer_step, xfer_load,
                         committed_valid, generation, init_in_use, slot_stored_by_lane}), "control output unknown");
      check($countones(xfer_step) <= 1, "xfer_step reaches two lanes");
      check(!xfer_load || xfer_step != '0, "xfer_load without a step");
      for (int l = 0; l < LANES; l++) begin
        if (xfer_step[l]) begin
          check(job_active[l], $sformatf("step of lane %0d outside a job", l));
          if (words_seen[l] == 0) begin
            first_word_at[l] = $realtime;
          end
          words_seen[l]++;
        end
        if (job_ack[l]) begin
          check(job_active[l], $sformatf("ack to lane %0d outside a job", l));
        end
      end
      if (snap_framing_error_set) begin
        framing_pulses++;
      end
    end
  end

  // A walk gives the lane's flops new contents
  task automatic walk(input int l);
    for (int w = 0; w < SET_WORDS; w++) begin
      lane_regs[l][w] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  endtask

  function automatic bit lane_equals(input int l, input set_t expected);
    for (int w = 0; w < SET_WORDS; w++) begin
      if (lane_regs[l][w] !== expected[w]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ====================================================================
  // Behavioural memories
  // ====================================================================

  set_t gen_data [16];
  set_t slot_data [NUM_SLOTS];
  bit   slot_good [NUM_SLOTS];

  function automatic set_t init_set();
    set_t value;
    for (int w = 0; w < SET_WORDS; w++) begin
      value[w] = init_pattern(4'(w), init_seed);
    end
    return value;
  endfunction

  function automatic set_t random_set();
    set_t value;
    for (int w = 0; w < SET_WORDS; w++) begin
      value[w] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    return value;
  endfunction

  // ====================================================================
  // Generation model
  // ====================================================================

  // A snapshot counts from the handshake of its 15th beat: a bind two
  // cycles later (a descriptor taken at the pins one cycle later) already
  // gets the new generation.
  bit         model_in_snap = 1'b0;
  int         model_word = 0;
  bit         model_commit_due = 1'b0;
  logic [3:0] model_gen = '0;
  bit         model_committed = 1'b0;
  int         cycle = 0;
  int         last_beat_cycle = 0;
  int         gen_binds = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      model_in_snap    = 1'b0;
      model_commit_due = 1'b0;
      model_gen        = '0;
      model_committed  = 1'b0;
    end else begin
      check(generation === model_gen && committed_valid === model_committed,
            $sformatf("generation %0d valid %b, expected %0d valid %b", generation, committed_valid, model_gen, model_committed));
      if (bind_fire) begin
        check(bind_gen === model_gen, $sformatf("bind %0d cycles after a 15th beat got generation %0d, expected %0d",
                                                cycle - last_beat_cycle, bind_gen, model_gen));
        if (bind_src == 2'd1 && !bind_shape_bad) begin
          check((bind_kind == START_COMMITTED) == model_committed, "committed binding against the committed state");
        end
        gen_binds++;
      end
      if (model_commit_due) begin
        model_gen++;
        model_committed  = 1'b1;
        model_commit_due = 1'b0;
      end
      if (snap_valid && snap_ready) begin
        if (snap_first) begin
          model_in_snap = 1'b1;
          model_word    = 1;
        end else if (model_in_snap) begin
          if (model_word == SET_WORDS - 1) begin
            model_in_snap    = 1'b0;
            model_commit_due = 1'b1;
            last_beat_cycle  = cycle;
          end else begin
            model_word++;
          end
        end
      end
    end
  end

  // ====================================================================
  // Slot table model
  // ====================================================================

  // bind_stall is a register: high while the slot of the next allocation
  // has a reader or an unstored producer, or while any slot is re-allocated
  // by a descriptor that has still to load its old contents. A bind counts
  // from the next cycle, a released reader from the ack cycle and a store
  // from the cycle after its ack.
  int          slot_readers [NUM_SLOTS];
  bit          slot_alloc [NUM_SLOTS];
  bit          slot_stored [NUM_SLOTS];
  bit          slot_old_reader [NUM_SLOTS];
  logic [15:0] slot_tag [NUM_SLOTS];
  int          alloc_next = 0;
  bit          store_due [NUM_SLOTS];
  int          stall_checks = 0;
  int          stall_high = 0;

  task automatic slots_clear();
    for (int s = 0; s < NUM_SLOTS; s++) begin
      slot_readers[s]    = 0;
      slot_alloc[s]      = 1'b0;
      slot_stored[s]     = 1'b0;
      slot_old_reader[s] = 1'b0;
      store_due[s]       = 1'b0;
    end
    alloc_next = 0;
  endtask

  function automatic bit model_stall();
    bit any_old;
    any_old = 1'b0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      any_old |= slot_old_reader[s];
    end
    return slot_readers[alloc_next] != 0 || (slot_alloc[alloc_next] && !slot_stored[alloc_next]) || any_old;
  endfunction

  always @(posedge clk) begin
    if (!rst && bind_fire) begin
      int  hit;
      int  s;
      hit = -1;
      for (int age = 1; age <= NUM_SLOTS; age++) begin
        s = (alloc_next - age + NUM_SLOTS) % NUM_SLOTS;
        if (hit < 0 && slot_alloc[s] && slot_tag[s] == bind_start_tag) begin
          hit = s;
        end
      end
      if (bind_src == 2'd2 && !bind_shape_bad) begin
        if (hit >= 0) begin
          check(bind_kind == START_END_SET && int'(bind_idx) == hit && !bind_tag_miss,
                $sformatf("lookup of tag %0d gave kind %0d slot %0d, expected slot %0d", bind_start_tag, bind_kind, bind_idx, hit));
        end else begin
          check(bind_kind != START_END_SET && bind_tag_miss, $sformatf("tag %0d not in any slot", bind_start_tag));
        end
      end
      check(int'(bind_store_slot) == alloc_next, "allocation out of order");
      if (bind_kind == START_END_SET) begin
        slot_readers[bind_idx]++;
      end
      if (bind_keep) begin
        if (bind_kind == START_END_SET && int'(bind_idx) == alloc_next) begin
          slot_old_reader[alloc_next] = 1'b1;
        end
        slot_alloc[alloc_next]  = 1'b1;
        slot_stored[alloc_next] = 1'b0;
        slot_tag[alloc_next]    = bind_tag;
        alloc_next = (alloc_next + 1) % NUM_SLOTS;
      end
    end
  end

  always @(negedge clk) begin
    if (rst) begin
      slots_clear();
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (store_due[s]) begin
          slot_stored[s] = 1'b1;
          store_due[s]   = 1'b0;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (job_ack[l]) begin
          if (job_ld[l] == LOAD_END_SET) begin
            slot_readers[job_ld_idx[l]]--;
            slot_old_reader[job_ld_idx[l]] = 1'b0;
          end
          if (job_st[l]) begin
            store_due[job_st_slot[l]] = 1'b1;
          end
        end
      end
      check(bind_stall === model_stall(), $sformatf("bind_stall %b, expected %b (next slot %0d: readers %0d, allocated %b, stored %b)",
                                                    bind_stall, model_stall(), alloc_next, slot_readers[alloc_next],
                                                    slot_alloc[alloc_next], slot_stored[alloc_next]));
      stall_checks++;
      stall_high += int'(bind_stall);
    end
  end

  // ====================================================================
  // Drivers
  // ====================================================================

  task automatic idle_inputs();
    snap_valid     = 1'b0;
    snap_first     = 1'b0;
    snap_data      = '0;
    bind_fire      = 1'b0;
    bind_src       = 2'd3;
    bind_start_tag = '0;
    bind_tag       = '0;
    bind_keep      = 1'b0;
    bind_shape_bad = 1'b0;
    job_req        = '0;
    job_ld         = '0;
    job_ld_idx     = '0;
    job_keep       = '0;
    job_st         = '0;
    job_st_slot    = '0;
    job_st_ok      = '0;
    for (int l = 0; l < LANES; l++) begin
      job_active[l] = 1'b0;
      words_seen[l] = 0;
    end
  endtask

  task automatic do_reset(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    idle_inputs();
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
  endtask

  // Beats from_word to to_word of a set, with snap_first on beat 0
  task automatic send_beats(input set_t data, input int from_word, input int to_word, input int gap_percent);
    int w;
    w = from_word;
    while (w <= to_word) begin
      @(negedge clk);
      if ($urandom_range(99) < gap_percent) begin
        snap_valid = 1'b0;
      end else begin
        snap_valid = 1'b1;
        snap_first = w == 0;
        snap_data  = data[w];
        if (snap_ready) begin
          w++;
        end
      end
    end
    @(negedge clk);
    snap_valid = 1'b0;
    snap_first = 1'b0;
  endtask

  // Offer a snapshot and record it as the next generation once the
  // generation count has stepped
  logic [3:0] expected_gen = '0;

  task automatic send_snapshot(input set_t data, input int gap_percent);
    send_beats(data, 0, SET_WORDS - 1, gap_percent);
    expected_gen++;
    gen_data[expected_gen] = data;
    repeat (4) @(negedge clk);
    check(generation == expected_gen, $sformatf("generation %0d, expected %0d", generation, expected_gen));
    check(committed_valid, "committed set not valid after a snapshot");
  endtask

  // Bind a descriptor, waiting while it is stalled
  task automatic do_bind(input logic [1:0] src, input logic [15:0] start_tag, input logic [15:0] tag,
                         input logic keep, input logic shape_bad, output bind_result_t result);
    int waited;
    waited = 0;
    @(negedge clk);
    bind_src       = src;
    bind_start_tag = start_tag;
    bind_tag       = tag;
    bind_keep      = keep;
    bind_shape_bad = shape_bad;
    #0.01;
    while (bind_stall && waited < 3000) begin
      @(negedge clk);
      #0.01;
      waited++;
    end
    check(!bind_stall, "bind stalled for ever");
    result.kind       = bind_kind;
    result.idx        = bind_idx;
    result.gen        = bind_gen;
    result.miss       = bind_tag_miss;
    result.store_slot = bind_store_slot;
    bind_fire = 1'b1;
    @(posedge clk);
    #0.01;
    bind_fire = 1'b0;
  endtask

  // Present a descriptor without firing and report whether it stalls
  task automatic probe_bind(input logic [1:0] src, input logic [15:0] start_tag, input logic keep,
                            output logic stall);
    @(negedge clk);
    bind_src       = src;
    bind_start_tag = start_tag;
    bind_tag       = 16'hFFFF;
    bind_keep      = keep;
    bind_shape_bad = 1'b0;
    #0.01;
    stall = bind_stall;
  endtask

  // One job of lane l, returning slot_ok and the cycles to the ack
  task automatic run_job(input int l, input logic [1:0] ld, input logic [1:0] idx, input logic keep,
                         input logic st, input logic [1:0] st_slot, input logic st_ok,
                         output logic ok, output int cycles);
    set_t earlier;
    int   expected_words;
    for (int w = 0; w < SET_WORDS; w++) begin
      earlier[w] = lane_regs[l][w];
    end
    @(negedge clk);
    job_ld[l]      = ld;
    job_ld_idx[l]  = idx;
    job_keep[l]    = keep;
    job_st[l]      = st;
    job_st_slot[l] = st_slot;
    job_st_ok[l]   = st_ok;
    job_req[l]     = 1'b1;
    job_active[l]  = 1'b1;
    words_seen[l]  = 0;
    cycles = 0;
    while (!job_ack[l] && cycles < 3000) begin
      @(negedge clk);
      cycles++;
    end
    check(job_ack[l], $sformatf("lane %0d job never acknowledged", l));
    last_ack_at[l] = $realtime;
    ok = slot_ok;
    expected_words = 0;
    if (ld != LOAD_NONE && !keep) begin
      expected_words = SET_WORDS;
    end
    if (st && (keep || ld == LOAD_NONE || ld == LOAD_END_SET)) begin
      expected_words += SET_WORDS;
    end
    check(words_seen[l] == expected_words, $sformatf("lane %0d made %0d steps, expected %0d", l, words_seen[l], expected_words));
    if (st) begin
      for (int w = 0; w < SET_WORDS; w++) begin
        slot_data[st_slot][w] = {16'd0, earlier[w][239:0]};
      end
      slot_good[st_slot] = st_ok;
    end

    // A lane drops its request on the edge after the ack
    @(negedge clk);
    check(!job_ack[l], "job_ack longer than one cycle");
    job_req[l] = 1'b0;
    repeat (4) @(negedge clk);
    job_active[l] = 1'b0;
  endtask

  task automatic load_and_check(input int l, input bind_result_t bound, input string what);
    logic ok;
    int   cycles;
    set_t expected;
    run_job(l, bound.kind, bound.idx, 1'b0, 1'b0, 2'd0, 1'b0, ok, cycles);
    case (bound.kind)
      START_INIT:      expected = init_set();
      START_COMMITTED: expected = gen_data[bound.gen];
      default:         expected = slot_data[bound.idx];
    endcase
    check(lane_equals(l, expected), $sformatf("%s: lane %0d holds the wrong set", what, l));
    if (bound.kind == START_END_SET) begin
      check(ok == slot_good[bound.idx], $sformatf("%s: slot_ok %0d", what, ok));
    end else begin
      check(ok, $sformatf("%s: slot_ok low", what));
    end
  endtask

  // ====================================================================
  // Tests
  // ====================================================================

  bind_result_t bound;
  bind_result_t bound_list [32];
  logic         stall;
  logic         ok;
  int           cycles;
  set_t         snap_set;
  set_t         old_set;

  // After a core reset nothing is valid and snapshots start at snap_first
  task automatic test_reset_state();
    check(!committed_valid && generation == 0 && !init_in_use, "state after reset");
    check(snap_ready, "snap_ready low after reset");
    do_bind(2'd0, '0, 16'd1, 1'b0, 1'b0, bound);
    check(bound.kind == START_NONE, "init start while init_valid is low");
    do_bind(2'd1, '0, 16'd2, 1'b0, 1'b0, bound);
    check(bound.kind == START_NONE && !bound.miss, "committed start with no snapshot");
    do_bind(2'd2, 16'd77, 16'd3, 1'b0, 1'b0, bound);
    check(bound.kind == START_NONE && bound.miss, "end-set start with nothing stored");
    do_bind(2'd3, '0, 16'd4, 1'b0, 1'b0, bound);
    check(bound.kind == START_NONE && !bound.miss, "reserved start source");
  endtask

  task automatic test_init();
    init_valid = 1'b1;
    do_bind(2'd0, '0, 16'd10, 1'b0, 1'b0, bound);
    check(bound.kind == START_INIT, "init start");
    @(negedge clk);
    check(init_in_use, "init_in_use low with an init reader");
    load_and_check(0, bound, "init load");
    check(!init_in_use, "init_in_use high after the load");
    do_bind(2'd0, '0, 16'd11, 1'b0, 1'b1, bound);
    check(bound.kind == START_NONE, "4x4 shape is bound to a start set");
    @(negedge clk);
    check(!init_in_use, "4x4 shape counted as a reader");
  endtask

  task automatic test_snapshot_basic();
    snap_set = random_set();
    send_snapshot(snap_set, 30);
    do_bind(2'd1, '0, 16'd20, 1'b0, 1'b0, bound);
    check(bound.kind == START_COMMITTED && bound.gen == expected_gen, "committed start after a snapshot");
    load_and_check(1, bound, "committed load");
  endtask

  // A misplaced snap_first restarts, and stray beats are dropped
  task automatic test_framing();
    int earlier;
    set_t partial;
    earlier  = framing_pulses;
    partial = random_set();
    send_beats(partial, 0, 6, 0);
    snap_set = random_set();
    send_snapshot(snap_set, 0);
    check(framing_pulses == earlier + 1, "snap_first inside a snapshot not flagged");
    send_beats(partial, 3, 5, 0);
    repeat (3) @(negedge clk);
    check(framing_pulses == earlier + 4, "stray beats not flagged");
    check(generation == expected_gen, "stray beats changed the generation");
    do_bind(2'd1, '0, 16'd21, 1'b0, 1'b0, bound);
    load_and_check(2, bound, "load after framing errors");
  endtask

  // After a core reset in mid-snapshot the tail is dropped and nothing is valid
  task automatic test_reset_mid_snapshot();
    int earlier;
    snap_set = random_set();
    send_beats(snap_set, 0, 6, 0);
    do_reset(3);
    expected_gen = '0;
    repeat (2) @(negedge clk);
    check(!committed_valid && generation == 0, "committed set valid after a core reset");
    earlier = framing_pulses;
    send_beats(snap_set, 7, SET_WORDS - 1, 0);
    repeat (4) @(negedge clk);
    check(!committed_valid && generation == 0, "snapshot tail after reset was taken");
    check(framing_pulses == earlier + 8, "snapshot tail after reset not flagged");
    snap_set = random_set();
    send_snapshot(snap_set, 10);
    do_bind(2'd1, '0, 16'd30, 1'b0, 1'b0, bound);
    check(bound.gen == 4'd1, "first generation after reset");
    load_and_check(3, bound, "load after reset in mid-snapshot");
  endtask

  // Buffers bound to readers are never refilled
  task automatic test_buffer_reuse();
    bind_result_t first_reader;
    bind_result_t second_reader;
    int waited;
    set_t blocked_set;

    do_bind(2'd1, '0, 16'd40, 1'b0, 1'b0, first_reader);
    snap_set = random_set();
    send_snapshot(snap_set, 0);
    do_bind(2'd1, '0, 16'd41, 1'b0, 1'b0, second_reader);
    check(second_reader.idx != first_reader.idx, "new snapshot wrote the bound buffer");
    snap_set = random_set();
    send_snapshot(snap_set, 0);

    // One buffer is current and two have readers, so none is free
    repeat (2) @(negedge clk);
    check(!snap_ready, "snap_ready high with no free buffer");
    blocked_set = random_set();
    waited = 0;
    fork
      begin
        send_beats(blocked_set, 0, SET_WORDS - 1, 0);
      end
      begin
        while (!snap_ready) begin
          @(negedge clk);
          waited++;
          if (waited == 40) begin
            load_and_check(0, first_reader, "reader of an old generation");
          end
        end
      end
    join
    check(waited >= 40, "snapshot accepted while every buffer was held");
    expected_gen++;
    gen_data[expected_gen] = blocked_set;
    repeat (4) @(negedge clk);
    check(generation == expected_gen, "generation after the held snapshot");
    load_and_check(1, second_reader, "reader of the middle generation");
    do_bind(2'd1, '0, 16'd42, 1'b0, 1'b0, bound);
    load_and_check(2, bound, "reader of the newest generation");
  endtask

  // Descriptors every cycle while a snapshot completes. Each one loads
  // the generation it was bound to.
  task automatic test_bind_during_snapshot();
    int count;
    logic [3:0] first_gen;
    count = 0;
    snap_set = random_set();
    fork
      begin
        send_beats(snap_set, 0, SET_WORDS - 1, 10);
      end
      begin
        for (int n = 0; n < 30; n++) begin
          do_bind(2'd1, '0, 16'(100 + n), 1'b0, 1'b0, bound_list[n]);
          count++;
        end
      end
    join
    expected_gen++;
    gen_data[expected_gen] = snap_set;
    first_gen = bound_list[0].gen;
    for (int n = 1; n < count; n++) begin
      check(bound_list[n].gen == bound_list[n - 1].gen || bound_list[n].gen == bound_list[n - 1].gen + 4'd1,
            "generation went back or jumped");
    end
    check(bound_list[count - 1].gen == expected_gen && first_gen == expected_gen - 4'd1,
          "snapshot did not complete inside the bind window");
    for (int n = 0; n < count; n++) begin
      load_and_check(n % LANES, bound_list[n], "bound at a snapshot edge");
    end
  endtask

  // Snapshots complete while committed loads hold up their SRAM writes.
  // The generation must still step two cycles after the 15th beat's
  // handshake, and the loads must still see whole sets.
  int commit_lag_max = 0;

  always @(posedge clk) begin
    if (!rst && dut.u_commit_ram.w_en && dut.u_commit_ram.w_addr[3:0] == 4'(SET_WORDS - 1)) begin
      if (cycle - last_beat_cycle > commit_lag_max) begin
        commit_lag_max = cycle - last_beat_cycle;
      end
    end
  end

  task automatic test_commit_at_handshake();
    bind_result_t readers [LANES];
    bind_result_t marker;
    bit           snapping;
    for (int round = 0; round < 3; round++) begin
      for (int l = 0; l < LANES; l++) begin
        do_bind(2'd1, '0, 16'(200 + l), 1'b0, 1'b0, readers[l]);
      end
      snapping = 1'b1;
      fork
        begin
          for (int l = 0; l < LANES; l++) begin
            load_and_check(l, readers[l], "load beside a snapshot");
          end
        end
        begin
          repeat (2 + round) @(negedge clk);
          snap_set = random_set();
          send_beats(snap_set, 0, SET_WORDS - 1, 0);
          expected_gen++;
          gen_data[expected_gen] = snap_set;
          repeat (3) @(negedge clk);
          snapping = 1'b0;
        end
        begin
          while (snapping) begin
            do_bind(2'd3, '0, 16'd250, 1'b0, 1'b0, marker);
          end
        end
      join
    end
    check(commit_lag_max >= 2, $sformatf("15th word written at most %0d cycles after its handshake", commit_lag_max));
  endtask

  // Snapshot beats and committed loads share the SRAM fairly
  int bind_owner = -1;

  task automatic lane_traffic(input int lane, ref bit done, ref int worst_job);
    bind_result_t mine;
    logic mine_ok;
    int mine_cycles;
    while (!done) begin
      // the two lanes share the bind port
      while (bind_owner != lane) begin
        @(negedge clk);
        if (bind_owner == -1) begin
          bind_owner = lane;
        end
      end
      do_bind(2'd1, '0, 16'(300 + lane), 1'b0, 1'b0, mine);
      bind_owner = -1;
      run_job(lane, mine.kind, mine.idx, 1'b0, 1'b0, 2'd0, 1'b0, mine_ok, mine_cycles);
      check(lane_equals(lane, gen_data[mine.gen]), "load during snapshots");
      mine_cycles = int'((last_ack_at[lane] - first_word_at[lane]) / 0.709);
      if (mine_cycles > worst_job) begin
        worst_job = mine_cycles;
      end
    end
  endtask

  task automatic test_alternation();
    int snap_cycles [3];
    int worst_job;
    bit done;
    done = 1'b0;
    worst_job = 0;
    fork
      begin
        for (int n = 0; n < 3; n++) begin
          realtime start;
          set_t data;
          data  = random_set();
          start = $realtime;
          send_beats(data, 0, SET_WORDS - 1, 0);
          snap_cycles[n] = int'(($realtime - start) / 0.709);
          expected_gen++;
          gen_data[expected_gen] = data;
        end
        done = 1'b1;
      end
      lane_traffic(0, done, worst_job);
      lane_traffic(1, done, worst_job);
    join
    for (int n = 0; n < 3; n++) begin
      check(snap_cycles[n] <= 45, $sformatf("snapshot %0d took %0d cycles beside loads", n, snap_cycles[n]));
    end
    check(worst_job <= 32, $sformatf("load took %0d cycles on the bus beside snapshots", worst_job));
    $display("alternation: snapshots %0d %0d %0d cycles, longest load %0d cycles from first word to ack",
             snap_cycles[0], snap_cycles[1], snap_cycles[2], worst_job);
  endtask

  // End-set slots in acceptance order, the hold rule, lookups and stores
  task automatic test_slots();
    bind_result_t alloc [6];
    bind_result_t reader;
    bind_result_t pending_reader;

    // Fresh slots after a reset, allocated in order
    do_reset(2);
    expected_gen = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      slot_good[s] = 1'b0;
    end
    snap_set = random_set();
    send_snapshot(snap_set, 0);

    for (int n = 0; n < 4; n++) begin
      do_bind(2'd3, '0, 16'(500 + n), 1'b1, 1'b0, alloc[n]);
      check(alloc[n].store_slot == 2'(n), $sformatf("allocation %0d went to slot %0d", n, alloc[n].store_slot));
    end

    // The next allocation finds slot 0 unstored, which holds every descriptor
    probe_bind(2'd3, '0, 1'b1, stall);
    check(stall, "binding not held by the unstored producer of the next slot");
    walk(0);
    run_job(0, LOAD_NONE, 2'd0, 1'b0, 1'b1, 2'd0, 1'b1, ok, cycles);
    probe_bind(2'd3, '0, 1'b0, stall);
    check(!stall, "binding held after the producer stored");

    // A reader of tag 501 waits for the producer's store
    do_bind(2'd2, 16'd501, 16'd600, 1'b0, 1'b0, pending_reader);
    check(pending_reader.kind == START_END_SET && pending_reader.idx == 2'd1, "lookup of an unstored slot");
    walk(3);
    fork
      begin
        load_and_check(2, pending_reader, "load that waited for its producer");
      end
      begin
        repeat (40) @(negedge clk);
        check(words_seen[2] == 0, "load ran ahead of the store of its slot");
        run_job(3, LOAD_NONE, 2'd0, 1'b0, 1'b1, 2'd1, 1'b1, ok, cycles);
        check(slot_stored_by_lane[3][1], "slot_stored_by_lane not set by the store");
      end
    join

    // Store the other two, slot 2 by a no_start candidate
    walk(1);
    run_job(1, LOAD_NONE, 2'd0, 1'b0, 1'b1, 2'd2, 1'b0, ok, cycles);
    walk(2);
    run_job(2, LOAD_NONE, 2'd0, 1'b0, 1'b1, 2'd3, 1'b1, ok, cycles);
    check(slot_stored_by_lane[0] == 4'b0001 && slot_stored_by_lane[1] == 4'b0100, "slot_stored_by_lane after stores");

    // A reader of slot 0 holds binding from the next cycle on
    do_bind(2'd2, 16'd500, 16'd601, 1'b0, 1'b0, reader);
    check(reader.kind == START_END_SET && reader.idx == 2'd0, "lookup of tag 500");
    check(bind_stall, "reader of the next slot did not hold binding in the next cycle");
    load_and_check(1, reader, "end-set load");
    probe_bind(2'd3, '0, 1'b1, stall);
    check(!stall, "binding held after the reader left");

    // Slot with ok = 0 reports it at the ack
    do_bind(2'd2, 16'd502, 16'd602, 1'b0, 1'b0, reader);
    load_and_check(3, reader, "load of a slot stored with ok = 0");

    // Re-allocate slot 0 with tag 503, already in slot 3, and the newest wins
    do_bind(2'd3, '0, 16'd503, 1'b1, 1'b0, alloc[4]);
    check(alloc[4].store_slot == 2'd0, "fifth allocation not in slot 0");
    check(slot_stored_by_lane[0] == 4'b0000, "allocation left slot_stored_by_lane set");
    walk(0);
    run_job(0, LOAD_NONE, 2'd0, 1'b0, 1'b1, 2'd0, 1'b1, ok, cycles);
    do_bind(2'd2, 16'd503, 16'd603, 1'b0, 1'b0, reader);
    check(reader.idx == 2'd0, "tag lookup took an older allocation");
    load_and_check(2, reader, "load of the newest allocation");

    // A tag that is nowhere falls back to the committed set
    do_bind(2'd2, 16'd999, 16'd604, 1'b0, 1'b0, reader);
    check(reader.kind == START_COMMITTED && reader.miss && reader.gen == expected_gen, "tag miss");
    load_and_check(1, reader, "tag miss load");

    // Lane 3 stored slot 1 and keeps its flops for it
    do_bind(2'd2, 16'd501, 16'd605, 1'b0, 1'b0, reader);
    check(reader.idx == 2'd1 && slot_stored_by_lane[3][1], "keep-flops case not offered");
    probe_bind(2'd0, '0, 1'b0, stall);
    check(stall, "binding not held by a keep-flops reader of the next slot");
    run_job(3, LOAD_END_SET, 2'd1, 1'b1, 1'b0, 2'd0, 1'b0, ok, cycles);
    check(ok, "keep-flops job slot_ok");
    probe_bind(2'd3, '0, 1'b1, stall);
    check(!stall, "keep-flops job left its reader");
  endtask

  // A descriptor that reads the slot it replaces gets the old contents,
  // and readers of its own tag get the new ones
  task automatic test_self_read();
    bind_result_t self;
    bind_result_t later;
    set_t old_contents;
    set_t new_contents;
    logic stalled;

    // Next allocation is slot 1, stored with tag 501
    old_contents = slot_data[1];
    do_bind(2'd2, 16'd501, 16'd700, 1'b1, 1'b0, self);
    check(self.kind == START_END_SET && self.idx == 2'd1 && self.store_slot == 2'd1, "self read binding");
    probe_bind(2'd0, '0, 1'b0, stalled);
    check(stalled, "binding not held while the old contents are unread");
    load_and_check(2, self, "self read");
    check(lane_equals(2, old_contents), "self read did not get the old contents");

    fork
      begin
        do_bind(2'd2, 16'd700, 16'd701, 1'b0, 1'b0, later);
      end
      begin
        walk(2);
        for (int w = 0; w < SET_WORDS; w++) begin
          new_contents[w] = {16'd0, lane_regs[2][w][239:0]};
        end
        run_job(2, LOAD_NONE, 2'd0, 1'b0, 1'b1, 2'd1, 1'b1, ok, cycles);
      end
    join
    check(later.idx == 2'd1, "reader of the new tag");
    load_and_check(3, later, "reader of the new tag");
    check(lane_equals(3, new_contents), "reader of the new tag got the old contents");
  endtask

  // Store beside a load in one job takes the old words
  task automatic test_combined_jobs();
    bind_result_t committed;
    bind_result_t reader;
    set_t stored;

    // committed load with a store to slot 1
    walk(1);
    for (int w = 0; w < SET_WORDS; w++) begin
      stored[w] = {16'd0, lane_regs[1][w][239:0]};
    end
    do_bind(2'd1, '0, 16'd800, 1'b0, 1'b0, committed);
    do_bind(2'd3, '0, 16'd801, 1'b1, 1'b0, bound);
    check(bound.store_slot == 2'd2, "allocation for the combined job");
    run_job(1, LOAD_COMMITTED, committed.idx, 1'b0, 1'b1, bound.store_slot, 1'b1, ok, cycles);
    check(lane_equals(1, gen_data[committed.gen]), "combined job load");
    check(cycles <= 22, $sformatf("combined job took %0d cycles", cycles));
    do_bind(2'd2, 16'd801, 16'd802, 1'b0, 1'b0, reader);
    load_and_check(0, reader, "store of a combined job");
    check(lane_equals(0, stored), "combined store took the new words");

    // init load with a store, then an end-set load with a store (serial)
    walk(3);
    do_bind(2'd0, '0, 16'd803, 1'b0, 1'b0, committed);
    do_bind(2'd3, '0, 16'd804, 1'b1, 1'b0, bound);
    run_job(3, LOAD_INIT, 2'd0, 1'b0, 1'b1, bound.store_slot, 1'b1, ok, cycles);
    check(lane_equals(3, init_set()), "init load beside a store");
    do_bind(2'd2, 16'd804, 16'd805, 1'b0, 1'b0, reader);
    walk(2);
    do_bind(2'd3, '0, 16'd806, 1'b1, 1'b0, bound);
    run_job(2, LOAD_END_SET, reader.idx, 1'b0, 1'b1, bound.store_slot, 1'b1, ok, cycles);
    check(lane_equals(2, slot_data[reader.idx]), "end-set load after a store in one job");
    check(cycles >= 30, $sformatf("serial store and load took only %0d cycles", cycles));
    do_bind(2'd2, 16'd806, 16'd807, 1'b0, 1'b0, reader);
    load_and_check(0, reader, "store earlier an end-set load");
  endtask

  // All lanes ask at once
  task automatic test_concurrent_jobs();
    bind_result_t mine [LANES];
    for (int l = 0; l < LANES; l++) begin
      do_bind(2'(l % 2), '0, 16'(900 + l), 1'b0, 1'b0, mine[l]);
    end
    fork
      load_and_check(0, mine[0], "concurrent load");
      load_and_check(1, mine[1], "concurrent load");
      load_and_check(2, mine[2], "concurrent load");
      load_and_check(3, mine[3], "concurrent load");
    join
    check(!init_in_use, "init readers left after concurrent loads");
  endtask

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rst        = 1'b1;
    init_valid = 1'b0;
    idle_inputs();
    for (int l = 0; l < LANES; l++) begin
      for (int w = 0; w < SET_WORDS; w++) begin
        lane_regs[l][w] = '0;
      end
    end
    do_reset(4);
    repeat (2) @(negedge clk);

    test_reset_state();
    test_init();
    test_snapshot_basic();
    test_framing();
    test_reset_mid_snapshot();
    test_buffer_reuse();
    test_bind_during_snapshot();
    test_commit_at_handshake();
    test_alternation();
    test_slots();
    test_self_read();
    test_combined_jobs();
    test_concurrent_jobs();

    repeat (5) @(negedge clk);
    $display("binds checked %0d, bind_stall checked %0d cycles (%0d high), 15th word written up to %0d cycles after its handshake",
             gen_binds, stall_checks, stall_high, commit_lag_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("BENCH FAIL watchdog");
    $finish;
  end

endmodule
