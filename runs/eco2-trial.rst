ECO 2 trial on copies of the release 1.1 databases (run eco2-trial)
===================================================================

Before the release run, the ECO 2 level was built on both kits in a working build folder that held copies
of the signoff-9 databases of release 1.0 and 1.1 (commit 61b3423 for the stage as kept; the first try below
ran before the rectification was written). The machine that ran the trial was replaced before its logs
were copied into the repository, so the figures here are those read off the logs at the time, and the
ASAP7 trial and the IHP trial's sign-off did not finish. The release run signoff-10 built both ECO 2
levels again from an empty build folder and is the run whose figures the README gives.

First try: the whole patched cone
---------------------------------

With the stage of ECO 1 unchanged, ``flow/eco_cones.py`` found the two changed endpoints that the patch
implies, the D inputs of ``u_regs.hrdata[1]`` and ``u_regs.hrdata[8]`` (2 of 3,606), and rebuilt their whole
patched cones, because synthesis of the patched RTL had restructured the read multiplexer in front of them:

=============================== =================== ===================
figure                          IHP SG13G2          ASAP7
=============================== =================== ===================
cells added                     51, and 3 fanout    79
                                split buffers
cells removed                   21                  21
nets routed again by the stage  176                 204
=============================== =================== ===================

This was stopped before detailed routing: for a constant in one read word it moves 21 released cells
out of the read path and routes several times the nets that the change needs.

Kept: a rectification
---------------------

``flow/eco_cones.py --rectify`` (ECO 2 and later, ``flow/eco.mk``) keeps the released logic of each changed
endpoint and ORs one product term onto its old D net. The term is found by simulating both syntheses from
the same random values; each of its literals is then flipped to check that the term is needed and
sufficient on the simulated values, and it is mapped to kit cells by Yosys's abc with the kit's do-not-use
list. On both kits the term is

    ``haddr[11:2] == 17 & hready & hresetn & hsel & htrans[1] & !hwrite``

joined onto ``hrdata[1]`` and ``hrdata[8]``, which 1.1 reads as 0 at that address. The search is random
simulation and not a proof; sign-off's equivalence check of the level is the proof (design review G-1).

=============================== =================== ===================
figure                          IHP SG13G2          ASAP7
=============================== =================== ===================
cells added, removed            10, 0               10, 0
nets routed again by the stage  27                  27
repair on the extraction        none needed         not reached
setup, slow corner (stage)      +0.007 ns           not reached
hold, fast corner (stage)       +0.072 ns           not reached
cells after routing             38,514              not reached
=============================== =================== ===================

The IHP slack figures are the stage's own reading on its extraction, before the repair decided that none
was needed (1.1 at sign-off: +0.008 / +0.069 ns). The ASAP7 trial was in detailed routing when the machine
stopped; its sign-off and the IHP trial's were not run to the end.

Without ``--rectify`` the cone search writes exactly the cone of ECO 1 on both kits (its output was compared
with that of signoff-9), so the 1.1 levels build as released.

Not run in this trial: any ``signoff run`` to a verdict, the picture, and the mutants of the patched RTL.
