=========================
Release 1.4: release note
=========================

Release 1.4 of the PRML read channel ``prml_channel`` mends one fault of release 1.3 in the RTL and is laid out
again at each current level: ASAP7 at 1.0625 GHz (``prml_asap7_1062``), ASAP7 at 1.2 GHz (``prml_asap7_1200``)
and IHP SG13G2 at 175 MHz with the low-power clock tree (``prml_sg13g2_lp``). Each level is a new layout of the
1.4 RTL by the whole flow, with the flow settings of 1.3. REVISION reads 32'h0000_0104. Ports, registers, reset
values and every other function are those of 1.3.

What changed
============

========================================== ============================ ===============================
seen by the system                         release 1.3 and earlier      release 1.4
========================================== ============================ ===============================
REVISION at 0x044                          32'h0000_0103                32'h0000_0104
acquisition whose phase acquisition        stays in a false lock in     returns to FREQ_ACQ after 14 to
starts beyond the lock-in, STREAM_EN 1,    TRACK, no frame lock, until  16 frames of tracking without
SEQ_TIMEOUT 0                              SEQ_TIMEOUT or RESTART       frame lock, and locks again
SEQ_TIMEOUT at the reset settings          needed (integration notes,   not needed
                                           Release 1.4)
========================================== ============================ ===============================

At the reset settings the frequency detector hands over with an error of 0.32% rms, and about one acquisition in
80 at 11 or 15 taps hands over beyond 0.8%, which is the phase loop's lock-in at 15 taps (1.2% at 11 taps). Such
an acquisition can settle in a false lock several percent off frequency, where no sync is found: on the 1.3 RTL
one of 2,400 acquisitions from +-3% at 15 taps never locked (run acq-2). Release 1.4 counts the windows of the
frequency detector while tracking with the frame sync running and without frame lock, and after eight (two
frames of strobes each) the sequencer returns to FREQ_ACQ by itself (plan, ECO 4; interface specification,
Sequencer). The same acquisition then locked 34.9 frames after its core reset. A good acquisition reaches frame
lock within 3.0 frames of tracking in every run, so the limit never ends one. One attempt takes 13.3 frames at the
median and 45.8 at the latest; the plan takes 50 frames for one attempt and 117 frames for the latest lock after a
core reset with one return (runs acq-1 and acq-2, ``runs/acquisition-1.rst``).

A system on 1.3 or earlier programs SEQ_TIMEOUT by the rule of the integration notes (Release 1.4), which now
takes one attempt as 50 frames, above the RTL's latest lock of 45.8 frames (the model's 44.7 frames, which the
rule used before, is below it).

Layout
======

Every level is laid out again by the whole flow from the 1.4 RTL with the flow settings of 1.3. The logic adds
a four-bit counter, one status flop and a synchronizer of two flops; each level holds 3,586 flops in its eight scan
chains.

===================================== ================ ================ ====================
figure (sign-off of 1.4)              ASAP7 941 ps     ASAP7 833 ps     IHP 5.714 ns
===================================== ================ ================ ====================
setup / hold slack                    +14.5 / +11.3 ps +17.3 / +10.0 ps +0.085 / +0.031 ns
power at the workload, typical        14.97 mW         17.00 mW         52.78 mW
clock network                         3.53 mW          3.97 mW          10.77 mW (goal 13.0)
static IR drop, worst rail            2.94%            2.16%            0.090%
``clk_core`` insertion, slow corner   243-278 ps       247-278 ps       2.113-2.673 ns
``clk_core`` skew, slow corner        35 ps            31 ps            0.560 ns
cells after routing                   29,796           30,153           40,215
sign-off                              SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
===================================== ================ ================ ====================

All three levels sign off (SIGNOFF PASS). The 1.0625 GHz level's setup slack is 11 ps below 1.3's and its worst
static drop 2.94% against 3%; the IHP level's insertion delay stands 27 ps under its cap of 2.7 ns; the 1.2 GHz
level's placed utilization, 61.3%, stays above the plan's window (README, Open). Figures from run signoff-18
(``runs/release-14.rst``).

Contents
========

``make signoff`` builds the three levels and writes each level's hand-off views to ``build/LEVEL/views/``, the
same files as in 1.3 (integration notes, Views). A level can be built alone with ``make views clock-report
KIT=asap7 VARIANT=1062``, ``KIT=asap7 VARIANT=1200`` or ``KIT=sg13g2 VARIANT=lp``. The RTL of 1.4 is that of 1.0
with the patches of ECO 1 to ECO 4 (``eco/``), made in ``build/eco4`` by ``make eco-sources ECO=eco4``.
