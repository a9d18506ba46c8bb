// Crossbar port-end stage

module xbar_port #(
    parameter TRIGGER_CREDITS = 2,
    parameter READOUT_CREDITS = 4,
    parameter CONTROL_CREDITS = 2,
    parameter CLOSE_CHANNELS  = 3'b110
) (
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
    output reg  [2:0]     core_rx_valid,
    input  wire [2:0]     core_rx_credit,
    output reg  [3*68-1:0] core_rx_data,
    output reg            core_rx_block_end,
    output reg            core_rx_block_bad,
    input  wire [2:0]     core_tx_valid,
    output wire [2:0]     core_tx_ready,
    input  wire [3*68-1:0] core_tx_data,
    output reg            port_up,
    output reg            port_restart,
    output reg            port_lock,
    output reg            port_hung,
    input  wire           port_drop,
    input  wire           port_left
);

    localparam CREDIT_BITS = 3;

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

    // Restart hold
    // Take nothing from the restart until the far end's queues have been
    // cleared and the last credit of the old session is back, five cycles in
    // all. The sinks clear on their own registered restart, two cycles after
    // link_restart, and a credit for a packet taken then needs two more.
    reg  [2:0] restart_delay;
    wire       hold = link_restart || port_restart || restart_delay != 3'b000;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            restart_delay <= 3'b000;
        else
            restart_delay <= {restart_delay[1:0], port_restart};
    end

    // Receive channels
    // Each channel holds as many credits as its sink at the crossbar or the
    // builder has entries, and takes a packet from the link layer only against
    // one. A returned credit is registered here before it is counted. ready
    // is low in reset and rises in the first cycle after it.
    reg  [2:0]             credit_back;
    reg  [CREDIT_BITS-1:0] credits [0:2];
    wire [2:0]             take = link_rx_valid & link_rx_ready;

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : receive
            localparam [CREDIT_BITS-1:0] LIMIT = (c == 0) ? TRIGGER_CREDITS :
                                                 (c == 1) ? READOUT_CREDITS : CONTROL_CREDITS;

            assign link_rx_ready[c] = rst_n && !hold && (credits[c] != {CREDIT_BITS{1'b0}} || credit_back[c]);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    credit_back[c]   <= 1'b0;
                    credits[c]       <= LIMIT;
                    core_rx_valid[c] <= 1'b0;
                end else begin
                    credit_back[c]   <= core_rx_credit[c];
                    core_rx_valid[c] <= take[c];
                    if (hold)
                        credits[c] <= LIMIT;
                    else
                        credits[c] <= credits[c] + {{(CREDIT_BITS-1){1'b0}}, credit_back[c]}
                                                 - {{(CREDIT_BITS-1){1'b0}}, take[c]};
                end
            end
        end
    endgenerate

    // Load the data registers every cycle, so they need no clock enable.
    always @(posedge clk) begin
        core_rx_data      <= link_rx_data;
        core_rx_block_end <= link_rx_block_end;
        core_rx_block_bad <= link_rx_block_bad;
    end

    // Transmit channels
    // One register per channel, which takes a packet only while empty, so a
    // channel passes one packet every second cycle. core_tx_ready is the
    // empty flag itself. Drop what the register holds, and what it is
    // offered, in the cycle of a restart and the next, because the link layer
    // has cleared its queues for the new session.
    localparam TYPE_HDR = 4'd1;
    localparam TYPE_TRM = 4'd2;

    wire           drop = link_restart || port_restart;
    reg            left;
    reg  [2:0]     transmit_empty;
    reg  [3*68-1:0] transmit_data;

    assign core_tx_ready = transmit_empty;
    assign link_tx_valid = ~transmit_empty;
    assign link_tx_data  = transmit_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            left <= 1'b0;
        else
            left <= port_left;
    end

    generate
        for (c = 0; c < 3; c = c + 1) begin : transmit
            wire trailer_due;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    transmit_empty[c] <= 1'b1;
                else if (drop)
                    transmit_empty[c] <= 1'b1;
                else if (!transmit_empty[c])
                    transmit_empty[c] <= link_tx_ready[c] && !trailer_due;
                else
                    transmit_empty[c] <= !core_tx_valid[c] && !trailer_due;
            end

            if (CLOSE_CHANNELS[c]) begin : closing
                // Close a transfer cut by the port leaving
                // A port that leaves the crossbar's masks in the middle of a
                // transfer gets nothing more of it, while its link layer keeps
                // what it already holds and sends it on a kept session. Queue a
                // TRM of source 0 and status bit 15 behind it, so that the far
                // end never sees an HDR without a TRM. The transfer state is
                // read from the register's own packet and the TRM is owed from
                // a register, which keeps the crossbar's packet within two LUT
                // levels of a register.
                reg         open;
                reg         due;
                reg  [15:0] number;
                wire [3:0]  held_type    = transmit_data[c*68+64 +: 4];
                wire        held_header  = !transmit_empty[c] && held_type == TYPE_HDR;
                wire        held_trailer = !transmit_empty[c] && held_type == TYPE_TRM;
                wire        open_after   = held_header || (open && !held_trailer);
                wire        take_in      = transmit_empty[c] && core_tx_valid[c];
                wire        take_out     = !transmit_empty[c] && link_tx_ready[c];
                wire        close        = due && !take_in && (transmit_empty[c] || take_out);
                wire [15:0] close_number = held_header ? transmit_data[c*68 +: 16] : number;
                assign trailer_due = due;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        open <= 1'b0;
                        due  <= 1'b0;
                    end else if (drop) begin
                        open <= 1'b0;
                        due  <= 1'b0;
                    end else begin
                        if (take_out)
                            open <= open_after && !due;
                        due <= open_after && (due || left) && !close;
                    end
                end

                always @(posedge clk) begin
                    if (held_header)
                        number <= transmit_data[c*68 +: 16];
                    if (transmit_empty[c] || take_out)
                        transmit_data[c*68 +: 68] <= close ? {TYPE_TRM, 16'h0000, close_number, 16'h8000, 16'h0000} :
                                                             core_tx_data[c*68 +: 68];
                end
            end else begin : plain
                assign trailer_due = 1'b0;

                always @(posedge clk) begin
                    if (transmit_empty[c])
                        transmit_data[c*68 +: 68] <= core_tx_data[c*68 +: 68];
                end
            end
        end
    endgenerate

endmodule
