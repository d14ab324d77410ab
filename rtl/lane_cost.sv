// ----------------------------------------------------------------------
// lane_cost.sv   Fractional-bit lookup and candidate cost accumulator
// ----------------------------------------------------------------------

module lane_cost
  import re_pkg::*;
  import re_tables_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,

  // position packet (cycle 4)
  input  logic                 pos_valid,
  input  logic [6:0]           byp_bits,
  input  logic                 last_pos,

  // table indices of the coded bins (cycle 6)
  input  logic [3:0]           bin_en,
  input  logic [3:0][6:0]      bin_index,

  input  logic [COST_BITS-1:0] comb_total,
  output logic                 final_sum,
  output logic [COST_BITS-1:0] total
);

  // --------------------------------------------------------------------
  // Packet delay to cycle 6
  // --------------------------------------------------------------------

  logic       valid5_q;
  logic       valid6_q;
  logic       last5_q;
  logic       last6_q;
  logic [6:0] bypass5_q;
  logic [6:0] bypass6_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid5_q <= 1'b0;
      valid6_q <= 1'b0;
      last5_q <= 1'b0;
      last6_q <= 1'b0;
    end else begin
      valid5_q <= pos_valid;
      valid6_q <= valid5_q;
      last5_q <= pos_valid & last_pos;
      last6_q <= last5_q;
    end
  end

  always_ff @(posedge clk) begin
    bypass5_q <= byp_bits;
    bypass6_q <= bypass5_q;
  end

  // --------------------------------------------------------------------
  // Lookup (cycle 6)
  // --------------------------------------------------------------------

  logic [3:0][18:0] frac_q;
  logic [6:0]       bypass7_q;
  logic             last7_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      frac_q[k] <= bin_en[k] ? FRAC_BITS[bin_index[k]] : 19'd0;
    bypass7_q <= valid6_q ? bypass6_q : 7'd0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      last7_q <= 1'b0;
    else
      last7_q <= last6_q;
  end

  // --------------------------------------------------------------------
  // Position sum into the accumulator (cycle 7)
  // --------------------------------------------------------------------

  // The accumulator is split at bit 24, and the carry out of the low part
  // enters the high part one cycle later, to keep the 40-bit carry chain
  // out of cycle 7.
  logic [23:0] acc_low_q;
  logic [15:0] acc_high_q;
  logic        carry_q;
  logic [22:0] position_sum;
  logic [24:0] low_sum;

  assign position_sum = {4'd0, frac_q[0]} + {4'd0, frac_q[1]} + {4'd0, frac_q[2]} + {4'd0, frac_q[3]}
                      + {1'b0, bypass7_q, 15'd0};
  assign low_sum = {1'b0, acc_low_q} + {2'b00, position_sum};

  always_ff @(posedge clk) begin
    if (start) begin
      acc_low_q <= '0;
      acc_high_q <= '0;
      carry_q <= 1'b0;
    end else begin
      acc_low_q <= low_sum[23:0];
      acc_high_q <= acc_high_q + {15'd0, carry_q};
      carry_q <= low_sum[24];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      final_sum <= 1'b0;
    else
      final_sum <= last7_q;
  end

  // --------------------------------------------------------------------
  // Candidate total (cycle 8)
  // --------------------------------------------------------------------

  assign total = {acc_high_q, acc_low_q} + {15'd0, carry_q, 24'd0} + comb_total;

endmodule
