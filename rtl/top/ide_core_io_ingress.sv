// io ingress: input stage, drop decision at the first beat, hold buffer writes.
module ide_core_io_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PORT
  input  logic         io_in_valid,
  output logic         io_in_ready,
  input  logic [127:0] io_in_data,
  input  logic         io_in_first,
  input  logic [127:0] io_in_hdr,
  input  logic [2:0]   io_in_sid,
  input  logic [4:0]   io_in_len,
  input  logic [7:0]   cfg_io_en,

  // HOLD BUFFER
  output logic         write_a,
  output logic [7:0]   write_a_index,
  output logic [127:0] write_a_data,
  output logic         write_b,
  output logic [7:0]   write_b_index,
  output logic [127:0] write_b_data,
  input  logic         hold_free,

  // DESCRIPTORS
  output logic         alloc,
  output logic [2:0]   alloc_sid,
  output logic [4:0]   alloc_len,
  output logic [7:0]   alloc_start,
  output logic         alloc_closed,
  output logic [4:0]   alloc_beats,
  output logic         close,
  output logic         close_trunc,
  output logic [4:0]   close_beats,
  input  logic [4:0]   desc_used,

  output logic         dropped
);

  localparam int HOLD_WORDS = 256;
  localparam int DESC_DEPTH = 16;

  // INPUT STAGE
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_first;
  logic [127:0] beat_hdr;
  logic [2:0]   beat_sid;
  logic [4:0]   beat_len;
  logic         beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= io_in_valid && io_in_ready;
    end
  end

  ide_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (io_in_valid && io_in_ready),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= io_in_data;
    beat_first <= io_in_first;
    beat_hdr <= io_in_hdr;
    beat_sid <= io_in_sid;
    beat_len <= io_in_len;
  end

  // TLP FRAMING
  logic       expect_first;
  logic       drop_mode;
  logic [4:0] beats_left;
  logic [4:0] written;
  logic [7:0] write_index;
  logic [8:0] hold_used;
  logic       start;
  logic       bad;
  logic       more;
  logic       payload;

  assign start = beat_valid && beat_first;
  assign bad = !cfg_io_en[beat_sid] || (beat_len > 5'd16);
  assign more = beat_valid && !beat_first && !expect_first;
  assign payload = start && !bad && (beat_len != '0);

  assign dropped = start && bad;
  assign alloc = start && !bad;
  assign alloc_sid = beat_sid;
  assign alloc_len = beat_len;
  assign alloc_start = write_index;
  assign alloc_closed = (beat_len <= 5'd1);
  assign alloc_beats = beat_len;

  // a first beat where a payload beat was due cuts the open TLP short
  assign close = (start && !expect_first && !drop_mode)
                 || (more && !drop_mode && beats_left == 5'd1);
  assign close_trunc = start;
  assign close_beats = start ? written : (written + 5'd1);

  assign write_a = alloc || (more && !drop_mode);
  assign write_a_index = write_index;
  assign write_a_data = start ? beat_hdr : beat_data;
  assign write_b = payload;
  assign write_b_index = write_index + 8'd1;
  assign write_b_data = beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_first <= 1'b1;
      drop_mode <= 1'b0;
      beats_left <= '0;
      written <= '0;
      write_index <= '0;
    end else if (start) begin
      drop_mode <= bad;
      beats_left <= (beat_len == '0) ? 5'd0 : (beat_len - 5'd1);
      expect_first <= (beat_len <= 5'd1);
      written <= 5'(payload);
      if (!bad) begin
        write_index <= write_index + 8'd1 + 8'(payload);
      end
    end else if (more) begin
      beats_left <= beats_left - 5'd1;
      expect_first <= (beats_left == 5'd1);
      if (!drop_mode) begin
        written <= written + 5'd1;
        write_index <= write_index + 8'd1;
      end
    end
  end

  // ROOM
  // Each beat may write two words, one accepted beat is still on its way, and the ready
  // flop covers one more.
  logic [8:0] hold_next;
  logic [4:0] desc_next;

  assign hold_next = hold_used + 9'(write_a) + 9'(write_b) - 9'(hold_free);
  assign desc_next = desc_used + 5'(alloc);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_used <= '0;
      io_in_ready <= 1'b0;
    end else begin
      hold_used <= hold_next;
      io_in_ready <= (10'(hold_next) + (io_in_ready ? 10'd2 : 10'd0) + 10'd2 <= 10'(HOLD_WORDS))
                     && (6'(desc_next) + 6'(io_in_ready) + 6'd1 <= 6'(DESC_DEPTH));
    end
  end

endmodule
