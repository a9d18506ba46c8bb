// Link look-ahead register watch

module link_lookahead_watch #(
    parameter [8*8-1:0] NAME = "end A"
) (
    input  wire         clk,
    input  wire         rst_n,

    // transmitter
    input  wire         clear,
    input  wire         take,
    input  wire [1:0]   taken_chan,
    input  wire [23:0]  next_pointers,
    input  wire [23:0]  next_succ,
    input  wire [23:0]  write_pointers,
    input  wire [23:0]  write_succ,
    input  wire [23:0]  oldest_pointers,
    input  wire [2:0]   room,

    // receiver
    input  wire         accept,
    input  wire [1:0]   chan,
    input  wire [23:0]  expected,
    input  wire [23:0]  expected_succ,
    input  wire [7:0]   block_count,
    input  wire [7:0]   block_count_succ
);

    localparam SHOWN_LIMIT = 10;

    integer failures = 0;
    integer takes_checked = 0;
    integer accepts_checked = 0;
    integer full_windows = 0;

    reg [8*32-1:0] stop_tag;
    initial
        if (!$value$plusargs("stop_on=%s", stop_tag))
            stop_tag = "";

    // report one failure and stop a planted-fault run at the first of its tag
    task fail;
        input [8*32-1:0] tag;
        begin
            failures = failures + 1;
            if (tag == stop_tag) begin
                $display("link-smoke: stopping at the first failure of %0s", tag);
                $finish;
            end
        end
    endtask

    function [7:0] field;
        input [23:0] word;
        input integer index;
        field = word[23 - 8*index -: 8];
    endfunction

    // Keep the window compare that the registered room flag replaces.
    reg [2:0] room_expected = 3'b111;
    reg       checked_before = 1'b0;
    reg       reset_before = 1'b1;
    integer   c;
    reg [7:0] stored;

    always @(posedge clk) begin
        for (c = 0; c < 3; c = c + 1) begin
            // the write successor in every cycle
            if (field(write_succ, c) != field(write_pointers, c) + 8'd1) begin
                if (failures < SHOWN_LIMIT)
                    $display("FAIL [lookahead-write] %0s: channel %0d write %0d, successor %0d at %0t",
                             NAME, c, field(write_pointers, c), field(write_succ, c), $time);
                fail("lookahead-write");
            end

            // the room flag against the subtraction and compare it replaces,
            // except around an asynchronous reset, which sets the flag
            if (checked_before && rst_n && !reset_before && room[c] != room_expected[c]) begin
                if (failures < SHOWN_LIMIT)
                    $display("FAIL [lookahead-room] %0s: channel %0d room %0b, compare gives %0b at %0t",
                             NAME, c, room[c], room_expected[c], $time);
                fail("lookahead-room");
            end

            // the window bound on which the room equalities rest
            stored = field(write_pointers, c) - field(oldest_pointers, c);
            if (stored > 8'd32) begin
                if (failures < SHOWN_LIMIT)
                    $display("FAIL [lookahead-room] %0s: channel %0d holds %0d stored packets at %0t",
                             NAME, c, stored, $time);
                fail("lookahead-room");
            end
            if (stored >= 8'd31)
                full_windows = full_windows + 1;
        end

        // the next successor whenever a take acts
        if (take && !clear) begin
            takes_checked = takes_checked + 1;
            if (field(next_succ, taken_chan) != field(next_pointers, taken_chan) + 8'd1) begin
                if (failures < SHOWN_LIMIT)
                    $display("FAIL [lookahead-next] %0s: channel %0d take with next %0d, successor %0d at %0t",
                             NAME, taken_chan, field(next_pointers, taken_chan), field(next_succ, taken_chan), $time);
                fail("lookahead-next");
            end
        end

        // the expected number's and block count's successors on every accept
        if (accept && !clear) begin
            accepts_checked = accepts_checked + 1;
            if (field(expected_succ, chan) != field(expected, chan) + 8'd1) begin
                if (failures < SHOWN_LIMIT)
                    $display("FAIL [lookahead-expected] %0s: channel %0d accept with expected %0d, successor %0d at %0t",
                             NAME, chan, field(expected, chan), field(expected_succ, chan), $time);
                fail("lookahead-expected");
            end
            if (block_count_succ != block_count + 8'd1) begin
                if (failures < SHOWN_LIMIT)
                    $display("FAIL [lookahead-expected] %0s: accept with block count %0d, successor %0d at %0t",
                             NAME, block_count, block_count_succ, $time);
                fail("lookahead-expected");
            end
        end
    end

    // Update the replaced compare after the checks, so they read the value
    // of the cycle before.
    integer r;
    always @(posedge clk) begin
        checked_before <= 1'b1;
        reset_before <= !rst_n;
        for (r = 0; r < 3; r = r + 1)
            room_expected[r] <= clear || (field(write_pointers, r) - field(oldest_pointers, r)) < 8'd31;
    end

endmodule
