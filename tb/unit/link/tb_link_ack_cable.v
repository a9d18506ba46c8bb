// Acknowledgment time-out behind a long cable

`timescale 1ns / 1ps

module tb_link_ack_cable;

    reg lane_clk = 1'b0;
    reg core_clk = 1'b0;
    always #4 lane_clk = ~lane_clk;
    always #8.333 core_clk = ~core_clk;

    localparam SLOT = 28;
    localparam TIMEOUT = 512;
    localparam [7:0] SET_IDL = 8'h3C;
    localparam [7:0] SET_RTR = 8'h5A;

    reg        lane_rst_n = 1'b0;
    reg        core_rst_n = 1'b0;
    reg [31:0] seed = 1;
    reg [7:0]  cable_ab = 8'd88;
    reg [7:0]  cable_ba = 8'd88;
    reg        far_end_loaded = 1'b1;
    reg        generate_on = 1'b0;
    integer    run_seed;
    integer    triggers = 120;
    integer    failures = 0;

    // link ends and lane stand-ins
    wire        a_tx_pkt_valid, b_tx_pkt_valid;
    wire [79:0] a_tx_pkt, b_tx_pkt;
    wire        a_tx_pkt_take, b_tx_pkt_take;
    wire [7:0]  a_tx_os_type, b_tx_os_type;
    wire [31:0] a_tx_os_data, b_tx_os_data;
    wire        a_tx_os_urgent, b_tx_os_urgent;
    wire        a_tx_os_take, b_tx_os_take;
    wire        a_rx_pkt_valid, b_rx_pkt_valid;
    wire [79:0] a_rx_pkt, b_rx_pkt;
    wire        a_rx_os_valid, b_rx_os_valid;
    wire [7:0]  a_rx_os_type, b_rx_os_type;
    wire [31:0] a_rx_os_data, b_rx_os_data;
    wire        a_rx_error, b_rx_error;
    wire        a_rx_locked, b_rx_locked;

    wire [2:0]   rx_valid [0:1];
    wire [203:0] rx_data [0:1];
    wire         rx_block_end [0:1];
    wire         rx_block_bad [0:1];
    reg  [2:0]   tx_valid [0:1];
    wire [2:0]   tx_ready [0:1];
    reg  [203:0] tx_data [0:1];
    wire         port_up [0:1];
    wire         port_restart [0:1];
    wire         port_hung [0:1];

    // Stretch one slot in 17 of lane A to B, so the slot starts of end A
    // drift against end B's set takes by a cycle every 476 cycles and the
    // triggers reach end B at every phase of its slot.
    wire [4:0] phase_ba = (seed * 11) % 28;

    link_phy_standin lane_ab (
        .clk (lane_clk), .rst_n (lane_rst_n), .seed (seed), .error_per_1024 (10'd0), .loss_per_1024 (10'd0),
        .start_phase (5'd0), .stretch_every (8'd17),
        .lane_down (1'b0),
        .ack_os_valid (a_rx_os_valid), .ack_os_type (a_rx_os_type), .ack_os_data (a_rx_os_data),
        .fault_arm (1'b0), .fault_repeat (1'b0), .fault_lose (1'b0), .fault_set (1'b0),
        .fault_match (8'd0), .fault_next (2'd0), .fault_copies (5'd0),
        .fault_one_seq (1'b0), .cable_cycles (cable_ab),
        .tx_pkt_valid (a_tx_pkt_valid), .tx_pkt (a_tx_pkt), .tx_pkt_take (a_tx_pkt_take),
        .tx_os_type (a_tx_os_type), .tx_os_data (a_tx_os_data), .tx_os_urgent (a_tx_os_urgent),
        .tx_os_take (a_tx_os_take),
        .rx_pkt_valid (b_rx_pkt_valid), .rx_pkt (b_rx_pkt), .rx_os_valid (b_rx_os_valid),
        .rx_os_type (b_rx_os_type), .rx_os_data (b_rx_os_data), .rx_error (b_rx_error),
        .rx_locked (b_rx_locked)
    );

    link_phy_standin lane_ba (
        .clk (lane_clk), .rst_n (lane_rst_n), .seed (seed + 7), .error_per_1024 (10'd0), .loss_per_1024 (10'd0),
        .start_phase (phase_ba), .stretch_every (8'd0),
        .lane_down (1'b0),
        .ack_os_valid (b_rx_os_valid), .ack_os_type (b_rx_os_type), .ack_os_data (b_rx_os_data),
        .fault_arm (1'b0), .fault_repeat (1'b0), .fault_lose (1'b0), .fault_set (1'b0),
        .fault_match (8'd0), .fault_next (2'd0), .fault_copies (5'd0),
        .fault_one_seq (1'b0), .cable_cycles (cable_ba),
        .tx_pkt_valid (b_tx_pkt_valid), .tx_pkt (b_tx_pkt), .tx_pkt_take (b_tx_pkt_take),
        .tx_os_type (b_tx_os_type), .tx_os_data (b_tx_os_data), .tx_os_urgent (b_tx_os_urgent),
        .tx_os_take (b_tx_os_take),
        .rx_pkt_valid (a_rx_pkt_valid), .rx_pkt (a_rx_pkt), .rx_os_valid (a_rx_os_valid),
        .rx_os_type (a_rx_os_type), .rx_os_data (a_rx_os_data), .rx_error (a_rx_error),
        .rx_locked (a_rx_locked)
    );

    link_layer #(.READOUT_DEPTH_LOG2 (9)) end_a (
        .lane_clk (lane_clk), .lane_rst_n (lane_rst_n),
        .tx_pkt_valid (a_tx_pkt_valid), .tx_pkt (a_tx_pkt), .tx_pkt_take (a_tx_pkt_take),
        .tx_os_type (a_tx_os_type), .tx_os_data (a_tx_os_data), .tx_os_urgent (a_tx_os_urgent),
        .tx_os_take (a_tx_os_take),
        .rx_pkt_valid (a_rx_pkt_valid), .rx_pkt (a_rx_pkt), .rx_os_valid (a_rx_os_valid),
        .rx_os_type (a_rx_os_type), .rx_os_data (a_rx_os_data), .rx_error (a_rx_error),
        .rx_locked (a_rx_locked),
        .core_clk (core_clk), .core_rst_n (core_rst_n),
        .core_rx_valid (rx_valid[0]), .core_rx_ready (3'b111), .core_rx_data (rx_data[0]),
        .core_rx_block_end (rx_block_end[0]), .core_rx_block_bad (rx_block_bad[0]),
        .core_tx_valid (tx_valid[0]), .core_tx_ready (tx_ready[0]), .core_tx_data (tx_data[0]),
        .core_port_up (port_up[0]), .core_port_restart (port_restart[0]),
        .core_port_hung (port_hung[0]), .core_port_drop (1'b0)
    );

    link_layer #(.READOUT_DEPTH_LOG2 (9)) end_b (
        .lane_clk (lane_clk), .lane_rst_n (lane_rst_n),
        .tx_pkt_valid (b_tx_pkt_valid), .tx_pkt (b_tx_pkt), .tx_pkt_take (b_tx_pkt_take),
        .tx_os_type (b_tx_os_type), .tx_os_data (b_tx_os_data), .tx_os_urgent (b_tx_os_urgent),
        .tx_os_take (b_tx_os_take),
        .rx_pkt_valid (b_rx_pkt_valid), .rx_pkt (b_rx_pkt), .rx_os_valid (b_rx_os_valid),
        .rx_os_type (b_rx_os_type), .rx_os_data (b_rx_os_data), .rx_error (b_rx_error),
        .rx_locked (b_rx_locked),
        .core_clk (core_clk), .core_rst_n (core_rst_n),
        .core_rx_valid (rx_valid[1]), .core_rx_ready (3'b111), .core_rx_data (rx_data[1]),
        .core_rx_block_end (rx_block_end[1]), .core_rx_block_bad (rx_block_bad[1]),
        .core_tx_valid (tx_valid[1]), .core_tx_ready (tx_ready[1]), .core_tx_data (tx_data[1]),
        .core_port_up (port_up[1]), .core_port_restart (port_restart[1]),
        .core_port_hung (port_hung[1]), .core_port_drop (1'b0)
    );

    // Count lane cycles. Every monitor below samples at the rising edge, so
    // each sees the count of the cycle that the edge ends.
    integer cycle = 0;
    always @(posedge lane_clk)
        cycle <= cycle + 1;

    // Numbered packets on every channel, payload bits 31:0 counting the
    // packets of the stream and bits 63:60 naming the sender. End B sends
    // readout and slow control without pause and a trigger when asked, end
    // A sends nothing but the lone triggers.
    integer sent [0:5];
    integer received [0:5];
    integer left_in_transfer [0:5];
    integer trigger_asked [0:1];
    integer stream_failures = 0;
    integer random_state;
    integer side;
    integer chan;
    integer index;

    function integer next_random;
        input integer dummy;
        begin
            random_state = random_state * 1103515245 + 12345;
            next_random = (random_state >>> 8) & 32'hffff;
        end
    endfunction

    initial begin
        for (index = 0; index < 6; index = index + 1) begin
            sent[index] = 0;
            received[index] = 0;
            left_in_transfer[index] = 0;
        end
        trigger_asked[0] = 0;
        trigger_asked[1] = 0;
        tx_valid[0] = 3'b000;
        tx_valid[1] = 3'b000;
        tx_data[0] = 204'd0;
        tx_data[1] = 204'd0;
    end

    function [3:0] next_type;
        input integer stream;
        input integer channel;
        begin
            if (channel == 0 || left_in_transfer[stream] == 0)
                next_type = 4'd1;
            else if (left_in_transfer[stream] == 1)
                next_type = 4'd2;
            else
                next_type = 4'd0;
        end
    endfunction

    // drive the core-side transmit queues
    reg  [2:0]   valid_next;
    reg  [203:0] data_next;
    reg          wanted;
    always @(posedge core_clk) begin
        for (side = 0; side < 2; side = side + 1) begin
            valid_next = tx_valid[side];
            data_next = tx_data[side];
            for (chan = 0; chan < 3; chan = chan + 1) begin
                index = side * 3 + chan;
                if (tx_valid[side][chan] && tx_ready[side][chan]) begin
                    sent[index] = sent[index] + 1;
                    if (chan != 0) begin
                        if (left_in_transfer[index] == 0)
                            left_in_transfer[index] = (chan == 1) ? 2 + next_random(0) % 300 : 4;
                        left_in_transfer[index] = left_in_transfer[index] - 1;
                    end
                    valid_next[chan] = 1'b0;
                end
                wanted = (chan == 0) ? sent[index] + valid_next[chan] < trigger_asked[side] :
                         (side == 1 && far_end_loaded && (generate_on || left_in_transfer[index] != 0));
                if (!valid_next[chan] && wanted) begin
                    valid_next[chan] = 1'b1;
                    data_next[chan*68 +: 68] = {next_type(index, chan), side[3:0], 28'd0, sent[index]};
                end
            end
            tx_valid[side] <= valid_next;
            tx_data[side] <= data_next;
        end
    end

    // Check the core-side receive queues and note when end B's core takes
    // each of end A's triggers.
    integer a_trigger_delivered = -1;
    always @(posedge core_clk) begin
        for (side = 0; side < 2; side = side + 1)
            for (chan = 0; chan < 3; chan = chan + 1) begin
                index = (1 - side) * 3 + chan;
                if (rx_valid[side][chan]) begin
                    if (rx_data[side][chan*68 +: 32] != received[index] || rx_data[side][chan*68 + 60 +: 4] != 1 - side) begin
                        if (stream_failures < 5)
                            $display("FAIL side %0d channel %0d: packet %0d from %0d, expected %0d at %0t", side, chan,
                                     rx_data[side][chan*68 +: 32], rx_data[side][chan*68 + 60 +: 4], received[index], $time);
                        stream_failures = stream_failures + 1;
                    end
                    received[index] = rx_data[side][chan*68 +: 32] + 1;
                    if (side == 1 && chan == 0)
                        a_trigger_delivered = rx_data[1][31:0];
                end
            end
    end

    // End B's set takes and its own triggers. Ask end B's core for a trigger
    // so that end B offers it half a slot before the ninth slot start after
    // each set, where the next set falls due. The trigger goes ahead of that
    // set, so the set follows 10 slots after the one before.
    integer b_set_at = -1;
    integer b_trigger_due = -1;
    integer b_trigger_ask_at = -1;
    integer b_latency = 20;
    integer set_slots [0:11];
    integer set_odd = 0;
    reg     set_count_on = 1'b0;
    integer b_timeouts = 0;
    integer a_other_timeouts = 0;
    integer slots;
    initial
        for (index = 0; index < 12; index = index + 1)
            set_slots[index] = 0;

    // Follow each lone trigger of end A: the take of its copies by end A's
    // PHY, the accept at end B, the acknowledging set that end B's PHY
    // takes, the cycle in which that set acts on end A's pointers and end
    // A's trigger time-outs. A time-out or rewind of another kind while the
    // trigger waits marks it disturbed.
    reg     lone_open = 1'b0;
    integer lone_number = -1;
    integer a_trigger_ask_at = -1;
    integer a_latency = 20;
    integer lone_seq;
    integer lone_copies;
    integer lone_take_at;
    integer lone_accept_at;
    integer lone_accept_copy;
    integer lone_ack_set_at;
    integer lone_ack_interval;
    integer lone_ack_at;
    integer lone_ack_count;
    integer lone_timeouts;
    integer lone_timeout_at;
    reg     lone_disturbed;
    task clear_lone;
        begin
            lone_seq = -1;
            lone_copies = 0;
            lone_take_at = -1;
            lone_accept_at = -1;
            lone_accept_copy = 0;
            lone_ack_set_at = -1;
            lone_ack_interval = 0;
            lone_ack_at = -1;
            lone_ack_count = 0;
            lone_timeouts = 0;
            lone_timeout_at = -1;
            lone_disturbed = 1'b0;
        end
    endtask
    initial clear_lone;

    always @(posedge lane_clk) begin
        // end A's trigger offers, for the latency of its core
        if (a_trigger_ask_at >= 0 && a_tx_pkt_valid && a_tx_pkt[75:72] == 4'd0) begin
            a_latency = cycle - a_trigger_ask_at;
            a_trigger_ask_at = -1;
        end
        if (lone_open && a_tx_pkt_take && a_tx_pkt[75:72] == 4'd0) begin
            if (lone_copies == 0) begin
                lone_seq = a_tx_pkt[71:64];
                lone_take_at = cycle;
            end
            lone_copies = lone_copies + 1;
        end

        // end B's accept of the trigger
        if (lone_open && lone_accept_at < 0 && end_b.receive.accept && end_b.receive.chan == 2'd0 &&
            end_b.receive.packet[71:64] == lone_seq) begin
            lone_accept_at = cycle;
            lone_accept_copy = lone_copies;
        end

        // end A's time-outs, and the acknowledgment acting on its pointers
        if (lone_open && lone_copies != 0 && lone_ack_at < 0 && end_a.transmit.timeout[0]) begin
            if (lone_timeouts == 0)
                lone_timeout_at = cycle;
            lone_timeouts = lone_timeouts + 1;
        end
        if (lone_open && (end_a.transmit.timeout[2:1] != 2'b00 || end_a.transmit.rewind_accept ||
                          (end_a.transmit.rsm_pending && lone_timeouts == 0)))
            lone_disturbed = 1'b1;
        if (lone_open && lone_copies != 0 && lone_ack_at < 0 && end_a.transmit.ack_use[0] &&
            end_a.transmit.ack_value[23:16] == (lone_seq + 1) % 256 && end_a.transmit.oldest[0] == lone_seq) begin
            lone_ack_at = cycle;
            lone_ack_count = end_a.transmit.timeout_count[0];
        end
        if (end_a.transmit.timeout[2:1] != 2'b00)
            a_other_timeouts = a_other_timeouts + 1;
        if (end_b.transmit.timeout != 3'b000)
            b_timeouts = b_timeouts + 1;

        // end B's trigger offers, for the latency of its core
        if (b_trigger_ask_at >= 0 && b_tx_pkt_valid && b_tx_pkt[75:72] == 4'd0) begin
            b_latency = cycle - b_trigger_ask_at;
            b_trigger_ask_at = -1;
        end
        if (cycle == b_trigger_due && far_end_loaded && generate_on) begin
            trigger_asked[1] = trigger_asked[1] + 1;
            b_trigger_ask_at = cycle;
        end

        // end B's set takes
        if (b_tx_os_take) begin
            if (lone_open && lone_accept_at >= 0 && lone_ack_set_at < 0 &&
                (b_tx_os_type == SET_IDL || b_tx_os_type == SET_RTR) && b_tx_os_data[31:24] == (lone_seq + 1) % 256) begin
                lone_ack_set_at = cycle;
                lone_ack_interval = cycle - b_set_at;
            end
            if (set_count_on && b_set_at >= 0) begin
                slots = (cycle - b_set_at + SLOT / 2) / SLOT;
                if (slots > 11 || (cycle - b_set_at) % SLOT != 0)
                    set_odd = set_odd + 1;
                else
                    set_slots[slots] = set_slots[slots] + 1;
            end
            b_set_at = cycle;
            b_trigger_due = cycle + 9 * SLOT - SLOT / 2 - b_latency;
        end
    end

    // wait until both ends report the link up
    task wait_up;
        input integer limit;
        integer waited;
        begin
            waited = 0;
            while (!(port_up[0] && port_up[1]) && waited < limit) begin
                @(posedge core_clk);
                waited = waited + 1;
            end
            if (!(port_up[0] && port_up[1])) begin
                $display("FAIL link not up after %0d core cycles", limit);
                failures = failures + 1;
            end else begin
                $display("link-ack-cable: link up at %0t", $time);
            end
        end
    endtask

    // step to the next lane cycle, with the values of that cycle settled
    task step;
        begin
            @(posedge lane_clk);
            #1;
        end
    endtask

    // Send one lone trigger from end A so that it reaches end B's link layer
    // in the given slot of one of end B's set intervals, which are expected
    // to be 10 slots long. The take is placed on a slot start of lane A to
    // B, and the trigger is asked for so that end A offers it about 10
    // cycles before that slot start.
    localparam INTERVAL = 10 * SLOT;
    integer take_to_accept;
    integer earliest_take = 0;
    integer window_start;
    integer slot_start;
    integer release_at;
    integer waited;
    integer missing;
    task send_lone;
        input integer slot_of_interval;
        begin
            while (cycle < earliest_take - 2 * INTERVAL)
                step;
            step;
            while (!b_tx_os_take)
                step;
            window_start = cycle + slot_of_interval * SLOT - 4;
            slot_start = cycle + (lane_ab.slot_last - lane_ab.slot_count) + 1;
            while (slot_start - 10 - a_latency <= cycle + 2 || slot_start < earliest_take ||
                   (slot_start + take_to_accept - window_start + 100 * INTERVAL) % INTERVAL >= SLOT)
                slot_start = slot_start + SLOT;
            release_at = slot_start - 10 - a_latency;
            while (cycle < release_at)
                step;
            clear_lone;
            lone_open = 1'b1;
            lone_number = sent[0];
            trigger_asked[0] = trigger_asked[0] + 1;
            a_trigger_ask_at = cycle;
        end
    endtask

    // Judge each lone trigger. The margin is the cycle of end A's first
    // trigger time-out less the cycle in which end B's acknowledging set
    // acts on end A's pointers. Without a time-out it is 512 less the count
    // at that cycle, because a complete count fires in the cycle after it
    // reads 511.
    integer measured = 0;
    integer disturbed = 0;
    integer timed_out_whole = 0;
    time    timed_out_first = 0;
    integer ten_slot_events = 0;
    integer worst_phase_events = 0;
    integer worst_phase_timeouts = 0;
    integer worst_margin = 100000;
    integer worst_margin_trigger = -1;
    integer margin;
    integer arrival;
    integer interval_slots;
    integer lone_index;
    reg     worst_phase;

    task judge_lone;
        begin
            if (lone_timeouts != 0 && lone_timeout_at < lone_ack_at)
                margin = lone_timeout_at - lone_ack_at;
            else
                margin = TIMEOUT - lone_ack_count;
            arrival = lone_accept_at - (lone_ack_set_at - lone_ack_interval);
            interval_slots = (lone_ack_interval + SLOT / 2) / SLOT;
            worst_phase = interval_slots == 10 && arrival < SLOT;
            $display("link-ack-cable: trigger %0d taken by end B %0d cycles after end A's PHY and %0d cycles after end B's set, acknowledged by the set %0d cycles later that closed a %0d-slot interval, acted on end A %0d cycles after the take, %0d time-outs, margin %0d%0s",
                     lone_number, lone_accept_at - lone_take_at, arrival, lone_ack_set_at - lone_accept_at,
                     interval_slots, lone_ack_at - lone_take_at, lone_timeouts, margin,
                     lone_disturbed ? ", disturbed" : "");
            if (lone_accept_copy != 1) begin
                $display("FAIL end B took copy %0d of lone trigger %0d on a clean lane", lone_accept_copy, lone_number);
                failures = failures + 1;
            end
            if (lone_timeouts != 0 && lone_accept_copy == 1 && lone_timeout_at < lone_ack_at) begin
                $display("FAIL [ack-cable-timeout] trigger %0d timed out at end A %0d cycles before end B's acknowledgment of its first copy acted, at %0t",
                         lone_number, lone_ack_at - lone_timeout_at, $time);
                if (timed_out_whole == 0)
                    timed_out_first = $time;
                timed_out_whole = timed_out_whole + 1;
                failures = failures + 1;
                if (worst_phase)
                    worst_phase_timeouts = worst_phase_timeouts + 1;
            end
            if (lone_disturbed) begin
                disturbed = disturbed + 1;
            end else begin
                measured = measured + 1;
                if (interval_slots == 10)
                    ten_slot_events = ten_slot_events + 1;
                if (worst_phase)
                    worst_phase_events = worst_phase_events + 1;
                if (margin < worst_margin) begin
                    worst_margin = margin;
                    worst_margin_trigger = lone_number;
                end
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", run_seed))
            run_seed = 1;
        // A cable of +cable lane cycles in both directions, or of +cable_ab
        // and +cable_ba apart, set before the lanes start
        if ($value$plusargs("cable=%d", index)) begin
            cable_ab = index;
            cable_ba = index;
        end
        if ($value$plusargs("cable_ab=%d", index))
            cable_ab = index;
        if ($value$plusargs("cable_ba=%d", index))
            cable_ba = index;
        if ($value$plusargs("triggers=%d", index))
            triggers = index;
        seed = run_seed;
        random_state = run_seed * 7919;
        take_to_accept = cable_ab + SLOT + 3;
        $timeformat(-9, 0, " ns", 1);
        $display("link-ack-cable: seed %0d, %0d ns of cable from end A to end B and %0d ns back, %0d lone triggers, end B %0s",
                 run_seed, cable_ab * 8, cable_ba * 8, triggers, far_end_loaded ? "loaded" : "idle");

        // start-up
        #100 core_rst_n = 1'b1;
        lane_rst_n = 1'b1;
        wait_up(20000);
        generate_on = 1'b1;
        #20000;
        set_count_on = 1'b1;

        // Put every second trigger into the first slot of end B's set
        // interval and the others into slots 1 to 9 in turn.
        for (lone_index = 0; lone_index < triggers; lone_index = lone_index + 1) begin
            send_lone((lone_index % 2 == 0) ? 0 : 1 + (lone_index / 2) % 9);

            // wait for the acknowledgment, an empty trigger channel and
            // the delivery to end B's core
            waited = 0;
            while (!(lone_ack_at >= 0 && lone_ack_set_at >= 0 && end_a.transmit.oldest[0] == end_a.transmit.write[0] &&
                     !end_a.transmit.rsm_pending && a_trigger_delivered == lone_number) && waited < 5000) begin
                step;
                waited = waited + 1;
            end
            lone_open = 1'b0;
            earliest_take = lone_take_at + 2 * TIMEOUT + 100;
            if (waited == 5000) begin
                $display("FAIL lone trigger %0d not acknowledged or not delivered within 5000 lane cycles (taken %0d, accepted %0d, acknowledging set %0d, acted %0d, delivered %0d)",
                         lone_number, lone_take_at, lone_accept_at, lone_ack_set_at, lone_ack_at, a_trigger_delivered);
                failures = failures + 1;
            end else begin
                if (lone_accept_copy == 1)
                    take_to_accept = lone_accept_at - lone_take_at;
                judge_lone;
            end
            if ((lone_index + 1) % 20 == 0 || lone_index + 1 == triggers)
                $display("link-ack-cable: %0d of %0d lone triggers sent, %0d time-outs after a whole copy, worst margin %0d lane cycles",
                         lone_index + 1, triggers, timed_out_whole, worst_margin);
        end
        set_count_on = 1'b0;

        // drain, then every stream complete
        generate_on = 1'b0;
        waited = 0;
        missing = 1;
        while (missing != 0 && waited < 400) begin
            #1000;
            waited = waited + 1;
            missing = 0;
            for (index = 0; index < 6; index = index + 1)
                if (received[index] != sent[index] || left_in_transfer[index] != 0)
                    missing = missing + 1;
        end
        for (index = 0; index < 6; index = index + 1)
            if (received[index] != sent[index]) begin
                $display("FAIL stream %0d: %0d sent, %0d received", index, sent[index], received[index]);
                failures = failures + 1;
            end
        failures = failures + stream_failures;

        $display("link-ack-cable: end B's set intervals while the triggers ran: %0d of 10 slots, %0d of 9, %0d of 8, %0d of 2 to 7, %0d of one slot, %0d others",
                 set_slots[10], set_slots[9], set_slots[8],
                 set_slots[2] + set_slots[3] + set_slots[4] + set_slots[5] + set_slots[6] + set_slots[7],
                 set_slots[1], set_odd + set_slots[0] + set_slots[11]);
        $display("link-ack-cable: %0d and %0d ns of cable, %0d lone triggers, %0d measured and %0d disturbed, %0d acknowledged by a set that closed a 10-slot interval, %0d of them taken by end B in its first slot",
                 cable_ab * 8, cable_ba * 8, triggers, measured, disturbed, ten_slot_events, worst_phase_events);
        $display("link-ack-cable: %0d trigger time-outs at end A after end B took the first copy whole, %0d of them in the first slot of a 10-slot interval, worst margin %0d lane cycles (trigger %0d)",
                 timed_out_whole, worst_phase_timeouts, worst_margin, worst_margin_trigger);
        $display("link-ack-cable: %0d time-outs of end A's other channels and %0d of end B's channels during the run",
                 a_other_timeouts, b_timeouts);

        // End B must be loaded so that its sets are 10 slots apart around
        // the triggers, or the run does not test the longest wait.
        if (worst_phase_events == 0 || ten_slot_events * 2 < measured) begin
            $display("FAIL [ack-cable-load] %0d of %0d measured triggers acknowledged after a 10-slot interval, %0d of them taken in its first slot",
                     ten_slot_events, measured, worst_phase_events);
            failures = failures + 1;
        end
        if (measured == 0) begin
            $display("FAIL no lone trigger measured");
            failures = failures + 1;
        end
        $display("TAGGED ack-cable-timeout %0d first %0t", timed_out_whole, timed_out_first);
        $display("TAGGED ack-cable-load %0d", (worst_phase_events == 0 || ten_slot_events * 2 < measured) ? 1 : 0);
        if (failures == 0)
            $display("PASS link-ack-cable seed %0d", run_seed);
        else
            $display("FAIL link-ack-cable seed %0d: %0d failures", run_seed, failures);
        $finish;
    end

endmodule
