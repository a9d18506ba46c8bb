// Eye search, drift tracking and lock

module phy_lock #(
    parameter integer DELAY_LATENCY = 1,
    parameter integer LOCK_TIMEOUT = 850,
    parameter integer REALIGN_TIMEOUT = 440,
    parameter integer MEASURE_SYMBOLS = 12,
    parameter integer MEASURE_TIMEOUT = 330
) (
    input  wire       clk,
    input  wire       rst_n,
    output reg        delay_step,
    output reg        delay_up,
    output reg        delay_reset,
    input  wire       delay_limit,
    output wire       rx_locked,
    output wire [6:0] rx_tap,
    input  wire       decoded_valid_in,
    input  wire       decoded_error_in,
    input  wire       decoded_comma_in,
    input  wire       comma_misplaced_in,
    input  wire       set_good,
    input  wire       idle_first_copy,
    input  wire       probe_done,
    input  wire       probe_clean,
    input  wire       probe_void,
    output reg        align_hold,
    output reg        align_keep,
    output reg        set_overdue,
    output reg        slip_skip,
    output reg        slip_repeat,
    output reg        probe_mark,
    output reg        force_bad
);

    localparam [3:0] S_START   = 4'd0,
                     S_SETTLE  = 4'd1,
                     S_MEASURE = 4'd2,
                     S_SCAN    = 4'd3,
                     S_PLACE   = 4'd4,
                     S_ACQUIRE = 4'd5,
                     S_RECORD  = 4'd6,
                     T_CENTRE  = 4'd8,
                     T_OUT     = 4'd9,
                     T_ARMED   = 4'd10,
                     T_ALIGN   = 4'd11,
                     T_PROBE   = 4'd12,
                     T_WAIT    = 4'd13,
                     T_UPDATE  = 4'd14;

    localparam [1:0] MODE_PROBE = 2'd0,
                     MODE_WRAP_UP = 2'd1,
                     MODE_WRAP_DOWN = 2'd2;

    // The first probe step must reach the receiver at bit 60 of the slot. Counted from the cycle after
    // the type byte of an idle set is known, that takes 3 - DELAY_LATENCY cycles.
    localparam [9:0] ALIGN_WAIT = 10'd3 - DELAY_LATENCY[9:0];
    localparam [3:0] SLIP_DELAY = DELAY_LATENCY[3:0] + 4'd2;
    localparam [9:0] LOCK_LIMIT = LOCK_TIMEOUT[9:0];
    localparam [9:0] REALIGN_LIMIT = REALIGN_TIMEOUT[9:0];
    localparam [9:0] MEASURE_LIMIT = MEASURE_TIMEOUT[9:0];
    localparam [6:0] MEASURE_LAST = MEASURE_SYMBOLS[6:0] - 7'd1;
    localparam [9:0] SETTLE_LAST = DELAY_LATENCY[9:0] + 10'd7;

    // Refuse a delay line slower than the probe timing allows, and a count that the flags below cannot see
    // one cycle ahead
    generate
        if (DELAY_LATENCY < 0 || DELAY_LATENCY > 3) begin : latency_above_three_cycles
            phy_lock_delay_latency_unsupported unsupported ();
        end
        if (MEASURE_SYMBOLS < 2) begin : measure_below_two_symbols
            phy_lock_measure_symbols_unsupported unsupported ();
        end
    endgenerate

    reg [3:0]  state;
    reg [6:0]  tap;
    reg [6:0]  tap_target;
    reg [9:0]  timer;
    reg [79:0] pass_ring;
    reg        measure_seen;
    reg        measure_aligned;
    reg        measure_passed;
    reg [6:0]  measure_count;
    reg [7:0]  scan_count;
    reg [7:0]  run_length;
    reg [7:0]  run_start;
    reg [7:0]  best_length;
    reg [7:0]  best_start;
    reg [7:0]  best_end;
    reg signed [8:0] edge_low;
    reg signed [8:0] edge_high;
    reg [1:0]  mode;
    reg        side_high;
    reg        beyond_high;
    reg        beyond_low;
    reg [1:0]  idle_count;
    reg [4:0]  error_run;
    reg [9:0]  set_timer;
    reg [6:0]  steps_left;
    reg        step_phase;
    reg [3:0]  settle_left;
    reg        sequence_up;
    reg        probe_ran;

    assign rx_tap = tap;

    // Register the symbol flags at the boundary
    reg decoded_valid;
    reg decoded_error;
    reg decoded_comma;
    reg comma_misplaced;
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            decoded_valid <= 1'b0;
            decoded_error <= 1'b0;
            decoded_comma <= 1'b0;
            comma_misplaced <= 1'b0;
        end else begin
            decoded_valid <= decoded_valid_in;
            decoded_error <= decoded_error_in;
            decoded_comma <= decoded_comma_in;
            comma_misplaced <= comma_misplaced_in;
        end
    assign rx_locked = state[3];

    // Hold the word alignment from the probe decision until the probed slot has ended, and keep it while locked
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            align_hold <= 1'b0;
            align_keep <= 1'b0;
        end else begin
            align_hold <= (state == T_ALIGN) || (state == T_PROBE) || (state == T_WAIT);
            align_keep <= rx_locked;
        end

    // Let one stray comma realign after 440 cycles (3.5 us) without a valid set, so that a slip just after a
    // probed set is realigned at the first moved set and inside the lock timeout
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            set_overdue <= 1'b0;
        else
            set_overdue <= rx_locked && (set_timer >= REALIGN_LIMIT);

    // Derive the centre, the reachable edges and the walk target, registered, so decisions wait three cycles
    // after the edges move. The centre is kept within taps -16 to 95 and placed within 16 to 95.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [9:0] edge_sum = edge_low + edge_high;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [8:0] centre = edge_sum[9:1];
    reg [6:0] centre_tap;
    reg       centre_over;
    reg       centre_under;
    reg       centre_placed;
    reg       high_reachable;
    reg       low_reachable;
    reg [6:0] walk_base;
    reg [6:0] sweep_steps;
    reg [1:0] edge_hold;
    wire      edges_moved = edge_hold != 2'd0;

    wire probe_high = high_reachable && (side_high || !low_reachable);

    // Walk to two or three taps inside the probed edge, or for a downward wrap two taps inside the high edge
    // and sweep from there to two taps inside the next low edge
    reg [6:0] walk_offset;
    always @(*) begin
        if (centre_under)
            walk_offset = -7'd2;
        else if (probe_high)
            walk_offset = beyond_high ? -7'd2 : -7'd3;
        else
            walk_offset = beyond_low ? 7'd2 : 7'd3;
    end

    always @(posedge clk) begin
        centre_tap <= centre[8] ? 7'd0 : centre[6:0];
        centre_over <= !centre[8] && (centre[7] || (centre[6] && centre[5]));
        centre_under <= centre[8] && (centre[7:4] != 4'b1111);
        centre_placed <= !centre[8] && !centre[7] && !(centre[6] && centre[5]) && (centre[6:4] != 3'd0);
        high_reachable <= !edge_high[8] && !edge_high[7] && (edge_high[6:2] != 5'd0 || edge_high[1:0] == 2'd3) &&
                          (edge_high[6:0] != 7'd127);
        low_reachable <= !edge_low[8] && (edge_low[7:0] != 8'd0);
        walk_base <= (centre_under || probe_high ? edge_high[6:0] : edge_low[6:0]) + walk_offset;
        sweep_steps <= edge_low[6:0] - edge_high[6:0] + 7'd84;
    end

    // Walk one tap every third cycle toward the target
    wire walking = (state == S_ACQUIRE) || (state == T_CENTRE) || (state == T_OUT);
    reg  walk_up;
    reg  walk_down;
    wire at_target = !walk_up && !walk_down;

    // Compare a cycle late, which is safe because a walk step never follows a step within two cycles and
    // every position on the way is inside the guarded eye
    wire [7:0] walk_distance = {1'b0, tap_target} - {1'b0, tap};
    always @(posedge clk) begin
        walk_up <= !walk_distance[7] && (walk_distance[6:0] != 7'd0);
        walk_down <= walk_distance[7];
    end

    // Decide lock loss in a register of its own
    reg lock_lost;
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            lock_lost <= 1'b0;
        else
            lock_lost <= rx_locked && !lock_lost && ((set_timer == LOCK_LIMIT) || (error_run == 5'd16));

    // Compare the timers and counts a cycle ahead. Each flag is set in the cycle before its count reaches
    // the value in the state that reads it, and every such state starts its count from 0 (or from 1 for the
    // scan), so no flag is read on entry.
    reg settle_end;
    reg measure_end;
    reg count_end;
    reg scan_end;
    reg acquire_end;
    reg out_ready;
    reg align_end;
    reg wait_end;
    reg tap_end;
    reg steps_pending;
    reg moving;
    wire count_step = decoded_valid && measure_seen;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            settle_end <= 1'b0;
            measure_end <= 1'b0;
            count_end <= 1'b0;
            scan_end <= 1'b0;
            acquire_end <= 1'b0;
            out_ready <= 1'b0;
            align_end <= 1'b0;
            wait_end <= 1'b0;
            tap_end <= 1'b0;
        end else begin
            settle_end <= (state == S_SETTLE) && (timer == SETTLE_LAST - 10'd1);
            measure_end <= (state == S_MEASURE) && (timer == MEASURE_LIMIT - 10'd1);
            count_end <= (state == S_MEASURE) &&
                         (count_step ? measure_count == MEASURE_LAST - 7'd1 : measure_count == MEASURE_LAST);
            scan_end <= (state == S_SCAN) && (scan_count == 8'd159);
            acquire_end <= (state == S_ACQUIRE) && at_target && (timer == LOCK_LIMIT - 10'd1);
            out_ready <= (state == T_OUT) && (timer == 10'd2 || timer == 10'd3);
            align_end <= (ALIGN_WAIT == 10'd0) ? (state == T_ARMED) :
                         (state == T_ALIGN) && (timer == ALIGN_WAIT - 10'd1);
            wait_end <= (state == T_WAIT) && (timer == 10'd39);
            tap_end <= delay_step ? (delay_up ? tap == 7'd79 : tap == 7'd81) : tap == 7'd80;
        end

    // Classify the measurement symbol
    wire measure_fail = measure_seen && decoded_valid && (decoded_error || comma_misplaced);
    wire measure_pass = measure_seen && decoded_valid && !decoded_error && !comma_misplaced && count_end;
    wire measure_done = measure_pass || measure_fail || measure_end;

    // Request a step from the walk, the probe sequence or the eye search. The direction follows from the
    // state alone, because each state has one source of steps.
    wire walk_request = walking && !at_target;
    wire probe_request = (state == T_PROBE) && steps_pending && !step_phase;
    wire record_request = (state == S_RECORD) && !tap_end;
    wire step_request = walk_request || probe_request || record_request;
    wire step_direction = walking ? walk_up : (state == T_PROBE) ? sequence_up : 1'b1;

    // Issue a step, never in two cycles running and never past the end of the range. The limit flag is
    // registered first, which is safe because the tap count already keeps steps within 0 to 127.
    reg at_limit;
    reg step_late;
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            at_limit <= 1'b0;
        else
            at_limit <= delay_limit;

    wire step_blocked = delay_step || (at_limit && (step_direction == tap[6])) || lock_lost ||
                        (walking && step_late);
    wire step_now = step_request && !step_blocked && (delay_up == step_direction);

    // Walk one step in three cycles, so that the late tap count and comparison are fresh at each step. Turn
    // the direction only while no step is high and step a cycle later, so that DIRECTION never changes at
    // an edge of MOVE.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_step <= 1'b0;
            delay_up <= 1'b1;
            step_late <= 1'b0;
        end else begin
            step_late <= delay_step;
            delay_step <= step_now;
            if (step_request && !delay_step)
                delay_up <= step_direction;
        end
    end

    // Count symbols, the scan and the probe steps without reset, since every count is loaded before the state
    // that reads it
    always @(posedge clk) begin
        if (state == S_SETTLE && settle_end)
            measure_count <= 7'd0;
        else if (state == S_MEASURE && count_step)
            measure_count <= measure_count + 7'd1;

        // Find the widest run, reading the ring twice so that a run across tap 79 is seen whole
        if (state == S_RECORD) begin
            scan_count <= 8'd1;
            run_length <= 8'd0;
            best_length <= 8'd0;
            best_start <= 8'd0;
            best_end <= 8'd0;
        end else if (state == S_SCAN) begin
            scan_count <= scan_count + 8'd1;
            if (pass_ring[79]) begin
                if (run_length != 8'd80)
                    run_length <= run_length + 8'd1;
                if (run_length == 8'd0)
                    run_start <= scan_count;
                if (run_length >= best_length && run_length != 8'd80) begin
                    best_length <= run_length + 8'd1;
                    best_start <= (run_length == 8'd0) ? scan_count : run_start;
                    best_end <= scan_count;
                end
            end else
                run_length <= 8'd0;
        end

        // Load the probe sequence, turn back half way through a probe, then count down to the slip
        if (state == T_ALIGN && align_end) begin
            settle_left <= SLIP_DELAY;
            sequence_up <= (mode == MODE_WRAP_DOWN) || (mode == MODE_PROBE && side_high);
            steps_left <= (mode == MODE_WRAP_DOWN) ? sweep_steps : (mode == MODE_WRAP_UP) ? 7'd0 : 7'd6;
        end else if (state == T_PROBE) begin
            if (steps_pending) begin
                if (step_now) begin
                    steps_left <= steps_left - 7'd1;
                    if (mode == MODE_PROBE && steps_left == 7'd4)
                        sequence_up <= !sequence_up;
                end
            end else
                settle_left <= settle_left - 4'd1;
        end
    end

    // Move the edges by a registered amount, one adder each
    reg signed [8:0] low_delta;
    reg signed [8:0] high_delta;
    wire signed [8:0] probe_delta = probe_clean ? 9'sd1 : -9'sd1;
    wire signed [8:0] probe_delta_low = probe_clean ? -9'sd1 : 9'sd1;
    wire probe_valid = probe_done && !probe_void && probe_ran && mode == MODE_PROBE;

    // Rotate the pass ring, one bit per tap measured, then twice round for the scan. Tap 80 samples the
    // point of tap 0 one bit later and is combined with it, so that a bit boundary between taps 79 and 80 is seen.
    always @(posedge clk) begin
        if (state == S_START)
            pass_ring <= {80{1'b1}};
        else if (state == S_RECORD)
            pass_ring <= {pass_ring[78:0], pass_ring[79] & measure_passed};
        else if (state == S_SCAN)
            pass_ring <= {pass_ring[78:0], pass_ring[79]};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_START;
            tap <= 7'd0;
            tap_target <= 7'd0;
            timer <= 10'd0;
            measure_seen <= 1'b0;
            measure_aligned <= 1'b0;
            measure_passed <= 1'b0;
            edge_low <= 9'sd0;
            edge_high <= 9'sd0;
            edge_hold <= 2'd3;
            low_delta <= 9'sd0;
            high_delta <= 9'sd0;
            mode <= MODE_PROBE;
            side_high <= 1'b0;
            beyond_high <= 1'b0;
            beyond_low <= 1'b0;
            idle_count <= 2'd0;
            error_run <= 5'd0;
            set_timer <= 10'd0;
            steps_pending <= 1'b0;
            moving <= 1'b0;
            step_phase <= 1'b0;
            probe_ran <= 1'b0;
            delay_reset <= 1'b0;
            slip_skip <= 1'b0;
            slip_repeat <= 1'b0;
            probe_mark <= 1'b0;
            force_bad <= 1'b0;
        end else begin
            delay_reset <= 1'b0;
            slip_skip <= 1'b0;
            slip_repeat <= 1'b0;
            probe_mark <= 1'b0;
            force_bad <= 1'b0;

            // Count taps a cycle after they are issued, and move the edges
            if (delay_step)
                tap <= tap + {{6{!delay_up}}, 1'b1};
            edge_low <= edge_low + low_delta;
            edge_high <= edge_high + high_delta;
            low_delta <= 9'sd0;
            high_delta <= 9'sd0;
            moving <= 1'b0;
            edge_hold <= {edge_hold[1] & edge_hold[0], edge_hold[1] & !edge_hold[0]};

            // Time sets and runs of code errors while locked
            if (set_good || !rx_locked)
                set_timer <= 10'd0;
            else
                set_timer <= set_timer + 10'd1;
            if (!rx_locked || align_hold)
                error_run <= 5'd0;
            else if (decoded_valid)
                error_run <= !decoded_error ? 5'd0 : (error_run == 5'd16) ? error_run : error_run + 5'd1;
            if (idle_first_copy)
                idle_count <= {idle_count[1] | idle_count[0], idle_count[1] | !idle_count[0]};

            case (state)
                S_START: begin
                    delay_reset <= 1'b1;
                    tap <= 7'd0;
                    timer <= 10'd0;
                    measure_aligned <= 1'b0;
                    state <= S_SETTLE;
                end

                S_SETTLE: begin
                    // Fail a tap at once when a comma moves the known boundary while it settles, because the
                    // gearbox has then realigned and the count alone would pass a step across a bit boundary
                    timer <= timer + 10'd1;
                    if (measure_aligned && decoded_valid && comma_misplaced) begin
                        timer <= 10'd0;
                        measure_passed <= 1'b0;
                        state <= S_RECORD;
                    end else if (settle_end) begin
                        timer <= 10'd0;
                        measure_seen <= measure_aligned;
                        state <= S_MEASURE;
                    end
                end

                S_MEASURE: begin
                    // Count clean symbols at once after a passing tap, else from the next comma
                    timer <= timer + 10'd1;
                    if (decoded_valid && !measure_seen && decoded_comma)
                        measure_seen <= 1'b1;
                    if (measure_done) begin
                        measure_passed <= measure_pass;
                        state <= S_RECORD;
                    end
                end

                S_RECORD: begin
                    // Record the tap and step to the next, keeping the symbol boundary of a passing tap
                    timer <= 10'd0;
                    measure_aligned <= measure_passed;
                    if (tap_end)
                        state <= S_SCAN;
                    else
                        state <= S_SETTLE;
                end

                S_SCAN: begin
                    if (scan_end) begin
                        edge_low <= $signed({1'b0, best_start});
                        edge_high <= $signed({1'b0, best_end});
                        edge_hold <= 2'd3;
                        state <= S_PLACE;
                    end
                end

                S_PLACE: begin
                    // Give up on an eye under 16 taps, bring the centre into taps 16 to 95, then start from tap 0
                    if (best_length[7:4] == 4'd0)
                        state <= S_START;
                    else if (!edges_moved && centre_over) begin
                        low_delta <= -9'sd80;
                        high_delta <= -9'sd80;
                        moving <= 1'b1;
                        edge_hold <= 2'd3;
                    end else if (!edges_moved && !centre_placed) begin
                        low_delta <= 9'sd80;
                        high_delta <= 9'sd80;
                        moving <= 1'b1;
                        edge_hold <= 2'd3;
                    end else if (!edges_moved) begin
                        delay_reset <= 1'b1;
                        tap <= 7'd0;
                        tap_target <= centre_tap;
                        timer <= 10'd0;
                        state <= S_ACQUIRE;
                    end
                end

                S_ACQUIRE: begin
                    if (at_target)
                        timer <= timer + 10'd1;
                    if (set_good && at_target) begin
                        idle_count <= 2'd0;
                        side_high <= 1'b1;
                        beyond_high <= 1'b0;
                        beyond_low <= 1'b0;
                        state <= T_CENTRE;
                    end else if (acquire_end)
                        state <= S_START;
                end

                T_CENTRE: begin
                    // Probe one idle set in four, or wrap when the centre leaves taps -16 to 95
                    tap_target <= centre_tap;
                    timer <= 10'd0;
                    if (idle_count == 2'd3 && !edges_moved && !moving) begin
                        if (centre_over) begin
                            mode <= MODE_WRAP_UP;
                            tap_target <= tap;
                            state <= T_OUT;
                        end else if (centre_under) begin
                            mode <= MODE_WRAP_DOWN;
                            tap_target <= walk_base;
                            state <= T_OUT;
                        end else if (high_reachable || low_reachable) begin
                            mode <= MODE_PROBE;
                            side_high <= probe_high;
                            tap_target <= walk_base;
                            state <= T_OUT;
                        end
                    end
                end

                T_OUT: begin
                    // Wait for the late comparison to see the new target
                    if (timer != 10'd3)
                        timer <= timer + 10'd1;
                    if (out_ready && at_target && !delay_step)
                        state <= T_ARMED;
                end

                T_ARMED: begin
                    // Leave an idle set unprobed while sets are overdue, so that a set realigned to late
                    // still counts before the lock timeout
                    timer <= 10'd0;
                    if (idle_first_copy && !set_overdue) begin
                        probe_mark <= 1'b1;
                        state <= T_ALIGN;
                    end
                end

                T_ALIGN: begin
                    timer <= timer + 10'd1;
                    if (align_end) begin
                        timer <= 10'd0;
                        probe_ran <= 1'b1;
                        step_phase <= 1'b0;
                        steps_pending <= (mode == MODE_WRAP_DOWN) ? sweep_steps != 7'd0 : mode == MODE_PROBE;
                        state <= T_PROBE;
                    end
                end

                T_PROBE: begin
                    // Jump one bit period down at once for an upward wrap
                    if (mode == MODE_WRAP_UP && !steps_pending && settle_left == SLIP_DELAY && !step_phase) begin
                        delay_reset <= 1'b1;
                        tap <= 7'd0;
                        low_delta <= -9'sd80;
                        high_delta <= -9'sd80;
                        moving <= 1'b1;
                    end

                    // Step every second cycle, turning back half way through a probe, and ask again at once
                    // for a step held back by a turn
                    if (steps_pending) begin
                        step_phase <= !step_phase && step_now;
                        if (step_now)
                            steps_pending <= steps_left != 7'd1;
                    end else begin
                        // Slip once the last change has reached the gearbox
                        step_phase <= 1'b1;
                        if (settle_left == 4'd0) begin
                            slip_skip <= mode == MODE_WRAP_UP;
                            slip_repeat <= mode == MODE_WRAP_DOWN;
                            force_bad <= mode == MODE_WRAP_DOWN;
                            if (mode == MODE_WRAP_DOWN) begin
                                low_delta <= 9'sd80;
                                high_delta <= 9'sd80;
                                moving <= 1'b1;
                            end
                            state <= T_WAIT;
                        end
                    end
                end

                T_WAIT: begin
                    timer <= timer + 10'd1;
                    if (probe_done || wait_end) begin
                        timer <= 10'd0;
                        state <= T_UPDATE;

                        // Move the probed edge, and the unreachable edge with it to keep the width
                        if (probe_valid && side_high) begin
                            beyond_high <= probe_clean;
                            if (beyond_high == probe_clean) begin
                                high_delta <= probe_delta;
                                moving <= 1'b1;
                                if (!low_reachable)
                                    low_delta <= probe_delta;
                            end
                        end
                        if (probe_valid && !side_high) begin
                            beyond_low <= probe_clean;
                            if (beyond_low == probe_clean) begin
                                low_delta <= probe_delta_low;
                                moving <= 1'b1;
                                if (!high_reachable)
                                    high_delta <= probe_delta_low;
                            end
                        end
                    end
                end

                T_UPDATE: begin
                    edge_hold <= 2'd3;
                    idle_count <= 2'd0;
                    side_high <= !side_high;
                    probe_ran <= 1'b0;
                    state <= T_CENTRE;
                end

                default: state <= S_START;
            endcase

            if (lock_lost)
                state <= S_START;
        end
    end

endmodule
