diff -ruN a/tb/blackcap_re_tb.sv b/tb/blackcap_re_tb.sv
--- a/tb/blackcap_re_tb.sv	2026-12-22 20:32:23.897714525 +0000
+++ b/tb/blackcap_re_tb.sv	2026-12-22 20:32:23.901397709 +0000
@@ -134,6 +134,7 @@
   int unsigned seed;
   tb_random    rng;
   re_block_model model;
+  re_perf_model  perf;
 
   // ----------------------------------------------------------------------
   // Bench state
@@ -217,6 +218,17 @@
   int          ahb_error_count;
   logic [6:0]  init_shadow [145];
 
+  // performance counters
+  tb_ahb       counter_access;
+  int          counter_edges;
+  bit          counter_clear;
+  int          core_up_edges;
+  int          fab_up_cycles;
+  bit          take_before_request;
+  bit          take_at_request;
+  int          clears_with_result;
+  int          clears_with_stall;
+
   int          watchdog_cycles;
 
   // ----------------------------------------------------------------------
@@ -382,6 +394,9 @@
 
     // result sink
     res_ready = (rst_core_n || core_reset_edge) && !res_hold && rng.chance(res_ready_percent);
+    if (rst_core_n && counter_access != null && counter_access.kind == AHB_WRITE &&
+        ((take_before_request && counter_edges == 2) || (take_at_request && counter_edges == 3)))
+      res_ready = 1'b1;
   endfunction
 
   // ----------------------------------------------------------------------
@@ -498,9 +513,61 @@
     result_tag.push_back(tag);
   endfunction
 
+  // ----------------------------------------------------------------------
+  // Core domain: performance counters
+  // ----------------------------------------------------------------------
+
+  // The core is in reset from the cycle in which rst_core_n falls to the
+  // one that ends at the second edge after it rises, and with the pin alone
+  // in test mode. Cycle R of a counter access starts at the third clk_core
+  // edge after the bridge raises its request (a two-flop synchronizer, then
+  // the registered request), and the register bank clears in cycle R + 1
+  // and reads the counter there.
+  function automatic void count_events();
+    bit in_reset;
+    bit result_event;
+    bit stall_event;
+
+    in_reset     = !rst_core_n || (!test_mode && core_up_edges < 2);
+    result_event = res_valid === 1'b1 && res_ready === 1'b1;
+    stall_event  = lvl_valid === 1'b1 && lvl_ready === 1'b0;
+    if (!rst_core_n)
+      core_up_edges = 0;
+    else if (core_up_edges < 1000)
+      core_up_edges++;
+
+    if (in_reset) begin
+      perf.reset();
+      counter_clear  = 1'b0;
+      counter_access = null;
+      return;
+    end
+    perf.step(counter_clear, result_event, stall_event);
+    counter_clear = 1'b0;
+
+    if (counter_access == null)
+      return;
+    if (next_rise_ns > counter_access.request_ns)
+      counter_edges++;
+    if (counter_edges < 4)
+      return;
+    if (counter_access.kind == AHB_WRITE) begin
+      counter_clear = 1'b1;
+      if (result_event)
+        clears_with_result++;
+      if (stall_event)
+        clears_with_stall++;
+    end else begin
+      counter_access.predicted  = 1'b1;
+      counter_access.prediction = (counter_access.addr == ADDR_RESULTS) ? perf.results : perf.lvl_stalls;
+    end
+    counter_access = null;
+  endfunction
+
   function automatic void core_observe();
     int sync_edges;
     core_cycle++;
+    count_events();
 
     if (!rst_core_n) begin
       if (core_reset_edge && res_valid && res_ready)
@@ -583,6 +650,9 @@
     ahb_error_first   = 1'b0;
     ahb_wait          = 0;
     fab_reset_samples = 0;
+    fab_up_cycles     = 0;
+    if (counter_access != null && $realtime < counter_access.request_ns)
+      counter_access = null;
     fab_resets++;
   endfunction
 
@@ -602,6 +672,25 @@
     ahb_hmastlock = 1'b0;
   endfunction
 
+  // A counter access goes out only where the bench can place its cycle R:
+  // onto an idle bus with both domains well out of reset, and so that the
+  // bridge raises its request, one fabric edge after the address phase,
+  // clear of every clk_core edge.
+  function automatic bit counter_access_ready();
+    int  period_ps;
+    real period_ns;
+    real request_ns;
+    real phase_ns;
+    if (ahb_data != null || counter_access != null || core_up_edges < 48 || fab_up_cycles < 4)
+      return 1'b0;
+    period_ps  = int'(core_period_ns * 1000.0 + 0.5);
+    period_ns  = period_ps / 1000.0;
+    request_ns = $realtime - FAB_DRIVE_NS + 2.0 * FAB_PERIOD_NS;
+    phase_ns   = request_ns - next_rise_ns;
+    phase_ns   = phase_ns - period_ns * $floor(phase_ns / period_ns);
+    return phase_ns > 0.02 && phase_ns < period_ns - 0.02;
+  endfunction
+
   function automatic void fab_drive();
     if (fab_reset_request && rst_fab_n) begin
       rst_fab_n = 1'b0;
@@ -626,10 +715,17 @@
         else
           ahb_data = ahb_address;
       end
+      if (ahb_data != null && ahb_data.reaches_counters()) begin
+        ahb_data.request_ns = $realtime - FAB_DRIVE_NS + FAB_PERIOD_NS;
+        counter_access      = ahb_data;
+        counter_edges       = 0;
+      end
       ahb_error_first = 1'b0;
       ahb_wait        = 0;
       ahb_hwdata      = (ahb_data != null && ahb_data.kind == AHB_WRITE) ? ahb_data.wdata : 32'(rng.next());
-      ahb_address     = (ahb_q.size() > 0) ? ahb_q.pop_front() : null;
+      ahb_address     = null;
+      if (ahb_q.size() > 0 && (!ahb_q[0].reaches_counters() || counter_access_ready()))
+        ahb_address = ahb_q.pop_front();
       drive_address_phase(ahb_address);
       ahb_advance     = 1'b0;
     end
@@ -674,6 +770,13 @@
 
     if (!ahb_hresp && transfer.kind == AHB_WRITE)
       apply_write(transfer);
+    if (!ahb_hresp && transfer.reaches_counters() && transfer.kind == AHB_READ) begin
+      if (!transfer.predicted)
+        fail($sformatf("AHB read at 0x%03h completed before the bench placed its request", transfer.addr));
+      else if (ahb_hrdata !== transfer.prediction)
+        fail($sformatf("AHB read at 0x%03h: counter reads %0d, the model counts %0d",
+                       transfer.addr, ahb_hrdata, transfer.prediction));
+    end
     if (!ahb_hresp && transfer.kind == AHB_READ) begin
       if ($isunknown(ahb_hrdata))
         fail($sformatf("AHB read at 0x%03h returned unknown data %h", transfer.addr, ahb_hrdata));
@@ -692,6 +795,8 @@
         fail($sformatf("ahb_hreadyout is %b during fabric reset", ahb_hreadyout));
       return;
     end
+    if (fab_up_cycles < 1000)
+      fab_up_cycles++;
     if (!fab_checking)
       return;
 
@@ -893,6 +998,15 @@
     ahb_wait_done(transfer);
   endtask
 
+  // Both counters, each checked against the model at the end of its read
+  task automatic read_counters();
+    tb_ahb stalls;
+    ahb_q.push_back(ahb_read_item(ADDR_RESULTS));
+    stalls = ahb_read_item(ADDR_STALLS);
+    ahb_q.push_back(stalls);
+    ahb_wait_done(stalls);
+  endtask
+
   task automatic check_status(input logic [7:0] value, input logic [7:0] mask, input string what);
     logic [31:0] data;
     ahb_read(ADDR_STATUS, data);
@@ -954,11 +1068,12 @@
 
   task automatic finish_run(input string extra = "");
     wait_drained(20000, "final drain");
+    read_counters();
     wait_core(40);
-    $display("SUMMARY test=%s seed=%0d results=%0d flagged=%0d descriptors=%0d beats=%0d snapshots=%0d ahb=%0d ahb_errors=%0d core_resets=%0d fab_resets=%0d cycles=%0d%s",
+    $display("SUMMARY test=%s seed=%0d results=%0d flagged=%0d descriptors=%0d beats=%0d snapshots=%0d ahb=%0d ahb_errors=%0d core_resets=%0d fab_resets=%0d cycles=%0d perf_results=%0d perf_lvl_stall=%0d%s",
              test_name, seed, results_checked, results_flagged, descs_accepted, beats_accepted,
              snapshots_done, ahb_done_count, ahb_error_count, core_resets - 1, fab_resets - 1,
-             core_cycle, extra);
+             core_cycle, perf.results, perf.lvl_stalls, extra);
     if (errors > 0) begin
       $display("BENCH FAIL test=%s, %0d errors", test_name, errors);
     end else begin
@@ -988,6 +1103,7 @@
     void'($value$plusargs("seed=%d", seed));
     rng   = new(seed);
     model = new();
+    perf  = new();
     $timeformat(-9, 3, " ns", 0);
 
     clk_core       = 1'b0;
@@ -1064,6 +1180,15 @@
     ahb_error_count     = 0;
     foreach (init_shadow[i])
       init_shadow[i] = '0;
+    counter_access      = null;
+    counter_edges       = 0;
+    counter_clear       = 1'b0;
+    core_up_edges       = 0;
+    fab_up_cycles       = 0;
+    take_before_request = 1'b0;
+    take_at_request     = 1'b0;
+    clears_with_result  = 0;
+    clears_with_stall   = 0;
     watchdog_cycles     = 60000;
     on_core_reset();
     on_fab_reset();
@@ -1086,6 +1211,7 @@
       "resets":       test_resets();
       "ahb":          test_ahb();
       "latency":      test_latency();
+      "counters":     test_counters();
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish;
diff -ruN a/tb/blackcap_re_tests.svh b/tb/blackcap_re_tests.svh
--- a/tb/blackcap_re_tests.svh	2026-12-22 20:32:23.898308799 +0000
+++ b/tb/blackcap_re_tests.svh	2026-12-22 20:32:23.901723950 +0000
@@ -858,7 +858,7 @@
     ahb_check(ADDR_CTRL, 32'h0, 32'h1);
 
     // unmapped and unaligned addresses, reads and writes
-    unmapped = '{12'h010, 12'h0FC, 12'h194, 12'h200, 12'h800, 12'hFFC, 12'h006, 12'h101};
+    unmapped = '{12'h018, 12'h0FC, 12'h194, 12'h200, 12'h800, 12'hFFC, 12'h006, 12'h101};
     foreach (unmapped[i]) begin
       ahb_q.push_back(ahb_write_item(unmapped[i], 32'hFFFF_FFFF, EXPECT_ERROR));
       transfer = ahb_read_item(unmapped[i], EXPECT_ERROR);
@@ -1023,3 +1023,135 @@
 
     finish_run($sformatf(" spreads%s together=%0d", spreads, together));
   endtask
+
+  // ----------------------------------------------------------------------
+  // Performance counters
+  // ----------------------------------------------------------------------
+  task automatic test_counters();
+    tb_candidate held;
+    tb_ahb       transfer;
+    logic [11:0] unmapped [4];
+
+    watchdog_cycles = 15000;
+    power_up();
+    send_snapshot_and_wait(0);
+    read_counters();
+
+    // random res_ready and level stalls, with reads while they run
+    res_ready_percent = 35;
+    desc_gap          = 20;
+    for (int i = 0; i < 16; i++)
+      send(make_candidate(SRC_COMMITTED, '0, rng.range(2, 4), rng.range(3, 4), random_pattern(), 0));
+    for (int i = 0; i < 6; i++) begin
+      wait_fab(rng.range(4, 40));
+      read_counters();
+    end
+    wait_drained(6000, "counted traffic");
+    read_counters();
+
+    // Results wait at the port while a level packet waits for its
+    // descriptor, so the level stream stalls in every cycle and results
+    // are taken only in the cycles chosen around each clearing write.
+    res_ready_percent = 0;
+    desc_gap          = 0;
+    for (int i = 0; i < 6; i++)
+      send(make_candidate(SRC_RESERVED, '0, 2, 3, PAT_DENSE, 0));
+    held = make_candidate(SRC_COMMITTED, '0, 3, 3, PAT_DENSE, 0);
+    held.hold_desc = 1'b1;
+    send(held);
+    while (!(lvl_q.size() == 1 && lvl_beat == 1))
+      @(posedge clk_core);
+    wait_core(60);
+
+    // results taken in R - 1 and R, in R - 1 alone, in R alone, and in neither
+    for (int i = 0; i < 4; i++) begin
+      take_before_request = (i == 0 || i == 1);
+      take_at_request     = (i == 0 || i == 2);
+      ahb_write((i % 2 == 0) ? ADDR_RESULTS : ADDR_STALLS, rng.next());
+      take_before_request = 1'b0;
+      take_at_request     = 1'b0;
+      read_counters();
+    end
+    if (clears_with_result == 0 || clears_with_stall == 0)
+      fail($sformatf("clearing writes with a result (%0d) or a stall (%0d) in the cycle of their request, both needed",
+                     clears_with_result, clears_with_stall));
+    held.hold_desc    = 1'b0;
+    res_ready_percent = 60;
+    wait_drained(3000, "results held around the clears");
+    read_counters();
+
+    // a byte write to a counter, and accesses outside the map, end with
+    // ERROR and clear nothing
+    transfer = ahb_write_item(ADDR_RESULTS, 32'h0, EXPECT_ERROR);
+    transfer.size = 3'd0;
+    ahb_q.push_back(transfer);
+    unmapped = '{12'h018, 12'h01C, 12'h012, 12'h016};
+    foreach (unmapped[i]) begin
+      ahb_q.push_back(ahb_write_item(unmapped[i], 32'h0, EXPECT_ERROR));
+      transfer = ahb_read_item(unmapped[i], EXPECT_ERROR);
+      ahb_q.push_back(transfer);
+    end
+    ahb_wait_done(transfer);
+    read_counters();
+
+    // A core reset with results waiting and the level stream idle. The
+    // result taken at the edge after the assertion is not counted, so
+    // both read 0 after the reset.
+    res_ready_percent = 0;
+    for (int i = 0; i < 3; i++)
+      send(make_candidate(SRC_RESERVED, '0, 2, 3, PAT_DENSE, 0));
+    while (!(lvl_q.size() == 0 && !lvl_on && res_pending))
+      @(posedge clk_core);
+    res_ready_percent  = 100;
+    core_reset_request = 1'b1;
+    wait_core(8);
+    core_reset_request = 1'b0;
+    wait (rst_core_n);
+    ahb_check(ADDR_RESULTS, 32'h0, '1);
+    ahb_check(ADDR_STALLS, 32'h0, '1);
+
+    // A level packet offered through a core reset stalls in the reset
+    // cycles, which are not counted, and from the fourth edge after the
+    // release, which are.
+    core_reset_request = 1'b1;
+    wait_core(3);
+    held = make_candidate(SRC_COMMITTED, '0, 3, 3, PAT_DENSE, 0);
+    held.hold_desc = 1'b1;
+    send(held);
+    wait_core(6);
+    core_reset_request = 1'b0;
+    wait (rst_core_n);
+    read_counters();
+    held.hold_desc = 1'b0;
+    wait_drained(2000, "packet through the core reset");
+    read_counters();
+
+    // a fabric reset in mid-traffic keeps both counts
+    send_snapshot_and_wait(1);
+    res_ready_percent = 50;
+    for (int i = 0; i < 10; i++)
+      send(make_candidate(SRC_COMMITTED, '0, 4, rng.range(2, 4), random_pattern(), 0));
+    wait_core(200);
+    fab_reset_request = 1'b1;
+    wait_fab(3);
+    fab_reset_request = 1'b0;
+    read_counters();
+    wait_drained(4000, "traffic through the fabric reset");
+
+    // In test mode the pin alone resets the core, here for one cycle, and
+    // the result taken at the edge that ends that cycle is not counted.
+    res_ready_percent = 0;
+    for (int i = 0; i < 3; i++)
+      send(make_candidate(SRC_RESERVED, '0, 2, 3, PAT_DENSE, 0));
+    while (!(lvl_q.size() == 0 && !lvl_on && res_pending))
+      @(posedge clk_core);
+    test_mode          = 1'b1;
+    res_ready_percent  = 100;
+    core_reset_request = 1'b1;
+    @(posedge clk_core);
+    core_reset_request = 1'b0;
+    wait_core(4);
+    test_mode = 1'b0;
+    read_counters();
+    finish_run($sformatf(" clears_with_result=%0d clears_with_stall=%0d", clears_with_result, clears_with_stall));
+  endtask
diff -ruN a/tb/re_tb_pkg.sv b/tb/re_tb_pkg.sv
--- a/tb/re_tb_pkg.sv	2026-12-22 20:32:23.898605505 +0000
+++ b/tb/re_tb_pkg.sv	2026-12-22 20:32:23.901842252 +0000
@@ -14,6 +14,8 @@
   localparam logic [11:0] ADDR_CTRL     = 12'h004;
   localparam logic [11:0] ADDR_STATUS   = 12'h008;
   localparam logic [11:0] ADDR_CORE_RST = 12'h00C;
+  localparam logic [11:0] ADDR_RESULTS  = 12'h010;
+  localparam logic [11:0] ADDR_STALLS   = 12'h014;
   localparam logic [11:0] ADDR_INIT     = 12'h100;
   localparam int          INIT_WORDS    = 37;
   localparam logic [31:0] ID_VALUE      = 32'h4243_5245;
@@ -457,6 +459,9 @@
     logic        resp;
     logic [31:0] rdata;
     int          waits;
+    real         request_ns;
+    bit          predicted;
+    logic [31:0] prediction;
 
     function new(input ahb_kind_t kind_in, input logic [11:0] addr_in, input logic [31:0] wdata_in);
       kind        = kind_in;
@@ -474,6 +479,15 @@
       resp        = 1'b0;
       rdata       = '0;
       waits       = 0;
+      request_ns  = 0.0;
+      predicted   = 1'b0;
+      prediction  = '0;
+    endfunction
+
+    // a 32-bit read or write of a counter, which the bridge takes to the core
+    function bit reaches_counters();
+      return (kind == AHB_READ || kind == AHB_WRITE) && size == 3'd2 && trans[1] &&
+             (addr == ADDR_RESULTS || addr == ADDR_STALLS);
     endfunction
   endclass
 
