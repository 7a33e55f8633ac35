ECO mechanics on a trial patch (run eco1-trial)
===============================================

Before the frequency hand-over fix was chosen, we tried the ECO stage on a patch of one comparator: the
settle band of the frequency detector moved from 572..580 to 577..585, target and window count unchanged.
It is not the fix of release 1.1 (run fd-3 chose another), and it was used only to see whether the stage
builds a clean, signed-off layout from the release's routed database, and what it costs.

The patched RTL was synthesized by the release's script on both kits (commit 0d8616e, trial patch not
committed). The first comparison of the two netlists by gate structure found 3,431 of 3,694 endpoints
changed: synthesis had built the core reset's test bypass from other gates (``a21o`` and ``nor2b`` in
place of two ``nand2``), which feeds every register. The comparison was rewritten to simulate both
netlists from the same random values at every register output and input port, and then found exactly
one changed endpoint, ``u_freq_det.newer_settled_reg/D``. A net of the start database that gives the
same values as a net of the new cone is used in its place, which cut the new cone from 72 to 9 cells on
IHP (15 on ASAP7).

=============================== =================== ===================
figure                          IHP SG13G2          ASAP7
=============================== =================== ===================
changed endpoints               1 of 3,605          1 of 3,605
new cone, cells                 9                   15
released cone, cells            80                  95
cells added, removed            9, 6                15, 9
nets routed again by the stage  33                  44
first detailed-route pass       713 violations      183 violations
patch and route, 4 threads      22 min              45 min
=============================== =================== ===================

The first detailed-route pass finds several hundred violations even around a few new cells, and the
later passes clear them by rerouting neighbours: sign-off counted 191 rerouted nets on IHP for 33 touched
ones.

Sign-off of the IHP trial level (``signoff run signoff/prml_sg13g2_eco1.toml``, no goals set yet) passed
22 checks, among them ``drc``, ``lvs``, ``routing``, ``antenna``, ``equiv``, ``rtl``, ``slack`` and
``frozen``::

    PASS  frozen       5 of 5 items passed, 177 s
    PASS  lvs          8 of 8 items passed, 489 s
    figures: ... setup_slack_ns=0.027583 hold_slack_ns=0.070982 ...
    cells_added 9   cells_moved 0   cells_removed 6   cells_resized 0   nets_rerouted 191

Setup and hold equal the release's (+0.028 ns and +0.071 ns). The bench, and the checks that run it,
failed as expected, since the trial RTL ran with the bench and cases of 1.0: the workload matched 11 of
30 frames, fd_plus and fd_minus ran out of samples, and the square_wave run never saw FD_SETTLED with a
9T of 576 outside the trial band. ``record`` had no row for the level.

Faults found and fixed on the way:

- The stage read a path's slack as if it were in ns; OpenSTA's path objects give seconds. Every slack
  read as zero, so the repair started on a block that needed none and stopped on RSZ-0074 (no tree from
  global routes, as in the release's own ECO stage). Slacks are now converted, and a stopped repair
  leaves the patched block as it was.
- Both kits' make runs of the ECO rewrote the stamp of the shared patched sources at the same time and
  one failed. The stamp is now written through a file of the process's own, and ``make signoff`` patches
  the sources once before the levels start.
- On the first ASAP7 run of the chosen patch the old-cone sweep freed a net twice, since one net can
  reach the list from two removed cells, and OpenROAD stopped with a corrupted heap. The sweep now holds
  nets by name.

Not run: sign-off of the ASAP7 trial level, and any timing repair (the trial cone met its margins,
+0.063 ns of setup and +0.313 ns of hold on IHP).
