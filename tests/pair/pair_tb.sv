// Bank pair unit bench

`timescale 1ns/1ps

module pair_tb;

    parameter int INDEX = 0;

    localparam int LOW = INDEX;
    localparam int HIGH = INDEX + 4;

    // Clock and unit
    logic        clock = 1'b0;
    logic        reset_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        slot_valid = 1'b0;
    logic        slot_phase = 1'b0;
    logic [7:0]  slot_position = 8'd0;
    logic [2:0]  slot_commutator = 3'd0;
    logic        clearing = 1'b1;
    logic [3:0]  lane_select;
    logic [31:0] product = 32'd0;
    logic        completion_valid;
    logic [31:0] completion_sum;

    always #5 clock = ~clock;

    sfb_bank_pair #(.INDEX(INDEX)) dut (
        .clock            (clock),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .slot_valid       (slot_valid),
        .slot_phase       (slot_phase),
        .slot_position    (slot_position),
        .slot_commutator  (slot_commutator),
        .clearing         (clearing),
        .lane_select      (lane_select),
        .product          (product),
        .completion_valid (completion_valid),
        .completion_sum   (completion_sum)
    );

    // Random numbers of the bench's own, the same in every simulator
    int unsigned state = 32'h1234_5678;

    function automatic int unsigned draw();
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function automatic int below(int limit);
        return int'(draw() % limit);
    endfunction

    // Mostly small products, so that a wrong addend is rarely hidden by saturation, and some at full scale
    function automatic logic [15:0] half_word();
        case (below(16))
            0: return 16'h7fff - 16'(below(64));
            1: return 16'h8000 + 16'(below(64));
            2: return 16'(draw());
            default: return 16'(below(4096)) - 16'd2048;
        endcase
    endfunction

    function automatic logic [15:0] saturate_add(logic [15:0] a, logic [15:0] b);
        int sum;
        sum = int'($signed(a)) + int'($signed(b));
        if (sum > 32767) return 16'h7fff;
        if (sum < -32768) return 16'h8000;
        return sum[15:0];
    endfunction

    // Reference: the two logical banks of the pair
    logic [31:0] bank [2][256];

    // Expectations by cycle, eight cycles deep
    logic [3:0]  expect_lane [8];
    logic        expect_completion [8];
    logic [31:0] expect_sum [8];
    logic [31:0] lanes [8][4];
    int          expect_slot_cycle [8];

    // Run state
    int    cycle = 0;
    int    clear_left = 0;
    bit    clear_first = 1'b0;
    int    last_slot_cycle = -100;
    string case_name = "reset";
    bit    trace = 1'b0;
    int    errors = 0;
    string first_error = "";
    int    checks = 0;
    int    completions = 0;
    int    case_completions = 0;
    int    slots = 0;
    bit    sum_known = 1'b0;
    logic [31:0] last_sum;
    logic [3:0]  select_seen = 4'd0;

    // Frame state of the slot tags
    bit        streaming = 1'b0;
    int        position = 0;
    int        reach = 0;
    logic [2:0] commutator = 3'd0;
    logic [2:0] first_commutator = 3'd0;

    function automatic void fail(string what, string expected, string got);
        string text;
        text = $sformatf("case %s, cycle %0d (%0t): %s expected %s got %s", case_name, cycle, $realtime, what, expected, got);
        errors++;
        if (errors == 1) first_error = text;
        if (errors <= 20) $display("ERROR %s", text);
    endfunction

    // Fill the macro with nonzero words, both halves
    task automatic fill_memory();
        for (int word = 0; word < 512; word++)
            dut.u_ram.u_macro.mem[word] = {16'(below(65535) + 1), 16'(below(65535) + 1)};
    endtask

    task automatic clear_model();
        for (int word = 0; word < 256; word++) begin
            bank[0][word] = 32'd0;
            bank[1][word] = 32'd0;
        end
        streaming = 1'b0;
        reach = 0;
    endtask

    task automatic clear_expectations();
        for (int index = 0; index < 8; index++) begin
            expect_lane[index] = 4'd0;
            expect_completion[index] = 1'b0;
        end
    endtask

    // Compare the outputs after the last edge
    task automatic check_outputs();
        checks++;
        if (lane_select !== expect_lane[cycle % 8])
            fail("lane_select", $sformatf("%b", expect_lane[cycle % 8]), $sformatf("%b", lane_select));
        expect_lane[cycle % 8] = 4'd0;

        checks++;
        if (expect_completion[cycle % 8]) begin
            if (completion_valid !== 1'b1)
                fail($sformatf("completion of the slot in cycle %0d", expect_slot_cycle[cycle % 8]), "completion_valid 1",
                     $sformatf("%b", completion_valid));
            else if (completion_sum !== expect_sum[cycle % 8])
                fail($sformatf("completion_sum of the slot in cycle %0d", expect_slot_cycle[cycle % 8]),
                     $sformatf("%h", expect_sum[cycle % 8]), $sformatf("%h", completion_sum));
            completions++;
            case_completions++;
            sum_known = 1'b1;
            last_sum = expect_sum[cycle % 8];
        end else if (completion_valid !== 1'b0) begin
            fail("completion_valid", "0 (no completion due)", $sformatf("%b, sum %h", completion_valid, completion_sum));
        end else if (sum_known && completion_sum !== last_sum) begin
            fail("completion_sum held", $sformatf("%h", last_sum), $sformatf("%h", completion_sum));
        end
        expect_completion[cycle % 8] = 1'b0;
    endtask

    // Register the product of the selected lane, one cycle after the select
    task automatic drive_product();
        logic [31:0] routed;

        routed = 32'd0;
        for (int lane = 0; lane < 4; lane++)
            if (select_seen[lane]) routed |= lanes[(cycle + 5) % 8][lane];
        product <= (select_seen == 4'd0) ? draw() : routed;
        select_seen = lane_select;
    endtask

    // One cycle: check, then drive the slot tag and the clear level
    task automatic tick(bit valid, bit phase = 1'b0);
        bit clearing_next;
        int high;
        int offset;
        int lane;
        logic [31:0] addend;
        logic [31:0] sum;

        @(negedge clock);
        cycle++;
        if (reset_n) check_outputs();
        else begin
            expect_lane[cycle % 8] = 4'd0;
            expect_completion[cycle % 8] = 1'b0;
            if (lane_select !== 4'd0 || completion_valid !== 1'b0)
                fail("outputs in reset", "lane_select 0000, completion_valid 0", $sformatf("%b, %b", lane_select, completion_valid));
        end
        drive_product();

        if (clear_left > 0 && clear_first) begin
            clear_model();
            clear_first = 1'b0;
        end

        // Fill the macro once the writes in flight have landed and no read is pending
        if (clear_left == 250) fill_memory();
        clearing_next = !reset_n || clear_left > 0;
        clearing <= clearing_next;
        if (clear_left > 0) clear_left--;
        if (valid && clearing_next) $fatal(1, "bench: a slot while clearing in case %s", case_name);

        for (int lane_number = 0; lane_number < 4; lane_number++)
            lanes[cycle % 8][lane_number] = {half_word(), half_word()};

        slot_valid <= valid;
        if (valid) begin
            slot_phase <= phase;
            slot_position <= 8'(position);
            slot_commutator <= commutator;
            slots++;
            last_slot_cycle = cycle;

            // Bank of the pair that this slot updates, and its tap
            high = (((HIGH - commutator) & 7) < 4) ^ phase;
            offset = ((high ? HIGH : LOW) - commutator) & 7;
            lane = phase ? 3 - (offset & 3) : (offset & 3);
            addend = lanes[cycle % 8][lane];
            sum = {saturate_add(bank[high][position][31:16], addend[31:16]),
                   saturate_add(bank[high][position][15:0], addend[15:0])};
            expect_lane[(cycle + 2) % 8] = 4'b0001 << lane;
            if (trace)
                $display("TRACE cycle %0d: bank %0d position %0d tap %0d lane %0d: %h + %h = %h", cycle, high ? HIGH : LOW,
                         position, offset, lane, bank[high][position], addend, sum);
            if (offset == 0) begin
                expect_completion[(cycle + 4) % 8] = 1'b1;
                expect_sum[(cycle + 4) % 8] = sum;
                expect_slot_cycle[(cycle + 4) % 8] = cycle;
                bank[high][position] = 32'd0;
            end else begin
                bank[high][position] = sum;
            end
        end else begin
            slot_phase <= 1'(below(2));
            slot_position <= 8'(draw());
            slot_commutator <= 3'(draw());
        end

        // The macro has no business while no update is in flight, out of reset and clear
        sfb_sram_rules_pkg::idle = reset_n && !clearing_next && cycle - last_slot_cycle > 4;
    endtask

    // Stimulus steps
    task automatic idle(int count);
        repeat (count) tick(1'b0);
    endtask

    task automatic sample();
        if (position > 255) $fatal(1, "bench: frame longer than 256 samples in case %s", case_name);
        tick(1'b1, 1'b0);
        tick(1'b1, 1'b1);
        position++;
        if (position > reach) reach = position;
    endtask

    task automatic frame_start();
        commutator = streaming ? commutator + 3'd1 : first_commutator;
        streaming = 1'b1;
        position = 0;
    endtask

    task automatic frame(int length, int gap = 0);
        frame_start();
        repeat (length) begin
            sample();
            idle(gap);
        end
    endtask

    task automatic start_clear(logic [2:0] next_commutator);
        clear_left = 256;
        clear_first = 1'b1;
        first_commutator = next_commutator;
    endtask

    task automatic finish_clear();
        while (clear_left > 0) tick(1'b0);
    endtask

    task automatic clear(logic [2:0] next_commutator);
        start_clear(next_commutator);
        finish_clear();
    endtask

    // Assert the reset between edges, hold it 12 cycles, then clear for 256
    task automatic reset_block(logic [2:0] next_commutator);
        tick(1'b0);
        #1;
        reset_n = 1'b0;
        clearing = 1'b1;
        sfb_sram_rules_pkg::core_reset = 1'b1;
        sfb_sram_rules_pkg::core_reset_ns = $realtime;
        sfb_sram_rules_pkg::idle = 1'b0;
        clear_expectations();
        clear_model();
        sum_known = 1'b0;
        first_commutator = next_commutator;
        repeat (11) tick(1'b0);
        reset_n <= 1'b1;
        sfb_sram_rules_pkg::core_reset = 1'b0;
        sfb_sram_rules_pkg::armed = 1'b1;
        clear_left = 256;
        clear_first = 1'b0;
        finish_clear();
    endtask

    task automatic begin_group(string name);
        case_completions = 0;
        $display("[%0t] %s", $realtime, name);
    endtask

    task automatic end_group();
        $display("[%0t]   %0d completions checked, %0d errors so far", $realtime, case_completions, errors);
    endtask

    // Flush with eight frames over every position written, so that each update reaches a completion
    task automatic end_case();
        if (reach > 0) repeat (8) frame(reach);
        idle(8);
    endtask

    // Random stream: early starts, full frames and gaps
    task automatic random_stream(int frames);
        int length;
        int gap;

        repeat (frames) begin
            case (below(10))
                0, 1, 2: length = 1 + below(3);
                3, 4, 5: length = 4 + below(40);
                6: length = 255 + below(2);
                default: length = 1 + below(256);
            endcase
            frame_start();
            repeat (length) begin
                sample();
                gap = below(4) == 0 ? 1 + below(5) : 0;
                idle(gap);
            end
        end
    endtask

    // Cases
    initial begin
        int seed;

        $timeformat(-9, 0, " ns", 0);
        trace = $test$plusargs("trace");
        if ($value$plusargs("seed=%d", seed)) state = 32'h9e37_79b9 ^ seed;
        void'(draw());
        clear_expectations();
        clear_model();
        $display("Bank pair bench: INDEX %0d (banks %0d and %0d), seed %0d", INDEX, LOW, HIGH, seed);
        reset_block(3'(draw()));

        begin_group("streaming, alternating halves");
        case_name = "streaming";
        repeat (10) frame(256);
        end_case();
        end_group();

        begin_group("two-sample and one-sample frames straight after a clear, gap 0 and 1, each commutator (C1)");
        for (int length = 2; length >= 1; length--) begin
            for (int gap = 0; gap <= 1; gap++) begin
                for (int first = 0; first < 8; first++) begin
                    case_name = $sformatf("C1, %0d-sample frames, gap %0d, commutator %0d", length, gap, first);
                    clear(3'(first));
                    repeat (6) frame(length, gap);
                    end_case();
                end
            end
        end
        end_group();

        begin_group("back-to-back updates of one word at frame boundaries");
        case_name = "frame boundaries";
        clear(3'(draw()));
        repeat (20) frame(1);
        repeat (12) frame(2);
        repeat (12) frame(3);
        end_case();
        case_name = "frames of one to three samples";
        repeat (150) frame(1 + below(3), below(3) == 0 ? 1 : 0);
        end_case();
        end_group();

        begin_group("marks at 256, 255 and 0");
        for (int first = 0; first < 8; first += 3) begin
            case_name = $sformatf("mark 256, commutator %0d", first);
            clear(3'(first));
            frame(256);
            frame(256);
            frame(3);
            end_case();

            case_name = $sformatf("mark 255, commutator %0d", first);
            clear(3'(first));
            frame(255);
            frame(256);
            frame(256);
            frame(2);
            end_case();

            case_name = $sformatf("mark 0, commutator %0d", first);
            clear(3'(first));
            repeat (3) frame(1, 1);
            end_case();
        end
        end_group();

        begin_group("reads at the mark around the write that advances it, gaps 0 to 6, each commutator");
        for (int length = 1; length <= 3; length++) begin
            for (int gap = 0; gap <= 6; gap++) begin
                for (int first = 0; first < 8; first++) begin
                    case_name = $sformatf("read at the mark, %0d-sample frames, gap %0d, commutator %0d", length, gap, first);
                    clear(3'(first));
                    frame(length);
                    idle(gap);
                    frame(length + 1);
                    idle(gap);
                    frame(length + 2);
                    end_case();
                end
            end
        end
        end_group();

        begin_group("clear in mid-stream");
        case_name = "clear in mid-stream";
        random_stream(6);
        idle(1 + below(3));
        start_clear(3'(draw()));
        finish_clear();
        random_stream(12);
        end_case();
        end_group();

        begin_group("reset in mid-stream, after phase A and after phase B");
        case_name = "reset after phase A";
        frame(40);
        frame_start();
        tick(1'b1, 1'b0);
        reset_block(3'(draw()));
        random_stream(12);
        end_case();
        case_name = "reset after phase B";
        frame(2);
        frame_start();
        tick(1'b1, 1'b0);
        tick(1'b1, 1'b1);
        reset_block(3'(draw()));
        random_stream(12);
        end_case();
        end_group();

        begin_group("clear with writes in flight, 0 to 4 idle cycles before it, each commutator (C5)");
        for (int delay = 0; delay <= 4; delay++) begin
            for (int first = 0; first < 8; first++) begin
                case_name = $sformatf("C5, %0d idle cycles before the clear, last commutator %0d", delay, (first + 1) % 8);
                clear(3'(first));
                frame(1 + below(8));
                frame(1);
                idle(delay);
                start_clear(3'(draw()));
                finish_clear();
                repeat (4) frame(1 + below(3));
                end_case();
            end
        end
        end_group();

        begin_group("random streams with early starts, gaps and clears");
        for (int run = 0; run < 4; run++) begin
            case_name = $sformatf("random stream %0d", run);
            clear(3'(draw()));
            random_stream(30);
            frame_start();
            sample();
            idle(below(4));
            start_clear(3'(draw()));
            finish_clear();
            random_stream(30);
            end_case();
        end
        end_group();

        $display("%s", sfb_sram_rules_pkg::summary());
        $display("Bank pair bench: %0d slots, %0d completions, %0d checks, %0d errors", slots, completions, checks, errors);
        if (sfb_sram_rules_pkg::errors > 0 && errors == 0)
            first_error = $sformatf("SRAM rules: %0d violations", sfb_sram_rules_pkg::errors);
        if (errors == 0 && sfb_sram_rules_pkg::errors == 0) $display("PAIR BENCH PASS");
        else $display("PAIR BENCH FAIL: %s", first_error);
        $finish;
    end

endmodule
