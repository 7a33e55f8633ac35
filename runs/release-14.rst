Layouts and sign-off of release 1.4 (runs r14-1 and signoff-18)
===============================================================

Each current level was laid out again from the 1.4 RTL (the patches of ECO 1 to ECO 4) by the whole flow with
the settings of 1.3, THREADS=4. No flow setting changed, and every level closed at its first run.

r14-1: layouts in the project folder
------------------------------------

``make views clock-report KIT=asap7 VARIANT=1062``, ``KIT=asap7 VARIANT=1200`` and ``KIT=sg13g2 VARIANT=lp`` side by
side (20:54 to 21:53, at 7a141c4), then ``SIGNOFF_ARGS=--record scripts/signoff.sh`` at 43f91ed, whose flow steps
found every stage up to date. A first start at 33d8e57 stopped in synthesis: the patch used ``run_update`` in
``prml_channel`` ahead of its declaration, which Verilator had taken and Yosys's front end refused (fixed in
7a141c4). Stage figures (setup at the slow corner / hold at the fast corner, the flow's own estimate or
extraction, ns):

============== ================ ================ ================
stage          ASAP7 941 ps     ASAP7 833 ps     IHP 5.714 ns
============== ================ ================ ================
tree           +0.003 / +0.010  +0.000 / +0.010  -0.010 / +0.100
global route   +0.003 / +0.015  -0.000 / +0.015  -0.205 / +0.100
ECO stage      +0.011 / +0.011  +0.014 / +0.010  +0.085 / +0.051
============== ================ ================ ================

The sign-off of 43f91ed lists the tracking limit flag among the synchronizer sources of the crossings check; without
it every level's crossings check would fail on the new crossing, which a review of ECO 4 found before sign-off.

=================================== ================ ================ ====================
figure (r14-1)                      ASAP7 941 ps     ASAP7 833 ps     IHP 5.714 ns
=================================== ================ ================ ====================
sign-off                            SIGNOFF PASS 27  SIGNOFF PASS 28  SIGNOFF PASS 28
setup / hold slack                  +14.5 / +11.3 ps +17.3 / +10.0 ps +0.085 / +0.031 ns
1.3 (signoff-17)                    +25.9 / +11.9 ps +17.5 / +12.9 ps +0.036 / +0.035 ns
power, clock network                14.97, 3.53 mW   17.00, 3.97 mW   52.78, 10.77 mW
static IR drop, worst rail          2.94%            2.16%            0.090%
insertion / skew, slow (own)        243-278 / 35 ps  247-278 / 31 ps  2.113-2.673 / 0.560 ns
ACS loop slack (own)                +131.6 ps        +39.7 ps         +537.3 ps
placed utilization (own)            61.0%            61.3%, fails     61.3%
cells after routing                 29,796           30,153           40,215
coverage, lines / branches          98.3% / 94.2%    98.2% / 94.2%    98.2% / 94.2%
mutants, all / control              26 of 30, 15/20  26 of 30, 15/20  26 of 30, 15/20
=================================== ================ ================ ====================

Scan shift (8 chains, 3,586 flops), four-state reset simulation and the SLVT share (0.1% and 0.4%) pass at every
level; the 1.2 GHz level's placed utilization fails as in 1.3 and stays in ``signoff/pending``. Coverage misses
the tracking limit's return in ``prml_acq_seq``, which the channel bench never reaches. The 1.0625 GHz level
lost 11 ps of setup against 1.3 on a new placement: its four worst setup paths run from the ``m_axis_tready`` port,
with its input budget, into the stream FIFO's ``u_stream_out.entry[3]`` registers (+14.5 to +16.2 ps at the slow
corner, sign-off's report). Why the new placement lengthens that trunk was not studied.

signoff-18: release run
-----------------------

``SIGNOFF_ARGS=--record make signoff`` in one fresh clone of 43f91ed (``/var/cache/tamarind-rel4``, outside the
repository) with an empty build folder, beside r14-1's sign-off and the CI dry run: flows 21:53 to 23:19 (4,903 to
5,120 s), own checks, then the three whole sign-off runs to 23:47.

=================== =============================================== =========================================
level               sign-off                                        own checks
=================== =============================================== =========================================
prml_asap7_1062     SIGNOFF PASS, 26 passed (lock, record n/a)      pass
prml_asap7_1200     SIGNOFF PASS, 27 passed (lock, record n/a)      utilization 61.3% fails (pending row)
prml_sg13g2_lp      SIGNOFF PASS, 27 passed (lock, record n/a)      pass
=================== =============================================== =========================================

The three final DEFs are byte for byte those of r14-1, and the clone's recorded ``runs/signoff.csv`` equals the one
that r14-1 recorded in the project folder, so every figure above holds for signoff-18. ``make signoff`` ended with
``SIGNOFF MAKE FAIL: utilization_asap7_1200``, the listed miss. ``signoff run --release`` was not run.
