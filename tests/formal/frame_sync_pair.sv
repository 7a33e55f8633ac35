// Survivor memory driving the frame sync and its mutated copy.
module frame_sync_pair #(
  parameter bit SCAN = 1'b0,
  parameter int SURVIVOR_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [9:0]  decision,
  input  logic        decision_valid,
  input  logic        sync_enable,
  output logic        nrz_bit,
  output logic        nrz_valid,
  output logic [41:0] original,
  output logic [41:0] mutant
);

  prml_survivor #(
    .DEPTH (SURVIVOR_DEPTH)
  ) u_survivor (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (SCAN),
    .decision       (decision),
    .decision_valid (decision_valid),
    .nrz_bit        (nrz_bit),
    .nrz_valid      (nrz_valid)
  );

  prml_frame_sync u_original (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (SCAN),
    .nrz_bit         (nrz_bit),
    .nrz_valid       (nrz_valid),
    .sync_enable     (sync_enable),
    .frame_bit       (original[0]),
    .frame_valid     (original[1]),
    .frame_first     (original[2]),
    .frame_id        (original[5:3]),
    .frame_abort     (original[6]),
    .frame_lock      (original[7]),
    .sync_hit        (original[8]),
    .sync_lost       (original[9]),
    .flywheel_count  (original[25:10]),
    .lock_lost_count (original[41:26])
  );

  prml_frame_sync_mutant u_mutant (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (SCAN),
    .nrz_bit         (nrz_bit),
    .nrz_valid       (nrz_valid),
    .sync_enable     (sync_enable),
    .frame_bit       (mutant[0]),
    .frame_valid     (mutant[1]),
    .frame_first     (mutant[2]),
    .frame_id        (mutant[5:3]),
    .frame_abort     (mutant[6]),
    .frame_lock      (mutant[7]),
    .sync_hit        (mutant[8]),
    .sync_lost       (mutant[9]),
    .flywheel_count  (mutant[25:10]),
    .lock_lost_count (mutant[41:26])
  );

endmodule
