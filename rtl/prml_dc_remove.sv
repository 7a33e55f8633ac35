// DC offset and asymmetry removal with slow tracking loops.
module prml_dc_remove (
    input  logic               clk,
    input  logic               rst,
    input  logic               test_enable,
    input  logic signed  [7:0] sample_in,
    input  logic         [3:0] dc_shift,
    input  logic         [3:0] asym_shift,
    input  logic               loop_enable,
    output logic signed  [7:0] sample_out,
    output logic signed [15:0] dc_estimate
);

    logic signed [15:0] dc_accumulator;
    logic signed [15:0] asym_accumulator;

    // radix-4 digit as {negative, two, one}
    function automatic logic [2:0] booth_digit(input logic [2:0] bits);
        logic one;
        logic two;
        logic negative;
        one      = bits[1] ^ bits[0];
        two      = (bits == 3'b011) || (bits == 3'b100);
        negative = bits[2] && (bits[1:0] != 2'b11);
        return {negative, two, one};
    endfunction

    // STAGE 1, OFFSET
    // The radix-4 digits of the centred sample are registered with it for
    // the square in stage 2.
    logic signed [8:0] offset_removed;
    logic signed [7:0] centred;
    logic        [8:0] centred_padded;
    logic signed [7:0] centred_stage1;
    logic        [2:0] digits_stage1 [4];

    assign offset_removed = 9'(sample_in) - 9'(dc_accumulator >>> 8);
    assign centred = (offset_removed[8] == offset_removed[7]) ? offset_removed[7:0]
                   : offset_removed[8] ? -8'sd128 : 8'sd127;
    assign centred_padded = {centred, 1'b0};

    always_ff @(posedge clk) begin
        if (rst) begin
            centred_stage1 <= '0;
            for (int j = 0; j < 4; j++) begin
                digits_stage1[j] <= '0;
            end
        end else begin
            centred_stage1 <= centred;
            for (int j = 0; j < 4; j++) begin
                digits_stage1[j] <= booth_digit(centred_padded[2*j+:3]);
            end
        end
    end

    // STAGE 2, SQUARE
    localparam int SQUARE_WIDTH = 16;

    function automatic logic [2*SQUARE_WIDTH-1:0] compress16(input logic [SQUARE_WIDTH-1:0] a,
                                                             input logic [SQUARE_WIDTH-1:0] b,
                                                             input logic [SQUARE_WIDTH-1:0] c);
        logic [SQUARE_WIDTH-1:0] sum_bits;
        logic [SQUARE_WIDTH-1:0] carry_bits;
        sum_bits   = a ^ b ^ c;
        carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry_bits, sum_bits};
    endfunction

    logic [SQUARE_WIDTH-1:0] square_rows [5];
    logic [SQUARE_WIDTH-1:0] square_negate;
    logic [SQUARE_WIDTH-1:0] square_level1 [4];
    logic [SQUARE_WIDTH-1:0] square_level2 [3];
    logic [SQUARE_WIDTH-1:0] square_level3 [2];
    logic [SQUARE_WIDTH-1:0] square_low;
    logic [SQUARE_WIDTH-1:0] square_high_zero;
    logic [SQUARE_WIDTH-1:0] square_high_one;
    logic             [14:0] square;

    for (genvar j = 0; j < 4; j++) begin : gen_square_row
        logic [SQUARE_WIDTH-1:0] multiple;

        assign multiple = digits_stage1[j][0] ? SQUARE_WIDTH'(centred_stage1)
                        : digits_stage1[j][1] ? SQUARE_WIDTH'(centred_stage1) << 1 : '0;
        assign square_rows[j] = (digits_stage1[j][2] ? ~multiple : multiple) << (2 * j);
        assign square_negate[2*j]   = digits_stage1[j][2];
        assign square_negate[2*j+1] = 1'b0;
    end

    assign square_negate[SQUARE_WIDTH-1:8] = '0;
    assign square_rows[4] = square_negate;

    // The final add selects its upper byte by the carry of the lower one.
    always_comb begin
        {square_level1[1], square_level1[0]} = compress16(square_rows[0], square_rows[1], square_rows[2]);
        square_level1[2] = square_rows[3];
        square_level1[3] = square_rows[4];
        {square_level2[1], square_level2[0]} = compress16(square_level1[0], square_level1[1], square_level1[2]);
        square_level2[2] = square_level1[3];
        {square_level3[1], square_level3[0]} = compress16(square_level2[0], square_level2[1], square_level2[2]);
        square_low       = 16'(square_level3[0][7:0]) + 16'(square_level3[1][7:0]);
        square_high_zero = 16'(square_level3[0][15:8]) + 16'(square_level3[1][15:8]);
        square_high_one  = 16'(square_level3[0][15:8]) + 16'(square_level3[1][15:8]) + 16'd1;
    end

    assign square = {square_low[8] ? square_high_one[6:0] : square_high_zero[6:0], square_low[7:0]};

    logic signed [7:0] centred_stage2;
    logic       [14:0] square_stage2;

    always_ff @(posedge clk) begin
        if (rst) begin
            centred_stage2 <= '0;
            square_stage2  <= '0;
        end else begin
            centred_stage2 <= centred_stage1;
            square_stage2  <= square;
        end
    end

    // STAGE 3, ASYMMETRY TERM AS BOOTH ROWS
    // The rows form e * 2^12 + 4095 - asym_coef * e * e, whose floor by 2^12 is
    // e - floor(asym_coef * e * e / 2^12). Each radix-4 digit of the
    // coefficient is taken with the opposite sign, and the +1 of an inverted
    // row goes into one correction row. The digits are registered from the
    // accumulator, so the coefficient takes effect one cycle after a step.
    localparam int WIDTH = 24;
    localparam int DIGITS = 4;

    logic       [8:0] coef_padded;
    logic [WIDTH-1:0] rows [DIGITS+2];
    logic [WIDTH-1:0] negate_bits;

    assign coef_padded = {asym_accumulator[15:8], 1'b0};

    for (genvar j = 0; j < DIGITS; j++) begin : gen_booth
        logic             [2:0] digit_low;
        logic             [2:0] digit_high;
        logic                   subtract_low;
        logic                   subtract_high;
        logic       [WIDTH-1:0] multiple_low;
        logic       [WIDTH-1:0] multiple_high;
        logic       [WIDTH-1:0] row_low;
        logic       [WIDTH-1:0] row_high;

        // two copies kept apart in synthesis, each for half of the row
        (* keep *)
        always_ff @(posedge clk) begin
            if (rst) begin
                digit_low  <= '0;
                digit_high <= '0;
            end else begin
                digit_low  <= booth_digit(coef_padded[2*j+:3]);
                digit_high <= booth_digit(coef_padded[2*j+:3]);
            end
        end

        // a zero digit adds nothing either way
        assign subtract_low  = !digit_low[2] && (digit_low[1:0] != 2'b00);
        assign subtract_high = !digit_high[2] && (digit_high[1:0] != 2'b00);
        assign multiple_low  = digit_low[0] ? WIDTH'(square_stage2)
                             : digit_low[1] ? WIDTH'({square_stage2, 1'b0}) : '0;
        assign multiple_high = digit_high[0] ? WIDTH'(square_stage2)
                             : digit_high[1] ? WIDTH'({square_stage2, 1'b0}) : '0;
        assign row_low       = subtract_low ? ~multiple_low : multiple_low;
        assign row_high      = subtract_high ? ~multiple_high : multiple_high;

        assign rows[j] = {row_high[WIDTH-1:9], row_low[8:0]} << (2 * j);
        assign negate_bits[2*j]   = subtract_low;
        assign negate_bits[2*j+1] = 1'b0;
    end

    assign negate_bits[WIDTH-1:2*DIGITS] = '0;
    assign rows[DIGITS]   = negate_bits;
    assign rows[DIGITS+1] = {12'(centred_stage2), 12'hFFF};

    // CARRY-SAVE REDUCTION, 6 ROWS TO 2
    function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a,
                                                    input logic [WIDTH-1:0] b,
                                                    input logic [WIDTH-1:0] c);
        logic [WIDTH-1:0] sum_bits;
        logic [WIDTH-1:0] carry_bits;
        sum_bits   = a ^ b ^ c;
        carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry_bits, sum_bits};
    endfunction

    logic [WIDTH-1:0] level1 [4];
    logic [WIDTH-1:0] level2 [3];
    logic [WIDTH-1:0] level3 [2];

    always_comb begin
        {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
        {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
        {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
        level2[2] = level1[3];
        {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    end

    // FINAL ADD, SELECT AND SATURATE
    // Only bits 23 to 12 are kept. The sum is cut into bits 5 to 0, 11 to 6,
    // 18 to 12 and 23 to 19, the upper three formed for both carries. The
    // output is bits 19 to 12, and it fits when bits 23 to 19 are equal, so
    // the saturation test reads the top block alone.
    logic [6:0] low_sum;
    logic [6:0] upper_zero;
    logic [6:0] upper_one;
    logic [7:0] middle_zero;
    logic [7:0] middle_one;
    logic [4:0] high_zero;
    logic [4:0] high_one;
    logic [6:0] upper;
    logic [7:0] middle;
    logic [4:0] high;
    logic [7:0] out_next;

    assign low_sum     = {1'b0, level3[0][5:0]} + {1'b0, level3[1][5:0]};
    assign upper_zero  = {1'b0, level3[0][11:6]} + {1'b0, level3[1][11:6]};
    assign upper_one   = {1'b0, level3[0][11:6]} + {1'b0, level3[1][11:6]} + 7'd1;
    assign middle_zero = {1'b0, level3[0][18:12]} + {1'b0, level3[1][18:12]};
    assign middle_one  = {1'b0, level3[0][18:12]} + {1'b0, level3[1][18:12]} + 8'd1;
    assign high_zero   = level3[0][23:19] + level3[1][23:19];
    assign high_one    = level3[0][23:19] + level3[1][23:19] + 5'd1;
    assign upper       = low_sum[6] ? upper_one : upper_zero;
    assign middle      = upper[6] ? middle_one : middle_zero;
    assign high        = middle[7] ? high_one : high_zero;
    assign out_next    = (high == 5'b00000 || high == 5'b11111) ? {high[0], middle[6:0]}
                       : high[4] ? 8'h80 : 8'h7F;

    always_ff @(posedge clk) begin
        if (rst) begin
            sample_out <= '0;
        end else begin
            sample_out <= out_next;
        end
    end

    // LOOP SAMPLE
    // The loops take the output one cycle after it leaves, so that their
    // steps start from a register of their own.
    logic signed [7:0] loop_sample;

    always_ff @(posedge clk) begin
        if (rst) begin
            loop_sample <= '0;
        end else begin
            loop_sample <= sample_out;
        end
    end

    // PEAK TRACKERS
    // Both run in every mode.
    logic signed [15:0] loop_scaled;
    logic signed [15:0] peak_pos;
    logic signed [15:0] peak_neg;
    logic signed [15:0] peak_pos_decayed;
    logic signed [15:0] peak_neg_decayed;
    logic         [7:0] asym_counter;

    assign loop_scaled      = 16'(loop_sample) <<< 8;
    assign peak_pos_decayed = peak_pos - (peak_pos >>> 8);
    assign peak_neg_decayed = peak_neg - (peak_neg >>> 8);

    always_ff @(posedge clk) begin
        if (rst) begin
            peak_pos     <= '0;
            peak_neg     <= '0;
            asym_counter <= '0;
        end else begin
            peak_pos     <= (loop_scaled > peak_pos_decayed) ? loop_scaled : peak_pos_decayed;
            peak_neg     <= (loop_scaled < peak_neg_decayed) ? loop_scaled : peak_neg_decayed;
            asym_counter <= asym_counter + 8'd1;
        end
    end

    // LOOP STEPS
    // Both steps are registered and added in the next cycle. The DC step is
    // rha(o << 8, DC_SHIFT): exact for a shift up to 8, since the low byte is
    // zero, and otherwise the rounded o itself by the shift less 8, which is
    // the one that matters: a floored shift would leave half a step of bias.
    // The asymmetry step takes the peaks as they stand before this cycle's
    // update.
    logic signed  [8:0] dc_rounded;
    logic signed [16:0] dc_step;
    logic signed [16:0] peak_sum;
    logic signed  [9:0] asym_step;
    logic         [2:0] fine_shift;

    assign fine_shift = 3'(dc_shift - 4'd8);
    assign dc_rounded = 9'(loop_sample) + ((9'sd1 <<< fine_shift) >>> 1) - (loop_sample < 0 ? 9'sd1 : 9'sd0);
    assign peak_sum   = 17'(peak_pos) + 17'(peak_neg);

    always_ff @(posedge clk) begin
        if (rst) begin
            dc_step   <= '0;
            asym_step <= '0;
        end else begin
            if (dc_shift <= 4'd8) begin
                dc_step <= 17'(loop_sample) <<< (4'd8 - dc_shift);
            end else begin
                dc_step <= 17'(dc_rounded >>> fine_shift);
            end
            if (asym_counter != 8'd255 || asym_shift > 4'd8 || peak_sum == '0) begin
                asym_step <= '0;
            end else if (peak_sum < 0) begin
                asym_step <= -$signed(10'(9'd256 >> asym_shift));
            end else begin
                asym_step <= $signed(10'(9'd256 >> asym_shift));
            end
        end
    end

    // ESTIMATE REGISTERS
    logic signed [16:0] dc_sum;
    logic signed [16:0] asym_sum;
    logic               estimate_enable;
    logic               estimate_clock;

    assign dc_sum          = 17'(dc_accumulator) + dc_step;
    assign asym_sum        = 17'(asym_accumulator) + 17'(asym_step);
    assign estimate_enable = loop_enable || rst;

    prml_clock_gate estimate_gate (
        .clk        (clk),
        .enable     (estimate_enable),
        .test_enable(test_enable),
        .gated_clk  (estimate_clock)
    );

    always_ff @(posedge estimate_clock) begin
        if (rst) begin
            dc_accumulator   <= '0;
            asym_accumulator <= '0;
        end else begin
            dc_accumulator   <= (dc_sum > 17'sd32767) ? 16'sh7FFF
                              : (dc_sum < -17'sd32768) ? 16'sh8000 : dc_sum[15:0];
            asym_accumulator <= (asym_sum > 17'sd32767) ? 16'sh7FFF
                              : (asym_sum < -17'sd32768) ? 16'sh8000 : asym_sum[15:0];
        end
    end

    assign dc_estimate = dc_accumulator;

endmodule
