// Lane to bank crossbar
module sfb_crossbar #(
    parameter LANES = 4,
    parameter BANKS = 8
) (
    input                        clock,
    input                        scan_en,
    input      [LANES*32-1:0]    lane_products,
    input      [BANKS*LANES-1:0] lane_selects,
    output reg [BANKS*32-1:0]    bank_products
);

    // Gate the stage while no product is routed
    wire crossbar_clock;
    wire active;

    assign active = |lane_selects;

    sfb_clock_gate u_gate (
        .clock       (clock),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clock (crossbar_clock)
    );

    // One-hot select of the lane product for each bank
    reg [BANKS*32-1:0] routed;
    integer bank;
    integer lane;

    always @(*) begin
        routed = {BANKS*32{1'b0}};
        for (bank = 0; bank < BANKS; bank = bank + 1) begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (lane_selects[bank*LANES+lane]) begin
                    routed[bank*32+:32] = routed[bank*32+:32] | lane_products[lane*32+:32];
                end
            end
        end
    end

    // Register at the bank input
    always @(posedge crossbar_clock) begin
        bank_products <= routed;
    end

endmodule
