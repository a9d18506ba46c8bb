// Far-end loopback testbench
`timescale 1ps/1ps

module loopback_tb;

  reg ref_clk = 1'b0;
  always #4000 ref_clk = ~ref_clk;

  wire a_tx, b_tx, a_rx, b_rx;

  far_end #(.PORT(0), .PHASE_PS(700), .DRIFT_PS_PER_MS(25000), .DRIFT_SPAN_PS(9000), .SESSION(17))
    end_a (.ref_clk(ref_clk), .start(1'b1), .rx(a_rx), .tx(a_tx));

  // Give end B a small readout queue drained slower than the line, so its ACKs must wait.
  far_end #(.PORT(2), .PHASE_PS(5300), .DRIFT_PS_PER_MS(40000), .DRIFT_SPAN_PS(7000), .SESSION(90),
            .READOUT_DEPTH(192), .DRAIN_NS(500))
    end_b (.ref_clk(ref_clk), .start(1'b1), .rx(b_rx), .tx(b_tx));

  // wire settings
  integer end_ns = 100000;
  integer error_from_ns = 0, error_to_ns = 0, error_interval_ns = 0, seed = 1;
  integer flipped = 0;

  initial begin
    if (!$value$plusargs("end_ns=%d", end_ns)) end_ns = 100000;
    if (!$value$plusargs("error_from_ns=%d", error_from_ns)) error_from_ns = 0;
    if (!$value$plusargs("error_to_ns=%d", error_to_ns)) error_to_ns = 0;
    if (!$value$plusargs("error_interval_ns=%d", error_interval_ns)) error_interval_ns = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
  end

  // random bit errors
  reg flip_ab = 1'b0, flip_ba = 1'b0;
  initial begin : errors
    integer gap;
    #1;
    if (error_interval_ns > 0) begin
      #(error_from_ns * 64'd1000);
      while ($time < error_to_ns * 64'd1000) begin
        gap = $urandom(seed) % (2 * error_interval_ns);
        seed = seed + 1;
        #(gap * 64'd1000);
        if (seed % 2) flip_ab = 1'b1; else flip_ba = 1'b1;
        flipped = flipped + 1;
        #2000;
        flip_ab = 1'b0;
        flip_ba = 1'b0;
      end
    end
  end

  drift_wire #(.RATE_PS_PER_MS(20000)) wire_ab (.in(a_tx), .flip(flip_ab), .out(b_rx));
  drift_wire #(.RATE_PS_PER_MS(30000)) wire_ba (.in(b_tx), .flip(flip_ba), .out(a_rx));

  // progress and end
  initial begin : progress
    integer step;
    for (step = 1; step <= 10; step = step + 1) begin
      #(end_ns * 64'd100);
      $display("PROGRESS %0d us of %0d us", $time / 1000000, end_ns / 1000);
      $fflush;
    end
    $display("WIRE errors planted %0d", flipped);
    $finish;
  end

endmodule

// Lane wire with drifting delay
module drift_wire #(
  parameter integer RATE_PS_PER_MS = 20000
) (
  input  wire in,
  input  wire flip,
  output reg  out
);

  reg [63:0] due [0:255];
  reg        value [0:255];
  integer    written = 0;
  integer    read = 0;

  // delay swept between zero and three bit times
  function automatic [63:0] delay_now(input [63:0] now);
    reg [63:0] travel;
    travel = ((now / 1000) * RATE_PS_PER_MS / 1000000) % 12000;
    delay_now = travel > 6000 ? 12000 - travel : travel;
  endfunction

  always @(posedge in or negedge in or posedge flip or negedge flip) begin
    due[written % 256] = $time + delay_now($time);
    value[written % 256] = in ^ flip;
    written = written + 1;
  end

  initial begin
    out = 1'b0;
    forever begin
      wait (read != written);
      if (due[read % 256] > $time) #(due[read % 256] - $time);
      out = value[read % 256];
      read = read + 1;
    end
  end

endmodule
