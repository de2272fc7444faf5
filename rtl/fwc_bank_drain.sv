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
    output wire [5:0]    word_line,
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

    // Each group of four lines goes out as its eight page beats and then its
    // mask beat. The group's four mask words are read in the odd cycles while
    // its lines are read, so a drain needs no more cycles than its beats.
    reg  [5:0] line_position;
    reg  [5:0] word_position;
    reg        lines_full;
    reg        words_full;
    reg  [2:0] words_landed;
    reg  [3:0] credits;
    reg        low_due;
    reg        high_due;
    reg        word_due;
    reg  [255:0] mask_gather;

    wire group_last = line_position == 6'd0 && lines_full;

    // Read a line every other cycle, since each read gives two beats
    assign page_read = active && !lines_full && !low_due && credits >= 4'd2;

    // Read mask words in odd cycles, when the pipeline leaves the read port free
    assign mask_read = active && !words_full && phase;

    assign read_line = line_position;
    assign word_line = word_position;
    assign mask_clear = word_due;

    wire mask_emit = active && lines_full && words_full && words_landed == 3'd4 && !low_due && !high_due && credits != 4'd0;
    wire drain_done = mask_emit && group_last;

    wire [3:0] credits_used = page_read ? 4'd2 : mask_emit ? 4'd1 : 4'd0;

    always @(posedge core_clk) begin
        if (rst) begin
            active <= 1'b0;
            line_position <= 6'd0;
            word_position <= 6'd0;
            lines_full <= 1'b0;
            words_full <= 1'b0;
            words_landed <= 3'd0;
            credits <= 4'd8;
            low_due <= 1'b0;
            high_due <= 1'b0;
            word_due <= 1'b0;
            drain_valid <= 1'b0;
            drain_last <= 1'b0;
        end else begin
            if (start) begin
                active <= 1'b1;
            end else if (drain_done) begin
                active <= 1'b0;
            end

            // advance the group's lines and words
            if (page_read) begin
                line_position <= line_position + 6'd1;
            end
            if (page_read && line_position[1:0] == 2'd3) begin
                lines_full <= 1'b1;
            end else if (mask_emit) begin
                lines_full <= 1'b0;
            end
            if (mask_read) begin
                word_position <= word_position + 6'd1;
            end
            if (mask_read && word_position[1:0] == 2'd3) begin
                words_full <= 1'b1;
            end else if (mask_emit) begin
                words_full <= 1'b0;
            end
            if (mask_emit) begin
                words_landed <= 3'd0;
            end else if (word_due) begin
                words_landed <= words_landed + 3'd1;
            end

            credits <= credits - credits_used + {3'd0, drain_credit};
            low_due <= page_read;
            high_due <= low_due;
            word_due <= mask_read;
            drain_valid <= low_due || high_due || mask_emit;
            drain_last <= drain_done;
        end
    end

    always @(posedge core_clk) begin
        if (start) begin
            slot <= next_slot;
        end
        if (mask_read) begin
            clear_line <= word_position;
        end
    end

    // Gather the group's mask words in their lanes
    wire [63:0] mask_word = slot[1] ? mask_data[127:64] : mask_data[63:0];

    always @(posedge core_clk) begin
        if (word_due) begin
            case (clear_line[1:0])
                2'd0: mask_gather[63:0] <= mask_word;
                2'd1: mask_gather[127:64] <= mask_word;
                2'd2: mask_gather[191:128] <= mask_word;
                default: mask_gather[255:192] <= mask_word;
            endcase
        end
    end

    // Beat data
    wire [255:0] page_low = page_data[512 * slot +: 256];
    wire [255:0] page_high = page_data[512 * slot + 256 +: 256];
    wire         beat_load = low_due || high_due || mask_emit;
    wire         beat_clock;
    reg  [255:0] beat_data;

    fwc_clock_gate gate (
        .clk         (core_clk),
        .enable      (beat_load),
        .test_enable (gate_test),
        .gated_clk   (beat_clock)
    );

    always @(posedge beat_clock) begin
        if (mask_emit) begin
            beat_data <= mask_gather;
        end else if (high_due) begin
            beat_data <= page_high;
        end else begin
            beat_data <= page_low;
        end
    end

    assign drain_data = beat_data;

    // Hold every check until the first reset, because a random or unknown
    // start state is not one the design can reach
    reg checks_on = 1'b0;

    always @(posedge core_clk) begin
        if (rst === 1'b1) begin
            checks_on <= 1'b1;
        end
    end

    // Drain limits
    drain_credit_range: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        credits <= 4'd8);
    drain_push_room: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        push |-> accept);
    drain_clear_even: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        mask_clear |-> !phase);
    drain_mask_in_group: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        mask_read |-> word_position[5:2] == line_position[5:2] - {3'd0, lines_full});

endmodule
