// Unit bench of the register file, its crossing under every reset, and the mesh bus stages.
module ide_regs_tb;

  localparam realtime CORE_PERIOD = 740.7;
  localparam realtime MESH_PERIOD = 666.6;
  localparam realtime APB_PERIOD = 10000.0;
  localparam realtime RESET_LENGTH = 40000.0;
  localparam realtime MESH_RESET_LENGTH = 10000.0;

  // Latest edge at which an access can still complete after a core reset asserts: the reset
  // synchronizer asserts at once and the bridge reads it through two more flops.
  localparam realtime CORE_RESET_NOTICE = 3.0 * APB_PERIOD;

  localparam int RESET_CORE = 1;
  localparam int RESET_APB = 2;
  localparam int RESET_MESH = 4;

  localparam int ACCESS_CTRL_WRITE = 0;
  localparam int ACCESS_ARM_WRITE = 1;
  localparam int ACCESS_CTRL_READ = 2;
  localparam int ACCESS_KEY_CMD = 3;

  typedef struct {
    realtime    time_stamp;
    logic [3:0] stream;
    logic [5:0] ctx;
    logic       force_bit;
  } arm_event_t;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic mesh_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic mesh_rst_n = 1'b0;
  logic core_rst_sync_n;
  logic apb_rst_sync_n;
  logic mesh_rst_sync_n;
  logic core_rst_apb_n;
  logic apb_rst_core_n;

  // APB
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = 12'd0;
  logic [31:0] pwdata = 32'd0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // CORE SIDE
  logic          cfg_cm_en;
  logic [7:0]    cfg_io_en;
  logic [7:0]    cfg_epoch_len;
  logic          stat_cm_window_full = 1'b0;
  logic [3:0]    stat_pulse = 4'd0;
  logic          load_valid;
  logic          load_ready;
  logic [5:0]    load_ctx;
  logic [255:0]  load_key;
  logic [95:0]   load_iv;
  logic          load_done;
  logic [1:0]    load_result;
  logic          arm_valid;
  logic [3:0]    arm_stream;
  logic [5:0]    arm_ctx;
  logic          arm_force;
  logic          arm_done;
  logic          arm_refused;
  logic [8:0]    stream_active = 9'd0;
  logic [8:0]    stream_armed = 9'd0;
  logic [53:0]   stream_active_ctx = 54'd0;
  logic [53:0]   stream_pending_ctx = 54'd0;
  int            load_cycles = 20;
  logic          load_hold_off = 1'b0;

  // MESH
  logic          mesh_in_valid = 1'b0;
  logic [575:0]  mesh_in_data = '0;
  logic          mesh_out_valid;
  logic [575:0]  mesh_out_data;

  // BENCH STATE
  int            errors = 0;
  bit            stat_enable = 1'b0;
  bit            pulse_at_release = 1'b0;
  logic          started = 1'b0;
  int unsigned   stat_count [4];
  arm_event_t    arm_log [$];
  realtime       load_log [$];
  realtime       core_reset_fall = 0.0;
  realtime       apb_reset_fall = 0.0;
  bit            mesh_force_valid = 1'b0;
  int            mesh_checked = 0;
  int            mesh_first_beats = 0;

  // Outcomes of the reset sweep
  int            outcome_restarted = 0;
  int            outcome_done_before = 0;
  int            outcome_done_in_notice = 0;
  int            outcome_aborted = 0;
  int            outcome_aborted_applied = 0;

  // Shadow of the writable registers
  logic          shadow_cm_en;
  logic [7:0]    shadow_io_en;
  logic [7:0]    shadow_epoch_len;
  logic [5:0]    shadow_key_ctx;
  logic [31:0]   shadow_key [8];
  logic [31:0]   shadow_iv [3];

  // DESIGN UNDER TEST
  // Reset synchronizers wired as in the slice top
  ide_reset_sync u_reset_sync_core (.clk(core_clk), .rst_in_n(core_rst_n), .rst_out_n(core_rst_sync_n));
  ide_reset_sync u_reset_sync_apb (.clk(apb_clk), .rst_in_n(apb_rst_n), .rst_out_n(apb_rst_sync_n));
  ide_reset_sync u_reset_sync_mesh (.clk(mesh_clk), .rst_in_n(mesh_rst_n), .rst_out_n(mesh_rst_sync_n));
  ide_reset_sync u_reset_sync_core_to_apb (.clk(apb_clk), .rst_in_n(core_rst_n), .rst_out_n(core_rst_apb_n));
  ide_reset_sync u_reset_sync_apb_to_core (.clk(core_clk), .rst_in_n(apb_rst_n), .rst_out_n(apb_rst_core_n));

  ide_regs dut (
    .apb_clk             (apb_clk),
    .apb_rst_n           (apb_rst_sync_n),
    .core_rst_apb_n      (core_rst_apb_n),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .apb_rst_core_n      (apb_rst_core_n),
    .scan_en             (1'b0),
    .apb_psel            (psel),
    .apb_penable         (penable),
    .apb_pwrite          (pwrite),
    .apb_paddr           (paddr),
    .apb_pwdata          (pwdata),
    .apb_prdata          (prdata),
    .apb_pready          (pready),
    .apb_pslverr         (pslverr),
    .cfg_cm_en           (cfg_cm_en),
    .cfg_io_en           (cfg_io_en),
    .cfg_epoch_len       (cfg_epoch_len),
    .stat_cm_window_full (stat_cm_window_full),
    .stat_cm_tag_sent    (stat_pulse[0]),
    .stat_io_mac_sent    (stat_pulse[1]),
    .stat_io_dropped     (stat_pulse[2]),
    .load_valid          (load_valid),
    .load_ready          (load_ready),
    .load_ctx            (load_ctx),
    .load_key            (load_key),
    .load_iv             (load_iv),
    .load_done           (load_done),
    .load_result         (load_result),
    .arm_valid           (arm_valid),
    .arm_stream          (arm_stream),
    .arm_ctx             (arm_ctx),
    .arm_force           (arm_force),
    .arm_done            (arm_done),
    .arm_refused         (arm_refused),
    .stream_active       (stream_active),
    .stream_armed        (stream_armed),
    .stream_active_ctx   (stream_active_ctx),
    .stream_pending_ctx  (stream_pending_ctx),
    .fold_conflict       (stat_pulse[3])
  );

  ide_mac_stub u_mac_stub (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .check_enable  (started),
    .load_cycles   (load_cycles),
    .load_hold_off (load_hold_off),
    .load_valid    (load_valid),
    .load_ready    (load_ready),
    .load_ctx      (load_ctx),
    .load_key      (load_key),
    .load_iv       (load_iv),
    .load_done     (load_done),
    .load_result   (load_result),
    .arm_valid     (arm_valid),
    .arm_stream    (arm_stream),
    .arm_ctx       (arm_ctx),
    .arm_force     (arm_force),
    .arm_done      (arm_done),
    .arm_refused   (arm_refused)
  );

  ide_mesh u_mesh (
    .mesh_clk       (mesh_clk),
    .mesh_rst_n     (mesh_rst_sync_n),
    .scan_en        (1'b0),
    .mesh_in_valid  (mesh_in_valid),
    .mesh_in_data   (mesh_in_data),
    .mesh_out_valid (mesh_out_valid),
    .mesh_out_data  (mesh_out_data)
  );

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime / 1000.0, message);
  endfunction

  // CLOCK GENERATION
  initial begin
    #($urandom_range(700));
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #($urandom_range(9000));
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  initial begin
    #($urandom_range(600));
    forever #(MESH_PERIOD / 2.0) mesh_clk = ~mesh_clk;
  end

  // MONITORS
  // Every cycle with arm_valid high is one arm, stamped with the edge that raised it
  always @(posedge core_clk) begin
    if (arm_valid === 1'b1) begin
      arm_log.push_back('{$realtime - CORE_PERIOD, arm_stream, arm_ctx, arm_force});
    end
  end

  always @(posedge load_valid) begin
    load_log.push_back($realtime);
  end

  always @(negedge core_rst_n) begin
    core_reset_fall = $realtime;
  end

  always @(negedge apb_rst_n) begin
    apb_reset_fall = $realtime;
  end

  // Each reset clears both ends of the crossing once it has reached them
  always @(posedge apb_clk) begin
    if (!core_rst_n && ($realtime - core_reset_fall > CORE_RESET_NOTICE) && dut.req) begin
      fail("request still high at the APB end during a core reset");
    end
  end

  always @(posedge core_clk) begin
    if (!apb_rst_n && ($realtime - apb_reset_fall > 4.0 * CORE_PERIOD) && (dut.ack || dut.u_core_regs.apply)) begin
      fail("core end of the crossing not cleared during an APB reset");
    end
  end

  // Ready must fall at once with the APB reset
  always @(negedge apb_rst_n) begin
    #1;
    if (pready) begin
      fail("pready high after apb_rst_n fell");
    end
  end

  always @(posedge apb_clk) begin
    if (pready && !apb_rst_n) begin
      fail("pready high during APB reset");
    end
    if (pready && !core_rst_n && ($realtime - core_reset_fall > CORE_RESET_NOTICE)) begin
      fail($sformatf("access to %03h completed during core reset, %0.1f ns after it", paddr,
                     ($realtime - core_reset_fall) / 1000.0));
    end
  end

  // STATUS PULSES
  // Expected counts follow the synchronized core reset, which clears the counters
  // A pulse can be placed in the first cycle in which the core is out of reset
  always @(posedge core_clk) begin
    logic [3:0] pulse_now;
    logic [3:0] pulse_next;
    pulse_now = stat_pulse;
    for (int i = 0; i < 4; i++) begin
      if (!core_rst_sync_n) begin
        stat_count[i] = 0;
      end else if (pulse_now[i]) begin
        stat_count[i] = stat_count[i] + 1;
      end
    end
    pulse_next = stat_enable ? 4'($urandom) : 4'd0;
    if (pulse_at_release && !core_rst_sync_n && u_reset_sync_core.stage1) begin
      pulse_next = 4'b0001;
      pulse_at_release = 1'b0;
    end
    stat_pulse <= pulse_next;
  end

  // MESH TRAFFIC AND CHECK
  logic          mesh_hist_valid [3];
  logic [575:0]  mesh_hist_data [3];
  logic          mesh_hist_sync [3];
  int            mesh_edges = 0;

  always @(posedge mesh_clk) begin
    logic expected_valid;
    if (!mesh_rst_n && mesh_out_valid) begin
      fail("mesh_out_valid high during mesh reset");
    end
    for (int i = 2; i > 0; i--) begin
      mesh_hist_valid[i] = mesh_hist_valid[i - 1];
      mesh_hist_data[i] = mesh_hist_data[i - 1];
      mesh_hist_sync[i] = mesh_hist_sync[i - 1];
    end
    mesh_hist_valid[0] = mesh_in_valid;
    mesh_hist_data[0] = mesh_in_data;
    mesh_hist_sync[0] = mesh_rst_sync_n;
    mesh_edges++;
    if (mesh_edges > 3) begin
      expected_valid = mesh_hist_valid[2] & mesh_hist_sync[2] & mesh_hist_sync[1] & mesh_rst_sync_n;
      if (mesh_out_valid !== expected_valid) begin
        fail($sformatf("mesh_out_valid %b expected %b", mesh_out_valid, expected_valid));
      end
      if (expected_valid && mesh_out_data !== mesh_hist_data[2]) begin
        fail("mesh_out_data differs from the input two cycles earlier");
      end
      mesh_checked++;
    end
    mesh_in_valid <= mesh_force_valid | 1'($urandom);
    for (int i = 0; i < 18; i++) begin
      mesh_in_data[32 * i +: 32] <= $urandom;
    end
  end

  // APB MASTER
  // The master follows the protocol's reset: an APB reset ends its access
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit completed,
                            output realtime done_time);
    int waited;
    completed = 1'b0;
    error = 1'b0;
    rdata = 32'd0;
    done_time = 0.0;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= addr;
    pwdata <= wdata;
    @(posedge apb_clk);
    if (apb_rst_n) begin
      penable <= 1'b1;
      waited = 0;
      forever begin
        @(posedge apb_clk);
        if (!apb_rst_n) begin
          break;
        end
        if (pready) begin
          rdata = prdata;
          error = pslverr;
          completed = 1'b1;
          done_time = $realtime;
          break;
        end
        waited++;
        if (waited > 300) begin
          fail($sformatf("access to %03h never completed", addr));
          break;
        end
      end
    end
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input bit expect_error);
    logic [31:0] rdata;
    bit          error;
    bit          completed;
    realtime     done_time;
    apb_access(1'b1, addr, wdata, rdata, error, completed, done_time);
    if (!completed) begin
      fail($sformatf("write to %03h did not complete", addr));
    end else if (error !== expect_error) begin
      fail($sformatf("write to %03h pslverr %b expected %b", addr, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output bit error);
    bit      completed;
    realtime done_time;
    apb_access(1'b0, addr, 32'd0, rdata, error, completed, done_time);
    if (!completed) begin
      fail($sformatf("read of %03h did not complete", addr));
    end
  endtask

  task automatic apb_check(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    bit          error;
    apb_read(addr, rdata, error);
    if (error || rdata !== expected) begin
      fail($sformatf("read of %03h gave %08h err %b, expected %08h", addr, rdata, error, expected));
    end
  endtask

  // REGISTER MAP
  function automatic bit word_mapped(input int word);
    return (word <= 6) || (word >= 8 && word <= 18) || word == 20 || word == 21
           || (word >= 24 && word <= 35);
  endfunction

  function automatic bit word_read_only(input int word);
    return word == 0 || word == 6 || word == 21 || (word >= 32 && word <= 35);
  endfunction

  function automatic logic [31:0] stream_word(input int stream);
    logic [31:0] value;
    value = 32'd0;
    value[5:0] = stream_armed[stream] ? stream_pending_ctx[6 * stream +: 6] : 6'd0;
    value[8] = stream_armed[stream];
    value[21:16] = stream_active[stream] ? stream_active_ctx[6 * stream +: 6] : 6'd0;
    value[24] = stream_active[stream];
    return value;
  endfunction

  // Expected read of a word whose value the bench knows; status words are checked elsewhere
  function automatic logic [31:0] expected_word(input int word);
    logic [31:0] value;
    value = 32'd0;
    if (word == 0) value = 32'h4B49_4441;
    if (word == 1) value = {16'd0, shadow_io_en, 7'd0, shadow_cm_en};
    if (word == 3) value = {24'd0, shadow_epoch_len};
    if (word == 4) value = {26'd0, shadow_key_ctx};
    if (word >= 8 && word <= 15) value = shadow_key[word - 8];
    if (word >= 16 && word <= 18) value = shadow_iv[word - 16];
    if (word == 20) value = stream_word(0);
    if (word >= 24 && word <= 31) value = stream_word(word - 23);
    if (word >= 32 && word <= 35) value = stat_count[word - 32];
    return value;
  endfunction

  function automatic bit word_known(input int word);
    return word_mapped(word) && !(word == 2 || word == 5 || word == 6 || word == 21);
  endfunction

  function automatic void shadow_reset();
    shadow_cm_en = 1'b0;
    shadow_io_en = 8'd0;
    shadow_epoch_len = 8'd128;
    shadow_key_ctx = 6'd0;
    for (int i = 0; i < 8; i++) shadow_key[i] = 32'd0;
    for (int i = 0; i < 3; i++) shadow_iv[i] = 32'd0;
  endfunction

  task automatic check_known_words();
    for (int word = 0; word < 36; word++) begin
      if (word_known(word)) begin
        apb_check(12'(4 * word), expected_word(word));
      end
    end
  endtask

  task automatic randomize_streams();
    stream_active = 9'($urandom);
    stream_armed = 9'($urandom);
    stream_active_ctx = {22'($urandom), $urandom};
    stream_pending_ctx = {22'($urandom), $urandom};
  endtask

  // RESET HELPERS
  // Starts a picosecond late so that the monitors never see a reset and an edge in one step
  task automatic pulse_resets(input int which, input realtime length);
    #1;
    if (which & RESET_CORE) core_rst_n = 1'b0;
    if (which & RESET_APB) apb_rst_n = 1'b0;
    if (which & RESET_MESH) mesh_rst_n = 1'b0;
    #(length);
    if (which & RESET_CORE) core_rst_n = 1'b1;
    if (which & RESET_APB) apb_rst_n = 1'b1;
    if (which & RESET_MESH) mesh_rst_n = 1'b1;
  endtask

  // Lets the synchronizers settle and clears CORE_RESET so each trial starts alike
  task automatic settle();
    repeat (6) @(posedge apb_clk);
    apb_write(12'h008, 32'd1, 1'b0);
  endtask

  // TEST: RESET VALUES
  task automatic test_reset_values();
    logic [31:0] rdata;
    bit          error;
    shadow_reset();
    stream_active = 9'd0;
    stream_armed = 9'd0;
    stream_active_ctx = 54'd0;
    stream_pending_ctx = 54'd0;
    check_known_words();
    apb_check(12'h008, 32'd1);
    apb_check(12'h014, 32'd0);
    apb_check(12'h018, 32'd0);
    apb_check(12'h054, 32'd0);
    if (cfg_cm_en !== 1'b0 || cfg_io_en !== 8'd0 || cfg_epoch_len !== 8'd128) begin
      fail("configuration outputs not at reset values");
    end
    if (load_valid !== 1'b0 || arm_valid !== 1'b0) begin
      fail("load or arm request after reset");
    end
    apb_read(12'h000, rdata, error);
    $display("reset values checked, ID %08h", rdata);

    // Access length in APB cycles, counted from the cycle that carries the setup phase
    begin
      bit      completed;
      realtime start_time;
      realtime done_time;
      @(posedge apb_clk);
      for (int i = 0; i < 3; i++) begin
        start_time = $realtime;
        apb_access(1'b0, 12'h004, 32'd0, rdata, error, completed, done_time);
        $display("FIGURE core_access_apb_cycles %0d", int'((done_time - start_time) / APB_PERIOD));
      end
      start_time = $realtime;
      apb_access(1'b0, 12'h000, 32'd0, rdata, error, completed, done_time);
      $display("FIGURE id_access_apb_cycles %0d", int'((done_time - start_time) / APB_PERIOD));
    end
  endtask

  // TEST: MAP, ERRORS AND READ-ONLY WORDS
  task automatic test_map();
    logic [31:0] rdata;
    bit          error;
    for (int word = 0; word < 1024; word++) begin
      apb_read(12'(4 * word + $urandom_range(3)), rdata, error);
      if (error !== !word_mapped(word)) begin
        fail($sformatf("read of word %0d pslverr %b", word, error));
      end
      if (!word_mapped(word) && rdata !== 32'd0) begin
        fail($sformatf("unmapped word %0d read %08h", word, rdata));
      end
      if (word_known(word) && rdata !== expected_word(word)) begin
        fail($sformatf("word %0d read %08h expected %08h", word, rdata, expected_word(word)));
      end
      if (!word_mapped(word) || word_read_only(word)) begin
        apb_write(12'(4 * word), $urandom, 1'b1);
      end
    end
    check_known_words();
    $display("map checked: 1024 reads, every unmapped and read-only word written");
  endtask

  // TEST: WRITABLE REGISTERS
  task automatic test_read_write();
    logic [31:0] value;
    int          epoch_lengths[] = '{0, 1, 15, 16, 17, 64, 127, 128, 129, 200, 255};
    for (int round = 0; round < 4; round++) begin
      value = $urandom;
      apb_write(12'h004, value, 1'b0);
      shadow_cm_en = value[0];
      shadow_io_en = value[15:8];
      value = $urandom;
      apb_write(12'h010, value, 1'b0);
      shadow_key_ctx = value[5:0];
      for (int i = 0; i < 8; i++) begin
        shadow_key[i] = $urandom;
        apb_write(12'(32 + 4 * i), shadow_key[i], 1'b0);
      end
      for (int i = 0; i < 3; i++) begin
        shadow_iv[i] = $urandom;
        apb_write(12'(64 + 4 * i), shadow_iv[i], 1'b0);
      end
      randomize_streams();
      check_known_words();
      if (cfg_cm_en !== shadow_cm_en || cfg_io_en !== shadow_io_en) begin
        fail("CTRL outputs differ from the register");
      end
    end

    // Epoch length: 16 to 128 only, upper bits ignored
    foreach (epoch_lengths[i]) begin
      int length;
      length = epoch_lengths[i];
      value = {$urandom_range(255), 24'd0} | 32'(length);
      if (length >= 16 && length <= 128) begin
        apb_write(12'h00C, value, 1'b0);
        shadow_epoch_len = 8'(length);
      end else begin
        apb_write(12'h00C, value, 1'b1);
      end
      apb_check(12'h00C, {24'd0, shadow_epoch_len});
      if (cfg_epoch_len !== shadow_epoch_len) begin
        fail("cfg_epoch_len differs from CM_EPOCH_LEN");
      end
    end

    // STATUS: CORE_RESET is write 1 to clear, CM_WINDOW_FULL follows the datapath
    pulse_resets(RESET_CORE, RESET_LENGTH);
    shadow_reset();
    repeat (6) @(posedge apb_clk);
    apb_check(12'h008, 32'd1);
    apb_write(12'h008, 32'hFFFF_FFFE, 1'b0);
    apb_check(12'h008, 32'd1);
    stat_cm_window_full = 1'b1;
    apb_check(12'h008, 32'd3);
    apb_write(12'h008, 32'd1, 1'b0);
    apb_check(12'h008, 32'd2);
    stat_cm_window_full = 1'b0;
    apb_check(12'h008, 32'd0);
    $display("read and write checked");
  endtask

  // TEST: KEY LOAD
  task automatic test_key_load();
    int          loads;
    logic [31:0] value;
    shadow_key_ctx = 6'd6;
    apb_write(12'h010, 32'd6, 1'b0);
    for (int i = 0; i < 8; i++) begin
      shadow_key[i] = $urandom;
      apb_write(12'(32 + 4 * i), shadow_key[i], 1'b0);
    end
    for (int i = 0; i < 3; i++) begin
      shadow_iv[i] = $urandom;
      apb_write(12'(64 + 4 * i), shadow_iv[i], 1'b0);
    end

    // A command without bit 0 does nothing
    loads = load_log.size();
    apb_write(12'h014, 32'hFFFF_FFFE, 1'b0);
    apb_check(12'h018, 32'd0);

    // The MAC is not ready at first, so the request waits, then is taken once
    load_hold_off = 1'b1;
    load_cycles = 500;
    apb_write(12'h014, 32'd1, 1'b0);
    apb_check(12'h018, 32'd1);
    if (load_valid !== 1'b1) begin
      fail("load_valid not held while the MAC is not ready");
    end
    if (load_ctx !== 6'd6 || load_key !== {shadow_key[0], shadow_key[1], shadow_key[2], shadow_key[3],
        shadow_key[4], shadow_key[5], shadow_key[6], shadow_key[7]}
        || load_iv !== {shadow_iv[0], shadow_iv[1], shadow_iv[2]}) begin
      fail("load request does not carry KEY_CTX, KEY0 to KEY7 and IV0 to IV2");
    end
    @(posedge core_clk);
    load_hold_off = 1'b0;

    // While busy: the staging may change and a second command is ignored
    apb_write(12'h020, 32'h1234_5678, 1'b0);
    shadow_key[0] = 32'h1234_5678;
    apb_write(12'h014, 32'd1, 1'b0);
    apb_check(12'h018, 32'd1);
    wait (load_done === 1'b1);
    @(posedge core_clk);
    repeat (2) @(posedge apb_clk);
    apb_check(12'h018, {28'd0, 2'd2, 1'b1, 1'b0});
    if (load_log.size() != loads + 1) begin
      fail($sformatf("%0d load requests, expected 1", load_log.size() - loads));
    end

    // The next command clears DONE and loads the new staging
    load_cycles = 5;
    apb_write(12'h010, 32'd7, 1'b0);
    shadow_key_ctx = 6'd7;
    apb_write(12'h014, 32'd1, 1'b0);
    repeat (4) @(posedge apb_clk);
    apb_check(12'h018, {28'd0, 2'd0, 1'b1, 1'b0});
    if (load_key[255:224] !== 32'h1234_5678 || load_ctx !== 6'd7) begin
      fail("second load does not carry the new staging");
    end
    if (load_log.size() != loads + 2) begin
      fail("second load request missing");
    end
    load_cycles = 20;
    value = 32'd0;
    $display("key load checked");
  endtask

  // TEST: ARMS
  task automatic test_arms();
    int          count_before;
    arm_event_t  arm;
    for (int stream = 0; stream < 9; stream++) begin
      logic [5:0]  ctx;
      logic [11:0] addr;
      ctx = 6'($urandom);
      addr = (stream == 0) ? 12'h050 : 12'(12'h060 + 4 * (stream - 1));
      count_before = arm_log.size();

      // Without ARM nothing is sent
      apb_write(addr, {22'd0, 1'b1, 1'b0, 2'd0, ctx}, 1'b0);
      if (arm_log.size() != count_before) begin
        fail("arm sent without ARM");
      end

      apb_write(addr, {22'd0, 1'b1, 1'b1, 2'd0, ctx}, 1'b0);
      if (arm_log.size() != count_before + 1) begin
        fail($sformatf("stream %0d: %0d arms, expected 1", stream, arm_log.size() - count_before));
      end else begin
        arm = arm_log[$];
        if (arm.stream !== 4'(stream) || arm.ctx !== ctx || arm.force_bit !== (stream == 0)) begin
          fail($sformatf("arm carries stream %0d ctx %0d force %b", arm.stream, arm.ctx, arm.force_bit));
        end
      end
      apb_check(12'h054, {31'd0, ctx[0]});
    end
    $display("arms checked on all nine streams");
  endtask

  // TEST: COUNTERS
  task automatic test_counters();
    @(posedge core_clk);
    stat_enable = 1'b1;
    repeat (700) @(posedge core_clk);
    stat_enable = 1'b0;
    repeat (3) @(posedge core_clk);
    for (int word = 32; word < 36; word++) begin
      apb_check(12'(4 * word), stat_count[word - 32]);
    end
    $display("counters checked: %0d %0d %0d %0d", stat_count[0], stat_count[1], stat_count[2], stat_count[3]);
  endtask

  // TEST: RESET DURING A TRANSFER
  // Count of applications of the trial's write: arms and load requests are logged with time
  function automatic int applications(input int access, input logic [5:0] ctx, input int arm_start,
                                      input int load_start, input realtime from_time, input realtime to_time);
    int count;
    count = 0;
    if (access == ACCESS_ARM_WRITE) begin
      for (int i = arm_start; i < arm_log.size(); i++) begin
        if (arm_log[i].ctx == ctx && arm_log[i].stream == 4'd1
            && arm_log[i].time_stamp >= from_time && arm_log[i].time_stamp < to_time) begin
          count++;
        end
      end
    end
    if (access == ACCESS_KEY_CMD) begin
      for (int i = load_start; i < load_log.size(); i++) begin
        if (load_log[i] >= from_time && load_log[i] < to_time) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  task automatic reset_trial(input int which, input int access, input realtime offset, input realtime length);
    logic [31:0] old_ctrl;
    logic [31:0] new_ctrl;
    logic [31:0] rdata;
    logic [5:0]  ctx;
    logic [11:0] addr;
    logic [31:0] wdata;
    bit          write;
    bit          error;
    bit          completed;
    realtime     done_time;
    realtime     start_time;
    realtime     assert_time;
    realtime     release_time;
    int          arm_start;
    int          load_start;
    int          count_before;
    int          count_after;
    int          count_during;
    bit          applies;
    bit          core_cleared;
    string       label;

    // Random start: CTRL and the phase against the clocks
    old_ctrl = $urandom & 32'h0000_FF01;
    apb_write(12'h004, old_ctrl, 1'b0);
    new_ctrl = ~old_ctrl & 32'h0000_FF01;
    ctx = 6'($urandom);
    repeat ($urandom_range(2)) @(posedge apb_clk);
    #($urandom_range(300));
    @(posedge apb_clk);

    case (access)
      ACCESS_CTRL_WRITE: begin
        write = 1'b1;
        addr = 12'h004;
        wdata = new_ctrl;
      end
      ACCESS_ARM_WRITE: begin
        write = 1'b1;
        addr = 12'h060;
        wdata = {22'd0, 1'b0, 1'b1, 2'd0, ctx};
      end
      ACCESS_KEY_CMD: begin
        write = 1'b1;
        addr = 12'h014;
        wdata = 32'd1;
      end
      default: begin
        write = 1'b0;
        addr = 12'h004;
        wdata = 32'd0;
      end
    endcase

    arm_start = arm_log.size();
    load_start = load_log.size();
    start_time = $realtime;
    assert_time = start_time + offset;
    release_time = assert_time + length;
    label = $sformatf("reset %0d access %0d offset %0.1f ns", which, access, offset / 1000.0);

    fork
      apb_access(write, addr, wdata, rdata, error, completed, done_time);
      begin
        #(offset);
        pulse_resets(which, length);
      end
    join

    // An access in the first APB cycle after the reset ends
    wait (core_rst_n && apb_rst_n);
    @(posedge apb_clk);
    apb_write(12'h07C, {22'd0, 1'b0, 1'b1, 2'd0, ~ctx}, 1'b0);

    core_cleared = (which & RESET_CORE) != 0;
    count_before = applications(access, ctx, arm_start, load_start, 0.0, assert_time);
    count_during = applications(access, ctx, arm_start, load_start, assert_time, release_time);
    count_after = applications(access, ctx, arm_start, load_start, release_time, $realtime);
    applies = (access == ACCESS_ARM_WRITE) || (access == ACCESS_KEY_CMD);

    // The follow-up arm must be applied exactly once
    begin
      int followups;
      followups = 0;
      for (int i = arm_start; i < arm_log.size(); i++) begin
        if (arm_log[i].ctx == ~ctx && arm_log[i].stream == 4'd8) begin
          followups++;
        end
      end
      if (followups != 1) begin
        fail($sformatf("%s: follow-up access applied %0d times", label, followups));
      end
    end

    if (which == RESET_CORE) begin
      // No access is lost, and each is applied exactly once to the state that survives
      if (!completed) begin
        fail($sformatf("%s: access lost", label));
      end else if (done_time > assert_time + CORE_RESET_NOTICE) begin
        outcome_restarted++;
        if (done_time <= release_time) begin
          fail($sformatf("%s: completed during the core reset", label));
        end
        if (applies && count_after != 1) begin
          fail($sformatf("%s: restarted access applied %0d times after the reset", label, count_after));
        end
        if (access == ACCESS_CTRL_READ && rdata !== 32'd0) begin
          fail($sformatf("%s: restarted read gave %08h, not the reset value", label, rdata));
        end
      end else begin
        if (done_time > assert_time) begin
          outcome_done_in_notice++;
        end else begin
          outcome_done_before++;
        end
        if (applies && (count_before + count_during != 1 || count_after != 0)) begin
          fail($sformatf("%s: access completed before the reset applied %0d+%0d+%0d times", label,
                         count_before, count_during, count_after));
        end
        if (access == ACCESS_CTRL_READ && rdata !== old_ctrl) begin
          fail($sformatf("%s: read gave %08h, expected %08h", label, rdata, old_ctrl));
        end
      end
      if (access == ACCESS_CTRL_WRITE) begin
        apb_check(12'h004, (completed && done_time > release_time) ? new_ctrl : 32'd0);
      end
    end else begin
      // An APB reset ends the access on the bus: it is applied at most once, and never after
      // the core has been reset with it
      if (completed && done_time > assert_time) begin
        fail($sformatf("%s: completed during the APB reset", label));
      end
      if (completed) begin
        outcome_done_before++;
      end else begin
        outcome_aborted++;
        if (applies && count_before + count_during + count_after == 1) begin
          outcome_aborted_applied++;
        end
      end
      if (applies && count_before + count_during + count_after > 1) begin
        fail($sformatf("%s: applied %0d times", label, count_before + count_during + count_after));
      end
      if (applies && completed && count_before + count_during + count_after != 1) begin
        fail($sformatf("%s: completed but applied %0d times", label, count_before + count_during + count_after));
      end
      if (core_cleared && applies && count_after != 0) begin
        fail($sformatf("%s: applied after both resets", label));
      end
      if (access == ACCESS_CTRL_READ && completed && rdata !== old_ctrl) begin
        fail($sformatf("%s: read gave %08h, expected %08h", label, rdata, old_ctrl));
      end
      if (access == ACCESS_CTRL_WRITE) begin
        apb_read(12'h004, rdata, error);
        if (core_cleared && rdata !== 32'd0) begin
          fail($sformatf("%s: CTRL %08h after a core reset", label, rdata));
        end
        if (!core_cleared && completed && rdata !== new_ctrl) begin
          fail($sformatf("%s: CTRL %08h after a completed write", label, rdata));
        end
        if (!core_cleared && rdata !== new_ctrl && rdata !== old_ctrl) begin
          fail($sformatf("%s: CTRL %08h is neither value", label, rdata));
        end
      end
    end

    // A load started by the trial runs out before the next one
    if (access == ACCESS_KEY_CMD) begin
      repeat (3) @(posedge apb_clk);
    end
    settle();
  endtask

  task automatic test_reset_sweep();
    int trials;
    int kinds[] = '{RESET_CORE, RESET_APB, RESET_CORE | RESET_APB, RESET_CORE | RESET_APB | RESET_MESH};
    trials = 0;
    foreach (kinds[k]) begin
      int which;
      which = kinds[k];
      for (int access = 0; access < 4; access++) begin
        // Every 1.9 ns across the transfer and its return to zero, about five points per APB cycle
        for (realtime offset = 0.0; offset < 100000.0; offset += 1900.0) begin
          reset_trial(which, access, offset, RESET_LENGTH);
          trials++;
        end
      end
    end

    $display("reset sweep: %0d trials, %0d completed before the reset, %0d while the core reset was on its way, %0d restarted after a core reset, %0d ended by an APB reset (%0d of them applied)",
             trials, outcome_done_before, outcome_done_in_notice, outcome_restarted, outcome_aborted,
             outcome_aborted_applied);
  endtask

  // TEST: FIRST CYCLE AFTER EACH RESET
  task automatic test_first_cycle();
    // Core: a counter pulse in the first core cycle out of reset is counted
    pulse_at_release = 1'b1;
    pulse_resets(RESET_CORE, RESET_LENGTH);
    wait (core_rst_sync_n === 1'b1);
    repeat (2) @(posedge core_clk);
    if (pulse_at_release || stat_count[0] != 1) begin
      fail("no pulse placed in the first core cycle after reset");
    end
    @(posedge apb_clk);
    apb_check(12'h080, 32'd1);
    settle();

    // APB: an access in the first APB cycle after the reset, while its synchronizer still holds
    pulse_resets(RESET_APB, RESET_LENGTH);
    @(posedge apb_clk);
    apb_check(12'h080, 32'd1);
    settle();

    // Mesh: the first beat after the synchronizer releases passes, the ones before do not
    mesh_force_valid = 1'b1;
    pulse_resets(RESET_MESH, MESH_RESET_LENGTH);
    wait (mesh_rst_sync_n === 1'b1);
    repeat (3) @(posedge mesh_clk);
    if (mesh_out_valid !== 1'b1) begin
      fail("first mesh beat after reset did not pass");
    end else begin
      mesh_first_beats++;
    end
    mesh_force_valid = 1'b0;

    // Mesh reset alone, in the middle of traffic, many times
    for (int i = 0; i < 40; i++) begin
      #($urandom_range(20000));
      pulse_resets(RESET_MESH, MESH_RESET_LENGTH);
    end
    $display("first cycle after each reset checked");
  endtask

  // MAIN
  initial begin
    shadow_reset();
    for (int i = 0; i < 4; i++) stat_count[i] = 0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    mesh_rst_n = 1'b1;
    started = 1'b1;
    repeat (4) @(posedge apb_clk);

    test_reset_values();
    test_map();
    test_read_write();
    test_key_load();
    test_arms();
    test_counters();
    shadow_reset();
    pulse_resets(RESET_CORE, RESET_LENGTH);
    for (int i = 0; i < 4; i++) stat_count[i] = 0;
    settle();
    test_reset_sweep();
    test_first_cycle();

    if (mesh_checked < 1000) begin
      fail("mesh check saw too few cycles");
    end
    $display("FIGURE mesh_cycles_checked %0d", mesh_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(20_000_000_000.0);
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
