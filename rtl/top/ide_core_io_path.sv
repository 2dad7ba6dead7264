// io encryption: hold buffer reads, keystream XOR, header and ciphertext folds, MAC beats.
module ide_core_io_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // DESCRIPTOR AT THE HEAD
  input  logic         desc_valid,
  input  logic [2:0]   desc_sid,
  input  logic [4:0]   desc_len,
  input  logic [7:0]   desc_start,
  input  logic [4:0]   desc_beats,
  input  logic         desc_trunc,
  input  logic         desc_drop,
  input  logic [5:0]   desc_ctx,
  output logic         desc_next,
  output logic         dropped,

  // HOLD BUFFER
  output logic         hold_read,
  output logic [7:0]   hold_index,
  input  logic [127:0] hold_data,
  output logic         hold_free,

  // KEYSTREAM
  input  logic         ks_valid,
  input  logic [127:0] ks_data,
  output logic         ks_pop,
  input  logic         j0_space,
  input  logic         j0_busy,
  output logic         j0_start,
  output logic         j0_discard,
  input  logic         j0q_valid,
  input  logic [127:0] j0q_data,
  output logic         j0q_pop,

  // MAC PARTITION
  output logic         io_fold_valid,
  input  logic         io_fold_ready,
  output logic [127:0] io_fold_data,
  output logic         io_fold_first,
  output logic         io_fold_last,
  output logic [5:0]   io_fold_ctx,
  output logic [4:0]   io_fold_len,
  input  logic         io_ghash_valid,
  output logic         io_ghash_ready,
  input  logic [127:0] io_ghash,

  // EGRESS
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_mac,
  output logic [2:0]   out_sid,
  output logic         out_hdr_valid,
  output logic [127:0] out_hdr,
  output logic [4:0]   out_len,
  input  logic         out_take
);

  localparam int OUT_DEPTH = 8;

  // TLP SEQUENCER
  typedef enum logic [1:0] {
    TLP_IDLE,
    TLP_READ,
    TLP_SKIP
  } tlp_state_t;

  tlp_state_t state;
  logic [4:0] words_left;
  logic [4:0] ks_left;
  logic [7:0] read_index;
  logic       read_header;
  logic [2:0] tlp_sid;
  logic [4:0] tlp_len;
  logic [5:0] tlp_ctx;
  logic [1:0] tlp_ahead;
  logic       flight;
  logic [1:0] stage_count;
  logic       stage_pop;
  logic       read_go;
  logic       begin_read;
  logic       begin_skip;
  logic       discard;
  logic       skip_done;
  logic       first_taken;
  logic       stage_pop_data;
  logic       first_pending;

  // a cut-short TLP that has keystream waits for the stage to drain, so its blocks are
  // dropped in keystream order
  assign begin_read = (state == TLP_IDLE) && desc_valid && !desc_drop && !desc_trunc
                      && j0_space && (tlp_ahead < 2'd2);
  assign begin_skip = (state == TLP_IDLE) && desc_valid && (desc_drop || desc_trunc)
                      && (desc_drop || (j0_space && stage_count == '0 && !flight));
  assign read_go = (state == TLP_READ) && (3'(stage_count) + 3'(flight) - 3'(stage_pop) < 3'd2);

  assign j0_start = begin_read || (begin_skip && !desc_drop);
  assign j0_discard = begin_skip;
  assign dropped = begin_skip && !desc_drop;
  assign hold_read = read_go;
  assign hold_index = read_index;
  assign hold_free = read_go || (state == TLP_SKIP && words_left != '0);
  assign ks_pop = stage_pop_data || (state == TLP_SKIP && discard && ks_left != '0 && ks_valid);
  assign skip_done = (state == TLP_SKIP) && (words_left == '0) && (!discard || (ks_left == '0 && !j0_busy));
  assign desc_next = (read_go && words_left == 5'd1) || skip_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= TLP_IDLE;
      words_left <= '0;
      ks_left <= '0;
      discard <= 1'b0;
    end else begin
      case (state)
        TLP_IDLE: begin
          if (begin_read) begin
            state <= TLP_READ;
            words_left <= desc_len + 5'd1;
          end else if (begin_skip) begin
            state <= TLP_SKIP;
            words_left <= desc_beats + 5'd1;
            ks_left <= desc_len;
            discard <= !desc_drop;
          end
        end
        TLP_READ: begin
          if (read_go) begin
            words_left <= words_left - 5'd1;
            if (words_left == 5'd1) begin
              state <= TLP_IDLE;
            end
          end
        end
        default: begin
          if (words_left != '0) begin
            words_left <= words_left - 5'd1;
          end
          if (ks_pop) begin
            ks_left <= ks_left - 5'd1;
          end
          if (skip_done) begin
            state <= TLP_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (begin_read) begin
      read_index <= desc_start;
      read_header <= 1'b1;
      tlp_sid <= desc_sid;
      tlp_len <= desc_len;
      tlp_ctx <= desc_ctx;
    end else if (read_go) begin
      read_index <= read_index + 8'd1;
      read_header <= 1'b0;
    end
  end

  // headers started and not yet sent on ct_out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlp_ahead <= '0;
    end else begin
      tlp_ahead <= tlp_ahead + 2'(begin_read) - 2'(first_taken);
    end
  end

  // READ STAGE
  // Hold data arrives in the cycle after the read and is caught in a two-entry stage.
  logic         flight_header;
  logic         flight_last;
  logic [2:0]   flight_sid;
  logic [4:0]   flight_len;
  logic [5:0]   flight_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight <= 1'b0;
    end else begin
      flight <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      flight_header <= read_header;
      flight_last <= (words_left == 5'd1);
      flight_sid <= tlp_sid;
      flight_len <= tlp_len;
      flight_ctx <= tlp_ctx;
    end
  end

  localparam int STAGE_W = 128 + 1 + 1 + 3 + 5 + 6;

  logic [STAGE_W-1:0] stage_head;
  logic               stage_valid;
  logic [127:0]       stage_data;
  logic               stage_header;
  logic               stage_last;
  logic [2:0]         stage_sid;
  logic [4:0]         stage_len;
  logic [5:0]         stage_ctx;

  ide_core_fifo #(
    .WIDTH (STAGE_W),
    .DEPTH (2)
  ) u_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (1'b0),
    .push      (flight),
    .push_data ({hold_data, flight_header, flight_last, flight_sid, flight_len, flight_ctx}),
    .pop       (stage_pop),
    .head      (stage_head),
    .not_empty (stage_valid),
    .count     (stage_count)
  );

  assign {stage_data, stage_header, stage_last, stage_sid, stage_len, stage_ctx} = stage_head;

  // ENCRYPT AND FOLD
  localparam int OUT_W = 128 + 1 + 1 + 1 + 3;

  logic               fold_free;
  logic               out_space;
  logic               header_push;
  logic [3:0]         out_count;
  logic               out_push;
  logic [OUT_W-1:0]   out_push_data;
  logic [OUT_W-1:0]   out_head;
  logic               out_pop;
  logic               out_not_empty;
  logic [127:0]       cipher;

  assign fold_free = !io_fold_valid || io_fold_ready;
  assign out_space = (out_count < 4'(OUT_DEPTH));
  assign cipher = stage_data ^ ks_data;
  assign stage_pop = stage_valid && fold_free
                     && (stage_header ? (stage_len != '0 || out_space) : (ks_valid && out_space));
  assign stage_pop_data = stage_pop && !stage_header;
  assign header_push = stage_pop && stage_header;

  // entry: data, first beat, MAC only (no payload), MAC follows, sub-stream
  assign out_push = stage_pop && (!stage_header || stage_len == '0);
  assign out_push_data = stage_header ? {128'd0, 1'b1, 1'b1, 1'b0, stage_sid}
                                      : {cipher, first_pending, 1'b0, stage_last, stage_sid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else if (header_push) begin
      first_pending <= 1'b1;
    end else if (stage_pop_data) begin
      first_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      io_fold_valid <= 1'b0;
    end else if (fold_free) begin
      io_fold_valid <= stage_pop;
    end
  end

  // The fold register's clock runs while the stage holds a word. stage_pop waits on the
  // keystream and the partition's ready, too late for the gate.
  logic fold_clk;

  ide_clock_gate u_gate_fold (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    if (stage_pop) begin
      io_fold_data <= stage_header ? stage_data : cipher;
      io_fold_first <= stage_header;
      io_fold_last <= stage_header ? (stage_len == '0) : stage_last;
      io_fold_ctx <= stage_ctx;
      io_fold_len <= stage_len;
    end
  end

  ide_core_fifo #(
    .WIDTH (OUT_W),
    .DEPTH (OUT_DEPTH)
  ) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (1'b0),
    .push      (out_push),
    .push_data (out_push_data),
    .pop       (out_pop),
    .head      (out_head),
    .not_empty (out_not_empty),
    .count     (out_count)
  );

  // HEADERS
  logic [132:0] header_head;
  logic         header_valid;
  logic [1:0]   header_count;
  logic         header_pop;

  ide_core_fifo #(
    .WIDTH (133),
    .DEPTH (2)
  ) u_header (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (1'b0),
    .push      (header_push),
    .push_data ({stage_data, stage_len}),
    .pop       (header_pop),
    .head      (header_head),
    .not_empty (header_valid),
    .count     (header_count)
  );

  // MAC BEAT
  logic         mac_valid;
  logic [127:0] mac_data;
  logic         mac_pending;
  logic [2:0]   mac_sid;

  assign io_ghash_ready = !mac_valid && j0q_valid;
  assign j0q_pop = io_ghash_valid && io_ghash_ready;

  // OUTPUT SELECTION
  logic [127:0] head_data;
  logic         head_first;
  logic         head_mac_only;
  logic         head_mac_after;
  logic [2:0]   head_sid;

  assign {head_data, head_first, head_mac_only, head_mac_after, head_sid} = out_head;

  always_comb begin
    if (mac_pending) begin
      out_valid = mac_valid;
      out_data = mac_data;
      out_mac = 1'b1;
      out_sid = mac_sid;
      out_hdr_valid = 1'b0;
    end else begin
      out_valid = out_not_empty && (!head_mac_only || mac_valid) && (!head_first || header_valid);
      out_data = head_mac_only ? mac_data : head_data;
      out_mac = head_mac_only;
      out_sid = head_sid;
      out_hdr_valid = head_first;
    end
  end

  assign out_hdr = header_head[132:5];
  assign out_len = header_head[4:0];
  assign out_pop = out_take && !mac_pending;
  assign header_pop = out_pop && head_first;
  assign first_taken = header_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
      mac_pending <= 1'b0;
    end else begin
      if (j0q_pop) begin
        mac_valid <= 1'b1;
      end else if (out_take && (mac_pending || head_mac_only)) begin
        mac_valid <= 1'b0;
      end
      if (out_take && mac_pending) begin
        mac_pending <= 1'b0;
      end else if (out_pop && head_mac_after) begin
        mac_pending <= 1'b1;
      end
    end
  end

  logic mac_clk;

  ide_clock_gate u_gate_mac (
    .clk         (clk),
    .enable      (j0q_pop),
    .test_enable (scan_en),
    .gated_clk   (mac_clk)
  );

  always_ff @(posedge mac_clk) begin
    mac_data <= io_ghash ^ j0q_data;
  end

  always_ff @(posedge clk) begin
    if (out_pop && head_mac_after) begin
      mac_sid <= head_sid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(out_take && !out_valid));
      assert (!(header_push && header_count == 2'd2));
      assert (!(stage_pop && !stage_valid));
    end
  end

endmodule
