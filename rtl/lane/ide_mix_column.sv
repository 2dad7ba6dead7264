// AES MixColumns on one 32-bit column, byte 0 in the top bits.
module ide_mix_column (
  input  logic [31:0] column,
  output logic [31:0] mixed
);

  function automatic logic [7:0] times_two(input logic [7:0] x);
    times_two = {x[6:0], 1'b0} ^ (x[7] ? 8'h1b : 8'h00);
  endfunction

  logic [7:0] byte0;
  logic [7:0] byte1;
  logic [7:0] byte2;
  logic [7:0] byte3;
  logic [7:0] total;

  assign byte0 = column[31:24];
  assign byte1 = column[23:16];
  assign byte2 = column[15:8];
  assign byte3 = column[7:0];
  assign total = byte0 ^ byte1 ^ byte2 ^ byte3;

  // 2a ^ 3b ^ c ^ d = a ^ total ^ 2(a ^ b)
  assign mixed[31:24] = byte0 ^ total ^ times_two(byte0 ^ byte1);
  assign mixed[23:16] = byte1 ^ total ^ times_two(byte1 ^ byte2);
  assign mixed[15:8] = byte2 ^ total ^ times_two(byte2 ^ byte3);
  assign mixed[7:0] = byte3 ^ total ^ times_two(byte3 ^ byte0);

endmodule
