// Equivalence of the frame sync with nrz_last loaded on every opened edge of its state clock.
module frame_sync_equiv (
  input logic [9:0] decision_in,
  input logic       decision_valid_in,
  input logic       sync_enable_in,
  input logic       rst_in
);

  // CLOCK AND INPUTS
  // The inputs change only while clk is high, so that every rising edge sees them stable.
  logic       clk = 1'b0;
  logic [9:0] decision;
  logic       decision_valid;
  logic       sync_enable;
  logic       rst;
  logic [3:0] age = 4'd0;

  always @($global_clock) begin
    clk <= !clk;
    if (clk) begin
      decision <= decision_in;
      decision_valid <= decision_valid_in;
      sync_enable <= sync_enable_in;
      rst <= rst_in;
    end
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
  end

  always @* begin
    if (age < 4'd8) begin
      assume (rst_in);
    end
  end

  // PAIR
  // The state registers of both frame syncs are ports of the flattened pair.
  logic        nrz_bit;
  logic        nrz_valid;
  logic [41:0] original;
  logic [41:0] mutant;
  logic [46:0] original_state;
  logic [46:0] mutant_state;

  frame_sync_pair u_pair (
    .clk                    (clk),
    .rst                    (rst),
    .decision               (decision),
    .decision_valid         (decision_valid),
    .sync_enable            (sync_enable),
    .nrz_bit                (nrz_bit),
    .nrz_valid              (nrz_valid),
    .original               (original),
    .mutant                 (mutant),
    .\u_original.nrz_last   (original_state[0]),
    .\u_original.window     (original_state[29:1]),
    .\u_original.bit_count  (original_state[40:30]),
    .\u_original.aligned    (original_state[41]),
    .\u_original.hits       (original_state[43:42]),
    .\u_original.misses     (original_state[45:44]),
    .\u_original.locked     (original_state[46]),
    .\u_mutant.nrz_last     (mutant_state[0]),
    .\u_mutant.window       (mutant_state[29:1]),
    .\u_mutant.bit_count    (mutant_state[40:30]),
    .\u_mutant.aligned      (mutant_state[41]),
    .\u_mutant.hits         (mutant_state[43:42]),
    .\u_mutant.misses       (mutant_state[45:44]),
    .\u_mutant.locked       (mutant_state[46])
  );

  // PROPERTIES
  // Outputs and state stay equal because nrz_last already holds nrz_bit whenever nrz_valid is low.
  always @* begin
    if (age == 4'd15) begin
      assert (original == mutant);
      assert (original_state == mutant_state);
      assert (nrz_valid || original_state[0] == nrz_bit);
    end
  end

endmodule
