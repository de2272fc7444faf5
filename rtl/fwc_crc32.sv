// CRC-32 update over a block of bytes

module fwc_crc32 #(
    parameter BYTES = 32
) (
    input  wire [31:0]        crc_in,
    input  wire [8*BYTES-1:0] data_in,
    output wire [31:0]        crc_out
);

    localparam INPUTS = 8 * BYTES + 32;

    // Find which inputs feed one output bit: crc_in in bits 31:0, data above
    // Each output is then a balanced XOR of those inputs, not a chain of shifts.
    function [INPUTS-1:0] taps;
        input integer output_bit;
        reg [32*INPUTS-1:0] state;
        reg [INPUTS-1:0] feedback;
        integer step;
        integer position;
        begin
            for (position = 0; position < 32; position = position + 1) begin
                state[INPUTS*position +: INPUTS] = {INPUTS{1'b0}};
                state[INPUTS*position + position] = 1'b1;
            end
            for (step = 0; step < 8 * BYTES; step = step + 1) begin
                feedback = state[0 +: INPUTS];
                feedback[32 + step] = ~feedback[32 + step];
                for (position = 0; position < 31; position = position + 1) begin
                    state[INPUTS*position +: INPUTS] = state[INPUTS*(position+1) +: INPUTS];
                    if (((32'hEDB88320 >> position) & 32'd1) != 32'd0) begin
                        state[INPUTS*position +: INPUTS] = state[INPUTS*position +: INPUTS] ^ feedback;
                    end
                end
                state[INPUTS*31 +: INPUTS] = feedback;
            end
            taps = state[INPUTS*output_bit +: INPUTS];
        end
    endfunction

    genvar output_index;
    generate
        for (output_index = 0; output_index < 32; output_index = output_index + 1) begin : outputs
            localparam [INPUTS-1:0] TAPS = taps(output_index);
            assign crc_out[output_index] = ^({data_in, crc_in} & TAPS);
        end
    endgenerate

endmodule
