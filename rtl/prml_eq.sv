// Adaptive FIR equalizer with sign-error LMS and slicer.
module prml_eq #(
    parameter int EQ_TAPS = 11
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              test_enable,
    input  logic signed [7:0] sample_in,
    input  logic              valid_in,
    input  logic              lms_enable,
    input  logic        [3:0] lms_shift,
    output logic signed [6:0] y,
    output logic              y_valid,
    output logic signed [6:0] decision_y,
    output logic signed [6:0] decision_level,
    output logic              decision_nrz,
    output logic              decision_valid
);

    localparam int CENTRE = (EQ_TAPS - 1) / 2;
    localparam int GROUP_SIZE = 4;
    localparam int GROUPS = (EQ_TAPS + GROUP_SIZE - 1) / GROUP_SIZE;

    // The error of a strobe is written into the group queues five cycles after
    // its products, so the update of strobe k is applied at strobe k + 6 with
    // tap data from 6 places further down the line.
    localparam int LMS_DELAY = 6;
    localparam int LINE = EQ_TAPS + LMS_DELAY;
    localparam int QUEUE = 8;

    // Every sixteenth LMS strobe moves each accumulator one step toward its
    // reset value in place of the LMS update. The leak holds the taps near
    // the reset profile, which keeps the slicer labels from boosting the
    // response at half the bit rate.
    localparam int LEAK_INTERVAL = 16;
    localparam int LEAK_BITS = $clog2(LEAK_INTERVAL);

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

    // ERROR COPIES AND UPDATE QUEUES
    // The slicer output is the centre register. Each group of taps keeps its
    // own copy and a queue in strobe order, because strobes do not come in
    // every cycle while the error latency is fixed in cycles.
    logic signed [6:0] slice_y;
    logic signed [6:0] slice_level;
    logic signed [7:0] slice_error;
    logic              slice_nrz;
    logic              slice_valid;

    logic [GROUPS-1:0] group_update;
    logic [GROUPS-1:0] group_negative;
    logic [GROUPS-1:0] group_leak;

    // LEAK STROBES
    logic [LEAK_BITS-1:0] leak_count;  // LMS strobes, modulo the interval
    logic                 leak_strobe;

    assign leak_strobe = lms_enable && leak_count == LEAK_BITS'(LEAK_INTERVAL - 1);

    always_ff @(posedge clk) begin
        if (rst) begin
            leak_count <= '0;
        end else if (slice_valid && lms_enable) begin
            leak_count <= leak_strobe ? '0 : leak_count + 1'b1;
        end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
        logic copy_valid;
        logic copy_update;
        logic copy_negative;
        logic copy_leak;

        // kept apart in synthesis, one copy per group
        (* keep *)
        always_ff @(posedge clk) begin
            if (rst) begin
                copy_valid    <= 1'b0;
                copy_update   <= 1'b0;
                copy_negative <= 1'b0;
                copy_leak     <= 1'b0;
            end else begin
                copy_valid    <= slice_valid;
                copy_update   <= lms_enable && (slice_error != '0 || leak_strobe);
                copy_negative <= slice_error[7];
                copy_leak     <= leak_strobe;
            end
        end

        logic       queue_update [QUEUE];
        logic       queue_negative [QUEUE];
        logic       queue_leak [QUEUE];
        logic [2:0] write_pointer;
        logic [2:0] read_pointer;
        logic       queue_enable;
        logic       queue_clock;

        assign queue_enable = copy_valid || valid_in || rst;

        prml_clock_gate queue_gate (
            .clk        (clk),
            .enable     (queue_enable),
            .test_enable(test_enable),
            .gated_clk  (queue_clock)
        );

        // the first LMS_DELAY strobes after reset find empty slots
        always_ff @(posedge queue_clock) begin
            if (rst) begin
                for (int i = 0; i < QUEUE; i++) begin
                    queue_update[i]   <= 1'b0;
                    queue_negative[i] <= 1'b0;
                    queue_leak[i]     <= 1'b0;
                end
                write_pointer <= 3'(LMS_DELAY);
                read_pointer  <= '0;
            end else begin
                if (copy_valid) begin
                    queue_update[write_pointer]   <= copy_update;
                    queue_negative[write_pointer] <= copy_negative;
                    queue_leak[write_pointer]     <= copy_leak;
                    write_pointer                 <= write_pointer + 3'd1;
                end
                if (valid_in) begin
                    read_pointer <= read_pointer + 3'd1;
                end
            end
        end

        assign group_update[g]   = valid_in && queue_update[read_pointer];
        assign group_negative[g] = queue_negative[read_pointer];
        assign group_leak[g]     = queue_leak[read_pointer];
    end

    // TAPS
    localparam int SUM_WIDTH = 22;

    logic signed [17:0] product [EQ_TAPS];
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

    // coefficient times data as Booth rows of the data digits
    function automatic logic signed [17:0] multiply(input logic signed [9:0] coef,
                                                    input logic signed [7:0] data);
        logic [SUM_WIDTH-1:0] rows [5];
        logic [SUM_WIDTH-1:0] multiple;
        logic           [8:0] padded;
        logic           [2:0] digit;
        logic [SUM_WIDTH-1:0] level [4];
        logic           [9:0] low;
        logic           [8:0] high_zero;
        logic           [8:0] high_one;

        padded  = {data, 1'b0};
        rows[4] = '0;
        for (int j = 0; j < 4; j++) begin
            digit = padded[2*j+:3];
            if (digit == 3'b001 || digit == 3'b010 || digit == 3'b101 || digit == 3'b110) begin
                multiple = SUM_WIDTH'(coef);
            end else if (digit == 3'b011 || digit == 3'b100) begin
                multiple = SUM_WIDTH'(coef) << 1;
            end else begin
                multiple = '0;
            end
            if (digit[2] && digit[1:0] != 2'b11) begin
                multiple = ~multiple;
                rows[4][2*j] = 1'b1;
            end
            rows[j] = multiple << (2 * j);
        end
        {level[1], level[0]} = compress(rows[0], rows[1], rows[2]);
        {level[3], level[2]} = compress(level[0], level[1], rows[3]);
        {level[1], level[0]} = compress(level[2], level[3], rows[4]);
        low       = {1'b0, level[0][8:0]} + {1'b0, level[1][8:0]};
        high_zero = level[0][17:9] + level[1][17:9];
        high_one  = level[0][17:9] + level[1][17:9] + 9'd1;
        return {low[9] ? high_one : high_zero, low[8:0]};
    endfunction

    for (genvar i = 0; i < EQ_TAPS; i++) begin : gen_tap
        if (i == CENTRE + 1) begin : gen_shared
            // takes the coefficient of the tap on the other side of the centre
            always_ff @(posedge clk) begin
                if (rst) begin
                    product[i] <= '0;
                end else begin
                    product[i] <= multiply(coefficient[CENTRE-1], line[i]);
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
                .data              (line[i]),
                .gradient_magnitude(step_magnitude[i]),
                .gradient_negative (step_negative[i]),
                .update            (group_update[i/GROUP_SIZE]),
                .error_negative    (group_negative[i/GROUP_SIZE]),
                .leak              (group_leak[i/GROUP_SIZE]),
                .product           (product[i]),
                .coefficient       (coefficient[i])
            );
        end
    end

    // SUM IN CARRY-SAVE FORM
    // The products and the rounding constant 127 are compressed to two rows,
    // and the round stage adds them.
    logic [SUM_WIDTH-1:0] sum_rows [EQ_TAPS+1];
    logic [SUM_WIDTH-1:0] sum_pair [2];
    logic [SUM_WIDTH-1:0] sum_a;
    logic [SUM_WIDTH-1:0] sum_b;
    logic                 product_valid;
    logic                 sum_valid;

    always_comb begin
        int count;

        for (int i = 0; i < EQ_TAPS; i++) begin
            sum_rows[i] = SUM_WIDTH'(product[i]);
        end
        sum_rows[EQ_TAPS] = SUM_WIDTH'(127);
        count = EQ_TAPS + 1;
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

    // SLICER
    prml_slicer slicer (
        .clk      (clk),
        .rst      (rst),
        .y_in     (y),
        .valid_in (y_valid),
        .y_out    (slice_y),
        .level    (slice_level),
        .error    (slice_error),
        .nrz      (slice_nrz),
        .valid_out(slice_valid)
    );

    assign decision_y     = slice_y;
    assign decision_level = slice_level;
    assign decision_nrz   = slice_nrz;
    assign decision_valid = slice_valid;

endmodule
