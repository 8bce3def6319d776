// Limpet-SFB testbench runs

`include "limpet_sfb_probe_cases.svh"
`include "limpet_sfb_reset_cases.svh"

    // Sustained full-rate stream of random data, with the figures
    task automatic test_workload();
        power_up(reset_ns + 6.0 * ring_period);
        core_cycles(300);
        check_power_up_registers();
        load_coefficients(TAPS_LOWPASS);
        if (FINAL)
            program_iq(16'(16384 + rng.range(-2048, 2048)), 16'(rng.range(-1024, 1024)),
                       16'(rng.range(-512, 512)), 16'(rng.range(-512, 512)));
        enable_block();
        core_cycles(20);
        read_expect(R_CORE_FLAGS, 16'h0000, 16'hFFFF, "no UNDERFLOW while waiting for the first start");

        note("streaming 12 frames of random data at full rate");
        start_measure();
        for (int f = 0; f < 12; f++) push_frame();
        source_drain();
        outputs_drain();
        measure_on = 1'b0;
        print_figures();
        require("frame boundaries checked at positions 254, 255 and 0", boundaries, 9);

        read_expect(R_STATUS, 16'h0005, 16'h003F, "STATUS while streaming");
        read_expect(R_CORE_FLAGS, 16'h0002, 16'h0003, "CORE_FLAGS after the stream ran dry");
        disable_block();
        ring_cycles(8);
        read_expect(R_STATUS, 16'h0000, 16'h003F, "STATUS after the disable");
    endtask

    // Impulses whose eight taps show in the following frames, checked against the tap file
    task automatic test_impulse();
        int frame_of[$];
        int pos_of[$];
        logic [15:0] i_of[$];
        logic [15:0] q_of[$];
        int frames = 17;

        power_up(reset_ns + 6.0 * ring_period);
        load_coefficients(TAPS_DISTINCT);
        enable_block();

        frame_of = '{0, 2, 3, 4, 5, 8};
        pos_of = '{37, 254, 255, 0, 200, 1};
        i_of = '{16'h8000, 16'h7FFF, 16'h8000, 16'h1234, 16'h8000, 16'h7FFF};
        q_of = '{16'h7FFF, 16'h8000, 16'h4000, 16'h8000, 16'h8000, 16'h7FFF};

        direct_i.delete();
        direct_q.delete();
        foreach (frame_of[k])
            for (int t = 0; t < 8; t++) begin
                longint index = longint'(frame_of[k] + t) * 256 + pos_of[k];
                int h = file_tap(pos_of[k] + 256 * t);
                direct_i[index] = out14(product(h, signed16(i_of[k])));
                direct_q[index] = out14(product(h, signed16(q_of[k])));
            end

        note($sformatf("%0d frames of zeros with %0d impulses", frames, frame_of.size()));
        for (int f = 0; f < frames; f++)
            for (int n = 0; n < 256; n++) begin
                logic [15:0] xi = 16'h0000;
                logic [15:0] xq = 16'h0000;
                foreach (frame_of[k])
                    if (frame_of[k] == f && pos_of[k] == n) begin
                        xi = i_of[k];
                        xq = q_of[k];
                    end
                push_sample(n == 0, xi, xq);
            end
        direct_base = n_outputs;
        direct_checked = 0;
        direct_on = 1'b1;
        start_measure();
        source_drain();
        outputs_drain();
        direct_on = 1'b0;
        measure_on = 1'b0;
        require("impulse taps checked against the tap file", direct_checked, 8 * frame_of.size());
        require("frame boundaries checked at positions 254, 255 and 0", boundaries, 9);
        disable_block();
    endtask

    // Frame table: drops before the first start, runts, early starts at every position, missing start
    task automatic test_framing();
        int lengths[$];
        int covered = 0;
        longint dropped_before;

        power_up(reset_ns + 6.0 * ring_period);
        load_coefficients(TAPS_LOWPASS);
        enable_block();

        note("samples before the first start are dropped without a flag");
        dropped_before = n_dropped;
        push_frame(255, D_RANDOM, 250);
        push_frame();
        source_drain();
        outputs_drain();
        check_value("samples dropped before the first start", n_dropped - dropped_before, 6);
        read_expect(R_CORE_FLAGS, 16'h0000, 16'h0001, "FRAMING after samples before the first start");

        note("runts of 1, 2 and 3 samples");
        push_frame(0);
        push_frame(1);
        push_frame(2);
        push_frame();

        // Chains of one- and two-sample frames update one position every two cycles
        for (int k = 0; k < 20; k++) push_frame(0);
        for (int k = 0; k < 12; k++) push_frame(k % 2);
        push_frame();
        source_drain();
        outputs_drain();
        read_expect(R_CORE_FLAGS, 16'h0001, 16'h0001, "FRAMING after the runts");
        write_expect(R_CORE_FLAGS, 16'h0001, ST_DONE, "FRAMING clear");
        ring_cycles(6);
        read_expect(R_CORE_FLAGS, 16'h0000, 16'h0001, "FRAMING after its clear");

        note("an in_start at every position from 4 to 255");
        for (int n = 4; n < 256; n++) lengths.push_back(n);
        for (int k = lengths.size() - 1; k > 0; k--) begin
            int j = rng.range(0, k);
            int swap = lengths[k];
            lengths[k] = lengths[j];
            lengths[j] = swap;
        end
        foreach (lengths[k]) begin
            push_frame(lengths[k] - 1);
            if (k % 24 == 23) push_frame();
        end
        push_frame();

        source_drain();
        outputs_drain();
        write_expect(R_CORE_FLAGS, 16'h0001, ST_DONE, "FRAMING clear");
        ring_cycles(6);
        read_expect(R_CORE_FLAGS, 16'h0000, 16'h0001, "FRAMING before the missing start");

        note("missing start after 256 samples");
        push_frame();
        for (int n = 0; n < 9; n++) push_sample(1'b0, rng.word(), rng.word());
        push_frame();
        push_frame();
        source_drain();
        outputs_drain();
        read_expect(R_CORE_FLAGS, 16'h0001, 16'h0001, "FRAMING after the missing start");

        for (int n = 1; n < 256; n++) if (early_start_seen[n]) covered++;
        require("positions that saw an early start", covered, 255);
        probe_sparse_runts();
        disable_block();
    endtask

    // Enable and disable in every order the specification names
    task automatic test_enable();
        longint dropped_before;

        power_up(reset_ns + 6.0 * ring_period);
        load_coefficients(TAPS_LOWPASS);

        note("enable while the source is in mid-frame");
        push_frame(255, D_RANDOM, 137);
        push_frame();
        push_frame();
        dropped_before = n_dropped;
        enable_block();
        source_drain();
        outputs_drain();
        check_value("samples dropped before the first start", n_dropped - dropped_before, 119);
        read_expect(R_CORE_FLAGS, 16'h0000, 16'h0001, "FRAMING after joining in mid-frame");

        note("disable at position 100, then a new enable");
        push_frame();
        push_frame(100);
        source_drain();
        outputs_drain();
        disable_block();
        read_expect(R_STATUS, 16'h0000, 16'h0007, "STATUS after the disable");
        push_frame(255, D_RANDOM, 101);
        push_frame();
        push_frame();
        enable_block();
        source_drain();
        outputs_drain();

        note("in_start on the first ready cycle after the clear");
        disable_block();
        push_frame();
        push_frame();
        enable_block();
        check_value("first sample taken one edge after in_ready rose", first_take_after_enable - ready_rise_edge, 1);
        check_value("first sample taken is a frame start", first_take_was_start, 1);
        source_drain();
        outputs_drain();

        note("ENABLE written again while streaming");
        for (int f = 0; f < 3; f++) push_frame();
        core_cycles(300);
        write_expect(R_CONTROL, 16'h0001, ST_DONE, "ENABLE while enabled");
        source_drain();
        outputs_drain();

        note("enable during the clear restarts it");
        disable_block();
        write_expect(R_CONTROL, 16'h0001, ST_DONE, "ENABLE");
        ring_cycles(8);
        read_expect(R_STATUS, 16'h0003, 16'h003F, "STATUS during the clear");
        write_expect(R_CONTROL, 16'h0000, ST_DONE, "disable during the clear");
        write_expect(R_CONTROL, 16'h0001, ST_DONE, "ENABLE during the clear");
        for (int n = 0; n < 400 && rs == RS_WAIT; n++) @(posedge core_clk);
        if (rs != RS_ON) fail("block did not become ready after the second enable");
        push_frame();
        push_frame();
        source_drain();
        outputs_drain();

        note("coefficient access while enabled");
        write_expect(R_COEF_ADDR, 16'h0123, ST_DONE, "COEF_ADDR");
        write_expect(R_COEF_WDATA_HI, 16'h5555, ST_COEF, "COEF_WDATA_HI while enabled");
        write_expect(R_COEF_READ, 16'h0000, ST_COEF, "COEF_READ while enabled");
        read_expect(R_COEF_ADDR, 16'h0123, 16'hFFFF, "COEF_ADDR after refused writes");
        read_expect(R_RING_FLAGS, 16'h0004, 16'h0007, "COEF_ERROR");
        write_expect(R_RING_FLAGS, 16'h0004, ST_DONE, "COEF_ERROR clear");
        read_expect(R_RING_FLAGS, 16'h0000, 16'h0007, "RING_FLAGS after the clear");

        note("disable while samples flow");
        for (int f = 0; f < 3; f++) push_frame();
        core_cycles(200 + rng.range(0, 300));
        write_expect(R_CONTROL, 16'h0000, ST_DONE, "disable in mid-stream");
        core_cycles(20);
        outputs_drain();
        enable_block();
        source_drain();
        outputs_drain();
        disable_block();
        require("enables with in_ready in its window", enables_seen, 5);
        note($sformatf("enable to in_ready: %0d to %0d core cycles", enable_to_ready_min, enable_to_ready_max));
    endtask

    // Gaps in in_valid, decoys while in_ready is low, and the UNDERFLOW flag
    task automatic test_stalls();
        power_up(reset_ns + 6.0 * ring_period);
        load_coefficients(TAPS_LOWPASS);
        enable_block();

        note("random gaps and decoys");
        src_gap_pct = 35;
        src_decoys = 1'b1;
        for (int f = 0; f < 4; f++) push_frame();
        core_cycles(900);
        read_expect(R_CORE_FLAGS, 16'h0002, 16'h0002, "UNDERFLOW during gaps");
        write_expect(R_CORE_FLAGS, 16'h0002, ST_DONE, "UNDERFLOW clear during gaps");
        source_drain();

        note("continuous flow after a clear of UNDERFLOW");
        src_gap_pct = 0;
        for (int f = 0; f < 3; f++) push_frame();
        core_cycles(100);
        write_expect(R_CORE_FLAGS, 16'h0002, ST_DONE, "UNDERFLOW clear");
        ring_cycles(8);
        read_expect(R_CORE_FLAGS, 16'h0000, 16'h0002, "UNDERFLOW while the flow is continuous");
        source_drain();

        note("bursts and a long pause in mid-frame");
        src_gap_pct = 80;
        push_frame();
        push_frame(120);
        source_drain();
        core_cycles(300);
        src_gap_pct = 10;
        push_frame(255, D_RANDOM, 121);
        for (int f = 0; f < 3; f++) push_frame();
        source_drain();
        outputs_drain();
        read_expect(R_CORE_FLAGS, 16'h0002, 16'h0003, "UNDERFLOW after the pause");
        src_decoys = 1'b0;
        disable_block();
    endtask

    // Full-scale taps and samples: product, sum, output and correction saturation
    task automatic test_saturation();
        power_up(reset_ns + 6.0 * ring_period);
        load_coefficients(TAPS_FULLSCALE);
        enable_block();

        note("full-scale samples against full-scale taps");
        for (int f = 0; f < 9; f++) push_frame(255, D_EXTREME);
        for (int n = 0; n < 256; n++) push_sample(n == 0, 16'h8000, 16'h8000);
        push_frame(255, D_RANDOM);
        source_drain();
        outputs_drain();
        require("products saturated (-1 times -1)", model.product_saturations, 1);
        require("sums saturated", model.sum_saturations, 100);
        require("outputs at full scale", saturated_outputs, 100);

        if (FINAL) begin
            note("correction at its extremes");
            disable_block();
            program_iq(16'h7FFF, 16'h8000, 16'h7FFF, 16'h8000);
            enable_block();
            for (int f = 0; f < 2; f++) push_frame(255, D_EXTREME);
            source_drain();
            outputs_drain();
            disable_block();
            program_iq(16'h8000, 16'h7FFF, 16'h8000, 16'h7FFF);
            enable_block();
            for (int f = 0; f < 2; f++) push_frame(255, D_EXTREME);
            source_drain();
            outputs_drain();
        end
        disable_block();
    endtask

    // Register ring: map, pass-through, truncation, spacing, load and read-back
    task automatic test_ring();
        int status;
        int id;
        int id2;
        logic [15:0] value;
        int words[$];
        logic [7:0] unmapped[$];
        int hops [6] = '{1, 2, 5, 31, 62, 63};

        power_up(reset_ns + 3.5 * ring_period);
        core_cycles(300);
        check_power_up_registers();

        note("unmapped and read-only addresses");
        unmapped = '{8'h0B, 8'h0C, 8'h0F, 8'h14, 8'h3F, 8'h80, 8'hFF};
        if (!FINAL) for (int k = 0; k < 4; k++) unmapped.push_back(R_IQ_GAIN + 8'(k));
        foreach (unmapped[k]) begin
            write_expect(unmapped[k], rng.word(), ST_IGNORED, "unmapped address");
            read_expect(unmapped[k], 16'h0000, 16'hFFFF, "unmapped address");
        end
        write_expect(R_ID, 16'h1234, ST_IGNORED, "ID");
        write_expect(R_STATUS, 16'hFFFF, ST_IGNORED, "STATUS");
        write_expect(R_COEF_RDATA_LO, 16'hFFFF, ST_IGNORED, "COEF_RDATA_LO");
        write_expect(R_COEF_RDATA_HI, 16'hFFFF, ST_IGNORED, "COEF_RDATA_HI");
        read_expect(R_ID, ID_VALUE, 16'hFFFF, "ID after a write");
        read_expect(R_COEF_READ, 16'h0000, 16'hFFFF, "COEF_READ");
        read_expect(R_RING_FLAGS, 16'h0000, 16'hFFFF, "RING_FLAGS after ignored writes");

        note("unused bits read zero");
        write_expect(R_COEF_ADDR, 16'hFFFF, ST_DONE, "COEF_ADDR");
        read_expect(R_COEF_ADDR, 16'h01FF, 16'hFFFF, "COEF_ADDR bits 15:9");
        write_expect(R_COEF_ADDR, 16'h0000, ST_DONE, "COEF_ADDR");
        write_expect(R_CONTROL, 16'hFFFE, ST_DONE, "CONTROL with ENABLE low");
        read_expect(R_CONTROL, 16'h0000, 16'hFFFF, "CONTROL bits 15:1");
        write_expect(R_RING_FLAGS, 16'hFFFF, ST_DONE, "RING_FLAGS");
        read_expect(R_RING_FLAGS, 16'h0000, 16'hFFFF, "RING_FLAGS");

        note("ENABLE refused while COEF_STALE");
        write_expect(R_CONTROL, 16'h0001, ST_COEF, "ENABLE with stale coefficients");
        read_expect(R_CONTROL, 16'h0000, 16'hFFFF, "CONTROL after the refused enable");
        read_expect(R_RING_FLAGS, 16'h0004, 16'hFFFF, "COEF_ERROR");
        write_expect(R_RING_FLAGS, 16'h0007, ST_DONE, "RING_FLAGS clear");
        read_expect(R_RING_FLAGS, 16'h0000, 16'hFFFF, "RING_FLAGS after the clear");
        ring_cycles(6);
        read_expect(R_STATUS, 16'h0010, 16'h003F, "STATUS after the refused enable");

        note("packets for other nodes are passed on with the hop count less one");
        write_expect(R_COEF_WDATA_LO, 16'h1357, ST_DONE, "COEF_WDATA_LO");
        foreach (hops[k]) begin
            void'(queue_write(R_COEF_WDATA_LO, rng.word(), hops[k]));
            void'(queue_read(R_COEF_WDATA_LO, hops[k]));
            void'(queue_write(R_CONTROL, 16'h0001, hops[k]));
        end
        ring_drain();
        read_expect(R_COEF_WDATA_LO, 16'h1357, 16'hFFFF, "COEF_WDATA_LO after packets for other nodes");
        read_expect(R_CONTROL, 16'h0000, 16'hFFFF, "CONTROL after packets for other nodes");

        note("responses, idles and stray symbols are passed on unchanged");
        for (int k = 0; k < 6; k++) begin
            queue_symbol(1'b1, (k % 2) ? 8'hC1 : 8'hC0);
            queue_symbol(1'b0, rng.word());
            queue_symbol(1'b0, rng.word());
            queue_symbol(1'b0, rng.word());
            queue_symbol(1'b1, {2'b11, 6'(rng.next())});
            queue_symbol(1'b0, rng.word());
            queue_symbol(1'b1, {2'b00, 6'(rng.next())});
            queue_symbol(1'b0, rng.word());
            queue_symbol(1'b0, rng.word());
            queue_symbol(1'b0, rng.word());
            queue_symbol(1'b0, rng.word());
            queue_symbol(1'b0, rng.word());
        end
        // A complete packet is followed by a stray symbol
        void'(queue_write(R_COEF_WDATA_LO, 16'h2468));
        queue_symbol(1'b0, 8'h01);
        queue_symbol(1'b0, 8'h55);
        void'(queue_read(R_COEF_WDATA_LO));
        ring_drain();
        read_expect(R_COEF_WDATA_LO, 16'h2468, 16'hFFFF, "COEF_WDATA_LO after back-to-back packets");

        note("truncated packets are discarded without a write");
        for (int cut = 1; cut <= 3; cut++) begin
            logic [7:0] symbols [4];
            symbols = '{8'h40, R_COEF_WDATA_LO, 8'hAA, 8'h55};
            for (int k = 0; k < cut; k++) queue_symbol(k == 0, symbols[k]);
            queue_idles(2);
            symbols = '{8'h43, R_COEF_WDATA_LO, 8'hAA, 8'h55};
            for (int k = 0; k < cut; k++) queue_symbol(k == 0, symbols[k]);
            void'(queue_read(R_COEF_WDATA_LO));
            symbols = '{8'h80, R_COEF_WDATA_LO, 8'h00, 8'h00};
            for (int k = 0; k < cut; k++) queue_symbol(k == 0, symbols[k]);
            symbols = '{8'h40, R_COEF_ADDR, 8'h77, 8'h01};
            for (int k = 0; k < cut; k++) queue_symbol(k == 0, symbols[k]);
            queue_symbol(1'b1, 8'hC1);
            queue_symbol(1'b0, 8'h00);
            queue_symbol(1'b0, 8'h00);
            queue_symbol(1'b0, 8'h00);
        end
        ring_drain();
        read_expect(R_COEF_WDATA_LO, 16'h2468, 16'hFFFF, "COEF_WDATA_LO after truncated writes");
        read_expect(R_COEF_ADDR, 16'h0000, 16'hFFFF, "COEF_ADDR after truncated writes");

        note("core-owned writes at and below the bridge spacing");
        for (int gap = 0; gap <= busy_most - 3; gap++) begin
            bridge_spacing();
            id = queue_write(R_CORE_FLAGS, 16'h0000);
            queue_idles(gap);
            id2 = queue_write(R_CORE_FLAGS, 16'h0000);
            ring_drain();
            check_value($sformatf("first of two writes %0d cycles apart", gap + 4), pkt_status[id], ST_DONE);
            if (gap + 4 < busy_least)
                check_value($sformatf("second of two writes %0d cycles apart", gap + 4), pkt_status[id2], ST_OVERRUN);
            else if (gap + 4 > busy_most)
                check_value($sformatf("second of two writes %0d cycles apart", gap + 4), pkt_status[id2], ST_DONE);
            else
                note($sformatf("writes %0d cycles apart: status %0d", gap + 4, pkt_status[id2]));
            read_expect(R_RING_FLAGS, {14'd0, pkt_status[id2] == ST_OVERRUN, 1'b0}, 16'hFFFF, "OVERRUN");
            write_expect(R_RING_FLAGS, 16'h0002, ST_DONE, "OVERRUN clear");
        end

        note("a refused write does not extend the busy time");
        bridge_spacing();
        id = queue_write(R_CORE_FLAGS, 16'h0000);
        id2 = queue_write(R_CORE_FLAGS, 16'h0000);
        queue_idles(busy_most - 7);
        void'(queue_write(R_CORE_FLAGS, 16'h0000));
        ring_drain();
        check_value($sformatf("write after a refused one, %0d cycles after the accepted one", busy_most + 1),
                    pkt_status[next_id - 1], ST_DONE);
        write_expect(R_RING_FLAGS, 16'h0002, ST_DONE, "OVERRUN clear");

        note("a write refused for OVERRUN changes no register");
        begin
            logic [7:0] owned[$];
            owned = '{R_CONTROL, R_COEF_WDATA_HI, R_COEF_READ, R_CORE_FLAGS};
            if (FINAL) owned = {owned, R_IQ_GAIN, R_IQ_PHASE, R_IQ_DC_I, R_IQ_DC_Q};
            write_expect(R_COEF_ADDR, 16'h0155, ST_DONE, "COEF_ADDR");
            foreach (owned[k]) begin
                logic [15:0] previous;
                ring_read(owned[k], previous);
                bridge_spacing();
                void'(queue_write(R_CORE_FLAGS, 16'h0000));
                id = queue_write(owned[k], (owned[k] == R_CONTROL) ? 16'h0001 : rng.word());
                ring_drain();
                check_value($sformatf("write to 0x%h while the bridge is busy", owned[k]), pkt_status[id], ST_OVERRUN);
                read_expect(owned[k], previous, 16'hFFFF, "register after a refused write");
                read_expect(R_COEF_ADDR, 16'h0155, 16'hFFFF, "COEF_ADDR after a refused write");
            end
            write_expect(R_RING_FLAGS, 16'h0002, ST_DONE, "OVERRUN clear");
            write_expect(R_COEF_ADDR, 16'h0000, ST_DONE, "COEF_ADDR");
        end

        note("ring-local writes and reads while the bridge is busy");
        bridge_spacing();
        void'(queue_write(R_CORE_FLAGS, 16'h0000));
        id = queue_read(R_STATUS);
        id2 = queue_write(R_COEF_ADDR, 16'h01F0);
        ring_drain();
        check_value("BRIDGE_BUSY three cycles after a write", pkt_value[id][5], 1);
        check_value("ring-local write while busy", pkt_status[id2], ST_DONE);
        ring_cycles(busy_most + 1);
        read_expect(R_STATUS, 16'h0000, 16'h0020, "BRIDGE_BUSY after the longest busy time");
        read_expect(R_RING_FLAGS, 16'h0000, 16'hFFFF, "RING_FLAGS");

        load_coefficients(TAPS_LOWPASS);

        read_expect(R_COEF_WDATA_HI, taps_file[511][31:16], 16'hFFFF, "COEF_WDATA_HI after the load");

        note("coefficient read-back");
        words = '{0, 1, 2, 255, 256, 257, 509, 510, 511};
        for (int k = 0; k < 40; k++) words.push_back(rng.range(3, 508));
        foreach (words[k]) begin
            ring_write(R_COEF_ADDR, 16'(words[k]), status);
            write_expect(R_COEF_READ, rng.word(), ST_DONE, "COEF_READ");
            ring_cycles(busy_most - 1);
            read_expect(R_COEF_RDATA_LO, taps_file[words[k]][15:0], 16'hFFFF, $sformatf("word %0d bits 15:0", words[k]));
            read_expect(R_COEF_RDATA_HI, taps_file[words[k]][31:16], 16'hFFFF, $sformatf("word %0d bits 31:16", words[k]));
            read_expect(R_COEF_ADDR, 16'((words[k] + 1) % 512), 16'hFFFF, "COEF_ADDR after COEF_READ");
        end
        // RDATA is valid as soon as BRIDGE_BUSY reads low
        for (int k = 0; k < 6; k++) begin
            int w = rng.range(0, 511);
            ring_write(R_COEF_ADDR, 16'(w), status);
            write_expect(R_COEF_READ, 16'h0000, ST_DONE, "COEF_READ");
            value = 16'hFFFF;
            for (int n = 0; n < 20 && value[5]; n++) ring_read(R_STATUS, value);
            read_expect(R_COEF_RDATA_LO, taps_file[w][15:0], 16'hFFFF, "COEF_RDATA_LO once BRIDGE_BUSY is low");
            read_expect(R_COEF_RDATA_HI, taps_file[w][31:16], 16'hFFFF, "COEF_RDATA_HI once BRIDGE_BUSY is low");
        end

        ring_write(R_COEF_ADDR, 16'd510, status);
        for (int k = 0; k < 3; k++) begin
            write_expect(R_COEF_READ, 16'h0000, ST_DONE, "COEF_READ");
            ring_cycles(busy_most - 1);
            read_expect(R_COEF_RDATA_LO, taps_file[(510 + k) % 512][15:0], 16'hFFFF, "read-back across the wrap");
            read_expect(R_COEF_RDATA_HI, taps_file[(510 + k) % 512][31:16], 16'hFFFF, "read-back across the wrap");
        end

        note("coefficient access while enabled");
        enable_block();
        ring_write(R_COEF_ADDR, 16'h0042, status);
        write_expect(R_COEF_WDATA_HI, 16'h7777, ST_COEF, "COEF_WDATA_HI while enabled");
        write_expect(R_COEF_READ, 16'h0000, ST_COEF, "COEF_READ while enabled");
        read_expect(R_COEF_ADDR, 16'h0042, 16'hFFFF, "COEF_ADDR after refused writes");
        read_expect(R_COEF_WDATA_HI, taps_file[511][31:16], 16'hFFFF, "COEF_WDATA_HI after a refused write");
        read_expect(R_RING_FLAGS, 16'h0004, 16'hFFFF, "COEF_ERROR");

        // A busy bridge refuses first, with OVERRUN rather than COEF_ERROR
        bridge_spacing();
        void'(queue_write(R_CONTROL, 16'h0001));
        id = queue_write(R_COEF_WDATA_HI, 16'h7777);
        ring_drain();
        check_value("coefficient write while enabled and busy", pkt_status[id], ST_OVERRUN);
        read_expect(R_RING_FLAGS, 16'h0006, 16'hFFFF, "OVERRUN and COEF_ERROR");
        write_expect(R_RING_FLAGS, 16'h0006, ST_DONE, "RING_FLAGS clear");

        push_frame();
        push_frame();
        source_drain();
        outputs_drain();
        disable_block();
        probe_cut_reads();
        probe_wdata_low();
    endtask

    // Core reset in mid-traffic and in every ring cycle of a register transfer
    task automatic test_core_reset();
        int id;
        int status;

        power_up(reset_ns + 6.0 * ring_period);
        load_coefficients(TAPS_LOWPASS);
        enable_block();

        // Set both flags, so that the reset has something to clear
        src_gap_pct = 20;
        push_frame();
        push_frame(99);
        for (int f = 0; f < 6; f++) push_frame();
        core_cycles(900);
        read_expect(R_CORE_FLAGS, 16'h0003, 16'hFFFF, "CORE_FLAGS before the core reset");
        core_cycles(rng.range(0, 200));
        src_gap_pct = 0;

        note("core reset in mid-traffic, during a register read");
        id = queue_read(R_STATUS);
        wait_symbol(id, 1);
        #(edge_gap_ns);
        core_reset_assert();
        ring_drain();
        ring_cycles(4);
        read_expect(R_STATUS, 16'h0018, 16'h003D, "STATUS during the core reset");
        write_expect(R_CONTROL, 16'h0001, ST_REFUSED, "ENABLE during the core reset");
        write_expect(R_COEF_WDATA_LO, 16'h0001, ST_DONE, "ring-local write during the core reset");
        read_expect(R_RING_FLAGS, 16'h0001, 16'hFFFF, "REFUSED");
        read_expect(R_CONTROL, 16'h0000, 16'hFFFF, "CONTROL during the core reset");
        write_expect(R_RING_FLAGS, 16'h0001, ST_DONE, "REFUSED clear");

        note("a write in the first ring cycle after the core reset");
        bridge_spacing();
        id = queue_write(R_CORE_FLAGS, 16'h0000);
        wait_symbol(id, 2);
        #(edge_gap_ns);
        core_reset_release();
        wait_packet(id);
        check_value("write whose symbol 3 comes in the first cycle after the reset", pkt_status[id], ST_REFUSED);
        ring_cycles(10);
        read_expect(R_STATUS, 16'h0012, 16'h003F, "STATUS during the clear after the core reset");
        core_cycles(300);
        read_expect(R_STATUS, 16'h0010, 16'h003F, "STATUS after the clear");
        read_expect(R_CORE_FLAGS, 16'h0000, 16'hFFFF, "CORE_FLAGS after the core reset");
        write_expect(R_RING_FLAGS, 16'h0001, ST_DONE, "REFUSED clear");
        write_expect(R_CONTROL, 16'h0001, ST_COEF, "ENABLE with stale coefficients");
        write_expect(R_RING_FLAGS, 16'h0004, ST_DONE, "COEF_ERROR clear");
        src_q.delete();

        note("core reset in each ring cycle of a coefficient write");
        for (int j = 0; j <= 14; j++) begin
            int w = rng.range(0, 510);
            ring_write(R_COEF_ADDR, 16'(w), status);
            ring_write(R_COEF_WDATA_LO, taps_file[w][15:0], status);
            bridge_spacing();
            id = queue_write(R_COEF_WDATA_HI, taps_file[w][31:16]);
            wait_symbol(id, (j < 3) ? j : 3);
            for (int k = 3; k < j; k++) @(posedge ring_clk);
            #(edge_gap_ns);
            core_reset_pulse(reset_length());
            ring_drain();
            ring_cycles(14);
            read_expect(R_STATUS, 16'h0010, 16'h0038, $sformatf("STATUS after a core reset at cycle %0d", j));
            read_expect(R_CONTROL, 16'h0000, 16'hFFFF, "CONTROL after the core reset");
            write_expect(R_RING_FLAGS, 16'h0007, ST_DONE, "RING_FLAGS clear");
        end

        note("recovery: word 511 rewritten, enable and stream");
        core_cycles(300);
        rewrite_word(511);
        enable_block();
        for (int f = 0; f < 3; f++) push_frame();
        source_drain();
        outputs_drain();
        disable_block();
        probe_abandoned_write();
        for (int k = 0; k < 3; k++) begin
            probe_reset_end(1'b0);
            probe_reset_end(1'b1);
        end

        core_reset_stopped_clock();
        transfer_phase_resets(1'b1, 1'b0);
        bank_update_resets(1'b1, 1'b0);
    endtask

    // Ring reset in mid-traffic and in every ring cycle of a register transfer
    task automatic test_ring_reset();
        int id;
        int status;

        resets_alone_from_power_up();
        load_coefficients(TAPS_LOWPASS);
        enable_block();
        for (int f = 0; f < 6; f++) push_frame();
        core_cycles(600 + rng.range(0, 200));

        note("ring reset in mid-traffic, during a register read");
        id = queue_read(R_CORE_FLAGS);
        wait_symbol(id, 2);
        #(edge_gap_ns);
        ring_reset_assert();
        #(reset_ns + ring_period);
        src_q.delete();

        note("a write in the first ring cycle after the ring reset");
        @(posedge ring_clk);
        void'(queue_write(R_COEF_ADDR, 16'h00AA));
        @(negedge ring_clk);
        #(release_gap_ns);
        ring_reset_release();
        ring_drain();
        outputs_drain();
        read_expect(R_COEF_ADDR, 16'h0000, 16'hFFFF, "COEF_ADDR after a write at the first edges");
        read_expect(R_CONTROL, 16'h0000, 16'hFFFF, "CONTROL after the ring reset");
        read_expect(R_STATUS, 16'h0010, 16'h003F, "STATUS after the ring reset");
        read_expect(R_CORE_FLAGS, 16'h0000, 16'hFFFF, "CORE_FLAGS after the ring reset");
        read_expect(R_RING_FLAGS, 16'h0000, 16'hFFFF, "RING_FLAGS after the ring reset");
        write_expect(R_CONTROL, 16'h0001, ST_COEF, "ENABLE with stale coefficients");
        write_expect(R_RING_FLAGS, 16'h0004, ST_DONE, "COEF_ERROR clear");

        note("ring reset in each ring cycle of a coefficient write");
        for (int j = 0; j <= 14; j++) begin
            int w = rng.range(0, 510);
            ring_write(R_COEF_ADDR, 16'(w), status);
            ring_write(R_COEF_WDATA_LO, taps_file[w][15:0], status);
            bridge_spacing();
            id = queue_write(R_COEF_WDATA_HI, taps_file[w][31:16]);
            wait_symbol(id, (j < 3) ? j : 3);
            for (int k = 3; k < j; k++) @(posedge ring_clk);
            #(edge_gap_ns);
            ring_reset_pulse(reset_length());
            ring_drain();
            ring_cycles(14);
            read_expect(R_STATUS, 16'h0010, 16'h003F, $sformatf("STATUS after a ring reset at cycle %0d", j));
            read_expect(R_COEF_ADDR, 16'h0000, 16'hFFFF, "COEF_ADDR after the ring reset");
        end

        note("a COEF_READ that a core reset meets keeps COEF_RDATA at its ring reset value");
        begin
            int a = rng.range(1, 510);
            int b = rng.range(1, 510);
            while (taps_file[a][15:0] == 16'h0000 || taps_file[a][31:16] == 16'h0000) a = rng.range(1, 510);
            ring_write(R_COEF_ADDR, 16'(a), status);
            write_expect(R_COEF_READ, 16'h0000, ST_DONE, "COEF_READ");
            ring_cycles(12);
            read_expect(R_COEF_RDATA_LO, taps_file[a][15:0], 16'hFFFF, "COEF_RDATA_LO before the ring reset");
            read_expect(R_COEF_RDATA_HI, taps_file[a][31:16], 16'hFFFF, "COEF_RDATA_HI before the ring reset");
            ring_reset_pulse(reset_length());
            ring_drain();
            ring_cycles(4);
            read_expect(R_COEF_RDATA_LO, 16'h0000, 16'hFFFF, "COEF_RDATA_LO after the ring reset");
            read_expect(R_COEF_RDATA_HI, 16'h0000, 16'hFFFF, "COEF_RDATA_HI after the ring reset");

            // Assert the core reset well before the core can apply the read
            ring_write(R_COEF_ADDR, 16'(b), status);
            bridge_spacing();
            id = queue_write(R_COEF_READ, 16'h0000);
            wait_symbol(id, 3);
            #(edge_gap_ns);
            core_reset_pulse(reset_length());
            ring_drain();
            ring_cycles(14);
            check_value("status of the COEF_READ that the core reset met", pkt_status[id], ST_DONE);
            read_expect(R_COEF_RDATA_LO, 16'h0000, 16'hFFFF, "COEF_RDATA_LO after a core reset abandoned a COEF_READ");
            read_expect(R_COEF_RDATA_HI, 16'h0000, 16'hFFFF, "COEF_RDATA_HI after a core reset abandoned a COEF_READ");
            read_expect(R_COEF_ADDR, 16'(b + 1), 16'hFFFF, "COEF_ADDR after the abandoned COEF_READ");
            core_cycles(300);
        end

        note("coefficients survive a ring reset: word 511 rewritten, enable and stream");
        rewrite_word(511);
        enable_block();
        for (int f = 0; f < 3; f++) push_frame();
        source_drain();
        outputs_drain();
        disable_block();

        ring_reset_stopped_clock();
        transfer_phase_resets(1'b0, 1'b1);
        bank_update_resets(1'b0, 1'b1);
    endtask

    // Both resets together for the least reset length, from a random start and in mid-traffic
    task automatic both_resets_pulse();
        @(negedge ring_clk);
        #(release_gap_ns);
        core_reset_assert();
        ring_reset_assert();
        core_checks_on = 1'b1;
        ring_checks_on = 1'b1;
        #(reset_ns);
        core_reset_release();
        ring_reset_release();
    endtask

    task automatic test_both_resets();
        int id;

        note("no reset yet: the block starts from whatever state it powered up in");
        #(2.5 * ring_period + real'(rng.range(0, 200)) * release_gap_ns);
        both_resets_pulse();
        note($sformatf("both resets held for %0.1f ns", reset_ns));
        core_cycles(300);
        check_power_up_registers();

        load_coefficients(TAPS_LOWPASS);
        enable_block();
        for (int f = 0; f < 5; f++) push_frame();
        core_cycles(700 + rng.range(0, 200));

        note("both resets in mid-traffic, during a register write");
        bridge_spacing();
        id = queue_write(R_CORE_FLAGS, 16'h0003);
        wait_symbol(id, 1);
        both_resets_pulse();
        src_q.delete();
        ring_cycles(3);
        core_cycles(300);
        check_power_up_registers();

        note("recovery: word 511 rewritten, enable and stream");
        rewrite_word(511);
        enable_block();
        for (int f = 0; f < 2; f++) push_frame();
        source_drain();
        outputs_drain();
        disable_block();

        both_resets_stopped_clocks();
        transfer_phase_resets(1'b1, 1'b1);
        bank_update_resets(1'b1, 1'b1);
        test_mode_resets();
    endtask

    // I/Q registers: unmapped in the base revision, correction in the final one
    task automatic test_iq();
        logic [7:0] regs [4] = '{R_IQ_GAIN, R_IQ_PHASE, R_IQ_DC_I, R_IQ_DC_Q};
        int placed_before;

        power_up(reset_ns + 6.0 * ring_period);
        core_cycles(300);
        if (!FINAL) begin
            note("I/Q addresses are unmapped in the base revision");
            foreach (regs[k]) begin
                read_expect(regs[k], 16'h0000, 16'hFFFF, "I/Q address in the base revision");
                write_expect(regs[k], 16'h1234, ST_IGNORED, "I/Q address in the base revision");
                read_expect(regs[k], 16'h0000, 16'hFFFF, "I/Q address after a write");
            end
            load_coefficients(TAPS_LOWPASS);
            enable_block();
            for (int f = 0; f < 4; f++) push_frame();
            source_drain();
            outputs_drain();
            disable_block();
            return;
        end

        note("I/Q registers at reset and after writes");
        foreach (regs[k]) begin
            logic [15:0] value = rng.word();
            read_expect(regs[k], iq_reset_value(k), 16'hFFFF, "I/Q register at reset");
            write_expect(regs[k], value, ST_DONE, "I/Q register");
            read_expect(regs[k], value, 16'hFFFF, "I/Q register after a write");
        end
        load_coefficients(TAPS_LOWPASS);
        program_iq(16'h4000, 16'h0000, 16'h0000, 16'h0000);
        enable_block();

        note("I/Q registers changed while samples flow");
        placed_before = bridge_placed;
        for (int f = 0; f < 12; f++) push_frame();
        for (int k = 0; k < 12; k++) begin
            logic [15:0] value;
            core_cycles(350 + rng.range(0, 200));
            case (rng.range(0, 3))
                0: value = 16'h7FFF;
                1: value = 16'h8000;
                default: value = (k % 4 == 0) ? 16'(16384 + rng.range(-4000, 4000)) : 16'(rng.range(-3000, 3000));
            endcase
            write_expect(regs[k % 4], value, ST_DONE, "I/Q register while streaming");
        end
        source_drain();
        outputs_drain();
        require("I/Q writes while streaming with edge A placed", bridge_placed - placed_before, 10);
        disable_block();

        note("a core reset returns the I/Q registers to reset values");
        core_reset_pulse(reset_ns + ring_period);
        ring_cycles(8);
        foreach (regs[k]) read_expect(regs[k], iq_reset_value(k), 16'hFFFF, "I/Q register after a core reset");
    endtask
