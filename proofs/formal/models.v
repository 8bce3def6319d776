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
