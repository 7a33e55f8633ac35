Release run on the DR-17 RTL, interrupted (run signoff-6a)
==========================================================

``make signoff`` on a fresh clone of commit 20ea656 (the RTL with the LMS labels from the Viterbi survivor and
the crossing phase detector, run labels-1) with an empty build folder, both kits side by side at 4 threads
each. The machine was shut down while sign-off ran, so the run has no verdict and its build folder is gone.
This record keeps what its logs showed before the stop; no report of it survives to be read again.

What was seen
-------------

Both flows ended without an error, and every own check passed on both kits: feed points against the grid,
scan shift, four-state reset simulation, ACS report, utilization and, on ASAP7, the SLVT share.

==================================  ==========================  ==========================
figure (the flow's own extraction)  ASAP7                       IHP SG13G2
==================================  ==========================  ==========================
setup, slow corner, after the ECO   +30 ps                      -0.022 ns
hold, fast corner, after the ECO    +12 ps                      not noted
insertion delay / skew (clock       293 / 39 ps                 1.933 / 0.460 ns
report)
==================================  ==========================  ==========================

Sign-off of ASAP7 had passed gatesim (24 of 24), IR drop, and the SDC and exception checks when the machine
stopped; its other checks had not reported. Sign-off of IHP had not reported.

The IHP miss
------------

The worst IHP path ran from the AGC's gain register to its output register (``agc_gain[5]_reg`` to
``agc_sample[4]_reg``), the Booth product of the sample and the gain in one stage of the front end, outside
the timing loop. It read -0.010 ns on the ECO's extraction of the routed database. The ECO stage, whose setup
margin is 0.050 ns, swapped drive strengths on the paths under the margin; one swap, ``place11553`` from
``sg13g2_buf_4`` to ``sg13g2_buf_2``, was chosen on the parasitics read before the reroute, and after the
changed nets were routed again the same endpoint read -0.022 ns.

A second ECO pass on a copy of that routed database predicted +0.001 ns from its swaps; its routed result was
lost with the machine. A margin of one picosecond is no fix, and a swap judged before the reroute can lose
what it predicts, as this run showed. Every path from ``agc_sample*_reg`` had at least 0.289 ns of setup slack
on the same extraction, so the fix went into the clock tree stage instead: one ``sg13g2_buf_1`` on the leaf
net of those registers (useful skew; flow/sg13g2.tcl, plan, Useful skew), in commit 4913844. Run signoff-6
is the release run with it.
