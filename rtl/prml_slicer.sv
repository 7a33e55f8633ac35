// Nearest PR(1,2,2,2,1) level and NRZ decision.
module prml_slicer (
    input  logic              clk,
    input  logic              rst,
    input  logic signed [6:0] y_in,
    input  logic              valid_in,
    output logic signed [6:0] y_out,
    output logic signed [6:0] level,
    output logic              nrz,
    output logic              valid_out
);

    // DECISION
    // Ties go to the level farther from zero, so the thresholds are inclusive.
    logic signed [3:0] index;
    logic signed [6:0] level_next;

    always_comb begin
        index = 4'sd0;
        if (y_in >= 7'sd49) begin
            index = 4'sd4;
        end else if (y_in >= 7'sd35) begin
            index = 4'sd3;
        end else if (y_in >= 7'sd21) begin
            index = 4'sd2;
        end else if (y_in >= 7'sd7) begin
            index = 4'sd1;
        end else if (y_in <= -7'sd49) begin
            index = -4'sd4;
        end else if (y_in <= -7'sd35) begin
            index = -4'sd3;
        end else if (y_in <= -7'sd21) begin
            index = -4'sd2;
        end else if (y_in <= -7'sd7) begin
            index = -4'sd1;
        end
    end

    assign level_next = 7'(index) * 7'sd14;

    // OUTPUT REGISTER
    always_ff @(posedge clk) begin
        if (rst) begin
            y_out     <= '0;
            level     <= '0;
            nrz       <= 1'b0;
            valid_out <= 1'b0;
        end else begin
            y_out     <= y_in;
            level     <= level_next;
            nrz       <= !y_in[6];
            valid_out <= valid_in;
        end
    end

endmodule
