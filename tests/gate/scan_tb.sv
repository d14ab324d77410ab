// ----------------------------------------------------------------------
// scan_tb.sv   Scan shift through every chain of the netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

  // --------------------------------------------------------------------
  // Shift mode
  // --------------------------------------------------------------------
  localparam int      CHAINS       = 25;
  localparam realtime HALF_PERIOD  = 2.5;
  localparam realtime FAB_OFFSET   = 1.25;
  localparam int      EXTRA_SHIFTS = 64;
  localparam int      MIN_MATCH    = 16;

  localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;

  // The fabric clock rises a quarter period after the core clock. A chain
  // that holds a flop of the other clock then passes two flops in one
  // cycle and comes out a bit short, which in step it would not.
  logic clk_core = 1'b0;
  logic clk_fab  = 1'b0;

  // --------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------
  logic         rst_core_n = 1'b1;
  logic         rst_fab_n  = 1'b1;

  logic         lvl_valid  = 1'b0;
  logic         lvl_first  = 1'b0;
  logic [15:0]  lvl_tag    = '0;
  logic [127:0] lvl_data   = '0;
  logic         lvl_ready;

  logic         desc_valid = 1'b0;
  logic [63:0]  desc_data  = '0;
  logic         desc_ready;

  logic         res_ready  = 1'b0;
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
  logic         ahb_hready    = 1'b1;
  logic [31:0]  ahb_hwdata    = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic               test_mode = 1'b1;
  logic               scan_en   = 1'b1;
  logic [CHAINS-1:0]  scan_in   = '0;
  logic [CHAINS-1:0]  scan_out;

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
  // Chain table
  // --------------------------------------------------------------------
  // One line per chain: index, clock (0 core, 1 fabric), length and
  // inversion from scan_in to scan_out. A length of 0 marks a chain that
  // was not found, which fails.
  int  length    [CHAINS];
  int  clock_of  [CHAINS];
  bit  inverting [CHAINS];
  int  shifts;
  bit  table_ok = 1'b1;

  task automatic read_table();
    string path;
    int    file;
    int    chain;
    int    clock;
    int    bits;
    int    flip;
    int    longest;

    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
      clock_of[k] = 0;
      inverting[k] = 1'b0;
    end
    if (!$value$plusargs("chain_table=%s", path)) begin
      $display("scan: no +chain_table given");
      table_ok = 1'b0;
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan: cannot open %s", path);
      table_ok = 1'b0;
      return;
    end
    while ($fscanf(file, "%d %d %d %d", chain, clock, bits, flip) == 4) begin
      if (chain < 0 || chain >= CHAINS || clock < 0 || clock > 1 || bits < 0) begin
        $display("scan: bad table line %0d %0d %0d %0d", chain, clock, bits, flip);
        table_ok = 1'b0;
      end else begin
        length[chain]    = bits;
        clock_of[chain]  = clock;
        inverting[chain] = flip[0];
      end
    end
    $fclose(file);

    // Load and unload of the longest chain, so that every chain passes a
    // whole load of the pattern after the unknown start is flushed.
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest = (length[k] > longest) ? length[k] : longest;
    end
    shifts = 2 * longest + EXTRA_SHIFTS;
  endtask

  // --------------------------------------------------------------------
  // Pattern and samples
  // --------------------------------------------------------------------
  // Each chain gets its own 32-bit LFSR sequence. It has runs of ones and
  // zeros of many lengths and does not repeat within a shift, so a stuck
  // bit, a wrong length and a short to another chain all show.
  logic [31:0] lfsr [CHAINS];
  bit          sent [CHAINS][$];
  logic        seen [CHAINS][$];

  function automatic bit next_bit(input int chain);
    bit out;
    out = lfsr[chain][0];
    lfsr[chain] = lfsr[chain] >> 1;
    if (out) begin
      lfsr[chain] = lfsr[chain] ^ LFSR_TAPS;
    end
    return out;
  endfunction

  task automatic drive(input int clock);
    for (int k = 0; k < CHAINS; k++) begin
      if (clock_of[k] == clock) begin
        sent[k].push_back(next_bit(k));
        scan_in[k] = sent[k][$];
      end
    end
  endtask

  task automatic sample(input int clock);
    for (int k = 0; k < CHAINS; k++) begin
      if (clock_of[k] == clock) begin
        seen[k].push_back(scan_out[k]);
      end
    end
  endtask

  // Sample n is taken at the falling edge after n rising edges, and must
  // equal bit n - length of the sent sequence.
  task automatic shift(input int clock);
    sample(clock);
    drive(clock);
    for (int n = 1; n <= shifts; n++) begin
      #(HALF_PERIOD);
      set_clock(clock, 1'b1);
      #(HALF_PERIOD);
      set_clock(clock, 1'b0);
      sample(clock);
      drive(clock);
    end
  endtask

  task automatic set_clock(input int clock, input logic level);
    if (clock == 0) begin
      clk_core = level;
    end else begin
      clk_fab = level;
    end
  endtask

  // --------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------
  function automatic bit follows(input int chain, input int bits, input bit flip, input int from);
    for (int n = from; n < seen[chain].size(); n++) begin
      if (seen[chain][n] !== (sent[chain][n - bits] ^ flip)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  int failures = 0;

  task automatic check(input int chain);
    int    bits;
    int    first_known;
    int    first_wrong;
    int    wrong;
    int    unknown;
    bit    found;
    string name;
    string detail;

    bits = length[chain];
    name = (clock_of[chain] == 0) ? "clk_core" : "clk_fab";

    first_known = -1;
    for (int n = 0; n < seen[chain].size() && first_known < 0; n++) begin
      if (!$isunknown(seen[chain][n])) begin
        first_known = n;
      end
    end

    wrong = 0;
    unknown = 0;
    first_wrong = -1;
    if (bits > 0) begin
      for (int n = bits; n < seen[chain].size(); n++) begin
        if ($isunknown(seen[chain][n])) begin
          unknown++;
        end
        if (seen[chain][n] !== (sent[chain][n - bits] ^ inverting[chain])) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = n;
          end
        end
      end
    end

    if (bits == 0) begin
      detail = "no expected length";
    end else if (wrong > 0) begin
      detail = $sformatf("%0d of %0d bits wrong (%0d unknown), the first after %0d shifts",
                         wrong, seen[chain].size() - bits, unknown, first_wrong);
    end else begin
      detail = "";
    end

    if (detail == "") begin
      $display("scan: chain %0d %s length %0d inverting %0d compared %0d first_known %0d PASS",
               chain, name, bits, inverting[chain], seen[chain].size() - bits, first_known);
      return;
    end

    // Seek the length and polarity that the output does follow.
    failures++;
    found = 1'b0;
    for (int guess = 1; guess + MIN_MATCH < seen[chain].size() && !found; guess++) begin
      for (int flip = 0; flip < 2 && !found; flip++) begin
        if (follows(chain, guess, flip[0], guess)) begin
          detail = {detail, $sformatf(", output follows a chain of %0d flops, inverting %0d", guess, flip)};
          found = 1'b1;
        end
      end
    end
    if (!found) begin
      detail = {detail, ", output follows no chain length"};
    end
    $display("scan: chain %0d %s length %0d inverting %0d compared %0d first_known %0d FAIL %s",
             chain, name, bits, inverting[chain], seen[chain].size() - bits, first_known, detail);
  endtask

  // --------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------
  initial begin
    read_table();
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h1234_5678 ^ (32'h9E37_79B9 * (k + 1));
    end

    if (table_ok) begin
      fork
        shift(0);
        begin
          #(FAB_OFFSET);
          shift(1);
        end
      join
    end

    for (int k = 0; k < CHAINS; k++) begin
      check(k);
    end
    $display("scan: %0d shifts, %0d chains failed", shifts, failures);
    if (table_ok && failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d chains", failures);
    end
    $finish;
  end

endmodule
