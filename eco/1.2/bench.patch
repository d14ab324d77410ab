diff -ruN a/tb/blackcap_re_tb.sv b/tb/blackcap_re_tb.sv
--- a/tb/blackcap_re_tb.sv
+++ b/tb/blackcap_re_tb.sv
@@ -221,13 +221,25 @@
   // performance counters
   tb_ahb       counter_access;
   int          counter_edges;
-  bit          counter_clear;
+  bit          clear_results_next;
+  bit          clear_stalls_next;
   int          core_up_edges;
   int          fab_up_cycles;
-  bit          take_before_request;
-  bit          take_at_request;
-  int          clears_with_result;
-  int          clears_with_stall;
+  int          core_release_cycle;
+  int          result_total [$];
+  int          stall_total [$];
+  int          results_from;
+  int          stalls_from;
+  int          bounded_reads;
+
+  // events planned and seen in cycles R - 2 to R + 1 of a counter write,
+  // one bit a cycle
+  bit          window_planned;
+  logic [3:0]  window_results;
+  logic [3:0]  window_stalls;
+  logic [3:0]  seen_results;
+  logic [3:0]  seen_stalls;
+  bit          lvl_pause;
 
   int          watchdog_cycles;
 
@@ -341,7 +353,8 @@
       core_reset_edge = 1'b1;
       on_core_reset();
     end else if (!core_reset_request && !rst_core_n) begin
-      rst_core_n = 1'b1;
+      rst_core_n         = 1'b1;
+      core_release_cycle = core_cycle;
     end
 
     // descriptor stream
@@ -357,8 +370,10 @@
     end
 
     // level stream
+    if (lvl_on && lvl_muted())
+      lvl_on = 1'b0;
     if (!lvl_on) begin
-      if (lvl_q.size() > 0 && !lvl_q[0].hold_packet && !rng.chance(lvl_gap)) begin
+      if (lvl_q.size() > 0 && !lvl_q[0].hold_packet && !lvl_muted() && !rng.chance(lvl_gap)) begin
         candidate = lvl_q[0];
         lvl_valid = 1'b1;
         lvl_first = (lvl_beat == 0);
@@ -394,9 +409,8 @@
 
     // result sink
     res_ready = (rst_core_n || core_reset_edge) && !res_hold && rng.chance(res_ready_percent);
-    if (rst_core_n && counter_access != null && counter_access.kind == AHB_WRITE &&
-        ((take_before_request && counter_edges == 2) || (take_at_request && counter_edges == 3)))
-      res_ready = 1'b1;
+    if (window_position() >= 0)
+      res_ready = window_results[window_position()];
   endfunction
 
   // ----------------------------------------------------------------------
@@ -527,6 +541,8 @@
     bit in_reset;
     bit result_event;
     bit stall_event;
+    int position;
+    bit results;
 
     in_reset     = !rst_core_n || (!test_mode && core_up_edges < 2);
     result_event = res_valid === 1'b1 && res_ready === 1'b1;
@@ -536,32 +552,76 @@
     else if (core_up_edges < 1000)
       core_up_edges++;
 
+    // event totals by cycle
+    result_total.push_back(result_total[$] + int'(result_event));
+    stall_total.push_back(stall_total[$] + int'(stall_event));
+
     if (in_reset) begin
       perf.reset();
-      counter_clear  = 1'b0;
-      counter_access = null;
+      clear_results_next = 1'b0;
+      clear_stalls_next  = 1'b0;
+      counter_access     = null;
+      results_from       = core_cycle + 1;
+      stalls_from        = core_cycle + 1;
       return;
     end
-    perf.step(counter_clear, result_event, stall_event);
-    counter_clear = 1'b0;
+    perf.step(clear_results_next, clear_stalls_next, result_event, stall_event);
+    clear_results_next = 1'b0;
+    clear_stalls_next  = 1'b0;
 
     if (counter_access == null)
       return;
     if (next_rise_ns > counter_access.request_ns)
       counter_edges++;
-    if (counter_edges < 4)
-      return;
-    if (counter_access.kind == AHB_WRITE) begin
-      counter_clear = 1'b1;
-      if (result_event)
-        clears_with_result++;
-      if (stall_event)
-        clears_with_stall++;
-    end else begin
-      counter_access.predicted  = 1'b1;
-      counter_access.prediction = (counter_access.addr == ADDR_RESULTS) ? perf.results : perf.lvl_stalls;
+
+    // events of cycles R - 2 to R + 1 of a write
+    position = counter_edges - 2;
+    if (counter_access.kind == AHB_WRITE && position >= 0 && position < 4) begin
+      seen_results[position] = result_event;
+      seen_stalls[position]  = stall_event;
     end
-    counter_access = null;
+
+    results = counter_access.addr == ADDR_RESULTS;
+    if (counter_edges == 4) begin
+      if (counter_access.kind == AHB_WRITE && results) begin
+        clear_results_next = 1'b1;
+        results_from       = core_cycle;
+      end else if (counter_access.kind == AHB_WRITE) begin
+        clear_stalls_next = 1'b1;
+        stalls_from       = core_cycle - 1;
+      end else begin
+        counter_access.predicted  = 1'b1;
+        counter_access.prediction = results ? perf.results : perf.lvl_stalls;
+        counter_access.rule_count = counted(counter_access.addr, results ? core_cycle - 1 : core_cycle - 2);
+      end
+    end
+    if (counter_edges >= 5)
+      counter_access = null;
+  endfunction
+
+  // Events that a counter holds by the cycle rules, from its last clear or
+  // core reset up to the given cycle
+  function automatic int counted(input logic [11:0] addr, input int last);
+    if (addr == ADDR_RESULTS)
+      return (last < results_from) ? 0 : result_total[last] - result_total[results_from - 1];
+    return (last < stalls_from) ? 0 : stall_total[last] - stall_total[stalls_from - 1];
+  endfunction
+
+  // cycle of a planned counter write being driven, 0 for R - 2 to 3 for R + 1, or -1
+  function automatic int window_position();
+    if (!window_planned || !rst_core_n || counter_access == null || counter_access.kind != AHB_WRITE)
+      return -1;
+    return (counter_edges >= 1 && counter_edges <= 4) ? counter_edges - 1 : -1;
+  endfunction
+
+  // Beats after the first are held back while a test pauses the level
+  // stream, and in the cycles of a planned write that have no stall.
+  function automatic bit lvl_muted();
+    if (lvl_beat == 0)
+      return 1'b0;
+    if (lvl_pause)
+      return 1'b1;
+    return window_position() >= 0 && !window_stalls[window_position()];
   endfunction
 
   function automatic void core_observe();
@@ -715,17 +775,21 @@
         else
           ahb_data = ahb_address;
       end
-      if (ahb_data != null && ahb_data.reaches_counters()) begin
+      if (ahb_data != null && ahb_data.reaches_counters() && !ahb_data.bounded) begin
         ahb_data.request_ns = $realtime - FAB_DRIVE_NS + FAB_PERIOD_NS;
         counter_access      = ahb_data;
         counter_edges       = 0;
+        seen_results        = '0;
+        seen_stalls         = '0;
       end
       ahb_error_first = 1'b0;
       ahb_wait        = 0;
       ahb_hwdata      = (ahb_data != null && ahb_data.kind == AHB_WRITE) ? ahb_data.wdata : 32'(rng.next());
       ahb_address     = null;
-      if (ahb_q.size() > 0 && (!ahb_q[0].reaches_counters() || counter_access_ready()))
+      if (ahb_q.size() > 0 && (!ahb_q[0].reaches_counters() || ahb_q[0].bounded || counter_access_ready()))
         ahb_address = ahb_q.pop_front();
+      if (ahb_address != null)
+        ahb_address.low_cycle = core_cycle - 2;
       drive_address_phase(ahb_address);
       ahb_advance     = 1'b0;
     end
@@ -770,13 +834,8 @@
 
     if (!ahb_hresp && transfer.kind == AHB_WRITE)
       apply_write(transfer);
-    if (!ahb_hresp && transfer.reaches_counters() && transfer.kind == AHB_READ) begin
-      if (!transfer.predicted)
-        fail($sformatf("AHB read at 0x%03h completed before the bench placed its request", transfer.addr));
-      else if (ahb_hrdata !== transfer.prediction)
-        fail($sformatf("AHB read at 0x%03h: counter reads %0d, the model counts %0d",
-                       transfer.addr, ahb_hrdata, transfer.prediction));
-    end
+    if (!ahb_hresp && transfer.reaches_counters() && transfer.kind == AHB_READ)
+      check_counter_read(transfer);
     if (!ahb_hresp && transfer.kind == AHB_READ) begin
       if ($isunknown(ahb_hrdata))
         fail($sformatf("AHB read at 0x%03h returned unknown data %h", transfer.addr, ahb_hrdata));
@@ -786,6 +845,31 @@
     end
   endfunction
 
+  // A read whose cycle R the bench placed must match the model and the
+  // cycle rules. Any other read returns at least the events up to two
+  // cycles before its address phase and at most those before its response.
+  function automatic void check_counter_read(input tb_ahb transfer);
+    int lower;
+    int upper;
+    if (transfer.bounded) begin
+      lower = counted(transfer.addr, transfer.low_cycle);
+      upper = counted(transfer.addr, core_cycle);
+      bounded_reads++;
+      if (!$isunknown(ahb_hrdata) && (ahb_hrdata < lower || ahb_hrdata > upper))
+        fail($sformatf("AHB read at 0x%03h: counter reads %0d, outside the events %0d to %0d around the read",
+                       transfer.addr, ahb_hrdata, lower, upper));
+    end else if (!transfer.predicted) begin
+      fail($sformatf("AHB read at 0x%03h completed before the bench placed its request", transfer.addr));
+    end else begin
+      if (ahb_hrdata !== transfer.prediction)
+        fail($sformatf("AHB read at 0x%03h: counter reads %0d, the model counts %0d",
+                       transfer.addr, ahb_hrdata, transfer.prediction));
+      if (ahb_hrdata !== transfer.rule_count)
+        fail($sformatf("AHB read at 0x%03h: counter reads %0d, %0d events by the cycle rules",
+                       transfer.addr, ahb_hrdata, transfer.rule_count));
+    end
+  endfunction
+
   function automatic void fab_observe();
     fab_cycle++;
 
@@ -1007,6 +1091,20 @@
     ahb_wait_done(stalls);
   endtask
 
+  // Both counters read in the first cycles after a reset, without a place
+  // for cycle R
+  task automatic read_counters_bounded(input ahb_expect_t expect_resp);
+    tb_ahb transfer;
+    tb_ahb stalls;
+    transfer = ahb_read_item(ADDR_RESULTS, expect_resp);
+    transfer.bounded = 1'b1;
+    ahb_q.push_back(transfer);
+    stalls = ahb_read_item(ADDR_STALLS, expect_resp);
+    stalls.bounded = 1'b1;
+    ahb_q.push_back(stalls);
+    ahb_wait_done(stalls);
+  endtask
+
   task automatic check_status(input logic [7:0] value, input logic [7:0] mask, input string what);
     logic [31:0] data;
     ahb_read(ADDR_STATUS, data);
@@ -1182,13 +1280,22 @@
       init_shadow[i] = '0;
     counter_access      = null;
     counter_edges       = 0;
-    counter_clear       = 1'b0;
+    clear_results_next  = 1'b0;
+    clear_stalls_next   = 1'b0;
     core_up_edges       = 0;
     fab_up_cycles       = 0;
-    take_before_request = 1'b0;
-    take_at_request     = 1'b0;
-    clears_with_result  = 0;
-    clears_with_stall   = 0;
+    core_release_cycle  = 0;
+    result_total        = '{0};
+    stall_total         = '{0};
+    results_from        = 1;
+    stalls_from         = 1;
+    bounded_reads       = 0;
+    window_planned      = 1'b0;
+    window_results      = '0;
+    window_stalls       = '0;
+    seen_results        = '0;
+    seen_stalls         = '0;
+    lvl_pause           = 1'b0;
     watchdog_cycles     = 60000;
     on_core_reset();
     on_fab_reset();
@@ -1212,6 +1319,7 @@
       "ahb":          test_ahb();
       "latency":      test_latency();
       "counters":     test_counters();
+      "idle_stall":   test_idle_stall();
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish;
diff -ruN a/tb/blackcap_re_tests.svh b/tb/blackcap_re_tests.svh
--- a/tb/blackcap_re_tests.svh
+++ b/tb/blackcap_re_tests.svh
@@ -1027,12 +1027,40 @@
   // ----------------------------------------------------------------------
   // Performance counters
   // ----------------------------------------------------------------------
+
+  // Results wait at the port while the first beat of a packet waits for
+  // its descriptor, so the level stream stalls in every cycle and results
+  // are taken only where the test asks.
+  task automatic hold_at_port(output tb_candidate held);
+    res_ready_percent = 0;
+    desc_gap          = 0;
+    for (int i = 0; i < 8; i++)
+      send(make_candidate(SRC_RESERVED, '0, 2, 3, PAT_DENSE, 0));
+    held = make_candidate(SRC_COMMITTED, '0, 3, 3, PAT_DENSE, 0);
+    held.hold_desc = 1'b1;
+    send(held);
+    while (!(lvl_q.size() == 1 && lvl_beat == 1))
+      @(posedge clk_core);
+    wait_core(60);
+  endtask
+
+  task automatic release_held(input tb_candidate held);
+    held.hold_desc    = 1'b0;
+    res_ready_percent = 60;
+    wait_drained(3000, "results held around the clears");
+    read_counters();
+  endtask
+
   task automatic test_counters();
     tb_candidate held;
     tb_ahb       transfer;
     logic [11:0] unmapped [4];
+    logic [3:0]  own [6];
+    logic [3:0]  other [6];
+    bit          results_write;
+    int          stalls_before;
 
-    watchdog_cycles = 15000;
+    watchdog_cycles = 24000;
     power_up();
     send_snapshot_and_wait(0);
     read_counters();
@@ -1049,36 +1077,30 @@
     wait_drained(6000, "counted traffic");
     read_counters();
 
-    // Results wait at the port while a level packet waits for its
-    // descriptor, so the level stream stalls in every cycle and results
-    // are taken only in the cycles chosen around each clearing write.
-    res_ready_percent = 0;
-    desc_gap          = 0;
-    for (int i = 0; i < 6; i++)
-      send(make_candidate(SRC_RESERVED, '0, 2, 3, PAT_DENSE, 0));
-    held = make_candidate(SRC_COMMITTED, '0, 3, 3, PAT_DENSE, 0);
-    held.hold_desc = 1'b1;
-    send(held);
-    while (!(lvl_q.size() == 1 && lvl_beat == 1))
-      @(posedge clk_core);
-    wait_core(60);
-
-    // results taken in R - 1 and R, in R - 1 alone, in R alone, and in neither
-    for (int i = 0; i < 4; i++) begin
-      take_before_request = (i == 0 || i == 1);
-      take_at_request     = (i == 0 || i == 2);
-      ahb_write((i % 2 == 0) ? ADDR_RESULTS : ADDR_STALLS, rng.next());
-      take_before_request = 1'b0;
-      take_at_request     = 1'b0;
+    // Clearing writes to each offset. Bit j of a pattern asks for an event
+    // in cycle R - 2 + j, on the counter written (own) and on the other one.
+    own   = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1111, 4'b0110};
+    other = '{4'b1111, 4'b1111, 4'b0110, 4'b0110, 4'b1001, 4'b1111};
+    held  = null;
+    for (int write = 0; write < 12; write++) begin
+      if (held == null || expected.size() < 5) begin
+        if (held != null)
+          release_held(held);
+        hold_at_port(held);
+      end
+      results_write  = write < 6;
+      window_results = results_write ? own[write % 6] : other[write % 6];
+      window_stalls  = results_write ? other[write % 6] : own[write % 6];
+      window_planned = 1'b1;
+      ahb_write(results_write ? ADDR_RESULTS : ADDR_STALLS, rng.next());
+      window_planned = 1'b0;
+      if (seen_results !== window_results || seen_stalls !== window_stalls)
+        fail($sformatf("write to 0x%03h: results %b and stalls %b in cycles R + 1 to R - 2, %b and %b planned",
+                       results_write ? ADDR_RESULTS : ADDR_STALLS, seen_results, seen_stalls,
+                       window_results, window_stalls));
       read_counters();
     end
-    if (clears_with_result == 0 || clears_with_stall == 0)
-      fail($sformatf("clearing writes with a result (%0d) or a stall (%0d) in the cycle of their request, both needed",
-                     clears_with_result, clears_with_stall));
-    held.hold_desc    = 1'b0;
-    res_ready_percent = 60;
-    wait_drained(3000, "results held around the clears");
-    read_counters();
+    release_held(held);
 
     // a byte write to a counter, and accesses outside the map, end with
     // ERROR and clear nothing
@@ -1096,7 +1118,8 @@
 
     // A core reset with results waiting and the level stream idle. The
     // result taken at the edge after the assertion is not counted, so
-    // both read 0 after the reset.
+    // both read 0 after the reset. An access whose address phase is
+    // sampled from the tenth fabric edge after the release must complete.
     res_ready_percent = 0;
     for (int i = 0; i < 3; i++)
       send(make_candidate(SRC_RESERVED, '0, 2, 3, PAT_DENSE, 0));
@@ -1107,34 +1130,51 @@
     wait_core(8);
     core_reset_request = 1'b0;
     wait (rst_core_n);
+    fork
+      read_counters_bounded(EXPECT_EITHER);
+      wait_fab(9);
+    join
+    read_counters_bounded(EXPECT_OKAY);
     ahb_check(ADDR_RESULTS, 32'h0, '1);
     ahb_check(ADDR_STALLS, 32'h0, '1);
 
-    // A level packet offered through a core reset stalls in the reset
-    // cycles, which are not counted, and from the fourth edge after the
-    // release, which are.
+    // A level packet offered through a short core reset stalls in every
+    // cycle of it, and those in its last two cycles are not counted.
     core_reset_request = 1'b1;
     wait_core(3);
     held = make_candidate(SRC_COMMITTED, '0, 3, 3, PAT_DENSE, 0);
     held.hold_desc = 1'b1;
     send(held);
-    wait_core(6);
+    wait_core(2);
     core_reset_request = 1'b0;
     wait (rst_core_n);
+    fork
+      read_counters_bounded(EXPECT_EITHER);
+      wait_fab(9);
+    join
+    read_counters_bounded(EXPECT_OKAY);
+    if (stall_total[core_release_cycle + 2] - stall_total[core_release_cycle] != 2)
+      fail("level stream did not stall in the last two cycles of the core reset");
     read_counters();
     held.hold_desc = 1'b0;
     wait_drained(2000, "packet through the core reset");
     read_counters();
 
-    // a fabric reset in mid-traffic keeps both counts
+    // A fabric reset in mid-traffic keeps both counts, and the stalls and
+    // results during it are counted. Both counters are read in the first
+    // fabric cycle after it.
     send_snapshot_and_wait(1);
     res_ready_percent = 50;
     for (int i = 0; i < 10; i++)
       send(make_candidate(SRC_COMMITTED, '0, 4, rng.range(2, 4), random_pattern(), 0));
     wait_core(200);
+    stalls_before = stall_total[core_cycle];
     fab_reset_request = 1'b1;
     wait_fab(3);
     fab_reset_request = 1'b0;
+    read_counters_bounded(EXPECT_OKAY);
+    if (stall_total[core_cycle] == stalls_before)
+      fail("level stream did not stall across the fabric reset");
     read_counters();
     wait_drained(4000, "traffic through the fabric reset");
 
@@ -1153,5 +1193,66 @@
     wait_core(4);
     test_mode = 1'b0;
     read_counters();
-    finish_run($sformatf(" clears_with_result=%0d clears_with_stall=%0d", clears_with_result, clears_with_stall));
+    finish_run($sformatf(" bounded_reads=%0d", bounded_reads));
+  endtask
+
+  // ----------------------------------------------------------------------
+  // Level stalls with every lane idle
+  // ----------------------------------------------------------------------
+
+  // Offers the paused beat for the given number of cycles, each of which
+  // must stall.
+  task automatic stall_level_stream(input int cycles);
+    @(posedge clk_core);
+    lvl_pause = 1'b0;
+    repeat (cycles) begin
+      @(posedge clk_core);
+      if (lvl_valid !== 1'b1 || sampled_lvl_ready !== 1'b0)
+        fail($sformatf("level stream did not stall: lvl_valid %b lvl_ready %b", lvl_valid, sampled_lvl_ready));
+    end
+    lvl_pause = 1'b1;
+  endtask
+
+  task automatic test_idle_stall();
+    tb_candidate held;
+    int          bursts [3];
+    int          stalls;
+
+    watchdog_cycles = 8000;
+    power_up();
+    send_snapshot_and_wait(0);
+    for (int i = 0; i < 4; i++)
+      send(make_candidate(SRC_COMMITTED, '0, 3, 3, PAT_DENSE, 0));
+    wait_drained(2000, "traffic ahead of the idle stalls");
+    ahb_write(ADDR_STALLS, 32'h0);
+    ahb_check(ADDR_STALLS, 32'h0, '1);
+
+    // A first beat with no descriptor waits in the input register, so no
+    // candidate is in the block and lvl_ready stays low.
+    lvl_pause = 1'b1;
+    held = make_candidate(SRC_COMMITTED, '0, 3, 3, PAT_DENSE, 0);
+    held.hold_desc = 1'b1;
+    send(held);
+    while (lvl_beat == 0)
+      @(posedge clk_core);
+    wait_core(8);
+    if (sampled_lvl_ready !== 1'b0 || expected.size() != 0 || desc_on)
+      fail($sformatf("block not idle behind a lone first beat: lvl_ready %b, %0d candidates", sampled_lvl_ready,
+                     expected.size()));
+
+    // bursts of stalls, each followed by a long idle time
+    bursts[0] = rng.range(20, 90);
+    bursts[1] = 1;
+    bursts[2] = rng.range(2, 9);
+    stalls = 0;
+    foreach (bursts[i]) begin
+      stall_level_stream(bursts[i]);
+      stalls += bursts[i];
+      wait_core(300);
+      ahb_check(ADDR_STALLS, stalls, '1);
+    end
+
+    lvl_pause      = 1'b0;
+    held.hold_desc = 1'b0;
+    finish_run($sformatf(" idle_stalls=%0d", stalls));
   endtask
diff -ruN a/tb/re_tb_pkg.sv b/tb/re_tb_pkg.sv
--- a/tb/re_tb_pkg.sv
+++ b/tb/re_tb_pkg.sv
@@ -462,6 +462,9 @@
     real         request_ns;
     bit          predicted;
     logic [31:0] prediction;
+    logic [31:0] rule_count;
+    bit          bounded;
+    int          low_cycle;
 
     function new(input ahb_kind_t kind_in, input logic [11:0] addr_in, input logic [31:0] wdata_in);
       kind        = kind_in;
@@ -482,6 +485,9 @@
       request_ns  = 0.0;
       predicted   = 1'b0;
       prediction  = '0;
+      rule_count  = '0;
+      bounded     = 1'b0;
+      low_cycle   = 0;
     endfunction
 
     // a 32-bit read or write of a counter, which the bridge takes to the core
