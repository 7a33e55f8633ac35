Interface of the PRML read channel
==================================

The channel ``prml_channel`` takes one 8-bit ADC sample per cycle of
``clk_core`` and sends the detected frames on a 32-bit AXI4-Stream port in the
same clock. Software controls it through AHB-Lite registers on ``clk_fabric``,
where an acquisition sequencer also runs. The two clocks are asynchronous, with
``clk_fabric`` at no more than half the frequency of ``clk_core`` (integration
notes, Clocks). This note gives what a testbench sees at the ports and
registers, and the outcome wherever two requests meet on one register or
crossing.

The note describes release 1.4. Release 1.3 differs from it in the REVISION
value and in having no tracking limit (Sequencer), so that an acquisition in
a false lock stays in TRACK. Release 1.2 differs from 1.3 in the REVISION
value, in its equalizer, whose taps do not leak (plan, Equalizer and slicer),
and in launching a word, a snapshot request or a command that is due at the
first edge of a fabric reset (`Fabric reset alone`_). Release 1.1 differs from
1.2 only in the REVISION register (`Revision`_), which 1.1 leaves unmapped, so
that it reads 0 there. Release 1.0 has the ports, registers and reset values of 1.1. Its
frequency detector aims at another reading and settles by another rule
(Sequencer), so FD_SETTLED, NCO_INTEGRATOR and the time spent in FREQ_ACQ
differ between 1.0 and the later releases for the same samples.

Every output of the block is driven by a flip-flop, except ``hresp`` (always 0)
and ``scan_out`` (0 in RTL, driven by the scan chains after insertion).

Ports
-----

Reset values are those held while the reset of the port's own domain is
applied, after the cycles given under `Resets`_.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 44 16

   * - port
     - dir
     - width
     - clock
     - meaning
     - reset value
   * - ``clk_core``
     - in
     - 1
     -
     - core clock
     -
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, asserted asynchronously, released through the reset synchronizer
     -
   * - ``adc_data``
     - in
     - 8
     - ``clk_core``
     - ADC sample, two's complement, one per cycle
     -
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk_core``
     - frame bits, first bit of the beat in bit 0
     - held, see below
   * - ``m_axis_tkeep``
     - out
     - 4
     - ``clk_core``
     - byte enables, contiguous from byte 0
     - held
   * - ``m_axis_tuser``
     - out
     - 4
     - ``clk_core``
     - [0] frame cut short (closing beat only), [3:1] sync ID 0 to 6, 7 when the flywheel supplied the sync
     - held
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk_core``
     - last beat of a frame
     - held
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk_core``
     - beat valid
     - 0 at power-up, else held until accepted
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk_core``
     - beat accepted when high with ``m_axis_tvalid``
     -
   * - ``sts_frame_lock``
     - out
     - 1
     - ``clk_core``
     - level, frame sync locked
     - 0
   * - ``sts_timing_lock``
     - out
     - 1
     - ``clk_core``
     - level, timing loop tracking
     - 0
   * - ``sts_sync_hit``
     - out
     - 1
     - ``clk_core``
     - one-cycle pulse for each accepted sync pattern
     - 0
   * - ``sts_overflow``
     - out
     - 1
     - ``clk_core``
     - one-cycle pulse for each frame cut or dropped by the FIFO
     - 0
   * - ``clk_fabric``
     - in
     - 1
     -
     - fabric clock
     -
   * - ``hresetn``
     - in
     - 1
     - ``clk_fabric``
     - AHB-Lite reset, asserted and released synchronously
     -
   * - ``hsel``
     - in
     - 1
     - ``clk_fabric``
     - slave select
     -
   * - ``haddr``
     - in
     - 12
     - ``clk_fabric``
     - byte address, bits [1:0] select the byte lanes of a narrow write
     -
   * - ``htrans``
     - in
     - 2
     - ``clk_fabric``
     - transfer type, NONSEQ and SEQ start a transfer
     -
   * - ``hwrite``
     - in
     - 1
     - ``clk_fabric``
     - write when high
     -
   * - ``hsize``
     - in
     - 3
     - ``clk_fabric``
     - transfer size, byte, halfword or word lanes of a write
     -
   * - ``hwdata``
     - in
     - 32
     - ``clk_fabric``
     - write data, valid through the data phase
     -
   * - ``hready``
     - in
     - 1
     - ``clk_fabric``
     - previous transfer on the bus has ended
     -
   * - ``hrdata``
     - out
     - 32
     - ``clk_fabric``
     - read data in the data phase of a read, 0 otherwise
     - 0
   * - ``hreadyout``
     - out
     - 1
     - ``clk_fabric``
     - low during the wait states of a configuration write
     - 1
   * - ``hresp``
     - out
     - 1
     - ``clk_fabric``
     - always OKAY
     - 0
   * - ``irq``
     - out
     - 1
     - ``clk_fabric``
     - level, any bit set in both IRQ_STATUS and IRQ_ENABLE
     - 0
   * - ``scan_en``
     - in
     - 1
     - test
     - scan shift, also opens every clock gate; 0 in functional mode
     -
   * - ``test_mode``
     - in
     - 1
     - test
     - core reset taken straight from ``rst_core_n``; 0 in functional mode
     -
   * - ``scan_in``
     - in
     - 8
     - test
     - scan chain inputs
     -
   * - ``scan_out``
     - out
     - 8
     - test
     - scan chain outputs
     - 0

Stream
------

A frame is 1932 channel bits, starting with the first bit of its sync
pattern. It leaves in 61 beats. Bit ``j`` of the frame is
``m_axis_tdata[j mod 32]`` of beat ``j div 32``.

=========== =================== ============== ============ ===========================
beat        ``m_axis_tdata``    ``tkeep``      ``tlast``    ``tuser``
=========== =================== ============== ============ ===========================
0 to 59     bits 32k to 32k+31  4'b1111        0            {ID, 1'b0}
60          bits 1920 to 1931   4'b0011        1            {ID, 1'b0}
            in [11:0], rest 0
closing     32'h0               4'b0001        1            {ID or 7, 1'b1}
=========== =================== ============== ============ ===========================

ID is the sync ID of the frame (0 to 6), or 7 when the flywheel supplied the
sync. It is the same on every beat of a frame.

A closing beat ends a frame that was cut short. It carries the frame's ID when
the FIFO cuts the frame or the frame sync stops, and ID 7 when it follows a
core reset. The beats follow the usual AXI4-Stream rules: once
``m_axis_tvalid`` is high, the beat and ``m_axis_tvalid`` stay unchanged until
an edge of ``clk_core`` with ``m_axis_tready`` high. Frames are sent only while
the frame sync is locked and the sequencer enables streaming (``sync_enable``,
see `Sequencer`_). The first frame sent is the one that starts at the third
sync hit.

Output FIFO
~~~~~~~~~~~

The stream has a FIFO of four beats. Data beats use at most three entries, and
the fourth is kept for a closing beat (DR-8).

* A data beat that finds three data beats waiting is not written. The frame is
  ended with a closing beat in the kept entry, the rest of that frame is
  dropped, FRAMES[31:16] counts one, and ``sts_overflow`` pulses.
* A frame whose first beat finds no free data entry is dropped whole. No beat
  of it is sent, FRAMES[31:16] counts one, and ``sts_overflow`` pulses.
* FRAMES[15:0] counts every frame whose 61st beat was written into the FIFO.
* Both counters wrap at 2^16 and clear on a core reset.

A testbench holding ``m_axis_tready`` low therefore sees, after it is released,
at most three data beats, then a closing beat, then the next frame that starts
after room was made.

Status outputs
~~~~~~~~~~~~~~

``sts_frame_lock`` is high from the third sync hit at the expected spacing
until the third consecutive miss. ``sts_timing_lock`` is high while the timing
loop is in tracking mode. It changes at the second core edge after the core's
mode register enters or leaves mode 3. ``sts_sync_hit`` pulses once for each
sync accepted by the frame sync, searching or locked. ``sts_overflow`` pulses
once for each frame cut or dropped by the FIFO. All four are registered once
more after the unit that makes them and are 0 in core reset.

Registers
---------

Registers are 32 bits at word addresses ``haddr[11:2]``. Fields not listed
read 0 and ignore writes. An unmapped address reads 0 and ignores writes. Every
response is OKAY.

======= ============== ============ =============
address name           access       reset value
======= ============== ============ =============
0x000   ID             RO           32'h5052_4D4C
0x004   CTRL           RW           32'h0000_0000
0x008   STATUS         RO           see fields
0x00C   IRQ_STATUS     RW1C         32'h0000_0000
0x010   IRQ_ENABLE     RW           32'h0000_0000
0x014   NCO_FREQ       RW, config   32'h00E4_E4E5
0x018   NCO_RECIP      RW, config   32'h001F_23CA
0x01C   LOOP_GAINS     RW, config   32'h0002_C583
0x020   FRONT_END      RW, config   32'h0056_1C4A
0x024   SEQ_TIMEOUT    RW           32'h0000_0000
0x028   SEQ_PHASE_TIME RW           32'h0000_000E
0x030   SNAPSHOT       WO, RO       32'h0000_0000
0x034   FRAMES         RO, snapshot 32'h0000_0000
0x038   SYNC_MISSES    RO, snapshot 32'h0000_0000
0x03C   NCO_INTEGRATOR RO, snapshot 32'h0000_0000
0x040   GAIN_RUN       RO, snapshot 32'h0000_0000
0x044   REVISION       RO           32'h0000_0104
======= ============== ============ =============

The four configuration registers and SEQ_PHASE_TIME reset to the reference
model's settings for the ASAP7 top rate (950 Mbit/s, 0.894 channel bits per
sample). LOOP_GAINS and FRONT_END have the same setting at the IHP top rate.
KP_ACQ, KI_ACQ and KF are the acquisition gains derived for that rate in the
specification. The tracking gains keep the acquisition damping at a quarter of
its bandwidth (KP two and KI four steps higher). Every reset value above is
applied by ``hresetn``. A core reset changes none of them.

Fields
~~~~~~

=============== ======= ================= ========= =================================================
register        bits    field             reset     meaning
=============== ======= ================= ========= =================================================
CTRL            0       START             0         sequencer runs
CTRL            1       LMS_EN            0         equalizer adapts in tracking
CTRL            2       STREAM_EN         0         frame sync and stream run in tracking
CTRL            3       RESTART           0         write 1: back to frequency acquisition, reads 0
STATUS          0       CORE_IN_RESET     1 or 0    core reset, synchronized
STATUS          1       FRAME_LOCK        0         ``sts_frame_lock``, synchronized
STATUS          2       TIMING_LOCK       0         ``sts_timing_lock``, synchronized
STATUS          3       FD_SETTLED        0         frequency detector settled, synchronized
STATUS          6:4     SEQ_STATE         0         0 IDLE, 1 FREQ_ACQ, 2 PHASE_ACQ, 3 TRACK, 4 LOCKED
STATUS          8       CFG_BUSY          0         configuration crossing in flight
STATUS          9       SNAP_BUSY         0         snapshot requested and not yet received
STATUS          10      RELOAD            1 or 0    the core asks for the configuration, synchronized
STATUS          11      CMD_BUSY          0         command crossing in flight
IRQ_STATUS      0       SYNC_LOST         0         frame sync lost lock at the third consecutive miss, not set by a stop of the frame sync
IRQ_STATUS      1       FIFO_OVERFLOW     0         a frame was cut or dropped by the FIFO
IRQ_STATUS      2       FRAME_LOCKED      0         FRAME_LOCK rose
IRQ_STATUS      3       SEQ_TIMEOUT       0         sequencer timeout expired
IRQ_ENABLE      3:0     same bits         0         ``irq`` = OR of IRQ_STATUS & IRQ_ENABLE
NCO_FREQ        23:0    NCO_FREQ          0xE4E4E5  nominal NCO step, channel bits per sample x 2^24
NCO_RECIP       15:0    RECIP             9162      reciprocal of the step
NCO_RECIP       20:16   RECIP_SHIFT       31        shift of the fraction product
LOOP_GAINS      3:0     KP_ACQ            3         right shifts of the loop gains
LOOP_GAINS      7:4     KI_ACQ            8
LOOP_GAINS      11:8    KP_TRK            5
LOOP_GAINS      15:12   KI_TRK            12
LOOP_GAINS      19:16   KF                2
FRONT_END       3:0     DC_SHIFT          10        right shift of the DC loop
FRONT_END       7:4     ASYM_SHIFT        4         asymmetry loop step, 9 or more freezes it
FRONT_END       14:8    AGC_TARGET        28        mean output amplitude, LSB
FRONT_END       19:16   AGC_SHIFT         6         right shift of the AGC loop
FRONT_END       23:20   LMS_SHIFT         5         right shift of the LMS update
SEQ_TIMEOUT     15:0    TIMEOUT           0         frame-lock timeout, units of 1024 fabric cycles, 0 = none
SEQ_PHASE_TIME  15:0    PHASE_TIME        14        phase acquisition, units of 64 fabric cycles
SNAPSHOT        0       SNAP_BUSY         0         write any value: request a snapshot; read: SNAP_BUSY
FRAMES          15:0    SENT              0         frames sent
FRAMES          31:16   CUT               0         frames cut or dropped by the FIFO, or ended by a stop of the frame sync
SYNC_MISSES     15:0    FLYWHEEL          0         syncs supplied by the flywheel
SYNC_MISSES     31:16   LOCK_LOST         0         times lock was lost at the third consecutive miss, not counting stops of the frame sync
NCO_INTEGRATOR  23:0    INTEGRATOR        0         loop filter integrator, two's complement
GAIN_RUN        11:0    GAIN              0         AGC gain, U4.8
GAIN_RUN        26:16   LONGEST           0         longest run of the last window, 1/64 bit
REVISION        7:0     MINOR             4         minor release number, constant
REVISION        15:8    MAJOR             1         major release number, constant
=============== ======= ================= ========= =================================================

CORE_IN_RESET and RELOAD read 1 after a power-up until the core reset and the
first reload have ended. The snapshot counters are the core's counters at the
moment the core took the snapshot. The core clears them on its own reset.

Revision
~~~~~~~~

REVISION (0x044, word address 17) holds the release as MAJOR in bits 15:8 and
MINOR in bits 7:0: 32'h0000_0104 in release 1.4, 32'h0000_0103 in release 1.3
and 32'h0000_0102 in release 1.2. Bits 31:16 read 0. It is a
constant of the fabric domain's read multiplexer, like ID, and holds no state:
a read returns the same value in the data phase of every read transfer at
that address, with no wait state, including the first transfer after
``hresetn`` rises, while the core is in reset or between a core reset and its
reload, and while a snapshot, a configuration write or a command is in flight
on a crossing. Writes to it are ignored and take no wait state. While
``hresetn`` is low no transfer is taken and ``hrdata`` is 0, as for every
register. Releases 1.0 and 1.1 leave the address unmapped, so it reads 0 there
and ignores writes. Both kits read the same value, since both are built from
one RTL.

A driver reads ID and then REVISION:

============== ============== ===================================================
ID             REVISION       meaning for software
============== ============== ===================================================
32'h5052_4D4C  32'h0000_0000  release 1.0 or 1.1, which no register tells
                              apart (see below). The driver programs
                              SEQ_TIMEOUT by the rule of the integration notes
                              (Release 1.2), which covers both.
32'h5052_4D4C  32'h0000_0102  release 1.2 or 1.3, which keep the register map
               or 0000_0103   of this note. At their reset settings an
                              acquisition can end in a false lock in TRACK
                              (plan, ECO 4), so the driver programs
                              SEQ_TIMEOUT by the rule of the integration notes.
32'h5052_4D4C  32'h0000_0104  release 1.4, as this note describes. The
                              tracking limit (Sequencer) returns an
                              acquisition without frame lock to FREQ_ACQ, so
                              no SEQ_TIMEOUT is needed at the reset settings.
32'h5052_4D4C  32'h0000_01xx, a later ECO release of this register map, which
               xx above 04    keeps every register and field of 1.4. The
                              driver treats it as 1.4.
32'h5052_4D4C  any other      a register map that this note does not describe
other          any            not this block
============== ============== ===================================================

Nothing readable tells release 1.0 from release 1.1. Both read the same ID,
0 at REVISION, and the same reset value in every register, and their
register maps are the same. They differ only in the frequency detector's
rule, which shows in how long FREQ_ACQ lasts and in NCO_INTEGRATOR after it
for the same samples, and neither is a safe test on an unknown disc signal.
A system that must know has to record it outside the block.

AHB-Lite transfers
------------------

A transfer starts when ``hsel``, ``hready`` and ``htrans[1]`` are high at a
rising edge of ``clk_fabric`` (the address phase ends there). IDLE and BUSY
transfers, and cycles without ``hsel``, get a zero-wait OKAY and change
nothing. The data phase is the cycle after the address phase, extended by wait
states while ``hreadyout`` is low.

Registers are addressed by ``haddr[11:2]``. A write of a byte (``hsize`` 0) or
a halfword (``hsize`` 1) changes only the lanes that ``hsize`` and
``haddr[1:0]`` select. RESTART, the CTRL bits and the IRQ_ENABLE bits are all
in byte 0, so a write to CTRL or IRQ_ENABLE without byte 0 changes nothing. A
read always returns the whole word.

* Reads never wait. ``hrdata`` is loaded at the edge that ends the address
  phase and holds the register as it is after that edge, so a read right after
  a write to the same register returns the written value. STATUS is the
  exception: it is read as it was before that edge. ``hrdata`` is 0 in every
  cycle that is not the data phase of a read.
* Writes to every register except the four configuration registers never wait.
  The register takes ``hwdata`` at the edge that ends the data phase.
* A write to a configuration register (NCO_FREQ, NCO_RECIP, LOOP_GAINS,
  FRONT_END) is described under `Configuration crossing`_. It waits while a
  previous configuration transfer is still in flight.

``hrdata``, ``hreadyout`` and ``irq`` change only at rising edges of
``clk_fabric``.

Interrupts
~~~~~~~~~~

An IRQ_STATUS bit is set by its event and cleared by writing 1 to it. ``irq``
is a flip-flop loaded with OR(IRQ_STATUS & IRQ_ENABLE) as they are after the
same edge, so it changes at the same edge as the bit that causes it. When an
event and a write of 1 to the same bit meet at one edge, the event wins and the
bit stays 1. The events are:

========================= ==============================================================
bit                       set
========================= ==============================================================
SYNC_LOST                 one edge after the edge at which the synchronized sync-lost toggle changes
FIFO_OVERFLOW             one edge after the edge at which the synchronized overflow toggle changes
FRAME_LOCKED              one edge after the edge at which the synchronized FRAME_LOCK rises
SEQ_TIMEOUT               at the edge at which the sequencer's timeout expires
========================= ==============================================================

A core event reaches IRQ_STATUS at the third ``clk_fabric`` edge after the
core edge that raised it, or the fourth where a synchronizer flop resolves a
cycle late (the toggle passes two synchronizer flops and an edge detector).
Two events of one kind closer together than about two fabric cycles may set
the bit once.

Configuration crossing
----------------------

The four configuration registers reach the core together as one held word,
over a crossing with a request toggle and an acknowledge toggle back. The
fabric loads the held word and flips the request at one edge, and changes
neither again until the acknowledge returns. The core loads the word one cycle
after its synchronized request changes, and flips the acknowledge at that edge.

We call an edge of ``clk_fabric`` that flips the request a launch, and the
crossing is busy (CFG_BUSY = 1) from a launch until the fabric's synchronized
acknowledge equals the request again.

Normal operation
~~~~~~~~~~~~~~~~

* A configuration write while the crossing is idle has no wait state. The
  register takes ``hwdata`` at the end of the data phase, and the held word is
  launched at that same edge with every configuration register as it is after
  the edge. A write whose data phase ends at A0 of a fabric reset is dropped
  and launches nothing (`Fabric reset alone`_).
* A configuration write whose address phase ends at a launch, or while the
  crossing is busy, waits with ``hreadyout`` low (DR-3). At the first edge at
  which the crossing is idle and no launch takes place, ``hreadyout`` goes
  high for one cycle, and at the end of that cycle the write is taken and
  launched as above.
* Reads of the configuration registers return the fabric's registers and never
  wait.

For two back-to-back writes to configuration registers, let L be the edge that
launches the first, C3 the third ``clk_core`` edge after L, and F1 the first
``clk_fabric`` edge after C3. The second write sees exactly ``2 + (F1 - L)``
wait states (cycles with ``hreadyout`` low), counted in fabric cycles. In RTL
simulation, where no synchronizer goes metastable, this gives:

=========== ===================== ==================
kit         core / fabric period  wait states
=========== ===================== ==================
ASAP7       941 ps / 2.5 ns       3 or 4, by phase
IHP         5.714 ns / 20 ns      3
=========== ===================== ==================

In hardware each synchronizer can add one cycle of its own clock when its first
stage resolves late, so the wait
is at least 3 and at most ``3 + ceil(4 * Tcore / Tfabric)`` cycles, 5 at both
clock ratios. The core uses the first word from C3 and the second from the
third core edge after the second launch.

While the core is in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

We say that the fabric sees the core in reset while STATUS.CORE_IN_RESET or
STATUS.RELOAD is 1. Configuration writes complete at once while CORE_IN_RESET
is 1, or RELOAD is 1 and no reload is in flight or launched at that edge. This
is judged at the edge that ends the write's address phase, or its last wait
state. A write whose data phase ends just as CORE_IN_RESET rises is therefore
still launched, and the reload after the reset carries its value as well. In
that state:

* a configuration write completes with no wait state, into the fabric's
  register only, and launches nothing;
* a write already waiting is released at the next edge: ``hreadyout`` goes high
  for one cycle and the write is taken at its end, without a launch;
* counter reads return the last snapshot.

Reload after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The core holds a reload request, a level that its reset sets and that stays
set until the core loads a held word marked as a reload. It is synchronized to
the fabric as STATUS.RELOAD. A level, unlike a toggle, survives core resets
shorter than a fabric cycle and cannot be absorbed by a realignment.

The fabric launches a reload at the first edge at which ``hresetn`` is high,
RELOAD is 1, CORE_IN_RESET is 0, and the crossing has been idle in that cycle
and the cycle before. A cycle in fabric reset does not count as idle. The word holds every
configuration register as it is after that edge (a write taken at the same
edge is included) and is marked as a reload. Writes that come after the reload
launch wait for its acknowledge like any other.
The core clears its request when it loads the word, so after the reload the
core holds the final values of all four registers. The two-cycle idle rule
keeps the fabric from sending a second reload for a request that the core
has already cleared.

Command crossing
~~~~~~~~~~~~~~~~

The sequencer's command travels over a second crossing of the same kind. The
command word holds ``mode[1:0]`` (0 idle, 1 frequency acquisition, 2 phase
acquisition, 3 tracking), ``lms_enable`` and ``sync_enable``. The sequencer
launches a command when the one it wants differs from the last one launched,
or the core has been reset or a 1 written to RESTART since, and the crossing
is idle, the fabric does not see the core in reset, and ``hresetn`` is high. The command after a
core reset therefore follows the reload. A change of state while a command is
in flight waits, and only the latest command is sent. CMD_BUSY is set from a
launch until the acknowledge returns.

Snapshot
--------

A write to SNAPSHOT while SNAP_BUSY is 0 and the fabric does not see the core
in reset sets SNAP_BUSY and sends a request toggle to the core, unless its data
phase ends at A0 of a fabric reset, where the write is dropped. The core then
copies its counters and measured values into a held word and sends it back
over a crossing of the request-acknowledge kind. The fabric loads FRAMES,
SYNC_MISSES, NCO_INTEGRATOR and GAIN_RUN together, one cycle after its
synchronized request changes, and clears SNAP_BUSY at the same edge. All four
registers therefore come from one core cycle.

* A SNAPSHOT write while SNAP_BUSY is 1 is ignored. The snapshot in flight
  completes.
* A SNAPSHOT write while the fabric sees the core in reset is ignored, and a
  snapshot in flight is cancelled (SNAP_BUSY clears at the first edge at which
  the fabric sees the core in reset). If the core had already taken it, its
  word still arrives and is loaded.
* The request toggle flips at the edge L that ends the SNAPSHOT write, its
  synchronized copy in the core changes at the second ``clk_core`` edge after
  L in RTL simulation (in hardware it may be the third), and the core takes
  the request at the next edge. A request whose
  synchronized copy changes at R4 of a core reset (see `Core reset alone`_) is
  absorbed at R5 like one that arrives during the reset. No word is sent, and
  the snapshot registers keep the last snapshot.
* Snapshot registers clear on ``hresetn`` and keep their value through a core
  reset.

Sequencer
---------

The sequencer runs on ``clk_fabric`` and moves through five states. SEQ_STATE
gives the state after each edge.

=========== ===== ======================================== ======= ======= =========
state       code  left when                                mode    LMS     sync
=========== ===== ======================================== ======= ======= =========
IDLE        0     START = 1, to FREQ_ACQ                   0       0       0
FREQ_ACQ    1     FD_SETTLED = 1 in the third or a later   1       0       0
                  cycle in which the FREQ_ACQ command has
                  been delivered, to PHASE_ACQ
PHASE_ACQ   2     PHASE_TIME x 64 cycles after entry       2       0       0
                  (one cycle for 0), to TRACK
TRACK       3     FRAME_LOCK = 1, to LOCKED; with          3       LMS_EN  STREAM_EN
                  STREAM_EN = 1, the tracking limit
                  (below), to FREQ_ACQ
LOCKED      4     FRAME_LOCK = 0, to FREQ_ACQ              3       LMS_EN  STREAM_EN
=========== ===== ======================================== ======= ======= =========

In mode 1 the core holds the equalizer taps at their reset values, and in the
first core cycle of each entry into mode 1 it clears the loop filter
integrator (NCO_INTEGRATOR), so every acquisition that enters mode 1 starts
from NCO_FREQ and the reset taps, as the first one after START does. A RESTART
or a timeout in FREQ_ACQ does not leave mode 1 and keeps the integrator. The frequency detector reads
the interpolated samples saturated to 7 bits in every mode, so LONGEST does
not depend on the taps.

"Delivered" means that the command crossing is idle and nothing is waiting to
be launched. FD_SETTLED passes one more core register than the acknowledge,
and in hardware either synchronizer can take a cycle longer, so the sequencer
waits two more cycles to be sure that FD_SETTLED comes from the detector as it
is after the core took mode 1. With FD_SETTLED already 1, SEQ_STATE changes to
PHASE_ACQ at the third fabric edge after the edge at which CMD_BUSY falls.

The frequency detector sets FD_SETTLED when the last three windows that ended
while the core was in mode 1 each gave LONGEST from 573 to 583
(``|run_error| <= 5``, with ``run_error = 578 - LONGEST``). It clears the
results in every core cycle in which the core is in another mode. A return to
FREQ_ACQ from any other state, by START, loss of lock, the timeout from
another state or a reset of either domain (Fabric reset alone, C(A0) + 2),
therefore finds FD_SETTLED at 0, and it stays 0 until three windows have ended
in mode 1. The first of them may have started before
the core took the command, so FD_SETTLED can rise at the third window end
after the mode register takes 1, which comes 2 x 3,864 + 1 = 7,729 to 11,592
strobes later. Only when the core never left mode 1 are the results kept,
since they were measured in frequency acquisition. This holds for a RESTART in
FREQ_ACQ, for a timeout in FREQ_ACQ, and for START cleared and set again while
a command was in flight, since the IDLE command is then never sent.

Release 1.0 set FD_SETTLED after two windows with ``|run_error| <= 4`` and
``run_error = 576 - LONGEST``, so its earliest exit came one to two windows
after the command. In frequency acquisition the loop filter steps the NCO by
``run_error`` of each window, so 1.0 and 1.1 also differ in the frequency that
acquisition aims at (576 and 578 in LONGEST).

These rules come before the table, in this order:

#. START = 0 sends every state to IDLE at the next edge.
#. A write of CTRL with RESTART = 1 and START = 1 sends every state to
   FREQ_ACQ at the edge after the write, FREQ_ACQ included. The command is
   then sent again.
#. While the fabric sees the core in reset (CORE_IN_RESET or RELOAD), every
   state but IDLE goes to FREQ_ACQ and stays there. The FREQ_ACQ command is
   sent after the reload.
#. A timer starts at 0 on every entry into FREQ_ACQ from another state or by
   rule 2 or 3, counts fabric cycles in FREQ_ACQ, PHASE_ACQ and TRACK, and is
   held at 0 in LOCKED and IDLE. It counts whatever TIMEOUT holds, in 26 bits
   that wrap. With TIMEOUT not 0 the timeout expires at the first edge at which
   the count is at least TIMEOUT x 1024. IRQ_STATUS.SEQ_TIMEOUT is then set and
   the state goes to FREQ_ACQ at that edge. A TIMEOUT written while the count
   is already at or past TIMEOUT x 1024 therefore expires at the edge after
   the write. A timeout that comes in FREQ_ACQ restarts the timer and sends no
   command, so the core stays in mode 1 and keeps its settled results and its
   integrator.

Tracking limit (release 1.4). While the core is in mode 3 with the frame
sync running (STREAM_EN = 1) and without frame lock, it counts the window ends
of the frequency detector (3,864 strobes, two frames of strobes each). The
count clears at frame lock, in every other mode, while the frame sync is
stopped and on a core reset. At the eighth window end the core raises its
tracking limit flag, which passes one core register and a two-flop
synchronizer; the sequencer in TRACK then goes to FREQ_ACQ, restarts its
timer as rule 4 says and sends the FREQ_ACQ command. The first counted window
end comes 1 to 3,864 strobes after the core takes mode 3, so the limit falls
14 to 16 frames of strobes after it. An acquisition whose phase acquisition
starts beyond the phase loop's lock-in can end in a false lock several
percent off frequency, which no sync reaches; the limit returns it to
frequency acquisition, so no acquisition stays in TRACK without frame lock,
and none needs SEQ_TIMEOUT. Every acquisition at the reset settings of the
ASAP7 and IHP clocks of the plan reached frame lock within 3.0 frames of
tracking, so the limit does not end a good acquisition (plan, ECO 4). In
LOCKED the count stays clear. A frame lock in the cycle of the eighth window
end clears the count before the flag rises. FRAME_LOCK and the flag cross on
separate synchronizers, so a frame lock that comes one core cycle or more after
the eighth window end can lose to the flag, and the acquisition then starts
again. Likewise, a write of STREAM_EN = 0 in TRACK stops the count only when
the resulting command reaches the core, so a flag raised in between still
ends TRACK once.

With STREAM_EN = 0 the frame sync stays off, so the sequencer waits in TRACK
(until the timeout, if one is set), and the tracking limit does not count. A change of CTRL takes effect on the
sequencer at the edge after the write, and on the core when the resulting
command arrives.

Resets
------

``hresetn`` is the reset of every fabric register, used directly as a
synchronous reset. ``rst_core_n`` passes the reset synchronizer, which has two
flops with asynchronous clear followed by two plain flops. Its last flop gives
the core's synchronous reset, so both assertion and release are timed to
``clk_core``. With ``test_mode`` at 1 the core reset follows ``rst_core_n``
directly.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

Every crossing survives a reset of either domain alone (DR-2):

* Synchronizer flops have no reset, so each synchronized value keeps following
  its source through a reset of either side.
* A requester keeps its request toggle and held word through its own reset
  alone. Only when both resets meet (the fabric in reset while it sees the core
  in reset, or the core in reset while it sees the fabric in reset) do they
  clear to 0. A requester needs no realignment of its own: the receiver's
  acknowledge follows every request it sees, absorbed or not, so no crossing
  is left busy, and a held word never changes while it may be loaded.
* A receiver loads its last-seen copy from the synchronized toggle, with no
  load and no event, while its own reset is applied. In the core it does so
  also in the first cycle after its own reset (R5 below), and while it sees
  the fabric in reset and for one cycle after. Its acknowledge is that copy, so
  an absorbed request is acknowledged. A configuration or command word
  absorbed at R5 is sent again by the reload that follows every core reset.
* The fabric's receivers of core toggles also realign while they see that the
  core's toggles are being cleared (both resets met) and for one cycle after.
  A core reset alone leaves the core's event and snapshot toggles as they are,
  so no event raised before it is lost and none is raised by it.
* The synchronized fabric reset in the core is not reset by the core reset.
  It forces the core's commands to idle and its configuration to the reset
  values above, and it tells the stream that both resets meet.

Core reset alone
~~~~~~~~~~~~~~~~

Let E1, E2, ... be the rising edges of ``clk_core`` after ``rst_core_n``
falls, and R1, R2, ... those after it rises. Let F(x) be the first
``clk_fabric`` edge after the core edge x.

============================= ========================================================
when                          what changes
============================= ========================================================
E2                            the core reset is applied (last synchronizer flop)
E3                            every core register takes its reset value: ``sts_*``
                              go to 0, datapath, loops, frame sync, counters and
                              commands clear, the configuration takes its reset
                              values, the reload request is set
E3                            ``m_axis_tvalid`` stays 0 if it was 0; a beat already
                              presented stays, unchanged, until accepted, then
                              ``m_axis_tvalid`` goes to 0
F(E2) + 1                     STATUS.CORE_IN_RESET is 1 after this edge, and from
                              here configuration writes complete at once
F(E2) + 2                     the sequencer is in FREQ_ACQ (unless IDLE), a
                              snapshot in flight is cancelled
F(E3) + 1                     STATUS.RELOAD is 1 after this edge
R4                            the core reset is released (last synchronizer flop)
R5                            first functional edge of the core; the first beat
                              presented from here is a closing beat with ID 7,
                              after a beat still held from before the reset
F(R4) + 1                     STATUS.CORE_IN_RESET is 0 after this edge
later                         reload as above, then the FREQ_ACQ command
============================= ========================================================

``hrdata``, ``hreadyout``, ``irq`` and every fabric register other than those
named are not changed by a core reset. A core reset of any length, even one
shorter than a fabric cycle, sets the reload request and is followed by a
reload. The core's event toggles and snapshot word are kept, so no interrupt is
raised by a core reset alone. A frame cut by the reset appears on the stream
as a short frame ended by the closing beat with ``tuser[0]`` = 1 (DR-4).

On silicon each F(x) may be one fabric edge later, since the synchronizers
can go metastable, and E2 may be E3 when ``rst_core_n`` falls within a setup
time of E1.

Datapath after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset returns the DC and asymmetry estimates, the AGC gain (1.0), the
equalizer taps and the loop filter to their reset values, and they keep them
while the core's mode is idle. The front end then passes every sample
unchanged, and the equalizer passes the interpolated samples saturated to 7
bits. LONGEST of each window of 3,864 strobes is the longest pair of runs that
the frequency detector of the plan (Frequency detector) finds in these
samples, as the interpolator of the plan (Interpolator) forms them. With
NCO_FREQ at 0xFFFFFF every cycle has a strobe. The fraction is then 0 with
NCO_RECIP at 0, and 63 with NCO_RECIP at 0x00FFFF while the NCO phase is at
least 127 x 2^12, which holds in all but 520,192 of every 2^24 cycles.

The asymmetry counter starts from 0 at R4. The asymmetry loop therefore steps
at the core edges R4 + 256k (k = 1, 2, ...), and only while the core's mode
is not idle. The step at R4 + 256k takes the sign of the peak trackers after
the samples that ``adc_data`` presented at the edges up to R4 + 256k - 6, and
it moves the asymmetry accumulator by 256 >> ASYM_SHIFT, which is one unit of
``asym_coef`` at ASYM_SHIFT 0.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

Let A0 be the first ``clk_fabric`` edge at which ``hresetn`` is sampled low,
and B0 the first at which it is sampled high again. Let C(x) be the first
``clk_core`` edge after the fabric edge x.

============================= ========================================================
when                          what changes
============================= ========================================================
A0                            every fabric register takes its reset value:
                              ``hreadyout`` 1, ``hrdata`` 0, ``irq`` 0, registers as
                              in the register table, sequencer IDLE; a waiting
                              write is dropped
A0                            no request toggle flips and no held word loads, so a
                              configuration word, reload, snapshot request or
                              command due at A0 is not launched
A0 to B0                      no transfer is taken; request toggles and held words
                              keep their values
C(A0) + 2                     the core's commands are idle (mode 0, LMS and sync
                              off) and its configuration takes the reset values;
                              the frame sync stops, so a frame in progress is ended
                              with a closing beat that carries its ID
B0                            the first transfer may start here (its address phase
                              ends at B0) and is served normally (DR-5)
C(B0) + 2                     the core's commands and configuration are no longer
                              forced; the core loads words again from C(B0) + 3
============================= ========================================================

After a fabric reset alone the core stays idle until the sequencer is started.
Its frequency detector clears the settled results while the mode is 0, so the
next acquisition does not start from windows measured before the reset.
The snapshot registers read 0 and IRQ_STATUS is 0. Events that the core raised
before or during the fabric reset are dropped, and none is raised by the reset.
``m_axis_tvalid`` and a beat already presented are not affected by the fabric
reset itself. Whether the fabric reset comes after an even or an odd number of
CTRL writes makes no difference to the core.

Power-up
~~~~~~~~

At power-up both resets must be low together, with both clocks running, for at
least 8 cycles of each clock. Every register then has a known value, the
crossings' toggles clear to 0, and ``m_axis_tvalid`` is 0. After release the
first beat is a closing beat (ID 7), and the fabric sends one reload.
