// Scheduler: issues cache-mem, io and hash-subkey blocks to the four lanes.
module ide_core_issue
  import ide_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // LANE ENTRY
  input  logic [3:0]            lane_entry_ready,
  output logic [3:0]            lane_entry_valid,
  output logic [255:0]          lane_entry_key,
  output logic [127:0]          lane_entry_block,
  output logic [6:0]            lane_entry_addr,
  output logic                  lane_entry_write,
  output logic [3:0]            lane_entry_tag,

  // CACHE-MEM
  input  logic                  cm_run,
  input  logic                  cm_flush,
  input  logic                  cm_gen,
  input  logic                  cm_accept,
  input  logic [7:0]            cfg_epoch_len,
  input  logic                  cm_iss_valid,
  input  logic [255:0]          cm_iss_key,
  input  logic [95:0]           cm_iss_iv,
  output logic                  cm_iss_epoch_done,
  input  logic [3:0][6:0]       cm_data_entry_addr,
  input  logic [3:0][6:0]       cm_j0_entry_addr,
  input  logic                  cm_record_space,
  output logic                  cm_issue_data,
  output logic                  cm_issue_j0,
  output logic [7:0]            cm_issue_info,
  output logic                  cm_window_full,

  // IO
  input  logic                  desc_valid,
  input  logic [2:0]            desc_sid,
  input  logic [4:0]            desc_len,
  output logic                  desc_decide,
  output logic                  desc_drop,
  output logic [5:0]            desc_ctx,
  output logic                  desc_next,
  output logic                  io_iss_req,
  output logic [2:0]            io_iss_sid,
  input  logic                  io_iss_valid,
  input  logic                  io_iss_drop,
  input  logic [255:0]          io_iss_key,
  input  logic [95:0]           io_iss_iv,
  input  logic [5:0]            io_iss_ctx,
  output logic                  io_iss_tlp_done,
  input  logic [3:0][6:0]       io_data_entry_addr,
  input  logic [3:0][6:0]       io_j0_entry_addr,
  input  logic [6:0]            io_data_outstanding,
  input  logic                  io_record_space,
  output logic                  io_issue_data,
  output logic                  io_issue_j0,

  // HASH SUBKEY
  input  logic                  hreq_valid,
  output logic                  hreq_ready,
  input  logic [255:0]          hreq_key,
  input  logic                  hash_done,
  input  logic [511:0]          lane_done_data,
  output logic                  hresp_valid,
  output logic [127:0]          hresp_data,

  output logic [1:0]            issue_lane
);

  localparam int WINDOW = 48;
  localparam int WINDOW_MAX = 54;
  localparam int IO_DATA_CREDIT = 48;

  localparam logic [2:0] KIND_CM_DATA = 3'd0;
  localparam logic [2:0] KIND_CM_J0 = 3'd1;
  localparam logic [2:0] KIND_IO_DATA = 3'd2;
  localparam logic [2:0] KIND_IO_J0 = 3'd3;
  localparam logic [2:0] KIND_HASH = 3'd4;

  // LANE MODEL
  // A lane's ring is a loop of 2 * ROUND_UNITS slots, and a block holds its slot for PASSES
  // laps. The scheduler mirrors each lane's entry register and the slots on their way to its
  // entry from the handshake alone, so it knows a cycle ahead whether a lane can take a block.
  // A wrong guess only holds the offer until the lane takes it.
  localparam int RING_SLOTS = 2 * ROUND_UNITS;
  localparam int BUSY_W = $clog2(PASSES);

  logic [3:0]                             entry_held;
  logic [3:0]                             lane_take;
  logic [3:0][RING_SLOTS-1:0][BUSY_W-1:0] slot_busy;      // laps left on the slot that reaches the entry in k cycles

  assign lane_take = entry_held & lane_entry_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_held <= '0;
      slot_busy <= '0;
    end else begin
      entry_held <= (lane_entry_valid & lane_entry_ready) | (entry_held & ~lane_entry_ready);
      for (int lane = 0; lane < 4; lane++) begin
        for (int k = 0; k < RING_SLOTS - 1; k++) begin
          slot_busy[lane][k] <= slot_busy[lane][k + 1];
        end
        if (lane_take[lane]) begin
          slot_busy[lane][RING_SLOTS - 1] <= BUSY_W'(PASSES - 1);
        end else if (slot_busy[lane][0] != '0) begin
          slot_busy[lane][RING_SLOTS - 1] <= slot_busy[lane][0] - 1'b1;
        end else begin
          slot_busy[lane][RING_SLOTS - 1] <= '0;
        end
      end
    end
  end

  // DEADLINES
  // The cycle in which a lane's next free slot reaches its entry, two to RING_SLOTS cycles
  // ahead, from flops only. A block offered now can fill the slots from two cycles ahead on.
  logic [3:0][3:0] deadline;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      deadline[lane] = 4'(RING_SLOTS + 1);
      if (slot_busy[lane][0] == BUSY_W'(1) || (slot_busy[lane][0] == '0 && !entry_held[lane])) begin
        deadline[lane] = 4'(RING_SLOTS);
      end
      for (int k = RING_SLOTS - 1; k >= 2; k--) begin
        if (slot_busy[lane][k] == '0) begin
          deadline[lane] = 4'(k);
        end
      end
    end
  end

  // SLOT AND LANE
  // A lane can take a block in the next cycle when its entry register will be empty or its
  // next slot is free. Of those lanes, the one with the earliest deadline is fed, and lanes
  // with equal deadlines are taken in rotation. Without that order the lanes' free slots
  // bunch, and the bank settles at eight blocks in nine cycles.
  logic [3:0]      lane_free;
  logic            bus_free;
  logic            slot;
  logic [1:0]      lane_pick;
  logic [1:0]      lane_next;
  logic [3:0][3:0] lane_beats;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_free[lane] = (slot_busy[lane][1] == '0)
                        || (lane_entry_ready[lane] ? !lane_entry_valid[lane] : !entry_held[lane]);
    end
  end

  assign bus_free = (lane_entry_valid == '0) || ((lane_entry_valid & lane_entry_ready) != '0);
  assign slot = bus_free && (lane_free != '0);

  // the lane that beats every other lane of a set
  function automatic logic [1:0] first_lane(input logic [3:0] lanes, input logic [3:0][3:0] beats);
    logic [3:0] first;
    logic [1:0] pick;
    for (int i = 0; i < 4; i++) begin
      first[i] = lanes[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && lanes[j] && !beats[i][j]) begin
          first[i] = 1'b0;
        end
      end
    end
    pick = '0;
    for (int i = 1; i < 4; i++) begin
      if (first[i]) begin
        pick = 2'(i);
      end
    end
    return pick;
  endfunction

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        lane_beats[i][j] = (deadline[i] < deadline[j])
                           || (deadline[i] == deadline[j] && 2'(i - lane_next) < 2'(j - lane_next));
      end
    end
  end

  assign issue_lane = lane_pick;

  // CACHE-MEM SEQUENCE
  logic       cm_j0_next;
  logic [7:0] cm_remaining;
  logic [7:0] cm_counter;
  logic [6:0] cm_window;
  logic       cm_can;
  logic       cm_want;
  logic       cm_spare;
  logic       cm_grant;

  // Beyond the window, cache-mem takes only slots that no other request wants, so the
  // bank stays busy across the gaps between io TLPs and that keystream is not issued later.
  assign cm_window_full = (cm_window >= 7'(WINDOW));
  assign cm_can = cm_run && cm_iss_valid && !cm_iss_epoch_done && (!cm_j0_next || cm_record_space);
  assign cm_want = cm_can && !cm_window_full;
  assign cm_spare = cm_can && (cm_window < 7'(WINDOW_MAX));

  // IO SEQUENCE
  typedef enum logic [1:0] {
    IO_IDLE,
    IO_REQUEST,
    IO_ISSUE
  } io_state_t;

  io_state_t     io_state;
  logic          io_j0_next;
  logic [4:0]    io_remaining;
  logic [4:0]    io_counter;
  logic [255:0]  io_key;
  logic [95:0]   io_iv;
  logic          io_want;
  logic          io_grant;

  assign io_want = (io_state == IO_ISSUE)
                   && (io_j0_next ? io_record_space : (io_data_outstanding < 7'(IO_DATA_CREDIT)));

  // HASH SUBKEY
  logic          hash_want;
  logic [4:0]    hash_age;
  logic [255:0]  hash_key;
  logic          hash_urgent;
  logic          hash_grant;

  assign hash_urgent = hash_want && (hash_age == 5'd31);

  // ARBITRATION
  // Two cache-mem data blocks in a row never go to one lane, because the fetch keeps the
  // next three blocks read ahead and a lane's buffer returns one block per cycle. A cache-mem
  // block that finds only that lane free leaves the slot to the other classes.
  logic [1:0] cm_last_lane;
  logic [3:0] cm_lanes;
  logic       cm_slot;
  logic       cm_first;

  assign cm_lanes = lane_free & ~((cm_j0_next ? 4'b0000 : 4'b0001) << cm_last_lane);
  assign cm_slot = bus_free && (cm_lanes != '0);
  assign cm_first = cm_slot && cm_want;

  assign io_grant = slot && io_want && !cm_first && !hash_urgent;
  assign hash_grant = slot && hash_want && (hash_urgent || (!cm_first && !io_want));
  assign cm_grant = cm_slot && !hash_urgent && (cm_want || (cm_spare && !io_want && !hash_want));
  assign lane_pick = cm_grant ? first_lane(cm_lanes, lane_beats) : first_lane(lane_free, lane_beats);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_last_lane <= '0;
    end else if (cm_issue_data) begin
      cm_last_lane <= lane_pick;
    end
  end

  assign cm_issue_data = cm_grant && !cm_j0_next;
  assign cm_issue_j0 = cm_grant && cm_j0_next;
  assign cm_issue_info = cfg_epoch_len;
  assign io_issue_data = io_grant && !io_j0_next;
  assign io_issue_j0 = io_grant && io_j0_next;

  // ENTRY BUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_entry_valid <= '0;
      lane_next <= '0;
    end else if (bus_free) begin
      if (cm_grant || io_grant || hash_grant) begin
        lane_entry_valid <= 4'b0001 << lane_pick;
        lane_next <= lane_pick + 2'd1;
      end else begin
        lane_entry_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cm_grant) begin
      lane_entry_key <= cm_iss_key;
      lane_entry_block <= {cm_iss_iv, 24'd0, cm_j0_next ? 8'd1 : cm_counter};
      lane_entry_addr <= cm_j0_next ? cm_j0_entry_addr[lane_pick] : cm_data_entry_addr[lane_pick];
      lane_entry_write <= 1'b1;
      lane_entry_tag <= {cm_gen, cm_j0_next ? KIND_CM_J0 : KIND_CM_DATA};
    end else if (io_grant) begin
      lane_entry_key <= io_key;
      lane_entry_block <= {io_iv, 27'd0, io_j0_next ? 5'd1 : io_counter};
      lane_entry_addr <= io_j0_next ? io_j0_entry_addr[lane_pick] : io_data_entry_addr[lane_pick];
      lane_entry_write <= 1'b1;
      lane_entry_tag <= {1'b0, io_j0_next ? KIND_IO_J0 : KIND_IO_DATA};
    end else if (hash_grant) begin
      lane_entry_key <= hash_key;
      lane_entry_block <= '0;
      lane_entry_addr <= '0;
      lane_entry_write <= 1'b0;
      lane_entry_tag <= {1'b0, KIND_HASH};
    end
  end

  // The grant comes late from the lanes' entry_ready, so it only selects between counts
  // formed from flops.
  logic [6:0] cm_window_up;
  logic [6:0] cm_window_down;

  assign cm_window_down = cm_window - 7'(cm_accept);
  assign cm_window_up = cm_window + 7'd1 - 7'(cm_accept);

  // CACHE-MEM EPOCHS
  // The epoch-done pulse is a flop, so the partition presents the next epoch's IV from the
  // cycle after it; no block is issued while it is high.
  always_ff @(posedge clk) begin
    if (!rst_n || cm_flush) begin
      cm_j0_next <= 1'b1;
      cm_remaining <= '0;
      cm_counter <= '0;
      cm_iss_epoch_done <= 1'b0;
      cm_window <= '0;
    end else begin
      cm_iss_epoch_done <= 1'b0;
      if (cm_issue_j0) begin
        cm_j0_next <= 1'b0;
        cm_remaining <= cfg_epoch_len;
        cm_counter <= 8'd2;
      end
      if (cm_issue_data) begin
        cm_remaining <= cm_remaining - 1'b1;
        cm_counter <= cm_counter + 1'b1;
        if (cm_remaining == 8'd1) begin
          cm_j0_next <= 1'b1;
          cm_iss_epoch_done <= 1'b1;
        end
      end
      cm_window <= cm_issue_data ? cm_window_up : cm_window_down;
    end
  end

  // IO TLPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      io_state <= IO_IDLE;
      io_iss_req <= 1'b0;
      io_iss_tlp_done <= 1'b0;
      io_j0_next <= 1'b0;
      io_remaining <= '0;
      io_counter <= '0;
    end else begin
      io_iss_tlp_done <= 1'b0;
      case (io_state)
        IO_IDLE: begin
          if (desc_valid) begin
            io_state <= IO_REQUEST;
            io_iss_req <= 1'b1;
          end
        end
        IO_REQUEST: begin
          if (io_iss_valid) begin
            io_state <= IO_ISSUE;
            io_iss_req <= 1'b0;
            io_j0_next <= 1'b1;
            io_remaining <= desc_len;
            io_counter <= 5'd2;
          end else if (io_iss_drop) begin
            io_state <= IO_IDLE;
            io_iss_req <= 1'b0;
          end
        end
        default: begin
          if (io_grant) begin
            io_j0_next <= 1'b0;
            if (!io_j0_next) begin
              io_remaining <= io_remaining - 1'b1;
              io_counter <= io_counter + 1'b1;
            end
            if (io_j0_next ? (io_remaining == '0) : (io_remaining == 5'd1)) begin
              io_state <= IO_IDLE;
              io_iss_tlp_done <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (io_state == IO_IDLE && desc_valid) begin
      io_iss_sid <= desc_sid;
    end
  end

  logic io_key_clk;

  ide_clock_gate u_gate_io_key (
    .clk         (clk),
    .enable      (io_state == IO_REQUEST && io_iss_valid),
    .test_enable (scan_en),
    .gated_clk   (io_key_clk)
  );

  always_ff @(posedge io_key_clk) begin
    io_key <= io_iss_key;
    io_iv <= io_iss_iv;
  end

  assign desc_decide = (io_state == IO_REQUEST) && (io_iss_valid || io_iss_drop);
  assign desc_drop = !io_iss_valid;
  assign desc_ctx = io_iss_ctx;
  assign desc_next = (desc_decide && !io_iss_valid)
                     || (io_grant && (io_j0_next ? (io_remaining == '0) : (io_remaining == 5'd1)));

  // HASH REQUESTS
  // One request is outstanding at a time, so its lane is known at issue and the result is
  // selected by a flop. hresp_data is valid with hresp_valid only.
  logic [1:0] hash_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hreq_ready <= 1'b1;
      hash_want <= 1'b0;
      hash_age <= '0;
      hresp_valid <= 1'b0;
    end else begin
      hresp_valid <= hash_done;
      if (hreq_valid && hreq_ready) begin
        hreq_ready <= 1'b0;
        hash_want <= 1'b1;
        hash_age <= '0;
      end else if (hash_grant) begin
        hash_want <= 1'b0;
      end else if (hash_want && !hash_urgent) begin
        hash_age <= hash_age + 1'b1;
      end
      if (hash_done) begin
        hreq_ready <= 1'b1;
      end
    end
  end

  // The result register's clock runs while a request is outstanding, which covers the edge
  // of hash_done.
  logic hash_key_clk;
  logic hash_result_clk;

  ide_clock_gate u_gate_hash_key (
    .clk         (clk),
    .enable      (hreq_valid && hreq_ready),
    .test_enable (scan_en),
    .gated_clk   (hash_key_clk)
  );

  ide_clock_gate u_gate_hash_result (
    .clk         (clk),
    .enable      (!hreq_ready),
    .test_enable (scan_en),
    .gated_clk   (hash_result_clk)
  );

  always_ff @(posedge hash_key_clk) begin
    hash_key <= hreq_key;
  end

  always_ff @(posedge clk) begin
    if (hash_grant) begin
      hash_lane <= lane_pick;
    end
  end

  always_ff @(posedge hash_result_clk) begin
    hresp_data <= lane_done_data[128*hash_lane +: 128];
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(hash_done && hreq_ready));
    end
  end

endmodule
