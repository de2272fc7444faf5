// Merge bank drain

module fwc_bank_drain (
    input  wire          core_clk,
    input  wire          rst,
    input  wire          gate_test,
    input  wire          phase,

    // Drain requests in queue order
    input  wire          push,
    input  wire [1:0]    push_slot,
    output wire          accept,

    // Slots that still have operations in the pipeline or the fill buffer
    input  wire [3:0]    slot_busy,

    // Macro access
    input  wire [2047:0] page_data,
    input  wire [127:0]  mask_data,
    output reg  [1:0]    slot,
    output wire          page_read,
    output wire          mask_read,
    output wire [5:0]    read_line,
    output wire          mask_clear,
    output reg  [5:0]    clear_line,

    // Drain beats
    input  wire          drain_credit,
    output reg           drain_valid,
    output wire [255:0]  drain_data,
    output reg           drain_last
);

    // Waiting drains
    reg [1:0] waiting_slot [0:3];
    reg [1:0] waiting_read;
    reg [1:0] waiting_write;
    reg [2:0] waiting_count;

    wire [1:0] next_slot = waiting_slot[waiting_read];
    reg        active;
    wire       start = !active && waiting_count != 3'd0 && !slot_busy[next_slot];

    assign accept = waiting_count != 3'd4;

    always @(posedge core_clk) begin
        if (rst) begin
            waiting_read <= 2'd0;
            waiting_write <= 2'd0;
            waiting_count <= 3'd0;
        end else begin
            if (push) begin
                waiting_write <= waiting_write + 2'd1;
            end
            if (start) begin
                waiting_read <= waiting_read + 2'd1;
            end
            if (push & ~start) begin
                waiting_count <= waiting_count + 3'd1;
            end else if (start & ~push) begin
                waiting_count <= waiting_count - 3'd1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (push) begin
            waiting_slot[waiting_write] <= push_slot;
        end
    end

    // Page lines, then mask words, counted in position
    reg        mask_stage;
    reg [6:0]  position;
    reg [2:0]  credits;
    reg        low_due;
    reg        high_due;
    reg        word_due;

    wire reads_done = position[6];
    wire credit_for_line = credits >= 3'd2;
    wire credit_for_word = position[1:0] != 2'd0 || credits != 3'd0;

    // Read a line every other cycle, since each read gives two beats
    assign page_read = active && !mask_stage && !reads_done && !low_due && credit_for_line;

    // Read mask words in odd cycles, when the pipeline leaves the read port free
    assign mask_read = active && mask_stage && phase && !reads_done && credit_for_word;

    assign read_line = position[5:0];
    assign mask_clear = word_due;

    wire page_finished = !mask_stage && reads_done && high_due;
    wire word_last = word_due && clear_line == 6'd63;

    wire [2:0] credits_used = page_read ? 3'd2 : (mask_read && position[1:0] == 2'd0) ? 3'd1 : 3'd0;

    always @(posedge core_clk) begin
        if (rst) begin
            active <= 1'b0;
            mask_stage <= 1'b0;
            position <= 7'd0;
            credits <= 3'd4;
            low_due <= 1'b0;
            high_due <= 1'b0;
            word_due <= 1'b0;
            drain_valid <= 1'b0;
            drain_last <= 1'b0;
        end else begin
            if (start) begin
                active <= 1'b1;
                mask_stage <= 1'b0;
                position <= 7'd0;
            end else if (page_finished) begin
                mask_stage <= 1'b1;
                position <= 7'd0;
            end else if (page_read | mask_read) begin
                position <= position + 7'd1;
            end
            if (word_last) begin
                active <= 1'b0;
            end
            credits <= credits - credits_used + {2'd0, drain_credit};
            low_due <= page_read;
            high_due <= low_due;
            word_due <= mask_read;
            drain_valid <= low_due || high_due || (word_due && clear_line[1:0] == 2'd3);
            drain_last <= word_last;
        end
    end

    always @(posedge core_clk) begin
        if (start) begin
            slot <= next_slot;
        end
        if (mask_read) begin
            clear_line <= position[5:0];
        end
    end

    // Beat data, in four lanes so that mask words can be gathered in place
    wire [255:0] page_low = page_data[512 * slot +: 256];
    wire [255:0] page_high = page_data[512 * slot + 256 +: 256];
    wire [63:0]  mask_word = slot[1] ? mask_data[127:64] : mask_data[63:0];

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : beat_lane
            wire lane_load = low_due || high_due || (word_due && clear_line[1:0] == lane);
            wire lane_clock;
            reg [63:0] data;

            fwc_clock_gate gate (
                .clk         (core_clk),
                .enable      (lane_load),
                .test_enable (gate_test),
                .gated_clk   (lane_clock)
            );

            always @(posedge lane_clock) begin
                if (word_due) begin
                    data <= mask_word;
                end else if (high_due) begin
                    data <= page_high[64 * lane +: 64];
                end else begin
                    data <= page_low[64 * lane +: 64];
                end
            end

            assign drain_data[64 * lane +: 64] = data;
        end
    endgenerate

    // Drain limits
    drain_credit_range: assert property (@(posedge core_clk) disable iff (rst)
        credits <= 3'd4);
    drain_push_room: assert property (@(posedge core_clk) disable iff (rst)
        push |-> accept);
    drain_clear_even: assert property (@(posedge core_clk) disable iff (rst)
        mask_clear |-> !phase);

endmodule
