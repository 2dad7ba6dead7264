// Register file: APB end on apb_clk, registers on core_clk, joined by a request and acknowledge crossing.
module ide_regs (
  input  logic          apb_clk,
  input  logic          apb_rst_n,          // APB reset synchronized to apb_clk
  input  logic          core_rst_apb_n,     // core reset synchronized to apb_clk
  input  logic          core_clk,
  input  logic          core_rst_n,         // core reset synchronized to core_clk
  input  logic          apb_rst_core_n,     // APB reset synchronized to core_clk
  input  logic          scan_en,

  // APB
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // DATAPATH
  output logic          cfg_cm_en,
  output logic [7:0]    cfg_io_en,
  output logic [7:0]    cfg_epoch_len,
  input  logic          stat_cm_window_full,
  input  logic          stat_cm_tag_sent,
  input  logic          stat_io_mac_sent,
  input  logic          stat_io_dropped,

  // MAC PARTITION
  output logic          load_valid,
  input  logic          load_ready,
  output logic [5:0]    load_ctx,
  output logic [255:0]  load_key,
  output logic [95:0]   load_iv,
  input  logic          load_done,
  input  logic [1:0]    load_result,
  output logic          arm_valid,
  output logic [3:0]    arm_stream,
  output logic [5:0]    arm_ctx,
  output logic          arm_force,
  input  logic          arm_done,
  input  logic          arm_refused,
  input  logic [8:0]    stream_active,
  input  logic [8:0]    stream_armed,
  input  logic [53:0]   stream_active_ctx,
  input  logic [53:0]   stream_pending_ctx,
  input  logic          fold_conflict
);

  logic          req;
  logic [9:0]    req_addr;
  logic [31:0]   req_wdata;
  logic          req_write;
  logic          ack;
  logic [31:0]   ack_rdata;
  logic          ack_error;

  ide_apb_bridge u_apb_bridge (
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .core_rst_apb_n (core_rst_apb_n),
    .scan_en        (scan_en),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .req            (req),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_write      (req_write),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error)
  );

  ide_core_regs u_core_regs (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .apb_rst_core_n      (apb_rst_core_n),
    .scan_en             (scan_en),
    .req                 (req),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .req_write           (req_write),
    .ack                 (ack),
    .ack_rdata           (ack_rdata),
    .ack_error           (ack_error),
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

endmodule
