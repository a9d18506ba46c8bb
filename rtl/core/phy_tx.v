// Lane transmit path

module phy_tx (
    input  wire        clk,
    input  wire        rst_n,
    output wire [3:0]  tx_bits,
    input  wire        tx_pkt_valid,
    input  wire [79:0] tx_pkt,
    output wire        tx_pkt_take,
    input  wire [7:0]  tx_os_type,
    input  wire [31:0] tx_os_data,
    input  wire        tx_os_urgent,
    output wire        tx_os_take
);

    reg [13:0] buffer;
    reg [3:0]  fill;
    reg [9:0]  code;
    reg [3:0]  index;
    reg        disparity;
    reg        first;
    reg        slot_is_set;
    reg [71:0] packet;
    reg [39:0] set_bytes;
    reg [7:0]  crc;
    reg [3:0]  packets_since_set;
    reg        running;

    assign tx_bits = buffer[3:0];

    // Encode one symbol ahead of the cycle that appends it
    wire [3:0] remaining = fill - 4'd4;
    wire       append = remaining < 4'd4;
    wire [3:0] fill_next = append ? remaining + 4'd10 : remaining;
    wire       encode = running && (fill_next < 4'd8);

    // Choose the slot content at symbol 0
    wire trigger_waiting = tx_pkt_valid && (tx_pkt[75:72] == 4'd0);
    wire set_due = packets_since_set >= 4'd8;
    wire send_set = first || !tx_pkt_valid || (packets_since_set >= 4'd9) ||
                    ((set_due || tx_os_urgent) && !trigger_waiting);
    wire slot_start = encode && (index == 4'd0);

    assign tx_pkt_take = slot_start && !send_set;
    assign tx_os_take = slot_start && send_set;

    // Select the byte for this symbol
    reg [7:0] byte_now;
    reg       comma_now;
    always @(*) begin
        comma_now = 1'b0;
        byte_now = 8'h00;
        if (index == 4'd0) begin
            comma_now = send_set;
            byte_now = send_set ? 8'hBC : tx_pkt[79:72];
        end else if (slot_is_set) begin
            case (index)
                4'd1:  byte_now = set_bytes[39:32];
                4'd2:  byte_now = set_bytes[31:24];
                4'd3:  byte_now = set_bytes[23:16];
                4'd4:  byte_now = set_bytes[15:8];
                4'd5:  byte_now = set_bytes[7:0];
                4'd6:  byte_now = ~set_bytes[39:32];
                4'd7:  byte_now = ~set_bytes[31:24];
                4'd8:  byte_now = ~set_bytes[23:16];
                4'd9:  byte_now = ~set_bytes[15:8];
                default: byte_now = ~set_bytes[7:0];
            endcase
        end else begin
            case (index)
                4'd1:  byte_now = packet[71:64];
                4'd2:  byte_now = packet[63:56];
                4'd3:  byte_now = packet[55:48];
                4'd4:  byte_now = packet[47:40];
                4'd5:  byte_now = packet[39:32];
                4'd6:  byte_now = packet[31:24];
                4'd7:  byte_now = packet[23:16];
                4'd8:  byte_now = packet[15:8];
                4'd9:  byte_now = packet[7:0];
                default: byte_now = crc;
            endcase
        end
    end

    // Encode and update the CRC
    wire [9:0] code_now;
    wire       disparity_next;
    wire [7:0] crc_next;

    phy_encoder encoder (
        .data(byte_now),
        .comma(comma_now),
        .rd_in(disparity),
        .code(code_now),
        .rd_out(disparity_next)
    );

    phy_crc8 crc_step (
        .crc_in(index == 4'd0 ? 8'hFF : crc),
        .data(byte_now),
        .crc_out(crc_next)
    );

    // Latch the slot and advance the symbol
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= 4'd0;
            disparity <= 1'b0;
            first <= 1'b1;
            slot_is_set <= 1'b1;
            packets_since_set <= 4'd0;
        end else if (encode) begin
            index <= (index == 4'd10) ? 4'd0 : index + 4'd1;
            disparity <= disparity_next;
            if (slot_start) begin
                first <= 1'b0;
                slot_is_set <= send_set;
                if (send_set)
                    packets_since_set <= 4'd0;
                else if (packets_since_set != 4'd15)
                    packets_since_set <= packets_since_set + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (encode) begin
            code <= code_now;
            crc <= crc_next;
            if (slot_start) begin
                packet <= tx_pkt[71:0];
                set_bytes <= {tx_os_type, tx_os_data};
            end
        end
    end

    // Serialize four bits a cycle, starting the cycle after reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer <= 14'd0;
            fill <= 4'd4;
            running <= 1'b0;
        end else if (!running) begin
            fill <= 4'd8;
            running <= 1'b1;
        end else begin
            fill <= fill_next;
            buffer <= append ? ({4'd0, buffer[13:4]} | ({4'd0, code} << remaining)) : {4'd0, buffer[13:4]};
        end
    end

endmodule
