// Frame sync driving the stream output and its mutated copy.
module stream_out_pair #(
  parameter bit FREE_FRAMES = 1'b0     // frame signals from frame_in instead of the frame sync
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        nrz_bit,
  input  logic        nrz_valid,
  input  logic        sync_enable,
  input  logic        ready,
  input  logic        fabric_in_reset,
  input  logic [6:0]  frame_in,
  output logic [6:0]  frame,           // {abort, id, first, valid, bit}
  output logic [74:0] original,
  output logic [74:0] mutant
);

  logic [6:0] frame_sync_out;

  prml_frame_sync u_frame_sync (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (1'b0),
    .nrz_bit         (nrz_bit),
    .nrz_valid       (nrz_valid),
    .sync_enable     (sync_enable),
    .frame_bit       (frame_sync_out[0]),
    .frame_valid     (frame_sync_out[1]),
    .frame_first     (frame_sync_out[2]),
    .frame_id        (frame_sync_out[5:3]),
    .frame_abort     (frame_sync_out[6]),
    .frame_lock      (),
    .sync_hit        (),
    .sync_lost       (),
    .flywheel_count  (),
    .lock_lost_count ()
  );

  assign frame = FREE_FRAMES ? frame_in : frame_sync_out;

  prml_stream_out u_original (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (1'b0),
    .fabric_in_reset   (fabric_in_reset),
    .frame_bit         (frame[0]),
    .frame_valid       (frame[1]),
    .frame_first       (frame[2]),
    .frame_id          (frame[5:3]),
    .frame_abort       (frame[6]),
    .m_axis_tdata      (original[31:0]),
    .m_axis_tkeep      (original[35:32]),
    .m_axis_tuser      (original[39:36]),
    .m_axis_tlast      (original[40]),
    .m_axis_tvalid     (original[41]),
    .m_axis_tready     (ready),
    .overflow          (original[42]),
    .frames_sent_count (original[58:43]),
    .frames_cut_count  (original[74:59])
  );

  prml_stream_out_mutant u_mutant (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (1'b0),
    .fabric_in_reset   (fabric_in_reset),
    .frame_bit         (frame[0]),
    .frame_valid       (frame[1]),
    .frame_first       (frame[2]),
    .frame_id          (frame[5:3]),
    .frame_abort       (frame[6]),
    .m_axis_tdata      (mutant[31:0]),
    .m_axis_tkeep      (mutant[35:32]),
    .m_axis_tuser      (mutant[39:36]),
    .m_axis_tlast      (mutant[40]),
    .m_axis_tvalid     (mutant[41]),
    .m_axis_tready     (ready),
    .overflow          (mutant[42]),
    .frames_sent_count (mutant[58:43]),
    .frames_cut_count  (mutant[74:59])
  );

endmodule
