// Core-domain datapath of the slice: ingress, io hold buffer, scheduler, prefetch and egress.
module ide_core (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,

  // CACHE-MEM IN
  input  logic          cm_in_valid,
  input  logic [127:0]  cm_in_data,
  output logic          cm_in_ready,

  // IO IN
  input  logic          io_in_valid,
  input  logic [127:0]  io_in_data,
  input  logic          io_in_first,
  input  logic [127:0]  io_in_hdr,
  input  logic [2:0]    io_in_sid,
  input  logic [4:0]    io_in_len,
  output logic          io_in_ready,

  // CIPHERTEXT OUT
  output logic          ct_out_valid,
  input  logic          ct_out_ready,
  output logic [127:0]  ct_out_data,
  output logic [1:0]    ct_out_kind,
  output logic [2:0]    ct_out_sid,
  output logic          ct_out_hdr_valid,
  output logic [127:0]  ct_out_hdr,
  output logic [4:0]    ct_out_len,

  // LANES
  output logic [3:0]    lane_entry_valid,
  input  logic [3:0]    lane_entry_ready,
  output logic [255:0]  lane_entry_key,
  output logic [127:0]  lane_entry_block,
  output logic [6:0]    lane_entry_addr,
  output logic          lane_entry_write,
  output logic [3:0]    lane_entry_tag,
  input  logic [3:0]    lane_done_valid,
  input  logic [3:0]    lane_done_write,
  input  logic [27:0]   lane_done_addr,
  input  logic [15:0]   lane_done_tag,
  input  logic [511:0]  lane_done_data,
  output logic [3:0]    lane_read_valid,
  output logic [27:0]   lane_read_addr,
  input  logic [3:0]    lane_read_ready,
  input  logic [3:0]    lane_read_data_valid,
  input  logic [511:0]  lane_read_data,

  // MAC PARTITION
  input  logic          hreq_valid,
  output logic          hreq_ready,
  input  logic [255:0]  hreq_key,
  output logic          hresp_valid,
  output logic [127:0]  hresp_data,
  input  logic          cm_iss_valid,
  input  logic [255:0]  cm_iss_key,
  input  logic [95:0]   cm_iss_iv,
  output logic          cm_iss_epoch_done,
  input  logic          cm_force_req,
  output logic          cm_force_switch,
  output logic          io_iss_req,
  output logic [2:0]    io_iss_sid,
  input  logic          io_iss_valid,
  input  logic          io_iss_drop,
  input  logic [255:0]  io_iss_key,
  input  logic [95:0]   io_iss_iv,
  input  logic [5:0]    io_iss_ctx,
  output logic          io_iss_tlp_done,
  output logic          cm_fold_valid,
  output logic [127:0]  cm_fold_data,
  output logic          cm_fold_last,
  output logic          cm_fold_close,
  input  logic          cm_ghash_valid,
  output logic          cm_ghash_ready,
  input  logic [127:0]  cm_ghash,
  output logic          io_fold_valid,
  input  logic          io_fold_ready,
  output logic [127:0]  io_fold_data,
  output logic          io_fold_first,
  output logic          io_fold_last,
  output logic [5:0]    io_fold_ctx,
  output logic [4:0]    io_fold_len,
  input  logic          io_ghash_valid,
  output logic          io_ghash_ready,
  input  logic [127:0]  io_ghash,

  // REGISTERS
  input  logic          cfg_cm_en,
  input  logic [7:0]    cfg_io_en,
  input  logic [7:0]    cfg_epoch_len,
  output logic          stat_cm_window_full,
  output logic          stat_cm_tag_sent,
  output logic          stat_io_mac_sent,
  output logic          stat_io_dropped
);

  localparam logic [2:0] KIND_CM_DATA = 3'd0;
  localparam logic [2:0] KIND_CM_J0 = 3'd1;
  localparam logic [2:0] KIND_IO_DATA = 3'd2;
  localparam logic [2:0] KIND_IO_J0 = 3'd3;
  localparam logic [2:0] KIND_HASH = 3'd4;

  // RING EXIT
  // The tag gives the class and, for cache-mem, the generation; results of a flushed
  // generation are written by the lane but never counted.
  logic             cm_gen;
  logic [3:0]       cm_done_data;
  logic [3:0]       cm_done_j0;
  logic [3:0]       io_done_data;
  logic [3:0]       io_done_j0;
  logic [3:0]       hash_done_lane;
  logic             hash_done;
  logic [3:0][127:0] read_data;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      cm_done_data[lane] = lane_done_valid[lane] && lane_done_tag[4*lane +: 4] == {cm_gen, KIND_CM_DATA};
      cm_done_j0[lane] = lane_done_valid[lane] && lane_done_tag[4*lane +: 4] == {cm_gen, KIND_CM_J0};
      io_done_data[lane] = lane_done_valid[lane] && lane_done_tag[4*lane +: 3] == KIND_IO_DATA;
      io_done_j0[lane] = lane_done_valid[lane] && lane_done_tag[4*lane +: 3] == KIND_IO_J0;
      hash_done_lane[lane] = lane_done_valid[lane] && lane_done_tag[4*lane +: 3] == KIND_HASH;
      read_data[lane] = lane_read_data[128*lane +: 128];
    end
  end

  assign hash_done = (hash_done_lane != '0);

  // SCHEDULER
  logic            cm_run;
  logic            cm_flush;
  logic            cm_accept;
  logic            cm_window_full;
  logic            cm_issue_data;
  logic            cm_issue_j0;
  logic [7:0]      cm_issue_info;
  logic            io_issue_data;
  logic            io_issue_j0;
  logic [1:0]      issue_lane;
  logic [3:0][6:0] cm_data_entry_addr;
  logic [3:0][6:0] cm_j0_entry_addr;
  logic [3:0][6:0] io_data_entry_addr;
  logic [3:0][6:0] io_j0_entry_addr;
  logic            cm_record_space;
  logic            io_record_space;
  logic [6:0]      cm_data_outstanding;
  logic [6:0]      io_data_outstanding;
  logic            desc_issue_valid;
  logic [2:0]      desc_issue_sid;
  logic [4:0]      desc_issue_len;
  logic            desc_decide;
  logic            desc_drop;
  logic [5:0]      desc_ctx;
  logic            desc_issue_next;

  ide_core_issue u_issue (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .lane_entry_ready    (lane_entry_ready),
    .lane_entry_valid    (lane_entry_valid),
    .lane_entry_key      (lane_entry_key),
    .lane_entry_block    (lane_entry_block),
    .lane_entry_addr     (lane_entry_addr),
    .lane_entry_write    (lane_entry_write),
    .lane_entry_tag      (lane_entry_tag),
    .cm_run              (cm_run),
    .cm_flush            (cm_flush),
    .cm_gen              (cm_gen),
    .cm_accept           (cm_accept),
    .cfg_epoch_len       (cfg_epoch_len),
    .cm_iss_valid        (cm_iss_valid),
    .cm_iss_key          (cm_iss_key),
    .cm_iss_iv           (cm_iss_iv),
    .cm_iss_epoch_done   (cm_iss_epoch_done),
    .cm_data_entry_addr  (cm_data_entry_addr),
    .cm_j0_entry_addr    (cm_j0_entry_addr),
    .cm_record_space     (cm_record_space),
    .cm_issue_data       (cm_issue_data),
    .cm_issue_j0         (cm_issue_j0),
    .cm_issue_info       (cm_issue_info),
    .cm_window_full      (cm_window_full),
    .desc_valid          (desc_issue_valid),
    .desc_sid            (desc_issue_sid),
    .desc_len            (desc_issue_len),
    .desc_decide         (desc_decide),
    .desc_drop           (desc_drop),
    .desc_ctx            (desc_ctx),
    .desc_next           (desc_issue_next),
    .io_iss_req          (io_iss_req),
    .io_iss_sid          (io_iss_sid),
    .io_iss_valid        (io_iss_valid),
    .io_iss_drop         (io_iss_drop),
    .io_iss_key          (io_iss_key),
    .io_iss_iv           (io_iss_iv),
    .io_iss_ctx          (io_iss_ctx),
    .io_iss_tlp_done     (io_iss_tlp_done),
    .io_data_entry_addr  (io_data_entry_addr),
    .io_j0_entry_addr    (io_j0_entry_addr),
    .io_data_outstanding (io_data_outstanding),
    .io_record_space     (io_record_space),
    .io_issue_data       (io_issue_data),
    .io_issue_j0         (io_issue_j0),
    .hreq_valid          (hreq_valid),
    .hreq_ready          (hreq_ready),
    .hreq_key            (hreq_key),
    .hash_done           (hash_done),
    .lane_done_data      (lane_done_data),
    .hresp_valid         (hresp_valid),
    .hresp_data          (hresp_data),
    .issue_lane          (issue_lane)
  );

  assign stat_cm_window_full = cm_window_full;

  // READ PORTS
  logic [3:0]      cm_req_valid;
  logic [3:0][6:0] cm_req_addr;
  logic [3:0]      cm_req_j0;
  logic [3:0]      cm_grant;
  logic [3:0]      io_req_valid;
  logic [3:0][6:0] io_req_addr;
  logic [3:0]      io_req_j0;
  logic [3:0]      io_grant;
  logic [3:0]      cm_ret_data;
  logic [3:0]      cm_ret_j0;
  logic [3:0]      io_ret_data;
  logic [3:0]      io_ret_j0;

  ide_core_read_port u_read_port (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .cm_gen               (cm_gen),
    .cm_req_valid         (cm_req_valid),
    .cm_req_addr          (cm_req_addr),
    .cm_req_j0            (cm_req_j0),
    .cm_grant             (cm_grant),
    .io_req_valid         (io_req_valid),
    .io_req_addr          (io_req_addr),
    .io_req_j0            (io_req_j0),
    .io_grant             (io_grant),
    .cm_ret_data          (cm_ret_data),
    .cm_ret_j0            (cm_ret_j0),
    .io_ret_data          (io_ret_data),
    .io_ret_j0            (io_ret_j0),
    .lane_read_valid      (lane_read_valid),
    .lane_read_addr       (lane_read_addr),
    .lane_read_ready      (lane_read_ready),
    .lane_read_data_valid (lane_read_data_valid)
  );

  // CACHE-MEM KEYSTREAM
  logic         cm_ks_valid;
  logic [127:0] cm_ks_data;
  logic [1:0]   cm_ks_depth;
  logic         cm_ks_pop;
  logic         cm_epoch_start;
  logic         cm_record_valid;
  logic [7:0]   cm_epoch_len;
  logic         cm_j0_busy;
  logic         cm_j0_space;
  logic         cm_j0q_valid;
  logic [127:0] cm_j0q_data;
  logic         cm_j0q_pop;

  ide_core_fetch #(
    .DATA_BASE (7'd0),
    .J0_BASE   (7'd56),
    .INFO_W    (8),
    .PREFETCH  (3)
  ) u_cm_fetch (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .flush            (cm_flush),
    .issue_data       (cm_issue_data),
    .issue_j0         (cm_issue_j0),
    .issue_lane       (issue_lane),
    .issue_info       (cm_issue_info),
    .data_entry_addr  (cm_data_entry_addr),
    .j0_entry_addr    (cm_j0_entry_addr),
    .data_outstanding (cm_data_outstanding),
    .record_space     (cm_record_space),
    .done_data        (cm_done_data),
    .done_j0          (cm_done_j0),
    .req_valid        (cm_req_valid),
    .req_addr         (cm_req_addr),
    .req_j0           (cm_req_j0),
    .grant            (cm_grant),
    .ret_data         (cm_ret_data),
    .ret_j0           (cm_ret_j0),
    .read_data        (read_data),
    .pop              (cm_ks_pop),
    .head_valid       (cm_ks_valid),
    .head_data        (cm_ks_data),
    .ready_depth      (cm_ks_depth),
    .start            (cm_epoch_start),
    .start_discard    (1'b0),
    .record_valid     (cm_record_valid),
    .record_info      (cm_epoch_len),
    .j0_busy          (cm_j0_busy),
    .j0_space         (cm_j0_space),
    .j0q_valid        (cm_j0q_valid),
    .j0q_data         (cm_j0q_data),
    .j0q_pop          (cm_j0q_pop)
  );

  // IO KEYSTREAM
  logic         io_ks_valid;
  logic [127:0] io_ks_data;
  logic [1:0]   io_ks_depth;
  logic         io_ks_pop;
  logic         io_j0_start;
  logic         io_j0_discard;
  logic         io_record_valid;
  logic [7:0]   io_record_info;
  logic         io_j0_busy;
  logic         io_j0_space;
  logic         io_j0q_valid;
  logic [127:0] io_j0q_data;
  logic         io_j0q_pop;

  ide_core_fetch #(
    .DATA_BASE (7'd64),
    .J0_BASE   (7'd120),
    .INFO_W    (8)
  ) u_io_fetch (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .flush            (1'b0),
    .issue_data       (io_issue_data),
    .issue_j0         (io_issue_j0),
    .issue_lane       (issue_lane),
    .issue_info       (8'd0),
    .data_entry_addr  (io_data_entry_addr),
    .j0_entry_addr    (io_j0_entry_addr),
    .data_outstanding (io_data_outstanding),
    .record_space     (io_record_space),
    .done_data        (io_done_data),
    .done_j0          (io_done_j0),
    .req_valid        (io_req_valid),
    .req_addr         (io_req_addr),
    .req_j0           (io_req_j0),
    .grant            (io_grant),
    .ret_data         (io_ret_data),
    .ret_j0           (io_ret_j0),
    .read_data        (read_data),
    .pop              (io_ks_pop),
    .head_valid       (io_ks_valid),
    .head_data        (io_ks_data),
    .ready_depth      (io_ks_depth),
    .start            (io_j0_start),
    .start_discard    (io_j0_discard),
    .record_valid     (io_record_valid),
    .record_info      (io_record_info),
    .j0_busy          (io_j0_busy),
    .j0_space         (io_j0_space),
    .j0q_valid        (io_j0q_valid),
    .j0q_data         (io_j0q_data),
    .j0q_pop          (io_j0q_pop)
  );

  // CACHE-MEM PATH
  logic         cm_data_valid;
  logic [127:0] cm_data;
  logic         cm_data_take;
  logic         cm_tag_valid;
  logic [127:0] cm_tag;
  logic         cm_tag_take;
  logic [1:0]   egress_held;
  logic         egress_other_push;

  ide_core_cm_path u_cm_path (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cm_in_valid       (cm_in_valid),
    .cm_in_ready       (cm_in_ready),
    .cm_in_data        (cm_in_data),
    .cfg_cm_en         (cfg_cm_en),
    .cm_run            (cm_run),
    .cm_flush          (cm_flush),
    .cm_gen            (cm_gen),
    .cm_accept         (cm_accept),
    .window_full       (cm_window_full),
    .ks_valid          (cm_ks_valid),
    .ks_data           (cm_ks_data),
    .ks_depth          (cm_ks_depth),
    .ks_pop            (cm_ks_pop),
    .epoch_start       (cm_epoch_start),
    .epoch_len         (cm_epoch_len),
    .j0_busy           (cm_j0_busy),
    .j0q_valid         (cm_j0q_valid),
    .j0q_data          (cm_j0q_data),
    .j0q_pop           (cm_j0q_pop),
    .cm_fold_valid     (cm_fold_valid),
    .cm_fold_data      (cm_fold_data),
    .cm_fold_last      (cm_fold_last),
    .cm_fold_close     (cm_fold_close),
    .cm_ghash_valid    (cm_ghash_valid),
    .cm_ghash_ready    (cm_ghash_ready),
    .cm_ghash          (cm_ghash),
    .cm_force_req      (cm_force_req),
    .cm_force_switch   (cm_force_switch),
    .data_valid        (cm_data_valid),
    .data_out          (cm_data),
    .data_take         (cm_data_take),
    .tag_valid         (cm_tag_valid),
    .tag_out           (cm_tag),
    .tag_take          (cm_tag_take),
    .egress_held       (egress_held),
    .egress_other_push (egress_other_push),
    .egress_out_valid  (ct_out_valid),
    .ct_out_ready      (ct_out_ready)
  );

  // IO INGRESS AND HOLD BUFFER
  logic         hold_write_a;
  logic [7:0]   hold_write_a_index;
  logic [127:0] hold_write_a_data;
  logic         hold_write_b;
  logic [7:0]   hold_write_b_index;
  logic [127:0] hold_write_b_data;
  logic         hold_read;
  logic [7:0]   hold_read_index;
  logic [127:0] hold_read_data;
  logic         hold_free;
  logic         desc_alloc;
  logic [2:0]   desc_alloc_sid;
  logic [4:0]   desc_alloc_len;
  logic [7:0]   desc_alloc_start;
  logic         desc_alloc_closed;
  logic [4:0]   desc_alloc_beats;
  logic         desc_close;
  logic         desc_close_trunc;
  logic [4:0]   desc_close_beats;
  logic [4:0]   desc_used;
  logic         ingress_dropped;

  ide_core_io_ingress u_io_ingress (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .io_in_valid   (io_in_valid),
    .io_in_ready   (io_in_ready),
    .io_in_data    (io_in_data),
    .io_in_first   (io_in_first),
    .io_in_hdr     (io_in_hdr),
    .io_in_sid     (io_in_sid),
    .io_in_len     (io_in_len),
    .cfg_io_en     (cfg_io_en),
    .write_a       (hold_write_a),
    .write_a_index (hold_write_a_index),
    .write_a_data  (hold_write_a_data),
    .write_b       (hold_write_b),
    .write_b_index (hold_write_b_index),
    .write_b_data  (hold_write_b_data),
    .hold_free     (hold_free),
    .alloc         (desc_alloc),
    .alloc_sid     (desc_alloc_sid),
    .alloc_len     (desc_alloc_len),
    .alloc_start   (desc_alloc_start),
    .alloc_closed  (desc_alloc_closed),
    .alloc_beats   (desc_alloc_beats),
    .close         (desc_close),
    .close_trunc   (desc_close_trunc),
    .close_beats   (desc_close_beats),
    .desc_used     (desc_used),
    .dropped       (ingress_dropped)
  );

  ide_core_io_hold u_io_hold (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .write_a       (hold_write_a),
    .write_a_index (hold_write_a_index),
    .write_a_data  (hold_write_a_data),
    .write_b       (hold_write_b),
    .write_b_index (hold_write_b_index),
    .write_b_data  (hold_write_b_data),
    .read          (hold_read),
    .read_index    (hold_read_index),
    .read_data     (hold_read_data)
  );

  // IO DESCRIPTORS
  logic       desc_head_valid;
  logic [2:0] desc_head_sid;
  logic [4:0] desc_head_len;
  logic [7:0] desc_head_start;
  logic [4:0] desc_head_beats;
  logic       desc_head_trunc;
  logic       desc_head_drop;
  logic [5:0] desc_head_ctx;
  logic       desc_head_next;

  ide_core_io_desc u_io_desc (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .alloc        (desc_alloc),
    .alloc_sid    (desc_alloc_sid),
    .alloc_len    (desc_alloc_len),
    .alloc_start  (desc_alloc_start),
    .alloc_closed (desc_alloc_closed),
    .alloc_beats  (desc_alloc_beats),
    .close        (desc_close),
    .close_trunc  (desc_close_trunc),
    .close_beats  (desc_close_beats),
    .used         (desc_used),
    .issue_valid  (desc_issue_valid),
    .issue_sid    (desc_issue_sid),
    .issue_len    (desc_issue_len),
    .issue_decide (desc_decide),
    .issue_drop   (desc_drop),
    .issue_ctx    (desc_ctx),
    .issue_next   (desc_issue_next),
    .head_valid   (desc_head_valid),
    .head_sid     (desc_head_sid),
    .head_len     (desc_head_len),
    .head_start   (desc_head_start),
    .head_beats   (desc_head_beats),
    .head_trunc   (desc_head_trunc),
    .head_drop    (desc_head_drop),
    .head_ctx     (desc_head_ctx),
    .head_next    (desc_head_next)
  );

  // IO PATH
  logic         io_out_valid;
  logic [127:0] io_out_data;
  logic         io_out_mac;
  logic [2:0]   io_out_sid;
  logic         io_out_hdr_valid;
  logic [127:0] io_out_hdr;
  logic [4:0]   io_out_len;
  logic         io_out_take;
  logic         path_dropped;

  ide_core_io_path u_io_path (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .desc_valid     (desc_head_valid),
    .desc_sid       (desc_head_sid),
    .desc_len       (desc_head_len),
    .desc_start     (desc_head_start),
    .desc_beats     (desc_head_beats),
    .desc_trunc     (desc_head_trunc),
    .desc_drop      (desc_head_drop),
    .desc_ctx       (desc_head_ctx),
    .desc_next      (desc_head_next),
    .dropped        (path_dropped),
    .hold_read      (hold_read),
    .hold_index     (hold_read_index),
    .hold_data      (hold_read_data),
    .hold_free      (hold_free),
    .ks_valid       (io_ks_valid),
    .ks_data        (io_ks_data),
    .ks_pop         (io_ks_pop),
    .j0_space       (io_j0_space),
    .j0_busy        (io_j0_busy),
    .j0_start       (io_j0_start),
    .j0_discard     (io_j0_discard),
    .j0q_valid      (io_j0q_valid),
    .j0q_data       (io_j0q_data),
    .j0q_pop        (io_j0q_pop),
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
    .out_valid      (io_out_valid),
    .out_data       (io_out_data),
    .out_mac        (io_out_mac),
    .out_sid        (io_out_sid),
    .out_hdr_valid  (io_out_hdr_valid),
    .out_hdr        (io_out_hdr),
    .out_len        (io_out_len),
    .out_take       (io_out_take)
  );

  // EGRESS
  ide_core_egress u_egress (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cm_valid         (cm_data_valid),
    .cm_data          (cm_data),
    .cm_take          (cm_data_take),
    .tag_valid        (cm_tag_valid),
    .tag_data         (cm_tag),
    .tag_take         (cm_tag_take),
    .io_valid         (io_out_valid),
    .io_data          (io_out_data),
    .io_mac           (io_out_mac),
    .io_sid           (io_out_sid),
    .io_hdr_valid     (io_out_hdr_valid),
    .io_hdr           (io_out_hdr),
    .io_len           (io_out_len),
    .io_take          (io_out_take),
    .held             (egress_held),
    .other_push       (egress_other_push),
    .ct_out_valid     (ct_out_valid),
    .ct_out_ready     (ct_out_ready),
    .ct_out_data      (ct_out_data),
    .ct_out_kind      (ct_out_kind),
    .ct_out_sid       (ct_out_sid),
    .ct_out_hdr_valid (ct_out_hdr_valid),
    .ct_out_hdr       (ct_out_hdr),
    .ct_out_len       (ct_out_len),
    .stat_cm_tag_sent (stat_cm_tag_sent),
    .stat_io_mac_sent (stat_io_mac_sent)
  );

  // DROP COUNT
  // Drops at ingress, at issue and of a cut-short TLP can meet in one cycle; the later
  // ones are sent in the following cycles.
  logic [1:0] drops_waiting;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drops_waiting <= '0;
      stat_io_dropped <= 1'b0;
    end else begin
      drops_waiting <= drops_waiting + 2'(ingress_dropped) + 2'(desc_decide && desc_drop)
                       + 2'(path_dropped) - 2'(drops_waiting != '0);
      stat_io_dropped <= (drops_waiting != '0);
    end
  end

endmodule
