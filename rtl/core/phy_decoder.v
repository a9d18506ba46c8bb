// 8b/10b decoder

module phy_decoder (
    input  wire [9:0] code,
    input  wire       rd_in,
    output reg  [7:0] data,
    output wire       comma,
    output wire       code_error,
    output wire       disparity_error,
    output wire       rd_out
);

    // Split into abcdei and fghj, a first
    wire [5:0] six = {code[0], code[1], code[2], code[3], code[4], code[5]};
    wire [3:0] four = {code[6], code[7], code[8], code[9]};

    // Decode 6b
    reg       six_valid;
    reg [4:0] low;
    always @(*) begin
        six_valid = 1'b1;
        case (six)
            6'b100111, 6'b011000: low = 5'd0;
            6'b011101, 6'b100010: low = 5'd1;
            6'b101101, 6'b010010: low = 5'd2;
            6'b110001:            low = 5'd3;
            6'b110101, 6'b001010: low = 5'd4;
            6'b101001:            low = 5'd5;
            6'b011001:            low = 5'd6;
            6'b111000, 6'b000111: low = 5'd7;
            6'b111001, 6'b000110: low = 5'd8;
            6'b100101:            low = 5'd9;
            6'b010101:            low = 5'd10;
            6'b110100:            low = 5'd11;
            6'b001101:            low = 5'd12;
            6'b101100:            low = 5'd13;
            6'b011100:            low = 5'd14;
            6'b010111, 6'b101000: low = 5'd15;
            6'b011011, 6'b100100: low = 5'd16;
            6'b100011:            low = 5'd17;
            6'b010011:            low = 5'd18;
            6'b110010:            low = 5'd19;
            6'b001011:            low = 5'd20;
            6'b101010:            low = 5'd21;
            6'b011010:            low = 5'd22;
            6'b111010, 6'b000101: low = 5'd23;
            6'b110011, 6'b001100: low = 5'd24;
            6'b100110:            low = 5'd25;
            6'b010110:            low = 5'd26;
            6'b110110, 6'b001001: low = 5'd27;
            6'b001110:            low = 5'd28;
            6'b101110, 6'b010001: low = 5'd29;
            6'b011110, 6'b100001: low = 5'd30;
            6'b101011, 6'b010100: low = 5'd31;
            default: begin
                low = 5'd0;
                six_valid = 1'b0;
            end
        endcase
    end

    // Decode 4b
    reg       four_valid;
    reg [2:0] high;
    always @(*) begin
        four_valid = 1'b1;
        case (four)
            4'b1011, 4'b0100:                   high = 3'd0;
            4'b1001:                            high = 3'd1;
            4'b0101:                            high = 3'd2;
            4'b1100, 4'b0011:                   high = 3'd3;
            4'b1101, 4'b0010:                   high = 3'd4;
            4'b1010:                            high = 3'd5;
            4'b0110:                            high = 3'd6;
            4'b1110, 4'b0001, 4'b0111, 4'b1000: high = 3'd7;
            default: begin
                high = 3'd0;
                four_valid = 1'b0;
            end
        endcase
    end

    always @(*) data = {high, low};

    // Count ones per sub-block
    wire [2:0] six_ones = {2'd0, code[0]} + {2'd0, code[1]} + {2'd0, code[2]} + {2'd0, code[3]} +
                          {2'd0, code[4]} + {2'd0, code[5]};
    wire [2:0] four_ones = {2'd0, code[6]} + {2'd0, code[7]} + {2'd0, code[8]} + {2'd0, code[9]};

    // Check disparity in each column
    wire six_positive = (six_ones == 3'd4) || (six == 6'b111000);
    wire six_negative = (six_ones == 3'd2) || (six == 6'b000111);
    wire rd_middle_negative = (six_ones == 3'd4);
    wire rd_middle_positive = (six_ones != 3'd2);

    wire four_positive = (four_ones == 3'd3) || (four == 4'b1100);
    wire four_negative = (four_ones == 3'd1) || (four == 4'b0011);
    wire fits_negative = !six_negative && !((four_positive && rd_middle_negative) || (four_negative && !rd_middle_negative));
    wire fits_positive = !six_positive && !((four_positive && rd_middle_positive) || (four_negative && !rd_middle_positive));
    wire rd_after_negative = (four_ones == 3'd3) ? 1'b1 : (four_ones == 3'd1) ? 1'b0 : rd_middle_negative;
    wire rd_after_positive = (four_ones == 3'd3) ? 1'b1 : (four_ones == 3'd1) ? 1'b0 : rd_middle_positive;

    // Reject runs over five and a misused alternate 7
    wire run_bad = (six[1:0] == 2'b11 && four == 4'b1110) || (six[1:0] == 2'b00 && four == 4'b0001) ||
                   (six[1:0] != 2'b11 && four == 4'b0111) || (six[1:0] != 2'b00 && four == 4'b1000);

    // Accept K28.5 in either column and take the disparity from it
    wire comma_negative = (code == 10'b0101111100);
    wire comma_positive = (code == 10'b1010000011);
    assign comma = comma_negative | comma_positive;

    // Flag a code in neither column as a code error, and a code of the other column as a disparity error
    wire fits_running = rd_in ? fits_positive : fits_negative;
    wire fits_other = rd_in ? fits_negative : fits_positive;
    assign code_error = !comma && (!six_valid || !four_valid || run_bad || (!fits_running && !fits_other));
    assign disparity_error = !comma && !code_error && !fits_running;

    // Take the running disparity from the column the received code belongs to
    wire column = (fits_running || !fits_other) ? rd_in : !rd_in;
    assign rd_out = comma ? comma_negative : column ? rd_after_positive : rd_after_negative;

endmodule
