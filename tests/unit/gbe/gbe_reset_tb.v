// Gigabit port domain resets

`timescale 1ps / 1ps

module gbe_reset_tb;

    localparam [47:0] HUB_MAC = 48'h02_00_00_00_00_01;
    localparam [31:0] HUB_IP = 32'hC0A8_0102;
    localparam [15:0] HUB_PORT = 16'd50000;
    localparam [47:0] BUILDER_MAC = 48'h02_00_00_00_00_02;
    localparam [31:0] BUILDER_IP = 32'hC0A8_0101;
    localparam [15:0] BUILDER_PORT = 16'd50000;
    localparam [47:0] OTHER_BUILDER_MAC = 48'h02_00_00_00_00_22;
    localparam [31:0] OTHER_BUILDER_IP = 32'hC0A8_0201;
    localparam [15:0] OTHER_BUILDER_PORT = 16'd40001;
    localparam [47:0] REQUESTER_MAC = 48'h02_11_22_33_44_55;
    localparam integer DATAGRAM_WORDS = 183;
    localparam integer QUEUE = 4096;

    // The event stream crosses into gbe_tx_clk through the bridge FIFO, whose
    // write side sees the end of a transmit reset through a two-flop release.
    // A sub-event offered as the reset ends therefore gets its start word at
    // the third core edge and its first word at the fourth. One more edge is
    // allowed for the phase between the clocks.
    localparam integer ACCEPT_EDGES = 5;

    // clocks
    // The receive clock runs 500 ppm slow so that its phase against the
    // transmit clock moves through the run. No two rising edges ever coincide.
    reg core_clk = 1'b0;
    reg gbe_tx_clk = 1'b0;
    reg gbe_rx_clk = 1'b0;
    always #8333 core_clk = ~core_clk;
    always #4000 gbe_tx_clk = ~gbe_tx_clk;
    always #4002 gbe_rx_clk = ~gbe_rx_clk;

    reg core_rst_n = 1'b0;
    reg gbe_tx_rst_n = 1'b0;
    reg gbe_rx_rst_n = 1'b0;

    // port under test
    reg         event_valid = 1'b0;
    wire        event_ready;
    reg  [63:0] event_data = 64'd0;
    reg         event_last = 1'b0;
    reg         event_late = 1'b0;
    reg  [31:0] event_seq = 32'd0;

    reg  [47:0] config_source_mac = HUB_MAC;
    reg  [31:0] config_source_ip = HUB_IP;
    reg  [15:0] config_source_port = HUB_PORT;
    reg  [47:0] config_destination_mac = BUILDER_MAC;
    reg  [31:0] config_destination_ip = BUILDER_IP;
    reg  [15:0] config_destination_port = BUILDER_PORT;
    reg         config_enable = 1'b1;

    wire [31:0] status_frames_sent;
    wire [31:0] status_pause_frames;
    wire [31:0] status_fcs_errors;
    wire [31:0] status_arp_replies;
    wire [3:0]  txd_rise;
    wire [3:0]  txd_fall;
    wire        tx_ctl_rise;
    wire        tx_ctl_fall;
    reg  [3:0]  rxd_rise = 4'h0;
    reg  [3:0]  rxd_fall = 4'h0;
    reg         rx_ctl_rise = 1'b0;
    reg         rx_ctl_fall = 1'b0;

    gbe_port dut (
        .core_clk                (core_clk),
        .core_rst_n              (core_rst_n),
        .event_valid             (event_valid),
        .event_ready             (event_ready),
        .event_data              (event_data),
        .event_last              (event_last),
        .event_late              (event_late),
        .event_seq               (event_seq),
        .config_source_mac       (config_source_mac),
        .config_source_ip        (config_source_ip),
        .config_source_port      (config_source_port),
        .config_destination_mac  (config_destination_mac),
        .config_destination_ip   (config_destination_ip),
        .config_destination_port (config_destination_port),
        .config_enable           (config_enable),
        .status_frames_sent      (status_frames_sent),
        .status_pause_frames     (status_pause_frames),
        .status_fcs_errors       (status_fcs_errors),
        .status_arp_replies      (status_arp_replies),
        .gbe_tx_clk              (gbe_tx_clk),
        .gbe_tx_rst_n            (gbe_tx_rst_n),
        .rgmii_txd_rise          (txd_rise),
        .rgmii_txd_fall          (txd_fall),
        .rgmii_tx_ctl_rise       (tx_ctl_rise),
        .rgmii_tx_ctl_fall       (tx_ctl_fall),
        .gbe_rx_clk              (gbe_rx_clk),
        .gbe_rx_rst_n            (gbe_rx_rst_n),
        .rgmii_rxd_rise          (rxd_rise),
        .rgmii_rxd_fall          (rxd_fall),
        .rgmii_rx_ctl_rise       (rx_ctl_rise),
        .rgmii_rx_ctl_fall       (rx_ctl_fall)
    );

    // case results
    integer passed = 0;
    integer failed = 0;
    integer case_errors = 0;
    string  selected = "";

    function automatic bit chosen(input string name);
        chosen = (selected == "") || (selected == name);
    endfunction

    task automatic error(input string text);
        begin
            case_errors = case_errors + 1;
            if (case_errors <= 12) $display("  error at %0d ns: %0s", $time / 1000, text);
        end
    endtask

    task automatic check_value(input [63:0] seen, input [63:0] expected, input string text);
        if (seen !== expected) begin
            error(text);
            if (case_errors <= 12) $display("    seen %h, expected %h", seen, expected);
        end
    endtask

    task automatic finish_case(input string name);
        begin
            if (case_errors == 0) begin
                passed = passed + 1;
                $display("PASS %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s (%0d errors)", name, case_errors);
            end
            case_errors = 0;
        end
    endtask

    // Ethernet CRC-32, reflected
    function automatic [31:0] crc_byte(input [31:0] crc, input [7:0] data);
        integer b;
        begin
            crc_byte = crc ^ {24'd0, data};
            for (b = 0; b < 8; b = b + 1)
                crc_byte = crc_byte[0] ? (crc_byte >> 1) ^ 32'hEDB88320 : crc_byte >> 1;
        end
    endfunction

    // Give every word of every sub-event its own value
    function automatic [63:0] word_of(input [31:0] seq, input integer number);
        reg [31:0] mix;
        begin
            mix = (seq * 32'h01000193) ^ (number * 32'h9E3779B1) ^ 32'h5A5A_C3C3;
            word_of = {seq[15:0], number[15:0], mix};
        end
    endfunction

    // Expected datagrams, in the order they must leave
    reg [31:0] expect_seq [0:QUEUE-1];
    integer    expect_index [0:QUEUE-1];
    integer    expect_words [0:QUEUE-1];
    integer    expect_base [0:QUEUE-1];
    reg        expect_last [0:QUEUE-1];
    reg        expect_late [0:QUEUE-1];
    integer    expect_head = 0;
    integer    expect_tail = 0;

    task automatic expect_subevent(input [31:0] seq, input integer words, input late);
        integer fragment;
        integer left;
        begin
            left = words;
            fragment = 0;
            while (left > 0) begin
                expect_seq[expect_tail % QUEUE] = seq;
                expect_index[expect_tail % QUEUE] = fragment;
                expect_words[expect_tail % QUEUE] = (left > DATAGRAM_WORDS) ? DATAGRAM_WORDS : left;
                expect_base[expect_tail % QUEUE] = fragment * DATAGRAM_WORDS;
                expect_last[expect_tail % QUEUE] = (left <= DATAGRAM_WORDS);
                expect_late[expect_tail % QUEUE] = late;
                expect_tail = expect_tail + 1;
                left = left - DATAGRAM_WORDS;
                fragment = fragment + 1;
            end
        end
    endtask

    // Expected ARP replies, by the requester's IP address
    reg [31:0] expect_arp_ip [0:63];
    integer    arp_head = 0;
    integer    arp_tail = 0;

    // Fields every datagram must carry
    reg [47:0] expect_source_mac = HUB_MAC;
    reg [31:0] expect_source_ip = HUB_IP;
    reg [15:0] expect_source_port = HUB_PORT;
    reg [47:0] expect_destination_mac = BUILDER_MAC;
    reg [31:0] expect_destination_ip = BUILDER_IP;
    reg [15:0] expect_destination_port = BUILDER_PORT;
    integer    expect_identification = 0;

    // transmit resets
    // The release is put on a transmit edge, as the domain's reset
    // synchronizer gives it.
    longint tx_release_time = 0;
    integer core_edges = 0;
    integer release_core_edge = 0;
    integer in_frame = 0;
    integer frame_cut = 0;

    // Status counters as the port must show them. A reset of the source
    // domain takes its event count back to zero, and the core side adds the
    // step from its last value, which is what the count was short of a
    // multiple of four.
    integer model_frames_sent = 0;
    integer model_arp_replies = 0;
    integer model_pause_frames = 0;
    integer datagrams_since_tx_reset = 0;
    integer replies_since_tx_reset = 0;
    integer pauses_since_rx_reset = 0;

    task automatic check_status;
        begin
            check_value(status_frames_sent, model_frames_sent, "status_frames_sent");
            check_value(status_arp_replies, model_arp_replies, "status_arp_replies");
            check_value(status_pause_frames, model_pause_frames, "status_pause_frames");
            check_value(status_fcs_errors, 0, "status_fcs_errors, no bad frame sent");
        end
    endtask

    task automatic assert_rx_reset;
        begin
            gbe_rx_rst_n = 1'b0;
            model_pause_frames = model_pause_frames + (4 - pauses_since_rx_reset % 4) % 4;
            pauses_since_rx_reset = 0;
        end
    endtask

    task automatic count_pause;
        begin
            model_pause_frames = model_pause_frames + 1;
            pauses_since_rx_reset = pauses_since_rx_reset + 1;
        end
    endtask

    integer first_word_taken = 1;
    integer source_busy = 0;

    task automatic assert_tx_reset;
        begin
            if (source_busy != 0 && !first_word_taken)
                error("harness: transmit reset between a start word and the first word");
            gbe_tx_rst_n = 1'b0;
            model_frames_sent = model_frames_sent + (4 - datagrams_since_tx_reset % 4) % 4;
            model_arp_replies = model_arp_replies + (4 - replies_since_tx_reset % 4) % 4;
            datagrams_since_tx_reset = 0;
            replies_since_tx_reset = 0;
            if (in_frame) frame_cut = 1;
            // The slots and the FIFO are emptied, so nothing queued so far may leave
            expect_head = expect_tail;
            expect_identification = 0;
        end
    endtask

    task automatic release_tx_reset;
        begin
            @(posedge gbe_tx_clk);
            gbe_tx_rst_n <= 1'b1;
            tx_release_time = $time;
            release_core_edge = core_edges;
        end
    endtask

    // event stream source
    reg [31:0] next_seq = 32'd100;
    integer    taken = 0;
    integer    taken_edge = 0;
    integer    first_word_edge = 0;
    integer    ready_in_reset = 0;
    integer    ready_before_seen = 0;
    integer    taken_in_reset = 0;
    integer    held_edges = 0;

    // Sample the handshake at each core edge, before the edge updates it
    always @(posedge core_clk) begin
        core_edges = core_edges + 1;
        if (!gbe_tx_rst_n) begin
            if (event_ready) ready_in_reset = ready_in_reset + 1;
            if (event_valid) held_edges = held_edges + 1;
        end else if (tx_release_time > 0 && core_edges - release_core_edge <= 2 && event_ready)
            ready_before_seen = ready_before_seen + 1;
        if (event_valid && event_ready) begin
            taken = taken + 1;
            taken_edge = core_edges;
            if (!gbe_tx_rst_n) taken_in_reset = taken_in_reset + 1;
        end
    end

    // Offer a sub-event from now on, one word per accepted handshake
    task automatic offer_subevent(input integer words, input late, input deliver);
        integer i;
        integer target;
        begin
            // Never change the inputs at a core edge
            while ($time % 16666 == 8333) #1;
            source_busy = source_busy + 1;
            first_word_taken = 0;
            if (deliver) expect_subevent(next_seq, words, late);
            for (i = 0; i < words; i = i + 1) begin
                event_valid = 1'b1;
                event_data = word_of(next_seq, i);
                event_last = (i == words - 1);
                event_late = late;
                event_seq = next_seq;
                target = taken + 1;
                @(posedge core_clk);
                #1;
                while (taken < target) begin
                    @(posedge core_clk);
                    #1;
                end
                if (i == 0) begin
                    first_word_edge = taken_edge;
                    first_word_taken = 1;
                end
            end
            event_valid = 1'b0;
            event_last = 1'b0;
            next_seq = next_seq + 1;
            source_busy = source_busy - 1;
        end
    endtask

    // Sub-events of the background traffic
    reg     traffic_on = 1'b0;
    integer traffic_words = 120;

    initial begin
        forever begin
            if (traffic_on) offer_subevent(traffic_words, 1'b0, 1'b1);
            else @(posedge core_clk);
        end
    end

    task automatic stop_traffic;
        begin
            traffic_on = 1'b0;
            while (source_busy != 0) @(posedge core_clk);
        end
    endtask

    // transmit pins
    // Each cycle carries one byte, the low nibble on the rising half.
    reg [7:0] frame [0:2047];
    integer   frame_length = 0;
    longint   frame_start_time = 0;
    longint   latest_start = 0;
    integer   idle_bytes = 100;
    integer   frames_started = 0;
    integer   cut_frames = 0;
    integer   datagrams_seen = 0;
    integer   arp_replies_seen = 0;
    longint   datagram_start [0:QUEUE-1];
    longint   arp_reply_start = 0;

    always @(posedge gbe_tx_clk) begin
        if (tx_ctl_rise !== tx_ctl_fall) error("TX_ER asserted");
        if (!gbe_tx_rst_n && tx_ctl_rise) error("TX_EN high during a transmit reset");
        if (tx_ctl_rise === 1'b1) begin
            if (!in_frame) begin
                in_frame = 1;
                frame_length = 0;
                frame_start_time = $time;
                latest_start = $time;
                frames_started = frames_started + 1;
                if (idle_bytes < 12) error("inter-frame gap under 12 bytes");
            end
            if (frame_length < 2048) frame[frame_length] = {txd_fall, txd_rise};
            frame_length = frame_length + 1;
        end else begin
            if (in_frame) begin
                in_frame = 0;
                idle_bytes = 0;
                if (frame_cut) check_cut_frame;
                else decode_frame;
                frame_cut = 0;
            end
            idle_bytes = idle_bytes + 1;
        end
    end

    function automatic bit fcs_good(input integer length);
        integer i;
        reg [31:0] crc;
        begin
            crc = 32'hFFFFFFFF;
            for (i = 8; i < length - 4; i = i + 1) crc = crc_byte(crc, frame[i]);
            crc = ~crc;
            fcs_good = (length >= 12) &&
                       ({frame[length - 1], frame[length - 2], frame[length - 3], frame[length - 4]} == crc);
        end
    endfunction

    task automatic check_cut_frame;
        begin
            cut_frames = cut_frames + 1;
            $display("  frame cut by the transmit reset after %0d bytes", frame_length);
            if (frame_length >= 72 && fcs_good(frame_length)) error("frame cut by the reset has a good FCS");
        end
    endtask

    function automatic [15:0] field16(input integer offset);
        field16 = {frame[offset], frame[offset + 1]};
    endfunction

    function automatic [31:0] field32(input integer offset);
        field32 = {frame[offset], frame[offset + 1], frame[offset + 2], frame[offset + 3]};
    endfunction

    function automatic [47:0] field48(input integer offset);
        field48 = {field16(offset), field32(offset + 2)};
    endfunction

    task automatic decode_frame;
        integer i;
        integer body;
        begin
            for (i = 0; i < 7; i = i + 1) if (frame[i] != 8'h55) error("preamble byte is not 0x55");
            if (frame[7] != 8'hD5) error("SFD is not 0xD5");
            if (!fcs_good(frame_length)) error("FCS wrong");
            body = frame_length - 8;
            if (body < 64) error("frame shorter than 64 bytes");

            // Put the destination MAC at offset 0
            for (i = 0; i < body && i + 8 < 2048; i = i + 1) frame[i] = frame[i + 8];

            case (field16(12))
                16'h0800: check_datagram(body);
                16'h0806: check_arp_reply(body);
                default:  error("frame with an unknown EtherType");
            endcase
        end
    endtask

    task automatic check_datagram(input integer body);
        integer    i;
        integer    slot;
        integer    words;
        integer    length;
        reg [31:0] sum;
        reg [63:0] word;
        begin
            datagram_start[datagrams_seen % QUEUE] = frame_start_time;
            datagrams_seen = datagrams_seen + 1;
            model_frames_sent = model_frames_sent + 1;
            datagrams_since_tx_reset = datagrams_since_tx_reset + 1;
            if (expect_head == expect_tail) begin
                error("datagram that must not be sent");
                $display("    sequence %0d, index %0d", field32(42), field16(46));
            end else begin
                slot = expect_head % QUEUE;
                expect_head = expect_head + 1;
                words = expect_words[slot];

                // Ethernet, IPv4 and UDP headers
                check_value(field48(0), expect_destination_mac, "destination MAC");
                check_value(field48(6), expect_source_mac, "source MAC");
                check_value(frame[14], 8'h45, "version and IHL");
                check_value(frame[15], 8'h00, "DSCP and ECN");
                check_value(field16(16), 36 + 8 * words, "IPv4 total length");
                check_value(field16(18), expect_identification[15:0], "identification");
                expect_identification = expect_identification + 1;
                check_value(field16(20), 16'h4000, "flags and fragment offset");
                check_value(frame[22], 8'd64, "TTL");
                check_value(frame[23], 8'd17, "protocol");
                sum = 32'd0;
                for (i = 14; i < 34; i = i + 2) sum = sum + field16(i);
                sum = (sum & 32'hFFFF) + (sum >> 16);
                sum = (sum & 32'hFFFF) + (sum >> 16);
                check_value(sum[15:0], 16'hFFFF, "IPv4 header checksum");
                check_value(field32(26), expect_source_ip, "source IP");
                check_value(field32(30), expect_destination_ip, "destination IP");
                check_value(field16(34), expect_source_port, "UDP source port");
                check_value(field16(36), expect_destination_port, "UDP destination port");
                check_value(field16(38), 16 + 8 * words, "UDP length");
                check_value(field16(40), 16'h0000, "UDP checksum");

                // Fragment header
                check_value(field32(42), expect_seq[slot], "fragment sequence number");
                check_value(field16(46), expect_index[slot], "fragment index");
                check_value(frame[48], {expect_last[slot], expect_late[slot], 6'd0}, "fragment flags");
                check_value(frame[49], 8'd1, "fragment version");

                // Words in order, then the padding
                for (i = 0; i < words; i = i + 1) begin
                    word = {field32(50 + 8 * i), field32(54 + 8 * i)};
                    if (word !== word_of(expect_seq[slot], expect_base[slot] + i)) begin
                        error("datagram word differs from the event stream");
                        if (case_errors <= 12)
                            $display("    sequence %0d word %0d: seen %h, sent %h", expect_seq[slot],
                                     expect_base[slot] + i, word, word_of(expect_seq[slot], expect_base[slot] + i));
                    end
                end
                length = 50 + 8 * words;
                for (i = length; i < 60; i = i + 1) if (frame[i] != 8'h00) error("padding byte not zero");
                if (length < 60) length = 60;
                check_value(body, length + 4, "frame length");
            end
        end
    endtask

    task automatic check_arp_reply(input integer body);
        integer i;
        begin
            arp_replies_seen = arp_replies_seen + 1;
            arp_reply_start = frame_start_time;
            model_arp_replies = model_arp_replies + 1;
            replies_since_tx_reset = replies_since_tx_reset + 1;
            check_value(body, 64, "ARP reply length");
            if (arp_head == arp_tail) begin
                error("ARP reply to a request that must be ignored");
                $display("    reply to %h", field32(38));
            end else begin
                check_value(field32(38), expect_arp_ip[arp_head % 64], "ARP reply target protocol address");
                arp_head = arp_head + 1;
            end
            check_value(field48(0), REQUESTER_MAC, "ARP reply destination MAC");
            check_value(field48(6), HUB_MAC, "ARP reply source MAC");
            check_value({field16(14), field16(16), frame[18], frame[19], field16(20)},
                        64'h0001_0800_0604_0002, "ARP reply fixed fields");
            check_value(field48(22), HUB_MAC, "ARP sender hardware address");
            check_value(field32(28), HUB_IP, "ARP sender protocol address");
            check_value(field48(32), REQUESTER_MAC, "ARP target hardware address");
            for (i = 42; i < 60; i = i + 1) if (frame[i] != 8'h00) error("ARP padding not zero");
        end
    endtask

    // receive pins
    // Each byte is driven at a falling edge of RXC, so that the port takes
    // it at the next rising edge.
    reg [7:0] send_frame [0:127];
    integer   send_length = 60;
    longint   rx_frame_end = 0;
    longint   rx_first_byte = 0;
    longint   rx_release_time = 0;

    task automatic send_rx_frame(input integer preamble_bytes);
        integer    i;
        integer    total;
        reg [31:0] crc;
        reg [7:0]  value;
        begin
            crc = 32'hFFFFFFFF;
            for (i = 0; i < send_length; i = i + 1) crc = crc_byte(crc, send_frame[i]);
            crc = ~crc;
            total = preamble_bytes + 1 + send_length + 4;
            for (i = 0; i < total; i = i + 1) begin
                if (i < preamble_bytes) value = 8'h55;
                else if (i == preamble_bytes) value = 8'hD5;
                else if (i < preamble_bytes + 1 + send_length) value = send_frame[i - preamble_bytes - 1];
                else value = crc[8 * (i - preamble_bytes - 1 - send_length) +: 8];
                @(negedge gbe_rx_clk);
                if (i == 0) rx_first_byte = $time;
                rxd_rise <= value[3:0];
                rxd_fall <= value[7:4];
                rx_ctl_rise <= 1'b1;
                rx_ctl_fall <= 1'b1;
            end
            @(negedge gbe_rx_clk);
            rxd_rise <= 4'h0;
            rxd_fall <= 4'h0;
            rx_ctl_rise <= 1'b0;
            rx_ctl_fall <= 1'b0;
            rx_frame_end = $time;
        end
    endtask

    // Release on a receive edge and send the next frame from the first cycle
    task automatic release_rx_reset_and_send;
        begin
            @(posedge gbe_rx_clk);
            gbe_rx_rst_n <= 1'b1;
            rx_release_time = $time;
            send_rx_frame(7);
            if (rx_first_byte - rx_release_time != 4002) error("harness: first byte not in the first receive cycle");
        end
    endtask

    task automatic rx_idle(input integer bytes);
        repeat (bytes) @(negedge gbe_rx_clk);
    endtask

    task automatic put48(input integer offset, input [47:0] value);
        integer i;
        for (i = 0; i < 6; i = i + 1) send_frame[offset + i] = value[47 - 8 * i -: 8];
    endtask

    task automatic put32(input integer offset, input [31:0] value);
        integer i;
        for (i = 0; i < 4; i = i + 1) send_frame[offset + i] = value[31 - 8 * i -: 8];
    endtask

    task automatic put16(input integer offset, input [15:0] value);
        begin
            send_frame[offset] = value[15:8];
            send_frame[offset + 1] = value[7:0];
        end
    endtask

    task automatic build_arp_request(input [31:0] sender_ip);
        integer i;
        begin
            for (i = 0; i < 60; i = i + 1) send_frame[i] = 8'h00;
            put48(0, 48'hFFFF_FFFF_FFFF);
            put48(6, REQUESTER_MAC);
            put16(12, 16'h0806);
            put16(14, 16'h0001);
            put16(16, 16'h0800);
            send_frame[18] = 8'd6;
            send_frame[19] = 8'd4;
            put16(20, 16'h0001);
            put48(22, REQUESTER_MAC);
            put32(28, sender_ip);
            put48(32, 48'd0);
            put32(38, HUB_IP);
            send_length = 60;
        end
    endtask

    task automatic build_pause(input [15:0] quanta);
        integer i;
        begin
            for (i = 0; i < 60; i = i + 1) send_frame[i] = 8'h00;
            put48(0, 48'h01_80_C2_00_00_01);
            put48(6, REQUESTER_MAC);
            put16(12, 16'h8808);
            put16(14, 16'h0001);
            put16(16, quanta);
            send_length = 60;
        end
    endtask

    task automatic expect_arp_reply(input [31:0] requester_ip);
        begin
            expect_arp_ip[arp_tail % 64] = requester_ip;
            arp_tail = arp_tail + 1;
        end
    endtask

    // waits
    task automatic wait_delivered(input integer limit_us);
        longint start;
        begin
            start = $time;
            while ((source_busy != 0 || expect_head != expect_tail || arp_head != arp_tail) &&
                   $time - start < limit_us * 1000000)
                #100000;
            if (source_busy != 0) error("event stream still held");
            if (expect_head != expect_tail) begin
                error("datagrams missing on the line");
                $display("    %0d missing, next is sequence %0d index %0d", expect_tail - expect_head,
                         expect_seq[expect_head % QUEUE], expect_index[expect_head % QUEUE]);
            end
            if (arp_head != arp_tail) error("ARP reply missing on the line");
            // Start the next step from what is still owed, not from a loss already reported
            expect_head = expect_tail;
            arp_head = arp_tail;
            // let the last frame and the status events settle
            #3000000;
        end
    endtask

    task automatic wait_frame_on_line(input integer datagrams_before, input integer bytes);
        begin
            while (datagrams_seen < datagrams_before) #100000;
            while (!(in_frame && frame_length >= bytes)) @(posedge gbe_tx_clk);
            #1000;
        end
    endtask

    // Count the ARP and PAUSE events where they enter the transmit domain.
    // The stimulus uses these times only to place a request against a reset.
    longint arp_event_time = 0;
    longint pause_event_time = 0;
    always @(dut.arp_crossing.source_gray) arp_event_time = $time;
    always @(dut.pause_crossing.source_gray) pause_event_time = $time;

    // Measure how many receive cycles a request takes from its last byte to
    // its event, with every domain running.
    integer event_delay_cycles = 0;

    task automatic measure_event_delay;
        longint previous_event;
        begin
            previous_event = arp_event_time;
            build_arp_request(32'hC0A8_0140);
            expect_arp_reply(32'hC0A8_0140);
            send_rx_frame(7);
            event_delay_cycles = 0;
            while (arp_event_time == previous_event && event_delay_cycles < 100) begin
                @(posedge gbe_rx_clk);
                #1;
                event_delay_cycles = event_delay_cycles + 1;
            end
            $display("  a request reaches the transmit side %0d receive cycles after its last byte", event_delay_cycles);
            if (event_delay_cycles >= 100) error("no ARP event after a request");
            wait_delivered(200);
        end
    endtask

    // Send a frame whose event enters the transmit domain in the given cycle
    // after a transmit reset ends, and release the reset on that schedule.
    // The first byte is driven at the next falling edge of RXC.
    longint placed_release = 0;
    longint placed_event = 0;

    task automatic send_with_release(input integer cycle_after, input bit pause);
        longint first_negedge;
        longint event_time;
        longint release_edge;
        longint previous_event;
        integer total;
        begin
            total = 8 + send_length + 4;
            first_negedge = ($time / 8004 + 1) * 8004;
            event_time = first_negedge + total * 8004 + 4002 + (event_delay_cycles - 1) * 8004;
            release_edge = ((event_time - 4000) / 8000) * 8000 + 4000 - cycle_after * 8000;
            previous_event = pause ? pause_event_time : arp_event_time;
            fork
                send_rx_frame(7);
                begin
                    #(release_edge - 2000 - $time);
                    release_tx_reset;
                end
            join
            while ((pause ? pause_event_time : arp_event_time) == previous_event && $time < event_time + 100000) #1000;
            placed_release = tx_release_time;
            placed_event = pause ? pause_event_time : arp_event_time;
            $display("  transmit reset released at %0d ns, event at %0d ns", placed_release / 1000, placed_event / 1000);
            if (!(placed_event > placed_release + cycle_after * 8000 && placed_event < placed_release + (cycle_after + 1) * 8000))
                error("harness: the event missed its transmit cycle");
        end
    endtask

    // cases
    integer i;
    integer iteration;
    integer cut_before;
    integer datagrams_before;
    integer frames_before;
    integer replies_before;
    integer taken_before;
    longint hold_end;
    longint seen_start;
    longint phase;

    initial begin
        if (!$value$plusargs("case=%s", selected)) selected = "";
        $display("gbe_reset_tb: transmit and receive resets, each alone, with an access in the first cycle after");
        #100000;
        core_rst_n = 1'b1;
        gbe_tx_rst_n = 1'b1;
        gbe_rx_rst_n = 1'b1;
        #3000000;

        // Start from a working port
        $display("case no-reset: one sub-event and one ARP request");
        offer_subevent(3, 1'b0, 1'b1);
        measure_event_delay;
        if (datagrams_seen != 1) error("first sub-event not sent");
        check_status;
        finish_case("no-reset");

        // New sub-event in the first core cycle after a transmit reset cut a frame
        if (chosen("tx-first-word")) begin
            $display("case tx-first-word: transmit reset in mid-frame, next sub-event offered as it ends");
            for (iteration = 0; iteration < 6; iteration = iteration + 1) begin
                cut_before = cut_frames;
                datagrams_before = datagrams_seen;
                ready_in_reset = 0;
                ready_before_seen = 0;
                taken_in_reset = 0;

                // Reset while the second datagram of a 400-word sub-event is on the line
                offer_subevent(400, 1'b0, 1'b1);
                wait_frame_on_line(datagrams_before + 1, 200 + 97 * iteration);
                assert_tx_reset;
                #(1000000 + iteration * 1300);

                // Offer the next sub-event as the release edge passes
                @(posedge core_clk);
                #(iteration * 2777);
                release_tx_reset;
                #1;
                phase = 0;
                while ((tx_release_time + phase - 8333) % 16666 != 0) phase = phase + 1;
                $display("  release %0d ps before the next core edge", phase);
                datagrams_before = datagrams_seen;
                offer_subevent(200, iteration[0], 1'b1);
                check_value(first_word_edge - release_core_edge <= ACCEPT_EDGES, 1,
                            "first word not taken within five core edges of the release");
                $display("  first word taken at core edge %0d after the release", first_word_edge - release_core_edge);
                offer_subevent(1, 1'b0, 1'b1);
                wait_delivered(200);

                check_value(cut_frames - cut_before, 1, "frames cut by the reset");
                check_value(datagrams_seen - datagrams_before, 3, "datagrams after the reset");
                check_value(ready_in_reset, 0, "core edges with event_ready high during the reset");
                check_value(ready_before_seen, 0, "event_ready high before the release could be seen");
                check_value(taken_in_reset, 0, "words taken during the reset");
                check_status;
            end
            finish_case("tx-first-word");
        end

        // Builder in mid-sub-event through a transmit reset, configuration changed during it
        if (chosen("tx-held-builder")) begin
            $display("case tx-held-builder: transmit reset with the builder in mid-sub-event");
            datagrams_before = datagrams_seen;
            cut_before = cut_frames;
            ready_in_reset = 0;
            ready_before_seen = 0;
            taken_in_reset = 0;
            held_edges = 0;
            fork
                offer_subevent(2000, 1'b1, 1'b1);
                begin
                    wait_frame_on_line(datagrams_before + 1, 300);
                    if (!event_valid) error("harness: the builder is not in mid-sub-event at the reset");
                    assert_tx_reset;
                    taken_before = taken;
                    #1000000;
                    config_destination_mac = OTHER_BUILDER_MAC;
                    config_destination_ip = OTHER_BUILDER_IP;
                    config_destination_port = OTHER_BUILDER_PORT;
                    expect_destination_mac = OTHER_BUILDER_MAC;
                    expect_destination_ip = OTHER_BUILDER_IP;
                    expect_destination_port = OTHER_BUILDER_PORT;
                    #1000000;
                    check_value(taken - taken_before, 0, "words taken while the builder is held");
                    release_tx_reset;
                    #1;
                    while (taken == taken_before && core_edges - release_core_edge < 50) @(negedge core_clk);
                    $display("  waiting word taken at core edge %0d after the release", taken_edge - release_core_edge);
                    check_value(taken_edge - release_core_edge <= ACCEPT_EDGES, 1,
                                "waiting word not taken within five core edges of the release");
                end
            join
            datagrams_before = datagrams_seen;
            offer_subevent(190, 1'b0, 1'b1);
            offer_subevent(3, 1'b1, 1'b1);
            wait_delivered(200);
            $display("  builder held for %0d core edges, %0d datagrams after the reset", held_edges,
                     datagrams_seen - datagrams_before);
            if (held_edges == 0) error("harness: no word waited during the reset");
            check_value(cut_frames - cut_before, 1, "frames cut by the reset");
            check_value(datagrams_seen - datagrams_before, 3, "datagrams after the reset");
            check_value(ready_in_reset, 0, "core edges with event_ready high during the reset");
            check_value(ready_before_seen, 0, "event_ready high before the release could be seen");
            check_value(taken_in_reset, 0, "words taken during the reset");
            check_status;
            finish_case("tx-held-builder");
        end

        // ARP request entering the transmit domain in the first cycles after its reset
        if (chosen("tx-arp-first-cycle")) begin
            $display("case tx-arp-first-cycle: ARP request reaches the transmit side as its reset ends");
            for (iteration = 0; iteration < 4; iteration = iteration + 1) begin
                replies_before = arp_replies_seen;
                datagrams_before = datagrams_seen;
                traffic_on = 1'b1;
                wait_frame_on_line(datagrams_before + 4, 0);
                stop_traffic;
                wait_frame_on_line(0, 60 + 10 * iteration);
                assert_tx_reset;
                #500000;
                build_arp_request(32'hC0A8_0150 + iteration);
                expect_arp_reply(32'hC0A8_0150 + iteration);
                send_with_release(iteration, 1'b0);
                wait_delivered(200);
                $display("  event in transmit cycle %0d after the release: %0d reply", iteration + 1,
                         arp_replies_seen - replies_before);
            end
            check_status;
            finish_case("tx-arp-first-cycle");
        end

        // PAUSE entering the transmit domain in the first cycle after its reset
        if (chosen("tx-pause-first-cycle")) begin
            $display("case tx-pause-first-cycle: PAUSE reaches the transmit side as its reset ends");
            datagrams_before = datagrams_seen;
            traffic_on = 1'b1;
            wait_frame_on_line(datagrams_before + 4, 0);
            stop_traffic;
            wait_frame_on_line(0, 80);
            assert_tx_reset;
            #500000;
            build_pause(16'd100);
            count_pause;
            fork
                send_with_release(0, 1'b1);
                begin
                    wait (gbe_tx_rst_n === 1'b1);
                    #1;
                    offer_subevent(183, 1'b0, 1'b1);
                    offer_subevent(183, 1'b0, 1'b1);
                end
            join
            hold_end = placed_event + 100 * 512 * 1000;
            #200000;
            seen_start = latest_start;
            while ($time < hold_end) begin
                #100000;
                if (latest_start != seen_start && latest_start < hold_end) begin
                    error("frame started while the PAUSE held the line");
                    $display("    frame at %0d ns, hold ends at %0d ns", latest_start / 1000, hold_end / 1000);
                    seen_start = latest_start;
                end
            end
            while (latest_start == seen_start && $time < hold_end + 2000000) #10000;
            if (latest_start == seen_start || latest_start > hold_end + 500000)
                error("no frame within 500 ns of the end of the hold");
            wait_delivered(200);
            check_status;
            finish_case("tx-pause-first-cycle");
        end

        // ARP request starting in the first receive cycle after a receive reset cut a request
        if (chosen("rx-arp-first-cycle")) begin
            $display("case rx-arp-first-cycle: receive reset in mid-request, next request as it ends");
            for (iteration = 0; iteration < 3; iteration = iteration + 1) begin
                replies_before = arp_replies_seen;
                traffic_on = 1'b1;
                #(5000000 + iteration * 3001);

                // Cut one request, ignore a whole one, answer the first-cycle one
                build_arp_request(32'hC0A8_0160);
                fork
                    send_rx_frame(7);
                    begin
                        #(200000 + iteration * 57000);
                        assert_rx_reset;
                    end
                join
                rx_idle(12);
                build_arp_request(32'hC0A8_0161);
                send_rx_frame(7);
                rx_idle(12 + iteration);
                build_arp_request(32'hC0A8_0162);
                expect_arp_reply(32'hC0A8_0162);
                release_rx_reset_and_send;

                // Expect the reply at the next frame boundary
                while (arp_replies_seen == replies_before && $time < rx_frame_end + 14000000) #10000;
                if (arp_replies_seen == replies_before) error("no reply to the request in the first cycle");
                else begin
                    $display("  reply %0d ns after the request", (arp_reply_start - rx_frame_end) / 1000);
                    for (i = 0; i < datagrams_seen && i < QUEUE; i = i + 1)
                        if (datagram_start[(datagrams_seen - 1 - i) % QUEUE] > rx_frame_end + 500000 &&
                            datagram_start[(datagrams_seen - 1 - i) % QUEUE] < arp_reply_start)
                            error("datagram started ahead of the ARP reply");
                end
                traffic_on = 1'b0;
                wait_delivered(200);
                check_value(arp_replies_seen - replies_before, 1, "ARP replies");
                check_status;
            end
            finish_case("rx-arp-first-cycle");
        end

        // PAUSE starting in the first receive cycle after a receive reset cut a PAUSE
        if (chosen("rx-pause-first-cycle")) begin
            $display("case rx-pause-first-cycle: receive reset in mid-PAUSE, next PAUSE as it ends");
            traffic_on = 1'b1;
            #8000000;
            build_pause(16'hFFFF);
            fork
                send_rx_frame(7);
                begin
                    #250000;
                    assert_rx_reset;
                end
            join
            rx_idle(12);
            build_pause(16'hFFFF);
            send_rx_frame(7);

            // Frames must keep starting while the receive side is in reset
            frames_before = frames_started;
            #20000000;
            $display("  %0d frames started in the 20 us after the PAUSE sent during the reset",
                     frames_started - frames_before);
            if (frames_started - frames_before < 2) error("PAUSE sent during the receive reset held the line");
            build_pause(16'd100);
            release_rx_reset_and_send;
            count_pause;
            hold_end = rx_frame_end + 100 * 512 * 1000;
            #200000;
            seen_start = latest_start;
            while ($time < hold_end) begin
                #100000;
                if (latest_start != seen_start && latest_start < hold_end) begin
                    error("frame started while the PAUSE held the line");
                    $display("    frame at %0d ns, hold ends at %0d ns", latest_start / 1000, hold_end / 1000);
                    seen_start = latest_start;
                end
            end
            while (latest_start == seen_start && $time < hold_end + 2000000) #10000;
            $display("  next frame %0d ns after the hold ended", (latest_start - hold_end) / 1000);
            if (latest_start == seen_start || latest_start > hold_end + 500000)
                error("no frame within 500 ns of the end of the hold");
            traffic_on = 1'b0;
            wait_delivered(200);
            check_status;
            finish_case("rx-pause-first-cycle");
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
    end

    // Watchdog
    initial begin
        #5000000000;
        $display("FAIL watchdog: bench did not finish");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish(0);
    end

endmodule
