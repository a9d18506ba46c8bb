// RGMII PHY model
`timescale 1ps/1ps

module rgmii_phy #(
  parameter [47:0] PHY_MAC = 48'h02_00_00_00_00_02,
  parameter [31:0] PHY_IP = 32'hC0A8_0101,
  parameter [47:0] HUB_MAC = 48'h02_00_00_00_00_01,
  parameter [31:0] HUB_IP = 32'hC0A8_0102,
  parameter [15:0] UDP_PORT = 16'd50000,
  parameter integer RXC_PHASE_PS = 3300,
  parameter integer ARP_AT_NS = 0
) (
  input  wire       txc,
  input  wire [3:0] txd,
  input  wire       tx_ctl,
  input  wire       tx_reset,
  output reg        rxc,
  output reg  [3:0] rxd,
  output reg        rx_ctl
);

  integer frames_received = 0, datagrams = 0, frame_errors = 0;
  integer pause_sent = 0, arp_requests = 0, arp_replies = 0;
  reg     arp_waiting = 1'b0;
  reg [63:0] arp_time = 0;

  // A frame on the line when the transmit domain is reset may be cut off with a
  // bad FCS, so its faults are reported as a note and the frame is not logged.
  reg     frame_cut = 1'b0;
  integer frames_cut = 0;

  task automatic frame_error(input string text);
    if (frame_cut) begin
      $display("NOTE %0t rgmii_phy: frame cut by a transmit reset: %0s", $time, text);
      return;
    end
    frame_errors = frame_errors + 1;
    $display("ERROR %0t rgmii_phy: %0s", $time, text);
  endtask

  function automatic [31:0] crc32_byte(input [31:0] crc, input [7:0] value);
    integer i;
    crc32_byte = crc ^ value;
    for (i = 0; i < 8; i = i + 1)
      crc32_byte = crc32_byte[0] ? (crc32_byte >> 1) ^ 32'hEDB88320 : crc32_byte >> 1;
  endfunction

  // ------------------------------------------------------------------
  // Receive the hub's frames
  // ------------------------------------------------------------------
  reg  [7:0] frame [0:2047];
  integer    frame_length = 0;
  reg  [3:0] low_nibble;
  reg        frame_active = 1'b0;
  reg        frame_overrun = 1'b0;
  reg        rise_enable = 1'b0;

  // mark the frame in flight at a transmit reset
  always @(posedge tx_reset)
    if (frame_active && !frame_cut) begin
      frame_cut = 1'b1;
      frames_cut = frames_cut + 1;
    end

  always @(posedge txc) begin
    low_nibble = txd;
    rise_enable = tx_ctl;
    if (!tx_ctl && frame_active) begin
      frame_active = 1'b0;
      receive_frame();
    end
  end

  always @(negedge txc) begin
    if (rise_enable) begin
      if (tx_ctl !== 1'b1)
        frame_error("transmit error signalled");
      if (!frame_active) begin
        frame_active = 1'b1;
        frame_length = 0;
        frame_overrun = 1'b0;
        frame_cut = 1'b0;
      end
      if (frame_length < 2048)
        frame[frame_length] = {txd, low_nibble};
      else
        frame_overrun = 1'b1;
      frame_length = frame_length + 1;
    end
  end

  function automatic [15:0] word_at(input integer index);
    word_at = {frame[index], frame[index + 1]};
  endfunction

  function automatic [47:0] mac_at(input integer index);
    mac_at = {frame[index], frame[index + 1], frame[index + 2], frame[index + 3], frame[index + 4], frame[index + 5]};
  endfunction

  function automatic [31:0] ip_at(input integer index);
    ip_at = {frame[index], frame[index + 1], frame[index + 2], frame[index + 3]};
  endfunction

  task automatic receive_frame;
    integer i, start, length, ip_length, udp_length;
    reg [31:0] crc;
    reg [31:0] sum;
    frames_received = frames_received + 1;

    // preamble and SFD
    start = 0;
    while (start < frame_length && start < 7 && frame[start] == 8'h55)
      start = start + 1;
    if (start != 7 || frame[7] != 8'hD5) begin
      frame_error("bad preamble or SFD");
      return;
    end
    start = 8;
    length = frame_length - start;
    if (frame_overrun || length < 64) begin
      frame_error($sformatf("frame length %0d out of range", length));
      return;
    end

    // frame check sequence, sent least significant byte first
    crc = 32'hFFFFFFFF;
    for (i = start; i < frame_length - 4; i = i + 1)
      crc = crc32_byte(crc, frame[i]);
    crc = ~crc;
    if (crc != {frame[frame_length - 1], frame[frame_length - 2], frame[frame_length - 3], frame[frame_length - 4]}) begin
      frame_error("bad FCS");
      return;
    end

    // A frame with a good FCS was sent whole, so every check applies.
    frame_cut = 1'b0;
    if (mac_at(start + 6) != HUB_MAC)
      frame_error("source MAC is not the hub's");

    case (word_at(start + 12))
      16'h0806: receive_arp(start + 14);
      16'h0800: begin
        // IPv4 header
        i = start + 14;
        ip_length = word_at(i + 2);
        sum = 0;
        for (int k = 0; k < 20; k = k + 2)
          sum = sum + word_at(i + k);
        sum = (sum & 16'hFFFF) + (sum >> 16);
        sum = (sum & 16'hFFFF) + (sum >> 16);
        if (frame[i] != 8'h45) frame_error("IPv4 version or header length");
        else if (sum != 16'hFFFF) frame_error("IPv4 header checksum");
        else if (frame[i + 9] != 8'd17) frame_error("IPv4 protocol is not UDP");
        else if (ip_length + 14 > length - 4) frame_error("IPv4 length beyond the frame");
        else if (word_at(i + 6) != 16'h4000) frame_error("IPv4 flags not DF or fragment offset not zero");
        else if (frame[i + 8] != 8'd64) frame_error("IPv4 TTL not 64");
        else if (ip_at(i + 12) != HUB_IP) frame_error("IPv4 source is not the hub");
        else if (ip_at(i + 16) != PHY_IP) frame_error("IPv4 destination is not the event builder");
        else if (mac_at(start) != PHY_MAC) frame_error("destination MAC is not the event builder's");
        else begin
          udp_length = word_at(i + 24);
          if (udp_length != ip_length - 20) frame_error("UDP length");
          else if (word_at(i + 26) != 16'd0) frame_error("UDP checksum not zero");
          else if (word_at(i + 22) == UDP_PORT) begin
            datagrams = datagrams + 1;
            $write("OBS %0d gbe udp ", $time / 1000);
            for (int k = i + 28; k < i + ip_length; k = k + 1)
              $write("%02x", frame[k]);
            $write("\n");
            $write("OBS %0d gbe frame ", $time / 1000);
            for (int k = start; k < i + ip_length; k = k + 1)
              $write("%02x", frame[k]);
            $write("\n");
          end
        end
      end
      default: frame_error($sformatf("unexpected EtherType %04x", word_at(start + 12)));
    endcase
  endtask

  task automatic receive_arp(input integer index);
    if (!arp_waiting) begin
      frame_error("ARP frame without a request");
      return;
    end
    arp_replies = arp_replies + 1;
    arp_waiting = 1'b0;
    if (word_at(index) != 16'd1 || word_at(index + 2) != 16'h0800 || frame[index + 4] != 8'd6
        || frame[index + 5] != 8'd4 || word_at(index + 6) != 16'd2)
      frame_error("ARP reply header");
    else if (mac_at(index + 8) != HUB_MAC || ip_at(index + 14) != HUB_IP)
      frame_error("ARP reply sender is not the hub");
    else if (mac_at(index + 18) != PHY_MAC || ip_at(index + 24) != PHY_IP || mac_at(index - 14) != PHY_MAC)
      frame_error("ARP reply target is not the requester");
    else
      $display("GBE %0t ARP reply received after %0d ns", $time, ($time - arp_time) / 1000);
  endtask

  // ------------------------------------------------------------------
  // Send frames to the hub
  // ------------------------------------------------------------------
  initial begin
    rxc = 1'b0;
    #(RXC_PHASE_PS);
    forever #4000 rxc = ~rxc;
  end

  initial begin
    rxd = 4'd0;
    rx_ctl = 1'b0;
  end

  reg  [7:0] outgoing [0:127];
  integer    outgoing_length = 0;
  reg        sending = 1'b0;

  // Send the outgoing frame, data changing 2 ns before each RXC edge.
  task automatic send_frame;
    integer i;
    reg [31:0] crc;
    reg [7:0] wire_byte;
    while (sending) @(posedge rxc);
    sending = 1'b1;
    while (outgoing_length < 60) begin
      outgoing[outgoing_length] = 8'h00;
      outgoing_length = outgoing_length + 1;
    end
    crc = 32'hFFFFFFFF;
    for (i = 0; i < outgoing_length; i = i + 1)
      crc = crc32_byte(crc, outgoing[i]);
    crc = ~crc;

    for (i = 0; i < 8 + outgoing_length + 4 + 12; i = i + 1) begin
      if (i < 7) wire_byte = 8'h55;
      else if (i == 7) wire_byte = 8'hD5;
      else if (i < 8 + outgoing_length) wire_byte = outgoing[i - 8];
      else if (i < 12 + outgoing_length) wire_byte = crc[8 * (i - 8 - outgoing_length) +: 8];
      else wire_byte = 8'h00;
      @(negedge rxc);
      #2000;
      rxd = wire_byte[3:0];
      rx_ctl = i < 12 + outgoing_length;
      @(posedge rxc);
      #2000;
      rxd = wire_byte[7:4];
    end
    sending = 1'b0;
  endtask

  task automatic put_bytes(input integer count, input [8*28-1:0] value);
    integer i;
    for (i = count - 1; i >= 0; i = i - 1) begin
      outgoing[outgoing_length] = value[8*i +: 8];
      outgoing_length = outgoing_length + 1;
    end
  endtask

  task automatic send_pause(input [15:0] quanta);
    outgoing_length = 0;
    put_bytes(6, 48'h01_80_C2_00_00_01);
    put_bytes(6, PHY_MAC);
    put_bytes(2, 16'h8808);
    put_bytes(2, 16'h0001);
    put_bytes(2, quanta);
    pause_sent = pause_sent + 1;
    $display("GBE %0t PAUSE %0d quanta", $time, quanta);
    send_frame();
  endtask

  task automatic send_arp_request;
    outgoing_length = 0;
    put_bytes(6, 48'hFF_FF_FF_FF_FF_FF);
    put_bytes(6, PHY_MAC);
    put_bytes(2, 16'h0806);
    put_bytes(8, 64'h0001_0800_0604_0001);
    put_bytes(6, PHY_MAC);
    put_bytes(4, PHY_IP);
    put_bytes(6, 48'h0);
    put_bytes(4, HUB_IP);
    arp_requests = arp_requests + 1;
    arp_waiting = 1'b1;
    arp_time = $time;
    send_frame();
  endtask

  // ARP request once the hub is out of reset
  initial begin
    if (ARP_AT_NS > 0) begin
      #(ARP_AT_NS * 64'd1000);
      send_arp_request();
    end
  end

  // Count stimulus times from the scenario's time 0, which the enclosing bench gives as
  // hub_tb.start, as the far ends do.
  reg [63:0] zero_ps = 0;
  reg        started = 1'b0;

  initial begin
    wait (hub_tb.start);
    zero_ps = $time;
    started = 1'b1;
  end

  // stimulus lines of the gbe port
  initial begin : stimulus
    integer file, time_ns, quanta;
    string line, path;
    reg [8*16-1:0] port_name, event_name, word1;
    reg [63:0] at;
    if ($value$plusargs("stim=%s", path)) begin
      file = $fopen(path, "r");
      if (file == 0) begin
        frame_error("cannot open the stimulus");
      end else begin
        while ($fgets(line, file) > 0) begin
          port_name = 0; event_name = 0; word1 = 0;
          time_ns = 0;
          if ($sscanf(line, "%d %s %s %s", time_ns, port_name, event_name, word1) == 0) continue;
          if (port_name != "gbe") continue;
          wait (started);
          at = time_ns;
          at = at * 1000 + zero_ps;
          if (at > $time) #(at - $time);
          if (event_name == "pause" && $sscanf(line, "%d %s %s %d", time_ns, port_name, event_name, quanta) == 4)
            send_pause(quanta);
          else if (event_name == "arp")
            send_arp_request();
          else
            frame_error({"bad stimulus line: ", line});
        end
        $fclose(file);
      end
    end
  end

  // Report the port at the end and fail an ARP request left unanswered.
  final begin
    if (arp_waiting && $time - arp_time > 64'd40000000) begin
      frame_errors = frame_errors + 1;
      $display("ERROR %0t rgmii_phy: no ARP reply within 40 us", $time);
    end
    $display("STATS gbe frames=%0d datagrams=%0d errors=%0d pause_sent=%0d arp_requests=%0d arp_replies=%0d",
      frames_received, datagrams, frame_errors, pause_sent, arp_requests, arp_replies);
  end

endmodule
