// 8b/10b encoder, disparity stage

module phy_encode_disparity (
    input  wire [16:0] precode,
    input  wire        rd_in,
    output wire [9:0]  code,
    output wire        rd_out
);

    wire       comma = precode[16];
    wire [5:0] six_negative = precode[15:10];
    wire       six_flippable = precode[9];
    wire       six_unbalanced = precode[8];
    wire [3:0] four_negative = precode[7:4];
    wire       four_flippable = precode[3];
    wire       four_unbalanced = precode[2];
    wire       alternate_if_negative = precode[1];
    wire       alternate_if_positive = precode[0];

    // Choose the 6b column
    wire [5:0] six = (rd_in && six_flippable) ? ~six_negative : six_negative;
    wire rd_middle = rd_in ^ six_unbalanced;

    // Choose the 4b column and the alternate 7
    wire alternate = rd_middle ? alternate_if_positive : alternate_if_negative;
    wire [3:0] four_chosen = alternate ? 4'b0111 : four_negative;
    wire [3:0] four = (rd_middle && four_flippable) ? ~four_chosen : four_chosen;

    // Send bit a first
    wire [9:0] data_code = {four[0], four[1], four[2], four[3],
                            six[0], six[1], six[2], six[3], six[4], six[5]};
    wire [9:0] comma_code = rd_in ? 10'b1010000011 : 10'b0101111100;

    assign code = comma ? comma_code : data_code;
    assign rd_out = comma ? ~rd_in : (rd_middle ^ four_unbalanced);

endmodule
