module agc_tb;

  localparam int CYCLES = 25000;
  localparam int GAIN_LOW = 32 << 8;
  localparam int GAIN_HIGH = (4095 << 8) + 255;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic signed [7:0] sample_in = '0;
  logic        [6:0] target = 7'd40;
  logic        [3:0] gain_shift = 4'd8;
  logic              loop_enable = 1'b0;
  logic signed [7:0] sample_out;
  logic       [11:0] gain;

  prml_agc dut (
    .clk        (clk),
    .rst        (rst),
    .test_enable(1'b0),
    .sample_in  (sample_in),
    .target     (target),
    .gain_shift (gain_shift),
    .loop_enable(loop_enable),
    .sample_out (sample_out),
    .gain       (gain)
  );

  always #5 clk = !clk;

  int bad_input;                           // bits inverted in the reference gain

  function automatic int saturate(input int value, input int bits);
    int high;

    high = (1 << (bits - 1)) - 1;
    return (value > high) ? high : (value < -high - 1) ? -high - 1 : value;
  endfunction

  function automatic int rha(input int value, input int shift);
    int magnitude;

    if (shift == 0) return value;
    magnitude = ((value < 0 ? -value : value) + (1 << (shift - 1))) >> shift;
    return (value < 0) ? -magnitude : magnitude;
  endfunction

  // REFERENCE STATE
  int output_model;
  int gain_step;
  int gain_accumulator;

  task automatic step_model(input int sample, input int target_held, input int shift_held,
                            input bit loop_enable_held);
    int next_out;
    int magnitude;

    next_out = saturate(rha(sample * ((gain_accumulator >> 8) ^ bad_input), 8), 8);
    magnitude = (output_model < 0) ? -output_model : output_model;
    if (loop_enable_held) begin
      gain_accumulator = gain_accumulator + gain_step;
      gain_accumulator = (gain_accumulator < GAIN_LOW) ? GAIN_LOW
                       : (gain_accumulator > GAIN_HIGH) ? GAIN_HIGH : gain_accumulator;
    end
    gain_step = rha((target_held - magnitude) * 256, shift_held);
    output_model = next_out;
  endtask

  // COUNTERS
  int compared;
  int errors;
  int gain_high;
  int gain_low;
  int clamped_low;
  int clamped_high;
  int saturated;
  int shift_seen [16];

  task automatic compare();
    if (sample_out !== 8'(output_model)) begin
      if (errors < 10) begin
        $display("agc_tb: cycle %0d: output %0d, the formula gives %0d", compared, sample_out, output_model);
      end
      errors++;
    end
    if (gain !== 12'(gain_accumulator >> 8)) begin
      if (errors < 10) begin
        $display("agc_tb: cycle %0d: gain %0d, the formula gives %0d", compared, gain, gain_accumulator >> 8);
      end
      errors++;
    end
    compared++;
  endtask

  // CYCLE
  int sample_held;
  int target_held;
  int shift_held;
  bit loop_enable_held;

  task automatic advance();
    @(posedge clk);
    #1;
    step_model(sample_held, target_held, shift_held, loop_enable_held);
    compare();
    shift_seen[gain_shift]++;
    if ((gain_accumulator >> 8) > gain_high) gain_high = gain_accumulator >> 8;
    if ((gain_accumulator >> 8) < gain_low) gain_low = gain_accumulator >> 8;
    if (gain_accumulator == GAIN_LOW) clamped_low++;
    if (gain_accumulator == GAIN_HIGH) clamped_high++;
    if (output_model == 127 || output_model == -128) saturated++;
  endtask

  task automatic drive(input int sample);
    sample_in = 8'(sample);
    sample_held = sample;
    target_held = target;
    shift_held = gain_shift;
    loop_enable_held = loop_enable;
  endtask

  // The gain is written into the DUT and the reference alike, so that a
  // segment can start anywhere in its range without a long settling time.
  task automatic write_gain(input int value);
    gain_accumulator = value;
    dut.gain_accumulator = 20'(value);
  endtask

  // MAIN
  int segment_left;
  int amplitude;

  initial begin
    if (!$value$plusargs("bad_input=%d", bad_input)) bad_input = 0;
    output_model = 0;
    gain_step = 0;
    gain_accumulator = 256 << 8;
    compared = 0;
    errors = 0;
    gain_high = 0;
    gain_low = 4095;
    clamped_low = 0;
    clamped_high = 0;
    saturated = 0;
    foreach (shift_seen[i]) begin
      shift_seen[i] = 0;
    end
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    drive(0);

    segment_left = 0;
    while (compared < CYCLES) begin
      if (segment_left == 0) begin
        if ($urandom_range(1) == 0) begin
          write_gain($urandom_range(GAIN_HIGH, GAIN_LOW));
        end
        segment_left = $urandom_range(600, 100);
        amplitude = ($urandom_range(3) == 0) ? $urandom_range(4) : $urandom_range(127);
        target = ($urandom_range(7) == 0) ? 7'd0 : 7'($urandom);
        gain_shift = 4'($urandom_range(15));
        loop_enable = ($urandom_range(7) != 0);
      end
      segment_left--;
      drive($urandom_range(2 * amplitude + 1) - amplitude - 1);
      advance();
    end

    // COVERAGE
    foreach (shift_seen[i]) begin
      if (shift_seen[i] == 0) begin
        $display("agc_tb: gain_shift %0d never used", i);
        errors++;
      end
    end
    if (clamped_low == 0 || clamped_high == 0 || saturated == 0) begin
      $display("agc_tb: gain only reached %0d to %0d", gain_low, gain_high);
      errors++;
    end
    $display("agc_tb: gain %0d to %0d, %0d cycles at the low limit, %0d at the high one, %0d saturated outputs",
             gain_low, gain_high, clamped_low, clamped_high, saturated);
    $display("agc_tb: %0d cycles compared, %0d errors", compared, errors);
    if (errors == 0 && compared == CYCLES) begin
      $display("PASS agc_tb");
    end else begin
      $display("FAIL agc_tb");
    end
    $finish;
  end

endmodule
