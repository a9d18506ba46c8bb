// IDDRX2F 1:4 input gearing model

`timescale 1ps / 1ps

module IDDRX2F (
    input      D,
    input      SCLK,
    input      ECLK,
    input      RST,
    input      ALIGNWD,
    output reg Q3,
    output reg Q2,
    output reg Q1,
    output reg Q0
);

    parameter GSR = "ENABLED";

    // Sample D on both ECLK edges. On each SCLK rise the four latest samples
    // appear with Q0 the earliest in time and Q3 the latest. ALIGNWD is not
    // modelled, use CLKDIVF ALIGNWD to move the word boundary.
    reg [3:0] samples = 4'b0;

    always @(posedge ECLK or negedge ECLK)
        samples <= {D, samples[3:1]};

    always @(posedge SCLK or posedge RST) begin
        if (RST === 1'b1)
            {Q3, Q2, Q1, Q0} <= 4'b0;
        else
            {Q3, Q2, Q1, Q0} <= samples;
    end

    initial {Q3, Q2, Q1, Q0} = 4'b0;

endmodule
