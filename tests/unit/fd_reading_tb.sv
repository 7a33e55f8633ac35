// Frequency detector readings of the timing loop chain with the NCO held at its word.
`timescale 1ns / 1ps

module fd_reading_tb;

    logic       clk = 1'b0;
    logic       rst = 1'b1;
    logic [7:0] adc_data = '0;
    logic [1:0] mode = 2'd0;

    logic [23:0] freq_word;
    logic [15:0] recip;
    logic  [4:0] recip_shift;
    logic [19:0] loop_gains;
    logic [23:0] front_end;

    always #0.5 clk = !clk;

    // Idle after reset, as from the sequencer. The AGC registers its gain step,
    // so a loop enabled in the first cycle after reset starts one step behind
    // the model's.
    localparam int IDLE_CYCLES = 64;

    timing_loop_chain #(
        .TAPS(11)
    ) chain (
        .clk        (clk),
        .rst        (rst),
        .adc_data   (adc_data),
        .mode       (mode),
        .lms_enable (1'b0),
        .frame_lock (1'b0),
        .freq_word  (freq_word),
        .recip      (recip),
        .recip_shift(recip_shift),
        .loop_gains (loop_gains),
        .front_end  (front_end)
    );

    // The loop stays open: the NCO sees no correction, so each window reads
    // the channel's own frequency error.
    initial begin
        force chain.integrator = '0;
        force chain.proportional = '0;
    end

    int unsigned samples [0:65535];
    string vectors;
    string file_name;
    int runs;
    int run;
    int sample_count;
    int window;
    int windows_total;
    integer windows_file;
    int trace_run;
    integer trace;

    // WINDOW LOG
    always @(posedge clk) begin
        if (!rst && chain.run_update) begin
            $fdisplay(windows_file, "%0d %0d %0d %0d", run, window, chain.longest_run, chain.run_error);
            window++;
            windows_total++;
        end
    end

    initial begin
        if (!$value$plusargs("vectors=%s", vectors)) begin
            $display("ERROR no +vectors folder");
            $display("FAIL fd_reading_tb");
            $finish;
        end
        if (!$value$plusargs("runs=%d", runs)
                || !$value$plusargs("samples=%d", sample_count)
                || !$value$plusargs("freq_word=%h", freq_word)
                || !$value$plusargs("recip=%h", recip)
                || !$value$plusargs("recip_shift=%d", recip_shift)
                || !$value$plusargs("loop_gains=%h", loop_gains)
                || !$value$plusargs("front_end=%h", front_end)) begin
            $display("ERROR +runs, +samples and the register plusargs are all needed");
            $display("FAIL fd_reading_tb");
            $finish;
        end

        // front end trace of one run
        if ($value$plusargs("trace_run=%d", trace_run)) begin
            trace = $fopen({vectors, "/trace.txt"}, "w");
        end else begin
            trace_run = -1;
        end

        windows_total = 0;
        windows_file = $fopen({vectors, "/rtl.txt"}, "w");
        for (run = 0; run < runs; run++) begin
            $readmemh($sformatf("%s/adc_%03d.hex", vectors, run), samples, 0, sample_count - 1);

            // reset between runs, so every run starts from the reset state
            rst = 1'b1;
            adc_data = '0;
            mode = 2'd0;
            repeat (4) @(posedge clk);
            #0.1;
            window = 0;
            rst = 1'b0;
            for (int cycle = 0; cycle < sample_count; cycle++) begin
                adc_data = 8'(samples[cycle]);
                mode = (cycle < IDLE_CYCLES) ? 2'd0 : 2'd1;
                if (run == trace_run) begin
                    $fdisplay(trace, "%0d %0d %0d %0d %0d %0d %0d %0d", cycle, chain.adc_sample, chain.dc_sample,
                              chain.agc_sample, chain.nco_strobe, chain.nco_fraction, chain.interp_sample,
                              chain.interp_valid);
                end
                @(posedge clk);
                #0.1;
            end

            // drain the divider and window pipeline
            adc_data = '0;
            repeat (32) @(posedge clk);
            #0.1;
        end
        $fclose(windows_file);
        $display("INFO %0d runs, %0d windows written", runs, windows_total);
        $display("PASS fd_reading_tb");
        $finish;
    end

endmodule
