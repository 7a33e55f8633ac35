// Unit testbench of a fabric reset that meets a launch due on a fabric-to-core crossing.
`timescale 1ps / 100fs

module fabric_reset_launch_tb;

  localparam logic [87:0] CONFIG_RESET = {4'd5, 4'd6, 7'd28, 4'd4, 4'd10,
                                          4'd2, 4'd12, 4'd5, 4'd8, 4'd3,
                                          5'd31, 16'd9162,
                                          24'hE4E4E5};

  localparam logic [11:0] CTRL           = 12'h004;
  localparam logic [11:0] STATUS         = 12'h008;
  localparam logic [11:0] NCO_FREQ       = 12'h014;
  localparam logic [11:0] LOOP_GAINS     = 12'h01C;
  localparam logic [11:0] SNAPSHOT       = 12'h030;
  localparam logic [11:0] FRAMES         = 12'h034;
  localparam logic [11:0] SYNC_MISSES    = 12'h038;
  localparam logic [11:0] NCO_INTEGRATOR = 12'h03C;
  localparam logic [11:0] GAIN_RUN       = 12'h040;

  localparam logic [31:0] STRAY_WORD = 32'h00AB_CDEF;   // low bits move by trial
  localparam logic [31:0] STATUS_RELOAD = 32'h0000_0400;

  // Cases
  localparam int CONFIG_WRITE  = 0;    // LOOP_GAINS write at B0
  localparam int CONFIG_STATUS = 1;    // STATUS reads from B0
  localparam int COMMAND       = 2;
  localparam int RELOAD        = 3;
  localparam int SNAPSHOT_CASE = 4;
  localparam int CASES         = 5;

  // Variants
  localparam int NO_RESET    = 0;      // same input with hresetn high, to see the launch at A0
  localparam int RESET       = 1;
  localparam int LATE_RESET  = 2;      // fabric reset synchronizer of the core one cycle late

  // Request toggles
  localparam int CONFIG_REQUEST   = 0;
  localparam int COMMAND_REQUEST  = 1;
  localparam int SNAPSHOT_REQUEST = 2;

  // CLOCKS
  // Every trial moves the next core edge to a chosen offset from a fabric
  // edge by stretching one low phase of clk_core. The offset is half a
  // picosecond off the fabric grid, so that no core edge meets a fabric edge.
  real     core_period = 0.0;
  real     fabric_period = 0.0;
  int      phases;
  logic    clk_core = 1'b0;
  logic    clk_fabric = 1'b0;
  realtime core_rise = 137.5;
  realtime core_realign_at = 0.0;

  initial begin
    if (!$value$plusargs("core_ps=%f", core_period)) core_period = 941.0;
    if (!$value$plusargs("fabric_ps=%f", fabric_period)) fabric_period = 2500.0;
    if (!$value$plusargs("phases=%d", phases)) phases = 32;
    if (phases < 16) phases = 16;
    forever begin
      #(core_rise - $realtime);
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      core_rise = core_rise + core_period;
      if (core_realign_at > core_rise) begin
        core_rise = core_realign_at;
        core_realign_at = 0.0;
      end
    end
  end

  initial begin
    wait (fabric_period > 0.0);
    #(fabric_period / 2.0);
    forever #(fabric_period / 2.0) clk_fabric = !clk_fabric;
  end

  // DUT
  logic         rst_core_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         rst;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         irq;
  logic         fabric_in_reset_core;
  logic [23:0]  nco_freq;
  logic [15:0]  nco_recip;
  logic [4:0]   nco_recip_shift;
  logic [3:0]   kp_acquire;
  logic [3:0]   ki_acquire;
  logic [3:0]   kp_track;
  logic [3:0]   ki_track;
  logic [3:0]   kf;
  logic [3:0]   dc_shift;
  logic [3:0]   asym_shift;
  logic [6:0]   agc_target;
  logic [3:0]   agc_shift;
  logic [3:0]   lms_shift;
  logic [1:0]   mode;
  logic         lms_enable;
  logic         sync_enable;
  logic         loop_enable;
  logic [110:0] snapshot_word_core = {11'd600, 12'd300, 24'h00ABCD, 16'd4, 16'd3, 16'd2, 16'd1};
  logic         sts_frame_lock;
  logic         sts_timing_lock;
  logic         sts_sync_hit;
  logic         sts_overflow;

  prml_reset_sync u_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (1'b0),
    .rst_out     (rst)
  );

  prml_control #(
    .CONFIG_RESET (CONFIG_RESET)
  ) dut (
    .clk_core             (clk_core),
    .rst                  (rst),
    .test_enable          (1'b0),
    .clk_fabric           (clk_fabric),
    .hresetn              (hresetn),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hreadyout),
    .hrdata               (hrdata),
    .hreadyout            (hreadyout),
    .irq                  (irq),
    .fabric_in_reset_core (fabric_in_reset_core),
    .nco_freq             (nco_freq),
    .nco_recip            (nco_recip),
    .nco_recip_shift      (nco_recip_shift),
    .kp_acquire           (kp_acquire),
    .ki_acquire           (ki_acquire),
    .kp_track             (kp_track),
    .ki_track             (ki_track),
    .kf                   (kf),
    .dc_shift             (dc_shift),
    .asym_shift           (asym_shift),
    .agc_target           (agc_target),
    .agc_shift            (agc_shift),
    .lms_shift            (lms_shift),
    .mode                 (mode),
    .lms_enable           (lms_enable),
    .sync_enable          (sync_enable),
    .loop_enable          (loop_enable),
    .frame_lock           (1'b0),
    .timing_lock          (1'b0),
    .fd_settled           (1'b0),
    .sync_hit             (1'b0),
    .sync_lost            (1'b0),
    .overflow             (1'b0),
    .snapshot_word_core   (snapshot_word_core),
    .sts_frame_lock       (sts_frame_lock),
    .sts_timing_lock      (sts_timing_lock),
    .sts_sync_hit         (sts_sync_hit),
    .sts_overflow         (sts_overflow)
  );

  // LATE FABRIC RESET SYNCHRONIZER
  // On silicon the core's copy of the fabric reset and a request toggle that
  // flipped at the same fabric edge may resolve a cycle apart. The late
  // variant forces the copy one core cycle behind the DUT's own synchronizer.
  logic [1:0] late_reset_stages = '0;
  logic       late_reset_copy = 1'b0;

  always @(posedge clk_core) begin
    late_reset_stages <= {late_reset_stages[0], dut.fabric_in_reset};
    late_reset_copy <= late_reset_stages[1];
  end

  // Core edges from A0 until the core's copy of the fabric reset is high,
  // and the time from A0 to the first of them
  bit      counting_core_edges = 1'b0;
  int      edges_to_reset_seen = 0;
  realtime a0_time;
  realtime core_lag;

  always @(posedge clk_core) begin
    if (counting_core_edges) begin
      if (edges_to_reset_seen == 0) core_lag = $realtime - a0_time;
      if (fabric_in_reset_core) counting_core_edges = 1'b0;
      else edges_to_reset_seen++;
    end
  end

  // CHECKS
  int    passed[CASES];
  int    failed[CASES];
  int    trials[CASES];
  bit    lag_eighths[CASES][8];
  int    current_case = 0;
  string case_names[CASES] = '{"config write at B0", "config status at B0", "command", "reload", "snapshot"};

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed[current_case]++;
    end else begin
      failed[current_case]++;
      if (failed[current_case] <= 6) begin
        $display("FAIL at %0t ps, %s: %s", $realtime, case_names[current_case], what);
      end
    end
  endtask

  // CORE-SIDE MONITORS
  // From A0 to C(B0) + 2 the core must load no configuration or command word
  // and take no snapshot request, since the crossings were idle before A0.
  // The loads are seen on the core-side load enables of the crossings.
  bit watch_core = 1'b0;
  bit watch_stray_word = 1'b0;
  bit watch_mode = 1'b0;
  logic [31:0] stray_word = STRAY_WORD;
  int core_takes = 0;
  int stray_words = 0;
  int mode_changes = 0;

  always @(posedge clk_core) begin
    if (watch_core && (dut.config_load || dut.command_load || dut.snapshot_event)) core_takes++;
  end

  always @(nco_freq) begin
    if (watch_stray_word && nco_freq == stray_word[23:0]) stray_words++;
  end

  always @(mode) begin
    if (watch_mode) mode_changes++;
  end

  // AHB MASTER
  task automatic fabric_cycle();
    @(posedge clk_fabric);
    #1;
  endtask

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
  endtask

  task automatic ahb_address(input logic [11:0] address, input bit write);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    haddr = address;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_address(address, 1'b1);
    fabric_cycle();
    while (!hreadyout) fabric_cycle();
    ahb_idle();
    hwdata = data;
    fabric_cycle();
    while (!hreadyout) fabric_cycle();
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_address(address, 1'b0);
    fabric_cycle();
    ahb_idle();
    data = hrdata;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    check(data === expected, $sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
  endtask

  // Back-to-back STATUS reads until it reads 0 twice running
  task automatic settle(input string what);
    logic [31:0] status;
    int quiet;
    int guard;
    quiet = 0;
    guard = 0;
    while (quiet < 2 && guard < 400) begin
      ahb_read(STATUS, status);
      quiet = (status === 32'h0) ? quiet + 1 : 0;
      guard++;
    end
    check(quiet == 2, $sformatf("%s: STATUS reads 0 again, last read %h", what, status));
    repeat (6) fabric_cycle();
  endtask

  // REQUEST TOGGLES AND HELD WORDS
  function automatic logic [2:0] request_toggles();
    return {dut.u_snapshot_request_crossing.source_toggle, dut.u_command_crossing.request,
            dut.u_config_crossing.request};
  endfunction

  function automatic logic [92:0] held_words();
    return {dut.u_command_crossing.held_word, dut.u_config_crossing.held_word};
  endfunction

  // The edge A0, or the same edge with hresetn high. Without a reset the
  // request named must flip there, which shows that a launch is due. With a
  // reset no toggle flips and no held word loads.
  task automatic pass_a0(input int variant, input int request, input string what);
    logic [2:0]  toggles_before;
    logic [92:0] held_before;
    toggles_before = request_toggles();
    held_before = held_words();
    @(posedge clk_fabric);
    a0_time = $realtime;
    counting_core_edges = 1'b1;
    edges_to_reset_seen = 0;
    if (variant != NO_RESET) watch_core = 1'b1;
    #1;
    if (variant == NO_RESET) begin
      check(request_toggles() === (toggles_before ^ (3'b001 << request)),
            $sformatf("%s: launch due at the edge taken for A0, toggles %b then %b", what, toggles_before,
                      request_toggles()));
    end else begin
      check(request_toggles() === toggles_before,
            $sformatf("%s: request toggles %b at A0, %b before", what, request_toggles(), toggles_before));
      check(held_words() === held_before, $sformatf("%s: held word loaded at A0", what));
    end
  endtask

  // Core loads are judged up to C(B0) + 2. Called right after B0.
  task automatic close_core_window(input string what);
    fork
      begin
        repeat (3) @(posedge clk_core);
        #1;
        watch_core = 1'b0;
        check(core_takes == 0, $sformatf("%s: core took %0d words between A0 and C(B0) + 2", what, core_takes));
      end
    join_none
  endtask

  // CASES
  // Configuration crossing: NCO_FREQ address phase at N, data phase at
  // N + 1 = A0, then a LOOP_GAINS write or STATUS reads from B0.
  task automatic config_case(input int variant, input bit write_at_b0);
    logic [31:0] data;
    int waits;
    string what;
    what = write_at_b0 ? "config write" : "config status";

    stray_word = STRAY_WORD + 32'(trials[current_case] % 16);
    watch_stray_word = variant != NO_RESET;
    ahb_address(NCO_FREQ, 1'b1);
    fabric_cycle();
    ahb_idle();
    hwdata = stray_word;
    if (variant != NO_RESET) hresetn = 1'b0;
    pass_a0(variant, CONFIG_REQUEST, what);
    if (variant == NO_RESET) begin
      settle(what);
      ahb_write(NCO_FREQ, {8'h0, CONFIG_RESET[23:0]});
      watch_stray_word = 1'b0;
      return;
    end
    hresetn = 1'b1;

    if (write_at_b0) begin
      ahb_address(LOOP_GAINS, 1'b1);
      @(posedge clk_fabric);
      close_core_window(what);
      #1;
      hwdata = {12'h0, CONFIG_RESET[64:45]};
      ahb_address(STATUS, 1'b0);
      waits = 0;
      while (!hreadyout && waits < 40) begin
        waits++;
        fabric_cycle();
      end
      fabric_cycle();
      ahb_idle();
      data = hrdata;
      check(waits == 0, $sformatf("%s: LOOP_GAINS write at B0 took %0d wait states", what, waits));
      check(data === 32'h0, $sformatf("%s: STATUS behind the write reads %h", what, data));
    end else begin
      ahb_address(STATUS, 1'b0);
      @(posedge clk_fabric);
      close_core_window(what);
      #1;
      for (int k = 0; k < 4; k++) begin
        data = hrdata;
        check(data === 32'h0, $sformatf("%s: STATUS read %0d from B0 reads %h", what, k, data));
        fabric_cycle();
      end
      ahb_idle();
    end

    settle(what);
    expect_read(NCO_FREQ, {8'h0, CONFIG_RESET[23:0]}, {what, ": NCO_FREQ at its reset value"});
    expect_read(LOOP_GAINS, {12'h0, CONFIG_RESET[64:45]}, {what, ": LOOP_GAINS"});
    check(nco_freq === CONFIG_RESET[23:0] && {kf, ki_track, kp_track, ki_acquire, kp_acquire} === CONFIG_RESET[64:45],
          $sformatf("%s: core holds NCO_FREQ %h", what, nco_freq));
    check(stray_words == 0, $sformatf("%s: core took the NCO_FREQ word of A0 (%h) %0d times", what, stray_word,
                                      stray_words));
    watch_stray_word = 1'b0;
  endtask

  // Command crossing: CTRL write of START with its data phase at W, A0 at
  // W + 2 where FREQ_ACQ is launched, STATUS reads from B0 = W + 3.
  task automatic command_case(input int variant);
    logic [31:0] data;
    ahb_write(CTRL, 32'h1);
    watch_mode = variant != NO_RESET;
    fabric_cycle();
    if (variant != NO_RESET) hresetn = 1'b0;
    pass_a0(variant, COMMAND_REQUEST, "command");
    if (variant == NO_RESET) begin
      ahb_write(CTRL, 32'h0);
      settle("command");
      return;
    end
    hresetn = 1'b1;

    ahb_address(STATUS, 1'b0);
    @(posedge clk_fabric);
    close_core_window("command");
    #1;
    for (int k = 0; k < 8; k++) begin
      data = hrdata;
      check(data === 32'h0, $sformatf("command: STATUS read %0d from B0 reads %h", k, data));
      fabric_cycle();
    end
    ahb_idle();

    settle("command");
    check(mode_changes == 0 && mode === 2'd0, $sformatf("command: core mode changed %0d times after A0", mode_changes));
    watch_mode = 1'b0;
    mode_changes = 0;
  endtask

  // Reload after a core reset, due at F(R4) + 2, which is taken for A0.
  // The core reset is released at a moving point of the fabric cycle, since
  // at a clock ratio near 3.5 the core edges after a release on the fabric
  // grid would meet only half the phases.
  task automatic reload_case(input int variant, input real release_delay);
    logic [31:0] data;
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b0;
    repeat (8) fabric_cycle();
    #(release_delay);
    rst_core_n = 1'b1;
    @(negedge rst);
    fabric_cycle();
    fabric_cycle();
    if (variant != NO_RESET) hresetn = 1'b0;
    pass_a0(variant, CONFIG_REQUEST, "reload");
    if (variant == NO_RESET) begin
      settle("reload");
      return;
    end
    hresetn = 1'b1;

    ahb_address(STATUS, 1'b0);
    @(posedge clk_fabric);
    close_core_window("reload");
    #1;
    ahb_idle();
    data = hrdata;
    check(data === STATUS_RELOAD, $sformatf("reload: STATUS at B0 reads %h, expected %h", data, STATUS_RELOAD));

    settle("reload");
    check(nco_freq === CONFIG_RESET[23:0] && {kf, ki_track, kp_track, ki_acquire, kp_acquire} === CONFIG_RESET[64:45],
          "reload: core holds the reset configuration");
  endtask

  // Snapshot: SNAPSHOT write with its data phase at A0, STATUS reads from B0
  task automatic snapshot_case(input int variant);
    logic [31:0] data;
    ahb_address(SNAPSHOT, 1'b1);
    fabric_cycle();
    ahb_idle();
    hwdata = 32'h1;
    if (variant != NO_RESET) hresetn = 1'b0;
    pass_a0(variant, SNAPSHOT_REQUEST, "snapshot");
    if (variant == NO_RESET) begin
      settle("snapshot");
      expect_read(FRAMES, snapshot_word_core[31:0], "snapshot: FRAMES without a fabric reset");
      return;
    end
    hresetn = 1'b1;

    ahb_address(STATUS, 1'b0);
    @(posedge clk_fabric);
    close_core_window("snapshot");
    #1;
    for (int k = 0; k < 4; k++) begin
      data = hrdata;
      check(data === 32'h0, $sformatf("snapshot: STATUS read %0d from B0 reads %h", k, data));
      fabric_cycle();
    end
    ahb_idle();

    // A stray request taken by the core would be back by now
    repeat (24) fabric_cycle();
    settle("snapshot");
    expect_read(SNAPSHOT, 32'h0, "snapshot: SNAP_BUSY after the reset");
    expect_read(FRAMES, 32'h0, "snapshot: FRAMES after the reset");
    expect_read(SYNC_MISSES, 32'h0, "snapshot: SYNC_MISSES after the reset");
    expect_read(NCO_INTEGRATOR, 32'h0, "snapshot: NCO_INTEGRATOR after the reset");
    expect_read(GAIN_RUN, 32'h0, "snapshot: GAIN_RUN after the reset");
  endtask

  // TRIAL
  task automatic trial(input int which, input int phase, input int variant);
    real offset;
    current_case = which;
    trials[which]++;
    core_takes = 0;
    stray_words = 0;
    mode_changes = 0;

    offset = $floor(real'(phase) * core_period / real'(phases)) + 0.5;
    core_realign_at = $realtime - 1.0 + 2.0 * fabric_period + offset;
    wait (core_realign_at == 0.0);
    fabric_cycle();
    if (variant == LATE_RESET) force dut.u_fabric_reset_sync.data_out = late_reset_copy;
    fabric_cycle();

    case (which)
      CONFIG_WRITE:  config_case(variant, 1'b1);
      CONFIG_STATUS: config_case(variant, 1'b0);
      COMMAND:       command_case(variant);
      RELOAD:        reload_case(variant, $floor(real'((phase * 5) % phases) * fabric_period / real'(phases)));
      default:       snapshot_case(variant);
    endcase

    repeat (4) fabric_cycle();
    if (variant != NO_RESET) begin
      check(edges_to_reset_seen == ((variant == LATE_RESET) ? 3 : 2),
            $sformatf("core sees the fabric reset %0d core edges after A0", edges_to_reset_seen));
    end
    counting_core_edges = 1'b0;
    lag_eighths[which][int'($floor(8.0 * core_lag / core_period)) % 8] = 1'b1;
    if (variant == LATE_RESET) release dut.u_fabric_reset_sync.data_out;
    watch_core = 1'b0;
  endtask

  // TEST SEQUENCE
  int total_passed;
  int total_failed;
  int total_trials;
  string failing;

  initial begin
    #1;
    $display("fabric_reset_launch_tb: core %0.1f ps, fabric %0.1f ps, %0d phases", core_period, fabric_period,
             phases);

    // POWER-UP
    repeat (10) @(posedge clk_fabric);
    #1;
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    current_case = CONFIG_WRITE;
    settle("power-up");

    for (int which = 0; which < CASES; which++) begin
      for (int phase = 0; phase < phases; phase++) begin
        for (int variant = NO_RESET; variant <= LATE_RESET; variant++) begin
          trial(which, phase, variant);
        end
      end
    end

    total_passed = 0;
    total_failed = 0;
    total_trials = 0;
    failing = "";
    // The sweep must put C(A0) in every eighth of the core period after A0
    for (int which = 0; which < CASES; which++) begin
      int eighths;
      eighths = 0;
      for (int k = 0; k < 8; k++) eighths += lag_eighths[which][k];
      current_case = which;
      check(eighths == 8, $sformatf("C(A0) fell in only %0d eighths of the core period", eighths));
      $display("%-20s %4d trials, C(A0) in %0d of 8 eighths of the core period, %5d checks passed, %4d failed",
               case_names[which], trials[which], eighths, passed[which], failed[which]);
      total_passed += passed[which];
      total_failed += failed[which];
      total_trials += trials[which];
      if (failed[which] > 0) begin
        if (failing != "") failing = {failing, ", "};
        failing = {failing, case_names[which]};
      end
    end
    if (total_failed == 0) begin
      $display("TEST PASS: %0d checks in %0d trials", total_passed, total_trials);
    end else begin
      $display("TEST FAIL: %0d of %0d checks failed in %0d trials (%s)", total_failed, total_passed + total_failed,
               total_trials, failing);
    end
    $finish;
  end

  initial begin
    #1;
    #(real'(phases + 8) * 8000.0 * fabric_period);
    $display("TEST FAIL: watchdog at %0t ps", $realtime);
    $finish;
  end

endmodule
