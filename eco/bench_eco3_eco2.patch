diff -ruN b/tb/limpet_sfb_tests.svh c/tb/limpet_sfb_tests.svh
--- b/tb/limpet_sfb_tests.svh
+++ c/tb/limpet_sfb_tests.svh
@@ -1309,7 +1309,7 @@
         core_reset_assert();
         src_q.delete();
         wait_packet(id);
-        check_read("CONTROL read before the ring sees the core reset", R_CONTROL, pkt_value[id], 16'h0005, 16'hFFFF);
+        check_read("CONTROL read from the first ring edge after the core reset", R_CONTROL, pkt_value[id], 16'h0000, 16'hFFFF);
         #(200.0 + real'(rng.range(0, 80)));
         id = queue_read(R_CONTROL);
         wait_symbol(id, 1);
@@ -1329,7 +1329,14 @@
         note("core reset while disabled in offset binary, then a write in the first ring cycle after it");
         write_expect(R_CONTROL, 16'h0004, ST_DONE, "disable with OFFSET_BINARY kept");
         outputs_drain();
+
+        // Assert the reset in the ring cycle that takes the value of a read, before the ring clears its copy
+        id = queue_read(R_CONTROL);
+        wait_symbol(id, 2);
+        #5;
         core_reset_assert();
+        wait_packet(id);
+        check_read("CONTROL read in the ring cycle of the core reset", R_CONTROL, pkt_value[id], 16'h0004, 16'hFFFF);
         #(200.0 + real'(rng.range(0, 80)));
         read_expect(R_CONTROL, 16'h0000, 16'hFFFF, "CONTROL during the core reset");
         id = queue_write(R_CONTROL, 16'h0004);
