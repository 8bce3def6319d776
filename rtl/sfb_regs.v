// Ring register file
module sfb_regs (
    input             clock,
    input             reset_n,
    input             scan_en,
    input      [7:0]  register_address,
    input             write_enable,
    input      [15:0] write_data,
    output reg [15:0] read_data,
    output reg [2:0]  write_status,
    output            request_pulse,
    output reg [2:0]  request_op,
    output     [8:0]  request_address,
    output     [31:0] request_data,
    input             bridge_busy,
    input             core_in_reset,
    input      [31:0] response_data,
    input             response_valid,
    input             status_enabled,
    input             status_clearing,
    input             status_streaming,
    input             status_framing,
    input             status_underflow
);

    localparam ADDRESS_ID = 8'h00;
    localparam ADDRESS_CONTROL = 8'h01;
    localparam ADDRESS_STATUS = 8'h02;
    localparam ADDRESS_CORE_FLAGS = 8'h03;
    localparam ADDRESS_RING_FLAGS = 8'h04;
    localparam ADDRESS_COEF_ADDR = 8'h05;
    localparam ADDRESS_COEF_WDATA_LO = 8'h06;
    localparam ADDRESS_COEF_WDATA_HI = 8'h07;
    localparam ADDRESS_COEF_READ = 8'h08;
    localparam ADDRESS_COEF_RDATA_LO = 8'h09;
    localparam ADDRESS_COEF_RDATA_HI = 8'h0A;
`ifdef SFB_FINAL
    localparam ADDRESS_IQ_GAIN = 8'h10;
    localparam ADDRESS_IQ_PHASE = 8'h11;
    localparam ADDRESS_IQ_DC_I = 8'h12;
    localparam ADDRESS_IQ_DC_Q = 8'h13;
`endif

    // Write acknowledge codes
    localparam STATUS_DONE = 3'd0;
    localparam STATUS_CORE_RESET = 3'd1;
    localparam STATUS_BUSY = 3'd2;
    localparam STATUS_COEF_RULE = 3'd3;
    localparam STATUS_IGNORED = 3'd4;

    // Bridge commands
    localparam OP_CONTROL = 3'd0;
    localparam OP_CORE_FLAGS = 3'd1;
    localparam OP_COEF_WRITE = 3'd2;
    localparam OP_COEF_READ = 3'd3;

    localparam BLOCK_ID = 12'h5FB;
    localparam LAST_WORD = 9'd511;
`ifdef SFB_FINAL
    localparam REVISION = 4'd1;
`else
    localparam REVISION = 4'd0;
`endif

    reg         enable;
    reg         coef_stale;
    reg  [2:0]  ring_flags;
    reg  [8:0]  coef_address;
    reg  [15:0] coef_wdata_low;
    reg  [15:0] coef_wdata_high;
    reg  [31:0] coef_rdata;
`ifdef SFB_FINAL
    reg  [15:0] iq_gain;
    reg  [15:0] iq_phase;
    reg  [15:0] iq_dc_i;
    reg  [15:0] iq_dc_q;
`endif

    wire        select_control;
    wire        select_core_flags;
    wire        select_ring_flags;
    wire        select_coef_addr;
    wire        select_coef_wdata_low;
    wire        select_coef_wdata_high;
    wire        select_coef_read;
    wire        select_iq;
    wire        core_owned;
    wire        ring_owned;
    wire        coef_access;
    wire        coef_rule;
    wire        core_write;
    wire        accepted;
    wire [2:0]  flag_set;
    wire [2:0]  flag_clear;
    wire        clock_enable;
    wire        gated_clock;

    // Decode the address
    assign select_control = register_address == ADDRESS_CONTROL;
    assign select_core_flags = register_address == ADDRESS_CORE_FLAGS;
    assign select_ring_flags = register_address == ADDRESS_RING_FLAGS;
    assign select_coef_addr = register_address == ADDRESS_COEF_ADDR;
    assign select_coef_wdata_low = register_address == ADDRESS_COEF_WDATA_LO;
    assign select_coef_wdata_high = register_address == ADDRESS_COEF_WDATA_HI;
    assign select_coef_read = register_address == ADDRESS_COEF_READ;
`ifdef SFB_FINAL
    assign select_iq = (register_address & 8'hFC) == ADDRESS_IQ_GAIN;
`else
    assign select_iq = 1'b0;
`endif

    assign core_owned = select_control || select_core_flags || select_coef_wdata_high || select_coef_read || select_iq;
    assign ring_owned = select_ring_flags || select_coef_addr || select_coef_wdata_low;
    assign coef_access = select_coef_wdata_high || select_coef_read;
    assign coef_rule = (coef_access && enable) || (select_control && write_data[0] && coef_stale);

    // Check a write in the order that the acknowledge reports
    always @(*) begin
        if (ring_owned)
            write_status = STATUS_DONE;
        else if (!core_owned)
            write_status = STATUS_IGNORED;
        else if (core_in_reset)
            write_status = STATUS_CORE_RESET;
        else if (bridge_busy)
            write_status = STATUS_BUSY;
        else if (coef_rule)
            write_status = STATUS_COEF_RULE;
        else
            write_status = STATUS_DONE;
    end

    assign core_write = write_enable && core_owned;
    assign accepted = core_write && write_status == STATUS_DONE;

    // Hand an accepted core write to the bridge
    always @(*) begin
        case (register_address)
            ADDRESS_CONTROL: request_op = OP_CONTROL;
            ADDRESS_CORE_FLAGS: request_op = OP_CORE_FLAGS;
            ADDRESS_COEF_WDATA_HI: request_op = OP_COEF_WRITE;
            ADDRESS_COEF_READ: request_op = OP_COEF_READ;
            default: request_op = {1'b1, register_address[1:0]};
        endcase
    end

    assign request_pulse = accepted;
    assign request_address = coef_address;
    assign request_data = {write_data, select_coef_wdata_high ? coef_wdata_low : write_data};

    // Clock the file only when a write, a read result or a core reset changes it
    assign clock_enable = write_enable || response_valid || core_in_reset;

    sfb_clock_gate u_clock_gate (
        .clock       (clock),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clock (gated_clock)
    );

    // Copy CONTROL, cleared while the core is in reset
    always @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n)
            enable <= 1'b0;
        else if (core_in_reset)
            enable <= 1'b0;
        else if (accepted && select_control)
            enable <= write_data[0];
    end

    // Mark the coefficients stale on any reset until word 511 is written
    always @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n)
            coef_stale <= 1'b1;
        else if (core_in_reset)
            coef_stale <= 1'b1;
        else if (accepted && select_coef_wdata_high && coef_address == LAST_WORD)
            coef_stale <= 1'b0;
    end

    // Set refusal flags, a set winning over a clear
    assign flag_set[0] = core_write && write_status == STATUS_CORE_RESET;
    assign flag_set[1] = core_write && write_status == STATUS_BUSY;
    assign flag_set[2] = core_write && write_status == STATUS_COEF_RULE;
    assign flag_clear = (write_enable && select_ring_flags) ? write_data[2:0] : 3'b000;

    always @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n)
            ring_flags <= 3'b000;
        else
            ring_flags <= (ring_flags & ~flag_clear) | flag_set;
    end

    // Load or advance the coefficient address
    always @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n)
            coef_address <= 9'd0;
        else if (write_enable && select_coef_addr)
            coef_address <= write_data[8:0];
        else if (accepted && coef_access)
            coef_address <= coef_address + 9'd1;
    end

    // Keep the coefficient write data
    always @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n)
            coef_wdata_low <= 16'h0000;
        else if (write_enable && select_coef_wdata_low)
            coef_wdata_low <= write_data;
    end

    always @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n)
            coef_wdata_high <= 16'h0000;
        else if (accepted && select_coef_wdata_high)
            coef_wdata_high <= write_data;
    end

    // Take a read-back word from the bridge
    always @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n)
            coef_rdata <= 32'h0000_0000;
        else if (response_valid)
            coef_rdata <= response_data;
    end

`ifdef SFB_FINAL
    // Copy the correction registers, reset while the core is in reset
    always @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n) begin
            iq_gain <= 16'h4000;
            iq_phase <= 16'h0000;
            iq_dc_i <= 16'h0000;
            iq_dc_q <= 16'h0000;
        end else if (core_in_reset) begin
            iq_gain <= 16'h4000;
            iq_phase <= 16'h0000;
            iq_dc_i <= 16'h0000;
            iq_dc_q <= 16'h0000;
        end else if (accepted) begin
            if (register_address == ADDRESS_IQ_GAIN)
                iq_gain <= write_data;
            if (register_address == ADDRESS_IQ_PHASE)
                iq_phase <= write_data;
            if (register_address == ADDRESS_IQ_DC_I)
                iq_dc_i <= write_data;
            if (register_address == ADDRESS_IQ_DC_Q)
                iq_dc_q <= write_data;
        end
    end
`endif

    // Read any register; unmapped addresses give zero
    always @(*) begin
        case (register_address)
            ADDRESS_ID: read_data = {BLOCK_ID, REVISION};
            ADDRESS_CONTROL: read_data = {15'd0, enable};
            ADDRESS_STATUS: read_data = {10'd0, bridge_busy, coef_stale, core_in_reset, status_streaming, status_clearing, status_enabled};
            ADDRESS_CORE_FLAGS: read_data = {14'd0, status_underflow, status_framing};
            ADDRESS_RING_FLAGS: read_data = {13'd0, ring_flags};
            ADDRESS_COEF_ADDR: read_data = {7'd0, coef_address};
            ADDRESS_COEF_WDATA_LO: read_data = coef_wdata_low;
            ADDRESS_COEF_WDATA_HI: read_data = coef_wdata_high;
            ADDRESS_COEF_RDATA_LO: read_data = coef_rdata[15:0];
            ADDRESS_COEF_RDATA_HI: read_data = coef_rdata[31:16];
`ifdef SFB_FINAL
            ADDRESS_IQ_GAIN: read_data = iq_gain;
            ADDRESS_IQ_PHASE: read_data = iq_phase;
            ADDRESS_IQ_DC_I: read_data = iq_dc_i;
            ADDRESS_IQ_DC_Q: read_data = iq_dc_q;
`endif
            default: read_data = 16'h0000;
        endcase
    end

endmodule
