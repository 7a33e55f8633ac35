=============
Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone. The review worked concrete cases through it (area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards) and reported only faults that it
could show with a failing case. The plan was then fixed. A second review of the
revised plan found six more cases, DR-9 to DR-14, which are fixed in the same
way. Three more faults, DR-15 to DR-17, came out of the reference model.
A third review, of the rebalanced timing loop together with the fixes of DR-15
and DR-16 and the record of DR-17, was given the requirements and the changed
sections of the plan alone, and found R-1 to R-8. DR-17 was then fixed with
R-2 and R-4 (labels from the Viterbi survivor, the crossing detector in every
mode), and a fourth review of that change, again from the requirements and
the changed plan sections alone, found F-1 onward.

Serious means that the block fails in normal use or in a case that the
requirements name. Minor means that a limit or a margin is wrong but the
function holds. Bench runs are named by their ``+test`` argument.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A core reset at 66 Mbit/s on ASAP7, where valid is high in 6.2% of
       cycles, clears the valid bits first, and every gated state keeps its
       old value, so the frame sync leaves reset still locked.
     - serious
     - Every clock-gate enable includes the domain's synchronous reset.
     - core_reset, lowrate, four-state reset simulation
   * - DR-2
     - After one FIFO overflow a fabric reset alone clears the fabric's copy
       of the event toggle, and a false interrupt follows its release.
     - serious
     - A receiver reloads its last-seen copy from the synchronized toggle,
       without an event, while its own or the other side's reset is seen, and
       its acknowledge follows every request it sees. A requester keeps its
       toggle and held word through its own reset alone, and both clear only
       when the two resets meet. The fabric reset forces the core's commands
       to their reset values, and the core asks for a reload after its own
       reset.
     - fabric_reset, core_reset, config_writes
   * - DR-3
     - Two writes to one configuration register 2.5 ns apart on ASAP7 reach
       the core while it loads the first, so it can take a mix of both words.
     - serious
     - An acknowledge toggle returns, and a further write to the crossing
       waits with ``hreadyout`` low until it arrives. The sequencer waits in
       the same way.
     - config_writes
   * - DR-4
     - At 950 Mbit/s ``rst_core_n`` falls while beat 30 is presented with
       ``m_axis_tready`` low, and the receiver sees one 91-beat frame without
       the error flag.
     - serious
     - A presented beat is held until accepted, and the first beat after
       every core reset is a closing beat.
     - core_reset, with ``m_axis_tready`` low, high, and high while the
       FIFO holds three data beats
   * - DR-5
     - With a synchronizer on the fabric reset, a write in the first or second
       cycle after release finds the slave still in reset and is lost with
       OKAY.
     - serious
     - ``hresetn``, released synchronously as AHB-Lite specifies, is timed as
       an input and used directly as the synchronous reset.
     - fabric_reset, core_reset, each with an access in the first cycle
       after release
   * - DR-6
     - 0.8941 x 990 = 885.2, so a limit of 885 accepts 98.98%, and counting
       complete frames loses up to a frame at the end of a short run.
     - minor
     - Limits 886 and 906, and the figure counts from the first to the last
       TLAST of the locked run.
     - workload
   * - DR-7
     - Counted in whole strobes, a 9T run reads 9 for any frequency error up
       to 1/18 (5.6%), which may be beyond the phase detector's pull-in.
     - minor
     - Runs are measured in 1/64 bit. The plan derives the resolution
       (0.17%) and the lock-in condition on the acquisition gains, and gives
       the reference model's hand-over error (about -0.75% to +1.25%, and
       -0.22% to +1.14% in 15 acquisitions) against its pull-in (+-1.25% at
       the ASAP7 top rate).
     - fd_plus, fd_minus, lowrate, workload
   * - DR-8
     - With ``m_axis_tready`` held low and all four FIFO entries full, the
       closing beat has no slot, and neither has the next frame.
     - minor
     - One entry is kept for the closing beat, and a frame that cannot start
       is dropped whole and counted.
     - backpressure

Observations of the first review
--------------------------------

These are not faults. Each one sets a figure in the plan or a run that must
confirm it.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - observation
     - action
     - covered by
   * - On ASAP7 M8 runs parallel to the rails, so only the M9 straps feed
       them, through stacks of about 100 ohm. At about 20 mW the M9 pitch must
       be 35 um or less for 3%.
     - Pitch of 35 um or less, and feed points on every M9 strap at most
       20 um apart, derived in the plan.
     - IR drop at sign-off with the stated feed points
   * - A count by unit gives fewer cells than the 46,000 planned on ASAP7.
     - The first synthesis of both kits is read before the RTL grows
       further, and ``EQ_TAPS`` is set by the rule in the plan.
     - synthesis at 7, 11 and 15 taps. The plan records the decision (11
       taps) under Sizes and margins.
   * - On IHP the 11-product sum takes about 5.55 ns of 5.714 ns, and at
       15 taps it needs a second cycle.
     - No longer needed. The sum is kept in carry-save form and added in
       the rounding cycle, and the equalizer synthesized alone at 15 taps
       leaves 0.74 ns at the IHP slow corner (e2dc808). The loop's reserve
       went to the DC removal (3d4f096).
     - placed timing at the slow corner on IHP
   * - Checked and sound: the ACS modulo bound (candidates differ by at most
       441, below 512), the 16-cycle loop table, the port budgets with a
       0 ns minimum side (the ADC needs about 0.41 ns / 3.1 ns of hold
       delay), the outline estimates and the pin counts per edge.
     - None. The loop has since grown to 18 cycles, the cap.
     - ACS loop path report per kit, loop latency measured by the
       timing loop unit test (18 cycles), sign-off timing

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-9
     - A configuration write while the core is in reset waits for an
       acknowledge that the core cannot send, and stalls the bus until the
       core leaves reset.
     - serious
     - While CORE_IN_RESET is set, a write completes at once in the fabric
       registers and a counter read returns the last snapshot. The reload
       after the reset delivers the final values.
     - config_writes, core_reset
   * - DR-10
     - The reload request after a core reset, sent as a toggle, can be
       absorbed by the toggle realignment at the release, and the core then
       runs on its reset configuration.
     - serious
     - The reload request is a level that the core reset sets and that stays
       set until the fabric acknowledges it.
     - core_reset
   * - DR-11
     - The asynchronous assertion of the core reset reaches synchronous logic
       and clock-gate enables untimed.
     - serious
     - Two plain flops follow the two asynchronous-clear flops of
       ``prml_reset_sync``, so assertion and release are both timed.
     - sign-off timing of the reset fan-out
   * - DR-12
     - ``m_axis_tvalid`` is unknown at power-up, because a core reset keeps a
       presented beat.
     - serious
     - ``m_axis_tvalid`` is cleared in core reset when the synchronized fabric
       reset is also asserted, as at power-up.
     - four-state reset simulation
   * - DR-13
     - Adding the strobe fraction to a count of strobes gives the frequency
       detector no resolution below one bit, so the fix of DR-7 does not work.
     - serious
     - Each zero crossing is located by linear interpolation between the
       equalized samples on either side of it.
     - lowrate, workload, acquiring from the full initial frequency error
   * - DR-14
     - The equalizer can shift its delay by growing one tap beside the centre
       against the other, and the timing loop follows it, so both drift
       together.
     - serious
     - The two taps beside the centre take one common update and stay equal.
     - the drift test, 5.3 million bits at the ASAP7 top rate with a
       phase-detector offset of +-0.1 LSB. With the Viterbi labels (run
       labels-1) the common pair holds frame lock throughout and the centre
       of gravity of the taps stays within 0.06 tap; with the pair beside the
       centre adapting on its own the timing walks by whole bits and frame
       lock drops 4 times per run. With the slicer labels (run drift-1) the
       free pair drifted past 0.25 tap, and both lost lock 2 to 6 times.

Found in the reference model
============================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-15
     - Before LMS has run, the Mueller-Muller detector on the unequalized
       signal holds a second stable point half a bit away, and acquisition
       locked there or slipped.
     - serious
     - The phase detector uses the zero crossings alone, which have one
       stable point. Until R-2 the decision-directed form took over at frame
       lock; it no longer does.
     - lowrate, workload, fd_plus, fd_minus
   * - DR-16
     - The 9T after the 2T of every sync reads up to 0.4T long, because the
       read pulse pulls the 2T's crossings towards its centre, so the
       frequency loop settles off frequency.
     - serious
     - Each pair of consecutive runs is measured by the shorter one. Only the
       sync body has two 9T runs in a row.
     - fd_plus, fd_minus, and the model's detector readings in the plan
   * - DR-17
     - The LMS error is taken against the nearest slicer level. On this
       read channel the samples of a 2T run (PR level 0) read about
       +-10.6 LSB, and the slicer labels 98% of them +-14, so about 30% of
       all samples carry a wrong label. Sign-error LMS fits the taps to these
       labels. Over the workload case the gain at half the bit rate grows
       from 1.0 to 1.9, and within the first frames of tracking the
       detector margin falls to about 24, against 47 with the taps held at
       reset. A front-end step then costs bits. With the DC, asymmetry and
       gain steps together, 18 of 24 model runs have bit errors, and no
       register setting removes them.
     - serious
     - Fixed (run labels-1). The LMS error is taken against the PR level of
       the Viterbi survivor of state 0000 at depth 8, and the update is
       applied 16 strobes late. The phase detector keeps the crossing form
       after lock (R-2), since the Mueller-Muller form lost its gain on the
       shape these labels adapt to. The frequency detector reads the raw
       samples, the taps are held at reset in frequency acquisition, and
       the integrator is cleared on each entry into it, because the 9T runs
       read long on the adapted shape and a RESTART then did not lock in
       the bench. In the reference model the detector margin from lock to
       the first step rises from 24 to 66 (ASAP7) and 64 (IHP), the
       dc_asym_gain cases decode without error, and the 48 runs of the
       front-end study have no bit error. Before the fix, four attempts
       were measured (runs drift-2 and drift-3): Viterbi labels under the
       Mueller-Muller detector, fixed and common taps, a leak toward the
       reset taps, and a gate on small slicer errors.
     - front_end_steps and front_end_ramps on both kits, on the RTL and
       both netlists (run signoff-7); the end of the square_wave run, on a
       channel that the reset taps do not equalize (case eq_adapt), which
       fails with the taps held in tracking (run mutants-2); the drift test (no lock loss in 5.27 million
       bits); the timing loop test, whose model check compares every label
       with the reference model

Third review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - The plan's equalizer adds a fixed rounding constant of 127 to the
       carry-save sum, which gives floor((x + 127) / 256) and rounds a
       positive tie toward zero (one tap of 384 times a sample of 5 sums to
       1,920, which must give 8 and would give 7).
     - serious, in the plan only
     - The RTL already adds one more when the low byte is all ones and the
       upper sum is not negative, so ties go away from zero. The plan now
       says so, with the example.
     - the timing loop test compares the equalizer output with the
       reference model in every one of 37,899 strobes; the bench
   * - R-2
     - On an ideal PR(1,2,2,2,1) signal the Mueller-Muller detector has a
       second stable point half a bit away and a capture range of about
       +-0.28 bit, so a timing hit after frame lock can park the loop half
       a bit off until frame lock drops.
     - serious
     - Fixed: the phase detector keeps the crossing form in every mode (run
       labels-1). Confirmed before in the reference model (run pd-1). With the taps adapted
       by frame lock, the S-curve has a second stable point at half a bit
       and unstable points at +-0.26 to +-0.29 bit on both kits (+-0.33 at
       the reset taps). Every hit of 0.4 or 0.5 bit after lock, 32 of 32
       runs, parked the loop 0.46 to 0.48 bit off until frame lock dropped
       5,527 to 5,797 bits later, and one 0.25-bit hit of 16 parked too.
       The crossing form kept after lock returned from every 0.25 and 0.4
       bit hit without a lock loss (run pd-1, and again with the Viterbi
       labels in run labels-1).
     - runs pd-1 and labels-1 (reference model, ``measure_figures.py``
       hit); the bench runs of both kits; no RTL hit test
   * - R-3
     - The DR-17 record compared the leak's 188-bit loss in one 50-frame
       model run without the figure of the adopted design in steady reading,
       where the drift test loses frame lock 2 to 6 times in 5.3 million
       bits, each loss costing at least three frames. The three-attempt rule
       does not apply to a functional fault.
     - serious
     - The record (run drift-2) states both figures. DR-17 was then fixed
       with the Viterbi labels, not the leak, and the drift test holds lock
       (run labels-1).
     - front_end_steps, front_end_ramps, the drift test
   * - R-4
     - The loop gains are derived for the crossing form only. The detector
       switches at frame lock while the gains follow the sequencer mode from
       the fabric clock, and with the acquisition gains an estimated
       Mueller-Muller gain of 45 LSB per bit leaves about zero stability
       margin at an 18-strobe delay.
     - minor
     - The detector no longer switches, so the gains derived for the
       crossing form hold in every mode.
     - the bench runs of both kits (run signoff-7)
   * - R-5
     - With the model's detector figures, 0.3% to 1.2% of frequency
       acquisitions from +-3% hand over beyond the 1.25% lock-in of the phase
       loop, and are recovered only by the sequencer's time-out.
     - serious, fixed in release 1.1 (ECO 1)
     - Measured in the reference model (run fd-2): 6 of 511 acquisitions on
       ASAP7 and 6 of 502 on IHP hand over beyond 1.25%, all on the positive
       side, up to +1.74%. All six on ASAP7 reach frame lock without a
       time-out. On IHP two of the six (+1.33% and +1.74%) never lock, as the
       phase loop drives the NCO to +3.9% and +4.7%, and only SEQ_TIMEOUT,
       whose reset value of 0 disables it, can recover them. Release 1.1
       aims at 578, settles on 573 to 583 and hands over after three windows
       in band (plan, ECO 1); in the model no acquisition of 1,024 then hands
       over beyond 1.0% and every one locks (run fd-3). A nonzero reset value
       of SEQ_TIMEOUT was measured and not taken, because no value suits
       every rate.
     - runs fd-2 and fd-3 (model); the 1.1 bench's ``handover`` case, which
       fails to lock on the 1.0 RTL (run bench-eco1)
   * - R-6
     - Delayed LMS needs the tap data six places further down the line, so
       the line must hold N + 6 entries, and the centre needs an odd N; the
       plan said neither.
     - minor, in the plan only
     - The RTL's line held ``EQ_TAPS + 6`` entries, and with the Viterbi
       labels it holds ``EQ_TAPS + 16``. The plan states both rules.
     - timing loop test at 11 and 15 taps
   * - R-7
     - A sync preceded by an 8T whose crossing with the 2T is lost reads a
       merged run of about 9.6T paired with the first 9T, and one window
       moves the frequency about 2.8% the wrong way.
     - minor, open
     - Measured in the reference model (run fd-2): no sync 2T lost its
       crossings on the 12 committed cases (144 syncs after an 8T, 179,890
       transitions, smallest 2T peak 8 LSB). Crossings come from the sign of
       the equalizer output, so a lost 2T removes both of its crossings, the
       merged run reads 12T or 19T, and the window takes one 9T without its
       pair. With the 2T removed by hand, a window's step moves toward a
       slower NCO by up to 22 LSB (2.35%), and 6 of 28 acquisition steps
       reverse. Rare on the model channel, and the next window corrects it.
       The first ID run of every sync ID is still to be stated in the plan.
     - run fd-2 (model, ``measure_figures.py sync``); no RTL test
   * - R-8
     - The RTL freeze section said that signoff-1 found no functional fault
       and that the IHP gap needs a further stage, and the equalizer section
       called Viterbi labels the likely fix, against DR-17.
     - minor, in the plan only
     - Both sections are corrected.
     - none needed

Fourth review
=============

The change for DR-17, R-2 and R-4 was given to a fresh review with the
requirements and the changed plan sections alone (the equalizer and label
unit, the phase and frequency detectors, the loop filter, the timing loop and
the RTL freeze). It worked cases by hand and ran no simulation. Of its four
serious findings, one was in the plan only, one rests on the NCO's clamp,
which the changed sections did not show, and two are open. It also read the
KF shift as missing from ``LOOP_GAINS``, where it is bits 19 to 16; that is not
listed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - F-1
     - The plan allowed a serial divider in the frequency detector. At the top
       rates crossings come every 3.7 to 3.8 cycles on average and on
       consecutive strobes in bursts, beyond a radix-2 or radix-4 serial
       divider, which would drop crossings and merge runs.
     - serious, in the plan only
     - The RTL's divider is pipelined in four stages of two quotient bits and
       takes a crossing in every cycle. The plan now says so.
     - the timing loop test compares every run error, longest run and
       settled flag with the reference model
   * - F-2
     - On the unequalized samples the 9T of a sync reads 578 to 584 at the
       right frequency (IHP fd_plus after a RESTART), while FD_SETTLED needs
       572 to 580, so the detector settles up to about 1.4% below the bit
       rate, from wherever it starts, and phase acquisition must pull in the
       rest.
     - serious, fixed in release 1.1 (ECO 1)
     - The same cause as R-5, which the change leaves as it was: the first
       acquisition sees the same samples as before, now as the raw samples.
       The integrator clear only makes every acquisition start as the first.
       Release 1.1 moves the target to 578, the median reading at the right
       frequency on the raw samples (run fd-3), and centres the band on it;
       one constant serves every rate to within 0.5 LSB, so no target
       register is needed.
     - runs fd-2 and fd-3 (hand-over residuals); the fd_plus, fd_minus and
       workload acquisitions of the 1.1 bench
   * - F-3
     - At the reset taps the signal passes the centre tap, ``m`` = 5 strobes
       down the line, so a port sample moves the fraction about 5 strobes
       later than through the newest tap, about 25 cycles at the top rates.
       The plan counts 18 cycles along the newest tap.
     - serious, open (a miss, N-4)
     - The latency counts the pipeline, which the requirement caps so that
       the loop cannot be pipelined deeper; the equalizer's own delay is
       that of any FIR centred on its main tap, and the unit test reports it
       (25 cycles through the centre tap in run labels-1). The candidate fix
       is to feed the phase detector the raw sample while the taps are at
       reset, which also cuts the acquisition loop's delay; the loop gains
       would then be derived again. Not taken in this change.
     - timing loop test (18 cycles through the newest tap in all 16
       alignments, 25 through the centre)
   * - F-4
     - A step beyond 2^24, or below zero, would drop or repeat a strobe, and
       the integrator can wind up over an unrecorded area where no 9T is
       seen.
     - minor
     - The NCO clamps its step to 0 to 2^24 - 1, and the integrator is
       saturated at s24. The windup over a long unrecorded area is not
       tested.
     - the NCO unit test and the timing loop test's NCO check
   * - F-5
     - The label queue has no slack at the top rates (strobe ``k + 16`` may
       enter in the cycle after the write of the entry of strobe ``k``), and
       eight entries would be enough where the plan has 16.
     - minor
     - The plan states the read cycle and that the 16 entries are twice the
       need; the RTL keeps 16.
     - timing loop test at 15 strobes in 16 cycles (every label compared
       with the model); the lowrate bench case at 66 Mbit/s decodes without
       error
   * - F-6
     - The plan said that the raw sample equals ``y`` at the reset taps; it
       leads ``y`` by ``m`` strobes.
     - minor, in the plan only
     - The plan is corrected. In frequency acquisition the taps are held at
       reset, so the raw samples carry the slicer's transitions ``m``
       strobes early, as the requirement's frequency detector asks.
     - timing loop test (frequency detector against the model)
   * - F-7
     - On the PR(1,2,2,2,1) shape a 2T train reads 0 at every sample, so the
       crossings around an isolated 2T are set by noise, and the crossing
       detector's gain in tracking may fall as the noise falls.
     - minor, open
     - With the taps of the workload case (about 45 frames of the survivor
       labels) the crossing form keeps one stable point, and its slope at 0
       falls from 15 to about 9 to 10 LSB per bit, its peak from 4.4 to 5.3
       LSB to 1.9 (run labels-1). The converged taps of the long runs and
       other noise levels are not measured.
     - the drift test (no lock loss and the phase within 0.06 bit over 5.27
       million bits on the converged taps); runs labels-1 and pd-1
   * - F-8
     - At the mode boundaries the first window that ends in frequency
       acquisition may hold strobes from before the entry, and the plan did
       not say when ``lms_enable`` is sampled for a delayed update.
     - minor, open
     - ``lms_enable`` is taken in the cycle of the label, 16 strobes before
       the update (plan, Equalizer and slicer). The window is not cleared on
       entry; the first window's step may come from strobes before it.
     - the bench's RESTART and sync_loss runs

Fifth review
============

The change of release 1.1 (ECO 1) was given to a fresh review with the
requirements, the changed plan sections (Frequency detector, Loop filter,
Registers and sequencer, Frequency acquisition and phase pull-in, ECO 1), the
changed interface sections (Sequencer, Core reset alone) and the RTL patch. It
worked acquisitions window by window and ran no simulation. Its two serious
findings are answered by sign-off's equivalence check and by the detector's
bit-exact comparison with the model; the others were fixed in the text.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - G-1
     - The ECO's cone search decides which endpoints changed from random
       values. The band comparator differs on 4 of 2,048 values of the
       window's longest run and only at a window end in mode 1, so if the
       window end were decoded from a counter the change would be missed
       with probability near 1, and a net of the old comparator could be
       taken as equal to the new one.
     - serious
     - The search is stated as a search, not a proof (plan, ECO 1). The
       window end is a register here, and the cone report of both kits lists
       ``newer_settled``, ``run_error[11:1]``, the settled status flop and
       the new ``oldest_settled``, as the patch implies. Sign-off's
       equivalence check proves the final netlist equal to the patched
       synthesis register by register, so a missed endpoint or a wrong net
       fails it. No formal miter was added to the search itself.
     - ``build/KIT_eco1/eco_cone.rpt``; sign-off ``equiv`` and ``rtl`` of
       the ECO levels (run eco1-1)
   * - G-2
     - The target of 578 rests on the model; the plan also quotes readings
       of 578 to 584 from six windows of one RTL bench run and +0.3 LSB from
       an older model run. If the RTL read 581 at the right frequency, the
       loop would settle 0.5% off and the worst hand-over would move from
       -0.9% to about -1.45%.
     - serious, answered
     - The frequency detector is bit-exact with the model: the timing loop
       test compares every run error, longest run and settled flag of the
       RTL with the model's. The six RTL windows lie within the spread that
       fd-3 measured (sd 2.9 LSB over 500 windows), and the +0.3 LSB came
       from four seeds before the detector read the raw samples. The plan's
       table now gives the fd-3 reading. The RTL detector was then run on
       the fd-3 samples with the NCO held, 500 windows a kit rate at zero
       error: it reads a mean of 577.9 (ASAP7) and 578.0 (IHP), median 578,
       and all 3,600 windows at 0 and +-0.5% equal the model's.
     - run fd-reading-1 (``tests/unit/run_fd_reading.sh``, in the landing
       test); timing loop test; the 1.1 bench's acquisitions and
       ``handover`` case (run bench-eco1)
   * - G-3
     - The acquisition section still derived the 1.0 rule (target 576,
       0.87% at two windows, -0.75% to +1.25%, 10 to 16 frames), so a check
       written from it would fail a valid 1.1 hand-over at -0.9% or a lock at
       frame 41.
     - minor, in the plan only
     - The derivation and the table give the 1.1 figures (1.04% derived,
       -0.90% to +0.91% and the latest lock at frame 41.1 in the model).
     - run fd-3
   * - G-4
     - A timeout in FREQ_ACQ was not defined. With 1.1 the earliest exit at
       66 Mbit/s on ASAP7 is 46,836 fabric cycles, so any TIMEOUT of 45 or
       less times out inside FREQ_ACQ; and a TIMEOUT of 26 no longer covers
       a top-rate lock at frame 41.
     - minor
     - The interface now states the RTL's behaviour: the timer restarts, no
       command is sent, and the core keeps mode 1, its results and its
       integrator. The integration notes give the smallest TIMEOUT that
       covers the latest model lock (36 on ASAP7, 27 on IHP, at the top
       rates, after run fd-4) and keep the reset value of 0.
     - the bench sets TIMEOUT to 1, which expires in FREQ_ACQ, and checks the
       interrupt 1,025 to 1,028 fabric cycles after START; what the core
       keeps after it is not checked
   * - G-5
     - The interface said that 1.0 differs only in when FD_SETTLED rises,
       and the plan that every acquisition starts from ``NCO_FREQ``; a window
       reading 576 steps the 1.1 NCO by 2 LSB, and a RESTART in FREQ_ACQ
       keeps the integrator.
     - minor, in the text only
     - Both statements are corrected.
     - none needed
   * - G-6
     - The earliest settle was given as 7,728 strobes; a window end in the
       first cycle of mode 1 puts the third window end 7,729 strobes later.
     - minor, in the text only
     - The interface gives 7,729 to 11,592 strobes after the mode register
       takes 1.
     - none needed
   * - G-7
     - The rule was chosen and judged on the same 512 acquisitions a kit, so
       0 failures bounds the failure rate only below about 0.3% an
       acquisition.
     - minor
     - 512 new acquisitions a kit (seeds 20000 to 20511) were played with
       both rules. Under 1.1 none handed over beyond 1.0% and all locked
       (latest at frame 44.7), so the bound now holds on seeds that took no
       part in the choice. The plan and the integration notes give the new
       latest lock and the time-out that covers it.
     - runs fd-3 and fd-4
   * - G-8
     - The mechanics did not say how the new IHP scan flop's asynchronous
       reset is tied, nor that the ASAP7 chain that takes the new flop grows
       by one and changes its inversion, nor whether the new clock and scan
       enable loads can break a slew limit.
     - minor
     - The plan states the tie (a tie cell of its own, as synthesis ties
       every flop), the chain and its inversion. Slew and load on the leaf
       and scan enable nets are judged by sign-off's electrical check, and
       the chain by the own scan shift check.
     - scan shift, reset simulation, ``electrical``, ``lvs`` and shift-mode
       hold of the ECO levels (run eco1-1)
   * - G-9
     - The interface did not show that a fabric reset alone or START
       cleared and set again clears FD_SETTLED; a START toggled while a
       command is in flight never sends the IDLE command.
     - minor, in the text only
     - The interface cites the fabric reset row (C(A0) + 2, commands idle)
       and lists the START toggle among the cases that keep the results.
     - the fabric_reset bench run


Sixth review
============

The change of release 1.2 (ECO 2) was given to a fresh review with the
requirements, the changed plan sections (AGC start-up, ECO 2), the interface
specification (Registers, Revision, AHB-Lite transfers, Configuration
crossing, Resets) and the patched RTL. It worked the REVISION reads of the
brief through the documents and the RTL, ran the control unit bench and its
broken copies, a 72-check bench of its own on the 1.2 and 1.1 RTL at both
clock ratios, a sweep of short core resets against a START write, and three
runs of the channel bench on 1.2 and on the 1.1 RTL. It found no fault in the
RTL. It ran neither the model nor a netlist.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - H-1
     - The interface's driver table cited a Release 1.2 section of the
       integration notes that did not exist, and the notes still named ID
       as the only identifier.
     - minor
     - The integration notes have a Release 1.2 section (REVISION, views,
       time-out rule), and the Release 1.1 section says that no register
       tells 1.0 from 1.1.
     - documents only
   * - H-2
     - For REVISION = 0 the table advised a SEQ_TIMEOUT of 36 (ASAP7) or 27
       (IHP) as "the 1.0 advice", but those values were given for 1.1, and
       only at the top rates. At 66 Mbit/s 36 units end every ASAP7
       acquisition after 3.2 frames, and 27 units end an IHP acquisition at
       18.9 frames, before the latest 1.1 lock at that rate (22.4 frames).
     - minor
     - One rule in the integration notes (Release 1.2): the time-out must
       exceed 44.7 frames at the channel rate, which gives 36 and 512 on
       ASAP7 and 27 and 64 on IHP at the top rate and at 66 Mbit/s. The
       interface table refers to it.
     - runs fd-3 and fd-4 (read, not rerun); 1.0 was not run at 66 Mbit/s
   * - H-3
     - The driver table left REVISION values without a row (MAJOR 0 with
       MINOR not 0, MAJOR 1 with MINOR 0 or 1, bits 31:16 set) and gave no
       time-out advice for later releases.
     - note
     - The rows now cover every value: 0, 32'h0000_0102, 32'h0000_01xx
       above 02 (treated as 1.2), and every other value as an unknown map.
     - documents only
   * - H-4
     - After a short core reset alone with START set, a command that the
       sequencer launched just before the fabric saw the core in reset was
       loaded into ``mode`` at R6 in 9 of 100 offsets, so the plan's "many
       cycles after the reset" was wrong. The core then runs mode 1 on its
       reset configuration until the reload lands. ``loop_enable`` was low
       from R4 to R5 in every offset.
     - note
     - The plan (ECO 2, AGC start-up) states R6 as the earliest load. The
       interface's Core reset alone table does not show the early command.
     - the review's own sweep; no test in the repository
   * - H-5
     - The AGC's registered step also lags a configuration load by one cycle
       (it uses the AGC_TARGET and AGC_SHIFT of the cycle before), where the
       model uses the new settings at once. AGC_TARGET from 28 to 40 at
       AGC_SHIFT 6 leaves the accumulators 48 LSB apart (0.19 of a gain LSB).
     - note
     - Stated in the plan (ECO 2, AGC start-up) and left as it is; no
       change of function in this ECO.
     - none; found by reading, not simulated
   * - H-6
     - The start-up assertion can fail at only one core reset of each run
       (the one with START set); with both resets together the fabric reset
       alone holds ``mode`` at 0, and the RESTART applies no reset. The plan
       gave 27 core resets where the IHP ratio runs 29, and the script's
       comment claimed more than it checked.
     - note
     - A second broken copy (``bad_agc_start_fabric``) whose ``mode`` the
       fabric reset does not clear fails at three fabric resets in each run.
       The plan gives 27 and 29 resets and says what the RESTART checks; the
       script's comment is shortened.
     - ``run_control_tb.sh``, ``bad_agc_start_core``, ``bad_agc_start_fabric``
   * - H-7
     - The channel bench did not read REVISION in the first cycle after a
       fabric reset with the core running, behind a configuration write that
       waits, while a command is in flight, or in narrow accesses.
     - note
     - The 1.2 bench now covers all of these but the command in flight: a
       REVISION read opens the batch after the second fabric
       reset of the config_writes run, one follows a configuration write that
       waited, and a byte and a halfword read follow narrow writes.
     - channel bench (``eco/eco2_test.patch``); the command in flight only in
       the review's own bench

Seventh review
==============

The power plan of release 1.2.1 (plan, Power (release 1.2.1)) was given to a fresh review with the
requirements, the job's text, the tree settings of the low-power level and the tree stage script. The review
walked every clock net of the tree stage's databases of the designed tree and of 1.2's settings on the same
placement, with the derates removed, timed the ADC port paths, and summed the power tables. It ran no routed,
extracted or IR analysis.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - P-1
     - Skew at the slow corner reads 0.595 ns on the tree stage's database against the cap of 0.6 ns,
       with the useful-skew registers of ``u_interp`` latest. The plan expects the routed skew near the
       estimate, which leaves no margin.
     - serious
     - Fixed. The routed skew of run lp-1 was 0.614 ns. The gated branch balance of the tree stage lifts
       the two gated trees that came earliest (plan, Placement mode and gated branch balance): 0.522 ns at
       the tree stage (run lp-cts-3) and 0.550 ns on the routed block (run signoff-12).
     - own clock report on the routed block (runs/lp-1.rst, runs/signoff-12.rst)
   * - P-2
     - The largest insertion delay is 2.197 ns on the platform's wire values and 2.314 ns on the fitted
       ones that the stage repairs on. The plan quoted the first only.
     - minor
     - The plan gives both. Both are under 2.7 ns.
     - own clock report
   * - P-3
     - ADC hold holds at +0.216 to +0.262 ns at the fast corner with four delay cells on
       ``adc_data[7]``, but the plan argued from the slow-corner insertion. The pad follows the fast
       corner's ``L``, 0.90 ns here against 1.01 ns with 1.2's tree.
     - minor
     - The plan states the fast-corner figures.
     - sign-off hold at the fast corner
   * - P-4
     - The ACS branch buffer catches 7 pins of the root net and drives 2 loads after the tree stage,
       the ACS clock gate and a chain of eight ``buf_8`` delay buffers that ends on 6 decision registers.
       It does not drive the cluster's clock pins as the plan said. ACS latency is 1.896 to 1.923 ns
       inside the rest's 1.732 to 2.314 ns. 1.2's tree has the same structure.
     - minor
     - The plan's description is corrected and the branch is carried over for its measured latency.
       The chain (about 0.16 mW) stays, since the tree builder makes it to balance the six registers.
     - ACS report, own clock report
   * - P-5
     - No clock gate drives a single register. The smallest gated trees have 7 registers under 3
       ``buf_8``, and one ``buf_1`` of a useful-skew chain clocks ``agc_sample[6]`` alone.
     - note
     - No risk. The small trees cost little and are left to the tree builder.
     - none
   * - P-6
     - The fanout limit holds on all 889 clock nets, but the split of the tree stage looks only at
       drivers named ``clkbuf_*``, so a delay buffer, gate or branch buffer with more than 8 loads would
       not be split.
     - minor
     - Left as it is, because the tree builder's clusters keep those drivers under 8 on every level built
       so far. Sign-off's electrical check judges every net.
     - sign-off electrical check
   * - P-7
     - The supply current falls from 58.2 mA to 44.9 mA (46.7 mA at the goal of 56.0 mW), so the static
       drop scales to about 0.11%.
     - note
     - The grid of 1.0 is kept.
     - sign-off static IR drop
   * - P-8
     - Setup after global route reads -0.619 ns against -0.198 ns after the tree, where the job asks for
       at least +0.007 ns at sign-off. The plan gave no route-stage budget and no fallback.
     - serious
     - Open. The worst endpoints at both stages are the AGC product (``dc_sample`` to ``agc_sample``).
       With 1.2's tree settings on the same placement it misses by 0.243 ns after the tree, so the
       placement of the 1.2 RTL sets it, with its ends 426 um apart against 183 um on the 1.0
       placement (runs/lp-cts-1.rst). Heavier timing weights in global placement left the placement
       unchanged (run lp-place-2). Placement timed in functional mode and the gated branch balance took
       the tree stage to -0.004 ns and sign-off to -0.022 ns on 2 endpoints of the DC remover's Booth
       digits (run signoff-12); a tree-stage repair margin made it worse (run lp-3). Fixed by the ECO
       stage's clock leaf sizing (plan, Clock leaf sizing in the ECO stage): +0.020 ns at sign-off in the
       release run signoff-13, above 1.2's +0.007 ns and under the ECO margin of 0.050 ns.
     - sign-off setup at the slow corner (runs/lp-1.rst, runs/signoff-12.rst, runs/lp-eco-1.rst,
       runs/signoff-13.rst)
   * - P-9
     - 83 of the 337 leaves are ``buf_8``, every gated tree is built of ``buf_8``, ``buf_2`` is listed
       but unused, the report counts 837 buffers against the plan's 810, and the tree has 12 levels, not
       the 1.2 tree's 14.
     - minor
     - The plan takes its figures from the tree report.
     - none
   * - P-10
     - The plan said the 369 hold cells of 1.2 stay. At the tree stage the designed tree has 230, against
       310 with 1.2's settings on the same placement.
     - note
     - The plan gives the tree stage's figures.
     - none

Eighth review
=============

The ECO stage's clock leaf sizing (plan, Clock leaf sizing in the ECO stage) was given to a fresh review with
the two commits of the change, the plan section, the run record and the databases of run signoff-12 and run
lp-eco-1. The review read the code and probed both final databases on sign-off's extraction at both corners.
It did not run a released level with the changed code, and it did not probe hold in shift mode per register.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - L-1
     - The arrival guard checked only the registers on the swapped buffer's own net. Sibling leaves under
       the same parent move too (leaves 40 and 48 came 0.015 and 0.016 ns later after leaves 44 and 47 were
       made ``buf_8``), 18 tree buffers that drive one or two registers beside three or four leaves would
       have qualified as leaves, and seven leaves drive the head of a useful-skew chain, one of which leads
       to the latest register of the clock report. So the claim that insertion delay and skew cannot grow
       did not hold.
     - serious
     - Fixed in commit 4375db2. A leaf is a buffer whose net reaches register clock pins only, and after
       each leaf trial every register clock pin of the clock must stay inside the tree's range of arrivals
       before the repair. The same four leaves were swapped (run lp-eco-4).
     - own clock report of the final database, ECO log (runs/lp-eco-1.rst)
   * - L-2
     - The range is read on the extraction before the reroute. Legalisation moved ``clkbuf_leaf_44`` by
       18.5 um and the parent clock nets were rerouted, and nothing in the stage checks the range again.
     - minor
     - Left. The own clock report on the final database is the check of insertion delay and skew, and
       ``make signoff`` runs it on every level. The code and the plan say so.
     - own clock report
   * - L-3
     - The guard's electrical test saw only the Liberty slew limit (2.507 ns), not sign-off's clock slew
       limit of 150 ps at the typical corner. The ``buf_2`` leaf 70 went from 71.7 to 112.8 ps at the slow
       corner, and a swap of the worst ``buf_4`` driver would have come near the limit.
     - minor
     - Fixed in commit 4375db2. After a leaf trial the worst register clock pin slew of the clock must not
       exceed the tree's worst before the repair (0.174 ns at the slow corner in run lp-eco-4).
     - sign-off clock slew check
   * - L-4
     - Both corners derate late delays by 1.05, so the guard's range is the nominal one times 1.05: 1.619
       to 2.198 ns against the clock report's 1.543 to 2.093 ns.
     - note
     - No change needed.
     - none
   * - L-5
     - The arrival reader used the timing graph as it stood, so called after a cell swap without an update
       it returned the previous arrivals. Inside the sizing it was always called after a slack query.
     - note
     - Fixed in commit 4375db2. Timing is brought up to date first. A register clock pin without an
       arrival still stops the stage with an error, so that the guard never passes unread.
     - none
   * - L-6
     - Figures in the record, the plan and the level's settings: the 1.99 ns of input slack is the least
       over all the DC remover's Booth digit registers, while the launching ones of the failing paths have
       2.21 and 2.55 ns. The plan's steps of 0.01 to 0.04 ns were -0.035, -0.032, +0.008 and -0.001 ns.
       The review read the functional hold at the fast corner as 0.0856 ns, the figure to the outputs,
       where the record gave 0.0913 ns between registers.
     - minor
     - The plan and the record give the measured figures and both hold figures. The comment in
       ``flow/sg13g2_lp.tcl`` is corrected after the release run.
     - none

Ninth review
============

The plan of the 1.2 GHz grade (plan, Speed grade at 1.2 GHz) was given to a fresh review with the
requirements, the locked limits of the grade, the grade's settings, constraints and grid, the study data and
the databases and sign-off of run 1200-1. The review worked the cases below on copies of run 1200-1's final
database with the grade's constraints (ACS report, SLVT share, the timing loop's stages, LMS fanout, ADC
ports, the grid redrawn on that database). It ran no flow stage or sign-off with the later settings, no
shift-mode or typical-corner timing of its own and no DRC or EM check of the redrawn grids.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - M-1
     - The committed feed points were those of the five-pair grid (15 a net), while the grid script drew six
       pairs, which need 18 a net at other places. The feed point step of ``make signoff`` would have failed and
       sign-off would have fed the grid where no strap lies.
     - major
     - Fixed in commit b63d70b. The feed points were generated from the six-pair grid.
     - feed point step of ``make signoff``, sign-off ``grid`` and ``ir``
   * - M-2
     - The drop estimate rested on release 1.2's placement. For five pairs it gave 2.59% on VSS, and sign-off
       of run 1200-1 read 4.01% at the east edge, where that run put the ACS cluster and two ``BUFx24`` leaves.
       The redraw on run 1200-1 gives sign-off's figures and 2.12% on VSS for six pairs.
     - major
     - The plan expects about 2.1% on VSS at the east edge, from the grade's own placement. Sign-off of run
       1200-2a read 2.13%.
     - sign-off ``ir`` (runs 1200-2a, signoff-14)
   * - M-3
     - pdngen draws V5 with one cut in every stack, while the plan said two-cut stacks.
     - minor
     - The plan says so. The grid of the base grade has the same single cut and passes DRC.
     - sign-off ``drc``
   * - M-4
     - Signal pins, pin order and outline equal 1.2's, but the M9 supply pins are six pairs where 1.2 has
       four, and the ``frozen`` check does not compare supply pins. "Drop-in footprint" did not hold for the
       supply connection.
     - major
     - The plan, the integration notes and the release note give the new straps and feed points, which a top
       must land its grid on.
     - LEF abstract of the grade (views check)
   * - M-5
     - The tree stage's second hold pass allows setup misses on every path, not only scan paths, and the flow
       times scan_en from its own estimate of the mean clock arrival (160 ps at the fast corner) where the
       extraction gives 147.6 ps, so the flow's +0.35 ps was -1.5 ps at sign-off.
     - minor
     - Left. The first pass mends functional hold with setup held, so the second meets only what the first
       could not mend, and the tree stage's setup report and the ECO stage's extraction check setup after it.
       The 10 ps margin covers the arrival difference. The plan describes the step. No timing exception is
       added.
     - tree stage setup report, sign-off shift hold (+10.8 ps in run 1200-2a)
   * - M-6
     - Sign-off's shift hold also failed at the typical corner (-0.04 ps), which the flow does not time.
     - minor
     - Covered by the tree stage's 10 ps margin, as the plan says. Run 1200-2a read +13.7 ps there.
     - sign-off hold, shift mode, typical corner
   * - M-7
     - The SLVT share is 106 of 28,974 cells (0.37%) against the plan's expectation of about 747, and 26 of the
       106 are dummy loads of the tree, against "the clock tree stays LVT". The count includes hold cells and
       dummy loads.
     - minor
     - The plan says that the tree's buffers stay LVT, that its dummy loads may be SLVT and lie on no clock
       path, and what the share counts. The lower count comes from a layout repaired against 833 ps from
       placement on.
     - ``scripts/vt_share.tcl`` on every final database
   * - M-8
     - The ACS loop passes in run 1200-1 with +38.3 ps (state 8). The path metrics sit at the east edge, far
       from the clock port, and the loop sees about 6 ps of skew inside the ACS branch. The plan quoted 1.2's
       +49.7 ps and 39 ps of skew.
     - note
     - The release note and README give the grade's figures.
     - ``scripts/acs_report.tcl``
   * - M-9
     - The timing loop holds 18 cycles, and its worst stage in run 1200-1 is ``agc_sample[6]`` at +18.7 ps,
       also the block's worst path. Every stage passes.
     - note
     - None.
     - sign-off slack
   * - M-10
     - Each LMS queue register reaches 66 endpoints, worst +142.4 ps. The worst tap endpoint, +29.5 ps, lies
       inside the tap.
     - note
     - None.
     - sign-off slack
   * - M-11
     - ADC setup at the slow corner is +71.1 ps and hold at the fast corner +29.8 ps. Every bit carries six or
       seven hold buffers (about 620 ps at the slow corner), because the budget counts from the pin and the
       clock arrives at 240.7 ps.
     - note
     - None. A longer insertion delay would cost ADC setup.
     - sign-off slack, both modes
   * - M-12
     - The stage table of the plan holds on run 1200-1: ECO +19 ps, sign-off +18.7 ps, so the 10 ps setup margin
       serves at 833 ps.
     - note
     - None.
     - stage figures, sign-off
   * - M-13
     - The false paths on unloaded inputs apply in the global placement session only and carry their reason,
       but had not yet run in the flow.
     - note
     - Run 1200-2b ran them and ended 5 ps worse after the ECO stage, so the grade does not take them.
     - runs 1200-2a, 1200-2b

Faults found in release 1.2
===========================

The cases below were found in release 1.2 after its sign-off, by simulating the released RTL and the reference
model over long reads and around a fabric reset, and by reading the constraints against the requirements. They
are mended in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - N-1
     - With LMS_EN the taps drift apart above about a quarter of the bit rate, symmetric about the centre and
       alternating beside it, so the centre of gravity that the drift test judges stays put. At the top ASAP7
       rate the first wrong bit comes at channel bit 375,108 to 494,892 with 11 taps, and the errors grow until
       the syncs are missed. The reference model does the same on its own channel (2,132 wrong bits in 700
       frames), and none with LMS disabled.
     - serious
     - Fixed: every 32nd LMS strobe moves each tap one accumulator step toward its reset value in place of its
       update (plan, Equalizer and slicer; run leak-1).
     - the long-read test (every decoded bit against the written data over 5.3 million bits; release 1.2
       fails it); the timing loop test of 1.3, cycle by cycle against the model's leak
   * - N-2
     - A configuration write, reload, SNAPSHOT write or command due at the first edge of a fabric reset (A0)
       is still launched, because the launch terms come from registers that hold their values from before the
       reset and are not qualified with ``hresetn``. The first write after the reset then waits and CFG_BUSY
       or CMD_BUSY reads 1.
     - serious
     - Fixed: every fabric launch term is qualified with ``hresetn`` (plan, Crossings).
     - the fabric reset launch unit bench (five cases, 32 clock phases, with a late synchronizer; release
       1.2 fails 1,248 of 4,134 checks)
   * - N-3
     - The ASAP7 shift constraints cut hold on every path from ``rst_core_n``, although with ``test_mode`` at 1
       it drives the synchronous resets of about 2,900 registers and the clock gates' enables, and the
       integration notes ask the tester to hold it high only through the shift.
     - serious
     - Fixed: the cut is limited to the two asynchronous-clear flops of the reset synchronizer, as on IHP, and
       the other paths are timed in setup and hold in shift mode.
     - sign-off slack and exceptions in shift mode
   * - N-4
     - The README gave the timing loop as 18 cycles, met, counted through the newest tap. At the reset taps a
       sample moves the fraction through the centre tap, 25 cycles at 11 taps and 27 at 15, against the cap of
       18 from the port to the phase that the sample moves (F-3).
     - serious, open
     - Listed as a miss with its figures (README, Open). The way to meet it is F-3's candidate fix, not taken.
     - timing loop test (both figures)

Faults found in release 1.3
===========================

The case below was found in release 1.3 after its sign-off, by repeated acquisitions of the RTL at the reset
settings. It is mended in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - A-1
     - At the reset settings, 15 taps, the frequency detector hands over beyond the phase loop's lock-in (0.8%
       at 15 taps, not the plan's 1.25%), the loop settles in a false lock several percent off frequency, and
       with SEQ_TIMEOUT 0 the sequencer stays in TRACK without frame lock (about one acquisition in 2,400 from
       +-3%; 208 of 480 started 1.2% to 1.6% off). The plan's hand-over bound of 1.04% leaves out the noise of
       the last window's reading.
     - serious
     - Fixed: the tracking limit returns TRACK to FREQ_ACQ after eight windows without frame lock (plan, ECO 4).
     - the acquisition test (2,700 acquisitions at 15 taps; release 1.3 fails it); the tracking limit unit test

Tenth review
============

The tracking limit of ECO 4 (patch, plan section ECO 4, interface specification Sequencer, integration notes
Release 1.4 and the acquisition test) was given to a fresh review with no part in the change, before sign-off.
It worked the cases in a unit bench of its own around ``prml_control`` with a modelled frequency detector, and
with mutants of the limit on the acquisition bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - P-1
     - The crossing from ``u_control.track_expired_status_reg`` to the status synchronizer was in no scheme of
       sign-off's crossings lists, so the crossings check would fail at every level.
     - serious
     - Fixed: listed with the other two-flop synchronizer sources in the three common configurations.
     - sign-off crossings (run signoff-18)
   * - P-2
     - STREAM_EN written to 0 in TRACK with the count at seven: the eighth window end comes before the command
       reaches the core, and the sequencer leaves TRACK although STREAM_EN is already 0.
     - minor
     - Not changed in the RTL; the interface specification states it. It costs one more attempt.
     - review bench only
   * - P-3
     - The specification said a frame lock in the cycle of the eighth window end can lose to the flag. That
       lock clears the count first; a lock one core cycle or more later can lose.
     - documentation
     - Fixed in the interface specification.
     - tracking limit unit test (lock in the cycle of the eighth end)
   * - P-4
     - The acquisition test's limit (116 frames) differed from the documents' 117, and its comment cited the
       interface specification for a figure that only the plan gives.
     - documentation
     - Fixed: 117 frames, citing the plan.
     - the acquisition test
   * - P-5, P-6
     - The interface specification still said it described release 1.3, and two documents held a placeholder
       for the layout figures.
     - documentation
     - Fixed.
     -
   * - P-7
     - The acquisition test judged only the lock time: a limit of two windows (2 to 4 frames) ended 17 good
       acquisitions on the 941 ps clocks and still passed there.
     - minor
     - Fixed: the bench fails on a return after less than 13 frames of tracking; a unit test covers the
       STREAM_EN condition and the frame lock priority.
     - the acquisition test (a limit of two windows fails); the tracking limit unit test (limits of seven
       windows and a count with the frame sync stopped fail)

It did not run the crossings or equivalence checks, model metastability (the one-cycle race of P-3 is argued,
not simulated), or run the 66 Mbit/s settings, channel impairments or stopped strobes.
