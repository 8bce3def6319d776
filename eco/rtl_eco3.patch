diff --git a/rtl/sfb_reg_bridge.v b/rtl/sfb_reg_bridge.v
--- a/rtl/sfb_reg_bridge.v
+++ b/rtl/sfb_reg_bridge.v
@@ -42,6 +42,7 @@
 
     wire        acknowledge_synced;
     wire        core_running;
+    wire        core_view_reset_n;
     wire        request_synced;
     wire        ring_running;
 
@@ -54,9 +55,13 @@
         .data_out (acknowledge_synced)
     );
 
+    // Clear the ring's view of the core at once when either reset asserts, so that no core-owned
+    // write is accepted while the core is in reset; the release still passes both stages
+    assign core_view_reset_n = ring_reset_n && core_reset_n;
+
     sfb_sync u_core_reset_sync (
         .clock    (ring_clock),
-        .reset_n  (ring_reset_n),
+        .reset_n  (core_view_reset_n),
         .data_in  (core_reset_n),
         .data_out (core_running)
     );
