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
    input  wire          rx_error,
    input  wire          rsm_received,

    output reg           dropping,
    output reg           error_event,
    output wire [23:0]   expect_point,
    output reg           eob_received,
    output reg           block_ack_received,

    output reg  [2:0]    queue_valid,
    input  wire [2:0]    queue_ready,
    output reg  [67:0]   queue_data,
    output reg  [71:0]   readout_data
);

    localparam [3:0] TYPE_DAT = 4'd0;
    localparam [3:0] TYPE_HDR = 4'd1;
    localparam [3:0] TYPE_TRM = 4'd2;
    localparam [3:0] TYPE_EOB = 4'd3;
    localparam [3:0] TYPE_ACK = 4'd4;

    integer c;

    reg [7:0] expected [0:2];
    assign expect_point = {expected[0], expected[1], expected[2]};

    // packet fields
    wire [3:0]  packet_type = rx_pkt[79:76];
    wire [3:0]  packet_chan = rx_pkt[75:72];
    wire [7:0]  packet_seq  = rx_pkt[71:64];
    wire [63:0] payload     = rx_pkt[63:0];
    wire [1:0]  chan        = packet_chan[1:0];
    wire        chan_known  = packet_chan < 4'd3;
    wire [7:0]  ahead       = packet_seq - expected[chan];
    wire        in_sequence = chan_known && ahead == 8'd0;
    wire        in_front    = chan_known && ahead != 8'd0 && ahead < WINDOW[7:0];
    wire        data_type   = packet_type == TYPE_DAT || packet_type == TYPE_HDR || packet_type == TYPE_TRM;
    wire        link_type   = chan == 2'd1 && (packet_type == TYPE_EOB || packet_type == TYPE_ACK);
    wire        arrive      = rx_pkt_valid && link_up && !dropping && !clear;

    // readout block state
    reg         held_valid;
    reg  [67:0] held_data;
    reg  [7:0]  block_count;
    reg  [31:0] block_sum;

    // A data packet is taken only when its queue can store it. One that is
    // refused is dropped without advancing, and the far end replays it after
    // its acknowledgment time-out.
    wire stores        = data_type || (chan == 2'd1 && packet_type == TYPE_EOB);
    wire readout_store = chan == 2'd1 && held_valid;
    wire store_ready   = chan == 2'd1 ? (!readout_store || queue_ready[1]) : queue_ready[chan];
    wire accept        = arrive && in_sequence && (!stores || store_ready);

    // EOB checks
    wire [7:0]  eob_count    = payload[55:48];
    wire [31:0] eob_checksum = payload[31:0];
    wire        eob_bad      = eob_checksum != block_sum || eob_count != block_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (c = 0; c < 3; c = c + 1)
                expected[c] <= 8'd0;
            dropping <= 1'b0;
            error_event <= 1'b0;
            eob_received <= 1'b0;
            block_ack_received <= 1'b0;
            queue_valid <= 3'b000;
            queue_data <= 68'd0;
            readout_data <= 72'd0;
            held_valid <= 1'b0;
            held_data <= 68'd0;
            block_count <= 8'd0;
            block_sum <= 32'd0;
        end else begin
            error_event <= 1'b0;
            eob_received <= 1'b0;
            block_ack_received <= 1'b0;
            queue_valid <= 3'b000;

            // start dropping on an error or a gap
            if (clear || !link_up) begin
                dropping <= 1'b0;
            end else if (rsm_received) begin
                dropping <= 1'b0;
            end else if (!dropping && (rx_error || (rx_pkt_valid && in_front))) begin
                dropping <= 1'b1;
                error_event <= 1'b1;
            end

            if (clear) begin
                for (c = 0; c < 3; c = c + 1)
                    expected[c] <= 8'd0;
                held_valid <= 1'b0;
                block_count <= 8'd0;
                block_sum <= 32'd0;
            end else if (accept) begin
                expected[chan] <= expected[chan] + 1'b1;

                // Drop a reserved type. It still used its sequence number.
                if (!data_type && !link_type) begin
                    queue_valid <= 3'b000;
                end else if (chan != 2'd1) begin
                    queue_valid[chan] <= 1'b1;
                    queue_data <= {packet_type, payload};
                end else if (packet_type == TYPE_ACK) begin
                    block_ack_received <= 1'b1;
                end else if (packet_type == TYPE_EOB) begin
                    eob_received <= 1'b1;
                    if (held_valid) begin
                        queue_valid[1] <= 1'b1;
                        readout_data <= {2'b00, eob_bad, 1'b1, held_data};
                    end
                    held_valid <= 1'b0;
                    block_count <= 8'd0;
                    block_sum <= 32'd0;
                end else begin
                    if (held_valid) begin
                        queue_valid[1] <= 1'b1;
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
