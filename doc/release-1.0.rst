=========================
Release 1.0: release note
=========================

Release 1.0 of the PRML read channel ``prml_channel`` is the RTL of commit
531d783 built for two kits by ``make signoff`` at commit fcf1c36: ASAP7 at
1.0625 GHz and IHP SG13G2 at 175 MHz. The IHP SG13G2 level is signed off
(SIGNOFF PASS). The ASAP7 level is not: its verdict is SIGNOFF OPEN on the two
front-end bench runs of design review DR-17 and the checks that wait on them,
each listed in ``signoff/pending`` with its figure (run signoff-5).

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

The figures are from the release run signoff-5 (runs/signoff-5.rst), one
``make signoff`` from an empty build folder without a stop.

====================================== ======================== ========================
figure                                 ASAP7                    IHP SG13G2
====================================== ======================== ========================
sign-off verdict                       SIGNOFF OPEN             SIGNOFF PASS
setup slack, slow corner               +24.3 ps                 +0.040 ns
hold slack, fast corner                +10.2 ps                 +0.067 ns
static IR drop, worst rail             2.72% (limit 3%)         0.124% (limit 2%)
power at the workload                  14.1 mW                  66.2 mW
DRC, LVS                               pass, pass by tracing    pass, pass
bench runs passing                     10 of 12                 12 of 12
coverage, lines and branches           cannot run (DR-17)       98.3%, 94.3%
mutants caught, all and control        cannot run (DR-17)       28 of 30, 17 of 20
cells after routing                    28,104                   38,261
die                                    118.26 x 59.13 um        1,360.80 x 680.40 um
core insertion delay / skew, slow      282 / 58 ps              1.883 / 0.397 ns
====================================== ======================== ========================

ASAP7 misses only the two front-end bench runs of design review DR-17 and the
gate-level, coverage and mutant checks that wait on them. IHP closed setup at
the slow corner with useful skew on two groups of registers of the timing loop
and a drive-strength ECO on the routed block (run skew-1). It had missed by
1.271 ns at the first freeze and by 0.161 ns after the timing loop was
rebalanced (run signoff-4).

``signoff run --release``, whose bars allow nothing open, passes on the IHP
level (SIGNOFF PASS) and fails on ASAP7 on exactly its DR-17 items, on the
databases of signoff-5.

Changes since the first RTL freeze
==================================

The RTL was frozen at e2dc808 and reopened for the IHP setup miss of run
signoff-3. The arithmetic is unchanged, so the reference model and the
expected frames are the same.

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

Known open
==========

- DR-17, equalizer adaptation: ASAP7 front_end_steps and front_end_ramps each
  lose one bit, and the drift test loses frame lock. A leak toward the reset
  taps was measured and is not in this release (run drift-2), and a gate on
  the slicer error did not help in the reference model (run drift-3).
- R-2: the Mueller-Muller detector has a second stable point half a bit away.
  In the reference model every timing hit of 0.4 or 0.5 bit after frame lock
  parked the loop there until frame lock dropped (run pd-1).
- R-5: in the reference model about 1.2% of frequency acquisitions from +-3%
  hand over beyond the phase loop's 1.25% lock-in, and 2 of 502 on IHP never
  reach frame lock while SEQ_TIMEOUT is at its reset value of 0 (run fd-2). A
  system should program a nonzero time-out.
- R-4 and R-7 of the review.
- The useful skew takes sign-off's port skew of ``clk_core`` on IHP to
  0.245 ns against its limit of 0.3 ns, because one delayed register ends a
  scan chain.
- Mutants of the release draw that the bench does not catch: the
  ``decision_valid`` reset value, one DC adder bit, and three in control
  logic, all five caught by unit tests.
