// Reset synchronizer
module sfb_reset_sync (
    input  clock,
    input  async_reset_n,
    input  scan_mode,
    output reset_n
);

    reg first_stage;
    reg second_stage;

    // Assert at once, release on the second edge
    always @(posedge clock or negedge async_reset_n) begin
        if (!async_reset_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Pass the pin straight through in test mode, so that the tester controls every reset
    assign reset_n = scan_mode ? async_reset_n : second_stage;

endmodule
