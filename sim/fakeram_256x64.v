// ----------------------------------------------------------------------
// fakeram_256x64.v   Behavioural model of the 256x64 SRAM
// ----------------------------------------------------------------------

module fakeram_256x64 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [63:0]  wd_in,
  output reg [63:0]  rd_out
);

  reg [63:0] mem [0:255];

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
