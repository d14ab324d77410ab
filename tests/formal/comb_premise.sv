// ----------------------------------------------------------------------
// comb_premise.sv   csbf engine never reaches coefficient group 0
// ----------------------------------------------------------------------

// Bound into lane_comb for the formal run. The first coefficient group's
// flag is inferred, so the engine must never code a csbf bin at grid
// position (0, 0). The group index below that position is then never read.

module comb_premise (
  input logic            clk,
  input logic            rst,
  input logic            start,
  input logic [2:0]      log2_width,
  input logic [2:0]      log2_height,
  input logic [3:0]      has_csbf,
  input logic [3:0][3:0] last_cg,
  input logic [2:0]      log2_gw,
  input logic [2:0]      log2_gh,
  input logic [3:0]      engine_mask,
  input logic [1:0]      engine_strip,
  input logic [3:0]      engine_cg,
  input logic [3:0][3:0] engine_last_cg,
  input logic [1:0]      engine_log2_gw,
  input logic [1:0]      engine_log2_gh,
  input logic            csbf_on,
  input logic [5:0]      csbf_pos
);

  // reset in the first cycle
  logic first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  always @(*)
    if (first)
      assume (rst);

  // Headers as cb_writer writes them: CUs of 4 to 32 a side, and the last
  // coefficient group of a strip inside its grid
  always @(*)
    if (start) begin
      assume (log2_width >= 3'd2 && log2_width <= 3'd5);
      assume (log2_height >= 3'd2 && log2_height <= 3'd5);
    end

  always @(*)
    if (start)
      for (int k = 0; k < 4; k++)
        if (has_csbf[k])
          assume (5'(last_cg[k]) < (5'd1 << (log2_gw + log2_gh)));

  // engine state, as induction needs it
  always @(posedge clk) begin
    if (!rst && engine_mask != 4'd0) begin
      assert (engine_cg >= 4'd1);
      assert (engine_cg < engine_last_cg[engine_strip]);
      assert (3'(engine_log2_gw) + 3'(engine_log2_gh) <= 3'd4);
    end
    for (int k = 0; k < 4; k++)
      if (!rst && engine_mask[k]) begin
        assert (engine_last_cg[k] >= 4'd2);
        assert (5'(engine_last_cg[k]) < (5'd1 << (3'(engine_log2_gw) + 3'(engine_log2_gh))));
      end
  end

  // the premise
  always @(posedge clk)
    if (!rst && csbf_on)
      assert (csbf_pos != 6'd0);

endmodule

bind lane_comb comb_premise u_premise (
  .clk            (clk),
  .rst            (rst),
  .start          (start),
  .log2_width     (hdr.log2_width),
  .log2_height    (hdr.log2_height),
  .has_csbf       (has_csbf),
  .last_cg        (last_cg),
  .log2_gw        (log2_gw),
  .log2_gh        (log2_gh),
  .engine_mask    (mask_q[0]),
  .engine_strip   (strip_now[0]),
  .engine_cg      (cg_q),
  .engine_last_cg (last_cg_q),
  .engine_log2_gw (log2_gw_q),
  .engine_log2_gh (log2_gh_q),
  .csbf_on        (first_en_q[0]),
  .csbf_pos       (csbf_pos_q)
);
