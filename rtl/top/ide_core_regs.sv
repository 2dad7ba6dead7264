// Core end of the register crossing with the core-domain registers and counters.
module ide_core_regs (
  input  logic          core_clk,
  input  logic          core_rst_n,         // own domain, synchronized
  input  logic          apb_rst_core_n,     // APB reset synchronized to core_clk
  input  logic          scan_en,

  // CROSSING FROM THE APB DOMAIN
  input  logic          req,
  input  logic [9:0]    req_addr,
  input  logic [31:0]   req_wdata,
  input  logic          req_write,
  output logic          ack,
  output logic [31:0]   ack_rdata,
  output logic          ack_error,

  // CONFIGURATION AND STATUS OF THE DATAPATH
  output logic          cfg_cm_en,
  output logic [7:0]    cfg_io_en,
  output logic [7:0]    cfg_epoch_len,
  input  logic          stat_cm_window_full,
  input  logic          stat_cm_tag_sent,
  input  logic          stat_io_mac_sent,
  input  logic          stat_io_dropped,

  // KEY LOAD
  output logic          load_valid,
  input  logic          load_ready,
  output logic [5:0]    load_ctx,
  output logic [255:0]  load_key,
  output logic [95:0]   load_iv,
  input  logic          load_done,
  input  logic [1:0]    load_result,

  // ARM
  output logic          arm_valid,
  output logic [3:0]    arm_stream,
  output logic [5:0]    arm_ctx,
  output logic          arm_force,
  input  logic          arm_done,
  input  logic          arm_refused,

  // STREAM STATE
  input  logic [8:0]    stream_active,
  input  logic [8:0]    stream_armed,
  input  logic [53:0]   stream_active_ctx,
  input  logic [53:0]   stream_pending_ctx,
  input  logic          fold_conflict
);

  // Word addresses (byte address divided by four)
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_EPOCH_LEN = 10'd3;
  localparam logic [9:0] WORD_KEY_CTX = 10'd4;
  localparam logic [9:0] WORD_KEY_CMD = 10'd5;
  localparam logic [9:0] WORD_KEY_STATUS = 10'd6;
  localparam logic [9:0] WORD_IV0 = 10'd16;
  localparam logic [9:0] WORD_IV1 = 10'd17;
  localparam logic [9:0] WORD_IV2 = 10'd18;
  localparam logic [9:0] WORD_CM_CTX = 10'd20;
  localparam logic [9:0] WORD_ARM_STATUS = 10'd21;
  localparam logic [9:0] WORD_CM_EPOCHS = 10'd32;
  localparam logic [9:0] WORD_IO_TLPS = 10'd33;
  localparam logic [9:0] WORD_IO_DROPPED = 10'd34;
  localparam logic [9:0] WORD_FOLD_CONFLICTS = 10'd35;

  logic          req_sync;
  logic          apb_running;
  logic          clear;
  logic          take;
  logic          apply;
  logic [9:0]    cmd_addr;
  logic [31:0]   cmd_wdata;
  logic          cmd_write;

  logic          key_word;
  logic          io_ctx_word;
  logic          mapped;
  logic          read_only;
  logic          epoch_illegal;
  logic          error;
  logic          write_enable;
  logic [31:0]   read_value;
  logic [3:0]    read_stream;

  logic          ctrl_cm_en;
  logic [7:0]    ctrl_io_en;
  logic          status_core_reset;
  logic [7:0]    epoch_len;
  logic [5:0]    key_ctx;
  logic [7:0][31:0] key_stage;          // KEY0 in element 7, the top bits
  logic [2:0][31:0] iv_stage;           // IV0 in element 2, the top bits
  logic          key_busy;
  logic          key_done;
  logic [1:0]    key_result;
  logic          key_command;
  logic          arm_command;
  logic          arm_status_refused;
  logic [31:0]   cm_epochs;
  logic [31:0]   io_tlps;
  logic [31:0]   io_dropped;
  logic [31:0]   fold_conflicts;

  // SYNCHRONIZERS
  ide_sync u_sync_req (
    .clk      (core_clk),
    .data_in  (req),
    .data_out (req_sync)
  );

  // The APB reset asserts asynchronously on its input, and this synchronizer makes every flop
  // of this end see it at the same edge.
  ide_sync u_sync_apb_reset (
    .clk      (core_clk),
    .data_in  (apb_rst_core_n),
    .data_out (apb_running)
  );

  // HANDSHAKE
  // Either reset clears this end. The reset's minimum length makes sure that the APB end has
  // dropped req before this end leaves reset, so an old request is never taken again.
  assign clear = !core_rst_n | !apb_running;
  assign take = req_sync & !ack & !apply;

  always_ff @(posedge core_clk) begin
    if (clear) begin
      apply <= 1'b0;
      ack <= 1'b0;
    end else begin
      apply <= take;
      if (apply) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // CLOCK GATES
  // Registers written over APB load in a cycle of apply with a write, or in reset. The
  // decode stays in the data path, so each gate sees flops and one or two gates.
  logic command_clk;
  logic answer_clk;
  logic write_clk;
  logic [3:0] count_clk;

  ide_clock_gate u_gate_command (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  ide_clock_gate u_gate_answer (
    .clk         (core_clk),
    .enable      (apply),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  ide_clock_gate u_gate_write (
    .clk         (core_clk),
    .enable      (!core_rst_n || (apply && cmd_write)),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Request data is stable from before req rose until ack is seen
  always_ff @(posedge command_clk) begin
    cmd_addr <= req_addr;
    cmd_wdata <= req_wdata;
    cmd_write <= req_write;
  end

  // Answer held until the next request
  always_ff @(posedge answer_clk) begin
    ack_rdata <= read_value;
    ack_error <= error;
  end

  // DECODE
  assign key_word = (cmd_addr[9:3] == 7'd1);
  assign io_ctx_word = (cmd_addr[9:3] == 7'd3);
  assign epoch_illegal = (cmd_wdata[7:0] < 8'd16) | (cmd_wdata[7:0] > 8'd128);

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    read_value = 32'd0;
    read_stream = 4'd0;
    if (key_word) begin
      read_value = key_stage[~cmd_addr[2:0]];
    end else if (io_ctx_word) begin
      read_stream = {1'b0, cmd_addr[2:0]} + 4'd1;
      read_value[5:0] = stream_armed[read_stream] ? stream_pending_ctx[6 * read_stream +: 6] : 6'd0;
      read_value[8] = stream_armed[read_stream];
      read_value[21:16] = stream_active[read_stream] ? stream_active_ctx[6 * read_stream +: 6] : 6'd0;
      read_value[24] = stream_active[read_stream];
    end else begin
      case (cmd_addr)
        WORD_CTRL: begin
          read_value[0] = ctrl_cm_en;
          read_value[15:8] = ctrl_io_en;
        end
        WORD_STATUS: begin
          read_value[0] = status_core_reset;
          read_value[1] = stat_cm_window_full;
        end
        WORD_EPOCH_LEN: read_value[7:0] = epoch_len;
        WORD_KEY_CTX: read_value[5:0] = key_ctx;
        WORD_KEY_CMD: read_value = 32'd0;
        WORD_KEY_STATUS: begin
          read_only = 1'b1;
          read_value[0] = key_busy;
          read_value[1] = key_done;
          read_value[3:2] = key_result;
        end
        WORD_IV0: read_value = iv_stage[2];
        WORD_IV1: read_value = iv_stage[1];
        WORD_IV2: read_value = iv_stage[0];
        WORD_CM_CTX: begin
          read_value[5:0] = stream_armed[0] ? stream_pending_ctx[5:0] : 6'd0;
          read_value[8] = stream_armed[0];
          read_value[21:16] = stream_active[0] ? stream_active_ctx[5:0] : 6'd0;
          read_value[24] = stream_active[0];
        end
        WORD_ARM_STATUS: begin
          read_only = 1'b1;
          read_value[0] = arm_status_refused;
        end
        WORD_CM_EPOCHS: begin
          read_only = 1'b1;
          read_value = cm_epochs;
        end
        WORD_IO_TLPS: begin
          read_only = 1'b1;
          read_value = io_tlps;
        end
        WORD_IO_DROPPED: begin
          read_only = 1'b1;
          read_value = io_dropped;
        end
        WORD_FOLD_CONFLICTS: begin
          read_only = 1'b1;
          read_value = fold_conflicts;
        end
        default: mapped = 1'b0;
      endcase
    end
  end

  assign error = !mapped | (cmd_write & read_only) | (cmd_write & (cmd_addr == WORD_EPOCH_LEN) & epoch_illegal);
  assign write_enable = apply & cmd_write & !error;

  // CONFIGURATION REGISTERS
  always_ff @(posedge write_clk) begin
    if (!core_rst_n) begin
      ctrl_cm_en <= 1'b0;
      ctrl_io_en <= 8'd0;
      epoch_len <= 8'd128;
      key_ctx <= 6'd0;
      key_stage <= '0;
      iv_stage <= '0;
    end else if (write_enable) begin
      if (cmd_addr == WORD_CTRL) begin
        ctrl_cm_en <= cmd_wdata[0];
        ctrl_io_en <= cmd_wdata[15:8];
      end
      if (cmd_addr == WORD_EPOCH_LEN) begin
        epoch_len <= cmd_wdata[7:0];
      end
      if (cmd_addr == WORD_KEY_CTX) begin
        key_ctx <= cmd_wdata[5:0];
      end
      if (key_word) begin
        key_stage[~cmd_addr[2:0]] <= cmd_wdata;
      end
      if (cmd_addr == WORD_IV0) begin
        iv_stage[2] <= cmd_wdata;
      end
      if (cmd_addr == WORD_IV1) begin
        iv_stage[1] <= cmd_wdata;
      end
      if (cmd_addr == WORD_IV2) begin
        iv_stage[0] <= cmd_wdata;
      end
    end
  end

  assign cfg_cm_en = ctrl_cm_en;
  assign cfg_io_en = ctrl_io_en;
  assign cfg_epoch_len = epoch_len;

  // STATUS
  always_ff @(posedge write_clk) begin
    if (!core_rst_n) begin
      status_core_reset <= 1'b1;
    end else if (write_enable && (cmd_addr == WORD_STATUS) && cmd_wdata[0]) begin
      status_core_reset <= 1'b0;
    end
  end

  // KEY LOAD
  // The staging registers are copied at the command, so the load sees fixed values while
  // software writes the next key.
  assign key_command = write_enable & (cmd_addr == WORD_KEY_CMD) & cmd_wdata[0] & !key_busy;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      key_busy <= 1'b0;
      key_done <= 1'b0;
      key_result <= 2'd0;
      load_valid <= 1'b0;
    end else begin
      if (key_command) begin
        key_busy <= 1'b1;
        key_done <= 1'b0;
        load_valid <= 1'b1;
      end else if (load_ready) begin
        load_valid <= 1'b0;
      end
      if (load_done) begin
        key_busy <= 1'b0;
        key_done <= 1'b1;
        key_result <= load_result;
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (!core_rst_n) begin
      load_ctx <= 6'd0;
    end else if (key_command) begin
      load_ctx <= key_ctx;
    end
  end

  always_ff @(posedge write_clk) begin
    if (key_command) begin
      load_key <= key_stage;
      load_iv <= iv_stage;
    end
  end

  // ARM
  assign arm_command = write_enable & ((cmd_addr == WORD_CM_CTX) | io_ctx_word) & cmd_wdata[8];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      arm_valid <= 1'b0;
      arm_status_refused <= 1'b0;
    end else begin
      arm_valid <= arm_command;
      if (arm_done) begin
        arm_status_refused <= arm_refused;
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (!core_rst_n) begin
      arm_stream <= 4'd0;
      arm_ctx <= 6'd0;
      arm_force <= 1'b0;
    end else if (arm_command) begin
      arm_stream <= io_ctx_word ? ({1'b0, cmd_addr[2:0]} + 4'd1) : 4'd0;
      arm_ctx <= cmd_wdata[5:0];
      arm_force <= !io_ctx_word & cmd_wdata[9];
    end
  end

  // COUNTERS
  // one gate per counter, open in reset and at its count pulse
  logic [3:0] count_pulse;

  assign count_pulse = {fold_conflict, stat_io_dropped, stat_io_mac_sent, stat_cm_tag_sent};

  for (genvar counter = 0; counter < 4; counter++) begin : g_count_gate
    ide_clock_gate u_gate_count (
      .clk         (core_clk),
      .enable      (!core_rst_n || count_pulse[counter]),
      .test_enable (scan_en),
      .gated_clk   (count_clk[counter])
    );
  end

  always_ff @(posedge count_clk[0]) begin
    if (!core_rst_n) begin
      cm_epochs <= 32'd0;
    end else begin
      cm_epochs <= cm_epochs + 32'd1;
    end
  end

  always_ff @(posedge count_clk[1]) begin
    if (!core_rst_n) begin
      io_tlps <= 32'd0;
    end else begin
      io_tlps <= io_tlps + 32'd1;
    end
  end

  always_ff @(posedge count_clk[2]) begin
    if (!core_rst_n) begin
      io_dropped <= 32'd0;
    end else begin
      io_dropped <= io_dropped + 32'd1;
    end
  end

  always_ff @(posedge count_clk[3]) begin
    if (!core_rst_n) begin
      fold_conflicts <= 32'd0;
    end else begin
      fold_conflicts <= fold_conflicts + 32'd1;
    end
  end

  // every APB write to a register happens with its gate open
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(write_enable && !(apply && cmd_write)));
    end
  end

endmodule
