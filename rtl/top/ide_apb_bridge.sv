// APB end of the register crossing, which also serves the ID register.
module ide_apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n,          // own domain, synchronized
  input  logic        core_rst_apb_n,     // core reset synchronized to apb_clk
  input  logic        scan_en,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // CROSSING TO THE CORE DOMAIN
  output logic        req,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  // Stepping B changes this value and nothing else
  localparam logic [31:0] ID_VALUE = 32'h4B49_4441;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   core_running;
  logic   start;
  logic   id_access;
  logic   pready_q;

  // SYNCHRONIZERS
  ide_sync u_sync_ack (
    .clk      (apb_clk),
    .data_in  (ack),
    .data_out (ack_sync)
  );

  // The core reset already asserts asynchronously here, and this second synchronizer keeps the
  // state machine from seeing it in the middle of an edge.
  ide_sync u_sync_core_reset (
    .clk      (apb_clk),
    .data_in  (core_rst_apb_n),
    .data_out (core_running)
  );

  // ACCESS START
  // A select seen in IDLE is taken whether or not penable is already high, so an access that
  // begins while the reset synchronizer still holds this end is served late instead of lost.
  // The state machine tracks the phase itself and does not read penable.
  assign start = (state == IDLE) & psel;
  assign id_access = (paddr[11:2] == 10'd0);

  // Held request, changed only in IDLE while req is low
  logic request_clk;

  ide_clock_gate u_gate_request (
    .clk         (apb_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_addr <= paddr[11:2];
    req_wdata <= pwdata;
    req_write <= pwrite;
  end

  // STATE MACHINE
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      pready_q <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && id_access) begin
            pready_q <= 1'b1;
            state <= DONE;
          end else if (start) begin
            state <= WAIT;
          end
        end

        // A core reset seen here drops the request and keeps the access, which is sent again
        // once the core is running and its acknowledge has returned to zero.
        WAIT: begin
          if (!core_running) begin
            req <= 1'b0;
          end else if (req && ack_sync) begin
            req <= 1'b0;
            pready_q <= 1'b1;
            state <= DONE;
          end else if (!req && !ack_sync) begin
            req <= 1'b1;
          end
        end

        default: begin
          pready_q <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // READ DATA
  // It loads in reset, at an ID access and at the acknowledge, each a cycle of start or of
  // WAIT with ack_sync high.
  logic answer_clk;

  ide_clock_gate u_gate_answer (
    .clk         (apb_clk),
    .enable      (!apb_rst_n || start || (state == WAIT && ack_sync)),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!apb_rst_n) begin
      prdata <= 32'd0;
      pslverr <= 1'b0;
    end else if (start && id_access) begin
      prdata <= pwrite ? 32'd0 : ID_VALUE;
      pslverr <= pwrite;
    end else if (state == WAIT && core_running && req && ack_sync) begin
      prdata <= ack_rdata;
      pslverr <= ack_error;
    end
  end

  // Ready falls with the asynchronous assertion of the domain reset
  assign pready = pready_q & apb_rst_n;

endmodule
