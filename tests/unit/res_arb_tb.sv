// ----------------------------------------------------------------------
// res_arb_tb.sv   Unit testbench of the result arbiter
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module res_arb_tb;

  import re_pkg::*;

  localparam int LANES = 4;

  logic                clk = 1'b0;
  logic                rst;
  logic [LANES-1:0]    res_valid_lane;
  result_t [LANES-1:0] res_data_lane;
  logic [LANES-1:0]    res_take;
  logic                res_valid;
  logic [63:0]         res_data;
  logic                res_ready;

  res_arb #(.LANES(LANES)) dut (.*);

  always #0.3545 clk = ~clk;

  int unsigned seed;
  int          ready_pct;
  int          load_pct;
  int          errors = 0;
  int          cycle = 0;
  int          delivered = 0;
  int          produced = 0;
  int          groups = 0;
  int          worst_latency = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endtask

  // ====================================================================
  // Expected order
  // ====================================================================

  typedef struct {
    logic [15:0] tag;
    int          arrival;
    bit          alone;
  } entry_t;

  entry_t expected[$];
  int     arrival_of [logic [15:0]];
  bit     alone_of [logic [15:0]];
  int     rotation = 0;
  int     counter [LANES];
  bit     shown;

  // Lanes load a new result when their register is empty or taken
  always @(posedge clk) begin
    logic [LANES-1:0] fresh;
    int               group[$];

    if (rst) begin
      res_valid_lane <= '0;
      expected.delete();
      shown = 1'b0;
    end else begin
      // Latency on the port
      if (res_valid && !shown) begin
        result_t seen;
        int      latency;
        seen = result_t'(res_data);
        shown = 1'b1;
        if (arrival_of.exists(seen.tag)) begin
          latency = cycle - arrival_of[seen.tag];
          if (latency > worst_latency) worst_latency = latency;
          if (ready_pct == 100 && latency > LANES) fail($sformatf("latency %0d", latency));
          if (alone_of[seen.tag] && latency != 1) fail($sformatf("latency %0d with none waiting", latency));
        end
      end

      // The consumer
      if (res_valid && res_ready) begin
        result_t taken;
        taken = result_t'(res_data);
        if (expected.size() == 0) begin
          fail($sformatf("result %h with none expected", taken.tag));
        end else begin
          if (taken.tag !== expected[0].tag) begin
            fail($sformatf("result %h, expected %h", taken.tag, expected[0].tag));
          end
          expected.pop_front();
        end
        delivered++;
        shown = 1'b0;
      end

      // Take and reload
      for (int lane = 0; lane < LANES; lane++) begin
        if (res_take[lane] && !res_valid_lane[lane]) fail($sformatf("take from empty lane %0d", lane));
      end
      fresh = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if ((!res_valid_lane[lane] || res_take[lane]) && $urandom_range(99, 0) < load_pct) begin
          fresh[lane] = 1'b1;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        res_valid_lane[lane] <= fresh[lane] | (res_valid_lane[lane] & ~res_take[lane]);
        if (fresh[lane]) begin
          result_t result;
          result = result_t'({$urandom, $urandom});
          result.tag = {4'(lane), 12'(counter[lane])};
          counter[lane]++;
          res_data_lane[lane] <= result;
        end
      end

      // New results of one cycle leave in rotating order
      group.delete();
      for (int step = 0; step < LANES; step++) begin
        int lane;
        lane = (rotation + step) % LANES;
        if (fresh[lane]) group.push_back(lane);
      end
      foreach (group[g]) begin
        logic [15:0] tag;
        tag = {4'(group[g]), 12'(counter[group[g]] - 1)};
        arrival_of[tag] = cycle + 1;
        alone_of[tag] = expected.size() == 0;
        expected.push_back('{tag: tag, arrival: cycle + 1, alone: alone_of[tag]});
        produced++;
      end
      if (group.size() > 1) begin
        rotation = (rotation + 1) % LANES;
        groups++;
      end
    end
    cycle++;
  end

  always @(posedge clk) begin
    #0.05;
    res_ready = ($urandom_range(99, 0) < ready_pct);
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ready=%d", ready_pct)) ready_pct = 60;
    if (!$value$plusargs("load=%d", load_pct)) load_pct = 30;
    void'($urandom(seed));
    foreach (counter[lane]) counter[lane] = 0;
    rst = 1'b1;
    res_ready = 1'b0;
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;
    repeat (20000) @(posedge clk);
    load_pct = 0;
    res_ready = 1'b1;
    repeat (50) @(posedge clk);

    $display("results %0d produced, %0d delivered, %0d groups, worst latency %0d", produced, delivered, groups, worst_latency);
    if (delivered != produced || expected.size() != 0) fail("results lost");
    if (groups < 10) fail("too few simultaneous results");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
