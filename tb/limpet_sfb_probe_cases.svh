// Limpet-SFB probe cases

    // Cut reads for this node after the address with a start symbol that is not a request
    task automatic probe_cut_reads();
        logic [7:0] regs [5] = '{R_ID, R_STATUS, R_COEF_ADDR, R_COEF_WDATA_LO, R_COEF_WDATA_HI};
        logic [7:0] enders [4] = '{8'h00, 8'hC0, 8'hC1, 8'h2A};

        note("reads cut after the address by an idle or a response");
        write_expect(R_COEF_ADDR, 16'h01E7, ST_DONE, "COEF_ADDR");
        write_expect(R_COEF_WDATA_LO, 16'hC3A5, ST_DONE, "COEF_WDATA_LO");
        foreach (regs[r])
            foreach (enders[k]) begin
                queue_symbol(1'b1, 8'h80);
                queue_symbol(1'b0, regs[r]);
                queue_symbol(1'b1, enders[k]);
                if (enders[k][7:6] == 2'b11) begin
                    queue_symbol(1'b0, rng.word());
                    queue_symbol(1'b0, rng.word());
                    queue_symbol(1'b0, rng.word());
                end
                queue_idles(1);
            end
        ring_drain();
        read_expect(R_COEF_WDATA_LO, 16'hC3A5, 16'hFFFF, "COEF_WDATA_LO after the cut reads");
    endtask

    // Write every other register and check that COEF_WDATA_LO keeps its value
    task automatic probe_wdata_low();
        logic [15:0] low = rng.word() | 16'h8001;
        logic [15:0] high = rng.word();
        int status;
        int w = rng.range(1, 510);

        note("writes to other registers leave COEF_WDATA_LO alone");
        write_expect(R_COEF_WDATA_LO, low, ST_DONE, "COEF_WDATA_LO");
        write_expect(R_COEF_ADDR, 16'(w), ST_DONE, "COEF_ADDR");
        read_expect(R_COEF_WDATA_LO, low, 16'hFFFF, "COEF_WDATA_LO after a COEF_ADDR write");
        write_expect(R_RING_FLAGS, 16'h0000, ST_DONE, "RING_FLAGS");
        read_expect(R_COEF_WDATA_LO, low, 16'hFFFF, "COEF_WDATA_LO after a RING_FLAGS write");
        write_expect(R_ID, ~low, ST_IGNORED, "ID");
        write_expect(8'h0B, ~low, ST_IGNORED, "unmapped address");
        read_expect(R_COEF_WDATA_LO, low, 16'hFFFF, "COEF_WDATA_LO after ignored writes");
        write_expect(R_CORE_FLAGS, 16'h0000, ST_DONE, "CORE_FLAGS");
        read_expect(R_COEF_WDATA_LO, low, 16'hFFFF, "COEF_WDATA_LO after a CORE_FLAGS write");
        write_expect(R_CONTROL, 16'h0000, ST_DONE, "CONTROL");
        read_expect(R_COEF_WDATA_LO, low, 16'hFFFF, "COEF_WDATA_LO after a CONTROL write");
        write_expect(R_COEF_READ, ~low, ST_DONE, "COEF_READ");
        read_expect(R_COEF_WDATA_LO, low, 16'hFFFF, "COEF_WDATA_LO after a COEF_READ write");

        // The word written next must carry the kept low half
        write_expect(R_COEF_WDATA_HI, high, ST_DONE, "COEF_WDATA_HI");
        ring_write(R_COEF_ADDR, 16'(w + 1), status);
        write_expect(R_COEF_READ, 16'h0000, ST_DONE, "COEF_READ");
        ring_cycles(10);
        read_expect(R_COEF_RDATA_LO, low, 16'hFFFF, "word written after the other writes, bits 15:0");
        read_expect(R_COEF_RDATA_HI, high, 16'hFFFF, "word written after the other writes, bits 31:16");
        rewrite_word(w + 1);
    endtask

    // Update one position again after its bank went idle, with gaps of every length
    task automatic probe_sparse_runts();
        note("one- and two-sample frames with gaps of 0 to 15 cycles");
        for (int gap = 0; gap < 16; gap++)
            for (int k = 0; k < 10; k++) begin
                push_frame(k % 5 == 4);
                source_drain();
                core_cycles(gap);
            end
        push_frame();
        source_drain();
        outputs_drain();
    endtask

    // Assert a core reset before the core can apply a coefficient write, then read the word back
    task automatic probe_abandoned_write();
        int id;
        int status;
        int w = rng.range(1, 510);
        logic [15:0] low = ~taps_file[w][15:0];
        logic [15:0] high = ~taps_file[w][31:16];

        note("a coefficient write that a core reset abandons leaves the word as it was");
        ring_write(R_COEF_ADDR, 16'(w), status);
        ring_write(R_COEF_WDATA_LO, low, status);
        bridge_spacing();
        id = queue_write(R_COEF_WDATA_HI, high);
        wait_symbol(id, 3);
        #5;
        core_reset_pulse(160.0 + real'(rng.range(0, 80)));
        ring_drain();
        ring_cycles(14);
        check_value("status of the coefficient write that the core reset met", pkt_status[id], ST_DONE);

        // The core cannot apply the write before its fifth edge after symbol 3
        model.write_word(w, taps_file[w]);
        ring_write(R_COEF_ADDR, 16'(w), status);
        write_expect(R_COEF_READ, 16'h0000, ST_DONE, "COEF_READ after the abandoned write");
        ring_cycles(10);
        read_expect(R_COEF_RDATA_LO, taps_file[w][15:0], 16'hFFFF, "word after an abandoned write, bits 15:0");
        read_expect(R_COEF_RDATA_HI, taps_file[w][31:16], 16'hFFFF, "word after an abandoned write, bits 31:16");
    endtask

    // Release the core reset with a ring edge between the two edges of the core's synchronizer, and
    // time a write so that its symbol 3 comes at the first or the second ring edge after the reset ends.
    // The core's reset ends at the second core edge after the pin, and the ring sees that end through
    // its own two-flop synchronizer, so the write is refused at the first ring edge and accepted at the second.
    task automatic probe_reset_end(bit accept);
        int id;
        real chosen;
        real first_edge;
        real pin;

        core_reset_assert();
        ring_drain();
        ring_cycles(8);

        // Find a ring edge at least 2 ns from both core edges around it
        do begin
            @(ring_checked);
            chosen = $realtime + (accept ? 2.5 : 3.5) * ring_period;
            first_edge = core_edge_ns + $floor((chosen - core_edge_ns) / core_period) * core_period;
        end while (chosen - first_edge < 2.0 || first_edge + core_period - chosen < 2.0);
        pin = first_edge - 0.5 * core_period;

        // Symbol 3 is taken at the fifth rising edge from here
        id = queue_write(R_CORE_FLAGS, 16'h0000);
        #(pin - $realtime);
        core_reset_release();
        wait_packet(id);
        check_value($sformatf("status of a write whose symbol 3 comes at ring edge %0d after the core's reset ends",
                              accept ? 2 : 1), pkt_status[id], accept ? ST_DONE : ST_REFUSED);
        ring_drain();
        write_expect(R_RING_FLAGS, 16'h0007, ST_DONE, "RING_FLAGS clear");
    endtask
