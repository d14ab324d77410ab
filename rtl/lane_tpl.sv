// ----------------------------------------------------------------------
// lane_tpl.sv   Neighbour template, bins and bypass count
// ----------------------------------------------------------------------

module lane_tpl
  import re_scan_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [63:0] rd_data,
  input  pos_rec_t    rec,

  output logic        valid,
  output logic        sig_en,
  output logic        sig_bin,
  output logic [5:0]  sig_ctx,
  output logic [4:0]  gtx_ctx,
  output logic        gt1_en,
  output logic        gt1_bin,
  output logic        par_en,
  output logic        par_bin,
  output logic        gt3_en,
  output logic        gt3_bin,
  output logic [6:0]  byp_bits,
  output logic        last_pos_of_candidate,
  output logic [1:0]  strip,
  output logic        strip_end
);

  function automatic logic [2:0] pass1(input logic [5:0] value);
    pass1 = (value < 6'd4) ? value[2:0] : {2'b10, value[0]};
  endfunction

  // Bypass bins of abs_remainder and dec_abs_level for value and Rice
  // parameter, plus signs. The signs go into the early operand so that
  // only one adder follows the prefix compare.
  function automatic logic [6:0] rice_bits(input logic [15:0] value,
                                           input logic [1:0]  rice,
                                           input logic [4:0]  signs);
    logic [15:0] prefix;
    logic [3:0]  order;
    logic [6:0]  rice_signs;
    prefix = value >> rice;
    rice_signs = 7'(rice) + 7'(signs);
    order = 4'd0;
    for (int k = 1; k <= 12; k++)
      if (prefix >= 16'((1 << k) + 4))
        order = 4'(k);
    if (prefix < 16'd5)
      rice_bits = 7'(prefix[2:0]) + (7'd1 + rice_signs);
    else if (order == 4'd12)
      rice_bits = 7'd32 + 7'(signs);
    else
      rice_bits = 7'({order, 1'b0}) + (7'd6 + rice_signs);
  endfunction

  // ====================================================================
  // Cycle 1: level register at the buffer
  // ====================================================================
  logic [15:0] level;
  /* verilator lint_off UNUSEDSIGNAL */
  pos_rec_t    a_rec;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    level <= rd_data[16*rec.word_lane +: 16];
    a_rec <= rec;
    if (rst)
      a_rec.valid <= 1'b0;
  end

  // ====================================================================
  // Cycle 2: magnitude
  // ====================================================================
  logic [15:0] magnitude;
  logic        nonzero;
  logic        above_1;
  logic        above_3;
  logic        parity;
  logic [15:0] remainder;
  logic [5:0]  saturated;

  // Values above 49 are kept as 48 or 49, so every template sum and
  // parity comes out the same as with the full magnitude.
  always_comb begin
    magnitude = level[15] ? 16'(-level) : level;
    nonzero = |level;
    above_1 = magnitude > 16'd1;
    above_3 = magnitude > 16'd3;
    parity = level[0];
    remainder = above_3 ? {1'b0, magnitude[15:1]} - 16'd2 : 16'd0;
    saturated = (magnitude > 16'd49) ? {5'b11000, parity} : magnitude[5:0];
  end

  // ====================================================================
  // Neighbour history, written in cycle 2
  // ====================================================================
  // Each strip row keeps its last two walked values and each strip column
  // its last three, newest first. Rows and columns 16 apart share an entry,
  // which is safe because a 32-long strip finishes one before the other.
  logic [5:0]  row_near [16];
  logic [5:0]  row_far [16];
  logic [15:0] row_near_ok;
  logic [15:0] row_far_ok;
  logic [5:0]  column_near [16];
  logic [5:0]  column_far [16];
  logic [5:0]  column_third [16];
  logic [15:0] column_near_ok;
  logic [15:0] column_far_ok;
  logic [15:0] column_third_ok;
  logic [5:0]  group_dc [16];

  logic [3:0]  row;
  logic [3:0]  column;

  assign row = a_rec.y[3:0];
  assign column = a_rec.x[3:0];

  always_ff @(posedge clk) begin
    if (rst || (rec.valid && rec.last_sig)) begin
      row_near_ok <= '0;
      row_far_ok <= '0;
      column_near_ok <= '0;
      column_far_ok <= '0;
      column_third_ok <= '0;
    end else if (a_rec.valid) begin
      row_near_ok[row] <= 1'b1;
      row_far_ok[row] <= row_near_ok[row];
      column_near_ok[column] <= 1'b1;
      column_far_ok[column] <= column_near_ok[column];
      column_third_ok[column] <= column_far_ok[column];
    end
  end

  always_ff @(posedge clk) begin
    if (a_rec.valid) begin
      row_near[row] <= saturated;
      row_far[row] <= row_near[row];
      column_near[column] <= saturated;
      column_far[column] <= column_near[column];
      column_third[column] <= column_far[column];
    end
    if (a_rec.valid && a_rec.group_last)
      group_dc[a_rec.group] <= saturated;
  end

  // entry under a one-hot select, zero when not yet written
  function automatic logic [5:0] pick(input logic [15:0] select,
                                      input logic [15:0] written,
                                      input logic [5:0]  values [16]);
    pick = 6'd0;
    for (int k = 0; k < 16; k++)
      if (select[k] && written[k])
        pick = pick | values[k];
  endfunction

  // ====================================================================
  // Cycle 1: template neighbours
  // ====================================================================
  // The neighbours are read one cycle ahead, while the previous position
  // is still in cycle 2. Its write is not yet in the history, so it is
  // taken over here from the entries that it shifts.
  logic [15:0] next_row;
  logic [15:0] next_row_below;
  logic [15:0] next_column;
  logic [15:0] next_column_right;
  logic        same_row;
  logic        same_row_below;
  logic        same_column;
  logic        same_column_right;
  logic        same_dc;

  logic [5:0]  row_near_value;
  logic [5:0]  row_far_value;
  logic [5:0]  below_near_value;
  logic [5:0]  below_far_value;
  logic [5:0]  column_near_value;
  logic [5:0]  column_far_value;
  logic [5:0]  right_far_value;
  logic [5:0]  right_third_value;

  logic [5:0]  right_1_next;
  logic [5:0]  right_2_next;
  logic [5:0]  below_1_next;
  logic [5:0]  below_2_next;
  logic [5:0]  diagonal_next;
  logic [4:0]  coded;

  always_comb begin
    next_row = rec.row_hot;
    next_row_below = {rec.row_hot[14:0], rec.row_hot[15]};
    next_column = rec.column_hot;
    next_column_right = {rec.column_hot[14:0], rec.column_hot[15]};
    same_row = a_rec.valid && row == rec.y[3:0];
    same_row_below = a_rec.valid && row == rec.y[3:0] + 4'd1;
    same_column = a_rec.valid && column == rec.x[3:0];
    same_column_right = a_rec.valid && column == rec.x[3:0] + 4'd1;
    same_dc = a_rec.valid && a_rec.group_last && a_rec.group == rec.corner_group;

    row_near_value = pick(next_row, row_near_ok, row_near);
    row_far_value = pick(next_row, row_far_ok, row_far);
    below_near_value = pick(next_row_below, row_near_ok, row_near);
    below_far_value = pick(next_row_below, row_far_ok, row_far);
    column_near_value = pick(next_column, column_near_ok, column_near);
    column_far_value = pick(next_column, column_far_ok, column_far);
    right_far_value = pick(next_column_right, column_far_ok, column_far);
    right_third_value = pick(next_column_right, column_third_ok, column_third);

    right_1_next = same_row ? saturated : row_near_value;
    right_2_next = same_row ? row_near_value : row_far_value;
    below_1_next = same_column ? saturated : column_near_value;
    below_2_next = same_column ? column_near_value : column_far_value;

    // The diagonal neighbour (x+1, y+1) comes from row y+1 inside the group.
    // In the group's bottom row the whole group below was coded earlier, so
    // it is the third entry of column x+1, behind (x+1, y) and (x+1, y-1).
    // At the bottom-right corner it is the DC level of the diagonal group.
    if (rec.bottom_edge && rec.right_edge)
      diagonal_next = same_dc ? saturated : group_dc[rec.corner_group];
    else if (rec.bottom_edge)
      diagonal_next = same_column_right ? right_far_value : right_third_value;
    else
      diagonal_next = same_row_below ? below_near_value : below_far_value;

    // the last position of a strip clears the history and has no neighbours
    coded = rec.last_sig ? 5'd0 : rec.neighbour_coded;
  end

  logic [5:0] right_1;
  logic [5:0] right_2;
  logic [5:0] below_1;
  logic [5:0] below_2;
  logic [5:0] diagonal;

  always_ff @(posedge clk) begin
    right_1 <= coded[0] ? right_1_next : 6'd0;
    right_2 <= coded[1] ? right_2_next : 6'd0;
    below_1 <= coded[2] ? below_1_next : 6'd0;
    below_2 <= coded[3] ? below_2_next : 6'd0;
    diagonal <= coded[4] ? diagonal_next : 6'd0;
  end

  // ====================================================================
  // Cycle 2: template sums and Rice parameter
  // ====================================================================
  logic [4:0] sum_pass1;
  logic [2:0] num_sig;
  logic [7:0] sum_abs;

  always_comb begin
    sum_pass1 = 5'(pass1(right_1)) + 5'(pass1(right_2)) + 5'(pass1(below_1))
              + 5'(pass1(below_2)) + 5'(pass1(diagonal));
    num_sig = 3'(right_1 != 6'd0) + 3'(right_2 != 6'd0) + 3'(below_1 != 6'd0)
            + 3'(below_2 != 6'd0) + 3'(diagonal != 6'd0);
    sum_abs = 8'(right_1) + 8'(right_2) + 8'(below_1) + 8'(below_2) + 8'(diagonal);
  end

  // ====================================================================
  // Cycle 2: strip and group state
  // ====================================================================
  logic [8:0] bins_left;
  logic [1:0] qstate;
  logic       group_sig;
  logic [4:0] group_count;
  logic [3:0] group_lowest;
  logic [3:0] group_highest;

  logic [8:0] bins_start;
  logic [8:0] bins_before;
  logic [8:0] bins_after;
  logic       mode0;
  logic [1:0] qstate_before;
  logic [1:0] qstate_after;
  logic       sig_before;
  logic [4:0] count_before;
  logic [3:0] lowest_before;
  logic [3:0] highest_before;
  logic [4:0] count_after;
  logic [3:0] lowest_after;
  logic [3:0] highest_after;
  logic       infer;
  logic       code_sig;
  logic       code_gt1;
  logic       code_par;
  logic       hidden;
  logic [4:0] signs;

  always_comb begin
    case (a_rec.log2_area)
      4'd4:    bins_start = 9'd28;
      4'd5:    bins_start = 9'd56;
      4'd6:    bins_start = 9'd112;
      4'd7:    bins_start = 9'd224;
      default: bins_start = 9'd448;
    endcase
    bins_before = a_rec.last_sig ? bins_start : bins_left;
    mode0 = bins_before >= 9'd4;
    qstate_before = a_rec.last_sig ? 2'd0 : qstate;

    sig_before = a_rec.group_first ? 1'b0 : group_sig;
    count_before = a_rec.group_first ? 5'd0 : group_count;
    lowest_before = group_lowest;
    highest_before = group_highest;

    infer = a_rec.infer_dc && !sig_before;
    code_sig = mode0 && !a_rec.last_sig && !(a_rec.group_last && infer);
    code_gt1 = mode0 && nonzero;
    code_par = mode0 && above_1;
    bins_after = bins_before - 9'(code_sig) - 9'(code_gt1) - {7'd0, code_par, 1'b0};

    // QTRANS {{0,2},{2,0},{1,3},{3,1}}
    case ({qstate_before, parity})
      3'b000:  qstate_after = 2'd0;
      3'b001:  qstate_after = 2'd2;
      3'b010:  qstate_after = 2'd2;
      3'b011:  qstate_after = 2'd0;
      3'b100:  qstate_after = 2'd1;
      3'b101:  qstate_after = 2'd3;
      3'b110:  qstate_after = 2'd3;
      default: qstate_after = 2'd1;
    endcase
    if (!a_rec.dep_quant)
      qstate_after = 2'd0;

    count_after = count_before + 5'(nonzero);
    lowest_after = nonzero ? a_rec.position : lowest_before;
    highest_after = (nonzero && !sig_before) ? a_rec.position : highest_before;
    // Signs are counted at n = 0 only, where the lowest nonzero position is
    // 0 or the earlier one, so both distances are formed before the level.
    if (nonzero)
      hidden = a_rec.sign_hiding && sig_before && highest_before > 4'd3;
    else
      hidden = a_rec.sign_hiding && sig_before && highest_before - lowest_before > 4'd3;
    signs = count_after - 5'(hidden);
  end

  logic [1:0] rice;

  always_comb begin
    if (mode0) begin
      if (sum_abs < 8'd27)
        rice = 2'd0;
      else if (sum_abs < 8'd34)
        rice = 2'd1;
      else if (sum_abs < 8'd48)
        rice = 2'd2;
      else
        rice = 2'd3;
    end else begin
      if (sum_abs < 8'd7)
        rice = 2'd0;
      else if (sum_abs < 8'd14)
        rice = 2'd1;
      else if (sum_abs < 8'd28)
        rice = 2'd2;
      else
        rice = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (a_rec.valid) begin
      bins_left <= bins_after;
      qstate <= qstate_after;
      group_sig <= sig_before || nonzero;
      group_count <= count_after;
      group_lowest <= lowest_after;
      group_highest <= highest_after;
    end
  end

  // the last position and an inferred DC level are never zero
  always_ff @(posedge clk) begin
    if (!rst && a_rec.valid && a_rec.last_sig)
      assert (nonzero) else $error("lane_tpl: zero level at the last position");
    if (!rst && a_rec.valid && mode0 && a_rec.group_last && infer)
      assert (nonzero) else $error("lane_tpl: zero level at an inferred DC");
    // a strip's positions come back to back, so the strip state is read
    // only in the cycle after a valid position
    if (!rst && rec.valid && !rec.last_sig)
      assert (a_rec.valid) else $error("lane_tpl: gap inside a strip");
  end

  // ====================================================================
  // Cycle 2 to 3 register
  // ====================================================================
  logic        b_valid;
  logic        b_mode0;
  logic        b_sig_en;
  logic        b_gt1_en;
  logic        b_par_en;
  logic        b_nonzero;
  logic        b_above_1;
  logic        b_above_3;
  logic        b_parity;
  logic [15:0] b_rice_value;
  logic [4:0]  b_sum_pass1;
  logic [2:0]  b_num_sig;
  logic [1:0]  b_rice;
  logic [5:0]  b_diagonal;
  logic [1:0]  b_qstate;
  logic        b_last_sig;
  logic [4:0]  b_signs;
  logic        b_cand_last;
  logic [1:0]  b_strip;
  logic        b_strip_last;

  always_ff @(posedge clk) begin
    if (rst)
      b_valid <= 1'b0;
    else
      b_valid <= a_rec.valid;
    b_mode0 <= mode0;
    b_sig_en <= code_sig;
    b_gt1_en <= code_gt1;
    b_par_en <= code_par;
    b_nonzero <= nonzero;
    b_above_1 <= above_1;
    b_above_3 <= above_3;
    b_parity <= parity;
    b_rice_value <= mode0 ? remainder : magnitude;
    b_sum_pass1 <= sum_pass1;
    b_num_sig <= num_sig;
    b_rice <= rice;
    b_diagonal <= 6'(a_rec.x) + 6'(a_rec.y);
    b_qstate <= qstate_before;
    b_last_sig <= a_rec.last_sig;
    b_signs <= a_rec.group_last ? signs : 5'd0;
    b_cand_last <= a_rec.cand_last;
    b_strip <= a_rec.strip;
    b_strip_last <= a_rec.strip_last;
  end

  // ====================================================================
  // Cycle 3: context indices
  // ====================================================================
  logic [3:0] sig_inc;
  logic [5:0] sig_set_base;
  logic [5:0] sig_ctx_next;
  logic [2:0] gtx_offset;
  logic [4:0] gtx_ctx_next;
  logic [4:0] excess;

  always_comb begin
    if (b_sum_pass1 >= 5'd5)
      sig_inc = 4'd3;
    else
      sig_inc = 4'((b_sum_pass1 + 5'd1) >> 1);
    if (b_diagonal < 6'd2)
      sig_inc = sig_inc + 4'd8;
    else if (b_diagonal < 6'd5)
      sig_inc = sig_inc + 4'd4;

    case (b_qstate)
      2'd2:    sig_set_base = 6'd12;
      2'd3:    sig_set_base = 6'd24;
      default: sig_set_base = 6'd0;
    endcase
    sig_ctx_next = sig_set_base + 6'(sig_inc);

    excess = b_sum_pass1 - 5'(b_num_sig);
    gtx_offset = (excess > 5'd4) ? 3'd4 : excess[2:0];
    if (b_last_sig)
      gtx_ctx_next = 5'd0;
    else if (b_diagonal == 6'd0)
      gtx_ctx_next = 5'(gtx_offset) + 5'd16;
    else if (b_diagonal < 6'd3)
      gtx_ctx_next = 5'(gtx_offset) + 5'd11;
    else if (b_diagonal < 6'd10)
      gtx_ctx_next = 5'(gtx_offset) + 5'd6;
    else
      gtx_ctx_next = 5'(gtx_offset) + 5'd1;
  end

  // ====================================================================
  // Cycle 3: bypass bins
  // ====================================================================
  logic [4:0] zero_pos;
  logic [6:0] rice_signs;
  logic [6:0] full_bits;
  logic [6:0] short_bits;
  logic [6:0] byp_next;

  always_comb begin
    zero_pos = ((b_qstate < 2'd2) ? 5'd1 : 5'd2) << b_rice;
    rice_signs = 7'(b_rice) + 7'(b_signs);
    full_bits = rice_bits(b_rice_value, b_rice, b_signs);

    // dec_abs_level at or below ZeroPos maps to a value under 2 << rice
    if (!b_nonzero)
      short_bits = ((b_qstate < 2'd2) ? 7'd2 : 7'd3) + rice_signs;
    else if (b_rice_value > 16'(5'd1 << b_rice))
      short_bits = 7'd2 + rice_signs;
    else
      short_bits = 7'd1 + rice_signs;

    if (b_mode0)
      byp_next = b_above_3 ? full_bits : 7'(b_signs);
    else if (b_rice_value > 16'(zero_pos))
      byp_next = full_bits;
    else
      byp_next = short_bits;
  end

  // ====================================================================
  // Position packet
  // ====================================================================
  always_ff @(posedge clk) begin
    if (rst)
      valid <= 1'b0;
    else
      valid <= b_valid;
    sig_en <= b_sig_en;
    sig_bin <= b_nonzero;
    sig_ctx <= sig_ctx_next;
    gtx_ctx <= gtx_ctx_next;
    gt1_en <= b_gt1_en;
    gt1_bin <= b_above_1;
    par_en <= b_par_en;
    par_bin <= b_parity;
    gt3_en <= b_par_en;
    gt3_bin <= b_above_3;
    byp_bits <= byp_next;
    last_pos_of_candidate <= b_cand_last;
    strip <= b_strip;
    strip_end <= b_strip_last;
  end

endmodule
