diff -ruN a/tb/limpet_sfb_probe_cases.svh b/tb/limpet_sfb_probe_cases.svh
--- a/tb/limpet_sfb_probe_cases.svh
+++ b/tb/limpet_sfb_probe_cases.svh
@@ -71,15 +71,17 @@
         outputs_drain();
     endtask
 
-    // Assert a core reset before the core can apply a coefficient write, then read the word back
+    // Assert a core reset before the request of a coefficient write rises, and again after it rises
+    // but before the core can apply the write, then read the word back
     task automatic probe_abandoned_write();
         int id;
+        int read_id;
         int status;
         int w = rng.range(1, 510);
         logic [15:0] low = ~taps_file[w][15:0];
         logic [15:0] high = ~taps_file[w][31:16];
 
-        note("a coefficient write that a core reset abandons leaves the word as it was");
+        note("a coefficient write that a core reset meets before its request is refused");
         ring_write(R_COEF_ADDR, 16'(w), status);
         ring_write(R_COEF_WDATA_LO, low, status);
         bridge_spacing();
@@ -89,9 +91,28 @@
         core_reset_pulse(160.0 + real'(rng.range(0, 80)));
         ring_drain();
         ring_cycles(14);
-        check_value("status of the coefficient write that the core reset met", pkt_status[id], ST_DONE);
+        check_value("status of the coefficient write that the core reset met", pkt_status[id], ST_REFUSED);
+        read_expect(R_COEF_ADDR, 16'(w), 16'hFFFF, "COEF_ADDR after the refused coefficient write");
+        read_expect(R_RING_FLAGS, 16'h0001, 16'hFFFF, "REFUSED after the refused coefficient write");
+        write_expect(R_RING_FLAGS, 16'h0001, ST_DONE, "REFUSED clear");
+
+        note("a coefficient write that a core reset abandons leaves the word as it was");
+        bridge_spacing();
+        id = queue_write(R_COEF_WDATA_HI, high);
+
+        // Symbol 2 of this read comes at the third ring edge after the reset, where BRIDGE_BUSY is low
+        queue_idles(1);
+        read_id = queue_read(R_STATUS);
+        wait_symbol(id, 3);
+        @(posedge ring_clk);
+        #5;
+        core_reset_pulse(160.0 + real'(rng.range(0, 80)));
+        ring_drain();
+        ring_cycles(14);
+        check_value("status of the coefficient write that the core reset abandoned", pkt_status[id], ST_DONE);
+        check_read("STATUS from the third ring edge after the core reset", R_STATUS, pkt_value[read_id], 16'h0018, 16'h0038);
 
-        // The core cannot apply the write before its fifth edge after symbol 3
+        // The core cannot apply the write before the third core edge after its request
         model.write_word(w, taps_file[w]);
         ring_write(R_COEF_ADDR, 16'(w), status);
         write_expect(R_COEF_READ, 16'h0000, ST_DONE, "COEF_READ after the abandoned write");
diff -ruN a/tb/limpet_sfb_reset_cases.svh b/tb/limpet_sfb_reset_cases.svh
--- a/tb/limpet_sfb_reset_cases.svh
+++ b/tb/limpet_sfb_reset_cases.svh
@@ -262,6 +262,8 @@
 
         note($sformatf("%s in each ring cycle of a STATUS read", name));
         for (int j = 0; j <= 4; j++) begin
+            // Clear COEF_STALE, so that the read shows the edge at which a reset sets it
+            rewrite_word(511);
             bridge_spacing();
             id = queue_read(R_STATUS);
             wait_symbol(id, (j < 3) ? j : 3);
diff -ruN a/tb/limpet_sfb_tb.sv b/tb/limpet_sfb_tb.sv
--- a/tb/limpet_sfb_tb.sv
+++ b/tb/limpet_sfb_tb.sv
@@ -688,6 +688,7 @@
     // Resets
 
     bit  core_in_reset = 1'b1;
+    bit  core_reset_unseen = 1'b0;
     int  since_release = 0;
     bit  ring_checks_on = 1'b0;
 
@@ -718,14 +719,26 @@
         lv_enabled.set(0, vis_lo(t), vis_hi(t));
         lv_clearing.set(0, t, t, 16'h0000);
         lv_streaming.set(0, vis_lo(t), vis_hi(t));
-        lv_core_reset.set(1, t + ring_period, t + 3.0 * ring_period);
-        lv_stale.set(1, t + ring_period, t + 4.0 * ring_period);
-        cp_control.set(0, t + ring_period, t + 4.0 * ring_period);
-        for (int k = 0; k < 4; k++) cp_iq[k].set(iq_reset_value(k), t + ring_period, t + 4.0 * ring_period);
-        lv_busy.set(0, t, t + 4.0 * ring_period);
+
+        // The ring sees the core in reset from the assertion, so a read or a write whose symbol 2 or 3
+        // came at the last ring edge sees it too
+        lv_core_reset.set(1, t - ring_period, t - ring_period);
+        core_reset_unseen = 1'b1;
+        ring_predictor_core_reset();
         if (t < coef_read_ns + (busy_most + 0.5) * ring_period) coef_read_abandoned(t);
     endfunction
 
+    // Return the ring's copies to their reset values at the first ring edge after a core reset, and
+    // drop BRIDGE_BUSY by the third
+    function automatic void core_reset_copies();
+        real t = $realtime;
+        core_reset_unseen = 1'b0;
+        lv_stale.set(1, t, t);
+        cp_control.set(0, t, t);
+        for (int k = 0; k < 4; k++) cp_iq[k].set(iq_reset_value(k), t, t);
+        lv_busy.set(0, t, t + 2.0 * ring_period);
+    endfunction
+
     // Keep COEF_RDATA when a core reset meets a COEF_READ before the core applies
     // it, since no word was read. Once the core may have applied it, allow both.
     function automatic void coef_read_abandoned(real t);
@@ -1041,6 +1054,7 @@
         logic [7:0]  mask;
         logic [4:0]  statuses;     // write acknowledge: allowed codes
         bit          deferred;     // effect waits for the observed code
+        bit          at_request;   // status waits for the edge of the bridge request
         bit          is_read;
         bit          last;
         int          id;
@@ -1080,6 +1094,7 @@
         x.mask = 8'hFF;
         x.statuses = '0;
         x.deferred = 1'b0;
+        x.at_request = 1'b0;
         x.is_read = 1'b0;
         x.last = 1'b0;
         x.id = 0;
@@ -1102,6 +1117,15 @@
         exp_pending = idle_exp();
     endfunction
 
+    // Predict again a read whose value the node takes in the ring cycle of a core reset
+    function automatic void ring_predictor_core_reset();
+        if (exp_pending.is_read && exp_pending.index == 2) begin
+            reg_expect(rp_addr, ring_edge_ns, rp_value, rp_mask);
+            exp_pending.data = rp_value[7:0];
+            exp_pending.mask = rp_mask[7:0];
+        end
+    endfunction
+
     // Apply an acknowledged write
     function automatic void apply_write(int status, logic [7:0] addr, logic [15:0] data, real t, longint k, longint tc);
         case (status)
@@ -1166,18 +1190,26 @@
                     default: ;
                 endcase
                 if (is_core_owned(addr) && core_rst_n === 1'b1) bridge_accept(addr, t, tc);
-
-                // The ring undoes a write that it accepted just before it saw the core reset
-                if (core_rst_n !== 1'b1 && is_core_owned(addr)) begin
-                    cp_control.set(16'h0000, t, t + 3.0 * ring_period);
-                    for (int k = 0; k < 4; k++) cp_iq[k].set(iq_reset_value(k), t, t + 3.0 * ring_period);
-                    lv_stale.set(1, t, t + 3.0 * ring_period);
-                end
             end
             default: ;
         endcase
     endfunction
 
+    // Take the allowed status codes of a write, and apply it where only one is allowed
+    function automatic ring_exp_t settle_write(ring_exp_t x, longint k);
+        x.at_request = 1'b0;
+        x.statuses = write_statuses(x.w_addr, x.w_data, x.w_ns);
+        if ($onehot(x.statuses)) begin
+            int code = 0;
+            for (int c = 0; c < 5; c++) if (x.statuses[c]) code = c;
+            x.data = 8'(code);
+            apply_write(code, x.w_addr, x.w_data, x.w_ns, k, x.w_core_edge);
+        end else begin
+            x.deferred = 1'b1;
+        end
+        return x;
+    endfunction
+
     // Predict the node's output
     function automatic ring_exp_t process_symbol(symbol_t s, longint k, real t, longint tc);
         ring_exp_t x = idle_exp();
@@ -1235,24 +1267,19 @@
                         x.is_read = 1'b1;
                     end else if (rp_kind == K_WRITE) begin
                         logic [15:0] data = {s.data, rp_low};
-                        logic [4:0] allowed = write_statuses(rp_addr, data, t);
                         if (is_core_owned(rp_addr)) begin
                             last_core_sym3_edge = k;
                             sram_command(rp_addr, tc);
                         end
-                        x.statuses = allowed;
                         x.w_addr = rp_addr;
                         x.w_data = data;
                         x.w_ns = t;
                         x.w_core_edge = tc;
-                        if ($onehot(allowed)) begin
-                            int code = 0;
-                            for (int c = 0; c < 5; c++) if (allowed[c]) code = c;
-                            x.data = 8'(code);
-                            apply_write(code, rp_addr, data, t, k, tc);
-                        end else begin
-                            x.deferred = 1'b1;
-                        end
+
+                        // Settle a core-owned write at the edge of its request, since a core reset up to
+                        // that edge refuses it
+                        if (is_core_owned(rp_addr)) x.at_request = 1'b1;
+                        else x = settle_write(x, k);
                     end
                 end
             endcase
@@ -1269,6 +1296,8 @@
         bridge_ring_edge();
         if (!finished && model != null) begin
             if (ring_edge % 64 == 0) prune_tracks();
+            if (core_reset_unseen) core_reset_copies();
+            if (exp_pending.at_request) exp_pending = settle_write(exp_pending, ring_edge - 1);
             exp_cur = exp_pending;
             if (ring_rst_n !== 1'b1) begin
                 exp_pending = idle_exp();
diff -ruN a/tb/limpet_sfb_tests.svh b/tb/limpet_sfb_tests.svh
--- a/tb/limpet_sfb_tests.svh
+++ b/tb/limpet_sfb_tests.svh
@@ -697,7 +697,7 @@
             read_expect(R_COEF_RDATA_LO, 16'h0000, 16'hFFFF, "COEF_RDATA_LO after the ring reset");
             read_expect(R_COEF_RDATA_HI, 16'h0000, 16'hFFFF, "COEF_RDATA_HI after the ring reset");
 
-            // Assert the core reset well before the core can apply the read
+            // Assert the core reset before the request rises, which refuses the read
             ring_write(R_COEF_ADDR, 16'(b), status);
             bridge_spacing();
             id = queue_write(R_COEF_READ, 16'h0000);
@@ -706,7 +706,23 @@
             core_reset_pulse(reset_length());
             ring_drain();
             ring_cycles(14);
-            check_value("status of the COEF_READ that the core reset met", pkt_status[id], ST_DONE);
+            check_value("status of the COEF_READ that the core reset met", pkt_status[id], ST_REFUSED);
+            read_expect(R_COEF_RDATA_LO, 16'h0000, 16'hFFFF, "COEF_RDATA_LO after a core reset refused a COEF_READ");
+            read_expect(R_COEF_RDATA_HI, 16'h0000, 16'hFFFF, "COEF_RDATA_HI after a core reset refused a COEF_READ");
+            read_expect(R_COEF_ADDR, 16'(b), 16'hFFFF, "COEF_ADDR after the refused COEF_READ");
+            read_expect(R_RING_FLAGS, 16'h0001, 16'hFFFF, "REFUSED after the refused COEF_READ");
+            write_expect(R_RING_FLAGS, 16'h0001, ST_DONE, "REFUSED clear");
+
+            // Assert the core reset after the request rises, well before the core can apply the read
+            bridge_spacing();
+            id = queue_write(R_COEF_READ, 16'h0000);
+            wait_symbol(id, 3);
+            @(posedge ring_clk);
+            #(edge_gap_ns);
+            core_reset_pulse(reset_length());
+            ring_drain();
+            ring_cycles(14);
+            check_value("status of the COEF_READ that the core reset abandoned", pkt_status[id], ST_DONE);
             read_expect(R_COEF_RDATA_LO, 16'h0000, 16'hFFFF, "COEF_RDATA_LO after a core reset abandoned a COEF_READ");
             read_expect(R_COEF_RDATA_HI, 16'h0000, 16'hFFFF, "COEF_RDATA_HI after a core reset abandoned a COEF_READ");
             read_expect(R_COEF_ADDR, 16'(b + 1), 16'hFFFF, "COEF_ADDR after the abandoned COEF_READ");
