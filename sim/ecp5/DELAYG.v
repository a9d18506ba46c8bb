// DELAYG fixed input delay model

`timescale 1ps / 1ps

module DELAYG (
    input  A,
    output Z
);

    parameter DEL_MODE = "USER_DEFINED";
    parameter DEL_VALUE = 0;

    // Pass the pin straight through. The zero-hold delay of the device is
    // not modelled, so the testbench drives inputs well clear of the edge.
    assign Z = A;

endmodule
