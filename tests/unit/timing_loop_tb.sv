// Timing loop units from the ADC port to the equalizer, with the Viterbi
// detector that labels the equalizer's LMS errors; latency and trace.
`timescale 1ns / 1ps

module timing_loop_chain #(
    parameter int TAPS = 11
) (
    input  logic               clk,
    input  logic               rst,
    input  logic         [7:0] adc_data,
    input  logic         [1:0] mode,
    input  logic               lms_enable,
    input  logic               frame_lock,
    input  logic        [23:0] freq_word,
    input  logic        [15:0] recip,
    input  logic         [4:0] recip_shift,
    input  logic        [19:0] loop_gains,
    input  logic        [23:0] front_end
);

    logic signed  [7:0] adc_sample;
    logic signed  [7:0] dc_sample;
    logic signed [15:0] dc_estimate;
    logic signed  [7:0] agc_sample;
    logic        [11:0] agc_gain;
    logic               nco_strobe;
    logic         [5:0] nco_fraction;
    logic        [11:0] nco_fraction_digits;
    logic        [23:0] nco_phase;
    logic signed  [7:0] interp_sample;
    logic               interp_valid;
    logic signed  [6:0] eq_y;
    logic               eq_y_valid;
    logic signed  [6:0] decision_y;
    logic signed  [6:0] raw_y;
    logic signed  [6:0] decision_level;
    logic               decision_nrz;
    logic               decision_valid;
    logic signed [11:0] phase_error;
    logic               phase_valid;
    logic signed [11:0] run_error;
    logic               run_update;
    logic        [10:0] longest_run;
    logic               fd_settled;
    logic signed [23:0] proportional;
    logic signed [23:0] integrator;
    logic               timing_lock;
    logic               loop_enable;
    logic  [15:0][5:0]  branch_metric;
    logic               metric_valid;
    logic         [9:0] acs_decision;
    logic               acs_decision_valid;
    logic               nrz_bit;
    logic               nrz_valid;
    logic        [31:0] zero_path;
    logic               label_valid;
    logic               label_update;
    logic               label_negative;

    assign loop_enable = mode != 2'd0;

    prml_adc_in adc_in (
        .clk     (clk),
        .rst     (rst),
        .adc_data(adc_data),
        .sample  (adc_sample)
    );

    prml_dc_remove dc_remove (
        .clk        (clk),
        .rst        (rst),
        .test_enable(1'b0),
        .sample_in  (adc_sample),
        .dc_shift   (front_end[3:0]),
        .asym_shift (front_end[7:4]),
        .loop_enable(loop_enable),
        .sample_out (dc_sample),
        .dc_estimate(dc_estimate)
    );

    prml_agc agc (
        .clk        (clk),
        .rst        (rst),
        .test_enable(1'b0),
        .sample_in  (dc_sample),
        .target     (front_end[14:8]),
        .gain_shift (front_end[19:16]),
        .loop_enable(loop_enable),
        .sample_out (agc_sample),
        .gain       (agc_gain)
    );

    prml_nco nco (
        .clk        (clk),
        .rst        (rst),
        .freq_word  (freq_word),
        .integrator (integrator),
        .proportional(proportional),
        .recip      (recip),
        .recip_shift(recip_shift),
        .strobe     (nco_strobe),
        .fraction   (nco_fraction),
        .fraction_digits(nco_fraction_digits),
        .phase      (nco_phase)
    );

    prml_interp interp (
        .clk        (clk),
        .rst        (rst),
        .sample_in  (agc_sample),
        .strobe_in  (nco_strobe),
        .fraction_in(nco_fraction),
        .fraction_digits(nco_fraction_digits),
        .sample_out (interp_sample),
        .valid_out  (interp_valid)
    );

    prml_eq #(
        .EQ_TAPS(TAPS)
    ) eq (
        .clk           (clk),
        .rst           (rst),
        .test_enable   (1'b0),
        .sample_in     (interp_sample),
        .valid_in      (interp_valid),
        .lms_enable    (lms_enable),
        .restore       (mode == 2'd1),
        .lms_shift     (front_end[23:20]),
        .label_valid   (label_valid),
        .label_update  (label_update),
        .label_negative(label_negative),
        .y             (eq_y),
        .y_valid       (eq_y_valid),
        .decision_y    (decision_y),
        .decision_level(decision_level),
        .decision_nrz  (decision_nrz),
        .decision_valid(decision_valid),
        .raw_y         (raw_y)
    );

    prml_phase_det phase_det (
        .clk        (clk),
        .rst        (rst),
        .test_enable(1'b0),
        .y          (eq_y),
        .valid      (eq_y_valid),
        .phase_error(phase_error),
        .error_valid(phase_valid)
    );

    prml_freq_det freq_det (
        .clk        (clk),
        .rst        (rst),
        .test_enable(1'b0),
        .mode       (mode),
        .y          (raw_y),
        .valid      (decision_valid),
        .run_error  (run_error),
        .update     (run_update),
        .longest    (longest_run),
        .settled    (fd_settled)
    );

    prml_loop_filter loop_filter (
        .clk             (clk),
        .rst             (rst),
        .test_enable     (1'b0),
        .mode            (mode),
        .kp_acquire      (loop_gains[3:0]),
        .ki_acquire      (loop_gains[7:4]),
        .kp_track        (loop_gains[11:8]),
        .ki_track        (loop_gains[15:12]),
        .kf              (loop_gains[19:16]),
        .phase_error     (phase_error),
        .phase_valid     (phase_valid),
        .frequency_error (run_error),
        .frequency_update(run_update),
        .proportional    (proportional),
        .integrator      (integrator),
        .timing_lock     (timing_lock)
    );

    prml_bmu bmu (
        .clk          (clk),
        .rst          (rst),
        .y            (eq_y),
        .y_valid      (eq_y_valid),
        .branch_metric(branch_metric),
        .metric_valid (metric_valid)
    );

    prml_acs acs (
        .clk           (clk),
        .rst           (rst),
        .test_enable   (1'b0),
        .branch_metric (branch_metric),
        .metric_valid  (metric_valid),
        .decision      (acs_decision),
        .decision_valid(acs_decision_valid)
    );

    prml_survivor survivor (
        .clk           (clk),
        .rst           (rst),
        .test_enable   (1'b0),
        .decision      (acs_decision),
        .decision_valid(acs_decision_valid),
        .nrz_bit       (nrz_bit),
        .nrz_valid     (nrz_valid),
        .zero_path     (zero_path)
    );

    prml_lms_label #(
        .DEPTH(8)
    ) lms_label (
        .clk           (clk),
        .rst           (rst),
        .test_enable   (1'b0),
        .y_in          (decision_y),
        .y_valid       (decision_valid),
        .advance       (acs_decision_valid),
        .path          (zero_path[8:0]),
        .path_valid    (nrz_valid),
        .label_valid   (label_valid),
        .label_update  (label_update),
        .label_negative(label_negative)
    );

endmodule

module timing_loop_tb #(
    parameter int TAPS = 11
);

    localparam int CENTRE = (TAPS - 1) / 2;

    logic       clk = 1'b0;
    logic       rst = 1'b1;
    logic [7:0] adc_data = '0;
    logic [7:0] adc_step = '0;
    logic [1:0] mode = 2'd0;
    logic       lms_enable = 1'b0;
    logic       frame_lock = 1'b0;

    logic [23:0] freq_word;
    logic [15:0] recip;
    logic  [4:0] recip_shift;
    logic [19:0] loop_gains;
    logic [23:0] front_end;

    always #0.5 clk = !clk;

    timing_loop_chain #(
        .TAPS(TAPS)
    ) reference (
        .clk        (clk),
        .rst        (rst),
        .adc_data   (adc_data),
        .mode       (mode),
        .lms_enable (lms_enable),
        .frame_lock (frame_lock),
        .freq_word  (freq_word),
        .recip      (recip),
        .recip_shift(recip_shift),
        .loop_gains (loop_gains),
        .front_end  (front_end)
    );

    timing_loop_chain #(
        .TAPS(TAPS)
    ) stepped (
        .clk        (clk),
        .rst        (rst),
        .adc_data   (adc_step),
        .mode       (mode),
        .lms_enable (lms_enable),
        .frame_lock (frame_lock),
        .freq_word  (freq_word),
        .recip      (recip),
        .recip_shift(recip_shift),
        .loop_gains (loop_gains),
        .front_end  (front_end)
    );

    // LATENCY
    // Both chains see the same input until one takes a step. The step goes
    // from a negative level to a positive one, because the phase detector
    // reads zero crossings and a constant input has none.
    // Cycles count from the edge where the port register takes the step
    // (cycle 1). Four first differences are taken: the AGC register (the
    // interpolator's newest sample), the interpolator output of a strobe, the
    // phase error, and the fraction register (the last NCO register, one cycle
    // after the strobe) or its strobe register.
    function automatic logic fraction_differs();
        return reference.nco_fraction != stepped.nco_fraction
            || reference.interp.strobe_stage1 != stepped.interp.strobe_stage1;
    endfunction

    localparam int INTERP_CYCLES = 5;
    localparam int ERROR_CYCLES = 4;          // interpolator output to phase error

    task automatic measure_latency(input int tap, input int offset, output int arrival,
                                   output int output_cycle, output int fraction_cycle,
                                   output int wait_error, output string pattern);
        logic strobes [1:60];
        logic outputs_equal [1:60];
        int   error_cycle;
        int   carried;

        arrival = 0;
        output_cycle = 0;
        fraction_cycle = 0;
        wait_error = 0;
        error_cycle = 0;
        pattern = "";
        rst = 1'b1;
        adc_data = 8'hE2;                    // -30
        adc_step = 8'hE2;
        repeat (4) @(posedge clk);
        #0.1;
        rst = 1'b0;

        // the step reaches the loop through one tap with all others at zero
        if (tap != CENTRE) begin
            reference.eq.gen_tap[CENTRE].gen_own.tap.accumulator = 16'sd0;
            stepped.eq.gen_tap[CENTRE].gen_own.tap.accumulator = 16'sd0;
            if (tap == 0) begin
                reference.eq.gen_tap[0].gen_own.tap.accumulator = 16'sd16384;
                stepped.eq.gen_tap[0].gen_own.tap.accumulator = 16'sd16384;
            end
        end
        repeat (40 + offset) @(posedge clk);
        #0.1;
        adc_step = 8'd100;
        for (int cycle = 1; cycle <= 60; cycle++) begin
            @(posedge clk);
            #0.1;
            // strobe taken by the interpolator at the next edge, and its output
            strobes[cycle] = reference.nco_strobe;
            if (arrival == 0 && reference.agc_sample != stepped.agc_sample) begin
                arrival = cycle;
            end
            if (output_cycle == 0 && reference.interp_valid
                    && reference.interp_sample != stepped.interp_sample) begin
                output_cycle = cycle;
            end
            if (error_cycle == 0 && reference.phase_valid && reference.phase_error != stepped.phase_error) begin
                error_cycle = cycle;
            end
            if (fraction_cycle == 0 && fraction_differs()) begin
                fraction_cycle = cycle;
            end
        end

        // The strobes between the arrival and the strobe that first changes
        // the phase error are waiting, not latency. Before the first changed
        // output, the first may be a strobe that leaves the output unchanged (a
        // fraction of 0 weights the newest sample by zero), and every later one
        // must be a cycle without a strobe. A strobe whose output changed
        // without a zero crossing leaves the error at zero, as the detector
        // reads crossings alone, and waits as well. output_cycle is then
        // returned as the output of the strobe that carries the step on.
        if (arrival != 0 && output_cycle != 0 && error_cycle != 0) begin
            carried = error_cycle - ERROR_CYCLES;
            for (int cycle = arrival; cycle < carried - INTERP_CYCLES; cycle++) begin
                if (strobes[cycle] && cycle > arrival && cycle < output_cycle - INTERP_CYCLES) begin
                    wait_error = cycle;
                end
                pattern = {pattern, (pattern == "") ? "" : ", ",
                           !strobes[cycle] ? "no strobe"
                           : (cycle < output_cycle - INTERP_CYCLES) ? "strobe unchanged" : "strobe, no crossing"};
            end
            output_cycle = carried;
        end else begin
            output_cycle = 0;
        end
    endtask

    // TRACE
    integer trace;


    int unsigned samples [0:65535];
    int sample_count;
    int max_latency;
    int latency;
    int latency_minimum;
    int latency_maximum;
    int first_difference_minimum;
    int first_difference_maximum;
    int arrival;
    int output_cycle;
    int fraction_cycle;
    int wait_error;
    int waiting;
    string pattern;
    int latency_centre;
    int mode_one_end;
    int mode_two_end;
    int lock_start;
    string vectors;
    string trace_name;
    bit failed;

    initial begin
        failed = 1'b0;
        freq_word   = 24'hFF_FFFF;
        recip       = 16'd8192;
        recip_shift = 5'd31;
        loop_gains  = 20'h2_C583;           // register defaults
        front_end   = 24'h56_1C4A;
        if (!$value$plusargs("max_latency=%d", max_latency)) begin
            max_latency = 18;
        end

        // Latency in phase acquisition with the DC and asymmetry loops idle.
        // The step is taken at 16 offsets against the strobe pattern, because
        // a missing strobe at 15 strobes per 16 cycles can add a cycle. A
        // proportional shift of 0 makes a phase error of 1 move the fraction.
        freq_word       = 24'hF0_0000;
        recip           = 16'd8738;
        mode            = 2'd2;
        frame_lock      = 1'b1;
        loop_gains[3:0] = 4'd0;
        front_end[3:0]  = 4'd15;
        front_end[7:4]  = 4'd9;
        latency_minimum = 1000;
        latency_maximum = 0;
        first_difference_minimum = 1000;
        first_difference_maximum = 0;
        for (int offset = 0; offset < 16; offset++) begin
            measure_latency(0, offset, arrival, output_cycle, fraction_cycle, wait_error, pattern);
            if (arrival == 0 || output_cycle == 0 || fraction_cycle == 0) begin
                $display("ERROR the step at offset %0d never reached the fraction register", offset);
                failed = 1'b1;
            end else begin
                waiting = output_cycle - INTERP_CYCLES - arrival;
                latency = fraction_cycle - waiting;
                $display("INFO offset %0d: sample at the interpolator %0d, output %0d, fraction %0d, waiting %0d [%s], latency %0d",
                         offset, arrival, output_cycle, fraction_cycle, waiting, pattern, latency);
                if (wait_error != 0) begin
                    $display("ERROR offset %0d: a strobe at cycle %0d used the sample and changed nothing", offset, wait_error);
                    failed = 1'b1;
                end
                if (latency > max_latency) begin
                    $display("ERROR offset %0d: latency %0d cycles is above %0d", offset, latency, max_latency);
                    failed = 1'b1;
                end
                latency_minimum = (latency < latency_minimum) ? latency : latency_minimum;
                latency_maximum = (latency > latency_maximum) ? latency : latency_maximum;
                first_difference_minimum = (fraction_cycle < first_difference_minimum) ? fraction_cycle
                                         : first_difference_minimum;
                first_difference_maximum = (fraction_cycle > first_difference_maximum) ? fraction_cycle
                                         : first_difference_maximum;
            end
        end
        measure_latency(CENTRE, 0, arrival, output_cycle, fraction_cycle, wait_error, pattern);
        latency_centre = fraction_cycle;
        $display("FIGURE timing_loop_latency_cycles %0d", latency_maximum);
        $display("INFO latency over 16 step offsets %0d to %0d cycles, first fraction change %0d to %0d cycles",
                 latency_minimum, latency_maximum, first_difference_minimum, first_difference_maximum);
        $display("INFO through the centre tap instead of the newest tap %0d cycles", latency_centre);

        // trace for the reference model comparison
        if ($value$plusargs("vectors=%s", vectors)) begin
            $readmemh({vectors, "/adc.hex"}, samples);
            if (!$value$plusargs("samples=%d", sample_count)) begin
                sample_count = 20000;
            end
            if (!$value$plusargs("mode_one_end=%d", mode_one_end)) begin
                mode_one_end = 9000;
            end
            if (!$value$plusargs("mode_two_end=%d", mode_two_end)) begin
                mode_two_end = 13000;
            end
            if (!$value$plusargs("lock_start=%d", lock_start)) begin
                lock_start = 17000;
            end
            freq_word   = 24'hE4_E4E5;
            recip       = 16'd9162;
            recip_shift = 5'd31;
            loop_gains  = 20'h2_C583;
            front_end   = 24'h56_1C4A;
            frame_lock  = 1'b0;
            rst = 1'b1;
            mode = 2'd0;
            lms_enable = 1'b0;
            adc_data = '0;
            repeat (4) @(posedge clk);
            trace_name = {vectors, "/trace.txt"};
            trace = $fopen(trace_name, "w");
            #0.1;
            rst = 1'b0;
            for (int cycle = 0; cycle < sample_count; cycle++) begin
                adc_data = 8'(samples[cycle]);
                mode = (cycle < 64) ? 2'd0 : (cycle < mode_one_end) ? 2'd1
                     : (cycle < mode_two_end) ? 2'd2 : 2'd3;
                lms_enable = mode == 2'd3;
                frame_lock = cycle >= lock_start;
                $fdisplay(trace, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                          cycle, mode, lms_enable,
                          reference.adc_sample, reference.dc_sample, reference.agc_sample,
                          reference.agc_gain, reference.dc_estimate,
                          reference.proportional, reference.nco_phase,
                          reference.nco_strobe, reference.nco_fraction,
                          reference.interp_sample, reference.interp_valid,
                          reference.eq_y, reference.eq_y_valid,
                          reference.decision_y, reference.decision_level,
                          reference.decision_valid,
                          reference.phase_error, reference.phase_valid,
                          reference.run_error, reference.run_update,
                          reference.longest_run, reference.fd_settled,
                          reference.integrator, reference.timing_lock,
                          {reference.label_valid, reference.label_update, reference.label_negative},
                          frame_lock);
                @(posedge clk);
                #0.1;
            end
            $fclose(trace);
            $display("INFO trace of %0d cycles written", sample_count);
        end

        if (failed) begin
            $display("FAIL timing_loop_tb");
        end else begin
            $display("PASS timing_loop_tb");
        end
        $finish;
    end

endmodule
