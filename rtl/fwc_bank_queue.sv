// Merge bank request queue

module fwc_bank_queue (
    input  wire         core_clk,
    input  wire         rst,
    input  wire         gate_test,

    // Request beats
    input  wire         req_valid,
    input  wire [2:0]   req_op,
    input  wire [5:0]   req_id,
    input  wire [1:0]   req_slot,
    input  wire [5:0]   req_line,
    input  wire         req_half,
    input  wire [31:0]  req_byte_enable,
    input  wire [255:0] req_data,
    output reg          stat_req_free,

    // Head of the queue
    output reg          head_valid,
    output reg          head_store,
    output reg          drain_arrival,
    output reg  [1:0]   drain_arrival_slot,
    output reg          head_complete,
    output reg  [5:0]   head_id,
    output reg  [1:0]   head_slot,
    output reg  [5:0]   head_line,
    output wire [1:0]   head_data_index,
    input  wire         head_pop,

    // Store data, read at the merge
    input  wire [1:0]   store_index,
    input  wire         store_release,
    output wire [511:0] store_data,
    output wire [63:0]  store_byte_enable
);

    localparam OP_STORE = 3'd2;
    localparam OP_DRAIN = 3'd5;

    // Beat decode
    wire beat_store = req_op == OP_STORE;
    wire beat_drain = req_op == OP_DRAIN;
    wire beat_second_half = beat_store & req_half;
    wire new_entry = req_valid & ~beat_second_half & ~beat_drain;
    wire finish_entry = req_valid & beat_second_half;

    reg [2:0] write_pointer;
    reg [2:0] read_pointer;
    reg [3:0] count;
    reg [1:0] data_write_index;
    reg [1:0] data_read_index;

    always @(posedge core_clk) begin
        if (rst) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
            data_write_index <= 2'd0;
            data_read_index <= 2'd0;
        end else begin
            if (new_entry) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (head_pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            if (new_entry & ~head_pop) begin
                count <= count + 4'd1;
            end else if (head_pop & ~new_entry) begin
                count <= count - 4'd1;
            end
            if (finish_entry) begin
                data_write_index <= data_write_index + 2'd1;
            end
            if (head_pop & head_store) begin
                data_read_index <= data_read_index + 2'd1;
            end
        end
    end

    // Operation entries, one per request
    reg       entry_store [0:7];
    reg       entry_complete [0:7];
    reg [5:0] entry_id [0:7];
    reg [1:0] entry_slot [0:7];
    reg [5:0] entry_line [0:7];

    wire [2:0] last_pointer = write_pointer - 3'd1;

    always @(posedge core_clk) begin
        if (new_entry) begin
            entry_store[write_pointer] <= beat_store;
            entry_complete[write_pointer] <= ~beat_store;
            entry_id[write_pointer] <= req_id;
            entry_slot[write_pointer] <= req_slot;
            entry_line[write_pointer] <= req_line;
        end
        if (finish_entry) begin
            entry_complete[last_pointer] <= 1'b1;
        end
    end

    // Drain starts skip the queue
    // The directory drains only a slot with nothing queued or in flight, so a
    // drain start may pass the requests ahead of it. Queued behind a store that
    // waits for a fetch, it would hold the drain that the back end executes
    // ahead of that fetch, and deadlock.
    always @(posedge core_clk) begin
        if (rst) begin
            drain_arrival <= 1'b0;
        end else begin
            drain_arrival <= req_valid & beat_drain;
        end
        drain_arrival_slot <= req_slot;
    end

    // Head register, loaded with the entry that is at the head in the next cycle
    // It keeps the queue's read multiplexer off the path from the issue choice to
    // the macros. An entry written in this cycle comes straight from the port.
    wire [2:0] next_pointer = read_pointer + 3'd1;
    wire [2:0] head_pointer = head_pop ? next_pointer : read_pointer;
    wire [3:0] next_count = count + {3'd0, new_entry} - {3'd0, head_pop};
    wire       head_written = new_entry && write_pointer == head_pointer;
    wire       head_finished = finish_entry && last_pointer == head_pointer;

    wire       stay_store = head_pop ? entry_store[next_pointer] : head_store;
    wire       stay_complete = head_pop ? entry_complete[next_pointer] : head_complete;
    wire [5:0] stay_id = head_pop ? entry_id[next_pointer] : head_id;
    wire [1:0] stay_slot = head_pop ? entry_slot[next_pointer] : head_slot;
    wire [5:0] stay_line = head_pop ? entry_line[next_pointer] : head_line;

    always @(posedge core_clk) begin
        if (rst) begin
            head_valid <= 1'b0;
        end else begin
            head_valid <= next_count != 4'd0;
        end
        if (head_written) begin
            head_store <= beat_store;
            head_complete <= ~beat_store;
            head_id <= req_id;
            head_slot <= req_slot;
            head_line <= req_line;
        end else begin
            head_store <= stay_store;
            head_complete <= stay_complete | head_finished;
            head_id <= stay_id;
            head_slot <= stay_slot;
            head_line <= stay_line;
        end
    end

    assign head_data_index = data_read_index;

    // Store data lines, each half behind its own clock gate
    wire [1023:0] low_data_lines;
    wire [1023:0] high_data_lines;
    wire [127:0]  low_enable_lines;
    wire [127:0]  high_enable_lines;

    genvar line_index;
    generate
        for (line_index = 0; line_index < 4; line_index = line_index + 1) begin : data_line
            wire selected = data_write_index == line_index;
            wire low_load = req_valid & beat_store & ~req_half & selected;
            wire high_load = finish_entry & selected;
            wire low_clock;
            wire high_clock;
            reg [255:0] low_data;
            reg [31:0]  low_enable;
            reg [255:0] high_data;
            reg [31:0]  high_enable;

            fwc_clock_gate low_gate (
                .clk         (core_clk),
                .enable      (low_load),
                .test_enable (gate_test),
                .gated_clk   (low_clock)
            );

            fwc_clock_gate high_gate (
                .clk         (core_clk),
                .enable      (high_load),
                .test_enable (gate_test),
                .gated_clk   (high_clock)
            );

            always @(posedge low_clock) begin
                low_data <= req_data;
                low_enable <= req_byte_enable;
            end

            always @(posedge high_clock) begin
                high_data <= req_data;
                high_enable <= req_byte_enable;
            end

            assign low_data_lines[256 * line_index +: 256] = low_data;
            assign high_data_lines[256 * line_index +: 256] = high_data;
            assign low_enable_lines[32 * line_index +: 32] = low_enable;
            assign high_enable_lines[32 * line_index +: 32] = high_enable;
        end
    endgenerate

    assign store_data = {high_data_lines[256 * store_index +: 256], low_data_lines[256 * store_index +: 256]};
    assign store_byte_enable = {high_enable_lines[32 * store_index +: 32], low_enable_lines[32 * store_index +: 32]};

    // Return credits one per cycle
    // A store gives back both of its beats at the merge, since its data lines are read
    // there. Other requests give back theirs a cycle after they leave the queue.
    reg       single_popped;
    reg [3:0] free_pending;
    wire [3:0] freed_beats = {2'd0, store_release, single_popped} + {3'd0, drain_arrival};

    always @(posedge core_clk) begin
        if (rst) begin
            single_popped <= 1'b0;
        end else begin
            single_popped <= head_pop & ~head_store;
        end
    end
    wire       credit_now = free_pending != 4'd0 || freed_beats != 4'd0;

    always @(posedge core_clk) begin
        if (rst) begin
            free_pending <= 4'd0;
            stat_req_free <= 1'b0;
        end else begin
            free_pending <= free_pending + freed_beats - {3'd0, credit_now};
            stat_req_free <= credit_now;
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

    // Queue limits
    queue_no_overflow: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        new_entry |-> (count != 4'd8) || head_pop);
    queue_store_halves: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        finish_entry |-> (count != 4'd0) && !entry_complete[last_pointer] && entry_store[last_pointer]);
    queue_pop_valid: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        head_pop |-> head_valid);
    queue_head_matches: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        head_valid |-> head_store == entry_store[read_pointer]
                       && head_complete == entry_complete[read_pointer] && head_slot == entry_slot[read_pointer]
                       && head_line == entry_line[read_pointer] && head_id == entry_id[read_pointer]);

endmodule
