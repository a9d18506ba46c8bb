// DP16KD block RAM model

`timescale 1ps / 1ps

module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter GSR = "ENABLED";

    // The model covers the shapes the library uses: both ports of one width,
    // chip selects tied low, no initial contents. A 36-bit port writes through
    // port A and reads through port B, with the upper half on the B pins.

    wire [17:0] data_in_a  = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_in_b  = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a  = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b  = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    reg  [17:0] latch_a;
    reg  [17:0] latch_b;
    reg  [17:0] latch_wide;
    reg  [17:0] out_a;
    reg  [17:0] out_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

    // 18,432 bits, a word of width W at address a holding bits a*W up
    reg bits [0:18431];

    integer i;
    initial begin
        for (i = 0; i < 18432; i = i + 1)
            bits[i] = 1'b0;
        latch_a = 18'd0;
        latch_b = 18'd0;
        latch_wide = 18'd0;
        out_a = 18'd0;
        out_b = 18'd0;
    end

    function integer word_index;
        input integer width;
        input [13:0] address;
        begin
            case (width)
                36:      word_index = address[13:5];
                18:      word_index = address[13:4];
                9:       word_index = address[13:3];
                4:       word_index = address[13:2];
                2:       word_index = address[13:1];
                default: word_index = address[13:0];
            endcase
        end
    endfunction

    // read a word at a port's width
    function [35:0] read_word;
        input integer width;
        input [13:0] address;
        integer base, k;
        begin
            read_word = 36'd0;
            base = word_index(width, address) * width;
            for (k = 0; k < width; k = k + 1)
                read_word[k] = bits[base + k];
        end
    endfunction

    // Write a word, honouring byte enables on 36- and 18-bit ports.
    task write_word;
        input integer width;
        input [13:0] address;
        input [35:0] data;
        integer base, k;
        reg enabled;
        begin
            base = word_index(width, address) * width;
            for (k = 0; k < width; k = k + 1) begin
                if (width == 36)
                    enabled = address[k / 9];
                else if (width == 18)
                    enabled = address[k / 9];
                else
                    enabled = 1'b1;
                if (enabled)
                    bits[base + k] = data[k];
            end
        end
    endtask

    // port A
    always @(posedge CLKA) begin
        if (RSTA && RESETMODE == "SYNC") begin
            latch_a <= 18'd0;
        end else if (CEA) begin
            if (DATA_WIDTH_A == 36) begin
                if (WEA)
                    write_word(36, address_a, {data_in_b, data_in_a});
            end else if (WEA) begin
                if (WRITEMODE_A == "READBEFOREWRITE")
                    latch_a <= read_word(DATA_WIDTH_A, address_a);
                write_word(DATA_WIDTH_A, address_a, {18'd0, data_in_a});
                if (WRITEMODE_A == "WRITETHROUGH")
                    latch_a <= read_word(DATA_WIDTH_A, address_a);
            end else begin
                latch_a <= read_word(DATA_WIDTH_A, address_a);
            end
        end
    end

    // port B
    always @(posedge CLKB) begin
        if (RSTB && RESETMODE == "SYNC") begin
            latch_b <= 18'd0;
            latch_wide <= 18'd0;
        end else if (CEB) begin
            if (DATA_WIDTH_B == 36) begin
                {latch_b, latch_wide} <= read_word(36, address_b);
            end else if (WEB) begin
                if (WRITEMODE_B == "READBEFOREWRITE")
                    latch_b <= read_word(DATA_WIDTH_B, address_b);
                write_word(DATA_WIDTH_B, address_b, {18'd0, data_in_b});
                if (WRITEMODE_B == "WRITETHROUGH")
                    latch_b <= read_word(DATA_WIDTH_B, address_b);
            end else begin
                latch_b <= read_word(DATA_WIDTH_B, address_b);
            end
        end
    end

    // optional output registers
    generate
        if (DATA_WIDTH_B == 36) begin : wide_a
            always @(*) out_a = latch_wide;
        end else if (REGMODE_A == "OUTREG") begin : register_a
            always @(posedge CLKA) if (OCEA) out_a <= latch_a;
        end else begin : direct_a
            always @(*) out_a = latch_a;
        end
        if (REGMODE_B == "OUTREG") begin : register_b
            always @(posedge CLKB) if (OCEB) out_b <= latch_b;
        end else begin : direct_b
            always @(*) out_b = latch_b;
        end
    endgenerate

endmodule
