// Hub slow-control endpoint

module sc_endpoint #(
    parameter [15:0] HUB_ID            = 16'h0001,
    parameter [15:0] VERSION           = 16'h0100,
    parameter [15:0] ADDRESS           = 16'hF000,
    parameter [7:0]  GROUP             = 8'h00,
    parameter [47:0] SOURCE_MAC        = 48'h02_00_00_00_00_01,
    parameter [31:0] SOURCE_IP         = 32'hC0A8_0102,
    parameter [15:0] SOURCE_UDP_PORT   = 16'd50000,
    parameter [47:0] DEST_MAC          = 48'h02_00_00_00_00_02,
    parameter [31:0] DEST_IP           = 32'hC0A8_0101,
    parameter [15:0] DEST_UDP_PORT     = 16'd50000,
    parameter [15:0] TRIGGER_TIMEOUT   = 16'd1000,
    parameter [15:0] READOUT_TIMEOUT   = 16'd1000,
    parameter [15:0] CONTROL_TIMEOUT   = 16'd100,
    parameter        RESET_STRETCH     = 32,
    parameter        TRACE_REGISTERS   = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hard_rst_n,

    input  wire        request_valid,
    output wire        request_ready,
    input  wire [67:0] request_data,
    output reg         reply_valid,
    input  wire        reply_ready,
    output reg  [67:0] reply_data,

    // Status
    input  wire [12:0] port_up,
    input  wire [12:0] port_lock,
    input  wire [11:0] active_trigger,
    input  wire [11:0] active_readout,
    input  wire [11:0] active_slow_control,
    input  wire        slow_control_idle,
    input  wire [12:0] hung_ports,

    // Counter events
    input  wire [3:0]  trigger_discard_increment,
    input  wire        trigger_timeout_event,
    input  wire        trigger_overlap_event,
    input  wire        trigger_lost_event,
    input  wire [3:0]  slow_control_discard_increment,
    input  wire        slow_control_timeout_event,
    input  wire        slow_control_overflow_event,
    input  wire        readout_timeout_event,
    input  wire        late_event,
    input  wire        hung_drop_event,

    // Configuration
    output reg  [15:0] hub_address,
    output reg  [7:0]  hub_group,
    output wire [12:0] port_enable,
    output reg  [15:0] trigger_timeout_us,
    output reg  [15:0] readout_timeout_us,
    output reg  [15:0] slow_control_timeout_us,
    output reg  [47:0] source_mac,
    output reg  [31:0] source_ip,
    output reg  [15:0] source_udp_port,
    output reg  [47:0] dest_mac,
    output reg  [31:0] dest_ip,
    output reg  [15:0] dest_udp_port,
    output reg         ethernet_enable,

    // Trace register port, one access outstanding
    output reg         trace_request_valid,
    output reg         trace_request_write,
    output reg  [3:0]  trace_request_address,
    output reg  [31:0] trace_request_data,
    output wire        trace_reply_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        trace_request_ready,
    input  wire        trace_reply_valid,
    input  wire [31:0] trace_reply_data,
    input  wire [1:0]  trace_reply_status,
    /* verilator lint_on UNUSEDSIGNAL */

    // Soft resets: lane_left, lane_right, core, gbe_tx, gbe_rx, sdram, host
    output wire [6:0]  soft_reset
);

    localparam TYPE_DAT = 4'd0;
    localparam TYPE_HDR = 4'd1;
    localparam TYPE_TRM = 4'd2;

    localparam COMMAND_READ  = 8'h01;
    localparam COMMAND_WRITE = 8'h02;

    // Register addresses
    localparam ADDR_HUB_ID              = 16'h0000;
    localparam ADDR_NETWORK_ADDRESS     = 16'h0001;
    localparam ADDR_GROUP               = 16'h0002;
    localparam ADDR_PORT_ENABLE         = 16'h0003;
    localparam ADDR_PORT_UP             = 16'h0004;
    localparam ADDR_PORT_LOCK           = 16'h0005;
    localparam ADDR_ACTIVE_TRIGGER      = 16'h0006;
    localparam ADDR_ACTIVE_READOUT      = 16'h0007;
    localparam ADDR_ACTIVE_CONTROL      = 16'h0008;
    localparam ADDR_HUNG_PORTS          = 16'h0009;
    localparam ADDR_TRIGGER_TIMEOUT     = 16'h0010;
    localparam ADDR_READOUT_TIMEOUT     = 16'h0011;
    localparam ADDR_CONTROL_TIMEOUT     = 16'h0012;
    localparam ADDR_TRIGGER_DISCARDS    = 16'h0020;
    localparam ADDR_TRIGGER_TIMEOUTS    = 16'h0021;
    localparam ADDR_TRIGGER_OVERLAPS    = 16'h0022;
    localparam ADDR_TRIGGER_LOST        = 16'h0023;
    localparam ADDR_CONTROL_DISCARDS    = 16'h0024;
    localparam ADDR_CONTROL_TIMEOUTS    = 16'h0025;
    localparam ADDR_CONTROL_OVERFLOWS   = 16'h0026;
    localparam ADDR_READOUT_TIMEOUTS    = 16'h0027;
    localparam ADDR_LATE_SUBEVENTS      = 16'h0028;
    localparam ADDR_HUNG_DROPS          = 16'h0029;
    localparam ADDR_COUNTER_CLEAR       = 16'h002F;
    localparam ADDR_SOFT_RESET          = 16'h0030;
    localparam ADDR_SOURCE_MAC_HIGH     = 16'h0040;
    localparam ADDR_SOURCE_MAC_LOW      = 16'h0041;
    localparam ADDR_SOURCE_IP           = 16'h0042;
    localparam ADDR_SOURCE_UDP_PORT     = 16'h0043;
    localparam ADDR_DEST_MAC_HIGH       = 16'h0044;
    localparam ADDR_DEST_MAC_LOW        = 16'h0045;
    localparam ADDR_DEST_IP             = 16'h0046;
    localparam ADDR_DEST_UDP_PORT       = 16'h0047;
    localparam ADDR_ETHERNET_CONTROL    = 16'h0048;
    localparam ADDR_TRACE_FIRST         = 16'h0100;
    localparam ADDR_TRACE_LAST          = 16'h010E;
    localparam ADDR_RESERVED_LAST       = 16'h0107;

    // Reply status bits
    localparam STATUS_UNKNOWN_REGISTER = 0;
    localparam STATUS_UNKNOWN_COMMAND  = 1;
    localparam STATUS_READ_ONLY        = 2;
    localparam STATUS_LENGTH           = 3;

    reg [11:0] port_enable_bits;
    assign port_enable = {port_enable_bits, 1'b1};

    // Register port status from the port edges
    reg [12:0] port_up_seen;
    reg [12:0] port_lock_seen;
    reg [12:0] hung_ports_seen;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_up_seen    <= 13'h0000;
            port_lock_seen  <= 13'h0000;
            hung_ports_seen <= 13'h0000;
        end else begin
            port_up_seen    <= port_up;
            port_lock_seen  <= port_lock;
            hung_ports_seen <= hung_ports;
        end
    end

    // Event counters, saturating
    reg  [15:0] trigger_discards;
    reg  [15:0] trigger_timeouts;
    reg  [15:0] trigger_overlaps;
    reg  [15:0] trigger_lost;
    reg  [15:0] control_discards;
    reg  [15:0] control_timeouts;
    reg  [15:0] control_overflows;
    reg  [15:0] readout_timeouts;
    reg  [15:0] late_subevents;
    reg  [15:0] hung_drops;
    reg         counter_clear;

    function [15:0] saturate_add;
        input [15:0] count;
        input [3:0]  increment;
        reg   [16:0] sum;
        begin
            sum = {1'b0, count} + {13'h0000, increment};
            saturate_add = sum[16] ? 16'hFFFF : sum[15:0];
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trigger_discards  <= 16'h0000;
            trigger_timeouts  <= 16'h0000;
            trigger_overlaps  <= 16'h0000;
            trigger_lost      <= 16'h0000;
            control_discards  <= 16'h0000;
            control_timeouts  <= 16'h0000;
            control_overflows <= 16'h0000;
            readout_timeouts  <= 16'h0000;
            late_subevents    <= 16'h0000;
            hung_drops        <= 16'h0000;
        end else if (counter_clear) begin
            trigger_discards  <= 16'h0000;
            trigger_timeouts  <= 16'h0000;
            trigger_overlaps  <= 16'h0000;
            trigger_lost      <= 16'h0000;
            control_discards  <= 16'h0000;
            control_timeouts  <= 16'h0000;
            control_overflows <= 16'h0000;
            readout_timeouts  <= 16'h0000;
            late_subevents    <= 16'h0000;
            hung_drops        <= 16'h0000;
        end else begin
            trigger_discards  <= saturate_add(trigger_discards, trigger_discard_increment);
            trigger_timeouts  <= saturate_add(trigger_timeouts, {3'b000, trigger_timeout_event});
            trigger_overlaps  <= saturate_add(trigger_overlaps, {3'b000, trigger_overlap_event});
            trigger_lost      <= saturate_add(trigger_lost, {3'b000, trigger_lost_event});
            control_discards  <= saturate_add(control_discards, slow_control_discard_increment);
            control_timeouts  <= saturate_add(control_timeouts, {3'b000, slow_control_timeout_event});
            control_overflows <= saturate_add(control_overflows, {3'b000, slow_control_overflow_event});
            readout_timeouts  <= saturate_add(readout_timeouts, {3'b000, readout_timeout_event});
            late_subevents    <= saturate_add(late_subevents, {3'b000, late_event});
            hung_drops        <= saturate_add(hung_drops, {3'b000, hung_drop_event});
        end
    end

    // Request decode
    wire [3:0]  request_type = request_data[67:64];
    wire [15:0] target       = request_data[47:32];
    wire [7:0]  command      = request_data[63:56];
    wire [15:0] register     = request_data[47:32];
    wire [31:0] write_data   = request_data[31:0];
    wire        take         = request_valid && request_ready;

    // Sum the reply DATs two cycles behind, and hold a TRM until the sum is complete
    reg         sum_first;
    reg         sum_second;
    reg  [15:0] sum_high;
    reg  [15:0] sum_low;
    wire        sum_busy = sum_first || sum_second;

    // Hold every request while a trace access is out, so its reply keeps its place.
    reg         trace_wait;

    assign request_ready = (!reply_valid || reply_ready) && !trace_wait &&
                           !(request_type == TYPE_TRM && sum_busy);

    reg         addressed;
    reg  [15:0] reply_source;
    reg  [15:0] reply_number;
    reg  [15:0] expected;
    reg  [15:0] received;
    reg  [15:0] checksum;
    reg  [15:0] status;

    wire header_addressed = (target != 16'h0000) &&
                            (target == hub_address || target == 16'hFFFF ||
                             target == {8'hFF, hub_group});

    wire trace_address = register >= ADDR_TRACE_FIRST && register <= ADDR_TRACE_LAST;

    // Read multiplexer
    reg [31:0] read_data;
    reg        known;
    reg        writable;
    always @(*) begin
        read_data = 32'h0000_0000;
        known     = 1'b1;
        writable  = 1'b0;
        case (register)
            ADDR_HUB_ID:            read_data = {HUB_ID, VERSION};
            ADDR_NETWORK_ADDRESS:   begin read_data = {16'h0000, hub_address}; writable = 1'b1; end
            ADDR_GROUP:             begin read_data = {24'h000000, hub_group}; writable = 1'b1; end
            ADDR_PORT_ENABLE:       begin read_data = {19'h00000, port_enable}; writable = 1'b1; end
            ADDR_PORT_UP:           read_data = {19'h00000, port_up_seen};
            ADDR_PORT_LOCK:         read_data = {19'h00000, port_lock_seen};
            ADDR_ACTIVE_TRIGGER:    read_data = {19'h00000, active_trigger, 1'b0};
            ADDR_ACTIVE_READOUT:    read_data = {19'h00000, active_readout, 1'b0};
            ADDR_ACTIVE_CONTROL:    read_data = {19'h00000, active_slow_control, 1'b0};
            ADDR_HUNG_PORTS:        read_data = {19'h00000, hung_ports_seen};
            ADDR_TRIGGER_TIMEOUT:   begin read_data = {16'h0000, trigger_timeout_us}; writable = 1'b1; end
            ADDR_READOUT_TIMEOUT:   begin read_data = {16'h0000, readout_timeout_us}; writable = 1'b1; end
            ADDR_CONTROL_TIMEOUT:   begin read_data = {16'h0000, slow_control_timeout_us}; writable = 1'b1; end
            ADDR_TRIGGER_DISCARDS:  read_data = {16'h0000, trigger_discards};
            ADDR_TRIGGER_TIMEOUTS:  read_data = {16'h0000, trigger_timeouts};
            ADDR_TRIGGER_OVERLAPS:  read_data = {16'h0000, trigger_overlaps};
            ADDR_TRIGGER_LOST:      read_data = {16'h0000, trigger_lost};
            ADDR_CONTROL_DISCARDS:  read_data = {16'h0000, control_discards};
            ADDR_CONTROL_TIMEOUTS:  read_data = {16'h0000, control_timeouts};
            ADDR_CONTROL_OVERFLOWS: read_data = {16'h0000, control_overflows};
            ADDR_READOUT_TIMEOUTS:  read_data = {16'h0000, readout_timeouts};
            ADDR_LATE_SUBEVENTS:    read_data = {16'h0000, late_subevents};
            ADDR_HUNG_DROPS:        read_data = {16'h0000, hung_drops};
            ADDR_COUNTER_CLEAR:     writable = 1'b1;
            ADDR_SOFT_RESET:        writable = 1'b1;
            ADDR_SOURCE_MAC_HIGH:   begin read_data = {16'h0000, source_mac[47:32]}; writable = 1'b1; end
            ADDR_SOURCE_MAC_LOW:    begin read_data = source_mac[31:0]; writable = 1'b1; end
            ADDR_SOURCE_IP:         begin read_data = source_ip; writable = 1'b1; end
            ADDR_SOURCE_UDP_PORT:   begin read_data = {16'h0000, source_udp_port}; writable = 1'b1; end
            ADDR_DEST_MAC_HIGH:     begin read_data = {16'h0000, dest_mac[47:32]}; writable = 1'b1; end
            ADDR_DEST_MAC_LOW:      begin read_data = dest_mac[31:0]; writable = 1'b1; end
            ADDR_DEST_IP:           begin read_data = dest_ip; writable = 1'b1; end
            ADDR_DEST_UDP_PORT:     begin read_data = {16'h0000, dest_udp_port}; writable = 1'b1; end
            ADDR_ETHERNET_CONTROL:  begin read_data = {31'd0, ethernet_enable}; writable = 1'b1; end
            default: begin
                // Without a trace unit the reserved block reads as zero.
                known    = (TRACE_REGISTERS != 0) ? trace_address :
                           (register >= ADDR_TRACE_FIRST && register <= ADDR_RESERVED_LAST);
                writable = known;
            end
        endcase
    end

    wire access      = take && request_type == TYPE_DAT && addressed;
    wire is_read     = command == COMMAND_READ;
    wire is_write    = command == COMMAND_WRITE;
    wire write       = access && is_write && known && writable;
    wire [31:0] echo = is_write ? write_data : read_data;

    // trace accesses leave through the trace register port
    wire forward = access && (TRACE_REGISTERS != 0) && trace_address && (is_read || is_write);
    wire trace_answer = trace_wait && trace_reply_valid && !reply_valid;

    assign trace_reply_ready = trace_wait && !reply_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_first  <= 1'b0;
            sum_second <= 1'b0;
            sum_high   <= 16'h0000;
            sum_low    <= 16'h0000;
        end else begin
            sum_first  <= (access && !forward) || trace_answer;
            sum_second <= sum_first;
            if (sum_first) begin
                sum_high <= reply_data[63:48] + reply_data[47:32];
                sum_low  <= reply_data[31:16] + reply_data[15:0];
            end
        end
    end

    // Soft-reset requests
    reg [5:0] reset_request;
    reg [5:0] reset_count;
    reg       core_reset_armed;
    reg       core_reset_ready;
    reg       core_reset_fire;

    // Configuration writes and replies
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hub_address             <= ADDRESS;
            hub_group               <= GROUP;
            port_enable_bits        <= 12'hFFF;
            trigger_timeout_us      <= TRIGGER_TIMEOUT;
            readout_timeout_us      <= READOUT_TIMEOUT;
            slow_control_timeout_us <= CONTROL_TIMEOUT;
            source_mac              <= SOURCE_MAC;
            source_ip               <= SOURCE_IP;
            source_udp_port         <= SOURCE_UDP_PORT;
            dest_mac                <= DEST_MAC;
            dest_ip                 <= DEST_IP;
            dest_udp_port           <= DEST_UDP_PORT;
            ethernet_enable         <= 1'b0;
            counter_clear           <= 1'b0;
            reset_request           <= 6'b000000;
            core_reset_armed        <= 1'b0;
            reply_valid             <= 1'b0;
            reply_data              <= 68'h0;
            addressed               <= 1'b0;
            reply_source            <= 16'h0000;
            reply_number            <= 16'h0000;
            expected                <= 16'h0000;
            received                <= 16'h0000;
            checksum                <= 16'h0000;
            status                  <= 16'h0000;
            trace_wait              <= 1'b0;
            trace_request_valid     <= 1'b0;
            trace_request_write     <= 1'b0;
            trace_request_address   <= 4'd0;
            trace_request_data      <= 32'd0;
        end else begin
            counter_clear <= 1'b0;
            reset_request <= 6'b000000;
            if (reply_valid && reply_ready)
                reply_valid <= 1'b0;

            if (write) begin
                case (register)
                    ADDR_NETWORK_ADDRESS: hub_address             <= write_data[15:0];
                    ADDR_GROUP:           hub_group               <= write_data[7:0];
                    ADDR_PORT_ENABLE:     port_enable_bits        <= write_data[12:1];
                    ADDR_TRIGGER_TIMEOUT: trigger_timeout_us      <= write_data[15:0];
                    ADDR_READOUT_TIMEOUT: readout_timeout_us      <= write_data[15:0];
                    ADDR_CONTROL_TIMEOUT: slow_control_timeout_us <= write_data[15:0];
                    ADDR_COUNTER_CLEAR:   counter_clear           <= 1'b1;
                    ADDR_SOFT_RESET: begin
                        reset_request <= {write_data[6:3], write_data[1:0]};
                        if (write_data[2])
                            core_reset_armed <= 1'b1;
                    end
                    ADDR_SOURCE_MAC_HIGH: source_mac[47:32] <= write_data[15:0];
                    ADDR_SOURCE_MAC_LOW:  source_mac[31:0]  <= write_data;
                    ADDR_SOURCE_IP:       source_ip         <= write_data;
                    ADDR_SOURCE_UDP_PORT: source_udp_port   <= write_data[15:0];
                    ADDR_DEST_MAC_HIGH:   dest_mac[47:32]   <= write_data[15:0];
                    ADDR_DEST_MAC_LOW:    dest_mac[31:0]    <= write_data;
                    ADDR_DEST_IP:         dest_ip           <= write_data;
                    ADDR_DEST_UDP_PORT:   dest_udp_port     <= write_data[15:0];
                    ADDR_ETHERNET_CONTROL: ethernet_enable  <= write_data[0];
                    default: ;
                endcase
            end

            if (take) begin
                case (request_type)
                    TYPE_HDR: begin
                        addressed    <= header_addressed;
                        reply_source <= hub_address;
                        reply_number <= request_data[15:0];
                        expected     <= header_addressed ? request_data[31:16] : 16'h0000;
                        received     <= 16'h0000;
                        checksum     <= 16'h0000;
                        status       <= 16'h0000;
                        reply_valid  <= 1'b1;
                        reply_data   <= {TYPE_HDR, hub_address, request_data[63:48],
                                         header_addressed ? request_data[31:16] : 16'h0000,
                                         request_data[15:0]};
                    end

                    TYPE_DAT: begin
                        if (addressed) begin
                            received <= received + 1'b1;
                            if (forward) begin
                                trace_wait            <= 1'b1;
                                trace_request_valid   <= 1'b1;
                                trace_request_write   <= is_write;
                                trace_request_address <= register[3:0];
                                trace_request_data    <= write_data;
                            end else begin
                                reply_valid <= 1'b1;
                                reply_data  <= {TYPE_DAT, reply_source, register, echo};
                                if (!known)
                                    status[STATUS_UNKNOWN_REGISTER] <= 1'b1;
                                if (!is_read && !is_write)
                                    status[STATUS_UNKNOWN_COMMAND] <= 1'b1;
                                if (is_write && known && !writable)
                                    status[STATUS_READ_ONLY] <= 1'b1;
                            end
                        end
                    end

                    TYPE_TRM: begin
                        addressed   <= 1'b0;
                        reply_valid <= 1'b1;
                        reply_data  <= {TYPE_TRM, reply_source, reply_number,
                                        status | ((received != expected) ? (16'h0001 << STATUS_LENGTH) : 16'h0000),
                                        checksum};
                    end

                    default: ;
                endcase
            end

            // trace request and reply
            if (trace_request_valid && trace_request_ready)
                trace_request_valid <= 1'b0;

            if (trace_answer) begin
                trace_wait  <= 1'b0;
                reply_valid <= 1'b1;
                reply_data  <= {TYPE_DAT, reply_source, ADDR_TRACE_FIRST[15:4], trace_request_address,
                                trace_request_write ? trace_request_data : trace_reply_data};
                if (trace_reply_status[0])
                    status[STATUS_UNKNOWN_REGISTER] <= 1'b1;
                if (trace_reply_status[1])
                    status[STATUS_READ_ONLY] <= 1'b1;
            end

            if (sum_second)
                checksum <= checksum + sum_high + sum_low;

            // Disarm once the reply TRM has left
            if (core_reset_armed && reply_valid && reply_ready && reply_data[67:64] == TYPE_TRM)
                core_reset_armed <= 1'b0;
        end
    end

    // Release the core reset request only after the merged reply has left the crossbar
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_reset_ready <= 1'b0;
            core_reset_fire  <= 1'b0;
        end else begin
            core_reset_fire <= 1'b0;
            if (core_reset_armed && reply_valid && reply_ready && reply_data[67:64] == TYPE_TRM)
                core_reset_ready <= 1'b1;
            else if (core_reset_ready && slow_control_idle) begin
                core_reset_ready <= 1'b0;
                core_reset_fire  <= 1'b1;
            end
        end
    end

    // Stretch the other domains' resets in the core reset domain
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reset_count <= 6'd0;
        else if (reset_request != 6'b000000)
            reset_count <= RESET_STRETCH[5:0];
        else if (reset_count != 6'd0)
            reset_count <= reset_count - 1'b1;
    end

    reg [5:0] reset_hold;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reset_hold <= 6'b000000;
        else if (reset_request != 6'b000000)
            reset_hold <= reset_hold | reset_request;
        else if (reset_count == 6'd1)
            reset_hold <= 6'b000000;
    end

    // Stretch the core reset on the hard reset, because the pulse resets this block itself
    reg [5:0] core_reset_count;
    always @(posedge clk or negedge hard_rst_n) begin
        if (!hard_rst_n)
            core_reset_count <= 6'd0;
        else if (core_reset_fire)
            core_reset_count <= RESET_STRETCH[5:0];
        else if (core_reset_count != 6'd0)
            core_reset_count <= core_reset_count - 1'b1;
    end

    assign soft_reset = {reset_hold[5:2], core_reset_count != 6'd0, reset_hold[1:0]};

endmodule
