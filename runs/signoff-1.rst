First whole sign-off of both levels
===================================

Both levels went from the frozen RTL (e2dc808) through the whole flow and a whole ``signoff run`` with
``--record`` (``runs/signoff.csv``). IHP: routing on 8 threads, about 40 min of detailed routing, no ECO change;
sign-off 18 min. ASAP7: 66 min of detailed routing; sign-off 12 min.

=================================  ==========================  ==========================
check                              ASAP7                       IHP SG13G2
=================================  ==========================  ==========================
bench (RTL)                        14 of 16, 2 pending (DR-17) 16 of 16
gatesim (synthesized, final)       20 of 24, the same 2 runs   24 of 24
coverage, mutants                  cannot run (the 2 runs)     pass (97.8% lines, 26 of 30)
equiv, rtl, structure, crossings   pass                        pass
slack                              setup +12.7 ps; hold        setup -1.503 ns at slow,
                                   -1.4 ps at FF on one scan   162 endpoints; hold +0.084 ns
                                   input; removal in shift
                                   (fixed, see below)
clocks, electrical, sdc            pass                        pass
exceptions                         one reason not found        pass
                                   (see below)
power                              13.5 mW                     61.0 mW
ir                                 VDD 3.29%, VSS 3.88%        0.14%
placement, grid, routing           pass                        pass
antenna                            no rules                    pass
drc, lvs                           pass                        pass
=================================  ==========================  ==========================

Own checks on the final databases, all passing: scan shift through the 8 chains, four-state reset
simulation, ACS report (ASAP7 +69.8 ps, IHP -394 ps, one register a loop), utilization (ASAP7 56.7% placed,
IHP 60.2%), SLVT share (ASAP7 1.1%), clock report (ASAP7 338 / 29 ps, IHP 2.211 / 0.495 ns at the slow
corner) and the feed points against the grid.

What was done by hand
---------------------

- ASAP7's ECO stage found hold at -1 ps in the flow's extraction, added two hold buffers and started a
  detailed route of the block. Its first two passes left 216 and 207 markers, M1 and M2 spacing next to
  cells that legalisation had moved. It was stopped, and the final database was made from the routed
  database (``6_eco.odb`` copied from ``6_route.odb``). Sign-off then found the same hold miss (-1.4 ps).
  The ECO's legalisation should move only the new cells (unchanged cells locked around
  ``detailed_placement``); that change is not made yet.
- The IHP final database was filled with the finishing script as it stood before SLVT fillers were added
  for ASAP7; the change does not touch IHP.
- The first scan shift of the IHP final netlist lost bits on chain 4: the kit's flops are UDPs, whose
  outputs change in the same delta cycles as the clock tree's buffers. The models that the script uses
  now give flop outputs 10 ps, and the shift passes.
- The ASAP7 shift mode timed the release of ``rst_core_n`` to the synchronizer's asynchronous clears
  (removal -44 ps at SS). The tester holds ``rst_core_n`` high through a shift, so the shift SDC now has a
  false path for hold from that port. The exceptions check of this run read the SDC while it was being
  edited and reported a line without its reason. A timing run (``--only timing --record``) on the same
  database with the final shift SDC, which also bounds that release by a maximum delay as the
  constrained check asks, leaves only the hold item open: removal, exceptions, constrained, sdc and
  clocks pass.

Open after this run
-------------------

- IHP setup at the slow corner (the timing gap of the README).
- ASAP7 IR drop: the M9 straps lie 7.2 to 10.4 um from the core's west edge and 19.3 to 22.5 um from its
  east edge, and the worst drop (27 mV on VSS) sits at x = 113 um. Centring the strap grid or adding a
  fifth pair is the fix; it changes the grid, so everything from placement is run again.
- ASAP7 hold at -1.4 ps, pending the ECO fix above.
