// ----------------------------------------------------------------------
// lane_seq.sv   Strip, group and position walk of a lane
// ----------------------------------------------------------------------

module lane_seq
  import re_pkg::*;
  import re_scan_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  input  logic       start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cand_hdr_t  hdr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic       busy,
  output logic       walk_done,

  output logic       rd_en,
  output logic [7:0] rd_addr,
  output logic       last_read,

  output pos_rec_t   rec
);

  // highest coded group below group; group 0 always counts as coded
  function automatic logic [3:0] group_below(input logic [15:0] map,
                                             input logic [3:0]  group);
    logic [15:0] below;
    below = (map | 16'h0001) & ((16'h0001 << group) - 16'h0001);
    group_below = 4'd0;
    for (int j = 1; j < 16; j++)
      if (below[j])
        group_below = 4'(j);
  endfunction

  // Shapes are fixed for a candidate, so each shape's scan folds to a
  // small table and a registered one-hot select picks it. This keeps the
  // variable-shape arithmetic of the scan functions off the walk paths.
  function automatic logic [14:0] shape_select(input logic [2:0] log2_w,
                                               input logic [2:0] log2_h);
    int shape;
    shape = 0;
    shape_select = '0;
    for (int w = 0; w <= 4; w++) begin
      for (int h = 0; h <= 4 - w; h++) begin
        shape_select[shape] = (log2_w == 3'(w)) && (log2_h == 3'(h));
        shape++;
      end
    end
  endfunction

  function automatic logic [7:0] select_pos(input logic [14:0] select,
                                            input logic [3:0]  index);
    int shape;
    shape = 0;
    select_pos = '0;
    for (int w = 0; w <= 4; w++) begin
      for (int h = 0; h <= 4 - w; h++) begin
        if (select[shape])
          select_pos = select_pos | diag_pos(3'(w), 3'(h), index);
        shape++;
      end
    end
  endfunction

  function automatic logic [3:0] select_index(input logic [14:0] select,
                                              input logic [3:0]  x,
                                              input logic [3:0]  y);
    int shape;
    shape = 0;
    select_index = '0;
    for (int w = 0; w <= 4; w++) begin
      for (int h = 0; h <= 4 - w; h++) begin
        if (select[shape])
          select_index = select_index | diag_index(3'(w), 3'(h), x, y);
        shape++;
      end
    end
  endfunction

  // ====================================================================
  // Strip selection
  // ====================================================================
  logic        walking;
  logic [1:0]  strip;
  logic [3:0]  group;
  logic [3:0]  position;
  logic [3:0]  group_next;
  logic        strip_entry;
  logic        group_entry;

  logic [2:0]  strips_in_cu;
  logic [3:0]  strip_coded;
  logic        enter_found;
  logic [1:0]  enter_strip;
  logic [7:0]  enter_last;
  logic [15:0] enter_map;
  logic [3:0]  strip_last_group;
  logic [15:0] strip_map;

  always_comb begin
    strips_in_cu = strip_count(hdr.log2_width, hdr.log2_height);
    for (int s = 0; s < 4; s++)
      strip_coded[s] = hdr.strips[s].cbf && (3'(s) < strips_in_cu);
  end

  // next coded strip, or the first one when idle
  always_comb begin
    enter_found = 1'b0;
    enter_strip = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (strip_coded[s] && (!walking || 2'(s) > strip)) begin
        enter_found = 1'b1;
        enter_strip = 2'(s);
      end
    end
  end

  assign enter_last = hdr.strips[enter_strip].last_scan;
  assign enter_map = hdr.strips[enter_strip].cg_map;
  assign strip_last_group = hdr.strips[strip].last_scan[7:4];
  assign strip_map = hdr.strips[strip].cg_map;

  // ====================================================================
  // Walk state
  // ====================================================================
  logic accept;
  assign accept = start && !busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
    end else if (accept) begin
      walking <= enter_found;
    end else if (walking && position == 4'd0 && group == 4'd0 && !enter_found) begin
      walking <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept || (walking && position == 4'd0 && group == 4'd0)) begin
      strip <= enter_strip;
      group <= enter_last[7:4];
      position <= enter_last[3:0];
      group_next <= group_below(enter_map, enter_last[7:4]);
      strip_entry <= 1'b1;
      group_entry <= 1'b1;
    end else if (walking && position == 4'd0) begin
      group <= group_next;
      position <= 4'd15;
      group_next <= group_below(strip_map, group_next);
      strip_entry <= 1'b0;
      group_entry <= 1'b1;
    end else if (walking) begin
      position <= position - 4'd1;
      strip_entry <= 1'b0;
      group_entry <= 1'b0;
    end
  end

  // ====================================================================
  // Candidate geometry, held for the walk
  // ====================================================================
  logic [2:0]  log2_w;
  logic        split_vertical;
  logic [2:0]  log2_sw;
  logic [2:0]  log2_sh;
  logic [2:0]  log2_sbw;
  logic [2:0]  log2_sbh;
  logic [2:0]  log2_gw;
  logic [2:0]  log2_gh;
  logic [14:0] grid_select;
  logic [14:0] group_select;
  logic        dep_quant;
  logic        sign_hiding;

  logic [5:0]  size_next;
  logic [5:0]  shape_next;
  logic [5:0]  grid_next;

  always_comb begin
    size_next = strip_size(hdr.log2_width, hdr.log2_height, hdr.split_vertical);
    shape_next = cg_shape(size_next[5:3], size_next[2:0]);
    grid_next = cg_grid(size_next[5:3], size_next[2:0]);
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      log2_w <= hdr.log2_width;
      split_vertical <= hdr.split_vertical;
      log2_sw <= size_next[5:3];
      log2_sh <= size_next[2:0];
      log2_sbw <= shape_next[5:3];
      log2_sbh <= shape_next[2:0];
      log2_gw <= grid_next[5:3];
      log2_gh <= grid_next[2:0];
      grid_select <= shape_select(grid_next[5:3], grid_next[2:0]);
      group_select <= shape_select(shape_next[5:3], shape_next[2:0]);
      dep_quant <= hdr.dep_quant;
      sign_hiding <= hdr.sign_hiding && !hdr.dep_quant;
    end
  end

  // ====================================================================
  // Stage 1: group and in-group coordinates
  // ====================================================================
  logic       s1_valid;
  logic [1:0] s1_strip;
  logic [3:0] s1_group;
  logic [3:0] s1_position;
  logic [3:0] s1_group_x;
  logic [3:0] s1_group_y;
  logic [3:0] s1_local_x;
  logic [3:0] s1_local_y;
  logic       s1_last_sig;
  logic       s1_group_first;
  logic       s1_strip_last;
  logic       s1_cand_last;
  logic       s1_infer_dc;

  logic [7:0] group_xy;
  logic [7:0] local_xy;

  always_comb begin
    group_xy = select_pos(grid_select, group);
    local_xy = select_pos(group_select, position);
  end

  always_ff @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= walking;
  end

  always_ff @(posedge clk) begin
    s1_strip <= strip;
    s1_group <= group;
    s1_position <= position;
    s1_group_x <= group_xy[7:4];
    s1_group_y <= group_xy[3:0];
    s1_local_x <= local_xy[7:4];
    s1_local_y <= local_xy[3:0];
    s1_last_sig <= strip_entry;
    s1_group_first <= group_entry;
    s1_strip_last <= group == 4'd0 && position == 4'd0;
    s1_cand_last <= group == 4'd0 && position == 4'd0 && !enter_found;
    s1_infer_dc <= group != 4'd0 && group < strip_last_group;
  end

  // ====================================================================
  // Stage 2: buffer address and coded neighbours
  // ====================================================================
  logic [4:0] x;
  logic [4:0] y;
  logic [4:0] cu_x;
  logic [4:0] cu_y;
  logic [9:0] raster;

  always_comb begin
    x = 5'(s1_group_x << log2_sbw) | 5'(s1_local_x);
    y = 5'(s1_group_y << log2_sbh) | 5'(s1_local_y);
    cu_x = split_vertical ? x + 5'(s1_strip << log2_sw) : x;
    cu_y = split_vertical ? y : y + 5'(s1_strip << log2_sh);
    raster = 10'(cu_y << log2_w) | 10'(cu_x);
  end

  // neighbour groups and in-group overflow
  logic [4:0]  group_columns;
  logic [4:0]  group_rows;
  logic [4:0]  group_width;
  logic [4:0]  group_height;
  logic [3:0]  right_group;
  logic [3:0]  below_group;
  logic [3:0]  corner_group;
  logic        right_inside;
  logic        below_inside;

  always_comb begin
    group_columns = 5'd1 << log2_gw;
    group_rows = 5'd1 << log2_gh;
    group_width = 5'd1 << log2_sbw;
    group_height = 5'd1 << log2_sbh;
    right_group = select_index(grid_select, s1_group_x + 4'd1, s1_group_y);
    below_group = select_index(grid_select, s1_group_x, s1_group_y + 4'd1);
    corner_group = select_index(grid_select, s1_group_x + 4'd1, s1_group_y + 4'd1);
    right_inside = {1'b0, s1_group_x} + 5'd1 < group_columns;
    below_inside = {1'b0, s1_group_y} + 5'd1 < group_rows;
  end

  pos_rec_t   s2;
  logic [3:0] s2_right_group;
  logic [3:0] s2_below_group;
  logic       s2_right_inside;
  logic       s2_below_inside;
  logic       s2_right_2;
  logic       s2_below_2;

  always_ff @(posedge clk) begin
    if (rst)
      s2.valid <= 1'b0;
    else
      s2.valid <= s1_valid;
    rd_addr <= raster[9:2];
    s2.strip <= s1_strip;
    s2.x <= x;
    s2.y <= y;
    s2.group <= s1_group;
    s2.position <= s1_position;
    s2.word_lane <= raster[1:0];
    s2.last_sig <= s1_last_sig;
    s2.group_first <= s1_group_first;
    s2.group_last <= s1_position == 4'd0;
    s2.strip_last <= s1_strip_last;
    s2.cand_last <= s1_cand_last;
    s2.infer_dc <= s1_infer_dc;
    s2.neighbour_coded <= '0;
    s2.right_edge <= {1'b0, s1_local_x} + 5'd1 >= group_width;
    s2.bottom_edge <= {1'b0, s1_local_y} + 5'd1 >= group_height;
    s2.corner_group <= corner_group;
    s2.log2_sw <= log2_sw;
    s2.log2_sh <= log2_sh;
    s2.dep_quant <= dep_quant;
    s2.sign_hiding <= sign_hiding;
    s2_right_group <= right_group;
    s2_below_group <= below_group;
    s2_right_inside <= right_inside;
    s2_below_inside <= below_inside;
    s2_right_2 <= {1'b0, s1_local_x} + 5'd2 >= group_width;
    s2_below_2 <= {1'b0, s1_local_y} + 5'd2 >= group_height;
  end

  assign rd_en = s2.valid;
  assign last_read = s2.valid && s2.cand_last;

  // ====================================================================
  // Record, aligned with the read data
  // ====================================================================
  logic empty_start;
  logic empty_done;

  // A neighbour in another group counts only when that group is walked.
  // Groups above lastSubBlock have a clear map bit, so the map alone decides.
  logic [15:0] map;
  logic        right_walked;
  logic        below_walked;
  logic        corner_walked;
  logic [4:0]  neighbour_coded;

  always_comb begin
    map = hdr.strips[s2.strip].cg_map;
    right_walked = s2_right_inside && map[s2_right_group];
    below_walked = s2_below_inside && map[s2_below_group];
    corner_walked = s2_right_inside && s2_below_inside && map[s2.corner_group];

    neighbour_coded[0] = !s2.right_edge || right_walked;
    neighbour_coded[1] = !s2_right_2 || right_walked;
    neighbour_coded[2] = !s2.bottom_edge || below_walked;
    neighbour_coded[3] = !s2_below_2 || below_walked;
    if (s2.right_edge && s2.bottom_edge)
      neighbour_coded[4] = corner_walked;
    else if (s2.right_edge)
      neighbour_coded[4] = right_walked;
    else if (s2.bottom_edge)
      neighbour_coded[4] = below_walked;
    else
      neighbour_coded[4] = 1'b1;
  end

  always_ff @(posedge clk) begin
    rec <= s2;
    rec.neighbour_coded <= neighbour_coded;
    if (rst)
      rec.valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      empty_start <= 1'b0;
      empty_done <= 1'b0;
    end else begin
      empty_start <= accept && !enter_found;
      empty_done <= empty_start;
    end
  end

  assign walk_done = (rec.valid && rec.cand_last) || empty_done;
  assign busy = walking || s1_valid || s2.valid || empty_start;

endmodule
