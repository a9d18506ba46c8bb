// ARP reply source

module gbe_arp (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [47:0] local_mac,
    input  wire [31:0] local_ip,

    input  wire        request,
    input  wire [47:0] request_sender_mac,
    input  wire [31:0] request_sender_ip,
    input  wire [31:0] request_target_ip,

    output reg         frame_valid,
    input  wire        frame_start,
    input  wire        frame_take,
    output wire [7:0]  frame_byte,
    output wire        frame_end,
    output reg         reply_sent
);

    localparam REPLY_BYTES = 42;

    reg [47:0] peer_mac;
    reg [31:0] peer_ip;
    reg        active;
    reg [5:0]  index;

    // Accept requests only while no reply is being sent, because the reply
    // reads the peer address byte by byte. A request dropped here is retried
    // by its sender.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peer_mac    <= 48'h0;
            peer_ip     <= 32'h0;
            frame_valid <= 1'b0;
            active      <= 1'b0;
            index       <= 6'd0;
            reply_sent  <= 1'b0;
        end else begin
            reply_sent <= 1'b0;

            // take request
            if (request && !active && !frame_start && request_target_ip == local_ip) begin
                peer_mac    <= request_sender_mac;
                peer_ip     <= request_sender_ip;
                frame_valid <= 1'b1;
            end

            // send reply
            if (frame_start) begin
                active      <= 1'b1;
                frame_valid <= 1'b0;
                index       <= 6'd0;
            end else if (active && frame_take) begin
                index <= index + 6'd1;
                if (frame_end) begin
                    active     <= 1'b0;
                    reply_sent <= 1'b1;
                end
            end
        end
    end

    // assemble reply
    wire [REPLY_BYTES*8-1:0] reply = {
        peer_mac, local_mac, 16'h0806,
        16'h0001, 16'h0800, 8'h06, 8'h04, 16'h0002,
        local_mac, local_ip, peer_mac, peer_ip
    };

    // Present each reply byte from a register, loaded when the previous one
    // is taken. The position returns to zero at the end of every reply.
    wire [REPLY_BYTES*8-1:0] reply_in_order;
    reg  [7:0]               reply_byte;
    reg  [5:0]               next_position;

    genvar byte_number;
    generate
        for (byte_number = 0; byte_number < REPLY_BYTES; byte_number = byte_number + 1) begin : order
            assign reply_in_order[byte_number*8 +: 8] = reply[(REPLY_BYTES - 1 - byte_number)*8 +: 8];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_byte    <= 8'h00;
            next_position <= 6'd0;
        end else begin
            if (frame_start || (active && frame_take))
                reply_byte <= reply_in_order[next_position*8 +: 8];
            if (active && frame_take && frame_end)
                next_position <= 6'd0;
            else if (frame_start || (active && frame_take))
                next_position <= next_position + 6'd1;
        end
    end

    assign frame_byte = reply_byte;
    assign frame_end  = (index == REPLY_BYTES - 1);

endmodule
