// First half of the AES S-box: basis change and GF(2^8) inversion up to the norm inverse.
module ide_sbox_front (
  input  logic [7:0]  value,
  output logic [11:0] cut           // {high, high ^ low, norm inverse}
);

  logic [7:0] tower;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] scaled_square;
  logic [3:0] low_square;
  logic [3:0] high_low;
  logic [3:0] norm;
  logic [3:0] norm_inverse;

  // BASIS CHANGE
  // The tower field is GF(2^4)[y]/(y^2 + y + L) with L = w * z; the rows below map the
  // polynomial basis of x^8 + x^4 + x^3 + x + 1 onto it.
  assign tower[0] = value[0] ^ value[2];
  assign tower[1] = value[1] ^ value[6] ^ value[7];
  assign tower[2] = value[2] ^ value[5];
  assign tower[3] = value[1] ^ value[3] ^ value[6] ^ value[7];
  assign tower[4] = value[1] ^ value[5] ^ value[7];
  assign tower[5] = value[1] ^ value[4] ^ value[5] ^ value[6];
  assign tower[6] = value[1] ^ value[2] ^ value[3] ^ value[4] ^ value[5] ^ value[6];
  assign tower[7] = value[5] ^ value[7];

  assign high = tower[7:4];
  assign low = tower[3:0];

  // NORM
  // norm = L * high^2 + high * low + low^2
  assign scaled_square[0] = high[2];
  assign scaled_square[1] = high[2] ^ high[3];
  assign scaled_square[2] = high[1] ^ high[2] ^ high[3];
  assign scaled_square[3] = high[0] ^ high[3];

  assign low_square[0] = low[3] ^ low[1] ^ low[0];
  assign low_square[1] = low[2] ^ low[1];
  assign low_square[2] = low[3] ^ low[2];
  assign low_square[3] = low[3];

  ide_gf16_multiply u_cross (
    .a       (high),
    .b       (low),
    .product (high_low)
  );

  assign norm = scaled_square ^ high_low ^ low_square;

  ide_gf16_invert u_invert (
    .value   (norm),
    .inverse (norm_inverse)
  );

  assign cut = {high, high ^ low, norm_inverse};

endmodule
