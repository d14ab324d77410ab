// ----------------------------------------------------------------------
// clk_gate_tb.sv   Unit testbench of the clock gate
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module clk_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gclk;
  logic open_expected;
  int   errors = 0;
  int   pulses = 0;
  int   pulses_expected = 0;

  clk_gate dut (.*);

  always #5 clk = ~clk;

  always @(posedge gclk) begin
    pulses++;
  end

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    #1;

    for (int i = 0; i < 2000; i++) begin
      // Change the enables in the low phase, sometimes again in the high phase
      enable      = ($urandom_range(1, 0) == 1);
      test_enable = ($urandom_range(7, 0) == 0);
      open_expected = enable | test_enable;
      @(posedge clk);
      #1;
      if (gclk !== open_expected) begin
        errors++;
        $display("BENCH FAIL cycle %0d gclk %b expected %b", i, gclk, open_expected);
      end
      if (open_expected) pulses_expected++;

      // A change while the clock is high must not reach gclk
      enable      = ($urandom_range(1, 0) == 1);
      test_enable = ($urandom_range(7, 0) == 0);
      #2;
      if (gclk !== open_expected) begin
        errors++;
        $display("BENCH FAIL cycle %0d gclk changed in the high phase", i);
      end
      @(negedge clk);
      #1;
      if (gclk !== 1'b0) begin
        errors++;
        $display("BENCH FAIL cycle %0d gclk high in the low phase", i);
      end
    end

    $display("gated pulses %0d of %0d expected", pulses, pulses_expected);
    if (errors == 0 && pulses == pulses_expected && pulses > 500) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors %0d", errors);
    end
    $finish;
  end

endmodule
