// Lane receive elastic buffer

module fwc_lane_rx (
    // Lane side
    input  wire        rx_clk,
    input  wire        rx_rst_n,
    input  wire [63:0] rx_data,

    // Core side
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        lane_pop,
    output wire [63:0] lane_word,
    output wire        lane_valid,
    output wire        lane_marker,
    output wire        lane_idle,
    output wire [4:0]  lane_fill,
    output wire        lane_reset,

    // Test
    input  wire        scan_mode,
    input  wire        scan_en
);

    localparam [63:0] IDLE_WORD = 64'h0000_0000_0000_00FF;
    localparam [63:0] MARKER_WORD = 64'hC33C_A55A_0FF0_5AFE;

    wire       both_resets_n;
    wire       rx_reset_async;
    wire       rx_reset;
    wire       core_reset_async;
    wire       read_reset;

    reg  [63:0] capture_word;
    reg  [4:0]  write_binary;
    reg  [4:0]  write_gray;
    wire [4:0]  read_gray_rx;
    wire        full;
    wire        write;
    wire [4:0]  write_binary_next;
    wire [1023:0] storage;

    wire [4:0]  write_gray_core;
    reg  [4:0]  write_binary_core;
    reg  [4:0]  read_binary;
    reg  [15:0] read_select;
    reg  [4:0]  read_gray;
    wire [4:0]  read_binary_next;
    wire [4:0]  available;
    wire        load;
    reg  [63:0] head_word;
    reg         head_valid;
    reg         head_marker;
    reg         head_idle;
    reg  [63:0] stored_word;
    integer     row_index;

    // Reset both ends when either side's reset is asserted
    // The second synchronizer makes the other side's assertion arrive on a clock edge.
    assign both_resets_n = rx_rst_n & core_rst_n;

    fwc_reset_sync rx_reset_sync (
        .clk       (rx_clk),
        .reset_n   (both_resets_n),
        .scan_mode (scan_mode),
        .reset     (rx_reset_async)
    );

    fwc_sync #(.WIDTH(1)) rx_reset_stage (
        .clk      (rx_clk),
        .data_in  (rx_reset_async),
        .data_out (rx_reset)
    );

    fwc_reset_sync core_reset_sync (
        .clk       (core_clk),
        .reset_n   (both_resets_n),
        .scan_mode (scan_mode),
        .reset     (core_reset_async)
    );

    fwc_sync #(.WIDTH(1)) core_reset_stage (
        .clk      (core_clk),
        .data_in  (core_reset_async),
        .data_out (read_reset)
    );

    // Capture the lane word
    always @(posedge rx_clk) begin
        capture_word <= rx_data;
    end

    // Write side, full when the pointers differ by 16
    fwc_sync #(.WIDTH(5)) read_pointer_sync (
        .clk      (rx_clk),
        .data_in  (read_gray),
        .data_out (read_gray_rx)
    );

    assign full = (write_gray[4:3] == ~read_gray_rx[4:3]) & (write_gray[2:0] == read_gray_rx[2:0]);
    assign write = ~rx_reset & ~full;
    assign write_binary_next = write_binary + 5'd1;

    always @(posedge rx_clk) begin
        if (rx_reset) begin
            write_binary <= 5'd0;
            write_gray <= 5'd0;
        end else if (write) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // Storage rows, each on its own gated clock
    genvar row;
    generate
        for (row = 0; row < 16; row = row + 1) begin : rows
            wire       row_clock;
            reg [63:0] word;

            fwc_clock_gate gate (
                .clk         (rx_clk),
                .enable      (write & (write_binary[3:0] == row)),
                .test_enable (scan_en),
                .gated_clk   (row_clock)
            );

            always @(posedge row_clock) begin
                word <= capture_word;
            end

            assign storage[64*row +: 64] = word;
        end
    endgenerate

    // Read side, with the head word held in a register
    fwc_sync #(.WIDTH(5)) write_pointer_sync (
        .clk      (core_clk),
        .data_in  (write_gray),
        .data_out (write_gray_core)
    );

    always @(posedge core_clk) begin
        write_binary_core[4] <= write_gray_core[4];
        write_binary_core[3] <= ^write_gray_core[4:3];
        write_binary_core[2] <= ^write_gray_core[4:2];
        write_binary_core[1] <= ^write_gray_core[4:1];
        write_binary_core[0] <= ^write_gray_core[4:0];
    end

    assign available = write_binary_core - read_binary;
    assign load = (available != 5'd0) & (~head_valid | lane_pop);
    assign read_binary_next = read_binary + 5'd1;

    // Select the stored word; it was written well before its pointer arrived
    always @* begin
        stored_word = 64'd0;
        for (row_index = 0; row_index < 16; row_index = row_index + 1) begin
            if (read_select[row_index]) begin
                stored_word = stored_word | storage[64*row_index +: 64];
            end
        end
    end

    // Keep the read pointer also as one bit per row
    always @(posedge core_clk) begin
        if (read_reset) begin
            read_binary <= 5'd0;
            read_select <= 16'd1;
            read_gray <= 5'd0;
            head_valid <= 1'b0;
            head_marker <= 1'b0;
            head_idle <= 1'b0;
        end else if (load) begin
            read_binary <= read_binary_next;
            read_select <= {read_select[14:0], read_select[15]};
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
            head_valid <= 1'b1;
            head_marker <= (stored_word == MARKER_WORD);
            head_idle <= (stored_word == IDLE_WORD);
        end else if (lane_pop) begin
            head_valid <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (load) begin
            head_word <= stored_word;
        end
    end

    assign lane_word = head_word;
    assign lane_valid = head_valid;
    assign lane_marker = head_marker & head_valid;
    assign lane_idle = head_idle & head_valid;
    assign lane_fill = available + {4'd0, head_valid};
    assign lane_reset = read_reset;

endmodule
