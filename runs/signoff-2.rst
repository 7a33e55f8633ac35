Whole sign-off from an empty build folder (`make signoff`)
==========================================================

``SIGNOFF_ARGS=--record make signoff`` ran once, uninterrupted, at commit b2cb178 (RTL e2dc808, frozen) on an
empty build folder: synthesis, floorplan, grid, placement, clock tree, routing, ECO, fill, GDS and the
hand-off views of both levels side by side, then the own checks and a whole ``signoff run`` of each level.
Nothing was done by hand. It started at 11:58 and ended at 13:47 (1 h 49 min).

Changes since signoff-1 (runs/signoff-1.rst):

- ASAP7 grid: the four M9 strap pairs are centred on the core (first pair 12.42 um from the west edge, the
  last ending 12.48 um from the east edge, against 7.2 and 19.3 um before), so no rail hangs more than
  about 12.5 um from its last stack (plan, Power grid). The feed points were generated again from the new
  grid (``make feed-points KIT=asap7``).
- ECO stage: unchanged cells are locked around ``detailed_placement`` so that only new and resized cells
  move. Neither level's ECO found a miss in this run (ASAP7 extracted hold +2 ps, IHP no slew, load or hold
  miss), so this change was not exercised here; see "ECO trial" below.

Step times (``build/signoff-make``): IHP flow 4,845 s, ASAP7 flow 5,521 s (routing 4 passes to 0 markers on
4 threads; IHP 8 passes on 8 threads), reset simulation 282 s and 618 s, IHP sign-off 1,187 s, ASAP7
sign-off 753 s.

=================================  ==========================  ==========================
check                              ASAP7                       IHP SG13G2
=================================  ==========================  ==========================
bench (RTL)                        14 of 16, 2 pending (DR-17) 16 of 16
gatesim (synthesized, final)       20 of 24, the same 2 runs   24 of 24
coverage, mutants                  cannot run (the 2 runs)     pass (26 of 30, control
                                                               16 of 20)
equiv, rtl, structure, crossings   pass                        pass
slack                              pass: setup +17.4 ps (SS),  setup -1.503 ns at slow,
                                   hold +1.9 ps (FF)           162 endpoints (pending);
                                                               hold +0.084 ns
clocks, electrical, sdc            pass                        pass
constrained, exceptions            pass                        pass
power                              13.5 mW                     61.0 mW
ir                                 VDD 2.86%, VSS 2.71%        VDD 0.14%, VSS 0.12%
                                   (at most 3%)                (at most 2%)
placement, grid, routing           pass                        pass
antenna                            no rules                    pass
drc, lvs                           pass                        pass
verdict                            OPEN (second run, below)    OPEN
=================================  ==========================  ==========================

The first ASAP7 verdict was FAIL only because four rows of ``signoff/pending`` had nothing left under them:
hold at the fast corner in both modes (now +1.9 ps on the same scan input,
``u_eq.gen_group[0].queue_negative[6]_reg/SI``) and static drop on both rails. The rows were removed and a
second whole ``signoff run signoff/prml_asap7.toml --record`` on the same databases read SIGNOFF OPEN (23
passed; open: bench, coverage, mutants and gatesim, all through the two DR-17 runs). The IHP figures equal
signoff-1's: placement and routing repeat exactly at pinned thread counts.

IR drop, ASAP7: the worst points moved from the east edge (27 mV on VSS at x = 113 um in signoff-1) to the
interior: VDD 20 mV at a clock buffer at (90.6, 3.5) near the south edge, VSS 19 mV at (56.0, 24.3). The
margin to the 3% bar is 0.14 points on VDD.

Own checks (``build/signoff-make``), all passing on the final databases:

============================  ==============================  ==============================
check                         ASAP7                           IHP SG13G2
============================  ==============================  ==============================
scan shift, 8 chains          0 errors                        0 errors
four-state reset simulation   0 unknown control outputs       0 unknown control outputs
ACS loop report, slow corner  10 loops of one register,       10 loops of one register,
                              +68.3 ps, 20 cells              -394.3 ps, 22 cells
utilization                   56.7% placed, 59.3% final       60.2% placed, 65.6% final
SLVT share                    1.1%                            (ASAP7 only)
clock report, slow corner     insertion 339 ps, skew 25 ps    insertion 2.211 ns, skew 0.495 ns
clock report, fast corner     insertion 208 ps, skew 23 ps    insertion 0.914 ns, skew 0.199 ns
feed points against the grid  12 + 12 on 4 straps a rail      115 + 115 on 23 straps a rail
============================  ==============================  ==============================

Thin margins that this run leaves: ASAP7 hold +1.9 ps at the fast corner (the flow's own extraction read
+2 ps, so the ECO stage, which repairs only a miss, changed nothing), ASAP7 setup +17.4 ps, ASAP7 VDD drop
0.14 points under the bar.

Open after this run: the IHP setup gap and the ACS loop on IHP (README, Open), the two DR-17 bench runs on
ASAP7 with the gatesim, coverage and mutant checks that need them.
