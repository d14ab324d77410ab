// ----------------------------------------------------------------------
// ahb_bridge.sv   Register access crossing from clk_fab to clk_core
// ----------------------------------------------------------------------

module ahb_bridge (
  input  logic        clk_fab,
  input  logic        rst_fab,
  input  logic        fab_start,
  input  logic        fab_write,
  input  logic [11:0] fab_addr,
  input  logic [31:0] fab_wdata,
  output logic        fab_done,
  output logic        fab_error,
  output logic [31:0] fab_rdata,
  output logic        fab_core_in_reset,

  input  logic        clk_core,
  input  logic        rst_core,
  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp_valid,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata
);

  // Crossing registers. Each holds still while the handshake signal that
  // qualifies it is high, so none of them needs a reset.
  logic        fab_req;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        core_ack;
  logic        core_down;
  logic        answer_error;
  logic [31:0] answer_rdata;

  logic        ack_fab;
  logic        req_core;

  // ====================================================================
  // Synchronizers
  // ====================================================================

  sync_2ff u_req_sync (
    .clk (clk_core),
    .d   (fab_req),
    .q   (req_core)
  );

  sync_2ff u_ack_sync (
    .clk (clk_fab),
    .d   (core_ack),
    .q   (ack_fab)
  );

  sync_2ff u_down_sync (
    .clk (clk_fab),
    .d   (core_down),
    .q   (fab_core_in_reset)
  );

  // ====================================================================
  // Fabric half
  // ====================================================================

  typedef enum logic [1:0] {
    FAB_IDLE,
    FAB_ACK_LOW,
    FAB_WAIT
  } fab_state_t;

  fab_state_t fab_state;

  always_ff @(posedge clk_fab) begin
    if (fab_start && fab_state == FAB_IDLE) begin
      hold_write <= fab_write;
      hold_addr  <= fab_addr;
      hold_wdata <= fab_wdata;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      fab_state <= FAB_IDLE;
      fab_req   <= 1'b0;
      fab_done  <= 1'b0;
      fab_error <= 1'b0;
      fab_rdata <= '0;
    end else begin
      fab_done <= 1'b0;

      case (fab_state)
        FAB_IDLE: begin
          if (fab_start) begin
            if (fab_core_in_reset) begin
              fab_done  <= 1'b1;
              fab_error <= 1'b1;
              fab_rdata <= '0;
            end else if (ack_fab) begin
              fab_state <= FAB_ACK_LOW;
            end else begin
              fab_req   <= 1'b1;
              fab_state <= FAB_WAIT;
            end
          end
        end

        // Wait for the last acknowledge to fall
        FAB_ACK_LOW: begin
          if (fab_core_in_reset) begin
            fab_done  <= 1'b1;
            fab_error <= 1'b1;
            fab_rdata <= '0;
            fab_state <= FAB_IDLE;
          end else if (!ack_fab) begin
            fab_req   <= 1'b1;
            fab_state <= FAB_WAIT;
          end
        end

        FAB_WAIT: begin
          if (ack_fab) begin
            fab_done  <= 1'b1;
            fab_error <= answer_error;
            fab_rdata <= answer_rdata;
            fab_req   <= 1'b0;
            fab_state <= FAB_IDLE;
          end else if (fab_core_in_reset) begin
            fab_done  <= 1'b1;
            fab_error <= 1'b1;
            fab_rdata <= '0;
            fab_req   <= 1'b0;
            fab_state <= FAB_IDLE;
          end
        end

        default: begin
          fab_state <= FAB_IDLE;
        end
      endcase
    end
  end

  // ====================================================================
  // Core half
  // ====================================================================

  // core_down stays high for 16 core cycles after the reset ends. A core
  // reset can be shorter than one clk_fab period, and the fabric half must
  // see every one to end its pending transfer.
  logic [3:0] down_count;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      down_count <= '0;
      core_down  <= 1'b1;
    end else if (core_down) begin
      down_count <= down_count + 4'd1;
      core_down  <= down_count != 4'd15;
    end
  end

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        seen_low;

  // A request that is already high when the reset ends may be one the
  // fabric half has given up on, so it is not served until it falls.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_state <= CORE_IDLE;
      seen_low   <= 1'b0;
      core_ack   <= 1'b0;
      req_valid  <= 1'b0;
    end else begin
      req_valid <= 1'b0;

      if (!req_core) begin
        seen_low <= 1'b1;
      end

      case (core_state)
        CORE_IDLE: begin
          if (req_core && seen_low && !core_down) begin
            req_valid  <= 1'b1;
            core_state <= CORE_BUSY;
          end
        end

        CORE_BUSY: begin
          if (resp_valid) begin
            core_ack   <= 1'b1;
            core_state <= CORE_ACK;
          end
        end

        CORE_ACK: begin
          if (!req_core) begin
            core_ack   <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_state == CORE_IDLE && req_core && seen_low && !core_down) begin
      req_write <= hold_write;
      req_addr  <= hold_addr;
      req_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_state == CORE_BUSY && resp_valid) begin
      answer_error <= resp_error;
      answer_rdata <= resp_rdata;
    end
  end

endmodule
