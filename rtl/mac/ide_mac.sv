// MAC partition: context store, issue contexts and the GHASH fold of both streams.
module ide_mac (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [5:0]   load_ctx,
  input  logic [255:0] load_key,
  input  logic [95:0]  load_iv,
  output logic         load_done,
  output logic [1:0]   load_result,

  input  logic         arm_valid,
  input  logic [3:0]   arm_stream,
  input  logic [5:0]   arm_ctx,
  input  logic         arm_force,
  output logic         arm_done,
  output logic         arm_refused,

  output logic [8:0]   stream_active,
  output logic [8:0]   stream_armed,
  output logic [53:0]  stream_active_ctx,
  output logic [53:0]  stream_pending_ctx,

  output logic         hreq_valid,
  input  logic         hreq_ready,
  output logic [255:0] hreq_key,
  input  logic         hresp_valid,
  input  logic [127:0] hresp_data,

  output logic         cm_iss_valid,
  output logic [255:0] cm_iss_key,
  output logic [95:0]  cm_iss_iv,
  input  logic         cm_iss_epoch_done,
  output logic         cm_force_req,
  input  logic         cm_force_switch,

  input  logic         io_iss_req,
  input  logic [2:0]   io_iss_sid,
  output logic         io_iss_valid,
  output logic         io_iss_drop,
  output logic [255:0] io_iss_key,
  output logic [95:0]  io_iss_iv,
  output logic [5:0]   io_iss_ctx,
  input  logic         io_iss_tlp_done,

  input  logic         cm_fold_valid,
  input  logic [127:0] cm_fold_data,
  input  logic         cm_fold_last,
  input  logic         cm_fold_close,
  output logic         cm_ghash_valid,
  input  logic         cm_ghash_ready,
  output logic [127:0] cm_ghash,

  input  logic         io_fold_valid,
  output logic         io_fold_ready,
  input  logic [127:0] io_fold_data,
  input  logic         io_fold_first,
  input  logic         io_fold_last,
  input  logic [5:0]   io_fold_ctx,
  input  logic [4:0]   io_fold_len,
  output logic         io_ghash_valid,
  input  logic         io_ghash_ready,
  output logic [127:0] io_ghash,

  output logic         fold_conflict
);

  // Scan chains are stitched in the layout; the RTL ties their outputs.
  assign scan_out = 2'b00;

  // PORT SCHEDULE
  // Even cycles belong to the issue side and odd cycles to the fold side.
  logic phase;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  logic         epoch_push;
  logic [5:0]   epoch_ctx;
  logic         epoch_flush;
  logic         derive_request;
  logic [127:0] derive_h;
  logic         derive_grant;
  logic         derive_done;
  logic [127:0] derive_result;
  logic         invalidate;
  logic [5:0]   invalidate_ctx;
  logic         key_read;
  logic         key_write;
  logic [5:0]   key_addr;
  logic [255:0] key_wdata;
  logic [255:0] key_rdata;
  logic         issue_subkey_read;
  logic         issue_subkey_write;
  logic [5:0]   issue_subkey_addr;
  logic [255:0] subkey_wdata;
  logic [255:0] subkey_rdata;
  logic         fold_read;
  logic [5:0]   fold_read_ctx;
  logic         square_write;
  logic [5:0]   square_addr;
  logic [127:0] square_wdata;
  logic [127:0] square_rdata;
  logic         count_read;
  logic [5:0]   count_read_addr;
  logic [63:0]  count_rdata;
  logic         count_write;
  logic [5:0]   count_write_addr;
  logic [63:0]  count_wdata;

  ide_mac_control u_control (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .phase              (phase),
    .load_valid         (load_valid),
    .load_ready         (load_ready),
    .load_ctx           (load_ctx),
    .load_key           (load_key),
    .load_iv            (load_iv),
    .load_done          (load_done),
    .load_result        (load_result),
    .arm_valid          (arm_valid),
    .arm_stream         (arm_stream),
    .arm_ctx            (arm_ctx),
    .arm_force          (arm_force),
    .arm_done           (arm_done),
    .arm_refused        (arm_refused),
    .stream_active      (stream_active),
    .stream_armed       (stream_armed),
    .stream_active_ctx  (stream_active_ctx),
    .stream_pending_ctx (stream_pending_ctx),
    .hreq_valid         (hreq_valid),
    .hreq_ready         (hreq_ready),
    .hreq_key           (hreq_key),
    .hresp_valid        (hresp_valid),
    .hresp_data         (hresp_data),
    .cm_iss_valid       (cm_iss_valid),
    .cm_iss_key         (cm_iss_key),
    .cm_iss_iv          (cm_iss_iv),
    .cm_iss_epoch_done  (cm_iss_epoch_done),
    .cm_force_req       (cm_force_req),
    .cm_force_switch    (cm_force_switch),
    .io_iss_req         (io_iss_req),
    .io_iss_sid         (io_iss_sid),
    .io_iss_valid       (io_iss_valid),
    .io_iss_drop        (io_iss_drop),
    .io_iss_key         (io_iss_key),
    .io_iss_iv          (io_iss_iv),
    .io_iss_ctx         (io_iss_ctx),
    .io_iss_tlp_done    (io_iss_tlp_done),
    .epoch_push         (epoch_push),
    .epoch_ctx          (epoch_ctx),
    .epoch_flush        (epoch_flush),
    .derive_request     (derive_request),
    .derive_h           (derive_h),
    .derive_grant       (derive_grant),
    .derive_done        (derive_done),
    .derive_result      (derive_result),
    .invalidate         (invalidate),
    .invalidate_ctx     (invalidate_ctx),
    .key_read           (key_read),
    .key_write          (key_write),
    .key_addr           (key_addr),
    .key_wdata          (key_wdata),
    .key_rdata          (key_rdata),
    .subkey_read        (issue_subkey_read),
    .subkey_write       (issue_subkey_write),
    .subkey_addr        (issue_subkey_addr),
    .subkey_wdata       (subkey_wdata),
    .subkey_rdata       (subkey_rdata),
    .square_write       (square_write),
    .square_addr        (square_addr),
    .square_wdata       (square_wdata),
    .count_read         (count_read),
    .count_read_addr    (count_read_addr),
    .count_rdata        (count_rdata),
    .count_write        (count_write),
    .count_write_addr   (count_write_addr),
    .count_wdata        (count_wdata)
  );

  ide_mac_fold u_fold (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .phase          (phase),
    .cm_fold_valid  (cm_fold_valid),
    .cm_fold_data   (cm_fold_data),
    .cm_fold_last   (cm_fold_last),
    .cm_fold_close  (cm_fold_close),
    .cm_ghash_valid (cm_ghash_valid),
    .cm_ghash_ready (cm_ghash_ready),
    .cm_ghash       (cm_ghash),
    .io_fold_valid  (io_fold_valid),
    .io_fold_ready  (io_fold_ready),
    .io_fold_data   (io_fold_data),
    .io_fold_first  (io_fold_first),
    .io_fold_last   (io_fold_last),
    .io_fold_ctx    (io_fold_ctx),
    .io_fold_len    (io_fold_len),
    .io_ghash_valid (io_ghash_valid),
    .io_ghash_ready (io_ghash_ready),
    .io_ghash       (io_ghash),
    .fold_conflict  (fold_conflict),
    .epoch_push     (epoch_push),
    .epoch_ctx      (epoch_ctx),
    .epoch_flush    (epoch_flush),
    .derive_request (derive_request),
    .derive_h       (derive_h),
    .derive_grant   (derive_grant),
    .derive_done    (derive_done),
    .derive_result  (derive_result),
    .invalidate     (invalidate),
    .invalidate_ctx (invalidate_ctx),
    .fold_read      (fold_read),
    .fold_read_ctx  (fold_read_ctx),
    .h_rdata        (subkey_rdata[255:128]),
    .square_rdata   (square_rdata)
  );

  // MEMORIES
  // No macro is accessed while the core is in reset, so the state before the first edge
  // cannot ask a port for two accesses.
  logic key_read_enable;
  logic key_write_enable;
  logic subkey_read_enable;
  logic subkey_write_enable;
  logic fold_read_enable;
  logic square_write_enable;
  logic count_read_enable;
  logic count_write_enable;

  assign key_read_enable = key_read && core_rst_n;
  assign key_write_enable = key_write && core_rst_n;
  assign subkey_read_enable = (issue_subkey_read || fold_read) && core_rst_n;
  assign subkey_write_enable = issue_subkey_write && core_rst_n;
  assign fold_read_enable = fold_read && core_rst_n;
  assign square_write_enable = square_write && core_rst_n;
  assign count_read_enable = count_read && core_rst_n;
  assign count_write_enable = count_write && core_rst_n;

  // MEMORY CLOCK GATES
  // A macro's clock pin draws power in every cycle, and these macros are accessed rarely, so
  // each clock runs only in a cycle with an access. The read data then holds instead of
  // turning unknown, and no reader looks at it after its own cycle.
  logic key_clk;
  logic subkey_clk;
  logic square_clk;
  logic count_clk;

  ide_clock_gate u_key_gate (
    .clk         (core_clk),
    .enable      (key_read_enable || key_write_enable),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  ide_clock_gate u_subkey_gate (
    .clk         (core_clk),
    .enable      (subkey_read_enable || subkey_write_enable),
    .test_enable (scan_en),
    .gated_clk   (subkey_clk)
  );

  ide_clock_gate u_square_gate (
    .clk         (core_clk),
    .enable      (fold_read_enable || square_write_enable),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  ide_clock_gate u_count_gate (
    .clk         (core_clk),
    .enable      (count_read_enable || count_write_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // key store: row c holds the key of context c
  ide_sram_64x256 u_key_store (
    .clk   (key_clk),
    .read  (key_read_enable),
    .write (key_write_enable),
    .addr  (key_addr),
    .wdata (key_wdata),
    .rdata (key_rdata)
  );

  // subkey store: row c holds {H, IV, 32 zero bits}
  ide_sram_64x256 u_subkey_store (
    .clk   (subkey_clk),
    .read  (subkey_read_enable),
    .write (subkey_write_enable),
    .addr  (phase ? fold_read_ctx : issue_subkey_addr),
    .wdata (subkey_wdata),
    .rdata (subkey_rdata)
  );

  // H squared of context c, high and low halves
  ide_regfile_64x64 u_square_high (
    .clk        (square_clk),
    .read       (fold_read_enable),
    .read_addr  (fold_read_ctx),
    .read_data  (square_rdata[127:64]),
    .write      (square_write_enable),
    .write_addr (square_addr),
    .write_data (square_wdata[127:64]),
    .write_mask ({64{1'b1}})
  );

  ide_regfile_64x64 u_square_low (
    .clk        (square_clk),
    .read       (fold_read_enable),
    .read_addr  (fold_read_ctx),
    .read_data  (square_rdata[63:0]),
    .write      (square_write_enable),
    .write_addr (square_addr),
    .write_data (square_wdata[63:0]),
    .write_mask ({64{1'b1}})
  );

  // invocation of each stream's active context, row s for stream s
  ide_regfile_64x64 u_invocation (
    .clk        (count_clk),
    .read       (count_read_enable),
    .read_addr  (count_read_addr),
    .read_data  (count_rdata),
    .write      (count_write_enable),
    .write_addr (count_write_addr),
    .write_data (count_wdata),
    .write_mask ({64{1'b1}})
  );

endmodule
