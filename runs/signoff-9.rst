Release run of 1.1 from an empty build folder (run signoff-9)
=============================================================

A fresh clone of commit e6fd1a1 (``/work/rel10``) with an empty build folder ran
``SIGNOFF_ARGS=--record make signoff`` once, from 18:07 to 20:07 machine time (2 h 0 min, THREADS=4 for
every flow). It built both 1.0 levels to GDS and views, then each ECO level from its kit's final
database, ran every own check on all four final databases and a whole ``signoff run`` on each. Nothing
was done by hand. ``signoff run signoff/prml_KIT[_eco1].toml --release`` then ran on the four levels
against the figures that the ``--record`` runs wrote.

Run signoff-8 had reached the same verdicts through two ``make signoff`` calls at different commits, five
rebuilds of the IHP ECO level and one hand run of ``flow/eco_supplies.tcl`` (a one-time repair script, removed
after this run since no stage calls it; it stands at commit b0f6d79). This run replaces it as the
release run of 1.1. Later commits change only documents, run records, unit tests and the landing test,
and remove ``flow/eco_supplies.tcl``, which no stage calls, so no input of a flow stage or of sign-off
changed.

Verdicts
--------

From ``build/signoff-make`` (each step's log and exit code)::

   18:07:26 sources_eco1: exit 0 in 0 s
   19:04:18 flow_asap7: exit 0 in 3412 s
   19:08:09 flow_sg13g2: exit 0 in 3643 s
   19:29:53 signoff_asap7: exit 0 in 1124 s
   19:33:11 signoff_sg13g2: exit 0 in 1240 s
   19:46:10 flow_sg13g2_eco1: exit 0 in 2281 s
   19:47:03 flow_asap7_eco1: exit 0 in 2565 s
   20:06:18 signoff_sg13g2_eco1: exit 0 in 995 s
   20:07:19 signoff_asap7_eco1: exit 0 in 851 s
   prml_asap7: SIGNOFF PASS prml_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   prml_asap7_eco1: SIGNOFF PASS prml_asap7_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   prml_sg13g2: SIGNOFF PASS prml_sg13g2: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   prml_sg13g2_eco1: SIGNOFF PASS prml_sg13g2_eco1: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF MAKE DONE: own checks passed; sign-off verdicts above

Every own check passed on all four levels: scan shift, four-state reset simulation, ACS report,
utilization, SLVT share (ASAP7), clock report and feed points. The ``--record`` runs left
runs/signoff.csv unchanged, since every recorded figure equals that of signoff-8.

``signoff run signoff/prml_KIT[_eco1].toml --release --out build/release/LEVEL``, the four side by side
from 20:11 to 20:42, each record check passing against runs/signoff.csv (16 of 16 figures)::

   SIGNOFF PASS prml_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS prml_asap7_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS prml_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS prml_sg13g2_eco1: 30 passed; not applicable: macros, rebuilt, levels, faults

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
cells after routing (sign-off)      28,706         28,776         38,459         38,514
clock insertion / skew, slow        293 / 39 ps    295 / 40 ps    1.935 /        1.936 /
                                                                  0.456 ns       0.457 ns
bench, lines and branches           98.2%, 94.1%   98.3%, 94.1%   98.2%, 94.1%   98.2%, 93.9%
mutants, all and control            26/30, 15/20   27/30, 15/20   26/30, 16/20   26/30, 15/20
cells added / removed / moved       --             117 / 47 / 0   --             114 / 59 / 0
nets rerouted                       --             359            --             399
=================================== ============== ============== ============== ==============

Every figure equals signoff-8's. The final DEF of three levels equals that of
signoff-8 line for line. The IHP ECO level differs only in its supply nets, which the repair stage now
connects before it writes (``VDD ( PIN VDD ) ( * VDD )``), where signoff-8's database had them connected
afterwards by ``flow/eco_supplies.tcl``. Placement and routing of the four levels are those of
signoff-8, so the layout pictures stand.

Times
-----

The two 1.0 flows took 57 and 61 minutes side by side, the ECO levels 38 (IHP) and 43 (ASAP7) minutes
each including synthesis of the patched RTL and views, and the four sign-off runs 14 to 21 minutes. A
landing test (``.ci/run`` on a clean clone of d72ad86, empty HOME) ran beside the flows from 18:57 and
passed in 14 min 13 s.

Not checked
-----------

* The hand-off views of the four levels were written and read back by ``make views`` (views check),
  and were not compared with signoff-8's.
* The DRC deck of ASAP7 checks 36 of the 72 windows in each draw, as in every earlier run.
