Release run (`make signoff`, run signoff-7): SIGNOFF PASS on both levels
=======================================================================

``SIGNOFF_ARGS=--record make signoff`` on a fresh clone of commit 958703f with an empty build folder, both
kits side by side at 4 threads each, from 07:22 to 08:37 machine time without a stop. The clone was brought
to commit 305a4a2 while the flows ran; that commit changed the bench, the test cases and the reference
model's case generator, which no flow stage reads, so the sign-off steps ran with the final bench. The RTL
is that of commit 20ea656 (the DR-17 fix). Against signoff-6 the flow gained the scan stitch fix and the
split of tree buffers over the fanout limit, and the ``eq_adapt`` case ends the square_wave run instead of
being a thirteenth run.

::

   prml_asap7: SIGNOFF PASS prml_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
               levels, faults, record
   prml_sg13g2: SIGNOFF PASS prml_sg13g2: 28 passed; not applicable: frozen, macros, rebuilt, levels,
                faults, record
   SIGNOFF MAKE DONE: own checks passed; sign-off verdicts above

``signoff run signoff/prml_KIT.toml --release`` on the same build folder, afterwards, with the figures of the
run recorded in runs/signoff.csv::

   SIGNOFF PASS prml_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS prml_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

What happened
-------------

ASAP7 came out byte for byte the same as in signoff-6 through the clock tree stage (``1_synth.v``,
``4_1_global.odb``, ``4_place.odb`` and ``5_cts.odb`` have the same SHA-256): no ASAP7 chain had two
synchronizer first stages at its end, and the tree split does not apply to ASAP7. Its routed block and
sign-off figures are those of signoff-6, and only the bench-based figures changed.

On IHP the scan stitch now ends chain 2 on ``u_control.reload_request_reg``, and the clock tree stage put
the 16 leaf buffers of ``u_lms_label.line_clock`` under two more ``sg13g2_buf_16``::

   TREE FANOUT: 16 loads of clknet_0_u_lms_label.line_clock under 2 buffers
   ECO before: slew 0 cap 0 setup 0.011 ns hold 0.068 ns
   SIZING round 1: 46 instances on the paths, 3 swapped, worst 0.055, shortfall -0.000
   ECO after: slew 0 cap 0 setup 0.028 ns hold 0.070 ns

The swaps were judged on the parasitics before the reroute, which predicted +0.055 ns; the rerouted block
read +0.028 ns, below the ECO margin of 0.050 ns and above sign-off's bar of 0. The LVS short of signoff-6
did not recur on the new layout; its cause was not found.

Results
-------

============================================== ======================== ==========================
figure                                         ASAP7                    IHP SG13G2
============================================== ======================== ==========================
placed WNS / TNS (flow, estimated wires)       +33.6 ps / 0             -0.02 ns / -0.02 ns
setup after the tree (flow)                    -26 ps                   -0.009 ns
setup at the ECO stage, extracted (flow)       +30 ps, no change        +0.011 ns, +0.028 ns after
sign-off setup, slow corner                    +30.5 ps                 +0.028 ns
sign-off hold, fast corner                     +11.9 ps                 +0.070 ns
placed cells / after routing                   27,304 / 28,706          36,617 / 38,459
utilization placed / final (own check)         59.0% / 62.2%            59.9% / 65.9%
SLVT share (own check)                         0.1%                     none
insertion / skew, slow (own clock report)      293 / 39 ps              1.935 / 0.456 ns
``clk_core`` port skew, functional, slow       14 ps (limit 47 ps)      0.076 ns (limit 0.3)
clock slew                                     35 ps                    124 ps (limit 150)
static IR drop, worst rail                     2.80% (limit 3%)         0.136% (limit 2%)
power at the workload                          14.9 mW                  69.7 mW
ACS loop, worst slack (own report)             +157.7 ps                +441.1 ps
coverage, lines / branches                     98.2% / 94.1%            98.2% / 94.1%
mutants, all / control                         26 of 30 / 15 of 20      26 of 30 / 16 of 20
bench / gate-level simulation                  12 of 12 / pass          12 of 12 / pass
============================================== ======================== ==========================

Flow to GDS and views: ASAP7 51 minutes, IHP 54 minutes. Own checks: ASAP7 6 minutes, IHP 4 minutes.
Sign-off: ASAP7 14 minutes, IHP 16 minutes. The whole run took 1 hour 15 minutes.

Margins
-------

ASAP7 signs off above the ECO's stated margins over sign-off (setup +30.5 ps against 10 ps, hold +11.9 ps
against 5 ps). IHP setup, +0.028 ns, is below its margin of 0.050 ns. The IHP ECO reached its margin in its
prediction only: its swaps are chosen on the parasitics read before the changed nets are routed again, and
the rerouted block read 27 ps less than predicted here (and 12 ps less than before the swap in signoff-6a).
The difference was not analysed. Both levels sit at the bar of the mutant draw over all
modules (26 of 30).
