stage-budget-1: timing loop rebalanced to the IHP stage budget
==============================================================

Sign-off of the IHP level (run signoff-3, commit a2760f7) missed setup at the slow corner by 1.271 ns on
81 endpoints. At placement the loop stages had no room left, and the last interpolator stage missed by
about 1.1 ns. The cause was logic per stage, not wire: the worst path, from a Booth digit register of
``h2`` to ``interp_sample``, had 31 cells, 9 of them buffers, and 12 ps of wire. The RTL closes on ASAP7,
where a path of the same depth carries about one buffer.

Cause and fix
-------------

We first derived a stage budget for both kits (plan, Stage budget). IHP holds about 17 logic levels plus
the two or three buffers that repair puts on a loop path, and every stage was cut to that. The loop had
no free cycle, so one was taken from the slicer register: the phase detector now slices the equalizer
output itself, in the cycle in which the slicer takes it, and the cycle went to a fifth interpolator
stage. The product of ``h2`` and the scale leaves stage 4 in carry-save form, and stage 5 rounds and
saturates. The loop stays at 18 cycles, and the arithmetic is unchanged, so the reference model and the
expected frames are untouched.

The stages left near zero were then worked in four more steps, each placed on both kits:

- Booth digits formed a stage early where the operand is ready: the fraction in the NCO's last stage,
  the line data in the equalizer as it shifts.
- Sums that synthesis had turned into near-ripple chains (12 bits took 2.3 ns in the phase detector)
  broken into carry-select blocks of at most 8 bits, with the 8-bit saturation of the DC and AGC outputs
  read from the top block alone.
- The equalizer products left in carry-save form at the 22-bit sum width, so the sum stage, which had
  more than 1 ns left, compresses 23 rows.
- The branch filters summed one cycle ahead for the three older samples, and the AGC gain step
  computed without its two serial adds.

Steps 3 and 4 also added copies of the DC output, the AGC output and ``h2``, declared next to their
originals with a keep attribute, to split their fanouts. A trial copy of the equalizer output for the
phase detector added no flip-flop, and the netlists showed why: synthesis had merged every such copy
with its original, so none of them ever split a fanout. They were removed in step 6, which leaves the
logic of step 5.

Each step kept every timing loop unit equal to the model (11 and 15 taps). The phase detector was
compared with the reference formula for every pair of outputs in both forms, and the AGC output with
``sat8(rha(sample * gain, 8))`` for every sample and gain.

Results
-------

Placement with setup repair, 4 threads per kit, RTL of each commit. WNS and TNS are the flow's own
figures at the end of ``4_place``. The row before is the RTL of the freeze: IHP from the placement of
run signoff-3 (flow a2760f7), ASAP7 from asap7-place-11 (flow b1d629e), the last ASAP7 placement recorded
on that RTL.

================  ========  ===========  ===========  ==========  ==========  ======
run               commit    IHP WNS      IHP TNS      IHP cells   ASAP7 WNS   ASAP7
                                                                              hold
================  ========  ===========  ===========  ==========  ==========  ======
before            e2dc808   -1.07 ns     n/a          36,325      +10 ps      +11 ps
step 1            af9b457   -0.12 ns     -0.44 ns     35,434      +19 ps      +12 ps
step 2            8daa0fe   -0.06 ns     -0.33 ns     36,346      +37 ps      +10 ps
step 3            6392130   -0.04 ns     -0.06 ns     36,337      +16 ps      +11 ps
step 4            7b55886   -0.05 ns     -0.05 ns     36,232      +24 ps      +11 ps
step 5            94e2f11   +0.02 ns     0.00 ns      36,716      +21 ps      +12 ps
trial             94e2f11+  -0.09 ns     -0.10 ns     35,779      +42 ps      +10 ps
step 6            531d783   -0.07 ns     -0.08 ns     36,321      +44 ps      +11 ps
================  ========  ===========  ===========  ==========  ==========  ======

The trial added a copy of the equalizer output for the phase detector, not committed. Steps 5 and 6
and the trial have the same logic and the same 3,379 flip-flops (the copies merged), so their spread of
+0.02, -0.09 and -0.07 ns comes from the flow, whose synthesis and placement differ from run to run
with the names. In the trial the worst register was ``flywheel_count`` (-0.09 ns, outside the loop),
and in step 6 it is the NCO wrap (-0.069 ns), the only loop register below -0.01 ns in the flow's
report. IHP hold at the fast corner stayed at +0.07 ns in every run.

The design area on IHP grew from 504,082 um^2 after step 1 to 531,287 um^2 after step 6 (both 54% of
the core by the flow's count), mostly in flip-flops for the carry-save products and the line and
fraction digits: 3,196 after step 2 and 3,379 after step 5.

The flow's path report of step 5 lists its worst groups between +0.015 ns (``phase_error``) and
+0.085 ns (``eq_y``)::

    phase_error_reg                                          6     0.015     18  eq_y[1]_reg/Q
    u_interp.h1_stage2_reg                                   6     0.056     18  u_interp.c3_stage1[9]_reg/Q
    agc_sample_reg                                           8     0.065     21  dc_sample[3]_reg/Q
    nco_phase_reg                                           20     0.067     19  nco_freq[4]_reg/Q

The stage tables below come from the stage table script, which estimates wires on its own and reads
about 0.1 ns below the flow (-1.169 ns against -1.07 ns before, -0.100 ns against +0.015 ns in step 5,
-0.157 ns against -0.069 ns in step 6). In step 6 the worst path, the NCO wrap, has 22 cells, 4 of them
buffers, and the worst interpolator path 24 and 6, against 31 and 9 before.

Before, signoff-3 placement (a2760f7)::

    register                                             bits slack_ns cells bufs wire_ns  start
    interp_sample_reg                                       6   -1.169    31    9   0.012  u_interp.gen_select[5].digit_high[0]_reg
    u_eq.gen_tap.gen_own.tap.gen_booth.negative_reg         1   -1.089    30   10   0.012  u_interp.gen_select[5].digit_high[0]_reg
    u_eq.gen_tap.gen_own.tap.gen_booth.one_reg              1   -1.052    30    9   0.013  u_interp.gen_select[5].digit_high[0]_reg
    agc_sample_reg                                          8   -0.266    28    5   0.016  u_agc.gen_booth[0].one_reg
    u_nco.gen_booth.one_reg                                 2   -0.229    27    4   0.009  loop_integrator[1]_reg
    dc_sample_reg                                           6   -0.222    24    3   0.006  u_dc_remove.square_stage2[8]_reg
    u_agc.gen_booth.negative_reg                            1   -0.209    24    3   0.006  u_dc_remove.square_stage2[8]_reg
    u_agc.gen_booth.one_reg                                 1   -0.202    24    2   0.006  u_dc_remove.square_stage2[8]_reg
    nco_phase_reg                                          21   -0.183    27    4   0.009  loop_integrator[1]_reg
    u_interp.h1_stage2_reg                                  8   -0.171    25    2   0.028  nco_fraction[1]_reg
    u_agc.gain_step_reg                                    17   -0.152    27    4   0.004  agc_sample[1]_reg
    loop_integrator_reg                                    24   -0.135    28    5   0.010  loop_integrator[1]_reg
    u_eq.product_reg                                        7   -0.131    25    3   0.016  u_eq.line[83]_reg
    u_nco.wrap_reg                                          1   -0.079    26    3   0.011  loop_integrator[1]_reg
    u_eq.gen_tap.gen_own.tap.product_reg                   63   -0.071    26    6   0.013  u_eq.coefficient[44]_reg
    u_dc_remove.peak_neg_reg                               16   -0.067    22    2   0.005  u_dc_remove.peak_neg[1]_reg
    u_interp.gen_select.digit_high_reg                     13   -0.065    24    3   0.010  u_interp.fraction_stage2[1]_reg
    eq_y_reg                                                7   -0.062    23    1   0.014  u_eq.sum_b[8]_reg
    u_agc.gain_accumulator_reg                              8   -0.055    26    4   0.008  u_agc.gain_accumulator[1]_reg
    u_dc_remove.peak_pos_reg                               16   -0.040    25    2   0.001  u_dc_remove.peak_pos[1]_reg
    u_freq_det.stage_remainder_reg                         21   -0.036    24    1   0.006  u_freq_det.stage_divisor[0][1]_reg
    phase_error_reg                                         4   -0.035    26    5   0.007  decision_level[2]_reg
    agc_gain_reg                                           12   -0.033    26    4   0.004  u_agc.gain_accumulator[1]_reg
    u_freq_det.pair_length_reg                             10   -0.031    26    3   0.006  u_freq_det.divided_quotient[1]_reg
    u_eq.gen_tap.gen_own.tap.accumulator_reg               59   -0.023    23    1   0.024  u_eq.gen_tap[1].gen_own.tap.gradient_magnitude[2]_reg
    run_error_reg                                           8   -0.016    24    2   0.005  u_freq_det.window_longest[0]_reg
    flywheel_count_reg                                      6   -0.010    24    2   0.174  nrz_bit_reg
    u_interp.c2_stage1_reg                                  3   -0.009    24    1   0.002  u_interp.p2[1]_reg
    u_eq.coefficient_reg                                   98   -0.003    23    1   0.022  u_eq.gen_tap[1].gen_own.tap.gradient_magnitude[2]_reg
    u_interp.c1_stage1_reg                                  3    0.002    25    4   0.011  agc_sample[1]_reg
    u_interp.c3_stage1_reg                                  4    0.013    26    3   0.007  u_interp.p2[1]_reg
    lock_lost_count_reg                                     6    0.019    24    2   0.163  nrz_bit_reg
    u_dc_remove.dc_step_reg                                 7    0.026    23    1   0.010  dc_shift[2]_reg
    dc_estimate_reg                                        16    0.026    26    3   0.003  u_dc_remove.dc_step[1]_reg
    u_dc_remove.asym_accumulator_reg                       14    0.033    24    1   0.008  u_dc_remove.asym_step[0]_reg
    u_nco.gen_booth.negative_reg                            1    0.043    26    6   0.014  loop_proportional[0]_reg
    u_dc_remove.square_stage2_reg                           3    0.056    24    2   0.005  u_dc_remove.digits_stage1[0][1]_reg
    u_stream_out.entry_reg                                 68    0.058    10    6   0.007  m_axis_tready
    u_interp.h2_negative_stage3_reg                         1    0.064    23    3   0.009  u_interp.fraction_stage2[1]_reg
    u_dc_remove.asym_step_reg                               9    0.102    24    1   0.005  u_dc_remove.peak_neg[1]_reg
    nco_fraction_reg                                        6    0.113    21    0   0.028  u_nco.partial[0][3]_reg
    u_acs.path_metric_reg                                  27    0.162    25    3   0.005  branch_metric[43]_reg
    u_survivor.survivor_reg                                32    0.220    17   13   0.278  u_reset_sync.settle_stage[1]_reg
    u_nco.partial_reg                                      22    0.241    17   13   0.123  u_reset_sync.settle_stage[1]_reg
    frames_sent_count_reg                                   4    0.277    20    3   0.084  frame_first_reg
    frames_cut_count_reg                                    5    0.278    17   13   0.207  u_reset_sync.settle_stage[1]_reg
    u_freq_det.gen_divide.quotient_reg                      3    0.286    22    1   0.002  u_freq_det.stage_divisor[2][1]_reg
    u_freq_det.divided_quotient_reg                         2    0.341    15   11   0.089  u_reset_sync.settle_stage[1]_reg
    u_freq_det.newer_settled_reg                            1    0.357    23    2   0.005  u_freq_det.window_longest[0]_reg
    u_freq_det.stage_divisor_reg                            6    0.359    15   11   0.090  u_reset_sync.settle_stage[1]_reg
    u_eq.gen_tap.gen_own.tap.gradient_magnitude_reg         6    0.394    24    5   0.006  u_eq.gen_tap[9].gen_own.tap.gen_booth[0].negative_reg
    u_nco.aligned_reg                                      15    0.429    17   13   0.120  u_reset_sync.settle_stage[1]_reg
    u_acs.state.compare.decision_register_reg               2    0.464    23    2   0.153  branch_metric[43]_reg
    m_axis_tkeep_reg                                        3    0.496     9    5   0.006  m_axis_tready
    m_axis_tlast_reg                                        1    0.497     9    5   0.006  m_axis_tready
    m_axis_tdata_reg                                       28    0.503     9    5   0.006  m_axis_tready
    m_axis_tuser_reg                                        2    0.521     9    5   0.007  m_axis_tready

After, step 6 placement (531d783), the final RTL::

    register                                             bits slack_ns cells bufs wire_ns  start
    u_nco.wrap_reg                                          1   -0.157    22    4   0.012  nco_freq[6]_reg
    u_interp.gen_select.digit_reg                           7   -0.084    24    6   0.005  u_interp.digits_stage2[1]_reg
    u_agc.gain_step_reg                                    17   -0.067    19    5   0.025  agc_sample[7]_reg
    dc_sample_reg                                           6   -0.065    26    7   0.013  u_dc_remove.gen_booth[2].digit_low[2]_reg
    eq_y_reg                                                7   -0.057    22    3   0.034  u_eq.sum_b[8]_reg
    u_agc.gen_booth.negative_reg                            1   -0.053    26    7   0.014  u_dc_remove.gen_booth[2].digit_low[2]_reg
    agc_sample_reg                                          8   -0.049    21    5   0.043  dc_sample[5]_reg
    u_agc.gen_booth.one_reg                                 1   -0.048    26    7   0.013  u_dc_remove.gen_booth[2].digit_low[2]_reg
    phase_error_reg                                         7   -0.043    20    1   0.005  eq_y[2]_reg
    interp_sample_reg                                       6   -0.034    18    1   0.013  u_interp.carry_stage4[18]_reg
    u_dc_remove.asym_accumulator_reg                       15   -0.009    20    1   0.008  u_dc_remove.asym_accumulator[0]_reg
    u_eq.gen_tap.gen_own.tap.gen_booth.negative_reg         2   -0.003    18    1   0.013  u_interp.carry_stage4[18]_reg
    u_freq_det.stage_remainder_reg                         23    0.008    21    2   0.009  u_freq_det.stage_remainder[0][0]_reg
    u_interp.h1_stage2_reg                                  5    0.009    22    3   0.006  nco_fraction_digits[5]_reg
    u_eq.gen_tap.gen_own.tap.accumulator_reg               32    0.013    20    1   0.016  u_eq.gen_tap[3].gen_own.tap.gradient_magnitude[0]_reg
    agc_gain_reg                                           10    0.017    20    1   0.008  u_agc.gain_accumulator[1]_reg
    u_stream_out.entry_reg                                113    0.026    17   12   0.129  u_reset_sync.settle_stage[1]_reg
    u_survivor.survivor_reg                                45    0.031    16   12   0.176  u_reset_sync.settle_stage[1]_reg
    u_dc_remove.peak_pos_reg                               14    0.039    19    0   0.009  u_dc_remove.peak_pos[9]_reg
    frames_cut_count_reg                                    7    0.049    19    4   0.029  frame_first_reg
    u_eq.coefficient_reg                                   52    0.049    20    1   0.016  u_eq.gen_tap[3].gen_own.tap.gradient_magnitude[0]_reg
    u_eq.gen_tap.gen_own.tap.gen_booth.one_reg              2    0.050    19    1   0.015  u_interp.carry_stage4[18]_reg
    nco_phase_reg                                          21    0.055    16   11   0.277  u_reset_sync.settle_stage[1]_reg
    frames_sent_count_reg                                  10    0.085    19    3   0.059  frame_first_reg
    u_interp.partial1_reg                                   4    0.088    21    3   0.082  agc_sample[1]_reg
    flywheel_count_reg                                     11    0.091    22    3   0.181  nrz_bit_reg
    u_freq_det.pair_length_reg                             10    0.098    21    2   0.005  u_freq_det.divided_quotient[1]_reg
    lock_lost_count_reg                                     7    0.100    22    3   0.173  nrz_bit_reg
    u_interp.c2_stage1_reg                                  3    0.104    22    3   0.079  agc_sample[1]_reg
    u_dc_remove.square_stage2_reg                           3    0.110    20    2   0.007  u_dc_remove.centred_stage1[0]_reg
    adc_sample_reg                                          8    0.111    16   12   0.167  u_reset_sync.settle_stage[1]_reg
    u_dc_remove.dc_step_reg                                17    0.112    21    2   0.008  dc_shift[1]_reg
    u_eq.gen_tap.gen_own.tap.product_carry_reg             21    0.120    16   11   0.255  u_reset_sync.settle_stage[1]_reg
    u_agc.gain_accumulator_reg                              8    0.125    20    1   0.013  u_agc.gain_accumulator[1]_reg
    u_dc_remove.peak_neg_reg                               15    0.128    19    0   0.009  u_dc_remove.peak_neg[1]_reg
    nco_freq_reg                                           10    0.160    18   11   0.123  u_reset_sync.settle_stage[1]_reg
    u_eq.gen_tap.gen_own.tap.product_sum_reg               32    0.175    15   11   0.256  u_reset_sync.settle_stage[1]_reg
    u_acs.path_metric_reg                                  20    0.175    20    1   0.011  u_acs.path_metric[5][1]_reg
    u_interp.carry_stage4_reg                               5    0.188    17   12   0.131  u_reset_sync.settle_stage[1]_reg
    agc_target_reg                                          7    0.190    18   11   0.115  u_reset_sync.settle_stage[1]_reg
    kp_acquire_reg                                          4    0.228    17   10   0.118  u_reset_sync.settle_stage[1]_reg
    dc_estimate_reg                                        15    0.231    20    1   0.003  u_dc_remove.dc_step[0]_reg
    kp_track_reg                                            4    0.233    17   10   0.118  u_reset_sync.settle_stage[1]_reg
    u_interp.p2_reg                                         4    0.236    15   11   0.276  u_reset_sync.settle_stage[1]_reg
    ki_track_reg                                            4    0.239    17   10   0.118  u_reset_sync.settle_stage[1]_reg
    ki_acquire_reg                                          4    0.247    17   11   0.117  u_reset_sync.settle_stage[1]_reg
    u_interp.p1_reg                                         3    0.250    15   11   0.276  u_reset_sync.settle_stage[1]_reg
    u_nco.partial_reg                                      18    0.254    16    5   0.016  nco_phase[17]_reg
    u_interp.partial3_reg                                   3    0.267    23    5   0.074  agc_sample[1]_reg
    agc_shift_reg                                           4    0.269    17   10   0.116  u_reset_sync.settle_stage[1]_reg
    u_control.reload_request_reg                            1    0.278    15   11   0.226  u_reset_sync.settle_stage[1]_reg
    kf_reg                                                  4    0.278    17   10   0.118  u_reset_sync.settle_stage[1]_reg
    loop_integrator_reg                                    23    0.285    21    2   0.008  loop_integrator[9]_reg
    u_control.u_core_control.snapshot_pending_reg           1    0.286    15   11   0.226  u_reset_sync.settle_stage[1]_reg
    u_dc_remove.asym_step_reg                               9    0.305    19    0   0.009  u_dc_remove.peak_pos[1]_reg
    u_dc_remove.digits_stage1_reg                           2    0.310    16   11   0.166  u_reset_sync.settle_stage[1]_reg
    u_interp.digits_stage2_reg                              4    0.318    14   10   0.124  u_reset_sync.settle_stage[1]_reg
    frame_bit_reg                                           1    0.323    14   10   0.128  u_reset_sync.settle_stage[1]_reg
    u_stream_out.id_reg                                     3    0.325    14   10   0.128  u_reset_sync.settle_stage[1]_reg
    u_eq.sum_a_reg                                          4    0.327    17    1   0.031  u_eq.gen_tap[4].gen_own.tap.product_sum[17]_reg
    u_acs.state.compare.decision_register_reg               1    0.336    19    1   0.010  u_acs.path_metric[5][1]_reg
    u_interp.c3_stage1_reg                                  2    0.365    21    4   0.078  agc_sample[1]_reg
    u_nco.gen_booth.one_reg                                 2    0.378    21    5   0.011  nco_freq[6]_reg
    u_nco.gen_booth.negative_reg                            1    0.393    21    4   0.011  nco_freq[8]_reg
    u_dc_remove.centred_stage1_reg                          2    0.393    16   12   0.166  u_reset_sync.settle_stage[1]_reg
    u_eq.gen_group.queue_update_reg                         6    0.399    15   11   0.166  u_reset_sync.settle_stage[1]_reg
    u_dc_remove.centred_stage2_reg                          6    0.403    15   11   0.165  u_reset_sync.settle_stage[1]_reg
    m_axis_tdata_reg                                       32    0.405     6    3   0.008  m_axis_tready
    u_eq.gen_group.queue_negative_reg                       5    0.409    15   11   0.166  u_reset_sync.settle_stage[1]_reg
    m_axis_tuser_reg                                        4    0.417    17   11   0.152  u_reset_sync.settle_stage[1]_reg
    m_axis_tkeep_reg                                        3    0.420    17   11   0.152  u_reset_sync.settle_stage[1]_reg
    m_axis_tlast_reg                                        1    0.431    16   11   0.157  u_reset_sync.settle_stage[1]_reg
    u_stream_out.beat_data_reg                              2    0.433    14   10   0.141  u_reset_sync.settle_stage[1]_reg
    u_stream_out.partial_reg                                1    0.433    14   10   0.140  u_reset_sync.settle_stage[1]_reg
    u_freq_det.gen_divide.quotient_reg                      4    0.436    18    2   0.010  u_freq_det.stage_remainder[0][1]_reg
    u_freq_det.strobes_reg                                  2    0.440    15   11   0.159  u_reset_sync.settle_stage[1]_reg
    lms_shift_reg                                           4    0.443    17   11   0.121  u_reset_sync.settle_stage[1]_reg
    u_eq.gen_group.write_pointer_reg                        3    0.445    15   11   0.167  u_reset_sync.settle_stage[1]_reg
    u_interp.c1_stage1_reg                                  2    0.457    22    3   0.083  agc_sample[0]_reg
    u_freq_det.stage_strobes_reg                            7    0.481    15   11   0.158  u_reset_sync.settle_stage[1]_reg
    nco_recip_reg                                           6    0.499    17   10   0.140  u_reset_sync.settle_stage[1]_reg
    run_error_reg                                           1    0.503    20    1   0.007  u_freq_det.pair_length[0]_reg
    nco_recip_shift_reg                                     4    0.506    16   10   0.110  u_reset_sync.settle_stage[1]_reg
    u_nco.aligned_reg                                       8    0.507    16   12   0.185  u_reset_sync.settle_stage[1]_reg
    nco_fraction_digits_reg                                 6    0.509    18    1   0.010  u_nco.partial[1][9]_reg
    u_interp.partial2_reg                                   1    0.514    22    3   0.050  agc_sample[1]_reg
    u_eq.gen_tap.gen_own.tap.gradient_magnitude_reg         1    0.519    18    1   0.008  u_eq.gen_tap[9].gen_own.tap.gen_booth[0].one_reg
    u_eq.gen_group.queue_gate.gate                          3    0.530    16   10   0.165  u_reset_sync.settle_stage[1]_reg
    m_axis_tvalid_reg                                       1    0.538    15    9   0.141  u_reset_sync.settle_stage[1]_reg
    asym_shift_reg                                          1    0.542    15    9   0.129  u_reset_sync.settle_stage[1]_reg
    u_eq.sum_b_reg                                          1    0.544    15    1   0.034  u_eq.gen_tap[4].gen_own.tap.product_sum[17]_reg
    dc_shift_reg                                            1    0.552    15    9   0.129  u_reset_sync.settle_stage[1]_reg
    u_control.u_status_sync.first_stage_reg                 1    0.559    14   11   0.226  u_reset_sync.settle_stage[1]_reg
    u_freq_det.stage_divisor_reg                            4    0.566    15   11   0.260  u_reset_sync.settle_stage[1]_reg
    u_eq.line_gate.gate                                     1    0.591    16   11   0.165  u_reset_sync.settle_stage[1]_reg
    u_eq.gen_tap.gen_own.tap.gen_booth.two_reg              1    0.594    15   11   0.235  u_reset_sync.settle_stage[1]_reg
    u_eq.slice_error_reg                                    3    0.599    15   11   0.255  u_reset_sync.settle_stage[1]_reg

Timing loop latency
-------------------

The unit test steps one of two equal chains at 16 offsets against a pattern of 15 strobes in 16
cycles. Every offset reads 18 cycles by the definition of the plan (Timing loop). Two offsets wait one
cycle for a strobe that uses the new sample, one with no strobe in the cycle where the sample is newest
and one with a strobe whose output did not change, and their first fraction change comes at cycle 19::

    INFO offset 0: sample at the interpolator 5, output 10, fraction 18, waiting 0 [], latency 18
    INFO offset 1: sample at the interpolator 5, output 11, fraction 19, waiting 1 [no strobe], latency 18
    INFO offset 2: sample at the interpolator 5, output 11, fraction 19, waiting 1 [strobe unchanged], latency 18
    FIGURE timing_loop_latency_cycles 18

With a register added in front of the phase detector (a copy of the RTL, not committed), every offset
reads 19 and the test fails::

    INFO offset 1: sample at the interpolator 5, output 11, fraction 20, waiting 1 [no strobe], latency 19
    ERROR offset 1: latency 19 cycles is above 18
    FIGURE timing_loop_latency_cycles 19
    FAIL timing_loop_tb

Function
--------

On the RTL of steps 5 and 6, ``signoff run --only lock,design,bench`` passes all 16 bench runs on IHP.
ASAP7 passes 14 of 16, and the two that fail are the listed misses with the same frame and beat as before
(``front_end_steps`` frame 14 beat 3, ``front_end_ramps`` frame 14 beat 52). The throughput figures are
unchanged, 914 and 894 channel bits per 1,000 cycles. The unit tests (timing loop, detector, control)
and ``model/test_model.py`` pass. The bench passed on IHP after steps 1 to 3 as well, and ASAP7 failed
only its two listed runs after steps 2 and 3. The RTL of step 4 was placed but not run on the bench.

Not done
--------

- The final RTL places IHP at -0.07 ns (TNS -0.08 ns), inside the target of -0.286 ns but not at 0,
  which one run of the same logic reached. The NCO wrap (-0.069 ns) and the interpolator's ``h2``
  register (-0.007 ns) are the loop registers below zero.
- No loop stage is above +0.3 ns on IHP. Most sit between 0 and +0.1 ns by the flow's report, which is
  where setup repair stops, so the margin to the routed result is small.
- Neither level was taken past placement. The tree, routing, the flow's extraction and sign-off were
  not run on the new RTL, so the routed IHP slack is not known.
- The drift test (``tests/unit/run_drift.sh``), run on the RTL of step 5 and on that of the freeze,
  fails on frame lock on both, as in run drift-1, and
  its profile check passes with the common update on both. The lock drops differ: 11 and 15 with the
  common update at offsets +0.1 and -0.1 against 6 and 4 on the RTL of the freeze, and 5 and 25 with
  free taps against 1 and 41. The loop from port to fraction is unchanged, but the frequency detector,
  the Viterbi detector and the frame lock now see the equalizer output one cycle later against the
  port, so acquisition takes another course. One seed cannot tell whether the drop rate changed.
- Unit timings without placement (used to choose the steps) scatter by about 0.3 ns from one synthesis
  to the next, so each step was judged at placement only.
