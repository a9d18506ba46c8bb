// Receive gearbox and comma alignment

module phy_rx_align (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [3:0] rx_bits,
    input  wire       align_hold,
    input  wire       slip_skip,
    input  wire       slip_repeat,
    output reg  [9:0] symbol,
    output reg        symbol_valid,
    output reg        symbol_realign
);

    localparam [9:0] COMMA_NEGATIVE = 10'b0101111100;
    localparam [9:0] COMMA_POSITIVE = 10'b1010000011;

    reg [19:0] window;
    reg [19:6] window_late;
    reg [13:10] comma_fill;
    reg         comma_taken;

    // Hold the count of unread bits one-hot, bit i for i bits, to keep the symbol select shallow
    reg [14:2] fill;

    // Shift in the word, oldest bit lowest
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window <= 20'd0;
        else
            window <= {rx_bits, window[19:4]};
    end

    // Find a comma that ends in the newest word, at most one per word
    reg [13:10] comma_now;
    integer     position;
    always @(*) begin
        comma_now = 4'd0;
        for (position = 7; position <= 10; position = position + 1)
            if (window[position +: 10] == COMMA_NEGATIVE || window[position +: 10] == COMMA_POSITIVE)
                comma_now = 4'd0 | (4'd1 << (10 - position));
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_late <= 14'd0;
            comma_fill <= 4'd0;
            comma_taken <= 1'b0;
        end else begin
            window_late <= window[19:6];
            comma_fill <= comma_now;
            comma_taken <= (comma_now != 4'd0) && !align_hold;
        end
    end

    // Take the comma position unless held
    wire [14:2] fill_used = comma_taken ? {1'b0, comma_fill, 8'd0} : fill;
    wire        emit = |fill_used[14:10];

    // Pick the symbol that starts fill_used bits back
    wire [9:0] symbol_now = ({10{fill_used[10]}} & window_late[19:10]) |
                            ({10{fill_used[11]}} & window_late[18:9]) |
                            ({10{fill_used[12]}} & window_late[17:8]) |
                            ({10{fill_used[13]}} & window_late[16:7]) |
                            ({10{fill_used[14]}} & window_late[15:6]);

    // Advance the fill, then apply any slip
    wire [14:2] fill_after = emit ? {6'd0, fill_used[14:8]} : {fill_used[10:2], 4'd0};
    wire [14:2] fill_next = slip_skip ? {fill_after[13:2], 1'b0} :
                            slip_repeat ? {1'b0, fill_after[14:3]} : fill_after;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= 13'd4;
            symbol_valid <= 1'b0;
            symbol_realign <= 1'b0;
        end else begin
            fill <= fill_next;
            symbol_valid <= emit;
            symbol_realign <= comma_taken && ({1'b0, comma_fill, 8'd0} != fill);
        end
    end

    always @(posedge clk)
        symbol <= symbol_now;

endmodule
