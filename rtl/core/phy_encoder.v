// 8b/10b encoder

module phy_encoder (
    input  wire [7:0] data,
    input  wire       comma,
    input  wire       rd_in,
    output wire [9:0] code,
    output wire       rd_out
);

    wire [4:0] low = data[4:0];
    wire [2:0] high = data[7:5];

    // Look up 5b/6b, negative column
    reg [5:0] six_negative;
    always @(*) begin
        case (low)
            5'd0:  six_negative = 6'b100111;
            5'd1:  six_negative = 6'b011101;
            5'd2:  six_negative = 6'b101101;
            5'd3:  six_negative = 6'b110001;
            5'd4:  six_negative = 6'b110101;
            5'd5:  six_negative = 6'b101001;
            5'd6:  six_negative = 6'b011001;
            5'd7:  six_negative = 6'b111000;
            5'd8:  six_negative = 6'b111001;
            5'd9:  six_negative = 6'b100101;
            5'd10: six_negative = 6'b010101;
            5'd11: six_negative = 6'b110100;
            5'd12: six_negative = 6'b001101;
            5'd13: six_negative = 6'b101100;
            5'd14: six_negative = 6'b011100;
            5'd15: six_negative = 6'b010111;
            5'd16: six_negative = 6'b011011;
            5'd17: six_negative = 6'b100011;
            5'd18: six_negative = 6'b010011;
            5'd19: six_negative = 6'b110010;
            5'd20: six_negative = 6'b001011;
            5'd21: six_negative = 6'b101010;
            5'd22: six_negative = 6'b011010;
            5'd23: six_negative = 6'b111010;
            5'd24: six_negative = 6'b110011;
            5'd25: six_negative = 6'b100110;
            5'd26: six_negative = 6'b010110;
            5'd27: six_negative = 6'b110110;
            5'd28: six_negative = 6'b001110;
            5'd29: six_negative = 6'b101110;
            5'd30: six_negative = 6'b011110;
            default: six_negative = 6'b101011;
        endcase
    end

    // Choose the 6b column
    wire six_unbalanced = (six_negative[5] + six_negative[4] + six_negative[3] + six_negative[2] +
                           six_negative[1] + six_negative[0]) != 3'd3;
    wire six_flip = rd_in & (six_unbalanced | (low == 5'd7));
    wire [5:0] six = six_flip ? ~six_negative : six_negative;
    wire rd_middle = rd_in ^ six_unbalanced;

    // Look up 3b/4b, negative column
    wire alternate = (high == 3'd7) &&
                     ((!rd_middle && (low == 5'd17 || low == 5'd18 || low == 5'd20)) ||
                      ( rd_middle && (low == 5'd11 || low == 5'd13 || low == 5'd14)));
    reg [3:0] four_negative;
    always @(*) begin
        case (high)
            3'd0: four_negative = 4'b1011;
            3'd1: four_negative = 4'b1001;
            3'd2: four_negative = 4'b0101;
            3'd3: four_negative = 4'b1100;
            3'd4: four_negative = 4'b1101;
            3'd5: four_negative = 4'b1010;
            3'd6: four_negative = 4'b0110;
            default: four_negative = alternate ? 4'b0111 : 4'b1110;
        endcase
    end

    // Choose the 4b column
    wire four_unbalanced = (high == 3'd0) || (high == 3'd4) || (high == 3'd7);
    wire four_flip = rd_middle & (four_unbalanced | (high == 3'd3));
    wire [3:0] four = four_flip ? ~four_negative : four_negative;

    // Send bit a first
    wire [9:0] data_code = {four[0], four[1], four[2], four[3],
                            six[0], six[1], six[2], six[3], six[4], six[5]};
    wire [9:0] comma_code = rd_in ? 10'b1010000011 : 10'b0101111100;

    assign code = comma ? comma_code : data_code;
    assign rd_out = comma ? ~rd_in : (rd_middle ^ four_unbalanced);

endmodule
