// Interpolator against the formula of the plan at every fraction.
module interp_tb;

  localparam int STROBES = 20000;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic signed [7:0] sample_in = '0;
  logic              strobe_in = 1'b0;
  logic        [5:0] fraction_in = '0;
  logic signed [7:0] sample_out;
  logic              valid_out;

  // Radix-4 digits of the fraction, {negative, two, one}, as the NCO registers them with it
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

  prml_interp dut (
    .clk            (clk),
    .rst            (rst),
    .sample_in      (sample_in),
    .strobe_in      (strobe_in),
    .fraction_in    (fraction_in),
    .fraction_digits(booth_digits(fraction_in)),
    .sample_out     (sample_out),
    .valid_out      (valid_out)
  );

  always #5 clk = !clk;

  int bad_input;                           // bits inverted in the reference scale

  function automatic int saturate(input int value, input int bits);
    int high;

    high = (1 << (bits - 1)) - 1;
    return (value > high) ? high : (value < -high - 1) ? -high - 1 : value;
  endfunction

  function automatic int interpolate(input int p0, input int p1, input int p2, input int p3, input int fraction);
    int     c1;
    int     c2;
    int     c3;
    int     h1;
    int     h2;
    longint product;
    longint magnitude;

    c1 = -2 * p3 - 3 * p2 + 6 * p1 - p0;
    c2 = 3 * p3 - 6 * p2 + 3 * p1;
    c3 = -p3 + 3 * p2 - 3 * p1 + p0;
    h1 = c2 + ((c3 * fraction) >>> 6);
    h2 = c1 + ((h1 * fraction) >>> 6);
    product = longint'(h2) * ((fraction * 683) ^ bad_input);
    magnitude = ((product < 0 ? -product : product) + (longint'(1) << 17)) >> 18;
    return saturate(p2 + int'(product < 0 ? -magnitude : magnitude), 8);
  endfunction

  // STIMULUS
  // Samples are driven after each rising edge. A strobe pairs the three samples before it with the
  // one driven with it, and its fraction follows one cycle later.
  int history [4];
  int expected [$];
  int pending_fraction;
  bit pending;
  int strobes;
  int compared;
  int errors;
  int fraction_seen [64];

  initial begin
    if (!$value$plusargs("bad_input=%d", bad_input)) bad_input = 0;
    history = '{0, 0, 0, 0};
    pending = 1'b0;
    strobes = 0;
    compared = 0;
    errors = 0;
    foreach (fraction_seen[i]) begin
      fraction_seen[i] = 0;
    end
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;

    while (strobes < STROBES) begin
      @(posedge clk);
      #1;
      if (pending) begin
        fraction_in = 6'(pending_fraction);
        expected.push_back(interpolate(history[0], history[1], history[2], history[3], pending_fraction));
        fraction_seen[pending_fraction]++;
        pending = 1'b0;
      end else begin
        fraction_in = 6'($urandom_range(63));
      end
      for (int i = 0; i < 3; i++) begin
        history[i] = history[i + 1];
      end
      history[3] = $signed(8'($urandom));
      sample_in = 8'(history[3]);
      strobe_in = ($urandom_range(9) != 0);
      if (strobe_in) begin
        pending = 1'b1;
        pending_fraction = (strobes < 64 * 32) ? strobes % 64 : $urandom_range(63);
        strobes++;
      end
    end
    @(posedge clk);
    #1;
    fraction_in = 6'(pending_fraction);
    expected.push_back(interpolate(history[0], history[1], history[2], history[3], pending_fraction));
    fraction_seen[pending_fraction]++;
    strobe_in = 1'b0;
    repeat (8) @(posedge clk);

    if (expected.size() != 0) begin
      $display("interp_tb: %0d strobes without an output", expected.size());
      errors++;
    end
    foreach (fraction_seen[i]) begin
      if (fraction_seen[i] == 0) begin
        $display("interp_tb: fraction %0d never used", i);
        errors++;
      end
    end
    $display("interp_tb: %0d outputs compared, %0d errors", compared, errors);
    if (errors == 0 && compared == STROBES) begin
      $display("PASS interp_tb");
    end else begin
      $display("FAIL interp_tb");
    end
    $finish;
  end

  // CHECK
  always @(posedge clk) begin
    if (!rst && valid_out) begin
      if (expected.size() == 0) begin
        $display("interp_tb: output %0d with no strobe", sample_out);
        errors++;
      end else begin
        if (sample_out !== expected[0]) begin
          if (errors < 10) begin
            $display("interp_tb: output %0d, the formula gives %0d (output %0d)", sample_out, expected[0], compared);
          end
          errors++;
        end
        void'(expected.pop_front());
        compared++;
      end
    end
  end

endmodule
