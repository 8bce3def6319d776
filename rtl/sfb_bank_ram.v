// Bank RAM wrapper
module sfb_bank_ram (
    input         clock,
    input         scan_en,
    input         write_enable,
    input  [7:0]  write_address,
    input  [31:0] write_data,
    input         read_enable,
    input  [7:0]  read_address,
    output [31:0] read_data
);

    // Keep both ports deselected during scan shift
    wire write_select_n;
    wire read_select_n;

    assign write_select_n = ~write_enable | scan_en;
    assign read_select_n = ~read_enable | scan_en;

    // Port 0 writes only, port 1 reads only
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clock),
        .csb0   (write_select_n),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (),
        .clk1   (clock),
        .csb1   (read_select_n),
        .addr1  (read_address),
        .dout1  (read_data)
    );

endmodule
