// ----------------------------------------------------------------------
// reset_sync.sv   Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stage;

  // These two flops are the only ones in the design with an
  // asynchronous reset, so the reset reaches the logic without a clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b11;
    end else begin
      stage <= {stage[0], 1'b0};
    end
  end

  // The pin drives the reset directly in test mode so that scan
  // capture can control it.
  assign rst = test_mode ? !rst_n : stage[1];

endmodule
