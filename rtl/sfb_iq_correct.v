// I/Q gain-phase and offset correction
module sfb_iq_correct (
    input             clock,
    input             reset_n,
    input             scan_en,
    input             ring_in_reset,
    input             cmd_strobe,
    input      [2:0]  cmd_op,
    input      [15:0] cmd_data,
    input             sum_valid,
    input      [31:0] sum,
    output reg        result_valid,
    output     [31:0] result
);

    localparam [2:0] OP_GAIN = 3'd4;
    localparam [2:0] OP_PHASE = 3'd5;
    localparam [2:0] OP_OFFSET_I = 3'd6;
    localparam [2:0] OP_OFFSET_Q = 3'd7;

    // Correction registers
    reg signed [15:0] gain;
    reg signed [15:0] phase;
    reg signed [15:0] offset_i;
    reg signed [15:0] offset_q;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            gain <= 16'h4000;
            phase <= 16'h0000;
            offset_i <= 16'h0000;
            offset_q <= 16'h0000;
        end else if (ring_in_reset) begin
            gain <= 16'h4000;
            phase <= 16'h0000;
            offset_i <= 16'h0000;
            offset_q <= 16'h0000;
        end else if (cmd_strobe) begin
            case (cmd_op)
                OP_GAIN: gain <= cmd_data;
                OP_PHASE: phase <= cmd_data;
                OP_OFFSET_I: offset_i <= cmd_data;
                OP_OFFSET_Q: offset_q <= cmd_data;
                default: ;
            endcase
        end
    end

    // Gate both stages while no sum is in them
    reg  products_valid;
    wire correct_clock;
    wire active;

    assign active = sum_valid | products_valid | result_valid;

    sfb_clock_gate u_gate (
        .clock       (clock),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clock (correct_clock)
    );

    always @(posedge correct_clock or negedge reset_n) begin
        if (!reset_n) begin
            products_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            products_valid <= sum_valid;
            result_valid <= products_valid;
        end
    end

    // Form the cross products and offset I
    wire signed [15:0] sum_i;
    wire signed [15:0] sum_q;
    wire        [16:0] wide_i;
    wire        [15:0] limited_i;
    reg  signed [31:0] gain_product;
    reg  signed [31:0] phase_product;
    reg         [15:0] corrected_i;

    assign sum_i = sum[15:0];
    assign sum_q = sum[31:16];
    assign wide_i = {sum_i[15], sum_i} + {offset_i[15], offset_i};
    assign limited_i = (wide_i[16] != wide_i[15]) ? {wide_i[16], {15{wide_i[15]}}} : wide_i[15:0];

    always @(posedge correct_clock) begin
        gain_product <= gain * sum_q;
        phase_product <= phase * sum_i;
        corrected_i <= limited_i;
    end

    // Add the products and the Q offset, round half up and saturate
    wire [33:0] total;
    wire [19:0] scaled;
    wire        overflow;
    reg  [15:0] corrected_q;
    reg  [15:0] result_i;

    assign total = {{2{gain_product[31]}}, gain_product} + {{2{phase_product[31]}}, phase_product} + {{4{offset_q[15]}}, offset_q, 14'd0} + 34'd8192;
    assign scaled = total[33:14];
    assign overflow = (scaled[19:15] != {5{scaled[15]}});

    always @(posedge correct_clock) begin
        corrected_q <= overflow ? {scaled[19], {15{~scaled[19]}}} : scaled[15:0];
        result_i <= corrected_i;
    end

    assign result = {corrected_q, result_i};

endmodule
