// IFS1P3DX input register model

`timescale 1ps / 1ps

module IFS1P3DX (
    input      CD,
    input      D,
    input      SP,
    input      SCLK,
    output reg Q
);

    parameter GSR = "ENABLED";

    // starts clear, as after configuration
    initial Q = 1'b0;

    always @(posedge SCLK or posedge CD) begin
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;
    end

endmodule
