// Channel queues in one dual-clock SRAM

module link_region_queue #(
    parameter WIDTH = 68,
    parameter DEPTH_LOG2 = 4,
    parameter REGIONS = 3,
    parameter SINGLE_WRITER = 0,
    parameter OWN_HEADS = 1,
    parameter RESET_SYNC = 1,
    parameter HIGH_EIGHTHS = 0
) (
    input  wire                     wr_clk,
    input  wire                     wr_rst_n,
    input  wire [REGIONS-1:0]       wr_valid,
    output wire [REGIONS-1:0]       wr_ready,
    output wire [REGIONS-1:0]       wr_high,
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
    // so neither side reads a pointer that jumps. Without RESET_SYNC the
    // owner supplies two resets that are already synchronized to their
    // clocks and asserted together.
    wire wr_side_rst_n;
    wire rd_side_rst_n;

    generate
        if (RESET_SYNC) begin : own_reset
            wire both_rst_n = wr_rst_n & rd_rst_n;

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
        end else begin : shared_reset
            assign wr_side_rst_n = wr_rst_n;
            assign rd_side_rst_n = rd_rst_n;
        end
    endgenerate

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

    assign write_before[0] = 1'b0;

    genvar b;
    generate
        for (b = 1; b < REGIONS; b = b + 1) begin : priority_chain
            assign write_before[b] = SINGLE_WRITER ? 1'b0 : write_before[b-1] | offered[b-1];
        end
    endgenerate

    // memory write port
    reg [REGION_BITS-1:0] write_region;
    reg [WIDTH-1:0]       write_word;
    integer s;
    always @(*) begin
        write_region = {REGION_BITS{1'b0}};
        write_word = wr_data[0 +: WIDTH];
        for (s = REGIONS - 1; s >= 0; s = s - 1) begin
            if (offered[s]) begin
                write_region = s[REGION_BITS-1:0];
                write_word = wr_data[s*WIDTH +: WIDTH];
            end
        end
    end

    // read side state
    // The head registers read ahead from their own fetch pointers and leave
    // the read pointer unused.
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [POINTER_WIDTH-1:0] rd_count [0:REGIONS-1];
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [POINTER_WIDTH-1:0] rd_count_after [0:REGIONS-1];
    reg  [POINTER_WIDTH-1:0] rd_gray [0:REGIONS-1];
    wire [POINTER_WIDTH-1:0] wr_gray_at_rd [0:REGIONS-1];
    wire [REGIONS-1:0]       rd_shown;
    wire [REGIONS-1:0]       take = rd_shown & rd_ready;
    wire [WIDTH-1:0]         read_word;
    reg  [REGIONS-1:0]       fetch;
    reg  [REGION_BITS-1:0]   read_region;
    reg  [DEPTH_LOG2-1:0]    read_count;

    genvar r;
    generate
        for (r = 0; r < REGIONS; r = r + 1) begin : region
            assign wr_ready[r] = wr_side_rst_n & wr_room[r] & ~write_before[r];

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

            // Flag a region that holds HIGH_EIGHTHS eighths of its depth or
            // more, from the upper four bits of its pointers alone. The flag
            // is set at most one eighth early and is only a hint for flow
            // control, so the lag of the read pointer does no harm.
            if (HIGH_EIGHTHS > 0) begin : high_mark
                localparam [3:0] HIGH_LIMIT = HIGH_EIGHTHS;
                reg       high;
                wire [3:0] upper_used = wr_count[r][DEPTH_LOG2 -: 4] - rd_count_at_wr[r][DEPTH_LOG2 -: 4];

                always @(posedge wr_clk or negedge wr_side_rst_n) begin
                    if (!wr_side_rst_n)
                        high <= 1'b0;
                    else
                        high <= upper_used >= HIGH_LIMIT;
                end
                assign wr_high[r] = high;
            end else begin : no_high_mark
                assign wr_high[r] = 1'b0;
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
                    rd_count[r]       <= {POINTER_WIDTH{1'b0}};
                    rd_count_after[r] <= ONE;
                    rd_gray[r]        <= {POINTER_WIDTH{1'b0}};
                end else if (take[r]) begin
                    rd_count[r]       <= rd_count_after[r];
                    rd_count_after[r] <= rd_count_after[r] + 1'b1;
                    rd_gray[r]        <= to_gray(rd_count_after[r]);
                end
            end

            assign rd_valid[r] = rd_shown[r];
        end

        if (OWN_HEADS) begin : heads
            // Fetch one region per cycle into its empty head register. A
            // region fetches again only after its head is taken, so the
            // fetch never waits for the reader's ready, and a head stays
            // until it is taken. Region 0 compares the synchronized write
            // pointer directly, not through a register as lib_fifo_dc does,
            // so the head register after the memory adds no cycle to its
            // crossing, and it goes first. The other regions are chosen a
            // cycle ahead from registers, which keeps their pointer compares
            // and priority off the memory address and adds one reader cycle
            // to their crossing.
            reg  [POINTER_WIDTH-1:0] fetch_count [0:REGIONS-1];
            reg  [POINTER_WIDTH-1:0] fetch_count_after [0:REGIONS-1];
            reg  [POINTER_WIDTH-1:0] fetch_gray [0:REGIONS-1];
            reg  [REGIONS-1:0]       landing;
            reg  [REGIONS-1:0]       head_valid;
            reg  [WIDTH-1:0]         head_data [0:REGIONS-1];
            reg  [REGIONS-1:0]       later;
            reg  [REGION_BITS-1:0]   later_region;
            reg  [DEPTH_LOG2-1:0]    later_count;
            reg  [REGIONS-1:0]       later_next;
            reg  [REGION_BITS-1:0]   later_region_next;
            reg  [DEPTH_LOG2-1:0]    later_count_next;
            reg                      later_found;
            integer c;

            wire first = fetch_gray[0] != wr_gray_at_rd[0] && !landing[0] && !head_valid[0];

            always @(*) begin
                fetch = later & {REGIONS{!first}};
                fetch[0] = first;
                read_region = first ? {REGION_BITS{1'b0}} : later_region;
                read_count = first ? fetch_count[0][DEPTH_LOG2-1:0] : later_count;
            end

            // Choose the next region above 0 for the cycle after from
            // registers only: one with unread words and an empty head that
            // was not chosen for this cycle. A region chosen for this cycle
            // but held back by region 0 is chosen again a cycle later.
            always @(*) begin
                later_next = {REGIONS{1'b0}};
                later_region_next = {REGION_BITS{1'b0}};
                later_count_next = {DEPTH_LOG2{1'b0}};
                later_found = 1'b0;
                for (c = 1; c < REGIONS; c = c + 1) begin
                    if (!later_found && fetch_gray[c] != wr_gray_at_rd[c] && !later[c] && !landing[c] &&
                        !head_valid[c]) begin
                        later_next[c] = 1'b1;
                        later_region_next = c[REGION_BITS-1:0];
                        later_count_next = fetch_count[c][DEPTH_LOG2-1:0];
                        later_found = 1'b1;
                    end
                end
            end

            always @(posedge rd_clk or negedge rd_side_rst_n) begin
                if (!rd_side_rst_n) begin
                    later        <= {REGIONS{1'b0}};
                    later_region <= {REGION_BITS{1'b0}};
                    later_count  <= {DEPTH_LOG2{1'b0}};
                end else begin
                    later        <= later_next;
                    later_region <= later_region_next;
                    later_count  <= later_count_next;
                end
            end

            genvar h;
            for (h = 0; h < REGIONS; h = h + 1) begin : head
                always @(posedge rd_clk or negedge rd_side_rst_n) begin
                    if (!rd_side_rst_n) begin
                        fetch_count[h]       <= {POINTER_WIDTH{1'b0}};
                        fetch_count_after[h] <= ONE;
                        fetch_gray[h]        <= {POINTER_WIDTH{1'b0}};
                        landing[h]           <= 1'b0;
                        head_valid[h]        <= 1'b0;
                    end else begin
                        if (fetch[h]) begin
                            fetch_count[h]       <= fetch_count_after[h];
                            fetch_count_after[h] <= fetch_count_after[h] + 1'b1;
                            fetch_gray[h]        <= to_gray(fetch_count_after[h]);
                        end
                        landing[h] <= fetch[h];
                        if (landing[h])
                            head_valid[h] <= 1'b1;
                        else if (take[h])
                            head_valid[h] <= 1'b0;
                    end
                end

                // catch the word read in the cycle before
                always @(posedge rd_clk) begin
                    if (landing[h])
                        head_data[h] <= read_word;
                end

                assign rd_shown[h] = head_valid[h];
                assign rd_data[h*WIDTH +: WIDTH] = head_data[h];
            end
        end else begin : shared
            // Let every region share the memory's output word, which holds
            // until the next read, in place of a head register per region.
            // A region is shown when its oldest word has been read. The
            // compare with the write pointer is registered, so the crossing
            // takes as many reader cycles as with head registers, and a
            // region is not read in the cycle after a take, while the
            // registered compare still counts the taken word.
            reg  [REGIONS-1:0] shown;
            reg  [REGIONS-1:0] refused;
            reg  [REGIONS-1:0] just_taken;
            reg  [REGIONS-1:0] unread;
            reg  [REGIONS-1:0] waiting;
            reg  [REGIONS-1:0] after_refused;
            reg                found;
            integer f;
            integer n;
            integer c;
            integer u;

            always @(*) begin
                for (f = 0; f < REGIONS; f = f + 1)
                    waiting[f] = !shown[f] && unread[f] && !just_taken[f];
            end

            // Read the lowest waiting region when the output word is free.
            // Region 0 reads at once even over a word of another region, so
            // its words are never held back. A word that the reader refused
            // for a cycle gives way to the next waiting region in turn, so a
            // stalled channel holds up no other. A region that gives way is
            // read again from its oldest word, so the reader must not count
            // on a shown word staying until it is taken.
            wire output_free = shown == {REGIONS{1'b0}};
            wire output_stale = refused != {REGIONS{1'b0}};

            always @(*) begin
                after_refused = {REGIONS{1'b0}};
                for (n = 1; n < REGIONS; n = n + 1)
                    after_refused[n] = after_refused[n-1] | refused[n-1];

                fetch = {REGIONS{1'b0}};
                found = 1'b0;
                if (waiting[0]) begin
                    fetch[0] = 1'b1;
                    found = 1'b1;
                end else if (output_free) begin
                    for (n = 1; n < REGIONS; n = n + 1)
                        if (!found && waiting[n]) begin
                            fetch[n] = 1'b1;
                            found = 1'b1;
                        end
                end else if (output_stale) begin
                    // the regions after the refused one first, then the rest
                    for (n = 1; n < REGIONS; n = n + 1)
                        if (!found && waiting[n] && after_refused[n]) begin
                            fetch[n] = 1'b1;
                            found = 1'b1;
                        end
                    for (n = 1; n < REGIONS; n = n + 1)
                        if (!found && waiting[n]) begin
                            fetch[n] = 1'b1;
                            found = 1'b1;
                        end
                end
            end

            always @(*) begin
                read_region = {REGION_BITS{1'b0}};
                read_count = rd_count[0][DEPTH_LOG2-1:0];
                for (c = 0; c < REGIONS; c = c + 1)
                    if (fetch[c]) begin
                        read_region = c[REGION_BITS-1:0];
                        read_count = rd_count[c][DEPTH_LOG2-1:0];
                    end
            end

            // Track the region in the output word, and mark a word that was
            // refused in the cycle before.
            always @(posedge rd_clk or negedge rd_side_rst_n) begin
                if (!rd_side_rst_n) begin
                    shown      <= {REGIONS{1'b0}};
                    refused    <= {REGIONS{1'b0}};
                    just_taken <= {REGIONS{1'b0}};
                    unread     <= {REGIONS{1'b0}};
                end else begin
                    shown      <= (fetch != {REGIONS{1'b0}}) ? fetch : shown & ~take;
                    refused    <= (fetch != {REGIONS{1'b0}}) ? {REGIONS{1'b0}} : shown & ~rd_ready;
                    just_taken <= take;
                    for (u = 0; u < REGIONS; u = u + 1)
                        unread[u] <= rd_gray[u] != wr_gray_at_rd[u];
                end
            end

            assign rd_shown = shown;
            assign rd_data = {REGIONS{read_word}};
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
        .rd_addr ({read_region, read_count}),
        .rd_data (read_word)
    );

endmodule
