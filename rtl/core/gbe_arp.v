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
            if (request && !active && request_target_ip == local_ip) begin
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

    assign frame_byte = reply[(REPLY_BYTES - 1 - index) * 8 +: 8];
    assign frame_end  = (index == REPLY_BYTES - 1);

endmodule
