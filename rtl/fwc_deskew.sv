// Lane deskew and flit framing

module fwc_deskew (
    input  wire         core_clk,
    input  wire         rst,

    // Lane heads, lane k in bits 64k+63:64k
    input  wire [255:0] lane_word,
    input  wire [3:0]   lane_valid,
    input  wire [3:0]   lane_marker,
    input  wire [3:0]   lane_idle,
    input  wire [19:0]  lane_fill,
    input  wire [3:0]   lane_reset,
    output reg  [3:0]   lane_pop,

    // Four CRC failures in a row
    input  wire         realign,

    // Aligned beats
    output reg          beat_valid,
    output reg          beat_first,
    output reg          beat_last,
    output reg          beat_abort,
    output reg  [255:0] beat_data,
    output reg  [255:0] beat_crc_data,

    output reg          count_align_loss
);

    reg         aligned;
    reg         in_flit;
    reg  [2:0]  beat_count;

    wire [3:0]  hold;
    wire [3:0]  behind;
    wire        all_hold;
    wire        all_valid;
    wire        all_idle;
    wire        all_marker;
    wire        flit_start;
    wire        bad_boundary;
    wire        loss;
    wire        take_inside;
    wire        take_first;

    // Search: discard to a marker, hold it, drop it once seven words wait behind
    assign hold = lane_valid & lane_marker;
    assign behind[0] = lane_fill[4:0] >= 5'd8;
    assign behind[1] = lane_fill[9:5] >= 5'd8;
    assign behind[2] = lane_fill[14:10] >= 5'd8;
    assign behind[3] = lane_fill[19:15] >= 5'd8;
    assign all_hold = &hold;

    // Aligned: classify beats only at flit boundaries
    assign all_valid = &lane_valid;
    assign all_idle = &lane_idle;
    assign all_marker = &lane_marker;
    assign flit_start = (lane_word[7:0] != 8'hFE) & (lane_word[7:0] != 8'hFF);
    assign bad_boundary = all_valid & ~in_flit & ~all_idle & ~all_marker & ~flit_start;
    assign loss = aligned & (bad_boundary | realign | (|lane_reset));
    assign take_inside = aligned & ~loss & all_valid & in_flit;
    assign take_first = aligned & ~loss & all_valid & ~in_flit & ~all_idle & ~all_marker;

    always @* begin
        if (aligned) begin
            lane_pop = {4{all_valid & ~loss}};
        end else if (all_hold) begin
            lane_pop = 4'hF;
        end else begin
            lane_pop = (lane_valid & ~lane_marker) | (hold & behind);
        end
    end

    always @(posedge core_clk) begin
        if (rst) begin
            aligned <= 1'b0;
            in_flit <= 1'b0;
            beat_count <= 3'd0;
        end else if (loss) begin
            aligned <= 1'b0;
            in_flit <= 1'b0;
        end else if (~aligned) begin
            aligned <= all_hold & ~(|lane_reset);
            in_flit <= 1'b0;
        end else if (take_first) begin
            in_flit <= 1'b1;
            beat_count <= 3'd1;
        end else if (take_inside) begin
            in_flit <= beat_count != 3'd7;
            beat_count <= beat_count + 3'd1;
        end
    end

    // Register the beat and its flags
    // The CRC takes its own copy of the beat, so that it can be placed at the
    // XOR tree, away from the flit buffers that the other copy feeds.
    always @(posedge core_clk) begin
        beat_data <= lane_word;
        beat_crc_data <= lane_word;
    end

    always @(posedge core_clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
            beat_first <= 1'b0;
            beat_last <= 1'b0;
            beat_abort <= 1'b0;
            count_align_loss <= 1'b0;
        end else begin
            beat_valid <= take_first | take_inside;
            beat_first <= take_first;
            beat_last <= take_inside & (beat_count == 3'd7);
            beat_abort <= loss & in_flit;
            count_align_loss <= loss;
        end
    end

endmodule
