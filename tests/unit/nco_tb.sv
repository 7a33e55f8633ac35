module nco_tb;

  localparam int CYCLES = 15000;
  localparam int PHASE_SPAN = 1 << 24;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic        [23:0] freq_word = '0;
  logic signed [23:0] integrator = '0;
  logic signed [23:0] proportional = '0;
  logic        [15:0] recip = '0;
  logic         [4:0] recip_shift = '0;
  logic               strobe;
  logic         [5:0] fraction;
  logic        [11:0] fraction_digits;
  logic        [23:0] phase;

  prml_nco dut (
    .clk            (clk),
    .rst            (rst),
    .freq_word      (freq_word),
    .integrator     (integrator),
    .proportional   (proportional),
    .recip          (recip),
    .recip_shift    (recip_shift),
    .strobe         (strobe),
    .fraction       (fraction),
    .fraction_digits(fraction_digits),
    .phase          (phase)
  );

  always #5 clk = !clk;

  int bad_input;                           // bits inverted in the reference step

  function automatic logic [11:0] booth_digits(input logic [5:0] value);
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

  // REFERENCE STATE
  longint phase_model;
  bit     wrap_model;
  bit     strobe_model;
  longint aligned_model;
  int     product_model;                   // fraction before its register
  int     fraction_model;

  // COUNTERS
  int compared;
  int errors;
  int strobes;
  int clamped_low;
  int clamped_high;
  int aligned_limit;
  int fraction_seen [64];

  task automatic step_model(input longint freq_held, input longint integrator_held,
                            input longint proportional_held, input longint recip_held,
                            input int shift_held);
    longint step;
    longint sum;
    longint aligned_next;
    int     product_next;

    step = freq_held + integrator_held + proportional_held;
    if (step < 0) clamped_low++;
    if (step >= PHASE_SPAN) clamped_high++;
    step = (step < 0) ? 0 : (step >= PHASE_SPAN) ? PHASE_SPAN - 1 : step;
    sum = phase_model + (step ^ bad_input);

    aligned_next = recip_held << (31 - shift_held);
    if (aligned_next >= (1 << 18)) begin
      aligned_next = (1 << 18) - 1;
      aligned_limit++;
    end
    product_next = int'(((phase_model >> 12) * aligned_model) >> 19);

    fraction_model = product_model;
    product_model = (product_next > 63) ? 63 : product_next;
    aligned_model = aligned_next;
    strobe_model = wrap_model;
    wrap_model = (sum >= PHASE_SPAN);
    phase_model = sum % PHASE_SPAN;
  endtask

  task automatic compare();
    if (phase !== 24'(phase_model) || strobe !== strobe_model || fraction !== 6'(fraction_model)
        || fraction_digits !== booth_digits(6'(fraction_model))) begin
      if (errors < 10) begin
        $display("nco_tb: cycle %0d: phase %0d strobe %b fraction %0d, the formula gives %0d %b %0d", compared,
                 phase, strobe, fraction, phase_model, strobe_model, fraction_model);
      end
      errors++;
    end
    compared++;
  endtask

  // CYCLE
  longint freq_held;
  longint integrator_held;
  longint proportional_held;
  longint recip_held;
  int     shift_held;
  bit     fraction_due;

  task automatic advance();
    @(posedge clk);
    #1;
    step_model(freq_held, integrator_held, proportional_held, recip_held, shift_held);
    compare();
    if (fraction_due) fraction_seen[fraction_model]++;
    fraction_due = strobe_model;
    if (strobe_model) strobes++;
  endtask

  task automatic hold_inputs();
    freq_held = freq_word;
    integrator_held = integrator;
    proportional_held = proportional;
    recip_held = recip;
    shift_held = recip_shift;
  endtask

  // MAIN
  // Segments use the rate settings of the plan or random ones. The loop terms
  // change in every cycle, now and then far enough to clamp the step.
  function automatic logic [44:0] rate_setting(input int index);
    case (index)
      0:       return {24'hE4E4E5, 21'h1F23CA};
      1:       return {24'hEA0EA1, 21'h1F2300};
      2:       return {24'h608C6F, 21'h1F54D9};
      default: return {24'h0FE6F1, 21'h1D80CA};
    endcase
  endfunction

  int segment_left;
  int loop_span;
  int setting;

  initial begin
    if (!$value$plusargs("bad_input=%d", bad_input)) bad_input = 0;
    phase_model = 0;
    wrap_model = 1'b0;
    strobe_model = 1'b0;
    aligned_model = 0;
    product_model = 0;
    fraction_model = 0;
    compared = 0;
    errors = 0;
    strobes = 0;
    clamped_low = 0;
    clamped_high = 0;
    aligned_limit = 0;
    fraction_due = 1'b0;
    foreach (fraction_seen[i]) begin
      fraction_seen[i] = 0;
    end
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    hold_inputs();

    segment_left = 0;
    while (compared < CYCLES) begin
      if (segment_left == 0) begin
        segment_left = $urandom_range(1000, 100);
        setting = $urandom_range(5);
        if (setting < 4) begin
          {freq_word, recip_shift, recip} = rate_setting(setting);
        end else begin
          freq_word = 24'($urandom);
          recip = 16'($urandom);
          recip_shift = 5'($urandom);
        end
        loop_span = ($urandom_range(3) == 0) ? 1 << 23 : 1 << $urandom_range(18, 4);
      end
      segment_left--;
      integrator = 24'($urandom_range(2 * loop_span - 1) - loop_span);
      proportional = 24'($urandom_range(2 * loop_span - 1) - loop_span);
      hold_inputs();
      advance();
    end

    // COVERAGE
    foreach (fraction_seen[i]) begin
      if (fraction_seen[i] == 0) begin
        $display("nco_tb: fraction %0d never followed a strobe", i);
        errors++;
      end
    end
    if (clamped_low == 0 || clamped_high == 0 || aligned_limit == 0) begin
      $display("nco_tb: step clamped %0d times low and %0d high, reciprocal at its limit %0d times",
               clamped_low, clamped_high, aligned_limit);
      errors++;
    end
    $display("nco_tb: %0d strobes, %0d steps clamped low, %0d high", strobes, clamped_low, clamped_high);
    $display("nco_tb: %0d cycles compared, %0d errors", compared, errors);
    if (errors == 0 && compared == CYCLES) begin
      $display("PASS nco_tb");
    end else begin
      $display("FAIL nco_tb");
    end
    $finish;
  end

endmodule
