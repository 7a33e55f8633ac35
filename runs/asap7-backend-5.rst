ASAP7 strap stacks two cuts wide
================================

Run asap7-backend-4 ended with 820 M3 shorts under the M9 strap columns, where the grid's via stacks from M2
to M9 were as wide as the straps. ``add_pdn_connect -max_columns 2`` now draws each stack two cuts wide, and
its pads on M3 to M8 shrink from 1.6 um to 0.14 um (``flow/asap7_pdn.tcl``). The whole flow was run again
from the grid. The first pass of detailed routing, for comparison::

   run                   violations after pass 0    M3 shorts after pass 0
   asap7-backend-4       12,434                     (647 after pass 8)
   this run              6,852                      84

The markers of this pass are mostly M2 end-of-line keep-outs and rechecks (4,209 of 6,852), as a first pass
on ASAP7 usually shows. The run was stopped after that pass, to rebuild the tree and the routing with the
back-end changes of the same hour (rebuffer chains, slew and load margins). Its placement, tree and global
route read WNS 0.000 ns, TNS 0, hold +10 ps, with 322 ps of insertion delay and 75 ps of skew at the slow
corner before routing. The full route is recorded with the next back-end run.
