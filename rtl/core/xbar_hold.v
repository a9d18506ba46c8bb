// Crossbar input register

module xbar_hold #(
    parameter WIDTH = 68
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    // Accept only into an empty register. A reply channel carries at most one
    // packet per lane slot, so one packet every second cycle is enough.
    assign in_ready = !out_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else if (out_valid)
            out_valid <= !out_ready;
        else
            out_valid <= in_valid;
    end

    always @(posedge clk) begin
        if (!out_valid)
            out_data <= in_data;
    end

endmodule
