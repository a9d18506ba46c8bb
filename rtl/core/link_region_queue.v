// Channel queues in one dual-clock SRAM

module link_region_queue #(
    parameter WIDTH = 68,
    parameter DEPTH_LOG2 = 4,
    parameter REGIONS = 3,
    parameter SINGLE_WRITER = 0
) (
    input  wire                     wr_clk,
    input  wire                     wr_rst_n,
    input  wire [REGIONS-1:0]       wr_valid,
    output wire [REGIONS-1:0]       wr_ready,
    input  wire [REGIONS*WIDTH-1:0] wr_data,

    input  wire                     rd_clk,
    input  wire                     rd_rst_n,
    output wire [REGIONS-1:0]       rd_valid,
    input  wire [REGIONS-1:0]       rd_ready,
    output wire [REGIONS*WIDTH-1:0] rd_data
);

    localparam POINTER_WIDTH = DEPTH_LOG2 + 1;
    localparam REGION_BITS = (REGIONS > 1) ? $clog2(REGIONS) : 1;
    localparam [POINTER_WIDTH-1:0] ONE = {{(POINTER_WIDTH-1){1'b0}}, 1'b1};
    localparam [POINTER_WIDTH-1:0] FULL_DISTANCE = ONE << DEPTH_LOG2;

    function [POINTER_WIDTH-1:0] to_gray;
        input [POINTER_WIDTH-1:0] binary;
        to_gray = binary ^ (binary >> 1);
    endfunction

    function [POINTER_WIDTH-1:0] to_binary;
        input [POINTER_WIDTH-1:0] gray;
        integer i;
        begin
            to_binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
            for (i = POINTER_WIDTH - 2; i >= 0; i = i - 1)
                to_binary[i] = to_binary[i+1] ^ gray[i];
        end
    endfunction

    // Reset both sides when either reset is asserted, as lib_fifo_dc does,
    // so neither side reads a pointer that jumps.
    wire both_rst_n = wr_rst_n & rd_rst_n;
    wire wr_side_rst_n;
    wire rd_side_rst_n;

    lib_reset_sync wr_reset (
        .clk       (wr_clk),
        .rst_in_n  (both_rst_n),
        .rst_out_n (wr_side_rst_n)
    );

    lib_reset_sync rd_reset (
        .clk       (rd_clk),
        .rst_in_n  (both_rst_n),
        .rst_out_n (rd_side_rst_n)
    );

    // write side state
    // The memory has one write port, so a region writes only when no lower
    // region with room is offered a word in the same cycle. A writer that
    // never offers two regions at once (SINGLE_WRITER) selects the region by
    // wr_valid alone, which keeps the room flags off the address path.
    reg  [POINTER_WIDTH-1:0] wr_count [0:REGIONS-1];
    reg  [POINTER_WIDTH-1:0] wr_count_after [0:REGIONS-1];
    reg  [POINTER_WIDTH-1:0] wr_gray [0:REGIONS-1];
    reg  [POINTER_WIDTH-1:0] rd_count_at_wr [0:REGIONS-1];
    reg  [REGIONS-1:0]       wr_room;
    wire [POINTER_WIDTH-1:0] rd_gray_at_wr [0:REGIONS-1];
    wire [REGIONS-1:0]       write = wr_valid & wr_ready;
    wire [REGIONS-1:0]       offered = SINGLE_WRITER ? wr_valid : wr_valid & wr_room;
    wire [REGIONS-1:0]       write_before;

    // read side state
    reg  [POINTER_WIDTH-1:0] fetch_count [0:REGIONS-1];
    reg  [POINTER_WIDTH-1:0] fetch_count_after [0:REGIONS-1];
    reg  [POINTER_WIDTH-1:0] fetch_gray [0:REGIONS-1];
    reg  [POINTER_WIDTH-1:0] rd_count_after [0:REGIONS-1];
    reg  [POINTER_WIDTH-1:0] rd_gray [0:REGIONS-1];
    reg  [REGIONS-1:0]       landing;
    reg  [REGIONS-1:0]       head_valid;
    reg  [WIDTH-1:0]         head_data [0:REGIONS-1];
    wire [POINTER_WIDTH-1:0] wr_gray_at_rd [0:REGIONS-1];
    wire [WIDTH-1:0]         read_word;
    wire [REGIONS-1:0]       take = head_valid & rd_ready;

    // Fetch one region per cycle into its empty head register, the lowest
    // region first. Compare the synchronized write pointer directly, not
    // through a register as lib_fifo_dc does, so the head register after the
    // memory adds no cycle to the crossing. A region fetches again only after
    // its head is taken, so the fetch never waits for the reader's ready.
    reg  [REGIONS-1:0] filled;
    wire [REGIONS-1:0] wanted = filled & ~landing & ~head_valid;
    wire [REGIONS-1:0] wanted_before;
    wire [REGIONS-1:0] fetch;

    assign write_before[0] = 1'b0;
    assign wanted_before[0] = 1'b0;

    genvar b;
    generate
        for (b = 1; b < REGIONS; b = b + 1) begin : priority_chain
            assign write_before[b] = write_before[b-1] | offered[b-1];
            assign wanted_before[b] = wanted_before[b-1] | wanted[b-1];
        end
    endgenerate

    // memory port selection
    reg [REGION_BITS-1:0] write_region;
    reg [REGION_BITS-1:0] read_region;
    reg [WIDTH-1:0]       write_word;
    integer s;
    always @(*) begin
        write_region = {REGION_BITS{1'b0}};
        read_region = {REGION_BITS{1'b0}};
        write_word = wr_data[0 +: WIDTH];
        for (s = REGIONS - 1; s >= 0; s = s - 1) begin
            if (offered[s]) begin
                write_region = s[REGION_BITS-1:0];
                write_word = wr_data[s*WIDTH +: WIDTH];
            end
            if (wanted[s])
                read_region = s[REGION_BITS-1:0];
        end
    end

    integer f;
    always @(*) begin
        for (f = 0; f < REGIONS; f = f + 1)
            filled[f] = fetch_gray[f] != wr_gray_at_rd[f];
    end

    genvar r;
    generate
        for (r = 0; r < REGIONS; r = r + 1) begin : region
            assign wr_ready[r] = wr_side_rst_n & wr_room[r] & ~write_before[r];
            assign fetch[r] = wanted[r] & ~wanted_before[r];

            // bring the read pointer across
            lib_sync #(.WIDTH(POINTER_WIDTH)) rd_pointer_sync (
                .clk   (wr_clk),
                .rst_n (wr_side_rst_n),
                .d     (rd_gray[r]),
                .q     (rd_gray_at_wr[r])
            );

            // Decide room one cycle ahead for both outcomes of the write.
            always @(posedge wr_clk or negedge wr_side_rst_n) begin
                if (!wr_side_rst_n) begin
                    wr_count[r]       <= {POINTER_WIDTH{1'b0}};
                    wr_count_after[r] <= ONE;
                    wr_gray[r]        <= {POINTER_WIDTH{1'b0}};
                    rd_count_at_wr[r] <= {POINTER_WIDTH{1'b0}};
                    wr_room[r]        <= 1'b1;
                end else begin
                    if (write[r]) begin
                        wr_count[r]       <= wr_count_after[r];
                        wr_count_after[r] <= wr_count_after[r] + 1'b1;
                        wr_gray[r]        <= to_gray(wr_count_after[r]);
                    end
                    rd_count_at_wr[r] <= to_binary(rd_gray_at_wr[r]);
                    wr_room[r]        <= write[r] ? (wr_count_after[r] ^ rd_count_at_wr[r]) != FULL_DISTANCE
                                                  : (wr_count[r] ^ rd_count_at_wr[r]) != FULL_DISTANCE;
                end
            end

            // bring the write pointer across
            lib_sync #(.WIDTH(POINTER_WIDTH)) wr_pointer_sync (
                .clk   (rd_clk),
                .rst_n (rd_side_rst_n),
                .d     (wr_gray[r]),
                .q     (wr_gray_at_rd[r])
            );

            // Hand a slot back to the writer only when its word is taken.
            always @(posedge rd_clk or negedge rd_side_rst_n) begin
                if (!rd_side_rst_n) begin
                    fetch_count[r]       <= {POINTER_WIDTH{1'b0}};
                    fetch_count_after[r] <= ONE;
                    fetch_gray[r]        <= {POINTER_WIDTH{1'b0}};
                    landing[r]           <= 1'b0;
                    rd_count_after[r]    <= ONE;
                    rd_gray[r]           <= {POINTER_WIDTH{1'b0}};
                    head_valid[r]        <= 1'b0;
                end else begin
                    if (fetch[r]) begin
                        fetch_count[r]       <= fetch_count_after[r];
                        fetch_count_after[r] <= fetch_count_after[r] + 1'b1;
                        fetch_gray[r]        <= to_gray(fetch_count_after[r]);
                    end
                    if (take[r]) begin
                        rd_count_after[r] <= rd_count_after[r] + 1'b1;
                        rd_gray[r]        <= to_gray(rd_count_after[r]);
                    end
                    landing[r] <= fetch[r];
                    if (landing[r])
                        head_valid[r] <= 1'b1;
                    else if (take[r])
                        head_valid[r] <= 1'b0;
                end
            end

            // catch the word read in the cycle before
            always @(posedge rd_clk) begin
                if (landing[r])
                    head_data[r] <= read_word;
            end

            assign rd_valid[r] = head_valid[r];
            assign rd_data[r*WIDTH +: WIDTH] = head_data[r];
        end
    endgenerate

    // storage, region r at addresses r * 2^DEPTH_LOG2 and up
    lib_sram_dc #(
        .WIDTH (WIDTH),
        .DEPTH (1 << (DEPTH_LOG2 + REGION_BITS))
    ) storage (
        .wr_clk  (wr_clk),
        .wr_en   (|write),
        .wr_addr ({write_region, wr_count[write_region][DEPTH_LOG2-1:0]}),
        .wr_data (write_word),
        .rd_clk  (rd_clk),
        .rd_en   (|fetch),
        .rd_addr ({read_region, fetch_count[read_region][DEPTH_LOG2-1:0]}),
        .rd_data (read_word)
    );

endmodule
