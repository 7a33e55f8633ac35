=========================
Release 1.0: release note
=========================

Release 1.0 of the PRML read channel ``prml_channel`` is the RTL of commit
20ea656 built for two kits by ``make signoff``: ASAP7 at 1.0625 GHz and IHP
SG13G2 at 175 MHz. Both levels are signed off (SIGNOFF PASS, run signoff-7).

Contents
========

``make views`` (and ``make signoff``) writes the hand-off views of each kit to
``build/KIT/views/`` from the final database of the release run, and reads
each one back with the tool that consumes it (Integration notes, Views).

================================== =========================================
view                               file
================================== =========================================
layout with fill                   ``prml_channel.gds``
abstract                           ``prml_channel.lef``
timing and power, slow and fast    ``prml_channel_slow.lib``, ``_fast.lib``
netlist, and with supplies         ``prml_channel.v``, ``prml_channel_pg.v``
parasitics, slow and fast          ``prml_channel_slow.spef``, ``_fast.spef``
constraints per mode               ``prml_channel_func.sdc``, ``_shift.sdc``
================================== =========================================

Nothing generated is committed. The views are rebuilt from the committed files
and the installed tools.

Status per kit
==============

The figures are from the release run signoff-7 (runs/signoff-7.rst), one
``make signoff`` from an empty build folder without a stop, with the flows of
commit 958703f and the bench of commit 305a4a2.

====================================== ======================== ========================
figure                                 ASAP7                    IHP SG13G2
====================================== ======================== ========================
sign-off verdict                       SIGNOFF PASS             SIGNOFF PASS
setup slack, slow corner               +30.5 ps                 +0.028 ns
hold slack, fast corner                +11.9 ps                 +0.070 ns
static IR drop, worst rail             2.80% (limit 3%)         0.14% (limit 2%)
power at the workload                  14.9 mW                  69.7 mW
DRC, LVS                               pass, pass by tracing    pass, pass
bench runs passing                     12 of 12                 12 of 12
coverage, lines and branches           98.2%, 94.1%             98.2%, 94.1%
mutants caught, all and control        26 of 30, 15 of 20       26 of 30, 16 of 20
cells after routing                    28,706                   38,459
die                                    118.26 x 59.13 um        1,360.80 x 680.40 um
core insertion delay / skew, slow      293 / 39 ps              1.935 / 0.456 ns
====================================== ======================== ========================

``signoff run --release``, whose bars allow nothing open, passes on both
levels on the databases of signoff-7 (SIGNOFF PASS).

Changes since the first RTL freeze
==================================

The RTL was frozen at e2dc808 and reopened twice: for the IHP setup miss of
run signoff-3, with the arithmetic unchanged, and for design review DR-17.

- Timing loop rebalanced to a stage budget of 733 ps (ASAP7) and 4.40 ns
  (IHP). The phase detector slices the equalizer output itself, the freed
  cycle went to a fifth interpolator stage, Booth digits are formed a stage
  early, equalizer products leave their stage in carry-save form, and long
  sums are split into carry-select blocks. The loop is 18 cycles in every
  strobe alignment by the definition in the plan (Timing loop). IHP placed
  WNS went from -1.07 ns to -0.07 ns (run stage-budget-1).
- Flow: the IHP repair allowance is 11%, and the outline is held within the
  freeze outline. The ECO stage repairs to stated margins over sign-off (plan,
  Margins over sign-off), by drive-strength swaps timed on its own
  extraction. On IHP the clock of the NCO wrap register and of twelve
  interpolator registers comes about 0.2 ns later through two buffers (plan,
  Useful skew). ``scan_en`` is timed in shift mode.
- Views: supply pins on every grid layer, Liberty with supply pins and power,
  an SDC per mode, and a read-back check (run views-1).
- Verification: new bench checks and unit tests for the surviving mutants
  (run mutants-1), the timing loop test over every strobe alignment, and an
  independent review of the changed plan (Design review, R-1 to R-8).
- DR-17 (second reopening, frozen at 20ea656): the LMS error is taken
  against the PR level of the Viterbi survivor of state 0000 at depth 8 and
  applied 16 strobes late, the phase detector keeps its crossing form in
  every mode, the frequency detector reads the raw samples, and in frequency
  acquisition the taps are held and the loop integrator is cleared on entry
  (run labels-1), reviewed by a second independent review (Design review,
  F-1 to F-8). The reference model changed with it, and the expected frames
  did not.
- Flow after DR-17: one more useful skew group on IHP (the AGC output
  register, run signoff-6a), a scan stitch that never ends a chain on a
  synchronizer's first stage, and a split of clock tree buffers over the IHP
  fanout limit (run signoff-6).
- Bench: the square_wave run ends on a channel with a pre-cursor echo that
  the reset taps do not equalize, so it fails when the taps do not adapt
  (run mutants-2).

Known open
==========

- IHP setup is +0.028 ns at sign-off, below the flow's ECO margin of
  0.050 ns. The ECO judges its swaps before the reroute, and the rerouted
  block read 27 ps less than predicted (run signoff-7).
- R-5 and F-2: in the reference model about 1.2% of frequency acquisitions
  from +-3% hand over beyond the phase loop's 1.25% lock-in, and 2 of 502 on
  IHP never reach frame lock while SEQ_TIMEOUT is at its reset value of 0
  (run fd-2). A system should program a nonzero time-out.
- F-3: through the centre tap a port sample reaches the fraction about 25
  cycles later at the reset taps; the 18-cycle latency counts the pipeline
  through the newest tap (plan, Timing loop).
- R-7, F-5, F-7 and F-8 of the reviews.
- Mutants of the release draw that the bench does not catch: on both levels
  the reset value of ``u_lms_label.y_hold``, bit 3 of the slicer output in
  the LMS error, the ``decision_valid`` reset value and one DC adder bit, and
  four (IHP) or five (ASAP7) in control logic (run mutants-2).
