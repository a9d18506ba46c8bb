// DELAYF input delay model

`timescale 1ps / 1ps

module DELAYF (
    input  A,
    input  LOADN,
    input  MOVE,
    input  DIRECTION,
    output Z,
    output CFLAG
);

    parameter DEL_MODE = "USER_DEFINED";
    parameter DEL_VALUE = 0;

    // Model settings. Each tap adds TAP_PS, and DIRECTION low adds delay.
    parameter TAP_PS = 25;
    parameter TAPS = 128;

    integer tap = DEL_VALUE;
    reg     delayed = 1'b0;

    // move one tap on each MOVE rise, return on LOADN low
    always @(posedge MOVE or negedge LOADN) begin
        if (LOADN === 1'b0)
            tap = DEL_VALUE;
        else if (DIRECTION === 1'b0 && tap < TAPS - 1)
            tap = tap + 1;
        else if (DIRECTION === 1'b1 && tap > 0)
            tap = tap - 1;
    end

    // Delay as a transport line, so pulses shorter than the delay still pass.
    always @(A)
        delayed <= #(tap * TAP_PS) A;

    assign Z = delayed;
    assign CFLAG = (DIRECTION === 1'b0) ? (tap == TAPS - 1) : (tap == 0);

endmodule
