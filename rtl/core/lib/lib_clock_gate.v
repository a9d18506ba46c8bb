// Clock gate, chip view

module lib_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gclk
);

    reg enable_latched;

    // hold the enable while the clock is high
    /* verilator lint_off LATCH */
    always @(*) begin
        if (!clk)
            enable_latched = enable | test_enable;
    end
    /* verilator lint_on LATCH */

    assign gclk = clk & enable_latched;

endmodule
