module eq_tb;

  localparam int TAPS = 11;
  localparam int CENTRE = (TAPS - 1) / 2;
  localparam int DEPTH = 8;                // label depth: label n belongs to strobe n - DEPTH
  localparam int DELAY = DEPTH + 8;        // strobes from a strobe to its LMS update
  localparam int LABEL_CYCLES = 6;         // cycles from strobe n to its label, the earliest
                                           // that the survivor memory gives it in the channel
  localparam int CYCLES = 6000;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic signed [7:0] sample_in = '0;
  logic              valid_in = 1'b0;
  logic        [3:0] lms_shift = 4'd4;
  logic signed [6:0] y;
  logic              y_valid;
  logic signed [6:0] decision_y;
  logic signed [6:0] decision_level;
  logic              decision_nrz;
  logic              decision_valid;
  logic              label_valid = 1'b0;
  logic              label_update = 1'b0;
  logic              label_negative = 1'b0;

  prml_eq #(
    .EQ_TAPS    (TAPS),
    .LABEL_DEPTH(DEPTH)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (1'b0),
    .sample_in     (sample_in),
    .valid_in      (valid_in),
    .lms_enable    (1'b1),
    .restore       (1'b0),
    .lms_shift     (lms_shift),
    .label_valid   (label_valid),
    .label_update  (label_update),
    .label_negative(label_negative),
    .y             (y),
    .y_valid       (y_valid),
    .decision_y    (decision_y),
    .decision_level(decision_level),
    .decision_nrz  (decision_nrz),
    .decision_valid(decision_valid)
  );

  always #5 clk = !clk;

  int bad_input;                           // bits inverted in the reference sum
  int bad_decision;                        // bits inverted in the reference slicer output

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

    magnitude = ((value < 0 ? -value : value) + (1 << (shift - 1))) >> shift;
    return (value < 0) ? -magnitude : magnitude;
  endfunction

  function automatic int tz(input int value, input int shift);
    return sign(value) * ((value < 0 ? -value : value) >> shift);
  endfunction

  // REFERENCE
  // The reference steps once per strobe. Label n, driven LABEL_CYCLES after
  // strobe n, carries the error sign of strobe n - DEPTH; the labels of the
  // strobes before the first are dropped. The output of strobe s uses the
  // updates of strobes up to s - DELAY - 1, and the update of strobe k is
  // applied with the data that formed it and with LMS_SHIFT as held at strobe
  // k + DELAY - 1, where its step is registered.
  int data [$];                            // every strobe sample, oldest first
  int accumulator [TAPS];
  int error_of [$];                        // error sign of every strobe, 0 for none
  int shift_of [$];                        // LMS_SHIFT at every strobe
  int expected [$];
  int labels;                              // labels driven

  function automatic int sample_at(input int strobe);
    return (strobe < 0) ? 0 : data[strobe];
  endfunction

  task automatic strobe_model(input int sample, input int shift);
    int strobe;
    int sum;
    int output_model;
    int index;
    int update;
    int pair;

    strobe = data.size();
    data.push_back(sample);
    shift_of.push_back(shift);

    // output
    sum = 0;
    for (int i = 0; i < TAPS; i++) begin
      sum += (accumulator[(i == CENTRE + 1) ? CENTRE - 1 : i] >>> 6) * sample_at(strobe - i);
    end
    output_model = saturate(rha(sum ^ bad_input, 8), 7);
    expected.push_back(output_model);

    // update of strobe - DELAY, after this output
    update = strobe - DELAY;
    if (update >= 0 && update < error_of.size() && error_of[update] != 0) begin
      for (int i = 0; i < TAPS; i++) begin
        if (i == CENTRE - 1) begin
          pair = sample_at(update - (CENTRE - 1)) + sample_at(update - (CENTRE + 1));
          accumulator[i] = saturate(accumulator[i] - sign(error_of[update]) * tz(pair, shift_of[update + DELAY - 1] + 1), 16);
        end else if (i != CENTRE + 1) begin
          accumulator[i] = saturate(accumulator[i] - sign(error_of[update]) * tz(sample_at(update - i), shift_of[update + DELAY - 1]), 16);
        end
      end
    end
  endtask

  // COUNTERS
  int compared;
  int errors;
  int saturated;
  int updates;

  // CHECK
  always @(posedge clk) begin
    if (!rst && y_valid) begin
      if (expected.size() == 0) begin
        $display("eq_tb: output %0d with no strobe", y);
        errors++;
      end else begin
        if (y !== 7'(expected[0])) begin
          if (errors < 10) begin
            $display("eq_tb: output %0d is %0d, the formula gives %0d", compared, y, expected[0]);
          end
          errors++;
        end
        if (expected[0] == 63 || expected[0] == -64) saturated++;
        void'(expected.pop_front());
        compared++;
      end
    end
  end

  // SLICER
  // Every output is sliced in the next cycle: the output itself, the nearest
  // level of 14 k with ties away from zero, and the NRZ sign.
  logic signed [6:0] y_last;
  logic              y_valid_last = 1'b0;
  int                decisions;
  int                decision_errors;

  function automatic int nearest_level(input int value);
    int index;

    index = ((value < 0 ? -value : value) + 7) / 14;
    if (index > 4) index = 4;
    return (value < 0) ? -14 * index : 14 * index;
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      if (decision_valid !== y_valid_last) begin
        if (decision_errors < 10) begin
          $display("eq_tb: decision_valid %b after y_valid %b", decision_valid, y_valid_last);
        end
        decision_errors++;
      end else if (decision_valid) begin
        if (decision_y !== (y_last ^ 7'(bad_decision)) || decision_level !== 7'(nearest_level(y_last))
            || decision_nrz !== !y_last[6]) begin
          if (decision_errors < 10) begin
            $display("eq_tb: decision %0d is y %0d level %0d nrz %b after output %0d", decisions, decision_y,
                     decision_level, decision_nrz, y_last);
          end
          decision_errors++;
        end
        decisions++;
      end
    end
    y_last <= y;
    y_valid_last <= !rst && y_valid;
  end

  // LABELS
  // A label follows each strobe by LABEL_CYCLES, with a random error sign.
  logic [LABEL_CYCLES-1:0] strobe_history = '0;

  task automatic drive_label();
    int value;

    label_valid    = strobe_history[LABEL_CYCLES-1];
    label_update   = 1'b0;
    label_negative = 1'b0;
    if (label_valid) begin
      value = $urandom_range(2) - 1;       // -1, 0 or +1
      label_update   = value != 0;
      label_negative = value < 0;
      if (labels >= DEPTH) error_of.push_back(value);
      labels++;
    end
  endtask

  // MAIN
  // Samples are driven 1 ns after a rising edge and taken by the reference
  // as the strobe is driven. LMS_SHIFT changes between segments, so that
  // some steps are registered with one shift and applied after another.
  int segment_left;
  int density;
  int amplitude;

  initial begin
    if (!$value$plusargs("bad_input=%d", bad_input)) bad_input = 0;
    if (!$value$plusargs("bad_decision=%d", bad_decision)) bad_decision = 0;
    foreach (accumulator[i]) begin
      accumulator[i] = (i == CENTRE) ? 256 << 6 : 0;
    end
    compared = 0;
    errors = 0;
    decisions = 0;
    decision_errors = 0;
    saturated = 0;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;

    segment_left = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (segment_left == 0) begin
        segment_left = $urandom_range(400, 50);
        density = $urandom_range(4, 1);
        amplitude = $urandom_range(127, 16);
        lms_shift = 4'($urandom_range(8));
      end
      segment_left--;
      valid_in = ($urandom_range(3) < density);
      sample_in = 8'($urandom_range(2 * amplitude) - amplitude);
      if (valid_in) strobe_model(sample_in, lms_shift);
      drive_label();
      strobe_history = {strobe_history[LABEL_CYCLES-2:0], valid_in};
      @(posedge clk);
      #1;
    end
    valid_in = 1'b0;
    for (int cycle = 0; cycle < LABEL_CYCLES + 2; cycle++) begin
      drive_label();
      strobe_history = {strobe_history[LABEL_CYCLES-2:0], 1'b0};
      @(posedge clk);
      #1;
    end

    updates = 0;
    for (int k = 0; k + DELAY < data.size() && k < error_of.size(); k++) begin
      if (error_of[k] != 0) updates++;
    end
    if (expected.size() != 0) begin
      $display("eq_tb: %0d strobes without an output", expected.size());
      errors++;
    end
    if (labels != data.size()) begin
      $display("eq_tb: %0d labels for %0d strobes", labels, data.size());
      errors++;
    end
    if (saturated == 0) begin
      $display("eq_tb: no saturated output");
      errors++;
    end
    $display("eq_tb: %0d strobes, %0d updates, %0d saturated outputs", data.size(), updates, saturated);
    $display("eq_tb: %0d outputs compared, %0d errors", compared, errors);
    $display("eq_tb: %0d decisions compared, %0d errors", decisions, decision_errors);
    if (errors == 0 && decision_errors == 0 && compared == data.size() && decisions == compared) begin
      $display("PASS eq_tb");
    end else begin
      $display("FAIL eq_tb");
    end
    $finish;
  end

endmodule
