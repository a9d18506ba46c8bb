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
    output reg         frame_end,
    output reg         reply_sent
);

    localparam REPLY_BYTES = 42;

    reg [47:0] peer_mac;
    reg [31:0] peer_ip;
    reg        active;
    reg [5:0]  index;

    // Copy the receive fields every cycle and check the target address a
    // cycle after the crossed request, so that neither the crossing nor the
    // compare feeds the accept decision directly. The fields are stable for
    // at least 84 byte times around every request.
    reg [47:0] candidate_mac;
    reg [31:0] candidate_ip;
    reg [31:0] candidate_target;
    reg        target_match;
    reg        request_seen;
    reg        request_checked;

    always @(posedge clk) begin
        candidate_mac    <= request_sender_mac;
        candidate_ip     <= request_sender_ip;
        candidate_target <= request_target_ip;
        target_match     <= (candidate_target == local_ip);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen    <= 1'b0;
            request_checked <= 1'b0;
        end else begin
            request_seen    <= request;
            request_checked <= request_seen;
        end
    end

    // Accept requests only while no reply is being sent, because the reply
    // reads the peer address byte by byte. A request dropped here is retried
    // by its sender.
    wire accept = request_checked && target_match && !active && !frame_start;

    always @(posedge clk) begin
        if (accept) begin
            peer_mac <= candidate_mac;
            peer_ip  <= candidate_ip;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_valid <= 1'b0;
            active      <= 1'b0;
            index       <= 6'd0;
            frame_end   <= 1'b0;
            reply_sent  <= 1'b0;
        end else begin
            reply_sent <= 1'b0;

            // take request
            if (accept)
                frame_valid <= 1'b1;

            // send reply, marking the last byte one byte ahead
            if (frame_start) begin
                active      <= 1'b1;
                frame_valid <= 1'b0;
                index       <= 6'd0;
                frame_end   <= 1'b0;
            end else if (active && frame_take) begin
                index     <= index + 6'd1;
                frame_end <= (index == REPLY_BYTES - 2);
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

    always @(posedge clk) begin
        if (frame_start || (active && frame_take))
            reply_byte <= reply_in_order[next_position*8 +: 8];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            next_position <= 6'd0;
        else if (active && frame_take && frame_end)
            next_position <= 6'd0;
        else if (frame_start || (active && frame_take))
            next_position <= next_position + 6'd1;
    end

    assign frame_byte = reply_byte;

endmodule
