// Transmit IDE slice: four AES lanes, the MAC partition, the datapath, registers and the mesh bus.
module ide_slice (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          mesh_clk,
  input  logic          mesh_rst_n,
  input  logic          apb_clk,
  input  logic          apb_rst_n,

  // CACHE-MEM IN
  input  logic          cm_in_valid,
  output logic          cm_in_ready,
  input  logic [127:0]  cm_in_data,

  // IO IN
  input  logic          io_in_valid,
  output logic          io_in_ready,
  input  logic [127:0]  io_in_data,
  input  logic          io_in_first,
  input  logic [127:0]  io_in_hdr,
  input  logic [2:0]    io_in_sid,
  input  logic [4:0]    io_in_len,

  // CIPHERTEXT OUT
  output logic          ct_out_valid,
  input  logic          ct_out_ready,
  output logic [127:0]  ct_out_data,
  output logic [1:0]    ct_out_kind,
  output logic [2:0]    ct_out_sid,
  output logic          ct_out_hdr_valid,
  output logic [127:0]  ct_out_hdr,
  output logic [4:0]    ct_out_len,

  // MESH BUS
  input  logic          mesh_in_valid,
  input  logic [575:0]  mesh_in_data,
  output logic          mesh_out_valid,
  output logic [575:0]  mesh_out_data,

  // APB
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // SCAN
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // RESETS
  logic          core_rst_sync_n;
  logic          apb_rst_sync_n;
  logic          mesh_rst_sync_n;
  logic          core_rst_apb_n;
  logic          apb_rst_core_n;

  // CORE DATAPATH
  logic          core_cm_in_ready;
  logic          core_io_in_ready;
  logic          core_ct_out_valid;
  logic          cfg_cm_en;
  logic [7:0]    cfg_io_en;
  logic [7:0]    cfg_epoch_len;
  logic          stat_cm_window_full;
  logic          stat_cm_tag_sent;
  logic          stat_io_mac_sent;
  logic          stat_io_dropped;

  // LANE BUSES
  logic [3:0]    lane_entry_valid;
  logic [3:0]    lane_entry_ready;
  logic [255:0]  lane_entry_key;
  logic [127:0]  lane_entry_block;
  logic [6:0]    lane_entry_addr;
  logic          lane_entry_write;
  logic [3:0]    lane_entry_tag;
  logic [3:0]    lane_done_valid;
  logic [3:0]    lane_done_write;
  logic [27:0]   lane_done_addr;
  logic [15:0]   lane_done_tag;
  logic [511:0]  lane_done_data;
  logic [3:0]    lane_read_valid;
  logic [27:0]   lane_read_addr;
  logic [3:0]    lane_read_ready;
  logic [3:0]    lane_read_data_valid;
  logic [511:0]  lane_read_data;

  // MAC PARTITION
  logic          load_valid;
  logic          load_ready;
  logic [5:0]    load_ctx;
  logic [255:0]  load_key;
  logic [95:0]   load_iv;
  logic          load_done;
  logic [1:0]    load_result;
  logic          arm_valid;
  logic [3:0]    arm_stream;
  logic [5:0]    arm_ctx;
  logic          arm_force;
  logic          arm_done;
  logic          arm_refused;
  logic [8:0]    stream_active;
  logic [8:0]    stream_armed;
  logic [53:0]   stream_active_ctx;
  logic [53:0]   stream_pending_ctx;
  logic          fold_conflict;
  logic          hreq_valid;
  logic          hreq_ready;
  logic [255:0]  hreq_key;
  logic          hresp_valid;
  logic [127:0]  hresp_data;
  logic          cm_iss_valid;
  logic [255:0]  cm_iss_key;
  logic [95:0]   cm_iss_iv;
  logic          cm_iss_epoch_done;
  logic          cm_force_req;
  logic          cm_force_switch;
  logic          io_iss_req;
  logic [2:0]    io_iss_sid;
  logic          io_iss_valid;
  logic          io_iss_drop;
  logic [255:0]  io_iss_key;
  logic [95:0]   io_iss_iv;
  logic [5:0]    io_iss_ctx;
  logic          io_iss_tlp_done;
  logic          cm_fold_valid;
  logic [127:0]  cm_fold_data;
  logic          cm_fold_last;
  logic          cm_fold_close;
  logic          cm_ghash_valid;
  logic          cm_ghash_ready;
  logic [127:0]  cm_ghash;
  logic          io_fold_valid;
  logic          io_fold_ready;
  logic [127:0]  io_fold_data;
  logic          io_fold_first;
  logic          io_fold_last;
  logic [5:0]    io_fold_ctx;
  logic [4:0]    io_fold_len;
  logic          io_ghash_valid;
  logic          io_ghash_ready;
  logic [127:0]  io_ghash;

  // RESET SYNCHRONIZERS
  ide_reset_sync u_reset_sync_core (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  ide_reset_sync u_reset_sync_apb (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .rst_out_n (apb_rst_sync_n)
  );

  ide_reset_sync u_reset_sync_mesh (
    .clk       (mesh_clk),
    .rst_in_n  (mesh_rst_n),
    .rst_out_n (mesh_rst_sync_n)
  );

  // Each reset of the register crossing also reaches the other end
  ide_reset_sync u_reset_sync_core_to_apb (
    .clk       (apb_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_apb_n)
  );

  ide_reset_sync u_reset_sync_apb_to_core (
    .clk       (core_clk),
    .rst_in_n  (apb_rst_n),
    .rst_out_n (apb_rst_core_n)
  );

  // READY OUTPUTS
  // Each is cut by the asynchronous assertion of its reset, so a reset that falls between two
  // edges already blocks the next transfer.
  assign cm_in_ready = core_cm_in_ready & core_rst_sync_n;
  assign io_in_ready = core_io_in_ready & core_rst_sync_n;
  assign ct_out_valid = core_ct_out_valid & core_rst_sync_n;

  // DATAPATH
  ide_core u_core (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_sync_n),
    .scan_en              (scan_en),
    .cm_in_valid          (cm_in_valid),
    .cm_in_data           (cm_in_data),
    .cm_in_ready          (core_cm_in_ready),
    .io_in_valid          (io_in_valid),
    .io_in_data           (io_in_data),
    .io_in_first          (io_in_first),
    .io_in_hdr            (io_in_hdr),
    .io_in_sid            (io_in_sid),
    .io_in_len            (io_in_len),
    .io_in_ready          (core_io_in_ready),
    .ct_out_valid         (core_ct_out_valid),
    .ct_out_ready         (ct_out_ready),
    .ct_out_data          (ct_out_data),
    .ct_out_kind          (ct_out_kind),
    .ct_out_sid           (ct_out_sid),
    .ct_out_hdr_valid     (ct_out_hdr_valid),
    .ct_out_hdr           (ct_out_hdr),
    .ct_out_len           (ct_out_len),
    .lane_entry_valid     (lane_entry_valid),
    .lane_entry_ready     (lane_entry_ready),
    .lane_entry_key       (lane_entry_key),
    .lane_entry_block     (lane_entry_block),
    .lane_entry_addr      (lane_entry_addr),
    .lane_entry_write     (lane_entry_write),
    .lane_entry_tag       (lane_entry_tag),
    .lane_done_valid      (lane_done_valid),
    .lane_done_write      (lane_done_write),
    .lane_done_addr       (lane_done_addr),
    .lane_done_tag        (lane_done_tag),
    .lane_done_data       (lane_done_data),
    .lane_read_valid      (lane_read_valid),
    .lane_read_addr       (lane_read_addr),
    .lane_read_ready      (lane_read_ready),
    .lane_read_data_valid (lane_read_data_valid),
    .lane_read_data       (lane_read_data),
    .hreq_valid           (hreq_valid),
    .hreq_ready           (hreq_ready),
    .hreq_key             (hreq_key),
    .hresp_valid          (hresp_valid),
    .hresp_data           (hresp_data),
    .cm_iss_valid         (cm_iss_valid),
    .cm_iss_key           (cm_iss_key),
    .cm_iss_iv            (cm_iss_iv),
    .cm_iss_epoch_done    (cm_iss_epoch_done),
    .cm_force_req         (cm_force_req),
    .cm_force_switch      (cm_force_switch),
    .io_iss_req           (io_iss_req),
    .io_iss_sid           (io_iss_sid),
    .io_iss_valid         (io_iss_valid),
    .io_iss_drop          (io_iss_drop),
    .io_iss_key           (io_iss_key),
    .io_iss_iv            (io_iss_iv),
    .io_iss_ctx           (io_iss_ctx),
    .io_iss_tlp_done      (io_iss_tlp_done),
    .cm_fold_valid        (cm_fold_valid),
    .cm_fold_data         (cm_fold_data),
    .cm_fold_last         (cm_fold_last),
    .cm_fold_close        (cm_fold_close),
    .cm_ghash_valid       (cm_ghash_valid),
    .cm_ghash_ready       (cm_ghash_ready),
    .cm_ghash             (cm_ghash),
    .io_fold_valid        (io_fold_valid),
    .io_fold_ready        (io_fold_ready),
    .io_fold_data         (io_fold_data),
    .io_fold_first        (io_fold_first),
    .io_fold_last         (io_fold_last),
    .io_fold_ctx          (io_fold_ctx),
    .io_fold_len          (io_fold_len),
    .io_ghash_valid       (io_ghash_valid),
    .io_ghash_ready       (io_ghash_ready),
    .io_ghash             (io_ghash),
    .cfg_cm_en            (cfg_cm_en),
    .cfg_io_en            (cfg_io_en),
    .cfg_epoch_len        (cfg_epoch_len),
    .stat_cm_window_full  (stat_cm_window_full),
    .stat_cm_tag_sent     (stat_cm_tag_sent),
    .stat_io_mac_sent     (stat_io_mac_sent),
    .stat_io_dropped      (stat_io_dropped)
  );

  // AES LANES
  ide_lane u_lane0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .entry_valid     (lane_entry_valid[0]),
    .entry_ready     (lane_entry_ready[0]),
    .entry_key       (lane_entry_key),
    .entry_block     (lane_entry_block),
    .entry_addr      (lane_entry_addr),
    .entry_write     (lane_entry_write),
    .entry_tag       (lane_entry_tag),
    .done_valid      (lane_done_valid[0]),
    .done_addr       (lane_done_addr[6:0]),
    .done_write      (lane_done_write[0]),
    .done_tag        (lane_done_tag[3:0]),
    .done_data       (lane_done_data[127:0]),
    .read_valid      (lane_read_valid[0]),
    .read_addr       (lane_read_addr[6:0]),
    .read_ready      (lane_read_ready[0]),
    .read_data_valid (lane_read_data_valid[0]),
    .read_data       (lane_read_data[127:0])
  );

  ide_lane u_lane1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .entry_valid     (lane_entry_valid[1]),
    .entry_ready     (lane_entry_ready[1]),
    .entry_key       (lane_entry_key),
    .entry_block     (lane_entry_block),
    .entry_addr      (lane_entry_addr),
    .entry_write     (lane_entry_write),
    .entry_tag       (lane_entry_tag),
    .done_valid      (lane_done_valid[1]),
    .done_addr       (lane_done_addr[13:7]),
    .done_write      (lane_done_write[1]),
    .done_tag        (lane_done_tag[7:4]),
    .done_data       (lane_done_data[255:128]),
    .read_valid      (lane_read_valid[1]),
    .read_addr       (lane_read_addr[13:7]),
    .read_ready      (lane_read_ready[1]),
    .read_data_valid (lane_read_data_valid[1]),
    .read_data       (lane_read_data[255:128])
  );

  ide_lane u_lane2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .entry_valid     (lane_entry_valid[2]),
    .entry_ready     (lane_entry_ready[2]),
    .entry_key       (lane_entry_key),
    .entry_block     (lane_entry_block),
    .entry_addr      (lane_entry_addr),
    .entry_write     (lane_entry_write),
    .entry_tag       (lane_entry_tag),
    .done_valid      (lane_done_valid[2]),
    .done_addr       (lane_done_addr[20:14]),
    .done_write      (lane_done_write[2]),
    .done_tag        (lane_done_tag[11:8]),
    .done_data       (lane_done_data[383:256]),
    .read_valid      (lane_read_valid[2]),
    .read_addr       (lane_read_addr[20:14]),
    .read_ready      (lane_read_ready[2]),
    .read_data_valid (lane_read_data_valid[2]),
    .read_data       (lane_read_data[383:256])
  );

  ide_lane u_lane3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .entry_valid     (lane_entry_valid[3]),
    .entry_ready     (lane_entry_ready[3]),
    .entry_key       (lane_entry_key),
    .entry_block     (lane_entry_block),
    .entry_addr      (lane_entry_addr),
    .entry_write     (lane_entry_write),
    .entry_tag       (lane_entry_tag),
    .done_valid      (lane_done_valid[3]),
    .done_addr       (lane_done_addr[27:21]),
    .done_write      (lane_done_write[3]),
    .done_tag        (lane_done_tag[15:12]),
    .done_data       (lane_done_data[511:384]),
    .read_valid      (lane_read_valid[3]),
    .read_addr       (lane_read_addr[27:21]),
    .read_ready      (lane_read_ready[3]),
    .read_data_valid (lane_read_data_valid[3]),
    .read_data       (lane_read_data[511:384])
  );

  // MAC PARTITION
  ide_mac u_mac (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[9:8]),
    .scan_out           (scan_out[9:8]),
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
    .cm_fold_valid      (cm_fold_valid),
    .cm_fold_data       (cm_fold_data),
    .cm_fold_last       (cm_fold_last),
    .cm_fold_close      (cm_fold_close),
    .cm_ghash_valid     (cm_ghash_valid),
    .cm_ghash_ready     (cm_ghash_ready),
    .cm_ghash           (cm_ghash),
    .io_fold_valid      (io_fold_valid),
    .io_fold_ready      (io_fold_ready),
    .io_fold_data       (io_fold_data),
    .io_fold_first      (io_fold_first),
    .io_fold_last       (io_fold_last),
    .io_fold_ctx        (io_fold_ctx),
    .io_fold_len        (io_fold_len),
    .io_ghash_valid     (io_ghash_valid),
    .io_ghash_ready     (io_ghash_ready),
    .io_ghash           (io_ghash),
    .fold_conflict      (fold_conflict)
  );

  // REGISTERS
  ide_regs u_regs (
    .apb_clk             (apb_clk),
    .apb_rst_n           (apb_rst_sync_n),
    .core_rst_apb_n      (core_rst_apb_n),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .apb_rst_core_n      (apb_rst_core_n),
    .scan_en             (scan_en),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .cfg_cm_en           (cfg_cm_en),
    .cfg_io_en           (cfg_io_en),
    .cfg_epoch_len       (cfg_epoch_len),
    .stat_cm_window_full (stat_cm_window_full),
    .stat_cm_tag_sent    (stat_cm_tag_sent),
    .stat_io_mac_sent    (stat_io_mac_sent),
    .stat_io_dropped     (stat_io_dropped),
    .load_valid          (load_valid),
    .load_ready          (load_ready),
    .load_ctx            (load_ctx),
    .load_key            (load_key),
    .load_iv             (load_iv),
    .load_done           (load_done),
    .load_result         (load_result),
    .arm_valid           (arm_valid),
    .arm_stream          (arm_stream),
    .arm_ctx             (arm_ctx),
    .arm_force           (arm_force),
    .arm_done            (arm_done),
    .arm_refused         (arm_refused),
    .stream_active       (stream_active),
    .stream_armed        (stream_armed),
    .stream_active_ctx   (stream_active_ctx),
    .stream_pending_ctx  (stream_pending_ctx),
    .fold_conflict       (fold_conflict)
  );

  // MESH BUS
  ide_mesh u_mesh (
    .mesh_clk       (mesh_clk),
    .mesh_rst_n     (mesh_rst_sync_n),
    .scan_en        (scan_en),
    .mesh_in_valid  (mesh_in_valid),
    .mesh_in_data   (mesh_in_data),
    .mesh_out_valid (mesh_out_valid),
    .mesh_out_data  (mesh_out_data)
  );

  // Chains 10 to 15 are the top's own and are stitched by the flow
  assign scan_out[15:10] = 6'd0;

endmodule
