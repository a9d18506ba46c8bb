// Clock gate, FPGA view

module lib_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gclk
);

    // Pass the clock through. The gated logic keeps the enable in its own code,
    // so no gated clock reaches a flip-flop.
    assign gclk = clk;

    wire unused = enable | test_enable;

endmodule
