// Run-length frequency detector on the interpolated samples, which the
// equalizer passes through unchanged (raw_y of prml_eq).
module prml_freq_det (
    input  logic               clk,
    input  logic               rst,
    input  logic               test_enable,
    input  logic         [1:0] mode,          // 0 idle, 1 frequency, 2 phase, 3 tracking
    input  logic signed  [6:0] y,
    input  logic               valid,
    output logic signed [11:0] run_error,
    output logic               update,
    output logic        [10:0] longest,       // 1/64 bit
    output logic               settled
);

    localparam int WINDOW = 3864;
    localparam int DIVIDE_STAGES = 4;

    // CROSSING DETECTION
    logic signed  [6:0] previous_y;
    logic               previous_bit;
    logic         [6:0] strobes;                // since the strobe before the last crossing, held at 33
    logic               have_crossing;
    logic        [11:0] window_count;
    logic               bit_now;
    logic               crossing;
    logic               window_end;
    logic         [6:0] magnitude_previous;
    logic         [6:0] magnitude_now;
    logic               input_enable;
    logic               input_clock;

    assign bit_now            = !y[6];
    assign crossing           = bit_now != previous_bit;
    assign window_end         = window_count == 12'(WINDOW - 1);
    assign magnitude_previous = previous_y[6] ? 7'(-previous_y) : 7'(previous_y);
    assign magnitude_now      = y[6] ? 7'(-y) : 7'(y);
    assign input_enable       = valid || rst;

    prml_clock_gate input_gate (
        .clk        (clk),
        .enable     (input_enable),
        .test_enable(test_enable),
        .gated_clk  (input_clock)
    );

    always_ff @(posedge input_clock) begin
        if (rst) begin
            previous_y    <= '0;
            previous_bit  <= 1'b1;
            strobes       <= '0;
            have_crossing <= 1'b0;
            window_count  <= '0;
        end else begin
            previous_y   <= y;
            previous_bit <= bit_now;
            if (crossing) begin
                strobes       <= 7'd1;
                have_crossing <= 1'b1;
            end else if (strobes < 7'd33) begin
                strobes <= strobes + 7'd1;
            end
            window_count <= window_end ? '0 : window_count + 12'd1;
        end
    end

    // DIVIDER PIPELINE
    // q = floor(64 |a| / (|a| + |b|)) by restoring division, two quotient
    // bits per stage. Stage 0 holds the operands.
    logic       stage_crossing [DIVIDE_STAGES+1];
    logic       stage_run [DIVIDE_STAGES+1];
    logic       stage_window_end [DIVIDE_STAGES+1];
    logic [6:0] stage_strobes [DIVIDE_STAGES+1];
    logic [7:0] stage_divisor [DIVIDE_STAGES+1];
    logic [7:0] stage_remainder [DIVIDE_STAGES+1];
    logic [6:0] stage_quotient [DIVIDE_STAGES+1];

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_crossing[0]   <= 1'b0;
            stage_run[0]        <= 1'b0;
            stage_window_end[0] <= 1'b0;
            stage_strobes[0]    <= '0;
            stage_divisor[0]    <= '0;
            stage_remainder[0]  <= '0;
            stage_quotient[0]   <= '0;
        end else begin
            stage_crossing[0]   <= valid && crossing;
            stage_run[0]        <= valid && crossing && have_crossing;
            stage_window_end[0] <= valid && window_end;
            stage_strobes[0]    <= strobes;
            stage_divisor[0]    <= 8'(magnitude_previous) + 8'(magnitude_now);
            stage_remainder[0]  <= 8'(magnitude_previous);
            stage_quotient[0]   <= '0;
        end
    end

    for (genvar s = 1; s <= DIVIDE_STAGES; s++) begin : gen_divide
        localparam int FIRST_BIT = 8 - 2 * s;
        logic [7:0] remainder;
        logic [6:0] quotient;

        always_comb begin
            remainder = stage_remainder[s-1];
            quotient  = stage_quotient[s-1];
            for (int b = FIRST_BIT; b > FIRST_BIT - 2; b--) begin
                if (b >= 0 && b <= 6) begin
                    if (b < 6) begin
                        remainder = remainder << 1;
                    end
                    if (remainder >= stage_divisor[s-1]) begin
                        remainder   = remainder - stage_divisor[s-1];
                        quotient[b] = 1'b1;
                    end
                end
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                stage_crossing[s]   <= 1'b0;
                stage_run[s]        <= 1'b0;
                stage_window_end[s] <= 1'b0;
                stage_strobes[s]    <= '0;
                stage_divisor[s]    <= '0;
                stage_remainder[s]  <= '0;
                stage_quotient[s]   <= '0;
            end else begin
                stage_crossing[s]   <= stage_crossing[s-1];
                stage_run[s]        <= stage_run[s-1];
                stage_window_end[s] <= stage_window_end[s-1];
                stage_strobes[s]    <= stage_strobes[s-1];
                stage_divisor[s]    <= stage_divisor[s-1];
                stage_remainder[s]  <= remainder;
                stage_quotient[s]   <= quotient;
            end
        end
    end

    // RUN LENGTH
    logic               divided_crossing;
    logic               divided_run;
    logic               divided_window_end;
    logic         [6:0] divided_strobes;
    logic         [6:0] divided_quotient;
    logic         [6:0] previous_quotient;
    logic signed [13:0] run_full;
    logic        [10:0] pair_length;
    logic        [10:0] run_clamped;
    logic        [10:0] previous_run;
    logic        [10:0] pair;
    logic               run_window_end;
    logic               run_event;
    logic               quotient_enable;
    logic               quotient_clock;

    assign divided_crossing   = stage_crossing[DIVIDE_STAGES];
    assign divided_run        = stage_run[DIVIDE_STAGES];
    assign divided_window_end = stage_window_end[DIVIDE_STAGES];
    assign divided_strobes    = stage_strobes[DIVIDE_STAGES];
    assign divided_quotient   = stage_quotient[DIVIDE_STAGES];

    assign run_full = $signed({1'b0, divided_strobes, 6'd0}) + 14'(divided_quotient) - 14'(previous_quotient);

    assign quotient_enable = divided_crossing || rst;

    prml_clock_gate quotient_gate (
        .clk        (clk),
        .enable     (quotient_enable),
        .test_enable(test_enable),
        .gated_clk  (quotient_clock)
    );

    // A pair of consecutive runs counts as the shorter of the two, so one
    // long run from a lost 2T crossing does not pass for the sync's 9T.
    assign run_clamped = (run_full > 14'sd2047) ? 11'd2047 : 11'(run_full);
    assign pair        = (run_clamped < previous_run) ? run_clamped : previous_run;

    always_ff @(posedge quotient_clock) begin
        if (rst) begin
            previous_quotient <= '0;
            previous_run      <= '0;
        end else begin
            previous_quotient <= divided_quotient;
            if (divided_run) begin
                previous_run <= run_clamped;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pair_length    <= '0;
            run_event      <= 1'b0;
            run_window_end <= 1'b0;
        end else begin
            pair_length    <= divided_run ? pair : '0;
            run_event      <= divided_run || divided_window_end;
            run_window_end <= divided_window_end;
        end
    end

    // WINDOW
    logic [10:0] window_longest;
    logic [10:0] candidate;
    logic        newer_settled;
    logic        older_settled;
    logic        window_enable;
    logic        window_clock;

    assign candidate = (pair_length > window_longest) ? pair_length : window_longest;
    assign window_enable = run_event || rst;

    prml_clock_gate window_gate (
        .clk        (clk),
        .enable     (window_enable),
        .test_enable(test_enable),
        .gated_clk  (window_clock)
    );

    always_ff @(posedge window_clock) begin
        if (rst) begin
            window_longest <= '0;
            longest        <= '0;
            run_error      <= '0;
        end else if (run_window_end) begin
            window_longest <= '0;
            longest        <= candidate;
            run_error      <= 12'sd576 - $signed({1'b0, candidate});
        end else begin
            window_longest <= candidate;
        end
    end

    // SETTLED HISTORY
    // Both flags clear in every cycle outside frequency acquisition, so a
    // window judged before the core returns to mode 1 never counts.
    always_ff @(posedge clk) begin
        if (rst || mode != 2'd1) begin
            newer_settled <= 1'b0;
            older_settled <= 1'b0;
        end else if (run_window_end) begin
            newer_settled <= (candidate >= 11'd572) && (candidate <= 11'd580);
            older_settled <= newer_settled;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            update <= 1'b0;
        end else begin
            update <= run_window_end;
        end
    end

    assign settled = newer_settled && older_settled;

endmodule
