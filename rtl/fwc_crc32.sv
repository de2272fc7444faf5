// CRC-32 update over a block of bytes

module fwc_crc32 #(
    parameter BYTES = 32
) (
    input  wire [31:0]          crc_in,
    input  wire [8*BYTES-1:0]   data_in,
    output reg  [31:0]          crc_out
);

    integer bit_index;

    // Shift in byte 0 first, least significant bit first
    always @* begin
        crc_out = crc_in;
        for (bit_index = 0; bit_index < 8 * BYTES; bit_index = bit_index + 1) begin
            if (crc_out[0] ^ data_in[bit_index]) begin
                crc_out = (crc_out >> 1) ^ 32'hEDB88320;
            end else begin
                crc_out = crc_out >> 1;
            end
        end
    end

endmodule
