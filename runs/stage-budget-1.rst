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
  the line data in the equalizer as it shifts, ``h2`` recoded from two register copies.
- Wide fanouts split over kept register copies: the DC output for the AGC rows, the AGC output for the
  interpolator's partial sums.
- Sums that synthesis had turned into near-ripple chains (12 bits took 2.3 ns in the phase detector)
  broken into carry-select blocks of at most 8 bits, with the 8-bit saturation of the DC and AGC outputs
  read from the top block alone.
- The equalizer products left in carry-save form at the 22-bit sum width, so the sum stage, which had
  more than 1 ns left, compresses 23 rows.
- The branch filters summed one cycle ahead for the three older samples, and the AGC gain step
  computed without its two serial adds.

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
================  ========  ===========  ===========  ==========  ==========  ======

IHP hold at the fast corner stayed at +0.07 ns in every step. The design area on IHP grew from
504,082 um^2 after step 1 to 537,173 um^2 after step 5 (both 54% of the core by the flow's count),
mostly in flip-flops for the carry-save products and the register copies: 3,196 after step 2 and 3,379
after step 5.

The flow's path report of step 5 lists its worst groups between +0.015 ns (``phase_error``) and
+0.085 ns (``eq_y``)::

    phase_error_reg                                          6     0.015     18  eq_y[1]_reg/Q
    u_interp.h1_stage2_reg                                   6     0.056     18  u_interp.c3_stage1[9]_reg/Q
    agc_sample_reg                                           8     0.065     21  dc_sample[3]_reg/Q
    nco_phase_reg                                           20     0.067     19  nco_freq[4]_reg/Q

The stage table below comes from the stage table script on the same database, which estimates wires on
its own and reads about 0.1 ns below the flow (-1.169 ns against -1.07 ns before, -0.100 ns against
+0.015 ns after). The worst path now has 19 cells, 4 of them buffers, against 31 and 9.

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

After, step 5 placement (94e2f11)::

    register                                             bits slack_ns cells bufs wire_ns  start
    phase_error_reg                                         6   -0.100    19    4   0.030  eq_y[1]_reg
    eq_y_reg                                                6   -0.055    17    0   0.022  u_eq.sum_a[8]_reg
    u_interp.h1_stage2_reg                                  6   -0.050    19    2   0.019  u_interp.c3_stage1[9]_reg
    nco_phase_reg                                          20   -0.049    19    2   0.016  nco_freq[4]_reg
    u_interp.gen_select.digit_reg                           8   -0.026    18    2   0.010  u_interp.digits_stage2[8]_reg
    u_agc.gain_step_reg                                    15   -0.023    18    3   0.055  agc_sample[0]_reg
    dc_sample_reg                                           6   -0.023    17    0   0.008  u_dc_remove.gen_booth[2].digit_high[0]_reg
    u_agc.gen_booth.negative_reg                            1   -0.019    19    2   0.013  u_dc_remove.square_stage2[8]_reg
    agc_sample_reg                                          8   -0.016    22    5   0.014  dc_sample[4]_reg
    u_nco.wrap_reg                                          1   -0.008    17    0   0.009  nco_freq[7]_reg
    u_freq_det.stage_remainder_reg                         18   -0.002    18    3   0.007  u_freq_det.stage_divisor[2][0]_reg
    u_nco.gen_booth.one_reg                                 2    0.017    18    1   0.006  nco_phase[1]_reg
    u_dc_remove.peak_neg_reg                               15    0.027    18    1   0.007  u_dc_remove.peak_neg[9]_reg
    u_agc.gen_booth.one_reg                                 1    0.033    19    2   0.012  u_dc_remove.square_stage2[8]_reg
    u_nco.gen_booth.negative_reg                            1    0.052    18    1   0.011  nco_freq[4]_reg
    u_dc_remove.dc_step_reg                                17    0.095    18    1   0.010  u_dc_remove.loop_sample[0]_reg
    lock_lost_count_reg                                     6    0.119    24    7   0.187  nrz_bit_reg
    flywheel_count_reg                                      6    0.126    23    6   0.207  nrz_bit_reg
    u_interp.c1_stage1_reg                                  3    0.146    20    4   0.063  agc_sample[0]_reg
    u_interp.c2_stage1_reg                                  5    0.172    16    1   0.074  agc_sample[1]_reg
    u_interp.partial1_reg                                   4    0.185    15    3   0.051  agc_sample[7]_reg
    u_dc_remove.peak_pos_reg                               15    0.192    18    1   0.006  u_dc_remove.peak_pos[0]_reg
    u_interp.partial3_reg                                   4    0.211    19    3   0.060  agc_sample[0]_reg
    u_dc_remove.square_stage2_reg                           3    0.218    16    2   0.010  u_dc_remove.centred_stage1[0]_reg
    u_interp.partial2_reg                                   3    0.221    19    3   0.057  agc_sample[0]_reg
    u_agc.gain_accumulator_reg                              8    0.232    18    1   0.014  u_agc.gain_step[0]_reg
    u_eq.gen_tap.gen_own.tap.gen_booth.one_reg              1    0.244    20    3   0.031  u_interp.sum_stage4[19]_reg
    u_acs.path_metric_reg                                  11    0.250    18    2   0.008  u_acs.path_metric[4][1]_reg
    loop_integrator_reg                                    23    0.263    20    3   0.006  loop_integrator[1]_reg
    u_interp.c3_stage1_reg                                  4    0.282    19    3   0.076  agc_sample[1]_reg
    interp_sample_reg                                       5    0.290    17    2   0.031  u_interp.sum_stage4[19]_reg
    u_eq.gen_tap.gen_own.tap.gradient_magnitude_reg         5    0.295    18    2   0.002  u_eq.gen_tap[9].gen_own.tap.gen_booth[0].one_reg
    agc_gain_reg                                           10    0.297    18    1   0.010  u_agc.gain_step[0]_reg
    u_eq.gen_tap.gen_own.tap.gen_booth.negative_reg         1    0.324    19    3   0.031  u_interp.sum_stage4[19]_reg
    m_axis_tdata_reg                                       32    0.391     8    5   0.006  m_axis_tready
    u_dc_remove.asym_step_reg                               9    0.398    18    1   0.002  u_dc_remove.peak_neg[1]_reg
    m_axis_tuser_reg                                        4    0.414     8    4   0.007  m_axis_tready
    m_axis_tkeep_reg                                        3    0.438     8    5   0.011  m_axis_tready
    u_freq_det.gen_divide.quotient_reg                      2    0.451    16    3   0.006  u_freq_det.stage_divisor[2][0]_reg
    u_acs.state.compare.decision_register_reg               1    0.471    17    2   0.008  u_acs.path_metric[4][1]_reg
    u_eq.coefficient_reg                                    3    0.481    17    0   0.010  u_eq.gen_tap[1].gen_own.tap.gradient_magnitude[0]_reg
    u_stream_out.entry_reg                                 85    0.484     8    4   0.015  m_axis_tready
    frames_sent_count_reg                                   7    0.487    17    2   0.066  frame_first_reg
    m_axis_tlast_reg                                        1    0.514     9    5   0.013  m_axis_tready
    u_survivor.survivor_reg                                32    0.515    16   12   0.249  u_reset_sync.settle_stage[1]_reg
    u_eq.gen_tap.gen_own.tap.accumulator_reg                6    0.516    17    0   0.009  u_eq.gen_tap[1].gen_own.tap.gradient_magnitude[0]_reg
    frames_cut_count_reg                                    1    0.533    17   13   0.160  u_reset_sync.settle_stage[1]_reg
    u_freq_det.pair_length_reg                              7    0.538    17    0   0.007  u_freq_det.divided_quotient[0]_reg
    u_eq.sum_a_reg                                          2    0.538    15    0   0.028  u_eq.gen_tap[3].gen_own.tap.product_carry[14]_reg
    dc_estimate_reg                                         8    0.553    17   13   0.247  u_reset_sync.settle_stage[1]_reg
    nco_fraction_digits_reg                                 5    0.557    18    1   0.007  u_nco.partial[1][8]_reg
    u_nco.partial_reg                                       1    0.568    17    5   0.013  nco_phase[17]_reg
    u_interp.carry_stage4_reg                               1    0.589    18    6   0.011  u_interp.gen_select[4].digit[2]_reg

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

On the RTL of step 5, ``signoff run --only lock,design,bench`` passes all 16 bench runs on IHP. ASAP7
passes 14 of 16, and the two that fail are the listed misses with the same frame and beat as before
(``front_end_steps`` frame 14 beat 3, ``front_end_ramps`` frame 14 beat 52). The throughput figures are
unchanged, 914 and 894 channel bits per 1,000 cycles. The unit tests (timing loop, detector, control)
and ``model/test_model.py`` pass. The bench passed on IHP
after steps 1 to 3 as well, and ASAP7 failed only its two listed runs after steps 2 and 3.

Not done
--------

- No loop stage is above +0.3 ns on IHP. Most sit between 0 and +0.1 ns by the flow's report, which is
  where setup repair stops, so the margin to the routed result is small.
- Neither level was taken past placement. The tree, routing, the flow's extraction and sign-off were
  not run on the new RTL, so the routed IHP slack is not known.
- The drift test (``tests/unit/run_drift.sh``) fails on frame lock on both RTLs, as in run drift-1, and
  its profile check passes with the common update on both. The lock drops differ: 11 and 15 with the
  common update at offsets +0.1 and -0.1 against 6 and 4 on the RTL of the freeze, and 5 and 25 with
  free taps against 1 and 41. The loop from port to fraction is unchanged, but the frequency detector,
  the Viterbi detector and the frame lock now see the equalizer output one cycle later against the
  port, so acquisition takes another course. One seed cannot tell whether the drop rate changed.
- Unit timings without placement (used to choose the steps) scatter by about 0.3 ns from one synthesis
  to the next, so each step was judged at placement only.
