// Clock gate
module sfb_clock_gate (
    input  clock,
    input  enable,
    input  test_enable,
    output gated_clock
);

    sky130_fd_sc_hd__sdlclkp_1 u_cell (
        .CLK  (clock),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gated_clock)
    );

endmodule
