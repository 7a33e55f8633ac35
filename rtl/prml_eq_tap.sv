// One equalizer tap with its LMS accumulator.
module prml_eq_tap #(
    parameter logic signed [15:0] RESET_VALUE = 16'sd0
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               test_enable,
    input  logic        [11:0] data_digits,   // Booth digits of the data, {negative, two, one}
    input  logic         [8:0] gradient_magnitude,  // |gradient| >> shift, truncated toward zero
    input  logic               gradient_negative,
    input  logic               update,
    input  logic               restore,         // load the reset value
    input  logic               error_negative,
    output logic        [21:0] product_sum,     // product in carry-save form, modulo 2^22
    output logic        [21:0] product_carry,
    output logic signed  [9:0] coefficient
);

    // ACCUMULATOR
    // The step comes shifted from a register. Both the sum and the
    // difference are formed with their saturation, and the error sign, which
    // comes last through the update queue, only selects.
    logic signed [15:0] accumulator;
    logic               add_step;
    logic signed [16:0] sum_add;
    logic signed [16:0] sum_subtract;
    logic signed [15:0] next_add;
    logic signed [15:0] next_subtract;
    logic               accumulator_enable;
    logic               accumulator_clock;

    function automatic logic signed [15:0] saturate16(input logic signed [16:0] value);
        if (value[16] != value[15]) begin
            return value[16] ? 16'sh8000 : 16'sh7FFF;
        end
        return value[15:0];
    endfunction

    assign add_step      = gradient_negative ^ error_negative;
    assign sum_add       = 17'(accumulator) + 17'(gradient_magnitude);
    assign sum_subtract  = 17'(accumulator) - 17'(gradient_magnitude);
    assign next_add      = saturate16(sum_add);
    assign next_subtract = saturate16(sum_subtract);

    assign accumulator_enable = update || restore || rst;

    prml_clock_gate accumulator_gate (
        .clk        (clk),
        .enable     (accumulator_enable),
        .test_enable(test_enable),
        .gated_clk  (accumulator_clock)
    );

    always_ff @(posedge accumulator_clock) begin
        if (rst || restore) begin
            accumulator <= RESET_VALUE;
        end else begin
            accumulator <= add_step ? next_add : next_subtract;
        end
    end

    assign coefficient = accumulator[15:6];

    // PRODUCT AS BOOTH ROWS
    // Radix-4 digits of the data select multiples of the coefficient. The
    // digits come recoded from the delay line. The rows are compressed at
    // the width of the equalizer sum and leave in carry-save form, so the
    // sum stage adds them without sign extension.
    localparam int WIDTH = 22;
    localparam int DIGITS = 4;

    logic [WIDTH-1:0] rows [DIGITS+1];
    logic [WIDTH-1:0] negate_bits;

    for (genvar j = 0; j < DIGITS; j++) begin : gen_booth
        logic             one;
        logic             two;
        logic             negative;
        logic [WIDTH-1:0] multiple;

        assign one      = data_digits[j];
        assign two      = data_digits[DIGITS+j];
        assign negative = data_digits[2*DIGITS+j];
        assign multiple = one ? WIDTH'(coefficient) : two ? WIDTH'(coefficient) << 1 : '0;
        assign rows[j]  = (negative ? ~multiple : multiple) << (2 * j);
        assign negate_bits[2*j]   = negative;
        assign negate_bits[2*j+1] = 1'b0;
    end

    assign negate_bits[WIDTH-1:2*DIGITS] = '0;
    assign rows[DIGITS] = negate_bits;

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
        level1[2] = rows[3];
        level1[3] = rows[4];
        {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
        level2[2] = level1[3];
        {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            product_sum   <= '0;
            product_carry <= '0;
        end else begin
            product_sum   <= level3[0];
            product_carry <= level3[1];
        end
    end

endmodule
