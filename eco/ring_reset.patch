# ============================================================================
# ring_reset.patch : core-side ring reset taken from the ring reset register
# ============================================================================

diff -ru a/rtl/tcf_reset.sv b/rtl/tcf_reset.sv
--- a/rtl/tcf_reset.sv
+++ b/rtl/tcf_reset.sv
@@ -46,10 +46,12 @@
     // ------------------------------------------------------------------------
     // Each reset seen from the other clock
     // ------------------------------------------------------------------------
-    // These take the pin through their own synchronizer and skip the extra
-    // register. The ring side must see a core reset no later than the
-    // acknowledge toggle that the core side resets, and the shorter path
-    // keeps that order.
+    // The ring side must see a core reset no later than the acknowledge
+    // toggle that the core side resets, so the core reset crosses from its
+    // pin on the shorter path. The ring reset crosses from the ring side's
+    // own reset register instead, so the core side leaves reset only after
+    // the ring side has cleared its request toggle and the core's request
+    // synchronizer has passed the cleared value.
     logic core_rst_n_ring;
     logic ring_rst_n_core;
 
@@ -61,7 +63,7 @@
 
     tcf_sync u_sync_ring_core (
         .clk (core_clk),
-        .d   (ring_rst_n),
+        .d   (!ring_reset),
         .q   (ring_rst_n_core)
     );
 
