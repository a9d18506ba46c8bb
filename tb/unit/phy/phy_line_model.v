// Serial line and delay line model

`timescale 1ns / 1ps

module phy_line_model #(
    parameter integer LATENCY = 2,
    parameter real    ZONE_PS = 100.0,
    parameter real    BASE_PS = 40000.0,
    parameter integer SEED = 1
) (
    input  wire       clk,
    input  wire [3:0] tx_bits,
    output reg  [3:0] rx_bits,
    input  wire       delay_step,
    input  wire       delay_up,
    input  wire       delay_reset,
    output reg        delay_limit
);

    localparam real BIT_PS = 2000.0;
    localparam real TAP_PS = 25.0;

    // Code errors in either column (bit 0 first on the wire, no valid 6b sub-block), with one 4b sub-block of
    // three ones and one of a single one, so that the running disparity after the word is known. Neither
    // word forms a comma or a run over four with the other, with itself or with any valid code next to it.
    localparam [9:0] RUN_WORD_POSITIVE = 10'b1110111101;
    localparam [9:0] RUN_WORD_NEGATIVE = 10'b0001000010;

    // Line state set by the testbench
    real    phase_ps;
    real    drift_ps_per_cycle;
    integer mode;
    integer tap;
    integer cycle;
    integer seed;
    integer steps_seen;
    integer last_step_cycle;
    integer step_rule_violations;
    integer replace_start;
    integer comma_start;
    integer plant_first;
    integer plant_aligned;
    integer plant_bit;
    integer plant_comma_start;
    integer flip_at;
    integer run_first;
    integer run_symbols;
    integer run_late;
    integer run_unknown;
    integer run_positive;
    integer run_negative;
    integer sampled_last;
    reg     plant_armed;
    reg [9:0] plant_word;
    reg [9:0] recent;

    reg       history [0:4095];
    reg       sent [0:4095];
    reg [3:0] pipe_bits [0:7];
    integer   pipe_source [0:7];
    integer   newest_source;
    integer   sample_source;
    real      sample_margin;
    integer   word_index [0:3];
    real      word_margin [0:3];
    integer   word_tap;


    initial begin
        phase_ps = 0.0;
        drift_ps_per_cycle = 0.0;
        mode = 0;
        tap = 0;
        cycle = 0;
        seed = SEED;
        steps_seen = 0;
        last_step_cycle = -10;
        step_rule_violations = 0;
        replace_start = -1000000;
        comma_start = -1000000;
        plant_first = 0;
        plant_aligned = 0;
        plant_bit = -1;
        plant_comma_start = -1;
        plant_armed = 1'b0;
        flip_at = -1000000;
        run_first = -1000000;
        run_symbols = 0;
        run_late = 0;
        run_unknown = 0;
        run_positive = 0;
        run_negative = 0;
        sampled_last = -1;
        recent = 10'd0;
        rx_bits = 4'd0;
        delay_limit = 1'b1;
        newest_source = 0;
    end

    // Flip one transmitted bit, counted back from the newest
    task flip_bit(input integer back);
        integer index;
        begin
            index = 4 * cycle - 1 - back;
            history[index & 4095] = !history[index & 4095];
        end
    endtask

    // Arm a single flipped bit that forms a comma inside symbols 1 to 8 of the slot starting at bit first,
    // at a symbol boundary or away from every boundary
    task plant_comma(input integer first, input integer aligned);
        begin
            plant_first = first;
            plant_aligned = aligned;
            plant_bit = -1;
            plant_comma_start = -1;
            plant_armed = 1'b1;
        end
    endtask

    // Flip the first bit of the newest ten that turns them into a comma
    task plant_check(input integer newest);
        integer back, k;
        begin
            for (back = 0; back < 10 && plant_armed; back = back + 1) begin
                for (k = 0; k < 10; k = k + 1)
                    plant_word[k] = history[(newest - 9 + k) & 4095];
                plant_word[9 - back] = !plant_word[9 - back];
                if (plant_word == 10'b0101111100 || plant_word == 10'b1010000011) begin
                    history[(newest - back) & 4095] = !history[(newest - back) & 4095];
                    plant_bit = newest - back;
                    plant_comma_start = newest - 9;
                    plant_armed = 1'b0;
                end
            end
        end
    endtask

    // Replace the symbols starting at bit first, on a symbol boundary of the sender, by code errors
    task replace_symbols(input integer first, input integer symbols);
        begin
            run_first = first;
            run_symbols = symbols;
        end
    endtask

    // Find the running disparity after the sent symbol starting at bit first from the last unbalanced
    // sub-block sent up to its end
    function integer sent_ones(input integer first, input integer width);
        integer k;
        begin
            sent_ones = 0;
            for (k = 0; k < width; k = k + 1)
                sent_ones = sent_ones + sent[(first + k) & 4095];
        end
    endfunction

    task sent_disparity(input integer first, output reg positive);
        integer symbol, ones;
        reg     known;
        begin
            known = 1'b0;
            positive = 1'b0;
            for (symbol = first; !known && symbol > first - 1200; symbol = symbol - 10) begin
                ones = sent_ones(symbol + 6, 4);
                if (ones != 2) begin
                    known = 1'b1;
                    positive = ones > 2;
                end else begin
                    ones = sent_ones(symbol, 6);
                    if (ones != 3) begin
                        known = 1'b1;
                        positive = ones > 3;
                    end
                end
            end
            if (!known)
                run_unknown = run_unknown + 1;
        end
    endtask

    // Overwrite one symbol of the run once it is sent whole, with the word that leaves the running disparity
    // the sender had after the symbol it replaces, so that the next symbol decodes cleanly. The sampler runs
    // about 18 bits behind the newest sent bit, so the whole symbol can still be changed.
    task replace_symbol(input integer first);
        integer k;
        reg     positive;
        begin
            sent_disparity(first, positive);
            if (first <= sampled_last + 1)
                run_late = run_late + 1;
            if (positive)
                run_positive = run_positive + 1;
            else
                run_negative = run_negative + 1;
            for (k = 0; k < 10; k = k + 1)
                history[(first + k) & 4095] = positive ? RUN_WORD_POSITIVE[k] : RUN_WORD_NEGATIVE[k];
        end
    endtask

    // Sample one bit at the receiver's edge
    function sample_bit(input integer word_cycle, input integer bit_in_word);
        real    position;
        integer index;
        real    offset;
        reg     value;
        begin
            position = (word_cycle * 8000.0 + bit_in_word * BIT_PS - tap * TAP_PS - BASE_PS - phase_ps) / BIT_PS;
            index = $rtoi(position);
            if (position < index)
                index = index - 1;
            offset = (position - index) * BIT_PS;
            value = history[index & 4095];
            if (offset < ZONE_PS && history[(index - 1) & 4095] != value)
                value = $random(seed);
            if (BIT_PS - offset < ZONE_PS && history[(index + 1) & 4095] != value)
                value = $random(seed);
            sample_source = index;
            sample_margin = (offset < BIT_PS - offset) ? offset : BIT_PS - offset;
            sample_bit = value;
        end
    endfunction

    integer bit_index;
    integer stage;
    integer source;
    reg [3:0] word;

    always @(posedge clk) begin
        // Record the transmitted word, overwriting a set's second copy with its first when asked, or in
        // mode 3 for every set
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin
            sent[(4 * cycle + bit_index) & 4095] = tx_bits[bit_index];
            recent = {tx_bits[bit_index], recent[9:1]};
            if (recent == 10'b0101111100 || recent == 10'b1010000011)
                comma_start = 4 * cycle + bit_index - 9;
            if ((4 * cycle + bit_index >= replace_start + 60 && 4 * cycle + bit_index < replace_start + 110) ||
                (mode == 3 && 4 * cycle + bit_index >= comma_start + 60 && 4 * cycle + bit_index < comma_start + 110))
                history[(4 * cycle + bit_index) & 4095] = history[(4 * cycle + bit_index - 50) & 4095];
            else
                history[(4 * cycle + bit_index) & 4095] = tx_bits[bit_index];

            // Flip the bit armed by the testbench
            if (4 * cycle + bit_index == flip_at)
                history[(4 * cycle + bit_index) & 4095] = !tx_bits[bit_index];

            // Replace each symbol of the armed run
            if (4 * cycle + bit_index >= run_first && 4 * cycle + bit_index < run_first + 10 * run_symbols &&
                (4 * cycle + bit_index - run_first) % 10 == 9)
                replace_symbol(4 * cycle + bit_index - 9);

            if (plant_armed && 4 * cycle + bit_index - 9 >= plant_first + 10 && 4 * cycle + bit_index <= plant_first + 89 &&
                (((4 * cycle + bit_index - 9 - plant_first) % 10 == 0) == (plant_aligned != 0)))
                plant_check(4 * cycle + bit_index);
        end
        cycle = cycle + 1;
        phase_ps = phase_ps + drift_ps_per_cycle;

        // Move the delay line
        if (delay_reset)
            tap = 0;
        else if (delay_step) begin
            if (cycle - last_step_cycle < 2)
                step_rule_violations = step_rule_violations + 1;
            last_step_cycle = cycle;
            steps_seen = steps_seen + 1;
            if (delay_up && tap < 127)
                tap = tap + 1;
            else if (!delay_up && tap > 0)
                tap = tap - 1;
        end

        delay_limit <= (tap == 0) || (tap == 127);

        // Sample the next word
        word_tap = tap;
        source = 0;
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin
            word_index[bit_index] = -1;
            if (mode == 1)
                word[bit_index] = 1'b0;
            else if (mode == 2)
                word[bit_index] = $random(seed);
            else
                begin
                word[bit_index] = sample_bit(cycle, bit_index);
                source = sample_source;
                if (sample_source > sampled_last)
                    sampled_last = sample_source;
                word_index[bit_index] = sample_source;
                word_margin[bit_index] = sample_margin;
            end
        end

        // Delay by the input register pipeline
        for (stage = 7; stage > 0; stage = stage - 1) begin
            pipe_bits[stage] = pipe_bits[stage - 1];
            pipe_source[stage] = pipe_source[stage - 1];
        end
        pipe_bits[0] = word;
        pipe_source[0] = source;
        rx_bits <= (LATENCY == 0) ? word : pipe_bits[LATENCY];
        newest_source <= (LATENCY == 0) ? source : pipe_source[LATENCY];
    end

endmodule
