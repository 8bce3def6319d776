// Register bridge between the ring and core clocks
module sfb_reg_bridge (
    input             ring_clock,
    input             ring_reset_n,
    input             request_pulse,
    input      [2:0]  request_op,
    input      [8:0]  request_address,
    input      [31:0] request_data,
    output reg        busy,
    output            core_in_reset,
    output     [31:0] response_data,
    output            response_valid,
    output            status_enabled,
    output            status_clearing,
    output            status_streaming,
    output            status_framing,
    output            status_underflow,
    input             core_clock,
    input             core_reset_n,
    output            cmd_strobe,
    output reg [2:0]  cmd_op,
    output reg [8:0]  cmd_addr,
    output reg [31:0] cmd_data,
    output            ring_in_reset,
    input      [31:0] coef_rdata,
    input             core_enabled,
    input             core_clearing,
    input             core_streaming,
    input             core_framing,
    input             core_underflow
);

    localparam OP_COEF_READ = 3'd3;

    // Count on which the acknowledge rises, four core edges into the request
    localparam ANSWER_COUNT = 2'd3;

    reg         request;
    reg         acknowledge;
    reg  [1:0]  answer_count;
    reg  [31:0] response_hold;

    wire        acknowledge_synced;
    wire        core_running;
    wire        request_synced;
    wire        ring_running;

    // Ring side

    sfb_sync u_acknowledge_sync (
        .clock    (ring_clock),
        .reset_n  (ring_reset_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_synced)
    );

    sfb_sync u_core_reset_sync (
        .clock    (ring_clock),
        .reset_n  (ring_reset_n),
        .data_in  (core_reset_n),
        .data_out (core_running)
    );

    sfb_sync #(
        .WIDTH (5)
    ) u_status_sync (
        .clock    (ring_clock),
        .reset_n  (ring_reset_n),
        .data_in  ({core_underflow, core_framing, core_streaming, core_clearing, core_enabled}),
        .data_out ({status_underflow, status_framing, status_streaming, status_clearing, status_enabled})
    );

    assign core_in_reset = !core_running;

    // Hold the command for the core while the request is up
    always @(posedge ring_clock) begin
        if (request_pulse) begin
            cmd_op <= request_op;
            cmd_addr <= request_address;
            cmd_data <= request_data;
        end
    end

    // Raise the request, and drop it on the acknowledge or when a core reset abandons it
    always @(posedge ring_clock or negedge ring_reset_n) begin
        if (!ring_reset_n)
            request <= 1'b0;
        else if (request_pulse)
            request <= 1'b1;
        else if (acknowledge_synced || core_in_reset)
            request <= 1'b0;
    end

    // Stay busy for one cycle after the acknowledge is seen low, which sets the least spacing
    always @(posedge ring_clock or negedge ring_reset_n) begin
        if (!ring_reset_n)
            busy <= 1'b0;
        else
            busy <= request_pulse || request || acknowledge_synced;
    end

    // Take the read-back word in the cycle the acknowledge arrives
    assign response_valid = request && acknowledge_synced && cmd_op == OP_COEF_READ;
    assign response_data = response_hold;

    // Core side

    sfb_sync u_request_sync (
        .clock    (core_clock),
        .reset_n  (core_reset_n),
        .data_in  (request),
        .data_out (request_synced)
    );

    sfb_sync u_ring_reset_sync (
        .clock    (core_clock),
        .reset_n  (core_reset_n),
        .data_in  (ring_reset_n),
        .data_out (ring_running)
    );

    assign ring_in_reset = !ring_running;

    // Strobe the command once, in the first cycle of the synchronized request
    assign cmd_strobe = request_synced && !acknowledge && answer_count == 2'd0;

    // Count to the acknowledge, so that a read-back word is ready whatever the command
    always @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n)
            answer_count <= 2'd0;
        else if (request_synced && !acknowledge)
            answer_count <= answer_count + 2'd1;
        else
            answer_count <= 2'd0;
    end

    always @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n)
            acknowledge <= 1'b0;
        else
            acknowledge <= request_synced && (acknowledge || answer_count == ANSWER_COUNT);
    end

    // Hold the read-back word with the acknowledge
    always @(posedge core_clock) begin
        if (answer_count == ANSWER_COUNT)
            response_hold <= coef_rdata;
    end

endmodule
