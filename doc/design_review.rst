Design review
=============

The plan was reviewed in two rounds by reviewers who had no part in it and were given only the requirements and
the plan. Each finding below is a case that failed on the plan as it then stood. The table gives the fix that the
specification now carries and the test or run that covers it. Where the covering test has not run yet, the
Status column says so.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two trackers on tones 200 kHz apart: each tracker's estimator predicts the other tone too, so each tone is
       subtracted twice (2.9 dB of suppression at 200 kHz, 12 dB at 400 kHz).
     - serious
     - Minimum separation of 0.55 of the decimated rate; the core flags a closer pair in CORE_STATUS and
       IRQ_STATUS.
     - Model study of suppression against separation; the crossing's unit bench at two trackers for the flag.
       With one tracker the top-level bench checks only that a tone at the minimum separation passes
       unchanged, since no pair can be assigned.
   * - R2
     - The replay offset of D alone ignores the two paths' different pipeline latencies; one cycle costs 1.05 rad
       at 23.4 MHz and all of the suppression.
     - serious
     - Replay at D + K; an assertion compares the replayed phase with the phase tags stored beside each sample
       in the delay line.
     - Bench runs with tones at 23.4 MHz and near fs/4 with the assertion enabled.
   * - R3
     - The cross-product discriminator's gain follows the tone's power, so one gain setting either loses lock at
       0 dB or leaves 9 kHz of error at -20 dB.
     - moderate
     - Leading-one normalization of the discriminator by the sample power.
     - Model and bench acquisition from 20 kHz at 0, -10, -20 and -30 dB with one register setting.
   * - R4
     - Only the phase followed D, so the estimate's envelope stayed L cycles old: 19.3 dB at D = 1,023 against
       77 dB at D = L for a 3 kHz residual.
     - moderate
     - The whole estimate path is aligned in sample time; the interpolator's input instant follows D, and L is
       the lower bound of D.
     - Bench run in NARROW with a fixed 3 kHz offset at D = L and D = 1,023.
   * - R5
     - A full-scale sample at 45 degrees gives 2,895 after the mixer, which wraps in 12 bits and corrupts the CIC.
     - minor
     - The mixer output is rounded and saturated to 12 bits, which makes the 33-bit integrators exact.
     - Directed bench case, I = Q = 2047 while the NCO steps through 45 degrees, against the model.
   * - R6
     - The clock mux waited on a reset synchronizer clocked by clk_core, which the reset itself had stopped.
     - serious
     - The mux flops have their own release synchronizers on clk_wide and clk_narrow, and the core release waits
       for an active source.
     - Four-state power-up simulation; bench run with a core reset in mid-traffic and an access in the first
       cycle after release.
   * - R7
     - A reset of clk_cfg alone returned the rate to WIDE and changed the sample clock of a NARROW beam.
     - serious
     - The rate request flop is reset only by both resets together.
     - Bench run in NARROW with rst_cfg_n pulsed alone, checking the output against the model throughout.
   * - R8
     - A switch toward a stopped clock stopped clk_core, and the next core write hung the AXI4-Lite port.
     - serious
     - Clock-present detectors refuse such a switch with SLVERR; every core access times out with SLVERR.
     - Bench run with clk_narrow held low: a NARROW write and a DELAY write both answer within the time-out.
   * - R9
     - Case analysis hides the mux gates' clock-gating checks, and 0.25 ns of extra delay on one gate's clock
       branch gives a 0.12 ns clk_core pulse at the fast corner.
     - serious
     - Falling-edge enable flops placed beside their gates, and a separate timing analysis with both enables
       free.
     - Gating analysis at slow and fast; the 200-toggle netlist simulation with SDF delays. On the final database
       of the clean checkout's run the gating checks pass (+0.221 ns hold at fast), and on the work tree's final
       database of 53ba364 too (+0.167 ns hold at fast).
   * - R10
     - Two RATE writes one clk_cfg cycle apart enabled both clocks and produced 8 to 250 ps gaps.
     - moderate
     - A RATE write during a switch is refused with SLVERR; the minimum spacing is specified.
     - Bench run with back-to-back RATE writes; the netlist simulation of 200 accepted switches at the slow and
       fast corners, which requires every pulse (high phase) to last 3.571 ns and no low phase after a switch to
       be shorter than in steady running. It passes on the third ECO's database of c438818 (shortest high phase
       3.613 ns, at fast), and fails on a plain mux at both corners on both rules.
   * - R11
     - The shift mode left the mux flops unclocked, since clk_wide and clk_narrow were not defined there.
     - moderate
     - clk_wide and clk_narrow are defined in every mode.
     - Early sign-off run in shift on the placed design; check_setup in shift.
   * - R12
     - The kit's clock gates have drive strength 1, so a gate over 200 registers adds 0.56 to 0.91 ns and breaks
       the 2.7 ns insertion and 0.6 ns skew limits.
     - serious
     - Each gate hangs on a tap net and drives a buf_16, replacing one tree level.
     - Trial clock tree on the first placed design, reporting SRAM, ungated and gated arrivals in both modes
       (runs/clock_tree_trackers1.rst). The deepest gated register arrived at 2.774 ns against 2.792 ns for an
       ungated one, so the gates cost no skew, but insertion was 2.909 ns against 2.7. On the clean checkout's
       final database (``make clock-tree``, maximum RC) skew is 0.465 ns and insertion 2.743 ns, over the limit.
       The second ECO stage now removes balancing pads from late subtrees: on the work tree's final database of
       53ba364 insertion is 2.683 ns and skew 0.485 ns.
   * - R13
     - The 120 um band between the memory rows could not hold the estimator and the FLL (79% before the tree).
     - serious
     - The coefficient memory moves down to give a 190 um band at about 50%, and the FLL, register file and
       crossing take the sides of the coefficient row.
     - The CI floorplan check reports the band's placed density (at most 60%) after global placement.
   * - R14
     - An early SRAM clock tap does not replace the hold delay: slack -0.58 ns on a history memory input.
     - moderate
     - Two delay cells budgeted on each of about 510 SRAM input pins, about 16,000 um2.
     - Hold at slow and fast in all three modes on the first tree, SRAM pins counted. On the trial tree the worst
       SRAM input hold was -0.518 ns before repair, and the tree stage's repair took 456 hold buffers to +0.05 ns.
       Routed, the SRAM inputs missed again by 0.104 ns at fast; the second ECO stage repaired them with about 50
       more, and sign-off then passed hold in WIDE and NARROW at every corner.
   * - R15
     - The converter clock ports drove the mux flops directly, which the clocks check rejects.
     - moderate
     - One buffer per converter clock drives its own synchronizer and enable flops.
     - Sign-off timing on the first routed database; a query of each clock port's loads on the trial tree.
       The first routed database's clocks check failed on the narrow buffer, which drove 12 flops (168.6 ps of
       clock slew at typical against 150 ps). The first ECO stage copies each converter buffer once, six flops
       each, and those flops pass on the clean checkout's final database. With the copies moved to the clock pins,
       the narrow copy's flops read 160.7 ps, and the third ECO sizes that copy up. On the work tree's final
       database of 53ba364 the clocks check passed every converter clock flop and failed only one clk_cfg
       synchroniser far out on a trunk net (158.43 ps), which the ECO stages now buffer.
   * - R16
     - A third tracker memory did not fit beside the coefficient memory.
     - minor
     - The three-tracker floorplan moves the coefficient memory to x = 200 and the third memory to x = 943.
     - The macro placement script run at TRACKERS = 3 with check_placement.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The interpolator read the single-port history memory at a cycle set by D, which met the estimator's pass
       for about 40 of every 128 delay lengths.
     - serious
     - A fixed port schedule per frame: the estimator's window and one read slot that loads a holding register,
       from which the interpolator takes its input at the cycle that D sets.
     - Assertion on the history port; bench runs at D = L, 512 and 1,023 and the delay change run.
   * - S2
     - If the source being left stops during a switch, its enable can never fall, clk_core stays stopped and every
       later RATE write is refused.
     - serious
     - The detector's report clears the stopped source's enable asynchronously, and a request toward a present
       clock is accepted while a switch waits for an absent one.
     - Unit test of the clock mux; bench rate-switching run with the source stopped mid-switch.
   * - S3
     - Changing D at run time made one interpolator input interval longer than 128 cycles, leaving a ramp in the
       third integrator that never decays.
     - serious
     - A DELAY write restarts the data path, clearing the interpolators with everything else.
     - Bench delay run: change in traffic, then bit-exact output against the model from the restart.
   * - S4
     - After a crossing time-out the abandoned request could be applied later, or be taken as the next write's
       acknowledgement.
     - moderate
     - A timed-out transfer is held and marked cancelled, and the core discards it; further accesses are
       refused until the crossing has recovered.
     - Unit test of the crossing; bench register run with the core clock stopped.

Saturation count ECO
--------------------

The plan of the saturation count ECO was reviewed in one round by one reviewer who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A read of 0x118 found no arm in the clk_cfg decode and was refused before it crossed, and copying the
       decode's whole cones would have copied most of the clk_cfg handshake.
     - serious
     - A read-only 0x118 arm in the clk_cfg decode, made with the read mux bits as a few gates edited in place.
     - The patched registers run reads 0x118 and expects data. The ECO's record counts 18 cells on the clk_cfg
       side and 109 on the core side, and equiv proves the database against the patched synthesis.
   * - E2
     - The [frozen] except list named new cells, which the placement item never compares.
     - serious
     - New cells are never listed; a removed start cell is named under except with its reason.
     - The ECO's frozen check passes with no except entry, since the ECO removes and moves no start cell, in its
       first build's sign-off, in the clean checkout's and on the new machine's.
   * - E3
     - Read and then clear by a write lost the samples in between.
     - moderate
     - The register clears on read in the applying clk_core cycle and restarts at that cycle's sample.
     - The patched interrupt run: about 190 back-to-back reads over a 3,000-sample burst sum exactly to the
       model's 2,982 saturated samples, in WIDE and in NARROW.
   * - E4
     - The incremental route also reroutes the clk_core trunk.
     - moderate
     - The trunk is expected to move, is counted in the rerouted nets, and the clock tree is checked after routing.
     - ``make clock-tree`` on the ECO's database (2.659 ns, skew 0.527 ns) and the record's 326 rerouted nets, 72
       of them trunk and H-tree nets.
   * - E5
     - A plain ``make signoff`` routed on 4 threads where release 1.2 was routed on 10.
     - moderate
     - The Makefile pins 10 threads for the flow and the ECO stages, and the ECO stage checks release 1.2's DEF
       digest first.
     - ``make release-digest`` passes on release 1.2's build, on the clean checkout of b0f6016 that rebuilt
       release 1.2 from an empty build folder and on the rebuild of e6a7e85 on a new machine, and fails on a
       different database (the ECO's, ``make release-digest-selftest``). Open: a database routed on 4 threads gave
       the same digest, and so did a clean clone that ran the whole flow, synthesis to the ECO stages, on 4
       threads (runs/saturation_count_trackers1.rst, "Release 1.2 built on 4 threads"), so the check has not been
       seen to fail on another thread count.

Release 1.4
-----------

Release 1.3, simulated at its ports with one and with three trackers, failed the cases F1 to F8 below. Release 1.4
mends them in the RTL and is laid out anew. The mended plan of the crossing, the resets and the settings was then
reviewed in one round by one reviewer who had no part in it and was given only the requirements and the plan
(V1 to V7). Later cases of the registers run found that release 1.4's mends of F2 and V1 still failed, and release
1.5 mends them again, in the RTL and with a new layout. Both rows give release 1.5's fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - An FLL_GAIN write applied inside an FLL update mixed the old and new gains (kp 10 to 0 gave phi 11,948,690;
       ki 24 to 3 drove acc to -2^31 for over 1.4 million cycles).
     - serious
     - The FLL takes kp, ki and LOCK_THRESHOLD, and the estimator NLMS_STEP, in the first cycle of each update or
       pass, and every stage reads that copy. No cycle is added to the 12-cycle loop.
     - fll_tb gain_change and threshold_change, at two and three trackers: five gain pairs switched from 2 cycles
       before to 8 cycles after an update.
   * - F2
     - An access taken as rst_core_n fell, or just before a stop of the clock in force, was applied after the reset
       and answered OKAY.
     - serious
     - Every core reset opens a reset round once the core runs again. The crossing cancels the access in flight,
       answers SLVERR at once to one waiting to cross and echoes the round a cycle after the cancel, and the core
       takes no request until it sees the echo (release 1.5). The crossing also cancels an access in flight when it
       sees the core in reset.
     - The registers run, access_before_core_reset (resets 0.1 to 3.6 clk_cfg cycles after the handshake),
       access_over_clock_stop (stops of 15 to 36 cycles) and its section on short core resets before the crossing
       raises the request, which failed in 70 of 80 trials on release 1.4's RTL and passes on release 1.5's. cdc_tb
       sweeps core reset pulses of 1 to 20 ns from 3 cycles before to 12 after the handshake, pairs of resets 0.5
       to 24.7 ns apart, and queued accesses met by a reset before they cross.
   * - F3
     - A read that the core applied just before rst_core_n was answered SLVERR and set IRQ_STATUS[11], because the
       reset cleared the acknowledge and the answer.
     - moderate
     - The core's request synchronizer, acknowledge and answer are cleared only when both reset pins are low.
     - The registers run, read_applied_before_core_reset (resets 5.1 to 6.6 cycles after the handshake).
   * - F4
     - A reset of one domain alone cleared the held words of the crossing while the other domain sampled them, so a
       write could land with a mixed select or data (found by reading the RTL).
     - serious
     - The transfer bundle, the cancel bit and the core's answer are cleared only when both reset pins are low.
     - cdc_tb cut_write and cut_read, which give each cleared flop its own reset arrival (0 to 0.5 ns) and sweep
       the reset from 0.65 ns before to 0.15 ns after the sampling edge.
   * - F5
     - With the saturation toggle high, a clk_cfg reset of 1 to 12 cycles set IRQ_STATUS[8].
     - moderate
     - The status synchronizers and their delayed copies on the clk_cfg side are cleared only when both reset pins
       are low, so a clk_cfg reset neither raises nor hides an event.
     - The resets run, cfg_reset_after_saturation (all 12 lengths).
   * - F6
     - With the toggle high, a pulse of 1 to 6 ns on rst_core_n set IRQ_STATUS[8].
     - moderate
     - The toggle, its waiting sample and its spacing count are cleared only when both reset pins are low.
     - The resets run, short_core_reset_after_saturation (16 widths and phases).
   * - F7
     - One saturated sample followed 3.6 ns later by rst_core_n left IRQ_STATUS[8] clear.
     - moderate
     - As F6.
     - The resets run, core_reset_after_saturated_output (0.6 to 14.4 ns).
   * - F8
     - The tracker's replay assertion fired three clk_scan cycles into shift mode.
     - minor
     - Every assertion that assumes functional use rests from scan mode until the next reset.
     - The registers run, shift_with_delay_line_filled (48 cycles of shift, then both resets and 1,000 cycles of
       traffic).
   * - V1
     - After a clk_cfg reset alone, an acknowledge of the access cut by the reset could be taken as the answer to
       the next access, and a cancel kept over the reset could meet the next request.
     - serious
     - A clk_cfg reset leaves the request raised, and the crossing cancels it and lowers it only once the core has
       acknowledged it (release 1.5). The acknowledge synchronizer runs through the reset, so no priming wait is
       needed. The next access waits in the queue until the acknowledge and then the cancel have fallen, and its
       words are loaded as its request rises.
     - cdc_tb cut_write and cut_read, and the registers run's section on a clk_cfg reset in a stop of the core
       clock, which failed in 5 of 210 trials on release 1.4's RTL and passes on release 1.5's. cdc_tb also cuts
       378 accesses by a clk_cfg reset, with the core clock running or stopped for 6 to 100 cycles and the bundle
       reaching the core up to 3 ns late, and checks that the next read gets its own answer. Its queue behind a
       stopped clock found that a queued access whose slot came too late left the crossing refusing every access
       after its time-out, in release 1.4's RTL too, which release 1.5 mends.
   * - V2
     - The plan let a cancel raised by a core reset answer SLVERR at once, although the core may have applied the
       access.
     - moderate
     - The answer to a cancelled access always waits for the core's acknowledge, or the time-out.
     - The registers run, read_applied_before_core_reset.
   * - V3
     - The interface said that an access is refused at once while the core is in reset, although one taken in the
       two to three cycles before the crossing sees the reset is cancelled instead.
     - moderate
     - The interface gives when the crossing sees a core reset and what happens before it.
     - The registers run, access_before_core_reset.
   * - V4
     - An access during a stop too short to hold the core completes OKAY, against the interface's SLVERR for a
       stopped clock.
     - moderate
     - The interface ties SLVERR to the hold and gives the stop lengths that never and always hold the core.
     - The registers run, access_over_clock_stop (15 cycles), and a simulation of stops of 20 to 44 periods in
       WIDE and NARROW (runs/release_trackers1.rst, "Release 1.4").
   * - V5
     - A saturated sample waiting for the toggle's spacing was cleared by a core reset.
     - moderate
     - The waiting sample and the spacing count were already cleared only by both reset pins, and the plan now
       says so.
     - cdc_tb: 408 trials of a second saturated sample 5 to 7 clk_core cycles after the first, after the first
       one's event, with core reset pulses of 1 to 35.7 ns swept over the wait, each giving exactly two events.
       Spacings of 1 to 4 cycles are not covered.
   * - V6
     - An event arriving in the three ignored cycles after a clk_cfg reset was lost.
     - minor
     - As F5, so no cycles are ignored.
     - cdc_tb: 285 trials of a saturation, lock gain or lock loss swept from before a clk_cfg reset of 1, 3 or 12
       cycles to 6 cycles after its release. Each change after the release gives exactly one event, and the reset
       gives none. A change whose event falls inside the reset is lost with IRQ_STATUS, which the reset clears.
       The separation flag is not swept.
   * - V7
     - The interface's example gives about 17 counts for reads about nine clk_cfg cycles apart, where nine cycles
       hold 18 WIDE samples.
     - minor
     - The example now gives 18, and 17 where the clocks' phases slip.
     - cdc_tb: 1,000 reads nine clk_cfg cycles apart in WIDE timing with every sample saturated returned 18 (997)
       and 17 (3), and every read equalled the clk_core cycles since the one before.
