// CRC-8 byte step

module phy_crc8 (
    input  wire [7:0] crc_in,
    input  wire [7:0] data,
    output reg  [7:0] crc_out
);

    // Shift in the byte most significant bit first, polynomial 0x07
    integer bit_index;
    always @(*) begin
        crc_out = crc_in ^ data;
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
            crc_out = crc_out[7] ? {crc_out[6:0], 1'b0} ^ 8'h07 : {crc_out[6:0], 1'b0};
    end

endmodule
