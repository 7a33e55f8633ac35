====================================
PRML read channel: integration notes
====================================

The read channel ``prml_channel`` is one flat, logic-only hard block with two
asynchronous clocks. The datapath runs on ``clk_core`` from the ADC port on
the west edge to the AXI4-Stream port on the east edge. The AHB-Lite
registers and the acquisition sequencer run on ``clk_fabric`` in a strip
along the north edge. There are no macros or memories, and all storage
elements are flip-flops.

Both levels sign off in release run signoff-7 (SIGNOFF PASS). ASAP7 passes
all 27 checks that apply to it and IHP SG13G2 all 28. The bench is back at 12
runs, because the ``eq_adapt`` case now ends the ``square_wave`` run, and the
bench, gate-level simulation, coverage and mutants pass on both kits. Sign-off
reads 30.5 ps of setup slack at the slow corner and 11.9 ps of hold slack at
the fast corner on ASAP7, and 0.028 ns and 0.070 ns on IHP. ``signoff run
--release``, which allows nothing open, passes on both levels as well. The items that
matter in a chip are listed under `Open items`_.

All figures and views are from signoff-7 unless a figure names another run.
That run was a ``make signoff`` on a fresh clone of commit 305a4a2 from an
empty build folder, with the flows of commit 958703f, the bench and run
records of commit 305a4a2, and the RTL of commit 20ea656 (the DR-17 fix).

The ASAP7 layout of signoff-7 is that of signoff-6. The final database is the
same file, the views differ only in the dates written into the GDS and SPEF,
and sign-off reads the same timing, clock, power and drop figures, so every
ASAP7 figure below except the mutant count is unchanged from signoff-6. The
IHP layout is new. Its scan stitch now starts scan chain 2 with the first
stage of a synchronizer that ended that chain in signoff-6, and its clock tree
stage splits the loads of any tree buffer that drives more than 8 pins (see
`Clocks`_). The IHP ECO swapped 3 cells and added one, which took setup from
+0.011 ns to +0.028 ns on its own extraction.

================================ ==================== =====================
figure (signoff-7)               ASAP7                IHP SG13G2
================================ ==================== =====================
die                              118.26 x 59.13 um    1,360.80 x 680.40 um
core                             116.10 x 56.97 um    1,353.12 x 672.84 um
``clk_core`` period              941 ps (1.0625 GHz)  5.714 ns (175 MHz)
``clk_fabric`` period            2.5 ns (400 MHz)     20 ns (50 MHz)
cells after routing              28,706               38,459
flip-flops                       3,575                3,575
power at the workload, typical   14.9 mW              69.7 mW
================================ ==================== =====================

Release 1.4
===========

Release 1.4 is release 1.3 with ECO 4 (plan, ECO 4): tracking with the frame sync running and without frame
lock ends after eight windows of the frequency detector (14 to 16 frames of strobes), and the sequencer returns to
FREQ_ACQ by itself (interface specification, Sequencer, tracking limit). REVISION reads 32'h0000_0104. Nothing
else changes for software: the register map, the reset values and the other sequencer rules are those of 1.3.
Each current level is a new layout of the 1.4 RTL by the same flow, with its views in ``build/LEVEL/views/``.
Ports, pins, outline and constraints are those of 1.3; the clock latencies and the scan order are new, so a top
takes the new Liberty views and the chains from the new netlist.

At the reset settings of 1.3 and earlier, about one acquisition in 80 hands over beyond the phase loop's lock-in
(0.8% at 15 equalizer taps, 1.2% at 11), and about one in 2,400 at 15 taps then stays in a false lock in TRACK
(plan, ECO 4). In 1.4
it returns to FREQ_ACQ and locks in the next attempt. One attempt from a core reset to frame lock takes 13.3
frames of 1,932 channel bits at the median and 45.8 at the latest (run acq-2); the plan takes 50 frames for one
attempt, and 117 frames for the latest lock after a core reset, with one return.

SEQ_TIMEOUT counts units of 1,024 fabric cycles. Release 1.4 needs none at its reset settings. Releases 1.0 to
1.3 need one, and a system that programs one on 1.4 keeps it above one attempt of 50 frames at the channel
rate in use, so that it never ends a good attempt:

    TIMEOUT >= 50 x 1932 x f_fabric / (1024 x channel rate)

=========== ============ ================ ================= ================
kit         fabric clock top rate         1.2 GHz grade     66 Mbit/s
=========== ============ ================ ================= ================
ASAP7       400 MHz      40 (950 Mbit/s)  36 (1,073 Mbit/s) 572
IHP SG13G2  50 MHz       30 (160 Mbit/s)                    72
=========== ============ ================ ================= ================

On 1.0 to 1.3 such a time-out returns a false lock 50 frames after the entry into FREQ_ACQ at the latest, and
the next attempt locks within 50 frames more.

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

The three levels of 1.4 are signed off and replace 1.3 for new integrations (figures from run signoff-18). The IHP
level's core clock reaches its registers within 2.113 to 2.673 ns at the slow corner (1.3: 2.069 to 2.638 ns), so a
top takes the latencies from the new Liberty views.

Release 1.3
===========

Release 1.3 mends the equalizer's tap drift with LMS enabled and the launches at the first edge of a fabric
reset, and times ``rst_core_n`` in hold in the ASAP7 shift mode (release note 1.3). REVISION reads
32'h0000_0103. Each current level is a new layout of the 1.3 RTL, and an integration takes its views from
``build/LEVEL/views/``: ``asap7_1062`` at 941 ps, ``asap7_1200`` at 833 ps and ``sg13g2_lp`` at 5.714 ns. The
outline, ports, pins and pin order come from the same floorplan scripts as 1.2, and sign-off's ``frozen``
check holds the 1.2 GHz level to the 1.0625 GHz level's. The 1.3 databases were not compared with 1.2's,
which ``make signoff`` no longer builds. The clock latencies and the scan order are new, so a top must be
timed with the new Liberty views and take the chains from the new netlist. The 1.2 GHz level keeps the six M9
strap pairs of 1.2.2.

===================================== ================= ================= ===================
figure (sign-off of 1.3)               ASAP7 941 ps      ASAP7 833 ps      IHP 5.714 ns
===================================== ================= ================= ===================
sign-off                               SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
setup / hold slack                     +25.9/+11.9 ps    +17.5 / +12.9 ps  +0.036/+0.035 ns
power at the workload, typical         14.91 mW          17.01 mW          53.28 mW
clock network                          3.50 mW           3.94 mW           10.79 mW
static IR drop, worst rail             2.88%             2.38%             0.101%
``clk_core`` insertion, slow corner    240-273 ps        240-284 ps        2.069-2.638 ns
``clk_core`` skew, slow corner         33 ps             43 ps             0.569 ns
===================================== ================= ================= ===================

The three levels of 1.3 are signed off and replace 1.2 and 1.2.2 for new ASAP7 integrations and 1.2.1 for new IHP
integrations (figures from run signoff-17). The IHP level's core clock reaches its registers about 0.5 ns later than
1.2.1's (2.069 to 2.638 ns at the slow corner against 1.543 to 2.093 ns), so a top takes the latencies from its new
Liberty views.

Release 1.2.2 (ASAP7, 1.2 GHz)
==============================

Release 1.2.2 is a 1.2 GHz grade of the 1.2 RTL on ASAP7, a new layout with the core clock at 833 ps (plan,
Speed grade at 1.2 GHz). Function, registers, REVISION value, signal pins, pin order and outline are those of
1.2. Its level ``prml_asap7_1200`` takes its views from ``build/asap7_1200/views/``, the same files as 1.2's,
and an integration at 1.2 GHz takes those views, the functional constraints ``prml_channel_func.sdc`` of the
grade (the block's ``clk_core`` at 833 ps) and the shift constraints, which are those of 1.2. A top at
1.0625 GHz keeps 1.2.

The supply straps differ: six M9 pairs at 19.88 um where 1.2 has four at 28.8 um, so a top lands its grid on
the grade's straps, at the 18 feed points a net of ``signoff/prml_asap7_1200.power.toml``. The clock latencies
differ too, so a top balanced to 1.2 must be timed with the new Liberty views and balanced again, and the scan
chains hold the same flops in a new order.

===================================== ================= ===================
figure                                 1.2 (941 ps)      1.2.2 (833 ps)
===================================== ================= ===================
``clk_core`` period                    941 ps            833 ps
ADC input budget, from the pin         0.376 ns          0.3332 ns
stream and status budget               0.470 ns          0.4165 ns
AHB-Lite and interrupt budget          1.375 ns          1.375 ns
power at the workload, typical         14.90 mW          16.99 mW
clock network                          3.52 mW           3.98 mW
supply current at 0.7 V                about 21 mA       about 24 mA
static IR drop, worst rail             2.79%             2.13%
``clk_core`` insertion, slow corner    254-293 ps        252-306 ps
``clk_core`` skew, slow corner         39 ps             54 ps
Liberty ``clk_core`` tree, slow        217.2 / 268.7 ps  214.9 / 280.8 ps
Liberty ``clk_core`` tree, fast        137.6 / 169.6 ps  135.5 / 175.8 ps
Liberty ``clk_fabric`` tree, slow      89.6 / 99.3 ps    90.0 / 99.9 ps
setup / hold slack                     +25.1/+11.9 ps    +17.0/+10.8 ps
===================================== ================= ===================

The Liberty rows are the rising ``min_clock_tree_path`` and ``max_clock_tree_path`` of the views, min / max.
The 1.2.2 figures are from run 1200-2a and the release run that rebuilt it (runs/asap7-1200-2.rst).

Release 1.2.1 (IHP SG13G2)
==========================

Release 1.2.1 is a new layout of the 1.2 RTL on IHP SG13G2 with a lower-power clock tree (plan, Power
(release 1.2.1)). Function, registers, REVISION value, ports, pins, pin order and outline are those of 1.2.
Its level ``prml_sg13g2_lp`` signs off in the release run signoff-13 (SIGNOFF PASS, and ``signoff run
--release`` passes), so a new IHP integration takes its views from ``build/sg13g2_lp/views/``, the same files
as 1.2's. ASAP7 stays at 1.2.

The LEF abstract has 1.2's footprint, so a floorplan made for 1.2 stands. The clock latencies differ, so a
top that was balanced to 1.2 must be timed with the new Liberty views and its tree balanced again. The
scan chains hold the same flops in a new order, which a test program must take from the new netlist.

===================================== ================= ===================
figure (signoff-13)                    1.2               1.2.1
===================================== ================= ===================
power at the workload, typical         69.85 mW          53.76 mW
clock network                          27.99 mW          12.01 mW
supply current at 1.2 V                about 58 mA       about 45 mA
static IR drop, worst rail             0.136%            0.095%
``clk_core`` insertion, slow corner    1.478-1.935 ns    1.543-2.093 ns
``clk_core`` skew, slow corner         0.457 ns          0.550 ns
``clk_core`` insertion, fast corner    0.642-0.847 ns    0.621-0.830 ns
Liberty ``clk_core`` tree, slow        1.246 / 1.698 ns  1.334 / 1.879 ns
Liberty ``clk_core`` tree, fast        0.574 / 0.778 ns  0.560 / 0.768 ns
Liberty ``clk_fabric`` tree, slow                        0.508 / 0.730 ns
Liberty ``clk_fabric`` tree, fast                        0.213 / 0.303 ns
clock slew at a register, typical      123.6 ps          112.7 ps
setup / hold slack                     +0.007/+0.072 ns  +0.020/+0.064 ns
===================================== ================= ===================

The Liberty rows are the rising ``min_clock_tree_path`` and ``max_clock_tree_path`` of the views, min / max.
In 1.2.1 the latest ``clk_core`` sinks are again the interpolator's Booth digit registers behind their
useful-skew buffers (``u_interp.gen_select[1].digit[1]_reg``, 2.093 ns at the slow corner), and the earliest
is ``lock_lost_count[11]_reg`` (1.543 ns).

Release 1.2
===========

Release 1.2 is release 1.1 with ECO 2 (plan, ECO 2): a read-only REVISION
register at 0x044 reads 32'h0000_0102 (MAJOR 1, MINOR 2), where 1.0 and 1.1
read 0 (interface specification, Revision). Nothing else changes. Ports,
pins, outline, clocks, constraints, the other registers and their reset
values, the scan chains and the ``clk_core`` logic are those of 1.1, and the
views of 1.2 are written by the same steps to ``build/KIT_eco2/views/``.
Release 1.2 replaces 1.1 for new integrations.

A driver reads ID and then REVISION at start-up. REVISION tells 1.2 and later
ECO releases from 1.0 and 1.1, but it cannot tell 1.0 from 1.1, and no other
register can either. Releases 1.0 to 1.3 need a time-out at their reset
settings, programmed by the rule under `Release 1.4`_, which takes one attempt
as 50 frames from the RTL's latest lock of 45.8 frames (run acq-2; the model's
latest was 44.7 frames in run fd-4, and 1.0's 35.9 frames in run fd-3).

The block's figures in release 1.2 are those of 1.1 within a few tenths of a
picosecond on ASAP7 and a few picoseconds on IHP (release run signoff-10,
runs/eco2-1.rst):

=================================== ==================== =====================
figure (signoff-10, release 1.2)    ASAP7                IHP SG13G2
=================================== ==================== =====================
cells after routing                 28,786 (1.1: 28,776) 38,524 (1.1: 38,514)
setup slack, slow corner            +25.1 ps (1.1: same) +0.007 ns (1.1:
                                                         +0.008 ns)
hold slack, fast corner             +11.9 ps (1.1: same) +0.072 ns (1.1:
                                                         +0.069 ns)
``clk_core`` insertion / skew, slow 295 / 40 ps          1.935 / 0.457 ns
static drop, worst rail             2.79%                0.136%
power at the workload, typical      14.9 mW              69.9 mW
=================================== ==================== =====================

The ten new cells sit under the north edge beside the AHB ports, in the
register strip. The ECO stage's router also rerouted wires away from them,
among them about 60 to 70 clock nets of each kit, with the tree's cells and
connections unchanged. The clock figures above are read on the final
database and include that (runs/eco2-1.rst).

Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1 (plan, ECO 1): the frequency detector
aims at a 9T of 578, settles on 573 to 583 and hands over after three windows
in band (Interface specification, Sequencer). Ports, pins, outline, registers,
reset values, clocks and constraints are those of 1.0, and the views of 1.1
are written by the same steps to ``build/KIT_eco1/views/``. A system that
used 1.0 sees these differences:

- FD_SETTLED rises one window (3,864 strobes) later at the earliest, and in
  the reference model a lock from +-3% comes 1.7 to 1.9 frames later at the
  median (run fd-3). No acquisition of 1,024 in the model hands over beyond
  1.0% or fails to lock, but on the RTL about one in 2,400 at 15 taps ends in
  a false lock (plan, ECO 4), so release 1.1 needs a time-out at its reset
  settings, by the rule under `Release 1.4`_ (40 or more on ASAP7 at 950
  Mbit/s and 30 or more on IHP at 160 Mbit/s).
- NCO_INTEGRATOR after frequency acquisition differs by the new target (2 LSB
  of ``run_error`` a window, 0.2% of the rate at the top rates).
- The ID register reads the same in both releases, and so does every other
  register, so software cannot tell them apart (REVISION, added in 1.2, reads 0
  in both).
- One scan chain holds one more flop (``u_freq_det.oldest_settled``, ahead
  of ``u_freq_det.older_settled``): chain 1 on ASAP7, now 443 flops with
  inversion parity 1, and chain 3 on IHP, now 443 flops. The other chains are
  those of 1.0 (Scan).
- Setup at the slow corner is +25.1 ps on ASAP7 (1.0: +30.5 ps) and
  +0.008 ns on IHP (1.0: +0.028 ns), with the worst path of both ending at
  ``run_error``; hold, IR drop, power and the clock figures are within 1% of
  1.0 (runs signoff-8 and signoff-9). On IHP the new flop sits on the clock leaf
  ``clknet_leaf_88_clk_core_regs``, since the leaf of ``older_settled``
  already drove 8 sinks.

Views
=====

``make views KIT=asap7`` (or ``KIT=sg13g2``) writes the hand-off views of one
kit to ``build/KIT/views/`` from the final database, and first redoes any
stage whose inputs have changed. It ends with a read-back check, described
below. ``make signoff`` builds both kits from the RTL to the views, runs the
project's checks on the final databases and then a whole ``signoff run`` of
each level.

========================================== ====================================================
file                                       contents
========================================== ====================================================
``prml_channel.gds``                       layout with fill, as signed off
``prml_channel.lef``                       abstract with the signal pins, supply pins on every
                                           grid layer above the signal layers, and the signal
                                           layers obstructed over the outline
``prml_channel.v``                         netlist without fill, tap, end-cap and decap cells
``prml_channel_pg.v``                      netlist with supply connections and all cells
``prml_channel_slow.lib``, ``_fast.lib``   timing and power model of the functional mode, with
                                           supply pins, one per corner
``prml_channel_slow.spef``, ``_fast.spef`` extracted parasitics, one per corner
``prml_channel_func.sdc``                  functional constraints as read on the final database
``prml_channel_shift.sdc``                 scan shift constraints as read on the final database
========================================== ====================================================

============ ========================= ==========================
view corner  ASAP7                     IHP SG13G2
============ ========================= ==========================
slow         SS, 0.63 V, 100 C         1.08 V, 125 C
fast         FF, 0.77 V, 0 C           1.32 V, -40 C
============ ========================= ==========================

The timing models are written by ``write_timing_model``, each in a session
that holds only its corner, because with both corners loaded the fast model
would get the slow clock-to-output. The constraints used for them leave out
``set_driving_cell``, so no arc contains our port driver, and the drivers of
the SoC are timed against the models as they are. The models cover the
functional mode only. Scan shift is timed on the netlist and SPEF with
``prml_channel_shift.sdc``. No typical-corner views are written.

Each model has the supply pins VDD and VSS with a voltage map, leakage, and
the internal power of the clock pins from ``report_power`` at its own corner.
That power uses the default activity of OpenSTA rather than the workload, so
it is not an estimate of use. The models give 71.6 mW (slow) and 122.7 mW
(fast) on ASAP7, and 76.6 mW and 120.7 mW on IHP, against the workload figures
in the table above.

The read-back check links the LEF and both models into a test top, counts the
timing arcs of every port, looks for an access point on every signal pin and
reads the power of each model back. KLayout then compares the pins, labels
and grid shapes of the GDS with the LEF. In signoff-7 it passed on both kits.
All 164 signal pins link and have an access point, and the GDS grid matches
the LEF supply pins shape for shape. The ports without arcs are ``hresp``,
``htrans[0]``, ``hwdata[31:24]``, ``scan_en`` and ``test_mode``.

ASAP7 has one set of extraction rules, so both SPEF files hold the same
values. The IHP files are extracted with the kit's OpenRCX rules and scaled
by their ``*C_UNIT`` line, 1.12 pF at the slow and 0.88 pF at the fast
corner, as sign-off scales them. A reader that ignores that line will take the
slow IHP capacitance 12% low.

Pins
====

Pins are placed by a script from the port table in PRML read channel: the
plan (Pins). Positions are measured from
the south end of the west and east edges and from the west end of the north
and south edges, from the LEF of the views of signoff-7. The LEF of both kits
is the same file as in signoff-6, and the pins have not moved since signoff-5.

====== ================================================ ==== ====================== ============================
edge   ports                                            pins ASAP7                  IHP SG13G2
====== ================================================ ==== ====================== ============================
west   ``adc_data[7:0]``, ``clk_core``, ``rst_core_n``  10   M4, 13.84 to 14.70 um  Metal3, 160.80 to 169.44 um
east   ``m_axis_*``                                     43   M4, 28.14 to 32.17 um  Metal3, 320.16 to 360.48 um
north  ``clk_fabric``, ``hresetn``, AHB-Lite            88   M5, 55.40 to 88.62 um  Metal2, 618.66 to 1,020.18 um
north  ``scan_en``, ``test_mode``, ``scan_in``,         18   M5, 92.27 to 113.48 um Metal2, 1,062.18 to 1,305.78 um
       ``scan_out``
south  ``sts_*``, ``irq``                               5    M5, 59.15 to 59.53 um  Metal2, 680.82 to 684.18 um
====== ================================================ ==== ====================== ============================

The LEF obstructs the signal layers over the whole outline, M1 to M7 on ASAP7
and Metal1 to Metal5 on IHP. Signals inside are routed from M2 to M7 and from
Metal2 to Metal5. Above these layers the LEF holds only the supply pins, on M8
and M9 (ASAP7) and TopMetal1 (IHP), and leaves the space between them open.
The top level may still route over the block only on Pad (ASAP7) and
TopMetal2 (IHP), so its router must be kept off M8, M9 and TopMetal1 over the
outline by a blockage of its own.

Clocks
======

``clk_core`` enters on the west edge beside ``adc_data``, 13.93 um (ASAP7) and
161.76 um (IHP) from the southwest corner. Its tree runs as a trunk along the
datapath, with the ACS cluster on one balanced branch. ``clk_fabric`` enters on
the north edge, 62.89 um and 618.66 um from the northwest corner, and its tree
stays in the register strip. The two clocks are asynchronous. Each crossing
inside the block goes through a two-flop synchronizer or a held word with a
request and an acknowledge. The SoC needs no phase relation between them, but
``clk_fabric`` must run at no more than half the frequency of ``clk_core``.
After a fabric reset the core loads no word before the third core edge after
the first fabric edge with ``hresetn`` high (interface specification, Fabric
reset alone), so a configuration word or command launched one fabric cycle
later is acknowledged without being loaded unless two core edges fall within
that cycle, one of them to cover a synchronizer that resolves late.

===================================== ================ ================ ===================== =====================
figure                                ASAP7 slow       ASAP7 fast       IHP slow              IHP fast
===================================== ================ ================ ===================== =====================
``clk_core`` insertion, min/mean/max  254 / 267 / 293  153 / 162 / 178  1.479 / 1.661 / 1.935 0.643 / 0.729 / 0.847
``clk_core`` skew                     39               25               0.456                 0.204
``clk_core`` mean arrival, budgets    260.7            159.1            1.661                 0.729
``clk_fabric`` mean arrival, budgets  109.4            67.3             0.710                 0.307
Liberty ``clk_core`` tree, min/max    216 / 267        137 / 168        1.247 / 1.698         0.575 / 0.778
Liberty ``clk_fabric`` tree, min/max  90 / 99          57 / 64          0.475 / 0.617         0.215 / 0.284
===================================== ================ ================ ===================== =====================

ASAP7 figures are in ps and IHP figures in ns. Insertion and skew come from
``make clock-report`` on the final database, against caps of 350 ps and 80 ps
on ASAP7 and 2.7 ns and 0.6 ns on IHP. That report is nominal (OCV derates
off) and includes the port driver of the kit on the clock pin. The mean
arrivals are the reference that the SDC helper of sign-off measured for the
port budgets. The Liberty rows are the
rising-edge ``min_clock_tree_path`` and ``max_clock_tree_path`` of the views,
which count from an ideal edge at the pin, and these are the figures a
SoC tree should balance to.

On IHP the clock tree stage puts two ``sg13g2_buf_1`` in front of the clock
pins of ``u_nco.wrap_reg`` and of the twelve
``u_interp.gen_select[*].digit[*]_reg``, and one in front of the eight
``agc_sample*_reg``, so that the setup paths into them close. The digit
registers are the latest ``clk_core`` sinks (1.935 ns at the slow and 0.847 ns
at the fast corner, at ``u_interp.gen_select[2].digit[2]_reg``), and the IHP
maximum insertion and skew above include this intended delay. The same
register has the worst clock slew that sign-off reads at the typical corner,
124 ps against a limit of 150 ps. On ASAP7 the worst clock slew is 35 ps
against 60 ps.

The IHP Liberty limits every pin to a fanout of 8, clock nets included. A
gated tree whose sinks lie close together can come out of the tree builder
with one buffer driving all of its leaf buffers, so the clock tree stage
splits the loads of any such buffer by position under extra buffers of the
same cell. In signoff-7 this happened once, and the 16 leaf buffers of
``u_lms_label.line_clock`` now hang under two ``sg13g2_buf_16``
(``clk_split_*``) with 8 each. ASAP7 has no fanout limit, so its tree is not
split.

ADC handoff
-----------

The ADC register sits beside the block on the undelayed core clock, and
``adc_data`` goes into our port register with no FIFO. Its budget therefore
counts from the ``clk_core`` pin. The SoC must guarantee that, measured from
the rising edge of ``clk_core`` at our ``clk_core`` pin, every bit of
``adc_data`` changes no earlier than 0 ps and settles no later than 376 ps
(ASAP7) or 2.29 ns (IHP), at both corners. That window has to hold the ADC's
clock-to-output, the wires to the west edge and the skew between the ADC
register's clock pin and our ``clk_core`` pin. A late ADC clock uses up the
376 ps side and an early one the 0 ps side.

Our insertion delay is already inside the setup and hold of ``adc_data`` in
the Liberty, which count from the pin. The path from the pins to the port
register is padded so that it holds while the data change at the clock edge.
The ADC register must therefore be clocked from the point that drives our
``clk_core`` pin and must not be balanced to our registers. A tree that
treated it as an ordinary sink would delay it by about our mean arrival (261
ps at the slow ASAP7 corner) and leave about 115 ps of the 376 ps for the
clock-to-output of the ADC and the wires (0.63 ns of 2.29 ns on IHP). The
plan caps our insertion delay at 350 ps and 2.7 ns for this handoff, because
both the hold pad and the setup it costs grow with the tree.

Port budgets
============

The other budgets count from the mean clock arrival at our registers (table
above), because their partners sit on the SoC's balanced trees. The SoC must
clock the stream, status and AHB-Lite partners at that mean arrival, within
the uncertainty that sign-off assumed (28 ps setup and 8 ps hold on ASAP7,
170 ps and 50 ps on IHP). At the slow corner the ``clk_core`` port registers
lie within 14 ps (ASAP7) and 76 ps (IHP) of the mean, and the ``clk_fabric``
port registers within 3 ps and 117 ps. No register delayed for useful skew
ends a scan chain in signoff-7, so none of them counts as a port register.

The budget is the external delay the SoC may use, from the locked limits and
the SDC. The minimum side of each budget is 0. Inputs are driven by
``BUFx4_ASAP7_75t_L`` or ``sg13g2_buf_4`` and outputs loaded with 4 fF or
10 fF, and the Liberty figures are read at those loads. They give the worst
bit of the group, counted from the clock pin. The slow column holds the setup
or the latest clock-to-output, and the fast column the hold or the earliest
clock-to-output. The slack is sign-off's worst endpoint slack on a path
from or to the group, setup at the slow and hold at the fast corner.

ASAP7, in ps, views and sign-off of signoff-7 (the same as in signoff-6):

============================ ========== ======= ========= =============== =============== ==============
ports                        clock      counted budget    slow, setup or  fast, hold or   slack, setup /
                                        from              clock-to-output clock-to-output hold
============================ ========== ======= ========= =============== =============== ==============
``adc_data[7:0]``            clk_core   pin     in 376    381             -66             135.1 / 30.4
``m_axis_tready``            clk_core   mean    in 470    89              95              61.7 / 27.6
``m_axis_t*`` outputs        clk_core   mean    out 470   405             207             269.7 / 47.5
``sts_*``                    clk_core   mean    out 470   415             215             259.7 / 50.8
``hresetn``, AHB-Lite inputs clk_fabric mean    in 1,375  513             31              442.7 / 15.1
``hrdata``, ``hreadyout``    clk_fabric mean    out 1,375 249             118             928.0 / 42.7
``irq``                      clk_fabric mean    out 1,375 261             145             923.6 / 69.4
============================ ========== ======= ========= =============== =============== ==============

IHP SG13G2, in ns, views and sign-off of signoff-7:

============================ ========== ======= ======== =============== =============== =================
ports                        clock      counted budget   slow, setup or  fast, hold or   slack, setup /
                                        from             clock-to-output clock-to-output hold
============================ ========== ======= ======== =============== =============== =================
``adc_data[7:0]``            clk_core   pin     in 2.29  2.49            -0.82           0.718 / 0.606
``m_axis_tready``            clk_core   mean    in 2.86  0.86            0.35            0.111 / 0.180
``m_axis_t*`` outputs        clk_core   mean    out 2.86 2.10            0.85            1.902 / 0.145
``sts_*``                    clk_core   mean    out 2.86 2.38            0.89            1.419 / 0.196
``hresetn``, AHB-Lite inputs clk_fabric mean    in 11    4.88            0.07            3.004 / 0.121
``hrdata``, ``hreadyout``    clk_fabric mean    out 11   1.34            0.46            7.965 / 0.145
``irq``                      clk_fabric mean    out 11   1.60            0.61            7.778 / 0.269
============================ ========== ======= ======== =============== =============== =================

On IHP the Liberty setup of ``adc_data`` leaves 0.76 ns of the 5.714 ns
period after the budget and the setup uncertainty.

The thinnest port margins are on ASAP7, where the AHB-Lite inputs have
15.1 ps of hold and ``m_axis_tready`` has 27.6 ps of hold and 61.7 ps of
setup. ``hresp`` is tied low, and ``htrans[0]`` and ``hwdata[31:24]`` reach no
register, so these ports have no arc.

``rst_core_n`` has no budget. It reaches only the two asynchronous-clear flops
of the reset synchronizer and is bounded by a maximum delay of one core period
(941 ps or 5.714 ns) to them. The Liberty shows that bound as a setup arc
against ``clk_core`` (-201 ps and -0.77 ns at the slow corner), which the top
should not use. The top should constrain ``rst_core_n`` as an asynchronous
input.

Resets
======

Both resets are active low. ``rst_core_n`` may be asserted and released at any
time. It clears the first two flops of ``prml_reset_sync``, and the core reset
that two plain flops later drives the core is asserted and released on
``clk_core`` edges. ``hresetn`` is the AHB-Lite reset. It must be asserted and
released synchronously to ``clk_fabric``, because it is used directly as the
synchronous reset of the fabric logic and is timed with the AHB-Lite inputs.

At power-up both resets must be low together, with both clocks running, for at
least 8 cycles of each clock (7.5 ns of ``clk_core`` and 20 ns of
``clk_fabric`` on ASAP7, 45.7 ns and 160 ns on IHP). Only this overlap clears
``m_axis_tvalid`` and the toggles of the crossings. After the release the first
beat on the stream is a closing beat with ID 7, and the fabric sends one reload
of the configuration to the core.

Either reset can later be applied alone, and each crossing survives it. The
exact cycles are given in the Interface of the PRML read channel (Resets).

======================= ================================================ ================================================
ports                   ``rst_core_n`` alone                             ``hresetn`` alone
======================= ================================================ ================================================
``m_axis_*``            a beat already presented is held until accepted, ``m_axis_tvalid`` and a presented beat are not
                        and the first beat after the reset is a closing  changed. The core is commanded to idle two core
                        beat with ID 7                                   cycles later, and a frame in progress ends with
                                                                         a closing beat that carries its ID
``sts_*``               0 from the third ``clk_core`` edge after         follow the core as it goes idle
                        ``rst_core_n`` falls
``hrdata``,             not changed                                      ``hreadyout`` 1, ``hrdata`` 0 and ``irq`` 0 from
``hreadyout``, ``irq``                                                   the first edge at which ``hresetn`` is low
AHB-Lite transfers      served, see `While the core is in reset`_        none taken while low. The first transfer may
                                                                         start at the first edge with ``hresetn`` high
registers               kept. STATUS.CORE_IN_RESET is 1 and the          all registers and the sequencer take their
                        configuration is reloaded after the release      reset values. The core stays idle until the
                                                                         sequencer is started again
======================= ================================================ ================================================

A core reset alone raises no interrupt, and a fabric reset alone drops the
events that the core raised before or during it.

Stream receiver
===============

The stream is AXI4-Stream on ``clk_core`` with a 32-bit ``m_axis_tdata``, a
4-bit ``m_axis_tkeep`` and ``m_axis_tuser``, and ``m_axis_tlast``. A frame of
1,932 channel bits leaves in 61 beats, bit ``j`` of the frame in
``m_axis_tdata[j mod 32]`` of beat ``j div 32``.

============ ============================ ============ ======= ==================
beat         ``m_axis_tdata``             ``tkeep``    tlast   ``tuser``
============ ============================ ============ ======= ==================
0 to 59      32 frame bits                4'b1111      0       {ID, 1'b0}
60           bits 1,920 to 1,931 in       4'b0011      1       {ID, 1'b0}
             [11:0], the rest 0
closing      0                            4'b0001      1       {ID or 7, 1'b1}
============ ============================ ============ ======= ==================

ID is the sync ID (0 to 6), or 7 when the flywheel supplied the sync. A
closing beat ends a frame that was cut short, and the receiver must accept one
at any point of a frame. It follows each core reset, a FIFO overflow, and a
stop of the frame sync by the sequencer or by ``hresetn``. Frames are sent only
while the frame sync is locked and the sequencer enables streaming. The first
frame sent is the one that starts at the third sync hit.

At the top rate a beat is written every 32 / r cycles (36 on ASAP7 at
r = 0.894, 35 on IHP at r = 0.914), and a frame takes 2,161 and 2,113 cycles,
of which 61 must see ``m_axis_tready`` high. The output FIFO has four entries.
Data beats use at most three, and the fourth is kept for a closing beat.

* A data beat that finds three data beats waiting ends the frame with a
  closing beat, and the rest of that frame is dropped.
* A frame whose first beat finds no free data entry is dropped whole.
* Each such frame counts once in FRAMES[31:16] and pulses ``sts_overflow``.

A receiver that holds ``m_axis_tready`` low therefore sees, after the release,
at most three data beats, then a closing beat, then the next frame that starts.

AHB-Lite master
===============

The slave decodes ``haddr[11:2]`` and answers all transfers with OKAY. A
transfer starts when ``hsel``, ``hready`` and ``htrans[1]`` are high, so IDLE
and BUSY are answered without effect. Reads return the whole word, and
unmapped addresses read 0. Narrow writes change only the lanes that ``hsize``
and ``haddr[1:0]`` select.

Reads never wait. Writes do not wait either, except a write to one of the four
configuration registers (NCO_FREQ, NCO_RECIP, LOOP_GAINS, FRONT_END) while the
previous configuration word is still crossing to the core. The wait states of
the second of two back-to-back configuration writes are:

=========== ======================== ===================== ==================
kit         core / fabric period     RTL simulation        bound (interface)
=========== ======================== ===================== ==================
ASAP7       941 ps / 2.5 ns          3 or 4, by phase      3 to 5
IHP         5.714 ns / 20 ns         3                     3 to 5
=========== ======================== ===================== ==================

The RTL simulation column is the count ``2 + (F1 - L)`` of the interface
specification (Configuration crossing), which the control unit test checks at
each kit's periods. The bound adds one cycle for each synchronizer whose first
stage resolves late; no gate-level or hardware measurement stands behind it.

The bus master should poll STATUS.CFG_BUSY if it must not stall.

While the core is in reset
--------------------------

The fabric sees the core in reset while STATUS.CORE_IN_RESET or STATUS.RELOAD
is 1. Until the reload after the core reset is launched, the bus does not wait
on the core:

* A configuration write whose address phase ends in that time completes with
  no wait state into the fabric register and launches nothing. The reload
  delivers the final values.
* A configuration write already waiting is released at the next edge.
* Counter reads return the last snapshot, and a write to SNAPSHOT is ignored.
* The sequencer goes to FREQ_ACQ, unless it is IDLE, and waits there.

Configuration writes after the reload launch wait for it like any other. A
core reset of any length, even one shorter than a fabric cycle, is followed by
a reload.

Interrupt and status outputs
============================

``irq`` is a ``clk_fabric`` flop loaded with the OR of the IRQ_STATUS bits
that IRQ_ENABLE enables. An IRQ_STATUS bit is set by its event and cleared by
writing 1 to it, and the event wins when both meet at one edge. A core event reaches
IRQ_STATUS three fabric edges after the core edge that raised it (four where a
synchronizer flop resolves a cycle late), and
two events of one kind closer than about two fabric cycles may set the bit
once.

=== ============= ==========================================
bit name          set when
=== ============= ==========================================
0   SYNC_LOST     the frame sync loses lock at the third consecutive miss
1   FIFO_OVERFLOW a frame is cut or dropped by the FIFO
2   FRAME_LOCKED  the synchronized frame lock rises
3   SEQ_TIMEOUT   the sequencer's frame-lock timeout expires
=== ============= ==========================================

The four ``sts_*`` outputs are ``clk_core`` flops and are 0 in core reset.
``sts_frame_lock`` and ``sts_timing_lock`` are levels. ``sts_sync_hit`` and
``sts_overflow`` are pulses of one core cycle (941 ps or 5.714 ns), so a
consumer on another clock must catch them in the ``clk_core`` domain.
Overflows are also counted in FRAMES[31:16], together with the frames ended by
a stop of the frame sync, and software reads that count through SNAPSHOT.

Power
=====

The block has one supply pair, VDD and VSS, and its supply pins are the
straps of its grid above the signal layers. The SoC grid lands on the top
straps at the feed points that sign-off uses as ideal sources
(``signoff/prml_asap7.power.toml`` and ``signoff/prml_sg13g2.power.toml``).
The SoC's drop up to the feed points is the SoC's share, and our limit counts
from them.

=================================== ================================ =================================
figure                              ASAP7                            IHP SG13G2
=================================== ================================ =================================
supply                              0.7 V                            1.2 V
rails                               M1 and M2, 0.54 um pitch         Metal1, 7.56 um pitch
straps that are the supply pins     M9, 1.6 um, four pairs at        TopMetal1, 2.2 um, 23 per net at
                                    28.8 um pitch, full core height, 60.48 um pitch, full core height
                                    and M8, 0.288 um, every 21.6 um,
                                    with the via pads under M9
other straps                        none                             Metal5, 1.8 um, every 60.48 um
feed points per net                 12, three per strap, 19.0 um     115, five per strap, 134.7 um
                                    apart                            apart
drop limit from the feed points     3%, 21 mV                        2%, 24 mV
static drop, VDD / VSS              2.80% (19.6 mV) / 2.68%          0.12% (1.48 mV) / 0.14%
                                    (18.8 mV)                        (1.63 mV)
power at the workload, typical      14.9 mW                          69.7 mW
layers left to the top level        Pad                              TopMetal2
=================================== ================================ =================================

On ASAP7 the worst drop lies in the south half of the core, at a logic cell
for VDD (60.0, 17.0 um) and at a clock buffer of the ACS tree for VSS (56.2,
17.3 um). The ASAP7 VDD drop is 0.20 points under its limit with all 24 feed
points as ideal sources, so the SoC grid must reach all of them. The workload
power runs on the typical corner with activity from a simulation without cell
delays, so glitch power is left out.

Scan
====

Every flip-flop except the two asynchronous-clear flops of the reset
synchronizer is a scan flop, in eight chains stitched after global placement.
No chain mixes the two clocks. No chain ends on the first stage of a
synchronizer, because that stage must feed its second stage and nothing else,
and the stitch moves such a stage to the start of its chain (chain 2 on
IHP). ``scan_en`` selects the scan inputs and opens all clock gates.
``test_mode`` makes the core reset follow ``rst_core_n`` directly, and
``rst_core_n`` must be held high through the shift. In that mode it is an
input of ``clk_core`` with the budget of the scan ports, timed in setup and
hold to the synchronous resets and the clock gates' enables, so a tester may
also drive it in a capture cycle. In the functional mode the SoC must hold
``scan_en`` and ``test_mode`` at 0.

In shift mode both clocks run at 10 ns (100 MHz) on ASAP7 and 40 ns (25 MHz)
on IHP, and each scan port may use 50% of that period outside the block.
``scan_en`` is not held by case analysis in shift mode. It is timed against
both clocks to every scan flop and clock gate, and must settle within half a
shift period of each capture. Sign-off reads a shift setup slack of 4.075 ns
and hold of 11.9 ps on ASAP7, and 14.004 ns and 0.070 ns on IHP. The ASAP7
hold figure is a scan path into ``u_stream_out.entry[1][2]_reg``, and
``scan_en`` itself has 24.5 ps of hold. With ``test_mode`` at 1 the block is
timed at the shift period only, so capture cycles in test mode should run at
that period too.

======= ============== ============ ================= ============
chain   clock          ASAP7 flops  ASAP7 inversion   IHP flops
======= ============== ============ ================= ============
0       ``clk_core``   442          0                 442
1       ``clk_core``   442          0                 442
2       ``clk_core``   442          0                 442
3       ``clk_core``   442          0                 442
4       ``clk_core``   442          0                 442
5       ``clk_core``   442          0                 442
6       ``clk_core``   443          1                 443
7       ``clk_fabric`` 478          0                 478
total                  3,573                          3,573
======= ============== ============ ================= ============

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The ASAP7 scan flop has
only an inverted output, so a chain with inversion 1 delivers the complement
of the bits shifted in. The IHP chains do not invert. The lengths and
inversions were read by ``scripts/scan_trace.tcl``, which walks each chain back
from its ``scan_out`` port on the final database of signoff-7 and stops with a
failure on a broken or missing chain. The scan shift check of the same run
(``scripts/scan_shift``) shifted 40 bits through each chain of both final
databases without an error.

Open items
==========

============================================== ====== ============================================== ==============
item                                           kit    figure                                         run
============================================== ====== ============================================== ==============
frequency hand-over (design review R-5 and     1.0 to about 1.2% of acquisitions from +-3% hand      fd-2, fd-3,
F-2)                                           1.3    over beyond 1.25% and 2 of 502 on IHP never    acq-2
                                                      lock while SEQ_TIMEOUT is 0 (1.0, model). On
                                                      the RTL of 1.1 to 1.3 about one acquisition
                                                      in 2,400 at 15 taps stays in a false lock.
                                                      A system on 1.0 to 1.3 programs a time-out.
                                                      Fixed in 1.4 by the tracking limit
latency through the centre tap (design review  RTL    about 25 cycles at the reset taps, against 18  labels-1
F-3)                                                  through the newest tap, which is what the
                                                      plan counts
clock slew                                     IHP    124 ps against a limit of 150 ps at the        signoff-7
                                                      typical corner, at a register behind the
                                                      ``sg13g2_buf_1`` pairs of the useful skew
thin timing margins                            both   ASAP7 setup +30.5 ps at ``dc_sample[4]_reg``,  signoff-7,
                                                      hold +11.9 ps on a scan path into              signoff-9,
                                                      ``u_stream_out.entry[1][2]_reg``. IHP setup    signoff-10
                                                      +0.028 ns at ``dc_sample[4]_reg``. In 1.1
                                                      the worst paths end at ``run_error``: ASAP7
                                                      +25.1 ps, IHP +0.008 ns. In 1.2 (signoff-10)
                                                      ASAP7 +25.1 ps, IHP +0.007 ns on the same
                                                      paths
static drop                                    ASAP7  VDD 2.80% and VSS 2.68% against 3%             signoff-7
DRC                                            ASAP7  the deck checks 36 of the 72 windows of the    signoff-7
                                                      die in one draw, and the other 36 were not
                                                      checked in this run
LVS                                            ASAP7  traced metal to cell pins, the kit has no LVS  signoff-7
                                                      deck
DRC density                                    IHP    not checked by sign-off                        signoff-7
timing loop latency                            RTL    18 cycles in every strobe alignment, which is  labels-1
                                                      the cap, so the loop has no cycle left for a
                                                      further register
mutants surviving                              RTL    both kits catch 26 of the 30 drawn over all    signoff-7,
                                                      modules (survivors 14, 18, 28, 30), at their   mutants-2
                                                      bar. Of the 20 in control logic ASAP7
                                                      catches 15 (survivors 94, 98, 101, 102, 108)
                                                      and IHP 16 (98, 101, 102, 108). ``eq_adapt``
                                                      does not catch 14 (reset value of
                                                      ``y_hold``) or 18 (slicer output bit 3 stuck
                                                      at 1)
============================================== ====== ============================================== ==============
