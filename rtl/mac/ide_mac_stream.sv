// Two-accumulator GHASH fold of one stream, with the join and its finished results.
module ide_mac_stream #(
  parameter logic STREAM = 1'b0,        // tag bit of this stream's operations
  parameter logic HEADER = 1'b0         // one header block of additional data heads each epoch
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // head of the input queue
  input  logic         head_valid,
  input  logic         head_has_data,   // 0 for a close without a block
  input  logic         head_end,
  input  logic         head_first,
  input  logic [4:0]   head_length,     // payload beats of the epoch, with head_first
  input  logic [127:0] head_data,
  input  logic         context_ready,   // h and h_squared below belong to the head's epoch
  input  logic [127:0] h,
  input  logic [127:0] h_squared,
  output logic         head_take,
  output logic         epoch_closed,    // the epoch's join was issued, or it closed empty
  output logic         joining,         // a join is still to be issued

  // engine
  output logic         request,
  output logic [3:0]   request_tag,
  output logic [127:0] request_operand,
  output logic         request_add_result,
  output logic [127:0] request_multiplicand,
  input  logic         grant,
  input  logic         result_valid,
  input  logic [3:0]   result_tag,
  input  logic [127:0] result,

  // finished results, oldest first
  output logic         ghash_valid,
  output logic [127:0] ghash,
  input  logic         ghash_ready
);

  // tag fields
  localparam logic [1:0] KIND_BLOCK = 2'd0;
  localparam logic [1:0] KIND_JOIN = 2'd1;

  logic [127:0] accumulator [2];
  logic [1:0]   fresh;              // accumulator holds zero for this epoch
  logic         parity;             // accumulator of the next block, the other holds B at a join
  logic [7:0]   count;              // blocks of the epoch so far
  logic [4:0]   length_q;
  logic         join_pending;
  logic [1:0]   joins_in_flight;
  logic [127:0] ghash_entry [2];
  logic         ghash_read;
  logic         ghash_write;
  logic [1:0]   ghash_count;
  logic         room;
  logic         block_go;
  logic         close_go;
  logic         join_go;
  logic [127:0] source;
  logic         bypass;
  logic [1:0]   granted_block;      // a block was granted one and two cycles ago
  logic [127:0] length_block;
  logic         result_mine;
  logic         result_block;
  logic         result_join;

  assign result_mine = result_valid && result_tag[3] == STREAM;
  assign result_block = result_mine && result_tag[2:1] == KIND_BLOCK;
  assign result_join = result_mine && result_tag[2:1] == KIND_JOIN;

  // DECISION
  // A block alternates between the accumulators, so the one it reads finished its previous
  // operation at least two cycles ago and is either in its register or leaving stage 2.
  // A join reads B, whose last block came before the last block.
  assign room = 3'(ghash_count) + 3'(joins_in_flight) < 3'd2;
  assign join_go = join_pending && room;
  assign block_go = !join_pending && head_valid && head_has_data && context_ready;
  assign close_go = !join_pending && head_valid && !head_has_data;
  assign request = join_go || block_go;
  assign head_take = (block_go && grant) || close_go;
  assign epoch_closed = (join_go && grant) || (close_go && count == 8'd0);
  assign joining = join_pending;

  if (HEADER) begin : g_header_length
    assign length_block = {64'd128, 52'd0, length_q, 7'd0};
  end else begin : g_data_length
    assign length_block = {64'd0, 49'd0, count, 7'd0};
  end

  // The accumulator read now took a block two cycles ago exactly when blocks were granted in
  // both of the last two cycles, because blocks alternate and an epoch ends with a join. Its
  // result then leaves stage 2 in this cycle and the engine adds it itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_block <= 2'b00;
    end else begin
      granted_block <= {granted_block[0], block_go && grant};
    end
  end

  assign bypass = granted_block == 2'b11;
  assign request_add_result = bypass;

  always_comb begin
    source = accumulator[parity];
    if (fresh[parity] || bypass) begin
      source = '0;
    end
  end

  always_comb begin
    request_tag = {STREAM, KIND_BLOCK, parity};
    request_operand = source ^ head_data;
    request_multiplicand = h_squared;
    if (join_pending) begin
      request_tag = {STREAM, KIND_JOIN, !parity};
      request_operand = source ^ length_block;
      request_multiplicand = h;
    end
  end

  // EPOCH STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 2'b11;
      parity <= 1'b0;
      count <= '0;
      join_pending <= 1'b0;
    end else if (join_go && grant) begin
      fresh <= 2'b11;
      parity <= 1'b0;
      count <= '0;
      join_pending <= 1'b0;
    end else if (block_go && grant) begin
      fresh[parity] <= 1'b0;
      parity <= !parity;
      count <= count + 8'd1;
      join_pending <= head_end;
    end else if (close_go && count != 8'd0) begin
      join_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (block_go && grant && head_first) begin
      length_q <= head_length;
    end
  end

  // ACCUMULATORS
  // Each accumulator's clock runs only in the cycle that its block result arrives.
  for (genvar k = 0; k < 2; k++) begin : g_accumulator
    logic load;
    logic gated_clk;

    assign load = result_block && result_tag[0] == 1'(k);

    ide_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // one register a gate, so that the array has no write port on two clocks
    logic [127:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= result;
    end

    assign accumulator[k] = stored;
  end

  // FINISHED RESULTS
  // A join is issued only with a free entry counted, because blocks of the next epoch
  // cannot wait for the output.
  assign ghash_write = result_join;
  assign ghash_read = ghash_valid && ghash_ready;
  assign ghash_valid = ghash_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ghash_count <= '0;
      joins_in_flight <= '0;
    end else begin
      ghash_count <= ghash_count + 2'(ghash_write) - 2'(ghash_read);
      joins_in_flight <= joins_in_flight + 2'(join_go && grant) - 2'(ghash_write);
    end
  end

  // two entries, the older in entry 0
  logic ghash_clk;

  ide_clock_gate u_ghash_gate (
    .clk         (clk),
    .enable      (ghash_read || ghash_write),
    .test_enable (scan_en),
    .gated_clk   (ghash_clk)
  );

  always_ff @(posedge ghash_clk) begin
    if (ghash_read) begin
      ghash_entry[0] <= ghash_entry[1];
    end
    if (ghash_write) begin
      if (ghash_count == 2'd0 || (ghash_count == 2'd1 && ghash_read)) begin
        ghash_entry[0] <= result ^ accumulator[result_tag[0]];
      end else begin
        ghash_entry[1] <= result ^ accumulator[result_tag[0]];
      end
    end
  end

  assign ghash = ghash_entry[0];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && request && bypass) begin
      assert (result_block && result_tag[0] == parity);
    end
    if (rst_n && request && !bypass && !fresh[parity]) begin
      assert (!(result_block && result_tag[0] == parity));
    end
  end

endmodule
