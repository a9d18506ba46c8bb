// FT232H synchronous FIFO model

`timescale 1ns / 1ps

module ft232h_model #(
    parameter real    CLOCK_PERIOD = 16.667,
    parameter real    OUTPUT_DELAY_MIN = 1.0,
    parameter real    OUTPUT_DELAY_MAX = 7.15,
    parameter integer TX_BUFFER_BYTES = 24,
    parameter integer TX_DRAIN_CYCLES = 3,
    parameter integer PACKET_BYTES = 512,
    parameter integer PIN_STAGES = 0
) (
    output reg        clkout,
    inout  wire [7:0] data,
    output reg        rxf_n,
    output reg        txe_n,
    input  wire       rd_n,
    input  wire       wr_n,
    input  wire       oe_n,
    input  wire       siwu_n,
    input  wire       hub_drive,
    input  wire       checks_enable
);

    // host to device bytes
    reg [7:0] rx_buffer [0:8191];
    integer   rx_head;
    integer   rx_tail;

    // device to host bytes, visible to the host up to flushed
    reg [7:0] host_stream [0:65535];
    integer   written;
    integer   flushed;
    integer   occupancy;
    integer   drain_count;

    // bench controls and statistics
    reg       txe_hold;
    integer   violations;
    integer   refused_writes;
    integer   flush_pulses;
    integer   bytes_read;

    reg [7:0] drive_data;
    reg       driving;

    assign data = driving ? drive_data : 8'bz;

    // clock
    initial begin
        clkout = 1'b0;
        forever #(CLOCK_PERIOD / 2.0) clkout = !clkout;
    end

    initial begin
        rx_head        = 0;
        rx_tail        = 0;
        written        = 0;
        flushed        = 0;
        occupancy      = 0;
        drain_count    = 0;
        txe_hold       = 1'b0;
        violations     = 0;
        refused_writes = 0;
        flush_pulses   = 0;
        bytes_read     = 0;
        rxf_n          = 1'b1;
        txe_n          = 1'b1;
        driving        = 1'b0;
        drive_data     = 8'h00;
    end

    // host software side
    task host_send(input [7:0] value);
        begin
            rx_buffer[rx_tail % 8192] = value;
            rx_tail = rx_tail + 1;
        end
    endtask

    task purge;
        begin
            rx_head = rx_tail;
            flushed = written;
        end
    endtask

    function real output_delay(input integer dummy);
        output_delay = OUTPUT_DELAY_MIN + (OUTPUT_DELAY_MAX - OUTPUT_DELAY_MIN) * ($urandom % 1000) / 1000.0;
    endfunction

    task violation(input [8*64-1:0] message);
        begin
            violations = violations + 1;
            if (violations <= 10)
                $display("  FT232H model: %0s at %0t", message, $time);
        end
    endtask

    // pin history, index 0 the latest edge
    reg [7:0] rxf_history;
    reg [7:0] txe_history;
    reg       oe_previous;
    reg       drive_previous;

    initial begin
        rxf_history    = 8'hFF;
        txe_history    = 8'hFF;
        oe_previous    = 1'b0;
        drive_previous = 1'b0;
    end

    // The hub decides a strobe on a sample taken 2 + PIN_STAGES edges before
    // the edge that the strobe reaches.
    localparam integer LOOK_BACK = 2 + PIN_STAGES;

    reg     read_now;
    reg     write_now;
    reg     oe_now;
    reg     flush_now;
    reg     rxf_next;
    reg     txe_next;
    real    delay;

    always @(posedge clkout) begin
        read_now  = !rd_n;
        write_now = !wr_n;
        oe_now    = !oe_n;
        flush_now = !siwu_n;

        // protocol checks
        if (checks_enable) begin
            if (read_now && !(oe_now && oe_previous))
                violation("RD_N low without OE_N low since the edge before");
            if (read_now && rxf_history[LOOK_BACK - 1])
                violation("RD_N started on RXF_N high");
            if (write_now && txe_history[LOOK_BACK - 1])
                violation("WR_N started on TXE_N high");
            if (write_now && !hub_drive)
                violation("WR_N low with the data bus released");
            if (hub_drive && (driving || oe_now || oe_previous))
                violation("hub drives the bus while the FT232H may drive it");
            if (flush_now && write_now)
                violation("SIWU_N low together with WR_N");
            if (^data === 1'bx && (hub_drive || driving))
                violation("unknown data on a driven bus");
        end

        // read transfer
        if (read_now && oe_now && !rxf_n && rx_head != rx_tail) begin
            rx_head    = rx_head + 1;
            bytes_read = bytes_read + 1;
        end

        // write transfer, refused while TXE_N is high
        if (write_now && !txe_n) begin
            host_stream[written % 65536] = data;
            written   = written + 1;
            occupancy = occupancy + 1;
        end else if (write_now) begin
            refused_writes = refused_writes + 1;
        end

        // send immediate, or a full USB packet
        if (flush_now) begin
            flushed      = written;
            flush_pulses = flush_pulses + 1;
        end else if (written - flushed >= PACKET_BYTES) begin
            flushed = written;
        end

        // USB drains the chip buffer
        drain_count = drain_count + 1;
        if (drain_count >= TX_DRAIN_CYCLES) begin
            drain_count = 0;
            if (occupancy > 0)
                occupancy = occupancy - 1;
        end

        rxf_history    = {rxf_history[6:0], rxf_n};
        txe_history    = {txe_history[6:0], txe_n};
        oe_previous    = oe_now;
        drive_previous = hub_drive;

        // next status and data, after the output delay
        rxf_next = (rx_head == rx_tail);
        txe_next = txe_hold || (occupancy >= TX_BUFFER_BYTES);
        delay = output_delay(0);
        #(delay);
        rxf_n      = rxf_next;
        txe_n      = txe_next;
        driving    = !oe_n;
        drive_data = (rx_head == rx_tail) ? 8'hEE : rx_buffer[rx_head % 8192];
    end

endmodule
