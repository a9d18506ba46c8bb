// 8b/10b and CRC-8 table check

`timescale 1ns / 1ps

module tb_phy_code;

    reg  [7:0] data;
    reg        comma;
    reg        rd;
    wire [9:0] code;
    wire       rd_encoded;
    wire [7:0] decoded;
    wire       decoded_comma;
    wire       code_error;
    wire       disparity_error;
    wire       decoded_error = code_error || disparity_error;
    wire       rd_decoded;
    wire       other_code_error;
    wire       other_disparity_error;
    wire       other_rd_decoded;
    wire [7:0] other_decoded;
    wire       other_comma;

    wire [16:0] precode;
    phy_encode_table table_stage (.data(data), .comma(comma), .precode(precode));
    phy_encode_disparity disparity_stage (.precode(precode), .rd_in(rd), .code(code), .rd_out(rd_encoded));
    phy_decoder decoder (.code(code), .rd_in(rd), .data(decoded), .comma(decoded_comma),
                         .code_error(code_error), .disparity_error(disparity_error), .rd_out(rd_decoded));
    phy_decoder other_column (.code(code), .rd_in(!rd), .data(other_decoded), .comma(other_comma),
                              .code_error(other_code_error), .disparity_error(other_disparity_error),
                              .rd_out(other_rd_decoded));

    reg  [7:0] crc;
    reg  [7:0] crc_byte;
    wire [7:0] crc_next;
    phy_crc8 crc_step (.crc_in(crc), .data(crc_byte), .crc_out(crc_next));

    integer failures = 0;
    integer value, disparity, ones, index, valid_codes, longest, run;
    integer other_column_codes;
    reg [9:0] probe;

    initial begin
        // Round-trip every byte and the comma from both disparities
        for (disparity = 0; disparity < 2; disparity = disparity + 1)
            for (value = 0; value < 257; value = value + 1) begin
                data = value[7:0];
                comma = value == 256;
                if (comma) data = 8'hBC;
                rd = disparity[0];
                #1;
                ones = 0;
                for (index = 0; index < 10; index = index + 1)
                    ones = ones + code[index];
                if (decoded_error || decoded_comma != comma || (!comma && decoded != data) ||
                    rd_decoded != rd_encoded || (ones != 5 && rd_encoded == rd) ||
                    (ones == 5 && rd_encoded != rd) || (ones != 4 && ones != 5 && ones != 6) ||
                    (ones == 6 && rd) || (ones == 4 && !rd)) begin
                    failures = failures + 1;
                    $display("FAIL byte %h comma %0d rd %0d code %b decoded %h error %0d", data, comma, rd, code,
                             decoded, decoded_error);
                end
            end

        // Count the codes the decoder accepts and their longest run
        valid_codes = 0;
        other_column_codes = 0;
        longest = 0;
        for (disparity = 0; disparity < 2; disparity = disparity + 1)
            for (value = 0; value < 1024; value = value + 1) begin
                rd = disparity[0];
                probe = value[9:0];
                force decoder.code = probe;
                force other_column.code = probe;
                #1;

                // Check that a code of the other column is a disparity error and takes that column's disparity
                if (code_error != other_code_error || (disparity_error && other_disparity_error) ||
                    (disparity_error && rd_decoded != other_rd_decoded) || (disparity_error && decoded != other_decoded)) begin
                    failures = failures + 1;
                    $display("FAIL code %b from disparity %0d: code error %b, disparity error %b, disparity out %b, other column %b %b %b",
                             probe, rd, code_error, disparity_error, rd_decoded, other_code_error, other_disparity_error,
                             other_rd_decoded);
                end
                if (disparity_error)
                    other_column_codes = other_column_codes + 1;
                if (!decoded_error) begin
                    valid_codes = valid_codes + 1;
                    run = 1;
                    for (index = 1; index < 10; index = index + 1) begin
                        run = (probe[index] == probe[index - 1]) ? run + 1 : 1;
                        if (run > longest) longest = run;
                    end
                end
                release decoder.code;
                release other_column.code;
            end
        $display("phy-code: decoder accepts %0d codes over both disparities, longest run %0d", valid_codes, longest);
        $display("phy-code: %0d codes over both disparities belong to the other column only", other_column_codes);
        if (other_column_codes == 0) begin
            failures = failures + 1;
            $display("FAIL no code of the other column seen as a disparity error");
        end
        if (valid_codes != 2 * 256 + 4 || longest > 5) begin
            failures = failures + 1;
            $display("FAIL decoder accepts codes outside the table");
        end

        // Check the CRC against a bitwise reference
        crc = 8'hFF;
        for (value = 0; value < 10; value = value + 1) begin
            crc_byte = 8'h11 * value;
            #1;
            crc = crc_next;
        end
        $display("phy-code: CRC-8 of 00 11 .. 99 from FF is %h", crc);
        if (crc != reference_crc(0)) begin
            failures = failures + 1;
            $display("FAIL CRC %h, reference %h", crc, reference_crc(0));
        end

        if (failures == 0)
            $display("PASS phy code tables");
        else
            $display("FAILED phy code tables: %0d failures", failures);
        $finish;
    end

    // Compute the CRC bit by bit over the same bytes
    function [7:0] reference_crc(input integer unused);
        integer byte_index, bit_index;
        reg [7:0] register;
        reg       feedback;
        reg [7:0] message;
        begin
            register = 8'hFF;
            for (byte_index = 0; byte_index < 10; byte_index = byte_index + 1) begin
                message = 8'h11 * byte_index;
                for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
                    feedback = register[7] ^ message[bit_index];
                    register = {register[6:0], 1'b0};
                    if (feedback) register = register ^ 8'h07;
                end
            end
            reference_crc = register;
        end
    endfunction

endmodule
