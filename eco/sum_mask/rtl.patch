diff --git a/rtl/irf_combiner.sv b/rtl/irf_combiner.sv
index 7ff882d..312b031 100644
--- a/rtl/irf_combiner.sv
+++ b/rtl/irf_combiner.sv
@@ -3,6 +3,7 @@ module irf_combiner (
   input  logic        rst_n,
   input  logic        sweep_bin,
   input  logic        sweep_first,
+  input  logic [3:0]  sweep_exclude,
   input  logic [3:0]  result_valid,
   input  logic [47:0] result_value,
 
@@ -29,6 +30,7 @@ module irf_combiner (
   logic [3:0]               missing_summed;
   logic [3:0][11:0]         value_summed;
   logic [15:0]              sum_summed;
+  logic [3:0]               sum_exclude;
 
   assign bin_captured = bin_delay[RECORD_STAGES-1];
   assign first_captured = first_delay[RECORD_STAGES-1];
@@ -44,6 +46,18 @@ module irf_combiner (
     end
   end
 
+  // The sweep's exclusion mask arrives with bin 0 at the crossbar and is
+  // held here from the cycle in which bin 0 is captured to the next sweep's
+  // bin 0. The next bin 0 reaches the crossbar at least 16 cycles later,
+  // after this copy has been taken from it 12 cycles on.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sum_exclude <= 4'd0;
+    end else if (first_delay[RECORD_STAGES-2]) begin
+      sum_exclude <= sweep_exclude;
+    end
+  end
+
   // capture, result slot k carries carrier 3 - k
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -61,12 +75,14 @@ module irf_combiner (
     end
   end
 
-  // sum of the values present
+  // sum of the values present, less the carriers excluded from it
   always_comb begin
     sum = 16'd0;
     for (int carrier = 0; carrier < 4; carrier++) begin
       value_present[carrier] = (bin_captured & valid_captured[carrier]) ? value_captured[carrier] : 12'd0;
-      sum = sum + 16'(value_present[carrier]);
+      if (!sum_exclude[carrier]) begin
+        sum = sum + 16'(value_present[carrier]);
+      end
     end
   end
 
diff --git a/rtl/irf_config_registers.sv b/rtl/irf_config_registers.sv
index e4dc497..9ed4ce9 100644
--- a/rtl/irf_config_registers.sv
+++ b/rtl/irf_config_registers.sv
@@ -10,7 +10,8 @@ module irf_config_registers (
 
   output logic        cfg_enable,
   output logic [3:0]  cfg_rank,
-  output logic [11:0] cfg_threshold
+  output logic [11:0] cfg_threshold,
+  output logic [3:0]  cfg_exclude
 );
 
   localparam logic [11:0] THRESHOLD_RESET = 12'd64;
@@ -22,6 +23,8 @@ module irf_config_registers (
   logic        header_enable;
   logic [3:0]  header_rank;
   logic [11:0] header_threshold;
+  logic [3:0]  pending_exclude;
+  logic [3:0]  header_exclude;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -34,10 +37,14 @@ module irf_config_registers (
       cfg_enable <= 1'b1;
       cfg_rank <= RANK_RESET;
       cfg_threshold <= THRESHOLD_RESET;
+      pending_exclude <= 4'd0;
+      header_exclude <= 4'd0;
+      cfg_exclude <= 4'd0;
     end else begin
       // pending copy
       if (control_write) begin
         pending_enable <= write_value[0];
+        pending_exclude <= write_value[4:1];
       end
       if (rank_write) begin
         pending_rank <= write_value[3:0];
@@ -51,6 +58,7 @@ module irf_config_registers (
         header_enable <= pending_enable;
         header_rank <= pending_rank;
         header_threshold <= pending_threshold;
+        header_exclude <= pending_exclude;
       end
 
       // chain register, switched with bin 0 in the crossbar
@@ -58,6 +66,7 @@ module irf_config_registers (
         cfg_enable <= header_enable;
         cfg_rank <= header_rank;
         cfg_threshold <= header_threshold;
+        cfg_exclude <= header_exclude;
       end
     end
   end
diff --git a/rtl/irf_top.sv b/rtl/irf_top.sv
index d3bcd0a..2adf489 100644
--- a/rtl/irf_top.sv
+++ b/rtl/irf_top.sv
@@ -56,6 +56,7 @@ module irf_top (
   logic        cfg_enable;
   logic [3:0]  cfg_rank;
   logic [11:0] cfg_threshold;
+  logic [3:0]  cfg_exclude;
 
   logic [3:0]  carrier_clk;
 
@@ -150,7 +151,8 @@ module irf_top (
     .sweep_start     (read_first),
     .cfg_enable      (cfg_enable),
     .cfg_rank        (cfg_rank),
-    .cfg_threshold   (cfg_threshold)
+    .cfg_threshold   (cfg_threshold),
+    .cfg_exclude     (cfg_exclude)
   );
 
   irf_standby_timer u_standby_timer (
@@ -357,16 +359,17 @@ module irf_top (
 
   // east end
   irf_combiner u_combiner (
-    .clk          (clk_video),
-    .rst_n        (reset_n),
-    .sweep_bin    (sweep_bin),
-    .sweep_first  (crossbar_first),
-    .result_valid (res_valid_3),
-    .result_value (res_value_3),
-    .out_valid    (out_valid),
-    .out_first    (out_first),
-    .out_missing  (out_missing),
-    .out_data     (out_data)
+    .clk           (clk_video),
+    .rst_n         (reset_n),
+    .sweep_bin     (sweep_bin),
+    .sweep_first   (crossbar_first),
+    .sweep_exclude (cfg_exclude),
+    .result_valid  (res_valid_3),
+    .result_value  (res_value_3),
+    .out_valid     (out_valid),
+    .out_first     (out_first),
+    .out_missing   (out_missing),
+    .out_data      (out_data)
   );
 
   // the top's own chains are stitched in layout
