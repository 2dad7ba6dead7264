// Cache-mem path: input stage, keystream XOR, epoch framing, tags, forced rekey.
module ide_core_cm_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PORT
  input  logic         cm_in_valid,
  output logic         cm_in_ready,
  input  logic [127:0] cm_in_data,
  input  logic         cfg_cm_en,

  // SCHEDULER
  output logic         cm_run,
  output logic         cm_flush,
  output logic         cm_gen,
  output logic         cm_accept,
  input  logic         window_full,

  // KEYSTREAM
  input  logic         ks_valid,
  input  logic [127:0] ks_data,
  input  logic [1:0]   ks_depth,
  output logic         ks_pop,
  output logic         epoch_start,
  input  logic [7:0]   epoch_len,
  input  logic         j0_busy,
  input  logic         j0q_valid,
  input  logic [127:0] j0q_data,
  output logic         j0q_pop,

  // MAC PARTITION
  output logic         cm_fold_valid,
  output logic [127:0] cm_fold_data,
  output logic         cm_fold_last,
  output logic         cm_fold_close,
  input  logic         cm_ghash_valid,
  output logic         cm_ghash_ready,
  input  logic [127:0] cm_ghash,
  input  logic         cm_force_req,
  output logic         cm_force_switch,

  // EGRESS
  output logic         data_valid,
  output logic [127:0] data_out,
  input  logic         data_take,
  output logic         tag_valid,
  output logic [127:0] tag_out,
  input  logic         tag_take,
  input  logic [1:0]   egress_held,
  input  logic         egress_other_push,
  input  logic         egress_out_valid,
  input  logic         ct_out_ready
);

  localparam int QUEUE_DEPTH = 6;
  localparam int LATENCY_LIMIT = 5;

  // INPUT STAGE
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cm_in_valid && cm_in_ready;
    end
  end

  ide_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (cm_in_valid && cm_in_ready),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= cm_in_data;
  end

  assign cm_accept = beat_valid;
  assign ks_pop = beat_valid;

  // EPOCH FRAMING
  logic         in_epoch;
  logic [7:0]   epoch_left;
  logic [7:0]   left_now;
  logic [7:0]   epoch_count;
  logic         beat_last;
  logic [127:0] cipher;

  assign epoch_start = beat_valid && !in_epoch;
  assign left_now = in_epoch ? epoch_left : epoch_len;
  assign beat_last = (left_now == 8'd1);
  assign cipher = beat_data ^ ks_data;

  // FORCED REKEY STATES
  typedef enum logic [2:0] {
    FORCE_IDLE,
    FORCE_DRAIN,
    FORCE_TAG,
    FORCE_SWITCH,
    FORCE_WAIT
  } force_state_t;

  force_state_t force_state;
  logic         close_now;
  logic         queue_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_epoch <= 1'b0;
      epoch_left <= '0;
      epoch_count <= '0;
    end else if (beat_valid) begin
      in_epoch <= !beat_last;
      epoch_left <= left_now - 8'd1;
      epoch_count <= beat_last ? 8'd0 : (in_epoch ? epoch_count + 8'd1 : 8'd1);
    end else if (close_now) begin
      in_epoch <= 1'b0;
      epoch_count <= '0;
    end
  end

  // FOLD OUTPUT
  logic fold_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_fold_valid <= 1'b0;
    end else begin
      cm_fold_valid <= beat_valid;
    end
  end

  ide_clock_gate u_gate_fold (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    cm_fold_data <= cipher;
    cm_fold_last <= beat_last;
  end

  // CIPHERTEXT QUEUE
  logic [128:0] queue_head;
  logic [2:0]   queue_count;

  ide_core_fifo #(
    .WIDTH (129),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (1'b0),
    .push      (beat_valid),
    .push_data ({cipher, beat_last}),
    .pop       (data_take),
    .head      (queue_head),
    .not_empty (data_valid),
    .count     (queue_count)
  );

  assign data_out = queue_head[128:1];
  assign queue_empty = !data_valid;

  // TAGS
  // owed: epochs closed whose tag is not formed; released: epochs whose last beat has left
  // the queue and whose tag has not gone to the egress
  logic [1:0] tag_owed;
  logic [1:0] tag_released;
  logic       tag_formed;
  logic       tag_form;
  logic       tag_clk;

  assign cm_ghash_ready = !tag_formed && j0q_valid;
  assign tag_form = cm_ghash_valid && cm_ghash_ready;
  assign j0q_pop = tag_form;
  assign tag_valid = tag_formed && (tag_released != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_owed <= '0;
      tag_released <= '0;
      tag_formed <= 1'b0;
    end else begin
      tag_owed <= tag_owed + 2'(beat_valid && beat_last) + 2'(close_now) - 2'(tag_form);
      tag_released <= tag_released + 2'(data_take && queue_head[0]) + 2'(close_now) - 2'(tag_take);
      if (tag_form) begin
        tag_formed <= 1'b1;
      end else if (tag_take) begin
        tag_formed <= 1'b0;
      end
    end
  end

  ide_clock_gate u_gate_tag (
    .clk         (clk),
    .enable      (tag_form),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_out <= cm_ghash ^ j0q_data;
  end

  // FORCED REKEY
  // Accepted beats leave first, then the open epoch is closed and its tag sent, and only
  // then is the keystream flushed and the partition told to switch.
  logic drained;

  assign drained = !beat_valid && !cm_in_ready && queue_empty && !j0_busy;
  assign close_now = (force_state == FORCE_DRAIN) && drained && in_epoch;
  assign cm_flush = (force_state == FORCE_TAG) && (tag_owed == '0) && !tag_formed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_state <= FORCE_IDLE;
      cm_fold_close <= 1'b0;
      cm_force_switch <= 1'b0;
      cm_gen <= 1'b0;
    end else begin
      cm_fold_close <= close_now;
      cm_force_switch <= 1'b0;
      case (force_state)
        FORCE_IDLE: begin
          if (cm_force_req) begin
            force_state <= FORCE_DRAIN;
          end
        end
        FORCE_DRAIN: begin
          if (drained) begin
            force_state <= FORCE_TAG;
          end
        end
        FORCE_TAG: begin
          if (cm_flush) begin
            force_state <= FORCE_SWITCH;
            cm_gen <= !cm_gen;
          end
        end
        FORCE_SWITCH: begin
          force_state <= FORCE_WAIT;
          cm_force_switch <= 1'b1;
        end
        default: begin
          if (!cm_force_req && !cm_force_switch) begin
            force_state <= FORCE_IDLE;
          end
        end
      endcase
    end
  end

  assign cm_run = cfg_cm_en && (force_state == FORCE_IDLE) && !cm_force_req;

  // INPUT READY
  // Every beat ahead of a new one at the output costs it a cycle. Held beats and the beat
  // that may be accepted now are counted, so that a beat accepted next leaves within the
  // bound with one tag inserted ahead of it.
  logic       primed;
  logic [3:0] ahead;
  logic       latency_ok;
  logic       keystream_ok;
  logic       tag_ok;
  logic [8:0] epoch_index;
  logic       tag_outstanding;

  assign ahead = 4'(egress_held) + 4'(beat_valid) + 4'(queue_count) + 4'(egress_other_push)
                 + 4'(cm_in_ready) + 4'd1 - 4'(egress_out_valid && ct_out_ready);
  assign latency_ok = (ahead <= 4'(LATENCY_LIMIT));
  assign keystream_ok = (3'(ks_depth) >= 3'(beat_valid) + 3'(cm_in_ready) + 3'd1);
  assign tag_outstanding = (tag_owed != '0) || tag_formed;
  assign epoch_index = 9'(epoch_count) + 9'(beat_valid) + 9'(cm_in_ready) + 9'd1;
  assign tag_ok = !tag_outstanding || (epoch_index < 9'd16);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed <= 1'b0;
      cm_in_ready <= 1'b0;
    end else begin
      if (!cfg_cm_en || cm_flush) begin
        primed <= 1'b0;
      end else if (window_full) begin
        primed <= 1'b1;
      end
      cm_in_ready <= cm_run && primed && latency_ok && keystream_ok && tag_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(beat_valid && !ks_valid));
      assert (!(beat_valid && queue_count == 3'(QUEUE_DEPTH) && !data_take));
    end
  end

endmodule
