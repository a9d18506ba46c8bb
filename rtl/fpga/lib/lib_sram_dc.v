// Dual-clock SRAM, FPGA view

module lib_sram_dc #(
    parameter WIDTH = 68,
    parameter DEPTH = 512,
    parameter ADDR_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
    input  wire                  wr_clk,
    input  wire                  wr_en,
    input  wire [ADDR_WIDTH-1:0] wr_addr,
    input  wire [WIDTH-1:0]      wr_data,
    input  wire                  rd_clk,
    input  wire                  rd_en,
    input  wire [ADDR_WIDTH-1:0] rd_addr,
    output wire [WIDTH-1:0]      rd_data
);

    // Pick the narrowest DP16KD shape that holds the whole depth. Up to 512
    // words the write and read ports are both 36 bits wide, port A writing and
    // port B reading, and each port's data is split over the A and B pins.
    localparam TILE_WIDTH = (DEPTH <= 512)  ? 36 :
                            (DEPTH <= 1024) ? 18 :
                            (DEPTH <= 2048) ? 9 :
                            (DEPTH <= 4096) ? 4 :
                            (DEPTH <= 8192) ? 2 : 1;
    localparam ADDR_SHIFT = (DEPTH <= 512)  ? 5 :
                            (DEPTH <= 1024) ? 4 :
                            (DEPTH <= 2048) ? 3 :
                            (DEPTH <= 4096) ? 2 :
                            (DEPTH <= 8192) ? 1 : 0;
    localparam TILES = (WIDTH + TILE_WIDTH - 1) / TILE_WIDTH;
    localparam PADDED_WIDTH = TILES * TILE_WIDTH;

    // Stop the build on a depth no single tile holds.
    generate
        if (DEPTH > 16384) begin : depth_check
            lib_sram_dc_depth_over_16384 unsupported ();
        end
    endgenerate

    // Place the word address above the byte-enable bits.
    wire [27:0] write_shifted = {{(28 - ADDR_WIDTH){1'b0}}, wr_addr} << ADDR_SHIFT;
    wire [27:0] read_shifted  = {{(28 - ADDR_WIDTH){1'b0}}, rd_addr} << ADDR_SHIFT;
    wire [13:0] byte_enables  = (TILE_WIDTH == 36) ? 14'h000f : (TILE_WIDTH == 18) ? 14'h0003 : 14'h0000;
    wire [13:0] write_address = write_shifted[13:0] | byte_enables;
    wire [13:0] read_address  = read_shifted[13:0];

    // pad the word to whole tiles
    wire [PADDED_WIDTH-1:0] write_word;
    wire [PADDED_WIDTH-1:0] read_word;

    generate
        if (PADDED_WIDTH > WIDTH) begin : pad
            assign write_word = {{(PADDED_WIDTH - WIDTH){1'b0}}, wr_data};
        end else begin : exact
            assign write_word = wr_data;
        end
    endgenerate

    assign rd_data = read_word[WIDTH-1:0];

    genvar tile;
    generate
        for (tile = 0; tile < TILES; tile = tile + 1) begin : tiles
            wire [13:0] address_a = write_address;
            wire [13:0] address_b = read_address;
            wire        write_enable = (TILE_WIDTH == 36) ? 1'b1 : wr_en;
            wire [17:0] data_in_a;
            wire [17:0] data_in_b;
            wire [17:0] data_out_a;
            wire [17:0] data_out_b;
            wire [TILE_WIDTH-1:0] tile_in = write_word[tile*TILE_WIDTH +: TILE_WIDTH];

            // connect the tile slice
            if (TILE_WIDTH == 36) begin : wide
                assign data_in_a = tile_in[17:0];
                assign data_in_b = tile_in[35:18];
                assign read_word[tile*TILE_WIDTH +: TILE_WIDTH] = {data_out_b, data_out_a};
            end else begin : narrow
                assign data_in_a = {{(18 - TILE_WIDTH){1'b0}}, tile_in};
                assign data_in_b = 18'd0;
                assign read_word[tile*TILE_WIDTH +: TILE_WIDTH] = data_out_b[TILE_WIDTH-1:0];
            end

            DP16KD #(
                .DATA_WIDTH_A        (TILE_WIDTH),
                .DATA_WIDTH_B        (TILE_WIDTH),
                .REGMODE_A           ("NOREG"),
                .REGMODE_B           ("NOREG"),
                .RESETMODE           ("SYNC"),
                .ASYNC_RESET_RELEASE ("SYNC"),
                .CSDECODE_A          ("0b000"),
                .CSDECODE_B          ("0b000"),
                .WRITEMODE_A         ("NORMAL"),
                .WRITEMODE_B         ("NORMAL"),
                .GSR                 ("DISABLED")
            ) ram (
                .CLKA(wr_clk),
                .CEA(wr_en),
                .OCEA(1'b1),
                .WEA(write_enable),
                .RSTA(1'b0),
                .CSA0(1'b0),
                .CSA1(1'b0),
                .CSA2(1'b0),
                .ADA0(address_a[0]),
                .ADA1(address_a[1]),
                .ADA2(address_a[2]),
                .ADA3(address_a[3]),
                .ADA4(address_a[4]),
                .ADA5(address_a[5]),
                .ADA6(address_a[6]),
                .ADA7(address_a[7]),
                .ADA8(address_a[8]),
                .ADA9(address_a[9]),
                .ADA10(address_a[10]),
                .ADA11(address_a[11]),
                .ADA12(address_a[12]),
                .ADA13(address_a[13]),
                .DIA0(data_in_a[0]),
                .DIA1(data_in_a[1]),
                .DIA2(data_in_a[2]),
                .DIA3(data_in_a[3]),
                .DIA4(data_in_a[4]),
                .DIA5(data_in_a[5]),
                .DIA6(data_in_a[6]),
                .DIA7(data_in_a[7]),
                .DIA8(data_in_a[8]),
                .DIA9(data_in_a[9]),
                .DIA10(data_in_a[10]),
                .DIA11(data_in_a[11]),
                .DIA12(data_in_a[12]),
                .DIA13(data_in_a[13]),
                .DIA14(data_in_a[14]),
                .DIA15(data_in_a[15]),
                .DIA16(data_in_a[16]),
                .DIA17(data_in_a[17]),
                .DOA0(data_out_a[0]),
                .DOA1(data_out_a[1]),
                .DOA2(data_out_a[2]),
                .DOA3(data_out_a[3]),
                .DOA4(data_out_a[4]),
                .DOA5(data_out_a[5]),
                .DOA6(data_out_a[6]),
                .DOA7(data_out_a[7]),
                .DOA8(data_out_a[8]),
                .DOA9(data_out_a[9]),
                .DOA10(data_out_a[10]),
                .DOA11(data_out_a[11]),
                .DOA12(data_out_a[12]),
                .DOA13(data_out_a[13]),
                .DOA14(data_out_a[14]),
                .DOA15(data_out_a[15]),
                .DOA16(data_out_a[16]),
                .DOA17(data_out_a[17]),
                .CLKB(rd_clk),
                .CEB(rd_en),
                .OCEB(1'b1),
                .WEB(1'b0),
                .RSTB(1'b0),
                .CSB0(1'b0),
                .CSB1(1'b0),
                .CSB2(1'b0),
                .ADB0(address_b[0]),
                .ADB1(address_b[1]),
                .ADB2(address_b[2]),
                .ADB3(address_b[3]),
                .ADB4(address_b[4]),
                .ADB5(address_b[5]),
                .ADB6(address_b[6]),
                .ADB7(address_b[7]),
                .ADB8(address_b[8]),
                .ADB9(address_b[9]),
                .ADB10(address_b[10]),
                .ADB11(address_b[11]),
                .ADB12(address_b[12]),
                .ADB13(address_b[13]),
                .DIB0(data_in_b[0]),
                .DIB1(data_in_b[1]),
                .DIB2(data_in_b[2]),
                .DIB3(data_in_b[3]),
                .DIB4(data_in_b[4]),
                .DIB5(data_in_b[5]),
                .DIB6(data_in_b[6]),
                .DIB7(data_in_b[7]),
                .DIB8(data_in_b[8]),
                .DIB9(data_in_b[9]),
                .DIB10(data_in_b[10]),
                .DIB11(data_in_b[11]),
                .DIB12(data_in_b[12]),
                .DIB13(data_in_b[13]),
                .DIB14(data_in_b[14]),
                .DIB15(data_in_b[15]),
                .DIB16(data_in_b[16]),
                .DIB17(data_in_b[17]),
                .DOB0(data_out_b[0]),
                .DOB1(data_out_b[1]),
                .DOB2(data_out_b[2]),
                .DOB3(data_out_b[3]),
                .DOB4(data_out_b[4]),
                .DOB5(data_out_b[5]),
                .DOB6(data_out_b[6]),
                .DOB7(data_out_b[7]),
                .DOB8(data_out_b[8]),
                .DOB9(data_out_b[9]),
                .DOB10(data_out_b[10]),
                .DOB11(data_out_b[11]),
                .DOB12(data_out_b[12]),
                .DOB13(data_out_b[13]),
                .DOB14(data_out_b[14]),
                .DOB15(data_out_b[15]),
                .DOB16(data_out_b[16]),
                .DOB17(data_out_b[17])
            );
        end
    endgenerate

endmodule
