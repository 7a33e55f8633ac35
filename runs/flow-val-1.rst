Flow check of the margins, the outline rule and the shift constraints
=====================================================================

Before the release run we ran ``make signoff`` on an empty build folder at commit 792afc6, the RTL of
the first freeze (e2dc808) with the flow changes of this round: the IHP repair allowance of 0.11,
the outline held within the freeze outline, the ECO margins over sign-off, the route-stage hold
margin of 15 ps on ASAP7, and ``scan_en`` left free in shift mode. The run was stopped once it had
shown what it was for, before the ASAP7 finish stage and during the IHP sign-off, because the
release run on the rebalanced RTL needed the cores.

ASAP7 ECO in a flow run
-----------------------

The route stage repaired hold to 15 ps on global routes, and the extraction of the routed block
still read 2 ps, so the loss between the two was 13 ps here (8 ps in run signoff-2). The ECO stage
started its repair on the hold margin of 5 ps:

::

   ECO before: slew 0 cap 0 setup 0.010 ns hold 0.002 ns
   ECO: 2 instances added, 6 nets changed
   ECO: 28940 unchanged cells locked for legalisation
   ECO after: slew 0 cap 0 setup 0.016 ns hold 0.011 ns
   FIGURE 6_eco drc 0

The detailed route of the six nets converged to no violation, but it took about 45 minutes on 4
threads, since the router checks every region that the change touches. This is the first time the
repair path ran in the flow itself rather than in a trial on a copy (run eco-2).

IHP outline
-----------

The allowance of 0.11 gave a die of 1,315.44 x 657.72 um and a placed utilization of 59.8%, and the
own utilization check passed. The own feed-point check failed, as it must: the committed feed points
belong to the grid of the freeze outline. The extracted setup slack came out at -1.398 ns, against
-1.271 ns on the larger die of run signoff-3 with the same RTL. The rebalanced RTL of the release
run is larger and comes back to the freeze outline under the outline rule.

Shift mode
----------

The shift-mode figures with ``scan_en`` free were taken on the databases of run signoff-3 before this
run (commit 51c8dd3) and are unchanged there: IHP setup 13.356 ns, hold 0.076 ns; ASAP7 3.930 ns
and 1.9 ps. The IHP sign-off of this run was stopped before its timing check finished in shift
mode.

Not done: the ASAP7 finish, views and sign-off of this run, and the IHP sign-off past its timing
check.
