// ----------------------------------------------------------------------
// lane_ctx_tb.sv   Unit testbench of the context register file
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module lane_ctx_tb;

  import re_pkg::*;
  import re_tables_pkg::*;

  logic              clk = 1'b0;
  logic              pipe_clk;
  logic              rst;
  logic              scan_en;

  logic              pos_valid;
  logic              sig_en;
  logic              sig_bin;
  logic [5:0]        sig_ctx;
  logic [4:0]        gtx_ctx;
  logic              gt1_en;
  logic              gt1_bin;
  logic              par_en;
  logic              par_bin;
  logic              gt3_en;
  logic              gt3_bin;

  logic [3:0]        cost_en;
  logic [3:0][6:0]   cost_index;

  logic [3:0]        comb_en;
  logic [3:0][4:0]   comb_idx;
  logic [3:0]        comb_bin;
  logic [3:0]        comb_cost_en;
  logic [3:0][6:0]   comb_cost_index;

  logic              xfer_step;
  logic              xfer_load;
  logic [255:0]      ld_data;
  logic [255:0]      st_data;

  always #0.3545 clk = ~clk;
  assign pipe_clk = clk;

  lane_ctx dut (.*);

  // --------------------------------------------------------------------
  // Reference states
  // --------------------------------------------------------------------

  // sig, gt1, par, gt3, csbf, last x, last y, cbf (the combiner codes
  // only cbf contexts 2 and 3)
  localparam int BASE [8] = '{0, 36, 57, 78, 99, 101, 121, 141};
  localparam int SIZE [8] = '{36, 21, 21, 21, 2, 20, 20, 2};
  localparam int LOW [8]  = '{0, 0, 0, 0, 0, 0, 0, 2};

  int unsigned s0_ref [145];
  int unsigned s1_ref [145];

  // states are unknown until their first load
  bit          known [145];

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  // first cycle in which the array holds every position update issued
  int settled = 0;

  // transfer steps made in the current job, so word steps_done is at the head
  int steps_done = 0;

  // Probability update with bin b, per context window shifts
  task automatic update_ref(input int c, input int b);
    int unsigned a0;
    int unsigned a1;
    a0 = CTX_SHIFT0[c];
    a1 = CTX_SHIFT1[c];
    s0_ref[c] = s0_ref[c] - (s0_ref[c] >> a0) + ((1023 * b) >> a0);
    s1_ref[c] = s1_ref[c] - (s1_ref[c] >> a1) + ((16383 * b) >> a1);
  endtask

  function automatic logic [23:0] packed_ref(input int c);
    return {s1_ref[c][13:0], s0_ref[c][9:0]};
  endfunction

  // fractional-bit table index of a bin from the state before its update
  function automatic logic [6:0] index_ref(input int c, input int b);
    int unsigned probability;
    probability = s1_ref[c] + 16 * s0_ref[c];
    return (b != 0) ? 7'(probability >> 8) : ~7'(probability >> 8);
  endfunction

  function automatic bit word_known(input int w);
    for (int j = 0; j < 10; j++)
      if (10 * w + j < 145 && !known[10 * w + j])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [255:0] word_ref(input int w);
    logic [255:0] word;
    word = '0;
    for (int j = 0; j < 10; j++)
      if (10 * w + j < 145)
        word[24 * j +: 24] = packed_ref(10 * w + j);
    return word;
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL cycle %0d: %s", cycle, what);
  endtask

  // --------------------------------------------------------------------
  // Expected pre-update states of the position arrays
  // --------------------------------------------------------------------

  typedef struct {
    int          due;
    logic [7:0]  en;
    logic [6:0]  index [8];
  } expect_t;

  expect_t pending [$];

  task automatic idle_inputs();
    pos_valid <= 1'b0;
    sig_en <= 1'b0;
    gt1_en <= 1'b0;
    par_en <= 1'b0;
    gt3_en <= 1'b0;
    sig_bin <= 1'b0;
    gt1_bin <= 1'b0;
    par_bin <= 1'b0;
    gt3_bin <= 1'b0;
    sig_ctx <= '0;
    gtx_ctx <= '0;
    comb_en <= '0;
    comb_idx <= 5'd2;
    comb_bin <= '0;
    xfer_step <= 1'b0;
    xfer_load <= 1'b0;
    ld_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endtask

  // Checks made in the middle of a cycle, after its inputs have settled
  task automatic check_cycle();
    expect_t     e;
    logic [7:0]  want_en;
    logic [7:0]  got_en;
    logic [6:0]  got_index [8];

    // the head word, which a store step takes
    if (cycle >= settled && word_known(steps_done)) begin
      checks++;
      if (st_data !== word_ref(steps_done))
        fail($sformatf("head after %0d steps reads %h, expected %h", steps_done, st_data, word_ref(steps_done)));
    end

    // table indices, two cycles after their bins
    got_en = {comb_cost_en, cost_en};
    for (int k = 0; k < 4; k++) begin
      got_index[k] = cost_index[k];
      got_index[k + 4] = comb_cost_index[k];
    end
    want_en = '0;
    if (pending.size() > 0 && pending[0].due == cycle) begin
      e = pending.pop_front();
      want_en = e.en;
      for (int k = 0; k < 8; k++) begin
        if (e.en[k]) begin
          checks++;
          if (got_index[k] !== e.index[k])
            fail($sformatf("array %0d gives index %0d, expected %0d", k, got_index[k], e.index[k]));
        end
      end
    end
    if (got_en !== want_en)
      fail($sformatf("state enables %b, expected %b", got_en, want_en));
  endtask

  // One cycle. Inputs are applied and checked, and the reference is
  // updated before the edge. Inputs change 50 ps after the edge, because
  // flops on a gated clock see an input that changes at the edge itself.
  task automatic step();
    expect_t    e;
    int         idx [8];
    int         bin_in [8];
    logic [7:0] en;

    #0.1;
    check_cycle();

    // a step replaces the head word when it loads
    if (xfer_step) begin
      if (xfer_load) begin
        for (int j = 0; j < 10; j++) begin
          if (10 * steps_done + j < 145) begin
            s0_ref[10 * steps_done + j] = ld_data[24 * j +: 10];
            s1_ref[10 * steps_done + j] = ld_data[24 * j + 10 +: 14];
            known[10 * steps_done + j] = 1'b1;
          end
        end
      end
      steps_done = (steps_done + 1) % 15;
    end

    // updates in order of issue
    en = {comb_en, {4{pos_valid}} & {gt3_en, par_en, gt1_en, sig_en}};
    idx = '{sig_ctx, gtx_ctx, gtx_ctx, gtx_ctx, comb_idx[0], comb_idx[1], comb_idx[2], comb_idx[3]};
    bin_in = '{sig_bin, gt1_bin, par_bin, gt3_bin, comb_bin[0], comb_bin[1], comb_bin[2], comb_bin[3]};
    if (en != 0) begin
      settled = cycle + 3;
      e.due = cycle + 2;
      e.en = en;
      for (int k = 0; k < 8; k++) begin
        e.index[k] = en[k] ? index_ref(BASE[k] + idx[k], bin_in[k]) : '0;
        if (en[k])
          update_ref(BASE[k] + idx[k], bin_in[k]);
      end
      pending.push_back(e);
    end

    @(posedge clk);
    #0.05;
    cycle++;
    idle_inputs();
  endtask

  task automatic drain();
    repeat (4) step();
  endtask

  // --------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------

  // position packet, with separate indices for sig and the gtx arrays
  task automatic position(input int sig, input int gtx, input logic [3:0] en, input logic [3:0] bin);
    pos_valid <= 1'b1;
    sig_en <= en[0];
    gt1_en <= en[1];
    par_en <= en[2];
    gt3_en <= en[3];
    sig_bin <= bin[0];
    gt1_bin <= bin[1];
    par_bin <= bin[2];
    gt3_bin <= bin[3];
    sig_ctx <= 6'(sig);
    gtx_ctx <= 5'(gtx);
  endtask

  // c counts from the first context that the combiner codes
  task automatic combiner(input int k, input int c, input logic b);
    comb_en[k] <= 1'b1;
    comb_idx[k] <= 5'(c + LOW[k + 4]);
    comb_bin[k] <= b;
  endtask

  function automatic logic [23:0] random_state();
    logic [9:0]  s0;
    logic [13:0] s1;
    s0 = 10'($urandom);
    s1 = 14'($urandom);
    return {s1, s0};
  endfunction

  // A whole set over the load bus, with random gaps. Each step stores
  // the head word, which the load replaces. Bits that hold no context
  // carry random data, which the file must ignore.
  task automatic load_set(input bit gaps, input bit extremes);
    for (int w = 0; w < 15; w++) begin
      logic [255:0] data;
      data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      if (extremes)
        for (int j = 0; j < 10; j++)
          if (10 * w + j < 145)
            data[24 * j +: 24] = ($urandom_range(0, 1) == 1) ? 24'hffffff : 24'h000000;
      while (gaps && $urandom_range(0, 3) == 0)
        step();
      xfer_step <= 1'b1;
      xfer_load <= 1'b1;
      ld_data <= data;
      step();
    end
    drain();
  endtask

  // a store alone, which rotates the set once round
  task automatic read_all();
    for (int w = 0; w < 15; w++) begin
      while ($urandom_range(0, 3) == 0)
        step();
      xfer_step <= 1'b1;
      step();
    end
  endtask

  // runs of one context, every bin hitting the one before it
  task automatic same_context(input int cycles);
    int sig;
    int gtx;
    int comb [4];
    sig = $urandom_range(0, 35);
    gtx = $urandom_range(0, 20);
    for (int k = 0; k < 4; k++)
      comb[k] = $urandom_range(0, SIZE[k + 4] - 1);
    repeat (cycles) begin
      position(sig, gtx, 4'hf, 4'($urandom));
      for (int k = 0; k < 4; k++)
        combiner(k, comb[k], 1'($urandom));
      step();
    end
  endtask

  // two contexts in turn, every bin hitting the one two before it
  task automatic alternating(input int cycles);
    int sig [2];
    int gtx [2];
    int comb [2][4];
    for (int i = 0; i < 2; i++) begin
      sig[i] = $urandom_range(0, 35);
      gtx[i] = $urandom_range(0, 20);
      for (int k = 0; k < 4; k++)
        comb[i][k] = $urandom_range(0, SIZE[k + 4] - 1);
    end
    for (int i = 0; i < cycles; i++) begin
      position(sig[i % 2], gtx[i % 2], 4'hf, 4'($urandom));
      for (int k = 0; k < 4; k++)
        combiner(k, comb[i % 2][k], 1'($urandom));
      step();
    end
  endtask

  // few contexts, random enables and gaps
  task automatic crowded(input int cycles, input int span);
    repeat (cycles) begin
      if ($urandom_range(0, 4) != 0)
        position($urandom_range(0, span), $urandom_range(0, span), 4'($urandom), 4'($urandom));
      for (int k = 0; k < 4; k++)
        if ($urandom_range(0, 2) != 0)
          combiner(k, $urandom_range(0, (span < SIZE[k + 4] - 1) ? span : SIZE[k + 4] - 1), 1'($urandom));
      step();
    end
  endtask

  task automatic full_range(input int cycles);
    repeat (cycles) begin
      if ($urandom_range(0, 3) != 0)
        position($urandom_range(0, 35), $urandom_range(0, 20), 4'($urandom), 4'($urandom));
      for (int k = 0; k < 4; k++)
        if ($urandom_range(0, 1) != 0)
          combiner(k, $urandom_range(0, SIZE[k + 4] - 1), 1'($urandom));
      step();
    end
  endtask

  // a whole run of one bin value drives states to their limits
  task automatic saturate(input logic bin);
    repeat (300) begin
      position($urandom_range(0, 3), $urandom_range(0, 3), 4'hf, {4{bin}});
      for (int k = 0; k < 4; k++)
        combiner(k, $urandom_range(0, 1), bin);
      step();
    end
  endtask

  initial begin
    int unsigned seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    scan_en = 1'b0;
    rst = 1'b1;
    idle_inputs();
    repeat (3) @(posedge clk);
    #0.05;
    rst <= 1'b0;
    @(posedge clk);
    #0.05;

    // load while idle, then read every word back
    load_set(1'b0, 1'b0);
    read_all();
    load_set(1'b1, 1'b0);
    read_all();

    // update loop
    same_context(40);
    drain();
    alternating(40);
    drain();
    for (int i = 0; i < 10; i++) begin
      same_context($urandom_range(1, 5));
      alternating($urandom_range(2, 6));
    end
    drain();
    crowded(400, 2);
    drain();
    crowded(400, 5);
    drain();
    full_range(400);
    drain();
    read_all();

    // limits of the states
    load_set(1'b0, 1'b1);
    saturate(1'b1);
    drain();
    read_all();
    saturate(1'b0);
    drain();
    read_all();

    // load over states that the loop has just written
    load_set(1'b1, 1'b0);
    full_range(200);
    drain();
    read_all();

    if (pending.size() != 0)
      fail("position results left over");
    if (steps_done != 0)
      fail("transfer left in mid-set");
    $display("lane_ctx_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL");
    $finish;
  end

  initial begin
    #200000;
    $error("BENCH FAIL watchdog");
    $finish;
  end

endmodule
