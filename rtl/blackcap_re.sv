// ----------------------------------------------------------------------
// blackcap_re.sv   Blackcap-RE top level
// ----------------------------------------------------------------------

module blackcap_re
  import re_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,

  input  logic         lvl_valid,
  output logic         lvl_ready,
  input  logic         lvl_first,
  input  logic [15:0]  lvl_tag,
  input  logic [127:0] lvl_data,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic         snap_valid,
  output logic         snap_ready,
  input  logic         snap_first,
  input  logic [255:0] snap_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [24:0]  scan_in,
  output logic [24:0]  scan_out
);

  // ====================================================================
  // Resets
  // ====================================================================

  logic rst;
  logic rst_fab;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  reset_sync u_fab_reset (
    .clk       (clk_fab),
    .rst_n     (rst_fab_n),
    .test_mode (test_mode),
    .rst       (rst_fab)
  );

  // Chains are stitched in layout
  assign scan_out = '0;

  // ====================================================================
  // Writer
  // ====================================================================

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
  cand_hdr_t             hdr;
  logic [LANES-1:0][1:0] buf_free;
  logic                  lvl_framing_error_set;

  cb_writer #(
    .LANES (LANES)
  ) u_cb_writer (
    .clk                   (clk_core),
    .rst                   (rst),
    .desc_valid            (desc_valid),
    .desc_data             (desc_data),
    .desc_ready            (desc_ready),
    .lvl_valid             (lvl_valid),
    .lvl_first             (lvl_first),
    .lvl_tag               (lvl_tag),
    .lvl_data              (lvl_data),
    .lvl_ready             (lvl_ready),
    .bind_fire             (bind_fire),
    .bind_src              (bind_src),
    .bind_start_tag        (bind_start_tag),
    .bind_tag              (bind_tag),
    .bind_keep             (bind_keep),
    .bind_shape_bad        (bind_shape_bad),
    .bind_stall            (bind_stall),
    .bind_kind             (bind_kind),
    .bind_idx              (bind_idx),
    .bind_gen              (bind_gen),
    .bind_tag_miss         (bind_tag_miss),
    .bind_store_slot       (bind_store_slot),
    .wr_en                 (wr_en),
    .wr_buf                (wr_buf),
    .wr_addr               (wr_addr),
    .wr_data               (wr_data),
    .hdr_we                (hdr_we),
    .hdr_out               (hdr),
    .buf_free              (buf_free),
    .lvl_framing_error_set (lvl_framing_error_set)
  );

  // ====================================================================
  // Lanes
  // ====================================================================

  logic [LANES-1:0]                 job_req;
  logic [LANES-1:0][1:0]            job_ld;
  logic [LANES-1:0][1:0]            job_ld_idx;
  logic [LANES-1:0]                 job_keep;
  logic [LANES-1:0]                 job_st;
  logic [LANES-1:0][1:0]            job_st_slot;
  logic [LANES-1:0]                 job_st_ok;
  logic [LANES-1:0]                 job_ack;
  logic                             slot_ok;
  logic [LANES-1:0]                 xfer_step;
  logic                             xfer_load;
  logic [255:0]                     ld_data;
  logic [LANES-1:0][255:0]          st_data;
  logic [LANES-1:0][NUM_SLOTS-1:0]  slot_stored_by_lane;

  logic [LANES-1:0]                 lane_res_valid;
  result_t [LANES-1:0]              lane_res_data;
  logic [LANES-1:0]                 lane_res_take;
  logic [LANES-1:0]                 last_read;
  logic [LANES-1:0]                 lane_idle;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane #(
      .LANE_ID (lane)
    ) u_lane (
      .clk                 (clk_core),
      .rst                 (rst),
      .scan_en             (scan_en),
      .wr_en               (wr_en[lane]),
      .wr_buf              (wr_buf),
      .wr_addr             (wr_addr),
      .wr_data             (wr_data),
      .hdr_we              (hdr_we[lane]),
      .hdr_in              (hdr),
      .buf_free            (buf_free[lane]),
      .job_req             (job_req[lane]),
      .job_ld              (job_ld[lane]),
      .job_ld_idx          (job_ld_idx[lane]),
      .job_keep            (job_keep[lane]),
      .job_st              (job_st[lane]),
      .job_st_slot         (job_st_slot[lane]),
      .job_st_ok           (job_st_ok[lane]),
      .job_ack             (job_ack[lane]),
      .xfer_step           (xfer_step[lane]),
      .xfer_load           (xfer_load),
      .ld_data             (ld_data),
      .st_data             (st_data[lane]),
      .slot_ok_in          (slot_ok),
      .slot_stored_by_lane (slot_stored_by_lane[lane]),
      .res_valid           (lane_res_valid[lane]),
      .res_data            (lane_res_data[lane]),
      .res_take            (lane_res_take[lane]),
      .last_read           (last_read[lane]),
      .idle                (lane_idle[lane])
    );
  end

  // ====================================================================
  // Context sets
  // ====================================================================

  logic         snap_room;
  logic         snap_framing_error_set;
  logic         init_valid;
  logic         init_in_use;
  logic         committed_valid;
  logic [3:0]   generation;
  logic [3:0]   init_word;
  logic [255:0] init_data;

  snap_mgr #(
    .LANES (LANES)
  ) u_snap_mgr (
    .clk                    (clk_core),
    .rst                    (rst),
    .snap_valid             (snap_valid),
    .snap_first             (snap_first),
    .snap_data              (snap_data),
    .snap_ready             (snap_room),
    .snap_framing_error_set (snap_framing_error_set),
    .bind_fire              (bind_fire),
    .bind_src               (bind_src),
    .bind_start_tag         (bind_start_tag),
    .bind_tag               (bind_tag),
    .bind_keep              (bind_keep),
    .bind_shape_bad         (bind_shape_bad),
    .bind_stall             (bind_stall),
    .bind_kind              (bind_kind),
    .bind_idx               (bind_idx),
    .bind_gen               (bind_gen),
    .bind_tag_miss          (bind_tag_miss),
    .bind_store_slot        (bind_store_slot),
    .init_valid             (init_valid),
    .init_in_use            (init_in_use),
    .committed_valid        (committed_valid),
    .generation             (generation),
    .init_word              (init_word),
    .init_data              (init_data),
    .job_req                (job_req),
    .job_ld                 (job_ld),
    .job_ld_idx             (job_ld_idx),
    .job_keep               (job_keep),
    .job_st                 (job_st),
    .job_st_slot            (job_st_slot),
    .job_st_ok              (job_st_ok),
    .job_ack                (job_ack),
    .slot_ok                (slot_ok),
    .xfer_step              (xfer_step),
    .xfer_load              (xfer_load),
    .ld_data                (ld_data),
    .st_data                (st_data),
    .slot_stored_by_lane    (slot_stored_by_lane)
  );

  assign snap_ready = snap_room & !rst;

  // ====================================================================
  // Register access
  // ====================================================================

  logic        br_start;
  logic        br_write;
  logic [11:0] br_addr;
  logic [31:0] br_wdata;
  logic        br_done;
  logic        br_error;
  logic [31:0] br_rdata;
  logic        core_in_reset;
  logic        req_valid;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        resp_valid;
  logic        resp_error;
  logic [31:0] resp_rdata;

  ahb_slave u_ahb_slave (
    .clk           (clk_fab),
    .rst           (rst_fab),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hready        (ahb_hready),
    .hwdata        (ahb_hwdata),
    .hrdata        (ahb_hrdata),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .br_start      (br_start),
    .br_write      (br_write),
    .br_addr       (br_addr),
    .br_wdata      (br_wdata),
    .br_done       (br_done),
    .br_error      (br_error),
    .br_rdata      (br_rdata),
    .core_in_reset (core_in_reset)
  );

  ahb_bridge u_ahb_bridge (
    .clk_fab           (clk_fab),
    .rst_fab           (rst_fab),
    .fab_start         (br_start),
    .fab_write         (br_write),
    .fab_addr          (br_addr),
    .fab_wdata         (br_wdata),
    .fab_done          (br_done),
    .fab_error         (br_error),
    .fab_rdata         (br_rdata),
    .fab_core_in_reset (core_in_reset),
    .clk_core          (clk_core),
    .rst_core          (rst),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .resp_valid        (resp_valid),
    .resp_error        (resp_error),
    .resp_rdata        (resp_rdata)
  );

  reg_bank u_reg_bank (
    .clk                    (clk_core),
    .rst                    (rst),
    .req_valid              (req_valid),
    .req_write              (req_write),
    .req_addr               (req_addr),
    .req_wdata              (req_wdata),
    .resp_valid             (resp_valid),
    .resp_error             (resp_error),
    .resp_rdata             (resp_rdata),
    .lvl_framing_error_set  (lvl_framing_error_set),
    .snap_framing_error_set (snap_framing_error_set),
    .init_in_use            (init_in_use),
    .committed_valid        (committed_valid),
    .generation             (generation),
    .init_valid             (init_valid),
    .init_word              (init_word),
    .init_data              (init_data)
  );

  // ====================================================================
  // Results
  // ====================================================================

  res_arb #(
    .LANES (LANES)
  ) u_res_arb (
    .clk            (clk_core),
    .rst            (rst),
    .res_valid_lane (lane_res_valid),
    .res_data_lane  (lane_res_data),
    .res_take       (lane_res_take),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready)
  );

  // ====================================================================
  // Latency check
  // ====================================================================

  // A lane's result leaves in order, so the first result that the lane
  // produces after its last_read pulse belongs to that candidate. The
  // bookkeeping below feeds only the assertion and is removed in
  // synthesis.
  logic [LANES-1:0]      check_armed;
  logic [LANES-1:0]      check_produced;
  logic [LANES-1:0]      check_ready_held;
  logic [LANES-1:0]      check_crowded;
  logic [LANES-1:0][4:0] check_age;
  logic [LANES-1:0]      lane_res_valid_last;
  logic [LANES-1:0]      lane_res_take_last;
  logic [LANES-1:0]      new_result;

  assign new_result = lane_res_valid & (~lane_res_valid_last | lane_res_take_last);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      check_armed         <= '0;
      lane_res_valid_last <= '0;
      lane_res_take_last  <= '0;
    end else begin
      lane_res_valid_last <= lane_res_valid;
      lane_res_take_last  <= lane_res_take;
      for (int lane = 0; lane < LANES; lane++) begin
        if (last_read[lane]) begin
          check_armed[lane]      <= 1'b1;
          check_produced[lane]   <= 1'b0;
          check_ready_held[lane] <= res_ready;
          check_crowded[lane]    <= 1'b0;
          check_age[lane]        <= 5'd1;
        end else if (check_armed[lane]) begin
          if (lane_res_take[lane] && (check_produced[lane] || new_result[lane])) begin
            check_armed[lane] <= 1'b0;
          end
          if (new_result[lane]) begin
            check_produced[lane] <= 1'b1;
          end
          if (!res_ready) begin
            check_ready_held[lane] <= 1'b0;
          end
          if ((check_produced[lane] || new_result[lane]) && (lane_res_valid & ~(LANES'(1) << lane)) != '0) begin
            check_crowded[lane] <= 1'b1;
          end
          if (check_age[lane] != 5'd31) begin
            check_age[lane] <= check_age[lane] + 5'd1;
          end
        end
      end
    end
  end

  // A take at age N loads res_data N edges after the SRAM read of the
  // last coefficient, so the limits are 12, and 9 for a result that
  // found no other lane's result waiting.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_latency
    latency_worst : assert property (
      @(posedge clk_core) disable iff (rst)
      (check_armed[lane] && !last_read[lane] && check_ready_held[lane] && res_ready) |-> (check_age[lane] <= 5'd12)
    );

    latency_alone : assert property (
      @(posedge clk_core) disable iff (rst)
      (check_armed[lane] && !last_read[lane] && check_ready_held[lane] && res_ready && lane_res_take[lane] &&
       (check_produced[lane] || new_result[lane]) && !check_crowded[lane] &&
       (lane_res_valid & ~(LANES'(1) << lane)) == '0) |-> (check_age[lane] <= 5'd9)
    );
  end

endmodule
