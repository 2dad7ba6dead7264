// Unit testbench of ide_core with behavioural lanes and MAC partition.
`timescale 1ns/1ps
module ide_core_tb;

  // SETTINGS
  string      test_name;
  int         seed;
  int         run_cycles;
  int         inject;
  int         cm_rate_permille;
  int         io_load;
  int         ready_permille;
  int         fold_ready_permille;
  int         io_len_max;
  int         epoch_len;
  int         stall_start;
  int         stall_cycles;
  int         force_cycle;
  int         hash_cycle;
  int         bad_tlps;
  bit [7:0]   io_active;
  int         errors;
  int         issued_in_window;
  int         debug;

  localparam int RING_LATENCY = 30;
  localparam int GHASH_LATENCY = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.37 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT PORTS
  logic          cm_in_valid;
  logic [127:0]  cm_in_data;
  logic          cm_in_ready;
  logic          io_in_valid;
  logic [127:0]  io_in_data;
  logic          io_in_first;
  logic [127:0]  io_in_hdr;
  logic [2:0]    io_in_sid;
  logic [4:0]    io_in_len;
  logic          io_in_ready;
  logic          ct_out_valid;
  logic          ct_out_ready;
  logic [127:0]  ct_out_data;
  logic [1:0]    ct_out_kind;
  logic [2:0]    ct_out_sid;
  logic          ct_out_hdr_valid;
  logic [127:0]  ct_out_hdr;
  logic [4:0]    ct_out_len;
  logic [3:0]    lane_entry_valid;
  logic [3:0]    lane_entry_ready;
  logic [255:0]  lane_entry_key;
  logic [127:0]  lane_entry_block;
  logic [6:0]    lane_entry_addr;
  logic          lane_entry_write;
  logic [3:0]    lane_entry_tag;
  logic [3:0]    lane_done_valid;
  logic [3:0]    lane_done_write;
  logic [27:0]   lane_done_addr;
  logic [15:0]   lane_done_tag;
  logic [511:0]  lane_done_data;
  logic [3:0]    lane_read_valid;
  logic [27:0]   lane_read_addr;
  logic [3:0]    lane_read_ready;
  logic [3:0]    lane_read_data_valid;
  logic [511:0]  lane_read_data;
  logic          hreq_valid;
  logic          hreq_ready;
  logic [255:0]  hreq_key;
  logic          hresp_valid;
  logic [127:0]  hresp_data;
  logic          cm_iss_valid;
  logic [255:0]  cm_iss_key;
  logic [95:0]   cm_iss_iv;
  logic          cm_iss_epoch_done;
  logic          cm_force_req;
  logic          cm_force_switch;
  logic          io_iss_req;
  logic [2:0]    io_iss_sid;
  logic          io_iss_valid;
  logic          io_iss_drop;
  logic [255:0]  io_iss_key;
  logic [95:0]   io_iss_iv;
  logic [5:0]    io_iss_ctx;
  logic          io_iss_tlp_done;
  logic          cm_fold_valid;
  logic [127:0]  cm_fold_data;
  logic          cm_fold_last;
  logic          cm_fold_close;
  logic          cm_ghash_valid;
  logic          cm_ghash_ready;
  logic [127:0]  cm_ghash;
  logic          io_fold_valid;
  logic          io_fold_ready;
  logic [127:0]  io_fold_data;
  logic          io_fold_first;
  logic          io_fold_last;
  logic [5:0]    io_fold_ctx;
  logic [4:0]    io_fold_len;
  logic          io_ghash_valid;
  logic          io_ghash_ready;
  logic [127:0]  io_ghash;
  logic          cfg_cm_en;
  logic [7:0]    cfg_io_en;
  logic [7:0]    cfg_epoch_len;
  logic          stat_cm_window_full;
  logic          stat_cm_tag_sent;
  logic          stat_io_mac_sent;
  logic          stat_io_dropped;

  ide_core dut (.*, .core_clk(clk), .core_rst_n(rst_n), .scan_en(1'b0));

  // STAND-IN FUNCTIONS
  // The lanes return a keyed mix of the block and the MAC a rotate-and-XOR chain; both only
  // need to be deterministic and to depend on every input bit.
  function automatic logic [127:0] rotl(input logic [127:0] value, input int amount);
    return (value << amount) | (value >> (128 - amount));
  endfunction

  function automatic logic [127:0] keystream(input logic [255:0] key, input logic [127:0] block);
    return key[255:128] ^ rotl(key[127:0], 13) ^ block ^ rotl(block, 57);
  endfunction

  function automatic logic [255:0] cm_key(input int context_index);
    return {32'(context_index) ^ 32'h1234_5678, 224'h0bad_cafe_0123_4567_89ab_cdef_fedc_ba98_7654_3210_1357_9bdf_2468_ace0};
  endfunction

  function automatic logic [95:0] cm_iv(input int context_index, input int epoch);
    return {32'h0c0c_0000 + 32'(context_index), 64'h1000_0000_0000_0000 + 64'(context_index) * 64'd1000 + 64'(epoch)};
  endfunction

  function automatic logic [255:0] io_key(input int sid);
    return {32'(sid) ^ 32'h89ab_cdef, 224'h5555_aaaa_3333_cccc_0f0f_f0f0_1111_2222_3333_4444_5555_6666_7777_8888};
  endfunction

  function automatic logic [95:0] io_iv(input int sid, input int tlp);
    return {32'h0d0d_0000 + 32'(sid), 64'hffff_ffff_ffff_fff0 + 64'(tlp)};
  endfunction

  // LANES
  typedef struct {
    int           exit_cycle;
    logic [127:0] data;
    logic [6:0]   addr;
    logic         write;
    logic [3:0]   tag;
  } ring_entry_t;

  // The ring has RING_SLOTS slots that pass the entry in turn, and a block holds its slot
  // for RING_LAPS laps, as in the lane. entry_ready is a flop, as in the lane.
  localparam int RING_SLOTS = 8;
  localparam int RING_LAPS = 4;

  ring_entry_t  ring [4][$];
  logic [3:0]   entry_full;
  logic [3:0]   entry_take;
  logic [3:0]   entry_ready;
  int           slot_laps [4][RING_SLOTS];
  logic [255:0] held_key [4];
  logic [127:0] held_block [4];
  logic [6:0]   held_addr [4];
  logic         held_write [4];
  logic [3:0]   held_tag [4];
  logic [127:0] buffer [4][128];

  assign lane_entry_ready = entry_ready;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_read_ready[lane] = !(lane_done_valid[lane] && lane_done_write[lane]);
    end
  end

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      ring_entry_t item;
      logic full_next;
      logic slot_free_next;
      if (!rst_n) begin
        entry_full[lane] <= 1'b0;
        entry_take[lane] <= 1'b0;
        entry_ready[lane] <= 1'b0;
        for (int slot = 0; slot < RING_SLOTS; slot++) begin
          slot_laps[lane][slot] = 0;
        end
        lane_done_valid[lane] <= 1'b0;
        lane_read_data_valid[lane] <= 1'b0;
        ring[lane].delete();
      end else begin
        if (lane_done_valid[lane] && lane_done_write[lane]) begin
          buffer[lane][lane_done_addr[7*lane +: 7]] = lane_done_data[128*lane +: 128];
        end
        lane_read_data_valid[lane] <= lane_read_valid[lane] && lane_read_ready[lane];
        if (lane_read_valid[lane] && lane_read_ready[lane]) begin
          lane_read_data[128*lane +: 128] <= buffer[lane][lane_read_addr[7*lane +: 7]];
        end
        full_next = (lane_entry_valid[lane] && lane_entry_ready[lane]) || (entry_full[lane] && !entry_take[lane]);
        slot_free_next = slot_laps[lane][(cycle + 1) % RING_SLOTS] == 0;
        entry_full[lane] <= full_next;
        entry_take[lane] <= full_next && slot_free_next;
        entry_ready[lane] <= !full_next || slot_free_next;
        if (entry_take[lane]) begin
          slot_laps[lane][cycle % RING_SLOTS] = RING_LAPS - 1;
        end else if (slot_laps[lane][cycle % RING_SLOTS] != 0) begin
          slot_laps[lane][cycle % RING_SLOTS]--;
        end
        if (entry_take[lane]) begin
          item.exit_cycle = cycle + RING_LATENCY;
          item.data = keystream(held_key[lane], held_block[lane]);
          if (inject != 0 && held_tag[lane][2:0] == 3'd0 && (cycle % 97) == 5) begin
            item.data[3] = !item.data[3];
          end
          item.addr = held_addr[lane];
          item.write = held_write[lane];
          item.tag = held_tag[lane];
          ring[lane].push_back(item);
        end
        if (lane_entry_valid[lane] && lane_entry_ready[lane]) begin
          held_key[lane] <= lane_entry_key;
          held_block[lane] <= lane_entry_block;
          held_addr[lane] <= lane_entry_addr;
          held_write[lane] <= lane_entry_write;
          held_tag[lane] <= lane_entry_tag;
        end
        lane_done_valid[lane] <= 1'b0;
        if (ring[lane].size() != 0 && ring[lane][0].exit_cycle == cycle + 1) begin
          item = ring[lane].pop_front();
          lane_done_valid[lane] <= 1'b1;
          lane_done_write[lane] <= item.write;
          lane_done_addr[7*lane +: 7] <= item.addr;
          lane_done_tag[4*lane +: 4] <= item.tag;
          lane_done_data[128*lane +: 128] <= item.data;
        end
      end
    end
  end

  // one block at a time on the entry bus
  always @(posedge clk) begin
    if (cycle >= window_start && cycle < window_start + 1000 && (lane_entry_valid & lane_entry_ready) != 0) begin
      issued_in_window++;
    end
    if (rst_n && $countones(lane_entry_valid) > 1) begin
      $error("entry bus offered to two lanes");
      errors++;
    end
  end

  // MAC PARTITION: CACHE-MEM ISSUE AND FORCED REKEY
  int cm_context;
  int cm_epoch;
  int cm_switch_beat;
  int epoch_of_context [int][int];

  assign cm_iss_valid = rst_n;
  assign cm_iss_key = cm_key(cm_context);
  assign cm_iss_iv = cm_iv(cm_context, cm_epoch);

  always @(posedge clk) begin
    if (!rst_n) begin
      cm_context <= 0;
      cm_epoch <= 0;
      cm_force_req <= 1'b0;
    end else begin
      if (cm_iss_epoch_done) begin
        cm_epoch <= cm_epoch + 1;
      end
      if (cycle == force_cycle) begin
        cm_force_req <= 1'b1;
      end
      if (cm_force_switch) begin
        if (!cm_force_req) begin
          $error("switch without a forced rekey");
          errors++;
        end
        cm_force_req <= 1'b0;
        cm_context <= cm_context + 1;
        cm_epoch <= 0;
        cm_switch_beat <= cm_accepted;
      end
      // epoch length by the J0 block that the scheduler gives to a lane
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_entry_valid[lane] && lane_entry_ready[lane] && lane_entry_tag[2:0] == 3'd1) begin
          epoch_of_context[cm_context][cm_epoch] = int'(cfg_epoch_len);
        end
      end
    end
  end

  // MAC PARTITION: FOLDS
  typedef struct {
    int           ready_cycle;
    logic [127:0] value;
  } ghash_t;

  ghash_t       cm_results [$];
  ghash_t       io_results [$];
  logic [127:0] cm_accumulator;
  int           cm_folded;
  logic [127:0] io_accumulator;
  int           io_folded;


  always @(posedge clk) begin
    ghash_t result;
    if (!rst_n) begin
      cm_accumulator = '0;
      cm_folded = 0;
      io_accumulator = '0;
      io_folded = 0;
      io_fold_ready <= 1'b0;
      cm_results.delete();
      io_results.delete();
    end else begin
      if (cm_ghash_valid && cm_ghash_ready) begin
        void'(cm_results.pop_front());
      end
      if (io_ghash_valid && io_ghash_ready) begin
        void'(io_results.pop_front());
      end
      if (cm_fold_valid) begin
        cm_accumulator = rotl(cm_accumulator, 1) ^ cm_fold_data;
        cm_folded++;
      end
      if ((cm_fold_valid && cm_fold_last) || cm_fold_close) begin
        if (debug) $display("%0d mac ghash n %0d acc %h", cycle, cm_folded, cm_accumulator);
        result.ready_cycle = cycle + GHASH_LATENCY;
        result.value = rotl(cm_accumulator, 1) ^ {64'd0, 64'(128 * cm_folded)};
        cm_results.push_back(result);
        cm_accumulator = '0;
        cm_folded = 0;
      end
      if (io_fold_valid && io_fold_ready) begin
        if (io_fold_first) begin
          io_accumulator = io_fold_data;
          io_folded = 0;
        end else begin
          io_accumulator = rotl(io_accumulator, 1) ^ io_fold_data;
          io_folded++;
        end
        if (io_fold_last) begin
          result.ready_cycle = cycle + GHASH_LATENCY;
          result.value = rotl(io_accumulator, 1) ^ {64'd128, 64'(128 * io_folded)};
          io_results.push_back(result);
        end
      end
      io_fold_ready <= ($urandom_range(999) < fold_ready_permille);
    end
    // results are presented from flops, as the partition does
    cm_ghash_valid <= rst_n && cm_results.size() != 0 && cm_results[0].ready_cycle <= cycle + 1;
    cm_ghash <= (cm_results.size() != 0) ? cm_results[0].value : '0;
    io_ghash_valid <= rst_n && io_results.size() != 0 && io_results[0].ready_cycle <= cycle + 1;
    io_ghash <= (io_results.size() != 0) ? io_results[0].value : '0;
  end

  // MAC PARTITION: IO ISSUE
  int io_tlp_count [8];
  int io_answer_wait;
  bit io_answered;

  always @(posedge clk) begin
    if (!rst_n) begin
      io_iss_valid <= 1'b0;
      io_iss_drop <= 1'b0;
      io_answer_wait = 0;
      io_answered = 1'b0;
      for (int sid = 0; sid < 8; sid++) begin
        io_tlp_count[sid] = 0;
      end
    end else begin
      io_iss_valid <= 1'b0;
      io_iss_drop <= 1'b0;
      if (io_iss_tlp_done) begin
        io_tlp_count[io_iss_sid]++;
      end
      if (!io_iss_req) begin
        io_answered = 1'b0;
        io_answer_wait = 0;
      end else if (!io_answered) begin
        io_answer_wait++;
        if (io_answer_wait == 2) begin
          io_answered = 1'b1;
          if (io_active[io_iss_sid]) begin
            io_iss_valid <= 1'b1;
            io_iss_key <= io_key(io_iss_sid);
            io_iss_iv <= io_iv(io_iss_sid, io_tlp_count[io_iss_sid]);
            io_iss_ctx <= 6'(8 + io_iss_sid);
          end else begin
            io_iss_drop <= 1'b1;
          end
        end
      end
    end
  end

  // MAC PARTITION: HASH SUBKEY
  logic [255:0] hash_key_sent;
  bit           hash_waiting;
  bit           hash_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      hreq_valid <= 1'b0;
      hash_waiting = 1'b0;
      hash_seen = 1'b0;
    end else begin
      if (cycle == hash_cycle) begin
        hreq_valid <= 1'b1;
        hreq_key <= cm_key(77);
      end
      if (hreq_valid && hreq_ready) begin
        hreq_valid <= 1'b0;
        hash_key_sent = hreq_key;
        hash_waiting = 1'b1;
      end
      if (hresp_valid) begin
        if (!hash_waiting || hresp_data != keystream(hash_key_sent, '0)) begin
          $error("hash subkey response wrong or unexpected");
          errors++;
        end
        hash_waiting = 1'b0;
        hash_seen = 1'b1;
      end
    end
  end

  // CACHE-MEM SOURCE
  int           cm_credit;
  int           cm_accepted;
  int           cm_offered;
  int           cm_backlog_max;
  logic [127:0] cm_plain [$];
  int           cm_accept_cycle [$];
  bit           sources_on;

  always @(posedge clk) begin
    if (!rst_n) begin
      cm_in_valid <= 1'b0;
      cm_credit = 0;
      cm_accepted = 0;
      cm_offered = 0;
      cm_backlog_max = 0;
    end else begin
      if (cm_in_valid && cm_in_ready) begin
        cm_plain.push_back(cm_in_data);
        cm_accept_cycle.push_back(cycle);
        cm_accepted++;
      end
      if (sources_on && cm_rate_permille > 0) begin
        cm_credit += cm_rate_permille;
        if (cm_credit >= 1000) begin
          cm_credit -= 1000;
          cm_offered++;
        end
      end
      if (cycle > 1000 && cm_offered - cm_accepted > cm_backlog_max) begin
        cm_backlog_max = cm_offered - cm_accepted;
      end
      if (cm_offered > cm_accepted + ((cm_in_valid && cm_in_ready) ? 1 : 0) || (cm_in_valid && !cm_in_ready)) begin
        if (!(cm_in_valid && !cm_in_ready)) begin
          cm_in_data <= {$urandom, $urandom, $urandom, $urandom};
        end
        cm_in_valid <= 1'b1;
      end else begin
        cm_in_valid <= 1'b0;
      end
    end
  end

  // IO SOURCE
  typedef struct {
    int           sid;
    int           len;
    logic [127:0] hdr;
    logic [127:0] payload [$];
    int           tlp;
    bit           cut;
  } tlp_t;

  tlp_t tlp_expect [$];
  tlp_t tlp_sending;
  int   tlp_beat;
  bit   tlp_busy;
  int   tlp_next_sid;
  int   io_made;
  int   io_dropped_model;
  int   io_dropped_seen;
  int   io_model_count [8];

  function automatic bit tlp_kept(input int sid, input int len);
    return cfg_io_en[sid] && len <= 16 && io_active[sid];
  endfunction

  always @(posedge clk) begin
    int beats;
    if (!rst_n) begin
      io_in_valid <= 1'b0;
      tlp_busy = 1'b0;
      tlp_next_sid = 0;
      io_made = 0;
      io_dropped_model = 0;
      for (int sid = 0; sid < 8; sid++) begin
        io_model_count[sid] = 0;
      end
    end else begin
      if (io_in_valid && io_in_ready) begin
        tlp_beat++;
        beats = (tlp_sending.len == 0) ? 1 : tlp_sending.len;
        if (tlp_beat == beats) begin
          tlp_busy = 1'b0;
        end else if (bad_tlps != 0 && tlp_sending.len >= 3 && tlp_beat == 2 && tlp_sending.sid == 5) begin
          // protocol error: the next TLP starts early and this one is dropped
          tlp_busy = 1'b0;
          if (tlp_kept(tlp_sending.sid, tlp_sending.len)) begin
            void'(tlp_expect.pop_back());
            io_dropped_model++;
          end
        end
      end
      if (!tlp_busy && sources_on && io_made < io_load) begin
        tlp_sending.sid = tlp_next_sid;
        tlp_next_sid = (tlp_next_sid + 1) % 8;
        tlp_sending.len = (io_len_max == 4) ? 4 : $urandom_range(io_len_max);
        if (bad_tlps != 0 && $urandom_range(9) == 0) begin
          tlp_sending.len = 17 + $urandom_range(14);
        end
        tlp_sending.hdr = {$urandom, $urandom, $urandom, 32'(io_made)};
        tlp_sending.payload.delete();
        beats = (tlp_sending.len == 0) ? 1 : tlp_sending.len;
        for (int beat = 0; beat < beats; beat++) begin
          tlp_sending.payload.push_back({$urandom, $urandom, $urandom, $urandom});
        end
        tlp_sending.cut = 1'b0;
        if (tlp_kept(tlp_sending.sid, tlp_sending.len)) begin
          tlp_sending.tlp = io_model_count[tlp_sending.sid];
          io_model_count[tlp_sending.sid]++;
          tlp_expect.push_back(tlp_sending);
        end else begin
          io_dropped_model++;
        end
        tlp_beat = 0;
        tlp_busy = 1'b1;
        io_made++;
      end
      if (tlp_busy) begin
        io_in_valid <= 1'b1;
        io_in_first <= (tlp_beat == 0);
        io_in_data <= tlp_sending.payload[tlp_beat];
        io_in_hdr <= tlp_sending.hdr;
        io_in_sid <= 3'(tlp_sending.sid);
        io_in_len <= 5'(tlp_sending.len);
      end else begin
        io_in_valid <= 1'b0;
      end
      if (stat_io_dropped) begin
        io_dropped_seen++;
      end
    end
  end

  // OUTPUT READY
  always @(posedge clk) begin
    if (!rst_n) begin
      ct_out_ready <= 1'b0;
    end else if (cycle >= stall_start && cycle < stall_start + stall_cycles) begin
      ct_out_ready <= 1'b0;
    end else begin
      ct_out_ready <= ($urandom_range(999) < ready_permille);
    end
  end

  // CHECKER: CACHE-MEM
  int           cm_out;
  int           cm_ctx_model;
  int           cm_epoch_model;
  int           cm_pos_model;
  int           cm_len_model;
  logic [127:0] cm_acc_model;
  logic [127:0] tag_expect [$];
  int           tag_late [$];
  int           latency_max;
  int           ready_low_cycle;
  int           tags_seen;
  int           beats_out;
  int           window_start;
  int           window_beats;
  int           io_window_beats;

  function automatic void cm_close_model();
    logic [127:0] tag;
    if (cm_pos_model != 0) begin
      tag = rotl(cm_acc_model, 1) ^ {64'd0, 64'(128 * cm_pos_model)}
            ^ keystream(cm_key(cm_ctx_model), {cm_iv(cm_ctx_model, cm_epoch_model), 32'd1});
      tag_expect.push_back(tag);
      if (debug) $display("model tag ctx %0d epoch %0d n %0d acc %h j0ks %h tag %h", cm_ctx_model, cm_epoch_model, cm_pos_model, cm_acc_model, keystream(cm_key(cm_ctx_model), {cm_iv(cm_ctx_model, cm_epoch_model), 32'd1}), tag);
      tag_late.push_back(0);
      cm_epoch_model++;
    end
    cm_pos_model = 0;
    cm_acc_model = '0;
  endfunction

  always @(posedge clk) begin
    logic [127:0] expect_data;
    int           accepted_at;
    if (!rst_n) begin
      cm_out = 0;
      cm_ctx_model = 0;
      cm_epoch_model = 0;
      cm_pos_model = 0;
      cm_acc_model = '0;
      latency_max = 0;
      ready_low_cycle = 0;
      tags_seen = 0;
      beats_out = 0;
    end else begin
      if (cm_force_switch) begin
        cm_close_model();
        cm_ctx_model++;
        cm_epoch_model = 0;
      end
      if (!ct_out_ready) begin
        ready_low_cycle = cycle;
      end
      if (ct_out_valid && ct_out_ready) begin
        beats_out++;
        if (cycle >= window_start && cycle < window_start + 1000) begin
          window_beats++;
          if (ct_out_kind[1]) io_window_beats++;
        end
        if (ct_out_kind == 2'd0) begin
          if (cm_plain.size() == 0) begin
            $error("cache-mem beat with nothing accepted");
            errors++;
          end else begin
            if (cm_pos_model == 0) begin
              cm_len_model = epoch_of_context[cm_ctx_model][cm_epoch_model];
            end
            expect_data = cm_plain.pop_front()
                          ^ keystream(cm_key(cm_ctx_model), {cm_iv(cm_ctx_model, cm_epoch_model), 32'(cm_pos_model + 2)});
            accepted_at = cm_accept_cycle.pop_front();
            if (ct_out_data !== expect_data || ct_out_hdr_valid !== 1'b0 || ct_out_sid !== 3'd0) begin
              $error("cache-mem beat %0d wrong", cm_out);
              errors++;
            end
            if (ready_low_cycle < accepted_at) begin
              if (cycle - accepted_at > latency_max) begin
                latency_max = cycle - accepted_at;
              end
              if (cycle - accepted_at > 5) begin
                $error("cache-mem beat %0d took %0d cycles", cm_out, cycle - accepted_at);
                errors++;
              end
            end
            for (int index = 0; index < tag_late.size(); index++) begin
              tag_late[index]++;
              if (tag_late[index] >= 16) begin
                $error("tag not sent before the 16th beat of the next epoch");
                errors++;
              end
            end
            cm_acc_model = rotl(cm_acc_model, 1) ^ expect_data;
            cm_pos_model++;
            cm_out++;
            if (cm_pos_model == cm_len_model) begin
              cm_close_model();
            end
          end
        end else if (ct_out_kind == 2'd1) begin
          // the epoch closed by a forced rekey ends when its tag appears
          if (tag_expect.size() == 0 && cm_force_req && cm_plain.size() == 0) begin
            cm_close_model();
          end
          if (tag_expect.size() == 0) begin
            $error("tag before its epoch ended");
            errors++;
          end else begin
            if (ct_out_data !== tag_expect.pop_front()) begin
              $error("tag %0d wrong: got %h", tags_seen, ct_out_data);
              errors++;
            end
            void'(tag_late.pop_front());
          end
          tags_seen++;
        end
      end
    end
  end

  // CHECKER: IO
  int           io_out;
  int           io_beat;
  logic [127:0] io_acc_model;
  int           mac_seen;

  always @(posedge clk) begin
    logic [127:0] expect_data;
    tlp_t         tlp;
    if (!rst_n) begin
      io_out = 0;
      io_beat = 0;
      mac_seen = 0;
    end else if (ct_out_valid && ct_out_ready && ct_out_kind[1]) begin
      if (tlp_expect.size() == 0) begin
        $error("io beat with no TLP expected");
        errors++;
      end else begin
        tlp = tlp_expect[0];
        if (io_beat == 0) begin
          io_acc_model = tlp.hdr;
          if (ct_out_hdr_valid !== 1'b1 || ct_out_hdr !== tlp.hdr || ct_out_len !== 5'(tlp.len)) begin
            $error("io TLP %0d header sideband wrong", io_out);
            errors++;
          end
        end else if (ct_out_hdr_valid !== 1'b0 || ct_out_hdr !== '0) begin
          $error("io TLP %0d header on a later beat", io_out);
          errors++;
        end
        if (ct_out_sid !== 3'(tlp.sid)) begin
          $error("io TLP %0d sub-stream wrong", io_out);
          errors++;
        end
        if (io_beat < tlp.len) begin
          expect_data = tlp.payload[io_beat] ^ keystream(io_key(tlp.sid), {io_iv(tlp.sid, tlp.tlp), 32'(io_beat + 2)});
          if (ct_out_kind !== 2'd2 || ct_out_data !== expect_data) begin
            $error("io TLP %0d beat %0d wrong", io_out, io_beat);
            errors++;
          end
          io_acc_model = rotl(io_acc_model, 1) ^ expect_data;
          io_beat++;
        end else begin
          expect_data = rotl(io_acc_model, 1) ^ {64'd128, 64'(128 * tlp.len)}
                        ^ keystream(io_key(tlp.sid), {io_iv(tlp.sid, tlp.tlp), 32'd1});
          if (ct_out_kind !== 2'd3 || ct_out_data !== expect_data) begin
            $error("io TLP %0d MAC wrong", io_out);
            errors++;
          end
          void'(tlp_expect.pop_front());
          io_beat = 0;
          io_out++;
          mac_seen++;
        end
      end
    end
  end

  // STATUS PULSES
  int tag_pulses;
  int mac_pulses;

  always @(posedge clk) begin
    if (!rst_n) begin
      tag_pulses = 0;
      mac_pulses = 0;
    end else begin
      tag_pulses += int'(stat_cm_tag_sent);
      mac_pulses += int'(stat_io_mac_sent);
    end
  end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("inject=%d", inject)) inject = 0;
    if (!$value$plusargs("debug=%d", debug)) debug = 0;
    void'($urandom(seed));
    run_cycles = 6000;
    cm_rate_permille = 741;
    io_load = 1000000;
    ready_permille = 1000;
    fold_ready_permille = 1000;
    io_len_max = 4;
    epoch_len = 16;
    stall_start = -1;
    stall_cycles = 0;
    force_cycle = -1;
    hash_cycle = -1;
    bad_tlps = 0;
    io_active = 8'hff;
    errors = 0;
    window_start = 1 << 30;
    window_beats = 0;
    io_window_beats = 0;
    issued_in_window = 0;
    cfg_io_en = 8'hff;
    case (test_name)
      "basic": begin
        io_len_max = 16;
        hash_cycle = 900;
      end
      "latency": begin
        cm_rate_permille = 1000;
        io_len_max = 16;
        run_cycles = 5000;
      end
      "linkrate": begin
        io_load = 0;
        epoch_len = 128;
        run_cycles = 12000;
      end
      "mixed": begin
        epoch_len = 128;
        run_cycles = 5000;
        window_start = 3000;
      end
      "stall": begin
        io_len_max = 16;
        stall_start = 1500;
        stall_cycles = 1000;
        run_cycles = 5000;
      end
      "random": begin
        ready_permille = 600;
        fold_ready_permille = 700;
        io_len_max = 16;
        cm_rate_permille = 500;
        hash_cycle = 2000;
      end
      "rekey": begin
        io_len_max = 16;
        epoch_len = 40;
        force_cycle = 1717;
        ready_permille = 900;
        run_cycles = 5000;
      end
      "drop": begin
        io_len_max = 16;
        io_active = 8'b1110_1111;
        cfg_io_en = 8'b1111_1011;
        bad_tlps = 1;
        cm_rate_permille = 300;
      end
      default: begin
        $error("unknown test %s", test_name);
        errors++;
      end
    endcase
    cfg_epoch_len = 8'(epoch_len);
    cfg_cm_en = 1'b1;
    sources_on = 1'b0;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    sources_on = 1'b1;
    while (cycle < run_cycles) begin
      @(posedge clk);
      if (test_name == "random" && cycle == 3000) begin
        cfg_epoch_len = 8'd23;
      end
    end
    sources_on = 1'b0;
    io_load = 0;
    // drain
    for (int wait_cycles = 0; wait_cycles < 4000; wait_cycles++) begin
      @(posedge clk);
      if (cm_plain.size() == 0 && tlp_expect.size() == 0 && tag_expect.size() == 0
          && !cm_in_valid && !io_in_valid && !tlp_busy && !ct_out_valid) begin
        break;
      end
    end
    repeat (20) @(posedge clk);
    if (cm_plain.size() != 0 || tlp_expect.size() != 0 || tag_expect.size() != 0) begin
      $error("left over after drain: %0d cache-mem beats, %0d TLPs, %0d tags",
             cm_plain.size(), tlp_expect.size(), tag_expect.size());
      errors++;
    end
    if (tag_pulses != tags_seen || mac_pulses != mac_seen) begin
      $error("status pulses %0d tags %0d MACs, seen %0d and %0d", tag_pulses, mac_pulses, tags_seen, mac_seen);
      errors++;
    end
    if (io_dropped_seen != io_dropped_model) begin
      $error("dropped TLPs %0d, expected %0d", io_dropped_seen, io_dropped_model);
      errors++;
    end
    if (hash_cycle >= 0 && !hash_seen) begin
      $error("no hash subkey response");
      errors++;
    end
    if (test_name == "linkrate" && cm_backlog_max > 8) begin
      $error("cache-mem backlog grew to %0d beats", cm_backlog_max);
      errors++;
    end
    if (test_name == "rekey" && cm_ctx_model != 1) begin
      $error("forced rekey not seen at the output");
      errors++;
    end
    $display("cache-mem beats %0d, tags %0d, io TLPs %0d, dropped %0d, output beats %0d",
             cm_out, tags_seen, io_out, io_dropped_seen, beats_out);
    $display("FIGURE cm_latency_cycles %0d", latency_max);
    $display("FIGURE cm_backlog_max %0d", cm_backlog_max);
    if (test_name == "mixed") begin
      $display("FIGURE keystream_per_kcycle %0d", window_beats);
      $display("blocks issued in the window %0d, io beats %0d", issued_in_window, io_window_beats);
      if (window_beats < 950) begin
        $error("throughput %0d beats per 1000 cycles", window_beats);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  int quiet;
  always @(posedge clk) begin
    if (!rst_n || (ct_out_valid && ct_out_ready) || !(cm_plain.size() != 0 || tlp_expect.size() != 0)
        || !ct_out_ready) begin
      quiet = 0;
    end else begin
      quiet++;
      if (quiet == 2000) begin
        $display("stall at %0d: cm %0d left, tlps %0d, io state %0d issue %0d desc head %b drop %b trunc %b ks %b j0space %b j0busy %b out %b mac %b/%b hdrs %0d",
                 cycle, cm_plain.size(), tlp_expect.size(), dut.u_io_path.state, dut.u_issue.io_state,
                 dut.u_io_desc.head_valid, dut.desc_head_drop, dut.desc_head_trunc, dut.io_ks_valid, dut.io_j0_space,
                 dut.io_j0_busy, dut.io_out_valid, dut.u_io_path.mac_valid, dut.u_io_path.mac_pending, dut.u_io_path.tlp_ahead);
        $display("  fetch io: order %0d avail %p lane count %p flight %p rec %0d j0q %0d pending %b flight %b",
                 dut.u_io_fetch.order_count, dut.u_io_fetch.data_avail, dut.u_io_fetch.lane_count, dut.u_io_fetch.lane_flight,
                 dut.u_io_fetch.record_count, dut.u_io_fetch.j0q_count, dut.u_io_fetch.j0_pending, dut.u_io_fetch.j0_flight);
        $display("  desc alloc %0d issue %0d head %0d closed %b decided %b used %0d ingress expect %b left %0d hold used %0d", dut.u_io_desc.alloc_index, dut.u_io_desc.issue_index, dut.u_io_desc.head_index, dut.u_io_desc.closed, dut.u_io_desc.decided, dut.u_io_desc.used, dut.u_io_ingress.expect_first, dut.u_io_ingress.beats_left, dut.u_io_ingress.hold_used);
        $display("  cm: ready %b window %0d ks depth %0d primed %b", cm_in_ready, dut.u_issue.cm_window, dut.cm_ks_depth, dut.u_cm_path.primed);
        $display("BENCH FAIL (no output for 2000 cycles)");
        $finish;
      end
    end
  end

endmodule
