// ----------------------------------------------------------------------
// fakeram7_64x256.v   Behavioural model of the 64x256 SRAM
// ----------------------------------------------------------------------

module fakeram7_64x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [5:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:63];

  // A write replaces the word and leaves rd_out as it was. rd_out also
  // holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
