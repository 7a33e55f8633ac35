// Equivalence of the LMS labels with y_hold reset to 32.
module lms_label_equiv (
  input logic signed [6:0] y_in,
  input logic              y_valid_in,
  input logic              advance_in,
  input logic [8:0]        path_in,
  input logic              path_valid_in,
  input logic              rst_in
);

  // CLOCK AND INPUTS
  // The inputs change only while clk is high, so that every rising edge sees them stable.
  logic              clk = 1'b0;
  logic signed [6:0] y;
  logic              y_valid;
  logic              advance_free;
  logic [8:0]        path;
  logic              path_valid;
  logic              rst;
  logic [3:0]        age = 4'd0;

  always @($global_clock) begin
    clk <= !clk;
    if (clk) begin
      y <= y_in;
      y_valid <= y_valid_in;
      advance_free <= advance_in;
      path <= path_in;
      path_valid <= path_valid_in;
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
  logic              decision_valid;
  logic              advance;
  logic [2:0]        original;
  logic [2:0]        mutant;
  logic [6:0]        original_hold;
  logic [6:0]        mutant_hold;
  logic [62:0]       original_line;
  logic [62:0]       mutant_line;

  lms_label_pair u_pair (
    .clk                   (clk),
    .rst                   (rst),
    .y                     (y),
    .y_valid               (y_valid),
    .advance_in            (advance_free),
    .path                  (path),
    .path_valid            (path_valid),
    .decision_valid        (decision_valid),
    .advance               (advance),
    .original              (original),
    .mutant                (mutant),
    .\u_original.y_hold    (original_hold),
    .\u_original.y_line    (original_line),
    .\u_mutant.y_hold      (mutant_hold),
    .\u_mutant.y_line      (mutant_line)
  );

  // PROPERTIES
  // The delay lines stay equal because the two y_hold differ only until the first slicer output,
  // and every advance follows a slicer output by one cycle.
  always @* begin
    if (age == 4'd15) begin
      assert (original == mutant);
      assert (original_line == mutant_line);
      assert (original_hold == mutant_hold || !advance);
    end
  end

endmodule
