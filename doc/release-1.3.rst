=========================
Release 1.3: release note
=========================

Release 1.3 of the PRML read channel ``prml_channel`` mends two faults of release 1.2 in the RTL and one in
the ASAP7 constraints, and is laid out again at each current level: ASAP7 at 1.0625 GHz (``prml_asap7_1062``),
ASAP7 at 1.2 GHz (``prml_asap7_1200``) and IHP SG13G2 at 175 MHz with the low-power clock tree
(``prml_sg13g2_lp``). Each level is a new layout of the 1.3 RTL by the whole flow. REVISION reads
32'h0000_0103, so a driver can tell 1.3 from 1.2. Ports, registers, reset values and every other function are
those of 1.2.

What changed
============

========================================== ============================ ===============================
seen by the system                         release 1.2, 1.2.1, 1.2.2    release 1.3
========================================== ============================ ===============================
REVISION at 0x044                          32'h0000_0102                32'h0000_0103
equalizer taps with LMS_EN                 drift above a quarter of     every 32nd LMS strobe moves
                                           the bit rate until frames    each tap one accumulator step
                                           carry wrong bits             toward its reset value
launch due at the first edge of a          still launched; the next     dropped; the next write has no
fabric reset (A0)                          write waits, CFG_BUSY or     wait state, busy flags read 0
                                           CMD_BUSY reads 1
ASAP7 shift mode, ``rst_core_n``           hold not timed on any path   timed in setup and hold, except
                                                                        removal at the two asynchronous
                                                                        clears of the reset synchronizer
========================================== ============================ ===============================

The equalizer fault (design review N-1) made release 1.2 lose bits after about 200 frames of steady reading
with LMS enabled at the top ASAP7 rate: over 5.3 million bits at +0.3% frequency error, asymmetry 0.05 and
DC 3 LSB it wrote 27,340 wrong bits into 1,925 of 2,723 frames, and release 1.3 none (run long-read-1). A
system that runs 1.2 with LMS_EN at 0 sees no difference in 1.3 except REVISION.

The crossing fault (N-2) is seen only when ``hresetn`` falls at an edge with a launch due. Release 1.3 then
launches nothing at that edge, as the interface specification (Fabric reset alone) states.

Layout
======

Every level is laid out again by the whole flow from the 1.3 RTL. The flows differ from those of 1.2 in three
ways: the ASAP7 shift constraints time ``rst_core_n`` in hold; on the IHP level, global placement no longer
times the unloaded input ports and the design repair runs again after the antenna repair on global routes;
and on the 1.2 GHz level, hold repair on global routes keeps a setup margin of 10 ps and the ECO stage
moves the tdata branch ahead of a shared hold buffer and puts the delay at the endpoint that needs it. On
the IHP level the flow repairs to a fanout of 7.

===================================== ================ ================ ====================
figure (sign-off of 1.3)              ASAP7 941 ps     ASAP7 833 ps     IHP 5.714 ns
===================================== ================ ================ ====================
setup / hold slack                    +25.9 / +11.9 ps +17.5 / +12.9 ps +0.034 / +0.033 ns
power at the workload, typical        14.91 mW         17.01 mW         55.69 mW
clock network                         3.50 mW          3.94 mW          13.17 mW (goal 13.0)
static IR drop, worst rail            2.88%            2.38%            0.102%
``clk_core`` insertion, slow corner   240-273 ps       240-284 ps       1.849-2.437 ns
sign-off                              SIGNOFF PASS     SIGNOFF PASS     SIGNOFF OPEN
===================================== ================ ================ ====================

The IHP level meets setup and misses only its clock network goal, 13.17 mW against 13.0 mW, which stands in
``signoff/pending`` (SIGNOFF OPEN): the flow repairs it to a fanout of 7, the clock tree included, so that antenna
diodes cannot take a net over the library's limit (runs lp13-6 to lp13-9). It is not signed off, and 1.2.1 stays
the signed-off IHP layout. The 1.2 GHz level signs off (SIGNOFF PASS, setup +17.5 ps) and replaces 1.2.2 for new 1.2 GHz integrations. The 1.0625 GHz level signs off (SIGNOFF PASS). Figures from runs signoff-16 and
a1200-17 (``runs/release-13-closure.rst``).

Contents
========

``make signoff`` builds the three levels and writes each level's hand-off views to ``build/LEVEL/views/``, the
same files as in 1.2 (integration notes, Views). A level can be built alone with ``make views clock-report
KIT=asap7 VARIANT=1062``, ``KIT=asap7 VARIANT=1200`` or ``KIT=sg13g2 VARIANT=lp``. The ECO levels of releases
1.0 to 1.2 are built at commit 876a1a4 (README).
