// Dual-port SRAM macro, 256 x 32, behavioural model

`timescale 1ns/1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
    inout         vccd1,
    inout         vssd1,
`endif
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

    localparam WORDS = 256;
    localparam AW = 8;

    // Read data is valid from ACCESS_NS after the falling edge until HOLD_NS after the next rising edge
    localparam real HOLD_NS = 0.5;
    localparam real ACCESS_NS = 3.0;

    reg [31:0]   mem [0:WORDS-1];
    reg [31:0]   dout0_r;
    reg [31:0]   dout1_r;
    reg          read0;
    reg          read1;
    reg [AW-1:0] raddr0;
    reg [AW-1:0] raddr1;
    reg          read1_unknown;
    reg          collide1;
    reg          read0_unknown;
    realtime     write0_time;
    reg [AW-1:0] write0_addr;
    realtime     read1_time;
    integer      i;

    assign dout0 = dout0_r;
    assign dout1 = dout1_r;

    // Return X in a four-state simulator and noise in a two-state one
    function [31:0] unknown_word;
        input dummy;
        begin
`ifdef VERILATOR
            unknown_word = $urandom;
`else
            unknown_word = 32'bx;
`endif
        end
    endfunction

    initial begin
        for (i = 0; i < WORDS; i = i + 1)
            mem[i] = unknown_word(0);
        dout0_r = unknown_word(0);
        dout1_r = unknown_word(0);
        read0 = 1'b0;
        read1 = 1'b0;
        collide1 = 1'b0;
        write0_time = -1.0;
        read1_time = -1.0;
        write0_addr = {AW{1'b0}};
    end

    // Usage rules, armed by the testbench once its first core reset has ended
    function automatic string pins(input dummy);
        return $sformatf("csb0 %b web0 %b addr0 %h csb1 %b addr1 %h", csb0, web0, addr0, csb1, addr1);
    endfunction

    always @(posedge clk0) begin
        if (sfb_sram_rules_pkg::armed) begin
            // An edge at the instant of the assertion still sees the pins from before it
            if (sfb_sram_rules_pkg::core_reset && $realtime > sfb_sram_rules_pkg::core_reset_ns) begin
                sfb_sram_rules_pkg::reset_edges++;
                if (csb0 !== 1'b1 || csb1 !== 1'b1)
                    sfb_sram_rules_pkg::violation($realtime, $sformatf("%m"), "SRAM rule reset, port selected while core_rst_n is low", pins(0));
            end

            sfb_sram_rules_pkg::collision_edges++;
            if (csb0 === 1'b0 && web0 === 1'b0 && csb1 === 1'b0) begin
                sfb_sram_rules_pkg::write_read_edges++;
                if ((addr0 == addr1) !== 1'b0)
                    sfb_sram_rules_pkg::violation($realtime, $sformatf("%m"), "SRAM rule collision, port 1 reads the word that port 0 writes", pins(0));
            end

            if (sfb_sram_rules_pkg::idle) begin
                sfb_sram_rules_pkg::idle_edges++;
                if (csb0 !== 1'b1 || csb1 !== 1'b1)
                    sfb_sram_rules_pkg::violation($realtime, $sformatf("%m"), "SRAM rule idle, port selected while the block is idle", pins(0));
            end
        end
    end

    // Port 0: read or masked write, inputs taken at the rising edge
    always @(posedge clk0) begin
        read0 = (csb0 === 1'b0) && (web0 === 1'b1);
        read0_unknown = $isunknown({csb0, web0, addr0}) && csb0 !== 1'b1 && web0 !== 1'b0;
        raddr0 = addr0;

        if (csb0 === 1'b0 && web0 === 1'b0 && !$isunknown(addr0)) begin
            for (i = 0; i < 4; i = i + 1)
                if (wmask0[i] === 1'b1)
                    mem[addr0][8*i +: 8] = din0[8*i +: 8];
                else if (wmask0[i] !== 1'b0)
                    mem[addr0][8*i +: 8] = unknown_word(0) >> 24;
            write0_time = $realtime;
            write0_addr = addr0;
            if (read1_time == $realtime && addr0 == raddr1)
                collide1 = 1'b1;
        end else if (csb0 !== 1'b1 && web0 !== 1'b1) begin
            // Unknown write control or address corrupts what it may have written
            if ($isunknown(addr0))
                for (i = 0; i < WORDS; i = i + 1)
                    mem[i] = unknown_word(0);
            else
                mem[addr0] = unknown_word(0);
            write0_time = $realtime;
            write0_addr = addr0;
            if (read1_time == $realtime)
                collide1 = 1'b1;
        end

        #(HOLD_NS) dout0_r = unknown_word(0);
    end

    always @(negedge clk0) begin
        if (read0 || read0_unknown) begin
            #(ACCESS_NS);
            dout0_r = read0_unknown ? unknown_word(0) : mem[raddr0];
        end
    end

    // Port 1: read only; a write of the same word at the same edge makes the read data unknown
    always @(posedge clk1) begin
        read1 = (csb1 === 1'b0);
        read1_unknown = $isunknown({csb1, addr1}) && csb1 !== 1'b1;
        raddr1 = addr1;
        read1_time = $realtime;
        collide1 = (write0_time == $realtime) && (write0_addr == addr1);
        #(HOLD_NS) dout1_r = unknown_word(0);
    end

    always @(negedge clk1) begin
        if (read1 || read1_unknown) begin
            #(ACCESS_NS);
            dout1_r = (read1_unknown || collide1) ? unknown_word(0) : mem[raddr1];
        end
    end

endmodule
