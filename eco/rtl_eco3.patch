diff -ruN a/rtl/limpet_sfb.v b/rtl/limpet_sfb.v
--- a/rtl/limpet_sfb.v
+++ b/rtl/limpet_sfb.v
@@ -145,7 +145,8 @@
         .core_clearing    (clearing),
         .core_streaming   (streaming),
         .core_framing     (framing),
-        .core_underflow   (underflow)
+        .core_underflow   (underflow),
+        .test_mode        (scan_mode)
     );
 
     // Input handshake and frame position
diff -ruN a/rtl/sfb_clock_invert.v b/rtl/sfb_clock_invert.v
--- a/rtl/sfb_clock_invert.v
+++ b/rtl/sfb_clock_invert.v
@@ -0,0 +1,11 @@
+// Clock inverter
+module sfb_clock_invert (
+    input  clock,
+    input  test_mode,
+    output inverted_clock
+);
+
+    // Pass the clock itself in test mode, so that a register on it shifts with its scan chain
+    assign inverted_clock = test_mode ? clock : !clock;
+
+endmodule
diff -ruN a/rtl/sfb_reg_bridge.v b/rtl/sfb_reg_bridge.v
--- a/rtl/sfb_reg_bridge.v
+++ b/rtl/sfb_reg_bridge.v
@@ -27,7 +27,8 @@
     input             core_clearing,
     input             core_streaming,
     input             core_framing,
-    input             core_underflow
+    input             core_underflow,
+    input             test_mode
 );
 
     localparam OP_COEF_READ = 3'd3;
@@ -39,11 +40,14 @@
     reg         acknowledge;
     reg  [1:0]  answer_count;
     reg  [31:0] response_hold;
+    reg         core_running;
 
     wire        acknowledge_synced;
-    wire        core_running;
+    wire        core_running_synced;
+    wire        core_view_reset_n;
     wire        request_synced;
     wire        ring_running;
+    wire        sample_clock;
 
     // Ring side
 
@@ -54,13 +58,33 @@
         .data_out (acknowledge_synced)
     );
 
+    // Clear the synchronizer of the core reset at once when either reset asserts, so that no
+    // core-owned write is accepted while the core is in reset; the release still passes both stages
+    assign core_view_reset_n = ring_reset_n && core_reset_n;
+
     sfb_sync u_core_reset_sync (
         .clock    (ring_clock),
-        .reset_n  (ring_reset_n),
+        .reset_n  (core_view_reset_n),
         .data_in  (core_reset_n),
-        .data_out (core_running)
+        .data_out (core_running_synced)
     );
 
+    sfb_clock_invert u_sample_clock (
+        .clock          (ring_clock),
+        .test_mode      (test_mode),
+        .inverted_clock (sample_clock)
+    );
+
+    // Sample the view on the falling edge of ring_clk. The clear above comes at any time, and the
+    // ring's registers reach it through paths of different delay, so each rising edge must see one
+    // settled value.
+    always @(posedge sample_clock or negedge ring_reset_n) begin
+        if (!ring_reset_n)
+            core_running <= 1'b0;
+        else
+            core_running <= core_running_synced;
+    end
+
     sfb_sync #(
         .WIDTH (5)
     ) u_status_sync (
