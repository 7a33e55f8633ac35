Tests for the surviving mutants (run mutants-1)
===============================================

The mutant check of the IHP level draws the same 50 mutants from the RTL of
e2dc808 as in run signoff-3, so the numbers below are those of that draw. We
repeated the check on the unchanged bench first (``build/so-mut-0``, commit
9cde6b7) and it left the same eight survivors as signoff-3: 0, 15, 25 and 27 of
the 30 drawn over all modules, and 97, 100, 101 and 109 of the 20 in control
logic.

Cause
-----

Each survivor changes something that the bench never looked at closely
enough, or that no port can show:

- 0 inverts ``u_interp.scale_stage3[3]``, so the scale ``fraction x 683`` is
  off by 8 and the product moves by ``h2 / 2^15`` LSB. Only a sample that
  rounds within that distance of half an LSB changes, and none of the
  workload's changes reached a port.
- 15 holds ``fabric_in_reset_before`` at 0, so the core no longer absorbs a
  request toggle that arrives at R4, the last edge of its reset. No run let a
  request arrive there.
- 25 resets ``asym_counter`` to 2 instead of 0, so every asymmetry step comes
  two cycles early. With real data the peaks have the same sign two cycles
  apart.
- 27 resets ``decision_valid`` to 1. The survivor memory shifts once more at
  R5 and puts a 1 into the survivors of states 1000 and 1001.
- 97 inverts ``u_nco.phase[1]``, which moves the NCO phase by 2 x 2^-24 of a
  channel bit in every cycle, up or down by bit 1 of the phase.
- 100 holds bit 2 of ``gen_group[2].write_pointer`` at 1, so the LMS queue of
  taps 8 to 10 uses four of its eight slots.
- 101 loads ``nrz_last`` on every opened edge of the frame sync's state clock,
  not only with ``nrz_valid``.
- 109 clears ``dropping`` on a frame abort as well as ``written``.

Tests
-----

Three tests were added to the top-level bench, inside existing runs, since the
bench already has the twelve runs that sign-off allows:

=========  ===============  ==============================================================
mutant     run              test
=========  ===============  ==============================================================
0          square_wave      After a core reset, NCO_FREQ 0xFFFFFF and NCO_RECIP 0x00FFFF
                            give a strobe on every cycle at fraction 63. A 20-sample pattern
                            is repeated for two windows, and LONGEST must equal the value
                            that the bench computes with the plan's interpolator and
                            frequency detector (624). The pattern was chosen so that its
                            crossing samples round close to half an LSB.
25         square_wave      Spikes of +48 and -48 repeat every 256 samples in FREQ_ACQ with
                            ASYM_SHIFT 0 and the DC and AGC loops still. The positive spike
                            is the last sample that the step at R4 + 256k takes, so the
                            coefficient rises at every step. Back in idle a square wave
                            with 7 positive and 10 negative samples shows the coefficient
                            in LONGEST, which must give a coefficient from 8 to 30.
15         core_reset       With the stream stopped, a SNAPSHOT write is placed at a known
                            fabric edge and ``rst_core_n`` is low for two core cycles, timed
                            so that the request toggle reaches the core at R4. FRAMES and
                            GAIN_RUN must keep the last snapshot.
=========  ===============  ==============================================================

Each test was seen to fail on its mutant, applied by hand to a scratch copy of
the RTL and simulated with the same Verilator build, and to pass on the RTL:

::

    mutant 0:  interpolator at fraction 63: longest run 625, the formula gives 624
    mutant 25: asymmetry loop: longest run 463 gives a coefficient of -19 to -18 after 32 steps, expected 8 to 30
    mutant 15: FRAMES after the request was absorbed: register 034 reads 00000000, expected 00010002
    RTL:       longest run 624; asymmetry coefficient 22 to 23; FRAMES 00010002 kept

The asymmetry test also checks its own timing. Moving the positive spike one
sample later (R4 + 256k - 5) gives a coefficient of -19 to -18 on the RTL, so
the step takes exactly the samples up to R4 + 256k - 6.

The interpolator is also checked on its own. ``tests/unit/interp_tb.sv``, run
by ``tests/unit/run_detector.sh``, compares ``prml_interp`` with the plan's
formula over 20,000 strobes with random samples, every fraction included. The
RTL passes, the mutant gives 291 outputs one LSB off, and the run with the
reference scale off by 8 (``+bad_input=8``) fails the same way.

The 12 IHP runs and the ASAP7 runs workload, core_reset, config_writes and
square_wave pass on the RTL with the new bench. The bench's CPU time over the
12 IHP runs went from 9.28 s to 9.32 s (square_wave 1.67 to 1.97 s).

Equivalent mutants
------------------

Mutants 101 and 109 change no output in functional mode (``scan_en`` at 0).
``tests/formal/run_equivalence.sh`` writes the mutated copy of each module
from ``rtl/`` and proves a miter of the original and the mutant with
SymbiYosys by k-induction (depth 24 steps of the formal clock, 12 clock
cycles). The clocks of both copies come from one formal clock, the inputs
change only while it is high, and the resets are applied for the first four
cycles. The state registers of both copies are exposed by Yosys after
flattening, so the miter asserts equal state as well as equal outputs,
together with the invariant that carries each argument:

- 101 is compared with the survivor memory driving both frame syncs. The
  survivor memory changes only at edges where ``decision_valid`` was high, and
  ``nrz_valid`` is high in exactly the cycle after each of them, so whenever
  ``nrz_valid`` is low ``nrz_last`` already equals ``nrz_bit``. The proof takes
  about 1 s.
- 109 is compared with the frame sync driving both stream outputs. While the
  two ``dropping`` flags differ, ``written`` is 0, and the next
  ``frame_valid`` comes with ``frame_first``, which clears ``dropping`` in both
  copies. This needs the frame sync's own invariant that ``locked`` implies
  ``aligned``, without which a frame abort could repeat. The proof takes about
  7 s.

Each proof was also run where it must not close. With ``scan_en`` at 1 and a
survivor depth of 2 the frame sync miter has a counterexample at step 15. With
the frame signals taken from free inputs instead of the frame sync, the stream
output's induction fails. A bounded search for a real counterexample of that
second case (240 steps, as an overflow needs about 100 cycles) ran for 30 min
without an answer and was stopped. We first tried ``abc pdr`` on miters
without the exposed state, and it had not converged on either mutant after 18
min.

Results
-------

The mutant check with the new bench (``build/so-mut-1``, commit 0ae83e7):

===========================  ==========================  ==========================
figure                       so-mut-0 (9cde6b7)          so-mut-1 (0ae83e7)
===========================  ==========================  ==========================
mutants caught, all modules  26 of 30 (bar 26)           29 of 30
mutants caught, control      16 of 20 (bar 14)           16 of 20
bench runs passed            12 of 12                    12 of 12
coverage                     pass                        pass
===========================  ==========================  ==========================

::

    0,all,caught,"test=square_wave,kit=sg13g2,fabric_ns=20","rtl/prml_interp.sv:206: u_interp.scale_stage3[3] inverted ..."
    15,all,caught,"test=core_reset,kit=sg13g2,fabric_ns=20",rtl/prml_core_control.sv:63: u_control.u_core_control.fabric_in_reset_before stuck at 0
    25,all,caught,"test=square_wave,kit=sg13g2,fabric_ns=20","rtl/prml_dc_remove.sv:256: bit 1 of a constant inverted in 'if (rst) begin' ..."

The check's own proof of equivalence does not hold ``scan_en`` at 0, so it
still lists 101 and 109 as survivors and the control figure stays at 16 of 20.
Of the 18 control mutants that a port can show, 16 are caught.

Survivors left, and why:

- 27 is not equivalent, but we found no way for a port to show it at the
  clock ratios of either kit. The extra 1 leaves the detector 31 strobes after
  R5, and a sync hit that depends on it needs about 28 more strobes with the
  frame sync enabled. After a core reset the frame sync is enabled only by a
  tracking command that arrives at R6, and by the crossing latencies of the
  interface specification the FREQ_ACQ command that follows the reload turns
  it off again about 7 fabric cycles after R4 (about 25 core cycles on IHP).
  A fabric clock several times slower than the IHP setting, or one that
  stops, would let it show. No proof was attempted, since it would have to
  model the clock ratio.
- 97 moves the NCO phase by at most 2^-23 of a channel bit per sample, and
  steadily only for a frequency word whose bit 1 is set and bit 0 clear. The
  fraction then moves by one step after about 10^5 cycles, and the bench
  cannot predict the phase at which a new frequency word arrives, so it has no
  exact reference for the fractions.
- 100 slows the LMS of taps 8 to 10 and feeds them updates of other strobes.
  Every run that adapts still decodes without error, and the taps are not
  visible at the ports.

Unchecked
---------

- Gate-level simulation of the new steps (``signoff run`` with gatesim) was
  not run, since this build folder holds no netlists. The steps start after
  every reset has acted and count cycles only from the ports, so they should
  pass on a zero-delay netlist as well.
- The mutant check was run on the IHP level only, as before.
- The asymmetry test depends on the latency from ``adc_data`` to the peak
  trackers. A register added on that path (for example by the pipeline work
  on the timing loop) moves the last sample of each step, and then both the
  interface specification and ``ASYM_LAST_SAMPLE`` in the bench must move
  with it. The test fails on the RTL until they do, as it did with the spike
  one sample late.

Interface specification
-----------------------

Two parts of the interface specification were extended with what the new
tests rely on:

- Snapshot: a new item on when the core takes a request (two core edges after
  the SNAPSHOT write for its synchronized copy, one more to take it) and that a
  request seen at R4 is absorbed at R5.
- Resets, new subsection Datapath after a core reset: what LONGEST shows in
  idle after a core reset, the strobe and fraction at NCO_FREQ 0xFFFFFF, and
  the schedule of the asymmetry loop from R4.

Survivors of the rebalanced RTL
-------------------------------

The release draw of the IHP level on the rebalanced RTL (last RTL change
531d783) catches 28 of 30 mutants over all modules and 17 of 20 in control
logic. Five survive:

==========  ===================================================================
mutant      change
==========  ===================================================================
28 (all)    ``level3[1][4]`` stuck at 0 in ``low_sum`` of the DC output adder
26 (all)    ``decision_valid`` of the add-compare-select reset to 1
98          ``u_nco.phase[1]`` inverted
101         bit 2 of ``gen_group[2].write_pointer`` held at 1 outside reset
102         ``nrz_last`` loaded on every opened edge of the state clock
==========  ===================================================================

Mutants 26, 98, 101 and 102 are the earlier 27, 97, 100 and 101 under new
numbers. Mutant 28 is new and comes from the carry-select split of the DC
output adder. It moves the carry out of the lowest block only, and only
where that carry depends on bit 4 of the second row. We counted the pairs of
coefficient and centred sample with a bit-level copy of the stage in Python:
61 of the 65,536 pairs change the output, by one LSB. Sixteen of them have a
sample of +-1 and a coefficient from -11 to -4, or a sample of +-2 and a
coefficient of -1, where ``asym_coef * e * e`` is a few LSB and its floor by
2^12 is -1. The bench never drives any of the 61.

Unit tests
~~~~~~~~~~

Each unit is now compared in every cycle with a reference built from the
plan (sections DC and asymmetry removal, AGC, NCO, Equalizer and slicer, and
Frame sync), with ``!==`` so that an unknown output fails. Each runs from
``tests/unit/run_detector.sh`` once as PASS and once with a bad input that
must FAIL.

==================  ==========  ================================================  =========
testbench           bad input   stimulus                                          run time
==================  ==========  ================================================  =========
dc_remove_tb        1           every coefficient against samples -8 to 8, then   7 s
                                25,000 cycles in all with random settings, loops
                                running and estimates written at segment starts
agc_tb              1           25,000 cycles, random targets and shifts, gain    5 s
                                at both limits
nco_tb              1           15,000 cycles at the four rate settings of the    5 s
                                plan and random ones, steps clamped both ways
frame_window_tb     1           300 sync hits, each followed by a disable on a    1 s
                                cycle without a bit, ``nrz_bit`` random there
eq_tb               256         6,000 cycles, strobe density 1/4 to 1, random     5 s
                                LMS_SHIFT per segment
==================  ==========  ================================================  =========

The bad input inverts bits of a reference value (the coefficient, the gain,
the NCO step, the channel bits and the FIR sum, in that order).

The DC and asymmetry estimates are written into the DUT and the reference at
the start of some segments, since the asymmetry loop moves the coefficient by
one per 256 cycles at most. The loops then run from there and are compared
as well, through ``dc_estimate``. The equalizer reference steps once per
strobe and applies the update of strobe k at strobe k + 6 with the data that
formed it, which is what the RTL does at every strobe density.

Each mutant was applied by hand to a scratch copy of the RTL, never to
``rtl/``:

==========  ================  ===========================================================
mutant      testbench         result on the mutant
==========  ================  ===========================================================
28          dc_remove_tb      20 outputs one LSB off, 16 of them in the sweep
26          viterbi_tb        20,001 outputs for 20,000 samples, latency errors (the
                              existing test)
98          nco_tb            phase off in every cycle from the first
101         eq_tb             2,410 of 3,718 outputs differ
102         frame_window_tb   225 frame bits differ
==========  ================  ===========================================================

::

    dc_remove_tb: cycle 2116: output -1, the formula gives 0
    nco_tb: cycle 0: phase 10664054 strobe 0 fraction 0, the formula gives 10664050 0 0
    eq_tb: output 120 is -15, the formula gives -14
    frame_window_tb: cycle 125: frame_bit 0, the reference gives 1

The RTL passes every test. For comparison, a mutation of the same kind in the
AGC output adder (bit 4 of the second row in ``low_sum``, not a drawn mutant)
gives 2,284 errors in agc_tb.

What a port can show
~~~~~~~~~~~~~~~~~~~~

- 28 changes ``sample_out`` of the DC removal by one LSB and can reach the
  chip ports in principle. A top-level test would need one of the 61 pairs,
  for example a coefficient from -11 to -4 with centred samples of +-1, and a
  port on which one LSB at the front end shows. We did not add one.
- 26 and 98 remain as described above for 27 and 97. The NCO phase port is
  not used at the top, so only the fractions carry mutant 98 there.
- 101 changes the equalizer output, but the taps are not visible at the chip
  ports, and every run that adapts still decodes without error.
- 102 is equivalent at the top in functional mode, because ``nrz_bit`` from
  the survivor memory changes only with ``nrz_valid``. We reran the frame
  sync proof of the section Equivalent mutants on the current RTL. The prove
  task passes in 2 s and the scan task still finds its counterexample at step
  15. frame_window_tb catches the mutant only because ``nrz_bit`` is free
  there.

Unchecked
~~~~~~~~~

- The mutant check itself was not rerun. The unit tests are not benches of
  the top, so they do not count in it, and the release figures stay at 28 of
  30 and 17 of 20.
- The hand-applied mutants were simulated with Icarus Verilog only, not with
  the Verilator build of the check.
- eq_tb holds ``lms_enable`` high, so the update flag is checked only
  through nonzero errors.
