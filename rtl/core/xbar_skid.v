// Crossbar skid buffer

module xbar_skid #(
    parameter WIDTH = 68
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             flush,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    reg             spare_valid;
    reg [WIDTH-1:0] spare_data;
    wire            advance = out_ready || !out_valid;

    // Take input only while the spare entry is empty, so in_ready is a register
    assign in_ready = !spare_valid;

    // Drop the held entries and the input of a flush cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else if (flush) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else if (advance) begin
            out_valid   <= spare_valid || in_valid;
            spare_valid <= 1'b0;
        end else if (in_valid && in_ready) begin
            spare_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (advance)
            out_data <= spare_valid ? spare_data : in_data;
        if (!advance && in_valid && in_ready)
            spare_data <= in_data;
    end

endmodule
