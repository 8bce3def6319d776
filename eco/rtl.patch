diff --git a/rtl/limpet_sfb.v b/rtl/limpet_sfb.v
index 2dba93e..26fbe60 100644
--- a/rtl/limpet_sfb.v
+++ b/rtl/limpet_sfb.v
@@ -186,6 +186,7 @@ module limpet_sfb (
     wire [7:0] slot_position;
     wire [2:0] slot_commutator;
     wire       lanes_active;
+    wire       swap;
 
     sfb_sequencer u_sequencer (
         .clock           (core_clk),
@@ -200,6 +201,7 @@ module limpet_sfb (
         .framing_set     (framing_set),
         .underflow_set   (underflow_set),
         .enabled         (enabled),
+        .swap            (swap),
         .clearing        (clearing),
         .clear_address   (clear_address),
         .framing         (framing),
@@ -312,6 +314,7 @@ module limpet_sfb (
         .clock            (core_clk),
         .reset_n          (core_reset_n),
         .scan_en          (scan_en),
+        .swap             (swap),
         .completion_valid (completion_valid),
         .completion_sums  (completion_sums),
         .sum_valid        (sum_valid),
diff --git a/rtl/sfb_collect.v b/rtl/sfb_collect.v
index a966d60..ea23eca 100644
--- a/rtl/sfb_collect.v
+++ b/rtl/sfb_collect.v
@@ -5,6 +5,7 @@ module sfb_collect #(
     input                   clock,
     input                   reset_n,
     input                   scan_en,
+    input                   swap,
     input  [BANKS-1:0]      completion_valid,
     input  [BANKS*32-1:0]   completion_sums,
     output reg              sum_valid,
@@ -50,8 +51,13 @@ module sfb_collect #(
         end
     end
 
+    // Exchange I and Q of the whole sample on its way into the sum register
+    wire [31:0] swapped;
+
+    assign swapped = swap ? {merged[15:0], merged[31:16]} : merged;
+
     always @(posedge collect_clock) begin
-        sum <= merged;
+        sum <= swapped;
     end
 
     // Round half up to 14 bits and saturate.
diff --git a/rtl/sfb_regs.v b/rtl/sfb_regs.v
index a39aa6c..9518d8f 100644
--- a/rtl/sfb_regs.v
+++ b/rtl/sfb_regs.v
@@ -63,6 +63,7 @@ module sfb_regs (
 `endif
 
     reg         enable;
+    reg         swap;
     reg         coef_stale;
     reg  [2:0]  ring_flags;
     reg  [8:0]  coef_address;
@@ -168,6 +169,16 @@ module sfb_regs (
             enable <= write_data[0];
     end
 
+    // Copy CONTROL's swap bit, cleared with the enable
+    always @(posedge gated_clock or negedge reset_n) begin
+        if (!reset_n)
+            swap <= 1'b0;
+        else if (core_in_reset)
+            swap <= 1'b0;
+        else if (accepted && select_control)
+            swap <= write_data[1];
+    end
+
     // Mark the coefficients stale on any reset until word 511 is written
     always @(posedge gated_clock or negedge reset_n) begin
         if (!reset_n)
@@ -254,7 +265,7 @@ module sfb_regs (
     always @(*) begin
         case (register_address)
             ADDRESS_ID: read_data = {BLOCK_ID, REVISION};
-            ADDRESS_CONTROL: read_data = {15'd0, enable};
+            ADDRESS_CONTROL: read_data = {14'd0, swap, enable};
             ADDRESS_STATUS: read_data = {10'd0, bridge_busy, coef_stale, core_in_reset, status_streaming, status_clearing, status_enabled};
             ADDRESS_CORE_FLAGS: read_data = {14'd0, status_underflow, status_framing};
             ADDRESS_RING_FLAGS: read_data = {13'd0, ring_flags};
diff --git a/rtl/sfb_sequencer.v b/rtl/sfb_sequencer.v
index 71e86b1..01348ac 100644
--- a/rtl/sfb_sequencer.v
+++ b/rtl/sfb_sequencer.v
@@ -12,6 +12,7 @@ module sfb_sequencer (
     input            framing_set,
     input            underflow_set,
     output reg       enabled,
+    output reg       swap,
     output reg       clearing,
     output reg [7:0] clear_address,
     output reg       framing,
@@ -46,6 +47,17 @@ module sfb_sequencer (
         end
     end
 
+    // I/Q swap, loaded by every CONTROL command, on the clock of the enable
+    always @(posedge clock or negedge reset_n) begin
+        if (!reset_n) begin
+            swap <= 1'b0;
+        end else if (ring_in_reset) begin
+            swap <= 1'b0;
+        end else if (control_write) begin
+            swap <= cmd_bits[1];
+        end
+    end
+
     // Bank clear, also run once after reset
     always @(posedge clock or negedge reset_n) begin
         if (!reset_n) begin
