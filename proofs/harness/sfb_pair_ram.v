// Bank pair RAM wrapper for the mutant proofs
module sfb_pair_ram (
    input         clock,
    input         scan_en,
    input         write_enable,
    input  [8:0]  write_address,
    input  [31:0] write_data,
    input         read_enable,
    input  [8:0]  read_address,
    output [31:0] read_data
);

    wire write_select_n;
    wire read_select_n;

    assign write_select_n = ~write_enable | scan_en;
    assign read_select_n = ~read_enable | scan_en;

    // Hold the address and data pins at zero while their port is deselected.
    // The macro ignores them then, and a proof compares the pins as outputs.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clock),
        .csb0   (write_select_n),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (write_select_n ? 9'd0 : write_address),
        .din0   (write_select_n ? 32'd0 : write_data),
        .dout0  (),
        .clk1   (clock),
        .csb1   (read_select_n),
        .addr1  (read_select_n ? 9'd0 : read_address),
        .dout1  (read_data)
    );

endmodule
