# ============================================================================
# late_drop.patch : late-drop flag in TOP_STATUS bit 4 (release 1.2)
# ============================================================================

diff -ru a/rtl/tcf_top_counter.sv b/rtl/tcf_top_counter.sv
--- a/rtl/tcf_top_counter.sv
+++ b/rtl/tcf_top_counter.sv
@@ -7,7 +7,8 @@
     input  logic        reset,
     input  logic        scan_en,
     input  logic [3:0]  increment,
-    output logic [31:0] count
+    output logic [31:0] count,
+    output logic        counting
 );
 
     logic [3:0]  pending;
@@ -25,9 +26,11 @@
         end
     end
 
+    assign counting = (pending != 4'd0);
+
     tcf_clock_gate u_gate (
         .clk       (core_clk),
-        .enable    (reset || (pending != 4'd0)),
+        .enable    (reset || counting),
         .scan_en   (scan_en),
         .gated_clk (count_clk)
     );
diff -ru a/rtl/tcf_top_regs.sv b/rtl/tcf_top_regs.sv
--- a/rtl/tcf_top_regs.sv
+++ b/rtl/tcf_top_regs.sv
@@ -73,13 +73,19 @@
     logic [31:0] drop_late;
     logic [31:0] malformed;
     logic [31:0] truncated;
+    logic        behind_counting;
+    logic        late_counting;
+    // verilator lint_off UNUSEDSIGNAL
+    logic [5:0]  idle_counting;
+    // verilator lint_on UNUSEDSIGNAL
 
     tcf_top_counter u_frame_count (
         .core_clk  (core_clk),
         .reset     (reset),
         .scan_en   (scan_en),
         .increment ({3'd0, count_frame}),
-        .count     (frame_count)
+        .count     (frame_count),
+        .counting  (idle_counting[0])
     );
 
     tcf_top_counter u_point_count (
@@ -87,7 +93,8 @@
         .reset     (reset),
         .scan_en   (scan_en),
         .increment ({3'd0, count_point}),
-        .count     (point_count)
+        .count     (point_count),
+        .counting  (idle_counting[1])
     );
 
     tcf_top_counter u_drop_shift (
@@ -95,7 +102,8 @@
         .reset     (reset),
         .scan_en   (scan_en),
         .increment (count_shift),
-        .count     (drop_shift)
+        .count     (drop_shift),
+        .counting  (idle_counting[2])
     );
 
     tcf_top_counter u_drop_outside (
@@ -103,7 +111,8 @@
         .reset     (reset),
         .scan_en   (scan_en),
         .increment (count_outside),
-        .count     (drop_outside)
+        .count     (drop_outside),
+        .counting  (idle_counting[3])
     );
 
     tcf_top_counter u_drop_behind (
@@ -111,7 +120,8 @@
         .reset     (reset),
         .scan_en   (scan_en),
         .increment (count_behind),
-        .count     (drop_behind)
+        .count     (drop_behind),
+        .counting  (behind_counting)
     );
 
     tcf_top_counter u_drop_late (
@@ -119,7 +129,8 @@
         .reset     (reset),
         .scan_en   (scan_en),
         .increment (count_late),
-        .count     (drop_late)
+        .count     (drop_late),
+        .counting  (late_counting)
     );
 
     tcf_top_counter u_malformed (
@@ -127,7 +138,8 @@
         .reset     (reset),
         .scan_en   (scan_en),
         .increment ({3'd0, count_malformed}),
-        .count     (malformed)
+        .count     (malformed),
+        .counting  (idle_counting[4])
     );
 
     tcf_top_counter u_truncated (
@@ -135,7 +147,8 @@
         .reset     (reset),
         .scan_en   (scan_en),
         .increment ({3'd0, count_truncated}),
-        .count     (truncated)
+        .count     (truncated),
+        .counting  (idle_counting[5])
     );
 
     // ------------------------------------------------------------------------
@@ -144,6 +157,8 @@
     logic        read_pending;
     logic        read_clk;
     logic [31:0] read_word;
+    logic        late_drop_seen;
+    logic        status_read;
 
     always_ff @(posedge core_clk) begin
         if (reset) begin
@@ -153,10 +168,28 @@
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Late-drop flag
+    // ------------------------------------------------------------------------
+    // A read of TOP_STATUS clears the flag at the edge that loads cfg_rdata.
+    // A drop counted at that edge sets it again, so it is reported by the
+    // next read and never lost.
+    assign status_read = read_pending && (cfg_addr == ADDR_STATUS);
+
+    always_ff @(posedge core_clk) begin
+        if (reset) begin
+            late_drop_seen <= 1'b0;
+        end else if (behind_counting || late_counting) begin
+            late_drop_seen <= 1'b1;
+        end else if (status_read) begin
+            late_drop_seen <= 1'b0;
+        end
+    end
+
     always_comb begin
         case (cfg_addr)
             ADDR_CTRL:         read_word = {28'd0, max_shift};
-            ADDR_STATUS:       read_word = {28'd0, status};
+            ADDR_STATUS:       read_word = {27'd0, late_drop_seen, status};
             ADDR_FRAME_COUNT:  read_word = frame_count;
             ADDR_POINT_COUNT:  read_word = point_count;
             ADDR_DROP_SHIFT:   read_word = drop_shift;
