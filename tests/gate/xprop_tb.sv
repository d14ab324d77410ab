// ----------------------------------------------------------------------
// xprop_tb.sv   Unknown control outputs of the netlist after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

  // --------------------------------------------------------------------
  // Clocks and run lengths
  // --------------------------------------------------------------------
  localparam realtime CORE_HALF    = 0.3545;
  localparam realtime FAB_HALF     = 1.25;
  localparam int      RESET_CYCLES = 8;
  localparam int      IDLE_CYCLES  = 24;
  localparam int      CHECK_CYCLES = 600;
  localparam int      AHB_TIMEOUT  = 64;
  localparam int      MAX_REPORTS  = 20;

  localparam logic [31:0] ID_VALUE = 32'h4243_5245;

  logic clk_core = 1'b0;
  logic clk_fab  = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(FAB_HALF)  clk_fab  = ~clk_fab;

  // --------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------
  logic         rst_core_n = 1'b0;
  logic         rst_fab_n  = 1'b0;

  logic         lvl_valid  = 1'b0;
  logic         lvl_first  = 1'b0;
  logic [15:0]  lvl_tag    = '0;
  logic [127:0] lvl_data   = '0;
  logic         lvl_ready;

  logic         desc_valid = 1'b0;
  logic [63:0]  desc_data  = '0;
  logic         desc_ready;

  logic         res_ready  = 1'b1;
  logic         res_valid;
  logic [63:0]  res_data;

  logic         snap_valid = 1'b0;
  logic         snap_first = 1'b0;
  logic [255:0] snap_data  = '0;
  logic         snap_ready;

  logic         ahb_hsel      = 1'b0;
  logic [11:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'b010;
  logic [2:0]   ahb_hburst    = 3'b000;
  logic [3:0]   ahb_hprot     = 4'b0011;
  logic         ahb_hmastlock = 1'b0;
  logic [31:0]  ahb_hwdata    = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [24:0]  scan_in    = '0;
  logic [24:0]  scan_out;

  // The block is the only slave on its bus, so HREADY follows its own
  // HREADYOUT once the fabric reset is released.
  assign ahb_hready = rst_fab_n ? ahb_hreadyout : 1'b1;

  blackcap_re dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .lvl_valid     (lvl_valid),
    .lvl_ready     (lvl_ready),
    .lvl_first     (lvl_first),
    .lvl_tag       (lvl_tag),
    .lvl_data      (lvl_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .snap_valid    (snap_valid),
    .snap_ready    (snap_ready),
    .snap_first    (snap_first),
    .snap_data     (snap_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------
  bit checking = 1'b0;

  // In a scan-stitched netlist each scan_out is driven by the last data
  // flop of its chain, which has no reset, so it is known only after a
  // shift and is left out of the check.
  bit scan_stitched = $test$plusargs("scan_stitched");
  int core_samples = 0;
  int fab_samples  = 0;
  int unknowns     = 0;
  int failures     = 0;
  int results      = 0;
  int lvl_ready_high  = 0;
  int desc_ready_high = 0;
  int snap_ready_high = 0;
  int ahb_reads    = 0;

  function automatic void report(input string what);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("BENCH FAIL %s at %0.3f ns", what, $realtime);
    end
  endfunction

  // --------------------------------------------------------------------
  // Core domain outputs
  // --------------------------------------------------------------------
  always @(negedge clk_core) begin
    if (checking) begin
      core_samples++;

      if ($isunknown(lvl_ready)) begin
        unknowns++;
        report($sformatf("lvl_ready is %b", lvl_ready));
      end
      if ($isunknown(desc_ready)) begin
        unknowns++;
        report($sformatf("desc_ready is %b", desc_ready));
      end
      if ($isunknown(snap_ready)) begin
        unknowns++;
        report($sformatf("snap_ready is %b", snap_ready));
      end
      if ($isunknown(res_valid)) begin
        unknowns++;
        report($sformatf("res_valid is %b", res_valid));
      end
      if (!scan_stitched && $isunknown(scan_out)) begin
        unknowns++;
        report($sformatf("scan_out is %b", scan_out));
      end

      // No descriptor is ever sent, so a valid result is a fault too.
      if (res_valid === 1'b1) begin
        results++;
        report("res_valid without a descriptor");
        if ($isunknown(res_data)) begin
          unknowns++;
          report($sformatf("res_data is %h", res_data));
        end
      end

      if (lvl_ready === 1'b1) begin
        lvl_ready_high++;
      end
      if (desc_ready === 1'b1) begin
        desc_ready_high++;
      end
      if (snap_ready === 1'b1) begin
        snap_ready_high++;
      end
    end
  end

  // --------------------------------------------------------------------
  // Fabric domain outputs
  // --------------------------------------------------------------------
  always @(negedge clk_fab) begin
    if (checking) begin
      fab_samples++;

      if ($isunknown(ahb_hreadyout)) begin
        unknowns++;
        report($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      end
      if ($isunknown(ahb_hresp)) begin
        unknowns++;
        report($sformatf("ahb_hresp is %b", ahb_hresp));
      end
      if (!scan_stitched && $isunknown(scan_out)) begin
        unknowns++;
        report($sformatf("scan_out is %b", scan_out));
      end
    end
  end

  // --------------------------------------------------------------------
  // AHB read
  // --------------------------------------------------------------------
  // Single NONSEQ word read. HREADY and HRDATA are sampled at the falling
  // edge, because the cell models have no delay and a sample at the rising
  // edge would race with the registers behind them.
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waits;

    // Address phase
    @(negedge clk_fab);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'b010;
    #0.1;
    waits = 0;
    while (ahb_hready !== 1'b1 && waits < AHB_TIMEOUT) begin
      @(negedge clk_fab);
      #0.1;
      waits++;
    end
    @(posedge clk_fab);
    #0.1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;

    // Data phase
    @(negedge clk_fab);
    #0.1;
    while (ahb_hreadyout !== 1'b1 && waits < AHB_TIMEOUT) begin
      @(negedge clk_fab);
      #0.1;
      waits++;
    end
    data  = ahb_hrdata;
    error = ahb_hresp;
    @(posedge clk_fab);

    ahb_reads++;
    if (waits >= AHB_TIMEOUT) begin
      report($sformatf("AHB read of 0x%03h never ended", address));
    end else if ($isunknown(error)) begin
      report($sformatf("AHB read of 0x%03h ended with HRESP %b", address, error));
    end else if (error === 1'b0 && $isunknown(data)) begin
      unknowns++;
      report($sformatf("AHB read of 0x%03h returned %h", address, data));
    end
  endtask

  // --------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------
  initial begin
    logic [31:0] data;
    logic        error;

    // Both resets held for several edges of each clock
    repeat (RESET_CYCLES) @(posedge clk_fab);
    repeat (RESET_CYCLES) @(posedge clk_core);

    // No stream may accept a transfer while the core is in reset.
    @(negedge clk_core);
    if (lvl_ready !== 1'b0 || desc_ready !== 1'b0 || snap_ready !== 1'b0) begin
      report($sformatf("ready in reset: lvl %b desc %b snap %b", lvl_ready, desc_ready, snap_ready));
    end
    if (ahb_hreadyout !== 1'b1) begin
      report($sformatf("ahb_hreadyout in reset is %b", ahb_hreadyout));
    end

    // Release between core clock edges
    #0.1;
    rst_core_n = 1'b1;
    rst_fab_n  = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk_core);
    checking = 1'b1;

    // Reads through the fabric slave and through the bridge
    repeat (40) @(posedge clk_core);
    ahb_read(12'h000, data, error);
    if (error !== 1'b0 || data !== ID_VALUE) begin
      report($sformatf("ID read gave %h, error %b", data, error));
    end
    ahb_read(12'h00C, data, error);
    if (error !== 1'b0 || data[0] !== 1'b1) begin
      report($sformatf("CORE_RST read gave %h, error %b", data, error));
    end
    ahb_read(12'h008, data, error);
    if (error !== 1'b0) begin
      report($sformatf("STATUS read gave error %b", error));
    end

    wait (core_samples >= CHECK_CYCLES);
    checking = 1'b0;

    // Both streams must have come out of reset ready.
    if (desc_ready_high == 0) begin
      report("desc_ready never rose after reset");
    end
    if (snap_ready_high == 0) begin
      report("snap_ready never rose after reset");
    end

    // Summary
    $display("xprop: %0d core cycles and %0d fabric cycles checked", core_samples, fab_samples);
    $display("xprop: %0d AHB reads, %0d results, %0d unknown samples", ahb_reads, results, unknowns);
    $display("xprop: ready high for lvl %0d, desc %0d, snap %0d cycles", lvl_ready_high, desc_ready_high,
             snap_ready_high);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
