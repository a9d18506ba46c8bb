// Carry chains for the floorplan check

module floorplan_case (
    input  wire        clk,
    input  wire [31:0] a,
    input  wire [31:0] b,
    output wire [31:0] sum
);

    floorplan_case_core core (
        .clk (clk),
        .a   (a),
        .b   (b),
        .sum (sum)
    );

endmodule

module floorplan_case_core (
    input  wire        clk,
    input  wire [31:0] a,
    input  wire [31:0] b,
    output wire [31:0] sum
);

    floorplan_case_adder switch (
        .clk (clk),
        .a   (a),
        .b   (b),
        .sum (sum)
    );

endmodule

module floorplan_case_adder (
    input  wire        clk,
    input  wire [31:0] a,
    input  wire [31:0] b,
    output reg  [31:0] sum
);

    always @(posedge clk)
        sum <= a + b;

endmodule
