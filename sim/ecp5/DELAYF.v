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

    // Queue each input change with its due time and apply the changes in order. An intra-assignment delay
    // would lose changes closer than the delay in Verilator, which blocks the process for the whole delay.
    reg     pending_value [0:7];
    time    pending_due [0:7];
    integer pending_head = 0;
    integer pending_tail = 0;

    always @(A) begin
        pending_value[pending_tail % 8] = A;
        pending_due[pending_tail % 8] = $time + tap * TAP_PS;
        pending_tail = pending_tail + 1;
    end

    always begin
        wait (pending_head != pending_tail);
        if (pending_due[pending_head % 8] > $time)
            #(pending_due[pending_head % 8] - $time);
        delayed = pending_value[pending_head % 8];
        pending_head = pending_head + 1;
    end

    assign Z = delayed;
    assign CFLAG = (DIRECTION === 1'b0) ? (tap == TAPS - 1) : (tap == 0);

endmodule
