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

    reg [WIDTH-1:0] spare_data;
    reg             spare_empty;
    wire            advance = out_ready || !out_valid;

    // Hold in_ready low in reset and raise it in the first cycle after, so
    // that nothing is taken into a buffer in reset and a transfer offered as
    // the reset ends is taken at once. It is the AND of two flops, the spare
    // entry's empty flag and the last flop of the reset synchronizer.
    assign in_ready = rst_n && spare_empty;

    // Take input only while the spare entry is empty
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid   <= 1'b0;
            spare_empty <= 1'b1;
        end else if (flush) begin
            out_valid   <= 1'b0;
            spare_empty <= 1'b1;
        end else if (advance) begin
            out_valid   <= !spare_empty || in_valid;
            spare_empty <= 1'b1;
        end else if (in_valid && spare_empty) begin
            spare_empty <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (advance)
            out_data <= spare_empty ? in_data : spare_data;
        if (!advance && in_valid && spare_empty)
            spare_data <= in_data;
    end

endmodule
