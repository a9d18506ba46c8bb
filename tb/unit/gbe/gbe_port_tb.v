// Gigabit port smoke testbench

`timescale 1ps / 1ps

module gbe_port_tb;

    localparam [47:0] HUB_MAC   = 48'h02_00_5E_10_00_01;
    localparam [31:0] HUB_IP    = 32'hC0A8_0A02;
    localparam [15:0] HUB_PORT  = 16'd50000;
    localparam [47:0] PEER_MAC  = 48'h02_00_5E_10_00_99;
    localparam [31:0] PEER_IP   = 32'hC0A8_0A01;
    localparam [15:0] PEER_PORT = 16'd50001;
    localparam [31:0] NEXT_IP   = 32'hC0A8_0B07;
    localparam [15:0] NEXT_PORT = 16'd50123;

    localparam PLAN_MAX  = 1024;
    localparam FRAME_MAX = 8192;
    localparam SEQ_BASE  = 100;

    // clocks and resets
    reg core_clk = 1'b0;
    reg gbe_tx_clk = 1'b0;
    reg gbe_rx_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg gbe_tx_rst_n = 1'b0;
    reg gbe_rx_rst_n = 1'b0;

    always #8333 core_clk = ~core_clk;
    always #4000 gbe_tx_clk = ~gbe_tx_clk;
    always #4001 gbe_rx_clk = ~gbe_rx_clk;

    integer errors = 0;

    // sub-event plan
    reg  [31:0] plan_size [0:PLAN_MAX-1];
    reg         plan_late [0:PLAN_MAX-1];
    integer     plan_count = 0;
    integer     source_index = 0;
    reg  [31:0] source_word = 0;
    reg         source_stall = 1'b0;
    reg         stalls_on = 1'b0;

    wire        event_valid = core_rst_n && (source_index < plan_count) && !source_stall;
    wire        event_ready;
    wire [31:0] event_seq   = SEQ_BASE + source_index;
    wire [63:0] event_data  = {event_seq ^ 32'hC0DE0000, source_word};
    wire        event_last  = (source_word == plan_size[source_index] - 1);
    wire        event_late  = plan_late[source_index];

    // Drop the sub-event in progress when the core is reset, as the builder would
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            if (source_word != 0) begin
                source_index <= source_index + 1;
                source_word  <= 0;
            end
        end else if (event_valid && event_ready) begin
            if (event_last) begin
                source_index <= source_index + 1;
                source_word  <= 0;
            end else begin
                source_word <= source_word + 1;
            end
        end
        if (core_rst_n && (!event_valid || event_ready))
            source_stall <= stalls_on && ($random & 3) == 0;
    end

    task plan;
        input integer size;
        input         late;
        begin
            plan_size[plan_count] = size;
            plan_late[plan_count] = late;
            plan_count = plan_count + 1;
        end
    endtask

    // device under test
    wire [3:0]  rgmii_txd_rise;
    wire [3:0]  rgmii_txd_fall;
    wire        rgmii_tx_ctl_rise;
    wire        rgmii_tx_ctl_fall;
    reg  [3:0]  rgmii_rxd_rise = 4'h0;
    reg  [3:0]  rgmii_rxd_fall = 4'h0;
    reg         rgmii_rx_ctl_rise = 1'b0;
    reg         rgmii_rx_ctl_fall = 1'b0;
    reg         config_enable = 1'b0;
    reg  [31:0] destination_ip = PEER_IP;
    reg  [15:0] destination_port = PEER_PORT;
    reg         next_destination_seen = 1'b0;
    wire [31:0] status_frames_sent;
    wire [31:0] status_pause_frames;
    wire [31:0] status_fcs_errors;
    wire [31:0] status_arp_replies;

    gbe_port dut (
        .core_clk                (core_clk),
        .core_rst_n              (core_rst_n),
        .event_valid             (event_valid),
        .event_ready             (event_ready),
        .event_data              (event_data),
        .event_last              (event_last),
        .event_late              (event_late),
        .event_seq               (event_seq),
        .config_source_mac       (HUB_MAC),
        .config_source_ip        (HUB_IP),
        .config_source_port      (HUB_PORT),
        .config_destination_mac  (PEER_MAC),
        .config_destination_ip   (destination_ip),
        .config_destination_port (destination_port),
        .config_enable           (config_enable),
        .status_frames_sent      (status_frames_sent),
        .status_pause_frames     (status_pause_frames),
        .status_fcs_errors       (status_fcs_errors),
        .status_arp_replies      (status_arp_replies),
        .gbe_tx_clk              (gbe_tx_clk),
        .gbe_tx_rst_n            (gbe_tx_rst_n),
        .rgmii_txd_rise          (rgmii_txd_rise),
        .rgmii_txd_fall          (rgmii_txd_fall),
        .rgmii_tx_ctl_rise       (rgmii_tx_ctl_rise),
        .rgmii_tx_ctl_fall       (rgmii_tx_ctl_fall),
        .gbe_rx_clk              (gbe_rx_clk),
        .gbe_rx_rst_n            (gbe_rx_rst_n),
        .rgmii_rxd_rise          (rgmii_rxd_rise),
        .rgmii_rxd_fall          (rgmii_rxd_fall),
        .rgmii_rx_ctl_rise       (rgmii_rx_ctl_rise),
        .rgmii_rx_ctl_fall       (rgmii_rx_ctl_fall)
    );

    // Check every flag that the port keeps a cycle ahead against the state
    // it stands for, in every cycle outside a reset.
    integer flag_errors = 0;
    integer flag_checks = 0;

    task flag;
        input       ok;
        input [8*40-1:0] name;
        begin
            flag_checks = flag_checks + 1;
            if (!ok) begin
                if (flag_errors < 10)
                    $display("ERROR %0t: flag %0s differs from the state it stands for", $time, name);
                flag_errors = flag_errors + 1;
                errors = errors + 1;
            end
        end
    endtask

    // count the body and padding bytes of the frame on the line
    integer body_bytes = 0;

    always @(posedge gbe_tx_clk) begin
        if (dut.transmitter.state == 3'd1)
            body_bytes <= 0;
        else if (dut.transmitter.state == 3'd2 || dut.transmitter.state == 3'd3)
            body_bytes <= body_bytes + 1;
    end

    always @(posedge gbe_tx_clk) begin
        if (gbe_tx_rst_n) begin
            flag(dut.transmitter.paused == (dut.transmitter.pause_left != 16'h0), "MAC paused");
            flag(dut.transmitter.start_window == (dut.transmitter.state == 3'd0 ||
                 (dut.transmitter.state == 3'd5 && dut.transmitter.count == 4'd11)), "MAC start_window");
            flag(dut.transmitter.allow_copy == (dut.transmitter.state == 3'd0 || dut.transmitter.state == 3'd5),
                 "MAC allow_copy");
            flag(dut.transmitter.in_body == (dut.transmitter.state == 3'd2), "MAC in_body");
            if (dut.transmitter.state == 3'd2 || dut.transmitter.state == 3'd3)
                flag(dut.transmitter.long_enough == (body_bytes >= 59), "MAC long_enough");
            flag(dut.framer.fill_started == (dut.framer.fill_count != 8'd0), "framer fill_started");
            flag(dut.framer.fill_at_limit == (dut.framer.fill_count == 8'd182), "framer fill_at_limit");
            if (dut.framer.send_active) begin
                flag(dut.framer.frame_end == (dut.framer.send_index == dut.framer.send_before_last + 11'd1),
                     "framer frame_end");
                flag(dut.framer.send_boundary == (dut.framer.send_index == 11'd49 ||
                     (dut.framer.send_index >= 11'd50 && dut.framer.send_index[2:0] == 3'd1)),
                     "framer send_boundary");
                flag(dut.framer.in_header == (dut.framer.send_index < 11'd50), "framer in_header");
            end
            if (dut.responder.active)
                flag(dut.responder.frame_end == (dut.responder.index == 6'd41), "ARP frame_end");
        end
    end

    always @(posedge gbe_rx_clk) begin
        if (gbe_rx_rst_n && dut.receiver.state == 2'd2)
            flag(dut.receiver.in_head == (dut.receiver.position < 11'd42), "receiver in_head");
    end

    // reference CRC-32, bitwise
    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0]  data;
        integer i;
        begin
            crc_byte = crc;
            for (i = 0; i < 8; i = i + 1)
                if (crc_byte[0] ^ data[i])
                    crc_byte = (crc_byte >> 1) ^ 32'hEDB88320;
                else
                    crc_byte = crc_byte >> 1;
        end
    endfunction

    // RGMII receiver model
    reg  [7:0]  capture [0:2047];
    integer     capture_length = 0;
    integer     idle_cycles = 100;
    reg         line_was_on = 1'b0;

    time        frame_start_time [0:FRAME_MAX-1];
    integer     frame_wire_bytes [0:FRAME_MAX-1];
    integer     frame_payload    [0:FRAME_MAX-1];
    integer     frame_total = 0;
    integer     frames_begun = 0;
    integer     datagram_frames = 0;
    integer     arp_frames = 0;
    time        arp_start_time = 0;

    integer     receive_index = 0;
    integer     receive_word = 0;
    integer     receive_fragment = 0;
    integer     fragments_of_last = 0;
    integer     receive_fragments_seen = 0;

    wire [7:0] tx_byte = {rgmii_txd_fall, rgmii_txd_rise};

    always @(posedge gbe_tx_clk) begin
        if (gbe_tx_rst_n) begin
            if (rgmii_tx_ctl_fall !== rgmii_tx_ctl_rise) begin
                $display("ERROR %0t: TX_ER asserted", $time);
                errors = errors + 1;
            end
            if (rgmii_tx_ctl_rise === 1'b1) begin
                if (!line_was_on) begin
                    if (idle_cycles < 12) begin
                        $display("ERROR %0t: inter-frame gap of %0d bytes", $time, idle_cycles);
                        errors = errors + 1;
                    end
                    capture_length = 0;
                    if (frame_total < FRAME_MAX)
                        frame_start_time[frame_total] = $time;
                    frames_begun = frame_total + 1;
                end
                if (capture_length < 2048)
                    capture[capture_length] = tx_byte;
                capture_length = capture_length + 1;
                line_was_on = 1'b1;
            end else begin
                if (line_was_on) begin
                    decode_frame;
                    idle_cycles = 0;
                end
                idle_cycles = idle_cycles + 1;
                line_was_on = 1'b0;
            end
        end
    end

    function [15:0] field16;
        input integer at;
        field16 = {capture[at], capture[at+1]};
    endfunction

    function [31:0] field32;
        input integer at;
        field32 = {capture[at], capture[at+1], capture[at+2], capture[at+3]};
    endfunction

    function [47:0] field48;
        input integer at;
        field48 = {capture[at], capture[at+1], capture[at+2], capture[at+3], capture[at+4], capture[at+5]};
    endfunction

    task check;
        input        condition;
        input [8*48-1:0] what;
        begin
            if (!condition) begin
                $display("ERROR %0t: frame %0d: %0s", $time, frame_total, what);
                errors = errors + 1;
            end
        end
    endtask

    // Body byte n of the frame is capture[8 + n]
    // After a reset, skip frames until a whole sub-event later than resync_after begins
    reg     tolerate = 1'b0;
    integer resync_after = 0;

    task decode_frame;
        integer     i;
        reg  [31:0] crc;
        reg         whole;
        begin
            if (!tolerate) begin
                check_frame;
            end else begin
                crc = 32'hFFFFFFFF;
                for (i = 8; i < capture_length - 4; i = i + 1)
                    crc = crc_byte(crc, capture[i]);
                crc = ~crc;
                whole = capture_length >= 72 && capture[7] == 8'hD5 &&
                        {capture[capture_length - 1], capture[capture_length - 2],
                         capture[capture_length - 3], capture[capture_length - 4]} == crc;
                if (whole && field16(8 + 12) == 16'h0800 && field16(8 + 46) == 0 &&
                    field32(8 + 42) > SEQ_BASE + resync_after) begin
                    $display("RESYNC %0t: sub-event %0d", $time, field32(8 + 42) - SEQ_BASE);
                    tolerate = 1'b0;
                    receive_index = field32(8 + 42) - SEQ_BASE;
                    receive_word = 0;
                    receive_fragment = 0;
                    check_frame;
                end else begin
                    if (whole && field16(8 + 12) == 16'h0800)
                        datagram_frames = datagram_frames + 1;
                    if (frame_total < FRAME_MAX) begin
                        frame_wire_bytes[frame_total] = capture_length + 12;
                        frame_payload[frame_total] = 0;
                    end
                    frame_total = frame_total + 1;
                end
            end
        end
    endtask

    task check_frame;
        integer     i;
        integer     body;
        integer     words;
        integer     remaining;
        reg  [31:0] crc;
        reg  [31:0] sum;
        reg  [63:0] word;
        reg  [63:0] expected;
        reg  [7:0]  flags;
        begin
            body = capture_length - 8;
            if (frame_total < FRAME_MAX) begin
                frame_wire_bytes[frame_total] = capture_length + 12;
                frame_payload[frame_total] = 0;
            end

            for (i = 0; i < 7; i = i + 1)
                check(capture[i] == 8'h55, "preamble byte");
            check(capture[7] == 8'hD5, "start frame delimiter");
            check(body >= 64, "frame shorter than 64 bytes");

            crc = 32'hFFFFFFFF;
            for (i = 0; i < body - 4; i = i + 1)
                crc = crc_byte(crc, capture[8 + i]);
            crc = ~crc;
            check({capture[8 + body - 1], capture[8 + body - 2], capture[8 + body - 3], capture[8 + body - 4]} == crc,
                  "FCS mismatch");

            if (field16(8 + 12) == 16'h0800) begin
                datagram_frames = datagram_frames + 1;
                check(field48(8) == PEER_MAC, "destination MAC");
                check(field48(8 + 6) == HUB_MAC, "source MAC");
                check(capture[8 + 14] == 8'h45, "IPv4 version and length");
                check(field16(8 + 20) == 16'h4000, "IPv4 flags DF");
                check(capture[8 + 22] == 8'd64, "IPv4 TTL");
                check(capture[8 + 23] == 8'd17, "IPv4 protocol");
                check(field32(8 + 26) == HUB_IP, "source IP");
                if (field32(8 + 30) == NEXT_IP && field16(8 + 36) == NEXT_PORT)
                    next_destination_seen = 1'b1;
                else if (field32(8 + 30) != PEER_IP || field16(8 + 36) != PEER_PORT || next_destination_seen)
                    check(0, "destination IP and port");
                sum = 0;
                for (i = 0; i < 10; i = i + 1)
                    sum = sum + field16(8 + 14 + 2 * i);
                sum = (sum & 32'hFFFF) + (sum >> 16);
                sum = (sum & 32'hFFFF) + (sum >> 16);
                check(sum == 32'hFFFF, "IPv4 header checksum");
                check(field16(8 + 16) + 14 + 4 == body || (body == 64 && field16(8 + 16) + 18 < 64),
                      "IPv4 total length");
                check(field16(8 + 34) == HUB_PORT, "UDP source port");
                check(field16(8 + 38) == field16(8 + 16) - 20, "UDP length");
                check(field16(8 + 40) == 16'h0000, "UDP checksum not zero");
                check(field16(8 + 38) % 8 == 0 && field16(8 + 38) >= 24, "UDP length not whole words");
                words = (field16(8 + 38) - 16) / 8;
                check(words <= 183, "more than 183 words");

                // reassemble
                if (receive_index >= plan_count) begin
                    check(0, "datagram beyond the plan");
                end else begin
                    remaining = plan_size[receive_index] - receive_word;
                    flags = capture[8 + 48];
                    check(field32(8 + 42) == SEQ_BASE + receive_index, "fragment sequence number");
                    check(field16(8 + 46) == receive_fragment, "fragment index");
                    check(flags[7] == (remaining == words), "last flag");
                    check(flags[6] == plan_late[receive_index], "late flag");
                    check(flags[5:0] == 6'd0, "reserved flags");
                    check(capture[8 + 49] == 8'h01, "fragment version");
                    check(words == (remaining < 183 ? remaining : 183), "fragment size");
                    for (i = 0; i < words; i = i + 1) begin
                        word = {field32(8 + 50 + 8 * i), field32(8 + 54 + 8 * i)};
                        expected = {(SEQ_BASE + receive_index) ^ 32'hC0DE0000, receive_word + i};
                        if (word != expected) begin
                            $display("ERROR %0t: sub-event %0d word %0d is %h, expected %h", $time,
                                     receive_index, receive_word + i, word, expected);
                            errors = errors + 1;
                        end
                    end
                    if (frame_total < FRAME_MAX)
                        frame_payload[frame_total] = 8 * words;
                    receive_word = receive_word + words;
                    receive_fragment = receive_fragment + 1;
                    if (flags[7]) begin
                        fragments_of_last = receive_fragment;
                        receive_index = receive_index + 1;
                        receive_word = 0;
                        receive_fragment = 0;
                    end
                end
            end else if (field16(8 + 12) == 16'h0806) begin
                arp_frames = arp_frames + 1;
                arp_start_time = frame_start_time[frame_total];
                check(body == 64, "ARP reply not padded to 64 bytes");
                check(field48(8) == PEER_MAC, "ARP destination MAC");
                check(field48(8 + 6) == HUB_MAC, "ARP source MAC");
                check({field32(8 + 14), field32(8 + 18)} == 64'h0001_0800_0604_0002, "ARP fixed fields");
                check(field48(8 + 22) == HUB_MAC, "ARP sender hardware address");
                check(field32(8 + 28) == HUB_IP, "ARP sender protocol address");
                check(field48(8 + 32) == PEER_MAC, "ARP target hardware address");
                check(field32(8 + 38) == PEER_IP, "ARP target protocol address");
                for (i = 42; i < 60; i = i + 1)
                    check(capture[8 + i] == 8'h00, "ARP padding");
            end else begin
                check(0, "unexpected EtherType");
            end
            frame_total = frame_total + 1;
        end
    endtask

    // RGMII sender model
    reg  [7:0] send_buffer [0:127];
    time       sent_end_time;

    integer receive_error_at = -1;
    integer preamble_bytes = 7;

    task drive_byte;
        input [7:0] value;
        input       valid;
        input       error;
        begin
            @(posedge gbe_rx_clk);
            #1000;
            rgmii_rxd_rise    = value[3:0];
            rgmii_rxd_fall    = value[7:4];
            rgmii_rx_ctl_rise = valid;
            rgmii_rx_ctl_fall = valid ^ error;
        end
    endtask

    task send_frame;
        input integer length;
        input         corrupt;
        integer     i;
        reg  [31:0] crc;
        begin
            crc = 32'hFFFFFFFF;
            for (i = 0; i < length; i = i + 1)
                crc = crc_byte(crc, send_buffer[i]);
            crc = ~crc;
            if (corrupt)
                crc = crc ^ 32'h0000_0100;
            for (i = 0; i < preamble_bytes; i = i + 1)
                drive_byte(8'h55, 1'b1, 1'b0);
            drive_byte(8'hD5, 1'b1, 1'b0);
            for (i = 0; i < length; i = i + 1)
                drive_byte(send_buffer[i], 1'b1, i == receive_error_at);
            for (i = 0; i < 4; i = i + 1)
                drive_byte(crc[8 * i +: 8], 1'b1, 1'b0);
            drive_byte(8'h00, 1'b0, 1'b0);
            sent_end_time = $time;
            for (i = 0; i < 11; i = i + 1)
                drive_byte(8'h00, 1'b0, 1'b0);
        end
    endtask

    task put_field;
        input integer     at;
        input integer     bytes;
        input [47:0]      value;
        integer i;
        begin
            for (i = 0; i < bytes; i = i + 1)
                send_buffer[at + i] = value[8 * (bytes - 1 - i) +: 8];
        end
    endtask

    task send_arp_request;
        input [31:0] target_ip;
        input        corrupt;
        integer i;
        begin
            for (i = 0; i < 60; i = i + 1)
                send_buffer[i] = 8'h00;
            put_field(0, 6, 48'hFFFF_FFFF_FFFF);
            put_field(6, 6, PEER_MAC);
            put_field(12, 2, 16'h0806);
            put_field(14, 4, 32'h0001_0800);
            put_field(18, 4, 32'h0604_0001);
            put_field(22, 6, PEER_MAC);
            put_field(28, 4, PEER_IP);
            put_field(38, 4, target_ip);
            send_frame(60, corrupt);
        end
    endtask

    integer pause_frames_sent = 0;

    task send_pause;
        input [15:0] quanta;
        integer i;
        begin
            for (i = 0; i < 60; i = i + 1)
                send_buffer[i] = 8'h00;
            put_field(0, 6, 48'h0180_C200_0001);
            put_field(6, 6, PEER_MAC);
            put_field(12, 2, 16'h8808);
            put_field(14, 2, 16'h0001);
            put_field(16, 2, quanta);
            send_frame(60, 1'b0);
            pause_frames_sent = pause_frames_sent + 1;
        end
    endtask

    // back-pressure watch
    integer accepted_words = 0;

    always @(posedge core_clk)
        if (event_valid && event_ready)
            accepted_words = accepted_words + 1;

    // helpers
    task wait_plan_done;
        input integer limit_us;
        integer waited;
        begin
            waited = 0;
            while (receive_index < plan_count && waited < limit_us * 10) begin
                #100000;
                waited = waited + 1;
            end
            if (receive_index < plan_count) begin
                $display("ERROR %0t: %0d of %0d sub-events received", $time, receive_index, plan_count);
                errors = errors + 1;
            end
            #2000000;
        end
    endtask

    // First frame start at or after a time
    function integer first_start_after;
        input time moment;
        integer i;
        begin
            first_start_after = -1;
            for (i = frames_begun - 1; i >= 0; i = i - 1)
                if (frame_start_time[i] >= moment)
                    first_start_after = i;
        end
    endfunction

    // Frames from first to last must follow each other with only the gap
    task measure_rate;
        input integer first;
        input integer last;
        input [8*24-1:0] name;
        integer i;
        integer payload;
        integer gaps;
        real    seconds;
        begin
            payload = 0;
            gaps = 0;
            for (i = first; i < last; i = i + 1) begin
                payload = payload + frame_payload[i];
                if (frame_start_time[i + 1] - frame_start_time[i] != frame_wire_bytes[i] * 8000)
                    gaps = gaps + 1;
            end
            seconds = (frame_start_time[last] - frame_start_time[first]) * 1.0e-12;
            $display("RATE %0s: %0d frames, %0d sub-event bytes, %.2f MB/s sub-event data, %.2f MB/s UDP payload, %0d frames not back-to-back",
                     name, last - first, payload, payload / seconds / 1.0e6,
                     (payload + 8 * (last - first)) / seconds / 1.0e6, gaps);
            if (gaps != 0) begin
                $display("ERROR: %0s: transmitter idled between frames", name);
                errors = errors + 1;
            end
        end
    endtask

    // No frame may start from watch_from until release_time
    task expect_pause;
        input time    watch_from;
        input time    release_time;
        input time    slack;
        integer frame;
        begin
            frame = first_start_after(watch_from);
            if (frame < 0) begin
                $display("ERROR: no frame after the pause");
                errors = errors + 1;
            end else begin
                $display("HOLD: held from %0t ns, release expected %0t ns, next frame %0t ns",
                         watch_from / 1000, release_time / 1000, frame_start_time[frame] / 1000);
                if (frame_start_time[frame] < release_time || frame_start_time[frame] > release_time + slack) begin
                    $display("ERROR: transmission resumed %0d ns from the expected time",
                             (frame_start_time[frame] - release_time) / 1000);
                    errors = errors + 1;
                end
            end
        end
    endtask

    integer first;
    integer last;
    integer frames_before;
    integer words_before;
    integer seed;
    integer i;
    time    pause_time;
    time    first_pause_time;
    time    off_time;
    time    on_time;
    reg [31:0] crc_check;

    initial begin
        // check reference CRC
        crc_check = 32'hFFFFFFFF;
        crc_check = crc_byte(crc_check, "1");
        crc_check = crc_byte(crc_check, "2");
        crc_check = crc_byte(crc_check, "3");
        crc_check = crc_byte(crc_check, "4");
        crc_check = crc_byte(crc_check, "5");
        crc_check = crc_byte(crc_check, "6");
        crc_check = crc_byte(crc_check, "7");
        crc_check = crc_byte(crc_check, "8");
        crc_check = crc_byte(crc_check, "9");
        if (~crc_check != 32'hCBF43926) begin
            $display("ERROR: reference CRC-32 of 123456789 is %h", ~crc_check);
            errors = errors + 1;
        end

        // release resets
        #200000;
        core_rst_n = 1'b1;
        gbe_tx_rst_n = 1'b1;
        gbe_rx_rst_n = 1'b1;
        config_enable = 1'b1;
        #2000000;

        $display("TEST small: 3 words");
        plan(3, 1'b0);
        wait_plan_done(100);
        check(datagram_frames == 1, "3 words not in one frame");

        $display("TEST exact: 183 words");
        frames_before = datagram_frames;
        plan(183, 1'b0);
        wait_plan_done(100);
        check(datagram_frames - frames_before == 1, "183 words not in one frame");

        $display("TEST large: 66000 bytes, late, with source stalls");
        stalls_on = 1'b1;
        frames_before = datagram_frames;
        plan(8250, 1'b1);
        wait_plan_done(2000);
        stalls_on = 1'b0;
        check(datagram_frames - frames_before == 46 && fragments_of_last == 46, "66000 bytes not in 46 datagrams");

        $display("TEST arp: request for the hub");
        send_arp_request(HUB_IP, 1'b0);
        #5000000;
        check(arp_frames == 1, "no ARP reply");

        $display("TEST arp: request for another address");
        send_arp_request(HUB_IP ^ 32'h1, 1'b0);
        #5000000;
        check(arp_frames == 1, "ARP reply to a foreign address");

        $display("TEST receive: short preamble, then a PAUSE after the minimum gap");
        preamble_bytes = 2;
        send_arp_request(HUB_IP, 1'b0);
        preamble_bytes = 7;
        send_pause(16'd0);
        #5000000;
        check(arp_frames == 2, "no ARP reply to a request with a short preamble");
        check(status_pause_frames == 1, "PAUSE after the minimum gap not seen");

        $display("TEST fcs: bad request ignored and counted");
        send_arp_request(HUB_IP, 1'b1);
        #5000000;
        check(arp_frames == 2, "ARP reply to a bad frame");
        check(status_fcs_errors == 1, "bad FCS not counted");

        $display("TEST fcs: request with RX_ER ignored and counted");
        receive_error_at = 30;
        send_arp_request(HUB_IP, 1'b0);
        receive_error_at = -1;
        #5000000;
        check(arp_frames == 2, "ARP reply to a frame with RX_ER");
        check(status_fcs_errors == 2, "RX_ER not counted");

        $display("TEST pause: 300 quanta under load");
        frames_before = plan_count;
        for (i = 0; i < 8; i = i + 1)
            plan(2000, 1'b0);
        #40000000;
        send_pause(16'd300);
        pause_time = sent_end_time;
        #30000000;
        words_before = accepted_words;
        #120000000;
        $display("PAUSE: %0d words accepted from 30 us to 150 us into the pause, event_valid %0d",
                 accepted_words - words_before, event_valid);
        check(accepted_words == words_before && event_valid, "event stream not held during pause");
        #10000000;
        expect_pause(pause_time + 200000, pause_time + 300 * 512000, 200000);

        $display("TEST pause: a second PAUSE restarts the count");
        send_pause(16'd400);
        first_pause_time = sent_end_time;
        #50000000;
        send_pause(16'd100);
        pause_time = sent_end_time;
        #60000000;
        expect_pause(first_pause_time + 200000, pause_time + 100 * 512000, 200000);

        $display("TEST pause: zero quanta resumes");
        send_pause(16'd1000);
        first_pause_time = sent_end_time;
        #20000000;
        send_pause(16'd0);
        pause_time = sent_end_time;
        #3000000;
        expect_pause(first_pause_time + 200000, pause_time, 200000);
        wait_plan_done(3000);

        $display("TEST enable: off and on under load");
        for (i = 0; i < 6; i = i + 1)
            plan(1000, 1'b0);
        #30000000;
        config_enable = 1'b0;
        off_time = $time;
        #60000000;
        words_before = accepted_words;
        #20000000;
        check(accepted_words == words_before, "event stream not held while disabled");
        config_enable = 1'b1;
        on_time = $time;
        #2000000;
        expect_pause(off_time + 13000000, on_time, 500000);
        wait_plan_done(2000);

        $display("TEST config: destination changed under load");
        for (i = 0; i < 6; i = i + 1)
            plan(1000, 1'b0);
        #25000000;
        destination_ip = NEXT_IP;
        destination_port = NEXT_PORT;
        wait_plan_done(2000);
        check(next_destination_seen, "new destination never used");

        $display("TEST rate: 183-word sub-events");
        first = frame_total;
        for (i = 0; i < 30; i = i + 1)
            plan(183, 1'b0);
        wait_plan_done(1000);
        measure_rate(first + 1, frame_total - 1, "183 words");
        for (i = first + 1; i < frame_total - 1; i = i + 1)
            check(frame_wire_bytes[i] == 1538, "not 1538 wire bytes");

        $display("TEST rate: 4 KB sub-events");
        first = frame_total;
        for (i = 0; i < 12; i = i + 1)
            plan(512, 1'b0);
        wait_plan_done(1000);
        last = frame_total - 1;
        measure_rate(first + 1, last, "512 words");

        $display("TEST rate: 39-word sub-events");
        first = frame_total;
        for (i = 0; i < 60; i = i + 1)
            plan(39, 1'b0);
        wait_plan_done(1000);
        measure_rate(first + 1, frame_total - 1, "39 words");

        $display("TEST rate: 3-word sub-events");
        first = frame_total;
        for (i = 0; i < 60; i = i + 1)
            plan(3, 1'b0);
        wait_plan_done(1000);
        measure_rate(first + 1, frame_total - 1, "3 words");

        $display("TEST rate: 184-word sub-events");
        first = frame_total;
        for (i = 0; i < 20; i = i + 1)
            plan(184, 1'b0);
        wait_plan_done(1000);
        measure_rate(first + 1, frame_total - 1, "184 words");

        $display("TEST rate: random sizes from 3 to 700 words");
        first = frame_total;
        seed = 7;
        for (i = 0; i < 40; i = i + 1)
            plan(3 + {$random(seed)} % 698, 1'b0);
        wait_plan_done(2000);
        measure_rate(first + 1, frame_total - 1, "random sizes");

        $display("TEST arp: request under load");
        frames_before = arp_frames;
        for (i = 0; i < 6; i = i + 1)
            plan(1000, 1'b0);
        #20000000;
        send_arp_request(HUB_IP, 1'b0);
        pause_time = sent_end_time;
        wait_plan_done(2000);
        check(arp_frames == frames_before + 1, "no ARP reply under load");
        $display("ARP: request end %0t ns, reply start %0t ns", pause_time / 1000, arp_start_time / 1000);
        check(arp_start_time > pause_time && arp_start_time < pause_time + 12500000,
              "ARP reply not sent at the next frame boundary");

        $display("TEST status counters");
        #2000000;
        $display("STATUS frames sent %0d (model %0d), ARP replies %0d (model %0d), PAUSE %0d (sent %0d), FCS errors %0d",
                 status_frames_sent, datagram_frames, status_arp_replies, arp_frames,
                 status_pause_frames, pause_frames_sent, status_fcs_errors);
        check(status_frames_sent == datagram_frames, "frames sent counter");
        check(status_arp_replies == arp_frames, "ARP replies counter");
        check(status_pause_frames == pause_frames_sent, "PAUSE counter");
        check(status_fcs_errors == 2, "FCS error counter");
        check(receive_index == plan_count, "sub-events lost");

        $display("TEST reset: gbe_tx_rst_n alone in mid-traffic");
        for (i = 0; i < 6; i = i + 1)
            plan(1500, 1'b0);
        #20000000;
        resync_after = source_index;
        tolerate = 1'b1;
        gbe_tx_rst_n = 1'b0;
        #1000000;
        words_before = accepted_words;
        #2000000;
        check(accepted_words == words_before, "event words accepted during transmit reset");
        gbe_tx_rst_n = 1'b1;
        wait_plan_done(2000);
        check(!tolerate, "no whole sub-event after transmit reset");

        $display("TEST reset: gbe_rx_rst_n alone, then an ARP request");
        frames_before = arp_frames;
        gbe_rx_rst_n = 1'b0;
        #1000000;
        gbe_rx_rst_n = 1'b1;
        #1000000;
        send_arp_request(HUB_IP, 1'b0);
        #5000000;
        check(arp_frames == frames_before + 1, "no ARP reply after receive reset");

        $display("TEST reset: core_rst_n alone in mid-traffic");
        for (i = 0; i < 6; i = i + 1)
            plan(1500, 1'b0);
        #20000000;
        resync_after = source_index;
        tolerate = 1'b1;
        core_rst_n = 1'b0;
        #1000000;
        check(status_frames_sent == 0, "status not cleared by core reset");
        core_rst_n = 1'b1;
        frames_before = datagram_frames;
        wait_plan_done(2000);
        check(!tolerate, "no whole sub-event after core reset");
        $display("STATUS after core reset: frames sent %0d, model %0d", status_frames_sent,
                 datagram_frames - frames_before);
        check(status_frames_sent + 1 >= datagram_frames - frames_before &&
              status_frames_sent <= datagram_frames - frames_before + 1, "frames sent after core reset");

        $display("FLAGS: %0d checks, %0d mismatches", flag_checks, flag_errors);
        check(flag_checks > 100000, "too few flag checks");
        if (errors == 0)
            $display("GBE SMOKE PASS: %0d frames, %0d sub-events", frame_total, receive_index);
        else
            $display("GBE SMOKE FAIL: %0d errors", errors);
        $finish;
    end

    // time-out
    initial begin
        #20000000000;
        $display("GBE SMOKE FAIL: time-out");
        $finish;
    end

endmodule
