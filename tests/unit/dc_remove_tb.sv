module dc_remove_tb;

  localparam int CYCLES = 25000;
  localparam int SWEEP = 8;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic signed  [7:0] sample_in = '0;
  logic         [3:0] dc_shift = 4'd8;
  logic         [3:0] asym_shift = 4'd9;
  logic               loop_enable = 1'b0;
  logic signed  [7:0] sample_out;
  logic signed [15:0] dc_estimate;

  prml_dc_remove dut (
    .clk        (clk),
    .rst        (rst),
    .test_enable(1'b0),
    .sample_in  (sample_in),
    .dc_shift   (dc_shift),
    .asym_shift (asym_shift),
    .loop_enable(loop_enable),
    .sample_out (sample_out),
    .dc_estimate(dc_estimate)
  );

  always #5 clk = !clk;

  int bad_input;                           // bits inverted in the reference coefficient

  function automatic int saturate(input int value, input int bits);
    int high;

    high = (1 << (bits - 1)) - 1;
    return (value > high) ? high : (value < -high - 1) ? -high - 1 : value;
  endfunction

  function automatic int sign(input int value);
    return (value > 0) ? 1 : (value < 0) ? -1 : 0;
  endfunction

  function automatic int rha(input int value, input int shift);
    int magnitude;

    if (shift == 0) return value;
    magnitude = ((value < 0 ? -value : value) + (1 << (shift - 1))) >> shift;
    return (value < 0) ? -magnitude : magnitude;
  endfunction

  // REFERENCE STATE
  // One variable per register of the plan, stepped once per rising edge with
  // the inputs that were held during the cycle before it.
  int centred_1;
  int centred_2;
  int coefficient;
  int output_model;
  int loop_sample;
  int peak_pos;
  int peak_neg;
  int asym_counter;
  int dc_step;
  int asym_step;
  int dc_accumulator;
  int asym_accumulator;

  task automatic reset_model();
    centred_1 = 0;
    centred_2 = 0;
    coefficient = 0;
    output_model = 0;
    loop_sample = 0;
    peak_pos = 0;
    peak_neg = 0;
    asym_counter = 0;
    dc_step = 0;
    asym_step = 0;
    dc_accumulator = 0;
    asym_accumulator = 0;
  endtask

  task automatic step_model(input int sample, input int dc_shift_held, input int asym_shift_held,
                            input bit loop_enable_held);
    int peak_sum;
    int scaled;
    int next_centred;
    int next_coefficient;
    int next_out;
    int next_dc_step;
    int next_asym_step;

    next_centred = saturate(sample - (dc_accumulator >>> 8), 8);
    next_coefficient = asym_accumulator >>> 8;
    next_out = saturate(centred_2 - (((coefficient ^ bad_input) * centred_2 * centred_2) >>> 12), 8);

    peak_sum = peak_pos + peak_neg;
    next_dc_step = rha(loop_sample * 256, dc_shift_held);
    if (asym_counter == 255 && asym_shift_held <= 8) begin
      next_asym_step = sign(peak_sum) * (256 >> asym_shift_held);
    end else begin
      next_asym_step = 0;
    end

    // LOOPS
    scaled = loop_sample * 256;
    if (loop_enable_held) begin
      dc_accumulator = saturate(dc_accumulator + dc_step, 16);
      asym_accumulator = saturate(asym_accumulator + asym_step, 16);
    end
    peak_pos = (scaled > peak_pos - (peak_pos >>> 8)) ? scaled : peak_pos - (peak_pos >>> 8);
    peak_neg = (scaled < peak_neg - (peak_neg >>> 8)) ? scaled : peak_neg - (peak_neg >>> 8);
    asym_counter = (asym_counter + 1) % 256;
    dc_step = next_dc_step;
    asym_step = next_asym_step;

    // DATAPATH
    loop_sample = output_model;
    output_model = next_out;
    coefficient = next_coefficient;
    centred_2 = centred_1;
    centred_1 = next_centred;
  endtask

  // STIMULUS SHAPE
  int offset;
  int amplitude;
  int positive_scale;                      // sixteenths
  int negative_scale;
  bit uniform;

  function automatic int next_sample();
    int swing;

    if (uniform) return $signed(8'($urandom));
    swing = $urandom_range(2 * amplitude) - amplitude;
    swing = (swing > 0) ? swing * positive_scale / 16 : swing * negative_scale / 16;
    return saturate(offset + swing, 8);
  endfunction

  // COUNTERS
  int compared;
  int errors;
  int coef_high;
  int coef_low;
  int dc_shift_seen [16];
  int asym_steps;
  int asym_terms;

  task automatic compare();
    if (sample_out !== 8'(output_model)) begin
      if (errors < 10) begin
        $display("dc_remove_tb: cycle %0d: output %0d, the formula gives %0d", compared, sample_out, output_model);
      end
      errors++;
    end
    if (dc_estimate !== 16'(dc_accumulator)) begin
      if (errors < 10) begin
        $display("dc_remove_tb: cycle %0d: dc_estimate %0d, the formula gives %0d", compared, dc_estimate,
                 dc_accumulator);
      end
      errors++;
    end
    compared++;
  endtask

  // CYCLE
  // The inputs of a cycle are set 1 ns after its rising edge, and the
  // reference takes them at the next one.
  int sample_held;
  int dc_shift_held;
  int asym_shift_held;
  bit loop_enable_held;

  task automatic advance();
    @(posedge clk);
    #1;
    step_model(sample_held, dc_shift_held, asym_shift_held, loop_enable_held);
    compare();
    dc_shift_seen[dc_shift]++;
    if (asym_step != 0) asym_steps++;
    if (coefficient > coef_high) coef_high = coefficient;
    if (coefficient < coef_low) coef_low = coefficient;
    if (coefficient != 0 && centred_2 != 0) asym_terms++;
  endtask

  task automatic drive(input int sample);
    sample_in = 8'(sample);
    sample_held = sample;
    dc_shift_held = dc_shift;
    asym_shift_held = asym_shift;
    loop_enable_held = loop_enable;
  endtask

  // Both estimates are written into the DUT and the reference alike, because
  // the loops would take some 30,000 cycles to reach a large coefficient.
  task automatic write_estimates(input int dc_value, input int asym_value);
    dc_accumulator = dc_value;
    asym_accumulator = asym_value;
    dut.dc_accumulator = 16'(dc_value);
    dut.asym_accumulator = 16'(asym_value);
  endtask

  // MAIN
  int segment_left;

  initial begin
    if (!$value$plusargs("bad_input=%d", bad_input)) bad_input = 0;
    reset_model();
    compared = 0;
    errors = 0;
    coef_high = 0;
    coef_low = 0;
    asym_steps = 0;
    asym_terms = 0;
    foreach (dc_shift_seen[i]) begin
      dc_shift_seen[i] = 0;
    end
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    drive(0);

    // small samples at every coefficient
    // Here the asymmetry term is a few LSB and its floor decides the output,
    // which the carry of the lowest block of the final add must get right.
    for (int coef = -128; coef < 128; coef++) begin
      advance();
      write_estimates(0, coef * 256);
      for (int sample = -SWEEP; sample <= SWEEP; sample++) begin
        drive(sample);
        advance();
      end
    end

    // random segments with the loops running
    segment_left = 0;
    while (compared < CYCLES) begin
      if (segment_left == 0) begin
        if ($urandom_range(1) == 0) begin
          write_estimates($signed(16'($urandom)), $signed(16'($urandom)));
        end
        segment_left = $urandom_range(600, 100);
        uniform = ($urandom_range(7) == 0);
        offset = $urandom_range(160) - 80;
        amplitude = $urandom_range(127);
        positive_scale = $urandom_range(24, 8);
        negative_scale = $urandom_range(24, 8);
        dc_shift = 4'($urandom_range(15));
        asym_shift = ($urandom_range(3) == 0) ? 4'($urandom_range(15)) : 4'($urandom_range(2));
        loop_enable = ($urandom_range(7) != 0);
      end
      segment_left--;
      drive(next_sample());
      advance();
    end

    // COVERAGE
    foreach (dc_shift_seen[i]) begin
      if (dc_shift_seen[i] == 0) begin
        $display("dc_remove_tb: dc_shift %0d never used", i);
        errors++;
      end
    end
    if (coef_high < 96 || coef_low > -96 || asym_steps < 20) begin
      $display("dc_remove_tb: coefficient only reached %0d to %0d", coef_low, coef_high);
      errors++;
    end
    $display("dc_remove_tb: coefficient %0d to %0d, %0d asymmetry steps, %0d outputs with an asymmetry term",
             coef_low, coef_high, asym_steps, asym_terms);
    $display("dc_remove_tb: %0d cycles compared, %0d errors", compared, errors);
    if (errors == 0 && compared == CYCLES) begin
      $display("PASS dc_remove_tb");
    end else begin
      $display("FAIL dc_remove_tb");
    end
    $finish;
  end

endmodule
