// Merge bank parked-read table

module fwc_bank_park (
    input  wire       core_clk,
    input  wire       rst,

    // A read that missed, at its merge
    input  wire       park,
    input  wire [5:0] park_id,
    input  wire [1:0] park_slot,
    input  wire [5:0] park_line,

    // A fill that made its line fully valid, at its merge
    input  wire       complete,
    input  wire [1:0] complete_slot,
    input  wire [5:0] complete_line,

    // Next answer, chosen a cycle ahead
    output reg        pick_valid,
    output reg  [2:0] pick_index,
    output reg  [5:0] pick_id,
    output reg  [1:0] pick_slot,
    output reg  [5:0] pick_line,
    input  wire       take,

    // An answered read, at its merge
    input  wire       release_entry,
    input  wire [2:0] release_index,

    // Store check at the queue head, with the read in flight forwarded
    input  wire       check_valid,
    input  wire [1:0] check_slot,
    input  wire [5:0] check_line,
    input  wire       flight_read,
    input  wire [1:0] flight_slot,
    input  wire [5:0] flight_line,
    output reg        store_blocked,
    output reg        room,

    output reg  [3:0] stat_parked,
    output reg        stat_park_full
);

    reg [7:0] valid;
    reg [7:0] ready;
    reg [5:0] entry_id [0:7];
    reg [1:0] entry_slot [0:7];
    reg [5:0] entry_line [0:7];

    // Park in the lowest free entry
    reg [2:0] free_index;
    integer   search;

    always @(*) begin
        free_index = 3'd7;
        for (search = 6; search >= 0; search = search - 1) begin
            if (!valid[search]) begin
                free_index = search[2:0];
            end
        end
    end

    // Mark the reads that a fill has answered
    reg [7:0] complete_match;
    reg [7:0] check_match;
    reg [3:0] slot_parked;
    reg [3:0] free_count;
    integer   entry;

    always @(*) begin
        complete_match = 8'd0;
        check_match = 8'd0;
        slot_parked = 4'd0;
        free_count = 4'd0;
        for (entry = 0; entry < 8; entry = entry + 1) begin
            complete_match[entry] = valid[entry] && entry_slot[entry] == complete_slot && entry_line[entry] == complete_line;
            check_match[entry] = valid[entry] && entry_slot[entry] == check_slot && entry_line[entry] == check_line;
            if (valid[entry]) begin
                slot_parked[entry_slot[entry]] = 1'b1;
            end
            free_count = free_count + {3'd0, !valid[entry]};
        end
    end

    wire [7:0] park_mask = park ? (8'd1 << free_index) : 8'd0;
    wire [7:0] take_mask = take ? (8'd1 << pick_index) : 8'd0;
    wire [7:0] release_mask = release_entry ? (8'd1 << release_index) : 8'd0;
    wire [7:0] marked = complete ? complete_match : 8'd0;

    always @(posedge core_clk) begin
        if (rst) begin
            valid <= 8'd0;
            ready <= 8'd0;
        end else begin
            valid <= (valid | park_mask) & ~release_mask;
            ready <= (ready | marked) & ~take_mask & ~park_mask;
        end
    end

    always @(posedge core_clk) begin
        if (park) begin
            entry_id[free_index] <= park_id;
            entry_slot[free_index] <= park_slot;
            entry_line[free_index] <= park_line;
        end
    end

    // Choose the next answer
    reg [2:0] ready_index;
    wire      ready_found = (valid & ready) != 8'd0;

    always @(*) begin
        ready_index = 3'd0;
        for (search = 7; search >= 0; search = search - 1) begin
            if (valid[search] && ready[search]) begin
                ready_index = search[2:0];
            end
        end
    end

    // Register the choices and checks for the next even cycle
    // The table changes only at even cycles, so a value taken in the odd cycle before holds.
    wire flight_match = flight_read && flight_slot == check_slot && flight_line == check_line;

    always @(posedge core_clk) begin
        if (rst) begin
            pick_valid <= 1'b0;
            store_blocked <= 1'b1;
            room <= 1'b0;
            stat_parked <= 4'd0;
            stat_park_full <= 1'b0;
        end else begin
            pick_valid <= ready_found;
            store_blocked <= !check_valid || check_match != 8'd0 || flight_match;
            room <= free_count > {3'd0, flight_read};
            stat_parked <= slot_parked;
            stat_park_full <= valid == 8'hff;
        end
        pick_index <= ready_index;
        pick_id <= entry_id[ready_index];
        pick_slot <= entry_slot[ready_index];
        pick_line <= entry_line[ready_index];
    end

    // Hold every check until the first reset, because a random or unknown
    // start state is not one the design can reach
    reg checks_on = 1'b0;

    always @(posedge core_clk) begin
        if (rst === 1'b1) begin
            checks_on <= 1'b1;
        end
    end

    // Table limits
    park_no_overflow: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        park |-> valid != 8'hff);
    park_release_valid: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        release_entry |-> valid[release_index]);

endmodule
