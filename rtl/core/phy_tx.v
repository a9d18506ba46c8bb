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
    reg        running;
    reg [9:0]  code;
    reg        disparity;
    reg [16:0] precode;
    reg [3:0]  index;
    reg        index_zero;
    reg        crc_due;
    reg        first;
    reg        slot_is_set;
    reg [63:0] packet;
    reg [39:0] set_bytes;
    reg [7:0]  crc;
    reg [3:0]  packets_since_set;

    assign tx_bits = buffer[3:0];

    // Predict the append two cycles ahead: prepare a symbol, encode it, then append it
    wire [3:0] remaining = fill - 4'd4;
    wire       append = remaining < 4'd4;
    wire [3:0] fill_next = append ? remaining + 4'd10 : remaining;
    wire [3:0] fill_later = (fill_next < 4'd8) ? fill_next + 4'd6 : fill_next - 4'd4;
    wire       encode = running && (fill_next < 4'd8);
    wire       prepare = running && (fill_later < 4'd8);

    // Choose the slot content at symbol 0
    wire trigger_waiting = tx_pkt_valid && (tx_pkt[75:72] == 4'd0);
    wire set_due = packets_since_set >= 4'd8;
    wire send_set = first || !tx_pkt_valid || (packets_since_set >= 4'd9) ||
                    ((set_due || tx_os_urgent) && !trigger_waiting);
    wire slot_start = prepare && index_zero;

    assign tx_pkt_take = slot_start && !send_set;
    assign tx_os_take = slot_start && send_set;

    // Select the byte after this one by the present index, from the slot registers or, at symbol 0, from the
    // offer. The CRC byte is chosen last, by a flag registered at symbol 8 of a packet.
    reg  [7:0] byte_ahead;
    reg  [7:0] byte_following;
    wire [3:0] index_following = index + 4'd1;
    wire [7:0] table_byte = index_zero ? tx_pkt[79:72] : byte_ahead;
    wire [7:0] crc_next;

    always @(*) begin
        byte_following = 8'h00;
        if (crc_due)
            byte_following = crc_next;
        else if (index_zero)
            byte_following = send_set ? tx_os_type : tx_pkt[71:64];
        else if (slot_is_set) begin
            case (index)
                4'd1:  byte_following = set_bytes[31:24];
                4'd2:  byte_following = set_bytes[23:16];
                4'd3:  byte_following = set_bytes[15:8];
                4'd4:  byte_following = set_bytes[7:0];
                4'd5:  byte_following = ~set_bytes[39:32];
                4'd6:  byte_following = ~set_bytes[31:24];
                4'd7:  byte_following = ~set_bytes[23:16];
                4'd8:  byte_following = ~set_bytes[15:8];
                default: byte_following = ~set_bytes[7:0];
            endcase
        end else begin
            case (index)
                4'd1:  byte_following = packet[63:56];
                4'd2:  byte_following = packet[55:48];
                4'd3:  byte_following = packet[47:40];
                4'd4:  byte_following = packet[39:32];
                4'd5:  byte_following = packet[31:24];
                4'd6:  byte_following = packet[23:16];
                4'd7:  byte_following = packet[15:8];
                default: byte_following = packet[7:0];
            endcase
        end
    end

    // Look up the tables now, the disparity in the next cycle
    wire [16:0] precode_table;
    phy_encode_table table_stage (
        .data(table_byte),
        .comma(1'b0),
        .precode(precode_table)
    );

    // K28.5 as the table stage gives it
    localparam [16:0] PRECODE_COMMA = {1'b1, 6'b001111, 1'b1, 1'b1, 4'b1010, 1'b0, 1'b0, 1'b0, 1'b0};
    wire [16:0] precode_now = (index_zero && send_set) ? PRECODE_COMMA : precode_table;

    wire [9:0] code_now;
    wire       disparity_next;
    phy_encode_disparity disparity_stage (
        .precode(precode),
        .rd_in(disparity),
        .code(code_now),
        .rd_out(disparity_next)
    );

    // Run the CRC over the header and payload bytes as they are prepared
    phy_crc8 crc_step (
        .crc_in(index_zero ? 8'hFF : crc),
        .data(table_byte),
        .crc_out(crc_next)
    );

    // Latch the slot and prepare the symbol
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= 4'd0;
            index_zero <= 1'b1;
            crc_due <= 1'b0;
            first <= 1'b1;
            slot_is_set <= 1'b1;
            packets_since_set <= 4'd0;
        end else if (prepare) begin
            index <= (index == 4'd10) ? 4'd0 : index_following;
            index_zero <= index == 4'd10;
            crc_due <= (index == 4'd8) && !slot_is_set;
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
        if (prepare) begin
            precode <= precode_now;
            byte_ahead <= byte_following;
            crc <= crc_next;
            if (slot_start) begin
                packet <= tx_pkt[63:0];
                set_bytes <= {tx_os_type, tx_os_data};
            end
        end
        if (encode)
            code <= code_now;
    end

    // Encode with the running disparity
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            disparity <= 1'b0;
        else if (encode)
            disparity <= disparity_next;
    end

    // Serialize four bits a cycle, starting the cycle after reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer <= 14'd0;
            fill <= 4'd4;
            running <= 1'b0;
        end else if (!running) begin
            fill <= 4'd12;
            running <= 1'b1;
        end else begin
            fill <= fill_next;
            buffer <= append ? ({4'd0, buffer[13:4]} | ({4'd0, code} << remaining[1:0])) : {4'd0, buffer[13:4]};
        end
    end

endmodule
