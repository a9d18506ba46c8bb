// IDDRX1F input DDR register model

`timescale 1ps / 1ps

module IDDRX1F (
    input      D,
    input      SCLK,
    input      RST,
    output reg Q0,
    output reg Q1
);

    parameter GSR = "ENABLED";

    // Q0 holds the rising-edge sample and Q1 the falling-edge sample after
    // it, both presented on the next rising edge, so Q0 is earlier in time.
    reg rise_sample = 1'b0;
    reg fall_sample = 1'b0;

    always @(posedge SCLK)
        rise_sample <= D;

    always @(negedge SCLK)
        fall_sample <= D;

    always @(posedge SCLK or posedge RST) begin
        if (RST === 1'b1) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise_sample;
            Q1 <= fall_sample;
        end
    end

    initial {Q0, Q1} = 2'b0;

endmodule
