// Wrapper of one 64-word by 256-bit single-port SRAM macro.
module ide_sram_64x256 (
  input  logic         clk,
  input  logic         read,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata        // valid in the cycle after the read
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // one access per cycle on the single port
  always_ff @(posedge clk) begin
    assert (!(read === 1'b1 && write === 1'b1));
  end

endmodule
