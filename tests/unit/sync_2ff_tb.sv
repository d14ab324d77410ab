// ----------------------------------------------------------------------
// sync_2ff_tb.sv   Unit testbench of the two-flop synchronizer
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module sync_2ff_tb;

  logic clk = 1'b0;
  logic d = 1'b0;
  logic q;
  logic [1:0] history = '0;
  int   errors = 0;
  int   checks = 0;

  sync_2ff dut (.*);

  always #1.25 clk = ~clk;

  // q is d from two edges back
  always @(posedge clk) begin
    #0.1;
    if (checks > 2 && q !== history[1]) begin
      errors++;
      $display("BENCH FAIL q %b expected %b", q, history[1]);
    end
    checks++;
  end

  always @(posedge clk) begin
    history <= {history[0], d};
  end

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    for (int i = 0; i < 1000; i++) begin
      @(negedge clk);
      d = ($urandom_range(2, 0) == 0) ? ~d : d;
    end
    @(posedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors %0d", errors);
    end
    $finish;
  end

endmodule
