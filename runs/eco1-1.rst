ECO 1 on the routed databases of release 1.0 (run eco1-1)
========================================================

The chosen patch (target 578, band 573 to 583, a third settled flag) was built into the final databases of
release 1.0 by the ECO stage, first in the working build and then in the release build of run signoff-8,
with the flow scripts of the commits named below. Each row is one build of the ECO level from its start
database; the IHP level took five.

Cone
----

``flow/eco_cones.py`` on the syntheses of the released and the patched RTL::

   IHP:   15 of 3607 endpoints changed, 1 new registers, new cone 107 cells (released cone 135),
          leaves: 33 register pins, 0 ports, 23 kept nets
   ASAP7: 14 of 3606 endpoints changed, 1 new registers, new cone 116 cells (released cone 162),
          leaves: 28 register pins, 0 ports, 40 kept nets

The changed endpoints are ``run_error[11:1]``, ``u_freq_det.newer_settled``, the settled status flop of the
control block and the new ``u_freq_det.oldest_settled`` (D, and RESET_B on IHP), which is what the patch
implies (design review G-1). ``run_error[0]`` is merged with ``longest[0]`` in both syntheses, as in 1.0.

Builds
------

======= ======= ================================================= ================= ============== =========
build   kit     stage as built                                    setup after       fanout misses  outcome
                                                                  routing (ns)
======= ======= ================================================= ================= ============== =========
1       both    kept nets of any depth, no sizing (7a066f7)       IHP -0.760,       6 (IHP)        stopped
                                                                  ASAP7 +0.0215
2       IHP     sizing before routing (e1db866)                   not routed; the   6              replaced
                                                                  release's
                                                                  comparator ahead
                                                                  of the new
                                                                  subtractor read
                                                                  -0.59 estimated
3       both    kept nets no deeper than the patched net,         IHP -0.032,       6 (IHP)        ASAP7
                sizing before routing (9820a26 to b98e8bc)        ASAP7 +0.0251                    signed off
4       IHP     repair after routing on estimates: clock leaf     -0.063 after the  1              taken back
                move, fanout split, sizing (b98e8bc)              repair                           by the judge
5       IHP     fanout split and clock leaf before routing        -0.082, then      0              taken back
                (aa38fe4), repair after routing on placement      -0.101 after the                 by the judge
                estimates (c3102f4)                               repair
6       IHP     sizing after routing on the extraction (1197c13)  -0.082, then      0              kept,
                                                                  +0.008 after the                 signed off
                                                                  repair
======= ======= ================================================= ================= ============== =========

What the builds showed:

- Reusing a net of the start database wherever it gave the same values put the release's longest-run
  comparator ahead of the new subtractor on IHP, four levels more than synthesis had made, and the path read
  -0.76 ns after extraction. A kept net must now lie no deeper than the net that it replaces.
- The new cells come at synthesis sizes and their nets at synthesis fanout: one ``or2`` of the new cone drove
  14 pins, and the new cone's extra loads took four release nets (``run_window_end``, ``pair_length[4]``,
  ``window_longest[4]``, a comparator net) over IHP's fanout limit of 8. The new register first joined the clock
  leaf of ``older_settled``, which then drove 9 sinks.
- repair_design stops on a net that also feeds a held cell (RSZ-3006), and repair_timing on the routed block
  times the nets that it changes by wire-load models or estimates, which read the IHP cone 0.1 ns off in both
  directions. Both of its repairs read worse after the reroute and extraction, and the judge took them back as
  it should.
- Splitting the fanout puts a buffer on the new comparator path and costs setup (-0.032 to -0.082 ns on IHP).

ASAP7 closed at build 3: setup +25.1 ps, hold +11.9 ps, no repair needed (the cone met its margins on the
extraction), 117 cells added, 47 removed, 203 nets touched by the stage. Its sign-off is in run signoff-8.

IHP closed at build 6. The stage sized the new cells itself on the extracted parasitics, which a change of
drive strength leaves in place, and kept a size only where the slack through the cone rose::

   ECO before: slew 0 cap 0 fanout 0 setup -0.0823 cone_setup -0.0823 hold 0.0723 cone_hold 0.2089
   ECO SIZING round 1: 27 cells of the cone on the paths, 7 resized, worst 0.242 ns
   ECO: 0 cells added by the repair, 77 nets routed again
   ECO after: slew 0 cap 0 fanout 0 setup 0.0082 cone_setup 0.0082 hold 0.0693 cone_hold 0.2091
   ECO: the repair is kept

The sizing predicted +0.242 ns and the reroute and extraction read +0.008 ns: legalising the larger cells moved
them and their nets were routed again. The IHP level therefore closes setup with 8 ps, under the ECO margin of
0.050 ns, which the plan asks the stage to reach. Builds 1 to 5 are the three attempts that missed before it;
the release's own IHP setup margin (+0.028 ns) was already under it.
