// ----------------------------------------------------------------------
// lane_ctx.sv   Context register file of one lane
// ----------------------------------------------------------------------

module lane_ctx
  import re_pkg::*;
  import re_tables_pkg::*;
(
  input  logic              clk,
  input  logic              pipe_clk,
  input  logic              rst,
  input  logic              scan_en,

  // position packet
  input  logic              pos_valid,
  input  logic              sig_en,
  input  logic              sig_bin,
  input  logic [5:0]        sig_ctx,
  input  logic [4:0]        gtx_ctx,
  input  logic              gt1_en,
  input  logic              gt1_bin,
  input  logic              par_en,
  input  logic              par_bin,
  input  logic              gt3_en,
  input  logic              gt3_bin,

  // pre-update states for the cost lookup
  output logic [3:0]        cost_en,
  output logic [3:0]        cost_bin,
  output logic [3:0][23:0]  cost_state,

  // combiner bins, and their pre-update states two cycles later
  input  logic [3:0]        comb_en,
  input  logic [3:0][4:0]   comb_idx,
  input  logic [3:0]        comb_bin,
  output logic [3:0]        comb_cost_en,
  output logic [3:0]        comb_cost_bin,
  output logic [3:0][23:0]  comb_cost_state,

  // load and store buses
  input  logic              ld_valid,
  input  logic [3:0]        ld_word,
  input  logic [255:0]      ld_data,
  input  logic [3:0]        st_word,
  output logic [255:0]      st_data
);

  // --------------------------------------------------------------------
  // Array layout
  // --------------------------------------------------------------------

  // position arrays sig, gt1, par, gt3, then combiner arrays csbf, last x,
  // last y, cbf
  localparam int ARRAYS = 8;
  localparam int ARRAY_BASE [ARRAYS] = '{CTX_SIG, CTX_GT1, CTX_PAR, CTX_GT3, CTX_CSBF, CTX_LASTX, CTX_LASTY, CTX_CBF};
  localparam int ARRAY_SIZE [ARRAYS] = '{36, 21, 21, 21, 2, 20, 20, 4};

  localparam int LOAD_BITS = CTX_PER_WORD * STATE_BITS;

  // state of every context, from the registers g_ctx[c].state_q
  wire [NUM_CTX-1:0][STATE_BITS-1:0] state;

  // --------------------------------------------------------------------
  // Load register
  // --------------------------------------------------------------------

  // The load bus is registered once here, so the bus from snap_mgr sees
  // one load per lane. A store still reads the old word, because the
  // word is replaced one cycle after its store read.
  logic                 ld_valid_q;
  logic [3:0]           ld_word_q;
  logic [LOAD_BITS-1:0] ld_data_q;
  logic                 load_gclk;

  always_ff @(posedge clk) begin
    if (rst)
      ld_valid_q <= 1'b0;
    else
      ld_valid_q <= ld_valid;
  end

  clk_gate u_load_gate (
    .clk         (clk),
    .enable      (ld_valid),
    .test_enable (scan_en),
    .gclk        (load_gclk)
  );

  always_ff @(posedge load_gclk) begin
    ld_word_q <= ld_word;
    ld_data_q <= ld_data[LOAD_BITS-1:0];
  end

  // --------------------------------------------------------------------
  // Arrays with read, bypass select and update loop
  // --------------------------------------------------------------------

  logic [ARRAYS-1:0]        read_en;
  logic [ARRAYS-1:0]        read_bin;
  logic [ARRAYS-1:0][5:0]   read_idx;

  assign read_en  = {comb_en, {4{pos_valid}} & {gt3_en, par_en, gt1_en, sig_en}};
  assign read_bin = {comb_bin, gt3_bin, par_bin, gt1_bin, sig_bin};
  assign read_idx = {{1'b0, comb_idx[3]}, {1'b0, comb_idx[2]}, {1'b0, comb_idx[1]}, {1'b0, comb_idx[0]},
                     {1'b0, gtx_ctx}, {1'b0, gtx_ctx}, {1'b0, gtx_ctx}, sig_ctx};

  // loop stage and write stage of each array
  logic [ARRAYS-1:0]        update_en_q;
  logic [ARRAYS-1:0][5:0]   update_idx_q;
  logic [ARRAYS-1:0]        write_en_q;
  logic [ARRAYS-1:0][5:0]   write_idx_q;
  logic [ARRAYS-1:0][23:0]  write_q;
  logic [ARRAYS-1:0]        out_en;
  logic [ARRAYS-1:0]        out_bin;
  logic [ARRAYS-1:0][23:0]  out_state;

  for (genvar k = 0; k < ARRAYS; k++) begin : g_array

    logic [23:0] read_value;
    logic [3:0]  shift0;
    logic [3:0]  shift1;
    logic [3:0]  shift0_sel;
    logic [6:0]  shift1_sel;
    logic        hit_loop;
    logic        hit_write;

    logic        update_bin_q;
    logic [23:0] other_q;
    logic [3:0]  sel_loop_q;
    logic        sel_cost_q;
    logic [23:0] sel_loop;
    logic [3:0]  shift0_sel_q;
    logic [6:0]  shift1_sel_q;
    logic [3:0]  shift0_other_q;
    logic [6:0]  shift1_other_q;
    logic [9:0]  bias0_q;
    logic [13:0] bias1_q;

    logic [23:0] loop_q;
    logic [23:0] from_loop;
    logic [23:0] from_other;

    // array read and window shifts (cycle 4 for positions)
    always_comb begin
      read_value = '0;
      shift0 = '0;
      shift1 = '0;
      for (int i = 0; i < ARRAY_SIZE[k]; i++) begin
        read_value |= {24{read_idx[k] == 6'(i)}} & state[ARRAY_BASE[k] + i];
        shift0 |= {4{read_idx[k] == 6'(i)}} & CTX_SHIFT0[ARRAY_BASE[k] + i];
        shift1 |= {4{read_idx[k] == 6'(i)}} & CTX_SHIFT1[ARRAY_BASE[k] + i];
      end
    end

    always_comb begin
      for (int j = 0; j < 4; j++)
        shift0_sel[j] = (shift0 == 4'(j + 2));
      for (int j = 0; j < 7; j++)
        shift1_sel[j] = (shift1 == 4'(j + 5));
    end

    // The read misses the two updates still in flight. The older one sits
    // in write_q now and is taken here, so that the loop itself only has
    // to choose between its own register and this one.
    assign hit_loop  = update_en_q[k] & (read_idx[k] == update_idx_q[k]);
    assign hit_write = write_en_q[k] & (read_idx[k] == write_idx_q[k]);

    always_ff @(posedge pipe_clk) begin
      if (rst)
        update_en_q[k] <= 1'b0;
      else
        update_en_q[k] <= read_en[k];
    end

    // bias = ((2^n - 1) * bin >> shift) + 1, the +1 completing -drop
    always_ff @(posedge pipe_clk) begin
      update_idx_q[k] <= read_idx[k];
      update_bin_q <= read_bin[k];
      other_q <= hit_write ? write_q[k] : read_value;
      sel_loop_q <= {4{hit_loop}};
      sel_cost_q <= hit_loop;
      shift0_sel_q <= shift0_sel;
      shift1_sel_q <= shift1_sel;
      shift0_other_q <= shift0_sel;
      shift1_other_q <= shift1_sel;
      bias0_q <= (read_bin[k] ? (10'h3ff >> shift0) : 10'd0) + 10'd1;
      bias1_q <= (read_bin[k] ? (14'h3fff >> shift1) : 14'd0) + 14'd1;
    end

    // Update loop (cycle 5 for positions). Both candidates are updated
    // before the select, each with its own copy of the shift selects.
    function automatic logic [23:0] window_update(input logic [23:0] value,
                                                  input logic [3:0]  sel0,
                                                  input logic [6:0]  sel1,
                                                  input logic [9:0]  bias0,
                                                  input logic [13:0] bias1);
      logic [9:0]  drop0;
      logic [13:0] drop1;
      drop0 = '0;
      drop1 = '0;
      for (int j = 0; j < 4; j++)
        drop0 |= {10{sel0[j]}} & (value[9:0] >> (j + 2));
      for (int j = 0; j < 7; j++)
        drop1 |= {14{sel1[j]}} & (value[23:10] >> (j + 5));
      window_update[9:0]   = value[9:0] + ~drop0 + bias0;
      window_update[23:10] = value[23:10] + ~drop1 + bias1;
    endfunction

    assign from_loop  = window_update(loop_q, shift0_sel_q, shift1_sel_q, bias0_q, bias1_q);
    assign from_other = window_update(other_q, shift0_other_q, shift1_other_q, bias0_q, bias1_q);

    // The loop select is held in four copies of six loads each, and
    // write_q duplicates loop_q so that the array fanout stays off the loop.
    assign sel_loop = {{6{sel_loop_q[3]}}, {6{sel_loop_q[2]}}, {6{sel_loop_q[1]}}, {6{sel_loop_q[0]}}};

    always_ff @(posedge pipe_clk) begin
      loop_q <= (sel_loop & from_loop) | (~sel_loop & from_other);
      write_q[k] <= (sel_loop & from_loop) | (~sel_loop & from_other);
      write_idx_q[k] <= update_idx_q[k];
      out_bin[k] <= update_bin_q;
      out_state[k] <= sel_cost_q ? loop_q : other_q;
    end

    always_ff @(posedge pipe_clk) begin
      if (rst) begin
        write_en_q[k] <= 1'b0;
        out_en[k] <= 1'b0;
      end else begin
        write_en_q[k] <= update_en_q[k];
        out_en[k] <= update_en_q[k];
      end
    end

  end

  assign cost_en = out_en[3:0];
  assign cost_bin = out_bin[3:0];
  assign cost_state = out_state[3:0];
  assign comb_cost_en = out_en[7:4];
  assign comb_cost_bin = out_bin[7:4];
  assign comb_cost_state = out_state[7:4];

  // --------------------------------------------------------------------
  // State registers, one clock gate per context
  // --------------------------------------------------------------------

  // The write data is selected by the load valid alone, because a load
  // never meets an update. Contexts of one array in the same slot of
  // their words then share one multiplexer.
  logic [ARRAYS-1:0][CTX_PER_WORD-1:0][STATE_BITS-1:0] write_data;

  always_comb begin
    for (int a = 0; a < ARRAYS; a++)
      for (int j = 0; j < CTX_PER_WORD; j++)
        write_data[a][j] = ld_valid_q ? ld_data_q[STATE_BITS * j +: STATE_BITS] : write_q[a];
  end

  for (genvar c = 0; c < NUM_CTX; c++) begin : g_ctx

    logic        load_hit;
    logic        update_hit;
    logic        gclk;
    logic [23:0] state_q;

    // array and index of this context
    localparam int ARRAY = (c >= CTX_CBF) ? 7 : (c >= CTX_LASTY) ? 6 : (c >= CTX_LASTX) ? 5 : (c >= CTX_CSBF) ? 4
                         : (c >= CTX_GT3) ? 3 : (c >= CTX_PAR) ? 2 : (c >= CTX_GT1) ? 1 : 0;
    localparam int INDEX = c - ARRAY_BASE[ARRAY];

    assign update_hit = write_en_q[ARRAY] & (write_idx_q[ARRAY] == 6'(INDEX));
    assign load_hit = ld_valid_q & (ld_word_q == 4'(c / CTX_PER_WORD));

    clk_gate u_gate (
      .clk         (clk),
      .enable      (load_hit | update_hit),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk)
      state_q <= write_data[ARRAY][c % CTX_PER_WORD];

    assign state[c] = state_q;

  end

  // --------------------------------------------------------------------
  // Store readout
  // --------------------------------------------------------------------

  always_comb begin
    st_data = '0;
    for (int w = 0; w < SET_WORDS; w++)
      for (int j = 0; j < CTX_PER_WORD; j++)
        if (CTX_PER_WORD * w + j < NUM_CTX)
          st_data[STATE_BITS * j +: STATE_BITS] |= {STATE_BITS{st_word == 4'(w)}} & state[CTX_PER_WORD * w + j];
  end

  // A load never meets an update, because the lane runs no walk during its job.
  load_update_clash : assert property (@(posedge clk) disable iff (rst)
    !(ld_valid_q && (|write_en_q)));

endmodule
