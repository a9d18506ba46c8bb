// Host bridge core port

module host_core_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        host_rst_n,

    // request queue output
    input  wire        queue_request_valid,
    output wire        queue_request_ready,
    input  wire [67:0] queue_request_data,

    // reply queue input
    output wire        queue_reply_valid,
    input  wire        queue_reply_ready,
    output wire [67:0] queue_reply_data,

    // crossbar host port
    output reg         host_request_valid,
    input  wire        host_request_ready,
    output reg  [67:0] host_request_data,
    input  wire        host_reply_valid,
    output wire        host_reply_ready,
    input  wire [67:0] host_reply_data
);

    localparam TYPE_HDR = 4'd1;
    localparam TYPE_TRM = 4'd2;

    // host reset, seen in this clock
    wire host_running;

    lib_sync host_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (host_rst_n),
        .q     (host_running)
    );

    // Request side
    reg        request_open;
    reg [15:0] request_number;

    // A request cut short by a host reset is closed with a TRM of its own
    // number, so the crossbar frees its slow-control path.
    wire        close_request = request_open && !host_running;
    wire [67:0] close_data    = {TYPE_TRM, 16'h0000, request_number, 32'h0000_0000};
    wire        load          = !host_request_valid || host_request_ready;
    wire        load_queue    = load && !close_request && queue_request_valid;
    wire        load_close    = load && close_request;
    wire [67:0] load_data     = load_close ? close_data : queue_request_data;
    wire [3:0]  load_type     = load_data[67:64];

    assign queue_request_ready = load && !close_request;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_request_valid <= 1'b0;
            request_open       <= 1'b0;
            request_number     <= 16'h0000;
        end else begin
            if (load)
                host_request_valid <= load_queue || load_close;

            if ((load_queue || load_close) && load_type == TYPE_HDR) begin
                request_open   <= 1'b1;
                request_number <= load_data[15:0];
            end else if ((load_queue || load_close) && load_type == TYPE_TRM) begin
                request_open <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (load)
            host_request_data <= load_data;
    end

    // Reply side
    reg [2:0] replies_owed;
    reg [2:0] replies_stale;

    wire request_header = (load_queue || load_close) && load_type == TYPE_HDR;
    wire reply_trailer  = host_reply_valid && host_reply_ready && host_reply_data[67:64] == TYPE_TRM;
    wire discarding     = !host_running || replies_stale != 3'd0;

    assign queue_reply_valid = host_reply_valid && !discarding;
    assign queue_reply_data  = host_reply_data;
    assign host_reply_ready  = discarding || queue_reply_ready;

    // Count replies owed, and mark every owed reply stale while the host
    // side is in reset, because the host that asked for it is gone.
    wire [2:0] owed_next = replies_owed + {2'b00, request_header} - {2'b00, reply_trailer};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replies_owed  <= 3'd0;
            replies_stale <= 3'd0;
        end else begin
            replies_owed <= owed_next;
            if (!host_running)
                replies_stale <= owed_next;
            else if (reply_trailer && replies_stale != 3'd0)
                replies_stale <= replies_stale - 1'b1;
        end
    end

endmodule
