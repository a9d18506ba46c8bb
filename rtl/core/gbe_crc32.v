// Ethernet CRC-32, one byte

module gbe_crc32 (
    input  wire [31:0] crc_in,
    input  wire [7:0]  data,
    output wire [31:0] crc_out
);

    // Shift the reflected register, least significant bit first
    function [31:0] next_crc;
        input [31:0] crc;
        input [7:0]  byte_in;
        integer i;
        reg [31:0] value;
        begin
            value = crc;
            for (i = 0; i < 8; i = i + 1)
                value = (value >> 1) ^ ((value[0] ^ byte_in[i]) ? 32'hEDB88320 : 32'h0);
            next_crc = value;
        end
    endfunction

    assign crc_out = next_crc(crc_in, data);

endmodule
