// Limpet-SFB top level
module limpet_sfb (
    input         core_clk,
    input         core_rst_n,
    input         ring_clk,
    input         ring_rst_n,
    input         in_valid,
    output        in_ready,
    input         in_start,
    input  [15:0] in_i,
    input  [15:0] in_q,
    output        out_valid,
    output [13:0] out_i,
    output [13:0] out_q,
    input  [7:0]  ring_in_data,
    input         ring_in_start,
    output [7:0]  ring_out_data,
    output        ring_out_start,
    input         scan_en,
    input         scan_mode,
    input  [8:0]  scan_in,
    output [8:0]  scan_out
);

    localparam LANES = 4;
    localparam BANKS = 8;

    // Scan chains are stitched after synthesis
    assign scan_out = 9'd0;

    // Reset synchronizers
    wire core_reset_n;
    wire ring_reset_n;

    sfb_reset_sync u_core_reset (
        .clock         (core_clk),
        .async_reset_n (core_rst_n),
        .scan_mode     (scan_mode),
        .reset_n       (core_reset_n)
    );

    sfb_reset_sync u_ring_reset (
        .clock         (ring_clk),
        .async_reset_n (ring_rst_n),
        .scan_mode     (scan_mode),
        .reset_n       (ring_reset_n)
    );

    // Register ring node and register file
    wire [7:0]  register_address;
    wire        register_write;
    wire [15:0] register_write_data;
    wire [15:0] register_read_data;
    wire [2:0]  write_status;
    wire        request_pulse;
    wire [2:0]  request_op;
    wire [8:0]  request_address;
    wire [31:0] request_data;
    wire        bridge_busy;
    wire        core_in_reset;
    wire [31:0] response_data;
    wire        response_valid;
    wire        status_enabled;
    wire        status_clearing;
    wire        status_streaming;
    wire        status_framing;
    wire        status_underflow;

    sfb_ring_node u_ring_node (
        .clock            (ring_clk),
        .reset_n          (ring_reset_n),
        .ring_in_data     (ring_in_data),
        .ring_in_start    (ring_in_start),
        .ring_out_data    (ring_out_data),
        .ring_out_start   (ring_out_start),
        .register_address (register_address),
        .write_enable     (register_write),
        .write_data       (register_write_data),
        .read_data        (register_read_data),
        .write_status     (write_status)
    );

    sfb_regs u_regs (
        .clock            (ring_clk),
        .reset_n          (ring_reset_n),
        .scan_en          (scan_en),
        .register_address (register_address),
        .write_enable     (register_write),
        .write_data       (register_write_data),
        .read_data        (register_read_data),
        .write_status     (write_status),
        .request_pulse    (request_pulse),
        .request_op       (request_op),
        .request_address  (request_address),
        .request_data     (request_data),
        .bridge_busy      (bridge_busy),
        .core_in_reset    (core_in_reset),
        .response_data    (response_data),
        .response_valid   (response_valid),
        .status_enabled   (status_enabled),
        .status_clearing  (status_clearing),
        .status_streaming (status_streaming),
        .status_framing   (status_framing),
        .status_underflow (status_underflow)
    );

    // Register bridge between the clocks
    wire        cmd_strobe;
    wire [2:0]  cmd_op;
    wire [8:0]  cmd_addr;
    wire [31:0] cmd_data;
    wire        ring_in_reset;
    wire [31:0] coef_readback;
    wire        enabled;
    wire        clearing;
    wire        streaming;
    wire        framing;
    wire        underflow;

    sfb_reg_bridge u_bridge (
        .ring_clock       (ring_clk),
        .ring_reset_n     (ring_reset_n),
        .request_pulse    (request_pulse),
        .request_op       (request_op),
        .request_address  (request_address),
        .request_data     (request_data),
        .busy             (bridge_busy),
        .core_in_reset    (core_in_reset),
        .response_data    (response_data),
        .response_valid   (response_valid),
        .status_enabled   (status_enabled),
        .status_clearing  (status_clearing),
        .status_streaming (status_streaming),
        .status_framing   (status_framing),
        .status_underflow (status_underflow),
        .core_clock       (core_clk),
        .core_reset_n     (core_reset_n),
        .cmd_strobe       (cmd_strobe),
        .cmd_op           (cmd_op),
        .cmd_addr         (cmd_addr),
        .cmd_data         (cmd_data),
        .ring_in_reset    (ring_in_reset),
        .coef_rdata       (coef_readback),
        .core_enabled     (enabled),
        .core_clearing    (clearing),
        .core_streaming   (streaming),
        .core_framing     (framing),
        .core_underflow   (underflow)
    );

    // Input handshake and frame position
    wire        keep;
    wire [7:0]  keep_position;
    wire        kept;
    wire [7:0]  position;
    wire [2:0]  commutator;
    wire [31:0] operand;
    wire        framing_set;
    wire        underflow_set;

    sfb_input u_input (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .in_valid      (in_valid),
        .in_start      (in_start),
        .in_i          (in_i),
        .in_q          (in_q),
        .in_ready      (in_ready),
        .enabled       (enabled),
        .clearing      (clearing),
        .keep          (keep),
        .keep_position (keep_position),
        .kept          (kept),
        .position      (position),
        .commutator    (commutator),
        .streaming     (streaming),
        .operand       (operand),
        .framing_set   (framing_set),
        .underflow_set (underflow_set)
    );

    // Control, bank clear and slot tags
    wire [7:0] clear_address;
    wire       slot_valid;
    wire       slot_phase;
    wire [7:0] slot_position;
    wire [2:0] slot_commutator;
    wire       lanes_active;

    sfb_sequencer u_sequencer (
        .clock           (core_clk),
        .reset_n         (core_reset_n),
        .ring_in_reset   (ring_in_reset),
        .cmd_strobe      (cmd_strobe),
        .cmd_op          (cmd_op),
        .cmd_bits        (cmd_data[1:0]),
        .kept            (kept),
        .position        (position),
        .commutator      (commutator),
        .framing_set     (framing_set),
        .underflow_set   (underflow_set),
        .enabled         (enabled),
        .clearing        (clearing),
        .clear_address   (clear_address),
        .framing         (framing),
        .underflow       (underflow),
        .slot_valid      (slot_valid),
        .slot_phase      (slot_phase),
        .slot_position   (slot_position),
        .slot_commutator (slot_commutator),
        .lanes_active    (lanes_active)
    );

    // Coefficient store
    wire [31:0] port0_data;
    wire [31:0] port1_data;

    sfb_coef_store u_coef (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .keep          (keep),
        .keep_position (keep_position),
        .kept          (kept),
        .position      (position),
        .cmd_strobe    (cmd_strobe),
        .cmd_op        (cmd_op),
        .cmd_addr      (cmd_addr),
        .cmd_data      (cmd_data),
        .port0_data    (port0_data),
        .port1_data    (port1_data),
        .readback      (coef_readback)
    );

    // Lanes, with tap l in phase A and tap 7 - l in phase B
    wire                lane_clock;
    wire [LANES*16-1:0] lane_taps;
    wire [LANES*32-1:0] lane_products;

    assign lane_taps = {port1_data[31:16], port0_data[31:16], port1_data[15:0], port0_data[15:0]};

    sfb_clock_gate u_lane_gate (
        .clock       (core_clk),
        .enable      (lanes_active),
        .test_enable (scan_en),
        .gated_clock (lane_clock)
    );

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            sfb_lane u_lane (
                .clock    (lane_clock),
                .sample   (operand),
                .tap_data (lane_taps[lane*16+:16]),
                .product  (lane_products[lane*32+:32])
            );
        end
    endgenerate

    // Crossbar
    wire [BANKS*LANES-1:0] lane_selects;
    wire [BANKS*32-1:0]    bank_products;

    sfb_crossbar #(
        .LANES (LANES),
        .BANKS (BANKS)
    ) u_crossbar (
        .clock         (core_clk),
        .scan_en       (scan_en),
        .lane_products (lane_products),
        .lane_selects  (lane_selects),
        .bank_products (bank_products)
    );

    // Banks
    wire [BANKS-1:0]    completion_valid;
    wire [BANKS*32-1:0] completion_sums;

    genvar bank;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : gen_bank
            sfb_bank #(
                .INDEX (bank)
            ) u_bank (
                .clock            (core_clk),
                .reset_n          (core_reset_n),
                .scan_en          (scan_en),
                .slot_valid       (slot_valid),
                .slot_phase       (slot_phase),
                .slot_position    (slot_position),
                .slot_commutator  (slot_commutator),
                .clear_write      (clearing),
                .clear_address    (clear_address),
                .lane_select      (lane_selects[bank*LANES+:LANES]),
                .product          (bank_products[bank*32+:32]),
                .completion_valid (completion_valid[bank]),
                .completion_sum   (completion_sums[bank*32+:32])
            );
        end
    endgenerate

    // Collector and output
    wire        sum_valid;
    wire [31:0] sum;
    wire        result_valid;
    wire [31:0] result;

    sfb_collect #(
        .BANKS (BANKS)
    ) u_collect (
        .clock            (core_clk),
        .reset_n          (core_reset_n),
        .scan_en          (scan_en),
        .completion_valid (completion_valid),
        .completion_sums  (completion_sums),
        .sum_valid        (sum_valid),
        .sum              (sum),
        .result_valid     (result_valid),
        .result           (result),
        .out_valid        (out_valid),
        .out_i            (out_i),
        .out_q            (out_q)
    );

`ifdef SFB_FINAL
    // I/Q correction, two stages
    sfb_iq_correct u_correct (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .ring_in_reset (ring_in_reset),
        .cmd_strobe    (cmd_strobe),
        .cmd_op        (cmd_op),
        .cmd_data      (cmd_data[15:0]),
        .sum_valid     (sum_valid),
        .sum           (sum),
        .result_valid  (result_valid),
        .result        (result)
    );
`else
    assign result_valid = sum_valid;
    assign result = sum;
`endif

endmodule
