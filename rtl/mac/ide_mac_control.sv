// Contexts, streams, key loads and the issue side of the MAC partition.
module ide_mac_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         phase,               // 0 in the issue side's cycles, 1 in the fold side's

  // key load
  input  logic         load_valid,
  output logic         load_ready,
  input  logic [5:0]   load_ctx,
  input  logic [255:0] load_key,
  input  logic [95:0]  load_iv,
  output logic         load_done,
  output logic [1:0]   load_result,

  // arm
  input  logic         arm_valid,
  input  logic [3:0]   arm_stream,
  input  logic [5:0]   arm_ctx,
  input  logic         arm_force,
  output logic         arm_done,
  output logic         arm_refused,

  // stream status
  output logic [8:0]   stream_active,
  output logic [8:0]   stream_armed,
  output logic [53:0]  stream_active_ctx,
  output logic [53:0]  stream_pending_ctx,

  // hash subkey from the AES bank
  output logic         hreq_valid,
  input  logic         hreq_ready,
  output logic [255:0] hreq_key,
  input  logic         hresp_valid,
  input  logic [127:0] hresp_data,

  // cache-mem issue
  output logic         cm_iss_valid,
  output logic [255:0] cm_iss_key,
  output logic [95:0]  cm_iss_iv,
  input  logic         cm_iss_epoch_done,
  output logic         cm_force_req,
  input  logic         cm_force_switch,

  // io issue
  input  logic         io_iss_req,
  input  logic [2:0]   io_iss_sid,
  output logic         io_iss_valid,
  output logic         io_iss_drop,
  output logic [255:0] io_iss_key,
  output logic [95:0]  io_iss_iv,
  output logic [5:0]   io_iss_ctx,
  input  logic         io_iss_tlp_done,

  // fold side
  output logic         epoch_push,
  output logic [5:0]   epoch_ctx,
  output logic         epoch_flush,
  output logic         derive_request,
  output logic [127:0] derive_h,
  input  logic         derive_grant,
  input  logic         derive_done,
  input  logic [127:0] derive_result,
  output logic         invalidate,
  output logic [5:0]   invalidate_ctx,

  // key store
  output logic         key_read,
  output logic         key_write,
  output logic [5:0]   key_addr,
  output logic [255:0] key_wdata,
  input  logic [255:0] key_rdata,

  // subkey and IV store, even cycles
  output logic         subkey_read,
  output logic         subkey_write,
  output logic [5:0]   subkey_addr,
  output logic [255:0] subkey_wdata,
  input  logic [255:0] subkey_rdata,

  // H squared regfiles, write port
  output logic         square_write,
  output logic [5:0]   square_addr,
  output logic [127:0] square_wdata,

  // invocation regfile, one row per stream
  output logic         count_read,
  output logic [5:0]   count_read_addr,
  input  logic [63:0]  count_rdata,
  output logic         count_write,
  output logic [5:0]   count_write_addr,
  output logic [63:0]  count_wdata
);

  typedef enum logic [3:0] {
    LOAD_IDLE,
    LOAD_CHECK,
    LOAD_READ,
    LOAD_COMPARE,
    LOAD_WRITE,
    LOAD_REQUEST,
    LOAD_RESPONSE,
    LOAD_DERIVE,
    LOAD_SQUARE,
    LOAD_STORE,
    LOAD_DONE
  } load_state_t;

  typedef enum logic [1:0] {
    ISSUE_NONE,
    ISSUE_READ,
    ISSUE_CAPTURE,
    ISSUE_READY
  } issue_state_t;

  localparam logic [1:0] RESULT_LOADED = 2'd0;
  localparam logic [1:0] RESULT_SAME_KEY = 2'd1;
  localparam logic [1:0] RESULT_IN_USE = 2'd2;

  // CONTEXTS AND STREAMS
  logic [63:0] loaded;
  logic [63:0] used;              // active at some time since the load
  logic [8:0]  active_valid;
  logic [5:0]  active_ctx [9];
  logic [8:0]  pending_valid;
  logic [5:0]  pending_ctx [9];
  logic        force_pending;

  function automatic logic context_in_use(input logic [5:0] ctx, input logic [8:0] active_valid_now,
                                          input logic [8:0] pending_valid_now);
    logic found;
    found = 1'b0;
    for (int s = 0; s < 9; s++) begin
      if ((active_valid_now[s] && active_ctx[s] == ctx) || (pending_valid_now[s] && pending_ctx[s] == ctx)) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  for (genvar s = 0; s < 9; s++) begin : g_status
    assign stream_active_ctx[6 * s +: 6] = active_ctx[s];
    assign stream_pending_ctx[6 * s +: 6] = pending_ctx[s];
  end
  assign stream_active = active_valid;
  assign stream_armed = pending_valid;
  assign cm_force_req = force_pending;

  // ARM
  logic       arm_q_valid;
  logic [3:0] arm_q_stream;
  logic [5:0] arm_q_ctx;
  logic       arm_q_force;
  logic [3:0] arm_slot;
  logic       arm_slot_active;
  logic       arm_refuse;
  logic       arm_accept;
  logic       arm_immediate;
  load_state_t load_state;
  logic [5:0]  load_ctx_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_q_valid <= 1'b0;
    end else begin
      arm_q_valid <= arm_valid;
    end
  end

  always_ff @(posedge clk) begin
    arm_q_stream <= arm_stream;
    arm_q_ctx <= arm_ctx;
    arm_q_force <= arm_force;
  end

  // Streams 9 to 15 are refused, yet the arrays are read before the refusal masks them. Bit 3
  // alone selects the last entry, so those codes still name an entry and no access leaves the
  // nine.
  assign arm_slot = arm_q_stream[3] ? 4'd8 : arm_q_stream;
  assign arm_slot_active = arm_q_stream[3] ? active_valid[8] : active_valid[arm_q_stream[2:0]];

  // A context that is being loaded counts as not loaded.
  assign arm_refuse = arm_q_stream > 4'd8
                      || !loaded[arm_q_ctx]
                      || used[arm_q_ctx]
                      || context_in_use(arm_q_ctx, active_valid, pending_valid)
                      || (load_state != LOAD_IDLE && load_ctx_q == arm_q_ctx);
  assign arm_accept = arm_q_valid && !arm_refuse;
  assign arm_immediate = arm_accept && !arm_slot_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_done <= 1'b0;
      arm_refused <= 1'b0;
    end else begin
      arm_done <= arm_q_valid;
      arm_refused <= arm_q_valid && arm_refuse;
    end
  end

  // CACHE-MEM ISSUE
  issue_state_t cm_state;
  logic         cm_boundary;
  logic         cm_activate;
  logic         cm_start;
  logic         cm_read;
  logic         io_read;
  logic         load_store;
  logic [255:0] cm_key_q;
  logic [31:0]  cm_iv_high_q;
  logic [63:0]  cm_invocation_q;

  // A forced arm waits for the switch, not for the next boundary.
  assign cm_boundary = cm_iss_epoch_done && cm_state == ISSUE_READY;
  assign cm_activate = (cm_boundary && pending_valid[0] && !force_pending)
                       || (cm_force_switch && force_pending && pending_valid[0]);
  assign cm_start = cm_activate || (arm_immediate && arm_q_stream == 4'd0);
  assign epoch_push = cm_start || cm_boundary;
  assign epoch_ctx = cm_activate ? pending_ctx[0] : (cm_start ? arm_q_ctx : active_ctx[0]);
  assign epoch_flush = cm_force_switch && force_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_state <= ISSUE_NONE;
    end else if (cm_start) begin
      cm_state <= ISSUE_READ;
    end else if (cm_state == ISSUE_READ && cm_read) begin
      cm_state <= ISSUE_CAPTURE;
    end else if (cm_state == ISSUE_CAPTURE) begin
      cm_state <= ISSUE_READY;
    end
  end

  logic cm_context_clk;
  logic cm_invocation_clk;

  ide_clock_gate u_cm_context_gate (
    .clk         (clk),
    .enable      (cm_state == ISSUE_CAPTURE),
    .test_enable (scan_en),
    .gated_clk   (cm_context_clk)
  );

  ide_clock_gate u_cm_invocation_gate (
    .clk         (clk),
    .enable      (cm_state == ISSUE_CAPTURE || cm_boundary),
    .test_enable (scan_en),
    .gated_clk   (cm_invocation_clk)
  );

  always_ff @(posedge cm_context_clk) begin
    cm_key_q <= key_rdata;
    cm_iv_high_q <= subkey_rdata[127:96];
  end

  always_ff @(posedge cm_invocation_clk) begin
    if (cm_state == ISSUE_CAPTURE) begin
      cm_invocation_q <= subkey_rdata[95:32];
    end else if (cm_boundary && !cm_activate) begin
      cm_invocation_q <= cm_invocation_q + 64'd1;
    end
  end

  assign cm_iss_valid = cm_state == ISSUE_READY;
  assign cm_iss_key = cm_key_q;
  assign cm_iss_iv = {cm_iv_high_q, cm_invocation_q};

  // IO ISSUE
  // One issue context serves all io sub-streams. Switching it writes the old sub-stream's
  // invocation back to its row and reads the new one's key, IV and invocation.
  logic [1:0]   io_state;
  logic         io_loaded;
  logic [2:0]   io_sid_q;
  logic [2:0]   io_target;
  logic [5:0]   io_ctx_q;
  logic [255:0] io_key_q;
  logic [31:0]  io_iv_high_q;
  logic [63:0]  io_invocation_q;
  logic [7:0]   io_fresh;           // activated since its last switch-in, invocation from the IV
  logic         io_answer_valid;
  logic         io_answer_drop;
  logic [3:0]   io_stream;
  logic [3:0]   io_target_stream;
  logic         io_evaluate;
  logic         io_activate;
  logic         io_drop;
  logic         io_hit;
  logic         io_switch;
  logic         io_stream_active;
  logic         io_stream_pending;
  logic [5:0]   io_stream_pending_ctx;
  logic [5:0]   io_target_ctx;

  localparam logic [1:0] IO_IDLE = 2'd0;
  localparam logic [1:0] IO_READ = 2'd1;
  localparam logic [1:0] IO_CAPTURE = 2'd2;

  assign io_stream = 4'(io_iss_sid) + 4'd1;
  assign io_target_stream = 4'(io_target) + 4'd1;
  assign io_evaluate = io_iss_req && !io_answer_valid && !io_answer_drop && !io_iss_tlp_done
                       && io_state == IO_IDLE;
  // io streams are 1 to 8, so bit 3 alone selects entry 8 and bits 2 to 0 the others, and
  // every read stays inside the nine entries, as for the arm.
  assign io_stream_active = io_stream[3] ? active_valid[8] : active_valid[io_stream[2:0]];
  assign io_stream_pending = io_stream[3] ? pending_valid[8] : pending_valid[io_stream[2:0]];
  assign io_stream_pending_ctx = io_stream[3] ? pending_ctx[8] : pending_ctx[io_stream[2:0]];
  assign io_target_ctx = io_target_stream[3] ? active_ctx[8] : active_ctx[io_target_stream[2:0]];

  assign io_activate = io_evaluate && io_stream_pending;
  assign io_drop = io_evaluate && !io_stream_pending && !io_stream_active;
  assign io_hit = io_evaluate && !io_stream_pending && io_stream_active
                  && io_loaded && io_sid_q == io_iss_sid;
  assign io_switch = io_evaluate && !io_drop && !io_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      io_state <= IO_IDLE;
      io_loaded <= 1'b0;
    end else begin
      case (io_state)
        IO_IDLE: begin
          if (io_switch) begin
            io_state <= IO_READ;
          end
        end
        IO_READ: begin
          if (io_read) begin
            io_state <= IO_CAPTURE;
            io_loaded <= 1'b0;
          end
        end
        default: begin
          io_state <= IO_IDLE;
          io_loaded <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (io_switch) begin
      io_target <= io_iss_sid;
    end
  end

  logic io_context_clk;
  logic io_invocation_clk;

  ide_clock_gate u_io_context_gate (
    .clk         (clk),
    .enable      (io_state == IO_CAPTURE),
    .test_enable (scan_en),
    .gated_clk   (io_context_clk)
  );

  ide_clock_gate u_io_invocation_gate (
    .clk         (clk),
    .enable      (io_state == IO_CAPTURE || io_iss_tlp_done),
    .test_enable (scan_en),
    .gated_clk   (io_invocation_clk)
  );

  always_ff @(posedge io_context_clk) begin
    io_sid_q <= io_target;
    io_ctx_q <= io_target_ctx;
    io_key_q <= key_rdata;
    io_iv_high_q <= subkey_rdata[127:96];
  end

  always_ff @(posedge io_invocation_clk) begin
    if (io_state == IO_CAPTURE) begin
      if (io_fresh[io_target]) begin
        io_invocation_q <= subkey_rdata[95:32];
      end else begin
        io_invocation_q <= count_rdata;
      end
    end else if (io_iss_tlp_done) begin
      io_invocation_q <= io_invocation_q + 64'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      io_answer_valid <= 1'b0;
      io_answer_drop <= 1'b0;
    end else begin
      io_answer_drop <= io_drop;
      if (io_iss_tlp_done) begin
        io_answer_valid <= 1'b0;
      end else if (io_answer_valid && (!io_iss_req || io_iss_sid != io_sid_q)) begin
        io_answer_valid <= 1'b0;
      end else if (io_hit) begin
        io_answer_valid <= 1'b1;
      end
    end
  end

  assign io_iss_valid = io_answer_valid;
  assign io_iss_drop = io_answer_drop;
  assign io_iss_key = io_key_q;
  assign io_iss_iv = {io_iv_high_q, io_invocation_q};
  assign io_iss_ctx = io_ctx_q;

  // STREAM UPDATES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= '0;
      pending_valid <= '0;
      force_pending <= 1'b0;
      io_fresh <= '0;
    end else begin
      if (cm_activate) begin
        active_valid[0] <= 1'b1;
        pending_valid[0] <= 1'b0;
        force_pending <= 1'b0;
      end
      if (io_activate) begin
        active_valid[io_stream] <= 1'b1;
        pending_valid[io_stream] <= 1'b0;
        io_fresh[io_iss_sid] <= 1'b1;
      end
      if (io_state == IO_CAPTURE) begin
        io_fresh[io_target] <= 1'b0;
      end
      if (arm_immediate) begin
        active_valid[arm_slot] <= 1'b1;
        if (arm_q_stream != 4'd0) begin
          io_fresh[3'(arm_q_stream - 4'd1)] <= 1'b1;
        end
      end else if (arm_accept) begin
        pending_valid[arm_slot] <= 1'b1;
        if (arm_q_stream == 4'd0 && arm_q_force) begin
          force_pending <= 1'b1;
        end
      end
    end
  end

  // STREAM STATE GATE
  // Open for an arm, for a cache-mem boundary or switch with stream 0 armed, for an io request
  // with an io stream armed, for the load's write and store, and in reset. These contain every
  // change of the stream contexts and of the loaded and used flags, from flops and pins alone.
  logic stream_enable;
  logic stream_clk;

  assign stream_enable = arm_q_valid
                         || (pending_valid[0] && (cm_iss_epoch_done || cm_force_switch))
                         || (pending_valid[8:1] != '0 && io_iss_req)
                         || load_state == LOAD_WRITE
                         || load_state == LOAD_STORE
                         || !rst_n;

  ide_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (stream_enable),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    if (cm_activate) begin
      active_ctx[0] <= pending_ctx[0];
    end
    if (io_activate) begin
      active_ctx[io_stream] <= io_stream_pending_ctx;
    end
    if (arm_immediate) begin
      active_ctx[arm_slot] <= arm_q_ctx;
    end else if (arm_accept) begin
      pending_ctx[arm_slot] <= arm_q_ctx;
    end
  end

  // KEY LOAD
  logic [255:0] load_key_q;
  logic [95:0]  load_iv_q;
  logic [127:0] load_h_q;
  logic [127:0] load_square_q;
  logic [1:0]   load_result_q;
  logic         same_key;

  assign load_store = load_state == LOAD_STORE && !phase;

  // Unloaded rows are compared too: after a core reset the row still holds the key used before,
  // and reloading it would repeat keystream.
  assign same_key = key_rdata == load_key_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (load_valid) begin
            load_state <= LOAD_CHECK;
          end
        end
        LOAD_CHECK: begin
          if (context_in_use(load_ctx_q, active_valid, pending_valid)) begin
            load_state <= LOAD_DONE;
          end else begin
            load_state <= LOAD_READ;
          end
        end
        LOAD_READ: begin
          if (phase) begin
            load_state <= LOAD_COMPARE;
          end
        end
        LOAD_COMPARE: begin
          if (same_key) begin
            load_state <= LOAD_DONE;
          end else begin
            load_state <= LOAD_WRITE;
          end
        end
        LOAD_WRITE: begin
          load_state <= LOAD_REQUEST;
        end
        LOAD_REQUEST: begin
          if (hreq_ready) begin
            load_state <= LOAD_RESPONSE;
          end
        end
        LOAD_RESPONSE: begin
          if (hresp_valid) begin
            load_state <= LOAD_DERIVE;
          end
        end
        LOAD_DERIVE: begin
          if (derive_grant) begin
            load_state <= LOAD_SQUARE;
          end
        end
        LOAD_SQUARE: begin
          if (derive_done) begin
            load_state <= LOAD_STORE;
          end
        end
        LOAD_STORE: begin
          if (!phase) begin
            load_state <= LOAD_DONE;
          end
        end
        default: begin
          load_state <= LOAD_IDLE;
        end
      endcase
    end
  end

  // The request is taken only when accepted, so the key, IV and context hold from then on.
  logic load_request_clk;
  logic load_h_clk;
  logic load_square_clk;

  ide_clock_gate u_load_request_gate (
    .clk         (clk),
    .enable      (load_state == LOAD_IDLE && load_valid),
    .test_enable (scan_en),
    .gated_clk   (load_request_clk)
  );

  ide_clock_gate u_load_h_gate (
    .clk         (clk),
    .enable      (load_state == LOAD_RESPONSE),
    .test_enable (scan_en),
    .gated_clk   (load_h_clk)
  );

  ide_clock_gate u_load_square_gate (
    .clk         (clk),
    .enable      (load_state == LOAD_SQUARE),
    .test_enable (scan_en),
    .gated_clk   (load_square_clk)
  );

  always_ff @(posedge load_request_clk) begin
    load_ctx_q <= load_ctx;
    load_key_q <= load_key;
    load_iv_q <= load_iv;
  end

  always_ff @(posedge load_h_clk) begin
    load_h_q <= hresp_data;
  end

  always_ff @(posedge load_square_clk) begin
    load_square_q <= derive_result;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_result_q <= RESULT_LOADED;
    end else if (load_state == LOAD_CHECK) begin
      load_result_q <= RESULT_IN_USE;
    end else if (load_state == LOAD_COMPARE) begin
      load_result_q <= RESULT_LOADED;
      if (same_key) begin
        load_result_q <= RESULT_SAME_KEY;
      end
    end
  end

  assign load_ready = load_state == LOAD_IDLE;
  assign load_done = load_state == LOAD_DONE;
  assign load_result = load_result_q;
  assign hreq_valid = load_state == LOAD_REQUEST;
  assign hreq_key = load_key_q;
  assign derive_request = load_state == LOAD_DERIVE;
  assign derive_h = load_h_q;
  assign invalidate = load_store;
  assign invalidate_ctx = load_ctx_q;

  // A context is used from its activation until its next load.
  always_ff @(posedge stream_clk) begin
    if (!rst_n) begin
      loaded <= '0;
      used <= '0;
    end else begin
      for (int c = 0; c < 64; c++) begin
        if (load_store && load_ctx_q == 6'(c)) begin
          loaded[c] <= 1'b1;
          used[c] <= 1'b0;
        end else if (load_state == LOAD_WRITE && load_ctx_q == 6'(c)) begin
          loaded[c] <= 1'b0;
        end
        if (cm_activate && pending_ctx[0] == 6'(c)) begin
          used[c] <= 1'b1;
        end
        if (io_activate && io_stream_pending_ctx == 6'(c)) begin
          used[c] <= 1'b1;
        end
        if (arm_immediate && arm_q_ctx == 6'(c)) begin
          used[c] <= 1'b1;
        end
      end
    end
  end

  // MEMORY PORTS
  // Key store: issue reads in even cycles, the load reads and writes in odd ones. Subkey
  // store: the load's write, then cache-mem, then io in even cycles.
  assign cm_read = cm_state == ISSUE_READ && !phase && !load_store;
  assign io_read = io_state == IO_READ && !phase && !load_store && !cm_read;

  assign key_read = cm_read || io_read || (load_state == LOAD_READ && phase);
  assign key_write = load_state == LOAD_WRITE;
  assign key_addr = phase ? load_ctx_q : (cm_read ? active_ctx[0] : io_target_ctx);
  assign key_wdata = load_key_q;

  assign subkey_read = cm_read || io_read;
  assign subkey_write = load_store;
  assign subkey_addr = load_store ? load_ctx_q : key_addr;
  assign subkey_wdata = {load_h_q, load_iv_q, 32'd0};

  assign square_write = load_store;
  assign square_addr = load_ctx_q;
  assign square_wdata = load_square_q;

  // The old row is written only when it differs from the one read, and only while it
  // still holds a live invocation.
  assign count_read = io_read && !io_fresh[io_target];
  assign count_read_addr = 6'(io_target_stream);
  assign count_write = io_read && io_loaded && io_sid_q != io_target;
  assign count_write_addr = 6'(4'(io_sid_q) + 4'd1);
  assign count_wdata = io_invocation_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(key_write && !phase));
      assert (!(subkey_read && phase));
      assert (!(subkey_write && phase));
      assert (!arm_accept || arm_q_stream < 4'd9);
      assert (!(cm_activate || io_activate || arm_accept) || stream_enable);
    end
  end

endmodule
