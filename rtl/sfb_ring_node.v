// Register ring node
module sfb_ring_node (
    input             clock,
    input             reset_n,
    input      [7:0]  ring_in_data,
    input             ring_in_start,
    output reg [7:0]  ring_out_data,
    output reg        ring_out_start,
    output reg [7:0]  register_address,
    output            write_enable,
    output     [15:0] write_data,
    input      [15:0] read_data,
    input      [2:0]  write_status
);

    localparam COMMAND_WRITE = 2'b01;
    localparam COMMAND_READ = 2'b10;
    localparam COMMAND_RESPONSE = 2'b11;

    // Next symbol of a packet addressed to this node
    localparam EXPECT_NONE = 2'd0;
    localparam EXPECT_ADDRESS = 2'd1;
    localparam EXPECT_LOW = 2'd2;
    localparam EXPECT_HIGH = 2'd3;

    reg        symbol_start;
    reg  [7:0] symbol_data;
    reg  [1:0] expected;
    reg        packet_write;
    reg  [7:0] held_byte;
    reg  [7:0] next_data;

    wire [1:0] command;
    wire [5:0] hop_count;
    wire       request;
    wire       addressed;
    wire       take_address;
    wire       take_low;
    wire       take_high;

    // Register the pins, idle in reset
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            symbol_start <= 1'b1;
            symbol_data <= 8'h00;
        end else begin
            symbol_start <= ring_in_start;
            symbol_data <= ring_in_data;
        end
    end

    // Decode the header and the place within a packet
    assign command = symbol_data[7:6];
    assign hop_count = symbol_data[5:0];
    assign request = symbol_start && (command == COMMAND_WRITE || command == COMMAND_READ);
    assign addressed = request && hop_count == 6'd0;
    assign take_address = !symbol_start && expected == EXPECT_ADDRESS;
    assign take_low = !symbol_start && expected == EXPECT_LOW;
    assign take_high = !symbol_start && expected == EXPECT_HIGH;

    // Step through the packet; any start symbol ends it, so a truncated write never lands
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            expected <= EXPECT_NONE;
        else if (symbol_start)
            expected <= addressed ? EXPECT_ADDRESS : EXPECT_NONE;
        else if (expected != EXPECT_NONE)
            expected <= expected + 2'd1;
    end

    // Note the command of a packet addressed here
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            packet_write <= 1'b0;
        else if (addressed)
            packet_write <= command == COMMAND_WRITE;
    end

    // Keep the register address
    always @(posedge clock) begin
        if (take_address)
            register_address <= symbol_data;
    end

    // Keep the written low byte, or the high byte of the value read
    always @(posedge clock) begin
        if (take_low)
            held_byte <= packet_write ? symbol_data : read_data[15:8];
    end

    assign write_enable = take_high && packet_write;
    assign write_data = {symbol_data, held_byte};

    // Rewrite headers and the fields of packets addressed here
    always @(*) begin
        next_data = symbol_data;
        if (addressed)
            next_data = {COMMAND_RESPONSE, 5'd0, command == COMMAND_WRITE};
        else if (request)
            next_data = {command, hop_count - 6'd1};
        else if (take_low && !packet_write)
            next_data = read_data[7:0];
        else if (take_high)
            next_data = packet_write ? {5'd0, write_status} : held_byte;
    end

    // Forward one cycle later, idle in reset
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            ring_out_start <= 1'b1;
            ring_out_data <= 8'h00;
        end else begin
            ring_out_start <= symbol_start;
            ring_out_data <= next_data;
        end
    end

endmodule
