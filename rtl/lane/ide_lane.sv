// AES-256 lane: entry register, ring of round units and keystream buffer.
module ide_lane
  import ide_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out,

  input  logic                   entry_valid,
  output logic                   entry_ready,
  input  logic [255:0]           entry_key,
  input  logic [127:0]           entry_block,
  input  logic [LANE_ADDR_W-1:0] entry_addr,
  input  logic                   entry_write,
  input  logic [LANE_TAG_W-1:0]  entry_tag,

  output logic                   done_valid,
  output logic [LANE_ADDR_W-1:0] done_addr,
  output logic                   done_write,
  output logic [LANE_TAG_W-1:0]  done_tag,
  output logic [127:0]           done_data,

  input  logic                   read_valid,
  input  logic [LANE_ADDR_W-1:0] read_addr,
  output logic                   read_ready,
  output logic                   read_data_valid,
  output logic [127:0]           read_data
);

  localparam int PASS_WIDTH = $clog2(PASSES);
  localparam int LAST_UNIT = ROUND_UNITS - 1;
  localparam int EXIT_UNIT = 13 % ROUND_UNITS;
  localparam int FEED_UNIT = (LAST_UNIT + ROUND_UNITS - 1) % ROUND_UNITS;

  // scan chains are stitched by the flow
  assign scan_out = 2'b00;

  // RING
  logic                   ring_valid [ROUND_UNITS];
  logic [PASS_WIDTH-1:0]  ring_pass  [ROUND_UNITS];
  logic [LANE_ADDR_W-1:0] ring_addr  [ROUND_UNITS];
  logic                   ring_write [ROUND_UNITS];
  logic [LANE_TAG_W-1:0]  ring_tag   [ROUND_UNITS];
  logic [127:0]           ring_state [ROUND_UNITS];
  logic [255:0]           ring_key   [ROUND_UNITS];

  logic                   unit_write_pending [ROUND_UNITS];
  logic                   unit_done_valid    [ROUND_UNITS];
  logic [LANE_ADDR_W-1:0] unit_done_addr     [ROUND_UNITS];
  logic                   unit_done_write    [ROUND_UNITS];
  logic [LANE_TAG_W-1:0]  unit_done_tag      [ROUND_UNITS];
  logic [127:0]           unit_done_data     [ROUND_UNITS];

  logic                   entry_take;
  logic [LANE_ADDR_W-1:0] held_addr;
  logic                   held_write;
  logic [LANE_TAG_W-1:0]  held_tag;
  logic [127:0]           held_state;
  logic [255:0]           held_key;

  for (genvar u = 0; u < ROUND_UNITS; u++) begin : g_unit
    localparam int SOURCE = (u + ROUND_UNITS - 1) % ROUND_UNITS;

    ide_lane_unit #(
      .UNIT (u)
    ) u_unit (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .scan_en       (scan_en),
      .in_valid      (ring_valid[SOURCE]),
      .in_pass       (ring_pass[SOURCE]),
      .in_addr       (ring_addr[SOURCE]),
      .in_write      (ring_write[SOURCE]),
      .in_tag        (ring_tag[SOURCE]),
      .in_state      (ring_state[SOURCE]),
      .in_key        (ring_key[SOURCE]),
      .out_valid     (ring_valid[u]),
      .out_pass      (ring_pass[u]),
      .out_addr      (ring_addr[u]),
      .out_write     (ring_write[u]),
      .out_tag       (ring_tag[u]),
      .out_state     (ring_state[u]),
      .out_key       (ring_key[u]),
      .entry_take    (u == LAST_UNIT ? entry_take : 1'b0),
      .entry_addr    (held_addr),
      .entry_write   (held_write),
      .entry_tag     (held_tag),
      .entry_state   (held_state),
      .entry_key     (held_key),
      .write_pending (unit_write_pending[u]),
      .done_valid    (unit_done_valid[u]),
      .done_addr     (unit_done_addr[u]),
      .done_write    (unit_done_write[u]),
      .done_tag      (unit_done_tag[u]),
      .done_data     (unit_done_data[u])
    );
  end

  assign done_valid = unit_done_valid[EXIT_UNIT];
  assign done_addr = unit_done_addr[EXIT_UNIT];
  assign done_write = unit_done_write[EXIT_UNIT];
  assign done_tag = unit_done_tag[EXIT_UNIT];
  assign done_data = unit_done_data[EXIT_UNIT];

  // ENTRY REGISTER
  // The slot that leaves the last unit in the next cycle is known one cycle ahead from the
  // unit before it. The take decision and entry_ready are therefore both flops, and the
  // register accepts a new block in the same cycle that its block moves into the ring.
  logic entry_full;
  logic entry_accept;
  logic full_next;
  logic slot_free_next;

  assign entry_accept = entry_valid && entry_ready;
  assign full_next = entry_accept || (entry_full && !entry_take);

  if (EXIT_UNIT == LAST_UNIT) begin : g_exit_last
    assign slot_free_next = !ring_valid[FEED_UNIT] || (ring_pass[FEED_UNIT] == PASS_WIDTH'(PASSES - 1));
  end else begin : g_exit_inner
    assign slot_free_next = !ring_valid[FEED_UNIT];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_full <= 1'b0;
      entry_take <= 1'b0;
      entry_ready <= 1'b0;
    end else begin
      entry_full <= full_next;
      entry_take <= full_next && slot_free_next;
      entry_ready <= !full_next || slot_free_next;
    end
  end

  // Round key 0 is added on the way in. The register's gate opens only for an accepted block,
  // and entry_valid reaches that one gate alone, so its wide fanout is gone.
  logic held_clk;

  ide_clock_gate u_held_gate (
    .clk         (core_clk),
    .enable      (entry_accept),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_addr <= entry_addr;
    held_write <= entry_write;
    held_tag <= entry_tag;
    held_state <= entry_block ^ entry_key[255:128];
    held_key <= entry_key;
  end

  // the ring reads the register only after a block was accepted into it
  always_ff @(posedge core_clk) begin
    if (core_rst_n && entry_take) begin
      assert (entry_full);
    end
  end

  // KEYSTREAM BUFFER
  logic                   read_accept;
  logic                   buffer_write;
  logic [LANE_ADDR_W-1:0] buffer_addr;

  assign read_accept = read_valid && read_ready;
  assign buffer_write = done_valid && done_write;
  assign buffer_addr = buffer_write ? done_addr : read_addr;

  // a ring write always wins, so reads are refused one cycle ahead of it
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_ready <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_ready <= !unit_write_pending[EXIT_UNIT];
      read_data_valid <= read_accept;
    end
  end

  ide_sram_128x64 u_buffer_high (
    .clk   (core_clk),
    .read  (read_accept),
    .write (buffer_write),
    .addr  (buffer_addr),
    .wdata (done_data[127:64]),
    .rdata (read_data[127:64])
  );

  ide_sram_128x64 u_buffer_low (
    .clk   (core_clk),
    .read  (read_accept),
    .write (buffer_write),
    .addr  (buffer_addr),
    .wdata (done_data[63:0]),
    .rdata (read_data[63:0])
  );

endmodule
