// Second half of the AES S-box: the two GF(2^4) products, basis change back and affine map.
module ide_sbox_back (
  input  logic [11:0] cut,          // {high, high ^ low, norm inverse}
  output logic [7:0]  value
);

  logic [7:0] tower;

  ide_gf16_multiply u_high (
    .a       (cut[11:8]),
    .b       (cut[3:0]),
    .product (tower[7:4])
  );

  ide_gf16_multiply u_low (
    .a       (cut[7:4]),
    .b       (cut[3:0]),
    .product (tower[3:0])
  );

  // BASIS CHANGE AND AFFINE MAP
  // Inverse basis change merged with the affine matrix; the inverted bits add 0x63.
  assign value[0] = ~(tower[0] ^ tower[2] ^ tower[4] ^ tower[5]);
  assign value[1] = ~(tower[0] ^ tower[1] ^ tower[2]);
  assign value[2] = tower[0] ^ tower[1];
  assign value[3] = tower[0] ^ tower[2] ^ tower[4] ^ tower[5] ^ tower[6];
  assign value[4] = tower[0] ^ tower[3] ^ tower[4] ^ tower[5];
  assign value[5] = ~(tower[2] ^ tower[3] ^ tower[4] ^ tower[5]);
  assign value[6] = ~(tower[4] ^ tower[6] ^ tower[7]);
  assign value[7] = tower[2] ^ tower[4] ^ tower[6];

endmodule
