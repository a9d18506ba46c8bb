// Dual-clock FIFO

module lib_fifo_dc #(
    parameter WIDTH = 68,
    parameter DEPTH_LOG2 = 4,
    parameter RAM_STYLE = "block",
    parameter RESET_SYNC = 1
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst_n,
    input  wire                  wr_valid,
    output wire                  wr_ready,
    input  wire [WIDTH-1:0]      wr_data,
    output wire [DEPTH_LOG2:0]   wr_level,

    input  wire                  rd_clk,
    input  wire                  rd_rst_n,
    output wire                  rd_valid,
    input  wire                  rd_ready,
    output wire [WIDTH-1:0]      rd_data,
    output wire [DEPTH_LOG2:0]   rd_level
);

    localparam DEPTH = 1 << DEPTH_LOG2;
    localparam POINTER_WIDTH = DEPTH_LOG2 + 1;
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

    // Reset both sides when either reset is asserted. The clear reaches every
    // pointer and synchronizer flop at once, so a pointer never jumps while the
    // other side is still reading it, and each side is released in its own clock
    // only after both resets have ended. Without RESET_SYNC the owner keeps
    // that rule: it gives each side a reset already synchronized to its clock,
    // asserted whenever either side is in reset, and may share the pair among
    // all its FIFOs between the same two clocks.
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

    // pointers
    reg  [POINTER_WIDTH-1:0] wr_count;
    reg  [POINTER_WIDTH-1:0] wr_count_after;
    reg  [POINTER_WIDTH-1:0] wr_gray;
    reg                      wr_room;
    reg  [POINTER_WIDTH-1:0] wr_used;
    wire [POINTER_WIDTH-1:0] rd_gray_at_wr;
    reg  [POINTER_WIDTH-1:0] rd_count_at_wr;
    reg  [DEPTH_LOG2-1:0]    fetch_count;
    reg  [POINTER_WIDTH-1:0] fetch_count_after;
    reg  [POINTER_WIDTH-1:0] fetch_gray;
    reg                      waiting;
    reg  [POINTER_WIDTH-1:0] rd_count;
    reg  [POINTER_WIDTH-1:0] rd_count_after;
    reg  [POINTER_WIDTH-1:0] rd_gray;
    reg  [POINTER_WIDTH-1:0] rd_used;
    wire [POINTER_WIDTH-1:0] wr_gray_at_rd;
    reg  [POINTER_WIDTH-1:0] wr_count_at_rd;
    reg                      word_valid;

    // write side
    // wr_ready is a flop of its own, cleared by the reset and set in the first
    // cycle after the release, so no reset synchronizer output reaches the
    // write handshake through logic and the storage write enable is one LUT
    // from registers.
    wire                     write = wr_valid & wr_ready;
    wire [POINTER_WIDTH-1:0] wr_used_write = wr_count_after - rd_count_at_wr;
    wire [POINTER_WIDTH-1:0] wr_used_hold = wr_count - rd_count_at_wr;

    assign wr_ready = wr_room;
    assign wr_level = wr_used;

    // bring read pointer across
    lib_sync #(.WIDTH(POINTER_WIDTH)) rd_pointer_sync (
        .clk   (wr_clk),
        .rst_n (wr_side_rst_n),
        .d     (rd_gray),
        .q     (rd_gray_at_wr)
    );

    // Decide full and the level one cycle ahead for both outcomes of the
    // write, so the handshake only selects between register-fed results. Both
    // use a binary copy of the synchronized read pointer, which keeps the
    // adder off the synchronizer output and frees a slot one cycle later.
    always @(posedge wr_clk or negedge wr_side_rst_n) begin
        if (!wr_side_rst_n) begin
            wr_count       <= {POINTER_WIDTH{1'b0}};
            wr_count_after <= ONE;
            wr_gray        <= {POINTER_WIDTH{1'b0}};
            rd_count_at_wr <= {POINTER_WIDTH{1'b0}};
            wr_room        <= 1'b0;
            wr_used        <= {POINTER_WIDTH{1'b0}};
        end else begin
            if (write) begin
                wr_count       <= wr_count_after;
                wr_count_after <= wr_count_after + 1'b1;
                wr_gray        <= to_gray(wr_count_after);
            end
            rd_count_at_wr <= to_binary(rd_gray_at_wr);
            wr_room        <= write ? (wr_count_after ^ rd_count_at_wr) != FULL_DISTANCE
                                    : (wr_count ^ rd_count_at_wr) != FULL_DISTANCE;
            wr_used        <= write ? wr_used_write : wr_used_hold;
        end
    end

    // read side
    wire                     take = word_valid & rd_ready;
    wire                     fetch = waiting & (~word_valid | rd_ready);
    wire [POINTER_WIDTH-1:0] rd_used_hold = wr_count_at_rd - rd_count;
    wire [POINTER_WIDTH-1:0] rd_used_take = wr_count_at_rd - rd_count_after;

    assign rd_valid = word_valid;
    assign rd_level = rd_used;

    // bring write pointer across
    lib_sync #(.WIDTH(POINTER_WIDTH)) wr_pointer_sync (
        .clk   (rd_clk),
        .rst_n (rd_side_rst_n),
        .d     (wr_gray),
        .q     (wr_gray_at_rd)
    );

    // Fetch ahead into the read register. A slot is handed back to the writer
    // only when its word is taken, so the writer never overwrites a fetched word.
    always @(posedge rd_clk or negedge rd_side_rst_n) begin
        if (!rd_side_rst_n) begin
            fetch_count       <= {DEPTH_LOG2{1'b0}};
            fetch_count_after <= ONE;
            fetch_gray        <= {POINTER_WIDTH{1'b0}};
            waiting           <= 1'b0;
            wr_count_at_rd    <= {POINTER_WIDTH{1'b0}};
            rd_count          <= {POINTER_WIDTH{1'b0}};
            rd_count_after    <= ONE;
            rd_gray           <= {POINTER_WIDTH{1'b0}};
            rd_used           <= {POINTER_WIDTH{1'b0}};
            word_valid        <= 1'b0;
        end else begin
            if (fetch) begin
                fetch_count       <= fetch_count_after[DEPTH_LOG2-1:0];
                fetch_count_after <= fetch_count_after + 1'b1;
                fetch_gray        <= to_gray(fetch_count_after);
            end
            if (take) begin
                rd_count       <= rd_count_after;
                rd_count_after <= rd_count_after + 1'b1;
                rd_gray        <= to_gray(rd_count_after);
            end

            // Take the level from a binary copy of the write pointer one cycle
            // older, which keeps the adder off the synchronizer output. The
            // copy still covers every fetched word, so the level is never
            // zero while rd_valid is high.
            waiting        <= fetch ? to_gray(fetch_count_after) != wr_gray_at_rd : fetch_gray != wr_gray_at_rd;
            wr_count_at_rd <= to_binary(wr_gray_at_rd);
            rd_used        <= take ? rd_used_take : rd_used_hold;

            if (fetch)
                word_valid <= 1'b1;
            else if (take)
                word_valid <= 1'b0;
        end
    end

    // storage
    /* verilator lint_off WIDTHEXPAND */
    localparam USE_REGISTERS = (RAM_STYLE == "reg");
    /* verilator lint_on WIDTHEXPAND */

    generate
        if (!USE_REGISTERS) begin : block
            lib_sram_dc #(
                .WIDTH (WIDTH),
                .DEPTH (DEPTH)
            ) storage (
                .wr_clk  (wr_clk),
                .wr_en   (write),
                .wr_addr (wr_count[DEPTH_LOG2-1:0]),
                .wr_data (wr_data),
                .rd_clk  (rd_clk),
                .rd_en   (fetch),
                .rd_addr (fetch_count),
                .rd_data (rd_data)
            );
        end else begin : registers
            // The FPGA build may place these in distributed RAM, which has a
            // synchronous write and an asynchronous read like the array below.
            (* ram_style = "distributed" *) reg [WIDTH-1:0] cells [0:DEPTH-1];
            reg [WIDTH-1:0] read_word;

            always @(posedge wr_clk) begin
                if (write)
                    cells[wr_count[DEPTH_LOG2-1:0]] <= wr_data;
            end

            always @(posedge rd_clk) begin
                if (fetch)
                    read_word <= cells[fetch_count];
            end

            assign rd_data = read_word;
        end
    endgenerate

endmodule
