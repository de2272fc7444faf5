// Open-page directory

module fwc_directory #(
    parameter SLOTS = 16
) (
    input  wire                   core_clk,
    input  wire                   rst,

    // request beats
    input  wire                   dec_valid,
    output wire                   dec_ready,
    input  wire [2:0]             dec_op,
    input  wire [5:0]             dec_id,
    input  wire [27:0]            dec_page,
    input  wire [5:0]             dec_line,
    input  wire                   dec_half,
    input  wire                   dec_last,
    input  wire [31:0]            dec_byte_enable,
    input  wire [255:0]           dec_data,
    input  wire [63:0]            dec_config_data,
    input  wire [7:0]             dec_register,

    // bank requests, one valid per bank and the beat shared
    output reg  [SLOTS/4-1:0]     req_valid,
    output reg  [2:0]             req_op,
    output reg  [5:0]             req_id,
    output reg  [1:0]             req_slot,
    output reg  [5:0]             req_line,
    output reg                    req_half,
    output reg  [31:0]            req_byte_enable,
    output reg  [255:0]           req_data,

    // bank status
    input  wire [SLOTS/4-1:0]     bank_req_free,
    input  wire [SLOTS/4-1:0]     bank_parked_read,
    input  wire [SLOTS/4*2-1:0]   bank_miss_slot,
    input  wire [SLOTS-1:0]       bank_parked,
    input  wire [SLOTS/4-1:0]     bank_retire,
    input  wire [SLOTS/4*2-1:0]   bank_retire_slot,

    // flash port
    output reg                    cmd_valid,
    input  wire                   cmd_ready,
    output reg                    cmd_drain,
    output reg  [27:0]            cmd_page,
    output reg  [3:0]             cmd_slot,
    input  wire                   fetch_done,
    input  wire [3:0]             fetch_done_slot,
    input  wire                   drain_accepted,
    input  wire [3:0]             drain_accepted_slot,

    // response tracker
    output reg                    read_dispatched,

    // registers
    output reg                    cfg_valid,
    output reg                    cfg_write,
    output reg  [5:0]             cfg_id,
    output reg  [7:0]             cfg_register,
    output reg  [63:0]            cfg_data,
    input  wire                   config_hold,
    input  wire [3:0]             free_target,
    input  wire                   flush,
    output reg                    flush_busy,
    output reg  [4:0]             open_count,
    output reg  [4:0]             free_count
);

    localparam BANKS = SLOTS / 4;
    localparam SLOT_COUNT = SLOTS;

    genvar s;
    genvar t;
    genvar b;
    integer k;

    // slot state
    reg [SLOTS-1:0] slot_open;
    reg [SLOTS-1:0] slot_draining;
    reg [SLOTS-1:0] fetch_wanted;
    reg [SLOTS-1:0] fetch_running;
    reg [SLOTS-1:0] fetched;
    reg [SLOTS-1:0] flush_mark;
    reg [SLOTS-1:0] free_pick;
    reg [SLOTS-1:0] victim;
    reg [27:0]      slot_page [0:SLOTS-1];
    reg [6:0]       in_flight [0:SLOTS-1];

    reg [3:0]       credit [0:BANKS-1];
    reg [BANKS-1:0] credit_ok;
    reg             drain_active;
    reg             flush_pending;
    reg             store_open;
    reg             slot_blocked;

    // registered bank and flash port status
    reg [BANKS-1:0]   req_free_seen;
    reg [BANKS-1:0]   parked_read_seen;
    reg [BANKS*2-1:0] miss_slot_seen;
    reg [SLOTS-1:0]   parked_seen;
    reg [BANKS-1:0]   retire_seen;
    reg [BANKS*2-1:0] retire_slot_seen;
    reg               fetch_done_seen;
    reg [3:0]         fetch_done_slot_seen;
    reg               drain_accepted_seen;
    reg [3:0]         drain_accepted_slot_seen;

    always @(posedge core_clk) begin
        if (rst) begin
            req_free_seen <= {BANKS{1'b0}};
            parked_read_seen <= {BANKS{1'b0}};
            parked_seen <= {SLOTS{1'b0}};
            retire_seen <= {BANKS{1'b0}};
            fetch_done_seen <= 1'b0;
            drain_accepted_seen <= 1'b0;
        end else begin
            req_free_seen <= bank_req_free;
            parked_read_seen <= bank_parked_read;
            parked_seen <= bank_parked;
            retire_seen <= bank_retire;
            fetch_done_seen <= fetch_done;
            drain_accepted_seen <= drain_accepted;
        end
    end

    always @(posedge core_clk) begin
        miss_slot_seen <= bank_miss_slot;
        retire_slot_seen <= bank_retire_slot;
        fetch_done_slot_seen <= fetch_done_slot;
        drain_accepted_slot_seen <= drain_accepted_slot;
    end

    // request kind
    wire is_read = dec_op == 3'd1;
    wire is_store = dec_op == 3'd2;
    wire is_config = ~is_read & ~is_store;
    wire first_beat = is_read | ~dec_half;

    // page lookup
    wire [SLOTS-1:0] match;
    wire [SLOTS-1:0] slot_credit_ok;
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : lookup
            assign match[s] = slot_open[s] & (slot_page[s] == dec_page);
            assign slot_credit_ok[s] = credit_ok[s / 4];
        end
    endgenerate

    wire hit = |match;
    wire hit_ready = |(match & slot_credit_ok);
    wire miss_ready = |(free_pick & slot_credit_ok);
    wire request_ready = hit ? hit_ready : miss_ready;

    reg [3:0] hit_index;
    reg [3:0] free_index;
    reg [3:0] victim_index;
    always @(*) begin
        hit_index = 4'd0;
        free_index = 4'd0;
        victim_index = 4'd0;
        for (k = 0; k < SLOTS; k = k + 1) begin
            hit_index = hit_index | ({4{match[k]}} & k[3:0]);
            free_index = free_index | ({4{free_pick[k]}} & k[3:0]);
            victim_index = victim_index | ({4{victim[k]}} & k[3:0]);
        end
    end

    // Drain start, which takes the cycle from the request beat. Victims are
    // drawn from pages that were idle in the previous cycle and not used in
    // it, which is exact but for a page that has only just become idle.
    wire [SLOTS-1:0] idle_now;
    reg  [SLOTS-1:0] eligible;
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : idleness
            assign idle_now[s] = slot_open[s] & ~parked_seen[s] & ~fetch_running[s] & ~fetch_wanted[s] & (in_flight[s] == 7'd0);
        end
    endgenerate

    wire cmd_free = ~cmd_valid | cmd_ready;
    wire victim_ready = |(victim & eligible & slot_credit_ok);
    // The free count is taken as it stands, because a drain accepted in the
    // last cycle has only just raised it.
    wire [3:0] free_goal = (free_target != 4'd0) ? free_target : {3'd0, slot_blocked};
    wire drain_need = (free_count < {1'b0, free_goal}) | flush_pending;
    wire drain_start = drain_need & victim_ready & ~drain_active & ~store_open & cmd_free;

    // request dispatch
    // Configuration accesses wait while a guarded replay holds the response RAM
    assign dec_ready = ~drain_start & (is_config ? ~config_hold : request_ready);

    wire take = dec_valid & dec_ready;
    wire dispatch = take & ~is_config;
    wire allocate = dispatch & ~hit;
    wire [3:0] target_index = hit ? hit_index : free_index;
    wire [SLOTS-1:0] use_slot = {SLOTS{dispatch}} & (hit ? match : free_pick);

    // fetch start, one command a cycle after any drain command
    wire fetch_issue = (|fetch_wanted) & cmd_free & ~drain_start;

    reg [SLOTS-1:0] fetch_pick;
    reg [3:0] fetch_index;
    always @(*) begin
        fetch_pick = {SLOTS{1'b0}};
        fetch_index = 4'd0;
        for (k = SLOTS - 1; k >= 0; k = k - 1) begin
            if (fetch_wanted[k]) begin
                fetch_pick = {{(SLOTS-1){1'b0}}, 1'b1} << k;
                fetch_index = k[3:0];
            end
        end
    end

    // flash command
    wire [SLOTS-1:0] command_select = drain_start ? victim : fetch_pick;
    reg [27:0] command_page;
    always @(*) begin
        command_page = 28'd0;
        for (k = 0; k < SLOTS; k = k + 1)
            command_page = command_page | ({28{command_select[k]}} & slot_page[k]);
    end

    always @(posedge core_clk) begin
        if (rst)
            cmd_valid <= 1'b0;
        else if (drain_start || fetch_issue)
            cmd_valid <= 1'b1;
        else if (cmd_ready)
            cmd_valid <= 1'b0;
    end

    always @(posedge core_clk) begin
        if (drain_start || fetch_issue) begin
            cmd_drain <= drain_start;
            cmd_page <= command_page;
            cmd_slot <= drain_start ? victim_index : fetch_index;
        end
    end

    // bank request registers
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : bank_dispatch
            wire request_here = dispatch & (target_index[3:2] == b);
            wire drain_here = drain_start & (victim_index[3:2] == b);
            wire load = request_here | drain_here;

            always @(posedge core_clk) begin
                if (rst)
                    req_valid[b] <= 1'b0;
                else
                    req_valid[b] <= load;
            end

            // return and spend request credits, the late load only selecting
            wire [3:0] credit_spent = req_free_seen[b] ? credit[b] : credit[b] - 4'd1;
            wire [3:0] credit_kept = req_free_seen[b] ? credit[b] + 4'd1 : credit[b];

            always @(posedge core_clk) begin
                if (rst) begin
                    credit[b] <= 4'd8;
                    credit_ok[b] <= 1'b1;
                end else begin
                    credit[b] <= load ? credit_spent : credit_kept;
                    credit_ok[b] <= req_free_seen[b] | (credit[b] > 4'd1) | ((credit[b] != 4'd0) & ~load);
                end
            end
        end
    endgenerate

    always @(posedge core_clk) begin
        if (dec_valid || drain_start) begin
            req_op <= drain_start ? 3'd5 : dec_op;
            req_slot <= drain_start ? victim_index[1:0] : target_index[1:0];
            req_id <= dec_id;
            req_line <= dec_line;
            req_half <= dec_half;
            req_byte_enable <= dec_byte_enable;
            req_data <= dec_data;
        end
    end

    always @(posedge core_clk) begin
        if (rst)
            read_dispatched <= 1'b0;
        else
            read_dispatched <= dispatch & is_read;
    end

    // configuration accesses
    always @(posedge core_clk) begin
        if (rst)
            cfg_valid <= 1'b0;
        else
            cfg_valid <= take & is_config;
    end

    always @(posedge core_clk) begin
        if (dec_valid && is_config) begin
            cfg_write <= dec_op == 3'd4;
            cfg_id <= dec_id;
            cfg_register <= dec_register;
            cfg_data <= dec_config_data;
        end
    end

    // per-slot state
    wire [SLOTS-1:0] released;
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : slot
            localparam NUMBER = s;
            localparam IN_BANK = s % 4;
            wire allocate_here = allocate & free_pick[s];
            wire drain_here = drain_start & victim[s];
            wire fetch_here = fetch_issue & fetch_pick[s];
            wire fetch_done_here = fetch_done_seen & (fetch_done_slot_seen == NUMBER[3:0]);
            wire parked_here = parked_read_seen[s / 4] & (miss_slot_seen[2*(s/4) +: 2] == IN_BANK[1:0]);
            wire retire_here = retire_seen[s / 4] & (retire_slot_seen[2*(s/4) +: 2] == IN_BANK[1:0]);
            wire count_here = use_slot[s] & first_beat;

            assign released[s] = drain_accepted_seen & (drain_accepted_slot_seen == NUMBER[3:0]);

            always @(posedge core_clk) begin
                if (rst) begin
                    slot_open[s] <= 1'b0;
                    slot_draining[s] <= 1'b0;
                end else begin
                    if (allocate_here)
                        slot_open[s] <= 1'b1;
                    else if (drain_here)
                        slot_open[s] <= 1'b0;
                    if (drain_here)
                        slot_draining[s] <= 1'b1;
                    else if (released[s])
                        slot_draining[s] <= 1'b0;
                end
            end

            always @(posedge core_clk) begin
                if (allocate_here)
                    slot_page[s] <= dec_page;
            end

            // fetch state: wanted, running, fetched
            always @(posedge core_clk) begin
                if (rst) begin
                    fetch_wanted[s] <= 1'b0;
                    fetch_running[s] <= 1'b0;
                    fetched[s] <= 1'b0;
                end else if (allocate_here) begin
                    fetch_wanted[s] <= is_read;
                    fetch_running[s] <= 1'b0;
                    fetched[s] <= 1'b0;
                end else begin
                    if (fetch_here)
                        fetch_wanted[s] <= 1'b0;
                    else if (parked_here && !fetch_running[s] && !fetched[s])
                        fetch_wanted[s] <= 1'b1;
                    if (fetch_here)
                        fetch_running[s] <= 1'b1;
                    else if (fetch_done_here)
                        fetch_running[s] <= 1'b0;
                    if (fetch_done_here)
                        fetched[s] <= 1'b1;
                end
            end

            // Count requests queued or in flight. Both sums are formed ahead
            // of the late dispatch, which only selects.
            wire [6:0] count_up = retire_here ? in_flight[s] : in_flight[s] + 7'd1;
            wire [6:0] count_same = retire_here ? in_flight[s] - 7'd1 : in_flight[s];

            always @(posedge core_clk) begin
                if (rst)
                    in_flight[s] <= 7'd0;
                else
                    in_flight[s] <= count_here ? count_up : count_same;
            end

            // pages to drain for a flush
            always @(posedge core_clk) begin
                if (rst || released[s])
                    flush_mark[s] <= 1'b0;
                else if (flush && (slot_open[s] || slot_draining[s]))
                    flush_mark[s] <= 1'b1;
            end
        end
    endgenerate

    // least recently used order, one bit for each pair i < j, 1 when slot i
    // was used before slot j
    localparam PAIRS = SLOTS * (SLOTS - 1) / 2;
    reg [PAIRS-1:0] used_before;
    integer i;
    integer j;
    always @(posedge core_clk) begin
        if (rst) begin
            used_before <= {PAIRS{1'b1}};
        end else begin
            for (i = 0; i < SLOTS; i = i + 1) begin
                for (j = i + 1; j < SLOTS; j = j + 1) begin
                    if (use_slot[i])
                        used_before[i*(2*SLOTS-i-1)/2+j-i-1] <= 1'b0;
                    else if (use_slot[j])
                        used_before[i*(2*SLOTS-i-1)/2+j-i-1] <= 1'b1;
                end
            end
        end
    end

    wire [SLOTS*SLOTS-1:0] older;
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : age_row
            for (t = 0; t < SLOTS; t = t + 1) begin : age_column
                if (s < t) begin : earlier
                    assign older[s*SLOTS+t] = used_before[s*(2*SLOTS-s-1)/2+t-s-1];
                end else if (s > t) begin : later
                    assign older[s*SLOTS+t] = ~used_before[t*(2*SLOTS-t-1)/2+s-t-1];
                end else begin : self
                    assign older[s*SLOTS+t] = 1'b1;
                end
            end
        end
    endgenerate

    // pick the victim a cycle ahead, flushed pages first
    wire [SLOTS-1:0] flush_candidates = eligible & flush_mark;
    wire [SLOTS-1:0] candidates = (|flush_candidates) ? flush_candidates : eligible;
    wire [SLOTS-1:0] least_recent;
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : victim_pick
            assign least_recent[s] = candidates[s] & (&(older[s*SLOTS +: SLOTS] | ~candidates));
        end
    endgenerate

    always @(posedge core_clk) begin
        if (rst) begin
            eligible <= {SLOTS{1'b0}};
            victim <= {SLOTS{1'b0}};
        end else begin
            eligible <= idle_now & ~use_slot & ~({SLOTS{drain_start}} & victim);
            victim <= least_recent;
        end
    end

    // choose the next free slot, both ways, before the allocation is known
    wire [SLOTS-1:0] free_now = ~(slot_open | slot_draining) | released;
    wire [SLOTS-1:0] free_after = free_now & ~free_pick;
    reg [SLOTS-1:0] lowest_now;
    reg [SLOTS-1:0] lowest_after;
    always @(*) begin
        lowest_now = {SLOTS{1'b0}};
        lowest_after = {SLOTS{1'b0}};
        for (k = SLOTS - 1; k >= 0; k = k - 1) begin
            if (free_now[k])
                lowest_now = {{(SLOTS-1){1'b0}}, 1'b1} << k;
            if (free_after[k])
                lowest_after = {{(SLOTS-1){1'b0}}, 1'b1} << k;
        end
    end

    always @(posedge core_clk) begin
        if (rst)
            free_pick <= {{(SLOTS-1){1'b0}}, 1'b1};
        else
            free_pick <= allocate ? lowest_after : lowest_now;
    end

    // drain demand and slot counts

    always @(posedge core_clk) begin
        if (rst) begin
            drain_active <= 1'b0;
            flush_pending <= 1'b0;
            store_open <= 1'b0;
            slot_blocked <= 1'b0;
            flush_busy <= 1'b0;
            open_count <= 5'd0;
            free_count <= SLOT_COUNT[4:0];
        end else begin
            if (drain_start)
                drain_active <= 1'b1;
            else if (drain_accepted_seen)
                drain_active <= 1'b0;
            flush_pending <= |(flush_mark & slot_open);
            if (dispatch && is_store)
                store_open <= ~dec_last;
            slot_blocked <= dec_valid & ~is_config & ~hit & ~(|free_pick);
            flush_busy <= |((flush_mark | ({SLOTS{flush}} & (slot_open | slot_draining))) & ~released);
            if (allocate)
                open_count <= open_count + 5'd1;
            else if (drain_start)
                open_count <= open_count - 5'd1;
            if (allocate && !drain_accepted_seen)
                free_count <= free_count - 5'd1;
            else if (drain_accepted_seen && !allocate)
                free_count <= free_count + 5'd1;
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

    // at most one open slot holds a page
    assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0) dec_valid |-> $onehot0(match));

    // credits stay within the bank's queue
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : credit_check
            assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0) credit[b] <= 4'd8);
        end
        for (s = 0; s < SLOTS; s = s + 1) begin : count_check
            assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0) slot[s].retire_here |-> in_flight[s] != 7'd0);
            assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0) slot[s].fetch_done_here |-> fetch_running[s]);
            assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0) released[s] |-> slot_draining[s]);
        end
    endgenerate

    // a drain and a request beat never share a cycle, nor split a store
    assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0) drain_start |-> !take && !store_open);

endmodule
