// Proportional-integral filter of the timing loop.
module prml_loop_filter (
    input  logic               clk,
    input  logic               rst,
    input  logic               test_enable,
    input  logic         [1:0] mode,          // 0 idle, 1 frequency, 2 phase, 3 tracking
    input  logic         [3:0] kp_acquire,
    input  logic         [3:0] ki_acquire,
    input  logic         [3:0] kp_track,
    input  logic         [3:0] ki_track,
    input  logic         [3:0] kf,
    input  logic signed [11:0] phase_error,
    input  logic               phase_valid,
    input  logic signed [11:0] frequency_error,
    input  logic               frequency_update,
    output logic signed [23:0] proportional,
    output logic signed [23:0] integrator,
    output logic               timing_lock
);

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] FREQUENCY = 2'd1;
    localparam logic [1:0] TRACKING = 2'd3;

    // SHIFTER
    // Written as four fixed stages, so that synthesis does not share one
    // shifter between the terms behind a multiplexer.
    function automatic logic signed [29:0] shift_right(input logic signed [29:0] value,
                                                      input logic        [3:0] amount);
        logic signed [29:0] shifted;

        shifted = value;
        for (int k = 0; k < 4; k++) begin
            if (amount[k]) begin
                shifted = shifted >>> (1 << k);
            end
        end
        return shifted;
    endfunction

    // SATURATING CARRY-SELECT ADDER
    // sat24(a + b) in blocks of nine bits. The upper blocks are formed for
    // both carries together with their own overflow flags, so the carry of
    // the low block only selects.
    function automatic logic signed [23:0] add_saturate(input logic signed [23:0] a,
                                                        input logic signed [24:0] b);
        logic [25:0] a_wide;
        logic [25:0] b_wide;
        logic  [9:0] low;
        logic  [9:0] middle_zero;
        logic  [9:0] middle_one;
        logic  [7:0] high_zero;
        logic  [7:0] high_one;
        logic        fits_zero;
        logic        fits_one;
        logic        middle_carry;
        logic  [7:0] high;
        logic        fits;

        a_wide       = 26'(a);
        b_wide       = 26'(b);
        low          = {1'b0, a_wide[8:0]} + {1'b0, b_wide[8:0]};
        middle_zero  = {1'b0, a_wide[17:9]} + {1'b0, b_wide[17:9]};
        middle_one   = {1'b0, a_wide[17:9]} + {1'b0, b_wide[17:9]} + 10'd1;
        high_zero    = a_wide[25:18] + b_wide[25:18];
        high_one     = a_wide[25:18] + b_wide[25:18] + 8'd1;
        fits_zero    = high_zero[7:5] == 3'b000 || high_zero[7:5] == 3'b111;
        fits_one     = high_one[7:5] == 3'b000 || high_one[7:5] == 3'b111;
        middle_carry = low[9] ? middle_one[9] : middle_zero[9];
        high         = middle_carry ? high_one : high_zero;
        fits         = middle_carry ? fits_one : fits_zero;
        if (!fits) begin
            return high[7] ? 24'sh80_0000 : 24'sh7F_FFFF;
        end
        return {high[5:0], low[9] ? middle_one[8:0] : middle_zero[8:0], low[8:0]};
    endfunction

    // GAINS
    // The phase gains are registered, so they follow the mode one cycle late
    // and the shifters start from flops.
    logic [3:0] kp;
    logic [3:0] ki;

    always_ff @(posedge clk) begin
        if (rst) begin
            kp <= '0;
            ki <= '0;
        end else begin
            kp <= (mode == TRACKING) ? kp_track : kp_acquire;
            ki <= (mode == TRACKING) ? ki_track : ki_acquire;
        end
    end

    logic phase_step;
    logic frequency_step;

    assign phase_step     = mode[1] && phase_valid;
    assign frequency_step = (mode == FREQUENCY) && frequency_update;

    // PROPORTIONAL TERM
    // sat24(e * 2^(18 - kp)). The overflow test reads the error itself, in
    // parallel with the shifter: the term fits while bits 11 down to kp + 5
    // of the error are all equal.
    logic signed [29:0] proportional_shifted;
    logic         [5:0] proportional_mask;
    logic               proportional_over;

    assign proportional_shifted = shift_right(30'(phase_error) <<< 18, kp);

    for (genvar i = 0; i < 6; i++) begin : gen_proportional_mask
        assign proportional_mask[i] = 4'(i) >= kp;
    end

    assign proportional_over = |((phase_error[10:5] ^ {6{phase_error[11]}}) & proportional_mask);

    // The NCO adds the proportional term to the integrator register, so an
    // integrator step reaches the NCO one cycle after its proportional term.
    always_ff @(posedge clk) begin
        if (rst || !phase_step) begin
            proportional <= '0;
        end else if (proportional_over) begin
            proportional <= phase_error[11] ? 24'sh80_0000 : 24'sh7F_FFFF;
        end else begin
            proportional <= proportional_shifted[23:0];
        end
    end

    // INTEGRATOR STEP
    // The phase term is clamped to 25 bits, which does not change the
    // saturated sum, and the frequency error to +-64, both in parallel with
    // their shifters. The step is registered and added in the next cycle.
    logic signed [29:0] integral_shifted;
    logic         [2:0] integral_mask;
    logic               integral_over;
    logic signed [29:0] frequency_shifted;
    logic signed [29:0] frequency_limit;
    logic               frequency_over;
    logic signed [24:0] step;
    logic               step_valid;

    assign integral_shifted = shift_right(30'(phase_error) <<< 16, ki);

    for (genvar i = 0; i < 3; i++) begin : gen_integral_mask
        assign integral_mask[i] = 4'(i) >= ki;
    end

    assign integral_over = |((phase_error[10:8] ^ {3{phase_error[11]}}) & integral_mask);

    assign frequency_shifted = shift_right(30'(frequency_error) <<< 16, kf);
    assign frequency_limit   = shift_right(30'sh40_0000, kf);
    assign frequency_over    = (frequency_error[11:6] != {6{frequency_error[11]}})
                            && (frequency_error != -12'sd64);

    always_ff @(posedge clk) begin
        if (rst || !(phase_step || frequency_step)) begin
            step       <= '0;
            step_valid <= 1'b0;
        end else if (phase_step) begin
            if (integral_over) begin
                step <= phase_error[11] ? -25'sd16777216 : 25'sd16777215;
            end else begin
                step <= integral_shifted[24:0];
            end
            step_valid <= 1'b1;
        end else begin
            if (!frequency_over) begin
                step <= frequency_shifted[24:0];
            end else if (frequency_error[11]) begin
                step <= -frequency_limit[24:0];
            end else begin
                step <= frequency_limit[24:0];
            end
            step_valid <= 1'b1;
        end
    end

    // INTEGRATOR
    // Cleared in idle and in the first cycle of each entry into frequency
    // acquisition, so that every acquisition starts from NCO_FREQ with the
    // equalizer taps at reset, as the first one does. The frequency detector
    // reads the unequalized samples, whose 9T runs read about 0.08 bit long
    // at the right frequency; it hands over from the nominal word within its
    // tested range, but from the tracked frequency it may not (DR-17).
    logic integrator_enable;
    logic integrator_clock;
    logic was_frequency;
    logic frequency_entry;

    always_ff @(posedge clk) begin
        if (rst) begin
            was_frequency <= 1'b0;
        end else begin
            was_frequency <= mode == FREQUENCY;
        end
    end

    assign frequency_entry   = (mode == FREQUENCY) && !was_frequency;
    assign integrator_enable = step_valid || (mode == IDLE) || frequency_entry || rst;

    prml_clock_gate integrator_gate (
        .clk        (clk),
        .enable     (integrator_enable),
        .test_enable(test_enable),
        .gated_clk  (integrator_clock)
    );

    always_ff @(posedge integrator_clock) begin
        if (rst || mode == IDLE || frequency_entry) begin
            integrator <= '0;
        end else begin
            integrator <= add_saturate(integrator, step);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            timing_lock <= 1'b0;
        end else begin
            timing_lock <= mode == TRACKING;
        end
    end

endmodule
