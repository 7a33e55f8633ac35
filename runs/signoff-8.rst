Release run of 1.1 (run signoff-8)
==================================

A fresh clone of commit f3f2875 (``/work/rel9``) with an empty build folder built both 1.0 levels to GDS and
views (``make views clock-report KIT=asap7|sg13g2 THREADS=4``, the steps that ``make signoff`` starts with),
from 13:09 to 14:33 machine time. No input of a 1.0 stage changed after that commit. The clone was then
brought to the commits named below, and each ``make signoff`` found the 1.0 stages current and rebuilt none.

Sequence
--------

#. 14:33, commit 9820a26: ``SIGNOFF_ARGS="--record --release" make signoff``. Every ``signoff run`` stopped at
   once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
   own``. The run was stopped and started again without ``--release``.
#. 14:42, commit 9820a26: ``SIGNOFF_ARGS=--record make signoff``, ending at 15:41::

      prml_asap7: SIGNOFF PASS prml_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
      prml_asap7_eco1: SIGNOFF PASS prml_asap7_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
      prml_sg13g2: SIGNOFF PASS prml_sg13g2: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
      prml_sg13g2_eco1: SIGNOFF FAIL prml_sg13g2_eco1 (not signed off): 27 passed; failed: slack, electrical; ...
      SIGNOFF MAKE FAIL: signoff_sg13g2_eco1

   Every own check passed on all four levels (scan shift, four-state reset simulation, ACS report,
   utilization, SLVT share, clock report, feed points). The IHP ECO level missed setup by 0.032 ns on the
   new run_error path and the fanout limit of 8 on six nets (run eco1-1, build 3).
#. ``signoff run signoff/prml_KIT.toml --release`` on the three passing levels, against the figures that
   step 2 recorded::

      SIGNOFF PASS prml_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
      SIGNOFF PASS prml_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
      SIGNOFF PASS prml_asap7_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

#. The IHP ECO level was built again three times in the same folder by ``make views clock-report KIT=sg13g2
   ECO=eco1 THREADS=4`` (run eco1-1, builds 4 to 6). Build 6 closed setup (+0.008 ns on the stage's
   extraction). ``SIGNOFF_ARGS=--record scripts/signoff.sh sg13g2`` at commit 1197c13 (16:44 to 17:11)
   signed off ``prml_sg13g2`` again (SIGNOFF PASS, 28 passed) and ran every own check of the IHP ECO level
   (all passed), whose sign-off failed on two checks::

      SIGNOFF FAIL prml_sg13g2_eco1 (not signed off): 27 passed; failed: grid, ir
      fail pins: 80756 supply pins are on no net of their kind (global_connect ties cells that were added late):
        FILLER_0_96/VDD, FILLER_0_96/VSS, eco1_buffer_0/VDD, eco1_buffer_0/VSS, eco1_buffer_1/VDD and 80751 more

   The repair stage had marked every net do-not-touch to hold the release's wiring, and wrote the repaired
   database with the marks; ``global_connect`` of the fill stage then skipped VDD and VSS
   (``[WARNING ODB-0379] VDD is marked do not touch, will be skipped for global connections``). The stage now
   releases the marks and connects the supplies before it writes (commit b0f6d79), and ``flow/eco_supplies.tcl``
   did the same once on the final database of the run (17:12). Sign-off of the level after that:
::

      signoff run signoff/prml_sg13g2_eco1.toml --record
      SIGNOFF PASS prml_sg13g2_eco1: 29 passed; not applicable: macros, rebuilt, levels, faults, record
      signoff run signoff/prml_sg13g2_eco1.toml --release
      SIGNOFF PASS prml_sg13g2_eco1: 30 passed; not applicable: macros, rebuilt, levels, faults

   The two ran side by side on the same database, and the ``--release`` run's record check passed against
   runs/signoff.csv.

Figures
-------

=================================== ============== ============== ============== ==============
figure                              prml_asap7     prml_asap7     prml_sg13g2    prml_sg13g2
                                                   _eco1                         _eco1
=================================== ============== ============== ============== ==============
setup slack, slow corner            +30.5 ps       +25.1 ps       +0.028 ns      +0.008 ns
hold slack, fast corner             +11.9 ps       +11.9 ps       +0.070 ns      +0.069 ns
static IR drop, worst rail          2.80%          2.79%          0.136%         0.136%
power at the workload               14.9 mW        14.8 mW        69.7 mW        69.9 mW
cells after routing                 28,706         28,776         38,459         38,514
flip-flops                          3,575          3,576          3,575          3,576
clock insertion / skew (own check)  293 / 39 ps    295 / 40 ps    1.935 /        1.936 / 0.457 ns
                                                                  0.456 ns
bench, lines and branches           98.2%, 94.1%   98.3%, 94.1%   98.2%, 94.1%   98.2%, 93.9%
mutants, all and control            26/30, 15/20   27/30, 15/20   26/30, 16/20   26/30, 15/20
cells added / removed / moved       --             117 / 47 / 0   --             114 / 59 / 0
nets rerouted                       --             359            --             399
=================================== ============== ============== ============== ==============

The 1.0 levels read the figures of signoff-7 to the last digit (same layouts, built from the same inputs);
the 1.0 bench now has the third core reset of run core-reset-1, which the gate-level simulations ran too.

On ASAP7 the ECO took setup from +30.5 to +25.1 ps (the worst path now ends at ``run_error``), left hold
and IR drop as they were, and added one flop to scan chain 1 (443 flops, inversion parity now 1). The ECO
levels met their targets: ASAP7 added 117 cells (target at most 153), removed 47 (203), moved none (0) and
rerouted 359 nets (3,825).

Not run: a second draw of the ASAP7 DRC windows; ``make signoff`` in one uninterrupted run for all four
levels at one commit (the IHP ECO level was rebuilt by hand after the fixes of run eco1-1).
