// One round unit of the lane ring: two pipeline stages of AES-256 with its own key step.
module ide_lane_unit
  import ide_pkg::*;
#(
  parameter int UNIT = 0,
  localparam int PASS_WIDTH = $clog2(PASSES)
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  // RING INPUT
  input  logic                   in_valid,
  input  logic [PASS_WIDTH-1:0]  in_pass,
  input  logic [LANE_ADDR_W-1:0] in_addr,
  input  logic                   in_write,
  input  logic [LANE_TAG_W-1:0]  in_tag,
  input  logic [127:0]           in_state,
  input  logic [255:0]           in_key,      // {previous round key, this round key}

  // RING OUTPUT
  output logic                   out_valid,
  output logic [PASS_WIDTH-1:0]  out_pass,
  output logic [LANE_ADDR_W-1:0] out_addr,
  output logic                   out_write,
  output logic [LANE_TAG_W-1:0]  out_tag,
  output logic [127:0]           out_state,
  output logic [255:0]           out_key,

  // ENTRY, last unit only
  input  logic                   entry_take,
  input  logic [LANE_ADDR_W-1:0] entry_addr,
  input  logic                   entry_write,
  input  logic [LANE_TAG_W-1:0]  entry_tag,
  input  logic [127:0]           entry_state,
  input  logic [255:0]           entry_key,

  // RESULT, exit unit only
  output logic                   write_pending,
  output logic                   done_valid,
  output logic [LANE_ADDR_W-1:0] done_addr,
  output logic                   done_write,
  output logic [LANE_TAG_W-1:0]  done_tag,
  output logic [127:0]           done_data
);

  localparam bit LAST = (UNIT == ROUND_UNITS - 1);
  localparam bit EXIT = (UNIT == 13 % ROUND_UNITS);

  // STAGE ONE: S-BOX FRONT HALF AND SHIFTROWS
  logic [191:0] state_cut;
  logic [191:0] shifted_cut;
  logic [47:0]  word_cut;
  logic [31:0]  last_word;
  logic [127:0] prefix;

  for (genvar n = 0; n < 16; n++) begin : g_state_front
    ide_sbox_front u_sbox (
      .value (in_state[127 - 8 * n -: 8]),
      .cut   (state_cut[191 - 12 * n -: 12])
    );
  end

  // byte n sits in row n % 4, column n / 4; row r rotates left by r
  for (genvar n = 0; n < 16; n++) begin : g_shift_rows
    localparam int ROW = n % 4;
    localparam int SOURCE = ROW + 4 * ((n / 4 + ROW) % 4);
    assign shifted_cut[191 - 12 * n -: 12] = state_cut[191 - 12 * SOURCE -: 12];
  end

  assign last_word = in_key[31:0];

  for (genvar n = 0; n < 4; n++) begin : g_key_front
    ide_sbox_front u_sbox (
      .value (last_word[31 - 8 * n -: 8]),
      .cut   (word_cut[47 - 12 * n -: 12])
    );
  end

  // running XOR of the previous round key's words
  assign prefix[127:96] = in_key[255:224];
  assign prefix[95:64] = prefix[127:96] ^ in_key[223:192];
  assign prefix[63:32] = prefix[95:64] ^ in_key[191:160];
  assign prefix[31:0] = prefix[63:32] ^ in_key[159:128];

  logic                   one_valid;
  logic [PASS_WIDTH-1:0]  one_pass;
  logic [LANE_ADDR_W-1:0] one_addr;
  logic                   one_write;
  logic [LANE_TAG_W-1:0]  one_tag;
  logic [191:0]           one_state_cut;
  logic [47:0]            one_word_cut;
  logic [127:0]           one_prefix;
  logic [127:0]           one_round_key;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      one_valid <= 1'b0;
    end else begin
      one_valid <= in_valid;
    end
  end

  // An empty slot leaves the stage registers as they were: nothing reads a slot that is not
  // valid, and scan_en opens the gate so that every register shifts.
  logic one_clk;

  ide_clock_gate u_one_gate (
    .clk         (core_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (one_clk)
  );

  always_ff @(posedge one_clk) begin
    one_pass <= in_pass;
    one_addr <= in_addr;
    one_write <= in_write;
    one_tag <= in_tag;
    one_state_cut <= shifted_cut;
    one_word_cut <= word_cut;
    one_prefix <= prefix;
    one_round_key <= in_key[127:0];
  end

  // STAGE TWO: S-BOX BACK HALF, MIXCOLUMNS, ADDROUNDKEY
  logic [127:0] substituted;
  logic [127:0] mixed;
  logic [127:0] next_state;
  logic [31:0]  sub_word;
  logic [31:0]  schedule_word;
  logic [127:0] next_round_key;
  logic [4:0]   round;
  logic [7:0]   round_constant;
  logic         final_round;

  for (genvar n = 0; n < 16; n++) begin : g_state_back
    ide_sbox_back u_sbox (
      .cut   (one_state_cut[191 - 12 * n -: 12]),
      .value (substituted[127 - 8 * n -: 8])
    );
  end

  for (genvar c = 0; c < 4; c++) begin : g_mix
    ide_mix_column u_mix (
      .column (substituted[127 - 32 * c -: 32]),
      .mixed  (mixed[127 - 32 * c -: 32])
    );
  end

  assign next_state = mixed ^ one_round_key;

  // KEY STEP
  // This unit runs round pass * ROUND_UNITS + UNIT + 1 with the second half of its window
  // and derives the next round key. An odd round yields an even-numbered key, which takes
  // RotWord and the round constant.
  for (genvar n = 0; n < 4; n++) begin : g_key_back
    ide_sbox_back u_sbox (
      .cut   (one_word_cut[47 - 12 * n -: 12]),
      .value (sub_word[31 - 8 * n -: 8])
    );
  end

  assign round = 5'(one_pass) * 5'(ROUND_UNITS) + 5'(UNIT + 1);
  assign round_constant = 8'h01 << round[4:1];

  always_comb begin
    if (round[0]) begin
      schedule_word = {sub_word[23:0], sub_word[31:24]} ^ {round_constant, 24'h000000};
    end else begin
      schedule_word = sub_word;
    end
  end

  assign next_round_key[127:96] = one_prefix[127:96] ^ schedule_word;
  assign next_round_key[95:64] = one_prefix[95:64] ^ schedule_word;
  assign next_round_key[63:32] = one_prefix[63:32] ^ schedule_word;
  assign next_round_key[31:0] = one_prefix[31:0] ^ schedule_word;

  assign final_round = EXIT && (one_pass == PASS_WIDTH'(PASSES - 1));

  // STAGE TWO REGISTER AND RING ENTRY
  logic                   ring_valid;
  logic [PASS_WIDTH-1:0]  ring_pass;
  logic [LANE_ADDR_W-1:0] ring_addr;
  logic                   ring_write;
  logic [LANE_TAG_W-1:0]  ring_tag;
  logic [127:0]           ring_state;
  logic [255:0]           ring_key;

  if (LAST) begin : g_last
    // a free slot leaving the last unit takes the entry block
    assign ring_valid = entry_take || (one_valid && !final_round);
    assign ring_pass = entry_take ? '0 : one_pass + 1'b1;
    assign ring_addr = entry_take ? entry_addr : one_addr;
    assign ring_write = entry_take ? entry_write : one_write;
    assign ring_tag = entry_take ? entry_tag : one_tag;
    assign ring_state = entry_take ? entry_state : next_state;
    assign ring_key = entry_take ? entry_key : {one_round_key, next_round_key};

    // the entry only ever fills a free slot
    always_ff @(posedge core_clk) begin
      if (core_rst_n && entry_take) begin
        assert (!one_valid || final_round);
      end
    end
  end else begin : g_inner
    assign ring_valid = one_valid && !final_round;
    assign ring_pass = one_pass;
    assign ring_addr = one_addr;
    assign ring_write = one_write;
    assign ring_tag = one_tag;
    assign ring_state = next_state;
    assign ring_key = {one_round_key, next_round_key};
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= ring_valid;
    end
  end

  // stage two gate, as in stage one
  logic out_clk;

  ide_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (ring_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_pass <= ring_pass;
    out_addr <= ring_addr;
    out_write <= ring_write;
    out_tag <= ring_tag;
    out_state <= ring_state;
    out_key <= ring_key;
  end

  // RESULT REGISTER
  // Round 14 has no MixColumns; its result leaves here and the slot goes on empty.
  if (EXIT) begin : g_exit
    logic done_enable;
    logic done_clk;

    assign done_enable = one_valid && final_round;
    assign write_pending = done_enable && one_write;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        done_valid <= 1'b0;
      end else begin
        done_valid <= done_enable;
      end
    end

    ide_clock_gate u_done_gate (
      .clk         (core_clk),
      .enable      (done_enable),
      .test_enable (scan_en),
      .gated_clk   (done_clk)
    );

    always_ff @(posedge done_clk) begin
      done_addr <= one_addr;
      done_write <= one_write;
      done_tag <= one_tag;
      done_data <= substituted ^ one_round_key;
    end
  end else begin : g_no_exit
    assign write_pending = 1'b0;
    assign done_valid = 1'b0;
    assign done_addr = '0;
    assign done_write = 1'b0;
    assign done_tag = '0;
    assign done_data = '0;
  end

endmodule
