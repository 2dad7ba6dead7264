// Read ports of the four lane keystream buffers, shared by the cache-mem and io fetches.
module ide_core_read_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cm_gen,

  // REQUESTS
  input  logic [3:0]       cm_req_valid,
  input  logic [3:0][6:0]  cm_req_addr,
  input  logic [3:0]       cm_req_j0,
  output logic [3:0]       cm_grant,
  input  logic [3:0]       io_req_valid,
  input  logic [3:0][6:0]  io_req_addr,
  input  logic [3:0]       io_req_j0,
  output logic [3:0]       io_grant,

  // RETURNS
  output logic [3:0]       cm_ret_data,
  output logic [3:0]       cm_ret_j0,
  output logic [3:0]       io_ret_data,
  output logic [3:0]       io_ret_j0,

  // LANES
  output logic [3:0]       lane_read_valid,
  output logic [27:0]      lane_read_addr,
  input  logic [3:0]       lane_read_ready,
  input  logic [3:0]       lane_read_data_valid
);

  // owner bits: io class, J0 block, cache-mem generation
  logic [3:0][6:0] port_addr;
  logic [3:0][2:0] port_owner;
  logic [3:0][2:0] back_owner;
  logic [3:0]      port_free;
  logic [3:0]      accept;

  assign accept = lane_read_valid & lane_read_ready;
  assign port_free = ~lane_read_valid | lane_read_ready;
  assign cm_grant = port_free & cm_req_valid;
  assign io_grant = port_free & ~cm_req_valid & io_req_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_read_valid <= '0;
    end else begin
      lane_read_valid <= (lane_read_valid & ~lane_read_ready) | cm_grant | io_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (cm_grant[lane]) begin
        port_addr[lane] <= cm_req_addr[lane];
        port_owner[lane] <= {1'b0, cm_req_j0[lane], cm_gen};
      end else if (io_grant[lane]) begin
        port_addr[lane] <= io_req_addr[lane];
        port_owner[lane] <= {1'b1, io_req_j0[lane], 1'b0};
      end
      if (accept[lane]) begin
        back_owner[lane] <= port_owner[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_read_addr[7*lane +: 7] = port_addr[lane];
      cm_ret_data[lane] = lane_read_data_valid[lane] && back_owner[lane] == {2'b00, cm_gen};
      cm_ret_j0[lane] = lane_read_data_valid[lane] && back_owner[lane] == {2'b01, cm_gen};
      io_ret_data[lane] = lane_read_data_valid[lane] && back_owner[lane][2:1] == 2'b10;
      io_ret_j0[lane] = lane_read_data_valid[lane] && back_owner[lane][2:1] == 2'b11;
    end
  end

endmodule
