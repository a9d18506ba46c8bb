// IFS1P3BX input register model

`timescale 1ps / 1ps

module IFS1P3BX (
    input      PD,
    input      D,
    input      SP,
    input      SCLK,
    output reg Q
);

    parameter GSR = "ENABLED";

    // starts set, as after configuration
    initial Q = 1'b1;

    always @(posedge SCLK or posedge PD) begin
        if (PD)
            Q <= 1'b1;
        else if (SP)
            Q <= D;
    end

endmodule
