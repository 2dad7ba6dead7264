// Unit testbench of the AES lane against an AES-256 reference written here.

module tb_ide_lane;
  import ide_pkg::*;

  localparam int RANDOM_BLOCKS = 400;
  localparam int PERIOD = 2 * ROUND_UNITS * PASSES;   // one full turn of every slot
  localparam int WINDOW = 16 * PERIOD;

  // FIPS-197, Appendix C.3
  localparam logic [255:0] C3_KEY = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;
  localparam logic [127:0] C3_PLAINTEXT = 128'h00112233445566778899aabbccddeeff;
  localparam logic [127:0] C3_CIPHERTEXT = 128'h8ea2b7ca516745bfeafc49904b496089;

  // REFERENCE MODEL
  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product ^= a;
      end
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  // inverse as x^254, then the affine map
  function automatic logic [7:0] sbox_reference(logic [7:0] x);
    logic [7:0] power;
    logic [7:0] inverse;
    power = x;
    inverse = 8'h01;
    for (int i = 1; i < 8; i++) begin
      power = gf_multiply(power, power);
      inverse = gf_multiply(inverse, power);
    end
    return inverse ^ {inverse[6:0], inverse[7]} ^ {inverse[5:0], inverse[7:6]}
         ^ {inverse[4:0], inverse[7:5]} ^ {inverse[3:0], inverse[7:4]} ^ 8'h63;
  endfunction

  // filled once before the test starts
  logic [7:0] sbox_table [256];

  function automatic logic [31:0] sub_word(logic [31:0] word);
    return {sbox_table[word[31:24]], sbox_table[word[23:16]], sbox_table[word[15:8]], sbox_table[word[7:0]]};
  endfunction

  function automatic logic [7:0] times_two(logic [7:0] x);
    return {x[6:0], 1'b0} ^ (x[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [127:0] aes256_reference(logic [255:0] key, logic [127:0] block);
    logic [31:0]  words [60];
    logic [31:0]  temp;
    logic [7:0]   round_constant;
    logic [7:0]   state [16];
    logic [7:0]   shifted [16];
    logic [7:0]   column [4];
    logic [127:0] result;

    round_constant = 8'h01;
    for (int i = 0; i < 8; i++) begin
      words[i] = key[255 - 32 * i -: 32];
    end
    for (int i = 8; i < 60; i++) begin
      temp = words[i - 1];
      if (i % 8 == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {round_constant, 24'h000000};
        round_constant = times_two(round_constant);
      end else if (i % 8 == 4) begin
        temp = sub_word(temp);
      end
      words[i] = words[i - 8] ^ temp;
    end

    for (int n = 0; n < 16; n++) begin
      state[n] = block[127 - 8 * n -: 8] ^ words[n / 4][31 - 8 * (n % 4) -: 8];
    end
    for (int round = 1; round <= 14; round++) begin
      for (int n = 0; n < 16; n++) begin
        shifted[n] = sbox_table[state[(n % 4) + 4 * ((n / 4 + n % 4) % 4)]];
      end
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) begin
          column[r] = shifted[4 * c + r];
        end
        for (int r = 0; r < 4; r++) begin
          if (round < 14) begin
            state[4 * c + r] = times_two(column[r] ^ column[(r + 1) % 4]) ^ column[(r + 1) % 4]
                             ^ column[(r + 2) % 4] ^ column[(r + 3) % 4];
          end else begin
            state[4 * c + r] = column[r];
          end
          state[4 * c + r] ^= words[4 * round + c][31 - 8 * r -: 8];
        end
      end
    end
    for (int n = 0; n < 16; n++) begin
      result[127 - 8 * n -: 8] = state[n];
    end
    return result;
  endfunction

  // DEVICE UNDER TEST
  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic [1:0]             scan_out;
  logic                   entry_valid = 1'b0;
  logic                   entry_ready;
  logic [255:0]           entry_key = '0;
  logic [127:0]           entry_block = '0;
  logic [LANE_ADDR_W-1:0] entry_addr = '0;
  logic                   entry_write = 1'b0;
  logic [LANE_TAG_W-1:0]  entry_tag = '0;
  logic                   done_valid;
  logic [LANE_ADDR_W-1:0] done_addr;
  logic                   done_write;
  logic [LANE_TAG_W-1:0]  done_tag;
  logic [127:0]           done_data;
  logic                   read_valid = 1'b0;
  logic [LANE_ADDR_W-1:0] read_addr = '0;
  logic                   read_ready;
  logic                   read_data_valid;
  logic [127:0]           read_data;

  always #5 core_clk = ~core_clk;

  ide_lane u_lane (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out),
    .entry_valid     (entry_valid),
    .entry_ready     (entry_ready),
    .entry_key       (entry_key),
    .entry_block     (entry_block),
    .entry_addr      (entry_addr),
    .entry_write     (entry_write),
    .entry_tag       (entry_tag),
    .done_valid      (done_valid),
    .done_addr       (done_addr),
    .done_write      (done_write),
    .done_tag        (done_tag),
    .done_data       (done_data),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .read_ready      (read_ready),
    .read_data_valid (read_data_valid),
    .read_data       (read_data)
  );

  // SCOREBOARD
  typedef struct packed {
    logic [127:0]           data;
    logic [LANE_ADDR_W-1:0] addr;
    logic                   write;
    logic [LANE_TAG_W-1:0]  tag;
    int                     accepted;
  } result_t;

  result_t      expected [$];
  logic [127:0] shadow [1 << LANE_ADDR_W];
  bit           written [1 << LANE_ADDR_W];

  int  errors = 0;
  int  cycle = 0;
  int  offer_percent = 0;          // chance of a new block in a cycle
  int  read_percent = 0;           // chance of a read in a cycle
  int  write_percent = 90;         // chance that a block is stored
  int  offered = 0;
  int  accepts = 0;
  int  results = 0;
  int  reads = 0;
  int  reads_refused = 0;
  int  unwritten_blocks = 0;
  int  latency_last = 0;
  int  directed_read = -1;         // address of the next read, or random
  bit  offer_vector = 1'b0;        // offer the C.3 block next
  bit  reset_sampled = 1'b0;
  bit  read_pending = 1'b0;
  bit  entry_taken = 1'b0;
  bit  read_known = 1'b0;
  logic [127:0] read_expected;

  function automatic logic [255:0] random_key();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [127:0] random_block();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // CYCLE MONITOR AND DRIVER
  // Outputs are checked and inputs driven at the falling edge; a transfer happens at the
  // next rising edge when valid and ready are both high here.
  always @(posedge core_clk) begin
    reset_sampled <= core_rst_n;
  end

  always @(negedge core_clk) begin
    result_t head;

    cycle++;
    if (!reset_sampled) begin
      if (entry_ready !== 1'b0 || read_ready !== 1'b0 || done_valid !== 1'b0 || read_data_valid !== 1'b0) begin
        fail("a ready or valid output is not low in reset");
      end
    end else begin
      if ($isunknown({entry_ready, read_ready, done_valid, read_data_valid, scan_out})) begin
        fail("a control output is unknown");
      end

      // read data from the read accepted in the cycle before
      if (read_data_valid !== read_pending) begin
        fail($sformatf("read_data_valid is %b, expected %b", read_data_valid, read_pending));
      end
      if (read_pending && read_known && read_data !== read_expected) begin
        fail($sformatf("read data %h, expected %h", read_data, read_expected));
      end

      // results in entry order
      if (done_valid) begin
        if (expected.size() == 0) begin
          fail("result without a block");
        end else begin
          head = expected.pop_front();
          results++;
          latency_last = cycle - head.accepted;
          if (done_data !== head.data || done_addr !== head.addr || done_write !== head.write || done_tag !== head.tag) begin
            fail($sformatf("result %h addr %0d write %b tag %0d, expected %h addr %0d write %b tag %0d",
                           done_data, done_addr, done_write, done_tag, head.data, head.addr, head.write, head.tag));
          end
          if (done_write) begin
            shadow[done_addr] = done_data;
            written[done_addr] = 1'b1;
          end else begin
            unwritten_blocks++;
          end
        end
      end

      // the ring write always wins the buffer port
      if (read_ready !== !(done_valid && done_write)) begin
        fail($sformatf("read_ready is %b with a ring write of %b", read_ready, done_valid && done_write));
      end

      // READ PORT
      if (!read_valid || read_pending) begin
        if (directed_read >= 0) begin
          read_valid = 1'b1;
          read_addr = LANE_ADDR_W'(directed_read);
          directed_read = -1;
        end else begin
          read_valid = ($urandom % 100) < read_percent;
          read_addr = LANE_ADDR_W'($urandom);
        end
      end
      read_pending = read_valid && read_ready;
      if (read_pending) begin
        reads++;
        read_known = written[read_addr];
        read_expected = shadow[read_addr];
      end else if (read_valid) begin
        reads_refused++;
      end

      // ENTRY PORT
      // an offered block is held until it is taken
      if (!entry_valid || entry_taken) begin
        if (offer_vector) begin
          offer_vector = 1'b0;
          entry_valid = 1'b1;
          entry_key = C3_KEY;
          entry_block = C3_PLAINTEXT;
          entry_addr = 7'd5;
          entry_write = 1'b1;
          entry_tag = 4'd3;
        end else begin
          entry_valid = ($urandom % 100) < offer_percent;
          if (entry_valid) begin
            entry_key = random_key();
            entry_block = random_block();
            entry_addr = LANE_ADDR_W'($urandom);
            entry_write = ($urandom % 100) < write_percent;
            entry_tag = LANE_TAG_W'(offered);
            offered++;
          end
        end
      end
      entry_taken = entry_valid && entry_ready;
      if (entry_taken) begin
        accepts++;
        expected.push_back('{data: aes256_reference(entry_key, entry_block), addr: entry_addr,
                             write: entry_write, tag: entry_tag, accepted: cycle});
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic drain();
    int limit;
    limit = cycle + 100 * PERIOD;
    while (expected.size() != 0 && cycle < limit) begin
      @(negedge core_clk);
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d results missing", expected.size()));
    end
  endtask

  // TEST SEQUENCE
  initial begin
    int accepts_start;
    int results_start;
    int accepts_window;
    int results_window;
    int latency_idle;
    logic [127:0] reference_result;

    for (int i = 0; i < 256; i++) begin
      sbox_table[i] = sbox_reference(8'(i));
    end

    // the reference itself
    reference_result = aes256_reference(C3_KEY, C3_PLAINTEXT);
    if (reference_result !== C3_CIPHERTEXT) begin
      fail($sformatf("reference gives %h for the C.3 vector", reference_result));
    end

    wait_cycles(6);
    core_rst_n = 1'b1;

    // C.3 vector through an idle lane, then read back
    wait_cycles(3);
    offer_vector = 1'b1;
    wait_cycles(2);
    drain();
    latency_idle = latency_last;
    if (!written[5] || shadow[5] !== C3_CIPHERTEXT) begin
      fail("C.3 result not stored at address 5");
    end
    directed_read = 5;
    wait_cycles(3);
    if (reads != 1) begin
      fail("C.3 result not read back");
    end

    // random keys and blocks, random offers and reads
    offer_percent = 40;
    read_percent = 50;
    write_percent = 85;
    while (accepts < RANDOM_BLOCKS / 2) begin
      @(negedge core_clk);
    end

    // full rate with reads on every cycle
    offer_percent = 100;
    read_percent = 100;
    wait_cycles(4 * PERIOD);
    accepts_start = accepts;
    results_start = results;
    wait_cycles(WINDOW);
    accepts_window = accepts - accepts_start;
    results_window = results - results_start;
    while (accepts < RANDOM_BLOCKS + 1) begin
      @(negedge core_clk);
    end
    offer_percent = 0;
    drain();
    read_percent = 0;
    wait_cycles(4);

    // FIGURES
    if (accepts_window * PASSES != WINDOW || results_window * PASSES != WINDOW) begin
      fail($sformatf("sustained %0d blocks in and %0d out in %0d cycles, expected %0d",
                     accepts_window, results_window, WINDOW, WINDOW / PASSES));
    end
    if (reads_refused == 0 || unwritten_blocks == 0) begin
      fail("no read met a ring write, or no block was left unstored");
    end
    $display("ROUND_UNITS %0d PASSES %0d", ROUND_UNITS, PASSES);
    $display("latency from entry to result, idle lane: %0d cycles", latency_idle);
    $display("sustained: %0d blocks in, %0d out in %0d cycles (1 per %0d)",
             accepts_window, results_window, WINDOW, WINDOW / accepts_window);
    $display("blocks %0d, unstored %0d, reads %0d, reads refused for a ring write %0d",
             accepts, unwritten_blocks, reads, reads_refused);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $fatal(1, "FAIL: timeout");
  end

endmodule
