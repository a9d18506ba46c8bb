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
    output reg  [PORTS-1:0]       port_overflow
);

    reg  [WIDTH-1:0] shared_data;
    reg  [PORTS-1:0] pending;
    wire [PORTS-1:0] port_room;
    wire [PORTS-1:0] port_free;
    wire [PORTS-1:0] port_load;
    wire [PORTS-1:0] port_lost;
    wire             load;

    // Wait for every live port, addressed or not, to keep the port set off the ready path.
    // A port's room is its pending bit alone, so the ready from the port never
    // reaches this decision in the same cycle.
    assign port_room     = ~pending;
    assign port_free     = port_room | ~port_live;
    assign in_ready      = (WAIT_ALL != 0) ? &port_free : 1'b1;
    assign load          = in_valid && in_ready;
    assign port_load     = {PORTS{load}} & in_ports & port_live;

    // Without WAIT_ALL the packet never waits and overwrites the shared register.
    // A port that has not taken the one before loses that older packet and is
    // reported one cycle later, so that its ready passes one gate before a
    // register. It keeps its bit only if the new packet addresses it. A port
    // that leaves in that cycle drops its packet without a report.
    assign port_lost     = (WAIT_ALL != 0) ? {PORTS{1'b0}} : ({PORTS{load}} & port_live & pending & ~out_ready);

    // Hold the packet once for every port
    always @(posedge clk) begin
        if (load)
            shared_data <= in_data;
    end

    // Track the ports still to take it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending       <= {PORTS{1'b0}};
            port_overflow <= {PORTS{1'b0}};
        end else begin
            pending       <= port_live & (port_load | (pending & ~out_ready & ~{PORTS{load}}));
            port_overflow <= port_lost;
        end
    end

    assign out_valid = pending;
    assign out_data  = {PORTS{shared_data}};

endmodule
