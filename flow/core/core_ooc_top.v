// Core units out-of-context top

module core_ooc_top (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             hard_rst_n,

    input  wire [38:0]      core_rx_valid,
    output wire [38:0]      core_rx_credit,
    input  wire [39*68-1:0] core_rx_data,
    input  wire [11:0]      core_rx_block_end,
    input  wire [11:0]      core_rx_block_bad,
    output wire [38:0]      core_tx_valid,
    input  wire [38:0]      core_tx_ready,
    output wire [39*68-1:0] core_tx_data,
    input  wire [12:0]      port_up,
    input  wire [12:0]      port_restart,
    input  wire [12:0]      port_hung,
    output wire [12:0]      port_drop,
    output wire [12:0]      port_left,
    output wire [12:0]      hung_ports,
    output wire             hung_drop_event,
    input  wire [12:0]      port_lock,

    input  wire             host_request_valid,
    output wire             host_request_ready,
    input  wire [67:0]      host_request_data,
    output wire             host_reply_valid,
    input  wire             host_reply_ready,
    output wire [67:0]      host_reply_data,

    output wire             event_valid,
    input  wire             event_ready,
    output wire [63:0]      event_data,
    output wire             event_last,
    output wire             event_late,
    output wire [31:0]      event_seq,

    output wire [47:0]      source_mac,
    output wire [31:0]      source_ip,
    output wire [15:0]      source_udp_port,
    output wire [47:0]      dest_mac,
    output wire [31:0]      dest_ip,
    output wire [15:0]      dest_udp_port,
    output wire             ethernet_enable,
    output wire [6:0]       soft_reset
);

    wire [38:0]      xbar_rx_credit;
    wire [11:0]      readout_credit;
    wire [11:0]      readout_valid;
    wire [12*68-1:0] readout_data;

    // Route the downstream readout channels to the builder
    genvar p;
    generate
        for (p = 0; p < 13; p = p + 1) begin : port
            if (p == 0) begin : uplink
                assign core_rx_credit[2:0] = xbar_rx_credit[2:0];
            end else begin : downstream
                assign core_rx_credit[p*3]   = xbar_rx_credit[p*3];
                assign core_rx_credit[p*3+1] = readout_credit[p-1];
                assign core_rx_credit[p*3+2] = xbar_rx_credit[p*3+2];
                assign readout_valid[p-1]   = core_rx_valid[p*3+1];
                assign readout_data[(p-1)*68 +: 68] = core_rx_data[(p*3+1)*68 +: 68];
            end
        end
    endgenerate

    wire        readout_start;
    wire [15:0] readout_number;
    wire [7:0]  readout_type;
    wire [11:0] readout_ports;
    wire        readout_done;
    wire [11:0] readout_missing;
    wire [15:0] readout_status;
    wire [11:0] active_ports;
    wire        local_request_valid, local_request_ready, local_reply_valid, local_reply_ready;
    wire [67:0] local_request_data, local_reply_data;
    wire [15:0] hub_address;
    wire [7:0]  hub_group;
    wire [12:0] port_enable;
    wire [15:0] trigger_timeout_us, readout_timeout_us, slow_control_timeout_us;
    wire [11:0] active_trigger, active_slow_control;
    wire        slow_control_idle;
    wire [3:0]  trigger_discard_increment, slow_control_discard_increment;
    wire        trigger_timeout_event, trigger_overlap_event, trigger_lost_event;
    wire        slow_control_timeout_event, slow_control_overflow_event;
    wire        readout_timeout_event, late_event;

    crossbar xbar (
        .clk(clk), .rst_n(rst_n),
        .core_rx_valid(core_rx_valid), .core_rx_credit(xbar_rx_credit), .core_rx_data(core_rx_data),
        .core_tx_valid(core_tx_valid), .core_tx_ready(core_tx_ready), .core_tx_data(core_tx_data),
        .port_up(port_up), .port_restart(port_restart), .port_hung(port_hung), .port_drop(port_drop), .port_left(port_left),
        .host_request_valid(host_request_valid), .host_request_ready(host_request_ready),
        .host_request_data(host_request_data),
        .host_reply_valid(host_reply_valid), .host_reply_ready(host_reply_ready),
        .host_reply_data(host_reply_data),
        .local_request_valid(local_request_valid), .local_request_ready(local_request_ready),
        .local_request_data(local_request_data),
        .local_reply_valid(local_reply_valid), .local_reply_ready(local_reply_ready),
        .local_reply_data(local_reply_data),
        .readout_start(readout_start), .readout_number(readout_number), .readout_type(readout_type),
        .readout_ports(readout_ports), .readout_done(readout_done), .readout_missing(readout_missing),
        .readout_status(readout_status), .active_ports(active_ports),
        .hub_address(hub_address), .port_enable(port_enable),
        .trigger_timeout_us(trigger_timeout_us), .slow_control_timeout_us(slow_control_timeout_us),
        .active_trigger(active_trigger), .active_slow_control(active_slow_control),
        .hung_ports(hung_ports), .hung_drop_event(hung_drop_event),
        .slow_control_idle(slow_control_idle),
        .trigger_discard_increment(trigger_discard_increment), .trigger_timeout_event(trigger_timeout_event),
        .trigger_overlap_event(trigger_overlap_event), .trigger_lost_event(trigger_lost_event),
        .slow_control_discard_increment(slow_control_discard_increment),
        .slow_control_timeout_event(slow_control_timeout_event),
        .slow_control_overflow_event(slow_control_overflow_event)
    );

    subevent_builder builder (
        .clk(clk), .rst_n(rst_n),
        .readout_valid(readout_valid), .readout_credit(readout_credit), .readout_data(readout_data),
        .readout_block_end(core_rx_block_end), .readout_block_bad(core_rx_block_bad),
        .port_up(port_up), .port_restart(port_restart), .port_hung(port_hung),
        .readout_start(readout_start), .readout_number(readout_number), .readout_type(readout_type),
        .readout_ports(readout_ports), .readout_done(readout_done), .readout_missing(readout_missing),
        .readout_status(readout_status),
        .hub_address(hub_address), .readout_timeout_us(readout_timeout_us),
        .readout_timeout_event(readout_timeout_event), .late_event(late_event),
        .event_valid(event_valid), .event_ready(event_ready), .event_data(event_data),
        .event_last(event_last), .event_late(event_late), .event_seq(event_seq)
    );

    // Leave the trace register port unconnected, as without a trace unit
    wire        trace_request_valid, trace_request_write, trace_reply_ready;
    wire [3:0]  trace_request_address;
    wire [31:0] trace_request_data;

    sc_endpoint endpoint (
        .clk(clk), .rst_n(rst_n), .hard_rst_n(hard_rst_n),
        .request_valid(local_request_valid), .request_ready(local_request_ready),
        .request_data(local_request_data),
        .reply_valid(local_reply_valid), .reply_ready(local_reply_ready), .reply_data(local_reply_data),
        .port_up(port_up), .port_lock(port_lock),
        .active_trigger(active_trigger), .active_readout(active_ports),
        .active_slow_control(active_slow_control), .slow_control_idle(slow_control_idle),
        .hung_ports(hung_ports),
        .trigger_discard_increment(trigger_discard_increment), .trigger_timeout_event(trigger_timeout_event),
        .trigger_overlap_event(trigger_overlap_event), .trigger_lost_event(trigger_lost_event),
        .slow_control_discard_increment(slow_control_discard_increment),
        .slow_control_timeout_event(slow_control_timeout_event),
        .slow_control_overflow_event(slow_control_overflow_event),
        .readout_timeout_event(readout_timeout_event), .late_event(late_event),
        .hung_drop_event(hung_drop_event),
        .hub_address(hub_address), .hub_group(hub_group), .port_enable(port_enable),
        .trigger_timeout_us(trigger_timeout_us), .readout_timeout_us(readout_timeout_us),
        .slow_control_timeout_us(slow_control_timeout_us),
        .source_mac(source_mac), .source_ip(source_ip), .source_udp_port(source_udp_port),
        .dest_mac(dest_mac), .dest_ip(dest_ip), .dest_udp_port(dest_udp_port),
        .ethernet_enable(ethernet_enable),
        .trace_request_valid(trace_request_valid), .trace_request_write(trace_request_write),
        .trace_request_address(trace_request_address), .trace_request_data(trace_request_data),
        .trace_reply_ready(trace_reply_ready), .trace_request_ready(1'b0),
        .trace_reply_valid(1'b0), .trace_reply_data(32'h0000_0000), .trace_reply_status(2'b00),
        .soft_reset(soft_reset)
    );

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, hub_group, trace_request_valid, trace_request_write, trace_reply_ready,
                    trace_request_address, trace_request_data, xbar_rx_credit[37], xbar_rx_credit[34], xbar_rx_credit[31],
                    xbar_rx_credit[28], xbar_rx_credit[25], xbar_rx_credit[22], xbar_rx_credit[19],
                    xbar_rx_credit[16], xbar_rx_credit[13], xbar_rx_credit[10], xbar_rx_credit[7],
                    xbar_rx_credit[4]};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
