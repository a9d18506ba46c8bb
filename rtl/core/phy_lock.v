// Eye search, drift tracking and lock

module phy_lock #(
    parameter integer DELAY_LATENCY = 3,
    parameter integer LOCK_TIMEOUT = 750,
    parameter integer MEASURE_SYMBOLS = 64,
    parameter integer MEASURE_TIMEOUT = 600,
    parameter integer MIN_EYE = 16
) (
    input  wire       clk,
    input  wire       rst_n,
    output reg        delay_step,
    output reg        delay_up,
    output reg        delay_reset,
    input  wire       delay_limit,
    output wire       rx_locked,
    output wire [6:0] rx_tap,
    input  wire [6:0] slot_bit,
    input  wire       decoded_valid,
    input  wire       decoded_error,
    input  wire       decoded_comma,
    input  wire       comma_misplaced,
    input  wire       set_good,
    input  wire       idle_first_copy,
    input  wire       probe_done,
    input  wire       probe_clean,
    input  wire       probe_void,
    output wire       align_hold,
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
                     T_CENTRE  = 4'd8,
                     T_OUT     = 4'd9,
                     T_ARMED   = 4'd10,
                     T_ALIGN   = 4'd11,
                     T_PROBE   = 4'd12,
                     T_WAIT    = 4'd13;

    localparam [1:0] MODE_PROBE = 2'd0,
                     MODE_WRAP_UP = 2'd1,
                     MODE_WRAP_DOWN = 2'd2;

    // First slot bit at which the probe may start, so that its first step reaches the second copy
    localparam integer PROBE_START = 63 - 4 * (4 + DELAY_LATENCY);
    localparam [7:0] SLIP_DELAY = DELAY_LATENCY + 2;

    reg [3:0]  state;
    reg [6:0]  tap;
    reg [7:0]  tap_target;
    reg [9:0]  timer;
    reg [79:0] pass_ring;
    reg        measure_seen;
    reg [6:0]  measure_count;
    reg [7:0]  scan_count;
    reg [7:0]  run_length;
    reg [7:0]  best_length;
    reg [7:0]  best_end;
    reg signed [9:0] edge_low;
    reg signed [9:0] edge_high;
    reg [1:0]  mode;
    reg        side_high;
    reg        beyond_high;
    reg        beyond_low;
    reg [1:0]  idle_count;
    reg [4:0]  error_run;
    reg [9:0]  set_timer;
    reg [7:0]  sequence_count;
    reg [7:0]  sequence_steps;
    reg        sequence_up;
    reg        probe_ran;

    assign rx_tap = tap;
    assign rx_locked = state[3];
    assign align_hold = (state == T_ALIGN) || (state == T_PROBE) || (state == T_WAIT);

    // Derive the centre and the reachable edges
    wire signed [10:0] edge_sum = edge_low + edge_high;
    wire signed [9:0]  centre = edge_sum[10:1];
    wire [6:0] centre_tap = (centre < 0) ? 7'd0 : (centre > 127) ? 7'd127 : centre[6:0];
    wire high_reachable = (edge_high >= 3) && (edge_high <= 126);
    wire low_reachable = (edge_low >= 1) && (edge_low <= 124);
    wire probe_high = high_reachable && (side_high || !low_reachable);
    wire signed [9:0] base_high = edge_high - 10'sd3 + (beyond_high ? 10'sd1 : 10'sd0);
    wire signed [9:0] base_low = edge_low + 10'sd3 - (beyond_low ? 10'sd1 : 10'sd0);

    // Sweep a downward wrap from two taps inside the high edge to two taps inside the next low edge
    wire signed [9:0] sweep_base = edge_high - 10'sd2;
    wire signed [9:0] sweep_steps = edge_low + 10'sd82 - $signed({3'd0, tap});

    // Walk one tap every second cycle toward the target
    wire walking = (state == S_ACQUIRE) || (state == T_CENTRE) || (state == T_OUT);
    wire walk_up = {1'b0, tap} < tap_target;
    wire walk_down = {1'b0, tap} > tap_target;
    wire walk_now = walking && (walk_up || walk_down);

    // Check lock loss
    wire lock_lost = rx_locked && ((set_timer >= LOCK_TIMEOUT) || (error_run >= 5'd16));

    // Classify the measurement symbol
    wire measure_fail = measure_seen && decoded_valid && (decoded_error || comma_misplaced);
    wire measure_pass = measure_seen && decoded_valid && !decoded_error && !comma_misplaced &&
                        (measure_count == MEASURE_SYMBOLS - 1);
    wire measure_timeout = timer == MEASURE_TIMEOUT;

    // Locate the widest run found by the scan
    wire [8:0] run_first = 9'd48 + best_end - best_length + 9'd1;
    wire [8:0] run_last = 9'd48 + best_end;

    reg step_request;
    reg step_direction;

    always @(*) begin
        step_request = 1'b0;
        step_direction = 1'b1;
        if (walk_now) begin
            step_request = 1'b1;
            step_direction = walk_up;
        end
        if (state == T_PROBE && sequence_count < {sequence_steps[6:0], 1'b0} && !sequence_count[0]) begin
            step_request = 1'b1;
            step_direction = sequence_up;
        end
        if (state == S_MEASURE && (measure_pass || measure_fail || measure_timeout) && tap != 7'd127)
            step_request = 1'b1;
    end

    // Issue a step, never in two cycles running and never past the end of the range
    wire step_blocked = delay_step || (delay_limit && (step_direction == tap[6]));
    wire step_now = step_request && !step_blocked;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_step <= 1'b0;
            delay_up <= 1'b1;
        end else begin
            delay_step <= step_now && !lock_lost;
            if (step_now)
                delay_up <= step_direction;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_START;
            tap <= 7'd0;
            tap_target <= 8'd0;
            timer <= 10'd0;
            pass_ring <= {80{1'b1}};
            measure_seen <= 1'b0;
            measure_count <= 7'd0;
            scan_count <= 8'd0;
            run_length <= 8'd0;
            best_length <= 8'd0;
            best_end <= 8'd0;
            edge_low <= 10'sd0;
            edge_high <= 10'sd0;
            mode <= MODE_PROBE;
            side_high <= 1'b0;
            beyond_high <= 1'b0;
            beyond_low <= 1'b0;
            idle_count <= 2'd0;
            error_run <= 5'd0;
            set_timer <= 10'd0;
            sequence_count <= 8'd0;
            sequence_steps <= 8'd0;
            sequence_up <= 1'b0;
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

            // Count taps as they are issued
            if (step_now && !lock_lost)
                tap <= step_direction ? tap + 7'd1 : tap - 7'd1;

            // Time sets and runs of code errors while locked
            if (set_good || !rx_locked)
                set_timer <= 10'd0;
            else if (set_timer != 10'h3FF)
                set_timer <= set_timer + 10'd1;
            if (!rx_locked || state == T_PROBE || state == T_WAIT)
                error_run <= 5'd0;
            else if (decoded_valid)
                error_run <= decoded_error ? (error_run == 5'd31 ? error_run : error_run + 5'd1) : 5'd0;
            if (idle_first_copy && idle_count != 2'd3)
                idle_count <= idle_count + 2'd1;

            case (state)
                S_START: begin
                    delay_reset <= 1'b1;
                    tap <= 7'd0;
                    pass_ring <= {80{1'b1}};
                    timer <= 10'd0;
                    state <= S_SETTLE;
                end

                S_SETTLE: begin
                    timer <= timer + 10'd1;
                    if (timer == 10'd8) begin
                        timer <= 10'd0;
                        measure_seen <= 1'b0;
                        measure_count <= 7'd0;
                        state <= S_MEASURE;
                    end
                end

                S_MEASURE: begin
                    timer <= timer + 10'd1;
                    if (decoded_valid && !measure_seen && decoded_comma)
                        measure_seen <= 1'b1;
                    else if (decoded_valid && measure_seen)
                        measure_count <= measure_count + 7'd1;
                    if (measure_pass || measure_fail || measure_timeout) begin
                        pass_ring <= {pass_ring[78:0], pass_ring[79] & measure_pass};
                        timer <= 10'd0;
                        if (tap == 7'd127) begin
                            scan_count <= 8'd0;
                            run_length <= 8'd0;
                            best_length <= 8'd0;
                            best_end <= 8'd0;
                            state <= S_SCAN;
                        end else
                            state <= S_SETTLE;
                    end
                end

                S_SCAN: begin
                    // Rotate the ring twice so that a run across tap 79 is seen whole
                    pass_ring <= {pass_ring[78:0], pass_ring[79]};
                    scan_count <= scan_count + 8'd1;
                    if (pass_ring[79]) begin
                        if (run_length != 8'd80)
                            run_length <= run_length + 8'd1;
                        if (run_length + 8'd1 > best_length && run_length != 8'd80) begin
                            best_length <= run_length + 8'd1;
                            best_end <= scan_count;
                        end
                    end else
                        run_length <= 8'd0;
                    if (scan_count == 8'd159) begin
                        edge_low <= {1'b0, run_first};
                        edge_high <= {1'b0, run_last};
                        state <= S_PLACE;
                    end
                end

                S_PLACE: begin
                    // Bring the centre into taps 8 to 87
                    if (best_length < MIN_EYE)
                        state <= S_START;
                    else if (centre > 87) begin
                        edge_low <= edge_low - 10'sd80;
                        edge_high <= edge_high - 10'sd80;
                    end else if (centre < 8) begin
                        edge_low <= edge_low + 10'sd80;
                        edge_high <= edge_high + 10'sd80;
                    end else begin
                        delay_reset <= 1'b1;
                        tap <= 7'd0;
                        tap_target <= {1'b0, centre_tap};
                        timer <= 10'd0;
                        state <= S_ACQUIRE;
                    end
                end

                S_ACQUIRE: begin
                    if (!walk_now && {1'b0, tap} == tap_target)
                        timer <= timer + 10'd1;
                    if (set_good && {1'b0, tap} == tap_target) begin
                        idle_count <= 2'd0;
                        side_high <= 1'b1;
                        beyond_high <= 1'b0;
                        beyond_low <= 1'b0;
                        state <= T_CENTRE;
                    end else if (timer == LOCK_TIMEOUT)
                        state <= S_START;
                end

                T_CENTRE: begin
                    tap_target <= {1'b0, centre_tap};
                    if (idle_count == 2'd3) begin
                        if (centre > 88) begin
                            mode <= MODE_WRAP_UP;
                            tap_target <= {1'b0, tap};
                            state <= T_ARMED;
                        end else if (centre < -8) begin
                            mode <= MODE_WRAP_DOWN;
                            tap_target <= sweep_base[7:0];
                            state <= T_OUT;
                        end else if (high_reachable || low_reachable) begin
                            mode <= MODE_PROBE;
                            side_high <= probe_high;
                            tap_target <= probe_high ? base_high[7:0] : base_low[7:0];
                            state <= T_OUT;
                        end
                    end
                end

                T_OUT: begin
                    if ({1'b0, tap} == tap_target && !delay_step)
                        state <= T_ARMED;
                end

                T_ARMED: begin
                    if (idle_first_copy) begin
                        probe_mark <= 1'b1;
                        state <= T_ALIGN;
                    end
                end

                T_ALIGN: begin
                    // Start so that the first step reaches the second copy
                    if (slot_bit >= PROBE_START && slot_bit < PROBE_START + 8) begin
                        sequence_count <= 8'd0;
                        probe_ran <= 1'b1;
                        sequence_up <= (mode == MODE_WRAP_DOWN) || (mode == MODE_PROBE && side_high);
                        if (mode == MODE_WRAP_DOWN)
                            sequence_steps <= sweep_steps[7:0];
                        else if (mode == MODE_WRAP_UP)
                            sequence_steps <= 8'd0;
                        else
                            sequence_steps <= 8'd6;
                        state <= T_PROBE;
                    end else if (slot_bit >= PROBE_START + 8) begin
                        probe_ran <= 1'b0;
                        state <= T_WAIT;
                    end
                end

                T_PROBE: begin
                    sequence_count <= sequence_count + 8'd1;
                    if (mode == MODE_PROBE && sequence_count == 8'd5)
                        sequence_up <= !sequence_up;

                    // Jump one bit period down at once
                    if (mode == MODE_WRAP_UP && sequence_count == 8'd0) begin
                        delay_reset <= 1'b1;
                        tap <= 7'd0;
                        edge_low <= edge_low - 10'sd80;
                        edge_high <= edge_high - 10'sd80;
                    end

                    // Slip once the last change has reached the window
                    if (sequence_count == {sequence_steps[6:0], 1'b0} + SLIP_DELAY) begin
                        if (mode == MODE_WRAP_UP)
                            slip_skip <= 1'b1;
                        if (mode == MODE_WRAP_DOWN) begin
                            slip_repeat <= 1'b1;
                            force_bad <= 1'b1;
                            edge_low <= edge_low + 10'sd80;
                            edge_high <= edge_high + 10'sd80;
                        end
                        state <= T_WAIT;
                    end
                end

                T_WAIT: begin
                    timer <= timer + 10'd1;
                    if (probe_done || timer == 10'd40) begin
                        timer <= 10'd0;
                        idle_count <= 2'd0;
                        side_high <= !side_high;
                        state <= T_CENTRE;
                        if (probe_done && !probe_void && probe_ran && mode == MODE_PROBE) begin
                            if (side_high) begin
                                if (beyond_high == probe_clean) begin
                                    edge_high <= edge_high + (probe_clean ? 10'sd1 : -10'sd1);
                                    if (!low_reachable)
                                        edge_low <= edge_low + (probe_clean ? 10'sd1 : -10'sd1);
                                end
                                beyond_high <= probe_clean;
                            end else begin
                                if (beyond_low == probe_clean) begin
                                    edge_low <= edge_low - (probe_clean ? 10'sd1 : -10'sd1);
                                    if (!high_reachable)
                                        edge_high <= edge_high - (probe_clean ? 10'sd1 : -10'sd1);
                                end
                                beyond_low <= probe_clean;
                            end
                        end
                    end
                end

                default: state <= S_START;
            endcase

            if (lock_lost)
                state <= S_START;
        end
    end

endmodule
