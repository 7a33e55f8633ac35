// Valid chain of the detector driving the LMS labels and their mutated copy.
module lms_label_pair #(
  parameter bit SCAN = 1'b0,
  parameter bit FREE_ADVANCE = 1'b0     // advance from advance_in instead of the add-compare-select
) (
  input  logic              clk,
  input  logic              rst,
  input  logic signed [6:0] y,
  input  logic              y_valid,
  input  logic              advance_in,
  input  logic [8:0]        path,
  input  logic              path_valid,
  output logic              decision_valid,
  output logic              advance,
  output logic [2:0]        original,
  output logic [2:0]        mutant
);

  // DETECTOR VALID CHAIN
  // The slicer and the branch metrics take the equalizer output and its valid, as in the equalizer.
  logic signed [6:0]     decision_y;
  logic [15:0][5:0]      branch_metric;
  logic                  metric_valid;
  logic                  acs_decision_valid;

  prml_slicer u_slicer (
    .clk       (clk),
    .rst       (rst),
    .y_in      (y),
    .valid_in  (y_valid),
    .y_out     (decision_y),
    .level     (),
    .nrz       (),
    .valid_out (decision_valid)
  );

  prml_bmu u_bmu (
    .clk           (clk),
    .rst           (rst),
    .y             (y),
    .y_valid       (y_valid),
    .branch_metric (branch_metric),
    .metric_valid  (metric_valid)
  );

  prml_acs u_acs (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (SCAN),
    .branch_metric  (branch_metric),
    .metric_valid   (metric_valid),
    .decision       (),
    .decision_valid (acs_decision_valid)
  );

  assign advance = FREE_ADVANCE ? advance_in : acs_decision_valid;

  // LABELS
  prml_lms_label #(
    .DEPTH (8)
  ) u_original (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (SCAN),
    .y_in           (decision_y),
    .y_valid        (decision_valid),
    .advance        (advance),
    .path           (path),
    .path_valid     (path_valid),
    .label_valid    (original[0]),
    .label_update   (original[1]),
    .label_negative (original[2])
  );

  prml_lms_label_mutant #(
    .DEPTH (8)
  ) u_mutant (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (SCAN),
    .y_in           (decision_y),
    .y_valid        (decision_valid),
    .advance        (advance),
    .path           (path),
    .path_valid     (path_valid),
    .label_valid    (mutant[0]),
    .label_update   (mutant[1]),
    .label_negative (mutant[2])
  );

endmodule
