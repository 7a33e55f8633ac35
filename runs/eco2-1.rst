ECO 2 on the routed databases of release 1.1 (run eco2-1)
========================================================

The ECO 2 levels of the release run signoff-10 (runs/signoff-10.rst): ``make views clock-report KIT=k
ECO=eco2 THREADS=4``, called by ``make signoff`` in a fresh clone of commit 52679e0 with an empty build folder,
started from ``build/KIT_eco1/final.odb`` that the same run had built. Each level was built once, with no
step by hand.

Cone
----

``flow/eco_cones.py --rectify`` on the syntheses of the 1.1 and the patched RTL (``build/KIT_eco2/eco_cone.rpt``)::

   IHP:   2 of 3606 endpoints changed, 0 new registers, rectified by 10 cells (released cone 128 kept),
          leaves: 0 register pins, 15 ports
   ASAP7: 2 of 3606 endpoints changed, 0 new registers, rectified by 10 cells (released cone 210 kept),
          leaves: 0 register pins, 15 ports
   hrdata[1]_reg/D = old | (!haddr[10] & !haddr[11] & haddr[2] & !haddr[3] & !haddr[4] & !haddr[5]
                            & haddr[6] & !haddr[7] & !haddr[8] & !haddr[9] & hready & hresetn & hsel
                            & htrans[1] & !hwrite)
   hrdata[8]_reg/D = the same term

The term is a read transfer at word address 17 (0x044), which is what the patch implies: 32'h0000_0102
sets bits 1 and 8, and 1.1 reads 0 there. Sign-off's equivalence check proved the routed netlist equal to
the synthesis of the patched RTL on both kits (3,576 registers' next states, 81 outputs, with scan off).

Stage
-----

====================================== ===================== =====================
step                                   IHP SG13G2            ASAP7
====================================== ===================== =====================
cells added (rectification)            10                    10
fanout split buffers                   0                     0
nets routed again by the stage         27                    27
detailed route, violations by pass     524, 498, 498, 0      164, 92, 91, 7, 2, 0
repair on the extraction               none needed           none needed
patch and route, 4 threads             7 min                 27 min
level from synthesis to views          17.5 min              34 min
====================================== ===================== =====================

The repair stage read its own extraction after the reroute (``6_eco.log``): IHP setup +0.0074 ns, new cone
+2.645 ns, hold +0.0723 ns; ASAP7 setup +0.0251 ns, new cone +0.379 ns, hold +0.0119 ns. The new cone met
its margins, so no repair was made and nothing was judged.

Before and after
----------------

Sign-off figures of the 1.1 level (before) and the 1.2 level (after), both from run signoff-10. The 1.1
figures equal those of signoff-9.

=================================== ============== ============== ============== ==============
figure                              ASAP7 1.1      ASAP7 1.2      IHP 1.1        IHP 1.2
=================================== ============== ============== ============== ==============
setup slack, slow corner            +25.118 ps     +25.134 ps     +0.008185 ns   +0.007399 ns
worst setup endpoint                run_error[9]   run_error[9]   newer_settled  newer_settled
hold slack, fast corner             +11.910 ps     +11.908 ps     +0.069308 ns   +0.072332 ns
worst hold endpoint                 stream_out     stream_out     have_crossing  u_eq.line[188]
                                    entry[1][2]    entry[1][2]    (SCD)          (SCD)
static IR drop, VDD / VSS           2.786 /        2.791 /        0.1241 /       0.1240 /
                                    2.664%         2.675%         0.1358%        0.1358%
power at the workload               14.82 mW       14.90 mW       69.85 mW       69.85 mW
placed cells (sign-off)             28,776         28,786         38,514         38,524
cell area                           4,119.1 um2    4,120.0 um2    600,316 um2    600,418 um2
wire length                         99,946 um      100,116 um     1,200,250 um   1,200,610 um
clock insertion / skew, slow        295 / 40 ps    295 / 40 ps    1.936 /        1.935 /
                                                                  0.457 ns       0.457 ns
cells added / removed / moved       117 / 47 / 0   10 / 0 / 0     114 / 59 / 0   10 / 0 / 0
                                    (ECO 1)        (ECO 2)        (ECO 1)        (ECO 2)
nets rerouted (sign-off)            359 (ECO 1)    126            399 (ECO 1)    122
mutants, all and control            27/30, 15/20   26/30, 15/20   26/30, 15/20   26/30, 16/20
=================================== ============== ============== ============== ==============

The targets set before the run (plan, ECO 2) were met on both kits: cells_added 10 (at most 13),
cells_removed 0 (0), cells_moved 0 (0), nets_rerouted 126 and 122 (at most 325). ``frozen`` passed: no
change to ports, pins, pin order, outline or clock tree.

Core clock slack against 1.1. Every worst path above is in the ``clk_core`` domain. ASAP7 moved by +0.016 ps
(setup) and -0.002 ps (hold). On IHP setup fell by 0.0008 ns on the same path, and the worst hold rose by
0.0030 ns; the 1.1 worst hold path (``stage_window_end[0]`` to ``have_crossing``) reads +0.0749 ns in 1.2,
0.0056 ns better. Every drop is below the bound of the plan (about 1 ps on ASAP7 and 0.003 ns on IHP).

Reading the IHP setup path arc by arc: the data arrives 0.1 ps earlier; the capture clock arrives 0.8 ps
earlier, with the load of the ``clk_core`` port net down from 132.67 to 132.34 fF and small changes in the
tree buffers' loads. On the 1.1 worst hold path the leaf buffer ``clkbuf_2_2__f_u_freq_det.input_clock``
is 5.5 ps faster. Both come from clock nets whose wires the stage changed, not from the coupling of
neighbours alone:

Nets whose routing changed
--------------------------

The final DEFs of 1.1 and 1.2 from the same run were compared net by net. On IHP 112 nets have other
wires and 10 are new (sign-off counts 122); 28 of the changed nets have a changed segment within 50 um of
the new cells, and 84 lie farther, up to 750 um away. 70 of those 84 are clock nets, 68 of them with the
clock tree's non-default rule. On ASAP7 (a die of 118 x 59 um, so every net is near) 118 nets have other
wires (2 of them the same segments in another order), 57 of them clock nets, 52 with the non-default rule. The stage destroys the wires of the 27 touched nets only; the first pass of the
detailed router then reported violations over the whole die (IHP: 434 Metal1 spacing, 58 Metal2 to Metal4
spacing, 27 shorts), and its later passes rerouted the nets around them, clock nets among them. ECO 1 did
the same on the 1.0 databases (226 changed nets on IHP, 65 of them clock nets; 196 and 75 on ASAP7). The clock tree's cells and
connections are unchanged (``frozen``), and insertion and skew stay within 1 ps, but the stage keeps fewer
of the released wires than it states. The counts come from ``tests/probes/def_net_diff.py``.

Probe: the stage's routing with no change (run eco-route-probe-1)
-----------------------------------------------------------------

``tests/probes/eco_route_probe.tcl`` runs only the routing steps of ``flow/eco_patch.tcl`` (the routing
layers and adjustments, ``remove_fillers``, ``global_route -start_incremental`` and ``-end_incremental``,
``detailed_route``) on the IHP 1.1 final database of signoff-10, with no cell or net changed, 4 threads. The
router's first pass reported 463 violations in the signed-off layout (434 Metal1 spacing, 29 Metal2
spacing), cleared them by its fourth pass, and left 83 nets with other wires, 70 of them clock nets (68 with
the tree's non-default rule), all more than 50 um from the ECO 2 cells. A second probe without
``remove_fillers`` gave the same 463 violations and the same 83 nets. So the far reroutes of ECO 2 (84 nets,
70 clock nets) are the stage's own routing steps on the released database, whatever the patch; the fillers
are not the cause. Sign-off's DRC passes the same layout, and its routing check notes that nets with a
non-default rule are held to the LEF's spacing and not to the rule's, which suggests, without proof, that
the router flags the clock nets' non-default spacing where the released routing does not meet it. Not
fixed: a change to the stage would change the 1.1 levels that make rebuilds as released, and needs its own
run. ASAP7 was not probed.


Layout
------

``runs/asap7-eco2.png`` and ``runs/sg13g2-eco2.png`` (``make eco-picture KIT=k ECO=eco2``; here the same
two scripts on the run's final databases) show the 1.1 layout coloured by unit and the ten new cells
as white squares. On both kits they sit at the top edge, inside the register block (purple) and near the
AHB ports that the term reads.
