// Multiplier in GF(2^4), taken as GF(2^2)[z]/(z^2 + z + w) with w^2 = w + 1.
module ide_gf16_multiply (
  input  logic [3:0] a,
  input  logic [3:0] b,
  output logic [3:0] product
);

  function automatic logic [1:0] gf4_multiply(input logic [1:0] x, input logic [1:0] y);
    logic both_high;
    both_high = x[1] & y[1];
    gf4_multiply[1] = both_high ^ (x[1] & y[0]) ^ (x[0] & y[1]);
    gf4_multiply[0] = both_high ^ (x[0] & y[0]);
  endfunction

  logic [1:0] high_product;
  logic [1:0] low_product;
  logic [1:0] sum_product;

  // Karatsuba form, three GF(2^2) products
  assign high_product = gf4_multiply(a[3:2], b[3:2]);
  assign low_product = gf4_multiply(a[1:0], b[1:0]);
  assign sum_product = gf4_multiply(a[3:2] ^ a[1:0], b[3:2] ^ b[1:0]);

  // high part times w is {h1 ^ h0, h1}
  assign product[3:2] = sum_product ^ low_product;
  assign product[1] = high_product[1] ^ high_product[0] ^ low_product[1];
  assign product[0] = high_product[1] ^ low_product[0];

endmodule
