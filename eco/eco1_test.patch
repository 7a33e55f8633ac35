Bench of release 1.1: cases of tests/cases/eco1, the hand-over rule of 578, 573 to 583 and three windows in the
square wave's expectations, and a hand-over acquisition at the end of the sync_loss run.

--- a/tb/prml_channel_tb.sv
+++ b/tb/prml_channel_tb.sv
@@ -11,6 +11,8 @@
   localparam int MAX_TRANSFERS = 8;
   localparam int NINE_T = 576;               // a 9T run in 1/64 bit
   localparam int WINDOW_STROBES = 3864;      // frequency detector window
+  localparam int FD_TARGET = 578;            // run_error = FD_TARGET - LONGEST
+  localparam int FD_WINDOWS = 3;             // windows in a row within 5 of FD_TARGET for FD_SETTLED
   localparam int SQUARE_HALF = 18;           // 9T at half a channel bit per sample
 
   // REGISTER MAP
@@ -189,11 +191,12 @@
   int          min_frames;                 // frames that the case must deliver
   real         bits_per_sample;            // channel bits per ADC sample, frequency error included
   int          idle_start;                 // the idle check plays the case from this rising edge
+  int          model_start_cycle;          // sequencer start of the model, in samples
   int          idle_longest [$];           // and the model's longest run of each window
   string       case_suffixes [4] = '{"_adc.hex", "_frames.hex", "_ids.hex", "_registers.txt"};
 
   function automatic string case_file(input string suffix);
-    return {"tests/cases/", case_name, suffix};
+    return {"tests/cases/eco1/", case_name, suffix};
   endfunction
 
   task automatic load_case(input string name);
@@ -258,6 +261,7 @@
     min_frames = 3;
     bits_per_sample = 0.0;
     idle_start = 0;
+    model_start_cycle = 0;
     idle_longest.delete();
     file = $fopen(case_file("_registers.txt"), "r");
     while ($fgets(line, file) > 0) begin
@@ -279,6 +283,10 @@
         void'($sscanf(value_text, "%d", idle_start));
         continue;
       end
+      if (field == "MODEL_START_CYCLE") begin
+        void'($sscanf(value_text, "%d", model_start_cycle));
+        continue;
+      end
       if (field == "IDLE_LONGEST") begin
         void'($sscanf(value_text, "%d", value));
         idle_longest.push_back(int'(value));
@@ -1371,7 +1379,7 @@
     end
     reg_expect(REG_STATUS, STATUS_FRAME_LOCK | STATUS_TIMING_LOCK, 32'h0, "after the core reset");
 
-    // two frame periods are shorter than the two detector windows that a new acquisition needs
+    // two frame periods are shorter than the FD_WINDOWS detector windows that a new acquisition needs
     quiet_period(2 * frame_cycles < adc_count - adc_index - frame_cycles / 2 ? 2 * frame_cycles
                  : adc_count - adc_index - frame_cycles / 2, "after the core reset");
   endtask
@@ -1411,6 +1419,69 @@
     end
   endtask
 
+  // FREQUENCY HAND-OVER
+  // Ends the sync_loss run. The case is an acquisition that a detector aiming at NINE_T with two
+  // windows in band hands over beyond the lock-in of the phase loop, after which it never locks. With
+  // the reset settings (SEQ_TIMEOUT 0) the channel must lock and send the case's frames.
+  // That failure depends on where the detector's windows and the NCO fall against the samples, so
+  // the registers are written before a core reset, the case starts at a fixed rising edge after it,
+  // and START is written once sample MODEL_START_CYCLE is in.
+  // Sample 0 is used at R5, one cycle after the model's cycle 0, where the release 1.0 detector fails
+  // on both kits. With sample 0 at R4 the IHP acquisition locks on release 1.0, and at R6 the ASAP7 one.
+  localparam int HANDOVER_START_RISE = 4;      // sample 0 driven after this rising edge
+
+  task automatic test_handover();
+    logic [31:0] frames;
+    logic [31:0] misses;
+    logic [31:0] integrator;
+    logic [31:0] gain_run;
+    logic [31:0] status;
+    int          lock_frames;
+
+    // the stream stopped, the case programmed
+    wait_mark(30, "hand-over: stop");
+    reg_write(REG_CTRL, 32'h0);
+    arm_closing(fabric_in_core(3) + 8, 1'b0);
+    reg_wait(REG_STATUS, STATUS_SEQ_STATE, SEQ_IDLE, 4, "hand-over: START cleared");
+    wait_closing(fabric_in_core(4) + 64, "hand-over: stop");
+    adc_running = 1'b0;
+    load_case({kit, "_handover"});
+    program_case();
+    reg_wait(REG_STATUS, STATUS_CFG_BUSY, 32'h0, 32, "hand-over: registers");
+
+    // core reset, the case from R5
+    core_reset_assert();
+    core_cycles(12);
+    last_matched_frame = -1;
+    aligned = 1'b0;
+    adc_start_rise = HANDOVER_START_RISE;
+    core_reset_release();
+    watchdog_cycles = longint'(adc_count) + 40 * longint'(frame_cycles);
+    wait_closing(64, "hand-over: core reset");
+    wait_reload("hand-over: reload after the core reset");
+    while (adc_index < model_start_cycle) begin
+      @(negedge clk_core);
+    end
+    reg_write(REG_CTRL, CTRL_RUN);
+    status = SEQ_IDLE;
+    while ((status & STATUS_SEQ_STATE) == SEQ_IDLE) begin
+      reg_read(REG_STATUS, status);
+    end
+    note($sformatf("hand-over: sequencer out of idle by sample %0d, the model starts at %0d",
+                   adc_index, model_start_cycle));
+
+    // the case ends MIN_FRAMES frames and a little after the model's lock
+    lock_frames = (adc_count - adc_index) / frame_cycles - min_frames;
+    wait_frame_lock(lock_frames, "hand-over: acquisition");
+    acquire("hand-over: acquisition");
+    wait_matched(min_frames, "hand-over: frames after lock");
+    read_snapshot(frames, misses, integrator, gain_run);
+    check_measurements(integrator, gain_run, "hand-over: snapshot");
+    if (misses[31:16] != 0) begin
+      fail($sformatf("hand-over: lock lost %0d times", misses[31:16]));
+    end
+  endtask
+
   // FREQUENCY OFFSET
   // The case turns the frequency detector's loop gain down to nothing, so the phase loop acquires
   // from the residual error itself. A RESTART then stops the stream and acquisition runs again.
@@ -2272,6 +2343,10 @@
   localparam logic [31:0] SQUARE_FRONT_END = 32'h0056_1CFF;   // DC_SHIFT and ASYM_SHIFT 15
   localparam int          SQUARE_TARGET = 28;
 
+  // Every window of the square wave reads NINE_T, so each of the FD_WINDOWS windows in FREQ_ACQ
+  // steps the integrator by FD_TARGET - NINE_T at the reset KF, and tracking adds nothing.
+  localparam int SQUARE_INTEGRATOR = FD_WINDOWS * (((FD_TARGET - NINE_T) << 16) >> RESET_LOOP_GAINS[19:16]);
+
   task automatic check_square_wave(input int amplitude, input string what);
     logic [31:0] frames;
     logic [31:0] misses;
@@ -2283,8 +2358,9 @@
     output_level = (amplitude * int'(gain_run[11:0]) + 128) >> 8;
     note($sformatf("%s: gain %0d, AGC output %0d, longest run %0d, integrator %0d",
                    what, gain_run[11:0], output_level, gain_run[26:16], $signed(integrator[23:0])));
-    if (integrator[23:0] != 0) begin
-      fail($sformatf("%s: NCO_INTEGRATOR %06h with no phase or frequency error", what, integrator[23:0]));
+    if (integrator[23:0] != SQUARE_INTEGRATOR[23:0]) begin
+      fail($sformatf("%s: NCO_INTEGRATOR %06h, %0d windows at FD_TARGET %0d give %06h",
+                     what, integrator[23:0], FD_WINDOWS, FD_TARGET, SQUARE_INTEGRATOR[23:0]));
     end
     if (gain_run[26:16] != NINE_T) begin
       fail($sformatf("%s: longest run %0d, every run is %0d", what, gain_run[26:16], NINE_T));
@@ -2309,7 +2385,10 @@
     reg_write(REG_NCO_RECIP, 32'h0);
     reg_write(REG_FRONT_END, SQUARE_FRONT_END);
     reg_write(REG_SEQ_PHASE_TIME, 32'h2);
-    track_limit = int'(4.0 * 2.0 * WINDOW_STROBES * core_period / fabric_period) + 2 * 64 + 200;
+    track_limit = int'((FD_WINDOWS + 2.0) * 2.0 * WINDOW_STROBES * core_period / fabric_period) + 2 * 64 + 200;
+
+    // The watchdog of the case allows for two windows in FREQ_ACQ per amplitude.
+    watchdog_cycles += longint'($size(amplitudes)) * (FD_WINDOWS - 2) * 2 * WINDOW_STROBES;
     @(negedge clk_core);
     square_position = 0;
 
@@ -2808,6 +2887,7 @@
     wait (test_started);
     if (test_name == "sync_loss") begin
       test_sync_loss();
+      test_handover();
       test_done = 1'b1;
     end
   end
