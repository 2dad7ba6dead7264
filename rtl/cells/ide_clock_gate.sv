// Clock gate around the kit's integrated clock gate cell.
module ide_clock_gate (
  input  logic clk,
  input  logic enable,           // sampled while clk is low
  input  logic test_enable,      // scan_en: every register shifts
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
