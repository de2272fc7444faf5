// Merge bank fill buffer

module fwc_bank_fill (
    input  wire         core_clk,
    input  wire         rst,
    input  wire         gate_test,

    // Fetched beats
    input  wire         fill_valid,
    input  wire [1:0]   fill_slot,
    input  wire [5:0]   fill_line,
    input  wire         fill_half,
    input  wire [255:0] fill_data,
    output reg          fill_credit,

    // Next fill operation, chosen a cycle ahead
    output reg          pick_valid,
    output reg  [1:0]   pick_slot,
    output reg  [5:0]   pick_line,
    output reg          pick_low,
    output reg          pick_high,
    output reg  [1:0]   pick_low_index,
    output reg  [1:0]   pick_high_index,
    input  wire         take,

    // Fill data, read at the merge
    input  wire         release_beats,
    input  wire         release_low,
    input  wire         release_high,
    input  wire [1:0]   release_low_index,
    input  wire [1:0]   release_high_index,
    output wire [255:0] low_data,
    output wire [255:0] high_data,

    // Slots with beats in the buffer
    output wire [3:0]   slot_busy
);

    reg [3:0] full;
    reg [3:0] issued;
    reg [1:0] entry_slot [0:3];
    reg [5:0] entry_line [0:3];
    reg       entry_half [0:3];

    // Allocate the lowest free entry
    wire [1:0] free_index = !full[0] ? 2'd0 : !full[1] ? 2'd1 : !full[2] ? 2'd2 : 2'd3;
    wire [3:0] arrival_mask = fill_valid ? (4'd1 << free_index) : 4'd0;

    wire [3:0] take_low_mask = (take & pick_low) ? (4'd1 << pick_low_index) : 4'd0;
    wire [3:0] take_high_mask = (take & pick_high) ? (4'd1 << pick_high_index) : 4'd0;
    wire [3:0] release_low_mask = (release_beats & release_low) ? (4'd1 << release_low_index) : 4'd0;
    wire [3:0] release_high_mask = (release_beats & release_high) ? (4'd1 << release_high_index) : 4'd0;
    wire [3:0] release_mask = release_low_mask | release_high_mask;

    always @(posedge core_clk) begin
        if (rst) begin
            full <= 4'd0;
            issued <= 4'd0;
        end else begin
            full <= (full | arrival_mask) & ~release_mask;
            issued <= (issued | take_low_mask | take_high_mask) & ~release_mask;
        end
    end

    always @(posedge core_clk) begin
        if (fill_valid) begin
            entry_slot[free_index] <= fill_slot;
            entry_line[free_index] <= fill_line;
            entry_half[free_index] <= fill_half;
        end
    end

    // Beat data behind one clock gate per entry
    wire [1023:0] entry_data;

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : beat
            wire data_clock;
            reg [255:0] data;

            fwc_clock_gate gate (
                .clk         (core_clk),
                .enable      (arrival_mask[entry]),
                .test_enable (gate_test),
                .gated_clk   (data_clock)
            );

            always @(posedge data_clock) begin
                data <= fill_data;
            end

            assign entry_data[256 * entry +: 256] = data;
        end
    endgenerate

    assign low_data = entry_data[256 * release_low_index +: 256];
    assign high_data = entry_data[256 * release_high_index +: 256];

    // Choose the next fill operation
    // Any second half goes, with its first half if that is here, or alone where the
    // first half was written alone. A first half goes alone only when four unpaired
    // first halves fill the buffer, since its partner could not arrive otherwise.
    wire [3:0] available = full & ~issued;
    wire [3:0] half_vector = {entry_half[3], entry_half[2], entry_half[1], entry_half[0]};
    wire [3:0] high_ready = available & half_vector;
    wire [3:0] low_ready = available & ~half_vector;
    wire       stuck = (&full) && issued == 4'd0 && high_ready == 4'd0;

    reg [3:0] partner_found;
    reg [7:0] partner_index;
    reg [1:0] high_index;
    reg [1:0] low_index;
    integer   low_entry;
    integer   high_entry;

    always @(*) begin
        partner_found = 4'd0;
        partner_index = 8'd0;
        high_index = 2'd0;
        low_index = 2'd0;
        for (high_entry = 0; high_entry < 4; high_entry = high_entry + 1) begin
            for (low_entry = 3; low_entry >= 0; low_entry = low_entry - 1) begin
                if (low_ready[low_entry]
                    && entry_slot[low_entry] == entry_slot[high_entry]
                    && entry_line[low_entry] == entry_line[high_entry]) begin
                    partner_found[high_entry] = 1'b1;
                    partner_index[2 * high_entry +: 2] = low_entry[1:0];
                end
            end
        end
        for (high_entry = 3; high_entry >= 0; high_entry = high_entry - 1) begin
            if (high_ready[high_entry]) begin
                high_index = high_entry[1:0];
            end
        end
        for (low_entry = 3; low_entry >= 0; low_entry = low_entry - 1) begin
            if (low_ready[low_entry]) begin
                low_index = low_entry[1:0];
            end
        end
    end

    wire       high_any = high_ready != 4'd0;
    wire [1:0] chosen_index = high_any ? high_index : low_index;

    always @(posedge core_clk) begin
        if (rst) begin
            pick_valid <= 1'b0;
        end else begin
            pick_valid <= high_any | stuck;
        end
        pick_slot <= entry_slot[chosen_index];
        pick_line <= entry_line[chosen_index];
        pick_high <= high_any;
        pick_low <= ~high_any | partner_found[high_index];
        pick_high_index <= high_index;
        pick_low_index <= high_any ? partner_index[2 * high_index +: 2] : low_index;
    end

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : busy
            assign slot_busy[slot] = (full[0] && entry_slot[0] == slot)
                                   | (full[1] && entry_slot[1] == slot)
                                   | (full[2] && entry_slot[2] == slot)
                                   | (full[3] && entry_slot[3] == slot);
        end
    endgenerate

    // Return credits one per cycle
    reg [2:0] free_pending;
    wire [2:0] freed_beats = {2'd0, release_low_mask != 4'd0} + {2'd0, release_high_mask != 4'd0};
    wire       credit_now = free_pending != 3'd0 || release_mask != 4'd0;

    always @(posedge core_clk) begin
        if (rst) begin
            free_pending <= 3'd0;
            fill_credit <= 1'b0;
        end else begin
            free_pending <= free_pending + freed_beats - {2'd0, credit_now};
            fill_credit <= credit_now;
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

    // Buffer limits
    fill_no_overflow: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        fill_valid |-> full != 4'hf);
    fill_release_issued: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        release_beats |-> (release_mask & ~issued) == 4'd0 && release_mask != 4'd0);

endmodule
