// Stand-in for the MAC partition's load and arm ports in the register bench.
module ide_mac_stub (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          check_enable,
  input  int            load_cycles,
  input  logic          load_hold_off,
  input  logic          load_valid,
  output logic          load_ready,
  input  logic [5:0]    load_ctx,
  input  logic [255:0]  load_key,
  input  logic [95:0]   load_iv,
  output logic          load_done,
  output logic [1:0]    load_result,
  input  logic          arm_valid,
  input  logic [3:0]    arm_stream,
  input  logic [5:0]    arm_ctx,
  input  logic          arm_force,
  output logic          arm_done,
  output logic          arm_refused
);

  logic          busy;
  int            remaining;
  logic [5:0]    held_ctx;
  logic [255:0]  held_key;
  logic [95:0]   held_iv;
  logic [2:0]    arm_delay;
  logic          arm_pending_refused;

  assign load_ready = !busy & !load_hold_off;

  // LOAD
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      load_done <= 1'b0;
      load_result <= 2'd0;
      remaining <= 0;
    end else begin
      load_done <= 1'b0;
      if (load_valid && load_ready) begin
        busy <= 1'b1;
        remaining <= load_cycles;
        held_ctx <= load_ctx;
        held_key <= load_key;
        held_iv <= load_iv;
      end else if (busy) begin
        if (check_enable && (load_key !== held_key || load_iv !== held_iv || load_ctx !== held_ctx)) begin
          $error("load inputs changed during a load");
        end
        if (remaining == 0) begin
          busy <= 1'b0;
          load_done <= 1'b1;
          load_result <= (held_ctx[1:0] == 2'd3) ? 2'd0 : held_ctx[1:0];
        end else begin
          remaining <= remaining - 1;
        end
      end
    end
  end

  // ARM
  // Answers two cycles after the arm and refuses odd contexts
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      arm_delay <= 3'd0;
      arm_done <= 1'b0;
      arm_refused <= 1'b0;
      arm_pending_refused <= 1'b0;
    end else begin
      arm_delay <= {arm_delay[1:0], arm_valid};
      arm_done <= arm_delay[1];
      arm_refused <= arm_delay[1] & arm_pending_refused;
      if (arm_valid) begin
        arm_pending_refused <= arm_ctx[0];
        if (check_enable && (arm_stream > 4'd8 || (arm_stream != 4'd0 && arm_force))) begin
          $error("bad arm stream %0d force %0d", arm_stream, arm_force);
        end
      end
    end
  end

endmodule
