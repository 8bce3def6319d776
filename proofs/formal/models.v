// Formal models of the clock gate and the bank RAM

// Latch the enable while the clock is low
module sky130_fd_sc_hd__sdlclkp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enable;

    always @* begin
        if (!CLK)
            enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule

// Bank RAM read as a memory. A read port holds its last word while it is deselected.
module sky130_sram_1kbyte_1rw1r_32x256_8_model (
    input         clk0,
    input         csb0,
    input         web0,
    input  [3:0]  wmask0,
    input  [7:0]  addr0,
    input  [31:0] din0,
    output [31:0] dout0,
    input         clk1,
    input         csb1,
    input  [7:0]  addr1,
    output [31:0] dout1
);

    reg [31:0] mem [0:255];
    reg [31:0] read0;
    reg [31:0] read1;
    integer lane;

    always @(posedge clk0) begin
        if (!csb0 && !web0) begin
            for (lane = 0; lane < 4; lane = lane + 1)
                if (wmask0[lane])
                    mem[addr0][lane*8+:8] <= din0[lane*8+:8];
        end
        if (!csb0 && web0)
            read0 <= mem[addr0];
    end

    always @(posedge clk1) begin
        if (!csb1)
            read1 <= mem[addr1];
    end

    assign dout0 = read0;
    assign dout1 = read1;

endmodule

// Bank RAM with its reads cut. The write port stays a box whose pins are
// compared, and a read takes its word from a read box, which the miter gives
// one value in both copies while their addresses agree.
module sky130_sram_1kbyte_1rw1r_32x256_8_reads (
    input         clk0,
    input         csb0,
    input         web0,
    input  [3:0]  wmask0,
    input  [7:0]  addr0,
    input  [31:0] din0,
    output [31:0] dout0,
    input         clk1,
    input         csb1,
    input  [7:0]  addr1,
    output [31:0] dout1
);

    wire        write_n = csb0 | web0;
    wire [31:0] word0;
    wire [31:0] word1;
    reg  [31:0] read0;
    reg  [31:0] read1;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_write (
        .clk0   (clk0),
        .csb0   (write_n),
        .web0   (1'b0),
        .wmask0 (write_n ? 4'd0 : wmask0),
        .addr0  (write_n ? 8'd0 : addr0),
        .din0   (write_n ? 32'd0 : din0),
        .dout0  (),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (8'd0),
        .dout1  ()
    );

    sfb_read_box u_read0 (.address({1'b0, addr0}), .word(word0));
    sfb_read_box u_read1 (.address({1'b0, addr1}), .word(word1));

    always @(posedge clk0) begin
        if (!csb0 && web0)
            read0 <= word0;
    end

    always @(posedge clk1) begin
        if (!csb1)
            read1 <= word1;
    end

    assign dout0 = read0;
    assign dout1 = read1;

endmodule

// Coefficient RAM with its reads cut in the same way
module sky130_sram_2kbyte_1rw1r_32x512_8_reads (
    input         clk0,
    input         csb0,
    input         web0,
    input  [3:0]  wmask0,
    input  [8:0]  addr0,
    input  [31:0] din0,
    output [31:0] dout0,
    input         clk1,
    input         csb1,
    input  [8:0]  addr1,
    output [31:0] dout1
);

    wire        write_n = csb0 | web0;
    wire [31:0] word0;
    wire [31:0] word1;
    reg  [31:0] read0;
    reg  [31:0] read1;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_write (
        .clk0   (clk0),
        .csb0   (write_n),
        .web0   (1'b0),
        .wmask0 (write_n ? 4'd0 : wmask0),
        .addr0  (write_n ? 9'd0 : addr0),
        .din0   (write_n ? 32'd0 : din0),
        .dout0  (),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );

    sfb_read_box u_read0 (.address(addr0), .word(word0));
    sfb_read_box u_read1 (.address(addr1), .word(word1));

    always @(posedge clk0) begin
        if (!csb0 && web0)
            read0 <= word0;
    end

    always @(posedge clk1) begin
        if (!csb1)
            read1 <= word1;
    end

    assign dout0 = read0;
    assign dout1 = read1;

endmodule
