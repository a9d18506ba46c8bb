// Crossbar broadcast fan-out

module xbar_fanout #(
    parameter PORTS = 13,
    parameter WIDTH = 68
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   in_valid,
    output wire                   in_ready,
    input  wire [WIDTH-1:0]       in_data,
    input  wire [PORTS-1:0]       in_ports,
    input  wire [PORTS-1:0]       port_live,
    output reg  [PORTS-1:0]       out_valid,
    input  wire [PORTS-1:0]       out_ready,
    output reg  [PORTS*WIDTH-1:0] out_data
);

    wire [PORTS-1:0] port_free;
    wire [PORTS-1:0] port_load;

    // Wait for every live port, addressed or not, to keep the port set off the ready path
    assign port_free = ~out_valid | out_ready | ~port_live;
    assign in_ready  = &port_free;
    assign port_load = {PORTS{in_valid && in_ready}} & in_ports & port_live;

    genvar p;
    generate
        for (p = 0; p < PORTS; p = p + 1) begin : port
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    out_valid[p] <= 1'b0;
                else if (!port_live[p])
                    out_valid[p] <= 1'b0;
                else if (port_load[p])
                    out_valid[p] <= 1'b1;
                else if (out_ready[p])
                    out_valid[p] <= 1'b0;
            end

            always @(posedge clk) begin
                if (port_load[p])
                    out_data[p*WIDTH +: WIDTH] <= in_data;
            end
        end
    endgenerate

endmodule
