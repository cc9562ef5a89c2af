Design review
=============

The plan in :doc:`plan` was reviewed before design work by working concrete
cases through it. Every fault below has a failing case. R1 to R15 came from
the review of the first plan. R16 to R21 came from a second review of the
timing loop, the register crossing and scan, after those corrections. R22 to
R31 came from a later review of the drift revision's specification, by a
reviewer given only the requirements and that specification. R32 to R34 came
from the model runs made while the drift solve was corrected for release
1.2, and R35 to R44 from a review of the corrected solve by a reviewer given
only the requirements and the changed sections. R45 and R46 came from the
model study that followed release 1.2 (:doc:`model_study`, Rate study), and
R47 from the eight-pass runs of run 13. The plan was corrected for every
fault but R33 to R35, R38, R44, R46 and R47, which stay open; R45 is a
candidate solve that was not taken. R48 to R56 are the hazards of the metal
revision of release 1.5, listed with its specification, and each is
answered by a rule of :doc:`plan` or :doc:`interface`. R57 to R62 came from a
review of the drift revision's ``HOLD_CORRECTION`` against the timing loop,
made on its specification with model runs, and are answered by rules of
:doc:`interface` (Held correction in the drift revision) and by corrected
text. R63 to R66 came
from a review of the 135 MHz speed grade (:doc:`plan`, Speed grade at
135 MHz) against the kit's slow and fast Liberty files and the grade's trial
layout, timed with sign-off's parasitics. The plan's text is corrected for
each of them, the clock report holds each macro's lead to 0.20 to 0.45 ns
(R63, R65), and the grade's sign-off configuration is corrected (R66).
R67 to R70 came from a review of the drift revision's hold bound (release
1.8), which now ends a hold at its limit in the block (R58), read against the
timing loop, the resets and the register map, with directed unit runs.
R71 came from the kit's DRC decks run beside the SRAMs of the four streamed
layouts with the SRAMs' own layouts, and R72 from mutants of the code that
``OUTER_STEPS = 2`` builds, both after run 22.

The last column names the testbench run, RTL assertion or flow check that
covers the fault. The testbench runs are ``workload``, ``rate``, ``stalls``,
``core_reset``, ``apb_reset``, ``first_frame``, ``buffers_full``,
``registers``, ``dark``, ``short``, ``threshold`` and ``wrap``. The sign-off
command runs all of them on the RTL and on the synthesized netlist. The flow
checks are make targets, and their results are kept in ``runs/``. Of the drift
runs named from R22 on, the drift revision's testbench has ``drift_rate``
(a rate of 16, then rates of 11, 20 and 31 with frames back to back and two
dropped frame starts each), ``drift_uneven`` (the halves case, then the
quarters case ``drift_quarters``), ``drift_ramp``, ``drift_rate_offset``,
``drift_toggle``, ``drift_extremes``, ``drift_dark``, ``drift_faint``,
``drift_wrap`` and ``drift_reset``, which applies each reset alone with both
drift registers programmed (R31). ``drift_off`` is run as the base runs on the
drift revision with the bit clear, whose timing lines and figures were
compared with the base's (R25). ``drift_ramp`` and ``drift_rate_offset`` fail
(R33) and run outside the sign-off bench (``make drift-bench-misses``). R26
is covered by the drift-size placement and by the drift revision's own
placement (runs 6, 7, 9 and 11). The metal revision's testbench runs the base
runs with ``HOLD_CORRECTION`` clear and adds ``hold``, ``hold_race`` and
``hold_registers``. In its copy the ``registers`` run expects bit 3 of
``CONTROL`` to read back what it wrote.
Its layout checks are those of its own sign-off configuration,
``ppmrx_metal``, and the project's scripts on its routed database, and their
results are kept in its run record.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With the next pass started by the table write alone, a 200-cycle
       stall of ``dec_ready`` in the last pass, or ``OUTER_STEPS = 1`` (table
       written near cycle 586 of a 1,024-cycle outer phase), let the next
       inner pass use the bank ports while the outer SISO still did.
     - The next pass waits for the table and for the outer SISO's last bank
       write. The frame period with ``OUTER_STEPS = 1`` is stated.
     - Run ``stalls``, with stalls in every phase. Assertion on bank
       ownership in ``message_memory``.
   * - R2
     - high
     - At one frame per 13,500 cycles the last pass of frame N ends inside
       frame N+1, so a correction applied at once split that frame between
       two offsets. A relative correction through the one-frame lag
       oscillated.
     - One absolute correction per frame, applied from the time-tagger's
       next frame start. Each buffer records its correction, the estimator
       works in absolute offset, and the next seed takes the difference.
     - Run ``rate`` with a constant true offset. No frame is binned with two
       offsets, and every buffer records the correction it was binned with.
   * - R3
     - medium
     - Max-log posteriors give the best slot full weight. At 1.1 signal and
       0.1 dark photons per half-slot a single photon counted 1.0 toward
       signal instead of 0.42, so the dark rate came out low and the table
       overconfident.
     - Posteriors normalized per symbol by a max-star tree before 4-bit
       quantization, and turned into linear weights by a table.
     - Reference model at that operating point converges to the generating
       parameters. Run ``workload`` matches the model bit for bit.
   * - R4
     - medium
     - The first pass of a frame read the previous frame's outer-to-inner
       messages, or unknown bank contents after reset.
     - A-priori input forced to zero in the first pass of every frame.
     - Run ``first_frame``, also on the routed netlist in sign-off's
       gate-level runs, which start from all ones and from three random
       states.
   * - R5
     - low
     - Two bits of the 32 decoded words had no defined content.
     - Word and bit order fixed, with the termination bits in bits 30 and 31
       of word 31.
     - Run ``workload`` compares all 32 words of every frame.
   * - R6
     - medium
     - An APB reset in mid-handshake cleared the write data the core was
       about to take. A write just before the APB side saw a core reset
       completed without error and was applied after it.
     - Holding registers not reset. A core-in-reset flag fails every access
       and cancels a pending request.
     - Runs ``core_reset`` and ``apb_reset``, with each reset at each phase
       of a write and a read, and an access in the first cycle after it.
   * - R7
     - medium
     - With the configuration copied into the core, reads after a core reset
       showed values the core no longer used, and a write after an APB reset
       sent defaults for the other fields.
     - Configuration and status registers kept in the core domain only.
     - Runs ``registers``, ``core_reset`` and ``apb_reset``.
   * - R8
     - medium
     - Reset synchronizer stages on a scan chain drove their domain's reset,
       so a shifted zero cleared the domain in mid-shift.
     - Reset synchronizers bypassed in ``scan_mode``, with the reset pins
       held inactive during shift.
     - ``make gate-scan``, a shift simulation of the routed netlist through
       all eight chains with a zero and a one at every position, with the
       resets held inactive.
   * - R9
     - medium
     - In capture the APB tree, behind the test clock multiplexer, is clocked
       later than the core tree, so synchronizer inputs from the core side
       could fail hold. Neither mode times those paths.
     - Lockup latches between the trees. Patterns mask the first synchronizer
       stages in capture (:doc:`integration`).
     - Sign-off hold in the shift mode at the fast corner. Masking list in
       :doc:`integration`, extended by R21.
   * - R10
     - high
     - count0, a pin gap and two banks in one row measured 1,630 um, against
       a core about 1,675 um wide that could still shrink.
     - Macros in two columns, banks in back-to-back pairs. The core can
       shrink to about 1,450 um wide.
     - ``check-floorplan`` and the region densities at the first placement.
   * - R11
     - high
     - Unit clock gates stopped the posterior SRAM while the estimator read
       it, the count SRAMs between frames, and the port registers, so a
       frame start from idle was lost.
     - SRAM clocks and the time-tagger port registers are never gated.
     - Run ``workload`` with the gates active. Run ``first_frame`` catches a
       frame from idle.
   * - R12
     - medium
     - The west channels would hold about 230,000 um2 of the drift
       revision's logic, near 74% once the halos are taken off, with the
       macros frozen for both revisions.
     - Region densities checked at the first placement for the drift size
       too, before the outline is frozen. At the drift size the placer moves
       the estimator into the middle column, so no unit is fenced.
     - ``make drift-size``, a placement of the base floorplan with the
       growth padded into the drift units, and the region density report
       (run 3).
   * - R13
     - medium
     - Buffers every 100 to 150 um over 1,900 um of tree gave 2.9 to 3.2 ns
       of insertion, over the 2.7 ns limit.
     - Tree buffers every 350 um at most from an ``sg13g2_buf_16`` root,
       with the trunk nets on Metal4 and Metal5 at double width and spacing.
       The hand-placed trunk of the plan was not needed (run 3).
     - Clock insertion and skew script after clock tree synthesis, at every
       layout.
   * - R14
     - medium
     - SRAM address and data hold of 0.76 to 0.99 ns against 0.33 ns of
       clock-to-output failed hold on 490 to 620 inputs at every corner.
     - SRAM clocks about 0.4 ns early, delay cells for the rest, counted in
       the cell estimate.
     - Sign-off hold at every corner in ``func``.
   * - R15
     - low
     - The sign-off utilization counts macros on the routed database and
       reads about 71% for the plan's 51%.
     - Utilization defined as cell area over core less macro area before
       clock tree synthesis, measured by the project's script.
     - ``check-floorplan``.
   * - R16
     - high
     - One dark frame left ``S = 0`` as the next seed. A zero table carries
       no information, the estimate stays at zero, and decoding never
       recovers.
     - A frame with ``S`` below ``MIN_SIGNAL`` is dark. It sends no
       correction, and the next frame starts from ``START_SIGNAL`` and
       ``START_DARK`` with ``r = 0``.
     - Run ``dark``.
   * - R17
     - high
     - The time-tagger bins a frame before it delivers its frame start. A
       correction sent in that gap was recorded against a frame binned with
       the old value.
     - A correction is sent only just after a captured frame start, three
       cycles later, and counts from the following frame start.
     - Run ``rate``. Assertion on the correction timing.
   * - R18
     - medium
     - The core-in-reset flag, set asynchronously by ``core_rst_n``, changed
       inside the running APB state machine.
     - The flag sets and clears through an ``apb_clk`` synchronizer.
       ``core_rst_n`` low for at least four ``apb_clk`` periods.
     - Run ``core_reset``.
   * - R19
     - high
     - The transmitted code was not defined, so the decoder could not be
       checked against the terminal's transmitter.
     - Code, interleaver, accumulator and mapping defined in :doc:`plan`
       (Transmitted code), with an example frame in
       ``tests/cases/example_frame.txt``.
     - Run ``workload`` with frames from the model's transmitter. The
       example frame is for comparison with the terminal's transmitter.
   * - R20
     - medium
     - The absolute 10-bit correction ran out of range under a steady drift,
       with no rule for the wrap.
     - Corrections are codes modulo 1,024, every difference is taken with
       ``wrap10``, and the time-tagger carries a whole symbol at the wrap.
     - Run ``wrap``, with the true offset driven across the wrap.
   * - R21
     - medium
     - Scan capture races on the APB crossing's data registers, which the
       masking rule did not cover.
     - Capture masks extended to every flip-flop that takes data from the
       other clock tree (:doc:`integration`).
     - ``make capture-masks``, which derives the 107 flip-flops from the
       stitched and the routed netlist and holds them to the list.
   * - R22
     - high
     - The loop sent the measured centre offset without moving it forward.
       With frames back to back and the code applied from frame F+3, a drift
       of R per frame left a residual of 3R, past the range of 32 at R = 11
       and growing from there (R = 31 slipped whole slots). Every dark frame
       added R.
     - The code sent is the record's offset moved forward by L times its
       rate, with L counted in captured frame starts by 6-bit ages of the
       buffers and the record, saturating at 63. The next frame's seed is
       moved forward by its own distance. While the rate is nonzero the
       record is sent at every frame start, which carries the code through
       drops and dark frames.
     - Run ``drift_rate`` at rates of 11, 20 and 31 with frames back to back
       and with drops: the residual returns to 0. A rate of 31 is reached in
       steps from 17, because three frames binned with code 0 no longer fit
       in one slot at 31. Run ``drift_dark`` with dark frames during a
       drift.
   * - R23
     - medium
     - With the weight spread unevenly over the frame, ``r0`` leaked into
       ``rho`` by ``3*r0*(b - a)/(a + b)``. ``r0 = 30`` with the halves
       weighted 0.8 and 1.2 read as a rate of 18 with no drift.
     - Release 1.1 took off ``(Ls - Es)*Xw/W`` with the centroid of all
       slots' weight, which did not act (run 10): ``Xw`` stays near even
       (1.02 and 0.98) because a symbol's weights are normalized, and frame 0
       of ``drift_uneven`` read 17 and 12. Release 1.2 takes off
       ``(Ls - Es)*X2/W2`` with the centroid of the squared weight
       ``WT2[q] = round(255*2**(-q))``, which follows the pulse slots' weight,
       on the same rate exponent, with ``lg(W2)`` from the log operand of
       step 1.
     - Run ``drift_uneven`` (``r0 = 30``, pulse slots weighted 0.79 and 1.21
       in the two halves, then ``r0 = -30`` with the dark rate rising by
       quarters), RTL against the model bit for bit, every frame's rate held
       within 6: it reads 4, -3 and -1, then 4, 0 and -4, where the RTL of
       release 1.1 read 12 in the first frame of each case.
   * - R24
     - medium
     - A pass with ``S`` below ``MIN_RATE_SIGNAL`` reported ``rho_buf``, the
       rate of a code made three frames earlier, which could undo a newer
       measured rate.
     - Such a pass uses the frame's seed rate, relative to its own grid, for
       its tables and reports ``sat(rho_buf + rho_seed, -31, 31)``.
     - Run ``drift_faint``, with ``S`` between ``MIN_SIGNAL`` and
       ``MIN_RATE_SIGNAL`` during a drift.
   * - R25
     - medium
     - The drift revision was said to equal the base bit for bit with
       ``DRIFT_ENABLE`` clear, but its estimate (table at ``t0 + 37``
       against ``t0 + 42``) and its seed build (19 cycles against 24) were
       shorter, which moves frame times, drops and the timing of corrections.
     - Both revisions write the table in step 37 (``t0 + 42``) and the seed
       table 24 cycles after ``seed_start``, with either value of the bit.
       The pass result stays in step 15 with the bit clear and is in step 19
       with it set.
     - Run ``drift_off``, the base testbench on the drift revision with the
       bit clear, compared cycle for cycle with the base. The estimator's
       72-cycle assertion.
   * - R26
     - medium
     - The drift area section used an outline that the Floorplan section did
       not show.
     - The area section takes the outline, free area and base cell area from
       Floorplan and the drift-size placement's 54.1%, and refers to
       Floorplan for the regions. The estimate is redone for R22 to R29
       (about 55.6%).
     - ``make drift-size`` and its region report, to be repeated with the
       new estimate.
   * - R27
     - low
     - Clearing ``DRIFT_ENABLE`` for one frame stored a rate of 0 in the
       seed, so the next frame with the bit set was seeded with the negative
       of the rate in force.
     - A frame taken with the bit clear seeds the rate it was binned with and
       still sends rate 0.
     - Run ``drift_toggle``, with the bit cleared for one frame during a
       drift.
   * - R28
     - low
     - The expansion's 11-bit adders wrap. ``S = 4096``, ``D = 1``, ``r = 0``
       and ``e = l = 3`` give 1,034, read as -1,014.
     - 12-bit adders, for sums from -366 to 1,168. Area corrected.
     - Run ``drift_extremes``, with tables at the extremes of ``S``, ``D``
       and ``r`` checked against the model.
   * - R29
     - low
     - The terms ``511*(Ls - Es)`` and ``2*(PL - PE)`` reach 3,202,375,680
       when every count is late, past ``2**31 - 1``, while ``Dx`` is 0.
     - ``Dx`` and ``Xw`` are formed modulo ``2**32``, which is exact because
       both results are below ``2**31``.
     - Run ``drift_extremes``, with a frame of late counts only. A decoded
       frame reaches ``511*(Ls - Es) = 163,778,055``, far below ``2**31``, so
       the wrap itself is checked by the model's arithmetic alone.
   * - R30
     - medium
     - Steps 0 to 14, 17 and 19 of the base solve were not written down, so
       the drift steps could not be checked for conflicts. Step 14 used
       ``lg(W)`` with no operand scheduled for it, and the multiplier's use
       for ``C`` in the seed build was unclear.
     - The whole estimate is given as one step table, with the multiplier
       and log operands, exponent and power use, and registers of every
       step, base and drift.
     - Runs ``drift_rate`` and ``drift_off``, RTL against the model, and the
       estimator's 72-cycle assertion.
   * - R31
     - low
     - What an APB reset alone does to ``DRIFT`` and ``MIN_RATE_SIGNAL`` was
       not stated.
     - Both are core-domain registers. A core reset returns them to their
       reset values, and an APB reset alone changes nothing in them.
     - Run ``apb_reset`` on the drift revision, with the two registers
       programmed.
   * - R32
     - medium
     - Taking the offset's share with the centroid of the weighted photon
       counts, ``sum wt*(e + l)*x(m)``, counts the dark photons with the
       signal. In ``drift_uneven``, whose first half has the higher dark rate,
       that centroid lies at -59 in the first pass, where the pulse slots'
       weight centres at +54, and the rate reads 28 instead of 17.
     - Not used. The squared weight of R23 is used instead (Drift model).
     - A floating-point model of this centroid, run on the ``drift_uneven``
       frames while the solve was chosen. It is not kept as a script.
   * - R33
     - medium
     - In a frame decoded from the start values with ``r0`` near the slot
       edge, the first passes take many dark slots for pulses, and the
       squared weight no longer centres where the pulse slots do. With two
       passes, frame 0 of ``drift_ramp`` (dark rate rising over the frame,
       ``r0 = 30``, 248 bit errors) reads -8, and frame 0 of
       ``drift_rate_offset`` (``r0 = 30``, true rate -16, dark halves 0.5 and
       0.02, 304 bit errors) reads 6 against the bound of -22 to -5. Release
       1.1 read -14 and 7. Frames 1 and 2 of both read within the bound.
     - None. A perfect pulse-weight centroid would read 2 and -6 in these
       frames, so a fix needs an estimate of where the pulses are that does
       not come from the posterior's weight alone. Three solves were run on
       these frames and miss the target: the all-slot weight centroid of
       release 1.1 (-14 and 7), the squared-weight centroid of release 1.2
       (-8 and 6) and the offsets of two or four parts of the frame (R45,
       -18 and 30, -20 and 23); the weighted photon centroid (R32) was run on
       ``drift_uneven`` only, where it read 28. With four passes in every frame the
       plan's solve reads 2 and -7 in frame 0 and both runs stay within their
       bounds in all three frames; with three, ``drift_rate_offset`` reads -1.
       By the plan's pass length (reasoned, not simulated), a first frame
       decoded with four passes where the rest take two would hold its count
       buffer for about two frame periods, so with frames back to back the
       frame start after the next would find no free buffer and be dropped; no
       requirement asks for that trade, and it is not made. By the
       requirements' sign-off rule the target stays listed with its best
       figure and cause. At the decoder's default of eight passes a frame
       both runs meet their bounds in all three frames, frame 0 reading -4
       and -9, in the model and in the testbench (run 13).
     - Runs ``drift_ramp`` and ``drift_rate_offset``, which fail and run
       outside the sign-off bench (``make drift-bench-misses``).
       ``drift_ramp_passes8`` and ``drift_rate_offset_passes8``, the same
       runs at eight passes, which pass (``make drift-bench-passes8``).
       ``python3 model/rate_study.py --runs`` with ``--first-passes`` and
       with ``--parts``. Open.
   * - R34
     - medium
     - A signal level that changes within the frame moves the centroid ``c``
       of the signal photons but not that of the squared weight, because
       the pulse slots are found with full weight either way. With the
       level at 0.73 and 1.27 of its mean in the two halves and
       ``r0 = +-30``, the rate reads about 14 with the sign of ``r0``
       (model study).
     - None in release 1.2. The centroid of the squared-weight photons less
       their dark counts (``sum w2*(e + l)*x(m)`` corrected by each symbol's
       dark counts) removes it in the model study, but needs a sum of 16
       shifted counts per symbol and four more accumulators, about 30,000
       um2 against the drift revision's 1 point of utilization left.
     - Model study (``python3 model/rate_study.py``). No testbench run. Open.
   * - R35
     - high
     - With the same uneven signal level in every frame, the misread of
       R34 grows with the residual offset and is projected ``L`` frames
       ahead by the timing loop, so the loop can diverge. Frames back to
       back with no drift and levels of 0.73 and 1.27 in the two halves
       leave the slot from ``r0 = 5`` and from ``r0 = 30``, with two passes
       and with eight. Release 1.1 has the same fault.
     - None in release 1.2. Either a share estimate that follows the signal
       level (R34) or a loop gain below 1 on the rate, such as a rate
       correction of ``rho/4`` per record, which slows the acquisition of
       the rates of R22 and needs their runs redone.
     - ``python3 model/rate_study.py --loop``. No testbench run. Open.
   * - R36
     - high
     - The squared weight can put the share where ``Dx`` holds none. A frame
       with every pulse slot at ``q = 0`` and, in the first half, a dark slot
       at ``q = 2`` has ``c = 0`` but ``X2/W2 = -28.5``, and ``T`` makes the
       rate 8 where it would read 0.
     - ``T`` is kept, because the model study shows that it lowers the share
       in every shape studied. In the first frame the mean share left falls
       from 7.8, -6.9, 3.5 and 6.2 to 5.1, -3.9, 1.6 and 4.1 for the dark
       shapes and from 18.1 to 11.9 for signal halves, and in the seeded
       frames it stays within 2 with and without ``T``. The case's failure
       is stated under Error of the rate read.
     - ``python3 model/rate_study.py`` with and without
       ``--without-share``. The case itself is not run as a directed frame.
   * - R37
     - high
     - The bound on the rate read was not given, so no testbench could check
       a rate read with an offset present.
     - The plan gives the bound, 6 with no drift for a frame seeded by a
       decoded frame, with the model study's scatter, and for a ramp past
       the slot edge the interval between the saturated slope and the true
       rate, each widened by 6.
     - Runs ``drift_uneven`` and ``drift_rate_offset`` check these bounds.
   * - R38
     - medium
     - The derivation of ``MIN_RATE_SIGNAL`` leaves out that a rate error is
       projected ``L`` frames ahead. With frames back to back and no drift
       the code's error is about ``sqrt(1 + 12*L**2)`` times that of ``r0``,
       about 10 times at ``L = 3``. In the model the residual of even frames
       wanders to 24, and with the dark rate uneven by halves it leaves the
       slot (two passes a frame).
     - None in release 1.2. A loop gain below 1 on the rate (R35), or a
       threshold derived from the projected error.
     - ``python3 model/rate_study.py --loop``. The settled residual of the
       ``drift_rate`` runs is held within 20 and its mean within 8 (R22).
       Open.
   * - R39
     - medium
     - The counts saturate at 3, which the error terms left out. Near the
       slot edge the late-minus-early count of a bright pulse is less than
       linear, more so where the dark rate is higher.
     - Stated as a term of the error, with the gain it lowers.
     - The model saturates the counts, so the model study includes it.
   * - R40
     - medium
     - The plan did not say whether the zero flag of the ``T`` chain reaches
       the chain of ``rho``. If it did, a frame with ``X2 = 0`` would read a
       rate of 0 whatever its drift.
     - Step 12 takes the zero flag from ``lg(S)`` alone.
     - The model's own check (a zero share with ``Dx`` at its largest reads
       31) and every drift run, RTL against the model. No directed frame has
       ``X2 = 0``.
   * - R41
     - low
     - The 1/16-octave ``lg`` gives ``T`` an error of -8% to +4%, a rate of
       up to 1.6 at ``r0 = 30`` and ``c = 54``.
     - Stated as a term of the error.
     - The model is bit-exact, so every drift run includes it.
   * - R42
     - low
     - Two figures of the plan did not follow from its formulas: the
       centroid of levels 0.73 and 1.27 is 69, not near 64, and the rate of
       28 for the photon-count centroid is a model reading, not the
       formula's 40.
     - Both corrected and their source given.
     - Not applicable.
   * - R43
     - low
     - The lower limit of ``W2`` was argued from a normalization to the
       most likely slot, which would put that slot at ``q = 0``.
     - The rule for ``q`` is stated: the distance below the log-sum, which
       lies at most 16 above the largest metric, so the most likely slot
       has ``q`` of 8 or less.
     - Not applicable.
   * - R44
     - low
     - The projection ``L*rate`` counts 512 symbol periods between captured
       frame starts, so a frame cut short overshoots by
       ``rate*(512 - n)/512``. With uneven weight the base solve's ``r0`` is
       biased by ``rho*c/1024``, 7.75 at ``c = 256`` and ``rho = 31``.
     - None in release 1.2. Both are stated here.
     - No run. Open.
   * - R45
     - medium
     - A rate solved from the offsets of parts of the frame, each formed as
       the estimator forms the frame's offset with the part's own dark rate
       and signal, was studied as a fix for R33 and R34, because it has no
       share of ``r0`` to remove. It reads worse. Where the dark rate is
       high, the posterior takes dark slots for pulses, and the slots it
       takes hold more counts than the dark mean, so that part's signal
       reads high and its offset low: in frame 0 of ``drift_uneven`` the
       halves read 11 and 26 from the first pass's posterior, against 28 and
       29 with the true pulse slots at ``q = 0`` and the rest at ``q = 15``. With two parts the uneven runs read 22,
       18, -18 and 30 in frame 0, and with four 15, 17, -20 and 23; the
       seeded frames stay outside the bound too (``drift_quarters`` 17, 12
       and 8 with four parts).
     - Not used. The plan's solve is kept.
     - ``python3 model/rate_study.py --runs --parts 2`` and ``--parts 4``,
       and ``--part-offsets``.
   * - R46
     - high
     - The timing-loop runs hold their claims (settled residual within 20,
       its mean within 8) on their own seeds, but not on others. Over their
       own seed and seven more, the claim holds on 7 of 8 seeds for
       ``drift_constant``, 6 of 8 for ``drift_rate_11`` and
       ``drift_rate_20``, and 2 of 8 for ``drift_rate_31``, where frames
       leave the slot on 5 of the 8 seeds. The cause is R38: the scatter of
       a two-pass rate read, about 3.5 code steps, is projected three or four
       frames ahead, so the residual's spread is about 12 against a slot
       edge at 32.
     - None in release 1.2. A rate taken from the difference of the absolute
       offsets of successive decoded frames would have, by the arithmetic of
       a straight-line fit, about 40% of the scatter of the rate read within
       one frame. Modelled as a candidate, blended with ``W/8`` of the
       frame's own read, it does not cure the fault: with ``W = 2`` the claim
       holds on 8, 8, 7 and 4 of 8 seeds, with ``W = 4`` on 8, 8, 8 and 1,
       and with ``W = 0`` on 8, 4, 4 and 3; at a rate of 31 frames still
       leave the slot. It would also change the timing loop and every drift
       run. The testbench keeps the cases' own seeds.
     - ``python3 model/rate_study.py --loop-seeds 8``, and with
       ``--inter-weight``. Open.
   * - R47
     - medium
     - The rate bound of 6 was derived from two-pass reads, but the decoder's
       default is eight passes a frame, and there the bound is met less
       often. Over the model study's seeds with the dark rate uneven by
       halves or quarters, 3 or 4 of 20 first frames and 4 to 6 of 40 seeded
       frames read beyond 6 at eight passes, against 0 to 8 of 20 and 1 or 2
       of 40 at two, and the seeded frames keep a mean share of about 3.
     - None. The plan states the eight-pass scatter beside the bound, and
       the integration notes call the bound a statistical one.
     - ``python3 model/rate_study.py --passes 8``. The runs
       ``drift_ramp_passes8`` and ``drift_rate_offset_passes8``
       (``make drift-bench-passes8``) pass on their own seeds. Open.
   * - R48
     - high
     - A held correction is lost if a frame start captured during the hold
       clears the pending flag as the base does after a send. It is sent
       twice if the send at the release leaves the flag set, and outside the
       gap of R17 if the release itself sends it.
     - While the bit is set a captured frame start neither sends nor clears
       the pending correction. Only a captured frame start that finds the
       bit clear in cycle ``t + 2`` (:doc:`interface`, Timing correction)
       sends it and clears the flag, as in the base.
     - Run ``hold``, with a correction held over several frame starts and
       then released: nothing sent in the 200 cycles after the release, one
       send at the next frame start and none at the one after, and the
       buffers record the held code. The assertion on the correction timing
       (R17).
   * - R49
     - medium
     - A correction that becomes pending during a hold could be sent after
       the older one, or lost behind it.
     - The newer replaces the held one, which is never sent, as for any
       pending correction.
     - Runs ``hold`` (frame 4's correction replaces frame 3's while held)
       and ``hold_registers`` (two corrections held, and only the newer one
       sent at the release).
   * - R50
     - medium
     - A write to the bit landing between the clear of the pending flag and
       the send, if the two sampled the bit in different cycles, would lose
       the correction or send it twice. A testbench that expects one order
       for a write during a frame start fails on the other.
     - Both decisions take the bit in the same cycle. A frame start captured
       after the write's access completes sees the new value, and one
       captured during the access uses the old or the new value (order
       free, :doc:`interface`, Requests that meet).
     - Run ``hold_race``, with the set and the release written at offsets
       of -5 to +19 core cycles around a captured frame start over 52
       frames: the old value for a start captured two or more cycles before
       the access, the new one after ``apb_pready``, either in between, and
       every correction sent exactly once.
   * - R51
     - medium
     - A core reset during a hold that kept the pending correction would
       send a correction measured before the reset. An APB reset that
       cleared the bit would release the grid without a write.
     - A core reset returns the bit to 0, loses the pending correction and
       returns ``tt_correction`` to 0. An APB reset alone changes neither
       the bit nor the pending correction.
     - Runs ``hold`` (an APB reset alone during a hold keeps the bit and
       the pending correction; a core reset during a hold returns
       ``CONTROL`` to 7 and ``tt_correction`` to 0, and the next frame start
       sends nothing) and ``hold_registers``, and the runs ``core_reset`` and
       ``apb_reset`` on the metal revision.
   * - R52
     - low
     - A write that sets or clears the hold also writes
       ``PASSES_MINUS_ONE``, so firmware that writes only bit 3 sets the
       pass count to 1. Base firmware that writes a 1 into bit 3 holds every
       correction on the metal revision.
     - Both fields are written together, each with its own meaning, and the
       pass count is sampled when a frame is taken. The register description
       tells software to write the pass count with the bit, and base software
       to write bit 3 as 0.
     - Run ``hold_registers``, with both fields written together and read
       back, and a rewrite during decoding that applies only to the next
       frame taken.
   * - R53
     - medium
     - A spare flip-flop left out of scan is untested. Joined to one of the
       longer chains, it leaves the chains two flip-flops apart against the
       balance within one. Its data comes from the APB side's holding
       register, so an unmasked capture can race as in R21.
     - It joins one of the shorter chains through a spare ``mux2`` on
       ``scan_en``, and it takes its place in the capture masks with the
       other registers loaded from the holding register.
     - The scan shift simulation of the routed metal netlist through all
       eight chains, its chain lengths, sign-off's ``shift`` timing, and the
       capture mask list derived from the metal netlist.
   * - R54
     - medium
     - The new sink loads a leaf of the tree, which a metal-only change
       cannot rebuffer, so the leaf's other flip-flops arrive later and
       setup or hold can fail on their paths.
     - The sink goes on a leaf of the register unit's gated clock with
       fewer than eight sinks, and insertion and skew are measured again.
     - The clock insertion and skew report of the routed metal revision at
       every corner, and sign-off's setup and hold on ``ppmrx_metal`` in
       both modes at every corner.
   * - R55
     - high
     - A change that moved, resized or added a cell, or touched a base layer
       or the top grid layers, would need new base masks and is not a
       metal-only change.
     - The revision is built on the base's routed database, and only Metal1
       to Metal5 and Via1 to Via4 may change.
     - Sign-off's frozen check on ``ppmrx_metal`` against the base's routed
       database (placement, base layers, ports, pins, pin order, outline and
       top grid layers), and the list of changed masks from a layer by layer
       comparison of the two GDS files in the run record.
   * - R56
     - medium
     - Spare cells connected by hand can implement another function than the
       patched RTL, and with the bit clear the revision could differ from
       the base.
     - With the bit clear the metal revision equals the base in every cycle
       (:doc:`plan`, Revisions, Metal revision).
     - Equivalence of the metal revision's routed netlist with its RTL, the
       base runs on the metal revision with the bit clear, and sign-off's
       gate-level runs of ``ppmrx_metal``.
   * - R57
     - high
     - The longest hold was keyed on the true drift ``R`` (``floor(9/|R|)``),
       but firmware was told to read it from the rate field of the code in
       force, which may miss ``R`` by 6. In ``drift_hold_longest`` as first
       drawn (drift 3, seed 267) the held code's rate is 1, so the table gave
       9 starts against a true limit of 3, and with 9 held starts the
       release frame's centre residual is 34 and the link leaves the slot.
       Over drifts 1 to 9 and 32 seeds, with the hold from frame 8, 33 of
       288 links leave the slot with ``N`` from the field, and none with
       ``N`` from the drift. Before the first code with a rate (field 0,
       "no limit") a drift of 20 held over two starts after a core reset
       leaves the slot on 8 of 8 seeds.
     - The limit is keyed on the field, ``N_max = floor(9/(|rho| + 6))``,
       one start for ``|rho|`` of 1 to 3 and none above. With
       ``DRIFT_ENABLE`` set no hold is allowed on a field of 0.
     - ``rate_study.py --hold`` in the drift revision's sources (32 seeds,
       drifts 1 to 9): 0 of 287 links leave the slot by the rule, 33 by the
       old one, and the table is recomputed from the bound with one start
       more breaking it. Run ``drift_hold`` (``drift_hold_longest`` holds
       for the rule's limit at a field of -1).
   * - R58
     - high
     - Only a write or a core reset ends a hold, and the bit survives an
       APB reset, so a controller that resets the APB domain for 1 ms
       (about 9 frame periods) while held at a drift of 5 stretches a hold
       of 1 to 9 starts. The residual reaches ``e + 45``, and 32 of 32 links
       leave the slot (4 of 32 at 4 starts). The bit also takes effect where
       the limit is 0: one held start at a drift of 31 puts 32 of 32 links
       out of the slot. A write cut off by an APB reset may be lost. The
       block does not detect any of this.
     - The block counts the captured frame starts that it holds and ends the
       hold at the limit keyed on the code in force: the frame start sends
       the moved record as a release does, ``HOLD_CORRECTION`` clears and
       ``HOLD_ENDED`` (``STATUS[1]``) sets. Neither an APB reset nor a lost
       write lengthens a hold, and a set where the limit is 0 holds nothing
       (:doc:`interface`, Hold bound in the drift revision). Release 1.8.
     - Run ``drift_hold``: its APB reset of about 9 frame periods while held
       at a limit of 1 ends at the second start with the model's code and
       every held frame in the slot; run ``drift_bound``: a set where the
       limit is 0 holds nothing. ``rate_study.py --hold``: 32 of 32 links
       leave the slot at 9 held starts without the bound, none with it.
       Closed: both runs pass at RTL and on the relaid revision's netlists
       (sign-off of run 19).
   * - R59
     - medium
     - The limit was counted in captured frame starts, which no register
       shows, and a start captured during the set's or the clear's access
       may or may not be held. At a drift of 9 (limit 1) a clear one frame
       period after the set whose access spans the next start holds two
       starts, and the frame at ``j = 2`` reaches ``e + 18``, 41 for ``e = 20``
       and a ramp of 3. In the model 4 of 32 links leave the slot with two
       held starts and none with one.
     - The limit is stated in time, with the races counted: from the setup
       phase of the set to ``apb_pready`` of the clear, less than ``N_max``
       frame periods. That window holds every held start and at most
       ``N_max`` of them.
     - ``rate_study.py --hold``, whose column of one start over the rule
       shows 1 of 287 links leaving the slot (drift 8). Run ``hold_race``
       for the order-free race itself, on the drift revision with ``DRIFT``
       clear. Run ``drift_bound`` sweeps the set and the clear across a
       captured frame start with a rate in force and accepts each listed
       outcome; with the bound the block counts the held starts, so the
       window in time no longer bounds the hold.
   * - R60
     - medium
     - ``drift_hold_longest`` did not exercise the limit that it was said to
       cover. It started from a residual of 7, not 20, its held frames
       reached 16, the same link stays in the slot up to 8 held starts, and
       its held rate (1) was within 2 of the drift (3). ``drift_hold`` runs one
       pass a frame, where the bounds of 6 and 20 were not derived.
     - The case is drawn again: a drift of 5, seed 400, held for the rule's
       one start at a field of -1, from a residual of 19, so its frames
       binned with the held code reach 24 at the centre and 27 at a frame
       end. The testbench checks that each of them reads its residual
       inside the slot. The model study recomputes the table from
       ``|e| + N*|R| + |R - rho|/2 <= 32``.
     - Run ``drift_hold`` (two passes a frame in ``drift_hold_longest``).
       The same case at eight passes is not run.
   * - R61
     - low
     - Five sentences were wrong. The age within the limit was said to
       reach at most 10, but with dark held frames ``L`` is ``N + 4`` (13 for
       nine starts). ``L`` was said to count the held starts, but it counts
       from the measured frame and stays 3 when frames are decoded during
       the hold. The release code was said to come from a frame measured
       against the held code, which a short hold or dark frames do not give.
       The bit was said to hold the grid still, but a held rate ramps it
       by ``rho/2`` either side and steps it back by ``rho`` at every frame
       start. A later frame with ``DRIFT_ENABLE`` set was said to start from
       the rate its buffer recorded, but it starts from the seed's rate, and
       "later frame starts send nothing" holds only until the next pending
       record.
     - Each sentence corrected in :doc:`plan` (Held correction) and
       :doc:`interface` (Timing correction, Held correction in the drift
       revision, Requests that meet). A calibration that needs a still grid
       holds a code with rate 0.
     - Not applicable.
   * - R62
     - high
     - The hold as a whole in the timing loop: a settled loop at a drift
       ``R``, the bit set for ``N`` captured starts, a dark frame among them,
       then the release. The release code must be the newest record moved
       by ``L``, no frame may be binned with the held code outside
       ``j = 0 .. N``, every held frame's residual must stay within 32, and
       the frames after the release must return within 20 and 8. Before
       R57 to R60 the cases checked the codes but none approached the limit.
     - The limit and the firmware rules of R57 to R59.
     - ``rate_study.py --hold`` over drifts 1 to 9 and 32 seeds. Run
       ``drift_hold``: the gate, ``L`` over a dark frame and the resets in
       ``drift_hold``, and the limit from a residual of 19 in
       ``drift_hold_longest``, each release code against the model and the
       frames after it against the loop's bounds.
   * - R63
     - high
     - The grade's plan gives every SRAM input about 3.7 ns of spare setup
       (+1.56 ns scaled from run 15) and asks for a lead of at least 0.20 ns
       with no upper bound. That holds for address and data, whose slow setup
       is -0.58 to -0.88 ns at 0.107 ns slews, but not for the enables
       (``A_MEN``, ``A_WEN``, ``B_MEN`` and the others), whose setup is +0.31 to
       +0.45 ns and 0.52 ns at the 0.128 ns slew timed. The count buffers'
       read enables also come from the inner detector in the middle
       column. On the trial layout ``u_inner.stage_valid[0]`` reaches
       ``u_ingest.u_count0`` ``A_MEN`` through 5.08 ns of logic and wire,
       2.41 ns of it in four wire buffers, with the macro 0.43 ns ahead of
       the launch register. The slack is +0.73 ns, not +3.7 ns, so the budget
       is wrong by about 3 ns, and any lead above about 1.15 ns fails the
       path.
     - Plan text: "Register to SRAM enables, setup: 7.40 - 0.26 - 0.47 -
       0.52 = 6.15 ns less the lead, for logic and wire. The count buffers'
       enables come from the inner detector and carry up to 2.5 ns of wire
       across the core. The lead is at least 0.20 ns and at most 0.45 ns at
       the slow corner." Address and data keep the current row. The
       path-class report gives the enable class the budget "6.15 - lead".
     - ``make fast-path-classes`` (path-class report on the trial's
       routed database): "registers to SRAM enables", budget "3.7 spare",
       slack +0.732 ns at the slow corner, against +1.659 ns for addresses
       and +1.884 ns for data. ``make fast-clock-report`` fails a lead
       above 0.45 ns, and ``make test-clock-lead`` shows it failing.
   * - R64
     - medium
     - The SRAM input hold row says that 0.99 ns of macro hold plus 0.05 ns,
       less 0.43 ns of clock-to-output and a 0.19 ns lead, "leaves up to
       0.42 ns for wire and delay cells". It is a minimum that the wire and
       delay cells must add, and the slow corner binds (0.42 ns against
       0.15 ns fast), yet the path-class report gives SRAM input hold at the
       fast corner only. The lead seen by the input registers is also
       smaller than the read lead, because they share only the upper tree
       with the macro. On the trial layout ``u_inner.u_posterior``
       ``A_DIN[27]`` (library hold 0.980 ns) has an effective lead of 0.16 ns
       and gets 0.58 ns from a buffer and a delay cell, for +0.197 ns.
     - Plan text: "Slow corner: ... the wire and delay cells must add at
       least 0.42 ns, more where the input register's clock shares only
       the upper tree with the macro. Fast corner: at least 0.15 ns." The
       path-class report gives SRAM input hold at the slow corner as well as
       the fast one.
     - Hold at the slow corner on the trial's routed database with
       sign-off's parasitics: worst +0.197 ns at the posterior's
       ``A_DIN[27]``, no negative endpoint. ``make fast-path-classes``, hold
       at the fast corner: worst +0.057 ns (``u_ingest.u_count0``
       ``A_DIN[9]``). Both pass, so the fault is in the budget text.
   * - R65
     - low
     - The clock plan says every read branch is padded to the deepest one's
       levels, and that the lead of at least 0.20 ns is measured after
       pessimism removal. On the trial layout the clock report gives four
       levels below the shared buffer for the count and posterior read
       registers and three for alpha and the banks. Its "SRAM lead" column
       is measured against the flip-flops' mean (0.235 to 0.360 ns at slow),
       not against the read registers. The path-class report fails the
       read class only below zero slack, so no check holds the 0.20 ns rule.
     - Plan text: "Every read branch is padded until its lead is at least
       0.20 ns at the slow corner", with the levels that this takes given
       as a result. The read class of the path-class report fails below
       +0.20 ns of slack.
     - ``fast-clock-report`` on the trial (``reports/clock_final.rpt``):
       levels 4-4 for count0, count1 and posterior, 3-3 for alpha and the
       four banks. Read slacks +0.319 to +0.431 ns, so the rule holds on
       this layout. The clock report now gives each macro's lead over its
       read registers (0.252 to 0.338 ns on the trial) and fails outside
       0.20 to 0.45 ns; ``make test-clock-lead`` moves alpha's clock pin
       onto its read branch and sees it fail at -0.007 ns.
   * - R66
     - low
     - The grade's sign-off configuration describes its frozen table as a
       metal-only change in which every standard cell stays where it is,
       with its size, but the grade's cells are synthesized, placed and
       routed again.
     - The comment is rewritten to say that the outline, pins, pin order
       and the top-metal grid are kept and the standard cells are laid
       again.
     - ``signoff/ppmrx_fast.toml`` as corrected.
   * - R67
     - high
     - The first bound restarted its count of held starts whenever the bit
       was 0. At a field of 2 (limit 1), a clear and a set written between
       each pair of frame starts held starts 2 to 6 in a row, five against a
       limit of 1, with ``HOLD_ENDED`` 0.
     - The count restarts only at a captured frame start that finds the bit
       clear or ends the hold, and at a core reset, so a clear and a set
       between two starts continue the counted hold. Interface and plan text
       corrected.
     - Run ``drift_bound``, clear and set between two starts; mutant
       ``tools/bound_mutants.py``.
   * - R68
     - medium
     - With ``DRIFT_ENABLE`` cleared while a frame taken with it set is
       decoded, a record with a rate (20 in the case) is pending behind a
       field of 0, and the hold was unbounded: six starts held.
     - A field of 0 with a record rate other than 0 counts as a limit of 0.
       The metal case, where every record has rate 0, is unchanged.
     - Run ``drift_bound``, records of rate -1 and -3 behind a field of 0.
   * - R69
     - medium
     - The interface said the hold acts as in the metal revision while the
       record's rate is 0, but with ``DRIFT_ENABLE`` set and a field of 0 the
       block ends the hold at the first start. Several sentences still said
       a start that finds the bit set sends nothing, and that a read after a
       write returns the new value.
     - Held correction, Timing correction and the register map preamble
       corrected; the order-free ``HOLD_ENDED`` of a write that spans the
       ending start and a set written during a hold are stated.
     - Run ``drift_bound``: ``DRIFT_ENABLE`` set while held at a field of 0,
       ``HOLD_ENDED`` cleared by a set and kept by a clear.
   * - R70
     - medium
     - With the bound, ``drift_hold`` ends its hold at the second start, so
       its dark frame comes after the release. No run now holds across a
       dark frame, so R62's ``L`` over a dark frame and R61's ``L = N + 4``
       are no longer exercised.
     - None yet. A case whose held frame is dark within a limit of 1 is to
       be drawn.
     - Open: no run.
   * - R71
     - high
     - The floorplan stood count1 and posterior, and bank1 and bank2, top
       edge to top edge with no space between them. Each SRAM's n-well
       reaches its top edge and its Metal2 comes within 0.03 um of it, so
       the stream broke the kit's NW.b (n-well space or notch, 0.62 um) and
       M2.b (Metal2 space, 0.21 um) along both joints: 1,810 M2.b and 4
       NW.b markers in the base's stream (run 23); the other three
       configurations shared its floorplan. Sign-off's DRC takes the kit's
       SRAMs as black boxes and checks only the design's shapes against
       their metal, so it did not report them.
     - The SRAMs of each pair stand 4.2 um (ten rows) apart, which channels
       B and C2 give up (``macro_gap`` in the flow settings). The plan's
       floorplan table is corrected.
     - ``make macro-drc`` and its ``drift-``, ``metal-`` and ``fast-`` forms
       run the kit's main deck and its extra rules beside every SRAM of each
       GDS, with the SRAMs' own layouts; ``make floorplan-macro-drc`` does
       so between the SRAM pairs as the floorplan places them, in the test
       command;
       ``make test-macro-drc`` sees two touching SRAMs refused with NW.b and
       M2.b, and the same two 4.2 um apart pass.
   * - R72
     - medium
     - ``OUTER_STEPS = 2`` is a legal value of ``ppmrx``'s parameter, but no
       test built it: the sign-off bench runs the design as it stands, and
       the sign-off mutant draw reads the RTL with its defaults. A removed
       bank write in the radix-4 output and a wrong sign bit of state 1's
       forward metric both passed every test.
     - None in the RTL, which is right at both values. The bench runs on a
       copy built with ``OUTER_STEPS = 2``.
     - ``make steps-mutants``: all twelve bench runs pass on the
       ``OUTER_STEPS = 2`` build, and 19 mutants of the code that only
       that value builds, the two above among them, are each caught; ``make
       test-steps-mutants`` sees the script fail on a copy with no mutant.

