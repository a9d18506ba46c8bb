// UDP datagram framer

module gbe_framer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        enable,
    input  wire [47:0] source_mac,
    input  wire [31:0] source_ip,
    input  wire [15:0] source_port,
    input  wire [47:0] destination_mac,
    input  wire [31:0] destination_ip,
    input  wire [15:0] destination_port,

    input  wire        word_valid,
    output wire        word_ready,
    input  wire [65:0] word_data,

    output reg         frame_valid,
    input  wire        frame_start,
    input  wire        frame_take,
    output wire [7:0]  frame_byte,
    output reg         frame_end,
    output reg         datagram_sent
);

    localparam [7:0] DATAGRAM_WORDS = 8'd183;
    localparam       HEADER_BYTES   = 50;

    // The tags are one-hot (start 10, last 01, data 00), so each is read
    // from its own bit.
    wire        word_start = word_data[65];
    wire        word_last  = word_data[64];
    wire [63:0] word_body  = word_data[63:0];

    // Register the enable once more, because it gates the FIFO read and the
    // frame offer.
    reg enable_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            enable_seen <= 1'b0;
        else
            enable_seen <= enable;
    end

    // slot table
    reg  [3:0]  slot_full;
    reg  [7:0]  slot_words [0:3];
    reg  [31:0] slot_seq   [0:3];
    reg  [15:0] slot_index [0:3];
    reg  [3:0]  slot_last;
    reg  [3:0]  slot_late;

    // buffer fill
    reg         filling;
    reg  [1:0]  fill_slot;
    reg  [7:0]  fill_count;
    reg         fill_started;
    reg         fill_at_limit;
    reg  [15:0] fill_index;
    reg  [31:0] fill_seq;
    reg         fill_late;

    reg  fill_room;
    wire fill_abort = filling && word_valid && word_start;

    assign word_ready = filling ? (!word_start && fill_room)
                                : (!word_start || enable_seen);

    // fill_started and fill_at_limit stand for fill_count != 0 and
    // fill_count == DATAGRAM_WORDS - 1, kept in registers to keep the close
    // decision shallow.
    wire pop        = word_valid && word_ready;
    wire store      = pop && filling;
    wire fill_close = (store && (word_last || fill_at_limit)) ||
                      (fill_abort && fill_started);
    wire close_last = store ? (word_last) : 1'b1;
    wire [7:0] close_words = store ? fill_count + 8'd1 : fill_count;

    // send side
    reg  [15:0] ip_length;
    reg  [15:0] udp_length;
    reg  [31:0] header_seq;
    reg  [15:0] header_index;
    reg  [7:0]  header_flags;
    reg         in_header;
    reg  [1:0]  send_slot;
    reg         send_active;
    reg  [10:0] send_index;
    reg  [10:0] send_before_last;
    reg         send_boundary;
    reg  [7:0]  read_pointer;
    reg  [63:0] current_word;
    reg  [15:0] identification;
    wire        send_done = send_active && frame_take && frame_end;

    // Keep the room flag of the next fill slot in a register, because it
    // gates the FIFO read.
    reg [3:0] slot_full_next;
    wire [1:0] fill_slot_next = fill_close ? fill_slot + 2'd1 : fill_slot;

    always @(*) begin
        slot_full_next = slot_full;
        if (send_done)
            slot_full_next[send_slot] = 1'b0;
        if (fill_close)
            slot_full_next[fill_slot] = 1'b1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fill_room <= 1'b1;
        else
            fill_room <= !slot_full_next[fill_slot_next];
    end

    // track slots
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            slot_full <= 4'b0000;
        else
            slot_full <= slot_full_next;
    end

    // The slot fields are read only while slot_full is set, so they have no
    // reset.
    always @(posedge clk) begin
        if (fill_close) begin
            slot_words[fill_slot] <= close_words;
            slot_seq[fill_slot]   <= fill_seq;
            slot_index[fill_slot] <= fill_index;
            slot_last[fill_slot]  <= close_last;
            slot_late[fill_slot]  <= fill_late;
        end
    end

    // Stop filling when a start word arrives early. This happens only after a
    // reset of the core side cut a sub-event short, and the part already
    // buffered goes out marked last.
    wire fill_begin = pop && !filling && word_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filling       <= 1'b0;
            fill_slot     <= 2'd0;
            fill_count    <= 8'd0;
            fill_started  <= 1'b0;
            fill_at_limit <= 1'b0;
        end else begin
            if (fill_begin) begin
                filling       <= 1'b1;
                fill_count    <= 8'd0;
                fill_started  <= 1'b0;
                fill_at_limit <= 1'b0;
            end

            if (store) begin
                fill_count    <= fill_count + 8'd1;
                fill_started  <= 1'b1;
                fill_at_limit <= (fill_count == DATAGRAM_WORDS - 8'd2);
            end

            if (fill_close) begin
                fill_slot     <= fill_slot_next;
                fill_count    <= 8'd0;
                fill_started  <= 1'b0;
                fill_at_limit <= 1'b0;
            end

            if ((store && word_last) || fill_abort)
                filling <= 1'b0;
        end
    end

    // take sub-event fields
    always @(posedge clk) begin
        if (fill_begin) begin
            fill_index <= 16'h0;
            fill_seq   <= word_body[31:0];
            fill_late  <= word_body[32];
        end else if (fill_close) begin
            fill_index <= fill_index + 16'h1;
        end
    end

    // frame buffer
    wire [63:0] read_word;
    reg         fetch_first;
    wire        word_boundary = send_active && frame_take && send_boundary;
    reg         boundary_seen;
    wire        read_enable = fetch_first || boundary_seen;

    lib_sram_sdp #(
        .WIDTH (64),
        .DEPTH (1024)
    ) frame_buffer (
        .clk     (clk),
        .wr_en   (store),
        .wr_addr ({fill_slot, fill_count}),
        .wr_data (word_body),
        .rd_en   (read_enable),
        .rd_addr ({send_slot, read_pointer}),
        .rd_data (read_word)
    );

    // Read the next word one cycle after a word boundary. The block RAM
    // output is late, so its data goes first into ram_word, a register with
    // no other load that can sit next to the RAM, and then into next_word.
    // The word is ready four cycles before it is needed.
    reg        read_done;
    reg        read_caught;
    reg [63:0] ram_word;
    reg [63:0] next_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done     <= 1'b0;
            read_caught   <= 1'b0;
            boundary_seen <= 1'b0;
        end else begin
            read_done     <= read_enable;
            read_caught   <= read_done;
            boundary_seen <= word_boundary;
        end
    end

    always @(posedge clk) begin
        ram_word <= read_word;
        if (read_caught)
            next_word <= ram_word;
    end

    // Data byte k sits at send_index 50 + k, so a word ends where
    // send_index[2:0] is 1 and the next word is loaded then. frame_end and
    // send_boundary are set one byte ahead from the index being taken.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_slot      <= 2'd0;
            send_active    <= 1'b0;
            send_index     <= 11'd0;
            send_boundary  <= 1'b0;
            frame_end      <= 1'b0;
            read_pointer   <= 8'd0;
            identification <= 16'h0;
            datagram_sent  <= 1'b0;
            fetch_first    <= 1'b0;
        end else begin
            datagram_sent <= 1'b0;
            fetch_first   <= frame_start;

            if (frame_start) begin
                send_active   <= 1'b1;
                send_index    <= 11'd0;
                send_boundary <= 1'b0;
                frame_end     <= 1'b0;
                read_pointer  <= 8'd0;
            end else begin
                if (read_enable)
                    read_pointer <= read_pointer + 8'd1;

                if (send_active && frame_take) begin
                    send_index    <= send_index + 11'd1;
                    send_boundary <= (send_index == HEADER_BYTES - 2) ||
                                     (send_index >= HEADER_BYTES - 1 && send_index[2:0] == 3'd0);
                    frame_end     <= (send_index == send_before_last);
                    if (frame_end) begin
                        send_active    <= 1'b0;
                        send_slot      <= send_slot + 2'd1;
                        identification <= identification + 16'h1;
                        datagram_sent  <= 1'b1;
                    end
                end
            end
        end
    end

    // shift out data words
    always @(posedge clk) begin
        if (frame_start)
            send_before_last <= 11'd48 + {slot_words[send_slot], 3'b000};
        if (!frame_start && send_active && frame_take) begin
            if (word_boundary)
                current_word <= next_word;
            else if (!in_header)
                current_word <= {current_word[55:0], 8'h00};
        end
    end

    // Hold the header fields of the frame being sent

    always @(posedge clk) begin
        if (frame_start) begin
            ip_length    <= 16'd36 + {5'b0, slot_words[send_slot], 3'b000};
            udp_length   <= 16'd16 + {5'b0, slot_words[send_slot], 3'b000};
            header_seq   <= slot_seq[send_slot];
            header_index <= slot_index[send_slot];
            header_flags <= {slot_last[send_slot], slot_late[send_slot], 6'b0};
        end
    end

    // The first word boundary is the last header byte
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_header <= 1'b0;
        else if (frame_start)
            in_header <= 1'b1;
        else if (send_active && frame_take && send_boundary)
            in_header <= 1'b0;
    end

    // Sum the IPv4 header in a pipeline with one adder per stage. The first
    // checksum byte is loaded 31 cycles after the frame start, and the sum
    // settles at most seven cycles after the start or a configuration copy.
    reg  [16:0] source_sum;
    reg  [16:0] destination_sum;
    reg  [17:0] address_sum;
    reg  [18:0] config_sum;
    reg  [16:0] length_sum;
    reg  [18:0] header_sum;
    reg  [16:0] folded_sum;
    reg  [15:0] header_checksum;

    always @(posedge clk) begin
        source_sum      <= {1'b0, source_ip[31:16]} + {1'b0, source_ip[15:0]};
        destination_sum <= {1'b0, destination_ip[31:16]} + {1'b0, destination_ip[15:0]};
        address_sum     <= {1'b0, source_sum} + {1'b0, destination_sum};
        config_sum      <= {1'b0, address_sum} + 19'h0C511;
        length_sum      <= {1'b0, ip_length} + {1'b0, identification};
        header_sum      <= config_sum + {2'b0, length_sum};
        folded_sum      <= {1'b0, header_sum[15:0]} + {14'h0, header_sum[18:16]};
        header_checksum <= ~(folded_sum[15:0] + {15'h0, folded_sum[16]});
    end

    wire [HEADER_BYTES*8-1:0] header = {
        destination_mac, source_mac, 16'h0800,
        8'h45, 8'h00, ip_length, identification, 16'h4000, 8'h40, 8'h11, header_checksum,
        source_ip, destination_ip,
        source_port, destination_port, udp_length, 16'h0000,
        header_seq, header_index, header_flags, 8'h01
    };

    // Present each header byte from a register, loaded when the previous
    // byte is taken, so the MAC sees no wide multiplexer in front of it.
    // The position returns to zero at the end of every frame.
    wire [HEADER_BYTES*8-1:0] header_in_order;
    reg  [7:0]                header_byte;
    reg  [5:0]                next_position;

    genvar byte_number;
    generate
        for (byte_number = 0; byte_number < HEADER_BYTES; byte_number = byte_number + 1) begin : order
            assign header_in_order[byte_number*8 +: 8] = header[(HEADER_BYTES - 1 - byte_number)*8 +: 8];
        end
    endgenerate

    always @(posedge clk) begin
        if (frame_start || (in_header && frame_take))
            header_byte <= header_in_order[next_position*8 +: 8];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            next_position <= 6'd0;
        else if (send_done)
            next_position <= 6'd0;
        else if (frame_start || (in_header && frame_take))
            next_position <= next_position + 6'd1;
    end

    // Offer the next slot from a register. The offer lags the slot state by
    // one cycle. After a start the MAC reads it again only at the end of the
    // following gap, so a stale offer is never taken.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frame_valid <= 1'b0;
        else
            frame_valid <= slot_full[send_slot] && !send_active && enable_seen;
    end

    assign frame_byte = in_header ? header_byte : current_word[63:56];

endmodule
