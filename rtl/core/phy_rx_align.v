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
    output reg        symbol_realign,
    output wire [6:0] slot_bit
);

    localparam [9:0] COMMA_NEGATIVE = 10'b0101111100;
    localparam [9:0] COMMA_POSITIVE = 10'b1010000011;

    reg [19:0] window;
    reg [19:0] window_late;
    reg        comma_hit;
    reg [3:0]  comma_fill;
    reg [3:0]  fill;
    reg [6:0]  newest_bit;

    // Shift in the word, oldest bit lowest
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window <= 20'd0;
        else
            window <= {rx_bits, window[19:4]};
    end

    // Find a comma that ends in the newest word
    reg       comma_now;
    reg [3:0] comma_fill_now;
    integer   position;
    always @(*) begin
        comma_now = 1'b0;
        comma_fill_now = 4'd10;
        for (position = 10; position >= 7; position = position - 1)
            if (window[position +: 10] == COMMA_NEGATIVE || window[position +: 10] == COMMA_POSITIVE) begin
                comma_now = 1'b1;
                comma_fill_now = 4'd10 + (4'd10 - position[3:0]);
            end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_late <= 20'd0;
            comma_hit <= 1'b0;
            comma_fill <= 4'd10;
        end else begin
            window_late <= window;
            comma_hit <= comma_now;
            comma_fill <= comma_fill_now;
        end
    end

    // Take the comma position unless held
    wire       take_comma = comma_hit && !align_hold;
    wire [3:0] fill_used = take_comma ? comma_fill : fill;
    wire       emit = fill_used >= 4'd10;
    wire [6:0] newest_used = take_comma ? {3'd0, comma_fill} - 7'd1 : newest_bit;

    // Pick the symbol from the window
    reg [9:0] symbol_now;
    always @(*) begin
        case (fill_used)
            4'd10:   symbol_now = window_late[19:10];
            4'd11:   symbol_now = window_late[18:9];
            4'd12:   symbol_now = window_late[17:8];
            4'd13:   symbol_now = window_late[16:7];
            default: symbol_now = window_late[15:6];
        endcase
    end

    // Advance the fill and the slot position, with any slip
    wire [3:0] fill_after = emit ? fill_used - 4'd6 : fill_used + 4'd4;
    wire [7:0] newest_after = {1'b0, newest_used} + 8'd4 + (slip_skip ? 8'd1 : 8'd0) - (slip_repeat ? 8'd1 : 8'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= 4'd4;
            newest_bit <= 7'd0;
            symbol_valid <= 1'b0;
            symbol_realign <= 1'b0;
        end else begin
            fill <= fill_after + (slip_skip ? 4'd1 : 4'd0) - (slip_repeat ? 4'd1 : 4'd0);
            newest_bit <= (newest_after >= 8'd110) ? newest_after[6:0] - 7'd110 : newest_after[6:0];
            symbol_valid <= emit;
            symbol_realign <= take_comma && (comma_fill != fill);
        end
    end

    always @(posedge clk)
        if (emit)
            symbol <= symbol_now;

    assign slot_bit = newest_bit;

endmodule
