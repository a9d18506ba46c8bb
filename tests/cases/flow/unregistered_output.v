// Output without an I/O register

module unregistered_output (
    input  wire clk,
    input  wire enable,
    output wire registered,
    output wire unregistered
);

    reg [3:0] count = 4'd0;

    always @(posedge clk)
        if (enable)
            count <= count + 1'b1;

    ODDRX1F out_register (.SCLK(clk), .RST(1'b0), .D0(count[3]), .D1(count[3]), .Q(registered));

    // drive this pin from a fabric flip-flop
    assign unregistered = count[2];

endmodule
