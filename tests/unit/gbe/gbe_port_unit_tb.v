// Gigabit port unit testbench

`timescale 1ps / 1ps

module gbe_port_unit_tb;

    localparam [47:0] HUB_MAC = 48'h02_00_00_00_00_01;
    localparam [31:0] HUB_IP = 32'hC0A8_0102;
    localparam [15:0] HUB_PORT = 16'd50000;
    localparam [47:0] BUILDER_MAC = 48'h02_00_00_00_00_02;
    localparam [31:0] BUILDER_IP = 32'hC0A8_0101;
    localparam [15:0] BUILDER_PORT = 16'd50001;
    localparam [47:0] REQUESTER_MAC = 48'h02_11_22_33_44_55;
    localparam [31:0] REQUESTER_IP = 32'hC0A8_0133;
    localparam WORDS = 1 << 17;

    // Clocks
    reg core_clk = 1'b0;
    reg gbe_tx_clk = 1'b0;
    reg gbe_rx_clk = 1'b0;
    always #8333 core_clk = ~core_clk;
    always #4000 gbe_tx_clk = ~gbe_tx_clk;
    always #4001 gbe_rx_clk = ~gbe_rx_clk;

    reg core_rst_n = 1'b0;
    reg gbe_tx_rst_n = 1'b0;
    reg gbe_rx_rst_n = 1'b0;

    // Event stream
    reg         event_valid = 1'b0;
    wire        event_ready;
    reg  [63:0] event_data = 64'd0;
    reg         event_last = 1'b0;
    reg         event_late = 1'b0;
    reg  [31:0] event_seq = 32'd0;

    // Configuration
    reg  [47:0] source_mac = HUB_MAC;
    reg  [31:0] source_ip = HUB_IP;
    reg  [15:0] source_port = HUB_PORT;
    reg  [47:0] destination_mac = BUILDER_MAC;
    reg  [31:0] destination_ip = BUILDER_IP;
    reg  [15:0] destination_port = BUILDER_PORT;
    reg         config_enable = 1'b1;
    reg  [191:0] config_seen = {BUILDER_MAC, HUB_MAC, HUB_IP, BUILDER_IP, HUB_PORT, BUILDER_PORT};
    reg  [191:0] config_next = {BUILDER_MAC, HUB_MAC, HUB_IP, BUILDER_IP, HUB_PORT, BUILDER_PORT};
    integer      config_changes_seen = 0;

    wire [31:0] status_frames_sent, status_pause_frames, status_fcs_errors, status_arp_replies;
    wire [3:0]  txd_rise, txd_fall;
    wire        tx_ctl_rise, tx_ctl_fall;
    reg  [3:0]  rxd_rise = 4'h0, rxd_fall = 4'h0;
    reg         rx_ctl_rise = 1'b0, rx_ctl_fall = 1'b0;

    gbe_port dut (
        .core_clk (core_clk), .core_rst_n (core_rst_n),
        .event_valid (event_valid), .event_ready (event_ready), .event_data (event_data),
        .event_last (event_last), .event_late (event_late), .event_seq (event_seq),
        .config_source_mac (source_mac), .config_source_ip (source_ip), .config_source_port (source_port),
        .config_destination_mac (destination_mac), .config_destination_ip (destination_ip),
        .config_destination_port (destination_port), .config_enable (config_enable),
        .status_frames_sent (status_frames_sent), .status_pause_frames (status_pause_frames),
        .status_fcs_errors (status_fcs_errors), .status_arp_replies (status_arp_replies),
        .gbe_tx_clk (gbe_tx_clk), .gbe_tx_rst_n (gbe_tx_rst_n),
        .rgmii_txd_rise (txd_rise), .rgmii_txd_fall (txd_fall),
        .rgmii_tx_ctl_rise (tx_ctl_rise), .rgmii_tx_ctl_fall (tx_ctl_fall),
        .gbe_rx_clk (gbe_rx_clk), .gbe_rx_rst_n (gbe_rx_rst_n),
        .rgmii_rxd_rise (rxd_rise), .rgmii_rxd_fall (rxd_fall),
        .rgmii_rx_ctl_rise (rx_ctl_rise), .rgmii_rx_ctl_fall (rx_ctl_fall)
    );

    // Results
    integer passed = 0;
    integer failed = 0;
    integer case_errors = 0;

    task automatic error(input [8*100-1:0] text);
        begin
            case_errors = case_errors + 1;
            if (case_errors <= 12) $display("  ERROR at %0t ns: %0s", $time / 1000, text);
        end
    endtask

    task automatic finish_case(input [8*70-1:0] name);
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

    task automatic check_value(input [63:0] seen, input [63:0] expected, input [8*60-1:0] text);
        if (seen !== expected) begin
            error(text);
            if (case_errors <= 12) $display("    seen %h, expected %h", seen, expected);
        end
    endtask

    task automatic check(input condition, input [8*100-1:0] text);
        if (!condition) error(text);
    endtask

    // CRC-32 of Ethernet, reflected
    function automatic [31:0] crc_byte(input [31:0] crc, input [7:0] data);
        integer b;
        begin
            crc_byte = crc ^ {24'd0, data};
            for (b = 0; b < 8; b = b + 1)
                crc_byte = crc_byte[0] ? (crc_byte >> 1) ^ 32'hEDB88320 : crc_byte >> 1;
        end
    endfunction

    // Transmit pins, as ODDRX1F and a TXC shifted by 90 degrees give them
    reg [3:0] pin_d0 = 4'h0, pin_d1 = 4'h0;
    reg       pin_c0 = 1'b0, pin_c1 = 1'b0;
    reg       txc = 1'b0;
    always @(posedge gbe_tx_clk) begin
        pin_d0 <= txd_rise;
        pin_d1 <= txd_fall;
        pin_c0 <= tx_ctl_rise;
        pin_c1 <= tx_ctl_fall;
    end
    wire [3:0] txd_pin = gbe_tx_clk ? pin_d0 : pin_d1;
    wire       tx_ctl_pin = gbe_tx_clk ? pin_c0 : pin_c1;
    always @(gbe_tx_clk) txc <= #2000 gbe_tx_clk;

    // Reset bookkeeping
    longint    reset_assert_time = 0;
    longint    reset_release_time = 0;
    integer    cut_frames = 0;
    integer    resync = 0;
    integer    truncation_allowed = 0;
    integer    truncated_seen = 0;
    reg [31:0] interrupted_seq = 32'd0;
    reg [31:0] resync_seq = 32'd0;
    integer    skipped_words = 0;
    integer    accepted_in_reset = 0;

    // RGMII receiver model
    reg [7:0]  frame [0:4095];
    integer    frame_length = 0;
    longint    frame_start = 0;
    longint    latest_start = 0;
    integer    gap_bytes = 1000;
    integer    smallest_gap = 1000;
    integer    frames_seen = 0;
    integer    in_frame = 0;
    reg [3:0]  low_nibble;
    reg        enable_at_rise;
    integer    tx_error_seen = 0;

    always @(posedge txc) begin
        low_nibble = txd_pin;
        enable_at_rise = tx_ctl_pin;
    end

    always @(negedge txc) begin
        if (enable_at_rise != tx_ctl_pin) tx_error_seen = tx_error_seen + 1;
        if (enable_at_rise) begin
            if (!in_frame) begin
                in_frame = 1;
                frame_length = 0;
                frame_start = $time;
                latest_start = $time;
                if (!gbe_tx_rst_n) error("frame started while gbe_tx_rst_n is low");
                if (frames_seen > 0 && gap_bytes < smallest_gap) smallest_gap = gap_bytes;
                if (frames_seen > 0 && gap_bytes < 12) error("inter-frame gap under 12 bytes");
            end
            if (frame_length < 4096) frame[frame_length] = {txd_pin, low_nibble};
            frame_length = frame_length + 1;
        end else begin
            if (in_frame) begin
                in_frame = 0;
                gap_bytes = 0;
                frames_seen = frames_seen + 1;
                // Skip a frame that a transmit reset cut short
                if (frame_start < reset_release_time && $time >= reset_assert_time) cut_frames = cut_frames + 1;
                else decode_frame;
            end
            gap_bytes = gap_bytes + 1;
        end
    end

    // Sent sub-event words
    reg [63:0] sent_words [0:WORDS-1];
    reg        sent_last [0:WORDS-1];
    reg        sent_late [0:WORDS-1];
    reg [31:0] sent_seq [0:WORDS-1];
    integer    sent_count = 0;
    always @(posedge core_clk)
        if (event_valid && event_ready) begin
            if (!core_rst_n || !gbe_tx_rst_n) accepted_in_reset = accepted_in_reset + 1;
            sent_words[sent_count % WORDS] = event_data;
            sent_last[sent_count % WORDS] = event_last;
            sent_late[sent_count % WORDS] = event_late;
            sent_seq[sent_count % WORDS] = event_seq;
            sent_count = sent_count + 1;
        end

    // Decoded frame records
    integer    datagrams = 0;
    integer    received_words = 0;
    integer    expected_index = 0;
    integer    udp_bytes = 0;
    longint    first_datagram_start = 0;
    longint    last_datagram_end = 0;
    longint    last_frame_start = 0;
    integer    last_datagram_index = 0;
    integer    last_datagram_flags = 0;
    integer    last_datagram_words = 0;
    integer    last_udp_length = 0;
    integer    arp_replies_seen = 0;
    integer    identification = 0;
    integer    other_frames = 0;
    reg [7:0]  arp_reply [0:59];
    longint    datagram_start [0:4095];
    integer    datagram_bytes [0:4095];

    function automatic [15:0] field16(input integer offset);
        field16 = {frame[offset], frame[offset + 1]};
    endfunction

    function automatic [31:0] field32(input integer offset);
        field32 = {frame[offset], frame[offset + 1], frame[offset + 2], frame[offset + 3]};
    endfunction

    function automatic [47:0] field48(input integer offset);
        field48 = {frame[offset], frame[offset + 1], frame[offset + 2], frame[offset + 3],
                   frame[offset + 4], frame[offset + 5]};
    endfunction

    task automatic decode_frame;
        integer i;
        integer body;
        integer words;
        integer expected_length;
        reg [31:0] crc;
        reg [31:0] sum;
        reg [63:0] word;
        reg [31:0] sequence_number;
        reg [15:0] index;
        reg [7:0]  flags;
        begin
            last_frame_start = frame_start;

            // Check preamble, SFD and FCS
            for (i = 0; i < 7; i = i + 1) if (frame[i] != 8'h55) error("preamble byte is not 0x55");
            if (frame[7] != 8'hD5) error("SFD is not 0xD5");
            body = frame_length - 8;
            crc = 32'hFFFFFFFF;
            for (i = 8; i < frame_length - 4; i = i + 1) crc = crc_byte(crc, frame[i]);
            crc = ~crc;
            if ({frame[frame_length - 1], frame[frame_length - 2], frame[frame_length - 3], frame[frame_length - 4]} != crc)
                error("FCS wrong");
            if (body < 64) error("frame shorter than 64 bytes");

            // Shift so that offset 0 is the destination MAC
            for (i = 0; i < body; i = i + 1) frame[i] = frame[i + 8];

            if (field16(12) == 16'h0800) begin
                // IPv4 and UDP header
                // Fields must all be old or all be new
                if ({field48(0), field48(6), field32(26), field32(30), field16(34), field16(36)} != config_seen) begin
                    if ({field48(0), field48(6), field32(26), field32(30), field16(34), field16(36)} == config_next) begin
                        config_seen = config_next;
                        config_changes_seen = config_changes_seen + 1;
                    end else error("address or port fields match neither configuration");
                end
                check_value(frame[14], 8'h45, "version and IHL");
                check_value(frame[15], 8'h00, "DSCP and ECN");
                words = (field16(16) - 36) / 8;
                check_value(field16(16), 36 + 8 * words, "IPv4 total length not 36 + 8n");
                check_value(field16(18), identification[15:0], "identification does not count by one");
                identification = identification + 1;
                check_value(field16(20), 16'h4000, "flags and offset");
                check_value(frame[22], 8'd64, "TTL");
                check_value(frame[23], 8'd17, "protocol");
                sum = 32'd0;
                for (i = 14; i < 34; i = i + 2) sum = sum + field16(i);
                sum = (sum & 32'hFFFF) + (sum >> 16);
                sum = (sum & 32'hFFFF) + (sum >> 16);
                check_value(sum[15:0], 16'hFFFF, "IPv4 header checksum");
                check_value(field16(38), 16 + 8 * words, "UDP length");
                check_value(field16(40), 16'd0, "UDP checksum");
                expected_length = 42 + 16 + 8 * words - 8;
                if (expected_length < 60) expected_length = 60;
                check_value(body, expected_length + 4, "frame length");
                if (words < 1 || words > 183) error("datagram words outside 1 to 183");

                // Fragment header
                sequence_number = field32(42);
                index = field16(46);
                flags = frame[48];
                check_value(frame[49], 8'd1, "fragment version");
                check_value(flags[5:0], 6'd0, "fragment flag bits 5:0");
                // Find the next sub-event after a reset
                if (resync) begin
                    if (index == 0 && sequence_number != interrupted_seq) begin
                        i = received_words;
                        while (i < sent_count && !(sent_seq[i % WORDS] == sequence_number &&
                               (i == 0 || sent_last[(i - 1) % WORDS] || sent_seq[(i - 1) % WORDS] != sequence_number)))
                            i = i + 1;
                        if (i >= sent_count) error("datagram after the reset for a sub-event never sent");
                        else begin
                            skipped_words = i - received_words;
                            received_words = i;
                        end
                        expected_index = 0;
                        resync = 0;
                        resync_seq = sequence_number;
                    end else if (!(truncation_allowed && sequence_number == interrupted_seq))
                        error("datagram after the reset neither continues the buffered part nor starts a sub-event");
                end
                check_value(index, expected_index[15:0], "fragment index");
                check_value(sequence_number, sent_seq[received_words % WORDS], "fragment sequence number");
                check_value(flags[6], sent_late[received_words % WORDS], "fragment late flag");

                // Words against the event stream
                for (i = 0; i < words; i = i + 1) begin
                    word = {frame[50 + 8*i], frame[51 + 8*i], frame[52 + 8*i], frame[53 + 8*i],
                            frame[54 + 8*i], frame[55 + 8*i], frame[56 + 8*i], frame[57 + 8*i]};
                    if (received_words >= sent_count) error("datagram word that was never sent");
                    else if (word !== sent_words[received_words % WORDS]) begin
                        error("datagram word differs from the event stream");
                        $display("    word %0d: seen %h, sent %h", received_words, word, sent_words[received_words % WORDS]);
                    end
                    if (i < words - 1 && sent_last[received_words % WORDS]) error("sub-event end inside a datagram");
                    received_words = received_words + 1;
                end
                if (resync && truncation_allowed && flags[7] && !sent_last[(received_words - 1) % WORDS])
                    truncated_seen = truncated_seen + 1;
                else if (flags[7] != sent_last[(received_words - 1) % WORDS])
                    error("last flag does not match the end of the sub-event");
                if (!flags[7] && words != 183) error("datagram before the last not full");
                expected_index = flags[7] ? 0 : expected_index + 1;
                if (datagrams == 0) first_datagram_start = frame_start;
                last_datagram_end = $time;
                last_datagram_index = index;
                last_datagram_flags = flags;
                last_datagram_words = words;
                last_udp_length = field16(38);
                udp_bytes = udp_bytes + 8 + 8 * words;
                datagram_start[datagrams % 4096] = frame_start;
                datagram_bytes[datagrams % 4096] = 8 + 8 * words;
                datagrams = datagrams + 1;
            end else if (field16(12) == 16'h0806) begin
                arp_replies_seen = arp_replies_seen + 1;
                check_value(body, 64, "ARP reply length");
                for (i = 0; i < 60; i = i + 1) arp_reply[i] = frame[i];
            end else begin
                other_frames = other_frames + 1;
                error("frame with an unknown EtherType");
            end
        end
    endtask

    // Receive-side sender
    reg [7:0]  send_frame [0:127];
    integer    send_length;
    longint    pause_received_at = 0;
    integer    rx_error_at = -1;

    task automatic send_rx_frame(input bad_fcs);
        integer i;
        reg [31:0] crc;
        reg [7:0] byte_value;
        begin
            crc = 32'hFFFFFFFF;
            for (i = 0; i < send_length; i = i + 1) crc = crc_byte(crc, send_frame[i]);
            crc = ~crc;
            if (bad_fcs) crc = crc ^ 32'h00010000;
            for (i = 0; i < 8 + send_length + 4; i = i + 1) begin
                if (i < 7) byte_value = 8'h55;
                else if (i == 7) byte_value = 8'hD5;
                else if (i < 8 + send_length) byte_value = send_frame[i - 8];
                else byte_value = crc[8 * (i - 8 - send_length) +: 8];
                @(negedge gbe_rx_clk);
                rxd_rise <= byte_value[3:0];
                rxd_fall <= byte_value[7:4];
                rx_ctl_rise <= 1'b1;
                rx_ctl_fall <= (i != rx_error_at);
            end
            @(negedge gbe_rx_clk);
            rx_ctl_rise <= 1'b0;
            rx_ctl_fall <= 1'b0;
            rxd_rise <= 4'h0;
            rxd_fall <= 4'h0;
            pause_received_at = $time;
            repeat (12) @(negedge gbe_rx_clk);
        end
    endtask

    task automatic put48(input integer offset, input [47:0] value);
        integer i;
        for (i = 0; i < 6; i = i + 1) send_frame[offset + i] = value[47 - 8*i -: 8];
    endtask

    task automatic put32(input integer offset, input [31:0] value);
        integer i;
        for (i = 0; i < 4; i = i + 1) send_frame[offset + i] = value[31 - 8*i -: 8];
    endtask

    task automatic put16(input integer offset, input [15:0] value);
        begin
            send_frame[offset] = value[15:8];
            send_frame[offset + 1] = value[7:0];
        end
    endtask

    task automatic build_arp_request(input [31:0] target_ip);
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
            put32(28, REQUESTER_IP);
            put48(32, 48'd0);
            put32(38, target_ip);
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

    // Event stream source
    integer seed = 3;
    integer stall_percent = 0;
    reg [31:0] next_seq = 32'd0;
    reg [63:0] word_count = 64'd0;

    reg abort_source = 1'b0;

    task automatic send_subevent(input integer words, input late);
        integer i;
        integer target;
        begin
            i = 0;
            while (i < words && !abort_source) begin
                while (($urandom(seed) % 100) < stall_percent) begin
                    event_valid = 1'b0;
                    @(posedge core_clk);
                    #1;
                end
                event_valid = 1'b1;
                event_data = {next_seq[15:0], i[15:0], $urandom(seed)};
                event_last = (i == words - 1);
                event_late = late;
                event_seq = next_seq;
                target = sent_count + 1;
                @(posedge core_clk);
                #1;
                while (sent_count < target && !abort_source) begin
                    @(posedge core_clk);
                    #1;
                end
                i = i + 1;
            end
            event_valid = 1'b0;
            event_last = 1'b0;
            next_seq = next_seq + 1;
        end
    endtask

    task automatic wait_words(input integer limit_us);
        integer start;
        begin
            start = $time / 1000000;
            while (received_words < sent_count && $time / 1000000 - start < limit_us) #1000000;
            if (received_words < sent_count) error("words not received on the line");
        end
    endtask

    // Main sequence
    integer i, datagrams_before, words_before, frames_before, rate_bytes;
    longint start_time, hold_end, released_at, seen_start;
    real rate;

    initial begin
        $display("gbe_port_unit_tb: RGMII frames against the event stream");
        #100000;
        core_rst_n = 1'b1;
        gbe_tx_rst_n = 1'b1;
        gbe_rx_rst_n = 1'b1;
        #2000000;

        // Sub-event of 3 words
        $display("case sub-event of 3 words");
        datagrams_before = datagrams;
        send_subevent(3, 1'b0);
        wait_words(50);
        check_value(datagrams - datagrams_before, 1, "datagram count");
        check_value(last_datagram_index, 0, "fragment index");
        check_value(last_datagram_flags[7], 1'b1, "last flag");
        check_value(last_udp_length, 16 + 24, "UDP length for 3 words");
        finish_case("sub-event of 3 words");

        // Sub-event of 183 words
        $display("case sub-event of 183 words");
        datagrams_before = datagrams;
        stall_percent = 20;
        send_subevent(183, 1'b0);
        wait_words(50);
        check_value(datagrams - datagrams_before, 1, "datagram count");
        check_value(last_udp_length - 8, 1472, "UDP payload of a full datagram");
        check_value(last_datagram_flags[7], 1'b1, "last flag");
        finish_case("sub-event of 183 words in one datagram");

        // Sub-event of one word, padded
        $display("case sub-event of 1 word, padded frame");
        datagrams_before = datagrams;
        send_subevent(1, 1'b0);
        wait_words(50);
        check_value(datagrams - datagrams_before, 1, "datagram count");
        finish_case("sub-event of 1 word");

        // Sub-event over 66 KB, late, with stalls
        $display("case sub-event of 8400 words (67200 bytes), late, with stalls");
        datagrams_before = datagrams;
        words_before = received_words;
        stall_percent = 10;
        send_subevent(8400, 1'b1);
        stall_percent = 0;
        wait_words(2000);
        check_value(datagrams - datagrams_before, 46, "datagram count, ceil(8400 / 183)");
        check_value(last_datagram_index, 45, "index of the last fragment");
        check_value(last_datagram_words, 8400 - 45 * 183, "words in the last fragment");
        check_value(received_words - words_before, 8400, "words reassembled");
        finish_case("sub-event over 66 KB in 46 fragments");

        // ARP request for the hub
        $display("case ARP request for the hub address");
        frames_before = arp_replies_seen;
        build_arp_request(HUB_IP);
        send_rx_frame(1'b0);
        #5000000;
        check_value(arp_replies_seen - frames_before, 1, "ARP replies");
        if (arp_replies_seen > frames_before) begin
            check_value({arp_reply[0], arp_reply[1], arp_reply[2], arp_reply[3], arp_reply[4], arp_reply[5]},
                        REQUESTER_MAC, "reply destination");
            check_value({arp_reply[6], arp_reply[7], arp_reply[8], arp_reply[9], arp_reply[10], arp_reply[11]},
                        HUB_MAC, "reply source");
            check_value({arp_reply[12], arp_reply[13], arp_reply[14], arp_reply[15], arp_reply[16], arp_reply[17],
                         arp_reply[18], arp_reply[19], arp_reply[20], arp_reply[21]},
                        80'h0806_0001_0800_06_04_0002, "reply type and fixed fields");
            check_value({arp_reply[22], arp_reply[23], arp_reply[24], arp_reply[25], arp_reply[26], arp_reply[27]},
                        HUB_MAC, "sender hardware address");
            check_value({arp_reply[28], arp_reply[29], arp_reply[30], arp_reply[31]}, HUB_IP, "sender protocol address");
            check_value({arp_reply[32], arp_reply[33], arp_reply[34], arp_reply[35], arp_reply[36], arp_reply[37]},
                        REQUESTER_MAC, "target hardware address");
            check_value({arp_reply[38], arp_reply[39], arp_reply[40], arp_reply[41]}, REQUESTER_IP,
                        "target protocol address");
            for (i = 42; i < 60; i = i + 1) if (arp_reply[i] != 8'h00) error("ARP padding not zero");
        end
        #2000000;
        check_value(status_arp_replies, 1, "status_arp_replies");
        finish_case("ARP request answered");

        // ARP request for another address and with a bad FCS
        $display("case ARP request for another address, and a bad-FCS frame");
        frames_before = arp_replies_seen;
        build_arp_request(32'hC0A8_0177);
        send_rx_frame(1'b0);
        build_arp_request(HUB_IP);
        send_rx_frame(1'b1);
        #5000000;
        check_value(arp_replies_seen - frames_before, 0, "reply to a foreign or bad frame");
        check_value(status_fcs_errors, 1, "status_fcs_errors after one bad frame");
        finish_case("foreign ARP ignored, bad-FCS frame counted and ignored");

        // PAUSE with a bad FCS
        $display("case PAUSE of 1000 quanta with a bad FCS");
        fork
            for (i = 0; i < 6; i = i + 1) send_subevent(183, 1'b0);
            begin
                #5000000;
                build_pause(16'd1000);
                send_rx_frame(1'b1);
                seen_start = latest_start;
                #40000000;
                if (latest_start == seen_start) error("bad-FCS PAUSE held the line");
            end
        join
        wait_words(200);
        #2000000;
        check_value(status_pause_frames, 0, "bad PAUSE counted as good");
        check_value(status_fcs_errors, 2, "status_fcs_errors after the second bad frame");
        finish_case("bad-FCS PAUSE ignored and counted");

        // PAUSE under load
        $display("case PAUSE of 300 quanta under load");
        fork
            begin
                for (i = 0; i < 30; i = i + 1) send_subevent(183, 1'b0);
            end
            begin
                #20000000;
                build_pause(16'd300);
                send_rx_frame(1'b0);
                start_time = pause_received_at;
                hold_end = start_time + 300 * 512 * 1000;
                seen_start = latest_start;
                // A frame may start while the PAUSE is still in the receive pipeline
                #200000;
                seen_start = latest_start;
                while ($time < hold_end) begin
                    #100000;
                    if (latest_start != seen_start && latest_start < hold_end) begin
                        error("frame started while PAUSE held the line");
                        $display("    PAUSE frame ended at %0d ns, frame started at %0d ns, hold ends at %0d ns",
                                 start_time / 1000, latest_start / 1000, hold_end / 1000);
                        seen_start = latest_start;
                    end
                end
                while (latest_start == seen_start && $time < hold_end + 10000000) #10000;
                released_at = latest_start;
                $display("  next frame %0d ns after the hold ended (153.6 us after the PAUSE)",
                         (released_at - hold_end) / 1000);
                if (released_at - hold_end > 500000) error("frame more than 500 ns after the hold ended");
            end
        join
        wait_words(1000);
        check_value(status_pause_frames, 1, "status_pause_frames");
        finish_case("PAUSE holds for quanta x 512 ns");

        // PAUSE of 1000 quanta released by quanta 0
        $display("case PAUSE of 1000 quanta, then quanta 0 after 20 us");
        fork
            begin
                for (i = 0; i < 20; i = i + 1) send_subevent(183, 1'b0);
            end
            begin
                #10000000;
                build_pause(16'd1000);
                send_rx_frame(1'b0);
                #200000;
                seen_start = latest_start;
                #19800000;
                if (latest_start != seen_start) error("frame started while PAUSE held the line");
                build_pause(16'd0);
                send_rx_frame(1'b0);
                start_time = pause_received_at;
                while (latest_start == seen_start && $time < start_time + 10000000) #10000;
                $display("  next frame %0d ns after the quanta 0 frame ended", (latest_start - start_time) / 1000);
                if (latest_start - start_time > 500000) error("no frame within 500 ns of quanta 0");
            end
        join
        wait_words(1000);
        finish_case("quanta 0 resumes at once");

        // Sustained rate
        // Measure from the start of the fifth datagram to the start of the last, so the
        // FIFO is full and the source never limits the line.
        $display("case sustained rate, 40 back-to-back sub-events of 183 words");
        datagrams_before = datagrams;
        smallest_gap = 1000;
        send_subevent(183, 1'b0);
        for (i = 0; i < 39; i = i + 1) send_subevent(183, 1'b0);
        wait_words(2000);
        rate_bytes = 0;
        for (i = datagrams_before + 4; i < datagrams - 1; i = i + 1) rate_bytes = rate_bytes + datagram_bytes[i % 4096];
        rate = rate_bytes * 1.0e6 / (datagram_start[(datagrams - 1) % 4096] - datagram_start[(datagrams_before + 4) % 4096]);
        $display("  %0d datagrams, UDP payload %0.2f MB/s, smallest gap %0d bytes",
                 datagrams - datagrams_before, rate, smallest_gap);
        if (rate < 100.0) error("UDP payload under 100 MB/s");
        if (smallest_gap != 12) error("frames not back to back with a 12-byte gap");
        finish_case("sustained rate of 183-word sub-events");

        // Sustained rate of small sub-events
        $display("case sustained rate, 60 back-to-back sub-events of 39 words");
        datagrams_before = datagrams;
        for (i = 0; i < 60; i = i + 1) send_subevent(39, 1'b0);
        wait_words(2000);
        rate_bytes = 0;
        for (i = datagrams_before + 4; i < datagrams - 1; i = i + 1) rate_bytes = rate_bytes + datagram_bytes[i % 4096];
        rate = rate_bytes * 1.0e6 / (datagram_start[(datagrams - 1) % 4096] - datagram_start[(datagrams_before + 4) % 4096]);
        $display("  %0d datagrams, UDP payload %0.2f MB/s", datagrams - datagrams_before, rate);
        if (rate < 100.0) error("UDP payload under 100 MB/s");
        finish_case("sustained rate of 39-word sub-events");

        // Status counters
        #3000000;
        check_value(status_frames_sent, datagrams, "status_frames_sent");
        check_value(status_arp_replies, arp_replies_seen, "status_arp_replies");
        check_value(status_pause_frames, 3, "status_pause_frames");
        check_value(tx_error_seen, 0, "TX_ER asserted");
        finish_case("status counters");

        // Transmit reset alone in mid-sub-event
        $display("case gbe_tx reset alone in the middle of a sub-event");
        datagrams_before = datagrams;
        interrupted_seq = next_seq;
        fork
            begin
                send_subevent(2000, 1'b0);
                send_subevent(50, 1'b0);
                send_subevent(50, 1'b0);
            end
            begin
                // Cut the fourth datagram on the line
                while (datagrams < datagrams_before + 3) #100000;
                while (!in_frame) #1000;
                #2001300;
                resync = 1;
                truncation_allowed = 0;
                identification = 0;
                reset_assert_time = $time;
                reset_release_time = $time + 1000000000;
                gbe_tx_rst_n = 1'b0;
                #200000;
                reset_release_time = $time;
                gbe_tx_rst_n = 1'b1;
            end
        join
        wait_words(500);
        $display("  %0d frame cut, %0d words of the interrupted sub-event dropped", cut_frames, skipped_words);
        if (resync) error("no sub-event started after the reset");
        check_value(resync_seq, interrupted_seq + 1, "first sub-event after the reset is not the next one");
        check_value(accepted_in_reset, 0, "event word accepted during a reset");
        finish_case("gbe_tx reset skips to the next sub-event");

        // Core reset alone in mid-sub-event
        // The builder restarts its sequence numbers at zero, so the source does too.
        $display("case core reset alone in the middle of a sub-event");
        datagrams_before = datagrams;
        interrupted_seq = next_seq;
        fork
            begin
                send_subevent(3000, 1'b0);
                wait (core_rst_n === 1'b1 && abort_source === 1'b0);
                next_seq = 0;
                send_subevent(40, 1'b0);
                send_subevent(40, 1'b0);
            end
            begin
                while (datagrams < datagrams_before + 3) #100000;
                #1300;
                resync = 1;
                truncation_allowed = 1;
                abort_source = 1'b1;
                core_rst_n = 1'b0;
                #500000;
                core_rst_n = 1'b1;
                datagrams_before = datagrams;
                abort_source = 1'b0;
            end
        join
        wait_words(500);
        #3000000;
        if (resync) error("no sub-event started after the reset");
        check_value(resync_seq, 32'd0, "first sub-event after the reset");
        check_value(truncated_seen, 1, "buffered part sent as one last fragment without trailer");
        check_value(accepted_in_reset, 0, "event word accepted during a reset");
        $display("  %0d datagrams after the reset, status_frames_sent %0d", datagrams - datagrams_before,
                 status_frames_sent);
        if (status_frames_sent + 1 < datagrams - datagrams_before || status_frames_sent > datagrams - datagrams_before + 3)
            error("status_frames_sent not restarted at the core reset");
        finish_case("core reset sends the buffered part as a last fragment");

        // Receive reset alone in mid-frame
        $display("case gbe_rx reset alone in the middle of an ARP request");
        frames_before = arp_replies_seen;
        build_arp_request(HUB_IP);
        fork
            send_rx_frame(1'b0);
            begin
                #300000;
                gbe_rx_rst_n = 1'b0;
                #100000;
                gbe_rx_rst_n = 1'b1;
            end
        join
        #5000000;
        check_value(arp_replies_seen - frames_before, 0, "reply to a request cut by the reset");
        build_arp_request(HUB_IP);
        send_rx_frame(1'b0);
        #5000000;
        check_value(arp_replies_seen - frames_before, 1, "reply to the request after the reset");
        // Start a request in the first cycle after the reset ends
        @(negedge gbe_rx_clk);
        gbe_rx_rst_n = 1'b0;
        repeat (4) @(negedge gbe_rx_clk);
        gbe_rx_rst_n = 1'b1;
        send_rx_frame(1'b0);
        #5000000;
        check_value(arp_replies_seen - frames_before, 2, "reply to a request that starts as the reset ends");
        finish_case("gbe_rx reset drops the frame in progress only");

        // Send disabled in the middle of a sub-event
        $display("case config_enable low for 100 us in the middle of a sub-event");
        datagrams_before = datagrams;
        fork
            begin
                send_subevent(400, 1'b0);
                send_subevent(50, 1'b0);
            end
            begin
                while (datagrams < datagrams_before + 1) #100000;
                config_enable = 1'b0;
                // A frame may already be starting while the enable crosses into gbe_tx_clk
                #1000000;
                seen_start = latest_start;
                #100000000;
                if (latest_start != seen_start) error("frame started while config_enable was low");
                config_enable = 1'b1;
            end
        join
        wait_words(500);
        check(datagrams - datagrams_before == 4, "datagrams of the two sub-events");
        finish_case("config_enable holds frames and loses nothing");

        // Configuration change under load
        $display("case every address and port changed under load");
        config_next = {48'h02_00_00_00_00_22, 48'h02_00_00_00_00_11, 32'hC0A8_0202, 32'hC0A8_0201, 16'd40000, 16'd40001};
        fork
            for (i = 0; i < 12; i = i + 1) send_subevent(183, 1'b0);
            begin
                #30001300;
                @(posedge core_clk);
                #1;
                {destination_mac, source_mac, source_ip, destination_ip, source_port, destination_port} = config_next;
            end
        join
        wait_words(500);
        check_value(config_changes_seen, 1, "frames switched to the new configuration once");
        finish_case("configuration changes between frames only");

        // Receive error inside a frame
        $display("case ARP request with RX_ER on one byte");
        frames_before = arp_replies_seen;
        words_before = status_fcs_errors;
        build_arp_request(HUB_IP);
        rx_error_at = 30;
        send_rx_frame(1'b0);
        rx_error_at = -1;
        #5000000;
        check_value(arp_replies_seen - frames_before, 0, "reply to a frame with RX_ER");
        check_value(status_fcs_errors - words_before, 1, "status_fcs_errors after RX_ER");
        finish_case("RX_ER frame dropped and counted");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "gbe_port_unit_tb: failures");
        $finish(0);
    end

    // Watchdog
    initial begin
        #20000000000;
        $display("FAIL watchdog: bench did not finish");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "gbe_port_unit_tb: time-out");
    end

endmodule
