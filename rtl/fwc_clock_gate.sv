// Clock gate

module fwc_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    reg enable_latched;

    // Latch the enable while the clock is low
    /* verilator lint_off LATCH */
    always @(clk or enable or test_enable) begin
        if (!clk) begin
            enable_latched = enable | test_enable;
        end
    end
    /* verilator lint_on LATCH */

    assign gated_clk = clk & enable_latched;

endmodule
