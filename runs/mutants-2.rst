Mutants on the DR-17 RTL, and a bench run that shows the taps adapt (run mutants-2)
===================================================================================

A dry run of the landing test (``.ci/run`` on a clean clone of commit 4913844, empty HOME) failed on one
item: the mutant check of the IHP level caught 25 of the 30 mutants drawn over all modules, against a bar of
26 (85%). The RTL of the DR-17 fix (commit 20ea656) changed the draw, and three of the new draws survived the
bench::

   survivor 14 (all): rtl/prml_lms_label.sv:47: bit 5 of a constant inverted in 'y_hold <= '0;'
   survivor 18 (all): rtl/prml_slicer.sv:43: u_eq.y[3] stuck at 1 in 'if (rst) begin' (slicer output)
   survivor 25 (all): rtl/prml_channel.sv:252: mode[1] stuck at 0 in 'mode == 2'd1' (equalizer restore)
   survivor 28 (all): rtl/prml_acs.sv:36: 'decision_valid <= 1'b0;' reset to 1 (as before)
   survivor 30 (all): rtl/prml_dc_remove.sv:216: a DC adder bit (as before)

Mutant 25 holds the taps at their reset values in tracking as well as in frequency acquisition, so the
equalizer never adapts; mutant 18 corrupts the LMS error of every sample whose slicer output has bit 3 clear.
Neither showed, because on every channel of the bench the reset taps decode without error: the bench had no
run in which adaptation decides a bit.

The new run
-----------

The channel model gained ``echoes``, delayed copies of the read signal (model/channel.py), and
model/make_cases.py a case ``eq_adapt`` on each kit: the top rate, no frequency error, and an echo one bit
ahead at -0.4 of the signal, which the reset taps do not equalize. The generator writes the case only if the
reference model with LMS_EN = 0 loses bits in the frames that it checks, and records the count.

Where the bench plays it took three tries:

- As a thirteenth run of its own. Sign-off's design check allows at most 12 runs a level, and this failed
  the first sign-off of run signoff-6 on both kits.
- At the start of the square_wave run, before the square-wave tests. The tests that followed then started
  at another phase of the core clock against the fabric clock, and a mutant of the NCO's Booth multiple
  (``u_nco.aligned[11]`` inverted, number 9 of the draw), which the square-wave test had caught at its
  first amplitude, survived. The IHP mutant check fell back to 25 of 30.
- At the end of the square_wave run, after the near-tie stream: START cleared at beat 30 with its closing
  beat, a core reset, then the case from its first sample (8 frames bit for bit, snapshot, no lock loss).
  The tests before it run as they did, and mutant 9 is caught again. A core reset in the running stream
  instead, tried first, failed on ASAP7 because the stream presented one more data beat in the two cycles
  that the bench allows after the reset (a core reset with tready high in the running stream is the
  core_reset run's case, which ends its frame differently).

On the echo the frequency detector, which reads the raw samples (F-2), hands over at a window that depends
on the sequencer's start: in the reference model lock came between cycle 16,982 and 55,018 for starts of
200 to 2,000 cycles. At the end of the square_wave run the ASAP7 case ran out of samples before 8 frames,
so the case now keeps 12 frames more than the model's latest lock of the two starts that the generator
checks (200 and 1,000).

A scan of the reference model over the channel (scratch scripts, not committed; ASAP7, seed 21, 40 frames,
1.5 LSB of noise unless named) chose the echo. A wider or narrower spot (sigma 0.3 to 0.8 at 1.5 LSB, 0.5 to
0.8 at 4.5 LSB) costs the reset taps no bit, 0.9 and 1.0 lose lock, and at 6 LSB of noise LMS removes only
part of the errors. Echoes of +0.3 one bit
ahead or behind, +0.5 one bit behind and +0.25 two bits behind cost no bit either. An echo of -0.3 one bit
behind costs the reset taps 4 bits and LMS none; -0.4 and -0.5 one bit behind, -0.4 1.5 bits behind and -0.3
two bits behind lose lock with and without LMS. An echo of -0.4 one bit ahead costs the reset taps 2 to 18
bits in 30 of 32 frames, and LMS none.

============================== =================== ===================
case                           ASAP7               IHP SG13G2
============================== =================== ===================
samples, frames written        84,494, 39          103,761, 49
model, taps at reset           80 bits lost in 12  118 bits lost in 16
                               of 23 frames        of 23 frames
model, LMS                     no error            no error
============================== =================== ===================

Hand-applied mutants, whole bench of each level (``signoff run --only bench`` on copies of the tree). The
first column of results is with ``eq_adapt`` as a run of its own; mutants 25 and 9 were applied again to the
final bench:

========================================= ============================== ==============================
mutant                                    eq_adapt as its own run        final bench (end of
                                                                         square_wave)
========================================= ============================== ==============================
25, restore also in tracking              caught on both kits by         caught on both kits by
                                          eq_adapt only                  square_wave (first frame of
                                                                         the case matches no expected
                                                                         frame)
18, slicer output bit 3 stuck at 1        not caught on either kit       not run
14, reset value of ``y_hold`` 32          not caught on either kit       not run
9, ``u_nco.aligned[11]`` inverted in the  caught on IHP by square_wave   caught on both kits by
Booth multiple of digit 1                 (NCO_INTEGRATOR with no phase  square_wave (amplitude 34 on
                                          or frequency error)            IHP, 38 on ASAP7)
========================================= ============================== ==============================

Sign-off's coverage and mutant checks on the final bench (``--only coverage,mutants``):

========================= ==================================== ====================================
                          ASAP7                                IHP SG13G2
========================= ==================================== ====================================
coverage                  pass                                 pass
mutants, all              26 of 30 (survivors 14, 18, 28, 30)  26 of 30 (survivors 14, 18, 28, 30)
mutants, control          15 of 20 (survivors 94, 98, 101,     16 of 20 (survivors 98, 101, 102,
                          102, 108)                            108)
========================= ==================================== ====================================

What stays open
---------------

- Mutant 18 survives the bench: the sign-error LMS still converges to taps that decode the echo case with bit
  3 of the slicer output forced, so a port shows it only on a channel that needs finer adaptation, and none
  was found. The timing loop unit test catches it: applied by hand (``y_out <= y_in | 8``), its model check
  fails at 11 and at 15 taps, because it compares every label with the reference model
  (``tests/unit/run_timing_loop.sh``).
- Mutant 14 changes the reset value of a register that the first slicer output overwrites before any label
  reads it (the label of strobe k uses the output of strobe k - 8); no port shows it, and the timing loop
  unit test passes with it applied by hand. No proof was run.
- Both levels sit at the bar of the draw over all modules (26 of 30).
- The hand-over of the frequency detector on the echo depends on the sequencer's start (above). The case
  covers a lock up to 12 frames after the model's; a design that locks later fails the run.
