// ODDRX2F 4:1 output gearing model

`timescale 1ps / 1ps

module ODDRX2F (
    input      SCLK,
    input      ECLK,
    input      RST,
    input      D3,
    input      D2,
    input      D1,
    input      D0,
    output reg Q
);

    parameter GSR = "ENABLED";

    // Latch D3..D0 on each SCLK rise and send D0 first, D3 last, one bit on
    // each ECLK edge. D0 leaves on the second ECLK edge after the SCLK rise,
    // so the word runs from half an SCLK period to one and a half after it.
    reg [3:0] latched = 4'b0;
    reg [3:0] sending = 4'b0;
    integer   edge_count = 0;

    always @(posedge SCLK or posedge RST) begin
        if (RST === 1'b1) begin
            latched <= 4'b0;
            edge_count = 0;
        end else begin
            latched <= {D3, D2, D1, D0};
            edge_count = 0;
        end
    end

    always @(posedge ECLK or negedge ECLK) begin
        edge_count = edge_count + 1;
        case (edge_count)
            1: Q <= sending[3];
            2: begin
                   sending = latched;
                   Q <= sending[0];
               end
            3: Q <= sending[1];
            4: Q <= sending[2];
            default: Q <= sending[3];
        endcase
    end

    initial Q = 1'b0;

endmodule
