// Simple dual-port SRAM, chip view

module lib_sram_sdp #(
    parameter WIDTH = 68,
    parameter DEPTH = 512,
    parameter ADDR_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
    input  wire                  clk,
    input  wire                  wr_en,
    input  wire [ADDR_WIDTH-1:0] wr_addr,
    input  wire [WIDTH-1:0]      wr_data,
    input  wire                  rd_en,
    input  wire [ADDR_WIDTH-1:0] rd_addr,
    output reg  [WIDTH-1:0]      rd_data
);

    reg [WIDTH-1:0] memory [0:DEPTH-1];

    always @(posedge clk) begin
        if (wr_en)
            memory[wr_addr] <= wr_data;
    end

    // Return unknown data on a read of the address being written, because the
    // block RAM leaves that case undefined.
    always @(posedge clk) begin
        if (rd_en) begin
`ifdef SYNTHESIS
            rd_data <= memory[rd_addr];
`else
            if (wr_en && wr_addr == rd_addr)
                rd_data <= {WIDTH{1'bx}};
            else
                rd_data <= memory[rd_addr];
`endif
        end
    end

endmodule
