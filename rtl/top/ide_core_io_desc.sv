// Descriptors of the io TLPs held in the buffer, from ingress through issue to egress.
module ide_core_io_desc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // INGRESS
  input  logic        alloc,
  input  logic [2:0]  alloc_sid,
  input  logic [4:0]  alloc_len,
  input  logic [7:0]  alloc_start,
  input  logic        alloc_closed,
  input  logic [4:0]  alloc_beats,
  input  logic        close,
  input  logic        close_trunc,
  input  logic [4:0]  close_beats,
  output logic [4:0]  used,

  // ISSUE
  output logic        issue_valid,
  output logic [2:0]  issue_sid,
  output logic [4:0]  issue_len,
  input  logic        issue_decide,
  input  logic        issue_drop,
  input  logic [5:0]  issue_ctx,
  input  logic        issue_next,

  // EGRESS
  output logic        head_valid,
  output logic [2:0]  head_sid,
  output logic [4:0]  head_len,
  output logic [7:0]  head_start,
  output logic [4:0]  head_beats,
  output logic        head_trunc,
  output logic        head_drop,
  output logic [5:0]  head_ctx,
  input  logic        head_next
);

  localparam int DEPTH = 16;

  logic [2:0]  sid [DEPTH];
  logic [4:0]  len [DEPTH];
  logic [7:0]  start [DEPTH];
  logic [4:0]  beats [DEPTH];
  logic [5:0]  ctx [DEPTH];
  logic [DEPTH-1:0] closed;
  logic [DEPTH-1:0] trunc;
  logic [DEPTH-1:0] decided;
  logic [DEPTH-1:0] drop;

  logic [3:0] alloc_index;
  logic [3:0] last_index;
  logic [3:0] issue_index;
  logic [3:0] head_index;
  logic [4:0] unissued;

  assign last_index = alloc_index - 4'd1;

  // issue_next comes late from the lanes' entry_ready, so it only selects between counts
  // formed from flops
  logic [4:0] unissued_same;
  logic [4:0] unissued_down;

  assign unissued_same = unissued + 5'(alloc);
  assign unissued_down = unissued + 5'(alloc) - 5'd1;

  // POINTERS AND FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_index <= '0;
      issue_index <= '0;
      head_index <= '0;
      used <= '0;
      unissued <= '0;
      closed <= '0;
      trunc <= '0;
      decided <= '0;
      drop <= '0;
    end else begin
      if (close) begin
        closed[last_index] <= 1'b1;
        trunc[last_index] <= close_trunc;
      end
      if (alloc) begin
        alloc_index <= alloc_index + 1'b1;
        closed[alloc_index] <= alloc_closed;
        trunc[alloc_index] <= 1'b0;
        decided[alloc_index] <= 1'b0;
      end
      if (issue_decide) begin
        decided[issue_index] <= 1'b1;
        drop[issue_index] <= issue_drop;
      end
      if (issue_next) begin
        issue_index <= issue_index + 1'b1;
      end
      if (head_next) begin
        head_index <= head_index + 1'b1;
      end
      used <= used + 5'(alloc) - 5'(head_next);
      unissued <= issue_next ? unissued_down : unissued_same;
    end
  end

  // FIELDS
  // An entry's clock runs while one of the three pointers is on it, and the write strobes
  // still pick what loads.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic       entry_clk;
    logic [2:0] entry_sid;
    logic [4:0] entry_len;
    logic [7:0] entry_start;
    logic [4:0] entry_beats;
    logic [5:0] entry_ctx;

    ide_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (alloc_index == 4'(index) || last_index == 4'(index) || issue_index == 4'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (alloc && alloc_index == 4'(index)) begin
        entry_sid <= alloc_sid;
        entry_len <= alloc_len;
        entry_start <= alloc_start;
      end
      if (close && last_index == 4'(index)) begin
        entry_beats <= close_beats;
      end
      if (alloc && alloc_closed && alloc_index == 4'(index)) begin
        entry_beats <= alloc_beats;
      end
      if (issue_decide && issue_index == 4'(index)) begin
        entry_ctx <= issue_ctx;
      end
    end

    assign sid[index] = entry_sid;
    assign len[index] = entry_len;
    assign start[index] = entry_start;
    assign beats[index] = entry_beats;
    assign ctx[index] = entry_ctx;
  end

  // the counts tell a full queue from an empty one
  assign issue_valid = (unissued != '0);
  assign issue_sid = sid[issue_index];
  assign issue_len = len[issue_index];

  assign head_valid = (used != '0) && closed[head_index] && decided[head_index];
  assign head_sid = sid[head_index];
  assign head_len = len[head_index];
  assign head_start = start[head_index];
  assign head_beats = beats[head_index];
  assign head_trunc = trunc[head_index];
  assign head_drop = drop[head_index];
  assign head_ctx = ctx[head_index];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(alloc && used == 5'(DEPTH)));
      assert (!(issue_decide && !issue_valid));
    end
  end

endmodule
