// Decision-directed Mueller-Muller phase detector.
module prml_phase_det (
    input  logic               clk,
    input  logic               rst,
    input  logic               test_enable,
    input  logic signed  [6:0] y,
    input  logic               valid,
    input  logic               frame_lock,
    output logic signed [11:0] phase_error,
    output logic               error_valid
);

    // DECISION
    // The detector slices the equalizer output itself, in the cycle the
    // slicer takes it, which saves the timing loop one cycle. The thresholds
    // and the tie rule are those of the slicer.
    logic [4:1] above;                    // y >= 14 k - 7
    logic [4:1] below;                    // y <= -(14 k - 7)
    logic [4:0] magnitude;                // one-hot |index|
    logic       index_negative;
    logic       index_positive;

    assign above[1] = y >= 7'sd7;
    assign above[2] = y >= 7'sd21;
    assign above[3] = y >= 7'sd35;
    assign above[4] = y >= 7'sd49;
    assign below[1] = y <= -7'sd7;
    assign below[2] = y <= -7'sd21;
    assign below[3] = y <= -7'sd35;
    assign below[4] = y <= -7'sd49;

    assign magnitude[0]   = !above[1] && !below[1];
    assign magnitude[1]   = (above[1] && !above[2]) || (below[1] && !below[2]);
    assign magnitude[2]   = (above[2] && !above[3]) || (below[2] && !below[3]);
    assign magnitude[3]   = (above[3] && !above[4]) || (below[3] && !below[4]);
    assign magnitude[4]   = above[4] || below[4];
    assign index_negative = below[1];
    assign index_positive = above[1];

    // PREVIOUS STROBE
    // The previous output is kept with its triple, and the previous index
    // as a one-hot magnitude and a sign.
    logic signed [6:0] previous_y;
    logic signed [8:0] previous_triple;
    logic        [4:0] previous_magnitude;
    logic              previous_negative;
    logic              previous_positive;
    logic              previous_enable;
    logic              previous_clock;

    assign previous_enable = valid || rst;

    prml_clock_gate previous_gate (
        .clk        (clk),
        .enable     (previous_enable),
        .test_enable(test_enable),
        .gated_clk  (previous_clock)
    );

    always_ff @(posedge previous_clock) begin
        if (rst) begin
            previous_y         <= '0;
            previous_triple    <= '0;
            previous_magnitude <= 5'b00001;
            previous_negative  <= 1'b0;
            previous_positive  <= 1'b0;
        end else begin
            previous_y         <= y;
            previous_triple    <= 9'(y) + (9'(y) <<< 1);
            previous_magnitude <= magnitude;
            previous_negative  <= index_negative;
            previous_positive  <= index_positive;
        end
    end

    // MUELLER-MULLER ERROR
    // previous_y * index is one selected multiple. y * previous_index is
    // split into y and 2y or 4y, so that no adder comes before the sum.
    // Subtracted rows are inverted, and their ones go into the last row.
    logic [11:0] late_multiple;
    logic [11:0] early_single;
    logic [11:0] early_double;
    logic [11:0] late_row;
    logic [11:0] early_single_row;
    logic [11:0] early_double_row;
    logic [11:0] correction_row;
    logic [11:0] sum_bits;
    logic [11:0] carry_bits;
    logic [11:0] mueller_muller;

    always_comb begin
        late_multiple = '0;
        if (magnitude[1]) late_multiple = 12'(previous_y);
        if (magnitude[2]) late_multiple = 12'(previous_y) <<< 1;
        if (magnitude[3]) late_multiple = 12'(previous_triple);
        if (magnitude[4]) late_multiple = 12'(previous_y) <<< 2;

        early_single = (previous_magnitude[1] || previous_magnitude[3]) ? 12'(y) : '0;
        early_double = '0;
        if (previous_magnitude[2] || previous_magnitude[3]) early_double = 12'(y) <<< 1;
        if (previous_magnitude[4]) early_double = 12'(y) <<< 2;
    end

    assign late_row         = index_negative ? ~late_multiple : late_multiple;
    assign early_single_row = previous_positive ? ~early_single : early_single;
    assign early_double_row = previous_positive ? ~early_double : early_double;
    assign correction_row   = 12'(index_negative) + (12'(previous_positive) <<< 1);

    always_comb begin
        sum_bits   = late_row ^ early_single_row ^ early_double_row;
        carry_bits = ((late_row & early_single_row) | (late_row & early_double_row)
                     | (early_single_row & early_double_row)) << 1;
    end

    assign mueller_muller = sum_bits + carry_bits + correction_row;

    // ZERO CROSSINGS
    // Until frame lock the zero crossings alone give the error, because the
    // decisions of an unadapted equalizer give Mueller-Muller a second stable
    // point half a bit away. A positive error means late strobes in both forms.
    // The sum and its negation are formed in parallel.
    logic        crossing;
    logic [11:0] crossing_sum;
    logic [11:0] crossing_negated;
    logic [11:0] error_next;

    assign crossing         = y[6] != previous_y[6];
    assign crossing_sum     = 12'(y) + 12'(previous_y);
    assign crossing_negated = 12'(~y) + 12'(~previous_y) + 12'd2;

    always_comb begin
        if (frame_lock) begin
            error_next = mueller_muller;
        end else if (!crossing) begin
            error_next = '0;
        end else if (y[6]) begin
            error_next = crossing_negated;
        end else begin
            error_next = crossing_sum;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            phase_error <= '0;
            error_valid <= 1'b0;
        end else begin
            phase_error <= error_next;
            error_valid <= valid;
        end
    end

endmodule
