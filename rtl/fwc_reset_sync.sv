// Reset synchronizer

module fwc_reset_sync (
    input  wire clk,
    input  wire reset_n,
    input  wire scan_mode,
    output wire reset
);

    wire clear;
    reg  first_stage;
    reg  second_stage;

    // Hold the synchronizer released in scan shift
    assign clear = ~reset_n & ~scan_mode;

    always @(posedge clk or posedge clear) begin
        if (clear) begin
            first_stage <= 1'b1;
            second_stage <= 1'b1;
        end else begin
            first_stage <= 1'b0;
            second_stage <= first_stage;
        end
    end

    assign reset = second_stage & ~scan_mode;

endmodule
