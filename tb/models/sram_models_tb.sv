// SRAM model start and collision check

`timescale 1ns/1ps

module sram_models_tb;
    localparam logic [31:0] OLD_WORD = 32'h1234_5678;
    localparam logic [31:0] NEW_WORD = 32'h9ABC_DEF0;

    logic        clock = 1'b0;
    logic        csb0 = 1'b1;
    logic        web0 = 1'b1;
    logic [8:0]  addr0 = '0;
    logic [31:0] din0 = '0;
    logic        csb1 = 1'b1;
    logic [8:0]  addr1 = '0;
    wire  [31:0] bank_dout0;
    wire  [31:0] bank_dout1;
    wire  [31:0] coef_dout0;
    wire  [31:0] coef_dout1;
    int          errors = 0;

    sky130_sram_1kbyte_1rw1r_32x256_8 bank (
        .clk0 (clock), .csb0 (csb0), .web0 (web0), .wmask0 (4'hF), .addr0 (addr0[7:0]), .din0 (din0), .dout0 (bank_dout0),
        .clk1 (clock), .csb1 (csb1), .addr1 (addr1[7:0]), .dout1 (bank_dout1)
    );

    sky130_sram_2kbyte_1rw1r_32x512_8 coef (
        .clk0 (clock), .csb0 (csb0), .web0 (web0), .wmask0 (4'hF), .addr0 (addr0), .din0 (din0), .dout0 (coef_dout0),
        .clk1 (clock), .csb1 (csb1), .addr1 (addr1), .dout1 (coef_dout1)
    );

    always #5 clock = ~clock;

    // Set the ports for the next rising edge, then wait until its read data is valid
    task automatic cycle(bit write, logic [8:0] write_addr, logic [31:0] data, bit read, logic [8:0] read_addr);
        @(negedge clock);
        csb0 = !write;
        web0 = !write;
        addr0 = write_addr;
        din0 = data;
        csb1 = !read;
        addr1 = read_addr;
        @(negedge clock);
        csb0 = 1'b1;
        web0 = 1'b1;
        csb1 = 1'b1;
        #4;
    endtask

    task automatic expect_word(string what, logic [31:0] got, logic [31:0] want);
        if (got !== want) begin
            errors++;
            $display("ERROR [%0t] %s: 0x%h, expected 0x%h", $time, what, got, want);
        end
    endtask

    task automatic expect_neither(string what, logic [31:0] got);
        if (got === OLD_WORD || got === NEW_WORD) begin
            errors++;
            $display("ERROR [%0t] %s: 0x%h is the old or the new word", $time, what, got);
        end
    endtask

    task automatic expect_rule_errors(string what, int want);
        if (sfb_sram_rules_pkg::errors != want) begin
            errors++;
            $display("ERROR [%0t] %s: %0d rule violations in all, expected %0d", $time, what, sfb_sram_rules_pkg::errors, want);
        end
    endtask

    initial begin
        // Start contents
        cycle(1'b0, 9'd0, 32'd0, 1'b1, 9'd5);
        $display("START bank 0x%h coef 0x%h", bank_dout1, coef_dout1);

        // Port 1 reads the word that port 0 writes at the same edge
        cycle(1'b1, 9'd7, OLD_WORD, 1'b0, 9'd0);
        cycle(1'b0, 9'd0, 32'd0, 1'b1, 9'd7);
        expect_word("bank word 7 after its write", bank_dout1, OLD_WORD);
        expect_word("coefficient word 7 after its write", coef_dout1, OLD_WORD);
        cycle(1'b1, 9'd7, NEW_WORD, 1'b1, 9'd7);
        expect_neither("bank read that meets a write", bank_dout1);
        expect_neither("coefficient read that meets a write", coef_dout1);
        $display("COLLIDE bank 0x%h coef 0x%h", bank_dout1, coef_dout1);
        cycle(1'b0, 9'd0, 32'd0, 1'b1, 9'd7);
        expect_word("bank word 7 after the collision", bank_dout1, NEW_WORD);
        expect_word("coefficient word 7 after the collision", coef_dout1, NEW_WORD);

        // Usage rules: each bad access must be reported once by each macro, and a good one not at all
        $display("Usage rules, with six violations to come");
        sfb_sram_rules_pkg::armed = 1'b1;
        sfb_sram_rules_pkg::core_reset = 1'b1;
        cycle(1'b0, 9'd0, 32'd0, 1'b1, 9'd3);
        expect_rule_errors("read during core reset", 2);
        sfb_sram_rules_pkg::core_reset = 1'b0;
        cycle(1'b1, 9'd9, NEW_WORD, 1'b1, 9'd10);
        expect_rule_errors("write and read of two words", 2);
        cycle(1'b1, 9'd9, OLD_WORD, 1'b1, 9'd9);
        expect_rule_errors("read that meets a write", 4);
        sfb_sram_rules_pkg::idle = 1'b1;
        cycle(1'b0, 9'd0, 32'd0, 1'b0, 9'd0);
        expect_rule_errors("no access while idle", 4);
        cycle(1'b1, 9'd12, NEW_WORD, 1'b0, 9'd0);
        expect_rule_errors("write while idle", 6);
        sfb_sram_rules_pkg::idle = 1'b0;
        sfb_sram_rules_pkg::armed = 1'b0;
        $display("%s", sfb_sram_rules_pkg::summary());

        $display("%s", errors == 0 ? "SRAM CHECK PASS" : "SRAM CHECK FAIL");
        $finish;
    end

endmodule
