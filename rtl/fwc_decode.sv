// Request decode

module fwc_decode (
    input  wire          core_clk,
    input  wire          rst,

    // Flit buffers
    input  wire          flit_accept,
    output reg  [149:0]  read_select,
    input  wire [1919:0] read_flit,
    input  wire [149:0]  buffer_stops,
    input  wire [149:0]  buffer_stores,
    input  wire [149:0]  buffer_malformed,
    input  wire [14:0]   receive_stops,
    input  wire [14:0]   receive_stores,
    input  wire [14:0]   receive_malformed,
    input  wire [14:0]   receive_first,
    output wire          buffer_free,

    // Request beats to the directory
    output reg           dec_valid,
    input  wire          dec_ready,
    output reg  [2:0]    dec_op,
    output reg  [5:0]    dec_id,
    output reg  [27:0]   dec_page,
    output reg  [5:0]    dec_line,
    output reg           dec_half,
    output reg           dec_last,
    output reg  [31:0]   dec_byte_enable,
    output reg  [255:0]  dec_data,
    output reg  [63:0]   dec_config_data,
    output reg  [7:0]    dec_register,
    output reg           dec_buffer_last,

    output reg           count_malformed
);

    localparam [3:0] BUFFERS = 4'd10;
    localparam GROUPS = 8;

    // Walk state: the flit being split and the slots still to visit
    // The walked buffer is kept one-hot, so that the 1,920-bit flit read
    // needs no decode of a buffer number.
    reg  [BUFFERS-1:0] walk_select;
    reg  [3:0]   walk_count;
    reg  [14:0]  remaining;
    reg  [14:0]  pick_held;
    reg          store_second;
    reg  [14:0]  store_slot;
    reg          free_on_take;

    wire [BUFFERS-1:0] walk_select_next;
    wire         idle;
    wire         has_flit;
    wire [14:0]  stops;
    wire [14:0]  pick;
    reg  [14:0]  walk_stores;
    reg  [14:0]  walk_malformed;
    reg  [14:0]  next_stops;
    wire         pick_store;
    wire         pick_malformed;
    wire [14:0]  pick_malformed_mask;
    wire [14:0]  rest;
    wire         rest_empty;
    wire         output_free;
    wire         last_pending;
    wire         step_second;
    wire         step_empty;
    wire         step_malformed;
    wire         step_request;
    wire         step_finish;
    wire         do_second;
    wire         do_empty;
    wire         do_malformed;
    wire         do_request;
    wire         finish;

    reg  [14:0]  pick_next;
    reg          store_second_next;
    reg  [14:0]  store_slot_next;
    wire [3:0]   walk_count_next;
    reg  [GROUPS-1:0] busy_copy;
    reg  [15*GROUPS-1:0] held_command_select;
    reg  [14*GROUPS-1:0] held_window_select;
    reg  [14:0]  command_select;
    reg  [13:0]  window_select;
    integer      group;
    reg  [127:0] command;
    reg  [255:0] window;
    integer      slot_index;
    integer      buffer_index;

    function [14:0] lowest;
        input [14:0] bits;
        integer position;
        reg found;
        begin
            lowest = 15'd0;
            found = 1'b0;
            for (position = 0; position < 15; position = position + 1) begin
                if (bits[position] & ~found) begin
                    lowest[position] = 1'b1;
                    found = 1'b1;
                end
            end
        end
    endfunction

    // Slot classes of the walked flit and of the one after it
    // With no flit waiting, the walk points at the flit being received.
    assign walk_select_next = {walk_select[BUFFERS-2:0], walk_select[BUFFERS-1]};
    assign idle = walk_count == 4'd0;
    assign has_flit = ~idle | flit_accept;

    always @* begin
        walk_stores = 15'd0;
        walk_malformed = 15'd0;
        next_stops = 15'd0;
        for (buffer_index = 0; buffer_index < BUFFERS; buffer_index = buffer_index + 1) begin
            if (walk_select[buffer_index]) begin
                walk_stores = buffer_stores[15*buffer_index +: 15];
                walk_malformed = buffer_malformed[15*buffer_index +: 15];
            end
            if (walk_select_next[buffer_index]) begin
                next_stops = buffer_stops[15*buffer_index +: 15];
            end
        end
    end

    assign stops = idle ? receive_stops : remaining;
    assign pick = idle ? receive_first : pick_held;
    assign pick_store = |(pick & (idle ? receive_stores : walk_stores));
    assign pick_malformed_mask = idle ? receive_malformed : walk_malformed;
    assign pick_malformed = |(pick & pick_malformed_mask);
    assign rest = stops & ~pick;
    assign rest_empty = rest == 15'd0;

    // Choose this cycle's step
    // Frees must stay in flit order, so a walk that frees its own buffer waits
    // while the output still holds the beat that frees the flit before.
    assign output_free = ~dec_valid | dec_ready;
    assign last_pending = dec_valid & free_on_take;
    // Each step is formed as if a flit were there, and has_flit gates it last,
    // because it carries the check of a flit that has only just arrived.
    // A malformed slot is counted only once the output is free, so that a
    // configuration read held there still reads the count from before it.
    assign step_second = store_second & output_free;
    assign step_empty = ~store_second & (pick == 15'd0) & ~last_pending;
    assign step_malformed = ~store_second & pick_malformed & ~last_pending & output_free;
    assign step_request = ~store_second & (pick != 15'd0) & ~pick_malformed & output_free;
    assign step_finish = (step_second & (remaining == 15'd0)) | step_empty | (step_malformed & rest_empty) | (step_request & ~pick_store & rest_empty);
    assign do_second = has_flit & step_second;
    assign do_empty = has_flit & step_empty;
    assign do_malformed = has_flit & step_malformed;
    assign do_request = has_flit & step_request;
    assign finish = has_flit & step_finish;

    assign buffer_free = (dec_valid & dec_ready & free_on_take) | do_empty | (do_malformed & rest_empty);

    // Next walk state
    assign walk_count_next = walk_count + {3'd0, flit_accept} - {3'd0, finish};

    always @* begin
        pick_next = pick_held;
        if (~has_flit) begin
            pick_next = receive_first;
        end else if (step_finish) begin
            pick_next = lowest(next_stops);
        end else if (step_malformed | step_request) begin
            pick_next = lowest(rest);
        end else if (idle) begin
            pick_next = receive_first;
        end
        store_second_next = store_second;
        store_slot_next = store_slot;
        if (do_second) begin
            store_second_next = 1'b0;
        end else if (do_request & pick_store) begin
            store_second_next = 1'b1;
            store_slot_next = pick;
        end
    end

    always @(posedge core_clk) begin
        if (rst) begin
            walk_select <= {{(BUFFERS-1){1'b0}}, 1'b1};
            walk_count <= 4'd0;
            remaining <= 15'd0;
            pick_held <= 15'd0;
            store_second <= 1'b0;
            store_slot <= 15'd0;
            count_malformed <= 1'b0;
        end else begin
            count_malformed <= do_malformed;
            walk_count <= walk_count_next;
            pick_held <= pick_next;
            store_second <= store_second_next;
            store_slot <= store_slot_next;
            if (~has_flit) begin
                remaining <= receive_stops;
            end else if (step_finish) begin
                walk_select <= walk_select_next;
                remaining <= next_stops;
            end else if (step_malformed | step_request) begin
                remaining <= rest;
            end else if (idle) begin
                remaining <= receive_stops;
            end
        end
    end

    // Keep registered copies of the buffer and slot selects, one for each
    // slot or group of bits, because a single select drives over a thousand
    // gates across the flit buffers and its repeater tree takes half the cycle.
    always @(posedge core_clk) begin
        if (rst) begin
            read_select <= {15{{(BUFFERS-1){1'b0}}, 1'b1}};
            busy_copy <= {GROUPS{1'b0}};
            held_command_select <= {(15*GROUPS){1'b0}};
            held_window_select <= {(14*GROUPS){1'b0}};
        end else begin
            if (has_flit & step_finish) begin
                read_select <= {15{walk_select_next}};
            end
            busy_copy <= {GROUPS{walk_count_next != 4'd0}};
            held_command_select <= {GROUPS{store_second_next ? store_slot_next : pick_next}};
            held_window_select <= {GROUPS{store_second_next ? {store_slot_next[10:0], 3'b000} : {pick_next[12:0], 1'b0}}};
        end
    end

    // Select the command slot and the two data slots of this beat, each
    // group of bits on its own copy. A walk holds no store half when idle.
    always @* begin
        command = 128'd0;
        window = 256'd0;
        for (group = 0; group < GROUPS; group = group + 1) begin
            command_select = busy_copy[group] ? held_command_select[15*group +: 15] : receive_first;
            window_select = busy_copy[group] ? held_window_select[14*group +: 14] : {receive_first[12:0], 1'b0};
            for (slot_index = 0; slot_index < 15; slot_index = slot_index + 1) begin
                if (command_select[slot_index]) begin
                    command[16*group +: 16] = command[16*group +: 16] | read_flit[128*slot_index + 16*group +: 16];
                end
            end
            for (slot_index = 1; slot_index < 14; slot_index = slot_index + 1) begin
                if (window_select[slot_index]) begin
                    window[32*group +: 32] = window[32*group +: 32] | read_flit[128*slot_index + 32*group +: 32];
                end
            end
        end
    end

    // Register the request beat
    // The last request of a flit may be followed by malformed slots, which
    // decode counts before it frees the buffer.
    always @(posedge core_clk) begin
        if (rst) begin
            dec_valid <= 1'b0;
            dec_buffer_last <= 1'b0;
            free_on_take <= 1'b0;
        end else if (do_second | do_request) begin
            dec_valid <= 1'b1;
            dec_buffer_last <= do_second ? ((remaining & ~walk_malformed) == 15'd0) : (~pick_store & ((rest & ~pick_malformed_mask) == 15'd0));
            free_on_take <= do_second ? (remaining == 15'd0) : (~pick_store & rest_empty);
        end else if (dec_ready) begin
            dec_valid <= 1'b0;
            dec_buffer_last <= 1'b0;
            free_on_take <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (do_second | do_request) begin
            dec_op <= command[2:0];
            dec_id <= command[13:8];
            dec_page <= command[55:28];
            dec_line <= command[27:22];
            dec_register <= command[23:16];
            dec_half <= do_second;
            dec_last <= do_second | ~pick_store;
            dec_byte_enable <= do_second ? command[127:96] : command[95:64];
            dec_data <= window;
            dec_config_data <= command[127:64];
        end
    end

    // Hold every check until the first reset, because a random or unknown
    // start state is not one the design can reach
    reg checks_on = 1'b0;

    always @(posedge core_clk) begin
        if (rst === 1'b1) begin
            checks_on <= 1'b1;
        end
    end

    // Check the copies against the state they stand for
    select_copies: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        (read_select[9:0] == walk_select) & (busy_copy[0] == ~idle) & ~(idle & store_second)
        & (held_command_select[14:0] == (store_second ? store_slot : pick_held)));

    // Check that a beat waits unchanged for the directory
    beat_held: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        (dec_valid & ~dec_ready) |=> (dec_valid & $stable(dec_op) & $stable(dec_id) & $stable(dec_half) & $stable(dec_data)));

endmodule
