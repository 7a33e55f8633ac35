`timescale 1ps / 1ps

// Tracking limit of release 1.4 (interface specification, Sequencer) on prml_control, with the frequency
// detector modelled: a window end every WINDOW core cycles, and FD_SETTLED after three window ends in mode 1,
// cleared in any other mode. The windows are shortened; the limit counts window ends, not strobes.
module tracking_limit_tb;

    localparam int WINDOW = 96;
    localparam int LIMIT = 8;
    localparam logic [11:0] REG_CTRL = 12'h004;
    localparam logic [11:0] REG_STATUS = 12'h008;
    localparam int FREQ_ACQ = 1;
    localparam int TRACK = 3;
    localparam int LOCKED = 4;

    // CLOCKS
    int   core_half = 470;
    int   fabric_half = 1250;
    logic clk_core = 1'b0;
    logic clk_fabric = 1'b0;

    initial begin
        int period;
        if ($value$plusargs("core_ps=%d", period)) begin
            core_half = period / 2;
        end
        if ($value$plusargs("fabric_ps=%d", period)) begin
            fabric_half = period / 2;
        end
    end

    always #(core_half) clk_core = !clk_core;

    initial begin
        #937;
        forever #(fabric_half) clk_fabric = !clk_fabric;
    end

    // DUT
    logic        rst_core_n = 1'b0;
    logic        hresetn = 1'b0;
    logic        rst;
    logic        hsel = 1'b0;
    logic [11:0] haddr = '0;
    logic  [1:0] htrans = '0;
    logic        hwrite = 1'b0;
    logic [31:0] hwdata = '0;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        irq;
    logic        fabric_in_reset_core;
    logic [23:0] nco_freq;
    logic [15:0] nco_recip;
    logic  [4:0] nco_recip_shift;
    logic  [3:0] kp_acquire, ki_acquire, kp_track, ki_track, kf, dc_shift, asym_shift, agc_shift, lms_shift;
    logic  [6:0] agc_target;
    logic  [1:0] mode;
    logic        lms_enable;
    logic        sync_enable;
    logic        loop_enable;
    logic        frame_lock = 1'b0;
    logic        fd_settled = 1'b0;
    logic        fd_window = 1'b0;
    logic        sts_frame_lock, sts_timing_lock, sts_sync_hit, sts_overflow;

    prml_reset_sync u_reset_sync (
        .clk        (clk_core),
        .rst_async_n(rst_core_n),
        .test_mode  (1'b0),
        .rst_out    (rst)
    );

    prml_control dut (
        .clk_core            (clk_core),
        .rst                 (rst),
        .test_enable         (1'b0),
        .clk_fabric          (clk_fabric),
        .hresetn             (hresetn),
        .hsel                (hsel),
        .haddr               (haddr),
        .htrans              (htrans),
        .hwrite              (hwrite),
        .hsize               (3'b010),
        .hwdata              (hwdata),
        .hready              (hreadyout),
        .hrdata              (hrdata),
        .hreadyout           (hreadyout),
        .irq                 (irq),
        .fabric_in_reset_core(fabric_in_reset_core),
        .nco_freq            (nco_freq),
        .nco_recip           (nco_recip),
        .nco_recip_shift     (nco_recip_shift),
        .kp_acquire          (kp_acquire),
        .ki_acquire          (ki_acquire),
        .kp_track            (kp_track),
        .ki_track            (ki_track),
        .kf                  (kf),
        .dc_shift            (dc_shift),
        .asym_shift          (asym_shift),
        .agc_target          (agc_target),
        .agc_shift           (agc_shift),
        .lms_shift           (lms_shift),
        .mode                (mode),
        .lms_enable          (lms_enable),
        .sync_enable         (sync_enable),
        .loop_enable         (loop_enable),
        .frame_lock          (frame_lock),
        .timing_lock         (mode == 2'd3),
        .fd_settled          (fd_settled),
        .fd_window           (fd_window),
        .sync_hit            (1'b0),
        .sync_lost           (1'b0),
        .overflow            (1'b0),
        .snapshot_word_core  ('0),
        .sts_frame_lock      (sts_frame_lock),
        .sts_timing_lock     (sts_timing_lock),
        .sts_sync_hit        (sts_sync_hit),
        .sts_overflow        (sts_overflow)
    );

    // FREQUENCY DETECTOR MODEL
    int window_count = 0;
    int settled_windows = 0;
    int track_windows = 0;      // window ends since the core last took mode 3
    logic [1:0] mode_before = 2'd0;

    always @(posedge clk_core) begin
        if (rst) begin
            window_count <= 0;
            fd_window <= 1'b0;
        end else begin
            window_count <= (window_count == WINDOW - 1) ? 0 : window_count + 1;
            fd_window <= window_count == WINDOW - 1;
        end
    end

    always @(posedge clk_core) begin
        if (rst || mode != 2'd1) begin
            settled_windows <= 0;
            fd_settled <= 1'b0;
        end else if (fd_window) begin
            settled_windows <= settled_windows + 1;
            fd_settled <= settled_windows + 1 >= 3;
        end
        mode_before <= mode;
        if (mode == 2'd3 && mode_before != 2'd3) begin
            track_windows <= fd_window ? 1 : 0;
        end else if (mode == 2'd3 && fd_window) begin
            track_windows <= track_windows + 1;
        end
    end

    // AHB
    task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data);
        @(negedge clk_fabric);
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = address;
        hwrite = write;
        @(negedge clk_fabric);
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = data;
        while (!hreadyout) begin
            @(negedge clk_fabric);
        end
        read_data = hrdata;
    endtask

    function automatic int seq_state(input logic [31:0] status);
        return int'((status >> 4) & 32'h7);
    endfunction

    // CHECKS
    int failures = 0;
    int checks = 0;

    task automatic check(input bit condition, input string what);
        checks++;
        if (!condition) begin
            failures++;
            $display("ERROR %s", what);
        end
    endtask

    task automatic wait_windows(input int count);
        // fd_window read at the edge, before the edge's updates, as the DUT samples it
        repeat (count) begin
            do @(posedge clk_core); while (!fd_window);
        end
    endtask

    task automatic enter_track(input string what);
        logic [31:0] status;
        int guard = 0;
        do begin
            ahb_transfer(1'b0, REG_STATUS, '0, status);
            guard++;
        end while (seq_state(status) != TRACK && guard < 4000);
        check(seq_state(status) == TRACK, $sformatf("%s: SEQ_STATE %0d, not TRACK", what, seq_state(status)));
        wait (mode == 2'd3);
    endtask

    // The return must come after the eighth window end in TRACK and before the ninth.
    task automatic expect_return(input string what);
        logic [31:0] status;
        int windows;
        do begin
            ahb_transfer(1'b0, REG_STATUS, '0, status);
            windows = track_windows;
        end while (seq_state(status) == TRACK && windows <= LIMIT);
        check(seq_state(status) == FREQ_ACQ && windows == LIMIT,
              $sformatf("%s: SEQ_STATE %0d after %0d window ends in TRACK, FREQ_ACQ after %0d expected", what,
                        seq_state(status), windows, LIMIT));
    endtask

    task automatic expect_state_held(input int state, input int windows, input string what);
        logic [31:0] status;
        int seen = 0;
        repeat (16) @(posedge clk_fabric);
        repeat (windows) begin
            wait_windows(1);
            ahb_transfer(1'b0, REG_STATUS, '0, status);
            if (seq_state(status) != state && seen == 0) begin
                seen = seq_state(status);
            end
        end
        check(seen == 0, $sformatf("%s: SEQ_STATE %0d within %0d windows, %0d expected throughout", what, seen,
                                   windows, state));
    endtask

    task automatic core_reset();
        @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (5) @(negedge clk_core);
        rst_core_n = 1'b1;
    endtask

    // RUN
    logic [31:0] unused;

    initial begin
        repeat (8) @(posedge clk_fabric);
        @(negedge clk_fabric);
        rst_core_n = 1'b1;
        hresetn = 1'b1;
        repeat (4) @(posedge clk_fabric);

        // no frame lock: back to frequency acquisition at the eighth window end, three times
        ahb_transfer(1'b1, REG_CTRL, 32'h5, unused);
        for (int attempt = 0; attempt < 3; attempt++) begin
            enter_track($sformatf("attempt %0d", attempt));
            expect_return($sformatf("attempt %0d", attempt));
        end

        // frame lock after five windows: LOCKED and held
        enter_track("lock after five windows");
        wait_windows(5);
        @(negedge clk_core);
        frame_lock = 1'b1;
        expect_state_held(LOCKED, 2 * LIMIT, "lock after five windows");

        // lock lost: frequency acquisition, then a whole limit again
        @(negedge clk_core);
        frame_lock = 1'b0;
        enter_track("after the lock was lost");
        expect_return("after the lock was lost");

        // frame lock in the cycle of the eighth window end: no return
        enter_track("lock at the eighth window end");
        wait_windows(LIMIT - 1);
        do @(negedge clk_core); while (!fd_window);
        frame_lock = 1'b1;
        expect_state_held(LOCKED, 2 * LIMIT, "lock at the eighth window end");
        @(negedge clk_core);
        frame_lock = 1'b0;

        // core reset after five windows: the next attempt counts from zero
        enter_track("before a core reset");
        wait_windows(5);
        core_reset();
        wait (mode != 2'd3);
        enter_track("after a core reset");
        expect_return("after a core reset");

        // RESTART after five windows
        enter_track("before RESTART");
        wait_windows(5);
        ahb_transfer(1'b1, REG_CTRL, 32'hD, unused);
        wait (mode != 2'd3);
        enter_track("after RESTART");
        expect_return("after RESTART");

        // STREAM_EN 0: no frame lock is due and TRACK is held
        ahb_transfer(1'b1, REG_CTRL, 32'h1, unused);
        enter_track("STREAM_EN 0");
        expect_state_held(TRACK, 3 * LIMIT, "STREAM_EN 0");

        if (failures == 0) begin
            $display("TEST PASS: %0d checks, window of %0d core cycles", checks, WINDOW);
        end else begin
            $display("TEST FAIL: %0d of %0d checks failed", failures, checks);
        end
        $finish;
    end

    initial begin
        #(64'd2_000_000_000);
        $display("TEST FAIL: time-out");
        $finish;
    end

endmodule
