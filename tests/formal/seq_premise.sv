// ----------------------------------------------------------------------
// seq_premise.sv   Bottom-row positions follow their right neighbour
// ----------------------------------------------------------------------

// Bound into lane_seq for the formal run. lane_tpl takes the third entry
// of column x+1 only at a bottom-row position off the group's right edge
// that is not the strip's last significant position, and only when the
// record before it is not in column x+1. The premise below rules that
// out, so the template unit never reads that entry for a valid position.

module seq_premise (
  input logic       clk,
  input logic       rst,
  input logic       setup,
  input logic       walking,
  input logic       strip_entry,
  input logic       group_entry,
  input logic [3:0] group,
  input logic [3:0] position,
  input logic [2:0] log2_sbw,
  input logic [2:0] log2_sbh,
  input logic       p_valid,
  input logic [3:0] p_group,
  input logic [3:0] p_position,
  input logic [7:0] p_local_xy,
  input logic [5:0] p_group_xy,
  input logic [4:0] p_x,
  input logic       p_last_sig,
  input logic       p_right_edge,
  input logic       p_bottom_edge,
  input logic       rec_valid,
  input logic [4:0] rec_x,
  input logic       rec_last_sig,
  input logic       rec_right_edge,
  input logic       rec_bottom_edge
);

  // reset in the first cycle
  logic first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  always @(*)
    if (first)
      assume (rst);

  // record of the cycle before, as lane_tpl holds it
  logic       prior_valid;
  logic [3:0] prior_column;

  always @(posedge clk) begin
    prior_valid  <= rst ? 1'b0 : rec_valid;
    prior_column <= rec_x[3:0];
  end

  // A CU size outside 4 to 32 a side loads zeros and a 4x4 CU loads 2x2
  // groups. The header is free, so both are allowed next to the
  // 16-position shapes.
  logic shape_loaded;

  assign shape_loaded = 4'(log2_sbw) + 4'(log2_sbh) == 4'd4
                     || (log2_sbw == 3'd1 && log2_sbh == 3'd1)
                     || (log2_sbw == 3'd0 && log2_sbh == 3'd0);

  // walk state, as induction needs it
  always @(posedge clk)
    if (!first) begin
      if (setup || walking || p_valid)
        assert (shape_loaded);
      if (walking && group_entry && !strip_entry)
        assert (position == 4'd15);
      if (walking && !group_entry && !strip_entry)
        assert (p_valid && p_group == group && p_position == position + 4'd1);
      if (p_valid)
        assert (p_x == (5'(p_group_xy[5:3] << log2_sbw) | 5'(p_local_xy[7:4])));
      if (p_valid && !p_last_sig && p_bottom_edge && !p_right_edge)
        assert (rec_valid && rec_x[3:0] == p_x[3:0] + 4'd1);
    end

  // the premise
  always @(posedge clk)
    if (!first && rec_valid && !rec_last_sig && rec_bottom_edge && !rec_right_edge)
      assert (prior_valid && prior_column == rec_x[3:0] + 4'd1);

endmodule

bind lane_seq seq_premise u_premise (
  .clk             (clk),
  .rst             (rst),
  .setup           (setup),
  .walking         (walking),
  .strip_entry     (strip_entry),
  .group_entry     (group_entry),
  .group           (group),
  .position        (position),
  .log2_sbw        (log2_sbw),
  .log2_sbh        (log2_sbh),
  .p_valid         (p_valid),
  .p_group         (p_group),
  .p_position      (p_position),
  .p_local_xy      (local_pos(log2_sbw, p_position)),
  .p_group_xy      (grid_pos(log2_gw, log2_gh, p_group)),
  .p_x             (p_x),
  .p_last_sig      (p_last_sig),
  .p_right_edge    (p_right_edge),
  .p_bottom_edge   (p_bottom_edge),
  .rec_valid       (rec.valid),
  .rec_x           (rec.x),
  .rec_last_sig    (rec.last_sig),
  .rec_right_edge  (rec.right_edge),
  .rec_bottom_edge (rec.bottom_edge)
);
