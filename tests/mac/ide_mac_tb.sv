// Unit testbench of the MAC partition with its own AES-256 and GHASH reference.
`timescale 1ps / 1ps
module ide_mac_tb;

  localparam int PERIOD_PS = 740;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         load_valid = 1'b0;
  logic         load_ready;
  logic [5:0]   load_ctx = '0;
  logic [255:0] load_key = '0;
  logic [95:0]  load_iv = '0;
  logic         load_done;
  logic [1:0]   load_result;
  logic         arm_valid = 1'b0;
  logic [3:0]   arm_stream = '0;
  logic [5:0]   arm_ctx = '0;
  logic         arm_force = 1'b0;
  logic         arm_done;
  logic         arm_refused;
  logic [8:0]   stream_active;
  logic [8:0]   stream_armed;
  logic [53:0]  stream_active_ctx;
  logic [53:0]  stream_pending_ctx;
  logic         hreq_valid;
  logic         hreq_ready = 1'b0;
  logic [255:0] hreq_key;
  logic         hresp_valid = 1'b0;
  logic [127:0] hresp_data = '0;
  logic         cm_iss_valid;
  logic [255:0] cm_iss_key;
  logic [95:0]  cm_iss_iv;
  logic         cm_iss_epoch_done = 1'b0;
  logic         cm_force_req;
  logic         cm_force_switch = 1'b0;
  logic         io_iss_req = 1'b0;
  logic [2:0]   io_iss_sid = '0;
  logic         io_iss_valid;
  logic         io_iss_drop;
  logic [255:0] io_iss_key;
  logic [95:0]  io_iss_iv;
  logic [5:0]   io_iss_ctx;
  logic         io_iss_tlp_done = 1'b0;
  logic         cm_fold_valid = 1'b0;
  logic [127:0] cm_fold_data = '0;
  logic         cm_fold_last = 1'b0;
  logic         cm_fold_close = 1'b0;
  logic         cm_ghash_valid;
  logic         cm_ghash_ready = 1'b1;
  logic [127:0] cm_ghash;
  logic         io_fold_valid = 1'b0;
  logic         io_fold_ready;
  logic [127:0] io_fold_data = '0;
  logic         io_fold_first = 1'b0;
  logic         io_fold_last = 1'b0;
  logic [5:0]   io_fold_ctx = '0;
  logic [4:0]   io_fold_len = '0;
  logic         io_ghash_valid;
  logic         io_ghash_ready = 1'b1;
  logic [127:0] io_ghash;
  logic         fold_conflict;
  logic [1:0]   scan_out;

  ide_mac dut (
    .core_clk           (clk),
    .core_rst_n         (rst_n),
    .scan_en            (1'b0),
    .scan_in            (2'b00),
    .scan_out           (scan_out),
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

  always #(PERIOD_PS / 2) clk = !clk;

  int cycle = 0;
  int errors = 0;
  bit stepping_b = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, message);
  endtask

  // REFERENCE: AES-256
  logic [7:0] sbox [256];

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] byte_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] power;
    product = 8'h00;
    power = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ power;
      end
      power = xtime(power);
    end
    return product;
  endfunction

  task automatic build_sbox();
    for (int x = 0; x < 256; x++) begin
      logic [7:0] inverse;
      logic [7:0] value;
      inverse = 8'h00;
      for (int y = 1; y < 256; y++) begin
        if (byte_multiply(8'(x), 8'(y)) == 8'h01) begin
          inverse = 8'(y);
        end
      end
      value = inverse;
      for (int r = 1; r < 5; r++) begin
        value = value ^ ((inverse << r) | (inverse >> (8 - r)));
      end
      sbox[x] = value ^ 8'h63;
    end
  endtask

  function automatic logic [31:0] sub_word(input logic [31:0] word);
    return {sbox[word[31:24]], sbox[word[23:16]], sbox[word[15:8]], sbox[word[7:0]]};
  endfunction

  function automatic logic [127:0] aes256(input logic [255:0] key, input logic [127:0] block);
    logic [31:0] schedule [60];
    logic [7:0]  rcon;
    logic [7:0]  state [16];
    logic [7:0]  shifted [16];
    logic [127:0] round_key;
    rcon = 8'h01;
    for (int i = 0; i < 8; i++) begin
      schedule[i] = key[255 - 32 * i -: 32];
    end
    for (int i = 8; i < 60; i++) begin
      logic [31:0] temp;
      temp = schedule[i - 1];
      if (i % 8 == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
        rcon = xtime(rcon);
      end else if (i % 8 == 4) begin
        temp = sub_word(temp);
      end
      schedule[i] = schedule[i - 8] ^ temp;
    end
    for (int i = 0; i < 16; i++) begin
      state[i] = block[127 - 8 * i -: 8];
    end
    for (int round = 0; round < 15; round++) begin
      if (round > 0) begin
        for (int i = 0; i < 16; i++) begin
          state[i] = sbox[state[i]];
        end
        for (int c = 0; c < 4; c++) begin
          for (int r = 0; r < 4; r++) begin
            shifted[r + 4 * c] = state[r + 4 * ((c + r) % 4)];
          end
        end
        state = shifted;
        if (round < 14) begin
          for (int c = 0; c < 4; c++) begin
            logic [7:0] a0, a1, a2, a3;
            a0 = state[4 * c];
            a1 = state[4 * c + 1];
            a2 = state[4 * c + 2];
            a3 = state[4 * c + 3];
            state[4 * c] = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
            state[4 * c + 1] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
            state[4 * c + 2] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
            state[4 * c + 3] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
          end
        end
      end
      round_key = {schedule[4 * round], schedule[4 * round + 1], schedule[4 * round + 2], schedule[4 * round + 3]};
      for (int i = 0; i < 16; i++) begin
        state[i] = state[i] ^ round_key[127 - 8 * i -: 8];
      end
    end
    for (int i = 0; i < 16; i++) begin
      aes256[127 - 8 * i -: 8] = state[i];
    end
  endfunction

  // REFERENCE: GHASH
  // Bit 127 of a block is the coefficient of x^0, as in the GCM specification.
  function automatic logic [127:0] gf_multiply(input logic [127:0] x, input logic [127:0] y);
    logic [127:0] product;
    logic [127:0] power;
    product = '0;
    power = y;
    for (int i = 127; i >= 0; i--) begin
      if (x[i]) begin
        product = product ^ power;
      end
      if (power[0]) begin
        power = (power >> 1) ^ {8'he1, 120'd0};
      end else begin
        power = power >> 1;
      end
    end
    return product;
  endfunction

  function automatic logic [127:0] ghash(input logic [127:0] h, input logic [127:0] blocks [$]);
    logic [127:0] value;
    value = '0;
    foreach (blocks[i]) begin
      value = gf_multiply(value ^ blocks[i], h);
    end
    return value;
  endfunction

  // GHASH of whole blocks with header blocks of additional data, length block included
  function automatic logic [127:0] epoch_ghash(input logic [127:0] h, input int header_blocks,
                                               input logic [127:0] blocks [$]);
    logic [127:0] all [$];
    all = blocks;
    all.push_back({64'(128 * header_blocks), 64'(128 * (blocks.size() - header_blocks))});
    return ghash(h, all);
  endfunction

  // CHECK OF THE REFERENCE
  // The GCM specification's AES-256 test cases 13 to 18, as typed into the project's cases.
  logic [127:0] cases [256];

  task automatic check_reference();
    int at;
    int checked;
    at = 0;
    checked = 0;
    $readmemh("tests/cases/gcm_aes256.txt", cases);
    while (cases[at] != '0) begin
      int iv_bytes;
      int aad_bytes;
      int text_bytes;
      logic [255:0] key;
      logic [127:0] h;
      logic [127:0] j0;
      logic [127:0] counter;
      logic [127:0] iv_blocks [$];
      logic [127:0] aad_blocks [$];
      logic [127:0] text_blocks [$];
      logic [127:0] cipher_blocks [$];
      logic [127:0] hashed [$];
      logic [127:0] tag;
      iv_bytes = int'(cases[at][95:64]);
      aad_bytes = int'(cases[at][63:32]);
      text_bytes = int'(cases[at][31:0]);
      key = {cases[at + 1], cases[at + 2]};
      at += 3;
      for (int i = 0; i < (iv_bytes + 15) / 16; i++) iv_blocks.push_back(cases[at++]);
      for (int i = 0; i < (aad_bytes + 15) / 16; i++) aad_blocks.push_back(cases[at++]);
      for (int i = 0; i < (text_bytes + 15) / 16; i++) text_blocks.push_back(cases[at++]);
      for (int i = 0; i < (text_bytes + 15) / 16; i++) cipher_blocks.push_back(cases[at++]);
      tag = cases[at++];
      h = aes256(key, '0);
      if (iv_bytes == 12) begin
        j0 = {iv_blocks[0][127:32], 32'd1};
      end else begin
        logic [127:0] iv_hashed [$];
        iv_hashed = iv_blocks;
        iv_hashed.push_back({64'd0, 64'(8 * iv_bytes)});
        j0 = ghash(h, iv_hashed);
      end
      counter = j0;
      foreach (text_blocks[i]) begin
        logic [127:0] keystream;
        logic [127:0] mask;
        counter[31:0] = counter[31:0] + 32'd1;
        keystream = aes256(key, counter);
        mask = '1;
        if (i == text_blocks.size() - 1 && text_bytes % 16 != 0) begin
          mask = ~(128'(-1) >> (8 * (text_bytes % 16)));
        end
        if (((text_blocks[i] ^ keystream) & mask) != cipher_blocks[i]) begin
          fail($sformatf("reference AES: ciphertext block %0d of case %0d", i, cases[at - 1][127:96]));
        end
      end
      hashed = aad_blocks;
      foreach (cipher_blocks[i]) hashed.push_back(cipher_blocks[i]);
      hashed.push_back({64'(8 * aad_bytes), 64'(8 * text_bytes)});
      if ((ghash(h, hashed) ^ aes256(key, j0)) != tag) begin
        fail("reference GHASH: tag of a GCM test case");
      end
      checked++;
    end
    if (checked != 6) begin
      fail($sformatf("read %0d GCM test cases, expected 6", checked));
    end
  endtask

  // CONTEXTS OF THE MODEL
  logic [255:0] context_key [64];
  logic [95:0]  context_iv [64];
  logic [127:0] context_h [64];
  int           active_of [9];        // -1 for none
  int           pending_of [9];
  logic         force_armed = 1'b0;
  logic [63:0]  invocation [9];
  int           epochs_ahead = 0;     // cache-mem epochs issued and not yet queued for folding

  // HASH SUBKEY REQUESTS
  // Answers AES(K, 0) some cycles after the request, or a wrong H under +bad_h.
  // With slow_h the answer is as late as the slice gives it: the scheduler takes a request that has
  // waited 32 cycles ahead of both streams, and the block returns 32 cycles after it is taken.
  bit bad_h = 1'b0;
  bit slow_h = 1'b0;
  int hreq_waited = 0;

  initial begin
    forever begin
      @(negedge clk);
      hresp_valid = 1'b0;
      if (slow_h) begin
        hreq_ready = hreq_valid && hreq_waited >= 32;
        hreq_waited = hreq_valid ? hreq_waited + 1 : 0;
      end else begin
        hreq_ready = $urandom_range(3) != 0;
      end
      if (hreq_valid && hreq_ready) begin
        logic [255:0] key;
        key = hreq_key;
        @(negedge clk);
        hreq_ready = 1'b0;
        hreq_waited = 0;
        repeat (slow_h ? 31 : 18 + $urandom_range(6)) @(negedge clk);
        hresp_valid = 1'b1;
        hresp_data = aes256(key, '0) ^ (bad_h ? 128'd1 : 128'd0);
      end
    end
  end

  // KEY LOAD AND ARM
  task automatic load_context(input int ctx, input logic [255:0] key, input logic [95:0] iv,
                              input logic [1:0] expected);
    int start;
    @(negedge clk);
    while (!load_ready) @(negedge clk);
    load_valid = 1'b1;
    load_ctx = 6'(ctx);
    load_key = key;
    load_iv = iv;
    start = cycle;
    @(negedge clk);
    load_valid = 1'b0;
    load_key = ~key;
    while (!load_done) @(negedge clk);
    if (load_result != expected) begin
      fail($sformatf("load of context %0d gave result %0d, expected %0d", ctx, load_result, expected));
    end
    if (cycle - start > 200) begin
      fail($sformatf("load of context %0d took %0d cycles", ctx, cycle - start));
    end
    if (expected == 2'd0) begin
      context_key[ctx] = key;
      context_iv[ctx] = iv;
      context_h[ctx] = aes256(key, '0);
    end
  endtask

  task automatic arm(input int stream, input int ctx, input bit force_switch, input bit expect_refused);
    int start;
    @(negedge clk);
    arm_valid = 1'b1;
    arm_stream = 4'(stream);
    arm_ctx = 6'(ctx);
    arm_force = force_switch;
    start = cycle;
    @(negedge clk);
    arm_valid = 1'b0;
    while (!arm_done) @(negedge clk);
    if (cycle - start > 4) begin
      fail("arm answered late");
    end
    if (arm_refused != expect_refused) begin
      fail($sformatf("arm of context %0d on stream %0d: refused %0b, expected %0b", ctx, stream,
                     arm_refused, expect_refused));
    end
    if (!expect_refused) begin
      if (active_of[stream] < 0) begin
        active_of[stream] = ctx;
        invocation[stream] = context_iv[ctx][63:0];
      end else begin
        pending_of[stream] = ctx;
        force_armed = force_armed || (stream == 0 && force_switch);
      end
    end
    @(negedge clk);
    if (stream > 8) begin
      return;
    end
    if (stream_active[stream] != (active_of[stream] >= 0)) begin
      fail($sformatf("stream %0d active flag", stream));
    end
    if (active_of[stream] >= 0 && stream_active_ctx[6 * stream +: 6] != 6'(active_of[stream])) begin
      fail($sformatf("stream %0d active context", stream));
    end
    if (stream_armed[stream] != (pending_of[stream] >= 0)) begin
      fail($sformatf("stream %0d armed flag", stream));
    end
  endtask

  // CACHE-MEM FOLD DRIVER
  typedef struct {
    logic [127:0] data;
    bit valid;
    bit last;
    bit close;
  } cm_item_t;

  cm_item_t     cm_items [$];
  logic [127:0] cm_expected [$];
  int           cm_gap_percent = 0;
  int           cm_ready_percent = 100;
  int           cm_results = 0;
  int           cm_last_block_cycle = 0;
  int           cm_last_result_cycle = 0;

  // FULL-RATE FOLD DRIVER
  // Takes its blocks from the modelled issue side (see FULL-RATE ISSUE) instead of cm_items.
  typedef struct {
    logic [127:0] data;
    bit last;
    int due;
    int ctx;
  } rate_block_t;

  bit          rate_mode = 1'b0;
  bit          rate_hold = 1'b1;      // the cache-mem input rests
  int          rate_percent = 100;    // chance of a block in a cycle where one is due
  int          tag_offset = 1;        // the tag's free slot at most this many cycles after an epoch, 0 for random
  rate_block_t rate_blocks [$];
  int          slots_owed [$];        // block count after which the next cycle must be free
  int          rate_last_cycles [$];  // cycle of each epoch's last block at the pins
  int          blocks_issued = 0;
  int          blocks_folded = 0;
  int          worst_latency = 0;
  int          starved_cycles = 0;    // cycles without a block that were neither a rest nor a tag's slot
  int          change_gaps [$];       // free cycles at each context change
  int          fold_ctx = -1;
  int          fold_cycle = 0;

  // The top leaves one free cycle in each epoch for the tag, after the epoch's last block and before
  // the 16th block of the next. Any cycle without a block counts.
  task automatic rate_drive();
    bit send;
    bit slot_due;
    slot_due = slots_owed.size() > 0 && slots_owed[0] <= blocks_folded;
    send = !rate_hold && !slot_due && rate_blocks.size() > 0 && rate_blocks[0].due <= cycle
           && $urandom_range(99) < rate_percent;
    if (send) begin
      rate_block_t block;
      block = rate_blocks.pop_front();
      cm_fold_valid = 1'b1;
      cm_fold_data = block.data;
      cm_fold_last = block.last;
      blocks_folded++;
      if (fold_ctx >= 0 && block.ctx != fold_ctx) begin
        change_gaps.push_back(cycle - fold_cycle - 1);
      end
      fold_ctx = block.ctx;
      fold_cycle = cycle;
      if (block.last) begin
        slots_owed.push_back(blocks_folded - 1 + (tag_offset > 0 ? tag_offset : $urandom_range(16, 1)));
        rate_last_cycles.push_back(cycle);
      end
    end else begin
      if (slots_owed.size() > 0) begin
        void'(slots_owed.pop_front());
      end
      if (!rate_hold && !slot_due) begin
        starved_cycles++;
      end
    end
  endtask

  always @(negedge clk) begin
    cm_fold_valid = 1'b0;
    cm_fold_last = 1'b0;
    cm_fold_close = 1'b0;
    if (rate_mode) begin
      rate_drive();
    end else if (cm_items.size() > 0 && $urandom_range(99) >= cm_gap_percent) begin
      cm_item_t item;
      item = cm_items.pop_front();
      cm_fold_valid = item.valid;
      cm_fold_data = item.valid ? item.data : 128'(0);
      cm_fold_last = item.last;
      cm_fold_close = item.close;
      if (item.valid) begin
        cm_last_block_cycle = cycle;
      end
    end
    cm_ghash_ready = $urandom_range(99) < cm_ready_percent;
  end

  always @(posedge clk) begin
    if (rst_n && cm_ghash_valid && cm_ghash_ready) begin
      if (cm_expected.size() == 0) begin
        fail("cache-mem GHASH without an epoch");
      end else begin
        logic [127:0] expected;
        expected = cm_expected.pop_front();
        if (cm_ghash !== expected) begin
          fail($sformatf("cache-mem GHASH %h, expected %h", cm_ghash, expected));
        end
      end
      cm_results++;
      cm_last_result_cycle = cycle;
      if (rate_mode && rate_last_cycles.size() > 0) begin
        int latency;
        latency = cycle - rate_last_cycles.pop_front();
        worst_latency = latency > worst_latency ? latency : worst_latency;
      end
    end
  end

  // IO FOLD DRIVER
  typedef struct {
    logic [127:0] data;
    bit first;
    bit last;
    logic [5:0] ctx;
    logic [4:0] length;
  } io_item_t;

  io_item_t     io_items [$];
  logic [127:0] io_expected [$];
  int           io_results = 0;
  int           conflicts = 0;

  always @(posedge clk) begin
    if (rst_n && io_fold_valid && io_fold_ready) begin
      void'(io_items.pop_front());
    end
    if (rst_n && io_ghash_valid && io_ghash_ready) begin
      if (io_expected.size() == 0) begin
        fail("io GHASH without a TLP");
      end else begin
        logic [127:0] expected;
        expected = io_expected.pop_front();
        if (io_ghash !== expected) begin
          fail($sformatf("io GHASH %h, expected %h", io_ghash, expected));
        end
      end
      io_results++;
    end
    if (rst_n && fold_conflict) begin
      conflicts++;
    end
  end

  always @(negedge clk) begin
    if (io_items.size() > 0 && (io_fold_valid || $urandom_range(9) != 0)) begin
      io_fold_valid = 1'b1;
      io_fold_data = io_items[0].data;
      io_fold_first = io_items[0].first;
      io_fold_last = io_items[0].last;
      io_fold_ctx = io_items[0].ctx;
      io_fold_len = io_items[0].length;
    end else begin
      io_fold_valid = 1'b0;
    end
    io_ghash_ready = $urandom_range(9) != 0;
  end

  // CACHE-MEM ISSUE AND FOLD
  // Samples the epoch at the issue port and ends it, as the top does after its last block.
  task automatic cm_issue(output logic [127:0] h);
    int ctx;
    @(negedge clk);
    while (!cm_iss_valid) @(negedge clk);
    ctx = active_of[0];
    if (cm_iss_key != context_key[ctx] || cm_iss_iv != {context_iv[ctx][95:64], invocation[0]}) begin
      fail($sformatf("cache-mem issue context: key or IV %h not of context %0d", cm_iss_iv, ctx));
    end
    h = context_h[ctx];
    cm_iss_epoch_done = 1'b1;
    @(negedge clk);
    cm_iss_epoch_done = 1'b0;
    if (pending_of[0] >= 0 && !force_armed) begin
      active_of[0] = pending_of[0];
      pending_of[0] = -1;
      invocation[0] = context_iv[active_of[0]][63:0];
    end else begin
      invocation[0] = invocation[0] + 64'd1;
    end
    epochs_ahead++;
  endtask

  // Queues an epoch of blocks; closed early with a close alone when closed_after < blocks.
  task automatic cm_fold_epoch(input logic [127:0] h, input int blocks, input int closed_after);
    logic [127:0] data [$];
    for (int i = 0; i < blocks && i < closed_after; i++) begin
      cm_item_t item;
      item.data = {$urandom, $urandom, $urandom, $urandom};
      item.valid = 1'b1;
      item.last = i == blocks - 1;
      item.close = 1'b0;
      data.push_back(item.data);
      cm_items.push_back(item);
    end
    if (closed_after < blocks) begin
      cm_item_t item;
      item.data = '0;
      item.valid = 1'b0;
      item.last = 1'b0;
      item.close = 1'b1;
      cm_items.push_back(item);
    end
    if (data.size() > 0) begin
      cm_expected.push_back(epoch_ghash(h, 0, data));
    end
    // the tag's output slot, which the top keeps free once an epoch
    begin
      cm_item_t idle;
      idle.data = '0;
      idle.valid = 1'b0;
      idle.last = 1'b0;
      idle.close = 1'b0;
      cm_items.push_back(idle);
    end
    epochs_ahead--;
  endtask

  task automatic cm_epoch(input int blocks);
    logic [127:0] h;
    cm_issue(h);
    cm_fold_epoch(h, blocks, blocks);
  endtask

  task automatic wait_cm_idle();
    int start;
    start = cycle;
    while ((cm_items.size() > 0 || cm_expected.size() > 0) && cycle - start < 5000) @(negedge clk);
    if (cycle - start >= 5000) begin
      fail("cache-mem results missing");
    end
  endtask

  // IO ISSUE AND FOLD
  task automatic io_tlp(input int sid, input int length);
    int stream;
    stream = sid + 1;
    @(negedge clk);
    io_iss_req = 1'b1;
    io_iss_sid = 3'(sid);
    @(negedge clk);
    while (!io_iss_valid && !io_iss_drop) @(negedge clk);
    if (io_iss_drop) begin
      io_iss_req = 1'b0;
      if (active_of[stream] >= 0 || pending_of[stream] >= 0) begin
        fail($sformatf("io sub-stream %0d dropped with a context", sid));
      end
      return;
    end
    if (pending_of[stream] >= 0) begin
      active_of[stream] = pending_of[stream];
      pending_of[stream] = -1;
      invocation[stream] = context_iv[active_of[stream]][63:0];
    end
    if (active_of[stream] < 0) begin
      fail($sformatf("io sub-stream %0d answered without a context", sid));
      io_iss_req = 1'b0;
      return;
    end
    begin
      int ctx;
      logic [127:0] data [$];
      ctx = active_of[stream];
      if (io_iss_key != context_key[ctx] || io_iss_iv != {context_iv[ctx][95:64], invocation[stream]}
          || io_iss_ctx != 6'(ctx)) begin
        fail($sformatf("io issue context of sub-stream %0d: IV %h ctx %0d", sid, io_iss_iv, io_iss_ctx));
      end
      repeat ($urandom_range(length + 1)) @(negedge clk);
      io_iss_tlp_done = 1'b1;
      @(negedge clk);
      io_iss_tlp_done = 1'b0;
      io_iss_req = 1'b0;
      invocation[stream] = invocation[stream] + 64'd1;
      for (int i = 0; i <= length; i++) begin
        io_item_t item;
        item.data = {$urandom, $urandom, $urandom, $urandom};
        item.first = i == 0;
        item.last = i == length;
        item.ctx = 6'(ctx);
        item.length = 5'(length);
        data.push_back(item.data);
        io_items.push_back(item);
      end
      io_expected.push_back(epoch_ghash(context_h[ctx], 1, data));
    end
  endtask

  task automatic wait_io_idle();
    int start;
    start = cycle;
    while ((io_items.size() > 0 || io_expected.size() > 0) && cycle - start < 5000) @(negedge clk);
    if (cycle - start >= 5000) begin
      fail("io results missing");
    end
  endtask

  // TESTS
  task automatic test_gcm_cases();
    // test cases 14 and 15 have a 96-bit IV and no additional data: one cache-mem epoch each
    int at;
    int number;
    at = 0;
    number = 0;
    while (cases[at] != '0) begin
      int iv_bytes;
      int aad_bytes;
      int text_bytes;
      int words;
      iv_bytes = int'(cases[at][95:64]);
      aad_bytes = int'(cases[at][63:32]);
      text_bytes = int'(cases[at][31:0]);
      words = (iv_bytes + 15) / 16 + (aad_bytes + 15) / 16 + 2 * ((text_bytes + 15) / 16);
      if (iv_bytes == 12 && aad_bytes == 0 && text_bytes > 0 && text_bytes % 16 == 0) begin
        logic [255:0] key;
        logic [127:0] iv_block;
        logic [127:0] tag;
        logic [127:0] h;
        int ctx;
        ctx = 40 + number;
        key = {cases[at + 1], cases[at + 2]};
        iv_block = cases[at + 3];
        tag = cases[at + 3 + words];
        load_context(ctx, key, iv_block[127:32], 2'd0);
        arm(0, ctx, 1'b0, 1'b0);
        if (active_of[0] != ctx) begin
          cm_epoch(5);
        end
        cm_issue(h);
        for (int i = 0; i < text_bytes / 16; i++) begin
          cm_item_t item;
          item.data = cases[at + 4 + text_bytes / 16 + i];
          item.valid = 1'b1;
          item.last = i == text_bytes / 16 - 1;
          item.close = 1'b0;
          cm_items.push_back(item);
        end
        // the specification's GHASH is the tag less the encrypted J0
        cm_expected.push_back(tag ^ aes256(key, {iv_block[127:32], 32'd1}));
        epochs_ahead--;
        wait_cm_idle();
        number++;
      end
      at += 4 + words;
    end
    if (number != 2) begin
      fail("GCM test cases 14 and 15 not found");
    end
  endtask

  // An arm while epochs are issued ahead: the fold side must change H at the armed epoch.
  task automatic test_rekey(input int next_ctx);
    logic [127:0] h [4];
    int lengths [4];
    $display("cycle %0d: rekey to context %0d", cycle, next_ctx);
    for (int e = 0; e < 4; e++) begin
      lengths[e] = 1 + $urandom_range(30);
    end
    cm_issue(h[0]);
    cm_issue(h[1]);
    arm(0, next_ctx, 1'b0, 1'b0);
    cm_issue(h[2]);
    cm_issue(h[3]);
    if (h[3] != context_h[next_ctx]) begin
      fail("rekey did not take effect at the next epoch");
    end
    for (int e = 0; e < 4; e++) begin
      cm_fold_epoch(h[e], lengths[e], lengths[e]);
    end
    wait_cm_idle();
  endtask

  // A forced rekey closes the open epoch after closed_after of its blocks.
  task automatic test_force(input int next_ctx, input int closed_after, input bit send_close,
                            input int switch_delay);
    logic [127:0] h [3];
    $display("cycle %0d: forced rekey to context %0d", cycle, next_ctx);
    cm_issue(h[0]);
    cm_issue(h[1]);
    cm_issue(h[2]);
    cm_fold_epoch(h[0], 20, 20);
    arm(0, next_ctx, 1'b1, 1'b0);
    if (!cm_force_req) begin
      fail("forced arm did not raise cm_force_req");
    end
    if (send_close) begin
      cm_fold_epoch(h[1], 20, closed_after);
    end else begin
      epochs_ahead--;
    end
    // drain, then switch while the close may still be queued in the partition
    while (cm_items.size() > 1) @(negedge clk);
    repeat (switch_delay) @(negedge clk);
    cm_force_switch = 1'b1;
    @(negedge clk);
    cm_force_switch = 1'b0;
    active_of[0] = pending_of[0];
    pending_of[0] = -1;
    force_armed = 1'b0;
    invocation[0] = context_iv[active_of[0]][63:0];
    epochs_ahead = 0;
    if (cm_force_req) begin
      fail("cm_force_req stayed high after the switch");
    end
    for (int e = 0; e < 3; e++) begin
      cm_epoch(1 + $urandom_range(40));
    end
    wait_cm_idle();
  endtask

  // Cache-mem alone, blocks in every cycle but one an epoch: the engine must keep up.
  task automatic test_cm_rate();
    logic [127:0] h;
    int start;
    int blocks;
    $display("cycle %0d: cache-mem rate", cycle);
    cm_gap_percent = 0;
    blocks = 0;
    start = cycle;
    for (int e = 0; e < 8; e++) begin
      cm_issue(h);
      cm_fold_epoch(h, 128, 128);
      blocks += 129;
      while (cm_items.size() > 64) @(negedge clk);
    end
    wait_cm_idle();
    $display("cache-mem rate: %0d blocks and tag slots in %0d cycles, last GHASH %0d cycles after the last block",
             blocks, cycle - start, cm_last_result_cycle - cm_last_block_cycle);
    if (cm_last_result_cycle - cm_last_block_cycle > 8) begin
      fail("cache-mem fold fell behind one block per cycle");
    end
  endtask

  task automatic cm_traffic(input int epochs);
    for (int e = 0; e < epochs; e++) begin
      logic [127:0] h;
      cm_issue(h);
      cm_fold_epoch(h, 16 + $urandom_range(32), 999);
      while (cm_items.size() > 80) @(negedge clk);
    end
  endtask

  task automatic io_traffic(input int tlps);
    for (int t = 0; t < tlps; t++) begin
      io_tlp($urandom_range(7), $urandom_range(16));
      while (io_items.size() > 40) @(negedge clk);
    end
  endtask

  // io beside cache-mem, started by an event for the same reason as the issue side below
  event io_traffic_go;
  bit   io_traffic_done = 1'b0;

  initial begin
    @(io_traffic_go);
    io_traffic(80);
    io_traffic_done = 1'b1;
  end

  // FULL-RATE ISSUE
  // The top's side of the cache-mem issue: J0 and then one data block per cycle, no block in the cycle
  // of cm_iss_epoch_done, at most 48 data blocks ahead of the fold (the keystream window), and no block
  // at the fold pins earlier than 32 cycles after its issue (the lane's 30 cycles and the egress).
  int issue_lengths [2] = '{16, 16};
  bit issue_stop = 1'b0;
  event rate_go;
  bit issue_running = 1'b0;
  int epochs_issued = 0;

  task automatic rate_issue();
    issue_running = 1'b1;
    @(negedge clk);
    while (!issue_stop) begin
      int ctx;
      int length;
      logic [127:0] data [$];
      while (!cm_iss_valid) @(negedge clk);
      ctx = active_of[0];
      if (cm_iss_key != context_key[ctx] || cm_iss_iv != {context_iv[ctx][95:64], invocation[0]}) begin
        fail($sformatf("cache-mem issue context: key or IV %h not of context %0d", cm_iss_iv, ctx));
      end
      length = $urandom_range(issue_lengths[1], issue_lengths[0]);
      for (int j = 1; j <= length; j++) begin
        rate_block_t block;
        @(negedge clk);
        while (blocks_issued - blocks_folded >= 48) @(negedge clk);
        block.data = {$urandom, $urandom, $urandom, $urandom};
        block.last = j == length;
        block.due = cycle + 32;
        block.ctx = ctx;
        data.push_back(block.data);
        rate_blocks.push_back(block);
        blocks_issued++;
      end
      @(negedge clk);
      cm_iss_epoch_done = 1'b1;
      cm_expected.push_back(epoch_ghash(context_h[ctx], 0, data));
      @(negedge clk);
      cm_iss_epoch_done = 1'b0;
      if (pending_of[0] >= 0) begin
        active_of[0] = pending_of[0];
        pending_of[0] = -1;
        invocation[0] = context_iv[active_of[0]][63:0];
      end else begin
        invocation[0] = invocation[0] + 64'd1;
      end
      epochs_issued++;
    end
    issue_running = 1'b0;
  endtask

  // An arm just after an epoch boundary of the issue side is answered long before the next one, so
  // the epoch at which it activates is known.
  task automatic arm_at_boundary(input int ctx);
    int seen;
    seen = epochs_issued;
    while (epochs_issued == seen) @(negedge clk);
    arm(0, ctx, 1'b0, 1'b0);
  endtask

  task automatic rate_start(input int ctx);
    int busy;
    slow_h = 1'b1;
    load_timed(ctx, 1000, busy);
    if (busy < 0) begin
      fail($sformatf("load of context %0d not done before the traffic", ctx));
    end
    arm(0, ctx, 1'b0, 1'b0);
    rate_mode = 1'b1;
    -> rate_go;
  endtask

  // The issue side runs as a process of its own, started by an event, because the simulator's
  // coverage build does not compile a fork in this bench.
  initial begin
    @(rate_go);
    rate_issue();
  end

  // Stops the issue side at its next epoch boundary and waits for every result.
  task automatic rate_finish();
    int start;
    issue_stop = 1'b1;
    rate_hold = 1'b0;
    start = cycle;
    while ((issue_running || rate_blocks.size() > 0 || cm_expected.size() > 0) && cycle - start < 3000) begin
      @(negedge clk);
    end
    if (issue_running) begin
      fail("cache-mem issue stopped: no next epoch presented");
    end else if (rate_blocks.size() > 0 || cm_expected.size() > 0) begin
      fail($sformatf("cache-mem stream hung: %0d results missing 3000 cycles after the issue stopped",
                     cm_expected.size()));
    end
    $display("cache-mem epochs issued: %0d, results checked: %0d, worst GHASH %0d cycles after its epoch's last block",
             epochs_issued, cm_results, worst_latency);
    // a later result could not leave as a tag before the next epoch's 16th block
    if (worst_latency > 16) begin
      fail("cache-mem GHASH later than 16 cycles after its epoch's last block");
    end
  endtask

  // KEY LOAD AGAINST THE BUSY LIMIT
  // KEY_STATUS.BUSY rises with the register file's load_valid, an edge before the partition samples
  // it, and falls at the edge that samples load_done. busy is the cycles for which it is high, or -1
  // when the load has not ended within limit cycles.
  task automatic load_timed(input int ctx, input int limit, output int busy);
    logic [255:0] key;
    logic [95:0] iv;
    int start;
    key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    iv = {$urandom, $urandom, $urandom};
    @(negedge clk);
    while (!load_ready) @(negedge clk);
    load_valid = 1'b1;
    load_ctx = 6'(ctx);
    load_key = key;
    load_iv = iv;
    start = cycle;
    @(negedge clk);
    load_valid = 1'b0;
    load_key = ~key;
    while (!load_done && cycle - start < limit) @(negedge clk);
    if (!load_done) begin
      busy = -1;
      return;
    end
    busy = cycle - start + 1;
    if (load_result != 2'd0) begin
      fail($sformatf("load of context %0d gave result %0d", ctx, load_result));
    end
    if (busy > 200) begin
      fail($sformatf("load of context %0d kept KEY_STATUS.BUSY high for %0d cycles", ctx, busy));
    end
    context_key[ctx] = key;
    context_iv[ctx] = iv;
    context_h[ctx] = aes256(key, '0);
  endtask

  // FOLD ACROSS CONTEXT CHANGES
  // Epochs of 16 under one context, a rest in which the next context is loaded and armed, then a
  // block in every cycle across the change. With gap 1 the tag's free cycle falls at the change; with
  // gap 0 it comes 2 to 16 cycles after the last block of each epoch.
  task automatic test_fold_change(input int gap);
    $display("cycle %0d: fold across context changes, gap %0d", cycle, gap);
    rate_start(12);
    for (int change = 0; change < 15; change++) begin
      int busy;
      rate_hold = 1'b1;
      repeat (60) @(negedge clk);
      load_timed(13 + change, 1000, busy);
      if (busy < 0) begin
        fail($sformatf("load of context %0d not done at rest", 13 + change));
        break;
      end
      arm(0, 13 + change, 1'b0, 1'b0);
      tag_offset = gap == 0 ? 2 + change : 1;
      rate_hold = 1'b0;
      repeat (160) @(negedge clk);
    end
    rate_finish();
    $display("context changes at the fold pins: %0d, gaps %p", change_gaps.size(), change_gaps);
    if (change_gaps.size() != 15) begin
      fail("context changes at the fold pins: 15 expected");
    end
    foreach (change_gaps[i]) begin
      if (change_gaps[i] != gap) begin
        fail($sformatf("context change %0d met a gap of %0d cycles at the fold pins", i, change_gaps[i]));
      end
    end
  endtask

  // Blocks in 70% of cycles, epochs of 16 to 64, a fresh context loaded and armed every few hundred cycles
  task automatic test_fold_random();
    $display("cycle %0d: fold at random rate across context changes", cycle);
    rate_percent = 70;
    tag_offset = 0;
    issue_lengths = '{16, 64};
    rate_start(12);
    rate_hold = 1'b0;
    for (int ctx = 13; ctx < 64; ctx++) begin
      int busy;
      repeat ($urandom_range(500, 200)) @(negedge clk);
      load_timed(ctx, 1000, busy);
      if (busy < 0) begin
        fail($sformatf("load of context %0d not done 1000 cycles after the command", ctx));
        break;
      end
      arm_at_boundary(ctx);
    end
    rate_finish();
    $display("context changes at the fold pins: %0d", change_gaps.size());
    if (change_gaps.size() < 40) begin
      fail("fewer than 40 context changes at the fold pins");
    end
  endtask

  // KEY LOADS DURING FULL-RATE CACHE-MEM
  // A block in every cycle but the tag's, in epochs of 100 to 128, while fresh contexts are loaded one
  // after another. Software needs two APB writes after BUSY falls (a key word and KEY_CMD, about 6 APB
  // cycles each), so the loads start 160 cycles apart. Five fit into the stretch at full rate that
  // the issue side's window gives.
  task automatic test_load_full_rate();
    $display("cycle %0d: key loads during full-rate cache-mem", cycle);
    tag_offset = 0;
    issue_lengths = '{100, 128};
    rate_start(12);
    rate_hold = 1'b1;
    repeat (60) @(negedge clk);
    rate_hold = 1'b0;
    for (int ctx = 13; ctx < 18; ctx++) begin
      int busy;
      int starved;
      repeat (160) @(negedge clk);
      starved = starved_cycles;
      load_timed(ctx, 1000, busy);
      starved = starved_cycles - starved;
      $display("cycle %0d: load of context %0d, BUSY %0d cycles (-1: over 1000), %0d cycles without a block but the tags'",
               cycle, ctx, busy, starved);
      // a load that ends in time while the stream had a gap was not tested at full rate
      if (starved > 0 && busy >= 0 && busy <= 200) begin
        fail($sformatf("load of context %0d ended while the issue side had fallen behind", ctx));
      end
      if (busy < 0) begin
        int start;
        fail($sformatf("load of context %0d not done 1000 cycles after the command", ctx));
        rate_hold = 1'b1;
        start = cycle;
        while (!load_done && cycle - start < 1000) @(negedge clk);
        if (load_done) begin
          $display("cycle %0d: the load ended with the cache-mem input at rest", cycle);
        end else begin
          $display("cycle %0d: the load did not end with the cache-mem input at rest either", cycle);
        end
        break;
      end
    end
    rate_finish();
  endtask

  // Every context is loaded, made active on io sub-stream 0, retired by the next one, loaded again and
  // armed again on sub-stream 1, where each arm replaces the pending one. A refused arm between the
  // load and the arm updates the contexts' flags once more, so a context whose use is not cleared by
  // its load is then refused. Last, arms during a load: the context being loaded is
  // refused and the others are taken.
  task automatic test_retire_reload();
    for (int c = 0; c < 64; c++) begin
      load_context(c, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom},
                   {$urandom, $urandom, $urandom}, 2'd0);
    end
    arm(1, 0, 1'b0, 1'b0);
    for (int c = 1; c < 64; c++) begin
      arm(1, c, 1'b0, 1'b0);
      io_tlp(0, 1);
      wait_io_idle();
      load_context(c - 1, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom},
                   {$urandom, $urandom, $urandom}, 2'd0);
      arm(3, c, 1'b0, 1'b1);
      arm(2, c - 1, 1'b0, 1'b0);
    end
    for (int c = 16; c < 24; c++) begin
      logic [255:0] key;
      key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      @(negedge clk);
      while (!load_ready) @(negedge clk);
      load_valid = 1'b1;
      load_ctx = 6'(c);
      load_key = key;
      load_iv = {$urandom, $urandom, $urandom};
      @(negedge clk);
      load_valid = 1'b0;
      arm(2, c, 1'b0, 1'b1);
      arm(2, c ^ 8, 1'b0, 1'b0);
      while (!load_done) @(negedge clk);
      if (load_result != 2'd0) begin
        fail($sformatf("load of context %0d during arms gave result %0d", c, load_result));
      end
      context_key[c] = key;
      context_iv[c] = load_iv;
      context_h[c] = aes256(key, '0);
    end
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    string test;
    for (int s = 0; s < 9; s++) begin
      active_of[s] = -1;
      pending_of[s] = -1;
    end
    bad_h = $test$plusargs("bad_h");
    stepping_b = $test$plusargs("stepping_b");
    build_sbox();
    check_reference();

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // A test named by +test runs alone. The sequence below is not put in an else branch, because the
    // simulator compiles a flat sequence in parts and a nested one as a single, slow-to-build function.
    if ($value$plusargs("test=%s", test)) begin
      if (test == "fold_change_gap0" || test == "fold_change_gap1") begin
        test_fold_change(test == "fold_change_gap1");
      end else if (test == "fold_change_random") begin
        test_fold_random();
      end else if (test == "load_full_rate") begin
        test_load_full_rate();
      end else if (test == "retire_reload") begin
        test_retire_reload();
      end else begin
        fail($sformatf("no test named %s", test));
      end
      finish_bench();
    end

    // loads and their refusals
    for (int c = 0; c < 12; c++) begin
      load_context(c, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom},
                   {$urandom, $urandom, $urandom}, 2'd0);
    end
    load_context(3, context_key[3], 96'd7, 2'd1);
    arm(0, 20, 1'b0, 1'b1);
    arm(0, 0, 1'b0, 1'b0);
    load_context(0, ~context_key[0], 96'd1, 2'd2);
    arm(1, 0, 1'b0, 1'b1);
    arm(9, 1, 1'b0, 1'b1);

    // GCM specification test cases through a cache-mem epoch
    test_gcm_cases();

    // cache-mem epochs of many lengths, then a rekey with epochs issued ahead
    for (int e = 0; e < 6; e++) begin
      cm_epoch(1 + $urandom_range(60));
    end
    wait_cm_idle();
    arm(0, 0, 1'b0, 1'b1);
    test_rekey(1);

    // io sub-streams: immediate arms, a drop, switches between sub-streams
    arm(1, 2, 1'b0, 1'b0);
    arm(2, 3, 1'b0, 1'b0);
    arm(4, 4, 1'b0, 1'b0);
    io_tlp(0, 3);
    io_tlp(1, 0);
    io_tlp(0, 16);
    io_tlp(5, 2);
    io_tlp(3, 1);
    io_tlp(1, 5);
    arm(2, 5, 1'b0, 1'b0);
    io_tlp(0, 4);
    io_tlp(1, 2);
    wait_io_idle();

    // both streams back to back with random gaps
    // the top takes each result before the end of the next epoch, which holds 16 blocks or more
    cm_gap_percent = 20;
    cm_ready_percent = 80;
    -> io_traffic_go;
    cm_traffic(40);
    wait (io_traffic_done);
    wait_cm_idle();
    wait_io_idle();
    cm_ready_percent = 100;
    $display("io fold conflicts: %0d cycles", conflicts);
    if (stepping_b && conflicts != 0) begin
      fail("an io fold waited for the engine");
    end
    if (!stepping_b && conflicts == 0) begin
      fail("no io fold met cache-mem on the engine");
    end

    // forced rekeys: with a close after some blocks, after none, and without a close
    test_force(6, 7, 1'b1, 0);
    test_force(7, 0, 1'b1, 1);
    test_force(8, 0, 1'b0, 0);
    test_force(9, 1, 1'b1, 1);
    test_force(10, 19, 1'b1, 2);
    test_force(11, 4, 1'b1, 3);

    // a retired context loaded again must fold with its new H
    io_tlp(2, 2);
    load_context(3, ~context_key[3], 96'h123, 2'd0);
    load_context(3, context_key[3], 96'h123, 2'd1);
    arm(3, 3, 1'b0, 1'b0);
    io_tlp(2, 6);
    io_tlp(1, 1);
    wait_io_idle();
    arm(5, 3, 1'b0, 1'b1);

    // rate of cache-mem alone
    test_cm_rate();

    // a core reset unloads every context
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int s = 0; s < 9; s++) begin
      active_of[s] = -1;
      pending_of[s] = -1;
    end
    @(negedge clk);
    if (stream_active != '0 || cm_iss_valid) begin
      fail("streams active after a core reset");
    end
    arm(0, 1, 1'b0, 1'b1);
    load_context(1, ~context_key[1], 96'd5, 2'd0);
    arm(0, 1, 1'b0, 1'b0);
    cm_epoch(5);
    wait_cm_idle();

    $display("cache-mem epochs checked: %0d, io TLPs checked: %0d", cm_results, io_results);
    finish_bench();
  end

  initial begin
    #(PERIOD_PS * 200000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
