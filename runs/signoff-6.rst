Release run on the DR-17 RTL (run signoff-6): SIGNOFF FAIL on both levels
=========================================================================

``SIGNOFF_ARGS=--record make signoff`` on a fresh clone of commit 4913844 with an empty build folder, both
kits side by side at 4 threads each, without a stop. The RTL is that of commit 20ea656 (run labels-1), and
the IHP flow has the useful skew on ``agc_sample*_reg`` (run signoff-6a). While the flows ran, the clone was
brought to commit 79814b9, which added the ``eq_adapt`` bench run (run mutants-2) and changed no file that a
flow stage reads, so the sign-off steps ran with the new bench.

::

   prml_asap7: SIGNOFF FAIL prml_asap7 (not signed off): 26 passed; failed: design
   prml_sg13g2: SIGNOFF FAIL prml_sg13g2 (not signed off): 24 passed; failed: design, crossings, lvs,
                electrical
   SIGNOFF MAKE FAIL: signoff_asap7 signoff_sg13g2

The flows, the own checks (feed points, scan shift, reset simulation, ACS report, utilization, SLVT share)
and the clock reports passed on both kits. The DR-17 items of signoff-5 are gone: the bench (17 of 17 runs),
gate-level simulation (26 of 26), coverage and both mutant bars pass on both levels.

What failed
-----------

=========== ============================================================ ==============================
check       item                                                         cause and fix
=========== ============================================================ ==============================
design      ``bench/runs: 13 runs (at most 12)``, both kits              the ``eq_adapt`` run was a run
                                                                         of its own; it now ends the
                                                                         square_wave run (mutants-2)
crossings   ``u_control.u_config_crossing.u_request_sync.first_stage_reg``  see below
            (stage 1 of 2) feeds ``scan_out[2]``, IHP
electrical  ``clkbuf_0_u_lms_label.line_clock/X`` drives 16 pins against   see below
            a fanout limit of 8, IHP, every corner and mode
lvs         one short between ``_07892_`` (``_36736_/Y``) and ``net14924``  not found; see below
            (``_36737_/B``), IHP
=========== ============================================================ ==============================

**Scan chain end.** The scan stitch moves a synchronizer's first stage away from the end of a chain by one
place at a time, and stops when the flop at the end is no longer a first stage. Chain 2 of the IHP block
ended on two first stages, and the loop moved the last one up the chain and left the other at the end. The
stitch now moves every first stage at the end of a chain to its start, which gives the old order when only
one is there (ASAP7's scan netlist and placement came out byte for byte the same in run signoff-7).

**Tree fanout.** The LMS label line has 63 registers spread over about 120 x 130 um. With a buffer distance
of 100 um the tree builder gave the gated net ``u_lms_label.line_clock`` an H-tree with no inner levels, so
its root buffer drove all 16 leaf buffers. The clock tree stage now splits the loads of any tree buffer over
the fanout limit (8 on IHP) into groups under one more buffer each (flow, clock tree stage).

**Short.** The two nets share four cells (pins B and C of ``_36737_``, A1 and A2 of ``_36738_``, B and C of
``_36741_``, A and B of ``_36835_``). Their routes in the final DEF keep the Metal2 and Metal3 spacing where
they were read by hand, and the router and the ECO's detailed route reported no violation. The place of the
short was not found before the next run laid the block out anew.

Figures
-------

============================================== ======================== ==========================
figure                                         ASAP7                    IHP SG13G2
============================================== ======================== ==========================
setup after the tree (flow)                    -26 ps                   -0.009 ns
setup at the ECO stage, extracted (flow)       +30 ps, no change        +0.019 ns, +0.058 ns after
                                                                        3 swaps and 1 buffer
sign-off setup, slow corner                    +30.5 ps                 +0.058 ns
sign-off hold, fast corner                     +11.9 ps                 +0.069 ns
cells after routing                            28,706                   38,450
power at the workload                          14.9 mW                  69.6 mW
insertion / skew, slow (own clock report)      293 / 39 ps              1.936 / 0.461 ns
coverage, lines / branches                     98.2% / 93.9%            98.2% / 93.9%
mutants, all / control                         27 of 30 / 15 of 20      26 of 30 / 16 of 20
============================================== ======================== ==========================

The mutant figures are those of this run's bench, with ``eq_adapt`` as a thirteenth run. Flow to GDS and
views: ASAP7 56 minutes, IHP 59 minutes.
