// Accumulation bank
module sfb_bank #(
    parameter [2:0] INDEX = 3'd0
) (
    input             clock,
    input             reset_n,
    input             scan_en,
    input             slot_valid,
    input             slot_phase,
    input      [7:0]  slot_position,
    input      [2:0]  slot_commutator,
    input             clear_write,
    input      [7:0]  clear_address,
    output reg [3:0]  lane_select,
    input      [31:0] product,
    output reg        completion_valid,
    output reg [31:0] completion_sum
);

    // Decode the slot tag for this bank
    wire [2:0] offset;
    wire       hit;
    wire [1:0] lane;
    wire       complete;

    assign offset = INDEX - slot_commutator;
    assign hit = slot_valid & (offset[2] == slot_phase);
    assign lane = slot_phase ? ~offset[1:0] : offset[1:0];
    assign complete = ~slot_phase & (offset == 3'd0);

    // Pipeline state
    reg        read_valid;
    reg        read_enable;
    reg [7:0]  read_position;
    reg [1:0]  read_lane;
    reg        read_complete;
    reg        update_valid;
    reg [7:0]  update_position;
    reg        update_complete;
    reg        write_valid;
    reg        write_clear;
    reg [7:0]  write_position;
    reg        write_complete;
    reg        select_recent;
    reg        select_older;
    reg        select_memory;
    reg [31:0] read_data;
    reg        recent_valid;
    reg [7:0]  recent_position;
    reg [31:0] recent_value;
    reg [31:0] older_value;
    wire [31:0] ram_read_data;

    // Gate the bank while no update or clear is in flight
    wire bank_clock;
    wire active;

    assign active = hit | read_valid | update_valid | write_valid | write_clear | clear_write | completion_valid;

    sfb_clock_gate u_gate (
        .clock       (clock),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clock (bank_clock)
    );

    // Read stage, latched by the RAM at the next edge.
    // Skip the read when the write latched at that edge hits the same word,
    // because the RAM would return an unknown value. The older write
    // register supplies the value instead.
    wire read_collides;

    assign read_collides = update_valid & (update_position == slot_position);

    always @(posedge bank_clock or negedge reset_n) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
            read_enable <= 1'b0;
        end else begin
            read_valid <= hit;
            read_enable <= hit & ~read_collides;
        end
    end

    always @(posedge bank_clock) begin
        read_position <= slot_position;
        read_lane <= lane;
        read_complete <= complete;
    end

    // Route the lane product through the crossbar
    always @(posedge bank_clock or negedge reset_n) begin
        if (!reset_n) begin
            update_valid <= 1'b0;
            lane_select <= 4'b0000;
        end else begin
            update_valid <= read_valid;
            lane_select <= read_valid ? (4'b0001 << read_lane) : 4'b0000;
        end
    end

    always @(posedge bank_clock) begin
        update_position <= read_position;
        update_complete <= read_complete;
    end

    // Choose the newest value of the position one cycle ahead
    wire write_enable;
    wire match_recent;
    wire match_older;

    assign write_enable = write_valid | write_clear;
    assign match_recent = write_enable & (write_position == update_position);
    assign match_older = recent_valid & (recent_position == update_position);

    // Write stage
    always @(posedge bank_clock or negedge reset_n) begin
        if (!reset_n) begin
            write_valid <= 1'b0;
            write_clear <= 1'b0;
        end else begin
            write_valid <= update_valid;
            write_clear <= clear_write;
        end
    end

    always @(posedge bank_clock) begin
        write_position <= clear_write ? clear_address : update_position;
        write_complete <= update_complete;
        select_recent <= match_recent;
        select_older <= ~match_recent & match_older;
        select_memory <= ~match_recent & ~match_older;
        read_data <= ram_read_data;
    end

    // Saturating add of I and Q
    wire [31:0] previous;
    wire [16:0] wide_i;
    wire [16:0] wide_q;
    wire [15:0] sum_i;
    wire [15:0] sum_q;
    wire [31:0] sum;
    wire        write_zero;
    wire [31:0] write_data;

    assign previous = ({32{select_recent}} & recent_value) | ({32{select_older}} & older_value) | ({32{select_memory}} & read_data);
    assign wide_i = {previous[15], previous[15:0]} + {product[15], product[15:0]};
    assign wide_q = {previous[31], previous[31:16]} + {product[31], product[31:16]};
    assign sum_i = (wide_i[16] != wide_i[15]) ? {wide_i[16], {15{wide_i[15]}}} : wide_i[15:0];
    assign sum_q = (wide_q[16] != wide_q[15]) ? {wide_q[16], {15{wide_q[15]}}} : wide_q[15:0];
    assign sum = {sum_q, sum_i};

    // Write zero for a completion and during a clear
    assign write_zero = write_clear | write_complete;
    assign write_data = write_zero ? 32'd0 : sum;

    // Keep the last two writes for forwarding
    always @(posedge bank_clock or negedge reset_n) begin
        if (!reset_n) begin
            recent_valid <= 1'b0;
        end else begin
            recent_valid <= write_enable;
        end
    end

    always @(posedge bank_clock) begin
        recent_position <= write_position;
        recent_value <= write_data;
        older_value <= recent_value;
    end

    // Completed sum
    always @(posedge bank_clock or negedge reset_n) begin
        if (!reset_n) begin
            completion_valid <= 1'b0;
        end else begin
            completion_valid <= write_valid & write_complete;
        end
    end

    always @(posedge bank_clock) begin
        if (write_valid & write_complete) begin
            completion_sum <= sum;
        end
    end

    // Bank RAM
    sfb_bank_ram u_ram (
        .clock         (clock),
        .scan_en       (scan_en),
        .write_enable  (write_enable),
        .write_address (write_position),
        .write_data    (write_data),
        .read_enable   (read_enable),
        .read_address  (read_position),
        .read_data     (ram_read_data)
    );

endmodule
