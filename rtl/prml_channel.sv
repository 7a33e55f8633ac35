// PRML read channel: ADC samples in, detected frames out on AXI4-Stream.
module prml_channel #(
  parameter int EQ_TAPS = 11
) (
  // CORE CLOCK AND ADC
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [7:0]  adc_data,
  // STREAM
  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tkeep,
  output logic [3:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  // STATUS
  output logic        sts_frame_lock,
  output logic        sts_timing_lock,
  output logic        sts_sync_hit,
  output logic        sts_overflow,
  // AHB-LITE
  input  logic        clk_fabric,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Reset values of FRONT_END (bit 15 left out), LOOP_GAINS, NCO_RECIP and
  // NCO_FREQ, shared by the fabric registers and the core's copy.
  // LMS labels from the survivor of state 0000 at this depth in strobes (design review DR-17)
  localparam int LABEL_DEPTH = 8;

  localparam logic [87:0] CONFIG_RESET = {4'd5, 4'd6, 7'd28, 4'd4, 4'd10,
                                          4'd2, 4'd12, 4'd5, 4'd8, 4'd3,
                                          5'd31, 16'd9162,
                                          24'hE4E4E5};

  // CORE RESET
  logic rst;

  prml_reset_sync u_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_out     (rst)
  );

  // CONTROL
  logic        fabric_in_reset_core;
  logic [23:0] nco_freq;
  logic [15:0] nco_recip;
  logic [4:0]  nco_recip_shift;
  logic [3:0]  kp_acquire;
  logic [3:0]  ki_acquire;
  logic [3:0]  kp_track;
  logic [3:0]  ki_track;
  logic [3:0]  kf;
  logic [3:0]  dc_shift;
  logic [3:0]  asym_shift;
  logic [6:0]  agc_target;
  logic [3:0]  agc_shift;
  logic [3:0]  lms_shift;
  logic [1:0]  mode;
  logic        lms_enable;
  logic        sync_enable;
  logic        loop_enable;
  logic        frame_lock;
  logic        timing_lock;
  logic        fd_settled;
  logic        sync_hit;
  logic        sync_lost;
  logic        overflow;
  logic [110:0] snapshot_word_core;

  prml_control #(
    .CONFIG_RESET (CONFIG_RESET)
  ) u_control (
    .clk_core             (clk_core),
    .rst                  (rst),
    .test_enable          (scan_en),
    .clk_fabric           (clk_fabric),
    .hresetn              (hresetn),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hrdata               (hrdata),
    .hreadyout            (hreadyout),
    .irq                  (irq),
    .fabric_in_reset_core (fabric_in_reset_core),
    .nco_freq             (nco_freq),
    .nco_recip            (nco_recip),
    .nco_recip_shift      (nco_recip_shift),
    .kp_acquire           (kp_acquire),
    .ki_acquire           (ki_acquire),
    .kp_track             (kp_track),
    .ki_track             (ki_track),
    .kf                   (kf),
    .dc_shift             (dc_shift),
    .asym_shift           (asym_shift),
    .agc_target           (agc_target),
    .agc_shift            (agc_shift),
    .lms_shift            (lms_shift),
    .mode                 (mode),
    .lms_enable           (lms_enable),
    .sync_enable          (sync_enable),
    .loop_enable          (loop_enable),
    .frame_lock           (frame_lock),
    .timing_lock          (timing_lock),
    .fd_settled           (fd_settled),
    .sync_hit             (sync_hit),
    .sync_lost            (sync_lost),
    .overflow             (overflow),
    .snapshot_word_core   (snapshot_word_core),
    .sts_frame_lock       (sts_frame_lock),
    .sts_timing_lock      (sts_timing_lock),
    .sts_sync_hit         (sts_sync_hit),
    .sts_overflow         (sts_overflow)
  );

  assign hresp = 1'b0;

  // DATAPATH
  logic signed [7:0]       adc_sample;
  logic signed [7:0]       dc_sample;
  logic signed [15:0]      dc_estimate;
  logic signed [7:0]       agc_sample;
  logic        [11:0]      agc_gain;
  logic                    nco_strobe;
  logic        [5:0]       nco_fraction;
  logic        [11:0]      nco_fraction_digits;
  logic        [23:0]      nco_phase;
  logic signed [7:0]       interp_sample;
  logic                    interp_valid;
  logic signed [6:0]       eq_y;
  logic                    eq_y_valid;
  logic signed [6:0]       decision_y;
  logic signed [6:0]       decision_level;
  logic                    decision_nrz;
  logic                    decision_valid;
  logic signed [6:0]       raw_y;
  logic signed [11:0]      phase_error;
  logic                    phase_valid;
  logic signed [11:0]      run_error;
  logic                    run_update;
  logic        [10:0]      longest_run;
  logic signed [23:0]      loop_proportional;
  logic signed [23:0]      loop_integrator;
  logic        [15:0][5:0] branch_metric;
  logic                    metric_valid;
  logic        [9:0]       acs_decision;
  logic                    acs_decision_valid;
  logic                    nrz_bit;
  logic                    nrz_valid;
  logic        [31:0]      zero_path;
  logic                    label_valid;
  logic                    label_update;
  logic                    label_negative;
  logic                    frame_bit;
  logic                    frame_valid;
  logic                    frame_first;
  logic        [2:0]       frame_id;
  logic                    frame_abort;
  logic        [15:0]      flywheel_count;
  logic        [15:0]      lock_lost_count;
  logic        [15:0]      frames_sent_count;
  logic        [15:0]      frames_cut_count;

  prml_adc_in u_adc_in (
    .clk      (clk_core),
    .rst      (rst),
    .adc_data (adc_data),
    .sample   (adc_sample)
  );

  prml_dc_remove u_dc_remove (
    .clk         (clk_core),
    .rst         (rst),
    .test_enable (scan_en),
    .sample_in   (adc_sample),
    .dc_shift    (dc_shift),
    .asym_shift  (asym_shift),
    .loop_enable (loop_enable),
    .sample_out  (dc_sample),
    .dc_estimate (dc_estimate)
  );

  prml_agc u_agc (
    .clk         (clk_core),
    .rst         (rst),
    .test_enable (scan_en),
    .sample_in   (dc_sample),
    .target      (agc_target),
    .gain_shift  (agc_shift),
    .loop_enable (loop_enable),
    .sample_out  (agc_sample),
    .gain        (agc_gain)
  );

  prml_nco u_nco (
    .clk         (clk_core),
    .rst         (rst),
    .freq_word   (nco_freq),
    .integrator  (loop_integrator),
    .proportional(loop_proportional),
    .recip       (nco_recip),
    .recip_shift (nco_recip_shift),
    .strobe      (nco_strobe),
    .fraction    (nco_fraction),
    .fraction_digits (nco_fraction_digits),
    .phase       (nco_phase)
  );

  prml_interp u_interp (
    .clk         (clk_core),
    .rst         (rst),
    .sample_in   (agc_sample),
    .strobe_in   (nco_strobe),
    .fraction_in (nco_fraction),
    .fraction_digits (nco_fraction_digits),
    .sample_out  (interp_sample),
    .valid_out   (interp_valid)
  );

  prml_eq #(
    .EQ_TAPS     (EQ_TAPS),
    .LABEL_DEPTH (LABEL_DEPTH)
  ) u_eq (
    .clk            (clk_core),
    .rst            (rst),
    .test_enable    (scan_en),
    .sample_in      (interp_sample),
    .valid_in       (interp_valid),
    .lms_enable     (lms_enable),
    .restore        (mode == 2'd1),
    .lms_shift      (lms_shift),
    .label_valid    (label_valid),
    .label_update   (label_update),
    .label_negative (label_negative),
    .y              (eq_y),
    .y_valid        (eq_y_valid),
    .decision_y     (decision_y),
    .decision_level (decision_level),
    .decision_nrz   (decision_nrz),
    .decision_valid (decision_valid),
    .raw_y          (raw_y)
  );

  prml_phase_det u_phase_det (
    .clk         (clk_core),
    .rst         (rst),
    .test_enable (scan_en),
    .y           (eq_y),
    .valid       (eq_y_valid),
    .phase_error (phase_error),
    .error_valid (phase_valid)
  );

  prml_freq_det u_freq_det (
    .clk         (clk_core),
    .rst         (rst),
    .test_enable (scan_en),
    .mode        (mode),
    .y           (raw_y),
    .valid       (decision_valid),
    .run_error   (run_error),
    .update      (run_update),
    .longest     (longest_run),
    .settled     (fd_settled)
  );

  prml_loop_filter u_loop_filter (
    .clk              (clk_core),
    .rst              (rst),
    .test_enable      (scan_en),
    .mode             (mode),
    .kp_acquire       (kp_acquire),
    .ki_acquire       (ki_acquire),
    .kp_track         (kp_track),
    .ki_track         (ki_track),
    .kf               (kf),
    .phase_error      (phase_error),
    .phase_valid      (phase_valid),
    .frequency_error  (run_error),
    .frequency_update (run_update),
    .proportional     (loop_proportional),
    .integrator       (loop_integrator),
    .timing_lock      (timing_lock)
  );

  prml_bmu u_bmu (
    .clk           (clk_core),
    .rst           (rst),
    .y             (eq_y),
    .y_valid       (eq_y_valid),
    .branch_metric (branch_metric),
    .metric_valid  (metric_valid)
  );

  prml_acs u_acs (
    .clk            (clk_core),
    .rst            (rst),
    .test_enable    (scan_en),
    .branch_metric  (branch_metric),
    .metric_valid   (metric_valid),
    .decision       (acs_decision),
    .decision_valid (acs_decision_valid)
  );

  prml_survivor u_survivor (
    .clk            (clk_core),
    .rst            (rst),
    .test_enable    (scan_en),
    .decision       (acs_decision),
    .decision_valid (acs_decision_valid),
    .nrz_bit        (nrz_bit),
    .nrz_valid      (nrz_valid),
    .zero_path      (zero_path)
  );

  prml_lms_label #(
    .DEPTH (LABEL_DEPTH)
  ) u_lms_label (
    .clk            (clk_core),
    .rst            (rst),
    .test_enable    (scan_en),
    .y_in           (decision_y),
    .y_valid        (decision_valid),
    .advance        (acs_decision_valid),
    .path           (zero_path[LABEL_DEPTH:0]),
    .path_valid     (nrz_valid),
    .label_valid    (label_valid),
    .label_update   (label_update),
    .label_negative (label_negative)
  );

  prml_frame_sync u_frame_sync (
    .clk             (clk_core),
    .rst             (rst),
    .test_enable     (scan_en),
    .nrz_bit         (nrz_bit),
    .nrz_valid       (nrz_valid),
    .sync_enable     (sync_enable),
    .frame_bit       (frame_bit),
    .frame_valid     (frame_valid),
    .frame_first     (frame_first),
    .frame_id        (frame_id),
    .frame_abort     (frame_abort),
    .frame_lock      (frame_lock),
    .sync_hit        (sync_hit),
    .sync_lost       (sync_lost),
    .flywheel_count  (flywheel_count),
    .lock_lost_count (lock_lost_count)
  );

  prml_stream_out u_stream_out (
    .clk               (clk_core),
    .rst               (rst),
    .test_enable       (scan_en),
    .fabric_in_reset   (fabric_in_reset_core),
    .frame_bit         (frame_bit),
    .frame_valid       (frame_valid),
    .frame_first       (frame_first),
    .frame_id          (frame_id),
    .frame_abort       (frame_abort),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tkeep      (m_axis_tkeep),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .overflow          (overflow),
    .frames_sent_count (frames_sent_count),
    .frames_cut_count  (frames_cut_count)
  );

  // SNAPSHOT WORD
  assign snapshot_word_core = {longest_run, agc_gain, loop_integrator, lock_lost_count, flywheel_count,
                               frames_cut_count, frames_sent_count};

  // SCAN
  // The chains are stitched after placement and drive these ports then.
  assign scan_out = 8'h00;

endmodule
