// DELAYG fixed input delay model

`timescale 1ps / 1ps

module DELAYG (
    input  A,
    output Z
);

    parameter DEL_MODE = "USER_DEFINED";
    parameter DEL_VALUE = 0;

    // Pass the pin straight through. The device's delay offsets the insertion
    // delay of the clock network, which the models leave out as well.
    assign Z = A;

endmodule
