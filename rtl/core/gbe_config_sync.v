// Configuration crossing

module gbe_config_sync #(
    parameter WIDTH = 8
) (
    input  wire             source_clk,
    input  wire             source_rst_n,
    input  wire [WIDTH-1:0] source_data,

    input  wire             destination_clk,
    input  wire             destination_rst_n,
    input  wire             destination_allow,
    output reg  [WIDTH-1:0] destination_data
);

    // Copy the whole word on a toggle handshake. The snapshot changes only
    // after the destination has acknowledged the previous copy, so it is
    // stable whenever the destination samples it.
    reg  [WIDTH-1:0] snapshot;
    reg              request;
    wire             acknowledge_seen;

    always @(posedge source_clk or negedge source_rst_n) begin
        if (!source_rst_n) begin
            snapshot <= {WIDTH{1'b0}};
            request  <= 1'b0;
        end else if (acknowledge_seen == request) begin
            snapshot <= source_data;
            request  <= ~request;
        end
    end

    // copy between frames
    reg  acknowledge;
    wire request_seen;

    lib_sync request_sync (
        .clk   (destination_clk),
        .rst_n (destination_rst_n),
        .d     (request),
        .q     (request_seen)
    );

    always @(posedge destination_clk or negedge destination_rst_n) begin
        if (!destination_rst_n) begin
            destination_data <= {WIDTH{1'b0}};
            acknowledge      <= 1'b0;
        end else if (request_seen != acknowledge && destination_allow) begin
            destination_data <= snapshot;
            acknowledge      <= request_seen;
        end
    end

    lib_sync acknowledge_sync (
        .clk   (source_clk),
        .rst_n (source_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

endmodule
