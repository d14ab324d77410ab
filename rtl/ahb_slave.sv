// ----------------------------------------------------------------------
// ahb_slave.sv   AHB-Lite slave of the register bank
// ----------------------------------------------------------------------

module ahb_slave (
  input  logic        clk,
  input  logic        rst,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        br_start,
  output logic        br_write,
  output logic [11:0] br_addr,
  output logic [31:0] br_wdata,
  input  logic        br_done,
  input  logic        br_error,
  input  logic [31:0] br_rdata,
  input  logic        core_in_reset
);

  localparam logic [11:0] CORE_RST_ADDR = 12'h00C;
  localparam logic [2:0]  SIZE_WORD     = 3'b010;

  typedef enum logic [1:0] {
    DATA_IDLE,
    DATA_BRIDGE,
    DATA_ERROR
  } data_state_t;

  data_state_t state;
  logic        core_reset_seen;

  // ====================================================================
  // Address phase
  // ====================================================================

  // The capture registers and hreadyout have no reset. A transfer that
  // arrives while the reset synchronizer still holds rst is kept, with
  // hreadyout low, and served once rst falls.
  logic        transfer;
  logic        data_valid;
  logic        data_in_reset;
  logic        data_write;
  logic [11:0] data_addr;
  logic        data_size_ok;

  assign transfer = hsel & htrans[1];

  always_ff @(posedge clk) begin
    if (hready) begin
      data_valid    <= transfer;
      data_in_reset <= rst;
      data_write    <= hwrite;
      data_addr     <= haddr;
      data_size_ok  <= hsize == SIZE_WORD;
    end
  end

  // ====================================================================
  // Data phase
  // ====================================================================

  // The first wait cycle of every transfer decides how it is served
  logic serve;
  logic serve_local;
  logic serve_error;

  assign serve       = !rst && state == DATA_IDLE && data_valid && !hreadyout;
  assign serve_error = serve && !data_size_ok;
  assign serve_local = serve && data_size_ok && data_addr == CORE_RST_ADDR;

  assign br_start = serve && data_size_ok && data_addr != CORE_RST_ADDR;
  assign br_write = data_write;
  assign br_addr  = data_addr;
  assign br_wdata = hwdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DATA_IDLE;
    end else begin
      case (state)
        DATA_IDLE: begin
          if (serve_error) begin
            state <= DATA_ERROR;
          end else if (br_start) begin
            state <= DATA_BRIDGE;
          end
        end

        DATA_BRIDGE: begin
          if (br_done && br_error) begin
            state <= DATA_ERROR;
          end else if (br_done) begin
            state <= DATA_IDLE;
          end
        end

        default: begin
          state <= DATA_IDLE;
        end
      endcase
    end
  end

  // hreadyout is decoded from the address phase on the pins, so an IDLE or
  // BUSY transfer completes with no wait state.
  always_ff @(posedge clk) begin
    if (hready) begin
      hreadyout <= !transfer;
    end else if (rst) begin
      hreadyout <= !(data_valid && data_in_reset);
    end else begin
      case (state)
        DATA_IDLE: begin
          hreadyout <= hreadyout | serve_local;
        end
        DATA_BRIDGE: begin
          hreadyout <= br_done & !br_error;
        end
        default: begin
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // ERROR takes two cycles, the first with hreadyout low
  always_ff @(posedge clk) begin
    if (rst) begin
      hresp <= 1'b0;
    end else if (serve_error || (state == DATA_BRIDGE && br_done && br_error)) begin
      hresp <= 1'b1;
    end else if (hready) begin
      hresp <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hrdata <= '0;
    end else if (serve_local) begin
      hrdata <= {31'd0, core_reset_seen & !data_write};
    end else if (state == DATA_BRIDGE && br_done) begin
      hrdata <= br_rdata;
    end else if (hready) begin
      hrdata <= '0;
    end
  end

  // ====================================================================
  // CORE_RST
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      core_reset_seen <= 1'b1;
    end else if (core_in_reset) begin
      core_reset_seen <= 1'b1;
    end else if (serve_local && data_write && hwdata[0]) begin
      core_reset_seen <= 1'b0;
    end
  end

endmodule
