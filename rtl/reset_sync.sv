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
  // capture can control it. The bypass is a kit cell, because synthesis
  // built it with a consensus term through which the pin still reached
  // the reset logic with test_mode low.
  logic rst_pin;
  logic functional;

  assign rst_pin    = !rst_n;
  assign functional = !test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_pin),
    .B1 (functional),
    .B2 (stage[1]),
    .Y  (rst)
  );

endmodule
