// Flash back-end port

module fwc_flash_port #(
    parameter SLOTS = 16
) (
    input  wire                   core_clk,
    input  wire                   rst,
    input  wire                   port_reset,

    // directory
    input  wire                   cmd_valid,
    output reg                    cmd_ready,
    input  wire                   cmd_drain,
    input  wire [27:0]            cmd_page,
    input  wire [3:0]             cmd_slot,
    output reg                    fetch_done,
    output reg  [3:0]             fetch_done_slot,
    output reg                    drain_accepted,
    output reg  [3:0]             drain_accepted_slot,

    // back end
    output wire                   fb_cmd_valid,
    input  wire                   fb_cmd_ready,
    output reg                    fb_cmd_drain,
    output reg  [27:0]            fb_cmd_page,
    output reg  [3:0]             fb_cmd_slot,
    output wire                   fb_wr_valid,
    input  wire                   fb_wr_ready,
    output reg  [255:0]           fb_wr_data,
    output reg                    fb_wr_last,
    input  wire                   fb_rd_valid,
    output wire                   fb_rd_ready,
    input  wire [255:0]           fb_rd_data,
    input  wire [3:0]             fb_rd_slot,
    input  wire                   fb_rd_last,

    // fill beats, broadcast to the banks
    output reg  [SLOTS/4-1:0]     fill_valid,
    output reg  [1:0]             fill_slot,
    output reg  [5:0]             fill_line,
    output reg                    fill_half,
    output reg  [255:0]           fill_data,
    input  wire [SLOTS/4-1:0]     fill_credit,

    // drain beats from the banks
    input  wire [SLOTS/4-1:0]     drain_valid,
    input  wire [SLOTS*64-1:0]    drain_data,
    input  wire [SLOTS/4-1:0]     drain_last,
    output reg  [SLOTS/4-1:0]     drain_credit
);

    localparam BANKS = SLOTS / 4;

    genvar b;
    genvar s;
    integer k;

    // Handshakes are held off while the core reset is asserted, which
    // reaches this port before the reset pipeline clears its registers.
    reg command_valid;
    reg drain_out_valid;
    reg drain_sent;
    reg read_ready;
    assign fb_cmd_valid = command_valid & ~port_reset;
    assign fb_wr_valid = drain_out_valid & drain_sent & ~port_reset;
    assign fb_rd_ready = read_ready & ~port_reset;

    // command queue: the port register and one spare entry
    reg        spare_valid;
    reg        spare_drain;
    reg [27:0] spare_page;
    reg [3:0]  spare_slot;

    wire command_take = cmd_valid & cmd_ready;
    wire command_free = ~command_valid | (fb_cmd_valid & fb_cmd_ready);
    wire spare_load = command_take & ~(command_free & ~spare_valid);

    always @(posedge core_clk) begin
        if (rst) begin
            command_valid <= 1'b0;
            spare_valid <= 1'b0;
            cmd_ready <= 1'b0;
        end else begin
            if (command_free)
                command_valid <= spare_valid | command_take;
            if (spare_load)
                spare_valid <= 1'b1;
            else if (command_free)
                spare_valid <= 1'b0;
            cmd_ready <= ~(spare_load | (spare_valid & ~command_free));
        end
    end

    always @(posedge core_clk) begin
        if (command_free) begin
            fb_cmd_drain <= spare_valid ? spare_drain : cmd_drain;
            fb_cmd_page <= spare_valid ? spare_page : cmd_page;
            fb_cmd_slot <= spare_valid ? spare_slot : cmd_slot;
        end
        if (spare_load) begin
            spare_drain <= cmd_drain;
            spare_page <= cmd_page;
            spare_slot <= cmd_slot;
        end
    end

    // fetched beats: two-entry input buffer behind the registered ready
    reg         head_valid;
    reg [255:0] head_data;
    reg [3:0]   head_slot;
    reg         head_last;
    reg         second_valid;
    reg [255:0] second_data;
    reg [3:0]   second_slot;
    reg         second_last;

    reg [2:0]       fill_credits [0:BANKS-1];
    reg [BANKS-1:0] fill_credit_ok;
    reg [BANKS-1:0] fill_credit_seen;

    reg head_credit;
    always @(*) begin
        head_credit = 1'b0;
        for (k = 0; k < BANKS; k = k + 1) begin
            if (head_slot[3:2] == k[1:0])
                head_credit = fill_credit_ok[k];
        end
    end

    // The beat registers load whenever they may take a new beat, so that
    // fb_rd_valid, which arrives late in the cycle, only reaches the flags.
    wire read_take = fb_rd_valid & fb_rd_ready;
    wire fill_send = head_valid & head_credit;
    wire head_free = ~head_valid | fill_send;
    wire second_keep = ~head_free & second_valid;

    always @(posedge core_clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            second_valid <= 1'b0;
            read_ready <= 1'b0;
        end else if (head_free) begin
            head_valid <= second_valid | read_take;
            second_valid <= second_valid & read_take;
            read_ready <= ~(second_valid & read_take);
        end else begin
            second_valid <= second_valid | read_take;
            read_ready <= ~(second_valid | read_take);
        end
    end

    always @(posedge core_clk) begin
        if (head_free) begin
            head_data <= second_valid ? second_data : fb_rd_data;
            head_slot <= second_valid ? second_slot : fb_rd_slot;
            head_last <= second_valid ? second_last : fb_rd_last;
        end
        if (!second_keep) begin
            second_data <= fb_rd_data;
            second_slot <= fb_rd_slot;
            second_last <= fb_rd_last;
        end
    end

    // line and half of each slot's next beat
    reg [6:0] beat_count [0:SLOTS-1];
    reg [6:0] head_beat;
    always @(*) begin
        head_beat = 7'd0;
        for (k = 0; k < SLOTS; k = k + 1) begin
            if (head_slot == k[3:0])
                head_beat = beat_count[k];
        end
    end

    // fill register and credits per bank
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : fill_bank
            wire send_here = fill_send & (head_slot[3:2] == b);

            always @(posedge core_clk) begin
                if (rst) begin
                    fill_valid[b] <= 1'b0;
                    fill_credit_seen[b] <= 1'b0;
                    fill_credits[b] <= 3'd4;
                    fill_credit_ok[b] <= 1'b1;
                end else begin
                    fill_valid[b] <= send_here;
                    fill_credit_seen[b] <= fill_credit[b];
                    fill_credits[b] <= fill_credits[b] - {2'd0, send_here} + {2'd0, fill_credit_seen[b]};
                    fill_credit_ok[b] <= fill_credit_seen[b] | (fill_credits[b] > 3'd1) | ((fill_credits[b] != 3'd0) & ~send_here);
                end
            end
        end
    endgenerate

    always @(posedge core_clk) begin
        if (head_valid) begin
            fill_slot <= head_slot[1:0];
            fill_line <= head_beat[6:1];
            fill_half <= head_beat[0];
            fill_data <= head_data;
        end
    end

    // beat counts per slot
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : fetch_slot
            localparam NUMBER = s;
            wire send_here = fill_send & (head_slot == NUMBER[3:0]);

            always @(posedge core_clk) begin
                if (rst)
                    beat_count[s] <= 7'd0;
                else if (send_here)
                    beat_count[s] <= beat_count[s] + 7'd1;
            end
        end
    endgenerate

    always @(posedge core_clk) begin
        if (rst)
            fetch_done <= 1'b0;
        else
            fetch_done <= fill_send & head_last;
    end

    always @(posedge core_clk) begin
        fetch_done_slot <= head_slot;
    end

    // Drain beats come from one bank at a time and go straight into the
    // buffer registers, which keeps the credit loop to four cycles. The west
    // pair (banks 0 and 1) and the east pair (banks 2 and 3) are muxed at
    // their middles, and the final mux sits at the middle of the block.
    wire [3:0]    bank_valid;
    wire [1023:0] bank_data;
    wire [3:0]    bank_last;

    generate
        for (b = 0; b < 4; b = b + 1) begin : drain_source
            if (b < BANKS) begin : present
                assign bank_valid[b] = drain_valid[b];
                assign bank_data[256*b +: 256] = drain_data[256*b +: 256];
                assign bank_last[b] = drain_last[b];
            end else begin : absent
                assign bank_valid[b] = 1'b0;
                assign bank_data[256*b +: 256] = 256'd0;
                assign bank_last[b] = 1'b0;
            end
        end
    endgenerate

    wire         west_valid = bank_valid[0] | bank_valid[1];
    wire [255:0] west_data = bank_valid[1] ? bank_data[511:256] : bank_data[255:0];
    wire         west_last = bank_valid[1] ? bank_last[1] : bank_last[0];
    wire         east_valid = bank_valid[2] | bank_valid[3];
    wire [255:0] east_data = bank_valid[3] ? bank_data[1023:768] : bank_data[767:512];
    wire         east_last = bank_valid[3] ? bank_last[3] : bank_last[2];

    wire         arriving_valid = west_valid | east_valid;
    wire [255:0] arriving_data = west_valid ? west_data : east_data;
    wire         arriving_last = west_valid ? west_last : east_last;

    // Drain buffer: the port register and seven entries, which with the eight
    // credits of the draining bank can never overflow.
    reg [255:0] buffer_data [0:6];
    reg [6:0]   buffer_last;
    reg [2:0]   buffer_read;
    reg [2:0]   buffer_write;
    reg [2:0]   buffer_count;

    wire [255:0] buffer_head_data = buffer_data[buffer_read];
    wire buffer_head_last = buffer_last[buffer_read];

    // The port register takes the buffer's head, or else the arriving beat,
    // whenever it is free, so that fb_wr_ready only enables the load.
    wire drain_leaves = fb_wr_valid & fb_wr_ready;
    wire drain_out_free = ~drain_out_valid | drain_leaves;
    wire buffer_empty = buffer_count == 3'd0;
    wire [255:0] drain_next_data = buffer_empty ? arriving_data : buffer_head_data;
    wire drain_next_last = buffer_empty ? arriving_last : buffer_head_last;
    wire buffer_pop = drain_out_free & ~buffer_empty;
    wire buffer_push = arriving_valid & ~(drain_out_free & buffer_empty);

    always @(posedge core_clk) begin
        if (rst) begin
            drain_out_valid <= 1'b0;
            buffer_read <= 3'd0;
            buffer_write <= 3'd0;
            buffer_count <= 3'd0;
        end else begin
            if (drain_out_free)
                drain_out_valid <= ~buffer_empty | arriving_valid;
            if (buffer_pop)
                buffer_read <= (buffer_read == 3'd6) ? 3'd0 : buffer_read + 3'd1;
            if (buffer_push)
                buffer_write <= (buffer_write == 3'd6) ? 3'd0 : buffer_write + 3'd1;
            if (buffer_push && !buffer_pop)
                buffer_count <= buffer_count + 3'd1;
            else if (buffer_pop && !buffer_push)
                buffer_count <= buffer_count - 3'd1;
        end
    end

    always @(posedge core_clk) begin
        // Write every arriving beat at the write pointer, which then moves
        // only on a push. A beat that goes straight to the port register
        // leaves a free entry written, and fb_wr_ready stays off the entries.
        if (arriving_valid) begin
            buffer_data[buffer_write] <= arriving_data;
            buffer_last[buffer_write] <= arriving_last;
        end
        if (drain_out_free) begin
            fb_wr_data <= drain_next_data;
            fb_wr_last <= drain_next_last;
        end
    end

    // The drain's beats wait in the buffer until its command has gone out,
    // so the back end never sees data ahead of the command.
    reg       drain_pending;
    reg [3:0] drain_slot;

    wire drain_command_leaves = fb_cmd_valid & fb_cmd_ready & fb_cmd_drain;
    wire drain_ends = drain_leaves & fb_wr_last;

    always @(posedge core_clk) begin
        if (rst) begin
            drain_pending <= 1'b0;
            drain_sent <= 1'b0;
        end else begin
            if (command_take && cmd_drain)
                drain_pending <= 1'b1;
            else if (drain_ends)
                drain_pending <= 1'b0;
            if (drain_command_leaves)
                drain_sent <= 1'b1;
            else if (drain_ends)
                drain_sent <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (command_take && cmd_drain)
            drain_slot <= cmd_slot;
    end

    // return a credit for each beat that leaves
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : credit_return
            always @(posedge core_clk) begin
                if (rst)
                    drain_credit[b] <= 1'b0;
                else
                    drain_credit[b] <= drain_leaves & (drain_slot[3:2] == b);
            end
        end
    endgenerate

    always @(posedge core_clk) begin
        if (rst)
            drain_accepted <= 1'b0;
        else
            drain_accepted <= drain_ends;
    end

    always @(posedge core_clk) begin
        drain_accepted_slot <= drain_slot;
    end

    // Hold every check until the first reset, because a random or unknown
    // start state is not one the design can reach
    reg checks_on = 1'b0;

    always @(posedge core_clk) begin
        if (rst === 1'b1) begin
            checks_on <= 1'b1;
        end
    end

    // one drain at a time, from one bank, within its credits
    assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0) $onehot0(drain_valid));
    assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0) command_take && cmd_drain |-> !drain_pending);
    assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0) buffer_push |-> buffer_count != 3'd7 || buffer_pop);

    // every fetch is 128 beats with the last marked
    assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0) fill_send |-> head_last == (head_beat == 7'd127));

    // valid holds its beat until the back end takes it
    assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0 || port_reset !== 1'b0) fb_cmd_valid && !fb_cmd_ready |=> fb_cmd_valid && $stable({fb_cmd_drain, fb_cmd_page, fb_cmd_slot}));
    assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0 || port_reset !== 1'b0) fb_wr_valid && !fb_wr_ready |=> fb_wr_valid && $stable({fb_wr_data, fb_wr_last}));

endmodule
