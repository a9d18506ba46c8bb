// Lane PHY look-ahead assertions

`timescale 1ns / 1ps
`include "phy_timing.vh"

module phy_assert #(
    parameter integer DELAY_LATENCY = 1,
    parameter integer FOUR_STATE = 0
) (
    input wire        clk,
    input wire        rst_n,

    // Gearbox
    input wire [14:2] fill,
    input wire        emit,
    input wire [3:0]  slot_index,
    input wire [13:10] place_hit,
    input wire [6:0]  candidate,
    input wire        candidate_valid,
    input wire [13:10] candidate_hit,
    input wire [13:10] comma_now,
    input wire        align_hold,
    input wire        align_keep,

    // Tracker states and counts
    input wire [3:0]  state,
    input wire [1:0]  mode,
    input wire [9:0]  timer,
    input wire [6:0]  tap,
    input wire [6:0]  measure_count,
    input wire [7:0]  scan_count,
    input wire [7:0]  run_length,
    input wire [7:0]  best_length,
    input wire        ring_top,
    input wire [6:0]  steps_left,
    input wire [3:0]  settle_left,
    input wire signed [8:0] low_delta,
    input wire signed [8:0] high_delta,

    // Tracker flags
    input wire        settle_end,
    input wire        measure_end,
    input wire        count_end,
    input wire        scan_end,
    input wire        acquire_end,
    input wire        out_ready,
    input wire        align_end,
    input wire        wait_end,
    input wire        tap_end,
    input wire        steps_pending,
    input wire        moving,

    // Received packet
    input wire        rx_pkt_valid,
    input wire [79:0] rx_pkt,

    // Outputs and reset registers that must never be unknown in four-state simulation, data outputs only
    // while their valid is high
    input wire [139:0] known_outputs,
    input wire [75:0]  known_lock,
    input wire [42:0]  known_align
);

    localparam [3:0] S_START = 4'd0, S_SETTLE = 4'd1, S_MEASURE = 4'd2, S_SCAN = 4'd3, S_PLACE = 4'd4,
                     S_ACQUIRE = 4'd5, S_RECORD = 4'd6, T_OUT = 4'd9,
                     T_ALIGN = 4'd11, T_PROBE = 4'd12, T_WAIT = 4'd13;

    // Compare values as the tracker read them before the look-ahead flags
    localparam integer SETTLE_LAST = DELAY_LATENCY + 7;
    localparam integer MEASURE_TIMEOUT = 330;
    localparam integer MEASURE_LAST = 11;
    localparam integer SCAN_LAST = 160;
    localparam integer LOCK_TIMEOUT = `PHY_LOCK_TIMEOUT;
    localparam integer OUT_WAIT = 3;
    localparam integer ALIGN_WAIT = 3 - DELAY_LATENCY;
    localparam integer WAIT_LAST = 40;
    localparam integer TAP_LAST = 80;
    localparam integer SLIP_DELAY = DELAY_LATENCY + 2;

    // Check groups and their counters
    localparam integer FILL = 0, EMIT = 1, PLACE = 2, CANDIDATE = 3,
                       SETTLE = 4, MEASURE = 5, COUNT = 6, SCAN = 7, ACQUIRE = 8, OUT = 9, ALIGN = 10,
                       WAIT = 11, TAP = 12, STEPS = 13, MOVING = 14,
                       ENTRY = 15,
                       LOAD_WINDOW = 16, LOAD_CANDIDATE = 17, LOAD_COUNT = 18, LOAD_SCAN = 19, LOAD_RUN = 20,
                       LOAD_BEST = 21, LOAD_PROBE = 22,
                       UNKNOWN = 23, SETTLED = 24, CHECKS = 25;

    integer failures = 0;
    string  path;
    initial path = $sformatf("%m");

    // Count cycles since reset
    integer cycle = 0;
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            cycle <= 0;
        else
            cycle <= cycle + 1;

    integer checked [0:CHECKS - 1];
    integer high [0:CHECKS - 1];
    integer failed [0:CHECKS - 1];
    integer index;
    initial
        for (index = 0; index < CHECKS; index = index + 1) begin
            checked[index] = 0;
            high[index] = 0;
            failed[index] = 0;
        end

    function [8*16-1:0] check_name(input integer which);
        case (which)
            FILL: check_name = "fill";
            EMIT: check_name = "emit";
            PLACE: check_name = "place_hit";
            CANDIDATE: check_name = "candidate_hit";
            SETTLE: check_name = "settle_end";
            MEASURE: check_name = "measure_end";
            COUNT: check_name = "count_end";
            SCAN: check_name = "scan_end";
            ACQUIRE: check_name = "acquire_end";
            OUT: check_name = "out_ready";
            ALIGN: check_name = "align_end";
            WAIT: check_name = "wait_end";
            TAP: check_name = "tap_end";
            STEPS: check_name = "steps_pending";
            MOVING: check_name = "moving";
            ENTRY: check_name = "entry_count";
            LOAD_WINDOW: check_name = "window_late";
            LOAD_CANDIDATE: check_name = "candidate";
            LOAD_COUNT: check_name = "measure_count";
            LOAD_SCAN: check_name = "scan_registers";
            LOAD_RUN: check_name = "run_start";
            LOAD_BEST: check_name = "best_start_end";
            LOAD_PROBE: check_name = "probe_counts";
            UNKNOWN: check_name = "unknown";
            SETTLED: check_name = "packet-settled";
            default: check_name = "?";
        endcase
    endfunction

    // Count a check and report a mismatch
    task automatic check(input integer which, input [255:0] seen, input [255:0] wanted, input is_high);
        begin
            checked[which] = checked[which] + 1;
            if (is_high)
                high[which] = high[which] + 1;
            if (seen !== wanted) begin
                failures = failures + 1;
                failed[which] = failed[which] + 1;
                if (failed[which] <= 5)
                    $display("FAIL at %0t: phy-assert %0s %0s is 'h%0h, expected 'h%0h, cycle %0d after reset, state %0d, timer %0d",
                             $time, path, check_name(which), seen, wanted, cycle, state, timer);
            end
        end
    endtask

    // Recompute the gearbox decisions from the present fill, slot index and candidate. A comma i bits back
    // starts slot symbol 0 when i - 4 bits are unread at index 0, and repeats a stray comma when the
    // candidate is 20 - i.
    wire         fill_one_hot = fill != 13'd0 && (fill & (fill - 13'd1)) == 13'd0 && !fill[2];
    wire [13:10] place_old = fill[9:6] & {4{slot_index == 4'd0}};
    wire [13:10] candidate_old = {4{candidate_valid}} &
                                 {candidate == 7'd7, candidate == 7'd8, candidate == 7'd9, candidate == 7'd10};

    always @(posedge clk)
        if (rst_n === 1'b1) begin
            check(FILL, fill_one_hot, 1, 1);
            check(EMIT, emit, |fill[14:10], emit);
            if (align_keep && !align_hold)
                check(PLACE, place_hit, place_old, place_hit != 4'd0);
            check(CANDIDATE, candidate_hit, candidate_old, candidate_hit != 4'd0);
        end

    // Recompute each tracker compare in every cycle of the state that reads its flag
    reg [3:0] state_before;
    always @(posedge clk)
        if (rst_n === 1'b1) begin
            case (state)
                S_SETTLE: check(SETTLE, settle_end, timer == SETTLE_LAST, settle_end);
                S_MEASURE: begin
                    check(MEASURE, measure_end, timer == MEASURE_TIMEOUT, measure_end);
                    check(COUNT, count_end, measure_count == MEASURE_LAST, count_end);
                end
                S_SCAN: check(SCAN, scan_end, scan_count == SCAN_LAST, scan_end);
                S_ACQUIRE: check(ACQUIRE, acquire_end, timer == LOCK_TIMEOUT, acquire_end);
                T_OUT: check(OUT, out_ready, timer == OUT_WAIT, out_ready);
                T_ALIGN: check(ALIGN, align_end, timer == ALIGN_WAIT, align_end);
                T_WAIT: check(WAIT, wait_end, timer == WAIT_LAST, wait_end);
                S_RECORD: check(TAP, tap_end, tap == TAP_LAST, tap_end);
                T_PROBE: check(STEPS, steps_pending, steps_left != 7'd0, steps_pending);
                default: ;
            endcase

            // Check the edge move flag in every cycle, which covers the cycles of T_CENTRE that read it
            check(MOVING, moving, low_delta != 9'sd0 || high_delta != 9'sd0, moving);

            // Check the count on entry to each state that reads a flag (the scan starts from 1)
            if (state !== state_before)
                case (state)
                    S_SETTLE, S_ACQUIRE, T_OUT, T_ALIGN, T_WAIT: check(ENTRY, timer, 0, 1);
                    S_MEASURE: check(ENTRY, {timer, measure_count}, 0, 1);
                    S_SCAN: check(ENTRY, scan_count, 1, 1);
                    T_PROBE: check(ENTRY, settle_left, SLIP_DELAY, 1);
                    default: ;
                endcase
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            state_before <= S_START;
        else
            state_before <= state;

    // Track the loads of the registers without reset, and check each read against them
    reg window_loaded = 1'b0;
    reg candidate_loaded;
    reg count_loaded;
    reg scan_loaded;
    reg run_loaded;
    reg best_loaded;
    reg probe_loaded;

    wire run_load = state == S_SCAN && ring_top && run_length == 8'd0;
    wire best_load = state == S_SCAN && ring_top && run_length >= best_length && run_length != 8'd80;

    always @(posedge clk)
        window_loaded <= 1'b1;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            candidate_loaded <= 1'b0;
            count_loaded <= 1'b0;
            scan_loaded <= 1'b0;
            run_loaded <= 1'b0;
            best_loaded <= 1'b0;
            probe_loaded <= 1'b0;
        end else begin
            if (comma_now != 4'd0)
                candidate_loaded <= 1'b1;
            if (state == S_SETTLE && settle_end)
                count_loaded <= 1'b1;
            if (state == S_RECORD)
                scan_loaded <= 1'b1;
            if (run_load)
                run_loaded <= 1'b1;
            if (best_load || state == S_RECORD)
                best_loaded <= 1'b1;
            if (state == T_ALIGN && align_end)
                probe_loaded <= 1'b1;
        end

    always @(posedge clk)
        if (rst_n === 1'b1) begin
            if (emit)
                check(LOAD_WINDOW, window_loaded, 1, 1);
            if (candidate_valid && align_keep && !align_hold)
                check(LOAD_CANDIDATE, candidate_loaded, 1, 1);
            if (state == S_MEASURE)
                check(LOAD_COUNT, count_loaded, 1, 1);
            if (state == S_SCAN || state == S_PLACE)
                check(LOAD_SCAN, scan_loaded, 1, 1);
            if (best_load && run_length != 8'd0)
                check(LOAD_RUN, run_loaded, 1, 1);
            if (state == S_SCAN && scan_end)
                check(LOAD_BEST, best_loaded, 1, 1);
            if (state == T_PROBE)
                check(LOAD_PROBE, probe_loaded, 1, 1);
        end

    // Check that the packet output holds in the cycle before its valid flag, which the link layer's receiver
    // decodes ahead
    reg [79:0] rx_pkt_before;
    always @(posedge clk) begin
        if (rst_n === 1'b1 && rx_pkt_valid)
            check(SETTLED, rx_pkt, rx_pkt_before, 1);
        rx_pkt_before <= rx_pkt;
    end

    // Look for unknown bits in the outputs and reset registers, in four-state simulation only
    always @(posedge clk)
        if (FOUR_STATE != 0 && rst_n === 1'b1) begin
            checked[UNKNOWN] = checked[UNKNOWN] + 1;
            high[UNKNOWN] = high[UNKNOWN] + 1;
            if (^known_outputs === 1'bx)
                unknown_seen("outputs", known_outputs);
            if (^known_lock === 1'bx)
                unknown_seen("tracker registers", known_lock);
            if (^known_align === 1'bx)
                unknown_seen("gearbox registers", known_align);
        end

    task automatic unknown_seen(input [8*24-1:0] group, input [139:0] value);
        begin
            failures = failures + 1;
            failed[UNKNOWN] = failed[UNKNOWN] + 1;
            if (failed[UNKNOWN] <= 5)
                $display("FAIL at %0t: phy-assert %0s unknown in %0s, cycle %0d after reset: %b", $time, path, group, cycle,
                         value);
        end
    endtask

    // Print the count of checked cycles per check, the cycles in which the flag was high and the mismatches
    task report;
        begin
            for (index = 0; index < CHECKS; index = index + 1)
                if (index != UNKNOWN || FOUR_STATE != 0)
                    $display("phy-assert: %0s %0s checked %0d high %0d failed %0d", path, check_name(index),
                             checked[index], high[index], failed[index]);
            $display("phy-assert: %0s %0d failures", path, failures);
        end
    endtask

endmodule
