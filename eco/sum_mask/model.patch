--- a/model/irf_model.sv
+++ b/model/irf_model.sv
@@ -22,9 +22,10 @@
     bit [11:0] threshold;
     bit [3:0]  rank;
     bit        enable;
+    bit [3:0]  exclude;
   } config_t;
 
-  localparam config_t CONFIG_RESET = '{threshold: 12'd64, rank: 4'd6, enable: 1'b1};
+  localparam config_t CONFIG_RESET = '{threshold: 12'd64, rank: 4'd6, enable: 1'b1, exclude: 4'd0};
 
   typedef struct packed {
     longint    trigger;
@@ -46,6 +47,7 @@
     bit [3:0]       fresh;
     bit [3:0]       replaced;
     bit [3:0][11:0] value;
+    bit [3:0]       exclude;
     bit [15:0]      sum;
   } result_t;
 
@@ -228,7 +230,10 @@
           else
             pending.rank = payload[3:0];
         end
-        TYPE_CONTROL: pending.enable = payload[0];
+        TYPE_CONTROL: begin
+          pending.enable = payload[0];
+          pending.exclude = payload[4:1];
+        end
         default: reject(t);
       endcase
     endfunction
@@ -284,6 +289,7 @@
       result.sweep = current.index;
       result.bin = bin;
       result.first = (bin == 0);
+      result.exclude = current.settings.exclude;
       total = 0;
 
       for (int slot = 0; slot < 4; slot++) begin
@@ -318,7 +324,8 @@
         result.fresh[carrier] = fresh;
         result.replaced[carrier] = replaced;
         result.value[carrier] = filtered;
-        total += int'(filtered);
+        if (!current.settings.exclude[carrier])
+          total += int'(filtered);
       end
 
       result.sum = 16'(total);
