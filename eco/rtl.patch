# ============================================================================
# rtl.patch : replace rule of the bank ECO revision
# ============================================================================

diff -ru a/rtl/tcf_bank.sv b/rtl/tcf_bank.sv
--- a/rtl/tcf_bank.sv
+++ b/rtl/tcf_bank.sv
@@ -73,22 +73,24 @@
     logic [7:0] tol_floor;
     logic [7:0] conf_up;
     logic [7:0] conf_down;
+    logic       replace_enable;
     logic       drop;
 
     tcf_bank_config u_config (
-        .core_clk  (core_clk),
-        .reset     (reset),
-        .scan_en   (scan_en),
-        .cfg_valid (cfg_valid),
-        .cfg_write (cfg_write),
-        .cfg_addr  (cfg_addr),
-        .cfg_wdata (cfg_wdata),
-        .cfg_rdata (cfg_rdata),
-        .drop      (drop),
-        .tol_shift (tol_shift),
-        .tol_floor (tol_floor),
-        .conf_up   (conf_up),
-        .conf_down (conf_down)
+        .core_clk       (core_clk),
+        .reset          (reset),
+        .scan_en        (scan_en),
+        .cfg_valid      (cfg_valid),
+        .cfg_write      (cfg_write),
+        .cfg_addr       (cfg_addr),
+        .cfg_wdata      (cfg_wdata),
+        .cfg_rdata      (cfg_rdata),
+        .drop           (drop),
+        .tol_shift      (tol_shift),
+        .tol_floor      (tol_floor),
+        .conf_up        (conf_up),
+        .conf_down      (conf_down),
+        .replace_enable (replace_enable)
     );
 
     // ------------------------------------------------------------------------
@@ -455,16 +457,17 @@
     tcf_bank_splat #(
         .SLOTS (SLOTS)
     ) u_splat (
-        .apply       (b2_kind == KIND_SPLAT),
-        .slot        (own_slot),
-        .live        (live),
-        .in_window   (in_window[0]),
-        .beyond      (beyond),
-        .epoch       (b2_epoch),
-        .range_value (b2_range[0]),
-        .confidence  (b2_conf[0]),
-        .result      (write_slot),
-        .drop        (splat_drop)
+        .apply          (b2_kind == KIND_SPLAT),
+        .replace_enable (replace_enable),
+        .slot           (own_slot),
+        .live           (live),
+        .in_window      (in_window[0]),
+        .beyond         (beyond),
+        .epoch          (b2_epoch),
+        .range_value    (b2_range[0]),
+        .confidence     (b2_conf[0]),
+        .result         (write_slot),
+        .drop           (splat_drop)
     );
 
     assign drop = b2_valid & splat_drop;
diff -ru a/rtl/tcf_bank_config.sv b/rtl/tcf_bank_config.sv
--- a/rtl/tcf_bank_config.sv
+++ b/rtl/tcf_bank_config.sv
@@ -17,7 +17,8 @@
     output logic [3:0]  tol_shift,
     output logic [7:0]  tol_floor,
     output logic [7:0]  conf_up,
-    output logic [7:0]  conf_down
+    output logic [7:0]  conf_down,
+    output logic        replace_enable
 );
 
     localparam logic [7:0] ADDR_CTRL  = 8'h00;
@@ -55,7 +56,7 @@
     // BANK_CTRL
     // ------------------------------------------------------------------------
     // Loaded from the pins in the cycle after the strobe, while the top still
-    // holds cfg_wdata. Bit 28 is left at the pins for the later revision.
+    // holds cfg_wdata.
     logic ctrl_write;
     logic ctrl_clock;
 
@@ -70,15 +71,17 @@
 
     always_ff @(posedge ctrl_clock) begin
         if (reset) begin
-            tol_shift <= 4'd6;
-            tol_floor <= 8'd16;
-            conf_up   <= 8'd16;
-            conf_down <= 8'd32;
+            tol_shift      <= 4'd6;
+            tol_floor      <= 8'd16;
+            conf_up        <= 8'd16;
+            conf_down      <= 8'd32;
+            replace_enable <= 1'b0;
         end else begin
-            tol_shift <= cfg_wdata[3:0];
-            tol_floor <= cfg_wdata[11:4];
-            conf_up   <= cfg_wdata[19:12];
-            conf_down <= cfg_wdata[27:20];
+            tol_shift      <= cfg_wdata[3:0];
+            tol_floor      <= cfg_wdata[11:4];
+            conf_up        <= cfg_wdata[19:12];
+            conf_down      <= cfg_wdata[27:20];
+            replace_enable <= cfg_wdata[28];
         end
     end
 
@@ -128,7 +131,7 @@
 
     always_ff @(posedge rdata_clock) begin
         case (access_addr)
-            ADDR_CTRL:  cfg_rdata <= {4'b0, conf_down, conf_up, tol_floor, tol_shift};
+            ADDR_CTRL:  cfg_rdata <= {3'b0, replace_enable, conf_down, conf_up, tol_floor, tol_shift};
             ADDR_DROPS: cfg_rdata <= drops;
             default:    cfg_rdata <= '0;
         endcase
diff -ru a/rtl/tcf_bank_splat.sv b/rtl/tcf_bank_splat.sv
--- a/rtl/tcf_bank_splat.sv
+++ b/rtl/tcf_bank_splat.sv
@@ -6,6 +6,7 @@
     parameter int SLOTS = 2
 ) (
     input  logic                   apply,
+    input  logic                   replace_enable,
     input  logic [SLOTS-1:0][31:0] slot,
     input  logic [SLOTS-1:0]       live,
     input  logic [SLOTS-1:0]       in_window,
@@ -46,15 +47,23 @@
     end
 
     // Merge in place
+    // A splat that finds this slot alone in its window and carries a
+    // strictly higher confidence takes over its range when the replace rule
+    // is enabled. Confidence and hit count change as on any merge.
     for (genvar s = 0; s < SLOTS; s++) begin : g_merge
-        logic [8:0] conf_sum;
-        logic [7:0] conf_merged;
-        logic [3:0] hits_merged;
+        logic [8:0]  conf_sum;
+        logic [7:0]  conf_merged;
+        logic [3:0]  hits_merged;
+        logic        replace;
+        logic [17:0] range_merged;
 
         assign conf_sum    = {1'b0, slot[s][11:4]} + {1'b0, confidence};
         assign conf_merged = conf_sum[8] ? 8'hff : conf_sum[7:0];
         assign hits_merged = (&slot[s][3:0]) ? 4'hf : slot[s][3:0] + 4'd1;
-        assign merged[s]   = {slot[s][31:12], conf_merged, hits_merged};
+
+        assign replace      = replace_enable & (match == (SLOTS'(1) << s)) & (confidence > slot[s][11:4]);
+        assign range_merged = replace ? range_value : slot[s][29:12];
+        assign merged[s]    = {slot[s][31:30], range_merged, conf_merged, hits_merged};
     end
 
     // Insert positions
