// Equivalence of the stream output with dropping cleared by a frame abort.
module stream_out_equiv #(
  parameter bit FREE_FRAMES = 1'b0
) (
  input logic       nrz_bit_in,
  input logic       nrz_valid_in,
  input logic       sync_enable_in,
  input logic       ready_in,
  input logic       fabric_in_reset_in,
  input logic       rst_in,
  input logic [6:0] frame_in
);

  // CLOCK AND INPUTS
  // The inputs change only while clk is high, so that every rising edge sees them stable.
  logic       clk = 1'b0;
  logic       nrz_bit;
  logic       nrz_valid;
  logic       sync_enable;
  logic       ready;
  logic       fabric_in_reset;
  logic       rst;
  logic [6:0] frame_free;
  logic [3:0] age = 4'd0;

  always @($global_clock) begin
    clk <= !clk;
    if (clk) begin
      nrz_bit <= nrz_bit_in;
      nrz_valid <= nrz_valid_in;
      sync_enable <= sync_enable_in;
      ready <= ready_in;
      fabric_in_reset <= fabric_in_reset_in;
      rst <= rst_in;
      frame_free <= frame_in;
    end
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
  end

  // both resets together, as at power-up
  always @* begin
    if (age < 4'd8) begin
      assume (rst_in && fabric_in_reset_in);
    end
  end

  // PAIR
  // The state registers of both stream outputs and the frame sync's lock are ports of the
  // flattened pair. The stream state below leaves out dropping.
  logic [6:0]   frame;
  logic [74:0]  original;
  logic [74:0]  mutant;
  logic         locked;
  logic         aligned;
  logic [214:0] original_state;
  logic [214:0] mutant_state;
  logic         original_dropping;
  logic         mutant_dropping;

  stream_out_pair u_pair (
    .clk                        (clk),
    .rst                        (rst),
    .nrz_bit                    (nrz_bit),
    .nrz_valid                  (nrz_valid),
    .sync_enable                (sync_enable),
    .ready                      (ready),
    .fabric_in_reset            (fabric_in_reset),
    .frame_in                   (frame_free),
    .frame                      (frame),
    .original                   (original),
    .mutant                     (mutant),
    .\u_frame_sync.locked       (locked),
    .\u_frame_sync.aligned      (aligned),
    .\u_original.entry[3]       (original_state[214:174]),
    .\u_original.entry[2]       (original_state[173:133]),
    .\u_original.entry[1]       (original_state[132:92]),
    .\u_original.entry[0]       (original_state[91:51]),
    .\u_original.occupied       (original_state[50:47]),
    .\u_original.close_pending  (original_state[46]),
    .\u_original.id             (original_state[45:43]),
    .\u_original.written        (original_state[42]),
    .\u_original.partial        (original_state[41:11]),
    .\u_original.beat_index     (original_state[10:5]),
    .\u_original.bit_index      (original_state[4:0]),
    .\u_original.dropping       (original_dropping),
    .\u_mutant.entry[3]         (mutant_state[214:174]),
    .\u_mutant.entry[2]         (mutant_state[173:133]),
    .\u_mutant.entry[1]         (mutant_state[132:92]),
    .\u_mutant.entry[0]         (mutant_state[91:51]),
    .\u_mutant.occupied         (mutant_state[50:47]),
    .\u_mutant.close_pending    (mutant_state[46]),
    .\u_mutant.id               (mutant_state[45:43]),
    .\u_mutant.written          (mutant_state[42]),
    .\u_mutant.partial          (mutant_state[41:11]),
    .\u_mutant.beat_index       (mutant_state[10:5]),
    .\u_mutant.bit_index        (mutant_state[4:0]),
    .\u_mutant.dropping         (mutant_dropping)
  );

  // PROPERTIES
  // While the two dropping flags differ, nothing is written for the frame and the next valid
  // frame bit is the first of a frame, which clears dropping in both.
  always @* begin
    if (age == 4'd15) begin
      assert (original == mutant);
      if (!FREE_FRAMES) begin
        assert (original_state == mutant_state);
        assert (!locked || aligned);
        if (original_dropping != mutant_dropping) begin
          assert (!original_state[42]);
          assert (!frame[1] || frame[2]);
          assert (!locked || (frame[1] && frame[2]));
        end
      end
    end
  end

endmodule
