// Egress: output arbitration, output register with a skid entry, beat counters.
module ide_core_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CACHE-MEM
  input  logic         cm_valid,
  input  logic [127:0] cm_data,
  output logic         cm_take,
  input  logic         tag_valid,
  input  logic [127:0] tag_data,
  output logic         tag_take,

  // IO
  input  logic         io_valid,
  input  logic [127:0] io_data,
  input  logic         io_mac,
  input  logic [2:0]   io_sid,
  input  logic         io_hdr_valid,
  input  logic [127:0] io_hdr,
  input  logic [4:0]   io_len,
  output logic         io_take,

  // STATE FOR THE INPUT READY
  output logic [1:0]   held,
  output logic         other_push,

  // PORT
  output logic         ct_out_valid,
  input  logic         ct_out_ready,
  output logic [127:0] ct_out_data,
  output logic [1:0]   ct_out_kind,
  output logic [2:0]   ct_out_sid,
  output logic         ct_out_hdr_valid,
  output logic [127:0] ct_out_hdr,
  output logic [4:0]   ct_out_len,

  output logic         stat_cm_tag_sent,
  output logic         stat_io_mac_sent
);

  localparam logic [1:0] KIND_CM_DATA = 2'd0;
  localparam logic [1:0] KIND_CM_TAG = 2'd1;
  localparam logic [1:0] KIND_IO_DATA = 2'd2;
  localparam logic [1:0] KIND_IO_MAC = 2'd3;

  localparam int BEAT_W = 128 + 2 + 3 + 1 + 128 + 5;

  // SELECTION
  // A released tag goes ahead of cache-mem data, and io takes what cache-mem leaves.
  logic              skid_valid;
  logic [BEAT_W-1:0] skid;
  logic              push;
  logic [BEAT_W-1:0] pick;
  logic              take;

  assign tag_take = !skid_valid && tag_valid;
  assign cm_take = !skid_valid && !tag_valid && cm_valid;
  assign io_take = !skid_valid && !tag_valid && !cm_valid && io_valid;
  assign push = tag_take || cm_take || io_take;
  assign other_push = tag_take || io_take;

  always_comb begin
    if (tag_take) begin
      pick = {tag_data, KIND_CM_TAG, 3'd0, 1'b0, 128'd0, 5'd0};
    end else if (cm_take) begin
      pick = {cm_data, KIND_CM_DATA, 3'd0, 1'b0, 128'd0, 5'd0};
    end else begin
      pick = {io_data, io_mac ? KIND_IO_MAC : KIND_IO_DATA, io_sid, io_hdr_valid,
              io_hdr_valid ? io_hdr : 128'd0, io_hdr_valid ? io_len : 5'd0};
    end
  end

  // OUTPUT REGISTER AND SKID
  // ct_out_ready only steers these two registers, so the port sees one gate before a flop.
  assign take = ct_out_valid && ct_out_ready;

  // The output register loads only for a beat, and holds while ct_out_valid is low. The skid
  // clock runs in stalled cycles, and push still picks the one that loads.
  logic out_load;
  logic out_clk;
  logic skid_clk;

  assign out_load = (!ct_out_valid || ct_out_ready) && (skid_valid || tag_valid || cm_valid || io_valid);

  ide_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (!rst_n || out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  ide_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (ct_out_valid && !ct_out_ready),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ct_out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!ct_out_valid || ct_out_ready) begin
        ct_out_valid <= skid_valid || push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // the small fields have a reset, so no control output is unknown before the first beat
  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      ct_out_kind <= '0;
      ct_out_sid <= '0;
      ct_out_hdr_valid <= 1'b0;
      ct_out_len <= '0;
    end else if (skid_valid) begin
      {ct_out_kind, ct_out_sid, ct_out_hdr_valid, ct_out_len} <= {skid[138:133], skid[4:0]};
    end else begin
      {ct_out_kind, ct_out_sid, ct_out_hdr_valid, ct_out_len} <= {pick[138:133], pick[4:0]};
    end
  end

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      ct_out_data <= skid[BEAT_W-1 -: 128];
      ct_out_hdr <= skid[132:5];
    end else begin
      ct_out_data <= pick[BEAT_W-1 -: 128];
      ct_out_hdr <= pick[132:5];
    end
  end

  always_ff @(posedge skid_clk) begin
    if (push) begin
      skid <= pick;
    end
  end

  assign held = 2'(ct_out_valid) + 2'(skid_valid);

  // a beat that becomes valid is one that the output register loaded
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((!ct_out_valid || ct_out_ready) && (skid_valid || push) && !out_load));
    end
  end

  // BEAT COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_cm_tag_sent <= 1'b0;
      stat_io_mac_sent <= 1'b0;
    end else begin
      stat_cm_tag_sent <= take && (ct_out_kind == KIND_CM_TAG);
      stat_io_mac_sent <= take && (ct_out_kind == KIND_IO_MAC);
    end
  end

endmodule
