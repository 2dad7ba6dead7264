// Small first-in first-out queue of flops with a flush.
module ide_core_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head,
  output logic               not_empty,
  output logic [COUNT_W-1:0] count
);

  localparam int INDEX_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W-1:0] write_index;

  function automatic logic [INDEX_W-1:0] next_index(input logic [INDEX_W-1:0] index);
    if (index == INDEX_W'(DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  // POINTERS
  // push is often the late signal, so it only selects between counts formed without it
  logic [COUNT_W-1:0] count_up;
  logic [COUNT_W-1:0] count_down;

  assign count_down = count - COUNT_W'(pop);
  assign count_up = count + 1'b1 - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= next_index(write_index);
      end
      if (pop) begin
        read_index <= next_index(read_index);
      end
      count <= push ? count_up : count_down;
    end
  end

  // STORAGE
  // Each entry's clock runs only while the write pointer is on it. push can come late, so it
  // stays in the data path and the gate sees flops alone.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    ide_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (write_index == INDEX_W'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push) begin
        stored <= push_data;
      end
    end

    assign entry[index] = stored;
  end

  // a loop over the entries keeps the read of a queue that is not a power of two defined
  always_comb begin
    head = entry[0];
    for (int index = 1; index < DEPTH; index++) begin
      if (read_index == INDEX_W'(index)) begin
        head = entry[index];
      end
    end
  end
  assign not_empty = (count != '0);

  // pop of an empty queue or push into a full one
  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (!(pop && count == '0));
      assert (!(push && !pop && count == COUNT_W'(DEPTH)));
    end
  end

endmodule
