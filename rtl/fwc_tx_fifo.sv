// Transmit lane FIFO

module fwc_tx_fifo (
    // Write side
    input  wire        core_clk,
    input  wire        write_reset,
    input  wire        write_valid,
    input  wire [63:0] write_word,
    output wire [4:0]  write_count,

    // Read side
    input  wire        tx_clk,
    input  wire        read_reset,
    input  wire        read_pop,
    output reg  [63:0] read_word,
    output wire [4:0]  read_count,

    input  wire        scan_en
);

    reg  [4:0]    write_binary;
    reg  [4:0]    write_gray;
    wire [4:0]    write_binary_next;
    wire [4:0]    read_gray_core;
    reg  [4:0]    read_binary_core;
    wire          write;
    wire [2047:0] storage;

    reg  [4:0]    read_binary;
    reg  [31:0]   read_select;
    reg  [4:0]    read_gray;
    wire [4:0]    read_binary_next;
    wire [4:0]    write_gray_tx;
    reg  [4:0]    write_binary_tx;
    integer       row_index;

    // Write side: the room check keeps the count below 32, so five bits are enough
    assign write = write_valid & ~write_reset;
    assign write_binary_next = write_binary + 5'd1;

    always @(posedge core_clk) begin
        if (write_reset) begin
            write_binary <= 5'd0;
            write_gray <= 5'd0;
        end else if (write) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    fwc_sync #(.WIDTH(5)) read_pointer_sync (
        .clk      (core_clk),
        .data_in  (read_gray),
        .data_out (read_gray_core)
    );

    always @(posedge core_clk) begin
        read_binary_core[4] <= read_gray_core[4];
        read_binary_core[3] <= ^read_gray_core[4:3];
        read_binary_core[2] <= ^read_gray_core[4:2];
        read_binary_core[1] <= ^read_gray_core[4:1];
        read_binary_core[0] <= ^read_gray_core[4:0];
    end

    assign write_count = write_binary - read_binary_core;

    // Storage rows, each on its own gated clock
    genvar row;
    generate
        for (row = 0; row < 32; row = row + 1) begin : rows
            wire       row_clock;
            reg [63:0] word;

            fwc_clock_gate gate (
                .clk         (core_clk),
                .enable      (write & (write_binary == row)),
                .test_enable (scan_en),
                .gated_clk   (row_clock)
            );

            always @(posedge row_clock) begin
                word <= write_word;
            end

            assign storage[64*row +: 64] = word;
        end
    endgenerate

    // Read side
    fwc_sync #(.WIDTH(5)) write_pointer_sync (
        .clk      (tx_clk),
        .data_in  (write_gray),
        .data_out (write_gray_tx)
    );

    always @(posedge tx_clk) begin
        write_binary_tx[4] <= write_gray_tx[4];
        write_binary_tx[3] <= ^write_gray_tx[4:3];
        write_binary_tx[2] <= ^write_gray_tx[4:2];
        write_binary_tx[1] <= ^write_gray_tx[4:1];
        write_binary_tx[0] <= ^write_gray_tx[4:0];
    end

    assign read_binary_next = read_binary + 5'd1;
    assign read_count = write_binary_tx - read_binary;

    // Keep the read pointer also as one bit per row, to select the word directly
    always @(posedge tx_clk) begin
        if (read_reset) begin
            read_binary <= 5'd0;
            read_select <= 32'd1;
            read_gray <= 5'd0;
        end else if (read_pop) begin
            read_binary <= read_binary_next;
            read_select <= {read_select[30:0], read_select[31]};
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    // Select the stored word; it was written well before its pointer arrived
    always @* begin
        read_word = 64'd0;
        for (row_index = 0; row_index < 32; row_index = row_index + 1) begin
            if (read_select[row_index]) begin
                read_word = read_word | storage[64*row_index +: 64];
            end
        end
    end

endmodule
