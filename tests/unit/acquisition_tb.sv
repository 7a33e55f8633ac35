`timescale 1ps / 1ps

// Repeated acquisitions at the reset settings (interface specification, Registers; plan, Acquisition).
//
// Functional mode, m_axis_tready high, every register at its reset value, then CTRL = 0x5 (START,
// STREAM_EN). The ADC reads the read channel of the model figures (tests/unit/acquisition_channel.c) at a
// static frequency error drawn for each acquisition. After each frame lock and two to three more frames, rst_core_n
// is pulled low for 2 to 31 core cycles in mid-stream; the sequencer then returns to FREQ_ACQ by itself
// (Sequencer, rule 3) and the next acquisition runs.
//
// With +start_low and +start_high the read signal's rate is stepped when the core enters phase acquisition
// for the first time after a core reset, so that phase acquisition starts from an error of known size (the
// step plus the hand-over residual), drawn between the two bounds with either sign.
//
// Every acquisition must reach frame lock within +lock_limit frames of 1,932 channel bits after the core
// reset ends, and no return to frequency acquisition may come after less than +early_limit frames of tracking
// without frame lock, since the tracking limit must not end a good acquisition. The bench reads the core's mode, NCO integrator and configuration only to measure and to time
// the step; the verdict reads the sts_frame_lock port.
module acquisition_tb #(
    parameter int TAPS = 11
);

    import "DPI-C" function int channel_open(input string path, input int seed, input real bits_per_sample,
                                             input real start_phase);
    import "DPI-C" function void channel_set_rate(input real bits_per_sample);
    import "DPI-C" function real channel_rate();
    import "DPI-C" function int channel_sample();
    import "DPI-C" function real channel_position();

    localparam real FRAME_BITS = 1932.0;
    localparam real TOP_RATE = 950.0 / 1062.5;
    localparam logic [11:0] REG_CTRL = 12'h004;
    localparam logic [11:0] REG_STATUS = 12'h008;
    localparam logic [11:0] REG_REVISION = 12'h044;

    // CLOCKS
    int  core_half_low = 470;
    int  core_half_high = 471;
    int  fabric_half = 1250;
    logic clk_core = 1'b0;
    logic clk_fabric = 1'b0;

    initial begin
        int period;
        if ($value$plusargs("core_ps=%d", period)) begin
            core_half_low = period / 2;
            core_half_high = period - period / 2;
        end
        if ($value$plusargs("fabric_ps=%d", period)) begin
            fabric_half = period / 2;
        end
    end

    always begin
        #(core_half_low) clk_core = 1'b1;
        #(core_half_high) clk_core = 1'b0;
    end

    initial begin
        #937;
        forever begin
            #(fabric_half) clk_fabric = !clk_fabric;
        end
    end

    // DUT
    logic        rst_core_n = 1'b0;
    logic        hresetn = 1'b0;
    logic  [7:0] adc_data = '0;
    logic        hsel = 1'b0;
    logic [11:0] haddr = '0;
    logic  [1:0] htrans = '0;
    logic        hwrite = 1'b0;
    logic  [2:0] hsize = 3'b010;
    logic [31:0] hwdata = '0;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;
    logic        irq;
    logic [31:0] m_axis_tdata;
    logic  [3:0] m_axis_tkeep;
    logic  [3:0] m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;
    logic        sts_frame_lock;
    logic        sts_timing_lock;
    logic        sts_sync_hit;
    logic        sts_overflow;
    logic  [7:0] scan_out;

    prml_channel #(
        .EQ_TAPS(TAPS)
    ) dut (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .adc_data       (adc_data),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tkeep   (m_axis_tkeep),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (1'b1),
        .sts_frame_lock (sts_frame_lock),
        .sts_timing_lock(sts_timing_lock),
        .sts_sync_hit   (sts_sync_hit),
        .sts_overflow   (sts_overflow),
        .clk_fabric     (clk_fabric),
        .hresetn        (hresetn),
        .hsel           (hsel),
        .haddr          (haddr),
        .htrans         (htrans),
        .hwrite         (hwrite),
        .hsize          (hsize),
        .hwdata         (hwdata),
        .hready         (hreadyout),
        .hrdata         (hrdata),
        .hreadyout      (hreadyout),
        .hresp          (hresp),
        .irq            (irq),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'h00),
        .scan_out       (scan_out)
    );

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
        @(posedge clk_fabric);
    endtask

    // ADC
    bit running = 1'b0;

    always @(negedge clk_core) begin
        if (running) begin
            adc_data <= 8'(channel_sample());
        end
    end

    // RANDOM DRAWS
    int seed = 1;

    function automatic real draw();
        return real'($urandom()) / 4294967296.0;
    endfunction

    // MEASUREMENT
    // Hand-over residual: the NCO's channel bits per sample (nominal word plus integrator) against the read
    // signal's, when the core's mode goes from 1 to 2; negative = the NCO is slow.
    real    start_low = 0.0;
    real    start_high = 0.0;
    bit     stress;
    bit     stepped = 1'b0;
    real    handover = 0.0;
    real    start_error = 0.0;
    real    worst_handover = 0.0;
    int     handovers_beyond_1 = 0;
    int     handovers = 0;
    int     returns = 0;
    int     returns_now = 0;
    int     early_returns = 0;
    real    early_limit = 13.0;
    real    track_entry_bits = 0.0;
    real    track_unlocked = 0.0;
    real    worst_track_unlocked = 0.0;
    logic [1:0] mode_last = 2'd0;
    bit     measuring = 1'b0;

    function automatic real nco_bits_per_sample();
        return (real'(dut.nco_freq) + real'(dut.loop_integrator)) / 16777216.0;
    endfunction

    always @(posedge clk_core) begin
        logic [1:0] mode_now;
        real        target;
        real        nco;

        mode_now = dut.u_loop_filter.mode;
        if (measuring && rst_core_n) begin
            if (mode_last == 2'd1 && mode_now == 2'd2) begin
                nco = nco_bits_per_sample();
                handover = nco / channel_rate() - 1.0;
                handovers++;
                if ((handover < 0.0 ? -handover : handover) > ((worst_handover < 0.0) ? -worst_handover
                                                                                       : worst_handover)) begin
                    worst_handover = handover;
                end
                if (handover > 0.01 || handover < -0.01) begin
                    handovers_beyond_1++;
                end
                start_error = handover;
                if (stress && !stepped) begin
                    stepped = 1'b1;
                    target = start_low + (start_high - start_low) * draw();
                    if (draw() < 0.5) begin
                        target = -target;
                    end
                    channel_set_rate(nco / (1.0 + target));
                    start_error = target;
                end
            end
            if (mode_now == 2'd3 && mode_last != 2'd3) begin
                track_entry_bits = channel_position();
                track_unlocked = 0.0;
            end
            if (mode_now == 2'd3 && !sts_frame_lock) begin
                track_unlocked = (channel_position() - track_entry_bits) / FRAME_BITS;
                if (track_unlocked > worst_track_unlocked) begin
                    worst_track_unlocked = track_unlocked;
                end
            end
            if (mode_last[1] && mode_now == 2'd1) begin
                returns++;
                returns_now++;
                if (mode_last != 2'd3 || track_unlocked < early_limit) begin
                    early_returns++;
                    $display("ERROR return to frequency acquisition from mode %0d after %.2f frames of tracking",
                             mode_last, (mode_last == 2'd3) ? track_unlocked : 0.0);
                end
            end
        end
        mode_last = rst_core_n ? mode_now : 2'd0;
    end

    // RUN
    string       bits_name;
    int          acquisitions = 100;
    logic [31:0] ctrl = 32'h5;
    real         error_span = 0.03;
    real         lock_limit = 60.0;
    real         frame_cycles;
    real         error;
    real         reset_bits;
    real         lock_frames;
    real         latest_lock = 0.0;
    real         lock_sum = 0.0;
    int          locked = 0;
    int          failures = 0;
    int          low_cycles;
    logic [31:0] read_data;
    logic [31:0] status;
    longint      waited;

    initial begin
        if (!$value$plusargs("bits=%s", bits_name)) begin
            $display("ERROR no +bits file");
            $display("FAIL acquisition_tb");
            $finish;
        end
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("acquisitions=%d", acquisitions));
        void'($value$plusargs("ctrl=%h", ctrl));
        void'($value$plusargs("error_span=%f", error_span));
        void'($value$plusargs("lock_limit=%f", lock_limit));
        void'($value$plusargs("early_limit=%f", early_limit));
        void'($value$plusargs("start_low=%f", start_low));
        void'($value$plusargs("start_high=%f", start_high));
        stress = start_high > 0.0;
        void'($urandom(seed));
        if (channel_open(bits_name, seed, TOP_RATE, draw()) != 0) begin
            $display("ERROR cannot read the channel bits in %s", bits_name);
            $display("FAIL acquisition_tb");
            $finish;
        end
        $display("INFO %0d taps, core %0d ps, fabric %0d ps, seed %0d, %0d acquisitions, static error within +-%.2f%%",
                 TAPS, core_half_low + core_half_high, 2 * fabric_half, seed, acquisitions, 100.0 * error_span);
        if (stress) begin
            $display("INFO rate stepped at the first entry into phase acquisition: start error %.2f%% to %.2f%%, either sign",
                     100.0 * start_low, 100.0 * start_high);
        end
        $display("INFO CTRL %0h", ctrl);
        $display("INFO an acquisition fails without frame lock %.1f frames after its core reset", lock_limit);

        // power-up, then START and STREAM_EN at the reset settings
        running = 1'b1;
        repeat (8) @(posedge clk_fabric);
        @(negedge clk_fabric);
        hresetn = 1'b1;
        repeat (4) @(posedge clk_fabric);
        ahb_transfer(1'b0, REG_REVISION, '0, read_data);
        $display("INFO REVISION %08h", read_data);
        @(negedge clk_core);

        $display("ACQ    n  error%%  handover%%  start%%  lock  returns  frames");
        for (int n = 0; n < acquisitions; n++) begin
            // a new static error, then the core reset ends
            error = (2.0 * draw() - 1.0) * error_span;
            channel_set_rate(TOP_RATE * (1.0 + error));
            stepped = 1'b0;
            returns_now = 0;
            handover = 0.0;
            start_error = 0.0;
            low_cycles = 2 + int'($urandom_range(29));
            rst_core_n = 1'b0;
            repeat (low_cycles) @(negedge clk_core);
            rst_core_n = 1'b1;
            measuring = 1'b1;
            if (n == 0) begin
                ahb_transfer(1'b1, REG_CTRL, ctrl, read_data);
            end
            reset_bits = channel_position();
            // the synchronized core reset clears the frame lock two to three edges after rst_core_n falls
            while (sts_frame_lock && (channel_position() - reset_bits) < 64.0) begin
                @(negedge clk_core);
            end
            if (sts_frame_lock) begin
                $display("ERROR sts_frame_lock still high 64 bits after a core reset");
                failures++;
            end

            // frame lock, or the limit
            frame_cycles = FRAME_BITS / channel_rate();
            waited = 0;
            while (!sts_frame_lock && (channel_position() - reset_bits) / FRAME_BITS < lock_limit) begin
                @(negedge clk_core);
            end
            lock_frames = (channel_position() - reset_bits) / FRAME_BITS;
            if (sts_frame_lock) begin
                locked++;
                lock_sum += lock_frames;
                if (lock_frames > latest_lock) begin
                    latest_lock = lock_frames;
                end
                $display("ACQ %5d %7.3f %9.3f %7.3f %5.1f %8d", n, 100.0 * error, 100.0 * handover,
                         100.0 * start_error, lock_frames, returns_now);
                // two more frames, and up to one more, so that the reset falls anywhere in a frame
                repeat (int'((2.0 + draw()) * frame_cycles)) @(negedge clk_core);
            end else begin
                failures++;
                ahb_transfer(1'b0, REG_STATUS, '0, status);
                $display("ACQ %5d %7.3f %9.3f %7.3f  none %8d  <- no frame lock, SEQ_STATE %0d, mode %0d, integrator %0d",
                         n, 100.0 * error, 100.0 * handover, 100.0 * start_error, returns_now, (status >> 4) & 7,
                         dut.u_loop_filter.mode, dut.loop_integrator);
            end
            measuring = 1'b0;
        end

        $display("FIGURE acquisitions %0d", acquisitions);
        $display("FIGURE locked %0d", locked);
        $display("FIGURE failed %0d", failures);
        $display("FIGURE lock_mean_frames %.2f", (locked > 0) ? lock_sum / real'(locked) : 0.0);
        $display("FIGURE lock_latest_frames %.2f", latest_lock);
        $display("FIGURE handovers %0d", handovers);
        $display("FIGURE handover_worst_percent %.3f", 100.0 * worst_handover);
        $display("FIGURE handovers_beyond_1_percent %0d", handovers_beyond_1);
        $display("FIGURE returns_to_frequency_acquisition %0d", returns);
        $display("FIGURE track_unlocked_longest_frames %.2f", worst_track_unlocked);
        $display("FIGURE early_returns %0d", early_returns);
        if (failures == 0 && locked == acquisitions && early_returns == 0) begin
            $display("PASS acquisition_tb");
        end else begin
            $display("FAIL acquisition_tb");
        end
        $finish;
    end

endmodule
