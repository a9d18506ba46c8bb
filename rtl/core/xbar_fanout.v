// Crossbar broadcast fan-out

module xbar_fanout #(
    parameter PORTS    = 13,
    parameter WIDTH    = 68,
    parameter WAIT_ALL = 1
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   in_valid,
    output wire                   in_ready,
    input  wire [WIDTH-1:0]       in_data,
    input  wire [PORTS-1:0]       in_ports,
    input  wire [PORTS-1:0]       port_live,
    output wire [PORTS-1:0]       out_valid,
    input  wire [PORTS-1:0]       out_ready,
    output wire [PORTS*WIDTH-1:0] out_data,
    output wire [PORTS-1:0]       port_overflow
);

    wire [PORTS-1:0] port_room;
    wire [PORTS-1:0] port_free;
    wire [PORTS-1:0] port_load;

    // Wait for every live port, addressed or not, to keep the port set off the ready path.
    // Each port's room is a register of its skid buffer, so the ready from the port
    // never reaches this decision in the same cycle.
    // Without WAIT_ALL the packet never waits. A port whose output register is busy
    // keeps it in the spare entry, and a port whose spare entry is still full loses
    // it and is reported in port_overflow.
    assign port_free     = port_room | ~port_live;
    assign in_ready      = (WAIT_ALL != 0) ? &port_free : 1'b1;
    assign port_load     = {PORTS{in_valid && in_ready}} & in_ports & port_live;
    assign port_overflow = (WAIT_ALL != 0) ? {PORTS{1'b0}} : (port_load & ~port_room);

    genvar p;
    generate
        for (p = 0; p < PORTS; p = p + 1) begin : port
            xbar_skid #(.WIDTH(WIDTH)) stage (
                .clk(clk), .rst_n(rst_n), .flush(!port_live[p]),
                .in_valid(port_load[p] && port_room[p]), .in_ready(port_room[p]), .in_data(in_data),
                .out_valid(out_valid[p]), .out_ready(out_ready[p]), .out_data(out_data[p*WIDTH +: WIDTH])
            );
        end
    endgenerate

endmodule
