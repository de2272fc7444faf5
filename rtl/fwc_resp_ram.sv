// Response data RAM

module fwc_resp_ram (
    input  wire         clk,
    input  wire         low_enable,
    input  wire         low_write,
    input  wire [5:0]   low_address,
    input  wire [255:0] low_write_data,
    output wire [255:0] low_read_data,
    input  wire         high_enable,
    input  wire         high_write,
    input  wire [5:0]   high_address,
    input  wire [255:0] high_write_data,
    output wire [255:0] high_read_data
);

    fakeram7_64x256 low_half (
        .clk     (clk),
        .ce_in   (low_enable),
        .we_in   (low_write),
        .addr_in (low_address),
        .wd_in   (low_write_data),
        .rd_out  (low_read_data)
    );

    fakeram7_64x256 high_half (
        .clk     (clk),
        .ce_in   (high_enable),
        .we_in   (high_write),
        .addr_in (high_address),
        .wd_in   (high_write_data),
        .rd_out  (high_read_data)
    );

endmodule
