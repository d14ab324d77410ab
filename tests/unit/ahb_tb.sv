// ----------------------------------------------------------------------
// ahb_tb.sv   Unit testbench of the AHB-Lite register path
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module ahb_tb;

  localparam int          MAX_TRANSFERS = 4096;
  localparam logic [1:0]  IDLE          = 2'b00;
  localparam logic [1:0]  BUSY          = 2'b01;
  localparam logic [1:0]  NONSEQ        = 2'b10;
  localparam logic [1:0]  SEQ           = 2'b11;
  localparam logic [2:0]  SIZE_WORD     = 3'b010;
  localparam logic [31:0] ID_VALUE      = 32'h4243_5245;

  // ====================================================================
  // Clocks and resets
  // ====================================================================

  logic clk_core = 1'b0;
  logic clk_fab  = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n  = 1'b0;
  logic rst_core;
  logic rst_fab;
  int unsigned seed;

  // +core_ns slows the core clock, so that the fabric half meets an
  // acknowledge that is still high when its next transfer starts
  realtime core_half = 0.3545;

  initial begin
    real core_ns;
    if ($value$plusargs("core_ns=%f", core_ns)) begin
      core_half = core_ns / 2.0;
    end
  end

  always #(core_half) clk_core = ~clk_core;

  // The fabric clock starts at a phase that depends on the seed
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #(0.05 + 0.031 * (seed % 37));
    forever begin
      #1.25 clk_fab = ~clk_fab;
    end
  end

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (1'b0),
    .rst       (rst_core)
  );

  reset_sync u_fab_reset (
    .clk       (clk_fab),
    .rst_n     (rst_fab_n),
    .test_mode (1'b0),
    .rst       (rst_fab)
  );

  // ====================================================================
  // Device under test
  // ====================================================================

  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic         hready;
  logic [31:0]  hwdata;
  logic [31:0]  slave_rdata;
  logic         hreadyout;
  logic         slave_resp;

  logic         br_start;
  logic         br_write;
  logic [11:0]  br_addr;
  logic [31:0]  br_wdata;
  logic         br_done;
  logic         br_error;
  logic [31:0]  br_rdata;
  logic         core_in_reset;

  logic         req_valid;
  logic         req_write;
  logic [11:0]  req_addr;
  logic [31:0]  req_wdata;
  logic         resp_valid;
  logic         resp_error;
  logic [31:0]  resp_rdata;

  logic         lvl_framing_error_set = 1'b0;
  logic         snap_framing_error_set = 1'b0;
  logic         init_in_use = 1'b0;
  logic         committed_valid = 1'b0;
  logic [3:0]   generation = 4'd0;
  logic         init_valid;
  logic [3:0]   init_word = 4'd0;
  logic [255:0] init_data;

  ahb_slave u_slave (
    .clk           (clk_fab),
    .rst           (rst_fab),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hready        (hready),
    .hwdata        (hwdata),
    .hrdata        (slave_rdata),
    .hreadyout     (hreadyout),
    .hresp         (slave_resp),
    .br_start      (br_start),
    .br_write      (br_write),
    .br_addr       (br_addr),
    .br_wdata      (br_wdata),
    .br_done       (br_done),
    .br_error      (br_error),
    .br_rdata      (br_rdata),
    .core_in_reset (core_in_reset)
  );

  ahb_bridge u_bridge (
    .clk_fab           (clk_fab),
    .rst_fab           (rst_fab),
    .fab_start         (br_start),
    .fab_write         (br_write),
    .fab_addr          (br_addr),
    .fab_wdata         (br_wdata),
    .fab_done          (br_done),
    .fab_error         (br_error),
    .fab_rdata         (br_rdata),
    .fab_core_in_reset (core_in_reset),
    .clk_core          (clk_core),
    .rst_core          (rst_core),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .resp_valid        (resp_valid),
    .resp_error        (resp_error),
    .resp_rdata        (resp_rdata)
  );

  reg_bank u_regs (
    .clk                    (clk_core),
    .rst                    (rst_core),
    .req_valid              (req_valid),
    .req_write              (req_write),
    .req_addr               (req_addr),
    .req_wdata              (req_wdata),
    .resp_valid             (resp_valid),
    .resp_error             (resp_error),
    .resp_rdata             (resp_rdata),
    .lvl_framing_error_set  (lvl_framing_error_set),
    .snap_framing_error_set (snap_framing_error_set),
    .init_in_use            (init_in_use),
    .committed_valid        (committed_valid),
    .generation             (generation),
    .init_valid             (init_valid),
    .init_word              (init_word),
    .init_data              (init_data)
  );

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("BENCH FAIL %0t %s", $time, what);
    end
  endtask

  // ====================================================================
  // Interconnect with one other, zero-wait slave
  // ====================================================================

  logic        data_sel;
  logic [31:0] bus_rdata;
  logic        bus_resp;

  always @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      data_sel <= 1'b0;
    end else if (hready) begin
      data_sel <= hsel;
    end
  end

  assign hready    = data_sel ? hreadyout : 1'b1;
  assign bus_rdata = data_sel ? slave_rdata : 32'd0;
  assign bus_resp  = data_sel ? slave_resp : 1'b0;

  // ====================================================================
  // Master
  // ====================================================================

  logic [1:0]  transfer_trans [MAX_TRANSFERS];
  logic        transfer_sel   [MAX_TRANSFERS];
  logic        transfer_write [MAX_TRANSFERS];
  logic [11:0] transfer_addr  [MAX_TRANSFERS];
  logic [2:0]  transfer_size  [MAX_TRANSFERS];
  logic [31:0] transfer_wdata [MAX_TRANSFERS];
  logic [31:0] transfer_rdata [MAX_TRANSFERS];
  logic        transfer_resp  [MAX_TRANSFERS];
  int          transfer_waits [MAX_TRANSFERS];
  bit          transfer_error_first [MAX_TRANSFERS];
  bit          transfer_done  [MAX_TRANSFERS];
  bit          transfer_aborted [MAX_TRANSFERS];

  int pushed = 0;
  int issued = 0;
  int addr_index = -1;
  int data_index = -1;

  function automatic int push(input logic [1:0] trans, input logic sel, input logic write,
                              input logic [11:0] addr, input logic [2:0] size, input logic [31:0] wdata);
    int n;
    n = pushed;
    transfer_trans[n]       = trans;
    transfer_sel[n]         = sel;
    transfer_write[n]       = write;
    transfer_addr[n]        = addr;
    transfer_size[n]        = size;
    transfer_wdata[n]       = wdata;
    transfer_rdata[n]       = 'x;
    transfer_resp[n]        = 1'bx;
    transfer_waits[n]       = 0;
    transfer_error_first[n] = 1'b0;
    transfer_done[n]        = 1'b0;
    transfer_aborted[n]     = 1'b0;
    pushed++;
    return n;
  endfunction

  task automatic drive_address(input int n);
    if (n < 0) begin
      hsel   <= 1'b0;
      htrans <= IDLE;
      haddr  <= '0;
      hwrite <= 1'b0;
      hsize  <= SIZE_WORD;
    end else begin
      hsel   <= transfer_sel[n];
      htrans <= transfer_trans[n];
      haddr  <= transfer_addr[n];
      hwrite <= transfer_write[n];
      hsize  <= transfer_size[n];
    end
  endtask

  // Sample in mid-cycle what the next edge will see, act just after it
  logic        seen_ready;
  logic [31:0] seen_rdata;
  logic        seen_resp;

  initial begin
    drive_address(-1);
    hwdata = '0;
    forever begin
      @(negedge clk_fab);
      seen_ready = hready;
      seen_rdata = bus_rdata;
      seen_resp  = bus_resp;
      @(posedge clk_fab);
      #0.1;
      if (!rst_fab_n) begin
        if (data_index >= 0) begin
          transfer_aborted[data_index] = 1'b1;
          transfer_done[data_index]    = 1'b1;
        end
        if (addr_index >= 0) begin
          transfer_aborted[addr_index] = 1'b1;
          transfer_done[addr_index]    = 1'b1;
        end
        data_index = -1;
        addr_index = -1;
        drive_address(-1);
      end else if (seen_ready) begin
        if (data_index >= 0) begin
          transfer_rdata[data_index] = seen_rdata;
          transfer_resp[data_index]  = seen_resp;
          transfer_done[data_index]  = 1'b1;
        end
        data_index = addr_index;
        addr_index = -1;
        if (issued < pushed) begin
          addr_index = issued;
          issued++;
        end
        drive_address(addr_index);
        hwdata <= (data_index >= 0) ? transfer_wdata[data_index] : 32'd0;
      end else if (data_index >= 0) begin
        transfer_waits[data_index]++;
        if (seen_resp) begin
          transfer_error_first[data_index] = 1'b1;
        end
      end
    end
  end

  task automatic wait_done(input int n);
    int cycles;
    cycles = 0;
    while (!transfer_done[n] && cycles < 400) begin
      @(negedge clk_fab);
      cycles++;
    end
    check(transfer_done[n], $sformatf("transfer %0d never completed", n));
  endtask

  task automatic read_word(input logic [11:0] addr, output logic [31:0] data, output logic resp);
    int n;
    n = push(NONSEQ, 1'b1, 1'b0, addr, SIZE_WORD, 32'd0);
    wait_done(n);
    data = transfer_rdata[n];
    resp = transfer_resp[n];
  endtask

  task automatic write_word(input logic [11:0] addr, input logic [31:0] data, output logic resp);
    int n;
    n = push(NONSEQ, 1'b1, 1'b1, addr, SIZE_WORD, data);
    wait_done(n);
    resp = transfer_resp[n];
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic        resp;
    read_word(addr, data, resp);
    check(resp === 1'b0 && data === expected, $sformatf("%s: read %h resp %b, expected %h", what, data, resp, expected));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input string what);
    logic resp;
    write_word(addr, data, resp);
    check(resp === 1'b0, $sformatf("%s: write answered ERROR", what));
  endtask

  // An ERROR takes two cycles, the first with hready low
  task automatic expect_error(input int n, input string what);
    wait_done(n);
    check(transfer_resp[n] === 1'b1 && transfer_error_first[n], $sformatf("%s: no two-cycle ERROR", what));
  endtask

  // ====================================================================
  // Register model
  // ====================================================================

  logic [6:0] model_init [145];
  logic       model_ctrl;

  function automatic logic [31:0] model_init_word(input int k);
    logic [31:0] value;
    value = '0;
    for (int j = 0; j < 4; j++) begin
      if (4 * k + j < 145) begin
        value[8 * j +: 7] = model_init[4 * k + j];
      end
    end
    return value;
  endfunction

  function automatic bit mapped(input logic [11:0] addr);
    return addr == 12'h000 || addr == 12'h004 || addr == 12'h008 || addr == 12'h00C
        || (addr[1:0] == 2'd0 && addr >= 12'h100 && addr <= 12'h190);
  endfunction

  task automatic model_reset_core();
    model_ctrl = 1'b0;
    for (int c = 0; c < 145; c++) begin
      model_init[c] = '0;
    end
  endtask

  // ====================================================================
  // Reset helpers
  // ====================================================================

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(negedge clk_fab);
  endtask

  // Wait until the fabric sees the core out of reset
  task automatic wait_core_ready();
    int cycles;
    cycles = 0;
    while (core_in_reset !== 1'b0 && cycles < 100) begin
      @(negedge clk_fab);
      cycles++;
    end
    check(core_in_reset === 1'b0, "core never seen out of reset");
  endtask

  // HREADYOUT high in every fabric cycle of a reset after its first edge
  int fab_reset_edges = 0;

  always @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      if (fab_reset_edges >= 1) begin
        check(hreadyout === 1'b1, "hreadyout low during the fabric reset");
      end
      fab_reset_edges++;
    end else begin
      fab_reset_edges = 0;
    end
  end

  // No control output unknown once its domain is out of reset
  always @(negedge clk_fab) begin
    if (rst_fab === 1'b0) begin
      check(!$isunknown({hreadyout, slave_resp, br_start, br_done, br_error, core_in_reset}), "fabric control output unknown");
    end
  end

  always @(negedge clk_core) begin
    if (rst_core === 1'b0) begin
      check(!$isunknown({req_valid, resp_valid, resp_error, init_valid}), "core control output unknown");
    end
  end

  // ====================================================================
  // Tests
  // ====================================================================

  logic [31:0] data;
  logic        resp;
  int          n;
  int          first;

  task automatic test_basic();
    expect_read(12'h000, ID_VALUE, "ID");
    expect_read(12'h00C, 32'd1, "CORE_RST after reset");
    expect_write(12'h00C, 32'd1, "CORE_RST clear");
    expect_read(12'h00C, 32'd0, "CORE_RST after clear");
    expect_read(12'h004, 32'd0, "CTRL after reset");
    expect_write(12'h004, 32'hFFFF_FFFF, "CTRL");
    expect_read(12'h004, 32'd1, "CTRL");
    model_ctrl = 1'b1;
    wait_fab(2);
    check(init_valid === 1'b1, "init_valid output");
    expect_write(12'h000, 32'd0, "write to ID");
    expect_read(12'h000, ID_VALUE, "ID after a write");
  endtask

  task automatic test_init_table();
    logic [31:0] value;
    for (int k = 0; k < 37; k++) begin
      value = $urandom;
      expect_write(12'h100 + 12'(4 * k), value, "INIT write");
      for (int j = 0; j < 4; j++) begin
        if (4 * k + j < 145) begin
          model_init[4 * k + j] = value[8 * j +: 7];
        end
      end
    end
    for (int k = 0; k < 37; k++) begin
      expect_read(12'h100 + 12'(4 * k), model_init_word(k), $sformatf("INIT %0d", k));
    end

    // Expansion into the load word, s0 = p << 3 and s1 = p << 7
    for (int w = 0; w < 16; w++) begin
      logic [255:0] expected;
      expected = '0;
      for (int j = 0; j < 10; j++) begin
        int c;
        c = 10 * w + j;
        if (w < 15 && c < 145) begin
          expected[24 * j +: 24] = {model_init[c], 7'd0, model_init[c], 3'd0};
        end
      end
      @(negedge clk_core);
      init_word = 4'(w);
      @(negedge clk_core);
      check(init_data === expected, $sformatf("init_data of word %0d", w));
    end
  endtask

  task automatic test_status();
    logic [31:0] expected;
    @(negedge clk_core);
    lvl_framing_error_set = 1'b1;
    @(negedge clk_core);
    lvl_framing_error_set  = 1'b0;
    snap_framing_error_set = 1'b1;
    @(negedge clk_core);
    snap_framing_error_set = 1'b0;
    init_in_use     = 1'b1;
    committed_valid = 1'b1;
    generation      = 4'hA;
    expected = 32'h0000_00AF;
    expect_read(12'h008, expected, "STATUS with both errors");
    expect_write(12'h008, 32'hFFFF_FFFD, "STATUS clear of bit 0");
    expect_read(12'h008, 32'h0000_00AE, "STATUS after clearing bit 0");
    expect_write(12'h008, 32'h0000_0002, "STATUS clear of bit 1");
    init_in_use     = 1'b0;
    committed_valid = 1'b0;
    generation      = 4'h3;
    expect_read(12'h008, 32'h0000_0030, "STATUS after clearing bit 1");
  endtask

  // IDLE, BUSY and transfers to another slave get zero-wait OKAY
  task automatic test_idle_busy();
    int idle_n;
    int busy_n;
    int other_n;
    int read_n;
    first  = push(NONSEQ, 1'b1, 1'b1, 12'h004, SIZE_WORD, 32'd1);
    idle_n = push(IDLE, 1'b1, 1'b0, 12'h000, SIZE_WORD, 32'd0);
    busy_n = push(BUSY, 1'b1, 1'b0, 12'h000, SIZE_WORD, 32'd0);
    other_n = push(NONSEQ, 1'b0, 1'b0, 12'h000, SIZE_WORD, 32'd0);
    read_n = push(NONSEQ, 1'b1, 1'b0, 12'h004, SIZE_WORD, 32'd0);
    wait_done(read_n);
    check(transfer_waits[idle_n] == 0 && transfer_resp[idle_n] === 1'b0, "IDLE not zero-wait OKAY");
    check(transfer_waits[busy_n] == 0 && transfer_resp[busy_n] === 1'b0, "BUSY not zero-wait OKAY");
    check(transfer_waits[other_n] == 0 && transfer_resp[other_n] === 1'b0, "other slave's transfer delayed");
    check(transfer_waits[first] > 0 && transfer_waits[read_n] > 0, "register access without wait states");
    check(transfer_resp[read_n] === 1'b0 && transfer_rdata[read_n] === 32'd1, "read after IDLE and BUSY");
  endtask

  // Pipelined transfers with no idle cycle between them
  task automatic test_back_to_back();
    int list [8];
    logic [31:0] value;
    value = $urandom;
    list[0] = push(NONSEQ, 1'b1, 1'b1, 12'h108, SIZE_WORD, value);
    list[1] = push(NONSEQ, 1'b1, 1'b0, 12'h108, SIZE_WORD, 32'd0);
    list[2] = push(SEQ, 1'b1, 1'b0, 12'h000, SIZE_WORD, 32'd0);
    list[3] = push(NONSEQ, 1'b1, 1'b0, 12'h00C, SIZE_WORD, 32'd0);
    list[4] = push(NONSEQ, 1'b1, 1'b0, 12'h010, SIZE_WORD, 32'd0);
    list[5] = push(NONSEQ, 1'b1, 1'b0, 12'h004, SIZE_WORD, 32'd0);
    list[6] = push(NONSEQ, 1'b1, 1'b1, 12'h004, 3'b000, 32'd0);
    list[7] = push(NONSEQ, 1'b1, 1'b0, 12'h004, SIZE_WORD, 32'd0);
    for (int j = 0; j < 4; j++) begin
      model_init[8 + j] = value[8 * j +: 7];
    end
    wait_done(list[7]);
    check(transfer_resp[list[0]] === 1'b0, "back-to-back write");
    check(transfer_resp[list[1]] === 1'b0 && transfer_rdata[list[1]] === model_init_word(2), "back-to-back read after write");
    check(transfer_resp[list[2]] === 1'b0 && transfer_rdata[list[2]] === ID_VALUE, "back-to-back SEQ read");
    check(transfer_resp[list[3]] === 1'b0 && transfer_rdata[list[3]] === 32'd0, "back-to-back CORE_RST read");
    expect_error(list[4], "back-to-back unmapped read");
    check(transfer_resp[list[5]] === 1'b0 && transfer_rdata[list[5]] === 32'd1, "read after an ERROR");
    expect_error(list[6], "back-to-back byte write");
    check(transfer_resp[list[7]] === 1'b0 && transfer_rdata[list[7]] === 32'd1, "byte write changed CTRL");
  endtask

  task automatic test_errors();
    logic [11:0] unmapped_list [6];
    unmapped_list[0] = 12'h010;
    unmapped_list[1] = 12'h0FC;
    unmapped_list[2] = 12'h194;
    unmapped_list[3] = 12'h102;
    unmapped_list[4] = 12'h200;
    unmapped_list[5] = 12'hFFC;
    for (int j = 0; j < 6; j++) begin
      expect_error(push(NONSEQ, 1'b1, 1'b0, unmapped_list[j], SIZE_WORD, 32'd0), $sformatf("unmapped read %h", unmapped_list[j]));
      expect_error(push(NONSEQ, 1'b1, 1'b1, unmapped_list[j], SIZE_WORD, 32'd0), $sformatf("unmapped write %h", unmapped_list[j]));
    end
    expect_error(push(NONSEQ, 1'b1, 1'b0, 12'h000, 3'b001, 32'd0), "halfword read");
    expect_error(push(NONSEQ, 1'b1, 1'b1, 12'h100, 3'b000, 32'h7F), "byte write");
    expect_error(push(NONSEQ, 1'b1, 1'b0, 12'h00C, 3'b011, 32'd0), "doubleword read of CORE_RST");
    expect_read(12'h100, model_init_word(0), "INIT 0 after a byte write");
  endtask

  // During a core reset alone the bridge answers ERROR and CORE_RST is served
  task automatic test_core_reset();
    @(negedge clk_core);
    #0.2;
    rst_core_n = 1'b0;
    model_reset_core();
    wait_fab(3);
    n = push(NONSEQ, 1'b1, 1'b0, 12'h000, SIZE_WORD, 32'd0);
    expect_error(n, "ID read during core reset");
    expect_error(push(NONSEQ, 1'b1, 1'b1, 12'h004, SIZE_WORD, 32'd1), "CTRL write during core reset");
    expect_read(12'h00C, 32'd1, "CORE_RST during core reset");
    expect_write(12'h00C, 32'd1, "CORE_RST clear during core reset");
    expect_read(12'h00C, 32'd1, "CORE_RST clear while the core is in reset");

    // A write in the first fabric cycle after the pin rises, then poll
    @(posedge clk_fab);
    #0.05;
    rst_core_n = 1'b1;
    n = push(NONSEQ, 1'b1, 1'b1, 12'h004, SIZE_WORD, 32'd1);
    wait_done(n);
    check(transfer_resp[n] === 1'b1, "write accepted while the core was still in reset");
    wait_core_ready();
    expect_read(12'h004, 32'd0, "CTRL after the refused write");
    expect_write(12'h004, 32'd1, "CTRL after core reset");
    expect_read(12'h004, 32'd1, "CTRL after core reset");
    model_ctrl = 1'b1;
    expect_read(12'h00C, 32'd1, "CORE_RST after core reset");
    expect_write(12'h00C, 32'd1, "CORE_RST clear after core reset");
    expect_read(12'h00C, 32'd0, "CORE_RST cleared");
  endtask

  // Core reset in mid-transfer, long and short
  task automatic test_core_reset_mid_transfer(input real low_ns);
    n = push(NONSEQ, 1'b1, 1'b0, 12'h000, SIZE_WORD, 32'd0);
    while (data_index != n) begin
      @(posedge clk_fab);
    end
    #0.3;
    rst_core_n = 1'b0;
    model_reset_core();
    #(low_ns);
    rst_core_n = 1'b1;
    wait_done(n);
    check(transfer_resp[n] === 1'b1 && transfer_error_first[n], $sformatf("transfer across a %0.1f ns core reset", low_ns));
    wait_core_ready();
    expect_read(12'h004, 32'd0, "CTRL cleared by core reset");
    expect_read(12'h000, ID_VALUE, "ID after core reset in mid-transfer");
    expect_read(12'h00C, 32'd1, "CORE_RST after a core reset in mid-transfer");
    expect_write(12'h00C, 32'd1, "CORE_RST clear");
  endtask

  // Short core resets at every phase of the fabric clock. Each must end
  // the pending transfer, however briefly the core was in reset.
  task automatic test_short_core_resets();
    for (int step = 0; step < 25; step++) begin
      n = push(NONSEQ, 1'b1, 1'b0, 12'h000, SIZE_WORD, 32'd0);
      while (data_index != n) begin
        @(posedge clk_fab);
      end
      #(0.05 + 0.1 * step);
      rst_core_n = 1'b0;
      #0.2;
      rst_core_n = 1'b1;
      wait_done(n);
      check(transfer_resp[n] === 1'b1, $sformatf("transfer across a short core reset %0d", step));
      wait_core_ready();
    end
    model_reset_core();
    expect_read(12'h004, 32'd0, "CTRL after short core resets");
    expect_write(12'h00C, 32'd1, "CORE_RST clear");
  endtask

  // Fabric reset alone in mid-transfer, with the core keeping its registers
  task automatic test_fab_reset_mid_transfer(input logic write);
    expect_write(12'h004, 32'd1, "CTRL before fabric reset");
    model_ctrl = 1'b1;
    expect_write(12'h104, 32'h0102_0304, "INIT 1 before fabric reset");
    model_init[4] = 7'h04;
    model_init[5] = 7'h03;
    model_init[6] = 7'h02;
    model_init[7] = 7'h01;
    n = push(NONSEQ, 1'b1, write, 12'h104, SIZE_WORD, 32'h0506_0708);
    while (data_index != n) begin
      @(posedge clk_fab);
    end
    #0.6;
    rst_fab_n = 1'b0;
    wait_fab(4);
    check(transfer_aborted[n], "transfer not aborted by the fabric reset");
    check(init_valid === 1'b1, "core register lost in a fabric reset");

    // A write in the first fabric cycle after the pin rises
    @(posedge clk_fab);
    #0.05;
    rst_fab_n = 1'b1;
    n = push(NONSEQ, 1'b1, 1'b1, 12'h104, SIZE_WORD, 32'h1112_1314);
    wait_done(n);
    check(transfer_resp[n] === 1'b0 && !transfer_aborted[n], "write in the first cycle after fabric reset");
    model_init[4] = 7'h14;
    model_init[5] = 7'h13;
    model_init[6] = 7'h12;
    model_init[7] = 7'h11;
    expect_read(12'h104, model_init_word(1), "write in the first cycle after fabric reset");
    expect_read(12'h004, 32'd1, "CTRL across a fabric reset");
    expect_read(12'h00C, 32'd1, "CORE_RST after fabric reset");
    expect_write(12'h00C, 32'd1, "CORE_RST clear");
  endtask

  // Random traffic against the register model
  task automatic test_random(input int count);
    int          list [64];
    logic [31:0] expected_data [64];
    logic        expected_resp [64];
    logic [11:0] addr;
    logic [2:0]  size;
    logic        write;
    logic [31:0] value;
    logic        core_rst_seen;
    int          batch;
    core_rst_seen = 1'b0;
    for (int done_count = 0; done_count < count; done_count += batch) begin
      batch = $urandom_range(16, 1);
      for (int j = 0; j < batch; j++) begin
        int pick;
        pick = $urandom_range(99);
        if (pick < 10) begin
          list[j] = push($urandom_range(1) ? IDLE : BUSY, $urandom_range(1), 1'b0, 12'($urandom), SIZE_WORD, 32'd0);
          expected_resp[j] = 1'b0;
          expected_data[j] = 'x;
          continue;
        end
        if (pick < 15) begin
          list[j] = push(NONSEQ, 1'b0, 1'b0, 12'($urandom), SIZE_WORD, 32'd0);
          expected_resp[j] = 1'b0;
          expected_data[j] = 32'd0;
          continue;
        end
        case ($urandom_range(5))
          0: addr = 12'h000;
          1: addr = 12'h004;
          2: addr = 12'h00C;
          3: addr = 12'h100 + 12'(4 * $urandom_range(36));
          4: addr = 12'h100 + 12'(4 * $urandom_range(36));
          default: addr = 12'($urandom);
        endcase
        size  = ($urandom_range(9) == 0) ? 3'($urandom_range(3)) : SIZE_WORD;
        write = $urandom_range(1);
        value = $urandom;
        list[j] = push($urandom_range(1) ? NONSEQ : SEQ, 1'b1, write, addr, size, value);
        expected_resp[j] = !(mapped(addr) && size == SIZE_WORD);
        expected_data[j] = 32'd0;
        if (!expected_resp[j]) begin
          if (addr == 12'h000) begin
            expected_data[j] = write ? 32'd0 : ID_VALUE;
          end else if (addr == 12'h004) begin
            expected_data[j] = write ? 32'd0 : {31'd0, model_ctrl};
            if (write) begin
              model_ctrl = value[0];
            end
          end else if (addr == 12'h00C) begin
            expected_data[j] = write ? 32'd0 : {31'd0, core_rst_seen};
            if (write && value[0]) begin
              core_rst_seen = 1'b0;
            end
          end else begin
            expected_data[j] = write ? 32'd0 : model_init_word((addr - 12'h100) / 4);
            if (write) begin
              for (int b = 0; b < 4; b++) begin
                if (((addr - 12'h100) / 4) * 4 + b < 145) begin
                  model_init[((addr - 12'h100) / 4) * 4 + b] = value[8 * b +: 7];
                end
              end
            end
          end
        end
      end
      wait_done(list[batch - 1]);
      for (int j = 0; j < batch; j++) begin
        check(transfer_done[list[j]] && transfer_resp[list[j]] === expected_resp[j], $sformatf("random transfer %0d resp", list[j]));
        if (expected_resp[j] === 1'b1) begin
          check(transfer_error_first[list[j]], $sformatf("random transfer %0d one-cycle ERROR", list[j]));
        end else if (expected_data[j] !== 'x) begin
          check(transfer_rdata[list[j]] === expected_data[j], $sformatf("random transfer %0d read %h expected %h",
                list[j], transfer_rdata[list[j]], expected_data[j]));
        end
        if (transfer_trans[list[j]] == IDLE || transfer_trans[list[j]] == BUSY || !transfer_sel[list[j]]) begin
          check(transfer_waits[list[j]] == 0, $sformatf("random transfer %0d waited", list[j]));
        end
      end
    end
  endtask

  initial begin
    model_reset_core();
    #20;
    rst_fab_n = 1'b1;
    #7;
    rst_core_n = 1'b1;
    wait_core_ready();
    wait_fab(2);

    test_basic();
    test_init_table();
    test_status();
    test_idle_busy();
    test_back_to_back();
    test_errors();
    test_core_reset();
    test_core_reset_mid_transfer(6.0);
    test_core_reset_mid_transfer(0.4);
    test_short_core_resets();
    test_fab_reset_mid_transfer(1'b1);
    test_fab_reset_mid_transfer(1'b0);
    expect_write(12'h00C, 32'd1, "CORE_RST clear before random traffic");
    test_random(400);

    wait_fab(4);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $error("BENCH FAIL watchdog");
    $finish;
  end

endmodule
