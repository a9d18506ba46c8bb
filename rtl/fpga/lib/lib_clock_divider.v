// Clock divider, FPGA view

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

    // Keep the full clock and pulse the enable in the cycle before the edge on
    // which the chip view's divided clock rises.
    assign clk_out = clk;

    generate
        if (DIVIDE < 2) begin : pass
            assign clk_en = 1'b1;
            wire unused = rst_n;
        end else begin : divide
            reg [COUNT_WIDTH-1:0] count;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    count <= LAST;
                else if (count == LAST)
                    count <= {COUNT_WIDTH{1'b0}};
                else
                    count <= count + 1'b1;
            end

            assign clk_en = (count == LAST);
        end
    endgenerate

endmodule
