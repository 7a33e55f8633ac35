`timescale 1ps / 1ps

module drift_tb #(
    parameter int TAPS = 11
);

    localparam int CENTRE = (TAPS - 1) / 2;
    localparam int MAX_SAMPLES = 1 << 23;

    localparam logic [11:0] REG_CTRL = 12'h004;
    localparam logic [11:0] REG_STATUS = 12'h008;
    localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
    localparam logic [31:0] CTRL_RUN = 32'h7;          // START, LMS_EN, STREAM_EN
    localparam logic [31:0] IRQ_SYNC_LOST = 32'h1;
    localparam logic [31:0] SEQ_LOCKED = 32'h40;

    // CLOCKS
    logic clk_core = 1'b0;
    logic clk_fabric = 1'b0;

    always begin
        #470 clk_core = 1'b1;
        #471 clk_core = 1'b0;
    end

    initial begin
        #937;
        forever begin
            #1250 clk_fabric = !clk_fabric;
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
    // Drive and sample on the falling edge, one transfer at a time.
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

    // ADC SAMPLES
    logic [7:0] samples [MAX_SAMPLES];
    int         sample_count;
    longint     cycle = 0;
    bit         running = 1'b0;

    always @(negedge clk_core) begin
        if (running) begin
            adc_data <= (cycle < sample_count) ? samples[cycle] : 8'h00;
            cycle <= cycle + 1;
        end
    end

    // PHASE-DETECTOR OFFSET
    // Added to the registered phase error after frame lock, between the edges,
    // so the loop filter takes the sum at the next edge. A fraction of an LSB
    // is carried from strobe to strobe.
    real bias = 0.0;
    real bias_residue = 0.0;

    always @(negedge clk_core) begin
        int step;

        if (bias != 0.0 && dut.u_phase_det.error_valid && dut.u_frame_sync.frame_lock) begin
            bias_residue += bias;
            step = int'($floor(bias_residue));
            bias_residue -= real'(step);
            dut.u_phase_det.phase_error = dut.u_phase_det.phase_error + 12'(step);
        end
    end

    // MONITOR
    real    bits_per_sample;
    real    cog_limit;
    longint row_bits;
    longint bits = 0;
    longint strobes = 0;
    longint lock_bit = -1;
    int     lock_drops = 0;
    int     sync_lost_pulses = 0;
    bit     lock_last = 1'b0;
    int     rows = 0;
    int     profile_failures = 0;
    real    worst_cog = 0.0;
    int     worst_main = 0;
    real    phase_sum = 0.0;
    longint phase_count = 0;
    bit     phase_referenced = 1'b0;
    real    phase_reference = 0.0;
    real    phase_low = 0.0;
    real    phase_high = 0.0;
    real    error_sum = 0.0;
    bit     row_locked = 1'b0;
    real    worst_cog_any = 0.0;

    function automatic real magnitude(input real value);
        return (value < 0.0) ? -value : value;
    endfunction

    function automatic real tap(input int i);
        return magnitude(real'(dut.u_eq.coefficient[i]));
    endfunction

    task automatic print_row();
        int  main_tap;
        real weight;
        real moment;
        real cog;
        real phase;
        real error_mean;
        bit  judged;
        bit  row_ok;

        // centre of gravity of |c|, in taps from the centre
        main_tap = 0;
        weight = 0.0;
        moment = 0.0;
        for (int i = 0; i < TAPS; i++) begin
            weight += tap(i);
            moment += real'(i - CENTRE) * tap(i);
            if (tap(i) > tap(main_tap)) begin
                main_tap = i;
            end
        end
        cog = (weight > 0.0) ? moment / weight : 0.0;

        judged = row_locked;

        // Mean sampling phase of the row against the channel, in bits from
        // the first row that starts after lock.
        phase = (phase_count > 0) ? phase_sum / real'(phase_count) : 0.0;
        if (!phase_referenced && lock_bit >= 0 && lock_bit <= bits - row_bits) begin
            phase_referenced = 1'b1;
            phase_reference = phase;
        end
        phase = phase_referenced ? phase - phase_reference : 0.0;
        phase_low = (phase < phase_low) ? phase : phase_low;
        phase_high = (phase > phase_high) ? phase : phase_high;
        error_mean = error_sum / real'(row_bits);
        phase_sum = 0.0;
        phase_count = 0;
        error_sum = 0.0;

        if (lock_bit >= 0 && magnitude(cog) > magnitude(worst_cog_any)) begin
            worst_cog_any = cog;
        end
        row_locked = 1'b1;

        // Only rows locked throughout are judged, so that the profile check
        // sees the drift and not an equalizer that adapts while out of lock.
        row_ok = 1'b1;
        if (judged) begin
            rows++;
            if (magnitude(cog) > magnitude(worst_cog)) begin
                worst_cog = cog;
            end
            if (main_tap != CENTRE) begin
                worst_main = main_tap - CENTRE;
            end
            // The largest tap is not judged: with the Viterbi labels the taps
            // settle with their largest pair at +-2, which moves no delay.
            if (magnitude(cog) > cog_limit) begin
                row_ok = 1'b0;
                profile_failures++;
            end
        end
        $display("ROW %8.1f %4s %5d %7.3f %8.3f %5.2f %5d %5d %5d %5d %5d %5d %5d %9d %s",
                 real'(bits) / 1000.0, judged ? "yes" : dut.u_frame_sync.frame_lock ? "part" : "no",
                 main_tap - CENTRE, cog, phase, error_mean,
                 dut.u_eq.coefficient[CENTRE - 3], dut.u_eq.coefficient[CENTRE - 2],
                 dut.u_eq.coefficient[CENTRE - 1], dut.u_eq.coefficient[CENTRE],
                 dut.u_eq.coefficient[CENTRE + 1], dut.u_eq.coefficient[CENTRE + 2],
                 dut.u_eq.coefficient[CENTRE + 3], dut.loop_integrator, row_ok ? "" : "<-");
    endtask

    always @(negedge clk_core) begin
        real position;

        if (running) begin
            // Strobe instant in channel bits, from the cycle and fraction at
            // the interpolator, less the strobes counted: a slipped bit moves
            // it by one.
            if (dut.u_interp.strobe_stage2) begin
                strobes++;
                position = (real'(cycle) - real'(dut.u_interp.fraction_stage2) / 64.0) * bits_per_sample;
                phase_sum += position - real'(strobes);
                phase_count++;
            end

            if (dut.u_frame_sync.sync_lost) begin
                sync_lost_pulses++;
            end
            if (dut.u_frame_sync.frame_lock && lock_bit < 0) begin
                lock_bit = bits;
            end
            if (lock_last && !dut.u_frame_sync.frame_lock) begin
                lock_drops++;
                if (lock_drops <= 10) begin
                    $display("ERROR frame lock dropped at bit %0d", bits);
                end
            end
            lock_last = dut.u_frame_sync.frame_lock;
            if (!dut.u_frame_sync.frame_lock) begin
                row_locked = 1'b0;
            end

            if (dut.u_lms_label.label_valid) begin
                error_sum += magnitude(real'(dut.u_lms_label.sample - dut.u_lms_label.level));
                bits++;
                if (bits % row_bits == 0) begin
                    print_row();
                end
            end
        end
    end

    // STREAM DUMP
    // tready is tied high, so every beat with tvalid is accepted at that edge.
    string  stream_name;
    int     stream_file = 0;

    always @(posedge clk_core) begin
        if (stream_file != 0 && m_axis_tvalid) begin
            $fdisplay(stream_file, "%08h %1h %1h %0d", m_axis_tdata, m_axis_tkeep, m_axis_tuser, m_axis_tlast);
        end
    end

    // RUN
    string       adc_name;
    longint      min_bits;
    logic [31:0] irq_status;
    logic [31:0] status;
    logic [31:0] unused;
    bit          length_ok;
    bit          lock_ok;
    bit          profile_ok;

    initial begin
        if (!$value$plusargs("adc=%s", adc_name)) begin
            $display("ERROR no +adc file");
            $display("FAIL drift_tb");
            $finish;
        end
        if (!$value$plusargs("samples=%d", sample_count) || sample_count > MAX_SAMPLES) begin
            $display("ERROR +samples missing or above %0d", MAX_SAMPLES);
            $display("FAIL drift_tb");
            $finish;
        end
        if (!$value$plusargs("bits_per_sample=%f", bits_per_sample)) begin
            bits_per_sample = 950.0 / 1062.5;
        end
        if (!$value$plusargs("cog_limit=%f", cog_limit)) begin
            cog_limit = 0.25;
        end
        if (!$value$plusargs("row_bits=%d", row_bits)) begin
            row_bits = 100000;
        end
        if (!$value$plusargs("min_bits=%d", min_bits)) begin
            min_bits = 5000000;
        end
        void'($value$plusargs("bias=%f", bias));
        if ($value$plusargs("stream=%s", stream_name)) begin
            stream_file = $fopen(stream_name, "w");
            if (stream_file == 0) begin
                $display("ERROR cannot write %s", stream_name);
                $display("FAIL drift_tb");
                $finish;
            end
        end
        $readmemh(adc_name, samples, 0, sample_count - 1);
        $display("INFO %0d samples, %.6f bits per sample, phase-detector offset %.3f LSB, %0d taps",
                 sample_count, bits_per_sample, bias, TAPS);

        // resets, then start with LMS and the stream
        repeat (8) @(posedge clk_fabric);
        @(negedge clk_fabric);
        rst_core_n = 1'b1;
        hresetn = 1'b1;
        running = 1'b1;
        repeat (4) @(posedge clk_fabric);
        ahb_transfer(1'b1, REG_CTRL, CTRL_RUN, unused);

        $display("ROW   kbits lock  main     cog    phase   |e|   c-3   c-2   c-1    c0   c+1   c+2   c+3 integrator");
        wait (cycle >= sample_count);
        ahb_transfer(1'b0, REG_IRQ_STATUS, '0, irq_status);
        ahb_transfer(1'b0, REG_STATUS, '0, status);

        $display("FIGURE drift_bits_total %0d", bits);
        $display("FIGURE drift_lock_bit %0d", lock_bit);
        $display("FIGURE drift_bits_after_lock %0d", (lock_bit < 0) ? 0 : bits - lock_bit);
        $display("FIGURE drift_lock_drops %0d", lock_drops);
        $display("FIGURE drift_sync_lost_pulses %0d", sync_lost_pulses);
        $display("FIGURE drift_lock_lost_count %0d", dut.lock_lost_count);
        $display("FIGURE drift_flywheel_syncs %0d", dut.flywheel_count);
        $display("FIGURE drift_frames_sent %0d", dut.frames_sent_count);
        $display("FIGURE drift_irq_status %08h", irq_status);
        $display("FIGURE drift_seq_state %0d", (status >> 4) & 7);
        $display("FIGURE drift_rows_judged %0d", rows);
        $display("FIGURE drift_rows_off_profile %0d", profile_failures);
        $display("FIGURE drift_worst_cog_taps %.3f", worst_cog);
        $display("FIGURE drift_worst_cog_any_row_taps %.3f", worst_cog_any);
        $display("FIGURE drift_cog_limit_taps %.3f", cog_limit);
        $display("FIGURE drift_main_tap_offset %0d", worst_main);
        $display("FIGURE drift_phase_range_bits %.3f %.3f", phase_low, phase_high);

        // VERDICT
        length_ok = lock_bit >= 0 && bits - lock_bit >= min_bits;
        lock_ok = lock_bit >= 0 && lock_drops == 0 && sync_lost_pulses == 0 && dut.lock_lost_count == 0
               && (irq_status & IRQ_SYNC_LOST) == 0 && (status & 32'h70) == SEQ_LOCKED;
        profile_ok = rows > 0 && profile_failures == 0;
        $display("CHECK length %s (%0d bits after lock, at least %0d)", length_ok ? "PASS" : "FAIL",
                 (lock_bit < 0) ? 0 : bits - lock_bit, min_bits);
        $display("CHECK lock %s (%0d drops, IRQ_STATUS %08h, STATUS %08h at the end)", lock_ok ? "PASS" : "FAIL",
                 lock_drops, irq_status, status);
        $display("CHECK profile %s (%0d of %0d locked rows with the centre of gravity beyond %.3f taps)",
                 profile_ok ? "PASS" : "FAIL", profile_failures, rows, cog_limit);
        // An if, not a ?: of two string literals, which Verilator prints as a number.
        if (length_ok && lock_ok && profile_ok) begin
            $display("PASS drift_tb");
        end else begin
            $display("FAIL drift_tb");
        end
        if (stream_file != 0) begin
            $fclose(stream_file);
        end
        $finish;
    end

endmodule
