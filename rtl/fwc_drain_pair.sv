// Drain beat register of a bank pair

module fwc_drain_pair #(
    parameter BANKS = 2
) (
    input  wire                 core_clk,
    input  wire                 rst,
    input  wire [BANKS-1:0]     drain_valid,
    input  wire [BANKS*256-1:0] drain_data,
    input  wire [BANKS-1:0]     drain_last,
    output reg                  pair_valid,
    output reg  [255:0]         pair_data,
    output reg                  pair_last
);

    always @(posedge core_clk) begin
        if (rst)
            pair_valid <= 1'b0;
        else
            pair_valid <= |drain_valid;
    end

    // take the beat of the bank that sends, one at a time
    generate
        if (BANKS > 1) begin : both
            always @(posedge core_clk) begin
                pair_data <= drain_valid[1] ? drain_data[511:256] : drain_data[255:0];
                pair_last <= drain_valid[1] ? drain_last[1] : drain_last[0];
            end
        end else begin : single
            always @(posedge core_clk) begin
                pair_data <= drain_data;
                pair_last <= drain_last[0];
            end
        end
    endgenerate

endmodule
