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
reference model with LMS_EN = 0 loses bits in the frames that it checks, and records the count. The bench runs
it as ``+test=eq_adapt`` (start, 8 frames bit for bit, snapshot, no lock loss); both level configurations
list it.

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
samples, frames written        58,565, 27          78,404, 37
model, taps at reset           76 bits lost in 11  24 bits lost in 4
                               of 11 frames        of 11 frames
model, LMS                     no error            no error
RTL bench, frame lock (cycle)  32,655              25,628
RTL bench                      8 frames matched,   8 frames matched,
                               no lock loss        no lock loss
============================== =================== ===================

Hand-applied mutants, whole bench of each level (``signoff run --only bench`` on copies of the tree):

========================================= ================================= =================================
mutant                                    ASAP7                             IHP SG13G2
========================================= ================================= =================================
25, restore also in tracking              caught by eq_adapt only (first    caught by eq_adapt only (first
                                          frame matches no expected frame)  frame matches no expected frame)
18, slicer output bit 3 stuck at 1        not caught                        not caught
14, reset value of ``y_hold`` 32          not caught                        not caught
========================================= ================================= =================================

Sign-off's coverage and mutant checks on the commit with the new run (``--only coverage,mutants``):

========================= ==================================== ====================================
                          ASAP7                                IHP SG13G2
========================= ==================================== ====================================
coverage                  pass                                 pass
mutants, all              27 of 30 (survivors 14, 18, 28)      26 of 30 (survivors 14, 18, 28, 30)
mutants, control          15 of 20 (survivors 94, 98, 101,     16 of 20 (survivors 98, 101, 102,
                          102, 108)                            108)
========================= ==================================== ====================================

What stays open
---------------

- Mutant 18 survives: the sign-error LMS still converges to taps that decode the echo case with bit 3 of the
  slicer output forced, so a port shows it only on a channel that needs finer adaptation. Not found yet.
- Mutant 14 changes the reset value of a register that the first slicer output overwrites before any label
  reads it (the label of strobe k uses the output of strobe k - 8); no port shows it. No proof was run.
- The IHP level sits at the bar (26 of 30).
- On the echo case the frequency detector, which reads the raw samples (F-2), hands over to phase
  acquisition at a start-dependent window: in the reference model between cycle 16,830 and 46,204 for
  sequencer starts of 200 to 2,000 cycles. The case is long enough for the latest of the two starts that the
  generator checks (200 and 1,000).
