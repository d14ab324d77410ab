// ----------------------------------------------------------------------
// lvl_buf_ram_tb.sv   Unit testbench of the level buffer
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module lvl_buf_ram_tb;

  logic        clk = 1'b0;
  logic        rst;
  logic        w_en;
  logic [7:0]  w_addr;
  logic [63:0] w_data;
  logic        r_en;
  logic [7:0]  r_addr;
  logic [63:0] r_data;

  logic [63:0] model [0:255];
  logic [255:0] written;
  logic        check_pending;
  logic [63:0] expected;
  logic        check_delayed = 1'b0;
  logic [63:0] expected_delayed;
  int          errors = 0;
  int          reads = 0;

  always #0.3545 clk = ~clk;

  lvl_buf_ram dut (.*);

  // Read data one cycle after the read edge
  always @(posedge clk) begin
    check_delayed    <= check_pending;
    expected_delayed <= expected;
    if (check_delayed) begin
      reads++;
      if (r_data !== expected_delayed) begin
        errors++;
        $display("BENCH FAIL read %h expected %h", r_data, expected_delayed);
      end
    end
  end

  task automatic drive(input logic we, input logic [7:0] wa, input logic [63:0] wd,
                       input logic re, input logic [7:0] ra);
    w_en   <= we;
    w_addr <= wa;
    w_data <= wd;
    r_en   <= re;
    r_addr <= ra;
    check_pending <= re && written[ra];
    expected <= model[ra];
    if (we) begin
      model[wa]   = wd;
      written[wa] = 1'b1;
    end
    @(posedge clk);
  endtask

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    written = '0;
    check_pending = 1'b0;

    // Enables in any state while the reset is asserted
    rst = 1'b1;
    repeat (4) begin
      w_en <= 1'b1;
      r_en <= 1'b1;
      @(posedge clk);
    end
    rst <= 1'b0;
    w_en <= 1'b0;
    r_en <= 1'b0;
    @(posedge clk);

    // Overwrite, never merge
    drive(1'b1, 8'd7, '1, 1'b0, 8'd0);
    drive(1'b1, 8'd7, 64'h0123_4567_89ab_cdef, 1'b0, 8'd0);
    drive(1'b0, 8'd0, '0, 1'b1, 8'd7);

    // Random traffic
    for (int i = 0; i < 4000; i++) begin
      logic do_write;
      do_write = ($urandom_range(1, 0) == 1);
      if (do_write) begin
        drive(1'b1, 8'($urandom), {$urandom, $urandom}, 1'b0, 8'($urandom));
      end else begin
        drive(1'b0, 8'($urandom), {$urandom, $urandom}, ($urandom_range(3, 0) != 0), 8'($urandom));
      end
    end

    // Deliberate clash, only when asked for
    if ($test$plusargs("clash")) begin
      drive(1'b1, 8'd1, '0, 1'b1, 8'd2);
    end

    drive(1'b0, 8'd0, '0, 1'b0, 8'd0);
    @(posedge clk);
    $display("reads checked %0d", reads);
    if (errors == 0 && reads > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors %0d", errors);
    end
    $finish;
  end

endmodule
