Routed databases lost at the end of the stage
=============================================

Runs asap7-backend-6 and sg13g2-backend-9 both routed clean and were both lost in the last seconds of the
routing stage. Each session ended with a Tcl error after its last report, and make deleted the database::

   ASAP7   Design area 3947 um^2 60% utilization.
           Error: 6_route.tcl, 105 can not find channel named "file5"
   IHP     [INFO ANT-0002] Found 0 net violations.
           Error: 6_route.tcl, 103 extra characters after close-quote

ASAP7's script has 104 lines. ``flow/6_route.tcl`` had been edited while both sessions ran (the fallback for
a congested incremental route, then the order of the checkpoint), and openroad reads its script as it goes,
so each session read the new text from the old offset. The ECO bring-up (run eco-1) ended the same way, on
``invalid command name ".rpt"``, after an edit of its script.

====================  ================  ================  ================================
run                   global route      detailed route    what was learnt
====================  ================  ================  ================================
asap7-backend-6       WNS -3 ps,        7,060, 802, 482,  two-cut strap stacks route clean
                      TNS -7 ps         11, 0 (66 min)
sg13g2-backend-9      WNS -3.95 ns      14,314, 5,250,    incremental route after repair
                                        4,989, 0          congested; the full reroute
                                        (58 min)          that follows routes clean
====================  ================  ================  ================================

The routing stage now writes its database before its checks and ends its session explicitly, and IHP
routing runs on eight threads (``ROUTE_THREADS``). A stage script is not edited while a stage runs from it.
Both kits were routed again from the tree; those runs are recorded with the sign-off runs.

The IHP worst path at global route is 35 cells from an interpolator digit select to ``interp_sample[6]``,
9 ns of logic against the 5.71 ns period: the IHP timing gap of the README, not a fault of the back end.
