ECO stage on the routed IHP block
=================================

The ECO stage (``flow/6_eco.tcl``) was brought up on the routed IHP database of run sg13g2-backend-7, whose
extracted layout had 9 slew and 2 load misses. Three tries, 4 threads:

=====  ===========================================================  ==========================================
try    what happened                                                 change
=====  ===========================================================  ==========================================
1      crash in ``sta::max_fanout_violation_count`` after extraction  fanout misses are left to the report
2      ``DRT-1010`` non-orthogonal wires on ``irq``, ``hrdata[5]``      extraction moved to a session of its own
       and a scan net: ``extract_parasitics`` in the same session       (``flow/extract.tcl``); the routed
       had changed the router's patches                                  database is written before the
                                                                         final extraction
3      1 buffer added, 6 nets changed, 44 nets rerouted; detailed      ``repair_design`` given the 20% slew and
       route 974, 878, 870, 2, 0 violations in 12 minutes; but          load margins, here and on global
       slew misses 9 before and 9 after, load misses 2 and 1            routes (``flow/6_route.tcl``)
=====  ===========================================================  ==========================================

In the third try the router converged, but the repair missed its aim. ``repair_design`` works on its own
estimate of the nets it looks at, not on the extracted values, and put the worst net near 2.4 ns::

   place17314/A                            2.51    2.91   -0.40 (VIOLATED)
   _40862_/Y                               2.51    2.90   -0.40 (VIOLATED)

``_40862_`` is a ``sg13g2_nor2_1`` driving eight placement buffers. With a 20% margin the estimate falls
inside the repair's reach. The stage now also re-extracts and prints the counts after the repair (``ECO
after``), so a miss like this one shows in the log. Not tried on this database with the margins: the current
databases are routed with them, and their ECO runs are recorded with the back-end runs.
