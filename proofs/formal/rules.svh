    // Reset and clock rules of the interface
`ifndef SETTLE_EDGES
`define SETTLE_EDGES 8
`endif

    (* keep *) wire state_same;
    (* keep *) wire core_sync_ordered;

    reg       core_clk_past;
    reg       ring_clk_past;
    reg       core_rst_past;
    reg       ring_rst_past;
    reg       scan_mode_past;
    reg [3:0] core_low_core_edges;
    reg [3:0] core_low_ring_edges;
    reg [3:0] ring_low_core_edges;
    reg [3:0] ring_low_ring_edges;

    wire core_rise = core_clk && !core_clk_past;
    wire ring_rise = ring_clk && !ring_clk_past;

    function [3:0] count;
        input [3:0] value;
        input       step;
        count = (value == 4'd15) ? value : value + step;
    endfunction

    // Count the edges of each clock since each reset pin last changed
    always @($global_clock) begin
        core_clk_past <= core_clk;
        ring_clk_past <= ring_clk;
        core_rst_past <= core_rst_n;
        ring_rst_past <= ring_rst_n;
        scan_mode_past <= scan_mode;
        core_low_core_edges <= core_rst_n ? 4'd0 : count(core_low_core_edges, core_rise);
        core_low_ring_edges <= core_rst_n ? 4'd0 : count(core_low_ring_edges, ring_rise);
        ring_low_core_edges <= ring_rst_n ? 4'd0 : count(ring_low_core_edges, core_rise);
        ring_low_ring_edges <= ring_rst_n ? 4'd0 : count(ring_low_ring_edges, ring_rise);
    end

    // Start from agreeing copies. A fresh start asserts the core reset at the
    // first or the second step, and a hold start takes one step without a new
    // assertion. A reach start is power-up, with both resets asserted.
    always @* begin
        if ($initstate) begin
            assume (core_sync_ordered);
`ifdef START_FRESH
            assume (core_low_core_edges == 4'd0 && core_low_ring_edges == 4'd0);
`endif
`ifdef START_REACH
            assume (!core_rst_n && !ring_rst_n);
            assume (core_low_core_edges == 4'd0 && core_low_ring_edges == 4'd0);
            assume (ring_low_core_edges == 4'd0 && ring_low_ring_edges == 4'd0);
`endif
        end else begin
            assume (core_clk != core_clk_past);
            assume (scan_mode == scan_mode_past);
            if (core_rst_n && !core_rst_past)
                assume (core_low_core_edges >= 4'd12 && core_low_ring_edges >= 4'd4);
            if (ring_rst_n && !ring_rst_past)
                assume (ring_low_core_edges >= 4'd12 && ring_low_ring_edges >= 4'd4);
`ifdef START_HOLD
            assume (core_rst_n || !core_rst_past);
`endif
        end
    end

    // Ports and RAM pins agree at every step, and the whole state once settled
    always @* begin
        assert (agree);
        if (!$initstate)
            assert (core_sync_ordered);
`ifdef START_HOLD
        if (!$initstate)
            assert (state_same);
`elsif START_FRESH
        if (core_low_core_edges >= `SETTLE_EDGES)
            assert (state_same);
`endif
    end
