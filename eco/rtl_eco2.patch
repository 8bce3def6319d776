diff --git a/rtl/limpet_sfb.v b/rtl/limpet_sfb.v
index 26fbe60..0f39b4a 100644
--- a/rtl/limpet_sfb.v
+++ b/rtl/limpet_sfb.v
@@ -187,6 +187,7 @@ module limpet_sfb (
     wire [2:0] slot_commutator;
     wire       lanes_active;
     wire       swap;
+    wire       offset_binary;
 
     sfb_sequencer u_sequencer (
         .clock           (core_clk),
@@ -194,7 +195,7 @@ module limpet_sfb (
         .ring_in_reset   (ring_in_reset),
         .cmd_strobe      (cmd_strobe),
         .cmd_op          (cmd_op),
-        .cmd_bits        (cmd_data[1:0]),
+        .cmd_bits        (cmd_data[2:0]),
         .kept            (kept),
         .position        (position),
         .commutator      (commutator),
@@ -202,6 +203,7 @@ module limpet_sfb (
         .underflow_set   (underflow_set),
         .enabled         (enabled),
         .swap            (swap),
+        .offset_binary   (offset_binary),
         .clearing        (clearing),
         .clear_address   (clear_address),
         .framing         (framing),
@@ -315,6 +317,7 @@ module limpet_sfb (
         .reset_n          (core_reset_n),
         .scan_en          (scan_en),
         .swap             (swap),
+        .offset_binary    (offset_binary),
         .completion_valid (completion_valid),
         .completion_sums  (completion_sums),
         .sum_valid        (sum_valid),
diff --git a/rtl/sfb_collect.v b/rtl/sfb_collect.v
index ea23eca..154502e 100644
--- a/rtl/sfb_collect.v
+++ b/rtl/sfb_collect.v
@@ -6,6 +6,7 @@ module sfb_collect #(
     input                   reset_n,
     input                   scan_en,
     input                   swap,
+    input                   offset_binary,
     input  [BANKS-1:0]      completion_valid,
     input  [BANKS*32-1:0]   completion_sums,
     output reg              sum_valid,
@@ -72,6 +73,13 @@ module sfb_collect #(
     assign limited_i = (~rounded_i[14] & rounded_i[13]) ? 14'h1fff : rounded_i[13:0];
     assign limited_q = (~rounded_q[14] & rounded_q[13]) ? 14'h1fff : rounded_q[13:0];
 
+    // Invert the sign bits for offset binary
+    wire [13:0] formatted_i;
+    wire [13:0] formatted_q;
+
+    assign formatted_i = {limited_i[13] ^ offset_binary, limited_i[12:0]};
+    assign formatted_q = {limited_q[13] ^ offset_binary, limited_q[12:0]};
+
     // Output registers hold the last sample
     always @(posedge collect_clock or negedge reset_n) begin
         if (!reset_n) begin
@@ -81,8 +89,8 @@ module sfb_collect #(
         end else begin
             out_valid <= result_valid;
             if (result_valid) begin
-                out_i <= limited_i;
-                out_q <= limited_q;
+                out_i <= formatted_i;
+                out_q <= formatted_q;
             end
         end
     end
diff --git a/rtl/sfb_regs.v b/rtl/sfb_regs.v
index 9518d8f..3e1f3ad 100644
--- a/rtl/sfb_regs.v
+++ b/rtl/sfb_regs.v
@@ -64,6 +64,7 @@ module sfb_regs (
 
     reg         enable;
     reg         swap;
+    reg         offset_binary;
     reg         coef_stale;
     reg  [2:0]  ring_flags;
     reg  [8:0]  coef_address;
@@ -179,6 +180,16 @@ module sfb_regs (
             swap <= write_data[1];
     end
 
+    // Copy CONTROL's format bit, cleared with the swap bit
+    always @(posedge gated_clock or negedge reset_n) begin
+        if (!reset_n)
+            offset_binary <= 1'b0;
+        else if (core_in_reset)
+            offset_binary <= 1'b0;
+        else if (accepted && select_control)
+            offset_binary <= write_data[2];
+    end
+
     // Mark the coefficients stale on any reset until word 511 is written
     always @(posedge gated_clock or negedge reset_n) begin
         if (!reset_n)
@@ -265,7 +276,7 @@ module sfb_regs (
     always @(*) begin
         case (register_address)
             ADDRESS_ID: read_data = {BLOCK_ID, REVISION};
-            ADDRESS_CONTROL: read_data = {14'd0, swap, enable};
+            ADDRESS_CONTROL: read_data = {13'd0, offset_binary, swap, enable};
             ADDRESS_STATUS: read_data = {10'd0, bridge_busy, coef_stale, core_in_reset, status_streaming, status_clearing, status_enabled};
             ADDRESS_CORE_FLAGS: read_data = {14'd0, status_underflow, status_framing};
             ADDRESS_RING_FLAGS: read_data = {13'd0, ring_flags};
diff --git a/rtl/sfb_sequencer.v b/rtl/sfb_sequencer.v
index 01348ac..f1a5d5a 100644
--- a/rtl/sfb_sequencer.v
+++ b/rtl/sfb_sequencer.v
@@ -5,7 +5,7 @@ module sfb_sequencer (
     input            ring_in_reset,
     input            cmd_strobe,
     input      [2:0] cmd_op,
-    input      [1:0] cmd_bits,
+    input      [2:0] cmd_bits,
     input            kept,
     input      [7:0] position,
     input      [2:0] commutator,
@@ -13,6 +13,7 @@ module sfb_sequencer (
     input            underflow_set,
     output reg       enabled,
     output reg       swap,
+    output reg       offset_binary,
     output reg       clearing,
     output reg [7:0] clear_address,
     output reg       framing,
@@ -58,6 +59,16 @@ module sfb_sequencer (
         end
     end
 
+    // Output format, loaded by every CONTROL command and cleared by a core reset only.
+    // A ring reset leaves it set, so that the samples that drain after it keep their format.
+    always @(posedge clock or negedge reset_n) begin
+        if (!reset_n) begin
+            offset_binary <= 1'b0;
+        end else if (control_write) begin
+            offset_binary <= cmd_bits[2];
+        end
+    end
+
     // Bank clear, also run once after reset
     always @(posedge clock or negedge reset_n) begin
         if (!reset_n) begin
