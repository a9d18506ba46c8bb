// ODDRX1F output DDR register model

`timescale 1ps / 1ps

module ODDRX1F (
    input      SCLK,
    input      RST,
    input      D0,
    input      D1,
    output reg Q
);

    parameter GSR = "ENABLED";

    // D0 goes out for the high half of SCLK and D1 for the low half. Both are
    // latched on the rising edge.
    reg second = 1'b0;

    always @(posedge SCLK or posedge RST) begin
        if (RST === 1'b1) begin
            Q <= 1'b0;
            second <= 1'b0;
        end else begin
            Q <= D0;
            second <= D1;
        end
    end

    always @(negedge SCLK)
        if (RST !== 1'b1)
            Q <= second;

    initial Q = 1'b0;

endmodule
