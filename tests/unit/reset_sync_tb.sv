// ----------------------------------------------------------------------
// reset_sync_tb.sv   Unit testbench of the reset synchronizer
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst;
  int   errors = 0;

  reset_sync dut (.*);

  always #0.3545 clk = ~clk;

  task automatic expect_rst(input logic value, input string what);
    if (rst !== value) begin
      errors++;
      $display("BENCH FAIL %s: rst %b expected %b at %0t", what, rst, value, $time);
    end
  endtask

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (3) @(posedge clk);

    for (int i = 0; i < 200; i++) begin
      // Release takes exactly two edges
      @(negedge clk);
      rst_n = 1'b1;
      #0.01;
      expect_rst(1'b1, "held after release");
      @(posedge clk);
      #0.01;
      expect_rst(1'b1, "first edge after release");
      @(posedge clk);
      #0.01;
      expect_rst(1'b0, "second edge after release");
      repeat ($urandom_range(5, 0)) @(posedge clk);

      // Assertion acts at once, at any point of the cycle
      #($urandom_range(600, 10) / 1000.0);
      rst_n = 1'b0;
      #0.01;
      expect_rst(1'b1, "asynchronous assertion");
      repeat ($urandom_range(3, 1)) @(posedge clk);
      #0.01;
      expect_rst(1'b1, "held while the pin is low");
    end

    // Test mode passes the pin straight through
    test_mode = 1'b1;
    for (int i = 0; i < 50; i++) begin
      rst_n = $urandom_range(1, 0);
      #0.05;
      expect_rst(!rst_n, "test mode");
      #($urandom_range(900, 10) / 1000.0);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors %0d", errors);
    end
    $finish;
  end

endmodule
