// Output collector
module sfb_collect #(
    parameter BANKS = 8
) (
    input                   clock,
    input                   reset_n,
    input                   scan_en,
    input  [BANKS-1:0]      completion_valid,
    input  [BANKS*32-1:0]   completion_sums,
    output reg              sum_valid,
    output reg [31:0]       sum,
    input                   result_valid,
    input  [31:0]           result,
    output reg              out_valid,
    output reg [13:0]       out_i,
    output reg [13:0]       out_q
);

    // Gate the collector while no sum is on its way
    wire collect_clock;
    wire active;

    assign active = (|completion_valid) | sum_valid | result_valid | out_valid;

    sfb_clock_gate u_gate (
        .clock       (clock),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clock (collect_clock)
    );

    // Merge the completions, at most one per cycle
    reg [31:0] merged;
    integer bank;

    always @(*) begin
        merged = 32'd0;
        for (bank = 0; bank < BANKS; bank = bank + 1) begin
            if (completion_valid[bank]) begin
                merged = merged | completion_sums[bank*32+:32];
            end
        end
    end

    always @(posedge collect_clock or negedge reset_n) begin
        if (!reset_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= |completion_valid;
        end
    end

    always @(posedge collect_clock) begin
        sum <= merged;
    end

    // Round half up to 14 bits and saturate.
    // Only the largest sums overflow, so only the positive limit is checked.
    wire [14:0] rounded_i;
    wire [14:0] rounded_q;
    wire [13:0] limited_i;
    wire [13:0] limited_q;

    assign rounded_i = {result[15], result[15:2]} + {14'd0, result[1]};
    assign rounded_q = {result[31], result[31:18]} + {14'd0, result[17]};
    assign limited_i = (~rounded_i[14] & rounded_i[13]) ? 14'h1fff : rounded_i[13:0];
    assign limited_q = (~rounded_q[14] & rounded_q[13]) ? 14'h1fff : rounded_q[13:0];

    // Output registers hold the last sample
    always @(posedge collect_clock or negedge reset_n) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
            out_i <= 14'd0;
            out_q <= 14'd0;
        end else begin
            out_valid <= result_valid;
            if (result_valid) begin
                out_i <= limited_i;
                out_q <= limited_q;
            end
        end
    end

endmodule
