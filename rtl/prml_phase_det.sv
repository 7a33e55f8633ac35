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
    // The previous output is kept with its triple and both negations, and
    // the previous index as a one-hot magnitude and a sign.
    logic signed [6:0] previous_y;
    logic signed [7:0] previous_negated;
    logic signed [8:0] previous_triple;
    logic signed [8:0] previous_triple_negated;
    logic        [4:0] previous_magnitude;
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
            previous_y              <= '0;
            previous_negated        <= '0;
            previous_triple         <= '0;
            previous_triple_negated <= '0;
            previous_magnitude      <= 5'b00001;
            previous_positive       <= 1'b0;
        end else begin
            previous_y              <= y;
            previous_negated        <= -8'(y);
            previous_triple         <= 9'(y) + (9'(y) <<< 1);
            previous_triple_negated <= -(9'(y) + (9'(y) <<< 1));
            previous_magnitude      <= magnitude;
            previous_positive       <= index_positive;
        end
    end

    // MUELLER-MULLER ERROR
    // previous_y * index is one selected multiple with its sign already
    // applied. y * previous_index is taken as y and 2y, or as 4y less y for
    // a magnitude of 3, so that at most one row is subtracted. Its +1 goes
    // into the free low bit of the carry row.
    logic [11:0] late_row;
    logic [11:0] single;
    logic [11:0] multiple;
    logic        single_subtract;
    logic        multiple_subtract;
    logic [11:0] single_row;
    logic [11:0] multiple_row;
    logic [11:0] sum_bits;
    logic [11:0] carry_bits;
    logic [11:0] mueller_muller;

    always_comb begin
        late_row = '0;
        if (index_negative) begin
            if (magnitude[1]) late_row = 12'(previous_negated);
            if (magnitude[2]) late_row = 12'(previous_negated) <<< 1;
            if (magnitude[3]) late_row = 12'(previous_triple_negated);
            if (magnitude[4]) late_row = 12'(previous_negated) <<< 2;
        end else begin
            if (magnitude[1]) late_row = 12'(previous_y);
            if (magnitude[2]) late_row = 12'(previous_y) <<< 1;
            if (magnitude[3]) late_row = 12'(previous_triple);
            if (magnitude[4]) late_row = 12'(previous_y) <<< 2;
        end

        single   = (previous_magnitude[1] || previous_magnitude[3]) ? 12'(y) : '0;
        multiple = '0;
        if (previous_magnitude[2]) multiple = 12'(y) <<< 1;
        if (previous_magnitude[3] || previous_magnitude[4]) multiple = 12'(y) <<< 2;
    end

    // - y * previous_index, with 3y as 4y - y
    assign single_subtract   = previous_magnitude[1] ? previous_positive
                             : previous_magnitude[3] && !previous_positive;
    assign multiple_subtract = !previous_magnitude[0] && !previous_magnitude[1] && previous_positive;
    assign single_row        = single_subtract ? ~single : single;
    assign multiple_row      = multiple_subtract ? ~multiple : multiple;

    always_comb begin
        sum_bits      = late_row ^ single_row ^ multiple_row;
        carry_bits    = ((late_row & single_row) | (late_row & multiple_row) | (single_row & multiple_row)) << 1;
        carry_bits[0] = single_subtract || multiple_subtract;
    end

    // carry-select add in two blocks of six bits
    logic [6:0] error_low;
    logic [5:0] error_high_zero;
    logic [5:0] error_high_one;

    assign error_low       = {1'b0, sum_bits[5:0]} + {1'b0, carry_bits[5:0]};
    assign error_high_zero = sum_bits[11:6] + carry_bits[11:6];
    assign error_high_one  = sum_bits[11:6] + carry_bits[11:6] + 6'd1;
    assign mueller_muller  = {error_low[6] ? error_high_one : error_high_zero, error_low[5:0]};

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
