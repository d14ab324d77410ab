// ----------------------------------------------------------------------
// re_scan_pkg.sv   Diagonal scan and strip geometry functions
// ----------------------------------------------------------------------

package re_scan_pkg;

  // --------------------------------------------------------------------
  // Position record from lane_seq to lane_tpl
  // --------------------------------------------------------------------
  typedef struct packed {
    logic        valid;
    logic [1:0]  strip;
    logic [4:0]  x;
    logic [4:0]  y;
    logic [15:0] column_hot;
    logic [15:0] row_hot;
    logic [3:0]  group;
    logic [3:0]  position;
    logic [1:0]  word_lane;
    logic        last_sig;
    logic        group_first;
    logic        group_last;
    logic        strip_last;
    logic        cand_last;
    logic        infer_dc;
    logic [4:0]  neighbour_coded;
    logic        right_edge;
    logic        bottom_edge;
    logic [3:0]  corner_group;
    logic [3:0]  log2_area;
    logic        dep_quant;
    logic        sign_hiding;
  } pos_rec_t;

  // --------------------------------------------------------------------
  // Diagonal scan of a block of at most 16 positions
  // --------------------------------------------------------------------

  // positions on diagonals 0..k-1 of a block at least k+1 wide and tall
  function automatic logic [3:0] triangle(input logic [2:0] k);
    case (k)
      3'd0:    triangle = 4'd0;
      3'd1:    triangle = 4'd1;
      3'd2:    triangle = 4'd3;
      3'd3:    triangle = 4'd6;
      default: triangle = 4'd10;
    endcase
  endfunction

  // Forward index of (x, y) on the diagonals below the shorter side.
  // Only valid while x + y is less than the shorter side (at most 4).
  function automatic logic [3:0] corner_index(input logic [2:0] x,
                                              input logic [2:0] y);
    corner_index = triangle(x + y) + {1'b0, x};
  endfunction

  // Terms of the diagonal scan that depend on the block's shape alone, so
  // that a caller can register them ahead of the positions.
  typedef struct packed {
    logic [2:0] log2_short;
    logic [4:0] short_side;
    logic [4:0] long_side;
    logic [4:0] height;
    logic [3:0] last_x;
    logic [3:0] last_y;
    logic [3:0] last_index;
    logic [3:0] band_base;
  } diag_shape_t;

  function automatic diag_shape_t diag_shape(input logic [2:0] log2_w,
                                             input logic [2:0] log2_h);
    diag_shape.height = 5'd1 << log2_h;
    diag_shape.log2_short = (log2_w < log2_h) ? log2_w : log2_h;
    diag_shape.short_side = 5'd1 << diag_shape.log2_short;
    diag_shape.long_side = (log2_w < log2_h) ? diag_shape.height : 5'd1 << log2_w;
    diag_shape.last_x = 4'hf >> (3'd4 - log2_w);
    diag_shape.last_y = 4'hf >> (3'd4 - log2_h);
    diag_shape.last_index = 4'hf >> (3'd4 - log2_w - log2_h);
    diag_shape.band_base = triangle(diag_shape.short_side[2:0]);
  endfunction

  function automatic logic [3:0] shape_index(input diag_shape_t shape,
                                             input logic [3:0]  x,
                                             input logic [3:0]  y);
    logic [4:0] diagonal;
    logic [3:0] first_x;
    logic [3:0] band;

    diagonal = {1'b0, x} + {1'b0, y};
    first_x = (diagonal >= shape.height) ? diagonal[3:0] - shape.last_y : 4'd0;
    band = shape.band_base + ((diagonal[3:0] - shape.short_side[3:0]) << shape.log2_short);

    // The last diagonals mirror the first ones through the block centre.
    if (diagonal < shape.short_side)
      shape_index = corner_index(x[2:0], y[2:0]);
    else if (diagonal < shape.long_side)
      shape_index = band + x - first_x;
    else
      shape_index = shape.last_index - corner_index(3'(shape.last_x - x), 3'(shape.last_y - y));
  endfunction

  function automatic logic [3:0] diag_index(input logic [2:0] log2_w,
                                            input logic [2:0] log2_h,
                                            input logic [3:0] x,
                                            input logic [3:0] y);
    diag_index = shape_index(diag_shape(log2_w, log2_h), x, y);
  endfunction

  // Position at forward index on the diagonals below the shorter side.
  function automatic logic [7:0] corner_pos(input logic [3:0] index);
    logic [2:0] diagonal;
    logic [3:0] offset;
    if (index < 4'd1)
      diagonal = 3'd0;
    else if (index < 4'd3)
      diagonal = 3'd1;
    else if (index < 4'd6)
      diagonal = 3'd2;
    else
      diagonal = 3'd3;
    offset = index - triangle(diagonal);
    corner_pos = {offset, {1'b0, diagonal} - offset};
  endfunction

  function automatic logic [7:0] diag_pos(input logic [2:0] log2_w,
                                          input logic [2:0] log2_h,
                                          input logic [3:0] index);
    logic [2:0] log2_short;
    logic [3:0] short_side;
    logic [3:0] last_x;
    logic [3:0] last_y;
    logic [3:0] last_index;
    logic [3:0] corner_end;
    logic [3:0] band_index;
    logic [3:0] diagonal;
    logic [3:0] first_x;
    logic [3:0] x;
    logic [7:0] corner;
    logic [7:0] mirrored;

    log2_short = (log2_w < log2_h) ? log2_w : log2_h;
    short_side = 4'd1 << log2_short;
    last_x = 4'hf >> (3'd4 - log2_w);
    last_y = 4'hf >> (3'd4 - log2_h);
    last_index = 4'hf >> (3'd4 - log2_w - log2_h);
    corner_end = triangle(short_side[2:0]);
    band_index = index - corner_end;
    diagonal = short_side + (band_index >> log2_short);
    first_x = (diagonal > last_y) ? diagonal - last_y : 4'd0;
    x = first_x + (band_index & (short_side - 4'd1));
    corner = corner_pos(index);
    mirrored = corner_pos(last_index - index);

    // The last diagonals mirror the first ones through the block centre.
    if (index < corner_end)
      diag_pos = corner;
    else if (index <= last_index - corner_end)
      diag_pos = {x, diagonal - x};
    else
      diag_pos = {last_x - mirrored[7:4], last_y - mirrored[3:0]};
  endfunction

  // --------------------------------------------------------------------
  // Coefficient group shape of a strip, as {log2_sbw, log2_sbh}
  // --------------------------------------------------------------------
  function automatic logic [5:0] cg_shape(input logic [2:0] log2_sw,
                                          input logic [2:0] log2_sh);
    logic [2:0] log2_sbw;
    logic [2:0] log2_sbh;
    log2_sbw = ((log2_sw < 3'd2) || (log2_sh < 3'd2)) ? 3'd1 : 3'd2;
    log2_sbh = log2_sbw;
    if ({1'b0, log2_sw} + {1'b0, log2_sh} > 4'd3) begin
      if (log2_sw < 3'd2) begin
        log2_sbw = log2_sw;
        log2_sbh = 3'd4 - log2_sw;
      end else if (log2_sh < 3'd2) begin
        log2_sbw = 3'd4 - log2_sh;
        log2_sbh = log2_sh;
      end
    end
    cg_shape = {log2_sbw, log2_sbh};
  endfunction

  // --------------------------------------------------------------------
  // Strip geometry of a CU
  // --------------------------------------------------------------------

  // 1 for 4x8 and 8x4 (two strips), else 2 (four strips)
  function automatic logic [1:0] log2_strips(input logic [2:0] log2_w,
                                             input logic [2:0] log2_h);
    log2_strips = ({1'b0, log2_w} + {1'b0, log2_h} == 4'd5) ? 2'd1 : 2'd2;
  endfunction

  function automatic logic [2:0] strip_count(input logic [2:0] log2_w,
                                             input logic [2:0] log2_h);
    strip_count = 3'd1 << log2_strips(log2_w, log2_h);
  endfunction

  // {log2 strip width, log2 strip height}
  function automatic logic [5:0] strip_size(input logic [2:0] log2_w,
                                            input logic [2:0] log2_h,
                                            input logic       split_vertical);
    logic [2:0] log2_n;
    log2_n = {1'b0, log2_strips(log2_w, log2_h)};
    if (split_vertical)
      strip_size = {log2_w - log2_n, log2_h};
    else
      strip_size = {log2_w, log2_h - log2_n};
  endfunction

  // {log2 CG columns, log2 CG rows} of a strip
  function automatic logic [5:0] cg_grid(input logic [2:0] log2_sw,
                                         input logic [2:0] log2_sh);
    logic [5:0] shape;
    shape = cg_shape(log2_sw, log2_sh);
    cg_grid = {log2_sw - shape[5:3], log2_sh - shape[2:0]};
  endfunction

endpackage
