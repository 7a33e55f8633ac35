// Register-exchange survivor memory of the Viterbi detector.
module prml_survivor #(
  parameter int DEPTH = 32
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       test_enable,
  input  logic [9:0] decision,
  input  logic       decision_valid,
  output logic       nrz_bit,
  output logic       nrz_valid,
  output logic [DEPTH-1:0] zero_path  // survivor of state 0000, for the LMS labels
);

  // TRELLIS
  // Same state numbering as the add-compare-select.
  localparam logic [39:0] LOW_STATE  = {4'd4, 4'd4, 4'd3, 4'd7, 4'd7, 4'd2, 4'd2, 4'd1, 4'd0, 4'd0};
  localparam logic [39:0] HIGH_STATE = {4'd9, 4'd9, 4'd8, 4'd7, 4'd7, 4'd2, 4'd2, 4'd6, 4'd5, 4'd5};

  logic [DEPTH-1:0] survivor [10];  // newest decision in bit 0
  logic             survivor_clock;

  prml_clock_gate u_gate (
    .clk        (clk),
    .enable     (decision_valid | rst),
    .test_enable(test_enable),
    .gated_clk  (survivor_clock)
  );

  // EXCHANGE
  // Each row takes its chosen predecessor's row and appends the decision, which is
  // the NRZ bit four samples older than the state's newest bit.
  for (genvar s = 0; s < 10; s++) begin : row
    always_ff @(posedge survivor_clock) begin
      if (rst) begin
        survivor[s] <= '0;
      end else if (decision[s]) begin
        survivor[s] <= {survivor[HIGH_STATE[4*s+:4]][DEPTH-2:0], 1'b1};
      end else begin
        survivor[s] <= {survivor[LOW_STATE[4*s+:4]][DEPTH-2:0], 1'b0};
      end
    end
  end

  // OUTPUT
  assign nrz_bit   = survivor[0][DEPTH-1];
  assign zero_path = survivor[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      nrz_valid <= 1'b0;
    end else begin
      nrz_valid <= decision_valid;
    end
  end

endmodule
