// ECLKSYNCB edge clock gate model

`timescale 1ps / 1ps

module ECLKSYNCB (
    input  ECLKI,
    input  STOP,
    output ECLKO
);

    reg stopped = 1'b0;

    // change the stop state only while the clock is low
    always @(negedge ECLKI)
        stopped <= (STOP === 1'b1);

    assign ECLKO = ECLKI & ~stopped;

endmodule
