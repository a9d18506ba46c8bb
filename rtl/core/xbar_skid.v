// Crossbar skid buffer

module xbar_skid #(
    parameter WIDTH = 68
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             flush,
    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    reg [WIDTH-1:0] spare_data;
    wire            advance = out_ready || !out_valid;

    // Take input only while the spare entry is empty. in_ready is that
    // register itself, with no gate behind it, so the boundary check can see it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            in_ready  <= 1'b1;
        end else if (flush) begin
            out_valid <= 1'b0;
            in_ready  <= 1'b1;
        end else if (advance) begin
            out_valid <= !in_ready || in_valid;
            in_ready  <= 1'b1;
        end else if (in_valid && in_ready) begin
            in_ready  <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (advance)
            out_data <= in_ready ? in_data : spare_data;
        if (!advance && in_valid && in_ready)
            spare_data <= in_data;
    end

endmodule
