// ----------------------------------------------------------------------
// lane_comb.sv   Strip-level bins of cbf, last position and csbf
// ----------------------------------------------------------------------

module lane_comb
  import re_pkg::*;
  import re_tables_pkg::*;
  import re_scan_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,
  input  cand_hdr_t            hdr,

  // bins to the combiner arrays csbf, last x, last y, cbf, and their
  // fractional-bit table indices two cycles later
  output logic [3:0]           bin_en,
  output logic [3:0][4:0]      bin_idx,
  output logic [3:0]           bin_val,
  input  logic [3:0]           state_en,
  input  logic [3:0][6:0]      state_index,

  output logic                 done,
  output logic [COST_BITS-1:0] total
);

  localparam int CSBF  = 0;
  localparam int LASTX = 1;
  localparam int LASTY = 2;
  localparam int CBF   = 3;

  // last position prefix (groupIdx), ITU-T H.266 clause 7.4.11.11
  function automatic logic [3:0] group_idx(input logic [4:0] value);
    if (value < 5'd4)
      group_idx = {2'b00, value[1:0]};
    else if (value < 5'd6)
      group_idx = 4'd4;
    else if (value < 5'd8)
      group_idx = 4'd5;
    else if (value < 5'd12)
      group_idx = 4'd6;
    else if (value < 5'd16)
      group_idx = 4'd7;
    else if (value < 5'd24)
      group_idx = 4'd8;
    else
      group_idx = 4'd9;
  endfunction

  // luma context offset of the last position prefix, by log2 size 1..5
  function automatic logic [3:0] last_offset(input logic [2:0] log2_size);
    case (log2_size)
      3'd3:    last_offset = 4'd3;
      3'd4:    last_offset = 4'd6;
      3'd5:    last_offset = 4'd10;
      default: last_offset = 4'd0;
    endcase
  endfunction

  // lowest set bit as an index
  function automatic logic [1:0] first_strip(input logic [3:0] mask);
    if (mask[0])
      first_strip = 2'd0;
    else if (mask[1])
      first_strip = 2'd1;
    else if (mask[2])
      first_strip = 2'd2;
    else
      first_strip = 2'd3;
  endfunction

  // --------------------------------------------------------------------
  // Strip geometry and per-strip bin counts
  // --------------------------------------------------------------------

  logic [5:0] strip_dims;
  logic [2:0] log2_sw;
  logic [2:0] log2_sh;
  logic [5:0] grid_dims;
  logic [2:0] log2_gw;
  logic [2:0] log2_gh;
  logic [2:0] strips;

  assign strip_dims = strip_size(hdr.log2_width, hdr.log2_height, hdr.split_vertical);
  assign log2_sw = strip_dims[5:3];
  assign log2_sh = strip_dims[2:0];
  assign grid_dims = cg_grid(log2_sw, log2_sh);
  assign log2_gw = grid_dims[5:3];
  assign log2_gh = grid_dims[2:0];
  assign strips = strip_count(hdr.log2_width, hdr.log2_height);

  logic [3:0]      present;
  logic [3:0]      cbf;
  logic [3:0]      cbf_coded;
  logic [3:0][3:0] prefix_x;
  logic [3:0][3:0] prefix_y;
  logic [3:0][3:0] end_x;
  logic [3:0][3:0] end_y;
  logic [3:0]      full_x;
  logic [3:0]      full_y;
  logic [3:0][3:0] last_cg;
  logic [3:0]      has_x;
  logic [3:0]      has_y;
  logic [3:0]      has_csbf;
  logic [3:0]      cmax_x;
  logic [3:0]      cmax_y;
  logic [7:0][1:0] suffix_part;

  assign cmax_x = {log2_sw, 1'b0} - 4'd1;
  assign cmax_y = {log2_sh, 1'b0} - 4'd1;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      present[k] = (k < strips);
      cbf[k] = present[k] & hdr.strips[k].cbf;
      prefix_x[k] = group_idx(hdr.strips[k].last_x);
      prefix_y[k] = group_idx(hdr.strips[k].last_y);
      full_x[k] = (prefix_x[k] == cmax_x);
      full_y[k] = (prefix_y[k] == cmax_y);
      end_x[k] = full_x[k] ? prefix_x[k] - 4'd1 : prefix_x[k];
      end_y[k] = full_y[k] ? prefix_y[k] - 4'd1 : prefix_y[k];
      last_cg[k] = hdr.strips[k].last_scan[7:4];
      has_x[k] = cbf[k] & (log2_sw != 3'd0);
      has_y[k] = cbf[k] & (log2_sh != 3'd0);
      has_csbf[k] = cbf[k] & (last_cg[k] > 4'd1);
      suffix_part[2 * k] = (has_x[k] && prefix_x[k] > 4'd3) ? 2'(prefix_x[k][3:1] - 3'd1) : 2'd0;
      suffix_part[2 * k + 1] = (has_y[k] && prefix_y[k] > 4'd3) ? 2'(prefix_y[k][3:1] - 3'd1) : 2'd0;
    end

    // the last strip's cbf is inferred when every earlier one is zero
    cbf_coded = present;
    if (strips == 3'd2 && !cbf[0])
      cbf_coded[1] = 1'b0;
    if (strips == 3'd4 && cbf[2:0] == 3'b000)
      cbf_coded[3] = 1'b0;
  end

  // Derived figures are registered at the start, so that the engines
  // work from registers only. A prefix ends at its last bin, which is a
  // zero unless the prefix is full (cMax).
  logic [1:0]      log2_gw_q;
  logic [1:0]      log2_gh_q;
  logic [3:0]      cbf_q;
  logic [3:0][3:0] end_x_q;
  logic [3:0][3:0] end_y_q;
  logic [3:0]      full_x_q;
  logic [3:0]      full_y_q;
  logic [3:0][3:0] last_cg_q;
  logic            shift_x_q;
  logic            shift_y_q;
  logic [3:0]      offset_x_q;
  logic [3:0]      offset_y_q;

  always_ff @(posedge clk) begin
    if (start) begin
      log2_gw_q <= log2_gw[1:0];
      log2_gh_q <= log2_gh[1:0];
      cbf_q <= cbf;
      end_x_q <= end_x;
      end_y_q <= end_y;
      full_x_q <= full_x;
      full_y_q <= full_y;
      last_cg_q <= last_cg;
      shift_x_q <= (log2_sw >= 3'd3);
      shift_y_q <= (log2_sh >= 3'd3);
      offset_x_q <= last_offset(log2_sw);
      offset_y_q <= last_offset(log2_sh);
    end
  end

  // --------------------------------------------------------------------
  // Bin engines, one per array
  // --------------------------------------------------------------------

  // Bin counters count up for last x and last y, and down from
  // lastSubBlock - 1 for csbf.
  logic [3:0][3:0] mask_q;
  logic [3:0]      x_step;
  logic [3:0]      y_step;
  logic [3:0]      cg_q;

  logic [3:0][1:0] strip_now;
  logic [3:0]      engine_on;
  logic [3:0]      engine_end;
  logic [3:0][3:0] mask_next;
  logic [1:0]      csbf_next;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      strip_now[e] = first_strip(mask_q[e]);
      engine_on[e] = |mask_q[e];
    end
    engine_end[CBF] = 1'b1;
    engine_end[LASTX] = (x_step == end_x_q[strip_now[LASTX]]);
    engine_end[LASTY] = (y_step == end_y_q[strip_now[LASTY]]);
    engine_end[CSBF] = (cg_q == 4'd1);
    for (int e = 0; e < 4; e++) begin
      mask_next[e] = mask_q[e];
      if (engine_on[e] && engine_end[e])
        mask_next[e][strip_now[e]] = 1'b0;
    end
    csbf_next = first_strip(mask_next[CSBF]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_q <= '0;
    end else if (start) begin
      mask_q[CSBF] <= has_csbf;
      mask_q[LASTX] <= has_x;
      mask_q[LASTY] <= has_y;
      mask_q[CBF] <= cbf_coded;
    end else begin
      mask_q <= mask_next;
    end
  end

  logic [3:0] cg_next;

  assign cg_next = engine_end[CSBF] ? last_cg_q[csbf_next] - 4'd1 : cg_q - 4'd1;

  always_ff @(posedge clk) begin
    if (start) begin
      x_step <= '0;
      y_step <= '0;
      cg_q <= last_cg[first_strip(has_csbf)] - 4'd1;
    end else begin
      if (engine_on[LASTX])
        x_step <= engine_end[LASTX] ? 4'd0 : x_step + 4'd1;
      if (engine_on[LASTY])
        y_step <= engine_end[LASTY] ? 4'd0 : y_step + 4'd1;
      if (engine_on[CSBF])
        cg_q <= cg_next;
    end
  end

  // --------------------------------------------------------------------
  // Bin and context, first stage
  // --------------------------------------------------------------------

  logic [3:0]      first_en_q;
  logic [3:0]      first_bin_q;
  logic            first_cbf_idx_q;
  logic [3:0]      first_x_idx_q;
  logic [3:0]      first_y_idx_q;
  logic [1:0]      csbf_strip_q;
  logic [5:0]      csbf_pos_q;
  logic [7:0]      csbf_pos;

  always_ff @(posedge clk) begin
    if (rst)
      first_en_q <= '0;
    else
      first_en_q <= engine_on;
  end

  always_ff @(posedge clk) begin
    first_bin_q[CBF] <= cbf_q[strip_now[CBF]];
    first_cbf_idx_q <= (strip_now[CBF] != 2'd0) & cbf_q[strip_now[CBF] - 2'd1];

    first_bin_q[LASTX] <= ~engine_end[LASTX] | full_x_q[strip_now[LASTX]];
    first_x_idx_q <= (x_step >> shift_x_q) + offset_x_q;

    first_bin_q[LASTY] <= ~engine_end[LASTY] | full_y_q[strip_now[LASTY]];
    first_y_idx_q <= (y_step >> shift_y_q) + offset_y_q;

    first_bin_q[CSBF] <= hdr.strips[strip_now[CSBF]].cg_map[cg_q];
    csbf_strip_q <= strip_now[CSBF];
    csbf_pos_q <= {csbf_pos[6:4], csbf_pos[2:0]};
  end

  // a CG grid is at most 8 wide or tall
  assign csbf_pos = diag_pos({1'b0, log2_gw_q}, {1'b0, log2_gh_q}, cg_q);

  // --------------------------------------------------------------------
  // csbf context from the right and lower neighbours, two more stages
  // --------------------------------------------------------------------

  logic [3:0] cg_x;
  logic [3:0] cg_y;
  logic       csbf_en_q;
  logic       csbf_bin_q;
  logic [1:0] csbf_strip2_q;
  logic [3:0] right_index_q;
  logic [3:0] below_index_q;
  logic       right_inside_q;
  logic       below_inside_q;

  assign cg_x = {1'b0, csbf_pos_q[5:3]};
  assign cg_y = {1'b0, csbf_pos_q[2:0]};

  always_ff @(posedge clk) begin
    if (rst)
      csbf_en_q <= 1'b0;
    else
      csbf_en_q <= first_en_q[CSBF];
  end

  always_ff @(posedge clk) begin
    csbf_bin_q <= first_bin_q[CSBF];
    csbf_strip2_q <= csbf_strip_q;
    right_index_q <= diag_index({1'b0, log2_gw_q}, {1'b0, log2_gh_q}, cg_x + 4'd1, cg_y);
    below_index_q <= diag_index({1'b0, log2_gw_q}, {1'b0, log2_gh_q}, cg_x, cg_y + 4'd1);
    right_inside_q <= (cg_x + 4'd1) < (4'd1 << log2_gw_q);
    below_inside_q <= (cg_y + 4'd1) < (4'd1 << log2_gh_q);
  end

  // CG 0 is inferred coded, and CGs after the last one hold no non-zero
  logic [15:0] csbf_map;
  logic        right_coded;
  logic        below_coded;

  assign csbf_map = hdr.strips[csbf_strip2_q].cg_map | 16'h0001;
  assign right_coded = right_inside_q & csbf_map[right_index_q];
  assign below_coded = below_inside_q & csbf_map[below_index_q];

  always_ff @(posedge clk) begin
    if (rst)
      bin_en <= '0;
    else
      bin_en <= {first_en_q[CBF:LASTX], csbf_en_q};
  end

  logic       cbf_idx_q;
  logic [3:0] x_idx_q;
  logic [3:0] y_idx_q;
  logic       csbf_idx_q;

  always_ff @(posedge clk) begin
    bin_val <= {first_bin_q[CBF:LASTX], csbf_bin_q};
    cbf_idx_q <= first_cbf_idx_q;
    x_idx_q <= first_x_idx_q;
    y_idx_q <= first_y_idx_q;
    csbf_idx_q <= right_coded | below_coded;
  end

  assign bin_idx[CBF] = {4'b0001, cbf_idx_q};
  assign bin_idx[LASTX] = {1'b0, x_idx_q};
  assign bin_idx[LASTY] = {1'b0, y_idx_q};
  assign bin_idx[CSBF] = {4'd0, csbf_idx_q};

  // --------------------------------------------------------------------
  // Lookup and accumulation
  // --------------------------------------------------------------------

  logic             update_busy_q;
  logic             frac_en_q;
  logic             sum_en_q;
  logic [3:0][18:0] frac_q;
  logic [20:0]      sum_q;
  logic [25:0]      acc_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_busy_q <= 1'b0;
      frac_en_q <= 1'b0;
      sum_en_q <= 1'b0;
    end else begin
      update_busy_q <= |bin_en;
      frac_en_q <= |state_en;
      sum_en_q <= frac_en_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++)
      frac_q[e] <= state_en[e] ? FRAC_BITS[state_index[e]] : 19'd0;
    sum_q <= 21'(frac_q[0]) + 21'(frac_q[1]) + 21'(frac_q[2]) + 21'(frac_q[3]);
  end

  // The suffix bits of the last positions are registered per strip at the
  // start, and their sum enters the accumulator in the next cycle.
  logic [7:0][1:0] suffix_q;
  logic [6:0]      suffix_sum;
  logic            suffix_en_q;

  always_ff @(posedge clk) begin
    if (start)
      suffix_q <= suffix_part;
  end

  always_comb begin
    suffix_sum = '0;
    for (int j = 0; j < 8; j++)
      suffix_sum += 7'(suffix_q[j]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      suffix_en_q <= 1'b0;
    else
      suffix_en_q <= start;
  end

  always_ff @(posedge clk) begin
    if (start)
      acc_q <= '0;
    else if (suffix_en_q)
      acc_q <= {4'd0, suffix_sum, 15'd0};
    else if (sum_en_q)
      acc_q <= acc_q + 26'(sum_q);
  end

  assign done = ~(|mask_q) & ~(|first_en_q) & ~csbf_en_q & ~(|bin_en) & ~update_busy_q & ~(|state_en) & ~frac_en_q & ~sum_en_q;
  // at most 132 bins of 2^18 and 24 suffix bits, under 2^26
  assign total = {{(COST_BITS - 26){1'b0}}, acc_q};

endmodule
