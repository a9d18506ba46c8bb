// Crossbar port-end stage

module xbar_port (
    input  wire           clk,
    input  wire           rst_n,

    // Link layer
    input  wire [2:0]     link_rx_valid,
    output wire [2:0]     link_rx_ready,
    input  wire [3*68-1:0] link_rx_data,
    input  wire           link_rx_block_end,
    input  wire           link_rx_block_bad,
    output wire [2:0]     link_tx_valid,
    input  wire [2:0]     link_tx_ready,
    output wire [3*68-1:0] link_tx_data,
    input  wire           link_up,
    input  wire           link_restart,
    input  wire           link_lock,
    input  wire           link_hung,
    output reg            link_drop,

    // Crossbar, builder and endpoint
    output wire [2:0]     core_rx_valid,
    input  wire [2:0]     core_rx_ready,
    output wire [3*68-1:0] core_rx_data,
    output wire           core_rx_block_end,
    output wire           core_rx_block_bad,
    input  wire [2:0]     core_tx_valid,
    output wire [2:0]     core_tx_ready,
    input  wire [3*68-1:0] core_tx_data,
    output reg            port_up,
    output reg            port_restart,
    output reg            port_lock,
    output reg            port_hung,
    input  wire           port_drop
);

    // Register port state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_up      <= 1'b0;
            port_restart <= 1'b0;
            port_lock    <= 1'b0;
            port_hung    <= 1'b0;
            link_drop    <= 1'b0;
        end else begin
            port_up      <= link_up;
            port_restart <= link_restart;
            port_lock    <= link_lock;
            port_hung    <= link_hung;
            link_drop    <= port_drop;
        end
    end

    // Drop what the stage holds, and what the link offers, in the cycle of a
    // restart and the next. The link clears its queues before it reports the
    // restart, so anything held here belongs to the old session.
    wire drop = link_restart || port_restart;

    // Receive channels, the readout channel with its block flags
    xbar_skid #(.WIDTH(68)) trigger_receive (
        .clk(clk), .rst_n(rst_n), .flush(drop),
        .in_valid(link_rx_valid[0]), .in_ready(link_rx_ready[0]), .in_data(link_rx_data[0 +: 68]),
        .out_valid(core_rx_valid[0]), .out_ready(core_rx_ready[0]), .out_data(core_rx_data[0 +: 68])
    );

    xbar_skid #(.WIDTH(70)) readout_receive (
        .clk(clk), .rst_n(rst_n), .flush(drop),
        .in_valid(link_rx_valid[1]), .in_ready(link_rx_ready[1]),
        .in_data({link_rx_block_bad, link_rx_block_end, link_rx_data[68 +: 68]}),
        .out_valid(core_rx_valid[1]), .out_ready(core_rx_ready[1]),
        .out_data({core_rx_block_bad, core_rx_block_end, core_rx_data[68 +: 68]})
    );

    xbar_skid #(.WIDTH(68)) control_receive (
        .clk(clk), .rst_n(rst_n), .flush(drop),
        .in_valid(link_rx_valid[2]), .in_ready(link_rx_ready[2]), .in_data(link_rx_data[136 +: 68]),
        .out_valid(core_rx_valid[2]), .out_ready(core_rx_ready[2]), .out_data(core_rx_data[136 +: 68])
    );

    // Transmit channels
    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : transmit
            xbar_skid #(.WIDTH(68)) stage (
                .clk(clk), .rst_n(rst_n), .flush(drop),
                .in_valid(core_tx_valid[c]), .in_ready(core_tx_ready[c]), .in_data(core_tx_data[c*68 +: 68]),
                .out_valid(link_tx_valid[c]), .out_ready(link_tx_ready[c]), .out_data(link_tx_data[c*68 +: 68])
            );
        end
    endgenerate

endmodule
