diff -ruN a/rtl/reg_bank.sv b/rtl/reg_bank.sv
--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -167,21 +167,34 @@
   // Performance counters
   // --------------------------------------------------------------------
 
-  // A write to either counter clears both, and the event of the same
-  // cycle is the first one counted after the clear.
+  // A write clears only the counter at its own offset, and the event of
+  // the same cycle is the first one counted after the clear.
   logic [31:0] perf_results;
   logic [31:0] perf_lvl_stall;
-  logic        perf_clear;
+  logic        clear_results;
+  logic        clear_lvl_stall;
 
-  assign perf_clear = access & access_write & (read_perf_results | read_perf_lvl_stall);
+  assign clear_results   = access & access_write & read_perf_results;
+  assign clear_lvl_stall = access & access_write & read_perf_lvl_stall;
+
+  // The stall pulse comes from cb_writer at the west edge and is registered
+  // once more beside the counter, so that the long wire ends at a flop
+  // rather than at the carry-in of the increment. The flop has no reset: a
+  // core reset lasts at least two edges, and lvl_stall is low from the
+  // first of them.
+  logic lvl_stall_q;
+
+  always_ff @(posedge clk) begin
+    lvl_stall_q <= lvl_stall;
+  end
 
   always_ff @(posedge clk) begin
     if (rst) begin
       perf_results   <= '0;
       perf_lvl_stall <= '0;
     end else begin
-      perf_results   <= perf_clear ? 32'(result_taken) : perf_results + 32'(result_taken);
-      perf_lvl_stall <= perf_clear ? 32'(lvl_stall) : perf_lvl_stall + 32'(lvl_stall);
+      perf_results   <= clear_results ? 32'(result_taken) : perf_results + 32'(result_taken);
+      perf_lvl_stall <= clear_lvl_stall ? 32'(lvl_stall_q) : perf_lvl_stall + 32'(lvl_stall_q);
     end
   end
 
