=========================
Release 1.2: release note
=========================

Release 1.2 of the PRML read channel ``prml_channel`` adds a read-only
REVISION register, so that software can tell this release and every later ECO
release from releases 1.0 and 1.1. It is built as an ECO on the routed
databases of release 1.1, on both kits from one patch (``eco/eco2_rtl.patch``,
applied after ``eco/eco1_rtl.patch``), and signed off as the levels
``prml_asap7_eco2`` and ``prml_sg13g2_eco2``.

Release 1.2 replaces release 1.1 for new integrations. Release 1.1 differs
from it only in this register, which 1.1 leaves unmapped and reads as 0.

What changed
============

========================================== ======================== ========================
seen by the system                         release 1.1              release 1.2
========================================== ======================== ========================
read at 0x044 (word address 17)            0 (unmapped)             REVISION, 32'h0000_0102
                                                                    (MAJOR 1, MINOR 2)
write to 0x044                             ignored                  ignored
ID at 0x000                                32'h5052_4D4C            32'h5052_4D4C
every other register, field, reset value   as 1.1                   as 1.1
ports, pins, outline, clocks, scan chains  as 1.1                   as 1.1
========================================== ======================== ========================

REVISION is a constant in the fabric domain's read multiplexer (interface
specification, Revision). It holds no state, so it reads its value in the
first transfer after ``hresetn`` rises, during a core reset and beside any
crossing in flight, with no wait state. A driver reads ID, then REVISION: 0
means release 1.0 or 1.1, which nothing readable tells apart, and the driver
then programs SEQ_TIMEOUT by the rule of the integration notes (Release 1.2);
32'h0000_0102 means this release, which needs no time-out at its reset
settings.

The change adds no register and touches no logic of the ``clk_core`` domain.
In the layout it is one product term, ORed onto the read-data inputs of
``hrdata[1]`` and ``hrdata[8]``, of ten new cells on each kit; no released
cell is removed or moved.

The question left open by release 1.1, whether the core can enable the AGC
loop in its first cycle after a reset (where the RTL takes no AGC step and the
reference model does), was decided: it cannot, since ``mode``, from which the
loop enable is decoded, is cleared by the core reset and by the synchronized
fabric reset (plan, ECO 2, AGC start-up). Neither the RTL nor the model was
changed. The control unit bench asserts it at every core edge of its runs.

The bench of 1.2 (``eco/eco2_test.patch``) reads REVISION in the first
transfer after ``hresetn`` rises, during and after a core reset alone, beside
a snapshot and configuration writes in flight, behind a write that waited,
after a write to it, and in byte and halfword reads. On the 1.1 RTL it fails
(``tests/unit/run_revision_on_1_1.sh``, in the landing test: it reads
00000000 where 00000102 is expected).

Contents
========

``make signoff`` builds the release 1.0 levels, then the 1.1 levels from
them, then the 1.2 levels from the 1.1 final databases, and writes the
hand-off views of 1.2 to ``build/KIT_eco2/views/``, the same files as for 1.0
and 1.1 (integration notes, Views). The ECO stage and its targets are
described in the plan (ECO 2).

Status per kit
==============

The figures are from the release run signoff-10 (runs/signoff-10.rst), one
``make signoff`` from an empty build folder that built all six levels and
signed off each.

====================================== ======================== ========================
figure                                 ASAP7                    IHP SG13G2
====================================== ======================== ========================
sign-off verdict                       SIGNOFF PASS (28 passed) SIGNOFF PASS (29 passed)
``signoff run --release``              SIGNOFF PASS (29 passed) SIGNOFF PASS (30 passed)
setup slack, slow corner               +25.1 ps (1.1: +25.1)    +0.007 ns (1.1: +0.008)
hold slack, fast corner                +11.9 ps (1.1: +11.9)    +0.072 ns (1.1: +0.069)
static IR drop, worst rail             2.79% (limit 3%)         0.136% (limit 2%)
power at the workload                  14.9 mW                  69.9 mW
bench runs passing                     12 of 12                 12 of 12
coverage, lines and branches           98.3%, 94.2%             98.2%, 94.1%
mutants caught, all and control        26 of 30, 15 of 20       26 of 30, 16 of 20
cells after routing                    28,786                   38,524
ECO cells added, removed, moved        10, 0, 0                 10, 0, 0
nets rerouted by the ECO               126                      122
====================================== ======================== ========================

The core clock's worst setup and hold slack moved by less than the plan
allows for ECO 2 (about 1 ps on ASAP7 and 0.003 ns on IHP): +0.016 ps and
-0.002 ps on ASAP7, -0.0008 ns and +0.0030 ns on IHP.

Known limits
============

- REVISION cannot tell release 1.0 from 1.1; nothing in the block can.
- The ECO's search for the product term runs on random values and is not a
  proof; sign-off's equivalence check of each ECO level is (design review
  G-1).
- After a configuration load with the AGC loop running, the RTL adds one AGC
  step computed with the old AGC_TARGET and AGC_SHIFT where the model adds
  one with the new ones (design review H-5); it was found by reading and is
  neither simulated nor tested.
- IHP setup slack stays under the ECO margin of the plan (0.050 ns), as in
  1.1: +0.007 ns, on the same core-domain path as in 1.1
  (``u_freq_det.window_longest[0]`` to ``u_freq_det.newer_settled``), which
  ECO 2 does not touch.
- The ECO stage's router rerouted wires away from the new cells, among them
  about 60 to 70 clock nets of each kit, with the tree's cells and connections
  unchanged; the core slack moved within the plan's bound (runs/eco2-1.rst).
