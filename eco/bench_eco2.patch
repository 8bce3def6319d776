diff -ruN b/tb/limpet_sfb_tb.sv c/tb/limpet_sfb_tb.sv
--- b/tb/limpet_sfb_tb.sv
+++ c/tb/limpet_sfb_tb.sv
@@ -32,7 +32,9 @@
 `endif
 
     // CONTROL bits that the block stores and reads back
-`ifdef SFB_ECO1
+`ifdef SFB_ECO2
+    localparam logic [15:0] CONTROL_BITS = 16'h0007;
+`elsif SFB_ECO1
     localparam logic [15:0] CONTROL_BITS = 16'h0003;
 `else
     localparam logic [15:0] CONTROL_BITS = 16'h0001;
@@ -89,6 +91,16 @@
     real   ring_phase;
     real   watchdog_ns = 4.0e6;
     prng   rng;
+`ifdef SFB_ECO2
+
+    // Second test of a combined run
+    string then_name = "";
+    int    then_seed = 1;
+    bit    first_ended = 1'b0;
+    string first_name = "";
+    int    first_seed = 0;
+    int    first_errors = 0;
+`endif
 
     // Device under test
     logic        core_clk = 1'b0;
@@ -166,6 +178,14 @@
         $display("[%s] %s", now_ns(), sfb_sram_rules_pkg::summary());
         errors += sfb_sram_rules_pkg::errors;
         $display("[%s] run %s seed %0d: %0d checks, %0d errors", now_ns(), test_name, seed, checks, errors);
+`ifdef SFB_ECO2
+        if (first_ended) begin
+            note($sformatf("part 2 of 2 %s", (errors == 0) ? "passed" : "failed"));
+            note($sformatf("combined run: %s seed %0d with %0d errors, then %s seed %0d with %0d errors",
+                           first_name, first_seed, first_errors, test_name, seed, errors));
+            errors += first_errors;
+        end
+`endif
         if (errors == 0) $display("BENCH PASS");
         else $display("BENCH FAIL");
         $finish;
@@ -464,6 +484,42 @@
     longint swap_edge_a = -1;
 `endif
 
+`ifdef SFB_ECO2
+    // OFFSET_BINARY in the core. A CONTROL write applied at core edge A gives the new format
+    // to outputs from edge A + FORMAT_STAGES on and the new IQ_SWAP setting from A + SWAP_STAGES,
+    // with A from APPLY_FIRST to APPLY_LAST core cycles after the ring edge of symbol 3.
+    localparam int FORMAT_STAGES = 1;
+    localparam int APPLY_FIRST = 5;
+    localparam int APPLY_LAST = 8;
+    localparam int FORMAT_OLD_BEFORE = APPLY_FIRST + FORMAT_STAGES;
+    localparam int FORMAT_NEW_FROM = APPLY_LAST + FORMAT_STAGES;
+    localparam logic [13:0] FORMAT_FLIP = 14'h2000;
+
+    bit     format_now = 1'b0;
+    bit     format_before = 1'b0;
+    longint format_ref_edge = -1;
+    longint format_old_until = -1;
+    longint format_new_from = -1;
+    longint format_last_old = -1;
+    longint format_last_old_count = -1;
+    longint format_first_new = -1;
+    longint format_first_new_count = -1;
+    longint format_seen_edge = -1;
+    longint format_seen_count = -1;
+    bit     format_seen_setting = 1'b0;
+    int     offset_outputs = 0;
+    int     twos_outputs = 0;
+
+    // Edges A that the outputs still allow for the last write that changed the format, one bit
+    // for each cycle from APPLY_FIRST to APPLY_LAST
+    bit [APPLY_LAST - APPLY_FIRST:0] apply_fit = '0;
+    bit     apply_open = 1'b0;
+    bit     apply_swap_before = 1'b0;
+    bit     apply_swap_now = 1'b0;
+    int     apply_pinned = 0;
+    longint format_edge_a = -1;
+`endif
+
     // Statistics and figures
     longint n_taken = 0;
     longint n_dropped = 0;
@@ -579,6 +635,12 @@
             swap_new_from = NEVER;
         end
 `endif
+`ifdef SFB_ECO2
+        if (bridge_addr == R_CONTROL) begin
+            format_old_until = NEVER;
+            format_new_from = NEVER;
+        end
+`endif
     endfunction
 
     // Switch at A + the stages of the setting, or open the window when A is not placed
@@ -605,6 +667,13 @@
             swap_edge_a = placed ? a : -1;
         end
 `endif
+`ifdef SFB_ECO2
+        if (bridge_addr == R_CONTROL) begin
+            format_old_until = placed ? a + FORMAT_STAGES - 1 : bridge_ref_edge + FORMAT_OLD_BEFORE - 1;
+            format_new_from = placed ? a + FORMAT_STAGES : bridge_ref_edge + FORMAT_NEW_FROM;
+            format_edge_a = placed ? a : -1;
+        end
+`endif
     endfunction
 
     // Count the core edges after the request edge
@@ -687,6 +756,32 @@
     endfunction
 `endif
 
+`ifdef SFB_ECO2
+    function automatic string format_name(bit offset);
+        return offset ? "offset binary" : "two's complement";
+    endfunction
+
+    // Start a change of the format from the last output that showed the old one. A write that
+    // changes the format also starts the search for its edge A.
+    function automatic void format_change(bit value, longint ref_edge, longint old_until, longint new_from);
+        bit known = format_seen_edge >= 0 && format_seen_setting == format_now;
+        apply_open = (ref_edge >= 0) && (value != format_now);
+        apply_fit = '1;
+        apply_swap_before = swap_before;
+        apply_swap_now = swap_now;
+        format_before = format_now;
+        format_now = value;
+        format_ref_edge = ref_edge;
+        format_old_until = old_until;
+        format_new_from = new_from;
+        format_last_old = known ? format_seen_edge : -1;
+        format_last_old_count = known ? format_seen_count : -1;
+        format_first_new = -1;
+        format_first_new_count = -1;
+        format_edge_a = -1;
+    endfunction
+`endif
+
     function automatic void core_enable_rise(real t, longint tc);
         rs = RS_WAIT;
         rs_t0 = tc;
@@ -786,6 +881,11 @@
         swap_before = 1'b0;
         swap_seen_edge = -1;
 `endif
+`ifdef SFB_ECO2
+        format_change(1'b0, -1, -1, -1);
+        format_before = 1'b0;
+        format_seen_edge = -1;
+`endif
         for (int f = 0; f < 2; f++) begin
             flag_now[f] = 1'b0;
             flag_known[f] = 1'b1;
@@ -870,6 +970,9 @@
 `ifdef SFB_ECO1
         swap_change(1'b0, core_edge, core_edge, core_edge + 3 + SWAP_STAGES);
 `endif
+`ifdef SFB_ECO2
+        apply_open = 1'b0;
+`endif
     endfunction
 
     function automatic void ring_reset_release();
@@ -1034,6 +1137,99 @@
     endfunction
 
 `endif
+`ifdef SFB_ECO2
+    // Two's complement output with any IQ_SWAP setting and IQ_* value that the windows allow
+    function automatic bit output_allowed(expect_t x, longint e, logic [13:0] oi, logic [13:0] oq);
+        iq_t p = (e <= iq_old_until) ? iq_before : iq_now;
+        bit  iq_open = (e > iq_old_until) && (e < iq_new_from);
+        bit  hit = 1'b0;
+        for (int swap = 0; swap < 2; swap++)
+            hit |= output_is(x, swap[0], p, oi, oq) || (iq_open && output_is(x, swap[0], iq_before, oi, oq));
+        return hit;
+    endfunction
+
+    // Narrow the edges A of the last write that changed the format to those that give the format
+    // and the IQ_SWAP setting seen at edge e
+    function automatic void apply_narrow(longint e, bit format_told, bit format_used, bit swap_told, bit swap_used);
+        bit [APPLY_LAST - APPLY_FIRST:0] fit = apply_fit;
+        for (int k = 0; k <= APPLY_LAST - APPLY_FIRST; k++) begin
+            longint a = format_ref_edge + APPLY_FIRST + k;
+            bit format_want = (e >= a + FORMAT_STAGES) ? format_now : format_before;
+            bit swap_want = (e >= a + SWAP_STAGES) ? apply_swap_now : apply_swap_before;
+            if ((format_told && format_used != format_want) || (swap_told && swap_used != swap_want)) fit[k] = 1'b0;
+        end
+        if (fit == '0) begin
+            fail($sformatf("output at core edge %0d in %s with IQ_SWAP %0d: no edge A from %0d to %0d cycles after symbol 3 gives this with the format from A + %0d and the swap from A + %0d",
+                           e, format_name(format_used), swap_used, APPLY_FIRST, APPLY_LAST, FORMAT_STAGES, SWAP_STAGES));
+            apply_open = 1'b0;
+        end
+        apply_fit = fit;
+    endfunction
+
+    // Output in the format that the window allows, the same in both halves, then checked for
+    // IQ_SWAP and the correction with bit 13 restored
+    function automatic bit format_output_ok(expect_t x, longint e, logic [13:0] oi, logic [13:0] oq,
+                                            output int yi, output int yq);
+        bit format = (e <= format_old_until) ? format_before : format_now;
+        bit format_open = (e > format_old_until) && (e < format_new_from) && (format_now != format_before);
+        bit twos = output_allowed(x, e, oi, oq);
+        bit offset = output_allowed(x, e, oi ^ FORMAT_FLIP, oq ^ FORMAT_FLIP);
+        bit used = format;
+        bit ok = 1'b1;
+        longint swap_seen_before = swap_seen_edge;
+
+        if (!twos && !offset) begin
+            if (output_allowed(x, e, oi ^ FORMAT_FLIP, oq) || output_allowed(x, e, oi, oq ^ FORMAT_FLIP)) begin
+                fail($sformatf("output at core edge %0d has one half in offset binary and the other not", e));
+                ok = 1'b0;
+            end
+        end else if (twos != offset) begin
+            used = offset;
+            if (used != format && !format_open) begin
+                fail($sformatf("output at core edge %0d is in %s, expected %s (%0d core cycles after the write or reset%s)",
+                               e, format_name(used), format_name(format), e - format_ref_edge, from_edge_a(e, format_edge_a)));
+                ok = 1'b0;
+            end else if (used != format && format_first_new >= 0) begin
+                fail($sformatf("output at core edge %0d is in the old format after the new one showed at edge %0d",
+                               e, format_first_new));
+                ok = 1'b0;
+            end
+        end
+
+        if (!ok) begin
+            output_swapped(x.sum_i, x.sum_q, (e <= swap_old_until) ? swap_before : swap_now, FINAL,
+                           (e <= iq_old_until) ? iq_before : iq_now, yi, yq);
+            used = format;
+        end else begin
+            ok = swap_output_ok(x, e, used ? oi ^ FORMAT_FLIP : oi, used ? oq ^ FORMAT_FLIP : oq, yi, yq);
+        end
+        yi = code_value(port_code(yi, used));
+        yq = code_value(port_code(yq, used));
+        if (!ok) return 1'b0;
+
+        // Outputs that tell the two formats apart mark the change
+        if (twos != offset) begin
+            if (used) offset_outputs++;
+            else twos_outputs++;
+            format_seen_edge = e;
+            format_seen_count = n_outputs;
+            format_seen_setting = used;
+            if (format_now != format_before) begin
+                if (used == format_now && format_first_new < 0) begin
+                    format_first_new = e;
+                    format_first_new_count = n_outputs;
+                end else if (used == format_before) begin
+                    format_last_old = e;
+                    format_last_old_count = n_outputs;
+                end
+            end
+        end
+        if (apply_open)
+            apply_narrow(e, twos != offset, used, swap_seen_edge != swap_seen_before, swap_seen_setting);
+        return 1'b1;
+    endfunction
+
+`endif
     function automatic void compare_output(expect_t x, longint e, logic [13:0] oi, logic [13:0] oq);
         int yi;
         int yq;
@@ -1041,7 +1237,9 @@
         int zq;
         bit ok;
         bit other = 1'b0;
-`ifdef SFB_ECO1
+`ifdef SFB_ECO2
+        ok = format_output_ok(x, e, oi, oq, yi, yq);
+`elsif SFB_ECO1
         ok = swap_output_ok(x, e, oi, oq, yi, yq);
 `else
         output_sample(x.sum_i, x.sum_q, FINAL, (e <= iq_old_until) ? iq_before : iq_now, yi, yq);
@@ -1288,6 +1486,9 @@
 `ifdef SFB_ECO1
                             swap_change(data[1], tc, tc + SWAP_OLD_BEFORE - 1, tc + SWAP_NEW_FROM);
 `endif
+`ifdef SFB_ECO2
+                            format_change(data[2], tc, tc + FORMAT_OLD_BEFORE - 1, tc + FORMAT_NEW_FROM);
+`endif
                         end
                     end
                     R_CORE_FLAGS:
@@ -1823,6 +2024,14 @@
     endtask
 `endif
 
+`ifdef SFB_ECO2
+    // Enable with other CONTROL bits set by the same write
+    task automatic enable_with(logic [15:0] bits);
+        post_op(OP_ENABLE, 8'h00, bits);
+        op_sync();
+    endtask
+`endif
+
     task automatic program_iq(logic [15:0] gain, logic [15:0] phase, logic [15:0] dc_i, logic [15:0] dc_q);
         post_op(OP_WRITE, R_IQ_GAIN, gain, ST_DONE, 16'h0000, "IQ_GAIN");
         post_op(OP_WRITE, R_IQ_PHASE, phase, ST_DONE, 16'h0000, "IQ_PHASE");
@@ -1934,6 +2143,10 @@
         if ($value$plusargs("test=%s", text)) test_name = text;
         if ($value$plusargs("seed=%d", seed)) ;
         if ($value$plusargs("period_ns=%s", text)) core_period = text.atoreal();
+`ifdef SFB_ECO2
+        if ($value$plusargs("then=%s", text)) then_name = text;
+        if ($value$plusargs("then_seed=%d", then_seed)) ;
+`endif
         rng = new(longint'(seed));
         model = new(FINAL);
         init_tracks();
@@ -1959,6 +2172,11 @@
         ring_rst_n = 1'b1;
         note($sformatf("run %s, seed %0d, core clock %0.3f ns, ring clock %0.1f ns, revision %0d",
                        test_name, seed, core_period, ring_period, FINAL));
+`ifdef SFB_ECO2
+        if (then_name != "")
+            note($sformatf("part 1 of 2: %s, seed %0d, then %s, seed %0d from both resets",
+                           test_name, seed, then_name, then_seed));
+`endif
 
         fork
             forever #(core_period / 2.0) core_clk = ~core_clk & core_clock_run;
@@ -2025,8 +2243,106 @@
         note($sformatf("%0d samples taken, %0d dropped, %0d outputs, %0d truncated packets, %0d packets passed on",
                        n_taken, n_dropped, n_outputs, truncated, passed_on));
         if (bridge_followed > 0) note($sformatf("writes checked at edge A: %s", bridge_summary()));
+`ifdef SFB_ECO2
+        if (then_name != "") begin
+            end_first_part();
+            return;
+        end
+`endif
         end_run();
     endfunction
+`ifdef SFB_ECO2
+
+    // Close the first test of a combined run. Its counts start again from zero for the second.
+    function automatic void end_first_part();
+        $display("[%s] run %s seed %0d: %0d checks, %0d errors", now_ns(), test_name, seed, checks, errors);
+        note($sformatf("part 1 of 2 %s", (errors == 0) ? "passed" : "failed"));
+        first_name = test_name;
+        first_seed = seed;
+        first_errors = errors;
+        checks = 0;
+        errors = 0;
+        first_ended = 1'b1;
+    endfunction
+
+    // Start the second test as a new run would, with every reference and count at its
+    // initial value. The model keeps its coefficient words, because the coefficient RAM
+    // keeps them over both resets. The test itself then starts from both resets.
+    task automatic start_second_part();
+        ring_drain();
+        test_name = then_name;
+        seed = then_seed;
+        then_name = "";
+        rng = new(longint'(seed));
+        note($sformatf("part 2 of 2: %s, seed %0d", test_name, seed));
+
+        // Register and reset references
+        init_tracks();
+        last_core_sym3_edge = -100;
+        coef_read_ns = -1.0e9;
+        model.product_saturations = 0;
+        model.sum_saturations = 0;
+
+        // Source and ready references
+        src_q.delete();
+        src_gap_pct = 0;
+        src_decoys = 1'b0;
+        enable_to_ready_min = 1 << 30;
+        enable_to_ready_max = -1;
+        enables_seen = 0;
+        enable_to_ready_last = -1;
+        ready_rise_edge = -1;
+        first_take_after_enable = -1;
+        first_take_was_start = 1'b0;
+        early_start_seen = '{default: 1'b0};
+
+        // Swap and format counts
+        swapped_outputs = 0;
+        plain_outputs = 0;
+        order_sensitive = 0;
+        swap_seen_count = -1;
+        swap_seen_setting = 1'b0;
+        offset_outputs = 0;
+        twos_outputs = 0;
+        apply_pinned = 0;
+        bridge_followed = 0;
+        bridge_placed = 0;
+        bridge_offsets.delete();
+        bridge_phases.delete();
+        format_seen_count = -1;
+        format_seen_setting = 1'b0;
+
+        // Statistics and figures
+        n_taken = 0;
+        n_dropped = 0;
+        n_outputs = 0;
+        latency_min = 1 << 30;
+        latency_max = -1;
+        measure_on = 1'b0;
+        m_takes = 0;
+        m_first_take = -1;
+        m_last_take = -1;
+        m_first_take_ns = 0.0;
+        m_outs = 0;
+        m_first_out = -1;
+        m_last_out = -1;
+        m_last_out_ns = 0.0;
+        boundaries = 0;
+        prev_pos1 = -1;
+        prev_pos2 = -1;
+        saturated_outputs = 0;
+        direct_on = 1'b0;
+        direct_base = 0;
+        direct_i.delete();
+        direct_q.delete();
+        direct_checked = 0;
+
+        // Ring counts
+        idle_noise = 1'b1;
+        truncated = 0;
+        passed_on = 0;
+    endtask
+`endif
 
     // One process for each run, so that each compiles on its own
     initial begin
@@ -2037,11 +2353,20 @@
 `ifdef SFB_ECO1
             "iq_swap": ;
 `endif
+`ifdef SFB_ECO2
+            "offset_binary": ;
+`endif
             default: begin
                 fail($sformatf("unknown test '%s'", test_name));
                 end_run();
             end
         endcase
+`ifdef SFB_ECO2
+        if (then_name != "" && then_name != "offset_binary") begin
+            fail($sformatf("unknown test '%s' to run after %s", then_name, test_name));
+            end_run();
+        end
+`endif
     end
 
     initial begin wait (started); if (test_name == "workload") begin test_workload(); finish_run(); end end
@@ -2058,5 +2383,9 @@
 `ifdef SFB_ECO1
     initial begin wait (started); if (test_name == "iq_swap") begin test_iq_swap(); finish_run(); end end
 `endif
+`ifdef SFB_ECO2
+    initial begin wait (started); if (test_name == "offset_binary") begin test_offset_binary(); finish_run(); end end
+    initial begin wait (first_ended); start_second_part(); if (test_name == "offset_binary") begin test_offset_binary(); finish_run(); end end
+`endif
 
 endmodule
diff -ruN b/tb/limpet_sfb_tests.svh c/tb/limpet_sfb_tests.svh
--- b/tb/limpet_sfb_tests.svh
+++ c/tb/limpet_sfb_tests.svh
@@ -1095,3 +1095,273 @@
         disable_block();
     endtask
 `endif
+
+`ifdef SFB_ECO2
+    // Wait until the outputs have passed the window of the last change of the format, then check
+    // that the change fell between two consecutive outputs at one edge A
+    task automatic check_format_change(string what);
+        string edges = "";
+        while (core_edge < format_ref_edge + APPLY_LAST + SWAP_STAGES + 4) @(posedge core_clk);
+        @(negedge core_clk);
+        checks++;
+        if (format_first_new < 0 || format_last_old < 0) begin
+            fail($sformatf("%s: the change to %s was not seen at the outputs", what, format_name(format_now)));
+            return;
+        end
+        for (int k = 0; k <= APPLY_LAST - APPLY_FIRST; k++)
+            if (apply_fit[k]) edges = {edges, $sformatf(" +%0d", APPLY_FIRST + k)};
+        note($sformatf("%s: last output in %s at +%0d, first in %s at +%0d core cycles from symbol 3, edge A at%s by the outputs, %s",
+                       what, format_name(format_before), format_last_old - format_ref_edge, format_name(format_now),
+                       format_first_new - format_ref_edge, edges,
+                       (format_edge_a >= 0) ? $sformatf("at +%0d by the clocks", format_edge_a - format_ref_edge) : "not placed by the clocks"));
+        check_value($sformatf("%s: outputs from the last old to the first new format", what),
+                    format_first_new_count - format_last_old_count, 1);
+        if ($countones(apply_fit) == 1) apply_pinned++;
+    endtask
+
+    // Stream and check that the outputs leave in one format
+    task automatic stream_format(int frames, bit offset, string what);
+        int counted = offset ? offset_outputs : twos_outputs;
+        for (int f = 0; f < frames; f++) push_frame();
+        source_drain();
+        outputs_drain();
+        require($sformatf("%s: outputs in %s", what, format_name(offset)),
+                (offset ? offset_outputs : twos_outputs) - counted, frames * 250);
+    endtask
+
+    task automatic check_outputs_zero(string what);
+        check_value($sformatf("%s: out_i", what), out_i, 0);
+        check_value($sformatf("%s: out_q", what), out_q, 0);
+    endtask
+
+    // Change the format with a CONTROL write while streaming, mostly together with IQ_SWAP
+    task automatic change_format(inout logic [15:0] value, input string how);
+        logic [15:0] next = value ^ 16'h0004 ^ (rng.chance(70) ? 16'h0002 : 16'h0000);
+        string what = $sformatf("write of 0x%h after 0x%h %s", next, value, how);
+        core_cycles(rng.range(0, 160));
+        write_expect(R_CONTROL, next, ST_DONE, what);
+        check_format_change(what);
+        if (next[1] != value[1]) check_swap_change(what);
+        value = next;
+    endtask
+
+    // Offset binary: probe, read-back, changes while disabled, clearing and streaming, both resets
+    task automatic test_offset_binary();
+        int          placed_before;
+        int          id;
+        int          counted;
+        longint      taken_before;
+        longint      outputs_before;
+        longint      dropped_before;
+        logic [15:0] value;
+
+        power_up(400.0);
+        core_cycles(300);
+
+        note("feature probe while disabled, with the coefficients stale");
+        read_expect(R_ID, ID_VALUE, 16'hFFFF, "ID");
+        read_expect(R_CONTROL, 16'h0000, 16'hFFFF, "CONTROL at reset");
+        write_expect(R_CONTROL, 16'h0004, ST_DONE, "OFFSET_BINARY probe with COEF_STALE set");
+        read_expect(R_CONTROL, 16'h0004, 16'hFFFF, "CONTROL after the probe");
+        read_expect(R_ID, ID_VALUE, 16'hFFFF, "ID after the probe");
+        ring_cycles(6);
+        read_expect(R_STATUS, 16'h0010, 16'h003F, "STATUS after the probe");
+        check_outputs_zero("outputs after the probe");
+        write_expect(R_CONTROL, 16'h0005, ST_COEF, "ENABLE and OFFSET_BINARY with COEF_STALE set");
+        read_expect(R_CONTROL, 16'h0004, 16'hFFFF, "CONTROL after the refused write");
+        write_expect(R_RING_FLAGS, 16'h0004, ST_DONE, "COEF_ERROR clear");
+        write_expect(R_CONTROL, 16'hFFFC, ST_DONE, "CONTROL with ENABLE and IQ_SWAP low");
+        read_expect(R_CONTROL, 16'h0004, 16'hFFFF, "CONTROL bits 15:3");
+        write_expect(R_CONTROL, 16'h0006, ST_DONE, "OFFSET_BINARY and IQ_SWAP while disabled");
+        read_expect(R_CONTROL, 16'h0006, 16'hFFFF, "CONTROL with both bits");
+        write_expect(R_CONTROL, 16'h0000, ST_DONE, "probe undone");
+        read_expect(R_CONTROL, 16'h0000, 16'hFFFF, "CONTROL after the probe is undone");
+
+        load_coefficients(TAPS_LOWPASS);
+
+        note("OFFSET_BINARY set while disabled, then a stream");
+        write_expect(R_CONTROL, 16'h0004, ST_DONE, "OFFSET_BINARY while disabled");
+        core_cycles(100);
+        check_outputs_zero("outputs with OFFSET_BINARY set before the first sample");
+        read_expect(R_CONTROL, 16'h0004, 16'hFFFF, "CONTROL with OFFSET_BINARY alone");
+        read_expect(R_STATUS, 16'h0000, 16'h0007, "STATUS with OFFSET_BINARY alone");
+        enable_with(16'h0004);
+        read_expect(R_CONTROL, 16'h0005, 16'hFFFF, "CONTROL after the enable");
+        stream_format(3, 1'b1, "stream after OFFSET_BINARY set while disabled");
+
+        note("format changed while streaming, with IQ_SWAP changed by most of the writes");
+        placed_before = bridge_placed;
+        taken_before = n_taken;
+        outputs_before = n_outputs;
+        dropped_before = n_dropped;
+        value = 16'h0005;
+        for (int f = 0; f < 10; f++) push_frame();
+        core_cycles(200);
+        write_expect(R_CORE_FLAGS, 16'h0003, ST_DONE, "UNDERFLOW clear from the pause before the stream");
+        for (int k = 0; k < 12; k++) begin
+            change_format(value, "while streaming");
+            ring_cycles(4);
+            read_expect(R_STATUS, 16'h0005, 16'h0007, "STATUS after the write");
+
+            // Bits 2 and 1 of another core-owned register must leave the core's bits alone
+            write_expect(R_CORE_FLAGS, value ^ 16'h0007, ST_DONE, "CORE_FLAGS with the other bits 2 and 1");
+            core_cycles(APPLY_LAST + SWAP_STAGES + 20);
+            read_expect(R_CONTROL, value, 16'hFFFF, "CONTROL after the write");
+        end
+        read_expect(R_CORE_FLAGS, 16'h0000, 16'h0003, "CORE_FLAGS while the format changed");
+
+        // Gaps in the source move the outputs against the edge that applies a write
+        note("format changed while the source pauses at random");
+        for (int f = 0; f < 3; f++) push_frame();
+        src_gap_pct = 40;
+        for (int k = 0; k < 12; k++) change_format(value, "with gaps in the source");
+        src_gap_pct = 0;
+        check_value("source still running after the changes", src_q.size() > 256, 1);
+        require("writes whose edge A the outputs fix to one core cycle", apply_pinned, 8);
+        require("format changes while streaming with edge A placed", bridge_placed - placed_before, 20);
+
+        note("0x0004 written while streaming disables the block in offset binary");
+        if (value != 16'h0005) begin
+            write_expect(R_CONTROL, 16'h0005, ST_DONE, "OFFSET_BINARY alone while streaming");
+            if (value[2] != 1'b1) check_format_change("OFFSET_BINARY alone while streaming");
+            if (value[1] != 1'b0) check_swap_change("OFFSET_BINARY alone while streaming");
+        end
+        counted = offset_outputs;
+        write_expect(R_CONTROL, 16'h0004, ST_DONE, "disable with OFFSET_BINARY kept");
+        core_cycles(20);
+        outputs_drain();
+        require("outputs in flight at the disable in offset binary", offset_outputs - counted, 1);
+        check_value("samples dropped while the format changed", n_dropped - dropped_before, 0);
+        check_value("outputs of the samples taken while the format changed", n_outputs - outputs_before,
+                    n_taken - taken_before);
+        src_q.delete();
+        ring_cycles(4);
+        read_expect(R_STATUS, 16'h0000, 16'h0007, "STATUS after 0x0004 while streaming");
+        read_expect(R_CONTROL, 16'h0004, 16'hFFFF, "CONTROL after 0x0004 while streaming");
+
+        note("OFFSET_BINARY cleared by the enable and set again during the clear");
+        write_expect(R_CONTROL, 16'h0001, ST_DONE, "ENABLE without OFFSET_BINARY");
+        write_expect(R_CONTROL, 16'h0005, ST_DONE, "OFFSET_BINARY during the clear");
+        read_expect(R_STATUS, 16'h0003, 16'h0007, "STATUS during the clear");
+        read_expect(R_CONTROL, 16'h0005, 16'hFFFF, "CONTROL during the clear");
+        for (int n = 0; n < 400 && rs == RS_WAIT; n++) @(posedge core_clk);
+        if (rs != RS_ON) fail("block did not become ready after the enable");
+        stream_format(2, 1'b1, "stream after OFFSET_BINARY set during the clear");
+
+        note("ring reset while streaming in offset binary, then a read of CONTROL at the first symbol");
+        for (int f = 0; f < 4; f++) push_frame();
+        core_cycles(300 + rng.range(0, 200));
+        ring_drain();
+        counted = offset_outputs;
+        ring_reset_first_symbol(160.0 + real'(rng.range(0, 80)));
+        id = queue_read(R_CONTROL);
+        wait_packet(id);
+        src_q.delete();
+        outputs_drain();
+        require("outputs after the ring reset in offset binary", offset_outputs - counted, 4);
+        check_read("CONTROL read at the first symbol after the ring reset", R_CONTROL, pkt_value[id], 16'h0000, 16'hFFFF);
+        core_cycles(200);
+        read_expect(R_CONTROL, 16'h0000, 16'hFFFF, "CONTROL while the core keeps offset binary");
+        rewrite_word(511);
+        enable_block();
+        read_expect(R_CONTROL, 16'h0001, 16'hFFFF, "CONTROL after the enable");
+        stream_format(1, 1'b0, "stream after the enable with 0x0001");
+
+        note("ring reset while disabled in offset binary, then an enable with 0x0005");
+        write_expect(R_CONTROL, 16'h0004, ST_DONE, "disable with OFFSET_BINARY set");
+        outputs_drain();
+        ring_drain();
+        ring_reset_first_symbol(160.0 + real'(rng.range(0, 80)));
+        id = queue_read(R_CONTROL);
+        wait_packet(id);
+        check_read("CONTROL read at the first symbol after the ring reset", R_CONTROL, pkt_value[id], 16'h0000, 16'hFFFF);
+        rewrite_word(511);
+        enable_with(16'h0004);
+        stream_format(1, 1'b1, "stream after the enable with 0x0005");
+
+        note("core reset while streaming in offset binary, with reads as it starts and as it ends");
+        for (int f = 0; f < 4; f++) push_frame();
+        core_cycles(300 + rng.range(0, 200));
+        ring_drain();
+        id = queue_read(R_CONTROL);
+        wait_symbol(id, 1);
+
+        // Assert the reset just after a falling core edge, so that no sample is taken in the
+        // half cycle before the reset and the source can be emptied at once
+        @(negedge core_clk);
+        #1;
+        core_reset_assert();
+        src_q.delete();
+        wait_packet(id);
+        check_read("CONTROL read before the ring sees the core reset", R_CONTROL, pkt_value[id], 16'h0005, 16'hFFFF);
+        #(200.0 + real'(rng.range(0, 80)));
+        id = queue_read(R_CONTROL);
+        wait_symbol(id, 1);
+        #5;
+        core_reset_release();
+        wait_packet(id);
+        check_read("CONTROL read in the first ring cycle after the core reset", R_CONTROL, pkt_value[id], 16'h0000, 16'hFFFF);
+        check_outputs_zero("outputs after the core reset");
+        core_cycles(300);
+        write_expect(R_CONTROL, 16'h0004, ST_DONE, "OFFSET_BINARY after the core reset");
+        core_cycles(100);
+        check_outputs_zero("outputs with OFFSET_BINARY set after the core reset");
+        rewrite_word(511);
+        enable_with(16'h0004);
+        stream_format(2, 1'b1, "stream after the core reset");
+
+        note("core reset while disabled in offset binary, then a write in the first ring cycle after it");
+        write_expect(R_CONTROL, 16'h0004, ST_DONE, "disable with OFFSET_BINARY kept");
+        outputs_drain();
+        core_reset_assert();
+        #(200.0 + real'(rng.range(0, 80)));
+        read_expect(R_CONTROL, 16'h0000, 16'hFFFF, "CONTROL during the core reset");
+        id = queue_write(R_CONTROL, 16'h0004);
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
+        stream_format(2, 1'b0, "stream after the core reset while disabled");
+
+        if (!FINAL) begin
+            note("the correction with OFFSET_BINARY exists in the final revision only, and is skipped here");
+            disable_block();
+            return;
+        end
+
+        note("correction away from its reset values, in both formats and both swap settings");
+        disable_block();
+        begin
+            logic [15:0] values [4];
+            logic [7:0] regs [4] = '{R_IQ_GAIN, R_IQ_PHASE, R_IQ_DC_I, R_IQ_DC_Q};
+            values[0] = 16'(16384 + (rng.chance(50) ? 1 : -1) * rng.range(1500, 5000));
+            values[1] = 16'((rng.chance(50) ? 1 : -1) * rng.range(800, 3000));
+            values[2] = 16'((rng.chance(50) ? 1 : -1) * rng.range(300, 3000));
+            values[3] = 16'((rng.chance(50) ? 1 : -1) * rng.range(300, 3000));
+            program_iq(values[0], values[1], values[2], values[3]);
+            enable_with(16'h0004);
+            stream_format(2, 1'b1, "corrected stream in offset binary");
+            value = 16'h0005;
+            for (int f = 0; f < 8; f++) push_frame();
+            core_cycles(200 + rng.range(0, 200));
+            for (int k = 0; k < 6; k++) begin
+                change_format(value, "while corrected");
+                if (k == 2) begin
+                    values[3] = 16'((rng.chance(50) ? 1 : -1) * rng.range(300, 3000)) | 16'h0004;
+                    write_expect(R_IQ_DC_Q, values[3], ST_DONE, "IQ_DC_Q with bit 2 set");
+                end
+            end
+            source_drain();
+            outputs_drain();
+            foreach (regs[k]) read_expect(regs[k], values[k], 16'hFFFF, "I/Q register after the CONTROL writes");
+            read_expect(R_CONTROL, value, 16'hFFFF, "CONTROL after the writes while corrected");
+        end
+        disable_block();
+    endtask
+`endif
diff -ruN b/tb/sfb_model.sv c/tb/sfb_model.sv
--- b/tb/sfb_model.sv
+++ c/tb/sfb_model.sv
@@ -81,6 +81,18 @@
     endfunction
 `endif
 
+`ifdef SFB_ECO2
+    // Port code of a rounded sample, with bit 13 inverted for offset binary
+    function automatic logic [13:0] port_code(int y, bit offset);
+        return 14'(y) ^ {offset, 13'd0};
+    endfunction
+
+    // Value of a port code read back as two's complement
+    function automatic int code_value(logic [13:0] code);
+        return int'($signed(code));
+    endfunction
+`endif
+
     class sfb_model;
         bit final_rev;
         logic [31:0] coef [WORDS];
