diff -ru a/rtl/irf_packet_decoder.sv b/rtl/irf_packet_decoder.sv
--- a/rtl/irf_packet_decoder.sv
+++ b/rtl/irf_packet_decoder.sv
@@ -14,6 +14,8 @@
   output logic            control_write,
   output logic [11:0]     write_value,
 
+  output logic            clear_request,
+
   output logic            error
 );
 
@@ -26,7 +28,7 @@
   localparam logic [2:0] TYPE_THRESHOLD = 3'd4;
   localparam logic [2:0] TYPE_RANK      = 3'd5;
   localparam logic [2:0] TYPE_CONTROL   = 3'd6;
-  localparam logic [2:0] TYPE_RESERVED  = 3'd7;
+  localparam logic [2:0] TYPE_CLEAR     = 3'd7;
 
   // header_step: 0 idle, 1 order expected, 2 to 5 offsets of slots 0 to 3
   logic [2:0]  header_step;
@@ -84,8 +86,12 @@
   assign control_write = idle_packet & (packet_type == TYPE_CONTROL);
   assign write_value = payload[11:0];
 
+  // history clear: a CFG_CLEAR word outside a header asks for one, whatever
+  // its payload; inside a header it aborts the header like any other word
+  assign clear_request = idle_packet & (packet_type == TYPE_CLEAR);
+
   // rejections
-  assign outside_word = (packet_type == TYPE_ORDER) | (packet_type == TYPE_OFFSET) | (packet_type == TYPE_RESERVED);
+  assign outside_word = (packet_type == TYPE_ORDER) | (packet_type == TYPE_OFFSET);
   assign rejected = header_abort
                   | (header_last & ~header_ok)
                   | (idle_packet & outside_word)
diff -ru a/rtl/irf_standby_timer.sv b/rtl/irf_standby_timer.sv
--- a/rtl/irf_standby_timer.sv
+++ b/rtl/irf_standby_timer.sv
@@ -2,9 +2,12 @@
   input  logic clk,
   input  logic rst_n,
   input  logic header_accepted,
+  input  logic clear_request,
+  input  logic sweep_first,
   output logic ready,
   output logic clear,
-  output logic clear_window
+  output logic clear_window,
+  output logic history_clear
 );
 
   localparam int INIT_CYCLES = 2056;
@@ -12,6 +15,9 @@
   localparam logic [COUNT_BITS-1:0] LAST_COUNT = '1;
 
   logic [COUNT_BITS-1:0] idle_cycles;
+  logic                  clear_pending;
+  logic                  clear_armed;
+  logic                  clear_launch;
 
   // the same count times initialization, which no trigger can cut short
   // because beats are ignored until ready
@@ -33,6 +39,35 @@
     end
   end
 
+  // history clear requested by CFG_CLEAR
+  // A request waits for the next accepted header, which takes it over; a
+  // request in the cycle of that acceptance waits for the header after it.
+  // The clear leaves two cycles after bin 0 of the new sweep leaves the
+  // crossbar, so that each partition clears its limit in the cycle of bin 0's
+  // first access. One cycle earlier it would turn the previous sweep's last
+  // bin stale, since sweeps may follow back to back.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clear_pending <= 1'b0;
+      clear_armed <= 1'b0;
+      clear_launch <= 1'b0;
+      history_clear <= 1'b0;
+    end else begin
+      if (clear_request) begin
+        clear_pending <= 1'b1;
+      end else if (header_accepted) begin
+        clear_pending <= 1'b0;
+      end
+      if (header_accepted) begin
+        clear_armed <= clear_pending;
+      end else if (sweep_first) begin
+        clear_armed <= 1'b0;
+      end
+      clear_launch <= clear_armed & sweep_first;
+      history_clear <= clear_launch;
+    end
+  end
+
   // the window passes 8 partition edges, two before the clear is launched and
   // six after, so the clear crosses u_carrier3 and leaves the chain at 0 again.
   // the count wraps, and a long standby repeats the clear every 2^20 cycles.
diff -ru a/rtl/irf_top.sv b/rtl/irf_top.sv
--- a/rtl/irf_top.sv
+++ b/rtl/irf_top.sv
@@ -34,6 +34,8 @@
   logic [11:0]     write_value;
 
   logic        standby_clear;
+  logic        clear_request;
+  logic        history_clear;
   logic        clear_window;
 
   logic        address_active;
@@ -137,6 +139,7 @@
     .rank_write      (rank_write),
     .control_write   (control_write),
     .write_value     (write_value),
+    .clear_request   (clear_request),
     .error           (out_error)
   );
 
@@ -159,9 +162,12 @@
     .clk             (clk_video),
     .rst_n           (reset_n),
     .header_accepted (header_accepted),
+    .clear_request   (clear_request),
+    .sweep_first     (crossbar_first),
     .ready           (ready),
     .clear           (standby_clear),
-    .clear_window    (clear_window)
+    .clear_window    (clear_window),
+    .history_clear   (history_clear)
   );
 
   assign out_ready = ready;
@@ -254,7 +260,7 @@
     .res_in_valid      (3'd0),
     .res_in_first      (3'd0),
     .res_in_value      (36'd0),
-    .cfg_in_clear      (standby_clear),
+    .cfg_in_clear      (standby_clear | history_clear),
     .cfg_in_enable     (cfg_enable),
     .cfg_in_rank       (cfg_rank),
     .cfg_in_threshold  (cfg_threshold),
