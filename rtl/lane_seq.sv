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

  // --------------------------------------------------------------------
  // Scan tables folded per shape
  // --------------------------------------------------------------------

  // Every walked group holds 16 positions, so only the five group shapes
  // with log2_sbw + log2_sbh = 4 occur.
  function automatic logic [7:0] local_pos(input logic [2:0] log2_sbw,
                                           input logic [3:0] position);
    local_pos = '0;
    for (int w = 0; w <= 4; w++)
      for (int n = 0; n < 16; n++)
        if (log2_sbw == 3'(w) && position == 4'(n))
          local_pos = diag_pos(3'(w), 3'(4 - w), 4'(n));
  endfunction

  // A strip has at most 8 groups along one side and 2 along the other,
  // so the 4x4 grid never occurs.
  function automatic logic grid_used(input int w, input int h);
    grid_used = (w + h <= 4) && !(w == 2 && h == 2);
  endfunction

  function automatic logic [5:0] grid_pos(input logic [1:0] log2_gw,
                                          input logic [1:0] log2_gh,
                                          input logic [3:0] group);
    logic [7:0] xy;
    grid_pos = '0;
    for (int w = 0; w < 4; w++)
      for (int h = 0; h < 4; h++)
        if (grid_used(w, h))
          for (int g = 0; g < (1 << (w + h)); g++)
            if (log2_gw == 2'(w) && log2_gh == 2'(h) && group == 4'(g)) begin
              xy = diag_pos(3'(w), 3'(h), 4'(g));
              grid_pos = {3'(xy[7:4]), 3'(xy[3:0])};
            end
  endfunction

  // {right inside, right group, below inside, below group, corner group}
  function automatic logic [13:0] grid_next_to(input logic [1:0] log2_gw,
                                               input logic [1:0] log2_gh,
                                               input logic [3:0] group);
    logic [7:0] xy;
    logic       right_inside;
    logic       below_inside;
    logic [3:0] right;
    logic [3:0] below;
    logic [3:0] corner;
    grid_next_to = '0;
    for (int w = 0; w < 4; w++)
      for (int h = 0; h < 4; h++)
        if (grid_used(w, h))
          for (int g = 0; g < (1 << (w + h)); g++)
            if (log2_gw == 2'(w) && log2_gh == 2'(h) && group == 4'(g)) begin
              xy = diag_pos(3'(w), 3'(h), 4'(g));
              right_inside = int'(xy[7:4]) + 1 < (1 << w);
              below_inside = int'(xy[3:0]) + 1 < (1 << h);
              right = right_inside ? diag_index(3'(w), 3'(h), xy[7:4] + 4'd1, xy[3:0]) : 4'd0;
              below = below_inside ? diag_index(3'(w), 3'(h), xy[7:4], xy[3:0] + 4'd1) : 4'd0;
              corner = (right_inside && below_inside)
                     ? diag_index(3'(w), 3'(h), xy[7:4] + 4'd1, xy[3:0] + 4'd1) : 4'd0;
              grid_next_to = {right_inside, right, below_inside, below, corner};
            end
  endfunction

  // {log2_sw, log2_sh, log2_sbw, log2_sbh, log2_gw, log2_gh} of a CU shape
  function automatic logic [15:0] cand_geometry(input logic [2:0] log2_width,
                                                input logic [2:0] log2_height,
                                                input logic       split_vertical);
    logic [5:0] size;
    logic [5:0] shape;
    logic [5:0] grid;
    cand_geometry = '0;
    for (int w = 2; w <= 5; w++)
      for (int h = 2; h <= 5; h++)
        for (int v = 0; v < 2; v++)
          if (log2_width == 3'(w) && log2_height == 3'(h) && split_vertical == 1'(v)) begin
            size = strip_size(3'(w), 3'(h), 1'(v));
            shape = cg_shape(size[5:3], size[2:0]);
            grid = cg_grid(size[5:3], size[2:0]);
            cand_geometry = {size, shape, 2'(grid[5:3]), 2'(grid[2:0])};
          end
  endfunction

  // ====================================================================
  // Candidate geometry, held for the walk
  // ====================================================================
  logic        accept;
  logic        setup;
  logic [2:0]  log2_w;
  logic        split_vertical;
  logic [2:0]  log2_sw;
  logic [2:0]  log2_sh;
  logic [2:0]  log2_sbw;
  logic [2:0]  log2_sbh;
  logic [1:0]  log2_gw;
  logic [1:0]  log2_gh;
  logic        dep_quant;
  logic        sign_hiding;
  logic [3:0]  strips_left;

  logic [15:0] geometry;
  logic [3:0]  strip_coded;

  always_comb begin
    geometry = cand_geometry(hdr.log2_width, hdr.log2_height, hdr.split_vertical);
    strip_coded[0] = hdr.strips[0].cbf;
    strip_coded[1] = hdr.strips[1].cbf;
    strip_coded[2] = hdr.strips[2].cbf && log2_strips(hdr.log2_width, hdr.log2_height) == 2'd2;
    strip_coded[3] = hdr.strips[3].cbf && log2_strips(hdr.log2_width, hdr.log2_height) == 2'd2;
  end

  assign accept = start && !busy;

  always_ff @(posedge clk) begin
    if (rst)
      setup <= 1'b0;
    else
      setup <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      log2_w <= hdr.log2_width;
      split_vertical <= hdr.split_vertical;
      log2_sw <= geometry[15:13];
      log2_sh <= geometry[12:10];
      log2_sbw <= geometry[9:7];
      log2_sbh <= geometry[6:4];
      log2_gw <= geometry[3:2];
      log2_gh <= geometry[1:0];
      dep_quant <= hdr.dep_quant;
      sign_hiding <= hdr.sign_hiding && !hdr.dep_quant;
    end
  end

  // ====================================================================
  // Walk: strips, coded groups, positions
  // ====================================================================
  logic        walking;
  logic [1:0]  strip;
  logic [3:0]  group;
  logic [3:0]  position;
  logic [15:0] groups_left;
  logic        strip_entry;
  logic        group_entry;
  logic        in_last_group;

  // The next coded strip is kept in a register, so that the header
  // select of a strip entry starts from a flop.
  logic        next_found;
  logic [1:0]  next_strip;
  logic [3:0]  strips_after;
  logic        after_found;
  logic [1:0]  after_strip;
  logic [7:0]  entry_scan;
  logic [15:0] entry_groups;

  always_comb begin
    strips_after = accept ? strip_coded : strips_left;
    if (!accept)
      strips_after[next_strip] = 1'b0;
    after_found = |strips_after;
    after_strip = 2'd0;
    for (int s = 3; s >= 0; s--)
      if (strips_after[s])
        after_strip = 2'(s);
    entry_scan = hdr.strips[next_strip].last_scan;
    entry_groups = (hdr.strips[next_strip].cg_map | 16'h0001)
                 & ((16'h0001 << entry_scan[7:4]) - 16'h0001);
  end

  // highest coded group still to walk
  logic [3:0]  next_group;

  always_comb begin
    next_group = 4'd0;
    for (int j = 1; j < 16; j++)
      if (groups_left[j])
        next_group = 4'(j);
  end

  logic strip_done;
  logic enter;

  assign strip_done = walking && position == 4'd0 && group == 4'd0;
  assign enter = setup || strip_done;

  always_ff @(posedge clk) begin
    if (rst)
      walking <= 1'b0;
    else if (enter)
      walking <= next_found;
  end

  always_ff @(posedge clk) begin
    if (accept || enter) begin
      strips_left <= strips_after;
      next_found <= after_found;
      next_strip <= after_strip;
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      strip <= next_strip;
      group <= entry_scan[7:4];
      position <= entry_scan[3:0];
      groups_left <= entry_groups;
      strip_entry <= 1'b1;
      group_entry <= 1'b1;
      in_last_group <= 1'b1;
    end else if (walking && position == 4'd0) begin
      group <= next_group;
      position <= 4'd15;
      groups_left[next_group] <= 1'b0;
      strip_entry <= 1'b0;
      group_entry <= 1'b1;
      in_last_group <= 1'b0;
    end else if (walking) begin
      position <= position - 4'd1;
      strip_entry <= 1'b0;
      group_entry <= 1'b0;
    end
  end

  // ====================================================================
  // Cycle -1: coordinates and buffer address
  // ====================================================================
  logic [7:0] local_xy;
  logic [5:0] group_xy;
  logic [4:0] x;
  logic [4:0] y;
  logic [4:0] cu_x;
  logic [4:0] cu_y;
  logic [9:0] raster;

  // Strip offsets are multiples of the strip size, so they are ORed in.
  always_comb begin
    local_xy = local_pos(log2_sbw, position);
    group_xy = grid_pos(log2_gw, log2_gh, group);
    x = 5'(group_xy[5:3] << log2_sbw) | 5'(local_xy[7:4]);
    y = 5'(group_xy[2:0] << log2_sbh) | 5'(local_xy[3:0]);
    cu_x = split_vertical ? x | 5'(strip << log2_sw) : x;
    cu_y = split_vertical ? y : y | 5'(strip << log2_sh);
    raster = 10'(cu_y << log2_w) | 10'(cu_x);
  end

  logic       p_valid;
  logic [1:0] p_strip;
  logic [4:0] p_x;
  logic [4:0] p_y;
  logic [3:0] p_group;
  logic [3:0] p_position;
  logic [1:0] p_word_lane;
  logic       p_last_sig;
  logic       p_group_first;
  logic       p_strip_last;
  logic       p_cand_last;
  logic       p_infer_dc;
  logic       p_right_edge;
  logic       p_right_2;
  logic       p_bottom_edge;
  logic       p_below_2;

  always_ff @(posedge clk) begin
    if (rst)
      p_valid <= 1'b0;
    else
      p_valid <= walking;
  end

  always_ff @(posedge clk) begin
    rd_addr <= raster[9:2];
    p_word_lane <= raster[1:0];
    p_strip <= strip;
    p_x <= x;
    p_y <= y;
    p_group <= group;
    p_position <= position;
    p_last_sig <= strip_entry;
    p_group_first <= group_entry;
    p_strip_last <= group == 4'd0 && position == 4'd0;
    p_cand_last <= group == 4'd0 && position == 4'd0 && !next_found;
    p_infer_dc <= !in_last_group && group != 4'd0;
    p_right_edge <= 5'(local_xy[7:4]) + 5'd1 >= 5'd1 << log2_sbw;
    p_right_2 <= 5'(local_xy[7:4]) + 5'd2 >= 5'd1 << log2_sbw;
    p_bottom_edge <= 5'(local_xy[3:0]) + 5'd1 >= 5'd1 << log2_sbh;
    p_below_2 <= 5'(local_xy[3:0]) + 5'd2 >= 5'd1 << log2_sbh;
  end

  assign rd_en = p_valid;
  assign last_read = p_valid && p_cand_last;

  // ====================================================================
  // Cycle 0: coded neighbours, record aligned with the read data
  // ====================================================================

  // A neighbour in another group counts only when that group is walked.
  // Groups above lastSubBlock have a clear map bit, so the map alone decides.
  logic [13:0] next_to;
  logic [15:0] map;
  logic        right_walked;
  logic        below_walked;
  logic        corner_walked;
  logic [4:0]  neighbour_coded;

  always_comb begin
    next_to = grid_next_to(log2_gw, log2_gh, p_group);
    map = hdr.strips[p_strip].cg_map;
    right_walked = next_to[13] && map[next_to[12:9]];
    below_walked = next_to[8] && map[next_to[7:4]];
    corner_walked = next_to[13] && next_to[8] && map[next_to[3:0]];

    neighbour_coded[0] = !p_right_edge || right_walked;
    neighbour_coded[1] = !p_right_2 || right_walked;
    neighbour_coded[2] = !p_bottom_edge || below_walked;
    neighbour_coded[3] = !p_below_2 || below_walked;
    if (p_right_edge && p_bottom_edge)
      neighbour_coded[4] = corner_walked;
    else if (p_right_edge)
      neighbour_coded[4] = right_walked;
    else if (p_bottom_edge)
      neighbour_coded[4] = below_walked;
    else
      neighbour_coded[4] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      rec.valid <= 1'b0;
    else
      rec.valid <= p_valid;
    rec.strip <= p_strip;
    rec.x <= p_x;
    rec.y <= p_y;
    rec.column_hot <= 16'd1 << p_x[3:0];
    rec.row_hot <= 16'd1 << p_y[3:0];
    rec.group <= p_group;
    rec.position <= p_position;
    rec.word_lane <= p_word_lane;
    rec.last_sig <= p_last_sig;
    rec.group_first <= p_group_first;
    rec.group_last <= p_position == 4'd0;
    rec.strip_last <= p_strip_last;
    rec.cand_last <= p_cand_last;
    rec.infer_dc <= p_infer_dc;
    rec.neighbour_coded <= neighbour_coded;
    rec.right_edge <= p_right_edge;
    rec.bottom_edge <= p_bottom_edge;
    rec.corner_group <= next_to[3:0];
    rec.log2_area <= 4'(log2_sw) + 4'(log2_sh);
    rec.dep_quant <= dep_quant;
    rec.sign_hiding <= sign_hiding;
  end

  // ====================================================================
  // Status
  // ====================================================================
  logic empty_done;

  always_ff @(posedge clk) begin
    if (rst)
      empty_done <= 1'b0;
    else
      empty_done <= setup && !next_found;
  end

  assign walk_done = (rec.valid && rec.cand_last) || empty_done;
  assign busy = setup || walking || p_valid;

endmodule
