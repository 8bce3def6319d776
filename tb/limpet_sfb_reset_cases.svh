// Limpet-SFB reset cases

    // Least reset length, four ring cycles and twelve core cycles
    function automatic real least_reset();
        return reset_ns;
    endfunction

    // Stop a clock at a falling edge, so that it stays low
    task automatic stop_core_clock();
        @(negedge core_clk);
        core_clock_run = 1'b0;
    endtask

    task automatic stop_ring_clock();
        @(negedge ring_clk);
        ring_clock_run = 1'b0;
    endtask

    // Stop core_clk where in_ready is high, so that its reset value shows
    task automatic stop_core_clock_ready();
        do @(negedge core_clk); while (in_ready !== 1'b1);
        core_clock_run = 1'b0;
    endtask

    // Stop ring_clk while ring_out carries the header of a packet for another node
    task automatic stop_ring_clock_in_packet();
        int id;
        ring_drain();
        id = queue_read(R_ID, 5);
        wait_symbol(id, 1);
        stop_ring_clock();
    endtask

    function automatic void check_core_reset_ports(string when);
        checks++;
        if (in_ready !== 1'b0 || out_valid !== 1'b0 || out_i !== 14'd0 || out_q !== 14'd0)
            fail($sformatf("%s: core ports not at reset values (in_ready %b, out_valid %b, out_i %h, out_q %h)",
                           when, in_ready, out_valid, out_i, out_q));
    endfunction

    function automatic void check_ring_idle(string when);
        checks++;
        if (ring_out_start !== 1'b1 || ring_out_data !== 8'h00)
            fail($sformatf("%s: ring_out %b/%h, expected the idle symbol", when, ring_out_start, ring_out_data));
    endfunction

    task automatic reset_pulse(bit core, bit ring, real length);
        if (core) core_reset_assert();
        if (ring) ring_reset_assert();
        #(length);
        if (core) core_reset_release();
        if (ring) ring_reset_release();
    endtask

    function automatic string reset_name(bit core, bit ring);
        if (core && ring) return "both resets";
        return core ? "core reset" : "ring reset";
    endfunction

    // Queue a write so that its symbol 3 is taken at the first ring edge at or after time t
    task automatic write_from(logic [7:0] addr, logic [15:0] data, real t, output int id);
        @(ring_checked);
        while ($realtime + 4.5 * ring_period < t) @(ring_checked);
        id = queue_write(addr, data);
    endtask

    // Release the held ring reset so that the symbol after the given idles reaches the first ring
    // edge after the release. The node takes symbols from the third edge, or the first in test mode.
    task automatic release_ring_with_packet(int idles, bit is_write, logic [7:0] addr, logic [15:0] data, output int id);
        ring_drain();
        @(ring_checked);
        queue_idles(idles);
        id = is_write ? queue_write(addr, data) : queue_read(addr);
        @(ring_checked);
        #1;
        ring_reset_release();
    endtask

    // Offer a sample from before a release, so that in_valid is high at the first core edges after it
    longint offered_mark = 0;

    task automatic offer_across_release();
        src_gap_pct = 0;
        src_q.delete();
        push_sample(1'b1, rng.word(), rng.word());
        offered_mark = n_taken;
    endtask

    task automatic check_offer_refused(string what);
        core_cycles(6);
        check_value($sformatf("samples taken in the first core cycles after %s", what), n_taken - offered_mark, 0);
        src_q.delete();
    endtask

    // Start a stream and set both core flags
    task automatic stream_with_flags(string what);
        rewrite_word(511);
        enable_block();
        src_gap_pct = 20;
        push_frame();
        push_frame(99);
        for (int f = 0; f < 5; f++) push_frame();
        core_cycles(900 + rng.range(0, 100));
        read_expect(R_CORE_FLAGS, 16'h0003, 16'h0003, $sformatf("CORE_FLAGS before %s", what));
        read_expect(R_STATUS, 16'h0005, 16'h0007, $sformatf("STATUS before %s", what));
        ring_cycles(2);
    endtask

    // ------------------------------------------------------------------
    // Resets asserted while their clock is stopped

    task automatic core_reset_stopped_clock();
        int id;
        real t;
        note("core reset asserted while core_clk is stopped, in mid-stream");
        stream_with_flags("the core reset with core_clk stopped");
        write_expect(R_COEF_ADDR, 16'd511, ST_DONE, "COEF_ADDR");
        write_expect(R_COEF_WDATA_LO, taps_file[511][15:0], ST_DONE, "COEF_WDATA_LO");
        stop_core_clock_ready();
        #(core_period + real'(rng.range(0, 40)));
        core_reset_assert();
        #1;
        check_core_reset_ports("core reset asserted with core_clk stopped");

        // Read the core's levels while core_clk stays stopped
        ring_cycles(4);
        read_expect(R_STATUS, 16'h001A, 16'h003F, "STATUS in a core reset with core_clk stopped");
        read_expect(R_CORE_FLAGS, 16'h0000, 16'hFFFF, "CORE_FLAGS in a core reset with core_clk stopped");
        read_expect(R_CONTROL, 16'h0000, 16'hFFFF, "CONTROL in a core reset with core_clk stopped");
        check_core_reset_ports("core reset with core_clk still stopped");
        src_q.delete();
        offer_across_release();

        // Restart the clock and hold the reset for the least length
        core_clock_run = 1'b1;
        @(posedge core_clk);
        @(negedge core_clk);
        check_core_reset_ports("core reset after core_clk restarted");
        #(least_reset() - core_period / 2.0);
        core_reset_release();
        t = $realtime;

        // Send the first core-owned write that the specification accepts
        write_from(R_COEF_WDATA_HI, taps_file[511][31:16], t + 2.0 * core_period + 4.0 * ring_period, id);
        wait_packet(id);
        check_value("status of a coefficient write in the first ring cycle allowed after the core reset", pkt_status[id], ST_DONE);
        check_offer_refused("the core reset");
        core_cycles(300);
        read_expect(R_STATUS, 16'h0000, 16'h003F, "STATUS after the core reset with core_clk stopped");
        read_expect(R_CORE_FLAGS, 16'h0000, 16'hFFFF, "CORE_FLAGS after the core reset with core_clk stopped");
        write_expect(R_RING_FLAGS, 16'h0007, ST_DONE, "RING_FLAGS clear");

        enable_block();
        for (int f = 0; f < 2; f++) push_frame();
        source_drain();
        outputs_drain();
        disable_block();
    endtask

    task automatic ring_reset_stopped_clock();
        int id;
        note("ring reset asserted while ring_clk is stopped, in mid-stream");
        stream_with_flags("the ring reset with ring_clk stopped");
        stop_ring_clock_in_packet();
        #(ring_period + real'(rng.range(0, 40)));
        ring_reset_assert();
        #1;
        check_ring_idle("ring reset asserted with ring_clk stopped");

        // Let the core see the ring reset without a ring edge, and the samples taken drain
        core_cycles(16);
        src_q.delete();
        outputs_drain();
        check_ring_idle("ring reset with ring_clk still stopped");

        ring_clock_run = 1'b1;
        @(negedge ring_clk);
        check_ring_idle("ring reset after ring_clk restarted");
        #(least_reset());

        // Send a packet to the first ring edge that the node takes. The unused high byte is set
        // so that the packet, passed on untaken, cannot pass for an acknowledge with status 0.
        release_ring_with_packet(2, 1'b1, R_CORE_FLAGS, 16'h5A03, id);
        wait_packet(id);
        check_value("status of a CORE_FLAGS write taken at the first ring edge after the ring reset", pkt_status[id], ST_DONE);
        ring_cycles(12);
        read_expect(R_STATUS, 16'h0010, 16'h003F, "STATUS after the ring reset with ring_clk stopped");
        read_expect(R_CORE_FLAGS, 16'h0000, 16'hFFFF, "CORE_FLAGS after the ring reset with ring_clk stopped");
        read_expect(R_CONTROL, 16'h0000, 16'hFFFF, "CONTROL after the ring reset with ring_clk stopped");
        read_expect(R_COEF_ADDR, 16'h0000, 16'hFFFF, "COEF_ADDR after the ring reset with ring_clk stopped");
        read_expect(R_RING_FLAGS, 16'h0000, 16'hFFFF, "RING_FLAGS after the ring reset with ring_clk stopped");
    endtask

    task automatic both_resets_stopped_clocks();
        int id;
        note("both resets asserted while both clocks are stopped, in mid-stream");
        stream_with_flags("both resets with the clocks stopped");
        stop_ring_clock_in_packet();
        stop_core_clock_ready();
        #(real'(rng.range(1, 40)));
        core_reset_assert();
        ring_reset_assert();
        #1;
        check_core_reset_ports("both resets asserted with both clocks stopped");
        check_ring_idle("both resets asserted with both clocks stopped");
        #(2.0 * ring_period);
        check_core_reset_ports("both resets with both clocks still stopped");
        check_ring_idle("both resets with both clocks still stopped");
        offer_across_release();

        core_clock_run = 1'b1;
        ring_clock_run = 1'b1;
        fork
            @(posedge core_clk);
            @(posedge ring_clk);
        join
        #(least_reset());
        core_reset_release();
        release_ring_with_packet(2, 1'b0, R_ID, 16'h0000, id);
        wait_packet(id);
        check_value("ID read from the first ring edge after both resets", pkt_value[id], ID_VALUE);
        check_offer_refused("both resets");
        core_cycles(300);
        check_power_up_registers();
    endtask

    // ------------------------------------------------------------------
    // Least reset length

    // Ring reset alone, then core reset alone, each from the state it powered up in
    task automatic resets_alone_from_power_up();
        note("no reset yet: the ring reset, then the core reset, alone for the least length");
        #(100.0 + real'(rng.range(0, 200)));
        ring_checks_on = 1'b1;
        ring_reset_assert();
        #1;
        check_ring_idle("ring reset asserted from the power-up state");
        #(least_reset() - 1.0);
        ring_reset_release();
        note($sformatf("ring reset held for %0.1f ns", least_reset()));
        ring_cycles(4 + rng.range(0, 6));
        #(real'(rng.range(0, 40)));

        core_checks_on = 1'b1;
        core_reset_assert();
        #1;
        check_core_reset_ports("core reset asserted from the power-up state");
        #(least_reset() - 1.0);
        core_reset_release();
        note($sformatf("core reset held for %0.1f ns", least_reset()));
        core_cycles(300);
        check_power_up_registers();
    endtask

    // ------------------------------------------------------------------
    // Resets in each phase of a transfer

    // A reset in each ring cycle of a register read and of an ENABLE write, up to the acknowledge
    task automatic transfer_phase_resets(bit core, bit ring);
        int id;
        string name = reset_name(core, ring);

        note($sformatf("%s in each ring cycle of a STATUS read", name));
        for (int j = 0; j <= 4; j++) begin
            bridge_spacing();
            id = queue_read(R_STATUS);
            wait_symbol(id, (j < 3) ? j : 3);
            for (int k = 3; k < j; k++) @(posedge ring_clk);
            #5;
            reset_pulse(core, ring, least_reset());
            ring_drain();
            ring_cycles(14);
            read_expect(R_STATUS, 16'h0010, 16'h0039, $sformatf("STATUS after a %s at cycle %0d of a read", name, j));
            read_expect(R_ID, ID_VALUE, 16'hFFFF, $sformatf("ID after a %s at cycle %0d of a read", name, j));
            write_expect(R_RING_FLAGS, 16'h0007, ST_DONE, "RING_FLAGS clear");
        end

        note($sformatf("%s in each ring cycle of an ENABLE write", name));
        for (int j = 0; j <= 14; j++) begin
            core_cycles(300);
            rewrite_word(511);
            bridge_spacing();
            id = queue_write(R_CONTROL, 16'h0001);
            wait_symbol(id, (j < 3) ? j : 3);
            for (int k = 3; k < j; k++) @(posedge ring_clk);
            #5;
            reset_pulse(core, ring, least_reset());
            ring_drain();
            ring_cycles(14);
            read_expect(R_STATUS, 16'h0010, 16'h0039, $sformatf("STATUS after a %s at cycle %0d of an ENABLE write", name, j));
            read_expect(R_CONTROL, 16'h0000, 16'hFFFF, $sformatf("CONTROL after a %s at cycle %0d of an ENABLE write", name, j));
            write_expect(R_RING_FLAGS, 16'h0007, ST_DONE, "RING_FLAGS clear");
        end
        core_cycles(300);
    endtask

    // A reset in each core cycle from the edge that takes a sample to its output
    task automatic bank_update_resets(bit core, bit ring);
        string name = reset_name(core, ring);
        note($sformatf("%s in each core cycle of a sample's bank updates", name));
        for (int k = 0; k <= LATENCY; k++) begin
            longint target;
            rewrite_word(511);
            enable_block();
            src_gap_pct = 0;
            for (int f = 0; f < 9; f++) push_frame(23);
            target = n_taken + 8 * 24 + 11;
            wait (n_taken >= target);
            #(real'(k) * core_period + 2.0);
            reset_pulse(core, ring, least_reset());
            src_q.delete();
            outputs_drain();
            core_cycles(300);
            write_expect(R_RING_FLAGS, 16'h0007, ST_DONE, "RING_FLAGS clear");
        end

        // Stream after the last reset, which shows what the banks kept
        rewrite_word(511);
        enable_block();
        for (int f = 0; f < 9; f++) push_frame(23);
        push_frame();
        source_drain();
        outputs_drain();
        disable_block();
    endtask

    // ------------------------------------------------------------------
    // Test mode

    task automatic test_mode_resets();
        int id;
        real t;
        note("test mode: scan_mode high and scan_en low, so that each reset ends with its pin");
        src_q.delete();
        op_sync();
        ring_drain();
        outputs_drain();
        scan_mode = 1'b1;
        ring_cycles(4);

        note("test mode: ring reset, a core-owned write from the first ring edge after it");
        ring_reset_assert();
        #1;
        check_ring_idle("test mode: ring reset asserted");
        #(least_reset() - 1.0);
        release_ring_with_packet(0, 1'b1, R_CORE_FLAGS, 16'h5A03, id);
        wait_packet(id);
        check_value("test mode: status of a write taken from the first ring edge after the ring reset", pkt_status[id], ST_DONE);
        ring_cycles(12);
        read_expect(R_STATUS, 16'h0010, 16'h003F, "test mode: STATUS after the ring reset");

        note("test mode: core reset released while core_clk is stopped");
        write_expect(R_COEF_ADDR, 16'd511, ST_DONE, "COEF_ADDR");
        write_expect(R_COEF_WDATA_LO, taps_file[511][15:0], ST_DONE, "COEF_WDATA_LO");
        core_reset_assert();
        #1;
        check_core_reset_ports("test mode: core reset asserted");
        #(least_reset() - 1.0);
        // Release in the low phase after the last edge and keep core_clk stopped, so that only
        // the test-mode arm can end the reset
        stop_core_clock();
        #1;
        core_reset_release();
        ring_cycles(5);
        read_expect(R_STATUS, 16'h0012, 16'h003F, "test mode: STATUS after a core reset that ended with core_clk stopped");
        core_clock_run = 1'b1;
        core_cycles(300);
        read_expect(R_STATUS, 16'h0010, 16'h003F, "test mode: STATUS after the clear");

        note("test mode: core reset, a coefficient write in the first ring cycle allowed after it");
        offer_across_release();
        core_reset_assert();
        #(least_reset());
        core_reset_release();
        t = $realtime;
        write_from(R_COEF_WDATA_HI, taps_file[511][31:16], t + 4.0 * ring_period, id);
        wait_packet(id);
        check_value("test mode: status of a coefficient write 4 ring cycles after the core reset", pkt_status[id], ST_DONE);
        check_offer_refused("the core reset in test mode");
        core_cycles(300);
        read_expect(R_STATUS, 16'h0000, 16'h003F, "test mode: STATUS after the coefficient write");

        note("test mode: a short stream");
        enable_block();
        for (int f = 0; f < 2; f++) push_frame();
        source_drain();
        outputs_drain();
        disable_block();

        note("test mode: both resets for the least length");
        offer_across_release();
        core_reset_assert();
        ring_reset_assert();
        #(least_reset());
        core_reset_release();
        release_ring_with_packet(0, 1'b0, R_ID, 16'h0000, id);
        wait_packet(id);
        check_value("test mode: ID read from the first ring edge after both resets", pkt_value[id], ID_VALUE);
        check_offer_refused("both resets in test mode");
        core_cycles(300);
        check_power_up_registers();
        scan_mode = 1'b0;
    endtask
