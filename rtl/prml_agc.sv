// Digital gain control with a slow amplitude loop.
module prml_agc (
    input  logic              clk,
    input  logic              rst,
    input  logic              test_enable,
    input  logic signed [7:0] sample_in,
    input  logic        [6:0] target,
    input  logic        [3:0] gain_shift,
    input  logic              loop_enable,
    output logic signed [7:0] sample_out,
    output logic       [11:0] gain            // U4.8, 256 = 1.0
);

    localparam logic [19:0] GAIN_LOW = 20'(32 << 8);
    localparam logic [19:0] GAIN_HIGH = 20'((4095 << 8) + 255);

    logic [19:0] gain_accumulator;

    assign gain = gain_accumulator[19:8];

    // GAIN MULTIPLY AS BOOTH ROWS
    // Radix-4 digits of the sample select multiples of the gain. The product
    // has the sign of the sample, so the tie rounding constant is known before
    // the product and joins the rows.
    localparam int WIDTH = 21;
    localparam int DIGITS = 4;

    logic       [8:0] sample_padded;
    logic [WIDTH-1:0] rows [DIGITS+2];
    logic [WIDTH-1:0] negate_bits;

    assign sample_padded = {sample_in, 1'b0};

    for (genvar j = 0; j < DIGITS; j++) begin : gen_booth
        logic       [2:0] digit;
        logic             one;
        logic             two;
        logic             negative;
        logic [WIDTH-1:0] multiple;

        assign digit    = sample_padded[2*j+2:2*j];
        assign one      = digit[1] ^ digit[0];
        assign two      = (digit == 3'b011) || (digit == 3'b100);
        assign negative = digit[2] && (digit[1:0] != 2'b11);
        assign multiple = one ? WIDTH'(gain) : two ? WIDTH'({gain, 1'b0}) : '0;
        assign rows[j]  = (negative ? ~multiple : multiple) << (2 * j);
        assign negate_bits[2*j]   = negative;
        assign negate_bits[2*j+1] = 1'b0;
    end

    assign negate_bits[WIDTH-1:2*DIGITS] = '0;
    assign rows[DIGITS]   = negate_bits;
    assign rows[DIGITS+1] = sample_in[7] ? WIDTH'(127) : WIDTH'(128);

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
    // The sum is cut into bits 7 to 0, 14 to 8 and 20 to 15, and the upper
    // two blocks are formed for both carries. The output is bits 15 to 8, and
    // it fits when bits 20 to 15 are equal, so the saturation test reads the
    // top block alone.
    logic [8:0] low_sum;
    logic [7:0] middle_zero;
    logic [7:0] middle_one;
    logic [5:0] high_zero;
    logic [5:0] high_one;
    logic [7:0] middle;
    logic [5:0] high;
    logic [7:0] out_next;

    assign low_sum     = {1'b0, level3[0][7:0]} + {1'b0, level3[1][7:0]};
    assign middle_zero = {1'b0, level3[0][14:8]} + {1'b0, level3[1][14:8]};
    assign middle_one  = {1'b0, level3[0][14:8]} + {1'b0, level3[1][14:8]} + 8'd1;
    assign high_zero   = level3[0][20:15] + level3[1][20:15];
    assign high_one    = level3[0][20:15] + level3[1][20:15] + 6'd1;
    assign middle      = low_sum[8] ? middle_one : middle_zero;
    assign high        = middle[7] ? high_one : high_zero;
    assign out_next    = (high == 6'b000000 || high == 6'b111111) ? {high[0], middle[6:0]}
                       : high[5] ? 8'h80 : 8'h7F;

    always_ff @(posedge clk) begin
        if (rst) begin
            sample_out <= '0;
        end else begin
            sample_out <= out_next;
        end
    end

    // GAIN STEP
    // The step is registered, so the accumulator takes the output one cycle
    // after it leaves and its add and clamp start from a register.
    // rha(e << 8, k) with e = target - |o| is e << (8 - k) for k up to 8. For
    // larger k it is e + 2^(k-9) - (e < 0) shifted by k - 8, and both
    // candidates of that sum are formed next to e, whose sign selects.
    logic  [9:0] inverted;
    logic        carry_in;
    logic  [3:0] fine_shift;
    logic  [9:0] half;
    logic signed [9:0] level_error;
    logic signed [9:0] rounded_up;
    logic signed [9:0] rounded_down;
    logic signed [9:0] rounded;
    logic signed [16:0] gain_step;

    assign inverted     = sample_out[7] ? 10'(sample_out) : ~10'(sample_out);
    assign carry_in     = !sample_out[7];
    assign fine_shift   = gain_shift - 4'd8;
    assign half         = 10'd1 << (fine_shift - 4'd1);
    assign level_error  = 10'(target) + inverted + 10'(carry_in);
    assign rounded_up   = 10'(target) + half + inverted + 10'(carry_in);
    assign rounded_down = 10'(target) + half - 10'd1 + inverted + 10'(carry_in);
    assign rounded      = level_error[9] ? rounded_down : rounded_up;

    always_ff @(posedge clk) begin
        if (rst) begin
            gain_step <= '0;
        end else if (gain_shift <= 4'd8) begin
            gain_step <= (17'(level_error) <<< 8) >>> gain_shift;
        end else begin
            gain_step <= 17'(rounded >>> fine_shift);
        end
    end

    // GAIN LOOP
    logic signed [21:0] gain_sum;
    logic               gain_enable;
    logic               gain_clock;

    assign gain_sum    = $signed({2'b00, gain_accumulator}) + 22'(gain_step);
    assign gain_enable = loop_enable || rst;

    prml_clock_gate gain_gate (
        .clk        (clk),
        .enable     (gain_enable),
        .test_enable(test_enable),
        .gated_clk  (gain_clock)
    );

    always_ff @(posedge gain_clock) begin
        if (rst) begin
            gain_accumulator <= 20'(256 << 8);
        end else if (gain_sum < $signed({2'b00, GAIN_LOW})) begin
            gain_accumulator <= GAIN_LOW;
        end else if (gain_sum > $signed({2'b00, GAIN_HIGH})) begin
            gain_accumulator <= GAIN_HIGH;
        end else begin
            gain_accumulator <= gain_sum[19:0];
        end
    end

endmodule
