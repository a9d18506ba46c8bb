// Link receive path

module link_receive #(
    parameter WINDOW = 32
) (
    input  wire          clk,
    input  wire          rst_n,

    input  wire          link_up,
    input  wire          clear,

    input  wire          rx_pkt_valid,
    input  wire [79:0]   rx_pkt,
    input  wire          rsm_received,

    output reg  [2:0]    dropping,
    output reg           error_event,
    output wire [23:0]   expect_point,
    output reg           eob_received,
    output reg  [15:0]   eob_fields,
    output reg           block_ack_received,

    output wire [2:0]    queue_valid,
    input  wire [2:0]    queue_ready,
    output wire [67:0]   queue_data,
    output reg  [71:0]   readout_data
);

    localparam [3:0] TYPE_DAT = 4'd0;
    localparam [3:0] TYPE_HDR = 4'd1;
    localparam [3:0] TYPE_TRM = 4'd2;
    localparam [3:0] TYPE_EOB = 4'd3;
    localparam [3:0] TYPE_ACK = 4'd4;

    integer i;

    reg [7:0] expected [0:2];
    assign expect_point = {expected[0], expected[1], expected[2]};

    // Register each packet with its sequence check. Packets arrive a slot
    // apart, so the expected number cannot change before the packet acts.
    wire [3:0]  arriving_chan  = rx_pkt[75:72];
    wire [7:0]  arriving_ahead = rx_pkt[71:64] - expected[arriving_chan[1:0]];
    reg         packet_valid;
    reg  [79:0] packet;
    reg         in_sequence;
    reg         in_front;
    reg         data_type;
    reg         link_type;
    reg         stores;

    // decode the type on the way in
    wire [3:0]  arriving_type = rx_pkt[79:76];
    wire        arriving_data = arriving_type == TYPE_DAT || arriving_type == TYPE_HDR ||
                                arriving_type == TYPE_TRM;
    wire        arriving_eob  = arriving_chan[1:0] == 2'd1 && arriving_type == TYPE_EOB;
    wire        arriving_ack  = arriving_chan[1:0] == 2'd1 && arriving_type == TYPE_ACK;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_valid <= 1'b0;
            packet <= 80'd0;
            in_sequence <= 1'b0;
            in_front <= 1'b0;
            data_type <= 1'b0;
            link_type <= 1'b0;
            stores <= 1'b0;
        end else begin
            packet_valid <= rx_pkt_valid;
            packet <= rx_pkt;
            data_type <= arriving_data;
            link_type <= arriving_eob || arriving_ack;
            stores <= arriving_data || arriving_eob;
            in_sequence <= arriving_chan < 4'd3 && arriving_ahead == 8'd0;
            in_front <= arriving_chan < 4'd3 && arriving_ahead != 8'd0 && arriving_ahead < WINDOW[7:0];
        end
    end

    // packet fields
    wire [3:0]  packet_type = packet[79:76];
    wire [1:0]  chan        = packet[73:72];
    wire [63:0] payload     = packet[63:0];
    wire [9:0]  unused_header = {packet[75:74], packet[71:64]};
    // Register the link state for the packet path. A change that a received
    // set causes comes a slot away from any packet. A packet that arrives in
    // the cycle the lock is lost is still taken, and the far end replays from
    // its acknowledged point, so the receiver sees a duplicate.
    reg         open;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            open <= 1'b0;
        else
            open <= link_up && !clear;
    end

    // Take a packet with its channel's expected number also while any
    // channel drops, so a trigger behind a lost readout packet goes on.
    wire        arrive      = packet_valid && open;


    // readout block state
    reg         held_valid;
    reg  [67:0] held_data;
    reg  [7:0]  block_count;
    reg  [31:0] block_sum;

    // A data packet is taken only when its queue can store it. One that is
    // refused is dropped without advancing, and the far end replays it after
    // its acknowledgment time-out.
    // Take the queues' ready flags from registers. Packets arrive a slot
    // apart, so no write lies between a flag and its use. A read in between
    // only adds room, so a trigger or slow-control queue that was full in the
    // cycle before refuses the packet, and the block credit keeps room on
    // the readout queue.
    reg  [2:0] room;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            room <= 3'b000;
        else
            room <= queue_ready;
    end

    wire readout_store = chan == 2'd1 && held_valid;
    wire store_ready   = chan == 2'd1 ? (!readout_store || room[1]) : room[chan];
    wire accept        = arrive && in_sequence && (!stores || store_ready);

    // Write trigger and slow-control packets straight into their queues, to
    // keep the trigger path short. Readout packets wait for the block end.
    reg  readout_valid;
    wire plain_write = accept && data_type;
    assign queue_valid = {plain_write && chan == 2'd2, readout_valid, plain_write && chan == 2'd0};
    assign queue_data = {packet_type, payload};

    // EOB checks
    wire [7:0]  eob_count    = payload[55:48];
    wire [31:0] eob_checksum = payload[31:0];
    wire        eob_bad      = eob_checksum != block_sum || eob_count != block_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 3; i = i + 1)
                expected[i] <= 8'd0;
            dropping <= 3'b000;
            error_event <= 1'b0;
            eob_received <= 1'b0;
            eob_fields <= 16'd0;
            block_ack_received <= 1'b0;
            readout_valid <= 1'b0;
            readout_data <= 72'd0;
            held_valid <= 1'b0;
            held_data <= 68'd0;
            block_count <= 8'd0;
            block_sum <= 32'd0;
        end else begin
            error_event <= 1'b0;
            eob_received <= 1'b0;
            block_ack_received <= 1'b0;
            readout_valid <= 1'b0;

            // Start dropping a channel on its own gap only. A discarded slot
            // names no channel, so its channel shows the gap with its next
            // packet, or its acknowledgment time-out replays it.
            if (clear || !link_up || rsm_received) begin
                dropping <= 3'b000;
            end else if (packet_valid && in_front && !dropping[chan]) begin
                dropping[chan] <= 1'b1;
                error_event <= 1'b1;
            end

            if (clear) begin
                for (i = 0; i < 3; i = i + 1)
                    expected[i] <= 8'd0;
                held_valid <= 1'b0;
                block_count <= 8'd0;
                block_sum <= 32'd0;
            end else if (accept) begin
                expected[chan] <= expected[chan] + 1'b1;

                // Drop a reserved type. It still used its sequence number.
                if (!data_type && !link_type) begin
                    readout_valid <= 1'b0;
                end else if (chan != 2'd1) begin
                    readout_valid <= 1'b0;
                end else if (packet_type == TYPE_ACK) begin
                    block_ack_received <= 1'b1;
                end else if (packet_type == TYPE_EOB) begin
                    eob_received <= 1'b1;
                    eob_fields <= payload[63:48];
                    if (held_valid) begin
                        readout_valid <= 1'b1;
                        readout_data <= {2'b00, eob_bad, 1'b1, held_data};
                    end
                    held_valid <= 1'b0;
                    block_count <= 8'd0;
                    block_sum <= 32'd0;
                end else begin
                    if (held_valid) begin
                        readout_valid <= 1'b1;
                        readout_data <= {2'b00, 1'b0, 1'b0, held_data};
                    end
                    held_valid <= 1'b1;
                    held_data <= {packet_type, payload};
                    block_count <= block_count + 1'b1;
                    block_sum <= block_sum + payload[63:32] + payload[31:0];
                end
            end
        end
    end

endmodule
