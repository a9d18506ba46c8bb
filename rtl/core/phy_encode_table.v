// 8b/10b encoder, table stage

module phy_encode_table (
    input  wire [7:0]  data,
    input  wire        comma,
    output wire [16:0] precode
);

    wire [4:0] low = data[4:0];
    wire [2:0] high = data[7:5];

    // Look up 5b/6b, negative column
    reg [5:0] six_negative;
    reg       six_unbalanced;
    always @(*) begin
        six_unbalanced = 1'b0;
        case (low)
            5'd0:  begin six_negative = 6'b100111; six_unbalanced = 1'b1; end
            5'd1:  begin six_negative = 6'b011101; six_unbalanced = 1'b1; end
            5'd2:  begin six_negative = 6'b101101; six_unbalanced = 1'b1; end
            5'd3:  six_negative = 6'b110001;
            5'd4:  begin six_negative = 6'b110101; six_unbalanced = 1'b1; end
            5'd5:  six_negative = 6'b101001;
            5'd6:  six_negative = 6'b011001;
            5'd7:  six_negative = 6'b111000;
            5'd8:  begin six_negative = 6'b111001; six_unbalanced = 1'b1; end
            5'd9:  six_negative = 6'b100101;
            5'd10: six_negative = 6'b010101;
            5'd11: six_negative = 6'b110100;
            5'd12: six_negative = 6'b001101;
            5'd13: six_negative = 6'b101100;
            5'd14: six_negative = 6'b011100;
            5'd15: begin six_negative = 6'b010111; six_unbalanced = 1'b1; end
            5'd16: begin six_negative = 6'b011011; six_unbalanced = 1'b1; end
            5'd17: six_negative = 6'b100011;
            5'd18: six_negative = 6'b010011;
            5'd19: six_negative = 6'b110010;
            5'd20: six_negative = 6'b001011;
            5'd21: six_negative = 6'b101010;
            5'd22: six_negative = 6'b011010;
            5'd23: begin six_negative = 6'b111010; six_unbalanced = 1'b1; end
            5'd24: begin six_negative = 6'b110011; six_unbalanced = 1'b1; end
            5'd25: six_negative = 6'b100110;
            5'd26: six_negative = 6'b010110;
            5'd27: begin six_negative = 6'b110110; six_unbalanced = 1'b1; end
            5'd28: six_negative = 6'b001110;
            5'd29: begin six_negative = 6'b101110; six_unbalanced = 1'b1; end
            5'd30: begin six_negative = 6'b011110; six_unbalanced = 1'b1; end
            default: begin six_negative = 6'b101011; six_unbalanced = 1'b1; end
        endcase
    end

    // Look up 3b/4b, negative column, primary 7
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
            default: four_negative = 4'b1110;
        endcase
    end

    // Mark where the disparity stage may invert or use the alternate 7
    wire six_flippable = six_unbalanced || (low == 5'd7);
    wire four_unbalanced = (high == 3'd0) || (high == 3'd4) || (high == 3'd7);
    wire four_flippable = four_unbalanced || (high == 3'd3);
    wire alternate_if_negative = (high == 3'd7) && (low == 5'd17 || low == 5'd18 || low == 5'd20);
    wire alternate_if_positive = (high == 3'd7) && (low == 5'd11 || low == 5'd13 || low == 5'd14);

    assign precode = {comma, six_negative, six_flippable, six_unbalanced, four_negative, four_flippable,
                      four_unbalanced, alternate_if_negative, alternate_if_positive};

endmodule
