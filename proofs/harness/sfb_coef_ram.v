// Coefficient RAM wrapper for the mutant proofs
module sfb_coef_ram (
    input         clock,
    input         scan_en,
    input         port0_enable,
    input         port0_write,
    input  [8:0]  port0_address,
    input  [31:0] port0_write_data,
    output [31:0] port0_read_data,
    input         port1_enable,
    input  [8:0]  port1_address,
    output [31:0] port1_read_data
);

    wire port0_select_n;
    wire port1_select_n;
    wire port0_write_n;

    assign port0_select_n = ~port0_enable | scan_en;
    assign port1_select_n = ~port1_enable | scan_en;
    assign port0_write_n = ~port0_write;

    // Hold the pins that the macro ignores at zero, as for the bank RAMs
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clock),
        .csb0   (port0_select_n),
        .web0   (port0_select_n ? 1'b1 : port0_write_n),
        .wmask0 (4'b1111),
        .addr0  (port0_select_n ? 9'd0 : port0_address),
        .din0   ((port0_select_n | port0_write_n) ? 32'd0 : port0_write_data),
        .dout0  (port0_read_data),
        .clk1   (clock),
        .csb1   (port1_select_n),
        .addr1  (port1_select_n ? 9'd0 : port1_address),
        .dout1  (port1_read_data)
    );

endmodule
