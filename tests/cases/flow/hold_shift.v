// Long shift register for the hold check

module hold_shift (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg [2047:0] stages;

    always @(posedge clk)
        stages <= {stages[2046:0], d};

    assign q = stages[2047];

endmodule
