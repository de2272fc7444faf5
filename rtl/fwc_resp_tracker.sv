// Response tracker

module fwc_resp_tracker #(
    parameter BANKS = 4
) (
    input  wire          core_clk,
    input  wire          rst,
    input  wire          scan_en,

    // Bank response beats, bank b in the b-th field of each bus
    input  wire [3:0]    rsp_valid,
    input  wire [23:0]   rsp_id,
    input  wire [3:0]    rsp_half,
    input  wire [1023:0] rsp_data,
    input  wire [3:0]    rsp_from_fill,
    output reg  [3:0]    rsp_credit,
    input  wire [3:0]    stat_parked_read,

    // Directory and registers
    input  wire          read_dispatched,
    input  wire          cfg_rsp_valid,
    input  wire [5:0]    cfg_rsp_id,
    input  wire [7:0]    cfg_rsp_register,
    input  wire          cfg_rsp_status,
    input  wire [63:0]   cfg_rsp_data,

    // Responses offered to the packer
    output wire          offer_valid,
    output wire          offer_config,
    output wire [5:0]    offer_id,
    output wire [255:0]  offer_low,
    output wire [255:0]  offer_high,
    output wire          offer_high_valid,
    input  wire          offer_take,

    // Replay reads by ID
    input  wire          replay_read,
    input  wire [5:0]    replay_id,
    input  wire          replay_guard,
    output wire          replay_grant,
    output reg           replay_data_valid,
    output wire [255:0]  replay_low,
    output wire [255:0]  replay_high,

    output reg           read_pending
);

    // Bank beat queues, four entries per bank to match the credits
    reg  [1:0]    queue_write [0:3];
    reg  [1:0]    queue_read [0:3];
    reg  [2:0]    queue_count [0:3];
    wire [16*265-1:0] queue_entries;
    reg  [264:0]  queue_head [0:3];
    wire [3:0]    head_valid;
    wire [3:0]    head_low;
    wire [3:0]    head_high;

    // Per-ID state
    reg  [63:0]   stored;
    reg  [63:0]   ready;
    reg  [63:0]   config_kind;
    reg  [63:0]   from_fill;

    // Bypass of a read hit that arrives while nothing else waits
    reg           bypass_pending;
    reg  [1:0]    bypass_bank;
    reg  [3:0]    bypass_select;
    reg  [5:0]    bypass_id;
    reg  [255:0]  bypass_data;
    wire          bypass_allowed;
    wire          bypass;
    wire [3:0]    bypass_high;

    // RAM ports
    wire          config_write;
    wire          prefetch_read;
    wire          any_read;
    wire [5:0]    read_address;
    reg  [1:0]    low_pointer;
    reg  [1:0]    high_pointer;
    reg  [3:0]    low_grant;
    reg  [3:0]    high_grant;
    wire          low_write;
    wire          high_write;
    reg  [255:0]  low_data;
    reg  [5:0]    low_id;
    reg           low_from_fill;
    reg  [255:0]  high_data;
    reg  [5:0]    high_id;
    reg           high_given;
    wire [255:0]  low_write_data;
    wire [5:0]    low_address;
    wire [5:0]    high_address;
    wire [255:0]  low_read_data;
    wire [255:0]  high_read_data;
    reg           prefetch_arrives;
    reg  [5:0]    prefetch_id;
    reg           replay_stored;

    // Next ready ID to prefetch
    reg  [5:0]    pick_id;
    reg           pick_valid;
    reg  [63:0]   upper_ids;
    reg  [63:0]   ready_next;
    wire [63:0]   ready_upper;
    wire [7:0]    upper_groups;
    wire [7:0]    lower_groups;
    wire [23:0]   upper_offsets;
    wire [23:0]   lower_offsets;
    wire [2:0]    upper_group;
    wire [2:0]    lower_group;
    wire [5:0]    upper_id;
    wire          upper_found;
    wire [5:0]    lower_id;
    wire          lower_found;

    // Output queue of two responses, out0 offered
    reg           out0_valid;
    reg           out0_taken;
    reg           out0_config;
    reg  [5:0]    out0_id;
    reg           out0_from_fill;
    reg  [255:0]  out0_low;
    reg  [255:0]  out0_high;
    reg           out0_high_valid;
    reg           out1_valid;
    reg           out1_config;
    reg  [5:0]    out1_id;
    reg           out1_from_fill;
    reg  [255:0]  out1_low;
    reg  [255:0]  out1_high;
    wire          out0_free;
    wire          incoming;
    wire          incoming_config;
    wire [5:0]    incoming_id;
    wire          incoming_from_fill;
    wire [255:0]  incoming_low;
    wire [255:0]  incoming_high;
    wire          incoming_high_valid;

    reg  [6:0]    reads_in_flight;
    reg  [3:0]    parked_held;
    reg           taken_held;
    reg           dispatched_held;
    reg  [6:0]    reads_next;
    reg  [2:0]    parked_count;
    integer       bank;
    integer       entry;
    integer       id_index;

    function [2:0] lowest_of_eight;
        input [7:0] bits;
        begin
            casez (bits)
                8'b???????1: lowest_of_eight = 3'd0;
                8'b??????10: lowest_of_eight = 3'd1;
                8'b?????100: lowest_of_eight = 3'd2;
                8'b????1000: lowest_of_eight = 3'd3;
                8'b???10000: lowest_of_eight = 3'd4;
                8'b??100000: lowest_of_eight = 3'd5;
                8'b?1000000: lowest_of_eight = 3'd6;
                8'b10000000: lowest_of_eight = 3'd7;
                default: lowest_of_eight = 3'd0;
            endcase
        end
    endfunction

    // Queue entries: data, ID, half, from_fill, given to the packer early
    genvar queue;
    genvar slot;
    generate
        for (queue = 0; queue < 4; queue = queue + 1) begin : queues
            for (slot = 0; slot < 4; slot = slot + 1) begin : slots
                if (queue < BANKS) begin : present
                    wire        entry_clock;
                    reg [264:0] fields;

                    fwc_clock_gate gate (
                        .clk         (core_clk),
                        .enable      (rsp_valid[queue] & (queue_write[queue] == slot)),
                        .test_enable (scan_en),
                        .gated_clk   (entry_clock)
                    );

                    always @(posedge entry_clock) begin
                        fields <= {bypass_high[queue] | bypass_select[queue], rsp_from_fill[queue], rsp_half[queue], rsp_id[6*queue +: 6], rsp_data[256*queue +: 256]};
                    end

                    assign queue_entries[265*(4*queue+slot) +: 265] = fields;
                end else begin : absent
                    // Build no storage for a bank that is not there, so that no gate is tied off
                    assign queue_entries[265*(4*queue+slot) +: 265] = 265'd0;
                end
            end
        end
    endgenerate

    always @* begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            queue_head[bank] = 265'd0;
            for (entry = 0; entry < 4; entry = entry + 1) begin
                if (queue_read[bank] == entry[1:0]) begin
                    queue_head[bank] = queue_entries[265*(4*bank+entry) +: 265];
                end
            end
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : heads
            assign head_valid[lane] = queue_count[lane] != 3'd0;
            assign head_low[lane] = head_valid[lane] & ~queue_head[lane][262];
            assign head_high[lane] = head_valid[lane] & queue_head[lane][262];
        end
    endgenerate

    // Arbitrate the two RAMs: configuration writes, then reads, then bank beats
    // A replay read is granted a cycle after its request, once the entry is
    // known to be stored, to keep the ID lookup out of the arbitration.
    // Hold new responses while a guarded replay still reads the RAM. A high
    // beat at a queue head only completes a response whose low beat was
    // written before the guard, which the replay may be waiting for.
    assign config_write = cfg_rsp_valid & ~replay_guard;
    assign replay_grant = replay_read & replay_stored & ~config_write;
    assign prefetch_read = pick_valid & ~config_write & ~replay_grant & ~out1_valid & ~prefetch_arrives;
    assign any_read = replay_grant | prefetch_read;
    assign read_address = replay_grant ? replay_id : pick_id;

    always @* begin
        low_grant = 4'd0;
        high_grant = 4'd0;
        for (bank = 3; bank >= 0; bank = bank - 1) begin
            if (head_low[(low_pointer + bank[1:0]) % 4]) begin
                low_grant = 4'd0;
                low_grant[(low_pointer + bank[1:0]) % 4] = 1'b1;
            end
            if (head_high[(high_pointer + bank[1:0]) % 4]) begin
                high_grant = 4'd0;
                high_grant[(high_pointer + bank[1:0]) % 4] = 1'b1;
            end
        end
        if (config_write | any_read | replay_guard) begin
            low_grant = 4'd0;
        end
        if (any_read) begin
            high_grant = 4'd0;
        end
        low_data = 256'd0;
        low_id = 6'd0;
        low_from_fill = 1'b0;
        high_data = 256'd0;
        high_id = 6'd0;
        high_given = 1'b0;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            if (low_grant[bank]) begin
                low_data = queue_head[bank][255:0];
                low_id = queue_head[bank][261:256];
                low_from_fill = queue_head[bank][263];
            end
            if (high_grant[bank]) begin
                high_data = queue_head[bank][255:0];
                high_id = queue_head[bank][261:256];
                high_given = queue_head[bank][264];
            end
        end
    end

    assign low_write = |low_grant;
    assign high_write = |high_grant;
    assign low_write_data = config_write ? {183'd0, cfg_rsp_status, cfg_rsp_register, cfg_rsp_data} : low_data;
    assign low_address = any_read ? read_address : (config_write ? cfg_rsp_id : low_id);
    assign high_address = any_read ? read_address : high_id;

    fwc_resp_ram ram (
        .clk             (core_clk),
        .low_enable      (config_write | any_read | low_write),
        .low_write       (config_write | low_write),
        .low_address     (low_address),
        .low_write_data  (low_write_data),
        .low_read_data   (low_read_data),
        .high_enable     (any_read | high_write),
        .high_write      (high_write),
        .high_address    (high_address),
        .high_write_data (high_data),
        .high_read_data  (high_read_data)
    );

    // Move queue pointers and return credits
    always @(posedge core_clk) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            if (rst) begin
                queue_write[bank] <= 2'd0;
                queue_read[bank] <= 2'd0;
                queue_count[bank] <= 3'd0;
            end else begin
                if (rsp_valid[bank]) begin
                    queue_write[bank] <= queue_write[bank] + 2'd1;
                end
                if (low_grant[bank] | high_grant[bank]) begin
                    queue_read[bank] <= queue_read[bank] + 2'd1;
                end
                queue_count[bank] <= queue_count[bank] + {2'd0, rsp_valid[bank]} - {2'd0, low_grant[bank] | high_grant[bank]};
            end
        end
    end

    always @(posedge core_clk) begin
        if (rst) begin
            rsp_credit <= 4'd0;
            low_pointer <= 2'd0;
            high_pointer <= 2'd0;
        end else begin
            rsp_credit <= low_grant | high_grant;
            for (bank = 0; bank < 4; bank = bank + 1) begin
                if (low_grant[bank]) begin
                    low_pointer <= bank[1:0] + 2'd1;
                end
                if (high_grant[bank]) begin
                    high_pointer <= bank[1:0] + 2'd1;
                end
            end
        end
    end

    // Update the per-ID state on every RAM write and prefetch
    always @* begin
        ready_next = ready;
        for (id_index = 0; id_index < 64; id_index = id_index + 1) begin
            if (config_write & (cfg_rsp_id == id_index[5:0])) begin
                ready_next[id_index] = 1'b1;
            end
            if (high_write & (high_id == id_index[5:0])) begin
                ready_next[id_index] = ~high_given;
            end
            if (prefetch_read & (pick_id == id_index[5:0])) begin
                ready_next[id_index] = 1'b0;
            end
        end
    end

    always @(posedge core_clk) begin
        if (rst) begin
            stored <= 64'd0;
            ready <= 64'd0;
            config_kind <= 64'd0;
            from_fill <= 64'd0;
        end else begin
            ready <= ready_next;
            for (id_index = 0; id_index < 64; id_index = id_index + 1) begin
                if (config_write & (cfg_rsp_id == id_index[5:0])) begin
                    stored[id_index] <= 1'b1;
                    config_kind[id_index] <= 1'b1;
                end
                if (low_write & (low_id == id_index[5:0])) begin
                    stored[id_index] <= 1'b0;
                    config_kind[id_index] <= 1'b0;
                    from_fill[id_index] <= low_from_fill;
                end
                if (high_write & (high_id == id_index[5:0])) begin
                    stored[id_index] <= 1'b1;
                end
            end
        end
    end

    // Search the next ready ID, round robin from the last one taken
    // A prefetch never follows another in the next cycle, so a pick made
    // from the ready bits before that prefetch cleared its own is never used.
    // The search takes groups of eight IDs, so that synthesis builds a tree
    // and not a chain of 64.
    assign ready_upper = ready & upper_ids;

    genvar group;
    generate
        for (group = 0; group < 8; group = group + 1) begin : id_groups
            assign upper_groups[group] = |ready_upper[8*group +: 8];
            assign lower_groups[group] = |ready[8*group +: 8];
            assign upper_offsets[3*group +: 3] = lowest_of_eight(ready_upper[8*group +: 8]);
            assign lower_offsets[3*group +: 3] = lowest_of_eight(ready[8*group +: 8]);
        end
    endgenerate

    assign upper_group = lowest_of_eight(upper_groups);
    assign lower_group = lowest_of_eight(lower_groups);
    assign upper_id = {upper_group, upper_offsets[3*upper_group +: 3]};
    assign lower_id = {lower_group, lower_offsets[3*lower_group +: 3]};
    assign upper_found = |upper_groups;
    assign lower_found = |lower_groups;

    always @(posedge core_clk) begin
        if (rst) begin
            pick_id <= 6'd0;
            pick_valid <= 1'b0;
            upper_ids <= 64'd0;
            prefetch_arrives <= 1'b0;
            prefetch_id <= 6'd0;
            replay_data_valid <= 1'b0;
            replay_stored <= 1'b0;
        end else begin
            pick_id <= upper_found ? upper_id : lower_id;
            pick_valid <= lower_found;
            if (prefetch_read) begin
                for (id_index = 0; id_index < 64; id_index = id_index + 1) begin
                    upper_ids[id_index] <= id_index[5:0] > pick_id;
                end
            end
            prefetch_arrives <= prefetch_read;
            prefetch_id <= pick_id;
            replay_data_valid <= replay_grant;
            replay_stored <= replay_read & ~replay_grant & stored[replay_id];
        end
    end

    assign replay_low = low_read_data;
    assign replay_high = high_read_data;

    // Bypass the RAM for a read hit when nothing else is waiting
    assign bypass_allowed = ~out0_valid & ~out1_valid & ~prefetch_arrives & ~pick_valid & ~bypass_pending;

    always @* begin
        bypass_select = 4'd0;
        for (bank = 3; bank >= 0; bank = bank - 1) begin
            if (bypass_allowed & rsp_valid[bank] & ~rsp_half[bank]) begin
                bypass_select = 4'd0;
                bypass_select[bank] = 1'b1;
            end
        end
    end

    assign bypass = |bypass_select;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : bypass_halves
            assign bypass_high[lane] = bypass_pending & (bypass_bank == lane) & rsp_valid[lane] & rsp_half[lane];
        end
    endgenerate

    always @(posedge core_clk) begin
        if (rst) begin
            bypass_pending <= 1'b0;
            bypass_bank <= 2'd0;
        end else if (bypass) begin
            bypass_pending <= 1'b1;
            for (bank = 0; bank < 4; bank = bank + 1) begin
                if (bypass_select[bank]) begin
                    bypass_bank <= bank[1:0];
                end
            end
        end else if (|bypass_high) begin
            bypass_pending <= 1'b0;
        end
    end

    // Fill the output queue from a prefetch or a bypass
    assign incoming = prefetch_arrives | bypass;
    assign incoming_config = prefetch_arrives & config_kind[prefetch_id];
    assign incoming_from_fill = prefetch_arrives ? from_fill[prefetch_id] : |(bypass_select & rsp_from_fill);
    assign incoming_high_valid = prefetch_arrives;
    assign incoming_high = high_read_data;

    always @* begin
        bypass_id = 6'd0;
        bypass_data = 256'd0;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            if (bypass_select[bank]) begin
                bypass_id = rsp_id[6*bank +: 6];
                bypass_data = rsp_data[256*bank +: 256];
            end
        end
    end

    assign incoming_id = prefetch_arrives ? prefetch_id : bypass_id;
    assign incoming_low = prefetch_arrives ? low_read_data : bypass_data;

    assign out0_free = out0_valid & (offer_take | out0_taken) & (out0_high_valid | out0_config);

    always @(posedge core_clk) begin
        if (rst) begin
            out0_valid <= 1'b0;
            out0_taken <= 1'b0;
            out1_valid <= 1'b0;
        end else if (out0_free | ~out0_valid) begin
            out0_valid <= out1_valid | incoming;
            out0_taken <= 1'b0;
            out1_valid <= out1_valid & incoming;
        end else begin
            out0_taken <= out0_taken | offer_take;
            out1_valid <= out1_valid | incoming;
        end
    end

    always @(posedge core_clk) begin
        if (out0_free | ~out0_valid) begin
            if (out1_valid) begin
                out0_config <= out1_config;
                out0_id <= out1_id;
                out0_from_fill <= out1_from_fill;
                out0_low <= out1_low;
                out0_high <= out1_high;
                out0_high_valid <= 1'b1;
            end else begin
                out0_config <= incoming_config;
                out0_id <= incoming_id;
                out0_from_fill <= incoming_from_fill;
                out0_low <= incoming_low;
                out0_high <= incoming_high;
                out0_high_valid <= incoming_high_valid;
            end
        end else if (|bypass_high) begin
            out0_high <= rsp_data[256*bypass_bank +: 256];
            out0_high_valid <= 1'b1;
        end
        if (incoming & ((out0_valid & ~out0_free) | out1_valid)) begin
            out1_config <= incoming_config;
            out1_id <= incoming_id;
            out1_from_fill <= incoming_from_fill;
            out1_low <= incoming_low;
            out1_high <= incoming_high;
        end
    end

    assign offer_valid = out0_valid & ~out0_taken;
    assign offer_config = out0_config;
    assign offer_id = out0_id;
    assign offer_low = out0_low;
    assign offer_high = out0_high;
    assign offer_high_valid = out0_high_valid;

    // Count reads between dispatch and the packer or their parking
    // Every pulse is registered before it is counted. A dispatch still sets
    // read_pending at once; a late decrement only delays a CONTROL flit.
    always @* begin
        parked_count = {2'd0, parked_held[0]} + {2'd0, parked_held[1]} + {2'd0, parked_held[2]} + {2'd0, parked_held[3]};
        reads_next = reads_in_flight + {6'd0, dispatched_held} - {4'd0, parked_count} - {6'd0, taken_held};
    end

    always @(posedge core_clk) begin
        if (rst) begin
            reads_in_flight <= 7'd0;
            read_pending <= 1'b0;
            parked_held <= 4'd0;
            taken_held <= 1'b0;
            dispatched_held <= 1'b0;
        end else begin
            dispatched_held <= read_dispatched;
            parked_held <= stat_parked_read;
            taken_held <= offer_take & ~out0_config & ~out0_from_fill;
            reads_in_flight <= reads_next;
            read_pending <= (reads_next != 7'd0) | read_dispatched;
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

    // Check the bypass and the queues
    bypass_next_cycle: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        bypass |=> (offer_valid & (offer_id == $past(bypass_id))));
    output_queue_room: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        incoming |-> ~(out0_valid & ~out0_free & out1_valid));
    bank_credits_kept: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        (queue_count[0] <= 3'd4) & (queue_count[1] <= 3'd4) & (queue_count[2] <= 3'd4) & (queue_count[3] <= 3'd4));

endmodule
