// Carry-less product of 32 rows of the GHASH partial-product array.
module ide_mac_clmul_rows (
  input  logic [127:0] rows,        // four copies of the 32 row bits, copy k feeds columns 32k to 32k+31
  input  logic [127:0] columns,     // multiplicand, coefficient j in bit j
  output logic [158:0] product      // coefficient of x^(t+j) in bit t+j
);

  // Each product bit is one balanced XOR over the terms of its diagonal.
  for (genvar k = 0; k < 159; k++) begin : g_diagonal
    logic [31:0] terms;
    for (genvar t = 0; t < 32; t++) begin : g_term
      if (k - t >= 0 && k - t < 128) begin : g_used
        assign terms[t] = rows[32 * ((k - t) / 32) + t] & columns[k - t];
      end else begin : g_empty
        assign terms[t] = 1'b0;
      end
    end
    assign product[k] = ^terms;
  end

endmodule
