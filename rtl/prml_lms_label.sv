// LMS labels from the Viterbi detector (design review DR-17).
//
// The error of strobe k is its equalizer output less the PR(1,2,2,2,1) level
// of the five NRZ bits that the survivor of state 0000 holds for it once
// strobe k + DEPTH has entered the survivor memory. The outputs belong to
// strobe k in the cycle after the survivor update of strobe k + DEPTH.
module prml_lms_label #(
    parameter int DEPTH = 8
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              test_enable,
    input  logic signed [6:0] y_in,          // slicer output, one cycle after the equalizer
    input  logic              y_valid,
    input  logic              advance,       // survivor update, one cycle after y_valid
    input  logic   [DEPTH:0] path,          // survivor of state 0000, newest decision in bit 0
    input  logic              path_valid,    // the cycle after a survivor update
    output logic              label_valid,
    output logic              label_update,  // the error is not zero
    output logic              label_negative // the error is negative
);

    // OUTPUT DELAY LINE
    // y_hold keeps the slicer output of strobe k for its survivor update in
    // the next cycle, and y_line[j] is the output of strobe k - j after it.
    logic signed [6:0] y_hold;
    logic signed [6:0] y_line [DEPTH+1];
    logic              hold_clock;
    logic              line_clock;

    prml_clock_gate hold_gate (
        .clk        (clk),
        .enable     (y_valid || rst),
        .test_enable(test_enable),
        .gated_clk  (hold_clock)
    );

    prml_clock_gate line_gate (
        .clk        (clk),
        .enable     (advance || rst),
        .test_enable(test_enable),
        .gated_clk  (line_clock)
    );

    always_ff @(posedge hold_clock) begin
        if (rst) begin
            y_hold <= '0;
        end else begin
            y_hold <= y_in;
        end
    end

    always_ff @(posedge line_clock) begin
        if (rst) begin
            for (int j = 0; j <= DEPTH; j++) begin
                y_line[j] <= '0;
            end
        end else begin
            y_line[0] <= y_hold;
            for (int j = 1; j <= DEPTH; j++) begin
                y_line[j] <= y_line[j-1];
            end
        end
    end

    // LEVEL AND ERROR SIGN
    // Survivor bit j is the NRZ bit of the strobe 4 + j back, so the window of
    // strobe k - DEPTH is bits DEPTH (oldest) down to DEPTH - 4. Its level is
    // 14 * weight - 56 with weight = b1 + 2 (b2 + b3 + b4) + b5.
    logic       [3:0] weight;
    logic signed [7:0] level;
    logic signed [7:0] sample;

    assign weight = 4'(path[DEPTH]) + 4'(path[DEPTH-4])
                  + (4'(path[DEPTH-1]) + 4'(path[DEPTH-2]) + 4'(path[DEPTH-3])) * 4'd2;
    assign level  = 8'(14 * weight) - 8'sd56;
    assign sample = 8'(y_line[DEPTH]);

    assign label_valid    = path_valid;
    assign label_update   = sample != level;
    assign label_negative = sample < level;

endmodule
