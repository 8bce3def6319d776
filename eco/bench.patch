diff -ruN a/tb/limpet_sfb_tb.sv b/tb/limpet_sfb_tb.sv
--- a/tb/limpet_sfb_tb.sv
+++ b/tb/limpet_sfb_tb.sv
@@ -31,6 +31,13 @@
     localparam logic [15:0] ID_VALUE = 16'h5FB0;
 `endif
 
+    // CONTROL bits that the block stores and reads back
+`ifdef SFB_ECO1
+    localparam logic [15:0] CONTROL_BITS = 16'h0003;
+`else
+    localparam logic [15:0] CONTROL_BITS = 16'h0001;
+`endif
+
     // Register map
     localparam logic [7:0] R_ID = 8'h00;
     localparam logic [7:0] R_CONTROL = 8'h01;
@@ -430,6 +437,33 @@
     longint iq_old_until = -1;
     longint iq_new_from = -1;
 
+`ifdef SFB_ECO1
+    // IQ_SWAP in the core. A write applied at core edge A changes the outputs from edge
+    // A + SWAP_STAGES on, so outputs before SWAP_OLD_BEFORE and from SWAP_NEW_FROM core
+    // cycles after the ring edge of symbol 3 have one setting each, and the change falls
+    // at one output in between.
+    localparam int SWAP_STAGES = FINAL ? 4 : 2;
+    localparam int SWAP_OLD_BEFORE = 5 + SWAP_STAGES;
+    localparam int SWAP_NEW_FROM = 8 + SWAP_STAGES;
+
+    bit     swap_now = 1'b0;
+    bit     swap_before = 1'b0;
+    longint swap_ref_edge = -1;
+    longint swap_old_until = -1;
+    longint swap_new_from = -1;
+    longint swap_last_old = -1;
+    longint swap_last_old_count = -1;
+    longint swap_first_new = -1;
+    longint swap_first_new_count = -1;
+    longint swap_seen_edge = -1;
+    longint swap_seen_count = -1;
+    bit     swap_seen_setting = 1'b0;
+    int     swapped_outputs = 0;
+    int     plain_outputs = 0;
+    int     order_sensitive = 0;
+    longint swap_edge_a = -1;
+`endif
+
     // Statistics and figures
     longint n_taken = 0;
     longint n_dropped = 0;
@@ -519,6 +553,9 @@
 
     // Writes whose effect on the outputs the bench checks at edge A
     function automatic bit bridge_checked(logic [7:0] addr);
+`ifdef SFB_ECO1
+        if (addr == R_CONTROL) return 1'b1;
+`endif
         return is_iq(addr);
     endfunction
 
@@ -536,6 +573,12 @@
             iq_old_until = NEVER;
             iq_new_from = NEVER;
         end
+`ifdef SFB_ECO1
+        if (bridge_addr == R_CONTROL) begin
+            swap_old_until = NEVER;
+            swap_new_from = NEVER;
+        end
+`endif
     endfunction
 
     // Switch at A + the stages of the setting, or open the window when A is not placed
@@ -555,6 +598,13 @@
             iq_new_from = placed ? a + stages : bridge_ref_edge + IQ_NEW_FROM;
             iq_edge_a = placed ? a : -1;
         end
+`ifdef SFB_ECO1
+        if (bridge_addr == R_CONTROL) begin
+            swap_old_until = placed ? a + SWAP_STAGES - 1 : bridge_ref_edge + SWAP_OLD_BEFORE - 1;
+            swap_new_from = placed ? a + SWAP_STAGES : bridge_ref_edge + SWAP_NEW_FROM;
+            swap_edge_a = placed ? a : -1;
+        end
+`endif
     endfunction
 
     // Count the core edges after the request edge
@@ -614,6 +664,29 @@
         return {text, $sformatf(", %0d ring-to-core phases", bridge_phases.num())};
     endfunction
 
+`ifdef SFB_ECO1
+    // Start a change from the last output that told the two settings apart
+    function automatic void swap_change(bit value, longint ref_edge, longint old_until, longint new_from);
+        bit known = swap_seen_edge >= 0 && swap_seen_setting == swap_now;
+        swap_before = swap_now;
+        swap_now = value;
+        swap_ref_edge = ref_edge;
+        swap_old_until = old_until;
+        swap_new_from = new_from;
+        swap_last_old = known ? swap_seen_edge : -1;
+        swap_last_old_count = known ? swap_seen_count : -1;
+        swap_first_new = -1;
+        swap_first_new_count = -1;
+        swap_edge_a = -1;
+    endfunction
+
+    // Place of an output against edge A, where A is placed
+    function automatic string from_edge_a(longint e, longint a);
+        if (a < 0) return "";
+        return $sformatf(", edge A %s %0d", (e >= a) ? "+" : "-", (e >= a) ? e - a : a - e);
+    endfunction
+`endif
+
     function automatic void core_enable_rise(real t, longint tc);
         rs = RS_WAIT;
         rs_t0 = tc;
@@ -708,6 +781,11 @@
         iq_before = iq_now;
         iq_old_until = -1;
         iq_new_from = -1;
+`ifdef SFB_ECO1
+        swap_change(1'b0, core_edge, -1, -1);
+        swap_before = 1'b0;
+        swap_seen_edge = -1;
+`endif
         for (int f = 0; f < 2; f++) begin
             flag_now[f] = 1'b0;
             flag_known[f] = 1'b1;
@@ -789,6 +867,9 @@
         lv_streaming.set(0, t, vis_hi(t + 4.0 * core_period));
         for (int f = 0; f < 2; f++) flag_clear(f, t, core_edge, 4);
         if (FINAL) iq_change(iq_reset(), core_edge, core_edge + 4 + LATENCY);
+`ifdef SFB_ECO1
+        swap_change(1'b0, core_edge, core_edge, core_edge + 3 + SWAP_STAGES);
+`endif
     endfunction
 
     function automatic void ring_reset_release();
@@ -878,6 +959,81 @@
         end
     endfunction
 
+`ifdef SFB_ECO1
+    function automatic bit output_is(expect_t x, bit swap, iq_t p, logic [13:0] oi, logic [13:0] oq);
+        int yi;
+        int yq;
+        output_swapped(x.sum_i, x.sum_q, swap, FINAL, p, yi, yq);
+        return (oi == yi[13:0]) && (oq == yq[13:0]);
+    endfunction
+
+    // Output with either IQ_* value that the window allows, and the IQ_SWAP setting that the
+    // window allows. Inside the swap window the old setting holds until the first output with
+    // the new one, and never after it.
+    function automatic bit swap_output_ok(expect_t x, longint e, logic [13:0] oi, logic [13:0] oq,
+                                          output int yi, output int yq);
+        iq_t p = (e <= iq_old_until) ? iq_before : iq_now;
+        bit  iq_open = (e > iq_old_until) && (e < iq_new_from);
+        bit  swap = (e <= swap_old_until) ? swap_before : swap_now;
+        bit  swap_open = (e > swap_old_until) && (e < swap_new_from) && (swap_now != swap_before);
+        bit  hit = output_is(x, swap, p, oi, oq) || (iq_open && output_is(x, swap, iq_before, oi, oq));
+        bit  hit_other = output_is(x, !swap, p, oi, oq) || (iq_open && output_is(x, !swap, iq_before, oi, oq));
+        bit  used = swap;
+        int  si;
+        int  sq;
+        int  ui;
+        int  uq;
+
+        output_swapped(x.sum_i, x.sum_q, swap, FINAL, p, yi, yq);
+        output_swapped(x.sum_i, x.sum_q, 1'b1, FINAL, p, si, sq);
+        output_swapped(x.sum_i, x.sum_q, 1'b0, FINAL, p, ui, uq);
+
+        if (!hit && !hit_other) begin
+            if ((oi == si[13:0] && oq == uq[13:0]) || (oi == ui[13:0] && oq == sq[13:0]))
+                fail($sformatf("output at core edge %0d has one half swapped and the other not", e));
+            return 1'b0;
+        end
+
+        if (!hit) begin
+            if (!swap_open) begin
+                fail($sformatf("output at core edge %0d has IQ_SWAP %0d, expected %0d (%0d core cycles after the write or reset%s)",
+                               e, !swap, swap, e - swap_ref_edge, from_edge_a(e, swap_edge_a)));
+                return 1'b0;
+            end
+            if (swap_first_new >= 0) begin
+                fail($sformatf("output at core edge %0d has the old IQ_SWAP setting after the new one showed at edge %0d",
+                               e, swap_first_new));
+                return 1'b0;
+            end
+            used = swap_before;
+            yi = (used) ? si : ui;
+            yq = (used) ? sq : uq;
+        end
+
+        // Outputs that tell the two settings apart mark the change
+        if (hit != hit_other) begin
+            if (used) swapped_outputs++;
+            else plain_outputs++;
+            swap_seen_edge = e;
+            swap_seen_count = n_outputs;
+            swap_seen_setting = used;
+            if (swap_now != swap_before) begin
+                if (used == swap_now && swap_first_new < 0) begin
+                    swap_first_new = e;
+                    swap_first_new_count = n_outputs;
+                end else if (used == swap_before) begin
+                    swap_last_old = e;
+                    swap_last_old_count = n_outputs;
+                end
+            end
+        end
+
+        // Swapping after the correction instead of before it would give another output
+        if (FINAL && used && (oi != uq[13:0] || oq != ui[13:0])) order_sensitive++;
+        return 1'b1;
+    endfunction
+
+`endif
     function automatic void compare_output(expect_t x, longint e, logic [13:0] oi, logic [13:0] oq);
         int yi;
         int yq;
@@ -885,6 +1041,9 @@
         int zq;
         bit ok;
         bit other = 1'b0;
+`ifdef SFB_ECO1
+        ok = swap_output_ok(x, e, oi, oq, yi, yq);
+`else
         output_sample(x.sum_i, x.sum_q, FINAL, (e <= iq_old_until) ? iq_before : iq_now, yi, yq);
         ok = (oi == yi[13:0]) && (oq == yq[13:0]);
         if (!ok && e > iq_old_until && e < iq_new_from) begin
@@ -896,6 +1055,7 @@
             output_sample(x.sum_i, x.sum_q, FINAL, (e >= iq_new_from) ? iq_before : iq_now, zi, zq);
             other = (oi == zi[13:0]) && (oq == zq[13:0]);
         end
+`endif
         if (other)
             fail($sformatf("output at core edge %0d has the %s I/Q correction, the new one is due from edge A + %0d (A = core edge %0d)",
                            e, (e >= iq_new_from) ? "old" : "new", iq_new_from - iq_edge_a, iq_edge_a));
@@ -1121,10 +1281,13 @@
                 case (addr)
                     R_CONTROL: begin
                         bit was = cp_control.latest()[0];
-                        cp_control.set({15'd0, data[0]}, t, t);
+                        cp_control.set(data & CONTROL_BITS, t, t);
                         if (core_rst_n === 1'b1) begin
                             if (data[0] && !was) core_enable_rise(t, tc);
                             else if (!data[0] && was) core_disable(t, tc);
+`ifdef SFB_ECO1
+                            swap_change(data[1], tc, tc + SWAP_OLD_BEFORE - 1, tc + SWAP_NEW_FROM);
+`endif
                         end
                     end
                     R_CORE_FLAGS:
@@ -1511,7 +1674,7 @@
             end
 
             OP_ENABLE: begin
-                run_access(1'b1, 1'b1, R_CONTROL, 16'h0001, 0, status, value);
+                run_access(1'b1, 1'b1, R_CONTROL, 16'h0001 | o.data, 0, status, value);
                 check_value("status of the ENABLE write", status, ST_DONE);
                 for (int n = 0; n < 400 && rs == RS_WAIT; n++) @(posedge core_clk);
                 @(posedge core_clk);
@@ -1652,6 +1815,14 @@
         op_sync();
     endtask
 
+`ifdef SFB_ECO1
+    // Enable with IQ_SWAP set by the same write
+    task automatic enable_swapped();
+        post_op(OP_ENABLE, 8'h00, 16'h0002);
+        op_sync();
+    endtask
+`endif
+
     task automatic program_iq(logic [15:0] gain, logic [15:0] phase, logic [15:0] dc_i, logic [15:0] dc_q);
         post_op(OP_WRITE, R_IQ_GAIN, gain, ST_DONE, 16'h0000, "IQ_GAIN");
         post_op(OP_WRITE, R_IQ_PHASE, phase, ST_DONE, 16'h0000, "IQ_PHASE");
@@ -1863,6 +2034,9 @@
         case (test_name)
             "workload", "impulse", "framing", "enable", "stalls", "saturation",
             "ring", "core_reset", "ring_reset", "both_resets", "iq": ;
+`ifdef SFB_ECO1
+            "iq_swap": ;
+`endif
             default: begin
                 fail($sformatf("unknown test '%s'", test_name));
                 end_run();
@@ -1881,5 +2055,8 @@
     initial begin wait (started); if (test_name == "ring_reset") begin test_ring_reset(); finish_run(); end end
     initial begin wait (started); if (test_name == "both_resets") begin test_both_resets(); finish_run(); end end
     initial begin wait (started); if (test_name == "iq") begin test_iq(); finish_run(); end end
+`ifdef SFB_ECO1
+    initial begin wait (started); if (test_name == "iq_swap") begin test_iq_swap(); finish_run(); end end
+`endif
 
 endmodule
diff -ruN a/tb/limpet_sfb_tests.svh b/tb/limpet_sfb_tests.svh
--- a/tb/limpet_sfb_tests.svh
+++ b/tb/limpet_sfb_tests.svh
@@ -349,13 +349,13 @@
         read_expect(R_COEF_ADDR, 16'h01FF, 16'hFFFF, "COEF_ADDR bits 15:9");
         write_expect(R_COEF_ADDR, 16'h0000, ST_DONE, "COEF_ADDR");
         write_expect(R_CONTROL, 16'hFFFE, ST_DONE, "CONTROL with ENABLE low");
-        read_expect(R_CONTROL, 16'h0000, 16'hFFFF, "CONTROL bits 15:1");
+        read_expect(R_CONTROL, 16'hFFFE & CONTROL_BITS, 16'hFFFF, "CONTROL bits 15:1");
         write_expect(R_RING_FLAGS, 16'hFFFF, ST_DONE, "RING_FLAGS");
         read_expect(R_RING_FLAGS, 16'h0000, 16'hFFFF, "RING_FLAGS");
 
         note("ENABLE refused while COEF_STALE");
         write_expect(R_CONTROL, 16'h0001, ST_COEF, "ENABLE with stale coefficients");
-        read_expect(R_CONTROL, 16'h0000, 16'hFFFF, "CONTROL after the refused enable");
+        read_expect(R_CONTROL, 16'hFFFE & CONTROL_BITS, 16'hFFFF, "CONTROL after the refused enable");
         read_expect(R_RING_FLAGS, 16'h0004, 16'hFFFF, "COEF_ERROR");
         write_expect(R_RING_FLAGS, 16'h0007, ST_DONE, "RING_FLAGS clear");
         read_expect(R_RING_FLAGS, 16'h0000, 16'hFFFF, "RING_FLAGS after the clear");
@@ -371,7 +371,7 @@
         end
         ring_drain();
         read_expect(R_COEF_WDATA_LO, 16'h1357, 16'hFFFF, "COEF_WDATA_LO after packets for other nodes");
-        read_expect(R_CONTROL, 16'h0000, 16'hFFFF, "CONTROL after packets for other nodes");
+        read_expect(R_CONTROL, 16'hFFFE & CONTROL_BITS, 16'hFFFF, "CONTROL after packets for other nodes");
 
         note("responses, idles and stray symbols are passed on unchanged");
         for (int k = 0; k < 6; k++) begin
@@ -835,3 +835,263 @@
         ring_cycles(8);
         foreach (regs[k]) read_expect(regs[k], iq_reset_value(k), 16'hFFFF, "I/Q register after a core reset");
     endtask
+
+`ifdef SFB_ECO1
+    // Wait until the outputs have passed the window of the last IQ_SWAP change, then check that
+    // the change fell between two consecutive outputs
+    task automatic check_swap_change(string what);
+        while (core_edge < swap_ref_edge + SWAP_NEW_FROM + 4) @(posedge core_clk);
+        @(negedge core_clk);
+        checks++;
+        if (swap_first_new < 0 || swap_last_old < 0) begin
+            fail($sformatf("%s: the change of IQ_SWAP to %0d was not seen at the outputs", what, swap_now));
+        end else begin
+            note($sformatf("%s: last output with IQ_SWAP %0d at +%0d, first with %0d at +%0d core cycles from symbol 3, %s",
+                           what, swap_before, swap_last_old - swap_ref_edge, swap_now, swap_first_new - swap_ref_edge,
+                           (swap_edge_a >= 0) ? $sformatf("edge A at +%0d", swap_edge_a - swap_ref_edge) : "edge A not placed"));
+            check_value($sformatf("%s: outputs from the last old to the first new setting", what),
+                        swap_first_new_count - swap_last_old_count, 1);
+        end
+    endtask
+
+    // Hold the ring reset, release it 1 ns after a falling ring edge, and put a read header on the
+    // second edge after the release, which the node must not take. The packet queued next
+    // reaches the node at the third edge, the first that it takes.
+    task automatic ring_reset_first_symbol(real length);
+        ring_reset_assert();
+        #(length);
+        @(ring_checked);
+        #1;
+        ring_reset_release();
+        queue_symbol(1'b1, 8'h80);
+    endtask
+
+    // Stream and check that every output tells the two settings apart as expected
+    task automatic stream_frames(int frames, bit swapped, string what);
+        int    counted = swapped ? swapped_outputs : plain_outputs;
+        string kind = "not swapped";
+        if (swapped) kind = "swapped";
+        for (int f = 0; f < frames; f++) push_frame();
+        source_drain();
+        outputs_drain();
+        require($sformatf("%s: outputs %s", what, kind),
+                (swapped ? swapped_outputs : plain_outputs) - counted, frames * 230);
+    endtask
+
+    // I/Q swap: probe, read-back, changes while disabled, clearing and streaming, both resets
+    task automatic test_iq_swap();
+        int     placed_before;
+        int     id;
+        int     id2;
+        int     counted;
+        longint taken_before;
+        longint outputs_before;
+        longint dropped_before;
+
+        power_up(400.0);
+        core_cycles(300);
+
+        note("feature probe while disabled, with the coefficients stale");
+        read_expect(R_ID, ID_VALUE, 16'hFFFF, "ID");
+        read_expect(R_CONTROL, 16'h0000, 16'hFFFF, "CONTROL at reset");
+        write_expect(R_CONTROL, 16'h0002, ST_DONE, "IQ_SWAP probe with COEF_STALE set");
+        read_expect(R_CONTROL, 16'h0002, 16'hFFFF, "CONTROL after the probe");
+        read_expect(R_ID, ID_VALUE, 16'hFFFF, "ID after the probe");
+        ring_cycles(6);
+        read_expect(R_STATUS, 16'h0010, 16'h003F, "STATUS after the probe");
+        write_expect(R_CONTROL, 16'h0000, ST_DONE, "IQ_SWAP clear");
+        read_expect(R_CONTROL, 16'h0000, 16'hFFFF, "CONTROL after the clear");
+        write_expect(R_CONTROL, 16'h0003, ST_COEF, "ENABLE and IQ_SWAP with COEF_STALE set");
+        read_expect(R_CONTROL, 16'h0000, 16'hFFFF, "CONTROL after the refused write");
+        write_expect(R_RING_FLAGS, 16'h0004, ST_DONE, "COEF_ERROR clear");
+
+        load_coefficients(TAPS_LOWPASS);
+
+        note("IQ_SWAP set while disabled, then a stream");
+        write_expect(R_CONTROL, 16'h0002, ST_DONE, "IQ_SWAP while disabled");
+        core_cycles(100);
+        read_expect(R_CONTROL, 16'h0002, 16'hFFFF, "CONTROL with IQ_SWAP alone");
+        read_expect(R_STATUS, 16'h0000, 16'h0007, "STATUS with IQ_SWAP alone");
+        enable_swapped();
+        read_expect(R_CONTROL, 16'h0003, 16'hFFFF, "CONTROL after the enable");
+        stream_frames(3, 1'b1, "stream after IQ_SWAP set while disabled");
+
+        note("IQ_SWAP cleared and set while streaming, by writes of 0x0001 and 0x0003");
+        placed_before = bridge_placed;
+        taken_before = n_taken;
+        outputs_before = n_outputs;
+        dropped_before = n_dropped;
+        for (int f = 0; f < 8; f++) push_frame();
+        core_cycles(200);
+        write_expect(R_CORE_FLAGS, 16'h0003, ST_DONE, "UNDERFLOW clear from the pause before the stream");
+        for (int k = 0; k < 8; k++) begin
+            logic [15:0] value = (k % 2 == 0) ? 16'h0001 : 16'h0003;
+            string what = $sformatf("write of 0x%h while streaming", value);
+            core_cycles(rng.range(0, 160));
+            write_expect(R_CONTROL, value, ST_DONE, what);
+            check_swap_change(what);
+            ring_cycles(4);
+            read_expect(R_STATUS, 16'h0005, 16'h0007, $sformatf("STATUS after the %s", what));
+
+            // Bit 1 of another core-owned register must leave IQ_SWAP alone
+            write_expect(R_CORE_FLAGS, value ^ 16'h0003, ST_DONE, "CORE_FLAGS with the other bit 1");
+            core_cycles(SWAP_NEW_FROM + 20);
+            read_expect(R_CONTROL, value, 16'hFFFF, $sformatf("CONTROL after the %s", what));
+        end
+        read_expect(R_CORE_FLAGS, 16'h0000, 16'h0003, "CORE_FLAGS while IQ_SWAP changed");
+
+        // Gaps in the source move the outputs against the cycle in which the core applies a write
+        note("IQ_SWAP changed while the source pauses at random");
+        for (int f = 0; f < 3; f++) push_frame();
+        src_gap_pct = 40;
+        for (int k = 0; k < 12; k++) begin
+            logic [15:0] value = (k % 2 == 0) ? 16'h0001 : 16'h0003;
+            string what = $sformatf("write of 0x%h with gaps in the source", value);
+            core_cycles(rng.range(0, 160));
+            write_expect(R_CONTROL, value, ST_DONE, what);
+            check_swap_change(what);
+        end
+        src_gap_pct = 0;
+        check_value("source still running after the changes", src_q.size() > 256, 1);
+        require("IQ_SWAP changes while streaming with edge A placed", bridge_placed - placed_before, 16);
+
+        note("0x0002 written while streaming disables the block and keeps the swap");
+        write_expect(R_CONTROL, 16'h0002, ST_DONE, "IQ_SWAP alone while streaming");
+        core_cycles(20);
+        outputs_drain();
+        check_value("samples dropped while IQ_SWAP changed", n_dropped - dropped_before, 0);
+        check_value("outputs of the samples taken while IQ_SWAP changed", n_outputs - outputs_before,
+                    n_taken - taken_before);
+        src_q.delete();
+        ring_cycles(4);
+        read_expect(R_STATUS, 16'h0000, 16'h0007, "STATUS after 0x0002 while streaming");
+        read_expect(R_CONTROL, 16'h0002, 16'hFFFF, "CONTROL after 0x0002 while streaming");
+
+        note("IQ_SWAP cleared by the enable and set again during the clear");
+        write_expect(R_CONTROL, 16'h0001, ST_DONE, "ENABLE without IQ_SWAP");
+        write_expect(R_CONTROL, 16'h0003, ST_DONE, "IQ_SWAP during the clear");
+        read_expect(R_STATUS, 16'h0003, 16'h0007, "STATUS during the clear");
+        read_expect(R_CONTROL, 16'h0003, 16'hFFFF, "CONTROL during the clear");
+        for (int n = 0; n < 400 && rs == RS_WAIT; n++) @(posedge core_clk);
+        if (rs != RS_ON) fail("block did not become ready after the enable");
+        stream_frames(2, 1'b1, "stream after IQ_SWAP set during the clear");
+
+        note("ring reset while disabled with IQ_SWAP set, and a read at the first symbol after it");
+        write_expect(R_CONTROL, 16'h0002, ST_DONE, "disable with IQ_SWAP kept");
+        outputs_drain();
+        read_expect(R_CONTROL, 16'h0002, 16'hFFFF, "CONTROL before the ring reset");
+        ring_drain();
+        ring_reset_first_symbol(160.0 + real'(rng.range(0, 80)));
+        id = queue_read(R_CONTROL);
+        wait_packet(id);
+        check_read("CONTROL read at the first symbol after the ring reset", R_CONTROL, pkt_value[id], 16'h0000, 16'hFFFF);
+        rewrite_word(511);
+        enable_block();
+        stream_frames(1, 1'b0, "stream after the ring reset while disabled");
+
+        note("ring reset while streaming with IQ_SWAP set, then a read and a write at the first symbols");
+        write_expect(R_CONTROL, 16'h0003, ST_DONE, "IQ_SWAP while streaming");
+        stream_frames(1, 1'b1, "stream before the ring reset");
+        for (int f = 0; f < 4; f++) push_frame();
+        core_cycles(300 + rng.range(0, 200));
+        ring_drain();
+        counted = plain_outputs;
+        ring_reset_first_symbol(160.0 + real'(rng.range(0, 80)));
+        id = queue_read(R_CONTROL);
+        id2 = queue_write(R_CONTROL, 16'h0002);
+        wait_packet(id2);
+        src_q.delete();
+        outputs_drain();
+        require("outputs after the ring reset that are not swapped", plain_outputs - counted, 1);
+        check_read("CONTROL read at the first symbol after the ring reset", R_CONTROL, pkt_value[id], 16'h0000, 16'hFFFF);
+        check_value("status of the write that follows it", pkt_status[id2], ST_DONE);
+        read_expect(R_CONTROL, 16'h0002, 16'hFFFF, "CONTROL after the write");
+        rewrite_word(511);
+        enable_swapped();
+        stream_frames(1, 1'b1, "stream after the ring reset while streaming");
+
+        note("core reset while streaming with IQ_SWAP set, then a read in the first ring cycle after it");
+        for (int f = 0; f < 4; f++) push_frame();
+        core_cycles(300 + rng.range(0, 200));
+        core_reset_assert();
+        src_q.delete();
+        for (int f = 0; f < 2; f++) push_frame();
+        #(200.0 + real'(rng.range(0, 80)));
+        id = queue_read(R_CONTROL);
+        wait_symbol(id, 1);
+        #5;
+        core_reset_release();
+        wait_packet(id);
+        check_read("CONTROL read in the first ring cycle after the core reset", R_CONTROL, pkt_value[id], 16'h0000, 16'hFFFF);
+        core_cycles(300);
+        rewrite_word(511);
+        enable_block();
+        check_value("first sample taken one edge after in_ready rose", first_take_after_enable - ready_rise_edge, 1);
+        check_value("first sample taken is a frame start", first_take_was_start, 1);
+        counted = plain_outputs;
+        source_drain();
+        outputs_drain();
+        require("outputs after the core reset that are not swapped", plain_outputs - counted, 2 * 230);
+
+        note("core reset while disabled with IQ_SWAP set, then a write in the first ring cycle after it");
+        write_expect(R_CONTROL, 16'h0002, ST_DONE, "disable with IQ_SWAP kept");
+        outputs_drain();
+        read_expect(R_CONTROL, 16'h0002, 16'hFFFF, "CONTROL before the core reset");
+        core_reset_assert();
+        for (int f = 0; f < 2; f++) push_frame();
+        #(200.0 + real'(rng.range(0, 80)));
+        read_expect(R_CONTROL, 16'h0000, 16'hFFFF, "CONTROL during the core reset");
+        id = queue_write(R_CONTROL, 16'h0002);
+        wait_symbol(id, 2);
+        #5;
+        core_reset_release();
+        wait_packet(id);
+        check_value("status of the write whose symbol 3 comes in the first cycle after the reset", pkt_status[id], ST_REFUSED);
+        read_expect(R_CONTROL, 16'h0000, 16'hFFFF, "CONTROL after the refused write");
+        write_expect(R_RING_FLAGS, 16'h0001, ST_DONE, "REFUSED clear");
+        core_cycles(300);
+        rewrite_word(511);
+        enable_block();
+        check_value("first sample taken one edge after in_ready rose", first_take_after_enable - ready_rise_edge, 1);
+        counted = plain_outputs;
+        source_drain();
+        outputs_drain();
+        require("outputs after the core reset that are not swapped", plain_outputs - counted, 2 * 230);
+
+        if (!FINAL) begin
+            note("the correction with IQ_SWAP exists in the final revision only, and is skipped here");
+            disable_block();
+            return;
+        end
+
+        note("correction away from its reset values, with IQ_SWAP clear and set");
+        disable_block();
+        begin
+            logic [15:0] values [4];
+            logic [7:0] regs [4] = '{R_IQ_GAIN, R_IQ_PHASE, R_IQ_DC_I, R_IQ_DC_Q};
+            values[0] = 16'(16384 + (rng.chance(50) ? 1 : -1) * rng.range(1500, 5000));
+            values[1] = 16'((rng.chance(50) ? 1 : -1) * rng.range(800, 3000));
+            values[2] = 16'((rng.chance(50) ? 1 : -1) * rng.range(300, 3000));
+            values[3] = 16'((rng.chance(50) ? 1 : -1) * rng.range(300, 3000));
+            program_iq(values[0], values[1], values[2], values[3]);
+            enable_block();
+            counted = order_sensitive;
+            stream_frames(2, 1'b0, "corrected stream with IQ_SWAP clear");
+            for (int f = 0; f < 6; f++) push_frame();
+            core_cycles(200 + rng.range(0, 200));
+            write_expect(R_CONTROL, 16'h0003, ST_DONE, "IQ_SWAP set while corrected");
+            check_swap_change("IQ_SWAP set while corrected");
+            core_cycles(400);
+            values[3] = 16'((rng.chance(50) ? 1 : -1) * rng.range(300, 3000));
+            write_expect(R_IQ_DC_Q, values[3], ST_DONE, "IQ_DC_Q while swapped");
+            core_cycles(400 + rng.range(0, 200));
+            write_expect(R_CONTROL, 16'h0001, ST_DONE, "IQ_SWAP cleared while corrected");
+            check_swap_change("IQ_SWAP cleared while corrected");
+            source_drain();
+            outputs_drain();
+            require("swapped outputs whose correction shows the branch it acts on", order_sensitive - counted, 300);
+            foreach (regs[k]) read_expect(regs[k], values[k], 16'hFFFF, "I/Q register after the CONTROL writes");
+        end
+        disable_block();
+    endtask
+`endif
diff -ruN a/tb/sfb_model.sv b/tb/sfb_model.sv
--- a/tb/sfb_model.sv
+++ b/tb/sfb_model.sv
@@ -72,6 +72,15 @@
         y_q = out14(corr_q);
     endfunction
 
+`ifdef SFB_ECO1
+    // I/Q swap of the completed sums, ahead of the correction and the rounding
+    function automatic void output_swapped(input int sum_i, input int sum_q, input bit swap, input bit final_rev,
+                                           input iq_t p, output int y_i, output int y_q);
+        if (swap) output_sample(sum_q, sum_i, final_rev, p, y_i, y_q);
+        else output_sample(sum_i, sum_q, final_rev, p, y_i, y_q);
+    endfunction
+`endif
+
     class sfb_model;
         bit final_rev;
         logic [31:0] coef [WORDS];
