// Limpet-SFB testbench

`timescale 1ns/1ps

// Clock periods in ns and latency in core cycles, the release values unless the build gives others
`ifndef SFB_CORE_PERIOD_NS
`define SFB_CORE_PERIOD_NS 12.7
`endif
`ifndef SFB_RING_PERIOD_NS
`define SFB_RING_PERIOD_NS 40.0
`endif
`ifndef SFB_LATENCY
`ifdef SFB_FINAL
`define SFB_LATENCY 10
`else
`define SFB_LATENCY 8
`endif
`endif

module limpet_sfb_tb;
    import sfb_model_pkg::*;
    import sfb_tb_pkg::*;

`ifdef SFB_FINAL
    localparam bit FINAL = 1'b1;
    localparam int LATENCY = `SFB_LATENCY;
    localparam logic [15:0] ID_VALUE = 16'h5FB1;
`else
    localparam bit FINAL = 1'b0;
    localparam int LATENCY = `SFB_LATENCY;
    localparam logic [15:0] ID_VALUE = 16'h5FB0;
`endif

    // Register map
    localparam logic [7:0] R_ID = 8'h00;
    localparam logic [7:0] R_CONTROL = 8'h01;
    localparam logic [7:0] R_STATUS = 8'h02;
    localparam logic [7:0] R_CORE_FLAGS = 8'h03;
    localparam logic [7:0] R_RING_FLAGS = 8'h04;
    localparam logic [7:0] R_COEF_ADDR = 8'h05;
    localparam logic [7:0] R_COEF_WDATA_LO = 8'h06;
    localparam logic [7:0] R_COEF_WDATA_HI = 8'h07;
    localparam logic [7:0] R_COEF_READ = 8'h08;
    localparam logic [7:0] R_COEF_RDATA_LO = 8'h09;
    localparam logic [7:0] R_COEF_RDATA_HI = 8'h0A;
    localparam logic [7:0] R_IQ_GAIN = 8'h10;
    localparam logic [7:0] R_IQ_PHASE = 8'h11;
    localparam logic [7:0] R_IQ_DC_I = 8'h12;
    localparam logic [7:0] R_IQ_DC_Q = 8'h13;

    // Write acknowledge status codes
    localparam int ST_DONE = 0;
    localparam int ST_REFUSED = 1;
    localparam int ST_OVERRUN = 2;
    localparam int ST_COEF = 3;
    localparam int ST_IGNORED = 4;

    localparam int F_FRAMING = 0;
    localparam int F_UNDERFLOW = 1;

    localparam string TAPS_LOWPASS = "tests/cases/taps_lowpass.hex";
    localparam string TAPS_FULLSCALE = "tests/cases/taps_fullscale.hex";
    localparam string TAPS_DISTINCT = "tests/cases/taps_distinct.hex";

    // Times and windows that follow from the two periods, set before the run starts
    real   reset_ns = 160.0;
    real   edge_gap_ns = 5.0;
    real   release_gap_ns = 1.0;
    real   settle_end_ns = 0.0;
    int    apply_first = 5;
    int    apply_last = 8;
    int    busy_least = 7;
    int    busy_most = 11;
    int    ready_first = 258;
    int    ready_last = 280;

    // Run settings
    string test_name = "workload";
    int    seed = 1;
    real   core_period = `SFB_CORE_PERIOD_NS;
    real   ring_period = `SFB_RING_PERIOD_NS;
    real   ring_phase;
    real   watchdog_ns = 4.0e6;
    prng   rng;

    // Device under test
    logic        core_clk = 1'b0;
    logic        ring_clk = 1'b0;
    bit          core_clock_run = 1'b1;
    bit          ring_clock_run = 1'b1;
    logic        core_rst_n = 1'b1;
    logic        ring_rst_n = 1'b1;
    logic        in_valid = 1'b0;
    logic        in_start = 1'b0;
    logic [15:0] in_i = '0;
    logic [15:0] in_q = '0;
    wire         in_ready;
    wire         out_valid;
    wire  [13:0] out_i;
    wire  [13:0] out_q;
    logic [7:0]  ring_in_data = 8'h00;
    logic        ring_in_start = 1'b1;
    wire  [7:0]  ring_out_data;
    wire         ring_out_start;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [8:0]  scan_in = '0;
    wire  [8:0]  scan_out;

    limpet_sfb dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .in_valid       (in_valid),
        .in_ready       (in_ready),
        .in_start       (in_start),
        .in_i           (in_i),
        .in_q           (in_q),
        .out_valid      (out_valid),
        .out_i          (out_i),
        .out_q          (out_q),
        .ring_in_data   (ring_in_data),
        .ring_in_start  (ring_in_start),
        .ring_out_data  (ring_out_data),
        .ring_out_start (ring_out_start),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------
    // Reporting

    int  errors = 0;
    longint checks = 0;
    bit  finished = 1'b0;
    bit  started = 1'b0;

    function automatic string now_ns();
        return $sformatf("%0.1f ns", $realtime);
    endfunction

    function automatic void note(string msg);
        $display("[%s] %s", now_ns(), msg);
    endfunction

    function automatic void fail(string msg);
        errors++;
        if (errors <= 40) $display("ERROR [%s] %s", now_ns(), msg);
        if (errors == 40) $display("ERROR further errors are counted, not printed");
        if (errors >= 400) end_run();
    endfunction

    function automatic void end_run();
        if (finished) return;
        finished = 1'b1;
        $display("[%s] %s", now_ns(), sfb_sram_rules_pkg::summary());
        errors += sfb_sram_rules_pkg::errors;
        $display("[%s] run %s seed %0d: %0d checks, %0d errors", now_ns(), test_name, seed, checks, errors);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    endfunction

    // Compare a predicted value
    function automatic void check_value(string what, longint got, longint want);
        checks++;
        if (got != want) fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, want));
    endfunction

    // ------------------------------------------------------------------
    // Clock edges

    longint core_edge = 0;
    real    core_edge_ns = 0.0;
    bit     core_rst_at_edge = 1'b0;
    longint ring_edge = 0;
    real    ring_edge_ns = 0.0;

    always @(posedge core_clk) begin
        core_edge++;
        core_edge_ns = $realtime;
        core_rst_at_edge = core_rst_n;
        bridge_core_edge();
    end

    // Fail where an edge of one clock meets an edge of the other
    real core_toggle_ns = -1.0;
    real ring_toggle_ns = -2.0;

    always @(core_clk) begin
        core_toggle_ns = $realtime;
        if (core_toggle_ns == ring_toggle_ns && $realtime > 0.0) fail("core_clk and ring_clk edges coincide");
    end

    always @(ring_clk) begin
        ring_toggle_ns = $realtime;
        if (ring_toggle_ns == core_toggle_ns && $realtime > 0.0) fail("core_clk and ring_clk edges coincide");
    end

    // ------------------------------------------------------------------
    // Reference state seen from the ring

    sfb_model model;
    logic [31:0] taps_file [512];

    track lv_enabled;
    track lv_clearing;
    track lv_streaming;
    track lv_core_reset;
    track lv_stale;
    track lv_busy;
    track lv_flag[2];
    track cp_control;
    track cp_iq[4];
    track rdata_lo;
    track rdata_hi;

    logic [2:0]  ring_flags;
    logic [8:0]  coef_addr;
    logic [15:0] wdata_lo;
    logic [15:0] wdata_hi;
    longint      last_core_sym3_edge = -100;

    // Last accepted COEF_READ, for a core reset that meets it
    real         coef_read_ns = -1.0e9;
    longint      coef_read_core_edge = 0;
    logic [15:0] rdata_lo_before;
    logic [15:0] rdata_hi_before;

    // Ring-side window of a core level
    function automatic real vis_lo(real c_lo);
        return c_lo + ring_period;
    endfunction

    function automatic real vis_hi(real c_hi);
        return c_hi + 3.0 * ring_period + core_period;
    endfunction

    function automatic logic [15:0] iq_reset_value(int k);
        return (k == 0) ? 16'h4000 : 16'h0000;
    endfunction

    function automatic void init_tracks();
        lv_enabled = new(0);
        lv_clearing = new(0);
        lv_streaming = new(0);
        lv_core_reset = new(1);
        lv_stale = new(1);
        lv_busy = new(0);
        lv_flag[0] = new(0);
        lv_flag[1] = new(0);
        cp_control = new(0);
        for (int k = 0; k < 4; k++) cp_iq[k] = new(iq_reset_value(k));
        rdata_lo = new(0);
        rdata_hi = new(0);
        ring_flags = '0;
        coef_addr = '0;
        wdata_lo = '0;
        wdata_hi = '0;
    endfunction

    function automatic void prune_tracks();
        real horizon = 40.0 * ring_period;
        lv_enabled.prune($realtime, horizon);
        lv_clearing.prune($realtime, horizon);
        lv_streaming.prune($realtime, horizon);
        lv_core_reset.prune($realtime, horizon);
        lv_stale.prune($realtime, horizon);
        lv_busy.prune($realtime, horizon);
        lv_flag[0].prune($realtime, horizon);
        lv_flag[1].prune($realtime, horizon);
        cp_control.prune($realtime, horizon);
        for (int k = 0; k < 4; k++) cp_iq[k].prune($realtime, horizon);
        rdata_lo.prune($realtime, horizon);
        rdata_hi.prune($realtime, horizon);
    endfunction

    function automatic bit is_core_owned(logic [7:0] addr);
        case (addr)
            R_CONTROL, R_CORE_FLAGS, R_COEF_WDATA_HI, R_COEF_READ: return 1'b1;
            R_IQ_GAIN, R_IQ_PHASE, R_IQ_DC_I, R_IQ_DC_Q: return FINAL;
            default: return 1'b0;
        endcase
    endfunction

    function automatic bit is_writable(logic [7:0] addr);
        case (addr)
            R_RING_FLAGS, R_COEF_ADDR, R_COEF_WDATA_LO: return 1'b1;
            default: return is_core_owned(addr);
        endcase
    endfunction

    // Expected register read
    function automatic void reg_expect(logic [7:0] addr, real t, output logic [15:0] value, output logic [15:0] mask);
        logic [15:0] v;
        logic [15:0] m;
        value = '0;
        mask = '1;
        case (addr)
            R_ID: value = ID_VALUE;
            R_CONTROL: cp_control.expect_at(t, value, mask);
            R_STATUS: begin
                lv_enabled.expect_at(t, v, m);
                value[0] = v[0];
                mask[0] = m[0];
                lv_clearing.expect_at(t, v, m);
                value[1] = v[0];
                mask[1] = m[0];
                lv_streaming.expect_at(t, v, m);
                value[2] = v[0];
                mask[2] = m[0];
                lv_core_reset.expect_at(t, v, m);
                value[3] = v[0];
                mask[3] = m[0];
                lv_stale.expect_at(t, v, m);
                value[4] = v[0];
                mask[4] = m[0];
                lv_busy.expect_at(t, v, m);
                value[5] = v[0];
                mask[5] = m[0];
            end
            R_CORE_FLAGS: begin
                lv_flag[F_FRAMING].expect_at(t, v, m);
                value[0] = v[0];
                mask[0] = m[0];
                lv_flag[F_UNDERFLOW].expect_at(t, v, m);
                value[1] = v[0];
                mask[1] = m[0];
            end
            R_RING_FLAGS: value = {13'd0, ring_flags};
            R_COEF_ADDR: value = {7'd0, coef_addr};
            R_COEF_WDATA_LO: value = wdata_lo;
            R_COEF_WDATA_HI: value = wdata_hi;
            R_COEF_RDATA_LO: rdata_lo.expect_at(t, value, mask);
            R_COEF_RDATA_HI: rdata_hi.expect_at(t, value, mask);
            R_IQ_GAIN, R_IQ_PHASE, R_IQ_DC_I, R_IQ_DC_Q:
                if (FINAL) cp_iq[addr - R_IQ_GAIN].expect_at(t, value, mask);
            default: value = '0;
        endcase
    endfunction

    // Allowed write status codes
    function automatic logic [4:0] write_statuses(logic [7:0] addr, logic [15:0] data, real t);
        logic [15:0] v;
        logic [15:0] m;
        logic [4:0]  allowed = '0;
        if (!is_writable(addr)) return 5'b10000;
        if (!is_core_owned(addr)) return 5'b00001;

        lv_core_reset.expect_at(t, v, m);
        if (m[0] && v[0]) return 5'b00010;
        if (!m[0]) allowed[ST_REFUSED] = 1'b1;

        lv_busy.expect_at(t, v, m);
        if (m[0] && v[0]) return allowed | 5'b00100;
        if (!m[0]) allowed[ST_OVERRUN] = 1'b1;

        if (addr == R_COEF_WDATA_HI || addr == R_COEF_READ) begin
            cp_control.expect_at(t, v, m);
            if (!m[0]) allowed |= 5'b01001;
            else allowed |= v[0] ? 5'b01000 : 5'b00001;
        end else if (addr == R_CONTROL && data[0]) begin
            lv_stale.expect_at(t, v, m);
            if (!m[0]) allowed |= 5'b01001;
            else allowed |= v[0] ? 5'b01000 : 5'b00001;
        end else begin
            allowed |= 5'b00001;
        end
        return allowed;
    endfunction

    // ------------------------------------------------------------------
    // Core-side reference state

    typedef enum int { RS_OFF, RS_WAIT, RS_ON, RS_DISABLING, RS_RINGRST } ready_state_t;

    typedef struct {
        bit          start;
        logic [15:0] i;
        logic [15:0] q;
    } sample_t;

    typedef struct {
        longint due;
        longint take_edge;
        int     sum_i;
        int     sum_q;
        int     position;
        int     commutator;
    } expect_t;

    ready_state_t rs = RS_OFF;
    longint rs_t0 = 0;
    int     rs_limit = 0;
    bit     rs_dropped = 1'b0;
    real    enable_ns = 0.0;
    longint ready_rise_edge = -1;
    longint first_take_after_enable = -1;
    bit     first_take_was_start = 1'b0;
    int     enable_to_ready_min = 1 << 30;
    int     enable_to_ready_max = -1;
    int     enables_seen = 0;
    int     enable_to_ready_last = -1;
    bit     early_start_seen[256] = '{default: 1'b0};

    sample_t src_q[$];
    int     src_gap_pct = 0;
    bit     src_decoys = 1'b0;
    bit     drv_valid = 1'b0;
    bit     drv_start = 1'b0;
    logic [15:0] drv_i = '0;
    logic [15:0] drv_q = '0;
    bit     ready_prev = 1'b0;
    bit     core_checks_on = 1'b0;

    expect_t exp_q[$];
    logic [13:0] last_i = '0;
    logic [13:0] last_q = '0;
    longint take_edges[$];

    bit     flag_now[2];
    bit     flag_known[2];
    longint flag_clear_until[2];

    iq_t    iq_now;
    iq_t    iq_before;
    longint iq_old_until = -1;
    longint iq_new_from = -1;

    // Statistics and figures
    longint n_taken = 0;
    longint n_dropped = 0;
    longint n_outputs = 0;
    int     latency_min = 1 << 30;
    int     latency_max = -1;
    bit     measure_on = 1'b0;
    longint m_takes = 0;
    longint m_first_take = -1;
    longint m_last_take = -1;
    real    m_first_take_ns = 0.0;
    longint m_outs = 0;
    longint m_first_out = -1;
    longint m_last_out = -1;
    real    m_last_out_ns = 0.0;
    int     boundaries = 0;
    int     prev_pos1 = -1;
    int     prev_pos2 = -1;
    int     saturated_outputs = 0;

    // Impulse responses by output count
    bit     direct_on = 1'b0;
    longint direct_base = 0;
    int     direct_i[longint];
    int     direct_q[longint];
    int     direct_checked = 0;

    function automatic void flag_event(int f, real te, longint e);
        if (e <= flag_clear_until[f]) begin
            flag_now[f] = 1'b1;
            flag_known[f] = 1'b0;
            lv_flag[f].set(1, te, te, 16'h0000);
        end else if (!(flag_known[f] && flag_now[f])) begin
            flag_now[f] = 1'b1;
            flag_known[f] = 1'b1;
            lv_flag[f].set(1, vis_lo(te), vis_hi(te + 4.0 * core_period));
        end
    endfunction

    function automatic void flag_uncertain(int f, real te);
        if (!(flag_known[f] && flag_now[f])) begin
            flag_known[f] = 1'b0;
            lv_flag[f].set(1, te, te, 16'h0000);
        end
    endfunction

    function automatic void flag_clear(int f, real t, longint tc, int window);
        flag_now[f] = 1'b0;
        flag_known[f] = 1'b1;
        flag_clear_until[f] = tc + window;
        lv_flag[f].set(0, vis_lo(t), vis_hi(t + window * core_period));
    endfunction

    function automatic void iq_change(iq_t p, longint old_until, longint new_from);
        iq_before = iq_now;
        iq_now = p;
        iq_old_until = old_until;
        iq_new_from = new_from;
    endfunction

    // ------------------------------------------------------------------
    // Edge A of a core-owned write

    // The request rises at the first ring edge after symbol 3, and the core applies the write at
    // the third core edge after that one. A core edge within BRIDGE_MARGIN_NS of the request edge
    // leaves the write unplaced, because the first synchronizer flop may or may not take it
    // there. The outputs of an unplaced write keep the window.
    localparam real    BRIDGE_MARGIN_NS = 0.05;
    localparam int     EDGE_HISTORY = 64;
    localparam longint NEVER = 64'sd1 <<< 62;
    localparam int     IQ_OLD_UNTIL = 5;
    localparam int     IQ_NEW_FROM = 16;

    real        core_edge_time [EDGE_HISTORY];
    bit         bridge_waiting = 1'b0;
    logic [7:0] bridge_addr;
    real        bridge_sym3_ns;
    real        bridge_request_ns;
    longint     bridge_ref_edge;
    longint     bridge_next_edge;
    int         bridge_after;
    int         bridge_followed = 0;
    int         bridge_placed = 0;
    int         bridge_offsets [longint];
    bit         bridge_phases [int];
    longint     iq_edge_a = -1;

    // Writes whose effect on the outputs the bench checks at edge A
    function automatic bit bridge_checked(logic [7:0] addr);
        return is_iq(addr);
    endfunction

    function automatic bit is_iq(logic [7:0] addr);
        return FINAL && addr >= R_IQ_GAIN && addr <= R_IQ_DC_Q;
    endfunction

    function automatic int iq_stages(logic [7:0] addr);
        return (addr == R_IQ_DC_Q) ? 2 : 3;
    endfunction

    // Hold the old settings until edge A is placed
    function automatic void bridge_hold();
        if (is_iq(bridge_addr)) begin
            iq_old_until = NEVER;
            iq_new_from = NEVER;
        end
    endfunction

    // Switch at A + the stages of the setting, or open the window when A is not placed
    function automatic void bridge_settle(bit placed, longint a);
        bridge_waiting = 1'b0;
        if (placed && bridge_checked(bridge_addr)) begin
            // Phase of the request edge after the last core edge before it, in 0.1 ns steps
            int phase = int'((bridge_request_ns - core_edge_time[(a - 3) % EDGE_HISTORY]) * 10.0);
            bridge_placed++;
            if (!bridge_offsets.exists(a - bridge_ref_edge)) bridge_offsets[a - bridge_ref_edge] = 0;
            bridge_offsets[a - bridge_ref_edge]++;
            bridge_phases[phase] = 1'b1;
        end
        if (is_iq(bridge_addr)) begin
            int stages = iq_stages(bridge_addr);
            iq_old_until = placed ? a + stages - 1 : bridge_ref_edge + IQ_OLD_UNTIL;
            iq_new_from = placed ? a + stages : bridge_ref_edge + IQ_NEW_FROM;
            iq_edge_a = placed ? a : -1;
        end
    endfunction

    // Count the core edges after the request edge
    function automatic void bridge_advance();
        if (!bridge_waiting || bridge_request_ns < 0.0) return;
        for (longint n = bridge_next_edge; n <= core_edge; n++) begin
            real te = core_edge_time[n % EDGE_HISTORY];
            if (te > bridge_request_ns + BRIDGE_MARGIN_NS) begin
                bridge_after++;
                if (bridge_after == 3) begin
                    bridge_settle(1'b1, n);
                    return;
                end
            end else if (te > bridge_request_ns - BRIDGE_MARGIN_NS) begin
                bridge_settle(1'b0, -1);
                return;
            end
        end
        bridge_next_edge = core_edge + 1;
    endfunction

    // Follow an accepted core-owned write from the ring edge of its symbol 3
    function automatic void bridge_accept(logic [7:0] addr, real t, longint tc);
        bridge_abandon();
        bridge_waiting = 1'b1;
        bridge_addr = addr;
        bridge_sym3_ns = t;
        bridge_request_ns = (ring_edge_ns > t + 0.001) ? ring_edge_ns : -1.0;
        bridge_ref_edge = tc;
        bridge_next_edge = (tc > 0) ? tc : 1;
        bridge_after = 0;
        if (bridge_checked(addr)) bridge_followed++;
        bridge_hold();
        bridge_advance();
    endfunction

    // A reset abandons the write or may let it through, so its outputs keep the window
    function automatic void bridge_abandon();
        if (bridge_waiting) bridge_settle(1'b0, -1);
    endfunction

    function automatic void bridge_core_edge();
        core_edge_time[core_edge % EDGE_HISTORY] = $realtime;
        bridge_advance();
    endfunction

    function automatic void bridge_ring_edge();
        if (bridge_waiting && bridge_request_ns < 0.0 && $realtime > bridge_sym3_ns + 0.001) begin
            bridge_request_ns = $realtime;
            bridge_advance();
        end
    endfunction

    function automatic string bridge_summary();
        string text = $sformatf("%0d of %0d placed", bridge_placed, bridge_followed);
        foreach (bridge_offsets[k]) text = {text, $sformatf(", A at +%0d for %0d", k, bridge_offsets[k])};
        return {text, $sformatf(", %0d ring-to-core phases", bridge_phases.num())};
    endfunction

    function automatic void core_enable_rise(real t, longint tc);
        rs = RS_WAIT;
        rs_t0 = tc;
        enable_ns = t;
        ready_rise_edge = -1;
        first_take_after_enable = -1;
        model.enable();
        lv_enabled.set(1, vis_lo(t + (apply_first - 1) * core_period), vis_hi(t + (apply_last + 1) * core_period));
        lv_clearing.set(1, vis_lo(t + (apply_first - 1) * core_period), vis_hi(t + (apply_last + 1) * core_period));
        lv_streaming.set(0, t, vis_hi(t + (apply_last + 1) * core_period));
    endfunction

    function automatic void core_disable(real t, longint tc);
        case (rs)
            RS_ON: begin
                rs = RS_DISABLING;
                rs_t0 = tc;
                rs_limit = apply_last + 5;
                rs_dropped = 1'b0;
            end
            RS_WAIT: begin
                rs = RS_OFF;
                lv_clearing.set(0, vis_lo(enable_ns + (ready_first - 1) * core_period),
                                vis_hi(enable_ns + (ready_last + 1) * core_period));
            end
            default: rs = RS_OFF;
        endcase
        lv_enabled.set(0, vis_lo(t + (apply_first - 1) * core_period), vis_hi(t + (apply_last + 1) * core_period));
        lv_streaming.set(0, vis_lo(t + (apply_first - 1) * core_period), vis_hi(t + (apply_last + 1) * core_period));
    endfunction

    // ------------------------------------------------------------------
    // SRAM usage rules

    // The SRAM models check the rules and read the block's state from sfb_sram_rules_pkg. The
    // windows come from the interface specification, not from the RTL's pipeline: a sample's
    // updates end with its output, a command reaches the core by the last edge A, and a clear
    // ends before in_ready may first rise after an enable, or 256 edges after a core reset.
    localparam int SRAM_TAKE_EDGES = LATENCY + 4;
    localparam int SRAM_RESET_CLEAR_EDGES = 256 + 16;
    localparam int SRAM_COMMAND_MARGIN = 8;

    longint sram_busy_until = 0;
    bit     sram_take_seen = 1'b0;

    function automatic void sram_rules_update();
        sfb_sram_rules_pkg::core_reset = (core_rst_n !== 1'b1);
        sfb_sram_rules_pkg::idle = (core_rst_n === 1'b1) && (core_edge + 1 > sram_busy_until);
    endfunction

    // Extend the busy window only, because the models read the idle flag at this same rising edge
    function automatic void sram_busy(longint last_edge);
        if (last_edge > sram_busy_until) sram_busy_until = last_edge;
    endfunction

    // Symbol 3 of a core-owned write for this node, at the ring edge that takes it
    function automatic void sram_command(logic [7:0] addr, longint tc);
        sram_busy(tc + ((addr == R_CONTROL) ? ready_last : apply_last + SRAM_COMMAND_MARGIN));
        sram_rules_update();
    endfunction

    always @(posedge core_clk) sram_take_seen = (core_rst_n === 1'b1 && in_valid === 1'b1 && in_ready === 1'b1);

    // Decide at the falling edge whether the block is idle at the next rising edge
    always @(negedge core_clk) begin
        if (sram_take_seen) sram_busy(core_edge + SRAM_TAKE_EDGES);
        sram_take_seen = 1'b0;
        sram_rules_update();
    end

    // ------------------------------------------------------------------
    // Resets

    bit  core_in_reset = 1'b1;
    int  since_release = 0;
    bit  ring_checks_on = 1'b0;

    function automatic void core_reset_assert();
        real t = $realtime;
        bridge_abandon();
        core_rst_n = 1'b0;
        core_in_reset = 1'b1;
        sfb_sram_rules_pkg::core_reset_ns = $realtime;
        sram_rules_update();
        exp_q.delete();
        take_edges.delete();
        last_i = '0;
        last_q = '0;
        rs = RS_OFF;
        model.reset();
        iq_now = iq_reset();
        iq_before = iq_now;
        iq_old_until = -1;
        iq_new_from = -1;
        for (int f = 0; f < 2; f++) begin
            flag_now[f] = 1'b0;
            flag_known[f] = 1'b1;
            flag_clear_until[f] = -1;
            lv_flag[f].set(0, vis_lo(t), vis_hi(t));
        end
        // CLEARING is left open during the core reset, where the clear that follows may already show
        lv_enabled.set(0, vis_lo(t), vis_hi(t));
        lv_clearing.set(0, t, t, 16'h0000);
        lv_streaming.set(0, vis_lo(t), vis_hi(t));
        lv_core_reset.set(1, t + ring_period, t + 3.0 * ring_period);
        lv_stale.set(1, t + ring_period, t + 4.0 * ring_period);
        cp_control.set(0, t + ring_period, t + 4.0 * ring_period);
        for (int k = 0; k < 4; k++) cp_iq[k].set(iq_reset_value(k), t + ring_period, t + 4.0 * ring_period);
        lv_busy.set(0, t, t + 4.0 * ring_period);
        if (t < coef_read_ns + (busy_most + 0.5) * ring_period) coef_read_abandoned(t);
    endfunction

    // Keep COEF_RDATA when a core reset meets a COEF_READ before the core applies
    // it, since no word was read. Once the core may have applied it, allow both.
    function automatic void coef_read_abandoned(real t);
        logic [15:0] lo = rdata_lo.latest();
        logic [15:0] hi = rdata_hi.latest();
        coef_read_ns = -1.0e9;
        if (core_edge < coef_read_core_edge + 5) begin
            rdata_lo.force_value(rdata_lo_before);
            rdata_hi.force_value(rdata_hi_before);
        end else begin
            rdata_lo.set(lo, t, t, ~(lo ^ rdata_lo_before));
            rdata_hi.set(hi, t, t, ~(hi ^ rdata_hi_before));
        end
    endfunction

    function automatic void core_reset_release();
        real t = $realtime;
        core_rst_n = 1'b1;
        core_in_reset = 1'b0;
        sfb_sram_rules_pkg::armed = 1'b1;
        sram_busy(core_edge + SRAM_RESET_CLEAR_EDGES);
        sram_rules_update();
        lv_core_reset.set(0, t + ring_period, t + 4.0 * ring_period);
        lv_clearing.set(1, vis_lo(t), vis_hi(t + 4.0 * core_period));
        lv_clearing.set(0, vis_lo(t + 256.0 * core_period), vis_hi(t + 264.0 * core_period));
    endfunction

    function automatic void ring_reset_assert();
        real t = $realtime;
        bridge_abandon();
        ring_rst_n = 1'b0;
        ring_flags = '0;
        coef_addr = '0;
        wdata_lo = '0;
        wdata_hi = '0;
        cp_control.force_value(0);
        for (int k = 0; k < 4; k++) cp_iq[k].force_value(iq_reset_value(k));
        rdata_lo.force_value(0);
        rdata_hi.force_value(0);
        coef_read_ns = -1.0e9;
        lv_stale.force_value(1);
        lv_busy.force_value(0);
        ring_predictor_reset();

        // A clear that an enable started may or may not have begun, and runs to its end if it has
        if (rs == RS_WAIT) begin
            lv_clearing.set(0, t, t, 16'h0000);
            lv_clearing.set(0, vis_hi(enable_ns + 281.0 * core_period), vis_hi(enable_ns + 281.0 * core_period));
        end

        // The core sees the ring reset within 3 core cycles, and in_ready then falls as after a disable
        if (rs == RS_ON || rs == RS_DISABLING) begin
            rs = RS_RINGRST;
            rs_t0 = core_edge;
            rs_limit = 8;
            rs_dropped = 1'b0;
        end else begin
            rs = RS_OFF;
        end
        lv_enabled.set(0, t, vis_hi(t + 4.0 * core_period));
        lv_streaming.set(0, t, vis_hi(t + 4.0 * core_period));
        for (int f = 0; f < 2; f++) flag_clear(f, t, core_edge, 4);
        if (FINAL) iq_change(iq_reset(), core_edge, core_edge + 4 + LATENCY);
    endfunction

    function automatic void ring_reset_release();
        ring_rst_n = 1'b1;
        since_release = 0;
    endfunction

    // ------------------------------------------------------------------
    // Core-side checks

    function automatic void check_ready(longint e, logic ready, bit took);
        longint n = e - rs_t0;
        bit natural = !took;
        checks++;
        if (core_rst_n !== 1'b1) begin
            if (ready !== 1'b0) fail("in_ready high during core reset");
            return;
        end
        case (rs)
            RS_OFF: if (ready !== 1'b0) fail("in_ready high while the block is disabled or clearing");
            RS_WAIT: begin
                if (ready === 1'b1) begin
                    if (n < ready_first || n > ready_last)
                        fail($sformatf("in_ready rose %0d core cycles after the enable, expected %0d to %0d",
                                       n, ready_first, ready_last));
                    if (n < enable_to_ready_min) enable_to_ready_min = int'(n);
                    if (n > enable_to_ready_max) enable_to_ready_max = int'(n);
                    enables_seen++;
                    enable_to_ready_last = int'(n);
                    rs = RS_ON;
                    ready_rise_edge = e;
                    lv_clearing.set(0, vis_lo(core_edge_ns - 4.0 * core_period),
                                    vis_hi(core_edge_ns + 2.0 * core_period));
                end else if (n > ready_last) begin
                    fail($sformatf("in_ready did not rise within %0d core cycles of the enable", ready_last));
                    rs = RS_OFF;
                end
            end
            RS_ON: if (ready !== natural)
                fail($sformatf("in_ready %b, expected %b (one sample every two cycles)", ready, natural));
            default: begin
                if (n >= rs_limit) begin
                    if (ready !== 1'b0) fail($sformatf("in_ready still high %0d core cycles after the disable", n));
                    rs = RS_OFF;
                end else if (ready === 1'b1 && (!natural || rs_dropped)) begin
                    fail("in_ready rose again while the block was being disabled");
                end else if (ready === 1'b0 && natural) begin
                    rs_dropped = 1'b1;
                end
            end
        endcase
    endfunction

    function automatic void handle_take(longint e, bit start, logic [15:0] xi, logic [15:0] xq);
        take_t r;
        void'(src_q.pop_front());
        r = model.take(start, signed16(xi), signed16(xq));
        if (first_take_after_enable < 0) begin
            first_take_after_enable = e;
            first_take_was_start = start;
        end
        if (r.first_start)
            lv_streaming.set(1, vis_lo(core_edge_ns), vis_hi(core_edge_ns + 4.0 * core_period));
        if (r.framing) flag_event(F_FRAMING, core_edge_ns, e);
        if (r.framing && start) early_start_seen[r.ended_at] = 1'b1;
        if (r.taken) begin
            expect_t x;
            x.due = e + LATENCY;
            x.take_edge = e;
            x.sum_i = r.sum_i;
            x.sum_q = r.sum_q;
            x.position = r.position;
            x.commutator = r.commutator;
            exp_q.push_back(x);
            take_edges.push_back(e);
            n_taken++;
            if (measure_on) begin
                if (m_first_take < 0) begin
                    m_first_take = e;
                    m_first_take_ns = core_edge_ns;
                end
                m_last_take = e;
                m_takes++;
            end
        end else begin
            n_dropped++;
        end
    endfunction

    function automatic void compare_output(expect_t x, longint e, logic [13:0] oi, logic [13:0] oq);
        int yi;
        int yq;
        int zi;
        int zq;
        bit ok;
        bit other = 1'b0;
        output_sample(x.sum_i, x.sum_q, FINAL, (e <= iq_old_until) ? iq_before : iq_now, yi, yq);
        ok = (oi == yi[13:0]) && (oq == yq[13:0]);
        if (!ok && e > iq_old_until && e < iq_new_from) begin
            output_sample(x.sum_i, x.sum_q, FINAL, iq_before, zi, zq);
            ok = (oi == zi[13:0]) && (oq == zq[13:0]);
        end
        // Name an output that has the other I/Q correction next to edge A
        if (!ok && iq_edge_a >= 0 && e <= iq_edge_a + IQ_NEW_FROM) begin
            output_sample(x.sum_i, x.sum_q, FINAL, (e >= iq_new_from) ? iq_before : iq_now, zi, zq);
            other = (oi == zi[13:0]) && (oq == zq[13:0]);
        end
        if (other)
            fail($sformatf("output at core edge %0d has the %s I/Q correction, the new one is due from edge A + %0d (A = core edge %0d)",
                           e, (e >= iq_new_from) ? "old" : "new", iq_new_from - iq_edge_a, iq_edge_a));
        else if (!ok)
            fail($sformatf("output of position %0d (c=%0d, taken at core edge %0d): got I=%0d Q=%0d, expected I=%0d Q=%0d",
                           x.position, x.commutator, x.take_edge, $signed(oi), $signed(oq), yi, yq));
        if (yi == 8191 || yi == -8192 || yq == 8191 || yq == -8192) saturated_outputs++;

        if (direct_on) begin
            longint index = n_outputs - direct_base;
            int di = direct_i.exists(index) ? direct_i[index] : 0;
            int dq = direct_q.exists(index) ? direct_q[index] : 0;
            checks++;
            if ($signed(oi) != di || $signed(oq) != dq)
                fail($sformatf("impulse response, output %0d (position %0d): got I=%0d Q=%0d, expected I=%0d Q=%0d",
                               index, x.position, $signed(oi), $signed(oq), di, dq));
            if (direct_i.exists(index)) direct_checked++;
        end

        if (x.position == 0 && prev_pos1 == 255 && prev_pos2 == 254) boundaries++;
        prev_pos2 = prev_pos1;
        prev_pos1 = x.position;
    endfunction

    function automatic void check_outputs(longint e, logic ov, logic [13:0] oi, logic [13:0] oq);
        checks++;
        if (core_rst_n !== 1'b1) begin
            if (ov !== 1'b0 || oi !== '0 || oq !== '0)
                fail($sformatf("outputs not at reset values during core reset (valid %b, I %h, Q %h)", ov, oi, oq));
            return;
        end

        if (ov === 1'b1) begin
            if (take_edges.size() > 0) begin
                int lat = int'(e - take_edges.pop_front());
                if (lat < latency_min) latency_min = lat;
                if (lat > latency_max) latency_max = lat;
            end
            if (measure_on) begin
                if (m_first_out < 0) m_first_out = e;
                m_last_out = e;
                m_last_out_ns = core_edge_ns;
                m_outs++;
            end
        end

        while (exp_q.size() > 0 && exp_q[0].due < e) begin
            fail($sformatf("no output for position %0d taken at core edge %0d", exp_q[0].position, exp_q[0].take_edge));
            void'(exp_q.pop_front());
        end

        if (exp_q.size() > 0 && exp_q[0].due == e) begin
            expect_t x = exp_q.pop_front();
            if (ov !== 1'b1) fail($sformatf("out_valid low where position %0d completes (latency %0d)", x.position, LATENCY));
            else compare_output(x, e, oi, oq);
        end else if (ov !== 1'b0) begin
            fail("out_valid high with no completed position due");
        end

        if (ov === 1'b1) begin
            n_outputs++;
            last_i = oi;
            last_q = oq;
        end else if (oi !== last_i || oq !== last_q) begin
            fail($sformatf("out_i/out_q changed while out_valid is low (%h %h, held %h %h)", oi, oq, last_i, last_q));
            last_i = oi;
            last_q = oq;
        end
    endfunction

    // Offer the next sample
    function automatic void drive_source(bit ready_now);
        bit offer = (src_q.size() > 0) && !rng.chance(src_gap_pct);
        if (offer) begin
            drv_valid = 1'b1;
            drv_start = src_q[0].start;
            drv_i = src_q[0].i;
            drv_q = src_q[0].q;
        end else begin
            // A decoy with in_valid high is safe only while in_ready is low at the coming edge
            drv_valid = src_decoys && !ready_now && rng.chance(50);
            drv_start = rng.chance(50);
            drv_i = rng.word();
            drv_q = rng.word();
        end
        in_valid = drv_valid;
        in_start = drv_start;
        in_i = drv_i;
        in_q = drv_q;
    endfunction

    function automatic void core_cycle();
        begin
            longint e = core_edge;
            logic ready_now = in_ready;
            logic ov = out_valid;
            logic [13:0] oi = out_i;
            logic [13:0] oq = out_q;
            bit took;

            // Take the offered sample
            took = drv_valid && ready_prev && core_rst_at_edge && core_checks_on;
            if (took && (src_q.size() == 0 || src_q[0].start != drv_start || src_q[0].i != drv_i || src_q[0].q != drv_q)) begin
                fail("a decoy sample was taken while in_ready was low");
                took = 1'b0;
            end

            if (core_checks_on) begin
                checks++;
                if ($isunknown({ready_now, ov, oi, oq})) fail("unknown value on a core output");
                if (took) handle_take(e, drv_start, drv_i, drv_q);
                if (!took && ready_prev && !drv_valid && core_rst_at_edge && model.streaming) begin
                    if (rs == RS_ON) flag_event(F_UNDERFLOW, core_edge_ns, e);
                    else flag_uncertain(F_UNDERFLOW, core_edge_ns);
                end
                check_ready(e, ready_now, took);
                check_outputs(e, ov, oi, oq);
            end

            ready_prev = (ready_now === 1'b1);
            drive_source(ready_prev);
        end
    endfunction

    always @(negedge core_clk)
        if (!finished && rng != null && $realtime > settle_end_ns) core_cycle();

    // ------------------------------------------------------------------
    // Ring controller and response predictor

    typedef struct {
        bit         start;
        logic [7:0] data;
        int         id;
        int         index;
    } symbol_t;

    typedef enum int { K_NONE, K_PASS, K_READ, K_WRITE } packet_kind_t;

    typedef struct {
        bit          start;
        logic [7:0]  data;
        logic [7:0]  mask;
        logic [4:0]  statuses;     // write acknowledge: allowed codes
        bit          deferred;     // effect waits for the observed code
        bit          is_read;
        bit          last;
        int          id;
        int          index;
        logic [7:0]  w_addr;
        logic [15:0] w_data;
        real         w_ns;
        longint      w_core_edge;
    } ring_exp_t;

    symbol_t   tx_q[$];
    symbol_t   drv_sym;
    bit        idle_noise = 1'b1;
    ring_exp_t exp_cur;
    ring_exp_t exp_pending;
    event      ring_checked;

    packet_kind_t rp_kind = K_NONE;
    int          rp_pos = 0;
    int          rp_id = 0;
    logic [7:0]  rp_addr;
    logic [7:0]  rp_low;
    logic [15:0] rp_value;
    logic [15:0] rp_mask;

    int          next_id = 1;
    bit          pkt_done[int];
    int          pkt_status[int];
    logic [15:0] pkt_value[int];
    int          truncated = 0;
    int          passed_on = 0;

    function automatic ring_exp_t idle_exp();
        ring_exp_t x;
        x.start = 1'b1;
        x.data = 8'h00;
        x.mask = 8'hFF;
        x.statuses = '0;
        x.deferred = 1'b0;
        x.is_read = 1'b0;
        x.last = 1'b0;
        x.id = 0;
        x.index = 0;
        x.w_addr = '0;
        x.w_data = '0;
        x.w_ns = 0.0;
        x.w_core_edge = 0;
        return x;
    endfunction

    function automatic void ring_predictor_reset();
        if (rp_pos != 0 && rp_id != 0) pkt_done[rp_id] = 1'b1;
        if (exp_cur.id != 0 && !exp_cur.last) pkt_done[exp_cur.id] = 1'b1;
        if (exp_pending.id != 0) pkt_done[exp_pending.id] = 1'b1;
        rp_pos = 0;
        rp_kind = K_NONE;
        rp_id = 0;
        exp_cur = idle_exp();
        exp_pending = idle_exp();
    endfunction

    // Apply an acknowledged write
    function automatic void apply_write(int status, logic [7:0] addr, logic [15:0] data, real t, longint k, longint tc);
        case (status)
            ST_REFUSED: ring_flags[0] = 1'b1;
            ST_OVERRUN: ring_flags[1] = 1'b1;
            ST_COEF: ring_flags[2] = 1'b1;
            ST_DONE: begin
                if (is_core_owned(addr)) begin
                    if (core_rst_n !== 1'b1) begin
                        lv_busy.set(1, t, t, 16'h0000);
                        lv_busy.set(0, t, t + 6.0 * ring_period);
                    end else begin
                        lv_busy.set(1, t, t + 0.5 * ring_period);
                        lv_busy.set(0, t + (busy_least - 0.5) * ring_period, t + (busy_most + 0.5) * ring_period);
                    end
                end
                case (addr)
                    R_CONTROL: begin
                        bit was = cp_control.latest()[0];
                        cp_control.set({15'd0, data[0]}, t, t);
                        if (core_rst_n === 1'b1) begin
                            if (data[0] && !was) core_enable_rise(t, tc);
                            else if (!data[0] && was) core_disable(t, tc);
                        end
                    end
                    R_CORE_FLAGS:
                        if (core_rst_n === 1'b1)
                            for (int f = 0; f < 2; f++)
                                if (data[f]) flag_clear(f, t, tc, apply_last + 1);
                    R_RING_FLAGS: ring_flags &= ~data[2:0];
                    R_COEF_ADDR: coef_addr = data[8:0];
                    R_COEF_WDATA_LO: wdata_lo = data;
                    R_COEF_WDATA_HI: begin
                        wdata_hi = data;
                        model.write_word(int'(coef_addr), {data, wdata_lo});
                        if (coef_addr == 9'd511) lv_stale.set(0, t, t);
                        coef_addr = coef_addr + 9'd1;
                    end
                    R_COEF_READ: begin
                        logic [31:0] word = model.coef[coef_addr];
                        logic [15:0] known = (core_rst_n === 1'b1) ? 16'hFFFF : 16'h0000;
                        rdata_lo_before = rdata_lo.latest();
                        rdata_hi_before = rdata_hi.latest();
                        coef_read_ns = t;
                        coef_read_core_edge = tc;
                        rdata_lo.set(word[15:0], t, t + (busy_most + 0.5) * ring_period, known);
                        rdata_hi.set(word[31:16], t, t + (busy_most + 0.5) * ring_period, known);
                        coef_addr = coef_addr + 9'd1;
                    end
                    R_IQ_GAIN, R_IQ_PHASE, R_IQ_DC_I, R_IQ_DC_Q: begin
                        int k4 = int'(addr - R_IQ_GAIN);
                        iq_t p = iq_now;
                        cp_iq[k4].set(data, t, t);
                        case (k4)
                            0: p.gain = signed16(data);
                            1: p.phase = signed16(data);
                            2: p.dc_i = signed16(data);
                            default: p.dc_q = signed16(data);
                        endcase
                        if (core_rst_n === 1'b1) iq_change(p, tc + IQ_OLD_UNTIL, tc + IQ_NEW_FROM);
                    end
                    default: ;
                endcase
                if (is_core_owned(addr) && core_rst_n === 1'b1) bridge_accept(addr, t, tc);

                // The ring undoes a write that it accepted just before it saw the core reset
                if (core_rst_n !== 1'b1 && is_core_owned(addr)) begin
                    cp_control.set(16'h0000, t, t + 3.0 * ring_period);
                    for (int k = 0; k < 4; k++) cp_iq[k].set(iq_reset_value(k), t, t + 3.0 * ring_period);
                    lv_stale.set(1, t, t + 3.0 * ring_period);
                end
            end
            default: ;
        endcase
    endfunction

    // Predict the node's output
    function automatic ring_exp_t process_symbol(symbol_t s, longint k, real t, longint tc);
        ring_exp_t x = idle_exp();
        x.start = s.start;
        x.data = s.data;
        x.id = s.id;
        x.index = s.index;

        if (s.start) begin
            if (rp_pos != 0) begin
                truncated++;
                if (rp_id != 0) pkt_done[rp_id] = 1'b1;
            end
            rp_pos = 0;
            rp_kind = K_NONE;
            rp_id = s.id;
            case (s.data[7:6])
                2'b01, 2'b10: begin
                    rp_pos = 1;
                    if (s.data[5:0] != 6'd0) begin
                        rp_kind = K_PASS;
                        x.data = {s.data[7:6], s.data[5:0] - 6'd1};
                        passed_on++;
                    end else begin
                        rp_kind = (s.data[7:6] == 2'b01) ? K_WRITE : K_READ;
                        x.data = (rp_kind == K_WRITE) ? 8'hC1 : 8'hC0;
                    end
                end
                2'b11: begin
                    rp_pos = 1;
                    rp_kind = K_PASS;
                end
                default: ;
            endcase
        end else if (rp_pos != 0) begin
            x.id = rp_id;
            x.index = rp_pos;
            case (rp_pos)
                1: rp_addr = s.data;
                2: begin
                    if (rp_kind == K_READ) begin
                        reg_expect(rp_addr, t, rp_value, rp_mask);
                        x.data = rp_value[7:0];
                        x.mask = rp_mask[7:0];
                        x.is_read = 1'b1;
                    end else if (rp_kind == K_WRITE) begin
                        rp_low = s.data;
                    end
                end
                default: begin
                    x.last = 1'b1;
                    if (rp_kind == K_READ) begin
                        x.data = rp_value[15:8];
                        x.mask = rp_mask[15:8];
                        x.is_read = 1'b1;
                    end else if (rp_kind == K_WRITE) begin
                        logic [15:0] data = {s.data, rp_low};
                        logic [4:0] allowed = write_statuses(rp_addr, data, t);
                        if (is_core_owned(rp_addr)) begin
                            last_core_sym3_edge = k;
                            sram_command(rp_addr, tc);
                        end
                        x.statuses = allowed;
                        x.w_addr = rp_addr;
                        x.w_data = data;
                        x.w_ns = t;
                        x.w_core_edge = tc;
                        if ($onehot(allowed)) begin
                            int code = 0;
                            for (int c = 0; c < 5; c++) if (allowed[c]) code = c;
                            x.data = 8'(code);
                            apply_write(code, rp_addr, data, t, k, tc);
                        end else begin
                            x.deferred = 1'b1;
                        end
                    end
                end
            endcase
            rp_pos = (rp_pos == 3) ? 0 : rp_pos + 1;
        end else begin
            x.id = 0;
        end
        return x;
    endfunction

    always @(posedge ring_clk) begin
        ring_edge++;
        ring_edge_ns = $realtime;
        bridge_ring_edge();
        if (!finished && model != null) begin
            if (ring_edge % 64 == 0) prune_tracks();
            exp_cur = exp_pending;
            if (ring_rst_n !== 1'b1) begin
                exp_pending = idle_exp();
            end else begin
                if (since_release < 1000) since_release++;
                // The node takes its first symbol at the third edge after the ring reset, the first in test mode
                if (since_release <= (scan_mode ? 0 : 2)) exp_pending = idle_exp();
                else exp_pending = process_symbol(drv_sym, ring_edge, $realtime, core_edge);
            end
        end
    end

    function automatic void check_ring_output();
        logic       s = ring_out_start;
        logic [7:0] d = ring_out_data;
        checks++;
        if ($isunknown({s, d})) begin
            fail("unknown value on ring_out");
            return;
        end
        if (ring_rst_n !== 1'b1) begin
            if (s !== 1'b1 || d !== 8'h00) fail($sformatf("ring_out %b/%h during ring reset, expected idle", s, d));
            return;
        end
        if (s !== exp_cur.start)
            fail($sformatf("ring_out_start %b, expected %b (data %h, packet %0d symbol %0d)",
                           s, exp_cur.start, d, exp_cur.id, exp_cur.index));

        if (exp_cur.statuses != '0) begin
            int code = int'(d);
            if (code > 4 || !exp_cur.statuses[code]) begin
                fail($sformatf("write of 0x%h to register 0x%h acknowledged with status %0d, allowed %b",
                               exp_cur.w_data, exp_cur.w_addr, code, exp_cur.statuses));
                if (code > 4 || exp_cur.deferred) begin
                    for (int c = 4; c >= 0; c--) if (exp_cur.statuses[c]) code = c;
                end
            end
            if (exp_cur.deferred)
                apply_write(code, exp_cur.w_addr, exp_cur.w_data, exp_cur.w_ns, 0, exp_cur.w_core_edge);
            if (exp_cur.id != 0) pkt_status[exp_cur.id] = int'(d);
        end else if (((d ^ exp_cur.data) & exp_cur.mask) != 8'h00) begin
            fail($sformatf("ring_out_data %h, expected %h mask %h (packet %0d symbol %0d)",
                           d, exp_cur.data, exp_cur.mask, exp_cur.id, exp_cur.index));
        end

        if (exp_cur.is_read && exp_cur.id != 0) begin
            if (!pkt_value.exists(exp_cur.id)) pkt_value[exp_cur.id] = '0;
            if (exp_cur.index == 2) pkt_value[exp_cur.id][7:0] = d;
            else pkt_value[exp_cur.id][15:8] = d;
        end
        if (exp_cur.last && exp_cur.id != 0) pkt_done[exp_cur.id] = 1'b1;
    endfunction

    function automatic symbol_t idle_symbol();
        symbol_t s;
        s.start = 1'b1;
        s.data = 8'h00;
        s.id = 0;
        s.index = 0;
        // A header with command 00 and other bits set is an idle as well
        if (idle_noise && rng.chance(20)) s.data = {2'b00, 6'(rng.next())};
        return s;
    endfunction

    always @(negedge ring_clk) begin
        if (!finished && rng != null && $realtime > settle_end_ns) begin
            if (ring_checks_on) check_ring_output();
            if (tx_q.size() > 0) drv_sym = tx_q.pop_front();
            else drv_sym = idle_symbol();
            ring_in_start = drv_sym.start;
            ring_in_data = drv_sym.data;
            -> ring_checked;
        end
    end

    // ------------------------------------------------------------------
    // Ring transactions

    function automatic void queue_symbol(bit start, logic [7:0] data, int id = 0, int index = 0);
        symbol_t s;
        s.start = start;
        s.data = data;
        s.id = id;
        s.index = index;
        tx_q.push_back(s);
    endfunction

    function automatic void queue_idles(int count);
        for (int n = 0; n < count; n++) queue_symbol(1'b1, 8'h00);
    endfunction

    function automatic int queue_packet(logic [1:0] command, int hop, logic [7:0] addr, logic [15:0] data);
        int id = next_id++;
        queue_symbol(1'b1, {command, 6'(hop)}, id, 0);
        queue_symbol(1'b0, addr, id, 1);
        queue_symbol(1'b0, data[7:0], id, 2);
        queue_symbol(1'b0, data[15:8], id, 3);
        return id;
    endfunction

    function automatic int queue_write(logic [7:0] addr, logic [15:0] data, int hop = 0);
        return queue_packet(2'b01, hop, addr, data);
    endfunction

    function automatic int queue_read(logic [7:0] addr, int hop = 0);
        return queue_packet(2'b10, hop, addr, rng.word());
    endfunction

    task automatic ring_cycles(int count);
        repeat (count) @(ring_checked);
    endtask

    task automatic core_cycles(int count);
        repeat (count) @(posedge core_clk);
    endtask

    // Wait for the ring queue to drain
    task automatic ring_drain();
        while (tx_q.size() > 0) @(ring_checked);
        repeat (3) @(ring_checked);
    endtask

    task automatic wait_packet(int id);
        int waited = 0;
        while (!pkt_done.exists(id) && waited < 20000) begin
            @(ring_checked);
            waited++;
        end
        if (!pkt_done.exists(id)) fail($sformatf("ring packet %0d never completed", id));
    endtask

    // Leave the longest busy time and one ring cycle between the symbols 3 of core-owned writes
    task automatic bridge_spacing();
        ring_drain();
        while (ring_edge + 4 < last_core_sym3_edge + busy_most + 1) @(ring_checked);
    endtask

    // Register accesses and the longer register sequences run one at a time in
    // their own process. The tests only post them and wait, which keeps every
    // call site small.
    typedef enum int {
        OP_READ, OP_WRITE, OP_LOAD, OP_REWRITE, OP_ENABLE, OP_DISABLE, OP_POWER_UP_REGS
    } op_code_t;

    typedef struct {
        op_code_t    code;
        logic [7:0]  addr;
        logic [15:0] data;
        int          want;      // status to expect, -1 for none
        logic [15:0] mask;      // read bits to compare with data
        bit          spacing;
        int          hop;
        string       what;
    } op_t;

    op_t     op_q[$];
    int      ops_posted = 0;
    int      ops_done = 0;
    int      op_status;
    logic [15:0] op_value;
    event    op_posted;
    event    op_finished;

    function automatic void post_op(op_code_t code, logic [7:0] addr = 8'h00, logic [15:0] data = 16'h0000,
                                    int want = -1, logic [15:0] mask = 16'h0000, string what = "", int hop = 0);
        op_t o;
        o.code = code;
        o.addr = addr;
        o.data = data;
        o.want = want;
        o.mask = mask;
        o.spacing = (code == OP_WRITE) && is_core_owned(addr) && hop == 0;
        o.hop = hop;
        o.what = what;
        op_q.push_back(o);
        ops_posted++;
        -> op_posted;
    endfunction

    task automatic op_sync();
        while (ops_done < ops_posted) @(op_finished);
    endtask

    function automatic void check_read(string what, logic [7:0] addr, logic [15:0] value, logic [15:0] want, logic [15:0] mask);
        checks++;
        if (((value ^ want) & mask) != 16'h0000)
            fail($sformatf("%s: register 0x%h reads 0x%h, expected 0x%h mask 0x%h", what, addr, value, want, mask));
    endfunction

    task automatic run_access(input bit is_write, input bit spacing, input logic [7:0] addr, input logic [15:0] data,
                              input int hop, output int status, output logic [15:0] value);
        int id;
        if (spacing) bridge_spacing();
        id = is_write ? queue_write(addr, data, hop) : queue_read(addr, hop);
        wait_packet(id);
        status = pkt_status.exists(id) ? pkt_status[id] : -1;
        value = pkt_value.exists(id) ? pkt_value[id] : 16'hxxxx;
    endtask

    task automatic run_op(op_t o);
        int status;
        logic [15:0] value;
        case (o.code)
            OP_READ, OP_WRITE: begin
                run_access(o.code == OP_WRITE, o.spacing, o.addr, o.data, o.hop, status, value);
                op_status = status;
                op_value = value;
                if (o.code == OP_READ && o.mask != 16'h0000) check_read(o.what, o.addr, value, o.data & o.mask, o.mask);
                if (o.code == OP_WRITE && o.want >= 0)
                    check_value($sformatf("%s: status of the write to 0x%h", o.what, o.addr), status, o.want);
            end

            // Load all 512 words at the least spacing
            OP_LOAD: begin
                note($sformatf("loading %s through the ring", o.what));
                $readmemh(o.what, taps_file);
                run_access(1'b1, 1'b1, R_COEF_ADDR, 16'h0000, 0, status, value);
                for (int w = 0; w < 512; w++) begin
                    void'(queue_write(R_COEF_WDATA_LO, taps_file[w][15:0]));
                    void'(queue_write(R_COEF_WDATA_HI, taps_file[w][31:16]));
                    queue_idles(busy_most - 7);
                end
                ring_drain();
                run_access(1'b0, 1'b0, R_COEF_ADDR, 16'h0000, 0, status, value);
                check_read("COEF_ADDR after the load", R_COEF_ADDR, value, 16'h0000, 16'hFFFF);
                run_access(1'b0, 1'b0, R_STATUS, 16'h0000, 0, status, value);
                check_read("COEF_STALE after the load", R_STATUS, value, 16'h0000, 16'h0010);
                run_access(1'b0, 1'b0, R_RING_FLAGS, 16'h0000, 0, status, value);
                check_read("RING_FLAGS after the load", R_RING_FLAGS, value, 16'h0000, 16'hFFFF);
                note("coefficients loaded");
            end

            // Rewrite one word with its loaded value
            OP_REWRITE: begin
                int w = int'(o.data);
                run_access(1'b1, 1'b0, R_COEF_ADDR, 16'(w), 0, status, value);
                run_access(1'b1, 1'b0, R_COEF_WDATA_LO, taps_file[w][15:0], 0, status, value);
                run_access(1'b1, 1'b1, R_COEF_WDATA_HI, taps_file[w][31:16], 0, status, value);
                check_value($sformatf("rewrite of word %0d", w), status, ST_DONE);
            end

            OP_ENABLE: begin
                run_access(1'b1, 1'b1, R_CONTROL, 16'h0001, 0, status, value);
                check_value("status of the ENABLE write", status, ST_DONE);
                for (int n = 0; n < 400 && rs == RS_WAIT; n++) @(posedge core_clk);
                @(posedge core_clk);
                if (rs != RS_ON) fail("block did not become ready after the enable");
                else note($sformatf("enabled, in_ready rose %0d core cycles after the write", enable_to_ready_last));
            end

            OP_DISABLE: begin
                run_access(1'b1, 1'b1, R_CONTROL, 16'h0000, 0, status, value);
                check_value("status of the disable write", status, ST_DONE);
                repeat (apply_last + 6) @(posedge core_clk);
                while (exp_q.size() > 0) @(posedge core_clk);
            end

            // Check registers after both resets
            OP_POWER_UP_REGS: begin
                logic [7:0] regs [14] = '{R_ID, R_CONTROL, R_STATUS, R_CORE_FLAGS, R_RING_FLAGS, R_COEF_ADDR,
                                          R_COEF_WDATA_LO, R_COEF_WDATA_HI, R_COEF_RDATA_LO, R_COEF_RDATA_HI,
                                          R_IQ_GAIN, R_IQ_PHASE, R_IQ_DC_I, R_IQ_DC_Q};
                foreach (regs[r]) begin
                    logic [15:0] want = 16'h0000;
                    if (regs[r] == R_ID) want = ID_VALUE;
                    if (regs[r] == R_STATUS) want = 16'h0010;
                    if (regs[r] == R_IQ_GAIN && FINAL) want = 16'h4000;
                    run_access(1'b0, 1'b0, regs[r], 16'h0000, 0, status, value);
                    check_read($sformatf("%s after reset", o.what), regs[r], value, want, 16'hFFFF);
                end
            end
            default: ;
        endcase
    endtask

    initial begin : operations
        forever begin
            op_t o;
            while (op_q.size() == 0) @(op_posted);
            o = op_q.pop_front();
            run_op(o);
            ops_done++;
            -> op_finished;
        end
    end

    task automatic ring_write(logic [7:0] addr, logic [15:0] data, output int status, input int hop = 0);
        post_op(OP_WRITE, addr, data, -1, 16'h0000, "", hop);
        op_sync();
        status = op_status;
    endtask

    task automatic ring_read(logic [7:0] addr, output logic [15:0] value);
        post_op(OP_READ, addr);
        op_sync();
        value = op_value;
    endtask

    task automatic write_expect(logic [7:0] addr, logic [15:0] data, int want, string what);
        post_op(OP_WRITE, addr, data, want, 16'h0000, what);
        op_sync();
    endtask

    task automatic read_expect(logic [7:0] addr, logic [15:0] want, logic [15:0] mask, string what);
        post_op(OP_READ, addr, want, -1, mask, what);
        op_sync();
    endtask

    // ------------------------------------------------------------------
    // Stimulus

    typedef enum int { D_RANDOM, D_ZERO, D_SMALL, D_EXTREME } data_mode_t;

    function automatic logic [15:0] sample_value(data_mode_t mode);
        case (mode)
            D_ZERO: return 16'h0000;
            D_SMALL: return 16'(rng.range(-600, 600));
            D_EXTREME: begin
                case (rng.range(0, 3))
                    0: return 16'h8000;
                    1: return 16'h7FFF;
                    2: return 16'h8001;
                    default: return rng.word();
                endcase
            end
            default: return rng.word();
        endcase
    endfunction

    // Queue samples of one frame
    function automatic void push_frame(int last = 255, data_mode_t mode = D_RANDOM, int first = 0);
        for (int n = first; n <= last; n++) begin
            sample_t s;
            s.start = (n == 0);
            s.i = sample_value(mode);
            s.q = sample_value(mode);
            src_q.push_back(s);
        end
    endfunction

    function automatic void push_sample(bit start, logic [15:0] i, logic [15:0] q);
        sample_t s;
        s.start = start;
        s.i = i;
        s.q = q;
        src_q.push_back(s);
    endfunction

    task automatic source_drain();
        while (src_q.size() > 0) @(posedge core_clk);
    endtask

    task automatic outputs_drain();
        while (exp_q.size() > 0) @(posedge core_clk);
        core_cycles(2);
    endtask

    function automatic int file_tap(int k);
        int m = (k < 1024) ? k : 2047 - k;
        if (m < 512) return signed16(taps_file[m][15:0]);
        return signed16(taps_file[m - 512][31:16]);
    endfunction

    task automatic load_coefficients(string path);
        post_op(OP_LOAD, 8'h00, 16'h0000, -1, 16'h0000, path);
        op_sync();
    endtask

    task automatic rewrite_word(int w);
        post_op(OP_REWRITE, 8'h00, 16'(w));
        op_sync();
    endtask

    task automatic enable_block();
        post_op(OP_ENABLE);
        op_sync();
    endtask

    task automatic disable_block();
        post_op(OP_DISABLE);
        op_sync();
    endtask

    task automatic program_iq(logic [15:0] gain, logic [15:0] phase, logic [15:0] dc_i, logic [15:0] dc_q);
        post_op(OP_WRITE, R_IQ_GAIN, gain, ST_DONE, 16'h0000, "IQ_GAIN");
        post_op(OP_WRITE, R_IQ_PHASE, phase, ST_DONE, 16'h0000, "IQ_PHASE");
        post_op(OP_WRITE, R_IQ_DC_I, dc_i, ST_DONE, 16'h0000, "IQ_DC_I");
        post_op(OP_WRITE, R_IQ_DC_Q, dc_q, ST_DONE, 16'h0000, "IQ_DC_Q");
        op_sync();
    endtask

    task automatic check_power_up_registers();
        post_op(OP_POWER_UP_REGS, 8'h00, 16'h0000, -1, 16'h0000, "register");
        op_sync();
    endtask

    // Both resets from the start, released just after a falling ring edge
    task automatic power_up(real length);
        // Release both resets at time 0 until each synchronizer has seen its clock, so that the
        // assertion below is an edge at every register. From a random two-state start a synchronizer
        // can already be low, and an asynchronous reset that never changes acts on no register of a
        // gated clock in the simulator. The wait is a whole number of both periods, so the run then
        // finds the clocks in the phase that it would find at time 0, and the source and the ring
        // controller stay idle until then.
        if ($realtime == 0.0) begin
            real settle = common_period();
            while (settle < ring_phase + 2.5 * ring_period + 2.5 * core_period) settle += common_period();
            settle_end_ns = settle;
            core_rst_n = 1'b1;
            ring_rst_n = 1'b1;
            #(settle);
        end
        core_reset_assert();
        ring_reset_assert();
        core_checks_on = 1'b1;
        ring_checks_on = 1'b1;
        #(length);
        @(negedge ring_clk);
        #(release_gap_ns);
        core_reset_release();
        ring_reset_release();
        note("resets released");
        ring_cycles(8);
    endtask

    // Hold a reset for at least length, release it just after a falling ring edge
    task automatic ring_reset_pulse(real length);
        ring_reset_assert();
        #(length);
        @(negedge ring_clk);
        #(release_gap_ns);
        ring_reset_release();
    endtask

    task automatic core_reset_pulse(real length);
        core_reset_assert();
        #(length);
        core_reset_release();
    endtask

    // Least reset length and up to two ring cycles more
    function automatic real reset_length();
        return reset_ns + real'(rng.range(0, 80)) * release_gap_ns;
    endfunction

    task automatic wait_symbol(int id, int index);
        int waited = 0;
        while (!(drv_sym.id == id && drv_sym.index == index) && waited < 20000) begin
            @(ring_checked);
            waited++;
        end
        // The symbol on ring_in now is taken at the next rising edge
        @(posedge ring_clk);
    endtask

    function automatic void print_figures();
        real in_msps;
        real out_msps;
        in_msps = 1000.0 * real'(m_takes) / (real'(m_last_take - m_first_take + 2) * core_period);
        out_msps = 1000.0 * real'(m_outs) / (real'(m_last_out - m_first_out + 2) * core_period);
        note($sformatf("streaming window: %0d samples in, %0d out, latency %0d to %0d cycles, %0d frame boundaries checked",
                       m_takes, m_outs, latency_min, latency_max, boundaries));
        $display("FIGURE in_msps %0.3f", in_msps);
        $display("FIGURE out_msps %0.3f", out_msps);
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("FIGURE stream_start_ns %0.1f", m_first_take_ns);
        $display("FIGURE stream_end_ns %0.1f", m_last_out_ns);
    endfunction

    task automatic start_measure();
        measure_on = 1'b1;
        m_takes = 0;
        m_outs = 0;
        m_first_take = -1;
        m_first_out = -1;
        boundaries = 0;
    endtask

    function automatic void require(string what, longint got, longint least);
        checks++;
        if (got < least) fail($sformatf("%s: %0d, expected at least %0d", what, got, least));
        else note($sformatf("%s: %0d", what, got));
    endfunction

    // ------------------------------------------------------------------
    // Runs

    `include "limpet_sfb_tests.svh"

    initial begin
        string text;
        if ($value$plusargs("test=%s", text)) test_name = text;
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("period_ns=%s", text)) core_period = text.atoreal();
        rng = new(longint'(seed));
        model = new(FINAL);
        init_tracks();
        iq_now = iq_reset();
        iq_before = iq_now;
        exp_cur = idle_exp();
        exp_pending = idle_exp();
        drv_sym = idle_symbol();
        for (int f = 0; f < 2; f++) begin
            flag_now[f] = 1'b0;
            flag_known[f] = 1'b1;
            flag_clear_until[f] = -1;
        end

        derive_timing();

        // Ring clock phase in steps of 1.3 ns at the release core period, scaled with the core period.
        // Every half period and every delay of the bench lies on a 10 ps grid, and the 13.7 ps keep
        // the ring edges off it, so that no two edges coincide.
        ring_phase = on_grid(core_period * (3.0 + 1.3 * real'(rng.range(0, 20))) / 12.7) + 0.0137;
        // Every run starts with both resets released, from whatever state the block powered up in
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        note($sformatf("run %s, seed %0d, core clock %0.3f ns, ring clock %0.1f ns, revision %0d",
                       test_name, seed, core_period, ring_period, FINAL));

        fork
            forever #(core_period / 2.0) core_clk = ~core_clk & core_clock_run;
            begin
                #(ring_phase);
                forever #(ring_period / 2.0) ring_clk = ~ring_clk & ring_clock_run;
            end
            begin
                #(watchdog_ns);
                fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
                end_run();
            end
        join_none

        // Refuse a +period_ns other than the core period of the build
        if (core_period > `SFB_CORE_PERIOD_NS + 0.0005 || core_period < `SFB_CORE_PERIOD_NS - 0.0005) begin
            fail($sformatf("+period_ns=%0.4f differs from the core period of the build, %0.4f ns",
                           core_period, `SFB_CORE_PERIOD_NS));
            end_run();
        end else begin
            started = 1'b1;
        end
    end

    function automatic real on_grid(real t);
        return $floor(t * 100.0 + 0.5) / 100.0;
    endfunction

    // Least time after which both clocks are back in their phase at time 0, in 10 ps steps
    function automatic real common_period();
        longint core_steps = longint'(on_grid(core_period) * 100.0);
        longint ring_steps = longint'(on_grid(ring_period) * 100.0);
        longint a = core_steps;
        longint b = ring_steps;
        while (b != 0) begin
            longint r = a % b;
            a = b;
            b = r;
        end
        return real'(core_steps / a * ring_steps) / 100.0;
    endfunction

    // Windows at the build's periods, from the bridge's synchronizers and the least reset length
    function automatic void derive_timing();
        real ratio = ring_period / core_period;
        reset_ns = (4.0 * ring_period > 12.0 * core_period) ? 4.0 * ring_period : 12.0 * core_period;
        edge_gap_ns = on_grid(ring_period / 8.0);
        release_gap_ns = on_grid(ring_period / 40.0);
        apply_first = int'($floor(ratio + 1.0e-9)) + 2;
        apply_last = int'($ceil(ratio - 1.0e-9)) + 4;
        busy_least = 5 + 2 * int'($ceil(2.0 * core_period / ring_period - 1.0e-9));
        busy_most = 9 + 2 * int'($ceil(3.0 * core_period / ring_period - 1.0e-9));
        ready_first = apply_first + 253;
        ready_last = apply_last + 272;
        watchdog_ns = (1.0e5 * ring_period > 3.1e5 * core_period) ? 1.0e5 * ring_period : 3.1e5 * core_period;
        note($sformatf("least reset %0.1f ns, edge A %0d to %0d core cycles after symbol 3, bridge busy %0d to %0d ring cycles",
                       reset_ns, apply_first, apply_last, busy_least, busy_most));
    endfunction

    // Close a run
    function automatic void finish_run();
        require("core outputs checked", n_outputs, 1);
        if (exp_q.size() != 0) fail($sformatf("%0d expected outputs never appeared", exp_q.size()));
        note($sformatf("%0d samples taken, %0d dropped, %0d outputs, %0d truncated packets, %0d packets passed on",
                       n_taken, n_dropped, n_outputs, truncated, passed_on));
        if (bridge_followed > 0) note($sformatf("writes checked at edge A: %s", bridge_summary()));
        end_run();
    endfunction

    // One process for each run, so that each compiles on its own
    initial begin
        wait (started);
        case (test_name)
            "workload", "impulse", "framing", "enable", "stalls", "saturation",
            "ring", "core_reset", "ring_reset", "both_resets", "iq": ;
            default: begin
                fail($sformatf("unknown test '%s'", test_name));
                end_run();
            end
        endcase
    end

    initial begin wait (started); if (test_name == "workload") begin test_workload(); finish_run(); end end
    initial begin wait (started); if (test_name == "impulse") begin test_impulse(); finish_run(); end end
    initial begin wait (started); if (test_name == "framing") begin test_framing(); finish_run(); end end
    initial begin wait (started); if (test_name == "enable") begin test_enable(); finish_run(); end end
    initial begin wait (started); if (test_name == "stalls") begin test_stalls(); finish_run(); end end
    initial begin wait (started); if (test_name == "saturation") begin test_saturation(); finish_run(); end end
    initial begin wait (started); if (test_name == "ring") begin test_ring(); finish_run(); end end
    initial begin wait (started); if (test_name == "core_reset") begin test_core_reset(); finish_run(); end end
    initial begin wait (started); if (test_name == "ring_reset") begin test_ring_reset(); finish_run(); end end
    initial begin wait (started); if (test_name == "both_resets") begin test_both_resets(); finish_run(); end end
    initial begin wait (started); if (test_name == "iq") begin test_iq(); finish_run(); end end

endmodule
