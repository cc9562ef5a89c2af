Run 20: document corrections, with the model and RTL probes behind their figures
================================================================================

The interface, the plan and the integration notes are corrected where they
were false, contradicted each other, or left a reader to guess: the timing
loop's range after a core reset, a fade at the reset values of
``MIN_SIGNAL`` and ``MIN_RATE_SIGNAL``, the drift loop through frame starts
without a new record, the least ``START_SIGNAL``, the cycle of the take, the
failure timing of a transfer cut off by a core reset, ``FRAME_COUNT``, the
frame time for fewer passes, the loop delay ``L`` for two frame starts in
consecutive cycles, a transfer begun while the APB side settles, a write to
``CONTROL`` that spans the frame start ending a hold, and how a newer record
changes the hold limit in the drift revision. No RTL, model, bench,
constraint, flow script or layout changed; the probes below ran on copies
outside the repository, on the sources of commit ``17f2d02``.

What was run and what was not
-----------------------------

- The model probes below gave the figures in the register table
  (``MIN_SIGNAL``, ``MIN_RATE_SIGNAL``) and the least ``START_SIGNAL``.
- The RTL probe below gave the cycle of the take, the cycle in which the start
  values are sampled, ``FRAME_COUNT``'s count at the release and the decode
  time for one to eight passes.
- Read in the RTL and not simulated here: the failure timing of a transfer
  cut off by a core reset (the core-in-reset flag clears at once, passes a
  two-stage synchronizer, and ``apb_pready`` and ``apb_pslverr`` are
  registered one edge later); the transfer that waits while the APB side
  settles (``accept`` needs ``settled``, and ``refused`` reads the
  synchronized core-in-reset flag at that time); ``L`` for two frame starts in
  consecutive cycles (the forward move uses the age after the start that sends,
  a cycle ahead of the port register); and the hold limit during a hold
  (``hold_bounded`` and ``hold_one_start`` in ``ingest`` of the drift
  patch); and the sampling of ``DRIFT_ENABLE`` at the seed start, in the
  same cycle as the start values (``estimator`` of the drift patch).
- Not simulated here: the loss of lock after a core reset with the pulses
  more than half a slot from code 0, and the drift loop's residual through
  frame starts without a new record. The model's channel stops at the slot
  edge, so it cannot run past it; the statements rest on the RTL's read of
  the residual, saturated at -32 to 32 of the grid a frame was binned with,
  on the code's return to 0 at a core reset, and on the rate's bound of 6.

Fade at the reset values
------------------------

A frame at 3.5 photons, then a frame of dark counts only, decoded with the
model's base decoder at the reset values and a loop delay of 2, 24 seeds
each:

::

   import sys
   sys.path.insert(0, "model")
   from ppmrx_model import Decoder, FrameSpec, run_link
   for passes in (2, 8):
       for dark in (0.05, 0.1, 0.2):
           reads = []
           for seed in range(24):
               decoder = Decoder(passes=passes)
               specs = [FrameSpec(signal=3.5, dark=dark), FrameSpec(signal=0.0, dark=dark)]
               records, _ = run_link(specs, seed, decoder, delay=2)
               reads.append(records[1].result.passes[-1].signal / 4096.0)
           print(passes, dark, min(reads), max(reads))

=======  =========  ===============================
Passes   Dark rate  S read on the frame (photons)
=======  =========  ===============================
2        0.05       0.367 to 0.465
2        0.1        0.578 to 0.719
2        0.2        0.719 to 0.906
8        0.05       0.137 to 0.293
8        0.1        0.234 to 0.453
8        0.2        0.344 to 0.641
=======  =========  ===============================

Every read lies above ``MIN_SIGNAL``'s reset value of 0.125 photons, and at
two passes and dark rates of 0.1 and up above ``MIN_RATE_SIGNAL``'s 0.375.
The interface rounds them to 0.15 to 0.65 (eight passes) and 0.35 to 0.9
(two), and 1.0 photon lies above every read at a dark rate of 0.1.

Least START_SIGNAL
------------------

One frame decoded from the start values with ``START_SIGNAL`` at a value,
``MIN_SIGNAL`` at its reset value, signal levels of 1.1, 2.0 and 3.5
photons, dark rates of 0.05, 0.1 and 0.2, two and eight passes; the frame is
taken as dark when its final ``S`` is below ``MIN_SIGNAL``. First, the least
value in steps of 16 at which none of 8 seeds was taken as dark:

=======  ======  ====  ======================
Passes   Signal  Dark  Least START_SIGNAL
=======  ======  ====  ======================
2        1.1     0.05  208 (0.051)
2        1.1     0.1   272 (0.066)
2        1.1     0.2   208 (0.051)
2        2.0     0.05  80 (0.020)
2        2.0     0.1   112 (0.027)
2        2.0     0.2   144 (0.035)
2        3.5     0.05  16 (0.004)
2        3.5     0.1   48 (0.012)
2        3.5     0.2   48 (0.012)
8        1.1     0.05  144 (0.035)
8        1.1     0.1   208 (0.051)
8        1.1     0.2   208 (0.051)
8        2.0     0.05  48 (0.012)
8        2.0     0.1   80 (0.020)
8        2.0     0.2   80 (0.020)
8        3.5     0.05  16 (0.004)
8        3.5     0.1   16 (0.004)
8        3.5     0.2   48 (0.012)
=======  ======  ====  ======================

Then every one of the 18 settings on 8 seeds (144 first frames) at
``0x0120``, ``0x0140`` and ``0x0180``: none was taken as dark. The
interface therefore asks for ``0x0120`` (0.07 photons) at least. At 1.1
photons the frames that are not dark still decode with about 400 to 500
wrong bits, since that level lies below the decoding threshold.

The probe was the same loop over ``Decoder(passes=P, start_signal=V)`` and
``run_link([FrameSpec(signal=S, dark=D)], seed, decoder, delay=2)``,
comparing ``records[0].result.passes[-1].signal`` with ``MIN_SIGNAL``.

Cycles of the take and the decode time
--------------------------------------

A copy of the testbench gained a monitor on ``core_clk`` that prints the
cycle of ingest's last-symbol event (the port registers, one cycle after the
pins), the cycle in which the pass sequencer is idle with a full buffer (when
it samples ``PASSES_MINUS_ONE``), the cycle of its take pulse (the seed
start, at whose end the estimator samples the start values and, in the drift
revision, ``DRIFT_ENABLE``) and the cycle of its release pulse with the
frame counter. Its test wrote ``CONTROL`` for eight down to one pass and sent
one frame of random counts each, then two frames back to back at one pass. It
ran at RTL in the simulator on the base's sources; the testbench's own checks
failed on the random frames' output, which the probe does not use.

::

   PROBE passes 8
   PROBE cycle 560: 512th symbol at the port registers (pins one cycle earlier)
   PROBE cycle 561: sequencer idle with a full buffer, samples passes_minus_one=7
   PROBE cycle 562: take_pulse (seed_start: start values sampled at the end of this cycle)
   PROBE cycle 17733: release_pulse, frame_count 1
   ...
   PROBE back to back, one pass
   PROBE cycle 82376: 512th symbol at the port registers (pins one cycle earlier)
   PROBE cycle 82377: sequencer idle with a full buffer, samples passes_minus_one=0
   PROBE cycle 82378: take_pulse (seed_start: start values sampled at the end of this cycle)
   PROBE cycle 82889: 512th symbol at the port registers (pins one cycle earlier)
   PROBE cycle 84548: sequencer idle with a full buffer, samples passes_minus_one=0
   PROBE cycle 84548: release_pulse, frame_count 9
   PROBE cycle 84549: take_pulse (seed_start: start values sampled at the end of this cycle)

With the 512th symbol at the pins in cycle ``t`` the idle decoder samples the
pass count in cycle ``t + 2`` and the start values in ``t + 3``. A waiting
buffer is taken in the cycle of the release pulse, and the frame counter
counts at the release. From take pulse to release pulse:

======  =============  ========================
Passes  Cycles         Limit 17,600 - 2,150(8-P)
======  =============  ========================
8       17,171         17,600
7       15,028         15,450
6       12,885         13,300
5       10,742         11,150
4       8,599          9,000
3       6,456          6,850
2       4,313          4,700
1       2,170          2,550
======  =============  ========================

Each pass takes 2,143 cycles, so the limit holds at every pass count.
