// ----------------------------------------------------------------------
// snap_mgr.sv   Committed and end-of-candidate context set manager
// ----------------------------------------------------------------------

module snap_mgr
  import re_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                               clk,
  input  logic                               rst,

  input  logic                               snap_valid,
  input  logic                               snap_first,
  input  logic [255:0]                       snap_data,
  output logic                               snap_ready,
  output logic                               snap_framing_error_set,

  input  logic                               bind_fire,
  input  logic [1:0]                         bind_src,
  input  logic [15:0]                        bind_start_tag,
  input  logic [15:0]                        bind_tag,
  input  logic                               bind_keep,
  input  logic                               bind_shape_bad,
  output logic                               bind_stall,
  output logic [1:0]                         bind_kind,
  output logic [1:0]                         bind_idx,
  output logic [3:0]                         bind_gen,
  output logic                               bind_tag_miss,
  output logic [1:0]                         bind_store_slot,

  input  logic                               init_valid,
  output logic                               init_in_use,
  output logic                               committed_valid,
  output logic [3:0]                         generation,
  output logic [3:0]                         init_word,
  input  logic [255:0]                       init_data,

  input  logic [LANES-1:0]                   job_req,
  input  logic [LANES-1:0][1:0]              job_ld,
  input  logic [LANES-1:0][1:0]              job_ld_idx,
  input  logic [LANES-1:0]                   job_keep,
  input  logic [LANES-1:0]                   job_st,
  input  logic [LANES-1:0][1:0]              job_st_slot,
  input  logic [LANES-1:0]                   job_st_ok,
  output logic [LANES-1:0]                   job_ack,
  output logic                               slot_ok,
  output logic [LANES-1:0]                   xfer_step,
  output logic                               xfer_load,
  output logic [255:0]                       ld_data,
  input  logic [LANES-1:0][255:0]            st_data,
  output logic [LANES-1:0][NUM_SLOTS-1:0]    slot_stored_by_lane
);

  localparam int         BUFFERS    = 3;
  localparam int         COUNT_BITS = 5;
  localparam int         LANE_BITS  = (LANES > 1) ? $clog2(LANES) : 1;
  localparam logic [3:0] LAST_WORD  = 4'(SET_WORDS - 1);

  typedef logic [COUNT_BITS-1:0] count_t;
  typedef logic [LANE_BITS-1:0]  lane_t;

  // ====================================================================
  // SRAMs
  // ====================================================================

  logic         commit_w_en;
  logic [5:0]   commit_w_addr;
  logic [255:0] commit_w_data;
  logic         commit_r_en;
  logic [5:0]   commit_r_addr;
  logic [255:0] commit_r_data;

  logic         end_w_en;
  logic [5:0]   end_w_addr;
  logic [255:0] end_w_data;
  logic         end_r_en;
  logic [5:0]   end_r_addr;
  logic [255:0] end_r_data;

  snap_ram u_commit_ram (
    .clk    (clk),
    .rst    (rst),
    .w_en   (commit_w_en),
    .w_addr (commit_w_addr),
    .w_data (commit_w_data),
    .r_en   (commit_r_en),
    .r_addr (commit_r_addr),
    .r_data (commit_r_data)
  );

  snap_ram u_end_ram (
    .clk    (clk),
    .rst    (rst),
    .w_en   (end_w_en),
    .w_addr (end_w_addr),
    .w_data (end_w_data),
    .r_en   (end_r_en),
    .r_addr (end_r_addr),
    .r_data (end_r_data)
  );

  // ====================================================================
  // State shared by binding, snapshots and jobs
  // ====================================================================

  // committed buffers
  logic [1:0]           current;
  logic [BUFFERS-1:0]   fill_busy;
  count_t               buf_readers [BUFFERS];
  count_t               init_readers;

  // end-set slots
  logic [NUM_SLOTS-1:0] slot_alloc;
  logic [NUM_SLOTS-1:0] slot_valid;
  logic [NUM_SLOTS-1:0] slot_good;
  logic [NUM_SLOTS-1:0] slot_old_reader;
  logic [15:0]          slot_tag [NUM_SLOTS];
  count_t               slot_readers [NUM_SLOTS];
  logic [1:0]           alloc_ptr;

  // job engine, latched at grant
  lane_t                job_lane;
  logic [1:0]           job_load;
  logic [1:0]           job_index;
  logic                 job_keep_flops;
  logic                 job_store;
  logic [1:0]           job_store_slot;
  logic                 job_store_ok;

  // snapshot queue head
  logic                 queue_write;
  logic                 queue_head_last;
  logic [1:0]           queue_head_buf;

  // job completion, at the bus stage of the last word
  logic                 job_done;

  // ====================================================================
  // Bind
  // ====================================================================

  logic [NUM_SLOTS-1:0] match;
  logic                 hit;
  logic [1:0]           hit_slot;
  logic [1:0]           age_slot;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      match[s] = slot_alloc[s] && slot_tag[s] == bind_start_tag;
    end
  end

  // Oldest allocation first, so that the most recent match wins
  always_comb begin
    hit_slot = '0;
    age_slot = '0;
    for (int age = NUM_SLOTS; age >= 1; age--) begin
      age_slot = alloc_ptr - 2'(age);
      if (match[age_slot]) begin
        hit_slot = age_slot;
      end
    end
  end

  assign hit = match != '0;

  always_comb begin
    bind_kind     = START_NONE;
    bind_idx      = '0;
    bind_tag_miss = 1'b0;
    if (!bind_shape_bad) begin
      case (bind_src)
        2'd0: begin
          if (init_valid) begin
            bind_kind = START_INIT;
          end
        end
        2'd1: begin
          if (committed_valid) begin
            bind_kind = START_COMMITTED;
            bind_idx  = current;
          end
        end
        2'd2: begin
          if (hit) begin
            bind_kind = START_END_SET;
            bind_idx  = hit_slot;
          end else begin
            bind_tag_miss = 1'b1;
            if (committed_valid) begin
              bind_kind = START_COMMITTED;
              bind_idx  = current;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign bind_gen        = generation;
  assign bind_store_slot = alloc_ptr;

  logic bind_init;
  logic bind_commit;
  logic bind_end_set;
  logic bind_alloc;

  bind_while_stalled : assert property (@(posedge clk) rst !== 1'b0 || bind_fire !== 1'b1 || bind_stall === 1'b0);

  assign bind_init    = bind_fire && bind_kind == START_INIT;
  assign bind_commit  = bind_fire && bind_kind == START_COMMITTED;
  assign bind_end_set = bind_fire && bind_kind == START_END_SET;
  assign bind_alloc   = bind_fire && bind_keep;

  // ====================================================================
  // Reader counts
  // ====================================================================

  logic release_init;
  logic release_commit;
  logic release_end_set;

  assign release_init    = job_done && job_load == LOAD_INIT;
  assign release_commit  = job_done && job_load == LOAD_COMMITTED;
  assign release_end_set = job_done && job_load == LOAD_END_SET;

  count_t buf_readers_next [BUFFERS];

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      buf_readers_next[b] = buf_readers[b];
      if (bind_commit && current == 2'(b)) begin
        buf_readers_next[b] = buf_readers_next[b] + 1'b1;
      end
      if (release_commit && job_index == 2'(b)) begin
        buf_readers_next[b] = buf_readers_next[b] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_readers <= '0;
      for (int b = 0; b < BUFFERS; b++) begin
        buf_readers[b] <= '0;
      end
    end else begin
      init_readers <= init_readers + count_t'(bind_init) - count_t'(release_init);
      for (int b = 0; b < BUFFERS; b++) begin
        buf_readers[b] <= buf_readers_next[b];
      end
    end
  end

  assign init_in_use = init_readers != '0;

  // ====================================================================
  // End-set slot table
  // ====================================================================

  logic         store_last;
  logic [1:0]   stored_slot;
  lane_t        stored_lane;
  logic         stored_ok;

  logic [NUM_SLOTS-1:0] slot_read;
  logic [NUM_SLOTS-1:0] slot_release;
  logic [NUM_SLOTS-1:0] readers_left;
  logic [NUM_SLOTS-1:0] producer_owed;
  logic [NUM_SLOTS-1:0] old_reader_next;
  logic [1:0]           alloc_ptr_next;

  // Slot state at the end of this cycle, this cycle's bind included
  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      slot_read[s]       = bind_end_set && hit_slot == 2'(s);
      slot_release[s]    = release_end_set && job_index == 2'(s);
      readers_left[s]    = slot_read[s]
                        || (slot_readers[s] != '0 && !(slot_release[s] && slot_readers[s] == count_t'(1)));
      producer_owed[s]   = (bind_alloc && alloc_ptr == 2'(s))
                        || (slot_alloc[s] && !slot_valid[s] && !(store_last && stored_slot == 2'(s)));
      old_reader_next[s] = (bind_alloc && alloc_ptr == 2'(s) && slot_read[s])
                        || (slot_old_reader[s] && !slot_release[s]);
    end
  end

  assign alloc_ptr_next = alloc_ptr + 2'(bind_alloc);

  // Every descriptor is held at the pins while the next allocation's slot
  // is still owed to a reader or to its producer, or while a slot's old
  // contents are owed to the descriptor that re-allocated it. Binding then
  // never waits, so a binding depends on the order of acceptance alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      bind_stall <= 1'b0;
    end else begin
      bind_stall <= readers_left[alloc_ptr_next] || producer_owed[alloc_ptr_next] || old_reader_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_alloc          <= '0;
      slot_valid          <= '0;
      slot_good           <= '0;
      slot_old_reader     <= '0;
      alloc_ptr           <= '0;
      slot_stored_by_lane <= '0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        slot_tag[s]     <= '0;
        slot_readers[s] <= '0;
      end
    end else begin
      slot_old_reader <= old_reader_next;
      alloc_ptr       <= alloc_ptr_next;

      for (int s = 0; s < NUM_SLOTS; s++) begin
        slot_readers[s] <= slot_readers[s] + count_t'(slot_read[s]) - count_t'(slot_release[s]);
      end

      // 15th word written
      if (store_last) begin
        slot_valid[stored_slot]                       <= 1'b1;
        slot_good[stored_slot]                        <= stored_ok;
        slot_stored_by_lane[stored_lane][stored_slot] <= 1'b1;
      end

      // slot_good stays as it was, for a reader of the old contents
      if (bind_alloc) begin
        slot_tag[alloc_ptr]   <= bind_tag;
        slot_alloc[alloc_ptr] <= 1'b1;
        slot_valid[alloc_ptr] <= 1'b0;
        for (int l = 0; l < LANES; l++) begin
          slot_stored_by_lane[l][alloc_ptr] <= 1'b0;
        end
      end
    end
  end

  // ====================================================================
  // Snapshot input
  // ====================================================================

  logic       in_snap;
  logic [3:0] in_word;
  logic [1:0] in_buf;
  logic       beat;
  logic       claim;
  logic [1:0] claim_buf;
  logic       queue_push;
  logic [1:0] queue_count;

  logic [BUFFERS-1:0] buf_free;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      buf_free[b] = !fill_busy[b] && !(committed_valid && current == 2'(b)) && buf_readers[b] == '0;
    end
  end

  always_comb begin
    claim_buf = '0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (buf_free[b]) begin
        claim_buf = 2'(b);
      end
    end
  end

  assign beat       = snap_valid && snap_ready;
  assign claim      = beat && snap_first && !in_snap;
  assign queue_push = beat && (snap_first || in_snap);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_snap                <= 1'b0;
      in_word                <= '0;
      in_buf                 <= '0;
      snap_framing_error_set <= 1'b0;
    end else begin
      snap_framing_error_set <= beat && (snap_first == in_snap);
      if (beat && snap_first) begin
        in_snap <= 1'b1;
        in_word <= 4'd1;
        if (!in_snap) begin
          in_buf <= claim_buf;
        end
      end else if (beat && in_snap) begin
        in_word <= in_word + 4'd1;
        if (in_word == LAST_WORD) begin
          in_snap <= 1'b0;
        end
      end
    end
  end

  // ====================================================================
  // Snapshot queue
  // ====================================================================

  // Two entries, because the ready register lags by one cycle and one
  // more beat can arrive after the queue is seen filling.
  logic [255:0] queue_data [2];
  logic [3:0]   queue_word [2];
  logic [1:0]   queue_buf  [2];
  logic [1:0]   queue_last;
  logic         queue_head;
  logic         queue_tail;
  logic [1:0]   queue_count_next;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_tail] <= snap_data;
      queue_word[queue_tail] <= snap_first ? 4'd0 : in_word;
      queue_buf[queue_tail]  <= claim ? claim_buf : in_buf;
      queue_last[queue_tail] <= !snap_first && in_word == LAST_WORD;
    end
  end

  assign queue_count_next = queue_count + 2'(queue_push) - 2'(queue_write);
  assign queue_head_last  = queue_last[queue_head];
  assign queue_head_buf   = queue_buf[queue_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
      queue_count <= '0;
    end else begin
      queue_head  <= queue_head ^ queue_write;
      queue_tail  <= queue_tail ^ queue_push;
      queue_count <= queue_count_next;
    end
  end

  // ====================================================================
  // Committed buffers
  // ====================================================================

  logic                last_beat;
  logic                commit;
  logic [1:0]          commit_buf;
  logic                fill_done;
  logic [BUFFERS-1:0]  fill_busy_next;
  logic [1:0]          current_next;
  logic                committed_valid_next;
  logic [BUFFERS-1:0]  free_next;
  logic                in_snap_next;

  // A snapshot counts from the handshake of its 15th beat. The switch is
  // made while that beat is in the input stage, so a descriptor taken in
  // the cycle after the handshake already binds to it, whether or not
  // the SRAM has the word yet. Loads wait for the fill instead.
  assign last_beat = beat && !snap_first && in_snap && in_word == LAST_WORD;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit <= 1'b0;
    end else begin
      commit <= last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (last_beat) begin
      commit_buf <= in_buf;
    end
  end

  assign fill_done            = queue_write && queue_head_last;
  assign current_next         = commit ? commit_buf : current;
  assign committed_valid_next = committed_valid || commit;
  assign in_snap_next         = beat ? (snap_first || (in_snap && in_word != LAST_WORD)) : in_snap;

  // The buffer that stops being current may take a reader in this very
  // cycle, so it does not count as free until the next one. That keeps
  // the descriptor inputs out of the snap_ready path.
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      fill_busy_next[b] = (fill_busy[b] || (claim && claim_buf == 2'(b))) && !(fill_done && queue_head_buf == 2'(b));
      free_next[b]      = !fill_busy_next[b]
                       && !(committed_valid && current == 2'(b))
                       && !(committed_valid_next && current_next == 2'(b))
                       && buf_readers[b] == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current         <= '0;
      committed_valid <= 1'b0;
      generation      <= '0;
      fill_busy       <= '0;
      snap_ready      <= 1'b0;
    end else begin
      current         <= current_next;
      committed_valid <= committed_valid_next;
      generation      <= generation + 4'(commit);
      fill_busy       <= fill_busy_next;
      snap_ready      <= queue_count_next < 2'd2 && (in_snap_next || free_next != '0);
    end
  end

  // ====================================================================
  // Committed SRAM port
  // ====================================================================

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_START,
    PHASE_PARALLEL,
    PHASE_STORE,
    PHASE_LOAD,
    PHASE_EMPTY,
    PHASE_FINISH
  } phase_t;

  phase_t     phase;
  logic [3:0] step;
  logic       snap_want;
  logic       load_want;
  logic       load_grant;
  logic       last_was_snap;

  // Snapshot writes and lane loads take turns when both are waiting
  assign snap_want   = queue_count != '0;
  assign load_want   = phase == PHASE_PARALLEL && job_load == LOAD_COMMITTED;
  assign load_grant  = load_want && (!snap_want || last_was_snap);
  assign queue_write = snap_want && !load_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_was_snap <= 1'b0;
    end else if (load_grant) begin
      last_was_snap <= 1'b0;
    end else if (queue_write) begin
      last_was_snap <= 1'b1;
    end
  end

  assign commit_w_en   = queue_write;
  assign commit_w_addr = {queue_head_buf, queue_word[queue_head]};
  assign commit_w_data = queue_data[queue_head];
  assign commit_r_en   = load_grant;
  assign commit_r_addr = {job_index, step};

  // ====================================================================
  // Job grant
  // ====================================================================

  logic [LANES-1:0] eligible;
  logic             grant;
  lane_t            pick;
  lane_t            last_lane;
  lane_t            candidate_lane;

  logic [3:0] buf_written;

  assign buf_written = {1'b0, ~fill_busy};

  read_before_fill : assert property (@(posedge clk) rst !== 1'b0 || commit_r_en !== 1'b1 || buf_written[commit_r_addr[5:4]] === 1'b1);

  // A committed load waits until its buffer holds all 15 words. An
  // end-set load waits for its slot, but the descriptor that re-allocated
  // a slot may still load the old contents.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      eligible[l] = job_req[l];
      if (job_ld[l] == LOAD_COMMITTED && !job_keep[l]) begin
        eligible[l] = job_req[l] && buf_written[job_ld_idx[l]];
      end
      if (job_ld[l] == LOAD_END_SET && !job_keep[l]) begin
        eligible[l] = job_req[l] && (slot_valid[job_ld_idx[l]] || slot_old_reader[job_ld_idx[l]]);
      end
    end
  end

  // Round robin from the lane after the last one served
  always_comb begin
    pick           = '0;
    candidate_lane = '0;
    for (int offset = LANES; offset >= 1; offset--) begin
      candidate_lane = lane_t'((int'(last_lane) + offset) % LANES);
      if (eligible[candidate_lane]) begin
        pick = candidate_lane;
      end
    end
  end

  // No grant in the ack cycle, while the served lane still holds job_req
  assign grant = phase == PHASE_IDLE && eligible != '0 && job_ack == '0;

  logic serial_load;

  assign serial_load = !job_keep_flops && job_load == LOAD_END_SET;

  // A lane sends its store alone, or with an init or committed load, and
  // an end-set load as a job of its own, so a job never stores to and
  // loads from the end-set SRAM at once.
  store_beside_end_set_load : assert property (@(posedge clk) rst !== 1'b0 || !(grant && job_st[pick] && job_ld[pick] == LOAD_END_SET));

  always_ff @(posedge clk) begin
    if (grant) begin
      job_lane       <= pick;
      job_load       <= job_ld[pick];
      job_index      <= job_ld_idx[pick];
      job_keep_flops <= job_keep[pick];
      job_store      <= job_st[pick];
      job_store_slot <= job_st_slot[pick];
      job_store_ok   <= job_st_ok[pick];
    end
  end

  // ====================================================================
  // Word issue
  // ====================================================================

  logic issue;
  logic issue_load;
  logic issue_store;
  logic issue_last;

  logic       read_valid;
  logic       read_load;
  logic       read_store;
  logic       read_last;
  logic [3:0] read_word;
  logic [1:0] read_source;
  logic       bus_valid;
  logic       bus_store;
  logic       bus_last;
  logic [3:0] bus_word;
  logic       write_store;
  logic [3:0] write_word;

  always_comb begin
    issue       = 1'b0;
    issue_load  = 1'b0;
    issue_store = 1'b0;
    issue_last  = step == LAST_WORD;
    case (phase)
      PHASE_PARALLEL: begin
        issue       = job_load == LOAD_INIT || load_grant;
        issue_load  = 1'b1;
        issue_store = job_store;
      end
      PHASE_STORE: begin
        issue       = 1'b1;
        issue_store = 1'b1;
      end
      PHASE_LOAD: begin
        issue      = 1'b1;
        issue_load = 1'b1;
      end
      PHASE_EMPTY: begin
        issue      = 1'b1;
        issue_last = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase     <= PHASE_IDLE;
      step      <= '0;
      last_lane <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          step <= '0;
          if (grant) begin
            last_lane <= pick;
            phase     <= PHASE_START;
          end
        end

        PHASE_START: begin
          if (!job_keep_flops && (job_load == LOAD_INIT || job_load == LOAD_COMMITTED)) begin
            phase <= PHASE_PARALLEL;
          end else if (job_store) begin
            phase <= PHASE_STORE;
          end else if (serial_load) begin
            phase <= PHASE_LOAD;
          end else begin
            phase <= PHASE_EMPTY;
          end
        end

        PHASE_PARALLEL, PHASE_LOAD: begin
          if (issue) begin
            step <= step + 4'd1;
            if (step == LAST_WORD) begin
              phase <= PHASE_FINISH;
            end
          end
        end

        PHASE_STORE: begin
          step <= step + 4'd1;
          if (step == LAST_WORD) begin
            phase <= PHASE_FINISH;
          end
        end

        PHASE_EMPTY: begin
          phase <= PHASE_FINISH;
        end

        PHASE_FINISH: begin
          if (job_done) begin
            phase <= PHASE_IDLE;
          end
        end

        default: phase <= PHASE_IDLE;
      endcase
    end
  end

  assign end_r_en   = issue && phase == PHASE_LOAD;
  assign end_r_addr = {job_index, step};

  // ====================================================================
  // Read stage
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid  <= 1'b0;
      read_load   <= 1'b0;
      read_store  <= 1'b0;
      read_last   <= 1'b0;
      read_word   <= '0;
      read_source <= '0;
    end else begin
      read_valid  <= issue;
      read_load   <= issue && issue_load;
      read_store  <= issue && issue_store;
      read_last   <= issue && issue_last;
      read_word   <= step;
      read_source <= job_load;
    end
  end

  assign init_word = read_word;

  // ====================================================================
  // Bus stage
  // ====================================================================

  // The load bus fans out to every lane, so it comes straight from flops.
  // On each step the lane shifts its set by one word, takes ld_data into
  // the tail with xfer_load and shows the old head on st_data.
  logic [255:0] load_word;

  always_comb begin
    case (read_source)
      LOAD_INIT:      load_word = init_data;
      LOAD_COMMITTED: load_word = commit_r_data;
      default:        load_word = end_r_data;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      ld_data <= load_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xfer_step <= '0;
      xfer_load <= 1'b0;
      bus_valid <= 1'b0;
      bus_store <= 1'b0;
      bus_last  <= 1'b0;
      bus_word  <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        xfer_step[l] <= (read_load || read_store) && job_lane == lane_t'(l);
      end
      xfer_load <= read_load;
      bus_valid <= read_valid;
      bus_store <= read_store;
      bus_last  <= read_last;
      bus_word  <= read_word;
    end
  end

  assign job_done = bus_valid && bus_last;

  // Ack and slot_ok
  logic done_ok;

  always_comb begin
    done_ok = 1'b1;
    if (job_load == LOAD_END_SET) begin
      done_ok = slot_good[job_index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_ack <= '0;
      slot_ok <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        job_ack[l] <= job_done && job_lane == lane_t'(l);
      end
      slot_ok <= job_done && done_ok;
    end
  end

  // ====================================================================
  // Store stage
  // ====================================================================

  logic [239:0] store_hold;

  always_ff @(posedge clk) begin
    if (bus_store) begin
      store_hold <= st_data[job_lane][239:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_store <= 1'b0;
      write_word  <= '0;
    end else begin
      write_store <= bus_store;
      write_word  <= bus_word;
    end
  end

  // Bits [255:240] are written as zero
  assign end_w_en   = write_store;
  assign end_w_addr = {job_store_slot, write_word};
  assign end_w_data = {16'd0, store_hold};

  assign store_last  = write_store && write_word == LAST_WORD;
  assign stored_slot = job_store_slot;
  assign stored_lane = job_lane;
  assign stored_ok   = job_store_ok;

endmodule
