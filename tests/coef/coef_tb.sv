// Coefficient store read-back test

`timescale 1ns/1ps

module coef_tb;

    localparam [2:0] OP_WRITE = 3'd2;
    localparam [2:0] OP_READ = 3'd3;

    // Clock and store
    logic        clock = 1'b0;
    logic        reset_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        keep = 1'b0;
    logic [7:0]  keep_position = 8'd0;
    logic        kept = 1'b0;
    logic [7:0]  position = 8'd0;
    logic        cmd_strobe = 1'b0;
    logic [2:0]  cmd_op = 3'd0;
    logic [8:0]  cmd_addr = 9'd0;
    logic [31:0] cmd_data = 32'd0;
    wire  [31:0] port0_data;
    wire  [31:0] port1_data;
    wire  [31:0] readback;

    always #5 clock = ~clock;

    sfb_coef_store dut (
        .clock         (clock),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .keep          (keep),
        .keep_position (keep_position),
        .kept          (kept),
        .position      (position),
        .cmd_strobe    (cmd_strobe),
        .cmd_op        (cmd_op),
        .cmd_addr      (cmd_addr),
        .cmd_data      (cmd_data),
        .port0_data    (port0_data),
        .port1_data    (port1_data),
        .readback      (readback)
    );

    // Random numbers of the test's own
    int unsigned state = 32'h2545_f491;

    function automatic int unsigned draw();
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function automatic int below(int limit);
        return int'(draw() % limit);
    endfunction

    // Reference words and read-back state
    logic [31:0] words [512];
    logic [31:0] read_word = 32'd0;
    logic [31:0] previous_word = 32'd0;
    int          read_cycle = -100;
    int          read_word_address = 0;
    int          cycle = 0;
    int          reads = 0;
    int          writes = 0;
    int          taps = 0;
    int          checks = 0;
    int          errors = 0;
    string       phase_name = "load";
    string       first_error = "";

    // Check the read-back after the last edge: the new word from the second edge after the strobe
    task automatic check();
        logic [31:0] expected;

        if (read_cycle < 0 || (cycle - read_cycle < 2 && reads == 1)) return;
        expected = cycle - read_cycle >= 2 ? read_word : previous_word;
        checks++;
        if (readback !== expected) begin
            errors++;
            if (errors == 1)
                first_error = $sformatf("%s, cycle %0d (%0t): readback %0d cycles after the READ of word %0d expected %h got %h",
                                        phase_name, cycle, $realtime, cycle - read_cycle, read_word_address, expected, readback);
            if (errors <= 10) $display("ERROR %s, cycle %0d (%0t): readback expected %h got %h", phase_name, cycle, $realtime,
                                       expected, readback);
        end
    endtask

    // One cycle: check, then drive the inputs for the next edge
    task automatic tick(bit strobe = 1'b0, logic [2:0] op = 3'd0, int address = 0, logic [31:0] data = 32'd0,
                        bit tap_keep = 1'b0, int tap_position = 0, bit tap_kept = 1'b0);
        @(negedge clock);
        cycle++;
        check();

        cmd_strobe <= strobe;
        cmd_op <= strobe ? op : 3'(draw());
        cmd_addr <= 9'(strobe ? address : draw());
        cmd_data <= strobe ? data : draw();
        keep <= tap_keep;
        keep_position <= tap_keep ? 8'(tap_position) : 8'(draw());
        kept <= tap_kept;
        if (tap_kept) position <= 8'(tap_position);

        if (strobe && op == OP_WRITE) begin
            words[address] = data;
            writes++;
        end
        if (strobe && op == OP_READ) begin
            previous_word = read_word;
            read_word = words[address];
            read_word_address = address;
            read_cycle = cycle;
            reads++;
        end
        if (tap_keep || tap_kept) taps++;
    endtask

    task automatic write_word(int address, logic [31:0] data);
        tick(1'b1, OP_WRITE, address, data);
    endtask

    task automatic read(int address);
        tick(1'b1, OP_READ, address);
    endtask

    // Tap reads of one kept sample: phase A at the keep, phase B at the kept edge
    task automatic sample(int tap_position);
        tick(.tap_keep(1'b1), .tap_position(tap_position));
        tick(.tap_kept(1'b1), .tap_position(tap_position));
    endtask

    task automatic idle(int count);
        repeat (count) tick();
    endtask

    initial begin
        int seed;

        $timeformat(-9, 0, " ns", 0);
        if ($value$plusargs("seed=%d", seed)) state = 32'h9e37_79b9 ^ seed;
        void'(draw());
        $display("Coefficient store test, seed %0d", seed);

        // Reset
        repeat (4) @(negedge clock);
        reset_n = 1'b1;
        sfb_sram_rules_pkg::armed = 1'b1;

        // Load every word
        phase_name = "load";
        for (int address = 0; address < 512; address++) begin
            write_word(address, draw());
            idle(below(3));
        end
        $display("[%0t] loaded 512 words", $realtime);

        // Reads with tap reads and writes between them
        for (int round = 0; round < 300; round++) begin
            int address;
            int stream;

            address = below(512);
            phase_name = $sformatf("round %0d", round);
            read(address);

            // Taps as a stream of kept samples from a start, with gaps
            stream = below(4);
            if (stream > 0) begin
                int next_position;

                next_position = below(8) == 0 ? 0 : below(256);
                idle(below(3));
                repeat (1 + below(40)) begin
                    sample(next_position);
                    next_position = (next_position + 1) % 256;
                    idle(below(4) == 0 ? 1 + below(3) : 0);
                end
            end

            // Writes, the word just read among them
            repeat (below(4)) begin
                idle(1 + below(4));
                write_word(below(3) == 0 ? address : below(512), draw());
            end
            if (below(4) == 0) begin
                idle(1 + below(3));
                write_word(address, draw());
            end
            idle(1 + below(6));
            if (round % 50 == 49) $display("[%0t] %0d reads, %0d writes, %0d tap reads, %0d checks, %0d errors", $realtime,
                                          reads, writes, taps, checks, errors);
        end

        // Reads at every spacing from one to four cycles
        phase_name = "close reads";
        for (int spacing = 1; spacing <= 4; spacing++) begin
            repeat (20) begin
                read(below(512));
                idle(spacing - 1);
            end
            idle(6);
        end

        idle(4);
        $display("%s", sfb_sram_rules_pkg::summary());
        $display("Coefficient store test: %0d reads, %0d writes, %0d tap reads, %0d checks, %0d errors", reads, writes, taps,
                 checks, errors);
        if (sfb_sram_rules_pkg::errors > 0 && errors == 0)
            first_error = $sformatf("SRAM rules: %0d violations", sfb_sram_rules_pkg::errors);
        if (errors == 0 && sfb_sram_rules_pkg::errors == 0) $display("COEF STORE TEST PASS");
        else $display("COEF STORE TEST FAIL: %s", first_error);
        $finish;
    end

endmodule
