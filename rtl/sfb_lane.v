// Multiply lane
module sfb_lane (
    input         clock,
    input  [31:0] sample,
    input  [15:0] tap_data,
    output [31:0] product
);

    // Tap for this phase
    wire signed [15:0] operand_i;
    wire signed [15:0] operand_q;
    reg  signed [15:0] tap;

    assign operand_i = sample[15:0];
    assign operand_q = sample[31:16];

    always @(posedge clock) begin
        tap <= tap_data;
    end

    // Multiply, keeping bits 31:14 for the rounding
    wire signed [31:0] full_i;
    wire signed [31:0] full_q;
    reg         [17:0] upper_i;
    reg         [17:0] upper_q;

    assign full_i = tap * operand_i;
    assign full_q = tap * operand_q;

    always @(posedge clock) begin
        upper_i <= full_i[31:14];
        upper_q <= full_q[31:14];
    end

    // Round half up and saturate to 16 bits.
    // Only -1 times -1 overflows, to +1, so only the positive limit is checked.
    wire [16:0] rounded_i;
    wire [16:0] rounded_q;
    reg  [15:0] product_i;
    reg  [15:0] product_q;

    assign rounded_i = upper_i[17:1] + {16'd0, upper_i[0]};
    assign rounded_q = upper_q[17:1] + {16'd0, upper_q[0]};

    always @(posedge clock) begin
        product_i <= (~rounded_i[16] & rounded_i[15]) ? 16'h7fff : rounded_i[15:0];
        product_q <= (~rounded_q[16] & rounded_q[15]) ? 16'h7fff : rounded_q[15:0];
    end

    assign product = {product_q, product_i};

endmodule
