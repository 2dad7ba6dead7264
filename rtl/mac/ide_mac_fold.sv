// Fold side of the MAC partition: input queues, fold contexts and the shared GHASH engine.
module ide_mac_fold (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         phase,             // 1 in the fold side's cycles of the subkey store

  // cache-mem fold
  input  logic         cm_fold_valid,
  input  logic [127:0] cm_fold_data,
  input  logic         cm_fold_last,
  input  logic         cm_fold_close,
  output logic         cm_ghash_valid,
  input  logic         cm_ghash_ready,
  output logic [127:0] cm_ghash,

  // io fold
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
  output logic         fold_conflict,

  // cache-mem epochs in issue order
  input  logic         epoch_push,
  input  logic [5:0]   epoch_ctx,
  input  logic         epoch_flush,       // forced rekey: drop epochs that no queued end closes

  // key load
  input  logic         derive_request,
  input  logic [127:0] derive_h,
  output logic         derive_grant,
  output logic         derive_done,
  output logic [127:0] derive_result,
  input  logic         invalidate,        // a context was loaded again
  input  logic [5:0]   invalidate_ctx,

  // H from the subkey store, H squared from the regfiles
  output logic         fold_read,
  output logic [5:0]   fold_read_ctx,
  input  logic [127:0] h_rdata,
  input  logic [127:0] square_rdata
);

  localparam int IO_DEPTH = 3;

  // x^k mod x^128 + x^7 + x^2 + x + 1, for k of 128 and more
  function automatic logic [127:0] power_mod(input int k);
    logic [127:0] value;
    logic carry;
    value = 128'd1 << 127;
    for (int step = 127; step < k; step++) begin
      carry = value[127];
      value = value << 1;
      if (carry) begin
        value = value ^ 128'h87;
      end
    end
    return value;
  endfunction

  // H times H in GCM block order, where x^0 is the most significant bit. The product's
  // coefficients are H's spread to the even powers, and those of x^128 and above are reduced.
  function automatic logic [127:0] square(input logic [127:0] h);
    logic [127:0] reduced;
    logic [127:0] result;
    reduced = '0;
    for (int i = 0; i < 64; i++) begin
      reduced[2 * i] = h[127 - i];
    end
    for (int i = 64; i < 128; i++) begin
      if (h[127 - i]) begin
        reduced = reduced ^ power_mod(2 * i);
      end
    end
    for (int i = 0; i < 128; i++) begin
      result[127 - i] = reduced[i];
    end
    return result;
  endfunction

  // INPUT REGISTERS
  // The fold inputs have 20% of the period outside, so they are registered at the pins.
  // The data registers load with their valid, and only the valids have a reset.
  logic         cm_pin_valid;
  logic [127:0] cm_pin_data;
  logic         cm_pin_last;
  logic         cm_pin_close;
  logic         io_pin_valid;
  logic [127:0] io_pin_data;
  logic         io_pin_first;
  logic         io_pin_last;
  logic [5:0]   io_pin_ctx;
  logic [4:0]   io_pin_len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_pin_valid <= 1'b0;
      cm_pin_close <= 1'b0;
      io_pin_valid <= 1'b0;
    end else begin
      cm_pin_valid <= cm_fold_valid;
      cm_pin_close <= cm_fold_close;
      io_pin_valid <= io_fold_valid && io_fold_ready;
    end
  end

  logic cm_pin_clk;
  logic io_pin_clk;

  ide_clock_gate u_cm_pin_gate (
    .clk         (clk),
    .enable      (cm_fold_valid),
    .test_enable (scan_en),
    .gated_clk   (cm_pin_clk)
  );

  ide_clock_gate u_io_pin_gate (
    .clk         (clk),
    .enable      (io_fold_valid),
    .test_enable (scan_en),
    .gated_clk   (io_pin_clk)
  );

  always_ff @(posedge cm_pin_clk) begin
    cm_pin_data <= cm_fold_data;
    cm_pin_last <= cm_fold_last;
  end

  always_ff @(posedge io_pin_clk) begin
    io_pin_data <= io_fold_data;
    io_pin_first <= io_fold_first;
    io_pin_last <= io_fold_last;
    io_pin_ctx <= io_fold_ctx;
    io_pin_len <= io_fold_len;
  end

  // CACHE-MEM QUEUE
  // cm_fold_ has no ready, so blocks wait here while the engine does other work. The head is a
  // register of its own, so the engine's operand comes from flops, and a store of seven entries
  // refills it in order. The head takes the pin register's block only when the store is empty.
  localparam int CM_STORE = 7;

  logic         cm_push;
  logic         cm_push_end;
  logic         cm_take;
  logic         cm_take_end;
  logic         cm_head_valid;
  logic [127:0] cm_head_data;
  logic         cm_head_end;
  logic         cm_head_has_data;
  logic         cm_head_load;
  logic [3:0]   cm_ends;
  logic [127:0] cm_store_data [CM_STORE];
  logic [CM_STORE-1:0] cm_store_end;
  logic [CM_STORE-1:0] cm_store_has_data;
  logic [CM_STORE-1:0] cm_store_read;      // one-hot
  logic [CM_STORE-1:0] cm_store_write;     // one-hot
  logic [2:0]   cm_store_count;
  logic         cm_store_push;
  logic         cm_store_pop;
  logic [127:0] cm_store_head_data;
  logic         cm_store_head_end;
  logic         cm_store_head_has_data;

  assign cm_push = cm_pin_valid || cm_pin_close;
  assign cm_push_end = cm_pin_last || cm_pin_close;
  assign cm_take_end = cm_take && cm_head_end;
  assign cm_store_pop = cm_take && cm_store_count != 3'd0;
  assign cm_head_load = (cm_take || !cm_head_valid) && (cm_store_count != 3'd0 || cm_push);
  assign cm_store_push = cm_push && (cm_store_count != 3'd0 || (cm_head_valid && !cm_take));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_head_valid <= 1'b0;
      cm_store_read <= CM_STORE'(1);
      cm_store_write <= CM_STORE'(1);
      cm_store_count <= '0;
      cm_ends <= '0;
    end else begin
      cm_head_valid <= (cm_head_valid && !cm_take) || cm_store_count != 3'd0 || cm_push;
      if (cm_store_pop) begin
        cm_store_read <= {cm_store_read[CM_STORE-2:0], cm_store_read[CM_STORE-1]};
      end
      if (cm_store_push) begin
        cm_store_write <= {cm_store_write[CM_STORE-2:0], cm_store_write[CM_STORE-1]};
      end
      cm_store_count <= cm_store_count + 3'(cm_store_push) - 3'(cm_store_pop);
      cm_ends <= cm_ends + 4'(cm_push && cm_push_end) - 4'(cm_take_end);
    end
  end

  // Each entry has its own clock gate, which opens for a push at the write pointer. A push in
  // the cycle that the head refills from a full store writes the entry being read, which the
  // head takes at the same edge.
  for (genvar e = 0; e < CM_STORE; e++) begin : g_cm_entry
    logic load;
    logic gated_clk;

    assign load = cm_store_push && cm_store_write[e];

    ide_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // one register a gate, so that the array has no write port on two clocks
    logic [127:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= cm_pin_data;
      cm_store_end[e] <= cm_push_end;
      cm_store_has_data[e] <= cm_pin_valid;
    end

    assign cm_store_data[e] = stored;
  end

  always_comb begin
    cm_store_head_data = '0;
    cm_store_head_end = 1'b0;
    cm_store_head_has_data = 1'b0;
    for (int e = 0; e < CM_STORE; e++) begin
      cm_store_head_data = cm_store_head_data | (cm_store_data[e] & {128{cm_store_read[e]}});
      cm_store_head_end = cm_store_head_end | (cm_store_end[e] && cm_store_read[e]);
      cm_store_head_has_data = cm_store_head_has_data | (cm_store_has_data[e] && cm_store_read[e]);
    end
  end

  // head entry
  logic cm_head_clk;

  ide_clock_gate u_cm_head_gate (
    .clk         (clk),
    .enable      (cm_head_load),
    .test_enable (scan_en),
    .gated_clk   (cm_head_clk)
  );

  always_ff @(posedge cm_head_clk) begin
    if (cm_store_count != 3'd0) begin
      cm_head_data <= cm_store_head_data;
      cm_head_end <= cm_store_head_end;
      cm_head_has_data <= cm_store_head_has_data;
    end else begin
      cm_head_data <= cm_pin_data;
      cm_head_end <= cm_push_end;
      cm_head_has_data <= cm_pin_valid;
    end
  end

  // EPOCH CONTEXTS
  // One entry per cache-mem epoch, pushed when the issue side starts it, so the fold side
  // changes H at exactly the epoch whose key changed. A forced rekey keeps only the epochs
  // that an end already received will close, queued or waiting for its join. Later ones
  // were issued and flushed.
  logic [5:0]   epoch_entry [8];
  logic [2:0]   epoch_read_pointer;
  logic [2:0]   epoch_write_pointer;
  logic [3:0]   epoch_count;
  logic         epoch_pop;
  logic [3:0]   epoch_left;
  logic [3:0]   ends_left;
  logic [3:0]   epoch_kept;
  logic [2:0]   epoch_next_read;
  logic [2:0]   epoch_place;
  logic         cm_closed;
  logic         cm_joining;
  logic [5:0]   head_ctx;
  logic [5:0]   second_ctx;

  assign epoch_pop = cm_closed && epoch_count != 4'd0;
  assign epoch_left = epoch_count - 4'(epoch_pop);
  assign ends_left = 4'(cm_ends) + 4'(cm_joining) + 4'(cm_push && cm_push_end) - 4'(epoch_pop);
  assign epoch_kept = ends_left < epoch_left ? ends_left : epoch_left;
  assign epoch_next_read = epoch_read_pointer + 3'(epoch_pop);
  assign epoch_place = epoch_flush ? epoch_next_read + epoch_kept[2:0] : epoch_write_pointer;
  assign head_ctx = epoch_entry[epoch_read_pointer];
  assign second_ctx = epoch_entry[epoch_read_pointer + 3'd1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_read_pointer <= '0;
      epoch_write_pointer <= '0;
      epoch_count <= '0;
    end else begin
      epoch_read_pointer <= epoch_next_read;
      epoch_write_pointer <= epoch_place + 3'(epoch_push);
      epoch_count <= (epoch_flush ? epoch_kept : epoch_left) + 4'(epoch_push);
    end
  end

  always_ff @(posedge clk) begin
    if (epoch_push) begin
      epoch_entry[epoch_place] <= epoch_ctx;
    end
  end

  // CACHE-MEM FOLD CONTEXT
  // The current context serves the head epoch. The next one is read ahead for the second
  // epoch in the queue, or for the head when the current one does not match.
  logic         current_valid;
  logic [5:0]   current_ctx;
  logic [127:0] current_h;
  logic [127:0] current_square;
  logic         next_valid;
  logic [5:0]   next_ctx;
  logic [127:0] next_h;
  logic [127:0] next_square;
  logic         current_ready;
  logic         current_ready_q;
  logic         current_swap;
  logic         next_for_head;
  logic         current_for_second;
  logic         next_for_second;
  logic         cm_fetch;
  logic [5:0]   cm_fetch_ctx;

  assign current_ready = epoch_count != 4'd0 && current_valid && current_ctx == head_ctx;
  assign next_for_head = next_valid && next_ctx == head_ctx;
  assign current_for_second = current_valid && current_ctx == second_ctx;
  assign next_for_second = next_valid && next_ctx == second_ctx;

  // At a pop the swap serves the epoch that becomes the head, so that a context read ahead
  // is current for the block after the join.
  assign current_swap = epoch_pop ? epoch_count >= 4'd2 && !current_for_second && next_for_second
                                  : epoch_count != 4'd0 && !current_ready && next_for_head;

  // The blocks see a registered copy of current_ready, set for the head of the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_ready_q <= 1'b0;
    end else if (epoch_flush || (invalidate && invalidate_ctx == current_ctx)) begin
      current_ready_q <= 1'b0;
    end else if (epoch_pop) begin
      current_ready_q <= epoch_count >= 4'd2 && (current_for_second || next_for_second);
    end else begin
      current_ready_q <= current_ready || current_swap;
    end
  end

  always_comb begin
    cm_fetch = 1'b0;
    cm_fetch_ctx = head_ctx;
    if (epoch_count != 4'd0 && !current_ready && !next_for_head) begin
      cm_fetch = 1'b1;
    end else if (epoch_count >= 4'd2 && second_ctx != head_ctx && !next_for_second) begin
      cm_fetch = 1'b1;
      cm_fetch_ctx = second_ctx;
    end
  end

  // IO QUEUE
  // io_fold_ready counts the block in the input register, and the third entry keeps one
  // block per cycle flowing behind it. A block in the input register was accepted with an
  // entry counted for it, so a push never meets a full queue and the write needs no take.
  logic [127:0] io_data [IO_DEPTH];
  logic [IO_DEPTH-1:0] io_first;
  logic [IO_DEPTH-1:0] io_last;
  logic [5:0]   io_ctx [IO_DEPTH];
  logic [4:0]   io_length [IO_DEPTH];
  logic [1:0]   io_read_pointer;
  logic [1:0]   io_write_pointer;
  logic [1:0]   io_count;
  logic         io_push;
  logic         io_take;
  logic         io_head_first;
  logic         io_head_last;
  logic [5:0]   io_head_ctx;
  logic [4:0]   io_head_length;
  logic [127:0] io_head_data;

  function automatic logic [1:0] io_next(input logic [1:0] pointer);
    return (pointer == 2'(IO_DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  assign io_fold_ready = 3'(io_count) + 3'(io_pin_valid) < 3'(IO_DEPTH);
  assign io_push = io_pin_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      io_read_pointer <= '0;
      io_write_pointer <= '0;
      io_count <= '0;
    end else begin
      if (io_take) begin
        io_read_pointer <= io_next(io_read_pointer);
      end
      if (io_push) begin
        io_write_pointer <= io_next(io_write_pointer);
      end
      io_count <= io_count + 2'(io_push) - 2'(io_take);
    end
  end

  // The pointers count 0 to 2. Bit 1 alone selects the last entry and bit 0 the other two, so
  // that code 3, which is never reached, still names an entry and no access leaves the array.
  // Each entry has its own clock gate, which opens for a push at the write pointer.
  for (genvar e = 0; e < IO_DEPTH; e++) begin : g_io_entry
    logic selected;
    logic load;
    logic gated_clk;

    if (e == IO_DEPTH - 1) begin : g_last
      assign selected = io_write_pointer[1];
    end else begin : g_other
      assign selected = !io_write_pointer[1] && io_write_pointer[0] == 1'(e);
    end
    assign load = io_push && io_count != 2'(IO_DEPTH) && selected;

    ide_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // one register a gate for each array, as for the cache-mem entries
    logic [127:0] stored_data;
    logic [5:0]   stored_ctx;
    logic [4:0]   stored_length;

    always_ff @(posedge gated_clk) begin
      stored_data <= io_pin_data;
      io_first[e] <= io_pin_first;
      io_last[e] <= io_pin_last;
      stored_ctx <= io_pin_ctx;
      stored_length <= io_pin_len;
    end

    assign io_data[e] = stored_data;
    assign io_ctx[e] = stored_ctx;
    assign io_length[e] = stored_length;
  end

  assign io_head_first = io_read_pointer[1] ? io_first[IO_DEPTH-1] : io_first[io_read_pointer[0]];
  assign io_head_last = io_read_pointer[1] ? io_last[IO_DEPTH-1] : io_last[io_read_pointer[0]];
  assign io_head_ctx = io_read_pointer[1] ? io_ctx[IO_DEPTH-1] : io_ctx[io_read_pointer[0]];
  assign io_head_length = io_read_pointer[1] ? io_length[IO_DEPTH-1] : io_length[io_read_pointer[0]];
  assign io_head_data = io_read_pointer[1] ? io_data[IO_DEPTH-1] : io_data[io_read_pointer[0]];

  // IO FOLD CONTEXT
  // Changed only at a header block, once the previous TLP's join has left, because that
  // join multiplies by the previous H.
  logic         io_context_valid;
  logic [5:0]   io_context_ctx;
  logic [127:0] io_h;
  logic [127:0] io_square;
  logic         io_context_ready;
  logic         io_joining;
  logic         io_fetch;

  assign io_context_ready = !io_head_first
                            || (io_context_valid && io_context_ctx == io_head_ctx);
  assign io_fetch = io_count != 2'd0 && !io_context_ready && !io_joining;

  // CONTEXT READS
  // The fold side reads the subkey store and the H squared regfiles in odd cycles only.
  logic         fetch_pending;
  logic         fetch_for_io;
  logic [5:0]   fetch_ctx;
  logic         fetch_dropped;

  assign fold_read = phase && !fetch_pending && (cm_fetch || io_fetch);
  assign fold_read_ctx = cm_fetch ? cm_fetch_ctx : io_head_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
    end else begin
      fetch_pending <= fold_read;
    end
  end

  always_ff @(posedge clk) begin
    if (fold_read) begin
      fetch_for_io <= !cm_fetch;
      fetch_ctx <= fold_read_ctx;
    end
  end

  assign fetch_dropped = invalidate && invalidate_ctx == fetch_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      io_context_valid <= 1'b0;
    end else begin
      if (fetch_pending && !fetch_for_io && !fetch_dropped) begin
        next_valid <= 1'b1;
      end else if (current_swap) begin
        next_valid <= 1'b0;
      end else if (invalidate && invalidate_ctx == next_ctx) begin
        next_valid <= 1'b0;
      end
      if (current_swap) begin
        current_valid <= 1'b1;
      end else if (invalidate && invalidate_ctx == current_ctx) begin
        current_valid <= 1'b0;
      end
      if (fetch_pending && fetch_for_io && !fetch_dropped) begin
        io_context_valid <= 1'b1;
      end else if (invalidate && invalidate_ctx == io_context_ctx) begin
        io_context_valid <= 1'b0;
      end
    end
  end

  // The current context's gate opens while a next context is held, which every swap needs,
  // because the swap itself comes too late in the cycle for a gate.
  logic next_clk;
  logic current_clk;
  logic io_context_clk;

  ide_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (fetch_pending && !fetch_for_io),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  ide_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (next_valid),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  ide_clock_gate u_io_context_gate (
    .clk         (clk),
    .enable      (fetch_pending && fetch_for_io),
    .test_enable (scan_en),
    .gated_clk   (io_context_clk)
  );

  always_ff @(posedge next_clk) begin
    next_ctx <= fetch_ctx;
    next_h <= h_rdata;
    next_square <= square_rdata;
  end

  always_ff @(posedge current_clk) begin
    if (current_swap) begin
      current_ctx <= next_ctx;
      current_h <= next_h;
      current_square <= next_square;
    end
  end

  always_ff @(posedge io_context_clk) begin
    io_context_ctx <= fetch_ctx;
    io_h <= h_rdata;
    io_square <= square_rdata;
  end

  // H SQUARED
  // Squaring in GF(2^128) is linear, so the H squared of a key load comes from an XOR network on
  // the load's H, which is held in flops, and takes no engine cycle from cache-mem.
  logic derive_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      derive_pending <= 1'b0;
    end else begin
      derive_pending <= derive_request;
    end
  end

  assign derive_grant = derive_request;
  assign derive_done = derive_pending;
  assign derive_result = square(derive_h);

  // STREAMS
  logic         engine_issue;
  logic [3:0]   engine_tag;
  logic [127:0] engine_operand;
  logic         engine_add_result;
  logic [127:0] engine_multiplicand;
  logic         engine_result_valid;
  logic [3:0]   engine_result_tag;
  logic [127:0] engine_result;
  logic         cm_request;
  logic [3:0]   cm_tag;
  logic [127:0] cm_operand;
  logic         cm_add_result;
  logic [127:0] cm_multiplicand;
  logic         cm_grant;
  logic         io_request;
  logic [3:0]   io_tag;
  logic [127:0] io_operand;
  logic         io_add_result;
  logic [127:0] io_multiplicand;
  logic         io_grant;
  logic         io_closed;
  logic         engine_busy;

  ide_mac_stream #(
    .STREAM (1'b0),
    .HEADER (1'b0)
  ) u_cm_stream (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .head_valid           (cm_head_valid),
    .head_has_data        (cm_head_has_data),
    .head_end             (cm_head_end),
    .head_first           (1'b0),
    .head_length          (5'd0),
    .head_data            (cm_head_data),
    .context_ready        (current_ready_q),
    .h                    (current_h),
    .h_squared            (current_square),
    .head_take            (cm_take),
    .epoch_closed         (cm_closed),
    .joining              (cm_joining),
    .request              (cm_request),
    .request_tag          (cm_tag),
    .request_operand      (cm_operand),
    .request_add_result   (cm_add_result),
    .request_multiplicand (cm_multiplicand),
    .grant                (cm_grant),
    .result_valid         (engine_result_valid),
    .result_tag           (engine_result_tag),
    .result               (engine_result),
    .ghash_valid          (cm_ghash_valid),
    .ghash                (cm_ghash),
    .ghash_ready          (cm_ghash_ready)
  );

  ide_mac_stream #(
    .STREAM (1'b1),
    .HEADER (1'b1)
  ) u_io_stream (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .head_valid           (io_count != 2'd0),
    .head_has_data        (1'b1),
    .head_end             (io_head_last),
    .head_first           (io_head_first),
    .head_length          (io_head_length),
    .head_data            (io_head_data),
    .context_ready        (io_context_ready),
    .h                    (io_h),
    .h_squared            (io_square),
    .head_take            (io_take),
    .epoch_closed         (io_closed),
    .joining              (io_joining),
    .request              (io_request),
    .request_tag          (io_tag),
    .request_operand      (io_operand),
    .request_add_result   (io_add_result),
    .request_multiplicand (io_multiplicand),
    .grant                (io_grant),
    .result_valid         (engine_result_valid),
    .result_tag           (engine_result_tag),
    .result               (engine_result),
    .ghash_valid          (io_ghash_valid),
    .ghash                (io_ghash),
    .ghash_ready          (io_ghash_ready)
  );

  // ENGINE ARBITRATION
  // Cache-mem first, then io.
  assign cm_grant = cm_request;
  assign io_grant = io_request && !cm_request;
  assign engine_issue = cm_request || io_request;

  // A request needs a queued block or a pending join, so this opens the engine's operand
  // gate from flops alone.
  assign engine_busy = cm_head_valid || cm_joining || io_count != 2'd0 || io_joining;

  always_comb begin
    engine_tag = io_tag;
    engine_operand = io_operand;
    engine_add_result = io_add_result;
    engine_multiplicand = io_multiplicand;
    if (cm_request) begin
      engine_tag = cm_tag;
      engine_operand = cm_operand;
      engine_add_result = cm_add_result;
      engine_multiplicand = cm_multiplicand;
    end
  end

  ide_mac_engine #(
    .TAG_WIDTH (4)
  ) u_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .operand_enable (engine_busy),
    .issue          (engine_issue),
    .issue_tag      (engine_tag),
    .operand        (engine_operand),
    .add_result     (engine_add_result),
    .multiplicand   (engine_multiplicand),
    .result_valid   (engine_result_valid),
    .result_tag     (engine_result_tag),
    .result         (engine_result)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_conflict <= 1'b0;
    end else begin
      fold_conflict <= io_request && !io_grant;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(cm_store_push && cm_store_count == 3'(CM_STORE) && !cm_store_pop));
      assert (cm_head_valid || cm_store_count == 3'd0);
      assert (!(io_push && io_count == 2'(IO_DEPTH)));
      assert (io_read_pointer < 2'(IO_DEPTH));
      assert (io_write_pointer < 2'(IO_DEPTH));
      assert (!(epoch_push && epoch_count == 4'd8 && !epoch_pop && !epoch_flush));
      assert (!(fold_read && !phase));
    end
  end

endmodule
