ECO stage trials on the ASAP7 routed block
==========================================

In runs signoff-2 and signoff-3 neither level's ECO stage found a miss, so its repair path did not run. To
exercise it, ``flow/6_eco.tcl`` was run on a copy of the ASAP7 routed database of signoff-2
(``6_route.odb`` with its extracted SPEF files, in a scratch build folder) with two edits made only in the
trial's copy of the script: the repair starts unconditionally, and the ASAP7 hold margin is 15 ps instead of
5 ps, so that hold repair has work to do. The block's extracted hold before the trial is +2 ps at the fast
corner, setup +14 ps at the slow corner.

Trial 1 (script of commit b2cb178, 4 threads)
---------------------------------------------

Repair added 292 hold buffers and changed 580 nets. The 28,700 unchanged cells were locked around
``detailed_placement``, so only the new cells moved. Detailed routing converged: 506, 202, 198 and then 0
markers in four passes, 38 minutes. (In run signoff-1, without the locks, two passes had left 216 and 207.)
The stage then stopped on its own check: the database was not fully routed. 83 nets had no wire, all of
them new nets of the hold buffers (``net3672`` and on). The script had started the incremental global
route after the repair, so the router never learned of the nets the repair had made, and they got no
guides.

Fix (commit a2760f7): ``global_route -start_incremental`` now comes before the repair, and the stage ends
the incremental route even when the repair changed nothing.

Trial 2 (script of commit a2760f7, 3 threads)
---------------------------------------------

The same edits and inputs. Repair added the same 292 buffers (28,992 cells) and 580 nets changed. Detailed
routing: 621, 211, 194 and then 0 markers, 56 minutes on 3 threads. Every net routed, ``6_eco.odb``
written. After the ECO, the flow's extraction reads hold +14 ps at the fast corner (margin 15 ps) and setup
+15 ps at the slow corner.

Not done: sign-off was not run on the trial's database (it is a scratch copy with a raised margin, not a
result of the flow). Each ECO costs a detailed route of the whole block's dirty regions, about 40 to 60
minutes on ASAP7 at 3 or 4 threads, however few cells change.
