// Gigabit MAC receiver

module gbe_mac_rx (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [3:0]  rgmii_rxd_rise,
    input  wire [3:0]  rgmii_rxd_fall,
    input  wire        rgmii_rx_ctl_rise,
    input  wire        rgmii_rx_ctl_fall,

    output reg         arp_seen,
    output reg  [47:0] arp_sender_mac,
    output reg  [31:0] arp_sender_ip,
    output reg  [31:0] arp_target_ip,
    output reg         pause_seen,
    output reg  [15:0] pause_quanta,
    output reg         frame_error
);

    localparam [1:0] IDLE     = 2'd0;
    localparam [1:0] PREAMBLE = 2'd1;
    localparam [1:0] BODY     = 2'd2;
    localparam [1:0] DISCARD  = 2'd3;

    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;
    localparam        HEAD_BYTES  = 42;

    // register pins
    reg [7:0] rx_byte;
    reg       rx_dv;
    reg       rx_er;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_byte <= 8'h00;
            rx_dv   <= 1'b0;
            rx_er   <= 1'b0;
        end else begin
            rx_byte <= {rgmii_rxd_fall, rgmii_rxd_rise};
            rx_dv   <= rgmii_rx_ctl_rise;
            rx_er   <= rgmii_rx_ctl_rise ^ rgmii_rx_ctl_fall;
        end
    end

    // frame state
    reg  [1:0]                state;
    reg  [10:0]               position;
    reg                       in_head;
    reg  [31:0]               crc;
    reg                       coding_error;
    reg  [HEAD_BYTES*8-1:0]   head;
    wire [31:0]               crc_next;

    gbe_crc32 receive_crc (
        .crc_in  (crc),
        .data    (rx_byte),
        .crc_out (crc_next)
    );

    // Byte n of the frame ends up in head[(HEAD_BYTES-1-n)*8 +: 8]
    wire [47:0] destination = head[36*8 +: 48];
    wire [15:0] ether_type  = head[28*8 +: 16];
    wire [63:0] arp_fixed   = head[20*8 +: 64];
    wire [15:0] pause_code  = head[26*8 +: 16];
    wire [15:0] quanta      = head[24*8 +: 16];
    wire [47:0] sender_mac  = head[14*8 +: 48];
    wire [31:0] sender_ip   = head[10*8 +: 32];
    wire [31:0] target_ip   = head[ 0*8 +: 32];

    wire frame_end = (state == BODY) && !rx_dv;

    // Register the frame checks one cycle after the end, because the header
    // compares and the CRC residue together are too deep for one cycle. Each
    // header compare is kept in its own register so that none is more than
    // three LUTs deep.
    reg ending;
    reg crc_match;
    reg length_match;
    reg clean;
    reg arp_type;
    reg arp_fields;
    reg pause_type;
    reg pause_address;
    reg pause_opcode;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ending       <= 1'b0;
            crc_match    <= 1'b0;
            length_match <= 1'b0;
            clean        <= 1'b0;
        end else begin
            ending       <= frame_end;
            crc_match    <= (crc == CRC_RESIDUE);
            length_match <= (position >= 11'd64);
            clean        <= !coding_error;
        end
    end

    always @(posedge clk) begin
        arp_type      <= (ether_type == 16'h0806);
        arp_fields    <= (arp_fixed == 64'h0001_0800_0604_0001);
        pause_type    <= (ether_type == 16'h8808);
        pause_address <= (destination == 48'h0180C2000001);
        pause_opcode  <= (pause_code == 16'h0001);
    end

    wire frame_good = ending && crc_match && length_match && clean;
    wire is_arp     = arp_type && arp_fields;
    wire is_pause   = pause_type && pause_address && pause_opcode;

    // track frame
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            position     <= 11'd0;
            in_head      <= 1'b0;
            crc          <= 32'hFFFFFFFF;
            coding_error <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (rx_dv)
                        state <= (rx_byte == 8'h55) ? PREAMBLE : DISCARD;
                end

                PREAMBLE: begin
                    position     <= 11'd0;
                    in_head      <= 1'b1;
                    crc          <= 32'hFFFFFFFF;
                    coding_error <= 1'b0;
                    if (!rx_dv)
                        state <= IDLE;
                    else if (rx_byte == 8'hD5)
                        state <= BODY;
                    else if (rx_byte != 8'h55 || rx_er)
                        state <= DISCARD;
                end

                BODY: begin
                    if (!rx_dv) begin
                        state <= IDLE;
                    end else begin
                        crc <= crc_next;
                        if (position != 11'h7FF)
                            position <= position + 11'd1;
                        if (position == HEAD_BYTES - 1)
                            in_head <= 1'b0;
                        if (rx_er)
                            coding_error <= 1'b1;
                    end
                end

                default: begin
                    if (!rx_dv)
                        state <= IDLE;
                end
            endcase
        end
    end

    // Capture the header bytes while in_head, which stands for
    // position < HEAD_BYTES and keeps the wide shift enable shallow.
    always @(posedge clk) begin
        if (state == BODY && rx_dv && in_head)
            head <= {head[HEAD_BYTES*8-9:0], rx_byte};
    end

    // Report a good frame one cycle after the checks, and catch its fields
    // at the same edge as the event. The header does not change for at
    // least two cycles after the frame ends.
    reg arp_good;
    reg pause_good;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arp_good    <= 1'b0;
            pause_good  <= 1'b0;
            arp_seen    <= 1'b0;
            pause_seen  <= 1'b0;
            frame_error <= 1'b0;
        end else begin
            arp_good    <= frame_good && is_arp;
            pause_good  <= frame_good && is_pause;
            arp_seen    <= arp_good;
            pause_seen  <= pause_good;
            frame_error <= ending && !frame_good;
        end
    end

    always @(posedge clk) begin
        if (arp_good) begin
            arp_sender_mac <= sender_mac;
            arp_sender_ip  <= sender_ip;
        end
    end

    // Keep the reset on the target address and the quanta. A receive reset
    // alone can make the event crossings count a false event, and with these
    // values it matches no address and sets no pause.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arp_target_ip <= 32'h0;
            pause_quanta  <= 16'h0;
        end else begin
            if (arp_good)
                arp_target_ip <= target_ip;
            if (pause_good)
                pause_quanta <= quanta;
        end
    end

endmodule
