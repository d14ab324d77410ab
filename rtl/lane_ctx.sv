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

  // fractional-bit table index of each coded bin, from its pre-update state
  output logic [3:0]        cost_en,
  output logic [3:0][6:0]   cost_index,

  // combiner bins, and their table indices two cycles later
  input  logic [3:0]        comb_en,
  input  logic [3:0][4:0]   comb_idx,
  input  logic [3:0]        comb_bin,
  output logic [3:0]        comb_cost_en,
  output logic [3:0][6:0]   comb_cost_index,

  // set transfer, one word a step
  input  logic              xfer_step,
  input  logic              xfer_load,
  input  logic [255:0]      ld_data,
  output logic [255:0]      st_data
);

  // --------------------------------------------------------------------
  // Array layout
  // --------------------------------------------------------------------

  // Position arrays sig, gt1, par, gt3, then combiner arrays csbf, last x,
  // last y, cbf. The cbf array holds only contexts 2 and 3, the two that
  // the combiner codes, so its index is the cbf of the previous strip.
  localparam int ARRAYS = 8;
  localparam int ARRAY_BASE [ARRAYS] = '{CTX_SIG, CTX_GT1, CTX_PAR, CTX_GT3, CTX_CSBF, CTX_LASTX, CTX_LASTY, CTX_CBF + 2};
  localparam int ARRAY_SIZE [ARRAYS] = '{36, 21, 21, 21, 2, 20, 20, 2};
  localparam int INDEX_BITS [ARRAYS] = '{6, 5, 5, 5, 1, 5, 5, 1};

  function automatic int array_of(input int c);
    for (int a = 0; a < ARRAYS; a++)
      if (c >= ARRAY_BASE[a] && c < ARRAY_BASE[a] + ARRAY_SIZE[a])
        return a;
    return -1;
  endfunction

  function automatic int shift_of(input int c, input bit second);
    return second ? int'(CTX_SHIFT1[c]) : int'(CTX_SHIFT0[c]);
  endfunction

  // range of the window shifts of an array
  function automatic int shift_min(input int a, input bit second);
    int value;
    value = 15;
    for (int i = 0; i < ARRAY_SIZE[a]; i++)
      if (shift_of(ARRAY_BASE[a] + i, second) < value)
        value = shift_of(ARRAY_BASE[a] + i, second);
    return value;
  endfunction

  function automatic int shift_max(input int a, input bit second);
    int value;
    value = 0;
    for (int i = 0; i < ARRAY_SIZE[a]; i++)
      if (shift_of(ARRAY_BASE[a] + i, second) > value)
        value = shift_of(ARRAY_BASE[a] + i, second);
    return value;
  endfunction

  // The PDK's flops have only a QN output, and synthesis keeps the
  // polarity of every register, so a register whose true value is read
  // costs an inverter per bit. The read, loop and write registers below
  // hold the complement for that reason. The state words alternate: even
  // words hold the complement and odd words the state, so that a shift
  // step goes from QN to D without an inverter. The inversions left are
  // shared: one per array bit on the write data and one per bit of the
  // tail of word 14.
  function automatic bit inverted_word(input int c);
    return (c / CTX_PER_WORD) % 2 == 0;
  endfunction

  wire [NUM_CTX-1:0][STATE_BITS-1:0] state;
  wire [NUM_CTX-1:0][STATE_BITS-1:0] state_qn;

  // --------------------------------------------------------------------
  // Arrays with read, bypass select and update loop
  // --------------------------------------------------------------------

  logic [ARRAYS-1:0]        read_en;
  logic [ARRAYS-1:0]        read_bin;
  logic [ARRAYS-1:0][5:0]   read_idx;

  assign read_en  = {comb_en, {4{pos_valid}} & {gt3_en, par_en, gt1_en, sig_en}};
  assign read_bin = {comb_bin, gt3_bin, par_bin, gt1_bin, sig_bin};
  assign read_idx = {6'(comb_idx[3] - 5'd2), {1'b0, comb_idx[2]}, {1'b0, comb_idx[1]}, {1'b0, comb_idx[0]},
                     {1'b0, gtx_ctx}, {1'b0, gtx_ctx}, {1'b0, gtx_ctx}, sig_ctx};

  logic [ARRAYS-1:0]        write_en_q;
  logic [ARRAYS-1:0][5:0]   write_idx;
  logic [ARRAYS-1:0][23:0]  write_n_q;
  logic [ARRAYS-1:0]        out_en;
  logic [ARRAYS-1:0][6:0]   out_index;

  for (genvar k = 0; k < ARRAYS; k++) begin : g_array

    localparam int IW    = INDEX_BITS[k];
    localparam int MIN0  = shift_min(k, 1'b0);
    localparam int MIN1  = shift_min(k, 1'b1);
    localparam int SEL0  = shift_max(k, 1'b0) - MIN0 + 1;
    localparam int SEL1  = shift_max(k, 1'b1) - MIN1 + 1;

    logic [IW-1:0]   index;
    logic [23:0]     read_value;
    logic [23:0]     read_even;
    logic [23:0]     read_odd;
    logic            odd_hit;
    logic [SEL0-1:0] shift0_sel;
    logic [SEL1-1:0] shift1_sel;
    logic            hit_loop;
    logic            hit_write;

    logic            update_en_q;
    logic [IW-1:0]   update_idx_q;
    logic            update_bin_q;
    logic [23:0]     other_n_q;
    logic            hit_loop_q;
    logic [SEL0-1:0] shift0_q;
    logic [SEL1-1:0] shift1_q;
    logic [IW-1:0]   write_idx_q;

    logic [23:0]     loop_n_q;
    logic [23:0]     value;
    logic [9:0]      drop0;
    logic [13:0]     drop1;
    logic [9:0]      bias0;
    logic [13:0]     bias1;
    logic [23:0]     next_state;
    logic [14:0]     probability;

    assign index = read_idx[k][IW-1:0];

    // Array read and window shifts (cycle 4 for positions). Odd words are
    // read from QN and inverted once behind the multiplexer.
    always_comb begin
      read_even = '0;
      read_odd = '0;
      odd_hit = 1'b0;
      shift0_sel = '0;
      shift1_sel = '0;
      for (int i = 0; i < ARRAY_SIZE[k]; i++) begin
        if (index == IW'(i)) begin
          if (inverted_word(ARRAY_BASE[k] + i)) begin
            read_even |= state_qn[ARRAY_BASE[k] + i];
          end else begin
            read_odd |= state_qn[ARRAY_BASE[k] + i];
            odd_hit = 1'b1;
          end
          shift0_sel[int'(CTX_SHIFT0[ARRAY_BASE[k] + i]) - MIN0] = 1'b1;
          shift1_sel[int'(CTX_SHIFT1[ARRAY_BASE[k] + i]) - MIN1] = 1'b1;
        end
      end
    end

    assign read_value = read_even | ({24{odd_hit}} & ~read_odd);

    // The read misses the two updates still in flight. The older one sits
    // in write_n_q now and is taken here, so that the loop itself only has
    // to choose between its own register and this one.
    assign hit_loop  = update_en_q & (index == update_idx_q);
    assign hit_write = write_en_q[k] & (index == write_idx_q);

    always_ff @(posedge pipe_clk) begin
      if (rst)
        update_en_q <= 1'b0;
      else
        update_en_q <= read_en[k];
    end

    always_ff @(posedge pipe_clk) begin
      update_idx_q <= index;
      update_bin_q <= read_bin[k];
      other_n_q <= hit_write ? write_n_q[k] : ~read_value;
      hit_loop_q <= hit_loop;
    end

    // an array with a single shift needs no select register
    if (SEL0 > 1) begin : g_shift0
      always_ff @(posedge pipe_clk)
        shift0_q <= shift0_sel;
    end else begin : g_shift0_fixed
      assign shift0_q = 1'b1;
    end

    if (SEL1 > 1) begin : g_shift1
      always_ff @(posedge pipe_clk)
        shift1_q <= shift1_sel;
    end else begin : g_shift1_fixed
      assign shift1_q = 1'b1;
    end

    // Update loop (cycle 5 for positions): bypass select, shift, add.
    // The bias ((2^n - 1) * bin >> shift) + 1 has one bit set, and its +1
    // completes the negation of the drop.
    assign value = hit_loop_q ? ~loop_n_q : ~other_n_q;

    always_comb begin
      drop0 = '0;
      drop1 = '0;
      bias0 = '0;
      bias1 = '0;
      for (int j = 0; j < SEL0; j++) begin
        drop0 |= {10{shift0_q[j]}} & (value[9:0] >> (MIN0 + j));
        bias0[10 - MIN0 - j] = shift0_q[j] & update_bin_q;
      end
      for (int j = 0; j < SEL1; j++) begin
        drop1 |= {14{shift1_q[j]}} & (value[23:10] >> (MIN1 + j));
        bias1[14 - MIN1 - j] = shift1_q[j] & update_bin_q;
      end
      bias0[0] = ~update_bin_q;
      bias1[0] = ~update_bin_q;
    end

    assign next_state[9:0]   = value[9:0] + ~drop0 + bias0;
    assign next_state[23:10] = value[23:10] + ~drop1 + bias1;

    // table index of the pre-update state, mirrored for a zero bin
    assign probability = {1'b0, value[23:10]} + {1'b0, value[9:0], 4'b0000};

    // write_n_q copies loop_n_q so that the array fanout stays off the loop
    always_ff @(posedge pipe_clk) begin
      loop_n_q <= ~next_state;
      write_n_q[k] <= ~next_state;
      write_idx_q <= update_idx_q;
      out_index[k] <= update_bin_q ? probability[14:8] : ~probability[14:8];
    end

    always_ff @(posedge pipe_clk) begin
      if (rst) begin
        write_en_q[k] <= 1'b0;
        out_en[k] <= 1'b0;
      end else begin
        write_en_q[k] <= update_en_q;
        out_en[k] <= update_en_q;
      end
    end

    assign write_idx[k] = 6'(write_idx_q);

  end

  assign cost_en = out_en[3:0];
  assign cost_index = out_index[3:0];
  assign comb_cost_en = out_en[7:4];
  assign comb_cost_index = out_index[7:4];

  // --------------------------------------------------------------------
  // Transfer step count
  // --------------------------------------------------------------------

  // The last word holds five contexts. The other five columns are one
  // word shorter and stand still on the 15th step, which also stores
  // zeros in their place.
  logic [3:0] step_q;
  logic       last_step_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_q <= '0;
      last_step_q <= 1'b0;
    end else if (xfer_step) begin
      step_q <= last_step_q ? 4'd0 : step_q + 4'd1;
      last_step_q <= (step_q == 4'(SET_WORDS - 2));
    end
  end

  // --------------------------------------------------------------------
  // State registers, one clock gate per context
  // --------------------------------------------------------------------

  // On a step every word takes the next one, and the last word takes the
  // load data or the head, so that a store alone rotates the set back.
  logic [CTX_PER_WORD-1:0][STATE_BITS-1:0] tail;

  for (genvar s = 0; s < CTX_PER_WORD; s++) begin : g_tail
    assign tail[s] = xfer_load ? ld_data[STATE_BITS * s +: STATE_BITS] : state[s];
  end

  for (genvar c = 0; c < NUM_CTX; c++) begin : g_ctx

    localparam int ARRAY = array_of(c);
    localparam int SLOT  = c % CTX_PER_WORD;
    localparam bit SHORT = (SLOT >= NUM_CTX % CTX_PER_WORD);
    localparam bit INVERTED = inverted_word(c);

    logic        shift_en;
    logic        update_hit;
    logic        gclk;
    logic [23:0] chain;
    logic [23:0] state_q;

    assign shift_en = SHORT ? xfer_step & ~last_step_q : xfer_step;
    assign chain = (c + CTX_PER_WORD < NUM_CTX) ? state[(c + CTX_PER_WORD) % NUM_CTX] : tail[SLOT];

    if (ARRAY >= 0) begin : g_update
      assign update_hit = write_en_q[ARRAY] & (write_idx[ARRAY] == 6'(c - ARRAY_BASE[ARRAY]));
    end else begin : g_fixed
      assign update_hit = 1'b0;
    end

    clk_gate u_gate (
      .clk         (clk),
      .enable      (shift_en | update_hit),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    if (ARRAY >= 0 && INVERTED) begin : g_write_inverted
      always_ff @(posedge gclk)
        state_q <= xfer_step ? ~chain : write_n_q[ARRAY];
    end else if (ARRAY >= 0) begin : g_write
      always_ff @(posedge gclk)
        state_q <= xfer_step ? chain : ~write_n_q[ARRAY];
    end else if (INVERTED) begin : g_hold_inverted
      always_ff @(posedge gclk)
        state_q <= ~chain;
    end else begin : g_hold
      always_ff @(posedge gclk)
        state_q <= chain;
    end

    assign state_qn[c] = ~state_q;
    assign state[c] = INVERTED ? state_qn[c] : state_q;

  end

  // --------------------------------------------------------------------
  // Store data, the head word
  // --------------------------------------------------------------------

  always_comb begin
    st_data = '0;
    for (int s = 0; s < CTX_PER_WORD; s++)
      st_data[STATE_BITS * s +: STATE_BITS] = state[s] & {STATE_BITS{~(last_step_q && s >= NUM_CTX % CTX_PER_WORD)}};
  end

  // A step never meets an update, because the lane runs no walk during its job.
  step_update_clash : assert property (@(posedge clk) disable iff (rst)
    !(xfer_step && (|write_en_q)));

endmodule
