// ----------------------------------------------------------------------
// lvl_buf_ram.sv   Level buffer, one 256x64 SRAM macro
// ----------------------------------------------------------------------

module lvl_buf_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic        w_en,
  input  logic [7:0]  w_addr,
  input  logic [63:0] w_data,
  input  logic        r_en,
  input  logic [7:0]  r_addr,
  output logic [63:0] r_data
);

  logic [7:0] addr;

  assign addr = w_en ? w_addr : r_addr;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (w_en | r_en),
    .we_in   (w_en),
    .addr_in (addr),
    .wd_in   (w_data),
    .rd_out  (r_data)
  );

  // One port only. The check is off during the core reset, because the
  // enables come from registers that start in any state.
  write_read_clash : assert property (@(posedge clk) rst !== 1'b0 || !(w_en === 1'b1 && r_en === 1'b1));

  // A core reset leaves the words as they were, except one written in the
  // cycle in which the reset is asserted, so every word counts as unknown
  // until it is written again. These bits serve the check alone and have
  // no load, so synthesis removes them.
  logic [255:0] word_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_written <= '0;
    end else if (w_en) begin
      word_written[w_addr] <= 1'b1;
    end
  end

  read_after_reset : assert property (@(posedge clk) rst !== 1'b0 || r_en !== 1'b1 || word_written[r_addr] === 1'b1);

endmodule
