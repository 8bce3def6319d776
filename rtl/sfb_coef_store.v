// Coefficient store
module sfb_coef_store (
    input             clock,
    input             reset_n,
    input             scan_en,
    input             keep,
    input      [7:0]  keep_position,
    input             kept,
    input      [7:0]  position,
    input             cmd_strobe,
    input      [2:0]  cmd_op,
    input      [8:0]  cmd_addr,
    input      [31:0] cmd_data,
    output     [31:0] port0_data,
    output     [31:0] port1_data,
    output reg [31:0] readback
);

    localparam [2:0] OP_WRITE = 3'd2;
    localparam [2:0] OP_READ = 3'd3;

    // Load and read-back commands
    wire load_write;
    wire load_read;
    wire load_access;

    assign load_write = cmd_strobe & (cmd_op == OP_WRITE);
    assign load_read = cmd_strobe & (cmd_op == OP_READ);
    assign load_access = load_write | load_read;

    // Phase A reads words n and n + 256, phase B words 255 - n and 511 - n
    wire [7:0] mirror_position;
    wire [7:0] tap_position;
    wire       tap_read;
    wire       port0_enable;
    wire [8:0] port0_address;
    wire [8:0] port1_address;

    assign mirror_position = ~position;
    assign tap_position = keep ? keep_position : mirror_position;
    assign tap_read = keep | kept;
    assign port0_enable = tap_read | load_access;
    assign port0_address = load_access ? cmd_addr : {1'b0, tap_position};
    assign port1_address = {1'b1, tap_position};

    // Read-back register, gated on its own
    reg  readback_pending;
    wire load_clock;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            readback_pending <= 1'b0;
        end else begin
            readback_pending <= load_read;
        end
    end

    sfb_clock_gate u_gate (
        .clock       (clock),
        .enable      (readback_pending),
        .test_enable (scan_en),
        .gated_clock (load_clock)
    );

    always @(posedge load_clock) begin
        readback <= port0_data;
    end

    // Coefficient RAM
    sfb_coef_ram u_ram (
        .clock            (clock),
        .scan_en          (scan_en),
        .port0_enable     (port0_enable),
        .port0_write      (load_write),
        .port0_address    (port0_address),
        .port0_write_data (cmd_data),
        .port0_read_data  (port0_data),
        .port1_enable     (tap_read),
        .port1_address    (port1_address),
        .port1_read_data  (port1_data)
    );

endmodule
