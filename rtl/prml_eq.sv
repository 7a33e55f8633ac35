// Adaptive FIR equalizer with sign-error LMS and slicer.
module prml_eq #(
    parameter int EQ_TAPS = 11,
    parameter int LABEL_DEPTH = 8
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              test_enable,
    input  logic signed [7:0] sample_in,
    input  logic              valid_in,
    input  logic              lms_enable,
    input  logic              restore,         // hold the taps at their reset values
    input  logic        [3:0] lms_shift,
    input  logic              label_valid,     // error of the strobe LABEL_DEPTH before the
    input  logic              label_update,    // newest one in the survivor memory
    input  logic              label_negative,
    output logic signed [6:0] y,
    output logic              y_valid,
    output logic signed [6:0] decision_y,
    output logic signed [6:0] decision_level,
    output logic              decision_nrz,
    output logic              decision_valid,
    output logic signed [6:0] raw_y            // input saturated to 7 bits, with decision_valid
);

    localparam int CENTRE = (EQ_TAPS - 1) / 2;
    localparam int GROUP_SIZE = 4;
    localparam int GROUPS = (EQ_TAPS + GROUP_SIZE - 1) / GROUP_SIZE;

    // The label of strobe k (prml_lms_label) comes six cycles after the
    // survivor memory has taken strobe k + LABEL_DEPTH, and it is written into
    // the group queues one cycle after that. Since strobes come at most once a
    // cycle, strobe k + LABEL_DEPTH + 8 comes no earlier than that write, and
    // the update of strobe k is applied then with tap data from LMS_DELAY
    // places further down the line.
    localparam int LMS_DELAY = LABEL_DEPTH + 8;
    localparam int LINE = EQ_TAPS + LMS_DELAY;
    localparam int QUEUE = 1 << $clog2(LMS_DELAY);
    localparam int POINTER = $clog2(QUEUE);

    // DELAY LINE
    logic signed [7:0] line [LINE];             // line[0] is the input
    logic signed [7:0] line_register [1:LINE-1];
    logic        [8:0] step_magnitude [EQ_TAPS];
    logic              step_negative [EQ_TAPS];
    logic signed [8:0] pair_next;
    logic              line_enable;
    logic              line_clock;

    assign line[0] = sample_in;

    for (genvar i = 1; i < LINE; i++) begin : gen_line
        assign line[i] = line_register[i];
    end
    assign line_enable = valid_in || rst;

    prml_clock_gate line_gate (
        .clk        (clk),
        .enable     (line_enable),
        .test_enable(test_enable),
        .gated_clk  (line_clock)
    );

    // LMS steps
    // The step of each tap is shifted as its data moves along the line, so
    // that it always belongs to the delayed data of that tap. The two taps
    // beside the centre share the step of their sum.
    assign pair_next = 9'(line[CENTRE-2+LMS_DELAY]) + 9'(line[CENTRE+LMS_DELAY]);

    always_ff @(posedge line_clock) begin
        if (rst) begin
            for (int i = 1; i < LINE; i++) begin
                line_register[i] <= '0;
            end
            for (int i = 0; i < EQ_TAPS; i++) begin
                step_magnitude[i] <= '0;
                step_negative[i]  <= 1'b0;
            end
        end else begin
            for (int i = 1; i < LINE; i++) begin
                line_register[i] <= line[i-1];
            end
            for (int i = 0; i < EQ_TAPS; i++) begin
                if (i == CENTRE - 1) begin
                    step_magnitude[i] <= (pair_next[8] ? 9'(-pair_next) : 9'(pair_next)) >> (5'(lms_shift) + 5'd1);
                    step_negative[i]  <= pair_next[8];
                end else begin
                    step_magnitude[i] <= (line[i+LMS_DELAY-1][7] ? 9'(-line[i+LMS_DELAY-1]) : 9'(line[i+LMS_DELAY-1])) >> lms_shift;
                    step_negative[i]  <= line[i+LMS_DELAY-1][7];
                end
            end
        end
    end

    // LINE DIGITS
    // Each line entry after the first also holds the radix-4 digits of its
    // data, recoded as it shifts in, so that no tap recodes before its
    // product. The newest sample is recoded in place.
    function automatic logic [11:0] recode(input logic signed [7:0] data);
        logic [8:0] padded;
        logic [2:0] digit;
        logic [3:0] one;
        logic [3:0] two;
        logic [3:0] negative;

        padded = {data, 1'b0};
        for (int j = 0; j < 4; j++) begin
            digit       = padded[2*j+:3];
            one[j]      = digit[1] ^ digit[0];
            two[j]      = (digit == 3'b011) || (digit == 3'b100);
            negative[j] = digit[2] && (digit[1:0] != 2'b11);
        end
        return {negative, two, one};
    endfunction

    logic [11:0] line_digits [EQ_TAPS];
    logic [11:0] digits_register [1:EQ_TAPS-1];

    assign line_digits[0] = recode(line[0]);

    for (genvar i = 1; i < EQ_TAPS; i++) begin : gen_digits
        assign line_digits[i] = digits_register[i];
    end

    always_ff @(posedge line_clock) begin
        if (rst) begin
            for (int i = 1; i < EQ_TAPS; i++) begin
                digits_register[i] <= '0;
            end
        end else begin
            for (int i = 1; i < EQ_TAPS; i++) begin
                digits_register[i] <= recode(line[i-1]);
            end
        end
    end

    // LABEL COPIES AND UPDATE QUEUES
    // Each group of taps keeps its own copy of the label and a queue in strobe
    // order, because strobes do not come in every cycle while the label
    // latency is fixed in cycles.
    logic signed [6:0] slice_y;
    logic signed [6:0] slice_level;
    logic              slice_nrz;
    logic              slice_valid;

    logic [GROUPS-1:0] group_update;
    logic [GROUPS-1:0] group_negative;

    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
        logic copy_valid;
        logic copy_update;
        logic copy_negative;

        // kept apart in synthesis, one copy per group
        (* keep *)
        always_ff @(posedge clk) begin
            if (rst) begin
                copy_valid    <= 1'b0;
                copy_update   <= 1'b0;
                copy_negative <= 1'b0;
            end else begin
                copy_valid    <= label_valid;
                copy_update   <= lms_enable && label_update;
                copy_negative <= label_negative;
            end
        end

        logic       queue_update [QUEUE];
        logic       queue_negative [QUEUE];
        logic [POINTER-1:0] write_pointer;
        logic [POINTER-1:0] read_pointer;
        logic       queue_enable;
        logic       queue_clock;

        assign queue_enable = copy_valid || valid_in || rst;

        prml_clock_gate queue_gate (
            .clk        (clk),
            .enable     (queue_enable),
            .test_enable(test_enable),
            .gated_clk  (queue_clock)
        );

        // The first label after reset belongs to strobe -LABEL_DEPTH, so the
        // write pointer starts LMS_DELAY - LABEL_DEPTH ahead. The first
        // LMS_DELAY strobes find empty slots, and the labels of the strobes
        // before the first one pair with the zero line of reset, which moves
        // no tap.
        always_ff @(posedge queue_clock) begin
            if (rst) begin
                for (int i = 0; i < QUEUE; i++) begin
                    queue_update[i]   <= 1'b0;
                    queue_negative[i] <= 1'b0;
                end
                write_pointer <= POINTER'(LMS_DELAY - LABEL_DEPTH);
                read_pointer  <= '0;
            end else begin
                if (copy_valid) begin
                    queue_update[write_pointer]   <= copy_update;
                    queue_negative[write_pointer] <= copy_negative;
                    write_pointer                 <= write_pointer + 1'b1;
                end
                if (valid_in) begin
                    read_pointer <= read_pointer + 1'b1;
                end
            end
        end

        assign group_update[g]   = valid_in && queue_update[read_pointer];
        assign group_negative[g] = queue_negative[read_pointer];
    end

    // TAPS
    localparam int SUM_WIDTH = 22;

    logic [SUM_WIDTH-1:0] product_sum [EQ_TAPS];
    logic [SUM_WIDTH-1:0] product_carry [EQ_TAPS];
    logic signed  [9:0] coefficient [EQ_TAPS];

    function automatic logic [2*SUM_WIDTH-1:0] compress(input logic [SUM_WIDTH-1:0] a,
                                                        input logic [SUM_WIDTH-1:0] b,
                                                        input logic [SUM_WIDTH-1:0] c);
        logic [SUM_WIDTH-1:0] sum_bits;
        logic [SUM_WIDTH-1:0] carry_bits;
        sum_bits   = a ^ b ^ c;
        carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry_bits, sum_bits};
    endfunction

    // coefficient times data as Booth rows of the data digits, in carry-save form
    function automatic logic [2*SUM_WIDTH-1:0] multiply(input logic signed [9:0] coef,
                                                        input logic       [11:0] digits);
        logic [SUM_WIDTH-1:0] rows [5];
        logic [SUM_WIDTH-1:0] multiple;
        logic [SUM_WIDTH-1:0] level [4];

        rows[4] = '0;
        for (int j = 0; j < 4; j++) begin
            if (digits[j]) begin
                multiple = SUM_WIDTH'(coef);
            end else if (digits[4+j]) begin
                multiple = SUM_WIDTH'(coef) << 1;
            end else begin
                multiple = '0;
            end
            if (digits[8+j]) begin
                multiple = ~multiple;
                rows[4][2*j] = 1'b1;
            end
            rows[j] = multiple << (2 * j);
        end
        {level[1], level[0]} = compress(rows[0], rows[1], rows[2]);
        {level[3], level[2]} = compress(level[0], level[1], rows[3]);
        {level[1], level[0]} = compress(level[2], level[3], rows[4]);
        return {level[1], level[0]};
    endfunction

    for (genvar i = 0; i < EQ_TAPS; i++) begin : gen_tap
        if (i == CENTRE + 1) begin : gen_shared
            // takes the coefficient of the tap on the other side of the centre
            always_ff @(posedge clk) begin
                if (rst) begin
                    product_sum[i]   <= '0;
                    product_carry[i] <= '0;
                end else begin
                    {product_carry[i], product_sum[i]} <= multiply(coefficient[CENTRE-1], line_digits[i]);
                end
            end
            assign coefficient[i] = coefficient[CENTRE-1];
        end else begin : gen_own
            prml_eq_tap #(
                .RESET_VALUE((i == CENTRE) ? 16'sd16384 : 16'sd0)
            ) tap (
                .clk               (clk),
                .rst               (rst),
                .test_enable       (test_enable),
                .data_digits       (line_digits[i]),
                .gradient_magnitude(step_magnitude[i]),
                .gradient_negative (step_negative[i]),
                .update            (group_update[i/GROUP_SIZE]),
                .restore           (restore),
                .error_negative    (group_negative[i/GROUP_SIZE]),
                .product_sum       (product_sum[i]),
                .product_carry     (product_carry[i]),
                .coefficient       (coefficient[i])
            );
        end
    end

    // SUM IN CARRY-SAVE FORM
    // The two rows of every product and the rounding constant 127 are
    // compressed to two rows, and the round stage adds them.
    logic [SUM_WIDTH-1:0] sum_rows [2*EQ_TAPS+1];
    logic [SUM_WIDTH-1:0] sum_pair [2];
    logic [SUM_WIDTH-1:0] sum_a;
    logic [SUM_WIDTH-1:0] sum_b;
    logic                 product_valid;
    logic                 sum_valid;

    always_comb begin
        int count;

        for (int i = 0; i < EQ_TAPS; i++) begin
            sum_rows[2*i]   = product_sum[i];
            sum_rows[2*i+1] = product_carry[i];
        end
        sum_rows[2*EQ_TAPS] = SUM_WIDTH'(127);
        count = 2 * EQ_TAPS + 1;
        while (count > 2) begin
            for (int k = 0; k + 2 < count; k += 3) begin
                {sum_rows[2*(k/3)+1], sum_rows[2*(k/3)]} = compress(sum_rows[k], sum_rows[k+1], sum_rows[k+2]);
            end
            for (int k = (count / 3) * 3; k < count; k++) begin
                sum_rows[2*(count/3) + k - (count/3)*3] = sum_rows[k];
            end
            count = 2 * (count / 3) + count % 3;
        end
        sum_pair[0] = sum_rows[0];
        sum_pair[1] = sum_rows[1];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            product_valid <= 1'b0;
            sum_a         <= '0;
            sum_b         <= '0;
            sum_valid     <= 1'b0;
        end else begin
            product_valid <= valid_in;
            sum_a         <= sum_pair[0];
            sum_b         <= sum_pair[1];
            sum_valid     <= product_valid;
        end
    end

    // ROUND AND SATURATE
    // T = sum + 127 is held as sum_a + sum_b. Rounding to nearest with ties
    // away from zero adds one more exactly when the sum is not negative, and
    // that carries into bit 8 only when the low byte of T is 255. Both upper
    // candidates are formed and saturated in parallel.
    function automatic logic [6:0] saturate7(input logic [13:0] value);
        if (value[13:6] == 8'h00 || value[13:6] == 8'hFF) begin
            return value[6:0];
        end
        return value[13] ? 7'h40 : 7'h3F;
    endfunction

    logic  [8:0] round_low;
    logic [13:0] round_high_zero;
    logic [13:0] round_high_one;
    logic        round_up;

    assign round_low       = {1'b0, sum_a[7:0]} + {1'b0, sum_b[7:0]};
    assign round_high_zero = sum_a[21:8] + sum_b[21:8];
    assign round_high_one  = sum_a[21:8] + sum_b[21:8] + 14'd1;
    assign round_up        = round_low[8] || (round_low[7:0] == 8'hFF && !round_high_zero[13]);

    always_ff @(posedge clk) begin
        if (rst) begin
            y       <= '0;
            y_valid <= 1'b0;
        end else begin
            y       <= round_up ? saturate7(round_high_one) : saturate7(round_high_zero);
            y_valid <= sum_valid;
        end
    end

    // RAW SAMPLES
    // The input sample saturated to the output width, in step with the slicer
    // output. At the reset taps the output is this sample CENTRE strobes
    // later. The frequency detector reads it, because with taps adapted to the
    // PR(1,2,2,2,1) target the 2T runs read near zero and their crossings move.
    logic signed [6:0] raw_stage [4];

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int i = 0; i < 4; i++) begin
                raw_stage[i] <= '0;
            end
        end else begin
            raw_stage[0] <= (sample_in > 8'sd63) ? 7'sd63 : (sample_in < -8'sd64) ? -7'sd64 : 7'(sample_in);
            for (int i = 1; i < 4; i++) begin
                raw_stage[i] <= raw_stage[i-1];
            end
        end
    end

    assign raw_y = raw_stage[3];

    // SLICER
    prml_slicer slicer (
        .clk      (clk),
        .rst      (rst),
        .y_in     (y),
        .valid_in (y_valid),
        .y_out    (slice_y),
        .level    (slice_level),
        .nrz      (slice_nrz),
        .valid_out(slice_valid)
    );

    assign decision_y     = slice_y;
    assign decision_level = slice_level;
    assign decision_nrz   = slice_nrz;
    assign decision_valid = slice_valid;

endmodule
