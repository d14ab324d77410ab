diff -ruN a/rtl/blackcap_re.sv b/rtl/blackcap_re.sv
--- a/rtl/blackcap_re.sv	2026-12-22 17:52:56.670682099 +0000
+++ b/rtl/blackcap_re.sv	2026-12-22 17:56:27.620326636 +0000
@@ -100,6 +100,7 @@
   cand_hdr_t             hdr;
   logic [LANES-1:0][1:0] buf_free;
   logic                  lvl_framing_error_set;
+  logic                  lvl_stall;
 
   cb_writer #(
     .LANES (LANES)
@@ -133,7 +134,8 @@
     .hdr_we                (hdr_we),
     .hdr_out               (hdr),
     .buf_free              (buf_free),
-    .lvl_framing_error_set (lvl_framing_error_set)
+    .lvl_framing_error_set (lvl_framing_error_set),
+    .lvl_stall             (lvl_stall)
   );
 
   // ====================================================================
@@ -158,6 +160,7 @@
   logic [LANES-1:0]                 lane_res_valid;
   result_t [LANES-1:0]              lane_res_data;
   logic [LANES-1:0]                 lane_res_take;
+  logic                             result_taken;
   logic [LANES-1:0]                 last_read;
   logic [LANES-1:0]                 lane_idle;
 
@@ -336,6 +339,8 @@
     .init_in_use            (init_in_use),
     .committed_valid        (committed_valid),
     .generation             (generation),
+    .result_taken           (result_taken),
+    .lvl_stall              (lvl_stall),
     .init_valid             (init_valid),
     .init_word              (init_word),
     .init_data              (init_data)
@@ -355,7 +360,8 @@
     .res_take       (lane_res_take),
     .res_valid      (res_valid),
     .res_data       (res_data),
-    .res_ready      (res_ready)
+    .res_ready      (res_ready),
+    .result_taken   (result_taken)
   );
 
   // ====================================================================
diff -ruN a/rtl/cb_writer.sv b/rtl/cb_writer.sv
--- a/rtl/cb_writer.sv	2026-12-22 17:52:56.670890851 +0000
+++ b/rtl/cb_writer.sv	2026-12-22 17:52:56.915279828 +0000
@@ -42,7 +42,8 @@
   output cand_hdr_t             hdr_out,
   input  logic [LANES-1:0][1:0] buf_free,
 
-  output logic                  lvl_framing_error_set
+  output logic                  lvl_framing_error_set,
+  output logic                  lvl_stall
 );
 
   localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
@@ -204,6 +205,16 @@
     end
   end
 
+  // Stall count event, registered beside the input stage so that the
+  // counter in the register bank puts no load on lvl_valid within its cycle
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      lvl_stall <= 1'b0;
+    end else begin
+      lvl_stall <= lvl_valid & !lvl_ready;
+    end
+  end
+
   // ====================================================================
   // Lane buffer choice
   // ====================================================================
diff -ruN a/rtl/reg_bank.sv b/rtl/reg_bank.sv
--- a/rtl/reg_bank.sv	2026-12-22 17:52:56.672985407 +0000
+++ b/rtl/reg_bank.sv	2026-12-22 21:24:26.458813510 +0000
@@ -21,6 +21,8 @@
   input  logic         init_in_use,
   input  logic         committed_valid,
   input  logic [3:0]   generation,
+  input  logic         result_taken,
+  input  logic         lvl_stall,
 
   output logic         init_valid,
   input  logic [3:0]   init_word,
@@ -70,19 +72,59 @@
   logic        hit_id;
   logic        hit_ctrl;
   logic        hit_status;
+  logic        hit_perf_results;
+  logic        hit_perf_lvl_stall;
   logic        hit_init;
   logic [5:0]  init_index;
   logic        mapped;
   logic        write_fire;
 
-  assign aligned    = access_addr[1:0] == 2'd0;
-  assign init_index = access_addr[7:2];
-  assign hit_id     = access_addr == 12'h000;
-  assign hit_ctrl   = access_addr == 12'h004;
-  assign hit_status = access_addr == 12'h008;
-  assign hit_init   = aligned && access_addr[11:8] == 4'h1 && init_index < 6'(INIT_WORDS);
-  assign mapped     = hit_id | hit_ctrl | hit_status | hit_init;
-  assign write_fire = access & access_write & mapped;
+  assign aligned            = access_addr[1:0] == 2'd0;
+  assign init_index         = access_addr[7:2];
+  assign hit_id             = access_addr == 12'h000;
+  assign hit_ctrl           = access_addr == 12'h004;
+  assign hit_status         = access_addr == 12'h008;
+  assign hit_perf_results   = access_addr == 12'h010;
+  assign hit_perf_lvl_stall = access_addr == 12'h014;
+  assign hit_init           = aligned && access_addr[11:8] == 4'h1 && init_index < 6'(INIT_WORDS);
+  assign mapped             = hit_id | hit_ctrl | hit_status | hit_perf_results | hit_perf_lvl_stall | hit_init;
+  assign write_fire         = access & access_write & mapped;
+
+  // --------------------------------------------------------------------
+  // Read selects
+  // --------------------------------------------------------------------
+
+  // The read multiplexer and the counter clear take their selects from
+  // registers loaded with the request, so that the address compares stay
+  // out of their paths, which the two counters make deeper. The other
+  // writes keep the decode above.
+  logic        read_id;
+  logic        read_ctrl;
+  logic        read_status;
+  logic        read_perf_results;
+  logic        read_perf_lvl_stall;
+  logic        read_init;
+  logic        read_mapped;
+  logic        read_data_valid;
+  logic        request_init;
+  logic        request_mapped;
+
+  assign request_init   = req_addr[1:0] == 2'd0 && req_addr[11:8] == 4'h1 && req_addr[7:2] < 6'(INIT_WORDS);
+  assign request_mapped = req_addr == 12'h000 || req_addr == 12'h004 || req_addr == 12'h008 ||
+                          req_addr == 12'h010 || req_addr == 12'h014 || request_init;
+
+  always_ff @(posedge clk) begin
+    if (req_valid) begin
+      read_id             <= req_addr == 12'h000;
+      read_ctrl           <= req_addr == 12'h004;
+      read_status         <= req_addr == 12'h008;
+      read_perf_results   <= req_addr == 12'h010;
+      read_perf_lvl_stall <= req_addr == 12'h014;
+      read_init           <= request_init;
+      read_mapped         <= request_mapped;
+      read_data_valid     <= !req_write && request_mapped;
+    end
+  end
 
   // --------------------------------------------------------------------
   // Init table
@@ -122,6 +164,28 @@
   end
 
   // --------------------------------------------------------------------
+  // Performance counters
+  // --------------------------------------------------------------------
+
+  // A write to either counter clears both, and the event of the same
+  // cycle is the first one counted after the clear.
+  logic [31:0] perf_results;
+  logic [31:0] perf_lvl_stall;
+  logic        perf_clear;
+
+  assign perf_clear = access & access_write & (read_perf_results | read_perf_lvl_stall);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      perf_results   <= '0;
+      perf_lvl_stall <= '0;
+    end else begin
+      perf_results   <= perf_clear ? 32'(result_taken) : perf_results + 32'(result_taken);
+      perf_lvl_stall <= perf_clear ? 32'(lvl_stall) : perf_lvl_stall + 32'(lvl_stall);
+    end
+  end
+
+  // --------------------------------------------------------------------
   // Read data
   // --------------------------------------------------------------------
 
@@ -151,20 +215,26 @@
 
   always_comb begin
     read_data = '0;
-    if (hit_id) begin
+    if (read_id) begin
       read_data = ID_VALUE;
     end
-    if (hit_ctrl) begin
+    if (read_ctrl) begin
       read_data[0] = init_valid;
     end
-    if (hit_status) begin
+    if (read_status) begin
       read_data[0]   = lvl_framing_error;
       read_data[1]   = snap_framing_error;
       read_data[2]   = init_in_use;
       read_data[3]   = committed_valid;
       read_data[7:4] = generation;
     end
-    if (hit_init) begin
+    if (read_perf_results) begin
+      read_data = perf_results;
+    end
+    if (read_perf_lvl_stall) begin
+      read_data = perf_lvl_stall;
+    end
+    if (read_init) begin
       read_data = init_read[init_index];
     end
   end
@@ -180,8 +250,8 @@
       resp_rdata <= '0;
     end else begin
       resp_valid <= access;
-      resp_error <= access & !mapped;
-      resp_rdata <= (access && !access_write && mapped) ? read_data : '0;
+      resp_error <= access & !read_mapped;
+      resp_rdata <= (access && read_data_valid) ? read_data : '0;
     end
   end
 
diff -ruN a/rtl/res_arb.sv b/rtl/res_arb.sv
--- a/rtl/res_arb.sv	2026-12-22 17:52:56.673131881 +0000
+++ b/rtl/res_arb.sv	2026-12-22 17:52:56.914339195 +0000
@@ -16,7 +16,9 @@
 
   output logic                  res_valid,
   output logic [63:0]           res_data,
-  input  logic                  res_ready
+  input  logic                  res_ready,
+
+  output logic                  result_taken
 );
 
   // ====================================================================
@@ -135,4 +137,18 @@
     end
   end
 
+  // ====================================================================
+  // Result count event
+  // ====================================================================
+
+  // Registered beside the result register, so that the counter in the
+  // register bank puts no load on res_ready within its cycle.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      result_taken <= 1'b0;
+    end else begin
+      result_taken <= res_valid & res_ready;
+    end
+  end
+
 endmodule
