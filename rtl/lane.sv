// ----------------------------------------------------------------------
// lane.sv   One estimator lane with its control
// ----------------------------------------------------------------------

module lane
  import re_pkg::*;
  import re_scan_pkg::*;
#(
  parameter int LANE_ID = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // writer side of the two buffers
  input  logic                 wr_en,
  input  logic                 wr_buf,
  input  logic [7:0]           wr_addr,
  input  logic [63:0]          wr_data,
  input  logic [1:0]           hdr_we,
  input  cand_hdr_t            hdr_in,
  output logic [1:0]           buf_free,

  // start-set jobs
  output logic                 job_req,
  output logic [1:0]           job_ld,
  output logic [1:0]           job_ld_idx,
  output logic                 job_keep,
  output logic                 job_st,
  output logic [1:0]           job_st_slot,
  output logic                 job_st_ok,
  input  logic                 job_ack,
  input  logic                 xfer_step,
  input  logic                 xfer_load,
  input  logic [255:0]         ld_data,
  output logic [255:0]         st_data,
  input  logic                 slot_ok_in,
  input  logic [NUM_SLOTS-1:0] slot_stored_by_lane,

  // result
  output logic                 res_valid,
  output result_t              res_data,
  input  logic                 res_take,
  output logic                 last_read,
  output logic                 idle
);

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_JOB,
    ST_DECIDE,
    ST_WALK,
    ST_OFFER
  } lane_state_t;

  lane_state_t state_q;

  // --------------------------------------------------------------------
  // Buffer headers
  // --------------------------------------------------------------------

  cand_hdr_t [1:0] hdr_q;
  logic [1:0]      complete_q;
  logic            cur_buf_q;
  logic            finish;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++)
      if (hdr_we[b])
        hdr_q[b] <= hdr_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      complete_q <= '0;
      cur_buf_q <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (hdr_we[b])
          complete_q[b] <= 1'b1;
        else if (finish && cur_buf_q == 1'(b))
          complete_q[b] <= 1'b0;
      end
      if (finish)
        cur_buf_q <= ~cur_buf_q;
    end
  end

  assign buf_free = ~complete_q;

  cand_hdr_t hdr;
  cand_hdr_t cand_q;
  logic      next_ready;
  logic      idle_state;

  assign hdr = hdr_q[cur_buf_q];
  assign next_ready = complete_q[cur_buf_q];

  // The candidate's own copy of its header keeps the buffer select out
  // of the sequencer and combiner paths.
  always_ff @(posedge clk) begin
    if (idle_state)
      cand_q <= hdr;
  end

  // --------------------------------------------------------------------
  // Start set of the next candidate
  // --------------------------------------------------------------------

  logic       store_pending_q;
  logic [1:0] store_slot_q;
  logic       store_ok_q;

  // the flops still hold what this lane last stored to flops_slot_q
  logic       flops_clean_q;
  logic [1:0] flops_slot_q;

  logic       no_source;
  logic       keep_flops;
  logic [1:0] load_kind;
  logic       plain_load;

  assign no_source = hdr.shape_bad | (hdr.start_kind == START_NONE);
  assign keep_flops = (hdr.start_kind == START_END_SET) & flops_clean_q
                    & (flops_slot_q == hdr.start_idx) & slot_stored_by_lane[hdr.start_idx];
  assign load_kind = hdr.start_kind;
  assign plain_load = ~no_source & ((hdr.start_kind == START_INIT) | (hdr.start_kind == START_COMMITTED));

  // --------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------

  logic       job_for_cand_q;
  logic       slot_checked_q;
  logic       start_bad_q;
  logic       uncodable;
  logic       walk_start;
  logic       sum_done_q;
  logic       final_sum;
  logic       comb_done;
  logic       offer;
  logic       offer_accept;
  logic       offer_no_start_q;
  logic       offer_uncodable_q;
  logic [COST_BITS-1:0] total;

  assign idle_state = (state_q == ST_IDLE);
  assign uncodable = ~cand_q.strips[0].cbf & ~cand_q.strips[1].cbf & ~cand_q.strips[2].cbf & ~cand_q.strips[3].cbf;
  assign walk_start = (state_q == ST_DECIDE) & ~start_bad_q & ~uncodable;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= ST_IDLE;
      job_req <= 1'b0;
      job_ld <= LOAD_NONE;
      job_ld_idx <= '0;
      job_keep <= 1'b0;
      job_st <= 1'b0;
      job_st_slot <= '0;
      job_st_ok <= 1'b0;
      job_for_cand_q <= 1'b0;
      slot_checked_q <= 1'b0;
      start_bad_q <= 1'b0;
      store_pending_q <= 1'b0;
      store_slot_q <= '0;
      store_ok_q <= 1'b0;
      flops_clean_q <= 1'b0;
      flops_slot_q <= '0;
      sum_done_q <= 1'b0;
      offer_no_start_q <= 1'b0;
      offer_uncodable_q <= 1'b0;
    end else begin
      case (state_q)

        ST_IDLE: begin
          job_ld <= LOAD_NONE;
          job_keep <= 1'b0;
          job_st <= 1'b0;
          job_ld_idx <= hdr.start_idx;
          job_st_slot <= store_slot_q;
          job_st_ok <= store_ok_q;
          slot_checked_q <= 1'b0;
          start_bad_q <= no_source;

          // store of the previous end set, with the next plain load if one is ready
          if (store_pending_q) begin
            job_req <= 1'b1;
            job_st <= 1'b1;
            job_for_cand_q <= next_ready & plain_load;
            if (next_ready && plain_load)
              job_ld <= load_kind;
            state_q <= ST_JOB;
          end else if (next_ready && no_source) begin
            state_q <= ST_DECIDE;
          end else if (next_ready) begin
            job_req <= 1'b1;
            job_for_cand_q <= 1'b1;
            job_ld <= load_kind;
            job_keep <= keep_flops;
            slot_checked_q <= (hdr.start_kind == START_END_SET);
            state_q <= ST_JOB;
          end
        end

        ST_JOB: begin
          if (job_ack) begin
            job_req <= 1'b0;
            if (job_st) begin
              store_pending_q <= 1'b0;
              flops_clean_q <= 1'b1;
              flops_slot_q <= job_st_slot;
            end
            if (job_ld != LOAD_NONE && !job_keep)
              flops_clean_q <= 1'b0;
            if (slot_checked_q && !slot_ok_in)
              start_bad_q <= 1'b1;
            state_q <= job_for_cand_q ? ST_DECIDE : ST_IDLE;
          end
        end

        ST_DECIDE: begin
          offer_no_start_q <= start_bad_q;
          offer_uncodable_q <= ~start_bad_q & uncodable;
          sum_done_q <= 1'b0;
          if (walk_start) begin
            flops_clean_q <= 1'b0;
            state_q <= ST_WALK;
          end else begin
            state_q <= ST_OFFER;
          end
        end

        ST_WALK: begin
          if (final_sum)
            sum_done_q <= 1'b1;
          if (offer_accept)
            state_q <= ST_IDLE;
        end

        ST_OFFER: begin
          if (offer_accept)
            state_q <= ST_IDLE;
        end

        default: state_q <= ST_IDLE;

      endcase

      // the end set is stored with ok = 0 after a candidate without a start set
      if (finish && cand_q.store_en) begin
        store_pending_q <= 1'b1;
        store_slot_q <= cand_q.store_slot;
        store_ok_q <= ~offer_no_start_q;
      end
    end
  end

  assign offer = ((state_q == ST_WALK) & (final_sum | sum_done_q) & comb_done) | (state_q == ST_OFFER);
  assign finish = offer & offer_accept;

  assign idle = idle_state & ~next_ready & ~store_pending_q;

  // --------------------------------------------------------------------
  // Result register, with one entry behind it
  // --------------------------------------------------------------------

  result_t offer_data;
  result_t pend_data_q;
  logic    pend_valid_q;
  logic    res_free;

  always_comb begin
    offer_data.tag = cand_q.tag;
    offer_data.no_start = offer_no_start_q;
    offer_data.tag_miss = cand_q.tag_miss;
    offer_data.uncodable = offer_uncodable_q;
    offer_data.malformed = cand_q.shape_bad | cand_q.truncated;
    offer_data.generation = cand_q.generation;
    if (offer_no_start_q)
      offer_data.cost = '0;
    else if (offer_uncodable_q)
      offer_data.cost = '1;
    else
      offer_data.cost = total;
  end

  assign res_free = ~res_valid | res_take;
  assign offer_accept = offer & (~pend_valid_q | res_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      pend_valid_q <= 1'b0;
    end else begin
      if (res_free) begin
        res_valid <= pend_valid_q | offer;
        pend_valid_q <= pend_valid_q & offer;
      end else if (offer && !pend_valid_q) begin
        pend_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (res_free) begin
      res_data <= pend_valid_q ? pend_data_q : offer_data;
      pend_data_q <= offer_data;
    end else if (offer && !pend_valid_q) begin
      pend_data_q <= offer_data;
    end
  end

  // --------------------------------------------------------------------
  // Lane clock gate
  // --------------------------------------------------------------------

  logic pipe_clk;

  clk_gate u_pipe_gate (
    .clk         (clk),
    .enable      (rst | (state_q == ST_DECIDE) | (state_q == ST_WALK)),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  // --------------------------------------------------------------------
  // Level buffers
  // --------------------------------------------------------------------

  logic             rd_en;
  logic [7:0]       rd_addr;
  logic [1:0][63:0] buf_data;

  for (genvar b = 0; b < 2; b++) begin : g_buf
    lvl_buf_ram u_ram (
      .clk    (clk),
      .rst    (rst),
      .w_en   (wr_en & (wr_buf == 1'(b))),
      .w_addr (wr_addr),
      .w_data (wr_data),
      .r_en   (rd_en & (cur_buf_q == 1'(b))),
      .r_addr (rd_addr),
      .r_data (buf_data[b])
    );
  end

  // --------------------------------------------------------------------
  // Sequencer and template unit
  // --------------------------------------------------------------------

  pos_rec_t rec;
  logic     seq_busy;

  lane_seq u_seq (
    .clk       (pipe_clk),
    .rst       (rst),
    .start     (walk_start),
    .hdr       (cand_q),
    .busy      (seq_busy),
    .walk_done (),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .last_read (last_read),
    .rec       (rec)
  );

  logic       pos_valid;
  logic       sig_en;
  logic       sig_bin;
  logic [5:0] sig_ctx;
  logic [4:0] gtx_ctx;
  logic       gt1_en;
  logic       gt1_bin;
  logic       par_en;
  logic       par_bin;
  logic       gt3_en;
  logic       gt3_bin;
  logic [6:0] byp_bits;
  logic       last_pos;

  lane_tpl u_tpl (
    .clk                   (pipe_clk),
    .rst                   (rst),
    .rd_data               (buf_data[cur_buf_q]),
    .rec                   (rec),
    .valid                 (pos_valid),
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
    .last_pos_of_candidate (last_pos),
    .strip                 (),
    .strip_end             ()
  );

  // --------------------------------------------------------------------
  // Context register file, costs and combiner
  // --------------------------------------------------------------------

  logic [3:0]       cost_en;
  logic [3:0][6:0]  cost_index;
  logic [3:0]       comb_en;
  logic [3:0][4:0]  comb_idx;
  logic [3:0]       comb_bin;
  logic [3:0]       comb_cost_en;
  logic [3:0][6:0]  comb_cost_index;
  logic [COST_BITS-1:0] comb_total;

  lane_ctx u_ctx (
    .clk        (clk),
    .pipe_clk   (pipe_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .pos_valid  (pos_valid),
    .sig_en     (sig_en),
    .sig_bin    (sig_bin),
    .sig_ctx    (sig_ctx),
    .gtx_ctx    (gtx_ctx),
    .gt1_en     (gt1_en),
    .gt1_bin    (gt1_bin),
    .par_en     (par_en),
    .par_bin    (par_bin),
    .gt3_en     (gt3_en),
    .gt3_bin    (gt3_bin),
    .cost_en    (cost_en),
    .cost_index (cost_index),
    .comb_en    (comb_en),
    .comb_idx   (comb_idx),
    .comb_bin   (comb_bin),
    .comb_cost_en    (comb_cost_en),
    .comb_cost_index (comb_cost_index),
    .xfer_step  (xfer_step),
    .xfer_load  (xfer_load),
    .ld_data    (ld_data),
    .st_data    (st_data)
  );

  lane_cost u_cost (
    .clk        (pipe_clk),
    .rst        (rst),
    .start      (walk_start),
    .pos_valid  (pos_valid),
    .byp_bits   (byp_bits),
    .last_pos   (last_pos),
    .bin_en     (cost_en),
    .bin_index  (cost_index),
    .comb_total (comb_total),
    .final_sum  (final_sum),
    .total      (total)
  );

  lane_comb u_comb (
    .clk         (pipe_clk),
    .rst         (rst),
    .start       (walk_start),
    .hdr         (cand_q),
    .bin_en      (comb_en),
    .bin_idx     (comb_idx),
    .bin_val     (comb_bin),
    .state_en    (comb_cost_en),
    .state_index (comb_cost_index),
    .done        (comb_done),
    .total       (comb_total)
  );

  // --------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------

  // A walk never starts on a buffer that the writer may still fill.
  walk_on_complete : assert property (@(posedge clk) disable iff (rst)
    !walk_start || (complete_q[cur_buf_q] && !seq_busy));

  // The strip-level bins end before the positions do, so the result is
  // ready 8 cycles after the last read.
  comb_in_time : assert property (@(posedge clk) disable iff (rst)
    !final_sum || comb_done);

  // flops_slot_q is read only together with flops_clean_q, so its value
  // before the first store is never used. That holds while flops_clean_q
  // rises only in the cycle after a store's ack loads flops_slot_q.
  clean_after_slot_load : assert property (@(posedge clk) disable iff (rst)
    !flops_clean_q || $past(flops_clean_q) || $past(state_q == ST_JOB && job_ack && job_st));

endmodule
