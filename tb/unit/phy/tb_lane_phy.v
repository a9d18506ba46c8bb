// Lane PHY smoke testbench

`timescale 1ns / 1ps
`include "phy_assert.vh"
`include "phy_timing.vh"

module tb_lane_phy;

    parameter integer SEED = 7;
    parameter integer DRIFT_TAPS = 6;
    parameter integer DOWN_TAPS = 40;

    localparam integer DELAY_LATENCY = 3;
    localparam integer LOCK_TIMEOUT = `PHY_LOCK_TIMEOUT;
    localparam integer REALIGN_TIMEOUT = `PHY_REALIGN_TIMEOUT;
    localparam real ZONE_PS = 100.0;
    localparam [7:0] SET_IDLE = 8'h3C;
    localparam [7:0] SET_RETRANSMIT = 8'h5A;

    reg clk = 1'b0;
    reg rst_n = 1'b1;
    initial #1 rst_n = 1'b0;
    always #4 clk = !clk;

    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    integer failures = 0;
    task fail(input [8*80-1:0] message);
        begin
            failures = failures + 1;
            $display("FAIL at cycle %0d: %0s", cycle, message);
        end
    endtask

    // Two PHYs joined by two line models
    wire [3:0]  a_tx_bits, a_rx_bits, b_tx_bits, b_rx_bits;
    wire        a_step, a_up, a_reset, a_limit, b_step, b_up, b_reset, b_limit;
    reg         a_pkt_valid, b_pkt_valid;
    reg  [79:0] a_pkt, b_pkt;
    wire        a_pkt_take, b_pkt_take;
    reg  [7:0]  a_os_type, b_os_type;
    reg  [31:0] a_os_data, b_os_data;
    reg         a_os_urgent, b_os_urgent;
    wire        a_os_take, b_os_take;
    wire        a_rx_pkt_valid, b_rx_pkt_valid, a_rx_os_valid, b_rx_os_valid;
    wire [79:0] a_rx_pkt, b_rx_pkt;
    wire [7:0]  a_rx_os_type, b_rx_os_type;
    wire [31:0] a_rx_os_data, b_rx_os_data;
    wire        a_rx_error, b_rx_error, a_locked, b_locked;
    wire [6:0]  a_tap, b_tap;

    lane_phy #(.DELAY_LATENCY(DELAY_LATENCY)) phy_a (
        .clk(clk), .rst_n(rst_n), .rx_bits(a_rx_bits), .tx_bits(a_tx_bits),
        .delay_step(a_step), .delay_up(a_up), .delay_reset(a_reset), .delay_limit(a_limit),
        .tx_pkt_valid(a_pkt_valid), .tx_pkt(a_pkt), .tx_pkt_take(a_pkt_take),
        .tx_os_type(a_os_type), .tx_os_data(a_os_data), .tx_os_urgent(a_os_urgent), .tx_os_take(a_os_take),
        .rx_pkt_valid(a_rx_pkt_valid), .rx_pkt(a_rx_pkt), .rx_os_valid(a_rx_os_valid),
        .rx_os_type(a_rx_os_type), .rx_os_data(a_rx_os_data), .rx_error(a_rx_error),
        .rx_locked(a_locked), .rx_tap(a_tap));

    lane_phy #(.DELAY_LATENCY(DELAY_LATENCY)) phy_b (
        .clk(clk), .rst_n(rst_n), .rx_bits(b_rx_bits), .tx_bits(b_tx_bits),
        .delay_step(b_step), .delay_up(b_up), .delay_reset(b_reset), .delay_limit(b_limit),
        .tx_pkt_valid(b_pkt_valid), .tx_pkt(b_pkt), .tx_pkt_take(b_pkt_take),
        .tx_os_type(b_os_type), .tx_os_data(b_os_data), .tx_os_urgent(b_os_urgent), .tx_os_take(b_os_take),
        .rx_pkt_valid(b_rx_pkt_valid), .rx_pkt(b_rx_pkt), .rx_os_valid(b_rx_os_valid),
        .rx_os_type(b_rx_os_type), .rx_os_data(b_rx_os_data), .rx_error(b_rx_error),
        .rx_locked(b_locked), .rx_tap(b_tap));

    // Check the look-ahead flags of both PHYs
    `PHY_ASSERT(assert_a, phy_a, DELAY_LATENCY, 0);
    `PHY_ASSERT(assert_b, phy_b, DELAY_LATENCY, 0);

    phy_line_model #(.LATENCY(DELAY_LATENCY - 1), .ZONE_PS(ZONE_PS), .SEED(SEED)) line_ab (
        .clk(clk), .tx_bits(a_tx_bits), .rx_bits(b_rx_bits),
        .delay_step(b_step), .delay_up(b_up), .delay_reset(b_reset), .delay_limit(b_limit));

    phy_line_model #(.LATENCY(DELAY_LATENCY - 1), .ZONE_PS(ZONE_PS), .SEED(SEED + 100)) line_ba (
        .clk(clk), .tx_bits(b_tx_bits), .rx_bits(a_rx_bits),
        .delay_step(a_step), .delay_up(a_up), .delay_reset(a_reset), .delay_limit(a_limit));

    // Traffic from A to B, checked at B
    integer seed;
    integer traffic_percent = 0;
    integer trigger_percent = 10;
    reg     checking = 1'b0;
    integer serial = 0;
    integer set_count = 0;
    integer first_serial = 0;
    integer first_set = 0;
    integer force_retransmit = 0;

    reg [79:0] packet_queue [0:1023];
    integer packet_head = 0, packet_tail = 0;
    reg [39:0] set_queue [0:1023];
    integer set_head = 0, set_tail = 0;

    integer packets_sent = 0, packets_received = 0, packets_skipped = 0;
    integer sets_sent = 0, sets_received = 0, idles_skipped = 0, others_skipped = 0, idles_sent = 0;
    integer b_errors = 0, a_errors = 0;
    integer packets_since_set = 0;
    integer cadence_violations = 0;
    integer directed_left = 0;
    integer directed_aligned = 0;
    integer directed_flip = -1;
    reg [79:0] directed_trigger;

    // Planned set intervals from a valid set S0, and the cycle in which B counted each of S0 to S3
    reg     interval_watch = 1'b0;
    integer interval_plan [0:2];
    integer interval_set = -1;
    integer interval_slot [0:3];
    reg [39:0] interval_value [0:3];
    integer interval_counted [0:3];
    integer probed_slot = -1;

    function integer draw(input integer limit);
        begin
            draw = $unsigned($random(seed)) % limit;
        end
    endfunction

    task new_packet;
        reg [3:0] channel;
        begin
            channel = (draw(100) < trigger_percent) ? 4'd0 : 4'd1 + (draw(2));

            // Offer a trigger as the ninth packet of a planned 10-slot interval, so that it takes the due set's slot
            if (interval_watch && interval_set >= 0 && interval_set < 3 && packets_since_set == 8 &&
                interval_plan[interval_set] == 10)
                channel = 4'd0;
            a_pkt = {4'd0, channel, serial[7:0], serial[31:0], $random(seed)};
            a_pkt_valid = (draw(100)) < traffic_percent;
        end
    endtask

    // Give a forced retransmit request balanced bytes, so that a copy made equal to the first stays free of
    // code and disparity errors and only the inverted-copy check can reject it
    task new_set;
        begin
            a_os_type = force_retransmit ? SET_RETRANSMIT : SET_IDLE;
            a_os_urgent = force_retransmit != 0;
            a_os_data = force_retransmit ? 32'h5AA55AA5 : set_count;
        end
    endtask

    initial begin
        seed = SEED;
        a_pkt_valid = 1'b0;
        a_pkt = 80'd0;
        a_os_urgent = 1'b0;
        b_pkt_valid = 1'b0;
        b_pkt = 80'd0;
        b_os_type = 8'hC3;
        b_os_data = 32'h0;
        b_os_urgent = 1'b0;
        new_set;
    end

    // Capture each take as the PHY latches it, then offer anew at the falling edge
    reg        packet_taken = 1'b0, set_taken = 1'b0;
    reg [79:0] packet_taken_value;
    reg [39:0] set_taken_value;
    reg        b_set_taken = 1'b0;
    always @(posedge clk) begin
        packet_taken <= a_pkt_take;
        packet_taken_value <= a_pkt;
        set_taken <= a_os_take;
        set_taken_value <= {a_os_type, a_os_data};
        b_set_taken <= b_os_take;
    end

    always @(negedge clk) begin
        if (packet_taken) begin
            if (checking) begin
                packet_queue[packet_tail % 1024] = packet_taken_value;
                packet_tail = packet_tail + 1;
                packets_sent = packets_sent + 1;
            end
            if (packets_since_set >= 8 && packet_taken_value[75:72] != 4'd0)
                cadence_violations = cadence_violations + 1;
            if (packets_since_set >= 9)
                cadence_violations = cadence_violations + 1;
            packets_since_set = packets_since_set + 1;
            serial = serial + 1;
            if (directed_left == 2) begin
                directed_trigger = {4'd1, 4'd0, serial[7:0], serial[31:0], 32'h7E1C0DE5};
                a_pkt = directed_trigger;
                directed_left = 1;
            end else begin
                directed_left = 0;
                new_packet;
            end
        end else if (draw(16) == 0 && directed_left == 0)
            new_packet;
        if (set_taken) begin
            if (checking) begin
                set_queue[set_tail % 1024] = set_taken_value;
                set_tail = set_tail + 1;
                sets_sent = sets_sent + 1;
                if (set_taken_value[39:32] == SET_IDLE)
                    idles_sent = idles_sent + 1;
            end
            packets_since_set = 0;
            set_count = set_count + 1;
            new_set;
        end
        if (b_set_taken)
            b_os_data = b_os_data + 32'd1;
    end

    // Check packets and sets at B in order
    reg found;
    always @(posedge clk) begin
        if (b_rx_error)
            b_errors = b_errors + 1;
        if (a_rx_error)
            a_errors = a_errors + 1;
        if (checking && b_rx_pkt_valid && b_rx_pkt[63:32] >= first_serial) begin
            found = 1'b0;
            while (!found && packet_head != packet_tail) begin
                if (packet_queue[packet_head % 1024] == b_rx_pkt)
                    found = 1'b1;
                else
                    packets_skipped = packets_skipped + 1;
                packet_head = packet_head + 1;
            end
            if (!found) begin
                fail("received packet never sent");
                $display("  received %h, queue %0d to %0d, first serial %0d", b_rx_pkt, packet_head, packet_tail, first_serial);
            end
            packets_received = packets_received + 1;
        end
        if (checking && b_rx_os_valid && b_rx_os_data >= first_set) begin
            found = 1'b0;
            while (!found && set_head != set_tail) begin
                if (set_queue[set_head % 1024] == {b_rx_os_type, b_rx_os_data})
                    found = 1'b1;
                else if (set_queue[set_head % 1024][39:32] == SET_IDLE)
                    idles_skipped = idles_skipped + 1;
                else
                    others_skipped = others_skipped + 1;
                set_head = set_head + 1;
            end
            if (!found)
                fail("received set never sent");
            sets_received = sets_received + 1;
        end
    end

    // Note when the directed trigger and the first error after it was armed arrive at B
    integer trigger_cycle = -1;
    integer error_cycle = -1;
    reg     directed_watch = 1'b0;
    integer trigger_slot_errors = 0;
    always @(posedge clk) begin
        if (directed_watch && b_rx_error && error_cycle < 0)
            error_cycle <= cycle;
        if (b_rx_pkt_valid && b_rx_pkt == directed_trigger)
            trigger_cycle <= cycle;

        // Count symbol errors decoded after the hit packet closed and before the trigger's result
        if (directed_watch && error_cycle >= 0 && trigger_cycle < 0 && phy_b.slot.decoded_error)
            trigger_slot_errors <= trigger_slot_errors + 1;
    end

    // Count realignments while locked at B
    integer realigns = 0;
    always @(posedge clk)
        if (phy_b.align.comma_confirmed)
            realigns = realigns + 1;

    // Count probes at B
    integer probes = 0;
    reg     probing_last = 1'b0;
    always @(posedge clk) begin
        if (phy_b.lock.state == 4'd12 && !probing_last)
            probes = probes + 1;
        probing_last <= phy_b.lock.state == 4'd12;
    end

    // Note which slot B probes and when it counts S0 to S3
    integer planned;
    always @(posedge clk)
        if (interval_watch && interval_set >= 0) begin
            if (phy_b.lock.probe_mark && probed_slot < 0)
                probed_slot = (line_ab.newest_source - slot_grid) / 110;
            if (b_rx_os_valid)
                for (planned = 0; planned < 4 && planned <= interval_set; planned = planned + 1)
                    if (interval_counted[planned] < 0 && {b_rx_os_type, b_rx_os_data} == interval_value[planned])
                        interval_counted[planned] = cycle;
        end

    // Note the last valid set at B
    integer last_valid_set = 0;
    always @(posedge clk)
        if (b_rx_os_valid)
            last_valid_set <= cycle;

    // Watch lock and delay resets while locked
    integer b_lock_drops = 0, b_wraps = 0, a_lock_drops = 0;
    integer b_lock_lost_cycle = -1;
    reg b_locked_last = 1'b0, a_locked_last = 1'b0;
    always @(posedge clk) begin
        if (b_locked_last && !b_locked) begin
            b_lock_drops = b_lock_drops + 1;
            b_lock_lost_cycle = cycle;
        end
        if (a_locked_last && !a_locked)
            a_lock_drops = a_lock_drops + 1;
        if (b_locked && b_reset)
            b_wraps = b_wraps + 1;
        b_locked_last <= b_locked;
        a_locked_last <= a_locked;
    end

    // Check that B marks no idle set for a probe or a wrap once REALIGN_TIMEOUT cycles have passed without a
    // valid set. The overdue flag and the mark are registered, so a mark may come 2 cycles after that.
    integer set_quiet_since = 0;
    integer overdue_marks = 0;
    integer mark_quiet_most = 0;
    always @(posedge clk) begin
        if (b_locked && phy_b.lock.probe_mark) begin
            if (cycle - set_quiet_since > mark_quiet_most)
                mark_quiet_most = cycle - set_quiet_since;
            if (cycle - set_quiet_since > REALIGN_TIMEOUT + 2)
                overdue_marks = overdue_marks + 1;
        end
        if (b_rx_os_valid || (b_locked && !b_locked_last))
            set_quiet_since = cycle;
    end

    // Measure transmit latency from a set take to its comma at tx_bits
    reg [31:0] tx_window = 32'd0;
    integer slot_grid = -1;
    integer take_cycle = -1;
    integer tx_latency_max = 0;
    integer position;
    always @(posedge clk)
        if (a_os_take && take_cycle < 0)
            take_cycle = cycle;

    always @(posedge clk) begin
        tx_window = {a_tx_bits, tx_window[31:4]};
        if (take_cycle >= 0)
            for (position = 19; position <= 22; position = position + 1)
                if (tx_window[position +: 10] == 10'b0101111100 || tx_window[position +: 10] == 10'b1010000011) begin
                    if (slot_grid < 0)
                        slot_grid = 4 * (cycle - 7) + position;
                    // Count from the take to the word that carries the comma's first bit
                    if (cycle - 7 + position / 4 - take_cycle > tx_latency_max)
                        tx_latency_max = cycle - 7 + position / 4 - take_cycle;
                    take_cycle = -1;
                end
    end

    // Measure receive latency from the last bit of a slot at rx_bits to its result at B
    integer rx_latency_max = 0;
    integer rx_latency_min = 1000;
    integer slot_end = -1;
    integer slot_end_cycle = 0;
    integer latest_end;
    reg     measure_latency = 1'b0;
    always @(posedge clk) begin
        if (slot_grid >= 0 && line_ab.newest_source >= slot_grid + 109) begin
            latest_end = slot_grid + 109 + 110 * ((line_ab.newest_source - slot_grid - 109) / 110);
            if (latest_end != slot_end) begin
                slot_end = latest_end;
                slot_end_cycle = cycle;
            end
        end
        if (measure_latency && (b_rx_pkt_valid || b_rx_os_valid || b_rx_error)) begin
            if (cycle - slot_end_cycle > rx_latency_max)
                rx_latency_max = cycle - slot_end_cycle;
            if (cycle - slot_end_cycle < rx_latency_min)
                rx_latency_min = cycle - slot_end_cycle;
        end
    end

    // Check that packets and the first copy of every set are sampled at least half a tap inside the eye
    reg     slot_is_set [0:4095];
    integer slot_taken = 0;
    reg     margin_check = 1'b0;
    integer margin_violations = 0;
    integer margin_samples = 0;
    real    margin_least = 2000.0;
    integer sample, sample_slot, sample_position;
    integer retransmit_slot = 0;
    integer retransmits_taken = 0;
    integer priority_violations = 0;
    integer triggers_ahead = 0;
    always @(posedge clk)
        if (a_pkt_take || a_os_take) begin
            // Check that a waiting trigger goes ahead of a due or urgent set, and an urgent set ahead of other packets
            if (a_os_take && a_pkt_valid && a_pkt[75:72] == 4'd0 && packets_since_set < 9 && slot_taken > 0)
                priority_violations = priority_violations + 1;
            if (a_pkt_take && a_os_urgent && a_pkt[75:72] != 4'd0)
                priority_violations = priority_violations + 1;
            if (a_pkt_take && a_pkt[75:72] == 4'd0 && (a_os_urgent || packets_since_set >= 8))
                triggers_ahead = triggers_ahead + 1;
            slot_is_set[slot_taken % 4096] = a_os_take;
            if (a_pkt_take && directed_left == 2 && directed_flip >= 0)
                line_ab.flip_at = slot_grid + 110 * slot_taken + directed_flip;
            else if (a_pkt_take && directed_left == 2)
                line_ab.plant_comma(slot_grid + 110 * slot_taken, directed_aligned);
            if (a_pkt_take && run_request) begin
                line_ab.replace_symbols(slot_grid + 110 * slot_taken + 10 * run_offset, run_length);
                run_request = 1'b0;
            end
            if (a_os_take && a_os_type == SET_RETRANSMIT) begin
                retransmit_slot = slot_taken;
                retransmits_taken = retransmits_taken + 1;
            end

            // Start the planned intervals at the third idle set since B's last probe, so that B probes the next
            // set, and flip a bit in the second copy of the set after that
            if (a_os_take && interval_watch) begin
                if (interval_set >= 0)
                    interval_set = interval_set + 1;
                else if (a_os_type == SET_IDLE && phy_b.lock.state == 4'd8 && phy_b.lock.idle_count == 2'd2)
                    interval_set = 0;
                if (interval_set >= 0 && interval_set <= 3) begin
                    interval_slot[interval_set] = slot_taken;
                    interval_value[interval_set] = {a_os_type, a_os_data};
                end
                if (interval_set == 2)
                    line_ab.flip_at = slot_grid + 110 * slot_taken + 85;
            end
            slot_taken = slot_taken + 1;
        end

    // Follow the decoder's error flags at B through a run of code errors: the streaks of symbols with an error,
    // the clean symbols since the last streak, and any probe or wrap while the run is watched
    reg     run_request = 1'b0;
    integer run_offset = 0;
    integer run_length = 0;
    reg     run_watch = 1'b0;
    reg     run_held = 1'b0;
    integer run_streak = 0, run_longest = 0, run_streaks = 0, run_error_symbols = 0, run_clean_after = 0;
    integer run_last_bit = 0;
    integer run_arrival = -1;
    integer hold_quiet = 0;
    always @(posedge clk) begin
        if (phy_b.lock.align_hold)
            hold_quiet = 0;
        else
            hold_quiet = hold_quiet + 1;
        if (run_watch && phy_b.lock.align_hold)
            run_held = 1'b1;
        if (run_watch && run_arrival < 0 && line_ab.newest_source >= run_last_bit)
            run_arrival = cycle;
        if (run_watch && b_locked && phy_b.slot.decoded_valid) begin
            if (phy_b.slot.decoded_error) begin
                if (run_streak == 0)
                    run_streaks = run_streaks + 1;
                run_streak = run_streak + 1;
                run_error_symbols = run_error_symbols + 1;
                run_clean_after = 0;
                if (run_streak > run_longest)
                    run_longest = run_streak;
            end else begin
                run_streak = 0;
                if (run_streaks != 0)
                    run_clean_after = run_clean_after + 1;
            end
        end
    end

    // Check that a probe moves the sampler only inside a set's second copy, and find where its samples fall
    integer armed_tap = 0;
    integer probe_first = 1000, probe_last = -1, probe_leaks = 0;
    reg     probe_window = 1'b0;
    always @(negedge clk) begin
        if (phy_b.lock.state == 4'd10)
            armed_tap = line_ab.tap;
        if (phy_b.lock.state == 4'd12 && phy_b.lock.mode == 2'd0)
            probe_window = 1'b1;
        if (phy_b.lock.state == 4'd8)
            probe_window = 1'b0;
        if (probe_window && margin_check && slot_grid >= 0 && line_ab.word_tap != armed_tap)
            for (sample = 0; sample < 4; sample = sample + 1)
                if (line_ab.word_index[sample] >= slot_grid) begin
                    sample_slot = (line_ab.word_index[sample] - slot_grid) / 110;
                    sample_position = (line_ab.word_index[sample] - slot_grid) % 110;
                    if (!slot_is_set[sample_slot % 4096] || sample_position < 60)
                        probe_leaks = probe_leaks + 1;
                    else begin
                        if (sample_position < probe_first) probe_first = sample_position;
                        if (sample_position > probe_last) probe_last = sample_position;
                    end
                end
    end

    always @(negedge clk)
        if (margin_check && slot_grid >= 0)
            for (sample = 0; sample < 4; sample = sample + 1)
                if (line_ab.word_index[sample] >= slot_grid) begin
                    sample_slot = (line_ab.word_index[sample] - slot_grid) / 110;
                    sample_position = (line_ab.word_index[sample] - slot_grid) % 110;
                    if (!slot_is_set[sample_slot % 4096] || sample_position < 60) begin
                        margin_samples = margin_samples + 1;
                        if (line_ab.word_margin[sample] < margin_least)
                            margin_least = line_ab.word_margin[sample];
                        if (line_ab.word_margin[sample] < ZONE_PS + 12.5) begin
                            if (margin_violations < 5)
                                $display("phy-smoke: margin %0.0f ps at tap %0d, slot position %0d, edges %0d %0d",
                                         line_ab.word_margin[sample], line_ab.tap, sample_position,
                                         phy_b.lock.edge_low, phy_b.lock.edge_high);
                            margin_violations = margin_violations + 1;
                        end
                    end
                end

    // Count delay wraps by their slips
    integer wraps_up = 0, wraps_down = 0;
    always @(posedge clk) begin
        if (phy_b.lock.slip_skip)
            wraps_up = wraps_up + 1;
        if (phy_b.lock.slip_repeat)
            wraps_down = wraps_down + 1;
    end

    task run_slots(input integer slots);
        begin
            repeat (slots * 55 / 2) @(posedge clk);
        end
    endtask

    task start_checking;
        begin
            @(posedge clk);
            first_serial = serial;
            first_set = set_count;
            packet_head = 0; packet_tail = 0; set_head = 0; set_tail = 0;
            packets_sent = 0; packets_received = 0; packets_skipped = 0;
            sets_sent = 0; sets_received = 0; idles_skipped = 0; others_skipped = 0; idles_sent = 0;
            b_errors = 0;
            checking = 1'b1;
        end
    endtask

    task wait_lock(input integer limit_cycles);
        integer waited;
        begin
            waited = 0;
            while (!(a_locked && b_locked) && waited < limit_cycles) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (!(a_locked && b_locked))
                fail("no lock");
            else
                $display("phy-smoke: locked after %0d cycles, taps A %0d B %0d", waited, a_tap, b_tap);
        end
    endtask

    task settle_queues;
        begin
            run_slots(4);
        end
    endtask

    // Send a readout packet with a comma formed by one flipped bit, directly followed by a trigger
    task false_comma(input integer aligned);
        integer drops;
        begin
            traffic_percent = 0;
            settle_queues;
            start_checking;
            drops = b_lock_drops;
            realigns = 0;
            trigger_cycle = -1;
            error_cycle = -1;
            directed_trigger = 80'd0;
            directed_watch = 1'b1;
            @(negedge clk);
            directed_aligned = aligned;

            // Carry D28.5 (0xBC) in the payload, which one flipped bit turns into K28.5 at a symbol boundary
            a_pkt = {4'd0, 4'd1, serial[7:0], serial[31:0], 32'hBC62BC83};
            a_pkt_valid = 1'b1;
            directed_left = 2;
            while (directed_left != 0) @(posedge clk);
            run_slots(12);
            directed_watch = 1'b0;
            $display("phy-smoke: comma %0s formed at packet bit %0d by flipping bit %0d, error at cycle %0d, trigger at cycle %0d",
                     aligned ? "at a symbol boundary" : "between symbol boundaries",
                     line_ab.plant_comma_start - line_ab.plant_first, line_ab.plant_bit - line_ab.plant_first,
                     error_cycle, trigger_cycle);
            $display("phy-smoke: %0d packets sent, %0d received, %0d lost, %0d errors, %0d realignments", packets_sent,
                     packets_received, packets_skipped, b_errors, realigns);
            if (line_ab.plant_bit < 0)
                fail("no single flipped bit forms a comma in the packet");
            else if (trigger_cycle < 0)
                fail("trigger behind a false comma lost");
            else if (trigger_cycle - error_cycle < 27 || trigger_cycle - error_cycle > 28)
                fail("trigger behind a false comma not one slot after the error");
            if (packets_sent != 2 || packets_skipped != 1 || b_errors != 1)
                fail("false comma did not cost exactly its own packet");
            if (realigns != 0 || b_lock_drops != drops)
                fail("false comma moved the alignment or lost lock");
        end
    endtask

    // Flip each bit of symbols 8 to 10 of a readout packet directly followed by a trigger. A flip that leaves
    // the running disparity wrong shows as a disparity error in the trigger's first unbalanced sub-block, and
    // the trigger must still arrive in its own slot.
    task disparity_flips;
        integer drops, position, carried, lost;
        begin
            carried = 0;
            lost = 0;
            for (position = 80; position < 110; position = position + 1) begin
                traffic_percent = 0;
                settle_queues;
                start_checking;
                drops = b_lock_drops;
                realigns = 0;
                trigger_cycle = -1;
                error_cycle = -1;
                trigger_slot_errors = 0;
                directed_trigger = 80'd0;
                directed_watch = 1'b1;
                @(negedge clk);
                directed_flip = position;
                a_pkt = {4'd0, 4'd1, serial[7:0], serial[31:0], 32'h5A3C96E1};
                a_pkt_valid = 1'b1;
                directed_left = 2;
                while (directed_left != 0) @(posedge clk);
                run_slots(12);
                directed_watch = 1'b0;
                directed_flip = -1;
                if (trigger_slot_errors != 0)
                    carried = carried + 1;
                if (trigger_cycle < 0 || trigger_cycle - error_cycle < 27 || trigger_cycle - error_cycle > 28 ||
                    packets_sent != 2 || packets_skipped != 1 || b_errors != 1 || realigns != 0 ||
                    b_lock_drops != drops) begin
                    lost = lost + 1;
                    $display("phy-smoke: flip at packet bit %0d: error at cycle %0d, trigger at cycle %0d, %0d errors, %0d lost, %0d realignments",
                             position, error_cycle, trigger_cycle, b_errors, packets_skipped, realigns);
                end
            end
            $display("phy-smoke: 30 flips in symbols 8 to 10, %0d left a disparity error to the trigger slot, %0d cost more than the hit packet",
                     carried, lost);
            if (lost != 0)
                fail("flip in a readout packet cost the trigger behind it");
            if (carried == 0)
                fail("no flip left a disparity error to the trigger slot");
        end
    endtask

    // Shift the line by whole bits, as a far end that restarts at another phase would, and require the
    // realignment within the given number of cycles. Slip while a probe is armed when asked.
    task line_slip(input integer bits, input integer load, input integer bound, input integer armed);
        integer drops, jump, realigned, recovered;
        begin
            traffic_percent = load;
            run_slots(20);
            start_checking;
            jump = cycle;
            while (armed != 0 && phy_b.lock.state != 4'd10 && cycle - jump < 5000)
                @(posedge clk);
            if (armed != 0 && phy_b.lock.state != 4'd10)
                fail("no armed probe to slip under");
            drops = b_lock_drops;
            realigns = 0;
            realigned = -1;
            recovered = -1;
            line_ab.phase_ps = line_ab.phase_ps + bits * 2000.0;
            jump = cycle;
            while (recovered < 0 && cycle - jump < 2000) begin
                @(posedge clk);
                if (realigns != 0 && realigned < 0)
                    realigned = cycle;
                if (realigned >= 0 && b_rx_os_valid)
                    recovered = cycle;
            end
            $display("phy-smoke: slip of %0d bits at %0d%% load, probe %0s, realigned after %0d cycles, first valid set after %0d cycles",
                     bits, load, armed ? "armed" : "free", realigned - jump, recovered - jump);
            if (recovered < 0 || recovered - jump >= LOCK_TIMEOUT || b_lock_drops != drops)
                fail("no recovery from a slip within the lock timeout without lock loss");
            if (realigned < 0 || realigned - jump > bound)
                fail("realignment after a slip too late");
            if (realigns != 1)
                fail("not exactly one realignment on a slip");
            index = b_errors;
            run_slots(100);
            traffic_percent = 0;
            settle_queues;
            $display("phy-smoke: %0d packets sent, %0d received, %0d lost, %0d errors, %0d of them after the first valid set",
                     packets_sent, packets_received, packets_skipped, b_errors, b_errors - index);
            if (b_errors != index || packets_skipped > b_errors || packets_received + packets_skipped != packets_sent)
                fail("error after the realignment, or loss not reported");
        end
    endtask

    // Lock again while A sends at full load, then require 200 slots of exact traffic
    task relock_traffic(input [8*80-1:0] message);
        begin
            traffic_percent = 100;
            wait_lock(7500);
            start_checking;
            run_slots(200);
            traffic_percent = 0;
            settle_queues;
            $display("phy-smoke: after relocking at full load, %0d packets sent, %0d received, %0d errors",
                     packets_sent, packets_received, b_errors);
            if (packets_received != packets_sent || packets_skipped != 0 || b_errors != 0 || packets_sent < 100)
                fail(message);
        end
    endtask

    // Lock again after a void try that lost the lock
    task relock_void_try;
        begin
            if (!b_locked) begin
                wait_lock(7500);
                run_slots(20);
            end
        end
    endtask

    // Clear the record of the decoder's error flags and watch the next run, whose last bit is not yet known
    task watch_run;
        begin
            run_streak = 0;
            run_longest = 0;
            run_streaks = 0;
            run_error_symbols = 0;
            run_clean_after = 0;
            run_held = 1'b0;
            run_arrival = -1;
            run_last_bit = 32'h7FFFFFFF;
            run_watch = 1'b1;
        end
    endtask

    // Follow a run until lock is lost or 11 clean symbols have followed it
    task follow_run(input integer drops);
        integer start;
        begin
            start = cycle;
            while (b_lock_drops == drops && run_clean_after < 11 && cycle - start < 400)
                @(posedge clk);
            run_watch = 1'b0;
        end
    endtask

    // Replace a run of whole symbols by code errors at full load, starting at a random symbol of a packet slot.
    // A run of 16 must drop the lock within 10 cycles of its last bit at B (the 7-cycle receive latency
    // budget, the count, the registered decision and the fall of rx_locked), a shorter run must keep it. The run
    // starts at least two slots after a probe or wrap at B, and a try that one overlaps is void and moved to a
    // later slot.
    task error_run(input integer symbols);
        integer tries, drops, waited;
        reg     done;
        begin
            traffic_percent = 100;
            run_slots(20);
            done = 1'b0;
            for (tries = 1; tries <= 8 && !done; tries = tries + 1) begin
                start_checking;
                drops = b_lock_drops;
                waited = cycle;
                while (hold_quiet < 55 && cycle - waited < 5000)
                    @(posedge clk);
                watch_run;
                @(negedge clk);
                run_offset = draw(11);
                run_length = symbols;
                run_request = 1'b1;
                while (run_request)
                    @(posedge clk);
                run_last_bit = line_ab.run_first + 10 * symbols - 1;
                follow_run(drops);
                if (run_held) begin
                    $display("phy-smoke: run of %0d from slot symbol %0d met a probe or wrap at B, try %0d void",
                             symbols, run_offset, tries);
                    relock_void_try;
                end else
                    done = 1'b1;
            end
            if (!done)
                fail("every try of a run of code errors met a probe");
            else
                check_run(symbols, drops);
        end
    endtask

    // Check the lock and the traffic after a run of code errors that no probe or wrap overlapped
    task check_run(input integer symbols, input integer drops);
        integer spanned, waited, delay;
        begin
            delay = b_lock_lost_cycle - run_arrival;
            $display("phy-smoke: run of %0d code errors from slot symbol %0d, decoder saw %0d in %0d streaks, longest %0d, %0d clean symbols after it",
                     symbols, run_offset, run_error_symbols, run_streaks, run_longest, run_clean_after);
            if (run_streaks != 1 || run_longest != symbols || run_error_symbols != symbols)
                fail("decoder did not see the run alone as consecutive errors");
            if (line_ab.run_late != 0 || line_ab.run_unknown != 0)
                fail("run written after B sampled it, or sent disparity unknown");

            if (symbols >= 16) begin
                if (b_lock_drops == drops) begin
                    $display("phy-smoke: lock kept after the run, %0d cycles since the last valid set", cycle - last_valid_set);
                    fail("lock kept after 16 consecutive code errors");
                end else begin
                    $display("phy-smoke: lock lost %0d cycles after the last run bit reached B, %0d cycles after the last valid set",
                             delay, b_lock_lost_cycle - last_valid_set);
                    if (delay < 1 || delay > 10)
                        fail("lock not lost within 10 cycles of the 16th code error");
                    if (b_lock_lost_cycle - last_valid_set >= LOCK_TIMEOUT)
                        fail("lock timer could have dropped the lock");
                end

                relock_traffic("traffic wrong after relocking from a run of code errors");
            end else begin
                // Keep the lock past the lock timeout, with valid sets after the run
                spanned = (run_offset + symbols + 10) / 11;
                waited = cycle;
                while (last_valid_set <= run_arrival && cycle - waited < LOCK_TIMEOUT)
                    @(posedge clk);
                $display("phy-smoke: first valid set %0d cycles after the last run bit reached B", last_valid_set - run_arrival);
                if (last_valid_set <= run_arrival)
                    fail("no valid set after a short run of code errors");
                run_slots(40);
                traffic_percent = 0;
                settle_queues;
                $display("phy-smoke: %0d packets sent, %0d received, %0d lost, %0d errors for %0d slots in the run",
                         packets_sent, packets_received, packets_skipped, b_errors, spanned);
                if (b_lock_drops != drops) begin
                    fail("lock lost on fewer than 16 code errors");
                    wait_lock(7500);
                end else if (b_errors != spanned || packets_skipped > b_errors ||
                             packets_received + packets_skipped != packets_sent)
                    fail("errors do not match the slots of a short run, or loss not reported");
            end
        end
    endtask

    // Start a run of 16 code errors at the last symbol of an idle set that B probes, so that only 15 count and
    // the lock must be kept. A try is void when the probe is not still running as the first run symbol
    // reaches B, or when the set is too far gone to arm the run.
    task probed_error_run;
        integer tries, drops, waited, slot, position, first;
        reg     done, held;
        begin
            traffic_percent = 100;
            run_slots(20);
            done = 1'b0;
            for (tries = 1; tries <= 8 && !done; tries = tries + 1) begin
                start_checking;
                drops = b_lock_drops;

                // Wait for a probe to start at B
                waited = cycle;
                while (phy_b.lock.align_hold && cycle - waited < 5000)
                    @(posedge clk);
                while (!(phy_b.lock.align_hold && phy_b.lock.mode == 2'd0) && cycle - waited < 5000)
                    @(posedge clk);

                // Find the probed slot from the newest bit at B, which must lie after the set's type byte and
                // before its second copy, and arm the run at the slot's last symbol
                slot = (line_ab.newest_source - slot_grid) / 110;
                position = (line_ab.newest_source - slot_grid) % 110;
                first = slot_grid + 110 * slot + 100;
                if (!phy_b.lock.align_hold || !slot_is_set[slot % 4096] || position < 20 || position >= 60 ||
                    first < 4 * line_ab.cycle + 4) begin
                    $display("phy-smoke: probe at slot bit %0d not usable, try %0d void", position, tries);
                end else begin
                    watch_run;
                    run_last_bit = first + 159;
                    line_ab.replace_symbols(first, 16);
                    while (line_ab.newest_source < first + 9)
                        @(posedge clk);
                    held = phy_b.lock.align_hold;
                    follow_run(drops);
                    if (!held) begin
                        $display("phy-smoke: probe over before the run reached B, try %0d void", tries);
                        relock_void_try;
                    end else
                        done = 1'b1;
                end
            end
            if (!done)
                fail("no probe to start a run of code errors in");
            else
                check_probed_run(position, drops);
        end
    endtask

    // Check the lock and the traffic after a run that starts in a probed slot
    task check_probed_run(input integer position, input integer drops);
        begin
            $display("phy-smoke: run of 16 code errors from the last symbol of a set probed from slot bit %0d, longest streak %0d, %0d clean symbols after it",
                     position, run_longest, run_clean_after);
            if (b_lock_drops != drops) begin
                fail("lock lost on a run that starts in a probed slot");
                wait_lock(7500);
            end else begin
                if (run_longest < 16 || run_clean_after < 11)
                    fail("decoder did not see 16 consecutive errors and clean symbols after them");
                run_slots(40);
                traffic_percent = 0;
                settle_queues;
                $display("phy-smoke: %0d packets sent, %0d received, %0d lost, %0d errors", packets_sent, packets_received,
                         packets_skipped, b_errors);
                if (b_lock_drops != drops)
                    fail("lock lost after a run that starts in a probed slot");
                if (packets_skipped > b_errors || packets_received + packets_skipped != packets_sent)
                    fail("loss after a run in a probed slot not reported");
            end
        end
    endtask

    // Send the three sets after a valid set S0 at planned intervals of 9 or 10 slots at full load, with S1 probed
    // at B and the second copy of S2 damaged, and require S3 to count with the lock kept. A try in which B
    // probes another set is void.
    task probed_damaged_sets(input integer first, input integer second, input integer third);
        integer tries, drops, waited, number;
        reg     done;
        begin
            traffic_percent = 100;
            trigger_percent = 0;
            run_slots(20);
            done = 1'b0;
            for (tries = 1; tries <= 8 && !done; tries = tries + 1) begin
                start_checking;
                drops = b_lock_drops;

                // Arm the plan and wait for S3 to count or the lock to fall
                @(negedge clk);
                interval_plan[0] = first;
                interval_plan[1] = second;
                interval_plan[2] = third;
                for (number = 0; number < 4; number = number + 1)
                    interval_counted[number] = -1;
                interval_set = -1;
                probed_slot = -1;
                interval_watch = 1'b1;
                waited = cycle;
                while (interval_set < 3 && cycle - waited < 8000)
                    @(posedge clk);
                waited = cycle;
                while (interval_counted[3] < 0 && b_lock_drops == drops && cycle - waited < 200)
                    @(posedge clk);
                interval_watch = 1'b0;

                if (interval_set < 3 || probed_slot == interval_slot[1])
                    done = 1'b1;
                else begin
                    $display("phy-smoke: B probed slot %0d, not slot %0d after the valid set, try %0d void", probed_slot,
                             interval_slot[1], tries);
                    relock_void_try;
                end
            end
            if (!done)
                fail("every try of planned set intervals missed the probe");
            else
                check_probed_damaged(first, second, third, drops);
            trigger_percent = 10;
        end
    endtask

    // Check the intervals sent, the sets counted at B and the lock
    task check_probed_damaged(input integer first, input integer second, input integer third, input integer drops);
        begin
            if (interval_set < 3)
                fail("planned set intervals never started");
            else begin
                $display("phy-smoke: sets %0d, %0d and %0d slots apart after a valid set, the first probed, the second with a flipped bit in its second copy",
                         interval_slot[1] - interval_slot[0], interval_slot[2] - interval_slot[1],
                         interval_slot[3] - interval_slot[2]);
                if (interval_slot[1] - interval_slot[0] != first || interval_slot[2] - interval_slot[1] != second ||
                    interval_slot[3] - interval_slot[2] != third)
                    fail("set intervals differ from the plan");
                if (interval_counted[0] < 0)
                    fail("valid set before the probed one not counted");
                if (interval_counted[1] >= 0 || interval_counted[2] >= 0)
                    fail("probed or damaged set counted");
                if (b_lock_drops != drops) begin
                    $display("phy-smoke: lock lost %0d cycles after the valid set counted",
                             b_lock_lost_cycle - interval_counted[0]);
                    fail("lock lost over a probed set and a damaged one");
                    wait_lock(7500);
                end else if (interval_counted[3] < 0)
                    fail("set after a probed and a damaged set not counted");
                else begin
                    $display("phy-smoke: lock kept, next set counted %0d cycles after the valid set",
                             interval_counted[3] - interval_counted[0]);
                    run_slots(20);
                    traffic_percent = 0;
                    settle_queues;
                    $display("phy-smoke: %0d packets sent, %0d received, %0d lost, %0d errors", packets_sent,
                             packets_received, packets_skipped, b_errors);
                    if (b_lock_drops != drops)
                        fail("lock lost after a probed set and a damaged one");
                    if (b_errors == 0 || packets_skipped > b_errors || packets_received + packets_skipped != packets_sent)
                        fail("damaged set not reported, or loss not reported");
                end
            end
        end
    endtask

    integer injected, index, start_cycle, start_drops;
    real centre_phase;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = SEED;

        // Lock from a random phase
        line_ab.phase_ps = draw(2000);
        line_ba.phase_ps = draw(2000);
        $display("phy-smoke: phases %0.0f ps and %0.0f ps", line_ab.phase_ps, line_ba.phase_ps);
        repeat (5) @(posedge clk);
        rst_n = 1'b1;
        traffic_percent = 0;
        wait_lock(7500);

        // Pass packets and sets with exact content
        $display("phy-smoke: traffic");
        margin_check = 1'b1;
        traffic_percent = 100;
        start_checking;
        measure_latency = 1'b1;
        start_cycle = cycle;
        start_drops = probes;
        run_slots(400);
        $display("phy-smoke: %0d probes in %0d us at full load", probes - start_drops, (cycle - start_cycle) / 125);
        measure_latency = 1'b0;
        traffic_percent = 0;
        settle_queues;
        $display("phy-smoke: %0d packets sent, %0d received, %0d sets sent, %0d received, %0d idle sets probed of %0d",
                 packets_sent, packets_received, sets_sent, sets_received, idles_skipped, idles_sent);
        if (packets_received != packets_sent || packets_skipped != 0)
            fail("packets lost without error");
        if (others_skipped != 0)
            fail("non-idle set lost");
        if (idles_skipped * 4 > idles_sent + 4)
            fail("more than one idle set in four probed");
        if (b_errors != 0)
            fail("error reported on a clean line");
        if (cadence_violations != 0)
            fail("set cadence broken");
        $display("phy-smoke: %0d triggers sent ahead of a due or urgent set", triggers_ahead);
        if (priority_violations != 0)
            fail("slot priority broken");
        if (packets_sent < 100)
            fail("too little traffic");

        // Report CRC errors on injected bit errors
        $display("phy-smoke: bit errors in packets");
        traffic_percent = 100;
        start_checking;
        injected = 0;
        for (index = 0; index < 20; index = index + 1) begin
            start_cycle = serial;
            while (serial == start_cycle) @(posedge clk);
            repeat (11) @(posedge clk);
            line_ab.flip_bit(0);
            injected = injected + 1;
            run_slots(3);
        end
        traffic_percent = 0;
        settle_queues;
        // A flipped bit can also spoil the next slot through the running disparity
        $display("phy-smoke: %0d flips, %0d packets lost, %0d errors reported", injected, packets_skipped, b_errors);
        if (packets_skipped < injected || packets_skipped > b_errors || b_errors > 2 * injected)
            fail("packets lost or errors reported do not match the bit errors");
        if (!b_locked)
            fail("lock lost on bit errors");

        // Ignore sets whose inverted copy does not match, after a bit error or with the copy made equal
        $display("phy-smoke: errors in set copies");
        traffic_percent = 50;
        start_checking;
        injected = 0;
        for (index = 0; index < 10; index = index + 1) begin
            @(negedge clk);
            force_retransmit = 1;
            new_set;
            start_cycle = retransmits_taken;
            while (retransmits_taken == start_cycle) @(negedge clk);
            force_retransmit = 0;
            new_set;
            if (index % 2 == 0) begin
                repeat (19) @(posedge clk);
                line_ab.flip_bit(0);
            end else
                line_ab.replace_start = slot_grid + 110 * retransmit_slot;
            injected = injected + 1;
            run_slots(3);
        end
        traffic_percent = 0;
        settle_queues;
        $display("phy-smoke: %0d copies damaged, %0d non-idle sets ignored, %0d errors reported", injected,
                 others_skipped, b_errors);
        if (others_skipped != injected)
            fail("damaged sets not ignored");
        if (packets_skipped + others_skipped > b_errors || b_errors > injected + injected / 2)
            fail("errors reported do not match the damaged sets");

        $display("phy-smoke: transmit latency %0d cycles from take to first bit", tx_latency_max);
        if (tx_latency_max > 7 || tx_latency_max < 1)
            fail("transmit latency out of budget");
        $display("phy-smoke: receive latency %0d to %0d cycles from last slot bit to result", rx_latency_min,
                 rx_latency_max);
        if (rx_latency_max > 7 || rx_latency_min < 1)
            fail("receive latency out of budget");

        // Form a comma in a packet ahead of a trigger, away from and at a symbol boundary
        $display("phy-smoke: false commas");
        false_comma(0);
        false_comma(1);

        // Flip a bit near the end of a packet ahead of a trigger
        $display("phy-smoke: disparity carry-over");
        disparity_flips;

        // Drop lock on a dead line and on noise, then lock again
        margin_check = 1'b0;
        $display("phy-smoke: %0d protected bits sampled, least margin %0.0f ps, %0d within half a tap of the zone",
                 margin_samples, margin_least, margin_violations);
        if (margin_violations != 0)
            fail("protected bit sampled outside the guarded eye");
        $display("phy-smoke: probe samples at slot bits %0d to %0d, %0d outside second copies", probe_first,
                 probe_last, probe_leaks);
        if (probe_leaks != 0 || probe_last < 0)
            fail("probe outside a second copy, or no probe seen");

        // Realign after a slip of a few bits and of whole symbols
        $display("phy-smoke: line slips");
        line_slip(3, 100, LOCK_TIMEOUT, 0);
        line_slip(40, 100, LOCK_TIMEOUT, 0);
        line_slip(3, 100, LOCK_TIMEOUT, 1);
        line_slip(3, 0, 110, 0);
        $display("phy-smoke: dead line");
        line_ab.mode = 1;
        start_cycle = cycle;
        while (b_locked && cycle - start_cycle < 2 * LOCK_TIMEOUT) @(posedge clk);
        $display("phy-smoke: lock lost %0d cycles after the line died", cycle - start_cycle);
        if (b_locked || cycle - start_cycle > LOCK_TIMEOUT + 31)
            fail("lock not lost within the lock timeout plus 31 cycles");
        // Move the eye to tap 93 while the line is dead, so that the drift below soon wraps
        line_ab.phase_ps = 675.0;
        line_ab.mode = 0;
        wait_lock(7500);
        if (b_tap < 88)
            fail("relock away from tap 93");

        // Track a long drift through a delay wrap
        $display("phy-smoke: drift of %0d taps upward from tap %0d", DRIFT_TAPS, b_tap);
        traffic_percent = 100;
        start_checking;
        line_ab.drift_ps_per_cycle = -25.0 * 0.02 * 0.008;
        start_cycle = cycle;
        start_drops = b_lock_drops;
        margin_samples = 0;
        margin_least = 2000.0;
        run_slots(20);
        margin_check = 1'b1;
        while (cycle - start_cycle < DRIFT_TAPS * 6250) begin
            run_slots(100);
            $display("phy-smoke: drift %0.2f taps, tap %0d, edges %0d %0d, wraps %0d, errors %0d, packets %0d",
                     (cycle - start_cycle) * 0.02 * 0.008, b_tap, phy_b.lock.edge_low, phy_b.lock.edge_high,
                     b_wraps, b_errors, packets_received);
            if (b_errors != 0 || b_lock_drops != start_drops)
                fail("error while tracking drift");
        end
        line_ab.drift_ps_per_cycle = 0.0;
        traffic_percent = 0;
        settle_queues;
        margin_check = 1'b0;
        $display("phy-smoke: %0d protected bits sampled, least margin %0.0f ps, %0d within half a tap of the zone",
                 margin_samples, margin_least, margin_violations);
        if (margin_violations != 0)
            fail("protected bit sampled outside the guarded eye while tracking");
        if (b_wraps < 1 || wraps_up < 1)
            fail("no delay wrap");
        if (packets_received != packets_sent || packets_skipped != 0)
            fail("packets lost while tracking drift");

        // Drift down through a wrap, which may cost a slot but must report every loss
        $display("phy-smoke: drift of %0d taps downward from tap %0d", DOWN_TAPS, b_tap);
        traffic_percent = 100;
        start_checking;
        line_ab.drift_ps_per_cycle = 25.0 * 0.02 * 0.008;
        start_cycle = cycle;
        start_drops = b_lock_drops;
        while (cycle - start_cycle < DOWN_TAPS * 6250) begin
            run_slots(400);
            $display("phy-smoke: drift %0.2f taps, tap %0d, edges %0d %0d, downward wraps %0d, errors %0d, packets %0d",
                     (cycle - start_cycle) * 0.02 * 0.008, b_tap, phy_b.lock.edge_low, phy_b.lock.edge_high,
                     wraps_down, b_errors, packets_received);
        end
        line_ab.drift_ps_per_cycle = 0.0;
        traffic_percent = 0;
        settle_queues;
        $display("phy-smoke: %0d downward wraps, %0d packets lost, %0d errors reported", wraps_down, packets_skipped,
                 b_errors);
        if (wraps_down < 1)
            fail("no downward wrap");
        if (packets_skipped > b_errors || b_errors > 3 * wraps_down)
            fail("loss at a downward wrap not reported or too large");
        if (b_lock_drops != start_drops)
            fail("lock lost at a downward wrap");

        // Keep the lock over a probed set and a damaged one in every order of 9- and 10-slot intervals
        $display("phy-smoke: probed and damaged sets");
        probed_damaged_sets(9, 10, 9);
        probed_damaged_sets(10, 9, 9);
        probed_damaged_sets(9, 9, 10);
        probed_damaged_sets(10, 10, 10);

        // Drop lock when every set fails its copy check, at the lock timeout and at most ten cycles after it
        $display("phy-smoke: sets without a valid copy");
        traffic_percent = 60;
        run_slots(20);
        line_ab.mode = 3;
        start_cycle = cycle;
        while (b_locked && cycle - start_cycle < 2000) @(posedge clk);
        $display("phy-smoke: lock lost %0d cycles after the last valid set", cycle - last_valid_set);
        if (b_locked || cycle - last_valid_set < LOCK_TIMEOUT || cycle - last_valid_set > LOCK_TIMEOUT + 10)
            fail("lock not lost within ten cycles after the lock timeout");
        line_ab.mode = 0;
        traffic_percent = 0;
        wait_lock(7500);

        $display("phy-smoke: noise");
        line_ab.mode = 2;
        start_cycle = cycle;
        while (b_locked && cycle - start_cycle < 2 * LOCK_TIMEOUT) @(posedge clk);
        $display("phy-smoke: lock lost %0d cycles after noise began", cycle - start_cycle);
        if (b_locked || cycle - start_cycle > LOCK_TIMEOUT + 31)
            fail("lock not lost within the lock timeout plus 31 cycles");
        line_ab.mode = 0;
        relock_traffic("traffic wrong after relocking at full load");

        // Drop the lock on 16 consecutive code errors and keep it on 15, and on 16 when one lies in a probed slot
        $display("phy-smoke: runs of code errors");
        error_run(15);
        probed_error_run;
        error_run(16);
        $display("phy-smoke: %0d run words of positive and %0d of negative disparity", line_ab.run_positive,
                 line_ab.run_negative);

        if (priority_violations != 0 || cadence_violations != 0 || triggers_ahead == 0)
            fail("slot priority or cadence broken, or no trigger went ahead of a set");
        if (line_ab.step_rule_violations != 0 || line_ba.step_rule_violations != 0)
            fail("delay stepped in consecutive cycles");
        $display("phy-smoke: probes and wraps marked at most %0d cycles after a valid set, %0d once sets were overdue",
                 mark_quiet_most, overdue_marks);
        if (overdue_marks != 0)
            fail("idle set marked for a probe or wrap while sets were overdue");

        assert_a.report;
        assert_b.report;
        if (assert_a.failures + assert_b.failures != 0)
            fail("look-ahead assertions failed");
        if (failures == 0)
            $display("PASS lane_phy smoke");
        else
            $display("FAILED lane_phy smoke: %0d failures", failures);
        $finish;
    end

endmodule
