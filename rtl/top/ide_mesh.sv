// Mesh data return bus, two flop stages on mesh_clk with nothing between them.
module ide_mesh (
  input  logic          mesh_clk,
  input  logic          mesh_rst_n,         // synchronized
  input  logic          scan_en,
  input  logic          mesh_in_valid,
  input  logic [575:0]  mesh_in_data,
  output logic          mesh_out_valid,
  output logic [575:0]  mesh_out_data
);

  // The flow places stage 1 at the west edge and stage 2 at the east edge by these names
  logic          stage1_valid;
  logic [575:0]  stage1_data;
  logic          stage2_valid;
  logic [575:0]  stage2_data;

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= mesh_in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // The data is don't-care while its valid is low, so stage 1 loads only with a valid beat, on an
  // enable from the port at the same edge. Stage 2 stays on the free-running clock, because its
  // enable would have to cross the slice's width ahead of the gate's early clock.
  logic stage1_clk;

  ide_clock_gate u_stage1_gate (
    .clk         (mesh_clk),
    .enable      (mesh_in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= mesh_in_data;
  end

  always_ff @(posedge mesh_clk) begin
    stage2_data <= stage1_data;
  end

  // Valid falls with the asynchronous assertion of the mesh reset
  assign mesh_out_valid = stage2_valid & mesh_rst_n;
  assign mesh_out_data = stage2_data;

endmodule
