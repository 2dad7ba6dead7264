// Four-state check that no control output or clock gate of the slice is unknown once its reset has acted.
`timescale 1ps/1ps

module ide_slice_xcheck_tb;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic mesh_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mesh_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #370 core_clk = ~core_clk;
  always #333 mesh_clk = ~mesh_clk;
  always #5000 apb_clk = ~apb_clk;

  // STIMULUS
  logic          cm_in_valid = 1'b0;
  logic [127:0]  cm_in_data = '0;
  logic          io_in_valid = 1'b0;
  logic [127:0]  io_in_data = '0;
  logic          io_in_first = 1'b0;
  logic [127:0]  io_in_hdr = '0;
  logic [2:0]    io_in_sid = '0;
  logic [4:0]    io_in_len = '0;
  logic          ct_out_ready = 1'b1;
  logic          mesh_in_valid = 1'b0;
  logic [575:0]  mesh_in_data = '0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;

  // OUTPUTS
  logic          cm_in_ready;
  logic          io_in_ready;
  logic          ct_out_valid;
  logic [127:0]  ct_out_data;
  logic [1:0]    ct_out_kind;
  logic [2:0]    ct_out_sid;
  logic          ct_out_hdr_valid;
  logic [127:0]  ct_out_hdr;
  logic [4:0]    ct_out_len;
  logic          mesh_out_valid;
  logic [575:0]  mesh_out_data;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [15:0]   scan_out;

  ide_slice dut (.*);

  // CHECKS
  int errors = 0;
  int gates = 0;      // clock gates checked, counted by their bound checkers
  logic checking = 1'b0;

  always @(posedge core_clk) begin
    if (checking) begin
      if ($isunknown({cm_in_ready, io_in_ready, ct_out_valid})) begin
        $display("unknown core control output at %0t: cm_in_ready %b io_in_ready %b ct_out_valid %b",
                 $time, cm_in_ready, io_in_ready, ct_out_valid);
        errors++;
      end
      if (ct_out_valid === 1'b1 && $isunknown({ct_out_kind, ct_out_sid, ct_out_hdr_valid, ct_out_len})) begin
        $display("unknown output sideband at %0t", $time);
        errors++;
      end
    end
  end

  always @(posedge mesh_clk) begin
    if (checking && $isunknown(mesh_out_valid)) begin
      $display("unknown mesh_out_valid at %0t", $time);
      errors++;
    end
  end

  always @(posedge apb_clk) begin
    if (checking && $isunknown(apb_pready)) begin
      $display("unknown apb_pready at %0t", $time);
      errors++;
    end
    if (checking && apb_pready === 1'b1 && $isunknown(apb_pslverr)) begin
      $display("unknown apb_pslverr at %0t", $time);
      errors++;
    end
  end

  // Stop early on a broken design, so the log stays short.
  always @(posedge core_clk) begin
    if (errors > 20) begin
      $display("XCHECK FAIL: more than 20 unknown control outputs");
      $fatal(1, "unknown control outputs");
    end
  end

  // APB ACCESS
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 200);
    if (apb_pready !== 1'b1) begin
      $display("APB access to %h never completed", address);
      errors++;
    end
    if (!write && $isunknown(apb_prdata)) begin
      $display("unknown read data from %h", address);
      errors++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // SEQUENCE
  initial begin
    #50000;
    core_rst_n = 1'b1;
    mesh_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    checking = 1'b1;

    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b0, 12'h008, '0);
    apb_access(1'b1, 12'h004, 32'h0000_ff01);
    apb_access(1'b0, 12'h004, '0);

    // io TLPs on sub-streams without a context are dropped
    for (int tlp = 0; tlp < 4; tlp++) begin
      @(posedge core_clk);
      io_in_valid <= 1'b1;
      io_in_first <= 1'b1;
      io_in_sid <= tlp[2:0];
      io_in_len <= 5'd1;
      io_in_hdr <= {4{32'h1234_0000 + tlp}};
      io_in_data <= {4{32'habcd_0000 + tlp}};
      do @(posedge core_clk); while (io_in_ready !== 1'b1);
      io_in_valid <= 1'b0;
    end

    @(posedge mesh_clk);
    mesh_in_valid <= 1'b1;
    mesh_in_data <= {18{32'h5a5a_a5a5}};
    @(posedge mesh_clk);
    mesh_in_valid <= 1'b0;

    repeat (400) @(posedge core_clk);
    $display("clock gates checked: %0d", gates);
    if (gates == 0) begin
      $display("XCHECK FAIL: no clock gate was checked");
      $error("no clock gate checked");
    end else if (errors == 0) begin
      $display("XCHECK PASS at %0t ps", $time);
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs or clock gates", errors);
      $error("unknown control outputs");
    end
    $finish;
  end

endmodule
