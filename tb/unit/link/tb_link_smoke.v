// Link layer smoke testbench

`timescale 1ns / 1ps

module tb_link_smoke;

    reg lane_clk = 1'b0;
    reg core_clk = 1'b0;
    always #4 lane_clk = ~lane_clk;
    always #8.333 core_clk = ~core_clk;

    reg        lane_rst_n_a = 1'b0;
    reg        lane_rst_n_b = 1'b0;
    reg        core_rst_n = 1'b0;
    reg [31:0] seed = 1;
    reg [9:0]  error_rate = 10'd0;
    reg [9:0]  loss_rate = 10'd0;
    reg        hold_slow_control = 1'b0;
    reg        block_slow_control = 1'b0;
    reg        single_slow_control = 1'b0;
    reg        slow_readout = 1'b0;
    reg        last_slow_control = 1'b0;
    integer    slow_control_offset = 0;
    integer    slow_control_accepted = 0;
    integer    readout_before = 0;
    integer    refuse_wait = 0;
    reg        down_ab = 1'b0;
    reg        down_ba = 1'b0;
    reg        generate_on = 1'b0;
    reg        hang_b = 1'b0;
    reg        hold_triggers = 1'b0;
    reg        lone_trigger = 1'b0;
    integer    lone_number = -1;
    integer    failures = 0;

    // directed faults on each lane
    reg        fault_arm [0:1];
    reg        fault_repeat [0:1];
    reg        fault_lose [0:1];
    reg        fault_set [0:1];
    reg [7:0]  fault_match [0:1];
    reg [1:0]  fault_next [0:1];
    reg [4:0]  fault_copies [0:1];
    reg        fault_one_seq [0:1];
    reg [7:0]  cable_cycles = 8'd0;
    localparam [7:0] CABLE_CYCLES = 8'd88;
    integer    fault_side;
    initial begin
        for (fault_side = 0; fault_side < 2; fault_side = fault_side + 1) begin
            fault_arm[fault_side] = 1'b0;
            fault_repeat[fault_side] = 1'b0;
            fault_lose[fault_side] = 1'b0;
            fault_set[fault_side] = 1'b0;
            fault_match[fault_side] = 8'd0;
            fault_next[fault_side] = 2'd0;
            fault_copies[fault_side] = 5'd0;
            fault_one_seq[fault_side] = 1'b0;
        end
    end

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
    reg  [2:0]   rx_ready [0:1];
    wire [203:0] rx_data [0:1];
    wire         rx_block_end [0:1];
    wire         rx_block_bad [0:1];
    reg  [2:0]   tx_valid [0:1];
    wire [2:0]   tx_ready [0:1];
    reg  [203:0] tx_data [0:1];
    wire         port_up [0:1];
    wire         port_restart [0:1];
    wire         port_hung [0:1];
    reg          port_drop [0:1];
    initial begin
        port_drop[0] = 1'b0;
        port_drop[1] = 1'b0;
    end

    // Start lane B to A at a slot phase drawn from the seed and stretch one
    // of its slots by a cycle every 17 slots, so the sets that each end
    // receives act at every phase of its own transmit slot during a run.
    wire [4:0] phase_ba = (seed * 11) % 28;

    link_phy_standin lane_ab (
        .clk (lane_clk), .rst_n (lane_rst_n_a & lane_rst_n_b), .seed (seed), .error_per_1024 (error_rate), .loss_per_1024 (loss_rate),
        .start_phase (5'd0), .stretch_every (8'd0),
        .lane_down (down_ab | ~lane_rst_n_a),
        .ack_os_valid (a_rx_os_valid), .ack_os_type (a_rx_os_type), .ack_os_data (a_rx_os_data),
        .fault_arm (fault_arm[0]), .fault_repeat (fault_repeat[0]), .fault_lose (fault_lose[0]), .fault_set (fault_set[0]),
        .fault_match (fault_match[0]), .fault_next (fault_next[0]), .fault_copies (fault_copies[0]),
        .fault_one_seq (fault_one_seq[0]), .cable_cycles (cable_cycles),
        .tx_pkt_valid (a_tx_pkt_valid), .tx_pkt (a_tx_pkt), .tx_pkt_take (a_tx_pkt_take),
        .tx_os_type (a_tx_os_type), .tx_os_data (a_tx_os_data), .tx_os_urgent (a_tx_os_urgent),
        .tx_os_take (a_tx_os_take),
        .rx_pkt_valid (b_rx_pkt_valid), .rx_pkt (b_rx_pkt), .rx_os_valid (b_rx_os_valid),
        .rx_os_type (b_rx_os_type), .rx_os_data (b_rx_os_data), .rx_error (b_rx_error),
        .rx_locked (b_rx_locked)
    );

    link_phy_standin lane_ba (
        .clk (lane_clk), .rst_n (lane_rst_n_a & lane_rst_n_b), .seed (seed + 7), .error_per_1024 (error_rate), .loss_per_1024 (loss_rate),
        .start_phase (phase_ba), .stretch_every (8'd17),
        .lane_down (down_ba | ~lane_rst_n_b),
        .ack_os_valid (b_rx_os_valid), .ack_os_type (b_rx_os_type), .ack_os_data (b_rx_os_data),
        .fault_arm (fault_arm[1]), .fault_repeat (fault_repeat[1]), .fault_lose (fault_lose[1]), .fault_set (fault_set[1]),
        .fault_match (fault_match[1]), .fault_next (fault_next[1]), .fault_copies (fault_copies[1]),
        .fault_one_seq (fault_one_seq[1]), .cable_cycles (cable_cycles),
        .tx_pkt_valid (b_tx_pkt_valid), .tx_pkt (b_tx_pkt), .tx_pkt_take (b_tx_pkt_take),
        .tx_os_type (b_tx_os_type), .tx_os_data (b_tx_os_data), .tx_os_urgent (b_tx_os_urgent),
        .tx_os_take (b_tx_os_take),
        .rx_pkt_valid (a_rx_pkt_valid), .rx_pkt (a_rx_pkt), .rx_os_valid (a_rx_os_valid),
        .rx_os_type (a_rx_os_type), .rx_os_data (a_rx_os_data), .rx_error (a_rx_error),
        .rx_locked (a_rx_locked)
    );

    link_layer #(.READOUT_DEPTH_LOG2 (9)) end_a (
        .lane_clk (lane_clk), .lane_rst_n (lane_rst_n_a),
        .tx_pkt_valid (a_tx_pkt_valid), .tx_pkt (a_tx_pkt), .tx_pkt_take (a_tx_pkt_take),
        .tx_os_type (a_tx_os_type), .tx_os_data (a_tx_os_data), .tx_os_urgent (a_tx_os_urgent),
        .tx_os_take (a_tx_os_take),
        .rx_pkt_valid (a_rx_pkt_valid), .rx_pkt (a_rx_pkt), .rx_os_valid (a_rx_os_valid),
        .rx_os_type (a_rx_os_type), .rx_os_data (a_rx_os_data), .rx_error (a_rx_error),
        .rx_locked (a_rx_locked),
        .core_clk (core_clk), .core_rst_n (core_rst_n),
        .core_rx_valid (rx_valid[0]), .core_rx_ready (rx_ready[0]), .core_rx_data (rx_data[0]),
        .core_rx_block_end (rx_block_end[0]), .core_rx_block_bad (rx_block_bad[0]),
        .core_tx_valid (tx_valid[0]), .core_tx_ready (tx_ready[0]), .core_tx_data (tx_data[0]),
        .core_port_up (port_up[0]), .core_port_restart (port_restart[0]),
        .core_port_hung (port_hung[0]), .core_port_drop (port_drop[0])
    );

    link_layer #(.READOUT_DEPTH_LOG2 (8)) end_b (
        .lane_clk (lane_clk), .lane_rst_n (lane_rst_n_b),
        .tx_pkt_valid (b_tx_pkt_valid), .tx_pkt (b_tx_pkt), .tx_pkt_take (b_tx_pkt_take),
        .tx_os_type (b_tx_os_type), .tx_os_data (b_tx_os_data), .tx_os_urgent (b_tx_os_urgent),
        .tx_os_take (b_tx_os_take),
        .rx_pkt_valid (b_rx_pkt_valid), .rx_pkt (b_rx_pkt), .rx_os_valid (b_rx_os_valid),
        .rx_os_type (b_rx_os_type), .rx_os_data (b_rx_os_data), .rx_error (b_rx_error),
        .rx_locked (b_rx_locked),
        .core_clk (core_clk), .core_rst_n (core_rst_n),
        .core_rx_valid (rx_valid[1]), .core_rx_ready (rx_ready[1]), .core_rx_data (rx_data[1]),
        .core_rx_block_end (rx_block_end[1]), .core_rx_block_bad (rx_block_bad[1]),
        .core_tx_valid (tx_valid[1]), .core_tx_ready (tx_ready[1]), .core_tx_data (tx_data[1]),
        .core_port_up (port_up[1]), .core_port_restart (port_restart[1]),
        .core_port_hung (port_hung[1]), .core_port_drop (port_drop[1])
    );

    // watch both transmitters
    link_transmit_watch #(.NAME ("end A")) watch_a (
        .clk (lane_clk),
        .tx_pkt_valid (a_tx_pkt_valid), .tx_pkt (a_tx_pkt), .tx_pkt_take (a_tx_pkt_take),
        .tx_os_take (a_tx_os_take), .tx_os_type (a_tx_os_type),
        .since_set (lane_ab.since_set), .first_slot (lane_ab.first_slot),
        .link_up (end_a.transmit.link_up), .link_leaving (end_a.transmit.link_leaving), .clear (end_a.transmit.clear),
        .rewind_event (end_a.transmit.rewind_event), .rsm_pending (end_a.transmit.rsm_pending),
        .pending (end_a.transmit.pending),
        .room_trigger (end_a.transmit.room[0]), .queue_valid_trigger (end_a.transmit.queue_valid[0]),
        .queue_ready_trigger (end_a.transmit.queue_ready[0]), .queue_data_trigger (end_a.transmit.queue_data[67:0]),
        .next_pointers ({end_a.transmit.next[0], end_a.transmit.next[1], end_a.transmit.next[2]}),
        .write_pointers ({end_a.transmit.write[0], end_a.transmit.write[1], end_a.transmit.write[2]}),
        .oldest_pointers ({end_a.transmit.oldest[0], end_a.transmit.oldest[1], end_a.transmit.oldest[2]}),
        .ack_use (end_a.transmit.ack_use), .freed (end_a.transmit.freed), .ack_value (end_a.transmit.ack_value),
        .ack_next ({end_a.transmit.ack_next[0], end_a.transmit.ack_next[1], end_a.transmit.ack_next[2]}),
        .ack_moves (end_a.transmit.ack_moves), .take (end_a.transmit.take), .taken_chan (end_a.transmit.taken_chan),
        .left_after_take (end_a.transmit.left_after_take)
    );

    link_transmit_watch #(.NAME ("end B")) watch_b (
        .clk (lane_clk),
        .tx_pkt_valid (b_tx_pkt_valid), .tx_pkt (b_tx_pkt), .tx_pkt_take (b_tx_pkt_take),
        .tx_os_take (b_tx_os_take), .tx_os_type (b_tx_os_type),
        .since_set (lane_ba.since_set), .first_slot (lane_ba.first_slot),
        .link_up (end_b.transmit.link_up), .link_leaving (end_b.transmit.link_leaving), .clear (end_b.transmit.clear),
        .rewind_event (end_b.transmit.rewind_event), .rsm_pending (end_b.transmit.rsm_pending),
        .pending (end_b.transmit.pending),
        .room_trigger (end_b.transmit.room[0]), .queue_valid_trigger (end_b.transmit.queue_valid[0]),
        .queue_ready_trigger (end_b.transmit.queue_ready[0]), .queue_data_trigger (end_b.transmit.queue_data[67:0]),
        .next_pointers ({end_b.transmit.next[0], end_b.transmit.next[1], end_b.transmit.next[2]}),
        .write_pointers ({end_b.transmit.write[0], end_b.transmit.write[1], end_b.transmit.write[2]}),
        .oldest_pointers ({end_b.transmit.oldest[0], end_b.transmit.oldest[1], end_b.transmit.oldest[2]}),
        .ack_use (end_b.transmit.ack_use), .freed (end_b.transmit.freed), .ack_value (end_b.transmit.ack_value),
        .ack_next ({end_b.transmit.ack_next[0], end_b.transmit.ack_next[1], end_b.transmit.ack_next[2]}),
        .ack_moves (end_b.transmit.ack_moves), .take (end_b.transmit.take), .taken_chan (end_b.transmit.taken_chan),
        .left_after_take (end_b.transmit.left_after_take)
    );

    // check each look-ahead register against the value it replaces
    link_lookahead_watch #(.NAME ("end A")) lookahead_a (
        .clk (lane_clk),
        .rst_n (end_a.transmit.rst_n),
        .clear (end_a.transmit.clear), .take (end_a.transmit.take), .taken_chan (end_a.transmit.taken_chan),
        .next_pointers ({end_a.transmit.next[0], end_a.transmit.next[1], end_a.transmit.next[2]}),
        .next_succ ({end_a.transmit.next_succ[0], end_a.transmit.next_succ[1], end_a.transmit.next_succ[2]}),
        .write_pointers ({end_a.transmit.write[0], end_a.transmit.write[1], end_a.transmit.write[2]}),
        .write_succ ({end_a.transmit.write_succ[0], end_a.transmit.write_succ[1], end_a.transmit.write_succ[2]}),
        .oldest_pointers ({end_a.transmit.oldest[0], end_a.transmit.oldest[1], end_a.transmit.oldest[2]}),
        .room (end_a.transmit.room),
        .accept (end_a.receive.accept), .chan (end_a.receive.chan),
        .expected ({end_a.receive.expected[0], end_a.receive.expected[1], end_a.receive.expected[2]}),
        .expected_succ ({end_a.receive.expected_succ[0], end_a.receive.expected_succ[1],
                         end_a.receive.expected_succ[2]}),
        .block_count (end_a.receive.block_count), .block_count_succ (end_a.receive.block_count_succ)
    );

    link_lookahead_watch #(.NAME ("end B")) lookahead_b (
        .clk (lane_clk),
        .rst_n (end_b.transmit.rst_n),
        .clear (end_b.transmit.clear), .take (end_b.transmit.take), .taken_chan (end_b.transmit.taken_chan),
        .next_pointers ({end_b.transmit.next[0], end_b.transmit.next[1], end_b.transmit.next[2]}),
        .next_succ ({end_b.transmit.next_succ[0], end_b.transmit.next_succ[1], end_b.transmit.next_succ[2]}),
        .write_pointers ({end_b.transmit.write[0], end_b.transmit.write[1], end_b.transmit.write[2]}),
        .write_succ ({end_b.transmit.write_succ[0], end_b.transmit.write_succ[1], end_b.transmit.write_succ[2]}),
        .oldest_pointers ({end_b.transmit.oldest[0], end_b.transmit.oldest[1], end_b.transmit.oldest[2]}),
        .room (end_b.transmit.room),
        .accept (end_b.receive.accept), .chan (end_b.receive.chan),
        .expected ({end_b.receive.expected[0], end_b.receive.expected[1], end_b.receive.expected[2]}),
        .expected_succ ({end_b.receive.expected_succ[0], end_b.receive.expected_succ[1],
                         end_b.receive.expected_succ[2]}),
        .block_count (end_b.receive.block_count), .block_count_succ (end_b.receive.block_count_succ)
    );

    // Each end sends numbered packets on every channel. Payload bits 31:0
    // count the packets of that channel, and bits 63:60 name the sender.
    integer sent [0:5];
    integer received [0:5];
    integer stream_failures [0:5];
    integer left_in_transfer [0:5];
    integer since_block_end [0:1];
    integer restarts [0:1];
    reg     restart_phase = 1'b0;
    reg     reset_a_phase = 1'b0;
    integer restarts_before [0:1];
    reg     resync [0:5];
    integer skipped = 0;
    integer stream;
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
            stream_failures[index] = 0;
            left_in_transfer[index] = 0;
        end
        since_block_end[0] = 0;
        since_block_end[1] = 0;
        restarts[0] = 0;
        restarts[1] = 0;
        for (index = 0; index < 6; index = index + 1)
            resync[index] = 1'b0;
        tx_valid[0] = 3'b000;
        tx_valid[1] = 3'b000;
        tx_data[0] = 204'd0;
        tx_data[1] = 204'd0;
        rx_ready[0] = 3'b111;
        rx_ready[1] = 3'b111;
    end

    // transfer type of the next packet
    function [3:0] next_type;
        input integer stream;
        input integer channel;
        begin
            if (channel == 0)
                next_type = 4'd1;
            else if (left_in_transfer[stream] == 0)
                next_type = 4'd1;
            else if (left_in_transfer[stream] == 1)
                next_type = 4'd2;
            else
                next_type = 4'd0;
        end
    endfunction

    // drive the core-side transmit queues, with nonblocking updates so the
    // queues sample the values of the edge
    reg  [2:0]   valid_next;
    reg  [203:0] data_next;
    always @(posedge core_clk) begin
        for (side = 0; side < 2; side = side + 1) begin
            valid_next = tx_valid[side];
            data_next = tx_data[side];
            for (chan = 0; chan < 3; chan = chan + 1) begin
                index = side * 3 + chan;
                if (tx_valid[side][chan] && tx_ready[side][chan]) begin
                    if (index == 0 && lone_trigger) begin
                        lone_number = sent[0];
                        lone_trigger = 1'b0;
                    end
                    sent[index] = sent[index] + 1;
                    if (chan != 0) begin
                        if (left_in_transfer[index] == 0)
                            left_in_transfer[index] = (chan == 1) ? 2 + next_random(0) % 300 : 4;
                        left_in_transfer[index] = left_in_transfer[index] - 1;
                    end
                    valid_next[chan] = 1'b0;
                end
                if (!valid_next[chan] && (generate_on || left_in_transfer[index] != 0) &&
                    !(hold_triggers && chan == 0 && !(index == 0 && lone_trigger)) &&
                    !(hold_slow_control && index == 1) &&
                    !(single_slow_control && index == 2 &&
                      (last_slow_control || sent[2] + slow_control_offset != slow_control_accepted)) &&
                    !(single_slow_control && index == 4) &&
                    next_random(0) % ((index == 0 && lone_trigger) ? 1 :
                                      (chan == 0 || ((single_slow_control || slow_readout) && index == 1)) ? 40 : 4) == 0) begin
                    valid_next[chan] = 1'b1;
                    data_next[chan*68 +: 68] = {next_type(index, chan), side[3:0], 28'd0, sent[index]};

                    // make the packet sent into a full queue the last one
                    if (single_slow_control && index == 2 && end_b.channel[2].plain.receive_queue.wr_ready !== 1'b1)
                        last_slow_control = 1'b1;
                end
            end
            tx_valid[side] <= valid_next;
            tx_data[side] <= data_next;
            rx_ready[side] <= ((next_random(0) % 8 != 0) ? 3'b111 : 3'b000) &
                              (((hold_slow_control || block_slow_control) && side == 1) ? 3'b011 : 3'b111) &
                              ((hang_b && side == 1) ? 3'b000 : 3'b111);
        end
    end

    // check the core-side receive queues
    reg [1:0] up_before = 2'b00;
    always @(posedge core_clk) begin
        for (side = 0; side < 2; side = side + 1) begin
            if (port_restart[side])
                restarts[side] = restarts[side] + 1;

            // Fail a restart reported while the port is shown up. A restart
            // reported as the port falls is the end of its session.
            if (port_restart[side] && up_before[side] && port_up[side]) begin
                $display("FAIL side %0d: restart reported after the port came up at %0t", side, $time);
                failures = failures + 1;
            end
            up_before[side] = port_up[side];
            for (chan = 0; chan < 3; chan = chan + 1) begin
                index = (1 - side) * 3 + chan;
                if (rx_valid[side][chan] && rx_ready[side][chan]) begin
                    // Allow one forward gap on each stream after a restart under traffic,
                    // which loses the packets in flight. A repeated or older packet always fails.
                    if (resync[index] && rx_data[side][chan*68 +: 32] >= received[index] &&
                        rx_data[side][chan*68 + 60 +: 4] == 1 - side) begin
                        skipped = skipped + rx_data[side][chan*68 +: 32] - received[index];
                    end else if (rx_data[side][chan*68 +: 32] != received[index] ||
                        rx_data[side][chan*68 + 60 +: 4] != 1 - side) begin
                        $display("FAIL side %0d channel %0d: packet %0d from %0d, expected %0d at %0t",
                                 side, chan, rx_data[side][chan*68 +: 32], rx_data[side][chan*68 + 60 +: 4],
                                 received[index], $time);
                        failures = failures + 1;
                        stream_failures[index] = stream_failures[index] + 1;
                    end
                    received[index] = rx_data[side][chan*68 +: 32] + 1;
                    resync[index] = 1'b0;
                    if (chan == 1) begin
                        since_block_end[side] = since_block_end[side] + 1;
                        if (rx_block_bad[side]) begin
                            $display("FAIL side %0d: block marked bad at %0t", side, $time);
                            failures = failures + 1;
                        end
                        if ((rx_data[side][68 + 64 +: 4] == 4'd2 || since_block_end[side] == 128) !=
                            rx_block_end[side]) begin
                            $display("FAIL side %0d: block end %0b after %0d packets, type %0d at %0t", side,
                                     rx_block_end[side], since_block_end[side], rx_data[side][68 + 64 +: 4], $time);
                            failures = failures + 1;
                        end
                        if (rx_block_end[side])
                            since_block_end[side] = 0;
                    end
                end
            end
        end
    end

    // A trigger that leaves end A's transmit queue while the trigger channel
    // has nothing older to send must be offered within two lane cycles.
    integer trigger_wait = -1;
    integer triggers_timed = 0;
    always @(posedge lane_clk) begin
        if (trigger_wait >= 0) begin
            if (a_tx_pkt_valid && a_tx_pkt[75:72] == 4'd0) begin
                trigger_wait = -1;
                triggers_timed = triggers_timed + 1;
            end else if (end_a.transmit.rsm_pending || end_a.transmit.rewind_event || !end_a.transmit.link_up) begin
                trigger_wait = -1;
            end else if (trigger_wait >= 1) begin
                $display("FAIL trigger not offered within two lane cycles at %0t", $time);
                failures = failures + 1;
                trigger_wait = -1;
            end else begin
                trigger_wait = trigger_wait + 1;
            end
        end
        if (end_a.transmit.queue_valid[0] && end_a.transmit.queue_ready[0] && !end_a.transmit.pending[0] &&
            !end_a.transmit.rsm_pending && !end_a.transmit.rewind_event)
            trigger_wait = 0;
    end

    // Hold the link layers' share of the block acknowledgment round trip to
    // the rates chapter. Take the least lane cycles from an in-sequence EOB
    // delivered to end B to end B showing that block's ACK, and from the ACK
    // delivered to end A, while end A waits for it with nothing of channel 1
    // to send, to end A showing its next readout packet.
    localparam EOB_TO_ACK = 10;
    localparam ACK_TO_READOUT = 9;
    integer    lane_cycles = 0;
    integer    eob_at = -1;
    integer    ack_at = -1;
    reg [15:0] eob_fields = 16'd0;
    integer    eob_to_ack_least = 1000000;
    integer    ack_to_readout_least = 1000000;
    integer    eob_to_ack_count = 0;
    integer    ack_to_readout_count = 0;
    always @(posedge lane_clk) begin
        lane_cycles = lane_cycles + 1;
        if (end_b.transmit.rewind_event || !end_b.transmit.link_up)
            eob_at = -1;
        if (end_a.transmit.rewind_event || !end_a.transmit.link_up)
            ack_at = -1;
        if (eob_at >= 0 && b_tx_pkt_valid && b_tx_pkt[79:76] == 4'd4 && b_tx_pkt[63:48] == eob_fields) begin
            eob_to_ack_count = eob_to_ack_count + 1;
            if (lane_cycles - eob_at < eob_to_ack_least)
                eob_to_ack_least = lane_cycles - eob_at;
            eob_at = -1;
        end
        if (ack_at >= 0 && a_tx_pkt_valid && a_tx_pkt[73:72] == 2'd1 && a_tx_pkt[79:76] < 4'd3) begin
            ack_to_readout_count = ack_to_readout_count + 1;
            if (lane_cycles - ack_at < ack_to_readout_least)
                ack_to_readout_least = lane_cycles - ack_at;
            ack_at = -1;
        end
        if (b_rx_pkt_valid && b_rx_pkt[73:72] == 2'd1 && b_rx_pkt[79:76] == 4'd3 &&
            b_rx_pkt[71:64] == end_b.receive.expected[1]) begin
            eob_at = lane_cycles;
            eob_fields = b_rx_pkt[63:48];
        end
        if (a_rx_pkt_valid && a_rx_pkt[73:72] == 2'd1 && a_rx_pkt[79:76] == 4'd4 &&
            a_rx_pkt[71:64] == end_a.receive.expected[1] && end_a.transmit.block_wait && !end_a.transmit.pending[1])
            ack_at = lane_cycles;
    end

    // Check the registered pending flags and read marks of both ends against
    // the pointers they stand for.
    integer flag_chan;
    always @(posedge lane_clk) begin
        for (flag_chan = 0; flag_chan < 3; flag_chan = flag_chan + 1) begin
            if (end_a.transmit.pending[flag_chan] != (end_a.transmit.next[flag_chan] != end_a.transmit.write[flag_chan]) ||
                end_b.transmit.pending[flag_chan] != (end_b.transmit.next[flag_chan] != end_b.transmit.write[flag_chan])) begin
                $display("FAIL pending flag of channel %0d disagrees with the pointers at %0t", flag_chan, $time);
                failures = failures + 1;
            end
        end
        if ((end_a.transmit.read_valid && end_a.transmit.read_match &&
             end_a.transmit.read_seq != end_a.transmit.next[end_a.transmit.read_chan]) ||
            (end_b.transmit.read_valid && end_b.transmit.read_match &&
             end_b.transmit.read_seq != end_b.transmit.next[end_b.transmit.read_chan])) begin
            $display("FAIL buffer read marked current for a moved pointer at %0t", $time);
            failures = failures + 1;
        end
        if ((end_a.receive.arrive && end_a.receive.room[end_a.receive.chan] &&
             !end_a.receive.queue_ready[end_a.receive.chan]) ||
            (end_b.receive.arrive && end_b.receive.room[end_b.receive.chan] &&
             !end_b.receive.queue_ready[end_b.receive.chan])) begin
            $display("FAIL registered queue room set for a queue that is not ready at %0t", $time);
            failures = failures + 1;
        end
        if (end_a.flushing != (end_a.flush_count != 3'd0) || end_b.flushing != (end_b.flush_count != 3'd0)) begin
            $display("FAIL flush flag disagrees with its count at %0t", $time);
            failures = failures + 1;
        end
    end

    // Start the block count of end A's readout stream again once its queues
    // have been flushed for a new session.
    always @(negedge end_a.flushing) begin
        since_block_end[0] = 0;
        if (restart_phase)
            for (stream = 3; stream < 6; stream = stream + 1)
                resync[stream] = 1'b1;
    end

    // Start the block count of end B's readout stream again once its queues
    // have been flushed after end A's lane reset.
    always @(negedge end_b.flushing) begin
        since_block_end[1] = 0;
        if (reset_a_phase)
            for (stream = 0; stream < 3; stream = stream + 1)
                resync[stream] = 1'b1;
    end

    // count packets refused at end B's full slow-control queue
    integer refused_count = 0;
    integer refused_before = 0;
    always @(posedge lane_clk)
        if (end_b.receive.arrive && end_b.receive.in_sequence && end_b.receive.chan == 2'd2 &&
            end_b.receive.data_type && !end_b.receive.accept)
            refused_count = refused_count + 1;

    // count slow-control packets that end B takes from the lane
    always @(posedge lane_clk)
        if (end_b.receive.accept && end_b.receive.chan == 2'd2 && end_b.receive.data_type)
            slow_control_accepted = slow_control_accepted + 1;

    // The receivers decode rx_pkt in the cycle before rx_pkt_valid, so at
    // each link layer's input the packet must equal that of the cycle before
    // whenever its valid flag is set.
    reg [79:0] a_rx_pkt_before;
    reg [79:0] b_rx_pkt_before;
    integer    settled_checked = 0;
    integer    settled_failures = 0;
    always @(posedge lane_clk) begin
        if (a_rx_pkt_valid || b_rx_pkt_valid)
            settled_checked = settled_checked + 1;
        if ((a_rx_pkt_valid && a_rx_pkt !== a_rx_pkt_before) || (b_rx_pkt_valid && b_rx_pkt !== b_rx_pkt_before)) begin
            if (settled_failures < 5)
                $display("FAIL [packet-settled] rx_pkt of end %0s changed in its valid cycle at %0t",
                         (a_rx_pkt_valid && a_rx_pkt !== a_rx_pkt_before) ? "A" : "B", $time);
            failures = failures + 1;
            settled_failures = settled_failures + 1;
            watch_a.stop_if("packet-settled");
        end
        a_rx_pkt_before <= a_rx_pkt;
        b_rx_pkt_before <= b_rx_pkt;
    end

    // Every IDL and RTR that an end sends carries its hold flag of the
    // cycle before in D3 bit 6, and every RSM and STU a zero there.
    localparam [7:0] SET_IDL = 8'h3C;
    localparam [7:0] SET_RTR = 8'h5A;
    reg     a_hold_before = 1'b0;
    reg     b_hold_before = 1'b0;
    integer hold_field_checked = 0;
    integer hold_field_set = 0;
    integer hold_field_failures = 0;
    task check_hold_field;
        input [8*5-1:0] name;
        input [7:0]     set_type;
        input [31:0]    set_data;
        input           hold;
        reg             wanted;
        begin
            wanted = (set_type == SET_IDL || set_type == SET_RTR) && hold;
            hold_field_checked = hold_field_checked + 1;
            if (set_data[6])
                hold_field_set = hold_field_set + 1;
            if (set_data[6] !== wanted) begin
                if (hold_field_failures < 5)
                    $display("FAIL [hold-field] %0s sent set %h with D3 bit 6 %0b, hold flag %0b at %0t",
                             name, set_type, set_data[6], hold, $time);
                failures = failures + 1;
                hold_field_failures = hold_field_failures + 1;
                watch_a.stop_if("hold-field");
            end
        end
    endtask
    always @(posedge lane_clk) begin
        if (a_tx_os_take)
            check_hold_field("end A", a_tx_os_type, a_tx_os_data, a_hold_before);
        if (b_tx_os_take)
            check_hold_field("end B", b_tx_os_type, b_tx_os_data, b_hold_before);
        a_hold_before <= end_a.local_hold;
        b_hold_before <= end_b.local_hold;
    end

    // During the hold phase, watch end B's slow-control region as its lane
    // side sees it, end B's hold flag and end A's slow-control stores. The
    // flag must be set before the region holds 193 packets, and the region
    // must never be full. End A's store may follow its peer_hold by one
    // cycle, because the packet was chosen in the cycle before.
    localparam HOLD_LIMIT = 193;
    localparam REGION_SIZE = 256;
    reg        hold_watch = 1'b0;
    reg [8:0]  control_fill;
    integer    control_fill_most = 0;
    integer    control_fill_at_hold = -1;
    integer    control_after_hold = 0;
    integer    control_after_hold_most = 0;
    reg [7:0]  write_control_a = 8'd0;
    reg        peer_hold_before = 1'b0;
    reg        peer_hold_before2 = 1'b0;
    reg        local_hold_before = 1'b0;
    integer    local_hold_rises = 0;
    integer    peer_hold_cycles = 0;
    integer    hold_late = 0;
    integer    held_stores = 0;
    reg        hold_phase_down = 1'b0;
    time       hold_late_first = 0;
    time       held_store_first = 0;
    always @(posedge lane_clk) begin
        control_fill = end_b.channel[0].plain.shared.receive_queue.wr_count[1] -
                       end_b.channel[0].plain.shared.receive_queue.rd_count_at_wr[1];
        if (hold_watch) begin
            if (control_fill > control_fill_most)
                control_fill_most = control_fill;
            if (control_fill >= HOLD_LIMIT && !end_b.local_hold) begin
                if (hold_late == 0)
                    hold_late_first = $time;
                hold_late = hold_late + 1;
            end
            if (end_b.local_hold && !local_hold_before) begin
                local_hold_rises = local_hold_rises + 1;
                control_after_hold = 0;
                if (control_fill_at_hold < 0)
                    control_fill_at_hold = control_fill;
            end
            if (end_b.local_hold && end_b.receive.accept && end_b.receive.chan == 2'd2 && end_b.receive.data_type) begin
                control_after_hold = control_after_hold + 1;
                if (control_after_hold > control_after_hold_most)
                    control_after_hold_most = control_after_hold;
            end
            if (end_a.peer_hold)
                peer_hold_cycles = peer_hold_cycles + 1;
            if (end_a.transmit.write[2] != write_control_a && peer_hold_before && peer_hold_before2) begin
                if (held_stores == 0)
                    held_store_first = $time;
                held_stores = held_stores + 1;
            end
            if (!end_a.up || !end_b.up)
                hold_phase_down = 1'b1;
        end
        write_control_a = end_a.transmit.write[2];
        peer_hold_before2 = peer_hold_before;
        peer_hold_before = end_a.peer_hold;
        local_hold_before = end_b.local_hold;
    end

    // Every packet with its channel's expected number, a good CRC and room
    // in its queue must be written, also while another channel drops. A
    // lane reset in the next cycle clears the count instead.
    reg        good_valid [0:1];
    reg [1:0]  good_chan [0:1];
    reg [7:0]  good_expect [0:1];
    integer    good_side;
    always @(posedge lane_clk) begin
        if (good_valid[0] && lane_rst_n_a && !end_a.flushing && end_a.receive.expected[good_chan[0]] !== good_expect[0] + 8'd1) begin
            $display("FAIL end A discarded in-sequence packet %0d of channel %0d at %0t",
                     good_expect[0], good_chan[0], $time);
            failures = failures + 1;
        end
        if (good_valid[1] && lane_rst_n_b && !end_b.flushing && end_b.receive.expected[good_chan[1]] !== good_expect[1] + 8'd1) begin
            $display("FAIL end B discarded in-sequence packet %0d of channel %0d at %0t",
                     good_expect[1], good_chan[1], $time);
            failures = failures + 1;
        end
        good_valid[0] = end_a.receive.packet_valid && end_a.receive.open && end_a.receive.in_sequence &&
                        (!end_a.receive.stores || end_a.receive.store_ready);
        good_chan[0] = end_a.receive.chan;
        good_expect[0] = end_a.receive.expected[end_a.receive.chan];
        good_valid[1] = end_b.receive.packet_valid && end_b.receive.open && end_b.receive.in_sequence &&
                        (!end_b.receive.stores || end_b.receive.store_ready);
        good_chan[1] = end_b.receive.chan;
        good_expect[1] = end_b.receive.expected[end_b.receive.chan];
    end

    // Note for each trigger that end B takes how many RSMs it had received,
    // count end A's sends of each trigger, and count the packets that end B
    // takes on channels 0 and 2 and refuses on channel 2 while it drops.
    integer rsm_at_b = 0;
    integer trigger_rsm [0:255];
    integer trigger_sends [0:255];
    integer taken_while_dropping [0:2];
    integer refused_while_dropping = 0;
    integer first_rtr_point = -1;
    integer first_rtr_mask = -1;
    reg     watch_rtr = 1'b0;
    integer watch_index;
    task clear_watch;
        begin
            for (watch_index = 0; watch_index < 256; watch_index = watch_index + 1) begin
                trigger_rsm[watch_index] = -1;
                trigger_sends[watch_index] = 0;
            end
            for (watch_index = 0; watch_index < 3; watch_index = watch_index + 1)
                taken_while_dropping[watch_index] = 0;
            refused_while_dropping = 0;
            first_rtr_point = -1;
            first_rtr_mask = -1;
            watch_rtr = 1'b1;
        end
    endtask
    initial clear_watch;

    always @(posedge lane_clk) begin
        if (b_rx_os_valid && b_rx_os_type == 8'h96)
            rsm_at_b = rsm_at_b + 1;
        if (a_tx_pkt_take && a_tx_pkt[75:72] == 4'd0)
            trigger_sends[a_tx_pkt[71:64]] = trigger_sends[a_tx_pkt[71:64]] + 1;
        if (end_b.receive.accept && end_b.receive.chan == 2'd0)
            trigger_rsm[end_b.receive.packet[71:64]] = rsm_at_b;
        if (end_b.receive.accept && end_b.receive.data_type && end_b.receive.dropping != 0)
            taken_while_dropping[end_b.receive.chan] = taken_while_dropping[end_b.receive.chan] + 1;
        if (end_b.receive.arrive && end_b.receive.in_sequence && end_b.receive.chan == 2'd2 &&
            end_b.receive.data_type && !end_b.receive.accept && end_b.receive.dropping != 0)
            refused_while_dropping = refused_while_dropping + 1;
        if (watch_rtr && b_tx_os_take && b_tx_os_type == 8'h5A) begin
            first_rtr_point = b_tx_os_data[31:24];
            first_rtr_mask = b_tx_os_data[2:0];
            watch_rtr = 1'b0;
        end
    end

    // Time end A's link loss against the last restart of its hung count:
    // the last move of its oldest unacknowledged trigger, its last trigger
    // time-out or its last accepted RTR that rewound the trigger channel
    // while that trigger stayed the oldest. An empty trigger channel counts
    // as a move. Count these tries since the move as well, and note the
    // seventeenth.
    localparam STALL_TRIES = 17;
    reg  [7:0] oldest_trigger_a = 8'd0;
    reg  [7:0] next_trigger_a = 8'd0;
    reg        rtr_accepted_a = 1'b0;
    reg        rtr_try_a;
    time       oldest_moved_a = 0;
    time       trigger_timeout_a = 0;
    time       trigger_rtr_a = 0;
    time       last_try_a = 0;
    integer    trigger_tries_a = 0;
    integer    rtr_tries_a = 0;
    integer    timeouts_a = 0;
    always @(posedge lane_clk) begin
        // Such an RTR shows in the cycle after its accept: the next trigger
        // pointer has moved back onto the oldest, which has not moved.
        rtr_try_a = rtr_accepted_a && next_trigger_a != oldest_trigger_a &&
                    end_a.transmit.oldest[0] == oldest_trigger_a && end_a.transmit.next[0] == oldest_trigger_a;
        if (end_a.transmit.oldest[0] != oldest_trigger_a || end_a.transmit.oldest[0] == end_a.transmit.write[0]) begin
            oldest_moved_a = $time;
            trigger_tries_a = 0;
        end
        if (end_a.transmit.timeout[0] || rtr_try_a) begin
            trigger_tries_a = trigger_tries_a + 1;
            if (trigger_tries_a == STALL_TRIES)
                last_try_a = $time;
        end
        if (end_a.transmit.timeout[0]) begin
            trigger_timeout_a = $time;
            timeouts_a = timeouts_a + 1;
        end
        if (rtr_try_a) begin
            trigger_rtr_a = $time;
            rtr_tries_a = rtr_tries_a + 1;
        end
        oldest_trigger_a = end_a.transmit.oldest[0];
        next_trigger_a = end_a.transmit.next[0];
        rtr_accepted_a = end_a.transmit.rewind_accept;
    end

    // Judge a fall of end A's link against its hung rule. The count ends
    // 2048 lane cycles after its last restart, and the link falls two
    // cycles later, or the seventeenth try without a move drops it. Either
    // must come within a slot, and nothing else is a hung drop.
    reg        hung_by_limit;
    reg        hung_by_tries;
    time       last_restart_a;
    task judge_hung_drop;
        input time fell_at;
        time       since_restart;
        begin
            last_restart_a = (trigger_timeout_a > oldest_moved_a) ? trigger_timeout_a : oldest_moved_a;
            if (trigger_rtr_a > last_restart_a)
                last_restart_a = trigger_rtr_a;
            since_restart = fell_at - last_restart_a;
            hung_by_limit = since_restart >= end_a.STALL_CYCLES * 8 && since_restart <= end_a.STALL_CYCLES * 8 + 28 * 8 + 40;
            hung_by_tries = trigger_tries_a == STALL_TRIES && fell_at >= last_try_a && fell_at - last_try_a <= 28 * 8;
        end
    endtask

    // Follow end A's lone trigger: each copy that lane A to B takes, end
    // A's trigger time-outs and stall count, the acknowledgment, the
    // packets on the lane, and any fall of end A's link.
    reg     lone_watch = 1'b0;
    integer lone_packets = 0;
    integer lone_copies = 0;
    integer lone_foreign = 0;
    integer lone_seq = -1;
    time    lone_first_at = 0;
    time    lone_acked_at = 0;
    integer lone_timeouts = 0;
    integer lone_stall_most = 0;
    integer lone_taken = 0;
    integer lone_taken_wrong = 0;
    integer lone_taken_numbers [0:63];
    time    lone_taken_at = 0;
    reg     lone_fell = 1'b0;
    reg     lone_hung = 1'b0;
    time    lone_down_at = 0;
    time    lone_moved_at = 0;
    reg     lone_quiet = 1'b0;
    integer lone_spare = 0;
    integer lone_set_gap = 0;
    integer lone_set_gap_most = 0;
    integer spare_seq;
    reg     spare_all;
    always @(posedge lane_clk) begin
        if (lone_watch) begin
            if (end_a.transmit.timeout[0])
                lone_timeouts = lone_timeouts + 1;

            // Count a time-out as spare when every stored trigger was sent
            // whole before it, so it only came ahead of the acknowledgment.
            if (end_a.transmit.timeout[0] && fault_copies[0] != 5'd0) begin
                spare_all = 1'b1;
                for (spare_seq = end_a.transmit.oldest[0]; spare_seq != end_a.transmit.write[0];
                     spare_seq = (spare_seq + 1) % 256)
                    if (trigger_sends[spare_seq] <= fault_copies[0])
                        spare_all = 1'b0;
                if (spare_all)
                    lone_spare = lone_spare + 1;
            end

            // longest wait for an ordered set from end B while end A is up
            if (a_rx_os_valid || !end_a.up)
                lone_set_gap = 0;
            else
                lone_set_gap = lone_set_gap + 1;
            if (lone_set_gap > lone_set_gap_most)
                lone_set_gap_most = lone_set_gap;
            if (a_tx_pkt_take)
                lone_packets = lone_packets + 1;
            if (a_tx_pkt_take && a_tx_pkt[75:72] == 4'd0) begin
                if (lone_copies == 0) begin
                    lone_seq = a_tx_pkt[71:64];
                    lone_first_at = $time;
                end
                if (a_tx_pkt[71:64] != lone_seq)
                    lone_foreign = lone_foreign + 1;
                lone_copies = lone_copies + 1;
                if (!lone_quiet)
                    $display("link-smoke: copy %0d of trigger %0d taken at +%0d ns, after %0d trigger time-outs",
                             lone_copies, a_tx_pkt[71:64], $time - lone_first_at, lone_timeouts);
            end
            if (lone_copies != 0 && lone_acked_at == 0 && end_a.transmit.oldest[0] == end_a.transmit.write[0])
                lone_acked_at = $time;
            if (lone_copies != 0 && lone_moved_at == 0 && end_a.transmit.oldest[0] != lone_seq)
                lone_moved_at = $time;
            if (end_a.transmit.stall_count > lone_stall_most)
                lone_stall_most = end_a.transmit.stall_count;
            if (!end_a.up && !lone_fell)
                lone_down_at = $time;
            if (!end_a.up)
                lone_fell = 1'b1;
            if (port_hung[0])
                lone_hung = 1'b1;
        end
    end

    // count the triggers that end B's core takes meanwhile
    always @(posedge core_clk)
        if (lone_watch && rx_valid[1][0] && rx_ready[1][0]) begin
            if (lone_taken < 64)
                lone_taken_numbers[lone_taken] = rx_data[1][63:60] == 4'd0 ? rx_data[1][31:0] : -1;
            lone_taken = lone_taken + 1;
            lone_taken_at = $time;
            if (rx_data[1][31:0] != lone_number || rx_data[1][63:60] != 4'd0)
                lone_taken_wrong = lone_taken_wrong + 1;
        end

    // While end B's core takes nothing and end A is up, end B keeps sending
    // triggers, which end A takes. End A must acknowledge them although it
    // answers a stream of RTRs, so end B's oldest trigger may never wait
    // half the stall time.
    localparam ACK_WAIT_LIMIT = 512;
    reg     hung_ack_watch = 1'b0;
    integer hung_ack_longest = 0;
    integer hung_ack_failures = 0;
    time    first_refusal_b = 0;
    always @(posedge lane_clk) begin
        if (hung_ack_watch && end_a.up && end_b.up && end_b.transmit.stall_count > hung_ack_longest)
            hung_ack_longest = end_b.transmit.stall_count;

        // note the first trigger that end B refuses
        if (hung_ack_watch && first_refusal_b == 0 && end_b.receive.arrive && end_b.receive.in_sequence &&
            end_b.receive.chan == 2'd0 && end_b.receive.data_type && !end_b.receive.accept)
            first_refusal_b = $time;
    end

    // Wait until end B's slow-control region refuses, since a region of
    // 256 packets takes longer than the generator's 80 us to fill.
    task wait_queue_full;
        input integer limit_ns;
        integer waited;
        begin
            waited = 0;
            while (end_b.channel[2].plain.receive_queue.wr_ready !== 1'b0 && waited < limit_ns) begin
                #100;
                waited = waited + 100;
            end
        end
    endtask

    // arm one directed fault on a lane and wait until it hits
    task inject;
        input integer lane;
        input         lose_slot;
        input         set_slot;
        input [7:0]   match;
        input [1:0]   next_slot;
        input integer limit;
        integer       hits_before;
        integer       waited;
        begin
            hits_before = (lane == 0) ? lane_ab.fault_count : lane_ba.fault_count;
            fault_lose[lane] = lose_slot;
            fault_set[lane] = set_slot;
            fault_match[lane] = match;
            fault_next[lane] = next_slot;
            fault_arm[lane] = 1'b1;
            waited = 0;
            while (((lane == 0) ? lane_ab.fault_count : lane_ba.fault_count) == hits_before && waited < limit) begin
                @(posedge lane_clk);
                waited = waited + 1;
            end
            fault_arm[lane] = 1'b0;
            if (((lane == 0) ? lane_ab.fault_count : lane_ba.fault_count) == hits_before) begin
                $display("FAIL directed fault on lane %0d did not hit within %0d lane cycles", lane, limit);
                failures = failures + 1;
            end
            @(posedge lane_clk);
        end
    endtask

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
                $display("link-smoke: link up at %0t", $time);
            end
        end
    endtask

    // wait until every packet sent so far has arrived
    task drain;
        input integer limit;
        integer waited;
        integer missing;
        begin
            waited = 0;
            missing = 1;
            while (missing != 0 && waited < limit) begin
                @(posedge core_clk);
                waited = waited + 1;
                missing = 0;
                for (index = 0; index < 6; index = index + 1)
                    if (received[index] != sent[index] || left_in_transfer[index] != 0)
                        missing = missing + 1;
            end
            if (missing != 0) begin
                $display("FAIL %0d streams not drained after %0d core cycles", missing, limit);
                for (index = 0; index < 6; index = index + 1)
                    $display("  stream %0d: sent %0d received %0d", index, sent[index], received[index]);
                failures = failures + 1;
            end else begin
                $display("link-smoke: drained at %0t, sent %0d %0d %0d / %0d %0d %0d", $time,
                         sent[0], sent[1], sent[2], sent[3], sent[4], sent[5]);
            end
        end
    endtask

    // Hold the triggers of both ends until end A has none in flight, arm
    // the discard of every trigger slot at end B's PHY, and let end A's core
    // send one trigger while the other channels keep both lanes loaded.
    integer lone_hits;
    integer lone_readout;
    time    lone_at;
    time    lone_up_at;
    task start_lone_trigger;
        input [4:0] copies;
        integer waited;
        begin
            generate_on = 1'b1;
            hold_triggers = 1'b1;
            #20000;
            waited = 0;
            while ((tx_valid[0][0] || end_a.transmit.queue_valid[0] ||
                    end_a.transmit.oldest[0] != end_a.transmit.write[0]) && waited < 200) begin
                #100;
                waited = waited + 1;
            end
            if (waited == 200) begin
                $display("FAIL end A still had a trigger in flight 40 us after triggers were held");
                failures = failures + 1;
            end

            // clear the watch
            lone_packets = 0;
            lone_copies = 0;
            lone_foreign = 0;
            lone_seq = -1;
            lone_first_at = 0;
            lone_acked_at = 0;
            lone_timeouts = 0;
            lone_stall_most = 0;
            lone_taken = 0;
            lone_taken_wrong = 0;
            lone_taken_at = 0;
            lone_fell = 1'b0;
            lone_hung = 1'b0;
            lone_down_at = 0;
            lone_moved_at = 0;
            lone_spare = 0;
            lone_set_gap = 0;
            lone_set_gap_most = 0;
            lone_readout = sent[1];

            // arm the discard and send the trigger
            @(posedge lane_clk);
            lone_hits = lane_ab.fault_count;
            fault_lose[0] = 1'b0;
            fault_set[0] = 1'b0;
            fault_match[0] = 8'd0;
            fault_next[0] = 2'd0;
            fault_copies[0] = copies;
            fault_repeat[0] = 1'b1;
            fault_arm[0] = 1'b1;
            lone_watch = 1'b1;
            lone_trigger = 1'b1;
            waited = 0;
            while (lone_trigger && waited < 1000) begin
                @(posedge core_clk);
                waited = waited + 1;
            end
            lone_at = $time;
            if (lone_trigger) begin
                $display("FAIL end A's core sent no trigger within 1000 core cycles");
                failures = failures + 1;
                lone_trigger = 1'b0;
            end
        end
    endtask

    // let end A's core send one more trigger and wait until it leaves
    task send_lone_trigger;
        integer waited;
        begin
            lone_trigger = 1'b1;
            waited = 0;
            while (lone_trigger && waited < 1000) begin
                @(posedge core_clk);
                waited = waited + 1;
            end
            if (lone_trigger) begin
                $display("FAIL end A's core sent no trigger within 1000 core cycles");
                failures = failures + 1;
                lone_trigger = 1'b0;
            end
        end
    endtask

    integer run_seed;
    integer hung_report_failures = 0;
    integer hung_limit_failures = 0;
    integer trigger_replays_failures = 0;
    integer trigger_tries_failures = 0;
    integer trigger_pair_failures = 0;
    integer trigger_rounds_failures = 0;
    integer trigger_fifteen_failures = 0;
    integer silent_failures = 0;
    integer rtr_rounds_failures = 0;
    integer rtr_cable_failures = 0;
    integer rtr_fifteen_failures = 0;
    integer rtr_tries_failures = 0;
    integer rtr_every_slot_failures = 0;
    integer rtr_phase_failures;
    localparam ROUNDS = 6;
    integer round;
    integer round_gap;
    integer round_trigger;
    integer round_sent [0:3];
    integer round_sends_least;
    integer silent_sent;
    integer silent_numbers [0:63];
    integer control_hold_failures = 0;
    integer pair_first;
    integer pair_second;
    integer pair_gap;
    integer control_before;
    integer control_failures_before;
    time    resume_at;
    integer trigger_seq;
    integer rsm_before;
    integer rtr_before;
    integer rtr_tries_before;
    integer timeouts_before;
    integer attempts;
    reg     found;
    time    down_at;

    // End B's PHY discards the first copies of one trigger of end A while a
    // second trigger, sent about 1 us later, arrives whole every time.
    // End B sees the gap behind each damaged copy and asks for it with an
    // RTR, so every damaged copy costs one RTR round and no time-out. Up to
    // sixteen damaged copies keep the port, and the seventeenth RTR without
    // a move takes end A down, after which both triggers arrive in order.
    integer rounds_first;
    integer rounds_second;
    integer rounds_gap;
    integer rounds_rtrs;
    integer rounds_tries;
    integer rounds_timeouts;
    integer rounds_discarded;
    integer rounds_waited;
    integer rounds_seen;
    reg     rounds_drop;
    time    rounds_down_at;
    time    rounds_last_at;
    time    rounds_shortest;
    time    rounds_longest;
    task rtr_rounds;
        input [4:0]      copies;
        input [7:0]      cable;
        input [8*24-1:0] tag;
        output integer   phase_failures;
        begin
            phase_failures = 0;
            rounds_drop = copies >= STALL_TRIES;
            $display("link-smoke: %0s, %0d copies of a trigger discarded at end B, its follower whole, %0d ns of cable each way",
                     tag, copies, cable * 8);

            // change the cable while the lanes carry only ordered sets
            cable_cycles = cable;
            #2000;
            clear_watch;
            lone_quiet = 1'b1;
            restarts_before[0] = restarts[0];
            restarts_before[1] = restarts[1];
            fault_one_seq[0] = 1'b1;
            start_lone_trigger(copies);
            rtr_before = lane_ba.rtr_count;
            rtr_tries_before = rtr_tries_a;
            timeouts_before = timeouts_a;
            rounds_first = lone_number;
            rounds_gap = 900 + next_random(0) % 201;
            #(rounds_gap);
            send_lone_trigger;
            rounds_second = lone_number;
            $display("link-smoke: triggers %0d and %0d sent %0d ns apart by end A's core", rounds_first, rounds_second,
                     $time - lone_at);

            // Wait for both acknowledged, or for the drop, and time the
            // shortest round, which must cover the cable both ways and the
            // slots of the RSM, the replay and its follower.
            rounds_waited = 0;
            rounds_seen = rtr_tries_a;
            rounds_last_at = 0;
            rounds_shortest = 0;
            rounds_longest = 0;
            while (!(lone_taken >= 2 && end_a.up && end_a.transmit.oldest[0] == end_a.transmit.write[0]) &&
                   !(rounds_drop && lone_fell) && rounds_waited < 20000) begin
                @(posedge lane_clk);
                rounds_waited = rounds_waited + 1;
                if (rtr_tries_a != rounds_seen) begin
                    if (rounds_last_at != 0 && (rounds_shortest == 0 || trigger_rtr_a - rounds_last_at < rounds_shortest))
                        rounds_shortest = trigger_rtr_a - rounds_last_at;
                    if (rounds_last_at != 0 && trigger_rtr_a - rounds_last_at > rounds_longest)
                        rounds_longest = trigger_rtr_a - rounds_last_at;
                    rounds_last_at = trigger_rtr_a;
                    rounds_seen = rtr_tries_a;
                end
            end
            rounds_discarded = lane_ab.fault_count - lone_hits;
            rounds_rtrs = lane_ba.rtr_count - rtr_before;
            rounds_tries = rtr_tries_a - rtr_tries_before;
            rounds_timeouts = timeouts_a - timeouts_before;
            rounds_down_at = lone_down_at;
            judge_hung_drop(rounds_down_at);
            $display("link-smoke: %0d copies discarded, %0d RTRs from end B, %0d of them rewinding end A's unmoved oldest trigger, %0d trigger time-outs, stall count at most %0d of %0d",
                     rounds_discarded, rounds_rtrs, rounds_tries, rounds_timeouts, lone_stall_most, end_a.STALL_CYCLES);
            $display("link-smoke: RTR rounds of %0d to %0d ns, at least %0d ns", rounds_shortest, rounds_longest,
                     cable * 16 + 660);
            if (rounds_shortest < cable * 16 + 660) begin
                $display("FAIL [%0s] the shortest RTR round took %0d ns (0 with fewer than two), less than the cable both ways and three slots",
                         tag, rounds_shortest);
                failures = failures + 1;
                phase_failures = phase_failures + 1;
                watch_a.stop_if(tag);
            end
            if (lone_fell)
                $display("link-smoke: end A down at +%0d ns after %0d tries without a move, %0d ns after the seventeenth",
                         rounds_down_at - lone_first_at, trigger_tries_a, rounds_down_at - last_try_a);
            else if (lone_taken >= 2)
                $display("link-smoke: both taken by end B's core, the last at +%0d ns, the first acknowledged at +%0d ns",
                         lone_taken_at - lone_first_at, lone_moved_at - lone_first_at);
            if (rounds_discarded != copies || rounds_rtrs != copies || rounds_tries != copies || rounds_timeouts != 0) begin
                $display("FAIL [%0s] %0d copies discarded, %0d RTRs, %0d of them counted as tries, %0d time-outs, expected %0d, %0d, %0d and none",
                         tag, rounds_discarded, rounds_rtrs, rounds_tries, rounds_timeouts, copies, copies, copies);
                failures = failures + 1;
                phase_failures = phase_failures + 1;
                watch_a.stop_if(tag);
            end
            if (!rounds_drop && (lone_fell || lone_hung)) begin
                $display("FAIL [%0s] end A went down (%0b) at +%0d ns or reported the port hung (%0b) after %0d RTR rounds",
                         tag, lone_fell, rounds_down_at - lone_first_at, lone_hung, rounds_tries);
                failures = failures + 1;
                phase_failures = phase_failures + 1;
                watch_a.stop_if(tag);
            end
            if (!rounds_drop && (trigger_sends[lone_seq] != copies + 1 ||
                                 trigger_sends[(lone_seq + 1) % 256] != copies + 1)) begin
                $display("FAIL [%0s] triggers sent %0d and %0d times, expected %0d each", tag,
                         trigger_sends[lone_seq], trigger_sends[(lone_seq + 1) % 256], copies + 1);
                failures = failures + 1;
                phase_failures = phase_failures + 1;
                watch_a.stop_if(tag);
            end

            // judge the drop, then wait for the rejoin and the triggers
            if (rounds_drop) begin
                if (!lone_fell) begin
                    $display("FAIL [%0s] end A still up after %0d RTR rounds without a move", tag, rounds_tries);
                    failures = failures + 1;
                    phase_failures = phase_failures + 1;
                    watch_a.stop_if(tag);
                end else if (!hung_by_tries || hung_by_limit) begin
                    $display("FAIL [%0s] end A went down after %0d tries without a move, not within a slot of the seventeenth",
                             tag, trigger_tries_a);
                    failures = failures + 1;
                    phase_failures = phase_failures + 1;
                    watch_a.stop_if(tag);
                end
                #1000;
                if (port_hung[0] !== 1'b1 || port_up[0] !== 1'b0) begin
                    $display("FAIL [%0s] end A does not report the hung port (up %0b, hung %0b)", tag, port_up[0],
                             port_hung[0]);
                    failures = failures + 1;
                    phase_failures = phase_failures + 1;
                    watch_a.stop_if(tag);
                end
                rounds_waited = 0;
                while (!end_a.up && rounds_waited < 20000) begin
                    @(posedge lane_clk);
                    rounds_waited = rounds_waited + 1;
                end
                $display("link-smoke: end A up again %0d ns after it went down", $time - rounds_down_at);
                if ($time - rounds_down_at < 100000 || $time - rounds_down_at > 130000) begin
                    $display("FAIL [%0s] end A came back %0d ns after the drop, expected 100 to 130 us", tag,
                             $time - rounds_down_at);
                    failures = failures + 1;
                    phase_failures = phase_failures + 1;
                    watch_a.stop_if(tag);
                end
                wait_up(4000);
                rounds_waited = 0;
                while (lone_taken < 2 && rounds_waited < 5000) begin
                    @(posedge lane_clk);
                    rounds_waited = rounds_waited + 1;
                end
            end
            #1000;
            fault_arm[0] = 1'b0;
            fault_repeat[0] = 1'b0;
            fault_copies[0] = 5'd0;
            fault_one_seq[0] = 1'b0;
            lone_watch = 1'b0;
            lone_quiet = 1'b0;
            $display("link-smoke: triggers sent %0d and %0d times, end B's core took %0d", trigger_sends[lone_seq],
                     trigger_sends[(lone_seq + 1) % 256], lone_taken);
            if (lone_taken != 2 || lone_taken_numbers[0] != rounds_first || lone_taken_numbers[1] != rounds_second ||
                port_hung[0] !== 1'b0) begin
                $display("FAIL [%0s] end B's core took %0d triggers, first %0d and %0d, expected %0d and %0d, hung %0b",
                         tag, lone_taken, lone_taken_numbers[0], lone_taken_numbers[1], rounds_first, rounds_second,
                         port_hung[0]);
                failures = failures + 1;
                phase_failures = phase_failures + 1;
                watch_a.stop_if(tag);
            end
            hold_triggers = 1'b0;
            #10000;
            generate_on = 1'b0;
            drain(200000);

            // Shorten the cable only once the lanes carry ordered sets
            // alone, because the slots in flight are lost.
            #5000;
            cable_cycles = 8'd0;
            #2000;
            if (restarts[0] != restarts_before[0] || restarts[1] != restarts_before[1]) begin
                $display("FAIL restart reported after RTR rounds with the session kept");
                failures = failures + 1;
            end
        end
    endtask

    // End B's PHY discards every copy of a lone trigger of end A, and end B
    // sends an RTR with the given mask in every slot, its points those of
    // its receiver. End A then sends nothing but RSMs, so its oldest trigger
    // stays and no replay moves its next pointer back, and only the limit
    // of its count or the seventeenth try may take it down. The RTR stream
    // ends with the drop, and the trigger must arrive after the rejoin.
    integer    storm_rtrs;
    integer    storm_waited;
    time       storm_down_at;
    reg [2:0]  storm_mask = 3'b000;
    reg [31:0] storm_data = 32'd0;
    always @(posedge lane_clk)
        storm_data <= {end_b.expect_point, 1'b0, end_b.local_hold, 3'd0, storm_mask};
    task rtr_every_slot;
        input [2:0]      mask;
        input [8*24-1:0] tag;
        output integer   phase_failures;
        begin
            phase_failures = 0;
            $display("link-smoke: %0s, end B sends an RTR with mask %b in every slot while every copy of a trigger is discarded",
                     tag, mask);
            clear_watch;
            restarts_before[0] = restarts[0];
            restarts_before[1] = restarts[1];
            rtr_tries_before = rtr_tries_a;
            timeouts_before = timeouts_a;
            start_lone_trigger(5'd0);
            storm_waited = 0;
            while (lane_ab.fault_count == lone_hits && storm_waited < 2000) begin
                @(posedge lane_clk);
                storm_waited = storm_waited + 1;
            end
            rtr_before = lane_ba.rtr_count;
            storm_mask = mask;
            @(posedge lane_clk);
            force end_b.tx_os_type = SET_RTR;
            force end_b.tx_os_urgent = 1'b1;
            force end_b.tx_os_data = storm_data;
            storm_waited = 0;
            while (!lone_fell && storm_waited < 40000) begin
                @(posedge lane_clk);
                storm_waited = storm_waited + 1;
            end
            release end_b.tx_os_type;
            release end_b.tx_os_urgent;
            release end_b.tx_os_data;
            fault_arm[0] = 1'b0;
            fault_repeat[0] = 1'b0;
            storm_rtrs = lane_ba.rtr_count - rtr_before;
            storm_down_at = lone_down_at;
            judge_hung_drop(storm_down_at);
            $display("link-smoke: end A down %0b at +%0d ns, %0d ns after the last restart of its hung count, %0d tries since the move, %0d RTRs from end B",
                     lone_fell, storm_down_at - lone_first_at, storm_down_at - last_restart_a, trigger_tries_a, storm_rtrs);
            $display("link-smoke: %0d RTRs that rewound end A's unmoved oldest trigger and %0d trigger time-outs, end A's hung drop %0s",
                     rtr_tries_a - rtr_tries_before, timeouts_a - timeouts_before,
                     hung_by_limit ? "at the limit of its count" : hung_by_tries ? "at the seventeenth try without a move" :
                     "outside its rule");
            if (!lone_fell) begin
                $display("FAIL [%0s] end A still up 320 us after end B started its RTR stream", tag);
                failures = failures + 1;
                phase_failures = phase_failures + 1;
                watch_a.stop_if(tag);
            end else if (!hung_by_limit && !hung_by_tries) begin
                $display("FAIL [%0s] end A went down %0d ns after the last restart of its hung count, %0d tries since the move",
                         tag, storm_down_at - last_restart_a, trigger_tries_a);
                failures = failures + 1;
                phase_failures = phase_failures + 1;
                watch_a.stop_if(tag);
            end
            #1000;
            if (port_hung[0] !== 1'b1 || port_up[0] !== 1'b0) begin
                $display("FAIL [%0s] end A does not report the hung port (up %0b, hung %0b)", tag, port_up[0], port_hung[0]);
                failures = failures + 1;
                phase_failures = phase_failures + 1;
                watch_a.stop_if(tag);
            end
            storm_waited = 0;
            while (!end_a.up && storm_waited < 20000) begin
                @(posedge lane_clk);
                storm_waited = storm_waited + 1;
            end
            $display("link-smoke: end A up again %0d ns after it went down", $time - storm_down_at);
            if ($time - storm_down_at < 100000 || $time - storm_down_at > 130000) begin
                $display("FAIL [%0s] end A came back %0d ns after the drop, expected 100 to 130 us", tag,
                         $time - storm_down_at);
                failures = failures + 1;
                phase_failures = phase_failures + 1;
                watch_a.stop_if(tag);
            end
            wait_up(4000);
            storm_waited = 0;
            while (lone_taken == 0 && storm_waited < 2500) begin
                @(posedge lane_clk);
                storm_waited = storm_waited + 1;
            end
            #5000;
            lone_watch = 1'b0;
            $display("link-smoke: trigger taken by end B's core %0d times after the rejoin", lone_taken);
            if (port_hung[0] !== 1'b0 || lone_taken != 1 || lone_taken_wrong != 0) begin
                $display("FAIL [%0s] end B's core took %0d triggers after the rejoin, %0d of them not the lone trigger %0d, hung %0b",
                         tag, lone_taken, lone_taken_wrong, lone_number, port_hung[0]);
                failures = failures + 1;
                phase_failures = phase_failures + 1;
                watch_a.stop_if(tag);
            end
            hold_triggers = 1'b0;
            #20000;
            generate_on = 1'b0;
            drain(200000);
            if (restarts[0] != restarts_before[0] || restarts[1] != restarts_before[1]) begin
                $display("FAIL restart reported after an RTR stream with the session kept");
                failures = failures + 1;
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", run_seed))
            run_seed = 1;
        seed = run_seed;
        $timeformat(-9, 0, " ns", 1);
        random_state = run_seed * 7919;

        // start-up
        $display("link-smoke: reset and start-up");
        #100 core_rst_n = 1'b1;
        lane_rst_n_a = 1'b1;
        lane_rst_n_b = 1'b1;
        wait_up(20000);

        // clean traffic
        $display("link-smoke: clean traffic");
        generate_on = 1'b1;
        #200000;
        generate_on = 1'b0;
        drain(40000);
        if (lane_ab.rtr_count != 0 || lane_ba.rtr_count != 0) begin
            $display("FAIL %0d retransmit requests on a clean lane", lane_ab.rtr_count + lane_ba.rtr_count);
            failures = failures + 1;
        end

        // End B's PHY discards the first copy of a lone trigger from end A
        // and its next four replays, and takes the fifth replay. Each copy
        // costs one trigger time-out, and end A must stay up throughout.
        $display("link-smoke: lone trigger discarded at end B five times, the sixth copy taken");
        restarts_before[0] = restarts[0];
        restarts_before[1] = restarts[1];
        start_lone_trigger(4'd0);
        attempts = 0;
        while (lane_ab.fault_count - lone_hits < 5 && attempts < 7500) begin
            @(posedge lane_clk);
            attempts = attempts + 1;
        end
        fault_arm[0] = 1'b0;
        fault_repeat[0] = 1'b0;
        if ($time < lone_at + 60000)
            #(lone_at + 60000 - $time);
        lone_watch = 1'b0;
        $display("link-smoke: %0d copies discarded, %0d sent, %0d trigger time-outs, %0d taken by end B's core",
                 lane_ab.fault_count - lone_hits, lone_copies, lone_timeouts, lone_taken);
        if (lone_taken != 0 && lone_acked_at != 0)
            $display("link-smoke: taken by end B's core at +%0d ns and acknowledged at +%0d ns",
                     lone_taken_at - lone_first_at, lone_acked_at - lone_first_at);
        $display("link-smoke: stall count at most %0d of %0d, lane A to B took %0d packets, end A's core sent %0d readout packets",
                 lone_stall_most, end_a.STALL_CYCLES, lone_packets, sent[1] - lone_readout);
        if (lane_ab.fault_count - lone_hits != 5 || lone_copies != 6 || lone_foreign != 0) begin
            $display("FAIL [trigger-replays] lone trigger sent %0d times with %0d copies discarded, expected 6 and 5",
                     lone_copies, lane_ab.fault_count - lone_hits);
            failures = failures + 1;
            trigger_replays_failures = trigger_replays_failures + 1;
            watch_a.stop_if("trigger-replays");
        end
        if (lone_fell || lone_hung) begin
            $display("FAIL [trigger-replays] end A went down (%0b) or reported the port hung (%0b) for a lone trigger damaged five times",
                     lone_fell, lone_hung);
            failures = failures + 1;
            trigger_replays_failures = trigger_replays_failures + 1;
            watch_a.stop_if("trigger-replays");
        end
        if (lone_taken != 1 || lone_taken_wrong != 0) begin
            $display("FAIL [trigger-replays] end B's core took %0d triggers, %0d of them not the lone trigger %0d",
                     lone_taken, lone_taken_wrong, lone_number);
            failures = failures + 1;
            trigger_replays_failures = trigger_replays_failures + 1;
            watch_a.stop_if("trigger-replays");
        end
        hold_triggers = 1'b0;
        #10000;
        generate_on = 1'b0;
        drain(200000);

        // End A sends two triggers 0.5 to 2 us apart while its readout fills
        // the lane, and end B's PHY discards the first copy and the first two
        // replays of each. Only the trigger channel's time-outs recover
        // them, and the second trigger was stored after the count started,
        // so end A must stay up while the time-outs go on.
        $display("link-smoke: two triggers discarded at end B three times each, the fourth copies taken");
        clear_watch;
        start_lone_trigger(4'd3);
        pair_first = lone_number;
        pair_gap = 500 + next_random(0) % 1500;
        #(pair_gap);
        send_lone_trigger;
        pair_second = lone_number;
        $display("link-smoke: triggers %0d and %0d sent %0d ns apart by end A's core", pair_first, pair_second,
                 $time - lone_at);
        attempts = 0;
        while (lone_taken < 2 && attempts < 7500) begin
            @(posedge lane_clk);
            attempts = attempts + 1;
        end
        if ($time < lone_at + 60000)
            #(lone_at + 60000 - $time);
        fault_arm[0] = 1'b0;
        fault_repeat[0] = 1'b0;
        fault_copies[0] = 5'd0;
        lone_watch = 1'b0;
        $display("link-smoke: %0d copies discarded, triggers %0d and %0d sent %0d and %0d times, %0d trigger time-outs, %0d taken by end B's core",
                 lane_ab.fault_count - lone_hits, lone_seq, (lone_seq + 1) % 256, trigger_sends[lone_seq],
                 trigger_sends[(lone_seq + 1) % 256], lone_timeouts, lone_taken);
        if (lone_taken != 0)
            $display("link-smoke: last taken by end B's core at +%0d ns, stall count at most %0d of %0d",
                     lone_taken_at - lone_first_at, lone_stall_most, end_a.STALL_CYCLES);
        if (lane_ab.fault_count - lone_hits != 6 || trigger_sends[lone_seq] != 4 ||
            trigger_sends[(lone_seq + 1) % 256] != 4) begin
            $display("FAIL [trigger-pair-replays] %0d copies discarded and the triggers sent %0d and %0d times, expected 6, 4 and 4",
                     lane_ab.fault_count - lone_hits, trigger_sends[lone_seq], trigger_sends[(lone_seq + 1) % 256]);
            failures = failures + 1;
            trigger_pair_failures = trigger_pair_failures + 1;
            watch_a.stop_if("trigger-pair-replays");
        end
        if (lone_fell || lone_hung) begin
            $display("FAIL [trigger-pair-replays] end A went down (%0b) or reported the port hung (%0b) for two triggers damaged three times each",
                     lone_fell, lone_hung);
            failures = failures + 1;
            trigger_pair_failures = trigger_pair_failures + 1;
            watch_a.stop_if("trigger-pair-replays");
        end
        if (lone_taken != 2 || lone_taken_numbers[0] != pair_first || lone_taken_numbers[1] != pair_second) begin
            $display("FAIL [trigger-pair-replays] end B's core took %0d triggers, first %0d and %0d, expected %0d and %0d",
                     lone_taken, lone_taken_numbers[0], lone_taken_numbers[1], pair_first, pair_second);
            failures = failures + 1;
            trigger_pair_failures = trigger_pair_failures + 1;
            watch_a.stop_if("trigger-pair-replays");
        end
        hold_triggers = 1'b0;
        #10000;
        generate_on = 1'b0;
        drain(200000);

        // End A sends rounds of four triggers 3.6 to 4.4 us apart, and end
        // B's PHY discards the first copy and the first two replays of each.
        // Only the trigger channel's time-outs recover them, and a fresh
        // trigger is stored between every two of them. End A must stay up,
        // and a time-out may come before the acknowledgment of the last whole
        // copies but never two. Both lanes are loaded, so end B sends a set
        // after every 8 packets. Each round starts 20 us after the lanes were
        // drained, which puts the acknowledgment of the first trigger's whole
        // copy late in end B's set interval. In rounds under continuous
        // traffic it came about 1 us after the copy, in time even for a count
        // that the three time-outs do not restart.
        for (round = 0; round < ROUNDS; round = round + 1) begin
            $display("link-smoke: round %0d of four triggers discarded at end B three times each", round + 1);
            clear_watch;
            start_lone_trigger(4'd3);
            round_sent[0] = lone_number;
            for (round_trigger = 1; round_trigger < 4; round_trigger = round_trigger + 1) begin
                round_gap = 3600 + next_random(0) % 801;
                #(round_gap);
                send_lone_trigger;
                round_sent[round_trigger] = lone_number;
                $display("link-smoke: trigger %0d sent %0d ns after the one before", lone_number, round_gap);
            end
            attempts = 0;
            while (!(lone_taken >= 4 && end_a.up && end_a.transmit.oldest[0] == end_a.transmit.write[0]) &&
                   attempts < 20000) begin
                @(posedge lane_clk);
                attempts = attempts + 1;
            end
            #1000;
            fault_arm[0] = 1'b0;
            fault_repeat[0] = 1'b0;
            fault_copies[0] = 5'd0;
            lone_watch = 1'b0;
            round_sends_least = 1000;
            for (round_trigger = 0; round_trigger < 4; round_trigger = round_trigger + 1)
                if (trigger_sends[(lone_seq + round_trigger) % 256] < round_sends_least)
                    round_sends_least = trigger_sends[(lone_seq + round_trigger) % 256];
            $display("link-smoke: %0d copies discarded, triggers %0d to %0d sent %0d, %0d, %0d and %0d times, %0d taken by end B's core",
                     lane_ab.fault_count - lone_hits, lone_seq, (lone_seq + 3) % 256, trigger_sends[lone_seq],
                     trigger_sends[(lone_seq + 1) % 256], trigger_sends[(lone_seq + 2) % 256],
                     trigger_sends[(lone_seq + 3) % 256], lone_taken);
            $display("link-smoke: %0d trigger time-outs, %0d of them spare, last taken by end B's core at +%0d ns, stall count at most %0d of %0d",
                     lone_timeouts, lone_spare, lone_taken_at - lone_first_at, lone_stall_most, end_a.STALL_CYCLES);
            $display("link-smoke: first trigger acknowledged at +%0d ns, end B's ordered sets at most %0d lane cycles apart",
                     lone_moved_at - lone_first_at, lone_set_gap_most);
            if (lone_fell || lone_hung) begin
                $display("FAIL [trigger-rounds] end A went down (%0b) at +%0d ns or reported the port hung (%0b) in round %0d",
                         lone_fell, lone_down_at - lone_first_at, lone_hung, round + 1);
                failures = failures + 1;
                trigger_rounds_failures = trigger_rounds_failures + 1;
                watch_a.stop_if("trigger-rounds");
            end
            found = lone_taken == 4;
            for (round_trigger = 0; round_trigger < 4; round_trigger = round_trigger + 1)
                if (lone_taken_numbers[round_trigger] != round_sent[round_trigger])
                    found = 1'b0;
            if (!found) begin
                $display("FAIL [trigger-rounds] end B's core took %0d triggers, first %0d, %0d, %0d and %0d, expected %0d to %0d",
                         lone_taken, lone_taken_numbers[0], lone_taken_numbers[1], lone_taken_numbers[2],
                         lone_taken_numbers[3], round_sent[0], round_sent[3]);
                failures = failures + 1;
                trigger_rounds_failures = trigger_rounds_failures + 1;
                watch_a.stop_if("trigger-rounds");
            end
            if (lane_ab.fault_count - lone_hits != 12 || round_sends_least < 4 || lone_timeouts - lone_spare < 3 ||
                lone_spare > 1) begin
                $display("FAIL [trigger-rounds] %0d copies discarded, %0d time-outs of which %0d spare, expected 12, at least 3 and at most 1",
                         lane_ab.fault_count - lone_hits, lone_timeouts, lone_spare);
                failures = failures + 1;
                trigger_rounds_failures = trigger_rounds_failures + 1;
                watch_a.stop_if("trigger-rounds");
            end
            hold_triggers = 1'b0;
            #10000;
            generate_on = 1'b0;
            drain(200000);
        end

        // End B's PHY discards the first fifteen copies of a lone trigger
        // from end A, the most that the hung rule must ride out, and takes
        // the sixteenth. End A must stay up.
        $display("link-smoke: lone trigger discarded at end B fifteen times, the sixteenth copy taken");
        clear_watch;
        start_lone_trigger(4'd15);
        attempts = 0;
        while (!(lone_taken != 0 && end_a.transmit.oldest[0] == end_a.transmit.write[0]) && attempts < 25000) begin
            @(posedge lane_clk);
            attempts = attempts + 1;
        end
        #1000;
        fault_arm[0] = 1'b0;
        fault_repeat[0] = 1'b0;
        fault_copies[0] = 5'd0;
        lone_watch = 1'b0;
        $display("link-smoke: %0d copies discarded, %0d sent, %0d trigger time-outs of which %0d spare, %0d taken by end B's core",
                 lane_ab.fault_count - lone_hits, lone_copies, lone_timeouts, lone_spare, lone_taken);
        if (lone_taken != 0 && lone_acked_at != 0)
            $display("link-smoke: taken by end B's core at +%0d ns and acknowledged at +%0d ns, stall count at most %0d of %0d",
                     lone_taken_at - lone_first_at, lone_acked_at - lone_first_at, lone_stall_most, end_a.STALL_CYCLES);
        if (lane_ab.fault_count - lone_hits != 15 || lone_copies != lone_timeouts + 1 || lone_spare > 1 ||
            lone_foreign != 0) begin
            $display("FAIL [trigger-fifteen-copies] lone trigger sent %0d times after %0d time-outs, %0d spare, with %0d copies discarded, expected 15",
                     lone_copies, lone_timeouts, lone_spare, lane_ab.fault_count - lone_hits);
            failures = failures + 1;
            trigger_fifteen_failures = trigger_fifteen_failures + 1;
            watch_a.stop_if("trigger-fifteen-copies");
        end
        if (lone_fell || lone_hung) begin
            $display("FAIL [trigger-fifteen-copies] end A went down (%0b) at +%0d ns or reported the port hung (%0b) for a lone trigger damaged fifteen times",
                     lone_fell, lone_down_at - lone_first_at, lone_hung);
            failures = failures + 1;
            trigger_fifteen_failures = trigger_fifteen_failures + 1;
            watch_a.stop_if("trigger-fifteen-copies");
        end
        if (lone_taken != 1 || lone_taken_wrong != 0) begin
            $display("FAIL [trigger-fifteen-copies] end B's core took %0d triggers, %0d of them not the lone trigger %0d",
                     lone_taken, lone_taken_wrong, lone_number);
            failures = failures + 1;
            trigger_fifteen_failures = trigger_fifteen_failures + 1;
            watch_a.stop_if("trigger-fifteen-copies");
        end
        hold_triggers = 1'b0;
        #10000;
        generate_on = 1'b0;
        drain(200000);

        // RTR rounds: twelve damaged copies, then five with 704 ns of cable
        // each way, fifteen without and with the cable, and the limit of
        // sixteen kept and seventeen dropped.
        rtr_rounds(5'd12, 8'd0, "rtr-rounds", rtr_phase_failures);
        rtr_rounds_failures = rtr_rounds_failures + rtr_phase_failures;
        rtr_rounds(5'd5, CABLE_CYCLES, "rtr-rounds-cable", rtr_phase_failures);
        rtr_cable_failures = rtr_cable_failures + rtr_phase_failures;
        rtr_rounds(5'd15, 8'd0, "rtr-fifteen-copies", rtr_phase_failures);
        rtr_fifteen_failures = rtr_fifteen_failures + rtr_phase_failures;
        rtr_rounds(5'd15, CABLE_CYCLES, "rtr-fifteen-copies", rtr_phase_failures);
        rtr_fifteen_failures = rtr_fifteen_failures + rtr_phase_failures;
        rtr_rounds(5'd16, 8'd0, "rtr-tries", rtr_phase_failures);
        rtr_tries_failures = rtr_tries_failures + rtr_phase_failures;
        rtr_rounds(5'd17, 8'd0, "rtr-tries", rtr_phase_failures);
        rtr_tries_failures = rtr_tries_failures + rtr_phase_failures;

        // RTRs in every slot, naming the trigger channel and then the
        // readout channel alone
        rtr_every_slot(3'b001, "rtr-every-slot", rtr_phase_failures);
        rtr_every_slot_failures = rtr_every_slot_failures + rtr_phase_failures;
        rtr_every_slot(3'b010, "rtr-every-slot", rtr_phase_failures);
        rtr_every_slot_failures = rtr_every_slot_failures + rtr_phase_failures;

        // End B's PHY discards every copy of a lone trigger from end A and
        // takes everything else. End A must go down at its seventeenth
        // trigger time-out without a move, report the hung port, come back
        // after the hold-off and then deliver the trigger once.
        $display("link-smoke: lone trigger discarded at end B on every copy");
        start_lone_trigger(4'd0);
        attempts = 0;
        while (end_a.up && attempts < 25000) begin
            @(posedge lane_clk);
            attempts = attempts + 1;
        end
        down_at = $time;
        fault_arm[0] = 1'b0;
        fault_repeat[0] = 1'b0;
        $display("link-smoke: end A down %0b at +%0d ns after %0d trigger time-outs without a move and %0d copies",
                 !end_a.up, down_at - lone_first_at, trigger_tries_a, lone_copies);
        if (trigger_tries_a >= STALL_TRIES)
            $display("link-smoke: seventeenth trigger time-out at +%0d ns, %0d ns before the drop",
                     last_try_a - lone_first_at, down_at - last_try_a);
        if (end_a.up) begin
            $display("FAIL [trigger-tries] end A still up 200 us after a lone trigger that end B never receives");
            failures = failures + 1;
            trigger_tries_failures = trigger_tries_failures + 1;
            watch_a.stop_if("trigger-tries");
        end else if (trigger_tries_a != STALL_TRIES || down_at - last_try_a > 28 * 8) begin
            $display("FAIL [trigger-tries] end A went down after %0d trigger time-outs without a move, not within a slot of the seventeenth",
                     trigger_tries_a);
            failures = failures + 1;
            trigger_tries_failures = trigger_tries_failures + 1;
            watch_a.stop_if("trigger-tries");
        end
        #1000;
        if (port_hung[0] !== 1'b1 || port_up[0] !== 1'b0) begin
            $display("FAIL [trigger-tries] end A does not report the hung port (up %0b, hung %0b)", port_up[0], port_hung[0]);
            failures = failures + 1;
            trigger_tries_failures = trigger_tries_failures + 1;
            watch_a.stop_if("trigger-tries");
        end
        attempts = 0;
        while (!end_a.up && attempts < 20000) begin
            @(posedge lane_clk);
            attempts = attempts + 1;
        end
        lone_up_at = $time;
        $display("link-smoke: end A up again %0d ns after it went down", $time - down_at);
        if ($time - down_at < 100000 || $time - down_at > 130000) begin
            $display("FAIL [trigger-tries] end A came back %0d ns after the drop, expected 100 to 130 us", $time - down_at);
            failures = failures + 1;
            trigger_tries_failures = trigger_tries_failures + 1;
            watch_a.stop_if("trigger-tries");
        end
        wait_up(4000);
        attempts = 0;
        while (lone_taken == 0 && attempts < 2500) begin
            @(posedge lane_clk);
            attempts = attempts + 1;
        end
        #5000;
        lone_watch = 1'b0;
        $display("link-smoke: trigger taken by end B's core %0d times, %0d copies sent in all",
                 lone_taken, lone_copies);
        if (lone_taken != 0)
            $display("link-smoke: first taken %0d ns after end A came up", lone_taken_at - lone_up_at);
        if (port_hung[0] !== 1'b0 || lone_taken != 1 || lone_taken_wrong != 0) begin
            $display("FAIL [trigger-tries] end B's core took %0d triggers after the rejoin, %0d of them not the lone trigger %0d, hung %0b",
                     lone_taken, lone_taken_wrong, lone_number, port_hung[0]);
            failures = failures + 1;
            trigger_tries_failures = trigger_tries_failures + 1;
            watch_a.stop_if("trigger-tries");
        end
        hold_triggers = 1'b0;
        #20000;
        generate_on = 1'b0;
        drain(200000);

        // End B's PHY discards every trigger copy from end A while end A's
        // core sends a new trigger every 3.5 to 4.5 us, so end B takes no
        // trigger and asks for none while the other channels go on. End A
        // must go down at its seventeenth trigger time-out without a move
        // although fresh triggers follow, report the hung port, come back
        // after the hold-off and then deliver every trigger once and in order.
        $display("link-smoke: every trigger copy discarded at end B while end A sends one every 3.5 to 4.5 us");
        clear_watch;
        lone_quiet = 1'b1;
        rtr_before = lane_ba.rtr_count;
        start_lone_trigger(4'd0);
        silent_sent = 1;
        silent_numbers[0] = lone_number;
        while (end_a.up && $time < lone_at + 200000 && silent_sent < 64) begin
            round_gap = 3500 + next_random(0) % 1001;
            #(round_gap);
            if (end_a.up) begin
                send_lone_trigger;
                silent_numbers[silent_sent] = lone_number;
                silent_sent = silent_sent + 1;
            end
        end
        fault_arm[0] = 1'b0;
        fault_repeat[0] = 1'b0;
        down_at = lone_down_at;
        judge_hung_drop(down_at);
        $display("link-smoke: end A down %0b at +%0d ns after %0d trigger time-outs without a move, %0d triggers sent and %0d copies, %0d RTRs from end B",
                 lone_fell, down_at - lone_first_at, trigger_tries_a, silent_sent, lone_copies,
                 lane_ba.rtr_count - rtr_before);
        if (lane_ba.rtr_count != rtr_before || lone_taken != 0) begin
            $display("FAIL end B sent %0d RTRs and its core took %0d triggers while every trigger copy was discarded",
                     lane_ba.rtr_count - rtr_before, lone_taken);
            failures = failures + 1;
        end
        if (trigger_tries_a >= STALL_TRIES)
            $display("link-smoke: seventeenth trigger time-out at +%0d ns, %0d ns before the drop",
                     last_try_a - lone_first_at, down_at - last_try_a);
        #1000;
        if (!lone_fell) begin
            $display("FAIL [silent-far-end] end A still up 200 us after end B stopped taking triggers");
            failures = failures + 1;
            silent_failures = silent_failures + 1;
            watch_a.stop_if("silent-far-end");
        end else if (!hung_by_tries) begin
            $display("FAIL [silent-far-end] end A went down after %0d trigger time-outs without a move, not within a slot of the seventeenth",
                     trigger_tries_a);
            failures = failures + 1;
            silent_failures = silent_failures + 1;
            watch_a.stop_if("silent-far-end");
        end
        if (port_hung[0] !== 1'b1 || port_up[0] !== 1'b0) begin
            $display("FAIL [silent-far-end] end A does not report the hung port (up %0b, hung %0b)", port_up[0], port_hung[0]);
            failures = failures + 1;
            silent_failures = silent_failures + 1;
            watch_a.stop_if("silent-far-end");
        end
        attempts = 0;
        while (!end_a.up && attempts < 20000) begin
            @(posedge lane_clk);
            attempts = attempts + 1;
        end
        lone_up_at = $time;
        $display("link-smoke: end A up again %0d ns after it went down", $time - down_at);
        if ($time - down_at < 100000 || $time - down_at > 130000) begin
            $display("FAIL [silent-far-end] end A came back %0d ns after the drop, expected 100 to 130 us", $time - down_at);
            failures = failures + 1;
            silent_failures = silent_failures + 1;
            watch_a.stop_if("silent-far-end");
        end
        wait_up(4000);
        attempts = 0;
        while (lone_taken < silent_sent && attempts < 5000) begin
            @(posedge lane_clk);
            attempts = attempts + 1;
        end
        #5000;
        lone_watch = 1'b0;
        lone_quiet = 1'b0;
        found = lone_taken == silent_sent;
        for (round_trigger = 0; round_trigger < silent_sent; round_trigger = round_trigger + 1)
            if (lone_taken_numbers[round_trigger] != silent_numbers[round_trigger])
                found = 1'b0;
        $display("link-smoke: end B's core took %0d of %0d triggers after the rejoin, the last %0d ns after end A came up",
                 lone_taken, silent_sent, lone_taken_at - lone_up_at);
        if (!found || port_hung[0] !== 1'b0) begin
            $display("FAIL [silent-far-end] end B's core took %0d of %0d triggers, in order %0b, hung %0b",
                     lone_taken, silent_sent, found, port_hung[0]);
            failures = failures + 1;
            silent_failures = silent_failures + 1;
            watch_a.stop_if("silent-far-end");
        end
        hold_triggers = 1'b0;
        #20000;
        generate_on = 1'b0;
        drain(200000);
        if (restarts[0] != restarts_before[0] || restarts[1] != restarts_before[1]) begin
            $display("FAIL restart reported after a lone trigger damaged or lost with the session kept");
            failures = failures + 1;
        end

        // End B's core stops taking slow-control packets while end A sends a
        // long slow-control stream beside readout and triggers that take
        // about two thirds of the lane. End B must hold end A through D3 bit
        // 6 before its region fills, so it refuses nothing and sends no RTR,
        // and its core takes the stream again 60 us after the hold was set.
        $display("link-smoke: end B holds end A's slow-control stream while its core takes none");
        refused_before = refused_count;
        rtr_before = lane_ba.rtr_count;
        control_before = sent[2];
        control_failures_before = stream_failures[2];
        control_fill_most = 0;
        control_fill_at_hold = -1;
        control_after_hold_most = 0;
        local_hold_rises = 0;
        peer_hold_cycles = 0;
        hold_late = 0;
        held_stores = 0;
        hold_phase_down = 1'b0;
        hold_watch = 1'b1;
        block_slow_control = 1'b1;
        slow_readout = 1'b1;
        generate_on = 1'b1;
        attempts = 0;
        while (!end_b.local_hold && attempts < 4000) begin
            #100;
            attempts = attempts + 1;
        end
        $display("link-smoke: end B's hold set after %0d slow-control packets sent, region at %0d",
                 sent[2] - control_before, control_fill_at_hold);
        #60000;
        block_slow_control = 1'b0;
        resume_at = $time;
        attempts = 0;
        while ((sent[2] - control_before < 400 || $time < resume_at + 20000) && attempts < 8000) begin
            #100;
            attempts = attempts + 1;
        end
        generate_on = 1'b0;
        drain(200000);
        hold_watch = 1'b0;
        slow_readout = 1'b0;
        $display("link-smoke: %0d slow-control packets sent, region at most %0d of %0d, %0d taken after the hold was set, %0d cycles of peer hold at end A",
                 sent[2] - control_before, control_fill_most, REGION_SIZE, control_after_hold_most, peer_hold_cycles);
        $display("link-smoke: %0d refused, %0d RTRs from end B, %0d stores of end A while held, %0d cycles above %0d packets without the hold",
                 refused_count - refused_before, lane_ba.rtr_count - rtr_before, held_stores, hold_late, HOLD_LIMIT - 1);
        if (local_hold_rises == 0 || peer_hold_cycles == 0 || sent[2] - control_before < 400) begin
            $display("FAIL [slow-control-hold] hold set %0d times at end B and seen for %0d cycles at end A with %0d packets sent",
                     local_hold_rises, peer_hold_cycles, sent[2] - control_before);
            failures = failures + 1;
            control_hold_failures = control_hold_failures + 1;
            watch_a.stop_if("slow-control-hold");
        end
        if (refused_count != refused_before || lane_ba.rtr_count != rtr_before) begin
            $display("FAIL [slow-control-hold] end B refused %0d slow-control packets and sent %0d RTRs on a clean lane",
                     refused_count - refused_before, lane_ba.rtr_count - rtr_before);
            failures = failures + 1;
            control_hold_failures = control_hold_failures + 1;
            watch_a.stop_if("slow-control-hold");
        end
        if (hold_late != 0 || control_fill_most >= REGION_SIZE) begin
            $display("FAIL [slow-control-hold] end B's region held %0d packets or more without the hold from %0t, at most %0d",
                     HOLD_LIMIT, hold_late_first, control_fill_most);
            failures = failures + 1;
            control_hold_failures = control_hold_failures + 1;
            watch_a.stop_if("slow-control-hold");
        end
        if (held_stores != 0) begin
            $display("FAIL [slow-control-hold] end A stored %0d slow-control packets while held, first at %0t",
                     held_stores, held_store_first);
            failures = failures + 1;
            control_hold_failures = control_hold_failures + 1;
            watch_a.stop_if("slow-control-hold");
        end
        if (hold_phase_down) begin
            $display("FAIL [slow-control-hold] a link went down while end B held end A");
            failures = failures + 1;
            control_hold_failures = control_hold_failures + 1;
            watch_a.stop_if("slow-control-hold");
        end
        if (received[2] != sent[2] || stream_failures[2] != control_failures_before) begin
            $display("FAIL [slow-control-hold] end B's core took %0d of %0d slow-control packets, %0d out of order",
                     received[2], sent[2], stream_failures[2] - control_failures_before);
            failures = failures + 1;
            control_hold_failures = control_hold_failures + 1;
            watch_a.stop_if("slow-control-hold");
        end

        // bit errors
        $display("link-smoke: traffic with 2%% of slots corrupted");
        error_rate = 10'd20;
        generate_on = 1'b1;
        #400000;
        generate_on = 1'b0;
        drain(100000);
        error_rate = 10'd0;

        // packets lost without a discarded slot
        $display("link-smoke: traffic with 2%% of packets lost unseen");
        loss_rate = 10'd20;
        generate_on = 1'b1;
        #300000;
        generate_on = 1'b0;
        drain(100000);
        loss_rate = 10'd0;
        $display("link-smoke: %0d and %0d packets lost unseen", lane_ab.lost_count, lane_ba.lost_count);
        if (lane_ab.lost_count == 0 || lane_ba.lost_count == 0) begin
            $display("FAIL no packet was lost unseen");
            failures = failures + 1;
        end

        // Pause end A's readout stream meanwhile, so slow-control packets get
        // the lane at full load. Hold end A's peer_hold low, as in a far end
        // that ignores the hold flag, because end B's hold would otherwise
        // stop end A before the queue fills.
        $display("link-smoke: end B stops taking slow-control packets until its queue is full and 20 us more");
        force end_a.peer_hold = 1'b0;
        generate_on = 1'b1;
        hold_slow_control = 1'b1;
        #80000;
        wait_queue_full(400000);
        if (end_b.core_rx_valid[2] !== 1'b1 || end_b.channel[2].plain.receive_queue.wr_ready !== 1'b0) begin
            $display("FAIL end B's slow-control receive queue did not fill");
            failures = failures + 1;
        end
        refused_before = refused_count;
        #20000;
        hold_slow_control = 1'b0;
        #50000;
        generate_on = 1'b0;
        drain(100000);
        release end_a.peer_hold;
        $display("link-smoke: %0d slow-control packets refused at a full queue", refused_count);
        if (refused_count == 0) begin
            $display("FAIL no packet was refused at a full queue");
            failures = failures + 1;
        end

        // End A sends slow-control packets one at a time into end B's full
        // queue and stops after the first one refused. Only the time-out of
        // that channel can replay it, because no later packet shows a gap.
        // End A's readout and triggers fill about two thirds of the lane
        // meanwhile, so readout keeps being acknowledged but leaves slots for
        // slow control. End
        // B sends no readout, so its block ACKs never wait behind a window of
        // readout packets and end A's readout never stalls. End A ignores the
        // hold flag here, so end B's queue fills.
        $display("link-smoke: last slow-control packet refused while readout traffic flows");
        force end_a.peer_hold = 1'b0;
        slow_control_offset = slow_control_accepted - sent[2];
        refused_before = refused_count;
        block_slow_control = 1'b1;
        single_slow_control = 1'b1;
        generate_on = 1'b1;
        wait (last_slow_control);
        refuse_wait = 0;
        while (refused_count == refused_before && refuse_wait < 500) begin
            #100;
            refuse_wait = refuse_wait + 1;
        end
        if (refused_count == refused_before) begin
            $display("FAIL the last slow-control packet was not refused within 50 us");
            failures = failures + 1;
        end
        #2000 block_slow_control = 1'b0;
        readout_before = sent[1];
        #30000;
        $display("link-smoke: %0d slow-control packets refused, readout %0d packets sent meanwhile",
                 refused_count - refused_before, sent[1] - readout_before);
        if (sent[1] - readout_before < 20) begin
            $display("FAIL readout traffic stopped while the slow-control packet waited");
            failures = failures + 1;
        end
        if (received[2] != sent[2]) begin
            $display("FAIL refused slow-control packet %0d not replayed within 30 us while readout flows",
                     received[2]);
            failures = failures + 1;
        end
        generate_on = 1'b0;
        single_slow_control = 1'b0;
        last_slow_control = 1'b0;
        drain(100000);
        release end_a.peer_hold;

        // A readout packet is discarded with rx_error and a trigger follows
        // in the next slot. End B must take the trigger before any RSM.
        $display("link-smoke: damaged readout slot with a trigger in the next slot");
        clear_watch;
        generate_on = 1'b1;
        inject(0, 1'b0, 1'b0, 8'd1, 2'd1, 400000);
        trigger_seq = lane_ab.fault_taken_pkt[71:64];
        rsm_before = rsm_at_b;
        #2000;
        $display("link-smoke: trigger %0d behind the damaged slot taken after %0d of %0d RSMs", trigger_seq,
                 trigger_rsm[trigger_seq] - rsm_before, rsm_at_b - rsm_before);
        if (trigger_rsm[trigger_seq] != rsm_before) begin
            $display("FAIL trigger %0d behind the damaged readout slot not taken before the RSM", trigger_seq);
            failures = failures + 1;
        end
        generate_on = 1'b0;
        drain(100000);

        // A readout packet is lost unseen, the next readout packet shows the
        // gap and a trigger follows it, so the RTR names that trigger while
        // it is on the lane. End A must not send the trigger a second time.
        $display("link-smoke: readout gap with a trigger behind, RTR formed before the trigger arrives");
        generate_on = 1'b1;
        attempts = 0;
        found = 0;
        while (!found && attempts < 200) begin
            if (attempts != 0)
                #5000;
            inject(0, 1'b1, 1'b0, 8'd1, 2'd2, 400000);
            clear_watch;
            repeat (4 * 28) @(posedge lane_clk);
            attempts = attempts + 1;

            // A trigger that end B sends goes ahead of its RTR, which then
            // names a later trigger, so such an attempt is tried again.
            found = lane_ab.follow_valid && lane_ab.follow_pkt[75:72] == 4'd0 &&
                    first_rtr_point == lane_ab.follow_pkt[71:64];
        end
        trigger_seq = lane_ab.follow_pkt[71:64];
        #6000;
        $display("link-smoke: after %0d losses, trigger %0d sent %0d times, first RTR names trigger %0d, mask %0d",
                 attempts, trigger_seq, trigger_sends[trigger_seq], first_rtr_point, first_rtr_mask);
        if (!found) begin
            $display("FAIL no RTR named a trigger on the lane in %0d attempts", attempts);
            failures = failures + 1;
        end else if (trigger_sends[trigger_seq] != 1 || trigger_rsm[trigger_seq] < 0) begin
            $display("FAIL trigger %0d taken by end B was sent %0d times", trigger_seq, trigger_sends[trigger_seq]);
            failures = failures + 1;
        end
        generate_on = 1'b0;
        drain(100000);

        // The TRM of a readout transfer is lost unseen, so the EOB behind it
        // shows the gap while end A waits for the block's ACK and sends
        // triggers and slow control. Repeat until end B has taken both
        // while its readout channel dropped.
        $display("link-smoke: readout packets lost unseen with triggers and slow control behind");
        generate_on = 1'b1;
        clear_watch;
        attempts = 0;
        while ((taken_while_dropping[0] == 0 || taken_while_dropping[2] == 0) && attempts < 100) begin
            inject(0, 1'b1, 1'b0, 8'd1, 2'd3, 400000);
            #5000;
            attempts = attempts + 1;
        end
        $display("link-smoke: %0d losses, %0d triggers and %0d slow-control packets taken while dropping",
                 attempts, taken_while_dropping[0], taken_while_dropping[2]);
        if (taken_while_dropping[0] == 0 || taken_while_dropping[2] == 0) begin
            $display("FAIL end B took no trigger or no slow-control packet while its readout channel dropped");
            failures = failures + 1;
        end
        generate_on = 1'b0;
        drain(100000);

        // Lose the RSM that answers a readout gap. End B repeats its RTR and
        // keeps taking triggers meanwhile.
        $display("link-smoke: readout gap and the RSM that answers it damaged");
        generate_on = 1'b1;
        clear_watch;
        rtr_before = lane_ba.rtr_count;
        inject(0, 1'b1, 1'b0, 8'd1, 2'd2, 400000);
        inject(0, 1'b0, 1'b1, 8'h96, 2'd0, 400000);
        rsm_before = rsm_at_b;
        #12000;
        $display("link-smoke: %0d RTRs, %0d RSMs after the damaged one, %0d triggers taken while dropping",
                 lane_ba.rtr_count - rtr_before, rsm_at_b - rsm_before, taken_while_dropping[0]);
        if (lane_ba.rtr_count - rtr_before < 2 || rsm_at_b == rsm_before) begin
            $display("FAIL the RTR was not repeated or not answered after the damaged RSM");
            failures = failures + 1;
        end
        if (taken_while_dropping[0] == 0) begin
            $display("FAIL no trigger taken while end B waited for the lost RSM");
            failures = failures + 1;
        end
        generate_on = 1'b0;
        drain(100000);

        // A damaged IDL names no channel and must not start an RTR.
        $display("link-smoke: damaged IDL");
        generate_on = 1'b1;
        #5000;
        rtr_before = lane_ab.rtr_count;
        inject(1, 1'b0, 1'b1, 8'h3C, 2'd0, 400000);
        #10000;
        generate_on = 1'b0;
        drain(100000);
        $display("link-smoke: %0d RTRs from end A after the damaged IDL", lane_ab.rtr_count - rtr_before);
        if (lane_ab.rtr_count != rtr_before) begin
            $display("FAIL end A sent an RTR for a damaged IDL");
            failures = failures + 1;
        end

        // End B's slow-control queue is filled with end A's readout paused,
        // then stays full while readout TRMs are lost. Refused packets come
        // back through their own gap or time-out. End A ignores the hold flag
        // here, so the queue fills.
        $display("link-smoke: full slow-control queue while the readout channel drops");
        force end_a.peer_hold = 1'b0;
        clear_watch;
        generate_on = 1'b1;
        hold_slow_control = 1'b1;
        #80000;
        wait_queue_full(400000);
        if (end_b.channel[2].plain.receive_queue.wr_ready !== 1'b0) begin
            $display("FAIL end B's slow-control receive queue did not fill");
            failures = failures + 1;
        end
        block_slow_control = 1'b1;
        hold_slow_control = 1'b0;
        attempts = 0;
        while ((refused_while_dropping == 0 || taken_while_dropping[0] == 0) && attempts < 100) begin
            inject(0, 1'b1, 1'b0, 8'd1, 2'd3, 400000);
            #5000;
            attempts = attempts + 1;
        end
        block_slow_control = 1'b0;
        $display("link-smoke: %0d losses, %0d slow-control packets refused and %0d triggers taken while dropping",
                 attempts, refused_while_dropping, taken_while_dropping[0]);
        if (refused_while_dropping == 0 || taken_while_dropping[0] == 0) begin
            $display("FAIL no slow-control refusal or no trigger taken while the readout channel dropped");
            failures = failures + 1;
        end
        #20000;
        generate_on = 1'b0;
        drain(100000);
        release end_a.peer_hold;

        // End B's core stops taking packets while its lane stays up, so it
        // refuses triggers and sends RTRs for the gaps behind them. End A
        // must take the link down by its hung rule, keep it down for 100 us
        // and rejoin with the session kept.
        $display("link-smoke: end B's core stops taking packets");
        restarts_before[0] = restarts[0];
        restarts_before[1] = restarts[1];
        generate_on = 1'b1;
        #20000;
        hang_b = 1'b1;
        hung_ack_longest = 0;
        first_refusal_b = 0;
        hung_ack_watch = 1'b1;
        rtr_tries_before = rtr_tries_a;
        timeouts_before = timeouts_a;
        attempts = 0;
        while (end_a.up && attempts < 40000) begin
            @(posedge lane_clk);
            attempts = attempts + 1;
        end
        if (end_a.up) begin
            $display("FAIL [hung-limit] end A still up 320 us after end B stopped taking packets");
            failures = failures + 1;
            hung_limit_failures = hung_limit_failures + 1;
            watch_a.stop_if("hung-limit");
        end
        down_at = $time;
        hung_ack_watch = 1'b0;
        judge_hung_drop(down_at);
        $display("link-smoke: end A down %0d ns after its oldest trigger last moved, %0d ns after the last restart of its hung count and %0d ns after end B refused its first trigger, %0d tries since the move, hung %0b",
                 down_at - oldest_moved_a, down_at - last_restart_a, down_at - first_refusal_b, trigger_tries_a,
                 port_hung[0]);
        $display("link-smoke: %0d RTRs that rewound end A's unmoved oldest trigger and %0d trigger time-outs since end B stopped",
                 rtr_tries_a - rtr_tries_before, timeouts_a - timeouts_before);
        $display("link-smoke: end A's hung drop %0s", hung_by_limit ? "at the limit of its count" :
                 hung_by_tries ? "at the seventeenth try without a move" : "outside its rule");
        $display("link-smoke: end B's oldest trigger waited at most %0d lane cycles while end A was up",
                 hung_ack_longest);
        if (hung_ack_longest >= ACK_WAIT_LIMIT) begin
            $display("FAIL [hung-ack] end B's oldest trigger waited %0d lane cycles for end A's acknowledgment",
                     hung_ack_longest);
            failures = failures + 1;
            hung_ack_failures = hung_ack_failures + 1;
            watch_a.stop_if("hung-ack");
        end
        if (!end_a.up && !hung_by_limit && !hung_by_tries) begin
            $display("FAIL [hung-limit] end A went down %0d ns after the last restart of its hung count, %0d tries since the move",
                     down_at - last_restart_a, trigger_tries_a);
            failures = failures + 1;
            hung_limit_failures = hung_limit_failures + 1;
            watch_a.stop_if("hung-limit");
        end
        #1000;
        if (port_hung[0] !== 1'b1 || port_up[0] !== 1'b0) begin
            $display("FAIL [hung-report] end A does not report the hung port (up %0b, hung %0b)", port_up[0], port_hung[0]);
            failures = failures + 1;
            hung_report_failures = hung_report_failures + 1;
        end
        #30000 hang_b = 1'b0;
        wait (end_a.up);
        $display("link-smoke: end A up again %0d ns after it went down", $time - down_at);
        if ($time - down_at < 100000 || $time - down_at > 130000) begin
            $display("FAIL end A came back %0d ns after the hung drop, expected 100 to 130 us", $time - down_at);
            failures = failures + 1;
        end
        wait_up(4000);
        #100;
        if (port_hung[0] !== 1'b0) begin
            $display("FAIL end A still reports the hung port after it came up");
            failures = failures + 1;
        end
        #20000;
        generate_on = 1'b0;
        drain(200000);

        // A drop from the core does the same.
        $display("link-smoke: end A's core drops the port");
        generate_on = 1'b1;
        #20000;
        @(posedge core_clk) port_drop[0] <= 1'b1;
        @(posedge core_clk) port_drop[0] <= 1'b0;
        down_at = $time;
        #2000;
        if (port_up[0] !== 1'b0 || port_hung[0] !== 1'b1) begin
            $display("FAIL end A did not go down on the core's drop (up %0b, hung %0b)", port_up[0], port_hung[0]);
            failures = failures + 1;
        end
        wait (end_a.up);
        $display("link-smoke: end A up again %0d ns after the core's drop", $time - down_at);
        if ($time - down_at < 100000 || $time - down_at > 130000) begin
            $display("FAIL end A came back %0d ns after the core's drop, expected 100 to 130 us", $time - down_at);
            failures = failures + 1;
        end
        wait_up(4000);
        #20000;
        generate_on = 1'b0;
        drain(200000);
        if (restarts[0] != restarts_before[0] || restarts[1] != restarts_before[1]) begin
            $display("FAIL restart reported after a hung drop with the session kept");
            failures = failures + 1;
        end

        // lane loss with the session kept
        $display("link-smoke: lane A to B lost for 20 us in mid-traffic");
        generate_on = 1'b1;
        #50000 down_ab = 1'b1;
        #20000 down_ab = 1'b0;
        #100000;
        generate_on = 1'b0;
        drain(100000);
        if (restarts[0] != 0 || restarts[1] != 0) begin
            $display("FAIL restart reported after a lane loss with the session kept");
            failures = failures + 1;
        end

        // Restart end B. Its own core sees the session end while the port is
        // up and the new session at the rejoin, end A only the rejoin.
        $display("link-smoke: end B restarts with a new session");
        lane_rst_n_b = 1'b0;
        #1000 lane_rst_n_b = 1'b1;
        wait_up(40000);
        #2000;
        if (restarts[0] != 1 || restarts[1] != 2) begin
            $display("FAIL ends A and B reported %0d and %0d restarts, expected 1 and 2", restarts[0], restarts[1]);
            failures = failures + 1;
        end
        for (index = 0; index < 6; index = index + 1)
            received[index] = sent[index];
        generate_on = 1'b1;
        #100000;
        generate_on = 1'b0;
        drain(100000);

        // restart of end B under traffic
        $display("link-smoke: end B restarts in mid-traffic");
        generate_on = 1'b1;
        #30000;
        restart_phase = 1'b1;
        lane_rst_n_b = 1'b0;
        #1000 lane_rst_n_b = 1'b1;
        since_block_end[1] = 0;
        for (index = 0; index < 3; index = index + 1)
            resync[index] = 1'b1;
        wait_up(40000);
        restart_phase = 1'b0;
        #60000;
        generate_on = 1'b0;
        drain(100000);
        $display("link-smoke: %0d packets lost with the restart", skipped);
        if (restarts[0] != 2 || restarts[1] != 4) begin
            $display("FAIL ends A and B reported %0d and %0d restarts, expected 2 and 4", restarts[0], restarts[1]);
            failures = failures + 1;
        end

        // Reset end A's lane side alone under traffic. Its core keeps the
        // transfers of the old session, so both ends report the rejoin and
        // end A also the end of its session.
        $display("link-smoke: end A's lane side resets in mid-traffic");
        restarts_before[0] = restarts[0];
        restarts_before[1] = restarts[1];
        generate_on = 1'b1;
        #30000;
        reset_a_phase = 1'b1;
        lane_rst_n_a = 1'b0;
        #1000 lane_rst_n_a = 1'b1;
        since_block_end[0] = 0;
        for (index = 3; index < 6; index = index + 1)
            resync[index] = 1'b1;
        wait_up(40000);
        reset_a_phase = 1'b0;
        #60000;
        generate_on = 1'b0;
        drain(100000);
        $display("link-smoke: %0d packets lost with the restarts, restarts %0d and %0d", skipped,
                 restarts[0] - restarts_before[0], restarts[1] - restarts_before[1]);
        if (restarts[0] - restarts_before[0] != 2 || restarts[1] - restarts_before[1] != 1) begin
            $display("FAIL lane reset of end A: restarts %0d at end A and %0d at end B, expected 2 and 1",
                     restarts[0] - restarts_before[0], restarts[1] - restarts_before[1]);
            failures = failures + 1;
        end

        // block round trip against the rates chapter
        $display("link-smoke: EOB delivered to ACK shown, least %0d lane cycles over %0d blocks (table %0d)",
                 eob_to_ack_least, eob_to_ack_count, EOB_TO_ACK);
        $display("link-smoke: ACK delivered to next readout packet shown, least %0d lane cycles over %0d blocks (table %0d)",
                 ack_to_readout_least, ack_to_readout_count, ACK_TO_READOUT);
        if (eob_to_ack_least != EOB_TO_ACK || ack_to_readout_least != ACK_TO_READOUT) begin
            $display("FAIL [r40-round-trip] link layer cycles of the block round trip differ from the rates chapter");
            failures = failures + 1;
        end

        // transmit watches
        $display("link-smoke: %0d and %0d triggers timed to their slot, %0d and %0d slots given to an older trigger or a due set",
                 watch_a.triggers_checked, watch_b.triggers_checked, watch_a.triggers_late_allowed,
                 watch_b.triggers_late_allowed);
        $display("link-smoke: %0d and %0d IDL slots after an RSM while a trigger waited behind a replay",
                 watch_a.acknowledgment_slots, watch_b.acknowledgment_slots);
        $display("link-smoke: %0d and %0d shown packets gave way to a channel of higher priority with a cycle not shown",
                 watch_a.gave_way, watch_b.gave_way);
        $display("link-smoke: %0d and %0d acknowledgment results checked, %0d and %0d of them moving a next pointer",
                 watch_a.acks_checked, watch_b.acks_checked, watch_a.ack_moves_seen, watch_b.ack_moves_seen);
        $display("TAGGED r39-shown %0d first %0t", watch_a.shown_failures + watch_b.shown_failures,
                 (watch_a.shown_failures != 0) ? watch_a.shown_first : watch_b.shown_first);
        $display("TAGGED r39-trigger-slot %0d first %0t", watch_a.trigger_failures + watch_b.trigger_failures,
                 (watch_a.trigger_failures != 0) ? watch_a.trigger_first : watch_b.trigger_first);
        $display("TAGGED r45-ack-next %0d", watch_a.ack_next_failures + watch_b.ack_next_failures);
        $display("TAGGED r45-ack-moves %0d", watch_a.ack_moves_failures + watch_b.ack_moves_failures);
        $display("TAGGED r45-left-after-take %0d", watch_a.left_failures + watch_b.left_failures);
        $display("TAGGED hung-report %0d", hung_report_failures);
        $display("TAGGED hung-ack %0d", hung_ack_failures);
        $display("TAGGED hung-limit %0d", hung_limit_failures);
        $display("TAGGED trigger-replays %0d", trigger_replays_failures);
        $display("TAGGED trigger-tries %0d", trigger_tries_failures);
        $display("TAGGED trigger-pair-replays %0d", trigger_pair_failures);
        $display("TAGGED trigger-rounds %0d", trigger_rounds_failures);
        $display("TAGGED trigger-fifteen-copies %0d", trigger_fifteen_failures);
        $display("TAGGED silent-far-end %0d", silent_failures);
        $display("TAGGED rtr-rounds %0d", rtr_rounds_failures);
        $display("TAGGED rtr-rounds-cable %0d", rtr_cable_failures);
        $display("TAGGED rtr-fifteen-copies %0d", rtr_fifteen_failures);
        $display("TAGGED rtr-tries %0d", rtr_tries_failures);
        $display("TAGGED rtr-every-slot %0d", rtr_every_slot_failures);
        $display("TAGGED slow-control-hold %0d", control_hold_failures);
        $display("link-smoke: %0d packet deliveries checked settled, %0d ordered sets checked for the hold flag, %0d of them with it set",
                 settled_checked, hold_field_checked, hold_field_set);
        $display("TAGGED packet-settled %0d", settled_failures);
        $display("TAGGED hold-field %0d", hold_field_failures);
        if (settled_checked == 0 || hold_field_set == 0) begin
            $display("FAIL no packet delivery checked settled or no ordered set seen with the hold flag");
            failures = failures + 1;
        end
        if (watch_a.triggers_checked == 0 || watch_b.triggers_checked == 0 || watch_a.acks_checked == 0 ||
            watch_b.acks_checked == 0) begin
            $display("FAIL a transmit watch saw no trigger or no acknowledgment");
            failures = failures + 1;
        end
        failures = failures + watch_a.shown_failures + watch_b.shown_failures + watch_a.trigger_failures +
                   watch_b.trigger_failures + watch_a.ack_next_failures + watch_b.ack_next_failures +
                   watch_a.ack_moves_failures + watch_b.ack_moves_failures + watch_a.left_failures +
                   watch_b.left_failures;

        $display("link-smoke: look-ahead registers checked on %0d and %0d takes and %0d and %0d accepts, %0d and %0d cycles with 31 or 32 packets stored",
                 lookahead_a.takes_checked, lookahead_b.takes_checked, lookahead_a.accepts_checked,
                 lookahead_b.accepts_checked, lookahead_a.full_windows, lookahead_b.full_windows);
        if (lookahead_a.takes_checked == 0 || lookahead_b.takes_checked == 0 || lookahead_a.accepts_checked == 0 ||
            lookahead_b.accepts_checked == 0) begin
            $display("FAIL a look-ahead watch saw no take or no accept");
            failures = failures + 1;
        end
        failures = failures + lookahead_a.failures + lookahead_b.failures;

        failures = failures + lane_ab.order_errors + lane_ba.order_errors;
        $display("link-smoke: %0d and %0d retransmit requests, %0d triggers timed on the direct path",
                 lane_ab.rtr_count, lane_ba.rtr_count, triggers_timed);
        if (triggers_timed == 0) begin
            $display("FAIL no trigger was timed");
            failures = failures + 1;
        end
        if (failures == 0)
            $display("PASS link-smoke seed %0d", run_seed);
        else
            $display("FAIL link-smoke seed %0d: %0d failures", run_seed, failures);
        $finish;
    end

endmodule
