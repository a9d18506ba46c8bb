// Register FIFO

module core_reg_fifo #(
    parameter WIDTH = 68,
    parameter DEPTH = 4,
    parameter COUNT_WIDTH = 3
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   push,
    input  wire [WIDTH-1:0]       push_data,
    output wire                   out_valid,
    input  wire                   out_ready,
    output wire [WIDTH-1:0]       out_data,
    output reg  [COUNT_WIDTH-1:0] count
);

    // The writer checks count before each push, so the FIFO never overflows.
    // Entry 0 is the head, so the output comes straight from a register.
    reg [WIDTH-1:0] entry [0:DEPTH-1];
    wire            pop = out_valid && out_ready;
    wire [31:0]     fill = {{(32-COUNT_WIDTH){1'b0}}, count};

    assign out_valid = (count != 0);
    assign out_data  = entry[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            count <= 0;
        else
            count <= count + {{(COUNT_WIDTH-1){1'b0}}, push} - {{(COUNT_WIDTH-1){1'b0}}, pop};
    end

    integer i;
    always @(posedge clk) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (pop) begin
                if (push && i == fill - 1)
                    entry[i] <= push_data;
                else if (i < DEPTH - 1)
                    entry[i] <= entry[i+1];
            end else if (push && i == fill) begin
                entry[i] <= push_data;
            end
        end
    end

endmodule
