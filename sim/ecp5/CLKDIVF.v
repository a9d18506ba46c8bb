// CLKDIVF clock divider model

`timescale 1ps / 1ps

module CLKDIVF (
    input  CLKI,
    input  RST,
    input  ALIGNWD,
    output CDIVX
);

    parameter GSR = "DISABLED";
    parameter DIV = "2.0";

    // The model divides by two only. CDIVX follows CLKI by 1 ps, so logic on
    // CDIVX sees the gearing registers that CLKI updated in the same edge.
    reg divided = 1'b0;
    reg align_seen = 1'b0;
    reg align_last = 1'b0;

    initial begin
        if (DIV != "2.0")
            $display("%m: model supports DIV \"2.0\" only");
    end

    // slip one input cycle on each ALIGNWD rise
    always @(posedge CLKI or posedge RST) begin
        if (RST === 1'b1) begin
            divided <= #1 1'b0;
            align_last <= 1'b0;
        end else begin
            align_last <= ALIGNWD;
            if (ALIGNWD === 1'b1 && align_last === 1'b0)
                divided <= #1 divided;
            else
                divided <= #1 ~divided;
        end
    end

    assign CDIVX = divided;

endmodule
