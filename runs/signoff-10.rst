Release run of 1.2 from an empty build folder (run signoff-10)
==============================================================

A fresh clone of commit 52679e0 (``/work/rel12``) with an empty build folder ran
``SIGNOFF_ARGS=--record make signoff`` once, from 00:39:11 to 02:39:39 machine time (2 h 0 min, THREADS=4
for every flow, on a machine of 15 cores and 48 GB that had just been replaced, so nothing was cached). It
built both 1.0 levels to GDS and views, then on each kit the ECO 1 level from the 1.0 final database and
the ECO 2 level from the ECO 1 final database, ran every own check on all six final databases and a whole
``signoff run`` on each. Nothing was done by hand. ``signoff run signoff/LEVEL.toml --release`` then ran on
the six levels against the figures that the ``--record`` runs wrote.

Later commits change documents, run records, the landing test, one unit test of the REVISION logic
(``tests/unit/run_revision_mutants.sh``) and two probe scripts (``tests/probes/``), none read by a flow
stage or by sign-off, so no input of a flow stage or of sign-off changed.

Verdicts
--------

From ``build/signoff-make`` (each step's log and exit code)::

   00:39:11 sources_eco1: exit 0 in 0 s
   00:39:11 sources_eco2: exit 0 in 0 s
   01:19:42 flow_asap7: exit 0 in 2431 s
   01:21:55 flow_sg13g2: exit 0 in 2564 s
   01:39:20 signoff_asap7: exit 0 in 906 s
   01:40:35 signoff_sg13g2: exit 0 in 918 s
   01:50:08 flow_sg13g2_eco1: exit 0 in 1693 s
   01:51:48 flow_asap7_eco1: exit 0 in 1925 s
   02:07:38 flow_sg13g2_eco2: exit 0 in 1050 s
   02:09:01 signoff_sg13g2_eco1: exit 0 in 927 s
   02:11:51 signoff_asap7_eco1: exit 0 in 748 s
   02:22:20 signoff_sg13g2_eco2: exit 0 in 629 s
   02:26:02 flow_asap7_eco2: exit 0 in 2054 s
   02:39:39 signoff_asap7_eco2: exit 0 in 498 s
   prml_asap7: SIGNOFF PASS prml_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   prml_asap7_eco1: SIGNOFF PASS prml_asap7_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   prml_asap7_eco2: SIGNOFF PASS prml_asap7_eco2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   prml_sg13g2: SIGNOFF PASS prml_sg13g2: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   prml_sg13g2_eco1: SIGNOFF PASS prml_sg13g2_eco1: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   prml_sg13g2_eco2: SIGNOFF PASS prml_sg13g2_eco2: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF MAKE DONE: own checks passed; sign-off verdicts above

Every own check passed on all six levels: scan shift, four-state reset simulation, ACS report,
utilization, SLVT share (ASAP7), clock report and feed points. The ``--record`` runs added the rows of the
two ECO 2 levels to runs/signoff.csv and left every row of the 1.0 and 1.1 levels unchanged, since each of
their figures equals that of signoff-9.

``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL``, the six side by side from 02:45,
each record check comparing with runs/signoff.csv::

   SIGNOFF PASS prml_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS prml_asap7_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS prml_asap7_eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS prml_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS prml_sg13g2_eco1: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS prml_sg13g2_eco2: 30 passed; not applicable: macros, rebuilt, levels, faults

Each record check passed 16 of 16 figures. The two ASAP7 ECO runs of the first batch were killed by the
kernel's out-of-memory killer (exit 137, after their ``structure`` and ``grid`` checks) while the six ran
side by side with a landing test; both were started again alone at 03:37 and passed by 03:57. Four
release runs side by side, as in signoff-9, fit in memory; six do not.

Figures
-------

=================================== ============== ============== ============== ============== ============== ==============
figure                              prml_asap7     prml_asap7     prml_asap7     prml_sg13g2    prml_sg13g2    prml_sg13g2
                                                   _eco1          _eco2                         _eco1          _eco2
=================================== ============== ============== ============== ============== ============== ==============
setup slack, slow corner            +30.5 ps       +25.1 ps       +25.1 ps       +0.028 ns      +0.008 ns      +0.007 ns
hold slack, fast corner             +11.9 ps       +11.9 ps       +11.9 ps       +0.070 ns      +0.069 ns      +0.072 ns
static IR drop, worst rail          2.80%          2.79%          2.79%          0.136%         0.136%         0.136%
power at the workload               14.9 mW        14.8 mW        14.9 mW        69.7 mW        69.9 mW        69.9 mW
cells after routing (sign-off)      28,706         28,776         28,786         38,459         38,514         38,524
clock insertion / skew, slow        293 / 39 ps    295 / 40 ps    295 / 40 ps    1.935 /        1.936 /        1.935 /
                                                                                 0.456 ns       0.457 ns       0.457 ns
bench, lines and branches           98.2%, 94.1%   98.3%, 94.1%   98.3%, 94.2%   98.2%, 94.1%   98.2%, 93.9%   98.2%, 94.1%
mutants, all and control            26/30, 15/20   27/30, 15/20   26/30, 15/20   26/30, 16/20   26/30, 15/20   26/30, 16/20
cells added / removed / moved       --             117 / 47 / 0   10 / 0 / 0     --             114 / 59 / 0   10 / 0 / 0
nets rerouted                       --             359            126            --             399            122
=================================== ============== ============== ============== ============== ============== ==============

The 1.0 and 1.1 figures equal those of signoff-9. The ECO 2 levels, their before-and-after figures, the
clock wires that the stage rerouted and the layout pictures are in runs/eco2-1.rst. In the mutant draw of
both ECO 2 levels no mutant falls into the REVISION logic (lines of ``prml_ahb_regs.sv`` that the patch
adds); the mutants that ``tests/unit/run_revision_mutants.sh`` makes there are all caught.

Times
-----

The two 1.0 flows took 41 and 43 minutes side by side, the ECO 1 levels 28 (IHP) and 32 (ASAP7) minutes,
the ECO 2 levels 17.5 (IHP) and 34 (ASAP7) minutes, each including synthesis of the patched RTL and views,
and the six sign-off runs 8 to 16 minutes. A landing test (``.ci/run`` on a clean clone of 52679e0, empty
HOME) ran beside the 1.0 flows from 00:39 and passed in 12 min 40 s; one of fb40484, which adds the
REVISION mutants to it, passed in 16 min 54 s beside the release runs from 03:22.

Not checked
-----------

* The final DEFs and views of the 1.0 and 1.1 levels were not compared with signoff-9's, whose build folder
  was lost with the machine; their sign-off figures are equal.
* The DRC deck of ASAP7 checks 36 of the 72 windows in each draw, as in every earlier run.
