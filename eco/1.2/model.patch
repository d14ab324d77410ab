diff -ruN a/model/re_model_pkg.sv b/model/re_model_pkg.sv
--- a/model/re_model_pkg.sv
+++ b/model/re_model_pkg.sv
@@ -897,32 +897,37 @@
   // Performance counters
   // ----------------------------------------------------------------------
 
-  // One call per clk_core edge out of core reset. An event sampled at one
-  // edge is registered there and added at the next, and a clear empties
-  // the counter before that addition.
+  // One call per clk_core edge. An event sampled at one edge is registered
+  // there and added at the next, and a stall passes one more register on
+  // its way. A clear empties only its own counter, before that addition.
   class re_perf_model;
 
     logic [31:0] results;
     logic [31:0] lvl_stalls;
     bit          result_pulse;
     bit          stall_pulse;
+    bit          stall_pulse_late;
 
     function new();
       reset();
     endfunction
 
+    // One edge in core reset. The late stall stage has no reset and takes
+    // the first stage, which is cleared, so two reset edges empty it.
     function void reset();
-      results      = '0;
-      lvl_stalls   = '0;
-      result_pulse = 0;
-      stall_pulse  = 0;
+      results          = '0;
+      lvl_stalls       = '0;
+      result_pulse     = 0;
+      stall_pulse_late = stall_pulse;
+      stall_pulse      = 0;
     endfunction
 
-    function void step(bit clear, bit result_taken, bit lvl_stall);
-      results      = (clear ? 32'd0 : results) + 32'(result_pulse);
-      lvl_stalls   = (clear ? 32'd0 : lvl_stalls) + 32'(stall_pulse);
-      result_pulse = result_taken;
-      stall_pulse  = lvl_stall;
+    function void step(bit clear_results, bit clear_stalls, bit result_taken, bit lvl_stall);
+      results          = (clear_results ? 32'd0 : results) + 32'(result_pulse);
+      lvl_stalls       = (clear_stalls ? 32'd0 : lvl_stalls) + 32'(stall_pulse_late);
+      result_pulse     = result_taken;
+      stall_pulse_late = stall_pulse;
+      stall_pulse      = lvl_stall;
     endfunction
 
   endclass
