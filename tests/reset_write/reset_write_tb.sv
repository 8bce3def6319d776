// Core-owned writes at a core reset

`timescale 1ns/1ps

module reset_write_tb;

`ifdef SFB_FINAL
    localparam bit FINAL = 1'b1;
    localparam logic [15:0] ID_VALUE = 16'h5FB1;
`else
    localparam bit FINAL = 1'b0;
    localparam logic [15:0] ID_VALUE = 16'h5FB0;
`endif

    // CONTROL bits that the revision stores
`ifdef SFB_ECO2
    localparam logic [15:0] CONTROL_BITS = 16'h0007;
`elsif SFB_ECO1
    localparam logic [15:0] CONTROL_BITS = 16'h0003;
`else
    localparam logic [15:0] CONTROL_BITS = 16'h0001;
`endif

    // Register map
    localparam logic [7:0] R_ID = 8'h00;
    localparam logic [7:0] R_CONTROL = 8'h01;
    localparam logic [7:0] R_STATUS = 8'h02;
    localparam logic [7:0] R_CORE_FLAGS = 8'h03;
    localparam logic [7:0] R_RING_FLAGS = 8'h04;
    localparam logic [7:0] R_COEF_ADDR = 8'h05;
    localparam logic [7:0] R_COEF_WDATA_LO = 8'h06;
    localparam logic [7:0] R_COEF_WDATA_HI = 8'h07;
    localparam logic [7:0] R_COEF_READ = 8'h08;
    localparam logic [7:0] R_COEF_RDATA_LO = 8'h09;
    localparam logic [7:0] R_COEF_RDATA_HI = 8'h0A;
    localparam logic [7:0] R_IQ_GAIN = 8'h10;
    localparam logic [7:0] R_IQ_PHASE = 8'h11;
    localparam logic [7:0] R_IQ_DC_I = 8'h12;
    localparam logic [7:0] R_IQ_DC_Q = 8'h13;

    localparam logic [15:0] STATUS_CORE_RESET = 16'h0008;
    localparam logic [15:0] STATUS_BRIDGE_BUSY = 16'h0020;
    localparam logic [15:0] REFUSED = 16'h0001;

    // Ring headers, hop count 0
    localparam logic [7:0] HEADER_WRITE = 8'h40;
    localparam logic [7:0] HEADER_READ = 8'h80;
    localparam logic [7:0] HEADER_WRITE_ACK = 8'hC1;
    localparam logic [7:0] HEADER_READ_DATA = 8'hC0;

    localparam int STATUS_DONE = 0;
    localparam int STATUS_IN_RESET = 1;
    localparam int NO_ACK = -1;

    // Coefficient words of the COEF_READ and COEF_WDATA_HI cases
    localparam int READ_WORD = 5;
    localparam logic [31:0] READ_FIRST = 32'h2222_1111;
    localparam logic [31:0] READ_SECOND = 32'h4444_3333;
    localparam int WRITE_WORD = 9;
    localparam logic [15:0] WRITE_LOW = 16'h7777;

    localparam realtime DRIVE_DELAY = 1.0;

    // Clocks, both periods from the plusargs
    realtime core_period = 12.7;
    realtime ring_period = 40.0;
    realtime core_origin = 0.0;
    logic    core_clk = 1'b0;
    logic    ring_clk = 1'b0;

    // Block
    logic        core_rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        ring_in_start = 1'b1;
    logic [7:0]  ring_in_data = 8'h00;
    wire         ring_out_start;
    wire  [7:0]  ring_out_data;
    wire         in_ready;
    wire         out_valid;
    wire  [13:0] out_i;
    wire  [13:0] out_q;
    wire  [8:0]  scan_out;

    limpet_sfb dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .in_valid       (1'b0),
        .in_ready       (in_ready),
        .in_start       (1'b0),
        .in_i           (16'h0000),
        .in_q           (16'h0000),
        .out_valid      (out_valid),
        .out_i          (out_i),
        .out_q          (out_q),
        .ring_in_data   (ring_in_data),
        .ring_in_start  (ring_in_start),
        .ring_out_data  (ring_out_data),
        .ring_out_start (ring_out_start),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (9'h000),
        .scan_out       (scan_out)
    );

    // Core rising edges fall on core_origin + n * core_period. A new origin stretches one low
    // phase, never shortens it, so the core never sees a cycle shorter than its period.
    task automatic run_core_clock();
        realtime next_rise;

        forever begin
            core_clk = 1'b1;
            #(core_period / 2.0);
            core_clk = 1'b0;
            next_rise = core_origin + core_period * $ceil(($realtime + core_period / 2.0 - core_origin) / core_period - 1.0e-6);
            #(next_rise - $realtime);
        end
    endtask

    task automatic run_ring_clock();
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
    endtask

    // Collect the responses that leave the node
    typedef struct {
        logic [7:0] header;
        logic [7:0] address;
        logic [7:0] low;
        logic [7:0] high;
    } response_t;

    response_t responses[$];
    response_t partial;
    int        partial_symbols = 0;
    int        unknown_symbols = 0;

    always @(negedge ring_clk) begin
        if (ring_rst_n === 1'b1 && ($isunknown(ring_out_start) || $isunknown(ring_out_data))) unknown_symbols++;
        if (ring_out_start === 1'b1) begin
            partial.header = ring_out_data;
            partial_symbols = (ring_out_data[7:6] == 2'b11) ? 1 : 0;
        end else if (partial_symbols > 0) begin
            case (partial_symbols)
                1: partial.address = ring_out_data;
                2: partial.low = ring_out_data;
                default: partial.high = ring_out_data;
            endcase
            partial_symbols++;
            if (partial_symbols == 4) begin
                responses.push_back(partial);
                partial_symbols = 0;
            end
        end
    end

    // Drive one symbol, taken at the next rising edge of ring_clk
    realtime last_edge = 0.0;

    task automatic drive(bit start, logic [7:0] data);
        @(posedge ring_clk);
        last_edge = $realtime;
        #(DRIVE_DELAY);
        ring_in_start = start;
        ring_in_data = data;
    endtask

    task automatic idle(int count);
        repeat (count) drive(1'b1, 8'h00);
    endtask

    task automatic await_responses(int count);
        for (int wait_cycles = 0; wait_cycles < 8 && responses.size() < count; wait_cycles++) idle(1);
    endtask

    // Case bookkeeping
    typedef logic [15:0] registers_t [32];

    string   case_name = "start";
    string   problems[$];
    string   failures[$];
    int      cases = 0;
    realtime reset_assert_time = 0.0;
    realtime last_core_write = -1.0e9;
    int      core_write_spacing;
    realtime reset_length;

    function automatic void problem(string text);
        problems.push_back(text);
    endfunction

    function automatic string register_name(logic [7:0] address);
        case (address)
            R_ID: return "ID";
            R_CONTROL: return "CONTROL";
            R_STATUS: return "STATUS";
            R_CORE_FLAGS: return "CORE_FLAGS";
            R_RING_FLAGS: return "RING_FLAGS";
            R_COEF_ADDR: return "COEF_ADDR";
            R_COEF_WDATA_LO: return "COEF_WDATA_LO";
            R_COEF_WDATA_HI: return "COEF_WDATA_HI";
            R_COEF_READ: return "COEF_READ";
            R_COEF_RDATA_LO: return "COEF_RDATA_LO";
            R_COEF_RDATA_HI: return "COEF_RDATA_HI";
            R_IQ_GAIN: return "IQ_GAIN";
            R_IQ_PHASE: return "IQ_PHASE";
            R_IQ_DC_I: return "IQ_DC_I";
            R_IQ_DC_Q: return "IQ_DC_Q";
            default: return $sformatf("0x%02h", address);
        endcase
    endfunction

    function automatic bit core_owned(logic [7:0] address);
        return address inside {R_CONTROL, R_CORE_FLAGS, R_COEF_WDATA_HI, R_COEF_READ, R_IQ_GAIN, R_IQ_PHASE, R_IQ_DC_I, R_IQ_DC_Q};
    endfunction

    // Ring transfers
    task automatic read_registers(input logic [7:0] addresses[$], ref registers_t values);
        responses.delete();
        foreach (addresses[index]) begin
            drive(1'b1, HEADER_READ);
            drive(1'b0, addresses[index]);
            drive(1'b0, 8'h00);
            drive(1'b0, 8'h00);
        end
        await_responses(addresses.size());
        foreach (addresses[index]) begin
            if (index >= responses.size()) begin
                problem($sformatf("no read response for %s", register_name(addresses[index])));
                values[addresses[index]] = 'x;
            end else begin
                if (responses[index].header !== HEADER_READ_DATA)
                    problem($sformatf("read of %s answered with header 0x%02h", register_name(addresses[index]),
                                      responses[index].header));
                values[addresses[index]] = {responses[index].high, responses[index].low};
            end
        end
    endtask

    task automatic read_register(logic [7:0] address, output logic [15:0] value);
        registers_t values;

        read_registers('{address}, values);
        value = values[address];
    endtask

    // Wait until symbol 3 of the next core-owned write keeps the least spacing after the last one
    task automatic space_core_write();
        while (last_edge + 5 * ring_period < last_core_write + core_write_spacing * ring_period - 0.01) idle(1);
    endtask

    // Write one register and return the status of its acknowledge. The core reset, when asked
    // for, falls lead ns before the edge that takes symbol 3, or whole ring cycles earlier.
    task automatic write_register(logic [7:0] address, logic [15:0] data, output int status,
                                  input realtime lead = -1.0, input int early_cycles = 0, input real phase = -1.0);
        realtime symbol3_edge;

        if (core_owned(address)) space_core_write();
        responses.delete();
        drive(1'b1, HEADER_WRITE);
        symbol3_edge = last_edge + 4 * ring_period;
        if (phase >= 0.0) core_origin = symbol3_edge + phase * core_period;
        if (lead >= 0.0) begin
            realtime assert_time = symbol3_edge - lead - early_cycles * ring_period;

            fork
                begin
                    #(assert_time - $realtime);
                    core_rst_n = 1'b0;
                    reset_assert_time = $realtime;
                    sfb_sram_rules_pkg::core_reset = 1'b1;
                    sfb_sram_rules_pkg::core_reset_ns = $realtime;
                end
            join_none
        end
        drive(1'b0, address);
        drive(1'b0, data[7:0]);
        drive(1'b0, data[15:8]);
        if (core_owned(address)) last_core_write = symbol3_edge;
        await_responses(1);

        status = NO_ACK;
        if (responses.size() == 0) begin
            problem($sformatf("no acknowledge for the write of %s", register_name(address)));
        end else if (responses[0].header !== HEADER_WRITE_ACK) begin
            problem($sformatf("write of %s answered with header 0x%02h", register_name(address), responses[0].header));
        end else begin
            status = responses[0].high;
            if (responses[0].low !== data[7:0])
                problem($sformatf("acknowledge of %s carries 0x%02h where the written 0x%02h is expected", register_name(address),
                                  responses[0].low, data[7:0]));
        end
    endtask

    // Write a register in the course of a case, where status 0 is expected
    task automatic set_register(logic [7:0] address, logic [15:0] data);
        int status;

        write_register(address, data, status);
        if (status != STATUS_DONE)
            problem($sformatf("setup write of %s = 0x%04h ended with status %0d", register_name(address), data, status));
    endtask

    // Poll STATUS until the ring sees the core out of reset and the bridge idle
    task automatic await_idle();
        logic [15:0] status;

        for (int poll = 0; poll < 40; poll++) begin
            read_register(R_STATUS, status);
            if (!$isunknown(status) && (status & (STATUS_CORE_RESET | STATUS_BRIDGE_BUSY)) == 16'h0000) return;
        end
        problem($sformatf("STATUS stays 0x%04h, the block does not return to idle", status));
    endtask

    task automatic release_core_reset();
        realtime held = $realtime - reset_assert_time;

        if (held < reset_length) #(reset_length - held);
        core_rst_n = 1'b1;
        sfb_sram_rules_pkg::core_reset = 1'b0;
    endtask

    // Pulse the core reset at the least length, with a ring cycle of margin, and return to idle
    task automatic pulse_core_reset();
        idle(1);
        core_rst_n = 1'b0;
        reset_assert_time = $realtime;
        sfb_sram_rules_pkg::core_reset = 1'b1;
        sfb_sram_rules_pkg::core_reset_ns = $realtime;
        release_core_reset();
        await_idle();
    endtask

    // Registers that a case compares
    logic [7:0] watched[$];

    task automatic compare(string moment, ref registers_t actual, ref registers_t expected);
        foreach (watched[index]) begin
            logic [7:0] address = watched[index];

            if (actual[address] !== expected[address])
                problem($sformatf("%s reads 0x%04h %s where 0x%04h is expected", register_name(address), actual[address], moment,
                                  expected[address]));
        end
    endtask

    // Bring the block to the state in which a case writes its register, and load what the write
    // would change
    task automatic prepare(logic [7:0] address);
        logic [15:0] value;

        case (address)
            R_COEF_READ: begin
                set_register(R_COEF_ADDR, READ_WORD);
                set_register(R_COEF_WDATA_LO, READ_FIRST[15:0]);
                set_register(R_COEF_WDATA_HI, READ_FIRST[31:16]);
                set_register(R_COEF_WDATA_LO, READ_SECOND[15:0]);
                set_register(R_COEF_WDATA_HI, READ_SECOND[31:16]);
                set_register(R_COEF_ADDR, READ_WORD);
                set_register(R_COEF_READ, 16'h0000);
                await_idle();
                read_register(R_COEF_RDATA_LO, value);
                if (value !== READ_FIRST[15:0]) problem($sformatf("setup read of word %0d gives COEF_RDATA_LO 0x%04h", READ_WORD, value));
                read_register(R_COEF_RDATA_HI, value);
                if (value !== READ_FIRST[31:16]) problem($sformatf("setup read of word %0d gives COEF_RDATA_HI 0x%04h", READ_WORD, value));
            end
            R_COEF_WDATA_HI: begin
                set_register(R_COEF_ADDR, WRITE_WORD);
                set_register(R_COEF_WDATA_LO, WRITE_LOW);
            end
            default: ;
        endcase
    endtask

    // Register values once the write has taken effect
    function automatic void apply_write(logic [7:0] address, logic [15:0] data, ref registers_t values);
        case (address)
            R_CONTROL: values[R_CONTROL] = data & CONTROL_BITS;
            R_COEF_READ: begin
                values[R_COEF_ADDR] = (values[R_COEF_ADDR] + 1) & 16'h01FF;
                values[R_COEF_RDATA_LO] = READ_SECOND[15:0];
                values[R_COEF_RDATA_HI] = READ_SECOND[31:16];
            end
            R_COEF_WDATA_HI: begin
                values[R_COEF_ADDR] = (values[R_COEF_ADDR] + 1) & 16'h01FF;
                values[R_COEF_WDATA_HI] = data;
            end
            default: values[address] = data;
        endcase
    endfunction

    function automatic string phase_text(real phase);
        return $sformatf("core phase %.2f", phase);
    endfunction

    // Close a case: one progress line, and the verdict line kept for the end
    int sram_errors_seen = 0;

    function automatic void close_case(string description, int status, int expected_status);
        string status_text;
        string outcome;

        status_text = (status == NO_ACK) ? "no acknowledge" : $sformatf("status %0d", status);
        if (sfb_sram_rules_pkg::errors > sram_errors_seen) problem("SRAM rule violated");
        sram_errors_seen = sfb_sram_rules_pkg::errors;
        cases++;
        if (status != expected_status) outcome = $sformatf("%s where %0d is expected", status_text, expected_status);
        else if (problems.size() > 0) outcome = $sformatf("%s, %s", status_text, problems.pop_front());
        else outcome = $sformatf("%s, ok", status_text);
        $display("[%0.1f ns] case %0d %s: %s", $realtime, cases, description, outcome);
        foreach (problems[index]) if (index < 4) $display("    also %s", problems[index]);
        if (status != expected_status || outcome != $sformatf("%s, ok", status_text))
            failures.push_back($sformatf("case %0d %s: %s", cases, description, outcome));
        problems.delete();
    endfunction

    // A core-owned write whose symbol 3 meets the core reset, which the node must refuse
    task automatic reset_case(logic [7:0] address, logic [15:0] data, realtime lead, int early_cycles, real phase);
        registers_t  earlier;
        registers_t  during;
        registers_t  after;
        logic [15:0] status_value;
        string       description;
        int          status;

        if (early_cycles == 0)
            description = $sformatf("reset at symbol 3, %s = 0x%04h, core_rst_n %.1f ns before the edge of symbol 3, %s",
                                    register_name(address), data, lead, phase_text(phase));
        else
            description = $sformatf("reset %0d ring cycle%s early, %s = 0x%04h, core_rst_n %.1f ns before the edge of symbol 3, %s",
                                    early_cycles, early_cycles == 1 ? "" : "s", register_name(address), data, lead + early_cycles * ring_period,
                                    phase_text(phase));

        case_name = description;
        prepare(address);
        read_registers(watched, earlier);
        if (earlier[R_RING_FLAGS] !== 16'h0000) problem($sformatf("RING_FLAGS reads 0x%04h before the write", earlier[R_RING_FLAGS]));
        write_register(address, data, status, lead, early_cycles, phase);

        // The ring sees the reset within 3 ring cycles, so these reads come after it
        idle(2);
        read_registers(watched, during);
        read_register(R_STATUS, status_value);
        if ((status_value & (STATUS_CORE_RESET | STATUS_BRIDGE_BUSY)) !== STATUS_CORE_RESET)
            problem($sformatf("STATUS reads 0x%04h in reset, CORE_RESET clear or BRIDGE_BUSY set", status_value));
        release_core_reset();
        await_idle();
        read_registers(watched, after);

        earlier[R_RING_FLAGS] = REFUSED;
        compare("in reset", during, earlier);
        compare("after the reset", after, earlier);

        set_register(R_RING_FLAGS, 16'h0007);
        close_case(description, status, STATUS_IN_RESET);
    endtask

    // The same write without a reset, which the node must accept and apply
    task automatic accept_case(logic [7:0] address, logic [15:0] data, real phase);
        registers_t  earlier;
        registers_t  after;
        string       description;
        int          status;

        description = $sformatf("no reset, %s = 0x%04h, %s", register_name(address), data, phase_text(phase));
        case_name = description;
        prepare(address);
        read_registers(watched, earlier);
        write_register(address, data, status, -1.0, 0, phase);
        idle(2);
        await_idle();
        read_registers(watched, after);
        apply_write(address, data, earlier);
        compare("after the write", after, earlier);

        // Read the written word back
        if (address == R_COEF_WDATA_HI) begin
            logic [15:0] value;

            set_register(R_COEF_ADDR, WRITE_WORD);
            set_register(R_COEF_READ, 16'h0000);
            await_idle();
            read_register(R_COEF_RDATA_LO, value);
            if (value !== WRITE_LOW) problem($sformatf("word %0d reads back COEF_RDATA_LO 0x%04h", WRITE_WORD, value));
            read_register(R_COEF_RDATA_HI, value);
            if (value !== data) problem($sformatf("word %0d reads back COEF_RDATA_HI 0x%04h", WRITE_WORD, value));
        end

        pulse_core_reset();
        close_case(description, status, STATUS_DONE);
    endtask

    // Cases of one register at one core phase
    localparam int LEAD_COUNT = 14;

    realtime leads[$];

    task automatic register_cases(logic [7:0] address, logic [15:0] data, real phase);
        accept_case(address, data, phase);
        foreach (leads[index]) reset_case(address, data, leads[index], 0, phase);
        reset_case(address, data, leads[0], 1, phase);
        reset_case(address, data, leads[LEAD_COUNT / 2], 3, phase);
    endtask

    // Close a deciding edge case
    function automatic void close_outcome_case(string description, string seen, string outcome, string expected_outcome);
        string verdict;
        bit    failed;

        if (sfb_sram_rules_pkg::errors > sram_errors_seen) problem("SRAM rule violated");
        sram_errors_seen = sfb_sram_rules_pkg::errors;
        cases++;
        failed = outcome != expected_outcome || problems.size() > 0;
        if (outcome != expected_outcome) verdict = $sformatf("%s, %s where %s is expected", seen, outcome, expected_outcome);
        else if (problems.size() > 0) verdict = $sformatf("%s, %s, %s", seen, outcome, problems.pop_front());
        else verdict = $sformatf("%s, %s, ok", seen, outcome);
        $display("[%0.1f ns] case %0d %s: %s", $realtime, cases, description, verdict);
        foreach (problems[index]) if (index < 4) $display("    also %s", problems[index]);
        if (failed) failures.push_back($sformatf("case %0d %s: %s", cases, description, verdict));
        problems.delete();
    endfunction

    // Compare with an outcome's registers
    task automatic compare_outcome(string moment, ref registers_t actual, input registers_t expected, input bit read_abandoned);
        // Allow the word read, which an abandoned COEF_READ may leave in COEF_RDATA or not
        if (read_abandoned && actual[R_COEF_RDATA_LO] === READ_SECOND[15:0] && actual[R_COEF_RDATA_HI] === READ_SECOND[31:16]) begin
            expected[R_COEF_RDATA_LO] = READ_SECOND[15:0];
            expected[R_COEF_RDATA_HI] = READ_SECOND[31:16];
        end
        compare(moment, actual, expected);
    endtask

    // Write meeting a reset before the deciding edge, the ring_clk edge after symbol 3
    task automatic deciding_case(logic [7:0] address, logic [15:0] data, realtime lead, real phase);
        registers_t  earlier;
        registers_t  during;
        registers_t  after;
        registers_t  expected;
        logic [15:0] status_value;
        logic [15:0] next_address;
        string       description;
        string       seen;
        string       outcome;
        string       expected_outcome;
        int          status;
        bit          coef_read;
        bit          refused;
        bit          accepted;

        description = $sformatf("reset at the deciding edge, %s = 0x%04h, core_rst_n %.1f ns before the deciding edge, %s",
                                register_name(address), data, lead, phase_text(phase));
        case_name = description;
        coef_read = address == R_COEF_READ;

        // Expect a refusal for falls before the falling edge
        expected_outcome = (lead > ring_period / 2.0) ? "refused" : "accepted";

        // Prepare and read the registers
        prepare(address);
        read_registers(watched, earlier);
        if (earlier[R_RING_FLAGS] !== 16'h0000) problem($sformatf("RING_FLAGS reads 0x%04h before the write", earlier[R_RING_FLAGS]));
        next_address = (earlier[R_COEF_ADDR] + 1) & 16'h01FF;

        // Count the lead from the deciding edge, one ring cycle after symbol 3
        write_register(address, data, status, lead, -1, phase);

        // Check STATUS in reset
        read_register(R_STATUS, status_value);
        if ((status_value & (STATUS_CORE_RESET | STATUS_BRIDGE_BUSY)) !== STATUS_CORE_RESET)
            problem($sformatf("STATUS reads 0x%04h in reset, CORE_RESET clear or BRIDGE_BUSY set", status_value));

        // Read the registers in reset
        read_registers(watched, during);

        // Release and check STATUS at once. The read takes STATUS at the fourth ring_clk edge after
        // the release, and the ring sees the core out of reset by the third.
        release_core_reset();
        read_register(R_STATUS, status_value);
        if ((status_value & (STATUS_CORE_RESET | STATUS_BRIDGE_BUSY)) !== 16'h0000)
            problem($sformatf("STATUS reads 0x%04h after the reset, CORE_RESET or BRIDGE_BUSY set", status_value));

        // Read the registers after the reset
        await_idle();
        read_registers(watched, after);

        // Tell the outcome
        refused = status == STATUS_IN_RESET && after[R_RING_FLAGS][0] === 1'b1
                  && (!coef_read || after[R_COEF_ADDR] === earlier[R_COEF_ADDR]);
        accepted = status == STATUS_DONE && after[R_RING_FLAGS][0] === 1'b0 && (!coef_read || after[R_COEF_ADDR] === next_address);
        if (refused) outcome = "refused";
        else if (accepted) outcome = "accepted";
        else outcome = "no single outcome";

        // Describe what was seen
        seen = (status == NO_ACK) ? "no acknowledge" : $sformatf("status %0d", status);
        seen = {seen, $isunknown(after[R_RING_FLAGS][0]) ? ", REFUSED unknown" : after[R_RING_FLAGS][0] ? ", REFUSED set" : ", REFUSED clear"};
        if (coef_read) seen = {seen, $sformatf(", COEF_ADDR 0x%04h", after[R_COEF_ADDR])};

        // Expect the registers of the outcome seen, else of the one expected
        expected = earlier;
        expected[R_CONTROL] = 16'h0000;
        if (refused || (!accepted && expected_outcome == "refused")) begin
            expected[R_RING_FLAGS] = REFUSED;
            compare_outcome("in reset", during, expected, 1'b0);
            compare_outcome("after the reset", after, expected, 1'b0);
        end else begin
            if (coef_read) expected[R_COEF_ADDR] = next_address;
            compare_outcome("in reset", during, expected, coef_read);
            compare_outcome("after the reset", after, expected, coef_read);
        end

        // Clear RING_FLAGS
        set_register(R_RING_FLAGS, 16'h0007);
        close_outcome_case(description, seen, outcome, expected_outcome);
    endtask

    // Watchdog
    realtime watchdog_ns = 5.0e6;

    initial begin
        void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
        #(watchdog_ns);
        $display("RESET WRITE FAIL: watchdog at %0.1f ns in case %0d, %s", $realtime, cases + 1, case_name);
        $finish;
    end

    // Test
    logic [7:0] written[$];
    logic [15:0] written_data[$];
    real         phases[$] = '{0.0, 0.25, 0.5, 0.75};
    logic [7:0]  deciding_written[$] = '{R_COEF_READ, R_CONTROL};
    logic [15:0] deciding_data[$] = '{16'h0000, 16'h0002};
    realtime     deciding_leads[$];

    initial begin
        logic [15:0] value;

        void'($value$plusargs("core_period_ns=%f", core_period));
        void'($value$plusargs("ring_period_ns=%f", ring_period));
        reset_length = (4 * ring_period > 12 * core_period ? 4 * ring_period : 12 * core_period) + ring_period;
        core_write_spacing = 10 + 2 * $rtoi($ceil(3.0 * core_period / ring_period));
        fork
            run_ring_clock();
            run_core_clock();
        join_none
        $display("Reset write test: core_clk %.2f ns, ring_clk %.2f ns, resets held %.1f ns, core-owned writes %0d ring cycles apart",
                 core_period, ring_period, reset_length, core_write_spacing);

        // Assertion times across the ring cycle before the edge of symbol 3
        for (int index = 0; index < LEAD_COUNT; index++)
            leads.push_back(0.6 + index * (0.95 * ring_period - 0.6) / (LEAD_COUNT - 1));

        watched = '{R_CONTROL, R_CORE_FLAGS, R_RING_FLAGS, R_COEF_ADDR, R_COEF_WDATA_LO, R_COEF_WDATA_HI, R_COEF_RDATA_LO,
                    R_COEF_RDATA_HI};
        written = '{R_CONTROL, R_COEF_READ, R_COEF_WDATA_HI};
        written_data = '{16'h0002, 16'h0000, 16'h8888};
        if (FINAL) begin
            watched = {watched, R_IQ_GAIN, R_IQ_PHASE, R_IQ_DC_I, R_IQ_DC_Q};
            written.push_back(R_IQ_GAIN);
            written_data.push_back(16'h1234);
        end

        // Power up with both resets
        case_name = "power-up";
        repeat (8) @(posedge ring_clk);
        #(DRIVE_DELAY);
        ring_rst_n = 1'b1;
        core_rst_n = 1'b1;
        idle(4);
        await_idle();
        sfb_sram_rules_pkg::armed = 1'b1;
        read_register(R_ID, value);
        if (value !== ID_VALUE) problem($sformatf("ID reads 0x%04h where 0x%04h is expected", value, ID_VALUE));
        if (problems.size() > 0) begin
            failures.push_back($sformatf("power-up: %s", problems[0]));
            problems.delete();
        end

        foreach (phases[phase_index])
            foreach (written[written_index]) register_cases(written[written_index], written_data[written_index], phases[phase_index]);

        // Sweep across the deciding edge. No fall comes on the falling edge before it, where the
        // outcome would depend on the order of events.
        deciding_leads = '{0.5, ring_period / 8.0, ring_period / 4.0, 3.0 * ring_period / 8.0, ring_period / 2.0 - 1.0,
                           ring_period / 2.0 - 0.5, ring_period / 2.0 + 0.5, ring_period / 2.0 + 1.0, 5.0 * ring_period / 8.0,
                           3.0 * ring_period / 4.0, 7.0 * ring_period / 8.0, ring_period - 0.5};
        $display("Reset write test: core_rst_n before the deciding edge, refused more than %.1f ns before it, accepted less",
                 ring_period / 2.0);
        foreach (phases[phase_index])
            foreach (deciding_written[written_index])
                foreach (deciding_leads[lead_index])
                    deciding_case(deciding_written[written_index], deciding_data[written_index], deciding_leads[lead_index], phases[phase_index]);

        idle(2);
        $display("%s", sfb_sram_rules_pkg::summary());
        if (unknown_symbols > 0) failures.push_back($sformatf("ring output unknown at %0d ring edges", unknown_symbols));
        $display("Reset write test: %0d cases, %0d failed", cases, failures.size());
        if (failures.size() == 0) begin
            $display("RESET WRITE PASS");
        end else begin
            foreach (failures[index]) if (index < 40) $display("RESET WRITE FAIL: %s", failures[index]);
            if (failures.size() > 40) $display("RESET WRITE FAIL: %0d more cases failed", failures.size() - 40);
        end
        $finish;
    end

endmodule
