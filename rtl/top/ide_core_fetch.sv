// Keystream fetch of one class: lane buffer regions, per-lane prefetch and the J0 queue.
module ide_core_fetch #(
  parameter logic [6:0] DATA_BASE = 7'd0,
  parameter logic [6:0] J0_BASE = 7'd56,
  parameter int INFO_W = 8,
  parameter int PREFETCH = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   flush,

  // ISSUE
  input  logic                   issue_data,
  input  logic                   issue_j0,
  input  logic [1:0]             issue_lane,
  input  logic [INFO_W-1:0]      issue_info,
  output logic [3:0][6:0]        data_entry_addr,
  output logic [3:0][6:0]        j0_entry_addr,
  output logic [6:0]             data_outstanding,
  output logic                   record_space,

  // RING EXIT
  input  logic [3:0]             done_data,
  input  logic [3:0]             done_j0,

  // READ PORTS
  output logic [3:0]             req_valid,
  output logic [3:0][6:0]        req_addr,
  output logic [3:0]             req_j0,
  input  logic [3:0]             grant,
  input  logic [3:0]             ret_data,
  input  logic [3:0]             ret_j0,
  input  logic [3:0][127:0]      read_data,

  // DATA KEYSTREAM
  input  logic                   pop,
  output logic                   head_valid,
  output logic [127:0]           head_data,
  output logic [1:0]             ready_depth,

  // J0 KEYSTREAM
  input  logic                   start,
  input  logic                   start_discard,
  output logic                   record_valid,
  output logic [INFO_W-1:0]      record_info,
  output logic                   j0_busy,
  output logic                   j0_space,
  output logic                   j0q_valid,
  output logic [127:0]           j0q_data,
  input  logic                   j0q_pop
);

  localparam int DATA_SLOTS = 56;
  localparam int ORDER_DEPTH = 64;
  localparam int RECORD_DEPTH = 8;
  localparam int RECORD_W = 2 + 3 + INFO_W;

  // WRITE POINTERS
  logic [3:0][5:0] data_write;
  logic [3:0][2:0] j0_write;
  logic [3:0][5:0] data_read;

  function automatic logic [5:0] next_slot(input logic [5:0] slot);
    if (slot == 6'(DATA_SLOTS - 1)) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_write <= '0;
      j0_write <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (issue_data && issue_lane == 2'(lane)) begin
          data_write[lane] <= next_slot(data_write[lane]);
        end
        if (issue_j0 && issue_lane == 2'(lane)) begin
          j0_write[lane] <= j0_write[lane] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      data_entry_addr[lane] = DATA_BASE + 7'(data_write[lane]);
      j0_entry_addr[lane] = J0_BASE + 7'(j0_write[lane]);
    end
  end

  // ISSUE ORDER OF DATA BLOCKS
  // The first three lane numbers of the queue are also held in flops, so the head's
  // keystream select and the prefetch depth do not decode the queue's read pointer. The
  // issue comes late from the lanes' entry_ready, so it only selects between values formed
  // without it.
  logic [1:0] order_lane [ORDER_DEPTH];
  logic [5:0] order_head;
  logic [5:0] order_tail;
  logic [6:0] order_count;
  logic [6:0] order_count_up;
  logic [6:0] order_count_down;
  logic [1:0] head_lane [3];
  logic [1:0] head_shift [3];
  logic [1:0] lane0;
  logic [1:0] lane1;
  logic [1:0] lane2;

  assign order_count_down = order_count - 7'(pop);
  assign order_count_up = order_count + 7'd1 - 7'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      if (issue_data) begin
        order_tail <= order_tail + 1'b1;
      end
      if (pop) begin
        order_head <= order_head + 1'b1;
      end
      order_count <= issue_data ? order_count_up : order_count_down;
    end
  end

  // The queue's clock runs for the group of four entries under the tail. issue_data is late
  // and stays in the data path.
  for (genvar group = 0; group < ORDER_DEPTH / 4; group++) begin : g_order
    logic            order_clk;
    logic [3:0][1:0] stored;

    ide_clock_gate u_gate_order (
      .clk         (clk),
      .enable      (order_tail[5:2] == 4'(group)),
      .test_enable (scan_en),
      .gated_clk   (order_clk)
    );

    always_ff @(posedge order_clk) begin
      for (int position = 0; position < 4; position++) begin
        if (issue_data && order_tail[1:0] == 2'(position)) begin
          stored[position] <= issue_lane;
        end
      end
    end

    for (genvar position = 0; position < 4; position++) begin : g_position
      assign order_lane[4 * group + position] = stored[position];
    end
  end

  assign head_shift[0] = head_lane[1];
  assign head_shift[1] = head_lane[2];
  assign head_shift[2] = order_lane[order_head + 6'd3];

  always_ff @(posedge clk) begin
    for (int position = 0; position < 3; position++) begin
      if (issue_data && order_count_down == 7'(position)) begin
        head_lane[position] <= issue_lane;
      end else if (pop) begin
        head_lane[position] <= head_shift[position];
      end
    end
  end

  assign lane0 = head_lane[0];
  assign lane1 = head_lane[1];
  assign lane2 = head_lane[2];
  assign data_outstanding = order_count;

  // RESULTS IN THE BUFFERS
  logic [3:0][5:0] data_avail;
  logic [3:0][3:0] j0_avail;
  logic [3:0]      data_request;
  logic [3:0]      j0_request;
  logic [3:0]      data_grant;
  logic [3:0]      j0_grant;

  assign data_grant = grant & ~req_j0;
  assign j0_grant = grant & req_j0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_avail <= '0;
      j0_avail <= '0;
      data_read <= '0;
    end else if (flush) begin
      data_avail <= '0;
      j0_avail <= '0;
      data_read <= data_write;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        data_avail[lane] <= data_avail[lane] + 6'(done_data[lane]) - 6'(data_grant[lane]);
        j0_avail[lane] <= j0_avail[lane] + 4'(done_j0[lane]) - 4'(j0_grant[lane]);
        if (data_grant[lane]) begin
          data_read[lane] <= next_slot(data_read[lane]);
        end
      end
    end
  end

  // PER-LANE PREFETCH
  // PREFETCH blocks per lane, so a lane whose buffer port is taken by a ring write never holds
  // up the blocks of the other lanes.
  localparam int ENTRY_W = $clog2(PREFETCH);

  logic [127:0]            lane_entry [4][PREFETCH];
  logic [3:0][ENTRY_W-1:0] lane_write;
  logic [3:0][ENTRY_W-1:0] lane_read;
  logic [3:0][1:0]         lane_count;
  logic [3:0][1:0]         lane_flight;
  logic [3:0]              lane_pop;

  function automatic logic [ENTRY_W-1:0] next_entry(input logic [ENTRY_W-1:0] entry);
    if (entry == ENTRY_W'(PREFETCH - 1)) begin
      return '0;
    end
    return entry + 1'b1;
  endfunction

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_pop[lane] = pop && (lane0 == 2'(lane));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      lane_write <= '0;
      lane_read <= '0;
      lane_count <= '0;
      lane_flight <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (ret_data[lane]) begin
          lane_write[lane] <= next_entry(lane_write[lane]);
        end
        if (lane_pop[lane]) begin
          lane_read[lane] <= next_entry(lane_read[lane]);
        end
        lane_count[lane] <= lane_count[lane] + 2'(ret_data[lane]) - 2'(lane_pop[lane]);
        lane_flight[lane] <= lane_flight[lane] + 2'(data_grant[lane]) - 2'(ret_data[lane]);
      end
    end
  end

  // one clock gate for each prefetch entry
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar entry = 0; entry < PREFETCH; entry++) begin : g_entry
      logic         entry_clk;
      logic [127:0] stored;

      ide_clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (ret_data[lane] && lane_write[lane] == ENTRY_W'(entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= read_data[lane];
      end

      assign lane_entry[lane][entry] = stored;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      data_request[lane] = (data_avail[lane] != '0)
                           && (3'(lane_count[lane]) + 3'(lane_flight[lane]) < 3'(PREFETCH));
    end
  end

  // IN-ORDER HEAD
  logic [1:0] need1;
  logic [1:0] need2;
  logic       ready1;
  logic       ready2;
  logic       ready3;

  assign need1 = 2'd1 + 2'(lane1 == lane0);
  assign need2 = 2'd1 + 2'(lane2 == lane0) + 2'(lane2 == lane1);
  assign ready1 = (order_count != '0) && (lane_count[lane0] != '0);
  assign ready2 = ready1 && (order_count > 7'd1) && (lane_count[lane1] >= need1);
  assign ready3 = ready2 && (order_count > 7'd2) && (lane_count[lane2] >= need2);
  assign ready_depth = ready3 ? 2'd3 : (ready2 ? 2'd2 : 2'(ready1));
  assign head_valid = ready1;
  assign head_data = lane_entry[lane0][lane_read[lane0]];

  // J0 RECORDS
  logic [RECORD_W-1:0] record_head;
  logic                record_pop;
  logic [3:0]          record_count;
  logic                j0_pending;
  logic                j0_flight;
  logic                j0_drop;
  logic [1:0]          j0_lane;
  logic [2:0]          j0_slot;
  logic [1:0]          j0q_count;

  assign record_pop = start;

  ide_core_fifo #(
    .WIDTH (RECORD_W),
    .DEPTH (RECORD_DEPTH)
  ) u_records (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (flush),
    .push      (issue_j0),
    .push_data ({issue_lane, j0_write[issue_lane], issue_info}),
    .pop       (record_pop),
    .head      (record_head),
    .not_empty (record_valid),
    .count     (record_count)
  );

  assign record_info = record_head[INFO_W-1:0];
  assign record_space = (record_count < 4'(RECORD_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      j0_pending <= 1'b0;
      j0_flight <= 1'b0;
    end else begin
      if (start) begin
        j0_pending <= 1'b1;
      end else if (|j0_grant) begin
        j0_pending <= 1'b0;
      end
      if (|j0_grant) begin
        j0_flight <= 1'b1;
      end else if (|ret_j0) begin
        j0_flight <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      j0_drop <= start_discard;
      j0_lane <= record_head[RECORD_W-1 -: 2];
      j0_slot <= record_head[INFO_W +: 3];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      j0_request[lane] = j0_pending && (j0_lane == 2'(lane)) && (j0_avail[lane] != '0);
    end
  end

  assign j0_busy = j0_pending || j0_flight;
  assign j0_space = !j0_busy && (j0q_count < 2'd2) && record_valid;

  // J0 KEYSTREAM QUEUE
  logic [127:0] j0_return;

  always_comb begin
    j0_return = read_data[0];
    for (int lane = 1; lane < 4; lane++) begin
      if (ret_j0[lane]) begin
        j0_return = read_data[lane];
      end
    end
  end

  ide_core_fifo #(
    .WIDTH (128),
    .DEPTH (2)
  ) u_j0_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (1'b0),
    .push      ((|ret_j0) && !j0_drop),
    .push_data (j0_return),
    .pop       (j0q_pop),
    .head      (j0q_data),
    .not_empty (j0q_valid),
    .count     (j0q_count)
  );

  // READ REQUESTS
  // The J0 read is rare and goes first on its lane.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      req_valid[lane] = j0_request[lane] || data_request[lane];
      req_j0[lane] = j0_request[lane];
      req_addr[lane] = j0_request[lane] ? (J0_BASE + 7'(j0_slot)) : (DATA_BASE + 7'(data_read[lane]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !flush) begin
      assert (!(pop && !head_valid));
      assert (!(start && !record_valid));
      assert (!(issue_data && order_count == 7'(ORDER_DEPTH)));
    end
  end

endmodule
