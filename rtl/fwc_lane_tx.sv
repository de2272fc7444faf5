// Lane transmit

module fwc_lane_tx (
    // Core side
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         write_valid,
    input  wire [255:0] write_data,
    output reg          write_room,
    output wire         tx_reset,

    // Lane side
    input  wire         tx_clk,
    input  wire         tx_rst_n,
    output wire [63:0]  tx_data0,
    output wire [63:0]  tx_data1,
    output wire [63:0]  tx_data2,
    output wire [63:0]  tx_data3,

    // Test
    input  wire         scan_mode,
    input  wire         scan_en
);

    localparam [63:0] IDLE_WORD = 64'h0000_0000_0000_00FF;
    localparam [63:0] MARKER_WORD = 64'hC33C_A55A_0FF0_5AFE;

    wire         both_resets_n;
    wire         core_reset_async;
    wire         tx_reset_async;
    wire         read_reset;

    wire [19:0]  write_count;
    wire [19:0]  read_count;
    wire [255:0] read_words;
    wire [3:0]   lane_room;
    wire [3:0]   lane_ready;
    reg          flit_ready;
    wire         pop;

    reg          in_flit;
    reg  [2:0]   flit_beat;
    reg  [2:0]   start_markers;
    reg  [4:0]   gap_count;
    reg  [255:0] tx_words;

    // Reset both ends when either side's reset is asserted
    // The second synchronizer makes the other side's assertion arrive on a clock edge.
    assign both_resets_n = tx_rst_n & core_rst_n;

    fwc_reset_sync core_reset_sync (
        .clk       (core_clk),
        .reset_n   (both_resets_n),
        .scan_mode (scan_mode),
        .reset     (core_reset_async)
    );

    fwc_sync #(.WIDTH(1)) core_reset_stage (
        .clk      (core_clk),
        .data_in  (core_reset_async),
        .data_out (tx_reset)
    );

    fwc_reset_sync tx_reset_sync (
        .clk       (tx_clk),
        .reset_n   (both_resets_n),
        .scan_mode (scan_mode),
        .reset     (tx_reset_async)
    );

    fwc_sync #(.WIDTH(1)) tx_reset_stage (
        .clk      (tx_clk),
        .data_in  (tx_reset_async),
        .data_out (read_reset)
    );

    // Four lane FIFOs written and read together
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            fwc_tx_fifo fifo (
                .core_clk    (core_clk),
                .write_reset (tx_reset),
                .write_valid (write_valid),
                .write_word  (write_data[64*lane +: 64]),
                .write_count (write_count[5*lane +: 5]),
                .tx_clk      (tx_clk),
                .read_reset  (read_reset),
                .read_pop    (pop),
                .read_word   (read_words[64*lane +: 64]),
                .read_count  (read_count[5*lane +: 5]),
                .scan_en     (scan_en)
            );

            assign lane_room[lane] = write_count[5*lane +: 5] <= 5'd21;
            assign lane_ready[lane] = (read_count[5*lane +: 5] - {4'd0, pop}) >= 5'd8;
        end
    endgenerate

    // Room for a whole flit, with two writes not yet counted
    always @(posedge core_clk) begin
        if (tx_reset) begin
            write_room <= 1'b0;
        end else begin
            write_room <= &lane_room;
        end
    end

    // Send a flit only when every lane holds all of it, judged a cycle ahead
    assign pop = ~read_reset & (start_markers == 3'd0) & (in_flit | flit_ready);

    always @(posedge tx_clk) begin
        if (read_reset) begin
            flit_ready <= 1'b0;
        end else begin
            flit_ready <= &lane_ready;
        end
    end

    always @(posedge tx_clk) begin
        if (read_reset) begin
            in_flit <= 1'b0;
            flit_beat <= 3'd0;
            start_markers <= 3'd4;
            gap_count <= 5'd0;
            tx_words <= {4{IDLE_WORD}};
        end else if (start_markers != 3'd0) begin
            start_markers <= start_markers - 3'd1;
            gap_count <= 5'd0;
            tx_words <= {4{MARKER_WORD}};
        end else if (pop) begin
            in_flit <= in_flit ? (flit_beat != 3'd7) : 1'b1;
            flit_beat <= in_flit ? flit_beat + 3'd1 : 3'd1;
            tx_words <= read_words;
        end else if (gap_count == 5'd31) begin
            gap_count <= 5'd0;
            tx_words <= {4{MARKER_WORD}};
        end else begin
            gap_count <= gap_count + 5'd1;
            tx_words <= {4{IDLE_WORD}};
        end
    end

    // Show IDLE at once while either reset is asserted
    assign tx_data0 = tx_reset_async ? IDLE_WORD : tx_words[63:0];
    assign tx_data1 = tx_reset_async ? IDLE_WORD : tx_words[127:64];
    assign tx_data2 = tx_reset_async ? IDLE_WORD : tx_words[191:128];
    assign tx_data3 = tx_reset_async ? IDLE_WORD : tx_words[255:192];

endmodule
