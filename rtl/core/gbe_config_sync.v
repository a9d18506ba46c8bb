// Configuration crossing

module gbe_config_sync #(
    parameter WIDTH       = 8,
    parameter RESET_WIDTH = 1
) (
    input  wire             source_clk,
    input  wire             source_rst_n,
    input  wire [WIDTH-1:0] source_data,

    input  wire             destination_clk,
    input  wire             destination_rst_n,
    input  wire             destination_allow,
    output wire [WIDTH-1:0] destination_data
);

    // Copy the whole word on a toggle handshake. The snapshot changes only
    // after the destination has acknowledged the previous copy, so it is
    // stable whenever the destination samples it. Only the low RESET_WIDTH
    // bits (the control bits) are reset, and RESET_WIDTH must be less than
    // WIDTH. The other bits are data, which their users ignore until a copy
    // with the control bits set has arrived.
    reg  [RESET_WIDTH-1:0]     snapshot_control;
    reg  [WIDTH-1:RESET_WIDTH] snapshot_data;
    reg                        request;
    wire                       acknowledge_seen;
    reg                        acknowledge_held;
    wire                       take_snapshot = (acknowledge_held == request);

    always @(posedge source_clk or negedge source_rst_n) begin
        if (!source_rst_n) begin
            snapshot_control <= {RESET_WIDTH{1'b0}};
            request          <= 1'b0;
            acknowledge_held <= 1'b0;
        end else begin
            acknowledge_held <= acknowledge_seen;
            if (take_snapshot) begin
                snapshot_control <= source_data[RESET_WIDTH-1:0];
                request          <= ~request;
            end
        end
    end

    always @(posedge source_clk) begin
        if (take_snapshot)
            snapshot_data <= source_data[WIDTH-1:RESET_WIDTH];
    end

    // copy between frames
    reg  [RESET_WIDTH-1:0]     copy_control;
    reg  [WIDTH-1:RESET_WIDTH] copy_data;
    reg                        acknowledge;
    wire                       request_seen;
    reg                        request_held;
    wire                       take_copy = (request_held != acknowledge) && destination_allow;

    lib_sync request_sync (
        .clk   (destination_clk),
        .rst_n (destination_rst_n),
        .d     (request),
        .q     (request_seen)
    );

    always @(posedge destination_clk or negedge destination_rst_n) begin
        if (!destination_rst_n) begin
            copy_control <= {RESET_WIDTH{1'b0}};
            acknowledge  <= 1'b0;
            request_held <= 1'b0;
        end else begin
            request_held <= request_seen;
            if (take_copy) begin
                copy_control <= snapshot_control;
                acknowledge  <= request_held;
            end
        end
    end

    always @(posedge destination_clk) begin
        if (take_copy)
            copy_data <= snapshot_data;
    end

    assign destination_data = {copy_data, copy_control};

    lib_sync acknowledge_sync (
        .clk   (source_clk),
        .rst_n (source_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

endmodule
