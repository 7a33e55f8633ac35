// Zero-crossing phase detector.
//
// The error is taken from the zero crossings alone in every mode. Its S-curve
// has one stable point per bit, where the Mueller-Muller form on the
// PR(1,2,2,2,1) output has a second one half a bit away, which a timing hit
// of 0.4 bit after frame lock reaches (design review R-2 and DR-15). The loop
// gains are derived for this form (design review R-4).
module prml_phase_det (
    input  logic               clk,
    input  logic               rst,
    input  logic               test_enable,
    input  logic signed  [6:0] y,
    input  logic               valid,
    output logic signed [11:0] phase_error,
    output logic               error_valid
);

    // PREVIOUS STROBE
    logic signed [6:0] previous_y;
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
            previous_y <= '0;
        end else begin
            previous_y <= y;
        end
    end

    // ZERO CROSSINGS
    // Across a crossing the error is the sum of the two outputs, negated for a
    // falling one, so that a positive error means late strobes. The sum and
    // its negation are formed in parallel.
    logic        crossing;
    logic [11:0] crossing_sum;
    logic [11:0] crossing_negated;
    logic [11:0] error_next;

    assign crossing         = y[6] != previous_y[6];
    assign crossing_sum     = 12'(y) + 12'(previous_y);
    assign crossing_negated = 12'(~y) + 12'(~previous_y) + 12'd2;

    always_comb begin
        if (!crossing) begin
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
