=========================
Release 1.1: release note
=========================

Release 1.1 of the PRML read channel ``prml_channel`` changes when the
frequency detector hands over to phase acquisition. It is built as an ECO on
the routed databases of release 1.0, on both kits from one patch
(``eco/eco1_rtl.patch``), and signed off as the levels ``prml_asap7_eco1`` and
``prml_sg13g2_eco1``.

What changed
============

Release 1.0 aimed the frequency loop at a 9T run of 576 (1/64 bit) and handed
over after two windows within 572 to 580. On the raw samples the 9T of a sync
reads about 578 at the right frequency, so the loop settled about 0.35% off,
and in the reference model about 1.2% of acquisitions from +-3% handed over
beyond the phase loop's lock-in of 1.25%. Two of 512 on IHP never locked while
``SEQ_TIMEOUT`` kept its reset value of 0 (design review R-5 and F-2, runs fd-2
and fd-3).

Release 1.1 aims at 578, settles on 573 to 583 (``|run_error| <= 5``) and hands
over after three windows in band. In the model no acquisition of 1,024 then
hands over beyond 1.0%, and every one locks (run fd-3). The change is one
subtractor constant, one comparator and one flop
(``u_freq_det.oldest_settled``). Ports, registers, reset values, the timing
loop of 18 cycles and the throughput are those of 1.0.

========================================== ======================== ========================
seen by the system                         release 1.0              release 1.1
========================================== ======================== ========================
FD_SETTLED                                 two windows, 572 to 580  three windows, 573 to
                                                                    583
earliest exit from FREQ_ACQ after the      one to two windows       7,729 to 11,592 strobes
mode register takes 1
median lock from +-3%, model               11.7 to 11.8 frames      13.4 to 13.7 frames
hand-over beyond 1.25%, model              6 of 512 a kit           none of 1,024
no lock at reset settings, model           2 of 512 on IHP          none of 1,024
========================================== ======================== ========================

The bench of 1.1 (``eco/eco1_test.patch``) reads the cases that the model
generates with the 1.1 rule (``tests/cases/eco1``) and adds a ``handover``
case per kit that hands over beyond 1.25% and never locks on the 1.0 RTL and
locks on 1.1 (run bench-eco1).

Contents
========

``make signoff`` builds the release 1.0 levels first, then each ECO level from
its kit's final 1.0 database, and writes the hand-off views of 1.1 to
``build/KIT_eco1/views/``, the same files as for 1.0 (Integration notes,
Views). The ECO stage is described in the plan (ECO 1).

Status per kit
==============

The figures are from the release run signoff-9 (runs/signoff-9.rst), one
``make signoff`` from an empty build folder that built both 1.0 levels and
both ECO levels and signed off each. The ECO levels start from the final
databases of release 1.0, which that run built again with the figures of
signoff-7.

====================================== ======================== ========================
figure                                 ASAP7                    IHP SG13G2
====================================== ======================== ========================
sign-off verdict                       SIGNOFF PASS (28 passed) SIGNOFF PASS (29 passed)
``signoff run --release``              SIGNOFF PASS (29 passed) SIGNOFF PASS (30 passed)
setup slack, slow corner               +25.1 ps                 +0.008 ns
hold slack, fast corner                +11.9 ps                 +0.069 ns
static IR drop, worst rail             2.79% (limit 3%)         0.136% (limit 2%)
power at the workload                  14.8 mW                  69.9 mW
bench runs passing                     12 of 12                 12 of 12
coverage, lines and branches           98.3%, 94.1%             98.2%, 93.9%
mutants caught, all and control        27 of 30, 15 of 20       26 of 30, 15 of 20
cells after routing                    28,776                   38,514
ECO cells added, removed, moved        117, 47, 0               114, 59, 0
nets rerouted by the ECO               359                      399
====================================== ======================== ========================

Known limits
============

- The rule was chosen on 512 model acquisitions a kit (run fd-3). On 512 new
  acquisitions a kit (run fd-4) none failed, which bounds the failure rate
  below 0.3% an acquisition at 95% confidence for the model channel (design
  review G-7). The latest model lock is at frame 44.7.
- The ECO's search for changed logic runs on random values and is not a
  proof; sign-off's equivalence check of each ECO level is (design review
  G-1).
- IHP setup slack is +0.008 ns at sign-off, under the ECO margin of the
  plan (0.050 ns). The worst path ends at ``run_error``.
- The ID register does not tell 1.0 from 1.1.
