// Receive gearbox and comma alignment

module phy_rx_align (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [3:0] rx_bits,
    input  wire       align_hold,
    input  wire       align_keep,
    input  wire       set_overdue,
    input  wire       slip_skip,
    input  wire       slip_repeat,
    output reg  [9:0] symbol,
    output reg        symbol_valid,
    output reg        symbol_realign
);

    localparam [9:0] COMMA_NEGATIVE = 10'b0101111100;
    localparam [9:0] COMMA_POSITIVE = 10'b1010000011;

    reg [19:6] window;
    reg [19:6] window_late;

    // Hold the count of unread bits one-hot, bit i for i bits, to keep the symbol select shallow, and register
    // whether it reaches a symbol
    reg [14:2] fill;
    reg        emit;
    reg        comma_taken;
    reg        comma_same;
    reg        comma_confirmed;

    // Track the slot index of the oldest unread symbol, and the window position of a comma seen away from
    // the slots modulo 110 bits. Both comparisons are registered as the comma positions they allow.
    reg [3:0]   slot_index;
    reg [13:10] place_hit;
    reg [6:0]   candidate;
    reg         candidate_valid;
    reg [13:10] candidate_hit;

    // Shift in the word, oldest bit lowest
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window <= 14'd0;
        else
            window <= {rx_bits, window[19:10]};
    end

    // Find a comma that ends in the newest word, at most one per word. The search runs on the word on its
    // way into the window and is registered beside it, to keep the compare off the path into the alignment.
    wire [19:7] window_next = {rx_bits, window[19:11]};
    reg  [13:10] comma_search;
    reg  [13:10] comma_now;
    integer      position;
    always @(*) begin
        comma_search = 4'd0;
        for (position = 7; position <= 10; position = position + 1)
            if (window_next[position +: 10] == COMMA_NEGATIVE || window_next[position +: 10] == COMMA_POSITIVE)
                comma_search = 4'd0 | (4'd1 << (10 - position));
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            comma_now <= 4'd0;
        else
            comma_now <= comma_search;
    end

    always @(posedge clk)
        window_late <= window[19:6];

    // Pick the symbol that starts fill bits back
    wire [9:0] symbol_now = ({10{fill[10]}} & window_late[19:10]) |
                            ({10{fill[11]}} & window_late[18:9]) |
                            ({10{fill[12]}} & window_late[17:8]) |
                            ({10{fill[13]}} & window_late[16:7]) |
                            ({10{fill[14]}} & window_late[15:6]);

    // Advance the fill and apply any slip. The fill is one-hot, so a symbol taken (bits 10 to 14) and four
    // bits added (bits 2 to 9) are merged without a select.
    wire [14:2] fill_after = {6'd0, fill[14:10], 2'd0} | {1'b0, fill[9:2], 4'd0};
    wire [14:2] fill_next = slip_skip ? {fill_after[13:2], 1'b0} :
                            slip_repeat ? {1'b0, fill_after[14:3]} : fill_after;

    // Decide per comma position from registers alone, bit i for a comma i bits back. While searching every
    // comma is taken. While locked a comma away from the slot start is taken only when the comma before it lay at
    // the same new position or the sets are overdue, so that one false comma cannot move the slots.
    wire [13:10] comma_allowed = {4{!align_hold}} &
                                 ({4{!align_keep}} | candidate_hit | ({4{set_overdue}} & ~place_hit));
    wire [13:10] comma_pick = comma_now & comma_allowed;
    wire         comma_found = comma_now != 4'd0;
    wire         comma_take = comma_pick != 4'd0;
    wire         comma_stray = comma_found && !align_hold && align_keep && !set_overdue &&
                               ((comma_now & (place_hit | candidate_hit)) == 4'd0);

    // Count symbols through the slot, and find one word ahead where a comma would start slot symbol 0. The
    // look-ahead ignores a comma taken, which restarts the slot, and a slip, which comes only while the
    // alignment is held.
    wire [3:0] index_next = !emit ? slot_index : (slot_index == 4'd10) ? 4'd0 : slot_index + 4'd1;
    wire       emit_ahead = |fill_next[14:10];

    // Step the candidate by the word modulo 110 bits, and compare it before the step (a stepped value of 7 to
    // 10 is a present value of 11 to 14, which never wraps)
    wire [6:0] comma_next = comma_now[10] ? 7'd6 : comma_now[11] ? 7'd5 : comma_now[12] ? 7'd4 : 7'd3;
    wire [6:0] candidate_stepped = (candidate[6:2] == 5'd0) ? {4'b1101, candidate[1], !candidate[1], candidate[0]} :
                                   {candidate[6:2] - 5'd1, candidate[1:0]};
    wire       candidate_kept = candidate_valid && align_keep && !align_hold && !slip_skip && !slip_repeat;
    wire [13:10] candidate_near = {candidate == 7'd11, candidate == 7'd12, candidate == 7'd13, candidate == 7'd14};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= 13'd4;
            emit <= 1'b0;
            comma_taken <= 1'b0;
            comma_same <= 1'b0;
            comma_confirmed <= 1'b0;
            symbol_valid <= 1'b0;
            symbol_realign <= 1'b0;
            slot_index <= 4'd0;
            place_hit <= 4'd0;
            candidate_valid <= 1'b0;
            candidate_hit <= 4'd0;
        end else begin
            fill <= {1'b0, comma_pick, 8'd0} | (fill_next & {13{!comma_take}});
            emit <= comma_take || emit_ahead;
            comma_taken <= comma_take;
            comma_same <= (comma_now & fill_next[13:10]) != 4'd0;
            comma_confirmed <= comma_take && align_keep;
            symbol_valid <= emit;
            symbol_realign <= comma_taken && (!comma_same || comma_confirmed);

            // Restart the slot at a comma taken, and allow a comma one word ahead where slot symbol 0 would start
            slot_index <= comma_take ? 4'd0 : index_next;
            place_hit <= fill_next[9:6] & {4{!emit_ahead && index_next == 4'd0 && !comma_take}};

            // Note a stray comma, and forget it at any other comma, a hold, a slip or lock loss
            candidate_valid <= comma_stray || (candidate_kept && !comma_found);
            candidate_hit <= {4{candidate_kept && !comma_found}} & candidate_near;
        end
    end

    // Step the candidate without reset, since it is read only while candidate_valid is high
    always @(posedge clk)
        candidate <= comma_found ? comma_next : candidate_stepped;

    // Keep the reset on the symbol register, because yosys would otherwise merge it into the decoder's tables
    // as a ROM address register and move it behind them, onto the symbol select
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            symbol <= 10'd0;
        else
            symbol <= symbol_now;
    end

endmodule
