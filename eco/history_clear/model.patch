--- a/model/irf_model.sv
+++ b/model/irf_model.sv
@@ -17,6 +17,7 @@
   localparam bit [2:0] TYPE_THRESHOLD = 3'd4;
   localparam bit [2:0] TYPE_RANK = 3'd5;
   localparam bit [2:0] TYPE_CONTROL = 3'd6;
+  localparam bit [2:0] TYPE_CLEAR = 3'd7;
 
   typedef struct packed {
     bit [11:0] threshold;
@@ -34,6 +35,7 @@
     bit [27:0] offsets;
     config_t   settings;
     bit        standby_clear;
+    bit        history_clear;
     int        index;
   } sweep_t;
 
@@ -66,6 +68,7 @@
     int replaced_total[4];
     int missing_total[4];
     int standby_clears;
+    int history_clears;
 
     // packet decoder
     int        header_word;
@@ -73,6 +76,7 @@
     bit [7:0]  header_order;
     bit [27:0] header_offsets;
     config_t   pending;
+    bit        clear_pending;
     bit        triggered_before;
     longint    last_trigger;
 
@@ -98,6 +102,7 @@
       sweeps_accepted = 0;
       errors_total = 0;
       standby_clears = 0;
+      history_clears = 0;
       for (int c = 0; c < 4; c++) begin
         fresh_total[c] = 0;
         replaced_total[c] = 0;
@@ -115,6 +120,7 @@
       header_order = '0;
       header_offsets = '0;
       pending = CONFIG_RESET;
+      clear_pending = 0;
       triggered_before = 0;
       last_trigger = 0;
       sweep_active = 0;
@@ -234,6 +240,7 @@
           pending.enable = payload[0];
           pending.exclude = payload[4:1];
         end
+        TYPE_CLEAR: clear_pending = 1;
         default: reject(t);
       endcase
     endfunction
@@ -262,7 +269,11 @@
       next.order = header_order;
       next.offsets = header_offsets;
       next.settings = pending;
+      next.history_clear = clear_pending;
       next.index = sweeps_accepted;
+      if (clear_pending)
+        history_clears++;
+      clear_pending = 0;
       // A trigger in the very cycle of the standby clear still sees the clear, which reaches every
       // partition before bin 0. A gap of exactly 2^20 clears, and one of 2^20 - 1 restarts the count.
       if (triggered_before) begin
@@ -308,7 +319,7 @@
 
         if (bin == 0) begin
           sweep_number[carrier]++;
-          limit[carrier] = current.standby_clear ? 0 : highest[carrier];
+          limit[carrier] = (current.standby_clear || current.history_clear) ? 0 : highest[carrier];
           highest[carrier] = 0;
         end
 
@@ -320,6 +331,11 @@
         else
           missing_total[carrier]++;
 
+        // The history clear meets bin 0's first access and wins, so bin 0's own write is left out of the
+        // limit. A sweep whose only valid bin is bin 0 therefore leaves a limit of 0.
+        if (bin == 0 && current.history_clear)
+          highest[carrier] = 0;
+
         result.missing[carrier] = !present;
         result.fresh[carrier] = fresh;
         result.replaced[carrier] = replaced;
