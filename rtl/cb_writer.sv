// ----------------------------------------------------------------------
// cb_writer.sv   Descriptor queue and level buffer writer
// ----------------------------------------------------------------------

module cb_writer
  import re_pkg::*;
  import re_scan_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  desc_valid,
  input  logic [63:0]           desc_data,
  output logic                  desc_ready,

  input  logic                  lvl_valid,
  input  logic                  lvl_first,
  input  logic [15:0]           lvl_tag,
  input  logic [127:0]          lvl_data,
  output logic                  lvl_ready,

  output logic                  bind_fire,
  output logic [1:0]            bind_src,
  output logic [15:0]           bind_start_tag,
  output logic [15:0]           bind_tag,
  output logic                  bind_keep,
  output logic                  bind_shape_bad,
  input  logic                  bind_stall,
  input  logic [1:0]            bind_kind,
  input  logic [1:0]            bind_idx,
  input  logic [3:0]            bind_gen,
  input  logic                  bind_tag_miss,
  input  logic [1:0]            bind_store_slot,

  output logic [LANES-1:0]      wr_en,
  output logic                  wr_buf,
  output logic [7:0]            wr_addr,
  output logic [63:0]           wr_data,
  output logic [LANES-1:0][1:0] hdr_we,
  output cand_hdr_t             hdr_out,
  input  logic [LANES-1:0][1:0] buf_free,

  output logic                  lvl_framing_error_set
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // Candidate fields carried from acceptance to the header
  typedef struct packed {
    logic [15:0] tag;
    logic [2:0]  log2_width;
    logic [2:0]  log2_height;
    logic        split_vertical;
    logic        dep_quant;
    logic        sign_hiding;
    logic [1:0]  start_kind;
    logic [1:0]  start_idx;
    logic [3:0]  generation;
    logic        tag_miss;
    logic        shape_bad;
    logic        store_en;
    logic [1:0]  store_slot;
  } entry_t;

  // Level beat as taken from the pins
  typedef struct packed {
    logic         first;
    logic [15:0]  tag;
    logic [127:0] data;
  } beat_t;

  // ====================================================================
  // Descriptor input stage
  // ====================================================================

  // One register at the pins, and the bind in the next cycle. desc_ready
  // is low in the cycle after a handshake, while the queue could fill and
  // while the slot state holds binding, so the bind never has to wait.
  logic [41:0] desc_bits;
  desc_t       desc_head;
  logic        desc_held;
  logic        desc_room;
  logic        desc_push;
  logic        queue_room_next;

  assign desc_ready = desc_room & !bind_stall & !rst;
  assign desc_push  = desc_valid & desc_ready;
  assign desc_head  = desc_t'({22'd0, desc_bits});

  always_ff @(posedge clk) begin
    if (desc_push) begin
      desc_bits <= desc_data[41:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_held <= 1'b0;
      desc_room <= 1'b1;
    end else begin
      desc_held <= desc_push;
      desc_room <= !desc_push && queue_room_next;
    end
  end

  // ====================================================================
  // Binding and descriptor queue
  // ====================================================================

  entry_t                   queue [4];
  logic [1:0]               queue_wr_ptr;
  logic [1:0]               queue_rd_ptr;
  logic [2:0]               queue_count;
  logic                     queue_full;
  logic                     queue_pop;
  entry_t                   queue_head;
  entry_t                   bound;

  assign bind_src       = desc_head.start_src;
  assign bind_start_tag = desc_head.start_tag;
  assign bind_tag       = desc_head.tag;
  assign bind_keep      = desc_head.keep_end_set;
  assign bind_shape_bad = (desc_head.log2_width_m2 == 2'd0) && (desc_head.log2_height_m2 == 2'd0);

  assign bind_fire = desc_held && !rst;

  bind_while_stalled : assert property (@(posedge clk) rst !== 1'b0 || bind_fire !== 1'b1 || bind_stall === 1'b0);
  bind_into_full     : assert property (@(posedge clk) rst !== 1'b0 || bind_fire !== 1'b1 || queue_full === 1'b0);

  always_comb begin
    bound.tag            = desc_head.tag;
    bound.log2_width     = {1'b0, desc_head.log2_width_m2} + 3'd2;
    bound.log2_height    = {1'b0, desc_head.log2_height_m2} + 3'd2;
    bound.split_vertical = desc_head.split_vertical;
    bound.dep_quant      = desc_head.dep_quant;
    bound.sign_hiding    = desc_head.sign_hiding;
    bound.start_kind     = bind_kind;
    bound.start_idx      = bind_idx;
    bound.generation     = bind_gen;
    bound.tag_miss       = bind_tag_miss;
    bound.shape_bad      = bind_shape_bad;
    bound.store_en       = desc_head.keep_end_set;
    bound.store_slot     = bind_store_slot;
  end

  always_ff @(posedge clk) begin
    if (bind_fire) begin
      queue[queue_wr_ptr] <= bound;
    end
  end

  assign queue_room_next = (queue_count + 3'(bind_fire) - 3'(queue_pop)) != 3'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wr_ptr <= 2'd0;
      queue_rd_ptr <= 2'd0;
      queue_count  <= 3'd0;
      queue_full   <= 1'b0;
    end else begin
      queue_wr_ptr <= queue_wr_ptr + 2'(bind_fire);
      queue_rd_ptr <= queue_rd_ptr + 2'(queue_pop);
      queue_count  <= queue_count + 3'(bind_fire) - 3'(queue_pop);
      queue_full   <= !queue_room_next;
    end
  end

  assign queue_head = queue[queue_rd_ptr];

  // ====================================================================
  // Level input stage
  // ====================================================================

  // One register at the pins, refilled while the high half of the
  // previous beat is written, which gives one beat every two cycles.
  beat_t beat;
  logic  beat_valid;
  logic  beat_room;
  logic  beat_push;
  logic  beat_pop;
  logic  beat_valid_next;

  assign lvl_ready       = beat_room & !rst;
  assign beat_push       = lvl_valid & lvl_ready;
  assign beat_valid_next = beat_push | (beat_valid & !beat_pop);

  always_ff @(posedge clk) begin
    if (beat_push) begin
      beat.first <= lvl_first;
      beat.tag   <= lvl_tag;
      beat.data  <= lvl_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_room  <= 1'b1;
    end else begin
      beat_valid <= beat_valid_next;
      beat_room  <= !beat_valid_next;
    end
  end

  // ====================================================================
  // Lane buffer choice
  // ====================================================================

  logic [LANES-1:0][1:0] free_seen;
  logic [LANES-1:0][1:0] writing;
  logic [LANES-1:0][1:0] closing;
  logic [LANES-1:0][1:0] avail;
  logic [LANES-1:0]      next_buf;
  logic                  choice_ok;
  logic [LANE_BITS-1:0]  choice_lane;
  logic                  choice_buf;

  // A buffer stays reserved from its choice until the lane has shown it
  // busy after the header, because buf_free reacts a few cycles late.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_seen <= '0;
    end else begin
      free_seen <= buf_free;
    end
  end

  assign avail = free_seen & ~writing & ~closing;

  always_comb begin
    choice_ok   = 1'b0;
    choice_lane = '0;
    choice_buf  = 1'b0;

    // Lowest lane with both buffers free
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (avail[lane] == 2'b11) begin
        choice_ok   = 1'b1;
        choice_lane = LANE_BITS'(lane);
      end
    end

    // Else lowest lane whose next buffer is free
    if (!choice_ok) begin
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (avail[lane][next_buf[lane]]) begin
          choice_ok   = 1'b1;
          choice_lane = LANE_BITS'(lane);
        end
      end
    end

    choice_buf = next_buf[choice_lane];
  end

  // ====================================================================
  // Packet writer
  // ====================================================================

  typedef enum logic [1:0] {
    HUNT,
    WRITE,
    FILL,
    DISCARD
  } state_t;

  state_t               state;
  state_t               state_next;
  entry_t               current;
  logic [LANE_BITS-1:0] current_lane;
  logic                 current_buf;
  logic [7:0]           word_index;
  logic [7:0]           last_word;
  logic                 high_half;
  logic [63:0]          held_half;
  logic                 truncated;

  logic                 start_packet;
  logic                 word_write;
  logic [63:0]          word_data;
  logic                 end_packet;
  logic                 framing_error;
  logic                 pending_valid;
  logic [LANE_BITS-1:0] pending_lane;
  logic                 pending_buf;
  logic                 total_done;
  logic                 tag_match;
  logic                 at_last_word;

  assign tag_match    = beat.tag == queue_head.tag;
  assign at_last_word = word_index == last_word;

  always_comb begin
    state_next    = state;
    beat_pop      = 1'b0;
    queue_pop     = 1'b0;
    start_packet  = 1'b0;
    word_write    = 1'b0;
    word_data     = beat.data[63:0];
    end_packet    = 1'b0;
    framing_error = 1'b0;

    case (state)
      HUNT: begin
        if (beat_valid && !beat.first) begin
          beat_pop      = 1'b1;
          framing_error = 1'b1;
        end else if (beat_valid && queue_count != 3'd0) begin
          if (!tag_match) begin
            beat_pop      = 1'b1;
            framing_error = 1'b1;
            state_next    = DISCARD;
          end else if (choice_ok) begin
            beat_pop     = 1'b1;
            queue_pop    = 1'b1;
            start_packet = 1'b1;
            word_write   = 1'b1;
            state_next   = WRITE;
          end
        end
      end

      WRITE: begin
        if (high_half) begin
          word_data = held_half;
          if (!at_last_word) begin
            word_write = 1'b1;
          end else if (!pending_valid) begin
            word_write = 1'b1;
            end_packet = 1'b1;
            state_next = HUNT;
          end
        end else if (beat_valid && beat.first) begin
          framing_error = 1'b1;
          state_next    = FILL;
        end else if (beat_valid) begin
          beat_pop   = 1'b1;
          word_write = 1'b1;
        end
      end

      // The early first beat stays in the input stage for the next packet.
      FILL: begin
        word_data = '0;
        if (!at_last_word) begin
          word_write = 1'b1;
        end else if (!pending_valid) begin
          word_write = 1'b1;
          end_packet = 1'b1;
          state_next = HUNT;
        end
      end

      DISCARD: begin
        if (beat_valid && beat.first) begin
          state_next = HUNT;
        end else if (beat_valid) begin
          beat_pop = 1'b1;
        end
      end

      default: begin
        state_next = HUNT;
      end
    endcase
  end

  // Packet state
  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= HUNT;
      high_half <= 1'b0;
      truncated <= 1'b0;
    end else begin
      state <= state_next;

      if (start_packet) begin
        high_half <= 1'b1;
      end else if (state == WRITE && word_write) begin
        high_half <= !high_half;
      end

      if (start_packet) begin
        truncated <= 1'b0;
      end else if (state == WRITE && state_next == FILL) begin
        truncated <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_packet) begin
      current      <= queue_head;
      current_lane <= choice_lane;
      current_buf  <= choice_buf;
      last_word    <= 8'((9'd1 << ({1'b0, queue_head.log2_width} + {1'b0, queue_head.log2_height} - 4'd2)) - 9'd1);
    end

    if (beat_pop && (state == HUNT || state == WRITE)) begin
      held_half <= beat.data[127:64];
    end

    if (start_packet) begin
      word_index <= 8'd1;
    end else if (word_write) begin
      word_index <= word_index + 8'd1;
    end
  end

  // Buffer reservations
  always_ff @(posedge clk) begin
    if (rst) begin
      next_buf <= '0;
      writing  <= '0;
    end else begin
      if (start_packet) begin
        next_buf[choice_lane]             <= !choice_buf;
        writing[choice_lane][choice_buf]  <= 1'b1;
      end
      if (total_done) begin
        writing[pending_lane][pending_buf] <= 1'b0;
      end
    end
  end

  // ====================================================================
  // Buffer write port
  // ====================================================================

  logic [LANE_BITS-1:0] write_lane;
  logic                 write_buf;

  assign write_lane = start_packet ? choice_lane : current_lane;
  assign write_buf  = start_packet ? choice_buf : current_buf;

  // Word stage, also the head of the summary pipeline
  logic       word_valid;
  logic       word_first;
  logic       word_last;
  logic [2:0] word_log2_width;
  logic [2:0] word_log2_height;
  logic       word_split;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en      <= '0;
      word_valid <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        wr_en[lane] <= word_write && (write_lane == LANE_BITS'(lane));
      end
      word_valid <= word_write;
    end
  end

  always_ff @(posedge clk) begin
    if (word_write) begin
      wr_buf           <= write_buf;
      wr_addr          <= start_packet ? 8'd0 : word_index;
      wr_data          <= word_data;
      word_first       <= start_packet;
      word_last        <= end_packet;
      word_log2_width  <= start_packet ? queue_head.log2_width : current.log2_width;
      word_log2_height <= start_packet ? queue_head.log2_height : current.log2_height;
      word_split       <= start_packet ? queue_head.split_vertical : current.split_vertical;
    end
  end

  // Framing error pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      lvl_framing_error_set <= 1'b0;
    end else begin
      lvl_framing_error_set <= framing_error;
    end
  end

  // ====================================================================
  // Strip summary
  // ====================================================================

  // Stage 1: strip and strip coordinates of the four levels
  logic [2:0]      split_log2_width;
  logic [2:0]      split_log2_height;
  logic [5:0]      split_size;
  logic [5:0]      split_shape;
  logic [9:0]      raster;
  logic [4:0]      row;
  logic [4:0]      column;

  logic            geo_valid;
  logic            geo_first;
  logic            geo_last;
  logic [2:0]      geo_log2_sw;
  logic [2:0]      geo_log2_sh;
  logic [2:0]      geo_log2_sbw;
  logic [2:0]      geo_log2_sbh;
  logic [3:0]      geo_nonzero;
  logic [3:0][1:0] geo_strip;
  logic [3:0][4:0] geo_x;
  logic [3:0][4:0] geo_y;

  assign split_log2_width  = word_log2_width;
  assign split_log2_height = word_log2_height;
  assign split_size        = strip_size(split_log2_width, split_log2_height, word_split);
  assign split_shape       = cg_shape(split_size[5:3], split_size[2:0]);
  assign raster            = {wr_addr, 2'b00};
  assign row               = 5'(raster >> split_log2_width);
  assign column            = 5'(raster) & 5'((6'd1 << split_log2_width) - 6'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      geo_valid <= 1'b0;
    end else begin
      geo_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    geo_first    <= word_first;
    geo_last     <= word_last;
    geo_log2_sw  <= split_size[5:3];
    geo_log2_sh  <= split_size[2:0];
    geo_log2_sbw <= split_shape[5:3];
    geo_log2_sbh <= split_shape[2:0];

    for (int j = 0; j < 4; j++) begin
      geo_nonzero[j] <= wr_data[16*j +: 16] != 16'd0;
      if (word_split) begin
        geo_strip[j] <= 2'((column + 5'(j)) >> split_size[5:3]);
        geo_x[j]     <= (column + 5'(j)) & 5'((6'd1 << split_size[5:3]) - 6'd1);
        geo_y[j]     <= row;
      end else begin
        geo_strip[j] <= 2'(row >> split_size[2:0]);
        geo_x[j]     <= column + 5'(j);
        geo_y[j]     <= row & 5'((6'd1 << split_size[2:0]) - 6'd1);
      end
    end
  end

  // Stage 2: CG and position within the CG. The scan's shape terms are
  // registered here, because from the sizes they made the longest path of
  // the block in stage 3 (group_log2_cols to scan_index, +2.1 ps at SS in
  // run R19).
  logic            group_valid;
  logic            group_first;
  logic            group_last;
  diag_shape_t     group_cg_shape;
  diag_shape_t     group_sb_shape;
  logic [3:0]      group_nonzero;
  logic [3:0][1:0] group_strip;
  logic [3:0][3:0] group_cx;
  logic [3:0][3:0] group_cy;
  logic [3:0][3:0] group_px;
  logic [3:0][3:0] group_py;
  logic [3:0][4:0] group_x;
  logic [3:0][4:0] group_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= geo_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_first     <= geo_first;
    group_last      <= geo_last;
    group_cg_shape  <= diag_shape(geo_log2_sw - geo_log2_sbw, geo_log2_sh - geo_log2_sbh);
    group_sb_shape  <= diag_shape(geo_log2_sbw, geo_log2_sbh);
    group_nonzero   <= geo_nonzero;
    group_strip     <= geo_strip;
    group_x         <= geo_x;
    group_y         <= geo_y;

    for (int j = 0; j < 4; j++) begin
      group_cx[j] <= 4'(geo_x[j] >> geo_log2_sbw);
      group_cy[j] <= 4'(geo_y[j] >> geo_log2_sbh);
      group_px[j] <= 4'(geo_x[j] & ((5'd1 << geo_log2_sbw) - 5'd1));
      group_py[j] <= 4'(geo_y[j] & ((5'd1 << geo_log2_sbh) - 5'd1));
    end
  end

  // Stage 3: scan index of each level
  logic            scan_valid;
  logic            scan_first;
  logic            scan_last;
  logic [3:0]      scan_nonzero;
  logic [3:0][1:0] scan_strip;
  logic [3:0][7:0] scan_index;
  logic [3:0][4:0] scan_x;
  logic [3:0][4:0] scan_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    scan_first   <= group_first;
    scan_last    <= group_last;
    scan_nonzero <= group_nonzero;
    scan_strip   <= group_strip;
    scan_x       <= group_x;
    scan_y       <= group_y;

    for (int j = 0; j < 4; j++) begin
      scan_index[j][7:4] <= shape_index(group_cg_shape, group_cx[j], group_cy[j]);
      scan_index[j][3:0] <= shape_index(group_sb_shape, group_px[j], group_py[j]);
    end
  end

  // Stage 4: last position and CG map of each strip within the word
  strip_info_t [3:0] word_info;
  strip_info_t [3:0] merge_info;
  logic              merge_valid;
  logic              merge_first;
  logic              merge_last;

  function automatic strip_info_t later(input strip_info_t a, input strip_info_t b);
    later = (b.cbf && (!a.cbf || b.last_scan > a.last_scan)) ? b : a;
    later.cbf    = a.cbf | b.cbf;
    later.cg_map = a.cg_map | b.cg_map;
  endfunction

  strip_info_t [3:0][3:0] level_info;
  strip_info_t [3:0][1:0] pair_info;

  // Pairwise reduction keeps the compare chain two deep
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        level_info[k][j] = '0;
        if (scan_nonzero[j] && scan_strip[j] == 2'(k)) begin
          level_info[k][j].cbf                        = 1'b1;
          level_info[k][j].last_scan                  = scan_index[j];
          level_info[k][j].last_x                     = scan_x[j];
          level_info[k][j].last_y                     = scan_y[j];
          level_info[k][j].cg_map[scan_index[j][7:4]] = 1'b1;
        end
      end
      pair_info[k][0] = later(level_info[k][0], level_info[k][1]);
      pair_info[k][1] = later(level_info[k][2], level_info[k][3]);
      word_info[k]    = later(pair_info[k][0], pair_info[k][1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= scan_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_first <= scan_first;
    merge_last  <= scan_last;
    merge_info  <= word_info;
  end

  // Stage 5: packet totals
  strip_info_t [3:0] total;

  always_ff @(posedge clk) begin
    if (rst) begin
      total_done <= 1'b0;
    end else begin
      total_done <= merge_valid && merge_last;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      for (int k = 0; k < 4; k++) begin
        total[k] <= merge_first ? merge_info[k] : later(total[k], merge_info[k]);
      end
    end
  end

  // ====================================================================
  // Header
  // ====================================================================

  entry_t               pending;
  logic                 pending_truncated;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (end_packet) begin
      pending_valid <= 1'b1;
    end else if (total_done) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (end_packet) begin
      pending           <= current;
      pending_lane      <= current_lane;
      pending_buf       <= current_buf;
      pending_truncated <= truncated;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_we  <= '0;
      closing <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int buffer = 0; buffer < 2; buffer++) begin
          hdr_we[lane][buffer] <= total_done && pending_lane == LANE_BITS'(lane) && pending_buf == 1'(buffer);
          if (total_done && pending_lane == LANE_BITS'(lane) && pending_buf == 1'(buffer)) begin
            closing[lane][buffer] <= 1'b1;
          end else if (!free_seen[lane][buffer]) begin
            closing[lane][buffer] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (total_done) begin
      hdr_out.tag            <= pending.tag;
      hdr_out.log2_width     <= pending.log2_width;
      hdr_out.log2_height    <= pending.log2_height;
      hdr_out.split_vertical <= pending.split_vertical;
      hdr_out.dep_quant      <= pending.dep_quant;
      hdr_out.sign_hiding    <= pending.sign_hiding;
      hdr_out.start_kind     <= pending.start_kind;
      hdr_out.start_idx      <= pending.start_idx;
      hdr_out.generation     <= pending.generation;
      hdr_out.tag_miss       <= pending.tag_miss;
      hdr_out.shape_bad      <= pending.shape_bad;
      hdr_out.truncated      <= pending_truncated;
      hdr_out.store_en       <= pending.store_en;
      hdr_out.store_slot     <= pending.store_slot;
      hdr_out.strips         <= pending.shape_bad ? '0 : total;
    end
  end

endmodule
