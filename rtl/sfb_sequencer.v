// Core control and slot sequencer
module sfb_sequencer (
    input            clock,
    input            reset_n,
    input            ring_in_reset,
    input            cmd_strobe,
    input      [2:0] cmd_op,
    input      [1:0] cmd_bits,
    input            kept,
    input      [7:0] position,
    input      [2:0] commutator,
    input            framing_set,
    input            underflow_set,
    output reg       enabled,
    output reg       clearing,
    output reg [7:0] clear_address,
    output reg       framing,
    output reg       underflow,
    output reg       slot_valid,
    output reg       slot_phase,
    output reg [7:0] slot_position,
    output reg [2:0] slot_commutator,
    output           lanes_active
);

    localparam [2:0] OP_CONTROL = 3'd0;
    localparam [2:0] OP_FLAGS = 3'd1;

    // Register writes from the bridge
    wire control_write;
    wire flags_write;
    wire clear_start;

    assign control_write = cmd_strobe & (cmd_op == OP_CONTROL);
    assign flags_write = cmd_strobe & (cmd_op == OP_FLAGS);
    assign clear_start = control_write & cmd_bits[0] & ~enabled & ~ring_in_reset;

    // Enable
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            enabled <= 1'b0;
        end else if (ring_in_reset) begin
            enabled <= 1'b0;
        end else if (control_write) begin
            enabled <= cmd_bits[0];
        end
    end

    // Bank clear, also run once after reset
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            clearing <= 1'b1;
            clear_address <= 8'd0;
        end else if (clear_start) begin
            clearing <= 1'b1;
            clear_address <= 8'd0;
        end else if (clearing) begin
            clearing <= (clear_address != 8'd255);
            clear_address <= clear_address + 8'd1;
        end
    end

    // Sticky flags, where a new event wins over a clear
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            framing <= 1'b0;
            underflow <= 1'b0;
        end else if (ring_in_reset) begin
            framing <= 1'b0;
            underflow <= 1'b0;
        end else begin
            framing <= framing_set | (framing & ~(flags_write & cmd_bits[0]));
            underflow <= underflow_set | (underflow & ~(flags_write & cmd_bits[1]));
        end
    end

    // Issue phase A, then phase B of each kept sample
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            slot_valid <= 1'b0;
            slot_phase <= 1'b0;
        end else begin
            slot_valid <= kept | (slot_valid & ~slot_phase);
            slot_phase <= ~kept & slot_valid & ~slot_phase;
        end
    end

    always @(posedge clock) begin
        if (kept) begin
            slot_position <= position;
            slot_commutator <= commutator;
        end
    end

    // Lanes run from the tap load to the last product
    reg multiply_valid;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            multiply_valid <= 1'b0;
        end else begin
            multiply_valid <= slot_valid;
        end
    end

    assign lanes_active = kept | slot_valid | multiply_valid;

endmodule
