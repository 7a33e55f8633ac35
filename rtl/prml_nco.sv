// Numerically controlled oscillator of the recovered bit clock.
module prml_nco (
    input  logic               clk,
    input  logic               rst,
    input  logic        [23:0] freq_word,
    input  logic signed [23:0] integrator,
    input  logic signed [23:0] proportional,
    input  logic        [15:0] recip,
    input  logic         [4:0] recip_shift,
    output logic               strobe,
    output logic         [5:0] fraction,
    output logic        [11:0] fraction_digits,   // radix-4 digits of the fraction, {negative, two, one}
    output logic        [23:0] phase
);

    function automatic logic [2*26-1:0] compress26(input logic [25:0] a,
                                                   input logic [25:0] b,
                                                   input logic [25:0] c);
        logic [25:0] sum_bits;
        logic [25:0] carry_bits;
        sum_bits   = a ^ b ^ c;
        carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry_bits, sum_bits};
    endfunction

    // CARRY-SELECT ADDER
    // Blocks of 8, 8, 7 and 7 bits. The upper three are formed for both
    // carries, so one 8-bit carry chain and three selects set the depth.
    function automatic logic [29:0] add_select(input logic [29:0] a,
                                              input logic [29:0] b);
        logic [8:0] low;
        logic [8:0] second_zero;
        logic [8:0] second_one;
        logic [7:0] third_zero;
        logic [7:0] third_one;
        logic [6:0] high_zero;
        logic [6:0] high_one;
        logic [8:0] second;
        logic [7:0] third;

        low         = {1'b0, a[7:0]} + {1'b0, b[7:0]};
        second_zero = {1'b0, a[15:8]} + {1'b0, b[15:8]};
        second_one  = {1'b0, a[15:8]} + {1'b0, b[15:8]} + 9'd1;
        third_zero  = {1'b0, a[22:16]} + {1'b0, b[22:16]};
        third_one   = {1'b0, a[22:16]} + {1'b0, b[22:16]} + 8'd1;
        high_zero   = a[29:23] + b[29:23];
        high_one    = a[29:23] + b[29:23] + 7'd1;
        second      = low[8] ? second_one : second_zero;
        third       = second[8] ? third_one : third_zero;
        return {third[7] ? high_one : high_zero, third[6:0], second[7:0], low[7:0]};
    endfunction

    // STAGE 1, PHASE STEP
    // The loop filter hands over its two terms unsummed. The clamped step is
    // not formed explicitly: the sum with the phase is taken in parallel with
    // the range check of freq_word + integrator + proportional.
    logic [25:0] step_sum;
    logic [25:0] step_carry;
    logic [25:0] phase_sum;
    logic [25:0] phase_carry;
    logic [25:0] step_raw;
    logic [25:0] sum_raw;
    logic [24:0] sum_full;                    // step clamped to the top
    logic [23:0] phase_next;
    logic        wrap_next;

    always_comb begin
        {step_carry, step_sum}     = compress26({2'b00, freq_word}, 26'(integrator), 26'(proportional));
        {phase_carry, phase_sum}   = compress26(step_sum, step_carry, {2'b00, phase});
    end

    assign step_raw = 26'(add_select(30'(step_sum), 30'(step_carry)));
    assign sum_raw  = 26'(add_select(30'(phase_sum), 30'(phase_carry)));
    assign sum_full = {1'b0, phase} + 25'h0FF_FFFF;

    always_comb begin
        if (step_raw[25]) begin
            phase_next = phase;
            wrap_next  = 1'b0;
        end else if (step_raw[24]) begin
            phase_next = sum_full[23:0];
            wrap_next  = sum_full[24];
        end else begin
            phase_next = sum_raw[23:0];
            wrap_next  = sum_raw[24];
        end
    end

    logic wrap;

    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= '0;
            wrap  <= 1'b0;
        end else begin
            phase <= phase_next;
            wrap  <= wrap_next;
        end
    end

    // ALIGNED RECIPROCAL
    // recip / 2^recip_shift = aligned / 2^31, with aligned held below 2^18.
    // Both fields are static, so the alignment is registered and the
    // fraction product has a fixed shift.
    logic [46:0] recip_wide;
    logic [17:0] aligned;

    assign recip_wide = 47'(recip) << (5'd31 - recip_shift);

    always_ff @(posedge clk) begin
        if (rst) begin
            aligned <= '0;
        end else if (recip_wide[46:18] != '0) begin
            aligned <= '1;
        end else begin
            aligned <= recip_wide[17:0];
        end
    end

    // STAGE 2, FRACTION PRODUCT AS BOOTH ROWS
    // Only the top 12 bits of the phase take part: the fraction is
    // ((phase >> 12) * aligned) >> 19, saturated to 63. Radix-4 digits of the
    // phase bits select multiples of the aligned reciprocal, and a negative
    // row is the inverted multiple with its +1 in one correction row.
    localparam int WIDTH = 30;
    localparam int DIGITS = 7;

    logic       [14:0] phase_padded;
    logic [WIDTH-1:0] rows [DIGITS+1];
    logic [WIDTH-1:0] negate_bits;

    assign phase_padded = {2'b00, phase[23:12], 1'b0};

    for (genvar j = 0; j < DIGITS; j++) begin : gen_booth
        logic       [2:0] digit;
        logic             one;
        logic             two;
        logic             negative;
        logic [WIDTH-1:0] multiple;

        assign digit    = phase_padded[2*j+2:2*j];
        assign one      = digit[1] ^ digit[0];
        assign two      = (digit == 3'b011) || (digit == 3'b100);
        assign negative = digit[2] && (digit[1:0] != 2'b11);
        assign multiple = one ? WIDTH'(aligned) : two ? WIDTH'({aligned, 1'b0}) : '0;
        assign rows[j]  = (negative ? ~multiple : multiple) << (2 * j);
        assign negate_bits[2*j] = negative;
        if (j < DIGITS - 1) begin : gen_gap
            assign negate_bits[2*j+1] = 1'b0;
        end
    end

    assign negate_bits[WIDTH-1:2*DIGITS-1] = '0;
    assign rows[DIGITS] = negate_bits;

    // CARRY-SAVE REDUCTION, 8 ROWS TO 2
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
        level1[4] = rows[6];
        level1[5] = rows[7];
        {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
        {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
        {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
        level3[2] = level2[3];
        {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    end

    logic [WIDTH-1:0] partial [2];

    always_ff @(posedge clk) begin
        if (rst) begin
            strobe     <= 1'b0;
            partial[0] <= '0;
            partial[1] <= '0;
        end else begin
            strobe     <= wrap;
            partial[0] <= level4[0];
            partial[1] <= level4[1];
        end
    end

    // STAGE 3, FRACTION
    // The fraction register is the one at the interpolator, which takes it
    // one cycle after the strobe. Its radix-4 digits are registered with it,
    // recoded from both candidates while the saturation test settles.
    function automatic logic [11:0] recode(input logic [5:0] value);
        logic [8:0] padded;
        logic [2:0] digit;
        logic [3:0] one;
        logic [3:0] two;
        logic [3:0] negative;

        padded = {2'b00, value, 1'b0};
        for (int j = 0; j < 4; j++) begin
            digit       = padded[2*j+:3];
            one[j]      = digit[1] ^ digit[0];
            two[j]      = (digit == 3'b011) || (digit == 3'b100);
            negative[j] = digit[2] && (digit[1:0] != 2'b11);
        end
        return {negative, two, one};
    endfunction

    logic [WIDTH-1:0] product;
    logic             saturated;

    assign product   = add_select(partial[0], partial[1]);
    assign saturated = product[WIDTH-1:25] != '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            fraction        <= '0;
            fraction_digits <= '0;
        end else if (saturated) begin
            fraction        <= 6'd63;
            fraction_digits <= recode(6'd63);
        end else begin
            fraction        <= product[24:19];
            fraction_digits <= recode(product[24:19]);
        end
    end

endmodule
