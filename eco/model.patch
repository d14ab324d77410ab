diff -ruN a/model/re_model_pkg.sv b/model/re_model_pkg.sv
--- a/model/re_model_pkg.sv	2026-12-22 20:32:23.915897308 +0000
+++ b/model/re_model_pkg.sv	2026-12-22 20:32:23.917976686 +0000
@@ -893,4 +893,38 @@
 
   endclass
 
+  // ----------------------------------------------------------------------
+  // Performance counters
+  // ----------------------------------------------------------------------
+
+  // One call per clk_core edge out of core reset. An event sampled at one
+  // edge is registered there and added at the next, and a clear empties
+  // the counter before that addition.
+  class re_perf_model;
+
+    logic [31:0] results;
+    logic [31:0] lvl_stalls;
+    bit          result_pulse;
+    bit          stall_pulse;
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      results      = '0;
+      lvl_stalls   = '0;
+      result_pulse = 0;
+      stall_pulse  = 0;
+    endfunction
+
+    function void step(bit clear, bit result_taken, bit lvl_stall);
+      results      = (clear ? 32'd0 : results) + 32'(result_pulse);
+      lvl_stalls   = (clear ? 32'd0 : lvl_stalls) + 32'(stall_pulse);
+      result_pulse = result_taken;
+      stall_pulse  = lvl_stall;
+    endfunction
+
+  endclass
+
 endpackage
