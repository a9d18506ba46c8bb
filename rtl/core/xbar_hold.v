// Crossbar input register

module xbar_hold #(
    parameter WIDTH = 68
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    // Accept only into an empty register. A reply channel carries at most one
    // packet per lane slot, so one packet every second cycle is enough.
    // in_ready is the empty flag itself, a register with no gate behind it.
    assign out_valid = !in_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_ready <= 1'b1;
        else if (!in_ready)
            in_ready <= out_ready;
        else
            in_ready <= !in_valid;
    end

    always @(posedge clk) begin
        if (in_ready)
            out_data <= in_data;
    end

endmodule
