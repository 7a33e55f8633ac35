// Unit testbench of the AHB-Lite registers, the sequencer and the clock-domain crossings.
`timescale 1ps / 100fs

module control_tb;

  localparam logic [87:0] CONFIG_RESET = {4'd5, 4'd6, 7'd28, 4'd4, 4'd10,
                                          4'd2, 4'd12, 4'd5, 4'd8, 4'd3,
                                          5'd31, 16'd9162,
                                          24'hE4E4E5};

  localparam logic [11:0] ID             = 12'h000;
  localparam logic [11:0] CTRL           = 12'h004;
  localparam logic [11:0] STATUS         = 12'h008;
  localparam logic [11:0] IRQ_STATUS     = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE     = 12'h010;
  localparam logic [11:0] NCO_FREQ       = 12'h014;
  localparam logic [11:0] NCO_RECIP      = 12'h018;
  localparam logic [11:0] FRONT_END      = 12'h020;
  localparam logic [11:0] SEQ_TIMEOUT    = 12'h024;
  localparam logic [11:0] SEQ_PHASE_TIME = 12'h028;
  localparam logic [11:0] SNAPSHOT       = 12'h030;
  localparam logic [11:0] FRAMES         = 12'h034;
  localparam logic [11:0] GAIN_RUN       = 12'h040;

  // CLOCKS
  // The core clock is offset by half a picosecond, so that no core edge falls
  // on a fabric edge and the edge counts below are never ambiguous.
  real core_period;
  real fabric_period;
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  int core_edges = 0;
  int fabric_edges = 0;

  initial begin
    if (!$value$plusargs("core_ps=%f", core_period)) core_period = 941.0;
    if (!$value$plusargs("fabric_ps=%f", fabric_period)) fabric_period = 2500.0;
    #(137.5);
    forever #(core_period / 2.0) clk_core = !clk_core;
  end

  initial begin
    #(fabric_period / 2.0);
    forever #(fabric_period / 2.0) clk_fabric = !clk_fabric;
  end

  always @(posedge clk_core) core_edges <= core_edges + 1;
  always @(posedge clk_fabric) fabric_edges <= fabric_edges + 1;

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
  logic         frame_lock = 1'b0;
  logic         timing_lock = 1'b0;
  logic         fd_settled = 1'b0;
  logic         detector_settled;
  bit           use_detector = 1'b0;         // FD_SETTLED from the detector below
  logic         sync_hit = 1'b0;
  logic         sync_lost = 1'b0;
  logic         overflow = 1'b0;
  logic [110:0] snapshot_word_core = '0;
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
    .frame_lock           (frame_lock),
    .timing_lock          (timing_lock),
    .fd_settled           (use_detector ? detector_settled : fd_settled),
    .sync_hit             (sync_hit),
    .sync_lost            (sync_lost),
    .overflow             (overflow),
    .snapshot_word_core   (snapshot_word_core),
    .sts_frame_lock       (sts_frame_lock),
    .sts_timing_lock      (sts_timing_lock),
    .sts_sync_hit         (sts_sync_hit),
    .sts_overflow         (sts_overflow)
  );

  // FREQUENCY DETECTOR
  // The detector itself on a pattern of 9-sample runs, which it reads as 9T,
  // so that its settled history meets the sequencer as in the channel.
  logic signed  [6:0] detector_y = 7'sd28;
  int                 run_position = 0;
  logic signed [11:0] detector_run_error;
  logic               detector_update;
  logic        [10:0] detector_longest;
  int                 windows_in_acquisition = 0;

  always @(posedge clk_core) begin
    if (run_position == 8) begin
      run_position <= 0;
      detector_y <= -detector_y;
    end else begin
      run_position <= run_position + 1;
    end
  end

  always @(posedge clk_core) begin
    if (detector_update && mode == 2'd1) windows_in_acquisition++;
  end

  prml_freq_det u_detector (
    .clk         (clk_core),
    .rst         (rst),
    .test_enable (1'b0),
    .mode        (mode),
    .y           (detector_y),
    .valid       (1'b1),
    .run_error   (detector_run_error),
    .update      (detector_update),
    .longest     (detector_longest),
    .settled     (detector_settled)
  );

  // AGC START-UP
  // The AGC resets its registered gain step to zero, so a loop enabled in the first core cycle after a core
  // reset would take no step where the reference model takes one (plan, AGC). The core's loop_enable is decoded
  // from the mode register, which the core reset and the synchronized fabric reset clear, so it is low in
  // that cycle. This assertion holds it at every core edge of every run: at the first edge after rst, or after
  // the synchronized fabric reset, falls, the loop enable of the cycle just ended must be low.
  // tests/unit/run_control_tb.sh bad_agc_start runs the bench on a copy of the core control whose mode register
  // the core reset does not clear, to see the assertion fail.
  logic rst_before = 1'b0;
  logic fabric_reset_before = 1'b0;
  int   agc_first_cycles = 0;            // first cycles after a core reset that the assertion judged
  int   agc_first_cycles_started = 0;    // of those, with START set in CTRL
  int   agc_first_cycles_fabric = 0;     // first cycles after the synchronized fabric reset
  int   agc_start_misses = 0;

  always @(posedge clk_core) begin
    if ((rst_before && !rst) || (fabric_reset_before && !fabric_in_reset_core)) begin
      if (rst_before && !rst) begin
        agc_first_cycles++;
        if (dut.u_regs.ctrl_start) agc_first_cycles_started++;
      end else begin
        agc_first_cycles_fabric++;
      end
      a_agc_first_cycle: assert (!loop_enable) else begin
        agc_start_misses++;
        $error("AGC loop enabled in the first core cycle after a reset");
      end
    end
    rst_before <= rst;
    fabric_reset_before <= fabric_in_reset_core;
  end

  // CHECKS
  int passed = 0;
  int failed = 0;
  bit bad_input = 1'b0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ps: %s", $realtime, what);
    end
  endtask

  // Every change of the core's NCO_FREQ copy, with its time
  logic [23:0] core_words[$];
  realtime     core_word_times[$];

  always @(nco_freq) begin
    core_words.push_back(nco_freq);
    core_word_times.push_back($realtime);
  end

  // Every interrupt bit ever set, for the false-interrupt checks
  int irq_rises = 0;
  always @(posedge irq) irq_rises++;

  // Waits released because the fabric saw the core in reset
  int waits_cancelled = 0;
  always @(posedge clk_fabric) begin
    if (dut.u_regs.data_write && !dut.u_regs.hreadyout && dut.u_regs.config_direct) waits_cancelled++;
  end

  // Fabric edge at which the sync-lost event sets its bit
  int event_edge;
  int commit_edge;
  always @(posedge clk_fabric) begin
    if (dut.u_regs.events[0]) event_edge = fabric_edges;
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

  // One write, address phase in the current cycle. Returns the wait states.
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output int waits);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = address;
    @(posedge clk_fabric);
    while (!hreadyout) @(posedge clk_fabric);
    #1;
    ahb_idle();
    hwdata = data;
    waits = 0;
    @(posedge clk_fabric);
    while (!hreadyout) begin
      waits++;
      @(posedge clk_fabric);
    end
    #1;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = address;
    @(posedge clk_fabric);
    while (!hreadyout) @(posedge clk_fabric);
    #1;
    ahb_idle();
    @(posedge clk_fabric);
    data = hrdata;
    #1;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    int waits;
    ahb_write(address, data, waits);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    check(data === expected, $sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
  endtask

  task automatic wait_reload_done();
    logic [31:0] status;
    int guard;
    guard = 0;
    do begin
      ahb_read(STATUS, status);
      guard++;
    end while ((status[0] || status[10] || status[8]) && guard < 200);
    check(guard < 200, "reload finishes");
  endtask

  // Two back-to-back configuration writes. The second one's wait states must
  // be 2 + (F1 - L), where L launches the first word, C3 is the third core
  // edge after L and F1 the first fabric edge after C3.
  task automatic back_to_back(input logic [23:0] first, input logic [23:0] second);
    int launch_edge;
    int launch_core_edge;
    int c3_fabric_edge;
    int waits;
    int expected;
    realtime launch_time;
    realtime c3_time;
    int words_before;

    words_before = core_words.size();
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = NCO_FREQ;
    @(posedge clk_fabric);
    #1;
    haddr = NCO_FREQ;
    hwdata = {8'h0, first};
    // A bad input for the failing run: the second write becomes a byte write
    if (bad_input) begin
      hsize = 3'd0;
    end
    @(posedge clk_fabric);
    // The counters are updated after this edge, so they still hold the edges before L
    launch_edge = fabric_edges;
    launch_core_edge = core_edges;
    launch_time = $realtime;
    #1;
    ahb_idle();
    hwdata = {8'h0, second};
    fork
      begin
        wait (core_edges == launch_core_edge + 3);
        c3_time = $realtime;
        c3_fabric_edge = fabric_edges;
      end
    join_none
    waits = 0;
    @(posedge clk_fabric);
    while (!hreadyout) begin
      waits++;
      @(posedge clk_fabric);
    end
    #1;
    hsize = 3'd2;
    expected = 2 + (c3_fabric_edge - launch_edge);
    check(waits == expected, $sformatf("second write waits %0d, expected %0d", waits, expected));
    $display("back-to-back writes: %0d wait states", waits);
    check(waits >= 3 && waits <= 5, $sformatf("wait %0d within 3 to 5", waits));
    repeat (12) fabric_cycle();
    check(core_words.size() == words_before + 2, "core sees two words");
    if (core_words.size() == words_before + 2) begin
      check(core_words[words_before] == first, "core sees the first word first");
      check(core_word_times[words_before] == c3_time, "first word loaded at C3");
      check(core_words[words_before + 1] == second, "core sees the second word");
    end
    expect_read(NCO_FREQ, {8'h0, second}, "NCO_FREQ holds the second word");
  endtask


  // A configuration write waiting for a busy crossing while the core enters
  // reset. The wait ends early once the fabric sees the core in reset, and
  // the reload then delivers the final word.
  task automatic wait_cancelled(input real reset_lead, output bit cancelled);
    int waits;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = NCO_FREQ;
    @(posedge clk_fabric);
    #1;
    hwdata = 32'h0044_4444;
    fork
      begin
        #(fabric_period - 1.0 - reset_lead);
        rst_core_n = 1'b0;
      end
    join_none
    @(posedge clk_fabric);
    #1;
    ahb_idle();
    hwdata = 32'h0055_5555;
    waits = 0;
    cancelled = 1'b0;
    @(posedge clk_fabric);
    while (!hreadyout) begin
      waits++;
      @(posedge clk_fabric);
    end
    #1;
    check(waits <= 5, $sformatf("wait %0d at most 5 while the core enters reset", waits));
    repeat (6) fabric_cycle();
    #(core_period / 3.0);
    rst_core_n = 1'b1;
    wait_reload_done();
    check(nco_freq == 24'h55_5555, "reload delivers the word written during the cancelled wait");
  endtask

  // SEQUENCER WITH THE DETECTOR
  // Waits for the sequencer to be in FREQ_ACQ and then to leave it. Two
  // detector windows must have ended in mode 1 before it leaves, since the
  // second of them is the first that can complete a settled pair.
  task automatic settle_after_entry(input int entry_cycles, input string what);
    int guard;
    guard = 0;
    while (dut.seq_state != 3'd1 && guard < entry_cycles) begin
      fabric_cycle();
      guard++;
    end
    check(dut.seq_state == 3'd1, {what, ": sequencer in FREQ_ACQ"});
    windows_in_acquisition = 0;
    guard = 0;
    while (dut.seq_state == 3'd1 && guard < 20000) begin
      fabric_cycle();
      guard++;
    end
    check(dut.seq_state == 3'd2, {what, ": sequencer leaves FREQ_ACQ for PHASE_ACQ"});
    check(windows_in_acquisition >= 2, $sformatf("%s: %0d windows ended in mode 1 before PHASE_ACQ, at least 2 expected",
                                                 what, windows_in_acquisition));
    $display("%s: FREQ_ACQ left after %0d fabric cycles and %0d windows in mode 1", what, guard,
             windows_in_acquisition);
  endtask

  task automatic lock_sequencer(input string what);
    int guard;
    guard = 0;
    while (dut.seq_state != 3'd3 && guard < 1000) begin
      fabric_cycle();
      guard++;
    end
    frame_lock = 1'b1;
    repeat (8) fabric_cycle();
    check(dut.seq_state == 3'd4 && mode == 2'd3, {what, ": locked, core tracking"});
  endtask

  // CORE-SIDE STIMULUS
  task automatic core_pulse(input bit overflow_not_sync_lost);
    @(posedge clk_core);
    #1;
    if (overflow_not_sync_lost) overflow = 1'b1;
    else sync_lost = 1'b1;
    @(posedge clk_core);
    #1;
    overflow = 1'b0;
    sync_lost = 1'b0;
  endtask

  // TEST SEQUENCE
  logic [31:0] data;
  int waits;
  int rises_before;
  int edge_mark;
  int k;
  bit cancel_flag;
  int delivered_edge;
  int phase_edge;
  bit busy_before;

  initial begin
    if ($test$plusargs("bad_input")) bad_input = 1'b1;
    $display("control_tb: core %0.1f ps, fabric %0.1f ps", core_period, fabric_period);

    // POWER-UP
    repeat (10) @(posedge clk_fabric);
    check(hreadyout === 1'b1, "hreadyout high in reset");
    check(hrdata === 32'h0 && irq === 1'b0, "hrdata and irq clear in reset");
    check(mode === 2'd0 && nco_freq === CONFIG_RESET[23:0], "core commands idle and configuration at reset values");
    #1;
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    fabric_cycle();
    check(((^{hrdata, hreadyout, irq}) !== 1'bx), "no unknown fabric output after reset");
    check(((^{sts_frame_lock, sts_timing_lock, sts_sync_hit, sts_overflow}) !== 1'bx), "no unknown status output");
    expect_read(ID, 32'h5052_4D4C, "ID");
    wait_reload_done();
    check(((^{mode, lms_enable, sync_enable, nco_freq}) !== 1'bx), "no unknown core command after reset");
    expect_read(IRQ_STATUS, 32'h0, "no interrupt after power-up");
    write(IRQ_ENABLE, 32'hF);

    // FIRST CYCLE AFTER A FABRIC RESET
    @(posedge clk_fabric);
    #1;
    hresetn = 1'b0;
    repeat (3) fabric_cycle();
    hresetn = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = SEQ_TIMEOUT;
    @(posedge clk_fabric);
    check(hreadyout === 1'b1, "write taken in the first cycle after hresetn");
    #1;
    hwrite = 1'b0;
    haddr = SEQ_TIMEOUT;
    hwdata = 32'h0000_1234;
    @(posedge clk_fabric);
    #1;
    ahb_idle();
    @(posedge clk_fabric);
    check(hrdata === 32'h0000_1234, $sformatf("read behind the first write returns %h", hrdata));
    #1;
    hresetn = 1'b0;
    repeat (2) fabric_cycle();
    hresetn = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = SEQ_PHASE_TIME;
    @(posedge clk_fabric);
    #1;
    ahb_idle();
    @(posedge clk_fabric);
    check(hrdata === 32'h0000_000E, "read in the first cycle after hresetn returns the reset value");
    #1;
    wait_reload_done();
    write(IRQ_ENABLE, 32'hF);

    // BACK-TO-BACK CONFIGURATION WRITES
    for (k = 0; k < 8; k++) begin
      back_to_back(24'h100000 + 24'(k), 24'h200000 + 24'(k));
      repeat (k % 3) #(core_period / 3.0);
    end
    write(NCO_FREQ, 32'h00E4_E4E5);

    // EVENTS AND WRITE-ONE-TO-CLEAR
    core_pulse(1'b0);
    core_pulse(1'b1);
    repeat (6) fabric_cycle();
    expect_read(IRQ_STATUS, 32'h3, "sync lost and overflow events");
    check(irq === 1'b1, "irq follows enabled status");
    write(IRQ_STATUS, 32'h3);
    expect_read(IRQ_STATUS, 32'h0, "write one to clear");
    check(irq === 1'b0, "irq clears with the status");

    // An event at the commit edge of the clear wins. The event is moved across
    // the write, so that it comes before, at and after that edge.
    for (k = 0; k < 24; k++) begin
      event_edge = -1;
      fork
        begin
          repeat (k) @(posedge clk_core);
          core_pulse(1'b0);
        end
        begin
          repeat (3) fabric_cycle();
          hsel = 1'b1;
          htrans = 2'b10;
          hwrite = 1'b1;
          haddr = IRQ_STATUS;
          @(posedge clk_fabric);
          #1;
          ahb_idle();
          hwdata = 32'h1;
          @(posedge clk_fabric);
          commit_edge = fabric_edges;
          #1;
        end
      join
      repeat (6) fabric_cycle();
      ahb_read(IRQ_STATUS, data);
      check(event_edge >= 0, "sync lost event seen");
      check(data[0] === (event_edge >= commit_edge), $sformatf("clear at edge %0d, event at edge %0d, bit %b",
                                                               commit_edge, event_edge, data[0]));
      if (event_edge == commit_edge) begin
        $display("event and clear met at one edge, offset %0d core cycles", k);
      end
      write(IRQ_STATUS, 32'hF);
    end

    // FABRIC RESET ALONE AFTER ODD AND EVEN CTRL WRITES
    for (k = 1; k <= 2; k++) begin
      core_pulse(1'b1);
      repeat (6) fabric_cycle();
      write(IRQ_STATUS, 32'hF);
      write(NCO_FREQ, 32'h0012_3456);
      write(CTRL, 32'h1);
      if (k == 2) write(CTRL, 32'h3);
      repeat (20) fabric_cycle();
      check(mode == 2'd1, "core in frequency acquisition before the fabric reset");
      rises_before = irq_rises;
      @(posedge clk_fabric);
      #1;
      hresetn = 1'b0;
      @(posedge clk_fabric);
      edge_mark = core_edges;
      fork
        begin
          wait (core_edges == edge_mark + 2);
          #1;
          check(mode == 2'd1, "commands unchanged before C(A0)+2");
          wait (core_edges == edge_mark + 3);
          #1;
          check(mode == 2'd0 && nco_freq == CONFIG_RESET[23:0], "core idle and at reset values at C(A0)+2");
        end
      join_none
      #1;
      check(hreadyout === 1'b1 && irq === 1'b0 && hrdata === 32'h0, "fabric outputs at reset values after A0");
      repeat (4) fabric_cycle();
      hresetn = 1'b1;
      repeat (40) fabric_cycle();
      check(irq_rises == rises_before, $sformatf("no interrupt after a fabric reset after %0d CTRL writes", k));
      expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS clear after the fabric reset");
      expect_read(STATUS, 32'h0, "sequencer idle, crossings idle after the fabric reset");
      check(mode == 2'd0 && nco_freq == CONFIG_RESET[23:0], "core stays idle after the fabric reset");
      write(IRQ_ENABLE, 32'hF);
    end

    // SNAPSHOT
    snapshot_word_core = {11'd600, 12'd300, 24'h00ABCD, 16'd4, 16'd3, 16'd2, 16'd1};
    write(SNAPSHOT, 32'h1);
    expect_read(SNAPSHOT, 32'h1, "SNAP_BUSY set by the request");
    write(SNAPSHOT, 32'h1);
    repeat (12) fabric_cycle();
    expect_read(SNAPSHOT, 32'h0, "snapshot done");
    expect_read(FRAMES, 32'h0002_0001, "FRAMES snapshot");
    expect_read(GAIN_RUN, {5'h0, 11'd600, 4'h0, 12'd300}, "GAIN_RUN snapshot");

    // CORE RESET ALONE
    frame_lock = 1'b1;
    timing_lock = 1'b1;
    repeat (6) fabric_cycle();
    check(sts_frame_lock && sts_timing_lock, "status outputs follow the core");
    expect_read(IRQ_STATUS, 32'h4, "FRAME_LOCKED event");
    write(IRQ_STATUS, 32'hF);
    core_pulse(1'b0);
    rises_before = irq_rises;
    @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b0;
    edge_mark = core_edges;
    wait (core_edges == edge_mark + 2);
    #1;
    check(sts_frame_lock === 1'b1, "status outputs unchanged before E3");
    frame_lock = 1'b0;
    timing_lock = 1'b0;
    wait (core_edges == edge_mark + 3);
    #1;
    check(sts_frame_lock === 1'b0 && sts_timing_lock === 1'b0, "status outputs clear at E3");
    repeat (8) fabric_cycle();
    expect_read(STATUS, 32'h0000_0401, "CORE_IN_RESET and RELOAD seen");
    expect_read(IRQ_STATUS, 32'h1, "event raised before the core reset is delivered");
    write(IRQ_STATUS, 32'h1);

    // Configuration writes while the core is in reset take no wait state
    ahb_write(NCO_FREQ, 32'h0011_1111, waits);
    check(waits == 0, "no wait in core reset, first write");
    ahb_write(NCO_FREQ, 32'h0022_2222, waits);
    check(waits == 0, "no wait in core reset, second write");
    ahb_write(NCO_RECIP, 32'h0015_5555, waits);
    check(waits == 0, "no wait in core reset, third write");
    check(nco_freq == CONFIG_RESET[23:0], "core holds the reset value in reset");
    write(SNAPSHOT, 32'h1);
    expect_read(SNAPSHOT, 32'h0, "snapshot ignored in core reset");
    expect_read(FRAMES, 32'h0002_0001, "counter read returns the last snapshot");
    #(core_period / 3.0);
    rst_core_n = 1'b1;
    wait_reload_done();
    check(nco_freq == 24'h22_2222 && nco_recip == 16'h5555 && nco_recip_shift == 5'h15,
          "reload delivers the final values");
    repeat (20) fabric_cycle();
    check(irq_rises == rises_before + 1, "no interrupt raised by the core reset");
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS clear after the core reset");

    // A core reset shorter than a fabric cycle still brings a reload
    write(NCO_FREQ, 32'h0033_3333);
    repeat (4) fabric_cycle();
    @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b0;
    #(core_period / 2.0);
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #1;
    check(nco_freq == CONFIG_RESET[23:0], "short core reset clears the core's copy");
    repeat (20) fabric_cycle();
    wait_reload_done();
    check(nco_freq == 24'h33_3333, "reload after a short core reset");

    // WAIT CANCELLED BY A CORE RESET
    for (k = 0; k < 8; k++) begin
      wait_cancelled(real'(k) * core_period / 2.0, cancel_flag);
    end
    $display("waits released by the core reset: %0d", waits_cancelled);
    check(waits_cancelled > 0, "a waiting write is released by the core reset");

    // WRITE AROUND THE RELOAD LAUNCH
    // One write is moved across the reload after a core reset. Whichever side
    // of the launch it lands, the core must end with the written value.
    for (k = 0; k < 16; k++) begin
      @(posedge clk_core);
      #1;
      rst_core_n = 1'b0;
      repeat (12) fabric_cycle();
      rst_core_n = 1'b1;
      repeat (k) fabric_cycle();
      write(NCO_FREQ, 32'h0060_0000 + 32'(k));
      wait_reload_done();
      repeat (8) fabric_cycle();
      check(nco_freq == 24'h60_0000 + 24'(k), $sformatf("write %0d cycles after the core reset reaches the core", k));
    end

    // SEQUENCER
    write(SEQ_PHASE_TIME, 32'h1);
    write(CTRL, 32'h7);
    repeat (12) fabric_cycle();
    check(mode == 2'd1, "frequency acquisition");
    fd_settled = 1'b1;
    repeat (12) fabric_cycle();
    check(mode == 2'd2, "phase acquisition");
    repeat (64) fabric_cycle();
    check(mode == 2'd3 && lms_enable && sync_enable, "tracking with LMS and frame sync");
    frame_lock = 1'b1;
    repeat (6) fabric_cycle();
    ahb_read(STATUS, data);
    check(data[6:4] == 3'd4, "locked");
    check(irq === 1'b1, "irq on FRAME_LOCKED");
    expect_read(IRQ_STATUS, 32'h4, "FRAME_LOCKED event");
    write(CTRL, 32'hF);
    repeat (2) fabric_cycle();
    ahb_read(STATUS, data);
    check(data[6:4] == 3'd1 || data[6:4] == 3'd2, "RESTART returns to frequency acquisition");
    write(CTRL, 32'h0);
    repeat (12) fabric_cycle();
    check(mode == 2'd0, "START cleared, core idle");

    // FD_SETTLED is judged from the third cycle in which the FREQ_ACQ command
    // is delivered, here with FD_SETTLED held at 1.
    write(CTRL, 32'h1);
    delivered_edge = -1;
    phase_edge = -1;
    busy_before = dut.command_busy;
    for (int guard = 0; guard < 64 && phase_edge < 0; guard++) begin
      @(posedge clk_fabric);
      #1;
      if (busy_before && !dut.command_busy && delivered_edge < 0) delivered_edge = fabric_edges;
      if (dut.seq_state == 3'd2) phase_edge = fabric_edges;
      busy_before = dut.command_busy;
    end
    check(delivered_edge >= 0 && phase_edge - delivered_edge == 3,
          $sformatf("PHASE_ACQ %0d fabric edges after the command is delivered, expected 3", phase_edge - delivered_edge));
    write(CTRL, 32'h0);
    repeat (12) fabric_cycle();

    // SETTLED HISTORY
    // Every return to FREQ_ACQ finds the detector settled on windows from
    // before, which must not count.
    frame_lock = 1'b0;
    fd_settled = 1'b0;
    use_detector = 1'b1;
    write(CTRL, 32'h7);
    settle_after_entry(100, "first acquisition");
    lock_sequencer("first acquisition");

    frame_lock = 1'b0;
    settle_after_entry(100, "after SYNC_LOST");
    lock_sequencer("after SYNC_LOST");

    write(CTRL, 32'hF);
    settle_after_entry(100, "after RESTART");
    lock_sequencer("after RESTART");

    write(CTRL, 32'h0);
    write(CTRL, 32'h7);
    settle_after_entry(100, "after START 0 then 1");
    lock_sequencer("after START 0 then 1");

    // timeout of 8192 fabric cycles, longer than an acquisition
    write(SEQ_TIMEOUT, 32'h8);
    frame_lock = 1'b0;
    settle_after_entry(100, "before the timeout");
    settle_after_entry(10000, "after the timeout");
    ahb_read(IRQ_STATUS, data);
    check(data[3] === 1'b1, "SEQ_TIMEOUT event");
    write(SEQ_TIMEOUT, 32'h0);
    write(IRQ_STATUS, 32'hF);
    lock_sequencer("after the timeout");

    @(posedge clk_fabric);
    #1;
    hresetn = 1'b0;
    repeat (4) fabric_cycle();
    hresetn = 1'b1;
    write(SEQ_PHASE_TIME, 32'h1);
    write(CTRL, 32'h7);
    settle_after_entry(100, "after a fabric reset alone");
    lock_sequencer("after a fabric reset alone");

    // CORE RESET WITH START SET
    // The sequencer restarts after the reload; the AGC start-up assertion above judges the first cycle.
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b0;
    repeat (6) fabric_cycle();
    rst_core_n = 1'b1;
    wait_reload_done();
    repeat (24) fabric_cycle();
    check(loop_enable, "loops enabled again after a core reset alone with START set");
    // both resets together, START written again after them
    @(posedge clk_fabric);
    #1;
    hresetn = 1'b0;
    rst_core_n = 1'b0;
    repeat (6) fabric_cycle();
    hresetn = 1'b1;
    rst_core_n = 1'b1;
    wait_reload_done();
    write(CTRL, 32'h7);
    repeat (24) fabric_cycle();
    check(loop_enable, "loops enabled again after both resets");
    write(CTRL, 32'hF);
    repeat (24) fabric_cycle();
    check(loop_enable, "loops enabled after RESTART");
    check(agc_first_cycles_started > 0 && agc_first_cycles_fabric > 0,
          $sformatf("AGC start-up judged after %0d core resets (%0d with START set) and %0d fabric resets",
                    agc_first_cycles, agc_first_cycles_started, agc_first_cycles_fabric));
    check(agc_start_misses == 0, $sformatf("AGC loop enabled in the first cycle after %0d resets", agc_start_misses));
    $display("AGC start-up: %0d core resets (%0d with START set), %0d fabric resets, %0d with the loop enabled",
             agc_first_cycles, agc_first_cycles_started, agc_first_cycles_fabric, agc_start_misses);
    write(CTRL, 32'h0);
    repeat (12) fabric_cycle();
    use_detector = 1'b0;

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #(2_000_000_000.0);
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
