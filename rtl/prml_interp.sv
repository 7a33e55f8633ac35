// Cubic Farrow interpolator driven by the NCO strobe and fraction.
module prml_interp (
    input  logic              clk,
    input  logic              rst,
    input  logic signed [7:0] sample_in,
    input  logic              strobe_in,
    input  logic        [5:0] fraction_in,
    input  logic       [11:0] fraction_digits,   // radix-4 digits of fraction_in, {negative, two, one}
    output logic signed [7:0] sample_out,
    output logic              valid_out
);

    // MULTIPLY-ADD
    // The fraction enters as radix-4 Booth digits, and the rows with the
    // addend are compressed 3:2 to one carry chain per Horner step, so the
    // generic multiplier mapping with its own final adder is avoided.
    localparam int WIDTH = 32;
    localparam int DIGITS = 4;
    localparam int ROWS = DIGITS + 2;

    // CARRY-SELECT ADDER
    // Only the low 20 bits of a Horner sum are kept. Three blocks of 7, 7 and
    // 6 bits, the upper two formed for both carries, so that one 7-bit carry
    // chain and two selects set the depth.
    function automatic logic [19:0] add_select(input logic [WIDTH-1:0] a,
                                               input logic [WIDTH-1:0] b);
        logic [7:0] low;
        logic [7:0] middle_zero;
        logic [7:0] middle_one;
        logic [5:0] high_zero;
        logic [5:0] high_one;
        logic [7:0] middle;

        low         = {1'b0, a[6:0]} + {1'b0, b[6:0]};
        middle_zero = {1'b0, a[13:7]} + {1'b0, b[13:7]};
        middle_one  = {1'b0, a[13:7]} + {1'b0, b[13:7]} + 8'd1;
        high_zero   = a[19:14] + b[19:14];
        high_one    = a[19:14] + b[19:14] + 6'd1;
        middle      = low[7] ? middle_one : middle_zero;
        return {middle[7] ? high_one : high_zero, middle[6:0], low[6:0]};
    endfunction

    function automatic logic signed [19:0] multiply_add(input logic signed      [15:0] multiplicand,
                                                        input logic   [3*DIGITS-1:0] digits,
                                                        input logic signed [WIDTH-1:0] addend);
        logic [WIDTH-1:0] rows [ROWS];
        logic [WIDTH-1:0] negate_bits;
        logic [WIDTH-1:0] single;
        logic [WIDTH-1:0] multiple;
        logic [WIDTH-1:0] sum_bits;
        logic [WIDTH-1:0] carry_bits;
        int               count;

        single      = WIDTH'(multiplicand);
        negate_bits = '0;
        for (int j = 0; j < DIGITS; j++) begin
            if (digits[j]) begin
                multiple = single;
            end else if (digits[DIGITS+j]) begin
                multiple = single << 1;
            end else begin
                multiple = '0;
            end
            if (digits[2*DIGITS+j]) begin
                multiple = ~multiple;
                negate_bits[2*j] = 1'b1;
            end
            rows[j] = multiple << (2 * j);
        end
        rows[DIGITS] = negate_bits;
        rows[DIGITS+1] = addend;

        count = ROWS;
        while (count > 2) begin
            for (int k = 0; k + 2 < count; k += 3) begin
                sum_bits   = rows[k] ^ rows[k+1] ^ rows[k+2];
                carry_bits = ((rows[k] & rows[k+1]) | (rows[k] & rows[k+2]) | (rows[k+1] & rows[k+2])) << 1;
                rows[2*(k/3)]   = sum_bits;
                rows[2*(k/3)+1] = carry_bits;
            end
            for (int k = (count / 3) * 3; k < count; k++) begin
                rows[2*(count/3) + k - (count/3)*3] = rows[k];
            end
            count = 2 * (count / 3) + count % 3;
        end
        return add_select(rows[0], rows[1]);
    endfunction

    // SAMPLE HISTORY AND PARTIAL SUMS
    // sample_in is p3, the newest of the four samples. The terms of p0 to p2
    // are summed one cycle ahead, while those samples are p1 to p3, so stage
    // 1 adds only the term of p3.
    logic signed  [7:0] p1;
    logic signed  [7:0] p2;
    logic signed [11:0] partial1;
    logic signed [11:0] partial2;
    logic signed [11:0] partial3;

    always_ff @(posedge clk) begin
        if (rst) begin
            p1       <= '0;
            p2       <= '0;
            partial1 <= '0;
            partial2 <= '0;
            partial3 <= '0;
        end else begin
            p1       <= p2;
            p2       <= sample_in;
            partial1 <= -12'sd3 * 12'(sample_in) + 12'sd6 * 12'(p2) - 12'(p1);
            partial2 <= -12'sd6 * 12'(sample_in) + 12'sd3 * 12'(p2);
            partial3 <= 12'sd3 * 12'(sample_in) - 12'sd3 * 12'(p2) + 12'(p1);
        end
    end

    // STAGE 1, BRANCH FILTERS
    // The fraction arrives one cycle after its strobe, from the NCO register
    // that serves as the fraction register of this stage.
    logic signed [11:0] c1_next;
    logic signed [11:0] c2_next;
    logic signed [11:0] c3_next;

    assign c1_next = partial1 - (12'(sample_in) <<< 1);
    assign c2_next = partial2 + 12'(sample_in) + (12'(sample_in) <<< 1);
    assign c3_next = partial3 - 12'(sample_in);

    logic signed [11:0] c1_stage1;
    logic signed [11:0] c2_stage1;
    logic signed [11:0] c3_stage1;
    logic signed  [7:0] p2_stage1;
    logic               strobe_stage1;

    always_ff @(posedge clk) begin
        if (rst) begin
            c1_stage1       <= '0;
            c2_stage1       <= '0;
            c3_stage1       <= '0;
            p2_stage1       <= '0;
            strobe_stage1   <= 1'b0;
        end else begin
            c1_stage1       <= c1_next;
            c2_stage1       <= c2_next;
            c3_stage1       <= c3_next;
            p2_stage1       <= p2;
            strobe_stage1   <= strobe_in;
        end
    end

    // STAGE 2, FIRST HORNER STEP
    // The floor of the shifted product is taken on the sum, since c2 << 6 has
    // no fraction bits.
    logic signed [18:0] h1_full;
    logic signed [12:0] h1_stage2;
    logic signed [11:0] c1_stage2;
    logic signed  [7:0] p2_stage2;
    logic         [5:0] fraction_stage2;      // not used by the datapath, read by the drift testbench
    logic [3*DIGITS-1:0] digits_stage2;       // Booth digits of the fraction for stage 3
    logic        [15:0] scale_stage2;         // fraction * 683 for stage 4
    logic               strobe_stage2;

    assign h1_full = 19'(multiply_add(16'(c3_stage1), fraction_digits, WIDTH'(c2_stage1) <<< 6));

    always_ff @(posedge clk) begin
        if (rst) begin
            h1_stage2       <= '0;
            c1_stage2       <= '0;
            p2_stage2       <= '0;
            fraction_stage2 <= '0;
            digits_stage2   <= '0;
            scale_stage2    <= '0;
            strobe_stage2   <= 1'b0;
        end else begin
            h1_stage2       <= 13'(h1_full >>> 6);
            c1_stage2       <= c1_stage1;
            p2_stage2       <= p2_stage1;
            fraction_stage2 <= fraction_in;
            digits_stage2   <= fraction_digits;
            scale_stage2    <= 16'(fraction_in) * 16'd683;
            strobe_stage2   <= strobe_stage1;
        end
    end

    // STAGE 3, SECOND HORNER STEP
    logic signed [19:0] h2_full;
    logic signed [13:0] h2;

    assign h2_full = 20'(multiply_add(16'(h1_stage2), digits_stage2, WIDTH'(c1_stage2) <<< 6));
    assign h2      = 14'(h2_full >>> 6);

    logic signed [13:0] h2_stage3;
    logic signed  [7:0] p2_stage3;
    logic        [15:0] scale_stage3;
    logic               strobe_stage3;

    always_ff @(posedge clk) begin
        if (rst) begin
            h2_stage3     <= '0;
            p2_stage3     <= '0;
            scale_stage3  <= '0;
            strobe_stage3 <= 1'b0;
        end else begin
            h2_stage3     <= h2;
            p2_stage3     <= p2_stage2;
            scale_stage3  <= scale_stage2;
            strobe_stage3 <= strobe_stage2;
        end
    end

    // STAGE 4, LAST STEP
    // Booth digits of h2 select multiples of the scale. The product has the
    // sign of h2, so the tie rounding constant is known before the product,
    // and p2 joins it in the addend row.
    localparam int H2_DIGITS = 7;

    logic [WIDTH-1:0] rows [H2_DIGITS+2];
    logic [WIDTH-1:0] negate_bits;
    logic      [14:0] h2_padded;

    assign h2_padded = {h2_stage3, 1'b0};

    for (genvar j = 0; j < H2_DIGITS; j++) begin : gen_select
        logic       [2:0] digit;
        logic             one;
        logic             two;
        logic             negative;
        logic [WIDTH-1:0] multiple;

        assign digit    = h2_padded[2*j+2:2*j];
        assign one      = digit[1] ^ digit[0];
        assign two      = (digit == 3'b011) || (digit == 3'b100);
        assign negative = digit[2] && (digit[1:0] != 2'b11);
        assign multiple = one ? WIDTH'(scale_stage3) : two ? WIDTH'({scale_stage3, 1'b0}) : '0;
        assign rows[j]  = (negative ? ~multiple : multiple) << (2 * j);
        assign negate_bits[2*j]   = negative;
        assign negate_bits[2*j+1] = 1'b0;
    end

    assign negate_bits[WIDTH-1:2*H2_DIGITS] = '0;
    assign rows[H2_DIGITS]   = negate_bits;
    assign rows[H2_DIGITS+1] = {14'(p2_stage3), h2_stage3[13] ? 18'h1FFFF : 18'h20000};

    // CARRY-SAVE REDUCTION, 9 ROWS TO 2
    function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a,
                                                    input logic [WIDTH-1:0] b,
                                                    input logic [WIDTH-1:0] c);
        logic [WIDTH-1:0] sum_bits;
        logic [WIDTH-1:0] carry_bits;
        sum_bits   = a ^ b ^ c;
        carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry_bits, sum_bits};
    endfunction

    logic [WIDTH-1:0] level1 [6];
    logic [WIDTH-1:0] level2 [4];
    logic [WIDTH-1:0] level3 [3];
    logic [WIDTH-1:0] level4 [2];

    always_comb begin
        {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
        {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
        {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
        {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
        {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
        {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
        level3[2] = level2[3];
        {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    end

    // STAGE 4 REGISTER
    // The product leaves stage 4 in carry-save form. Bits below 18 only
    // matter through their carry, which stage 5 resolves.
    logic [WIDTH-1:0] sum_stage4;
    logic [WIDTH-1:0] carry_stage4;
    logic             strobe_stage4;

    always_ff @(posedge clk) begin
        if (rst) begin
            sum_stage4    <= '0;
            carry_stage4  <= '0;
            strobe_stage4 <= 1'b0;
        end else begin
            sum_stage4    <= level4[0];
            carry_stage4  <= level4[1];
            strobe_stage4 <= strobe_stage3;
        end
    end

    // STAGE 5, ROUND AND SATURATE
    // Only bits 31 to 18 are kept. They are formed for both carries of the
    // low part, each with its saturation test, and the carry selects.
    function automatic logic [7:0] saturate8(input logic [13:0] value);
        if (value[13:7] == 7'b0000000 || value[13:7] == 7'b1111111) begin
            return value[7:0];
        end
        return value[13] ? 8'h80 : 8'h7F;
    endfunction

    logic  [9:0] output_low;
    logic  [9:0] output_middle_zero;
    logic  [9:0] output_middle_one;
    logic        output_carry;
    logic [13:0] output_high_zero;
    logic [13:0] output_high_one;
    logic  [7:0] output_zero;
    logic  [7:0] output_one;

    assign output_low         = {1'b0, sum_stage4[8:0]} + {1'b0, carry_stage4[8:0]};
    assign output_middle_zero = {1'b0, sum_stage4[17:9]} + {1'b0, carry_stage4[17:9]};
    assign output_middle_one  = {1'b0, sum_stage4[17:9]} + {1'b0, carry_stage4[17:9]} + 10'd1;
    assign output_carry       = output_low[9] ? output_middle_one[9] : output_middle_zero[9];
    assign output_high_zero   = sum_stage4[31:18] + carry_stage4[31:18];
    assign output_high_one    = sum_stage4[31:18] + carry_stage4[31:18] + 14'd1;
    assign output_zero        = saturate8(output_high_zero);
    assign output_one         = saturate8(output_high_one);

    always_ff @(posedge clk) begin
        if (rst) begin
            sample_out <= '0;
            valid_out  <= 1'b0;
        end else begin
            sample_out <= output_carry ? output_one : output_zero;
            valid_out  <= strobe_stage4;
        end
    end

endmodule
