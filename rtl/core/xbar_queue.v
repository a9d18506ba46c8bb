// Credit-counted input queue

module xbar_queue #(
    parameter WIDTH = 70,
    parameter DEPTH = 2
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             flush,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data,
    output wire             credit
);

    // DEPTH must be a power of two, so the slot pointers wrap by themselves.
    localparam SLOT_BITS = (DEPTH > 2) ? $clog2(DEPTH) : 1;

    // Select the head by a read pointer instead of moving data, so that
    // out_ready drives a few registers and not a clock enable on every bit.
    // The port end sends only against a credit, so a packet always finds a
    // free entry and the queue has no ready.
    reg [WIDTH-1:0]     entry [0:DEPTH-1];
    reg [SLOT_BITS-1:0] write_slot;
    reg [SLOT_BITS-1:0] read_slot;
    reg [SLOT_BITS:0]   count;
    reg                 returned;
    wire                pop = out_valid && out_ready;
    wire [SLOT_BITS:0]  count_next = count + {{SLOT_BITS{1'b0}}, in_valid} - {{SLOT_BITS{1'b0}}, pop};

    assign out_data = entry[read_slot];
    assign credit   = returned;

    // Return one credit per packet taken, from a register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= {SLOT_BITS{1'b0}};
            read_slot  <= {SLOT_BITS{1'b0}};
            count      <= {(SLOT_BITS+1){1'b0}};
            out_valid  <= 1'b0;
            returned   <= 1'b0;
        end else if (flush) begin
            write_slot <= {SLOT_BITS{1'b0}};
            read_slot  <= {SLOT_BITS{1'b0}};
            count      <= {(SLOT_BITS+1){1'b0}};
            out_valid  <= 1'b0;
            returned   <= 1'b0;
        end else begin
            if (in_valid)
                write_slot <= write_slot + 1'b1;
            if (pop)
                read_slot <= read_slot + 1'b1;
            count     <= count_next;
            out_valid <= count_next != {(SLOT_BITS+1){1'b0}};
            returned  <= pop;
        end
    end

    always @(posedge clk) begin
        if (in_valid)
            entry[write_slot] <= in_data;
    end

endmodule
