// Input handshake and frame position
module sfb_input (
    input             clock,
    input             reset_n,
    input             in_valid,
    input             in_start,
    input      [15:0] in_i,
    input      [15:0] in_q,
    output reg        in_ready,
    input             enabled,
    input             clearing,
    output            keep,
    output     [7:0]  keep_position,
    output reg        kept,
    output reg [7:0]  position,
    output reg [2:0]  commutator,
    output reg        streaming,
    output reg [31:0] operand,
    output            framing_set,
    output            underflow_set
);

    // Handshake
    wire take_now;

    assign take_now = in_valid & in_ready;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= enabled & ~clearing & ~take_now;
        end
    end

    assign underflow_set = streaming & enabled & in_ready & ~in_valid;

    // Input registers
    reg        taken;
    reg        start;
    reg [31:0] sample;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            taken <= 1'b0;
        end else begin
            taken <= take_now;
        end
    end

    always @(posedge clock) begin
        start <= in_start;
        sample <= {in_q, in_i};
    end

    // Place the taken sample in its frame
    wire frame_full;
    wire early_start;
    wire missing_start;

    assign frame_full = (position == 8'd255);
    assign keep = taken & (start | (streaming & ~frame_full));
    assign keep_position = start ? 8'd0 : position + 8'd1;
    assign early_start = start & ~frame_full;
    assign missing_start = ~start & frame_full;
    assign framing_set = taken & streaming & (early_start | missing_start);

    // Position, commutator and streaming state
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            kept <= 1'b0;
            position <= 8'd0;
            commutator <= 3'd0;
        end else begin
            kept <= keep;
            if (keep) begin
                position <= keep_position;
            end
            if (keep & start) begin
                commutator <= streaming ? commutator + 3'd1 : 3'd0;
            end
        end
    end

    // Stop streaming once disabled, but only after ready has fallen and the
    // last sample taken is placed, because that sample still completes.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            streaming <= 1'b0;
        end else if (keep & start) begin
            streaming <= 1'b1;
        end else if (!enabled & !in_ready & !taken) begin
            streaming <= 1'b0;
        end
    end

    // Hold the kept sample, then present it to the lanes for both phases.
    // The next sample can be kept while phase B still multiplies this one,
    // so the lanes read a second register that loads only for phase A.
    reg [31:0] hold;

    always @(posedge clock) begin
        if (keep) begin
            hold <= sample;
        end
    end

    always @(posedge clock) begin
        if (kept) begin
            operand <= hold;
        end
    end

endmodule
