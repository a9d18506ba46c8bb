// Two-entry input queue

module xbar_queue #(
    parameter WIDTH = 70
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             flush,
    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    // Select the head by a read pointer instead of moving data, so that
    // out_ready drives three registers and not a clock enable on every bit.
    reg [WIDTH-1:0] entry [0:1];
    reg             write_slot;
    reg             read_slot;
    wire            push = in_valid && in_ready;
    wire            pop  = out_valid && out_ready;

    assign out_data = entry[read_slot];

    // Track empty, one and two entries with out_valid and in_ready
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= 1'b0;
            read_slot  <= 1'b0;
            out_valid  <= 1'b0;
            in_ready   <= 1'b1;
        end else if (flush) begin
            write_slot <= 1'b0;
            read_slot  <= 1'b0;
            out_valid  <= 1'b0;
            in_ready   <= 1'b1;
        end else begin
            if (push)
                write_slot <= !write_slot;
            if (pop)
                read_slot <= !read_slot;
            if (push && !pop) begin
                out_valid <= 1'b1;
                in_ready  <= !out_valid;
            end else if (pop && !push) begin
                out_valid <= !in_ready;
                in_ready  <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (push)
            entry[write_slot] <= in_data;
    end

endmodule
