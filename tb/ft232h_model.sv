// FT232H synchronous FIFO model
`timescale 1ps/1ps

module ft232h_model #(
  parameter integer HALF_PERIOD_PS  = 8333,
  parameter integer TRACE_PS        = 500,
  parameter integer CLOCK_TRACE_PS  = 700,
  parameter integer OUTPUT_MIN_PS   = 1000,
  parameter integer OUTPUT_MAX_PS   = 7150,
  parameter integer SETUP_PS        = 8000,
  parameter integer HOLD_PS         = 0,
  parameter integer HUB_OUT_MIN_PS  = 1000,
  parameter integer HUB_OUT_MAX_PS  = 5400,
  parameter integer TX_BUFFER_BYTES = 1024,
  parameter integer USB_PACKET      = 512,
  parameter integer DRAIN_PS        = 25000,
  parameter integer READ_START_LIMIT = 8
) (
  input  wire       start,
  input  wire       purge,
  input  wire       host_reset,
  output reg        clkout,
  inout  wire [7:0] data,
  output reg        rxf_n,
  output reg        txe_n,
  input  wire       rd_n,
  input  wire       wr_n,
  input  wire       oe_n,
  input  wire       siwu_n
);

  localparam [3:0] DAT = 4'd0, HDR = 4'd1, TRM = 4'd2;

  integer errors = 0, bytes_to_hub = 0, bytes_from_hub = 0, refused_writes = 0, flushes = 0;
  integer packets_to_host = 0, worst_setup_ps = 1000000, worst_hold_ps = 1000000;

  task automatic model_error(input string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR %0t ft232h: %0s", $time, text);
  endtask

  // ------------------------------------------------------------------
  // Clock at the FT232H and at the hub's pin
  // ------------------------------------------------------------------
  reg ft_clk = 1'b0;
  initial begin
    clkout = 1'b0;
    forever begin
      ft_clk = 1'b1;
      #(CLOCK_TRACE_PS) clkout = 1'b1;
      #(HALF_PERIOD_PS - CLOCK_TRACE_PS) ft_clk = 1'b0;
      #(CLOCK_TRACE_PS) clkout = 1'b0;
      #(HALF_PERIOD_PS - CLOCK_TRACE_PS);
    end
  end

  // ------------------------------------------------------------------
  // Buffers: host to hub bytes, hub to host bytes
  // ------------------------------------------------------------------
  byte unsigned to_hub[$];
  byte unsigned held[$];
  integer       releasable = 0;
  byte unsigned to_host[$];

  // replies that the host waits for, and the last write pointer it read
  integer    replies_owed = 0;
  reg [31:0] write_pointer = 0;
  reg        pointer_known = 1'b0;

  // Drive the data bus while OE# is low, as the hub's output arrives.
  reg       drive = 1'b0;
  reg [7:0] drive_value = 8'h00;
  assign data = drive ? drive_value : 8'hzz;

  // Delay each output change by the FT232H's output delay and the trace.
  function automatic integer output_delay();
    output_delay = OUTPUT_MIN_PS + TRACE_PS + $urandom % (OUTPUT_MAX_PS - OUTPUT_MIN_PS + 1);
  endfunction

  initial begin
    rxf_n = 1'b1;
    txe_n = 1'b1;
  end

  // Values that the FT232H presented during the cycle before each edge
  reg rxf_shown = 1'b1;
  reg txe_shown = 1'b1;
  reg oe_before = 1'b1;

  // ------------------------------------------------------------------
  // Timing of the hub's outputs at the FT232H
  // ------------------------------------------------------------------
  // A pin change at t reaches the FT232H between t + HUB_OUT_MIN + trace and
  // t + HUB_OUT_MAX + trace, so each change is judged against both edges around it.
  reg [63:0] last_edge_ps = 0;
  reg [63:0] strobe_first = 0, strobe_last = 0, data_first = 0, data_last = 0;
  reg        strobe_moved = 1'b0, data_moved = 1'b0;

  always @(posedge rd_n or negedge rd_n or posedge wr_n or negedge wr_n or posedge oe_n or negedge oe_n
           or posedge siwu_n or negedge siwu_n) begin
    if (!strobe_moved)
      strobe_first = $time;
    strobe_last = $time;
    strobe_moved = 1'b1;
  end

  always @(posedge data[0] or negedge data[0] or posedge data[1] or negedge data[1] or posedge data[2]
           or negedge data[2] or posedge data[3] or negedge data[3] or posedge data[4] or negedge data[4]
           or posedge data[5] or negedge data[5] or posedge data[6] or negedge data[6] or posedge data[7]
           or negedge data[7]) begin
    if (!drive) begin
      if (!data_moved)
        data_first = $time;
      data_last = $time;
      data_moved = 1'b1;
    end
  end

  task automatic judge(input string name, input [63:0] first, input [63:0] last, input [63:0] edge_ps);
    longint setup, hold;
    setup = longint'(edge_ps) - SETUP_PS - (longint'(last) + HUB_OUT_MAX_PS + TRACE_PS);
    hold = (longint'(first) + HUB_OUT_MIN_PS + TRACE_PS) - (longint'(last_edge_ps) + HOLD_PS);
    if (setup < worst_setup_ps)
      worst_setup_ps = setup;
    if (hold < worst_hold_ps)
      worst_hold_ps = hold;
    if (setup < 0)
      model_error($sformatf("%0s setup violated by %0d ps at the FT232H", name, -setup));
    if (hold < 0)
      model_error($sformatf("%0s hold violated by %0d ps at the FT232H", name, -hold));
  endtask

  // ------------------------------------------------------------------
  // Bus cycle at each rising edge of CLKOUT at the FT232H
  // ------------------------------------------------------------------
  integer   cycles_since_release = -1;
  integer   write_phase = 0;
  reg [3:0] write_type = 4'd0;
  reg       trm_since_flush = 1'b0;

  always @(posedge ft_clk) begin : bus
    reg rd, wr, oe, siwu;
    reg [7:0] value;
    integer delay;
    rd = rd_n; wr = wr_n; oe = oe_n; siwu = siwu_n; value = data;

    // judge pin timing from the second edge on
    if (strobe_moved && last_edge_ps > 0)
      judge("strobe", strobe_first, strobe_last, $time);
    if (data_moved && wr === 1'b0 && last_edge_ps > 0)
      judge("data", data_first, data_last, $time);
    strobe_moved = 1'b0;
    data_moved = 1'b0;

    // check the protocol
    if ((^{rd, wr, oe, siwu}) === 1'bx)
      model_error("unknown level on a strobe");
    if (host_reset && {rd, wr, oe, siwu} !== 4'b1111)
      model_error("strobe low while the host domain is in reset");
    if (rd === 1'b0 && oe_before !== 1'b0)
      model_error("RD# low without OE# low since the edge before");
    if (wr === 1'b0 && oe === 1'b0)
      model_error("WR# low while OE# is low");
    if (wr === 1'b0 && siwu === 1'b0)
      model_error("SIWU# low together with WR#");
    if (drive && value !== drive_value)
      model_error($sformatf("data bus %h while the FT232H drives %h", value, drive_value));
    if (!drive && oe_before === 1'b0 && oe === 1'b1 && wr === 1'b0)
      model_error("WR# low in the cycle after OE# was released");

    // read: every edge with RXF# and RD# low moves one byte
    if (rd === 1'b0 && rxf_shown === 1'b0 && to_hub.size() > 0) begin
      void'(to_hub.pop_front());
      bytes_to_hub = bytes_to_hub + 1;
    end

    // write: every edge with TXE# and WR# low takes one byte
    if (wr === 1'b0) begin
      if (txe_shown === 1'b0) begin
        if ((^value) === 1'bx)
          model_error("unknown data written");
        held.push_back(value);
        bytes_from_hub = bytes_from_hub + 1;
        if (write_phase == 0)
          write_type = value[7:4];
        write_phase = (write_phase + 1) % 10;
        if (write_phase == 0 && write_type == TRM)
          trm_since_flush = 1'b1;
        if (held.size() - releasable >= USB_PACKET)
          releasable = held.size();
      end else
        refused_writes = refused_writes + 1;
    end

    // send immediate right after the last byte of a TRM, once per reply
    if (siwu === 1'b0) begin
      flushes = flushes + 1;
      if (write_phase != 0 || !trm_since_flush)
        model_error("SIWU# low not right after the last byte of a TRM");
      trm_since_flush = 1'b0;
      releasable = held.size();
    end

    // first read after a host reset
    if (host_reset)
      cycles_since_release = 0;
    else if (cycles_since_release >= 0) begin
      cycles_since_release = cycles_since_release + 1;
      if (oe === 1'b0) begin
        $display("NOTE %0t ft232h: OE# low %0d cycles after the host reset ended", $time, cycles_since_release);
        cycles_since_release = -1;
      end else if (cycles_since_release > READ_START_LIMIT) begin
        model_error($sformatf("OE# still high %0d cycles after the host reset ended with RXF# low",
                              cycles_since_release));
        cycles_since_release = -1;
      end
    end
    if (cycles_since_release >= 0 && to_hub.size() == 0)
      cycles_since_release = -1;

    oe_before = oe;
    last_edge_ps = $time;

    // present the outputs of the next cycle after the output delay
    rxf_shown = to_hub.size() == 0;
    txe_shown = held.size() >= TX_BUFFER_BYTES;
    delay = output_delay();
    fork
      begin
        #(delay);
        rxf_n = to_hub.size() == 0;
        txe_n = held.size() >= TX_BUFFER_BYTES;
        drive = oe_n === 1'b0;
        if (to_hub.size() > 0)
          drive_value = to_hub[0];
      end
    join_none
  end

  // OE# released ends the drive after the output delay
  always @(posedge oe_n) begin : release_bus
    #(OUTPUT_MIN_PS + TRACE_PS);
    if (oe_n === 1'b1)
      drive = 1'b0;
  end

  // ------------------------------------------------------------------
  // USB side: flushed bytes reach the host one per DRAIN_PS
  // ------------------------------------------------------------------
  byte unsigned packet[10];
  integer       packet_fill = 0;

  initial begin : drain
    string names[16];
    reg [63:0] payload;
    integer i;
    names[0] = "DAT"; names[1] = "HDR"; names[2] = "TRM";
    forever begin
      #(DRAIN_PS);
      if (releasable > 0 && held.size() > 0) begin
        packet[packet_fill] = held.pop_front();
        releasable = releasable - 1;
        packet_fill = packet_fill + 1;
        if (packet_fill == 10) begin
          packet_fill = 0;
          packets_to_host = packets_to_host + 1;
          payload = 0;
          for (i = 2; i < 10; i = i + 1)
            payload = {payload[55:0], packet[i]};
          if (packet[0][3:0] != 4'd2 || packet[1] != 8'd0)
            model_error($sformatf("reply header %02h%02h without channel 2 and sequence 0", packet[0], packet[1]));
          if (packet[0][7:4] > TRM)
            model_error($sformatf("reply packet of type %0d", packet[0][7:4]));
          else
            $display("OBS %0d host rx %0s %016h", $time / 1000, names[packet[0][7:4]], payload);
          if (packet[0][7:4] == TRM && replies_owed > 0)
            replies_owed = replies_owed - 1;
          if (packet[0][7:4] == DAT && payload[47:32] == 16'h0105) begin
            write_pointer = payload[31:0];
            pointer_known = 1'b1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Host software: requests from the stimulus, purge on a host reset
  // ------------------------------------------------------------------
  task automatic push_packet(input [3:0] kind, input [63:0] payload);
    integer i;
    if (kind == TRM)
      replies_owed = replies_owed + 1;
    to_hub.push_back({kind, 4'd2});
    to_hub.push_back(8'd0);
    for (i = 7; i >= 0; i = i - 1)
      to_hub.push_back(payload[8 * i +: 8]);
  endtask

  always @(posedge purge) begin
    $display("NOTE %0t ft232h: buffers purged, %0d bytes to the hub and %0d to the host dropped", $time,
             to_hub.size(), held.size());
    to_hub.delete();
    held.delete();
    releasable = 0;
    packet_fill = 0;
    replies_owed = 0;
    write_phase = 0;
    trm_since_flush = 1'b0;
  end

  // Icarus 13 stops on a queue inside an automatic task, so the readback's accesses sit here.
  reg [63:0] accesses [$];

  // Wait for every reply owed, polled each microsecond.
  task automatic wait_replies(input integer limit_us, output reg late);
    integer waited;
    waited = 0;
    while (replies_owed > 0 && waited < limit_us) begin
      #1000000;
      waited = waited + 1;
    end
    late = replies_owed > 0;
  endtask

  // Read every record written, as host software does: the number of records
  // comes from the last TRACE_WRITE_POINTER that the host read.
  task automatic readback(input [15:0] source, input [15:0] target, input [15:0] number, input integer per_request);
    integer first, count, i, requests;
    reg [63:0] access;
    reg [15:0] sum;
    reg        late;
    wait_replies(2000, late);
    if (late || !pointer_known) begin
      model_error($sformatf("readback without TRACE_WRITE_POINTER or with %0d replies owed", replies_owed));
    end else begin
      $display("NOTE %0t ft232h: reading back %0d trace records, %0d a request", $time, write_pointer, per_request);
      requests = 0;
      for (first = 0; first < write_pointer && !late; first = first + per_request) begin
        count = write_pointer - first < per_request ? write_pointer - first : per_request;
        accesses.delete();
        accesses.push_back({8'h02, 8'h00, 16'h0106, 32'(first)});
        for (i = 0; i < 4 * count; i = i + 1)
          accesses.push_back({8'h01, 8'h00, 16'h0107 + 16'(i % 4), 32'h0});
        sum = 16'd0;
        for (i = 0; i < accesses.size(); i = i + 1) begin
          access = accesses[i];
          sum = sum + access[63:48] + access[47:32] + access[31:16] + access[15:0];
        end
        push_packet(HDR, {source, target, 16'(accesses.size()), number});
        for (i = 0; i < accesses.size(); i = i + 1)
          push_packet(DAT, accesses[i]);
        push_packet(TRM, {source, number, 16'h0000, sum});
        number = number + 16'd1;
        requests = requests + 1;
        wait_replies(2000, late);
        if (late)
          model_error($sformatf("no reply to readback request %0d", requests));
      end
      $display("NOTE %0t ft232h: readback done in %0d requests", $time, requests);
    end
  endtask

  reg [63:0] zero_ps = 0;
  initial begin : stimulus
    integer file, fields, time_ns, per_request;
    string line, path;
    reg [8*16-1:0] port_name, event_name, kind;
    reg [63:0] payload, at;
    reg [15:0] source, target, number;
    if (!$value$plusargs("stim=%s", path)) begin
      model_error("no +stim= file given");
    end else begin
      file = $fopen(path, "r");
      if (file == 0)
        model_error({"cannot open ", path});
      else begin
        while ($fgets(line, file) > 0) begin
          port_name = 0; event_name = 0; kind = 0;
          fields = $sscanf(line, "%d %s %s %s %h", time_ns, port_name, event_name, kind, payload);
          if (port_name != "host")
            continue;

          // A request at time 0 waits in the FIFO from the power-on reset on.
          if (!(time_ns == 0 && !start && event_name == "send")) begin
            if (!start) begin
              wait (start);
              zero_ps = $time;
            end
            at = time_ns;
            at = at * 1000 + zero_ps;
            if (at > $time)
              #(at - $time);
          end
          if (event_name == "readback") begin
            if ($sscanf(line, "%d %s %s %h %h %h %d", time_ns, port_name, event_name, source, target, number,
                        per_request) != 7 || per_request < 1)
              model_error({"bad host line: ", line});
            else
              readback(source, target, number, per_request);
          end else if (event_name != "send" || fields != 5 || !(kind == "HDR" || kind == "DAT" || kind == "TRM"))
            model_error({"bad host line: ", line});
          else
            push_packet(kind == "DAT" ? DAT : kind == "HDR" ? HDR : TRM, payload);
        end
        $fclose(file);
      end
    end
  end

  // Report what is left at the end
  final begin
    if ((packet_fill + held.size()) % 10 != 0)
      $display("ERROR ft232h: reply ends inside a packet (%0d bytes held, %0d in a packet)", held.size(), packet_fill);
    if (held.size() > releasable)
      $display("ERROR ft232h: %0d reply bytes never sent to the host, no SIWU# after them", held.size() - releasable);
    if (to_hub.size() != 0)
      $display("ERROR ft232h: %0d request bytes never read by the hub", to_hub.size());
    $display("STATS ft232h bytes_to_hub=%0d bytes_from_hub=%0d packets_to_host=%0d refused_writes=%0d flushes=%0d worst_setup_ps=%0d worst_hold_ps=%0d errors=%0d",
             bytes_to_hub, bytes_from_hub, packets_to_host, refused_writes, flushes, worst_setup_ps, worst_hold_ps,
             errors);
  end

endmodule
