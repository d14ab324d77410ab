// ----------------------------------------------------------------------
// reg_bank.sv   Control, status and context init registers
// ----------------------------------------------------------------------

module reg_bank
  import re_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         req_valid,
  input  logic         req_write,
  input  logic [11:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         resp_valid,
  output logic         resp_error,
  output logic [31:0]  resp_rdata,

  input  logic         lvl_framing_error_set,
  input  logic         snap_framing_error_set,
  input  logic         init_in_use,
  input  logic         committed_valid,
  input  logic [3:0]   generation,

  output logic         init_valid,
  input  logic [3:0]   init_word,
  output logic [255:0] init_data
);

  localparam logic [31:0] ID_VALUE   = 32'h4243_5245;
  localparam int          INIT_WORDS = (NUM_CTX + 3) / 4;
  localparam int          PAD_CTX    = SET_WORDS * CTX_PER_WORD;

  logic [6:0]  init_table [NUM_CTX];
  logic        lvl_framing_error;
  logic        snap_framing_error;

  // --------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------

  // The bridge sits by the AHB pins, far from here, so its request is
  // registered before the decode and the answer comes two cycles later.
  logic        access;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      access <= 1'b0;
    end else begin
      access <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      access_write <= req_write;
      access_addr  <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  // --------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------

  logic        aligned;
  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_init;
  logic [5:0]  init_index;
  logic        mapped;
  logic        write_fire;

  assign aligned    = access_addr[1:0] == 2'd0;
  assign init_index = access_addr[7:2];
  assign hit_id     = access_addr == 12'h000;
  assign hit_ctrl   = access_addr == 12'h004;
  assign hit_status = access_addr == 12'h008;
  assign hit_init   = aligned && access_addr[11:8] == 4'h1 && init_index < 6'(INIT_WORDS);
  assign mapped     = hit_id | hit_ctrl | hit_status | hit_init;
  assign write_fire = access & access_write & mapped;

  // --------------------------------------------------------------------
  // Init table
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CTX; c++) begin
      if (rst) begin
        init_table[c] <= '0;
      end else if (write_fire && hit_init && init_index == 6'(c / 4)) begin
        init_table[c] <= access_wdata[8 * (c % 4) +: 7];
      end
    end
  end

  // --------------------------------------------------------------------
  // CTRL and STATUS
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      init_valid <= 1'b0;
    end else if (write_fire && hit_ctrl) begin
      init_valid <= access_wdata[0];
    end
  end

  // A set pulse wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      lvl_framing_error  <= 1'b0;
      snap_framing_error <= 1'b0;
    end else begin
      lvl_framing_error  <= lvl_framing_error_set | (lvl_framing_error & !(write_fire && hit_status && access_wdata[0]));
      snap_framing_error <= snap_framing_error_set | (snap_framing_error & !(write_fire && hit_status && access_wdata[1]));
    end
  end

  // --------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------

  // The table is padded with zeros up to whole set words, and the INIT
  // read words with zeros up to all 64 values of init_index, so that no
  // index runs past the end of an array and no read gives x.
  logic [6:0]  init_padded [PAD_CTX];
  logic [31:0] init_read [64];
  logic [31:0] read_data;

  for (genvar c = 0; c < PAD_CTX; c++) begin : g_pad
    if (c < NUM_CTX) begin : g_ctx
      assign init_padded[c] = init_table[c];
    end else begin : g_zero
      assign init_padded[c] = '0;
    end
  end

  for (genvar k = 0; k < 64; k++) begin : g_read
    if (k < INIT_WORDS) begin : g_word
      assign init_read[k] = {1'b0, init_padded[4 * k + 3], 1'b0, init_padded[4 * k + 2],
                             1'b0, init_padded[4 * k + 1], 1'b0, init_padded[4 * k]};
    end else begin : g_none
      assign init_read[k] = '0;
    end
  end

  always_comb begin
    read_data = '0;
    if (hit_id) begin
      read_data = ID_VALUE;
    end
    if (hit_ctrl) begin
      read_data[0] = init_valid;
    end
    if (hit_status) begin
      read_data[0]   = lvl_framing_error;
      read_data[1]   = snap_framing_error;
      read_data[2]   = init_in_use;
      read_data[3]   = committed_valid;
      read_data[7:4] = generation;
    end
    if (hit_init) begin
      read_data = init_read[init_index];
    end
  end

  // --------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      resp_valid <= 1'b0;
      resp_error <= 1'b0;
      resp_rdata <= '0;
    end else begin
      resp_valid <= access;
      resp_error <= access & !mapped;
      resp_rdata <= (access && !access_write && mapped) ? read_data : '0;
    end
  end

  // --------------------------------------------------------------------
  // Init set expansion
  // --------------------------------------------------------------------

  // Context c of word w sits at bits [24*(c % 10) +: 24] as {s1, s0},
  // with s0 = p << 3 and s1 = p << 7.
  logic [STATE_BITS-1:0] init_state [PAD_CTX];

  always_comb begin
    for (int c = 0; c < PAD_CTX; c++) begin
      init_state[c] = {init_padded[c], 7'd0, init_padded[c], 3'd0};
    end
  end

  always_comb begin
    init_data = '0;
    for (int w = 0; w < SET_WORDS; w++) begin
      if (init_word == 4'(w)) begin
        for (int j = 0; j < CTX_PER_WORD; j++) begin
          init_data[STATE_BITS * j +: STATE_BITS] = init_state[CTX_PER_WORD * w + j];
        end
      end
    end
  end

endmodule
