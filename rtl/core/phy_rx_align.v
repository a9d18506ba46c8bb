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

    // Hold the count of unread bits one-hot, bit i for i bits, to keep the symbol select shallow. The count
    // in use (after any comma) and the count without the comma are both registered.
    reg [14:2] fill;
    reg [14:2] fill_plain;
    reg        comma_taken;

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
        if (!rst_n)
            window_late <= 14'd0;
        else
            window_late <= window[19:6];
    end

    // Pick the symbol that starts fill bits back
    wire       emit = |fill[14:10];
    wire [9:0] symbol_now = ({10{fill[10]}} & window_late[19:10]) |
                            ({10{fill[11]}} & window_late[18:9]) |
                            ({10{fill[12]}} & window_late[17:8]) |
                            ({10{fill[13]}} & window_late[16:7]) |
                            ({10{fill[14]}} & window_late[15:6]);

    // Advance the fill, apply any slip, and take a comma's position unless held
    wire [14:2] fill_after = emit ? {6'd0, fill[14:8]} : {fill[10:2], 4'd0};
    wire [14:2] fill_next = slip_skip ? {fill_after[13:2], 1'b0} :
                            slip_repeat ? {1'b0, fill_after[14:3]} : fill_after;
    wire        comma_take = (comma_now != 4'd0) && !align_hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= 13'd4;
            fill_plain <= 13'd4;
            comma_taken <= 1'b0;
            symbol_valid <= 1'b0;
            symbol_realign <= 1'b0;
        end else begin
            fill <= comma_take ? {1'b0, comma_now, 8'd0} : fill_next;
            fill_plain <= fill_next;
            comma_taken <= comma_take;
            symbol_valid <= emit;
            symbol_realign <= comma_taken && (fill != fill_plain);
        end
    end

    always @(posedge clk)
        symbol <= symbol_now;

endmodule
