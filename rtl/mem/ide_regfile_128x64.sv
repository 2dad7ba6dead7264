// Wrapper of one 128-word by 64-bit two-port register file macro, both ports on one clock.
module ide_regfile_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,    // valid in the cycle after the read
  input  logic        write,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask    // 1 writes the bit
);

  // The macro's clock runs only in a cycle with an access, because its clock pins draw
  // power at every edge. The read data then holds after the cycle that follows a read.
  logic macro_clk;

  ide_clock_gate u_gate_macro (
    .clk         (clk),
    .enable      (read || write),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (macro_clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (macro_clk),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // The macro does not define a read of the word written in the same cycle, so each
  // port takes one access per cycle and the two never meet on one address.
  always_ff @(posedge clk) begin
    assert (!(read === 1'b1 && write === 1'b1 && read_addr == write_addr));
  end

endmodule
