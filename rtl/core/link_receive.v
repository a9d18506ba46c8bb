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
    output wire [71:0]   readout_data
);

    localparam [3:0] TYPE_DAT = 4'd0;
    localparam [3:0] TYPE_HDR = 4'd1;
    localparam [3:0] TYPE_TRM = 4'd2;
    localparam [3:0] TYPE_EOB = 4'd3;
    localparam [3:0] TYPE_ACK = 4'd4;

    integer i;
    integer k;

    reg [7:0] expected [0:2];
    assign expect_point = {expected[0], expected[1], expected[2]};

    // Check each packet against the sequence state in the cycle before it is
    // valid. The PHY's packet register holds the whole packet from the last
    // payload symbol on, a symbol before the valid flag, and the expected
    // numbers and block state change only a slot away from any packet, so
    // the checks registered as the flag rises are those of the packet
    // itself. This keeps the compares off the path from the PHY to the queue
    // write. The benches assert that the packet holds in the cycle before.
    wire [3:0]  arriving_chan  = rx_pkt[75:72];
    wire [3:0]  arriving_type  = rx_pkt[79:76];
    wire        arriving_data  = arriving_type == TYPE_DAT || arriving_type == TYPE_HDR ||
                                 arriving_type == TYPE_TRM;
    wire        arriving_eob   = arriving_chan[1:0] == 2'd1 && arriving_type == TYPE_EOB;

    // Compare the sequence number with every channel's expected number at
    // once and pick the channel's results after, so no multiplexer lies in
    // front of the subtraction. A packet is in sequence on an equality alone.
    reg  [2:0]  arriving_equal;
    reg  [2:0]  arriving_near;
    reg  [7:0]  arriving_offset [0:2];
    always @(*) begin
        for (k = 0; k < 3; k = k + 1) begin
            arriving_offset[k] = rx_pkt[71:64] - expected[k];
            arriving_equal[k] = rx_pkt[71:64] == expected[k];
            arriving_near[k] = arriving_offset[k] < WINDOW[7:0];
        end
    end

    reg         held_valid;
    reg  [7:0]  block_count;
    reg  [31:0] block_sum;

    reg         reads_data;
    reg         reads_stored;
    reg         reads_match;
    reg         reads_gap;
    reg         reads_trigger;
    reg         reads_control;
    reg         reads_block;
    reg         reads_mismatch;
    always @(posedge clk) begin
        reads_data <= arriving_data;
        reads_stored <= arriving_data || arriving_eob;
        reads_match <= arriving_chan < 4'd3 && arriving_equal[arriving_chan[1:0]];
        reads_gap <= arriving_chan < 4'd3 && !arriving_equal[arriving_chan[1:0]] &&
                     arriving_near[arriving_chan[1:0]];
        reads_trigger <= arriving_chan == 4'd0 && arriving_data && arriving_equal[0];
        reads_control <= arriving_chan == 4'd2 && arriving_data && arriving_equal[2];
        reads_block <= arriving_chan == 4'd1 && arriving_equal[1] && (arriving_data || arriving_type == TYPE_EOB);
        reads_mismatch <= rx_pkt[31:0] != block_sum || rx_pkt[55:48] != block_count;
    end

    reg         packet_valid;
    reg  [79:0] packet;
    reg         in_sequence;
    reg         in_front;
    reg         data_type;
    reg         stores;
    reg         trigger_write;
    reg         control_write;
    reg         readout_write;
    reg         held_load;
    reg         eob_load;
    reg         eob_mismatch;

    // Decide the write of a trigger or slow-control packet as it is
    // registered, from the terms that the accept below uses a cycle later:
    // the link state and the queue's ready flag, which the accept takes from
    // registers of this same edge. The queue's write enable and the memory
    // address then come straight from a register.
    wire        arriving_open  = rx_pkt_valid && link_up && !clear;

    // Readout packets wait for the block end. Decide their write in the same
    // way and write the held packet in the cycle its successor or the EOB is
    // taken, so no register lies between the held packet and the queue. The
    // block state changes only when a packet is taken, a slot before, so the
    // EOB checks can be made as the EOB is registered.
    wire        arriving_block = arriving_open && reads_block;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_valid <= 1'b0;
            in_sequence <= 1'b0;
            in_front <= 1'b0;
            data_type <= 1'b0;
            stores <= 1'b0;
            trigger_write <= 1'b0;
            control_write <= 1'b0;
            readout_write <= 1'b0;
            held_load <= 1'b0;
            eob_load <= 1'b0;
            eob_mismatch <= 1'b0;
        end else begin
            packet_valid <= rx_pkt_valid;
            data_type <= reads_data;
            stores <= reads_stored;
            in_sequence <= reads_match;
            in_front <= reads_gap;
            trigger_write <= arriving_open && reads_trigger && queue_ready[0];
            control_write <= arriving_open && reads_control && queue_ready[2];
            readout_write <= arriving_block && held_valid && queue_ready[1];
            held_load <= arriving_block && reads_data && (!held_valid || queue_ready[1]);
            eob_load <= arriving_block && !reads_data && (!held_valid || queue_ready[1]);
            eob_mismatch <= reads_mismatch;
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
    reg  [67:0] held_data;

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

    // Register the successors of the expected numbers and the block count
    // a cycle behind them, so an accept only selects. Packets arrive a slot
    // apart and a clear is followed by at least 7 cycles without a packet
    // taken, so each successor is current whenever it is used.
    reg  [7:0] expected_succ [0:2];
    reg  [7:0] block_count_succ;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 3; i = i + 1)
                expected_succ[i] <= 8'd1;
            block_count_succ <= 8'd1;
        end else begin
            for (i = 0; i < 3; i = i + 1)
                expected_succ[i] <= expected[i] + 8'd1;
            block_count_succ <= block_count + 8'd1;
        end
    end

    wire readout_store = chan == 2'd1 && held_valid;
    wire store_ready   = chan == 2'd1 ? (!readout_store || room[1]) : room[chan];
    wire accept        = arrive && in_sequence && (!stores || store_ready);

    // Write trigger and slow-control packets straight into their queues, to
    // keep the trigger path short. A clear in the cycle of a readout write
    // drops the block, as it drops the take.
    wire readout_eob = packet_type == TYPE_EOB;
    assign queue_valid = {control_write, readout_write && !clear, trigger_write};
    assign readout_data = {2'b00, readout_eob && eob_mismatch, readout_eob, held_data};
    assign queue_data = {packet_type, payload};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 3; i = i + 1)
                expected[i] <= 8'd0;
            dropping <= 3'b000;
            error_event <= 1'b0;
            eob_received <= 1'b0;
            block_ack_received <= 1'b0;
            held_valid <= 1'b0;
            block_count <= 8'd0;
            block_sum <= 32'd0;
        end else begin
            error_event <= 1'b0;
            eob_received <= 1'b0;
            block_ack_received <= 1'b0;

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
                expected[chan] <= expected_succ[chan];

                // Build the readout block. A reserved type is dropped but
                // still used its sequence number.
                if (chan == 2'd1 && packet_type == TYPE_ACK) begin
                    block_ack_received <= 1'b1;
                end else if (chan == 2'd1 && packet_type == TYPE_EOB) begin
                    eob_received <= 1'b1;
                    held_valid <= 1'b0;
                    block_count <= 8'd0;
                    block_sum <= 32'd0;
                end else if (chan == 2'd1 && data_type) begin
                    held_valid <= 1'b1;
                    block_count <= block_count_succ;
                    block_sum <= block_sum + payload[63:32] + payload[31:0];
                end
            end
        end
    end

    // Keep the packet words without a reset, since only the flags above say
    // whether they hold anything. Their loads are decided with the readout
    // write above.
    always @(posedge clk) begin
        packet <= rx_pkt;
        if (eob_load && !clear)
            eob_fields <= payload[63:48];
        if (held_load && !clear)
            held_data <= {packet_type, payload};
    end

endmodule
