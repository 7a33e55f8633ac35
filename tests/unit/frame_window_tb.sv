module frame_window_tb;

  localparam int EPISODES = 300;
  localparam bit [23:0] BODY = 24'b0100_0000_0010_0000_0001_0100;
  localparam bit [5:0]  ID_ZERO = 6'b000101;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        nrz_bit = 1'b0;
  logic        nrz_valid = 1'b0;
  logic        sync_enable = 1'b0;
  logic        frame_bit;
  logic        frame_valid;
  logic        frame_first;
  logic [2:0]  frame_id;
  logic        frame_abort;
  logic        frame_lock;
  logic        sync_hit;
  logic        sync_lost;
  logic [15:0] flywheel_count;
  logic [15:0] lock_lost_count;

  prml_frame_sync dut (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (1'b0),
    .nrz_bit        (nrz_bit),
    .nrz_valid      (nrz_valid),
    .sync_enable    (sync_enable),
    .frame_bit      (frame_bit),
    .frame_valid    (frame_valid),
    .frame_first    (frame_first),
    .frame_id       (frame_id),
    .frame_abort    (frame_abort),
    .frame_lock     (frame_lock),
    .sync_hit       (sync_hit),
    .sync_lost      (sync_lost),
    .flywheel_count (flywheel_count),
    .lock_lost_count(lock_lost_count)
  );

  always #5 clk = !clk;

  int bad_input;                           // inverts the reference channel bits when 1

  // REFERENCE WINDOW
  // frame_bit is the oldest of the last 29 channel bits in every cycle, valid
  // or not, and a channel bit is the XOR of two successive valid NRZ bits.
  bit [28:0] window;
  bit        nrz_last;
  bit        frame_bit_model;

  // COUNTERS
  int compared;
  int errors;
  int hits;
  int disables;                            // sync_enable dropped after a hit, on a cycle without a bit
  bit hit_seen;

  task automatic advance();
    bit valid_held;
    bit nrz_held;
    bit channel_bit;

    valid_held = nrz_valid;
    nrz_held = nrz_bit;
    @(posedge clk);
    #1;
    frame_bit_model = window[0];
    if (valid_held) begin
      channel_bit = nrz_held ^ nrz_last ^ bad_input[0];
      window = {channel_bit, window[28:1]};
      nrz_last = nrz_held;
    end
    if (frame_bit !== frame_bit_model) begin
      if (errors < 10) begin
        $display("frame_window_tb: cycle %0d: frame_bit %b, the reference gives %b", compared, frame_bit,
                 frame_bit_model);
      end
      errors++;
    end
    if (sync_hit) begin
      hits++;
      hit_seen = 1'b1;
    end
    compared++;
  endtask

  // STIMULUS
  // nrz_bit is random in every cycle without a valid bit, where it must be
  // ignored.
  bit level;

  task automatic send(input bit channel_bit);
    while ($urandom_range(2) == 0) begin
      nrz_valid = 1'b0;
      nrz_bit = 1'($urandom);
      advance();
    end
    level = level ^ channel_bit;
    nrz_valid = 1'b1;
    nrz_bit = level;
    advance();
  endtask

  task automatic idle();
    nrz_valid = 1'b0;
    nrz_bit = 1'($urandom);
    advance();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("bad_input=%d", bad_input)) bad_input = 0;
    window = '0;
    nrz_last = 1'b0;
    level = 1'b0;
    compared = 0;
    errors = 0;
    hits = 0;
    disables = 0;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;

    for (int episode = 0; episode < EPISODES; episode++) begin
      sync_enable = 1'b1;
      hit_seen = 1'b0;
      repeat ($urandom_range(40)) send(1'($urandom));

      // sync with ID 0
      for (int i = 0; i < 30; i++) begin
        send((i == 0) ? 1'($urandom) : (i < 24) ? BODY[i] : ID_ZERO[29 - i]);
      end
      repeat ($urandom_range(5)) send(1'($urandom));

      // disable on a cycle without a bit
      idle();
      if (hit_seen) disables++;
      sync_enable = 1'b0;
      repeat ($urandom_range(3, 1)) idle();
      repeat ($urandom_range(40)) send(1'($urandom));
    end
    repeat (40) send(1'($urandom));

    if (disables < EPISODES / 2) begin
      $display("frame_window_tb: only %0d disables after a sync hit", disables);
      errors++;
    end
    $display("frame_window_tb: %0d sync hits, %0d disables after a hit", hits, disables);
    $display("frame_window_tb: %0d cycles compared, %0d errors", compared, errors);
    if (errors == 0) begin
      $display("PASS frame_window_tb");
    end else begin
      $display("FAIL frame_window_tb");
    end
    $finish;
  end

endmodule
