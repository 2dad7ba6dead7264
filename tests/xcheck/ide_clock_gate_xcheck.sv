// Four-state check of every clock gate once the slice's resets have acted.
module ide_clock_gate_xcheck (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  logic counted = 1'b0;

  always @(posedge clk) begin
    if (ide_slice_xcheck_tb.checking) begin
      if (!counted) begin
        ide_slice_xcheck_tb.gates++;
        counted = 1'b1;
      end
      if ($isunknown({enable, gated_clk})) begin
        $display("unknown clock gate enable or output in %m at %0t", $time);
        ide_slice_xcheck_tb.errors++;
      end
    end
  end

endmodule

bind ide_clock_gate ide_clock_gate_xcheck u_xcheck (
  .clk       (clk),
  .enable    (enable),
  .gated_clk (gated_clk)
);
