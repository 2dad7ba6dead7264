// Behavioural model of the fakeregfile_64x64 two-port register file macro.
module fakeregfile_64x64 (
  input              rclk,
  input              ren_in,
  input [5:0]        raddr_in,
  output reg [63:0]  rdata_out,
  input              wclk,
  input              wen_in,
  input [5:0]        waddr_in,
  input [63:0]       wdata_in,
  input [63:0]       wmask_in
);

  reg [63:0] memory [0:63];
  integer    word;

  // WRITE PORT
  // A set mask bit writes that bit. An unknown control or address in a write corrupts the
  // whole array.
  always @(posedge wclk) begin
    if (wen_in !== 1'b0 && (wen_in !== 1'b1 || ^waddr_in === 1'bx)) begin
      for (word = 0; word < 64; word = word + 1) begin
        memory[word] <= {64{1'bx}};
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // Read data follows the edge that samples the address and is unknown after any other edge.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
