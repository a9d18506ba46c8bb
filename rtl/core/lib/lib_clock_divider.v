// Clock divider, chip view

module lib_clock_divider #(
    parameter DIVIDE = 2
) (
    input  wire clk,
    input  wire rst_n,
    output wire clk_out,
    output wire clk_en
);

    localparam COUNT_WIDTH = (DIVIDE > 2) ? $clog2(DIVIDE) : 1;
    localparam [COUNT_WIDTH-1:0] LAST = DIVIDE[COUNT_WIDTH-1:0] - 1'b1;
    localparam [COUNT_WIDTH-1:0] HIGH_COUNT = DIVIDE[COUNT_WIDTH:1];

    assign clk_en = 1'b1;

    generate
        if (DIVIDE < 2) begin : pass
            assign clk_out = clk;
            wire unused = rst_n;
        end else begin : divide
            reg  [COUNT_WIDTH-1:0] count;
            reg                    divided;
            wire [COUNT_WIDTH-1:0] count_next = (count == LAST) ? {COUNT_WIDTH{1'b0}} : count + 1'b1;

            // count the input cycles
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    count <= LAST;
                else
                    count <= count_next;
            end

            // rise as the count wraps to zero
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    divided <= 1'b0;
                else
                    divided <= (count_next < HIGH_COUNT);
            end

            assign clk_out = divided;
        end
    endgenerate

endmodule
