// Lane code functions

// 5b/6b codes for running disparity negative, a is bit 5
function automatic [5:0] code_six(input [4:0] value);
  case (value)
    5'd0:  code_six = 6'b100111;
    5'd1:  code_six = 6'b011101;
    5'd2:  code_six = 6'b101101;
    5'd3:  code_six = 6'b110001;
    5'd4:  code_six = 6'b110101;
    5'd5:  code_six = 6'b101001;
    5'd6:  code_six = 6'b011001;
    5'd7:  code_six = 6'b111000;
    5'd8:  code_six = 6'b111001;
    5'd9:  code_six = 6'b100101;
    5'd10: code_six = 6'b010101;
    5'd11: code_six = 6'b110100;
    5'd12: code_six = 6'b001101;
    5'd13: code_six = 6'b101100;
    5'd14: code_six = 6'b011100;
    5'd15: code_six = 6'b010111;
    5'd16: code_six = 6'b011011;
    5'd17: code_six = 6'b100011;
    5'd18: code_six = 6'b010011;
    5'd19: code_six = 6'b110010;
    5'd20: code_six = 6'b001011;
    5'd21: code_six = 6'b101010;
    5'd22: code_six = 6'b011010;
    5'd23: code_six = 6'b111010;
    5'd24: code_six = 6'b110011;
    5'd25: code_six = 6'b100110;
    5'd26: code_six = 6'b010110;
    5'd27: code_six = 6'b110110;
    5'd28: code_six = 6'b001110;
    5'd29: code_six = 6'b101110;
    5'd30: code_six = 6'b011110;
    default: code_six = 6'b101011;
  endcase
endfunction

// 3b/4b codes for running disparity negative, f is bit 3
function automatic [3:0] code_four(input [2:0] value, input alternate);
  case (value)
    3'd0: code_four = 4'b1011;
    3'd1: code_four = 4'b1001;
    3'd2: code_four = 4'b0101;
    3'd3: code_four = 4'b1100;
    3'd4: code_four = 4'b1101;
    3'd5: code_four = 4'b1010;
    3'd6: code_four = 4'b0110;
    default: code_four = alternate ? 4'b0111 : 4'b1110;
  endcase
endfunction

function automatic integer count_ones(input [9:0] bits);
  integer i;
  count_ones = 0;
  for (i = 0; i < 10; i = i + 1)
    count_ones = count_ones + bits[i];
endfunction

// Encode one symbol, returns {disparity_out, code[9:0]} with bit 9 sent first.
// Disparity 0 is negative. K28.5 is the only control symbol the lane uses.
function automatic [10:0] encode_symbol(input [7:0] value, input control, input disparity);
  reg [5:0] six;
  reg [3:0] four;
  reg middle;
  reg alternate;
  if (control) begin
    encode_symbol = disparity ? {1'b0, 10'b1100000101} : {1'b1, 10'b0011111010};
  end else begin
    six = code_six(value[4:0]);
    middle = disparity;
    if (count_ones({4'b0, six}) != 3) begin
      if (disparity) six = ~six;
      middle = ~disparity;
    end else if (value[4:0] == 5'd7 && disparity) begin
      six = ~six;
    end

    alternate = (!middle && (value[4:0] == 5'd17 || value[4:0] == 5'd18 || value[4:0] == 5'd20))
             || ( middle && (value[4:0] == 5'd11 || value[4:0] == 5'd13 || value[4:0] == 5'd14));
    four = code_four(value[7:5], alternate);
    if (count_ones({6'b0, four}) != 2) begin
      if (middle) four = ~four;
      encode_symbol = {~middle, six, four};
    end else begin
      if (value[7:5] == 3'd3 && middle) four = ~four;
      encode_symbol = {middle, six, four};
    end
  end
endfunction

// CRC-8, polynomial 0x07, start 0xFF, most significant bit first
function automatic [7:0] crc8(input [79:0] bits);
  integer i;
  reg [7:0] crc;
  reg feedback;
  crc = 8'hFF;
  for (i = 79; i >= 0; i = i - 1) begin
    feedback = crc[7] ^ bits[i];
    crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
  end
  crc8 = crc;
endfunction
