// ----------------------------------------------------------------------
// res_arb.sv   Result arbiter and result port register
// ----------------------------------------------------------------------

module res_arb
  import re_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [LANES-1:0]      res_valid_lane,
  input  result_t [LANES-1:0]   res_data_lane,
  output logic [LANES-1:0]      res_take,

  output logic                  res_valid,
  output logic [63:0]           res_data,
  input  logic                  res_ready
);

  // ====================================================================
  // Completion order
  // ====================================================================

  // waiting: results seen in an earlier cycle and not yet taken.
  // older[i][j]: lane i's waiting result completed before lane j's.
  logic [LANES-1:0]            waiting;
  logic [LANES-1:0]            arriving;
  logic [LANES-1:0][LANES-1:0] older;
  logic [LANES-1:0][LANES-1:0] first_of;
  logic [LANES-1:0]            rotation;
  logic [LANES-1:0]            grant;
  logic                        load;

  assign arriving = res_valid_lane & ~waiting;

  // Lane i goes ahead of lane j among results of the same cycle when it
  // comes first counting up from the rotation mask's lowest set bit.
  function automatic logic rotates_before(input int i, input int j, input logic [LANES-1:0] start);
    int position_i;
    int position_j;
    int base;
    base = 0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (start[lane]) begin
        base = lane;
      end
    end
    position_i = (i - base + LANES) % LANES;
    position_j = (j - base + LANES) % LANES;
    return position_i < position_j;
  endfunction

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (i == j) begin
          first_of[i][j] = 1'b1;
        end else if (waiting[i] && waiting[j]) begin
          first_of[i][j] = older[i][j];
        end else if (waiting[i] != waiting[j]) begin
          first_of[i][j] = waiting[i];
        end else begin
          first_of[i][j] = rotates_before(i, j, rotation);
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      grant[i] = res_valid_lane[i];
      for (int j = 0; j < LANES; j++) begin
        if (j != i && res_valid_lane[j] && !first_of[i][j]) begin
          grant[i] = 1'b0;
        end
      end
    end
  end

  assign load     = res_ready | !res_valid;
  assign res_take = load ? grant : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting  <= '0;
      older    <= '0;
      rotation <= LANES'(1);
    end else begin
      waiting <= res_valid_lane & ~res_take;

      // The order of new results is fixed in their first cycle
      for (int i = 0; i < LANES; i++) begin
        for (int j = 0; j < LANES; j++) begin
          if (arriving[i] || arriving[j]) begin
            older[i][j] <= first_of[i][j];
          end
        end
      end

      // Each group of results from one cycle starts one lane further on
      if ($countones(arriving) > 1) begin
        rotation <= {rotation[LANES-2:0], rotation[LANES-1]};
      end
    end
  end

  // ====================================================================
  // Result register
  // ====================================================================

  result_t granted;

  always_comb begin
    granted = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        granted = res_data_lane[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else if (load) begin
      res_valid <= |res_valid_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      res_data <= granted;
    end
  end

endmodule
