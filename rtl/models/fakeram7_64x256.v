// Behavioural model of the fakeram7_64x256 single-port SRAM macro.
module fakeram7_64x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input [5:0]        addr_in,
  input [255:0]      wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] memory [0:63];
  reg         control_unknown;
  integer     word;

  always @(*) begin
    control_unknown = (ce_in !== 1'b0 && ce_in !== 1'b1)
                   || (we_in !== 1'b0 && we_in !== 1'b1)
                   || (^addr_in === 1'bx);
  end

  // Read data follows the edge that samples the address and is unknown after any other
  // edge. An unknown control or address in an access corrupts the whole array.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && control_unknown) begin
      for (word = 0; word < 64; word = word + 1) begin
        memory[word] <= {256{1'bx}};
      end
      rd_out <= {256{1'bx}};
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= {256{1'bx}};
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
