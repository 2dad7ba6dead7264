// Inverse in GF(2^4) over GF(2^2), with zero mapped to zero.
module ide_gf16_invert (
  input  logic [3:0] value,
  output logic [3:0] inverse
);

  function automatic logic [1:0] gf4_multiply(input logic [1:0] x, input logic [1:0] y);
    logic both_high;
    both_high = x[1] & y[1];
    gf4_multiply[1] = both_high ^ (x[1] & y[0]) ^ (x[0] & y[1]);
    gf4_multiply[0] = both_high ^ (x[0] & y[0]);
  endfunction

  logic [1:0] high;
  logic [1:0] low;
  logic [1:0] high_low;
  logic [1:0] norm;
  logic [1:0] norm_inverse;

  assign high = value[3:2];
  assign low = value[1:0];

  // norm = w * high^2 + high * low + low^2
  assign high_low = gf4_multiply(high, low);
  assign norm[1] = high[0] ^ high_low[1] ^ low[1];
  assign norm[0] = high[1] ^ high_low[0] ^ low[1] ^ low[0];

  // inverse in GF(2^2) is the square
  assign norm_inverse[1] = norm[1];
  assign norm_inverse[0] = norm[1] ^ norm[0];

  assign inverse[3:2] = gf4_multiply(high, norm_inverse);
  assign inverse[1:0] = gf4_multiply(high ^ low, norm_inverse);

endmodule
