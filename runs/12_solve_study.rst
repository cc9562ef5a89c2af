Run 12: candidate drift solves, the first frame's passes and the loop over seeds
================================================================================

Release 1.2 (run 11) left the drift runs ``drift_ramp`` and
``drift_rate_offset`` failing in frame 0 (design review R33), so
``make signoff`` still exits with an error. This run is a model study only.
It asks whether another solve, or more passes, meets the bound in that frame,
and how far the timing-loop runs depend on their seeds. No RTL, constraint,
flow script or layout changed, and no sign-off run was made: the machine's
sign-off command is at version 1.6d, the version of run 11, whose verdicts
stand.

Commands, all from the project's root at the commit of this record:

::

   python3 model/rate_study.py --runs
   python3 model/rate_study.py --runs --first-passes
   python3 model/rate_study.py --runs --parts 2
   python3 model/rate_study.py --runs --parts 4
   python3 model/rate_study.py --part-offsets
   python3 model/rate_study.py --loop-seeds 8
   python3 model/rate_study.py --loop-seeds 8 --parts 4
   python3 model/rate_study.py --loop-seeds 8 --inter-weight W    for W = 0, 1, 2, 4

Their output is tabulated in :doc:`../doc/model_study` (Rate study).

Candidate solve: offsets of parts of the frame
----------------------------------------------

The plan's solve removes the offset's share ``T`` from the index-weighted
difference ``Dx``. A solve from the offsets of two or four parts of the
frame has no share to remove: each part's offset is formed as the estimator
forms the frame's, with the part's own dark rate and signal, so a weight or a
signal level that differs between parts cancels, and the rate is the slope of
those offsets. The model gives it in the plan's ``lg`` and ``pw``
(``--parts``). It reads worse than the plan's solve in every uneven run, in
the seeded frames too: 22, 18, -18 and 30 in frame 0 with two parts, against
4, 4, -8 and 6. The cause is in the posterior, not the arithmetic. Where the
dark rate is high the posterior takes dark slots for pulses, and the slots
it takes hold more counts than the dark mean, so the part's signal reads high
and its offset low. In frame 0 of ``drift_uneven`` the two halves read 11 and
26 from the first pass's posterior, against 28 and 29 with the true pulse
slots at ``q = 0`` and every other slot at ``q = 15``
(``python3 model/rate_study.py --part-offsets``). Not taken (design review
R45).

More passes in the first frame
------------------------------

With the plan's solve and four passes in every frame, all three frames of
the four uneven runs read within their bounds: ``drift_ramp`` 2, 0, -3 and
``drift_rate_offset`` -7, -10, -6. With three passes ``drift_ramp`` passes
(-1, 0, 0) and ``drift_rate_offset`` does not (-1, -11, -12). The runs are
specified with two passes a frame, as are the timing-loop runs. By the
plan's pass length, a first frame decoded with four passes where the rest
take two holds its count buffer for about two frame periods, and with frames
back to back the frame start after the next finds no free buffer and is
dropped (reasoned from the plan's schedule, not simulated). No requirement
asks for that trade, and it was not made.

Result for R33: three solves run on these frames miss the bound in frame 0
(release 1.1's all-slot centroid, release 1.2's squared-weight centroid and
the part offsets), and the weighted photon centroid of R32 misread
``drift_uneven``. By the requirements' sign-off rule, a target that three
different, well-founded attempts have missed stays listed with its best
figure and cause, and the release goes on from the best routed database. The
best figures are release 1.2's: -8 against 6 and 6 against -22 to -5, in
frame 0 only. ``make drift-bench-misses`` keeps both runs and still fails.

The timing loop over seeds
--------------------------

The timing-loop runs of the drift testbench each hold one claim: once the
loop has settled, every residual is within 20 and their mean within 8. On
the runs' own seeds the model and the RTL hold it. Over those seeds and seven
more (9000 + 37k) the claim holds on 7 of 8 seeds for ``drift_constant``, 6
of 8 for ``drift_rate_11`` and ``drift_rate_20``, and 2 of 8 for
``drift_rate_31``, where frames leave the slot on 5 of the 8. The scatter of
a two-pass rate read is projected three or four frames ahead (R38), so the
settled residual spreads by about 12 against the slot edge at 32. With the
four-part candidate the counts are 8, 7, 5 and 4 of 8, no better overall.
A second candidate sends the rate between a frame's absolute offset and its
seed's, blended with ``W/8`` of the frame's own read
(``--loop-seeds 8 --inter-weight W``, W = 0, 1, 2, 4): the best blend,
``W = 2``, holds on 8, 8, 7 and 4 of 8, and no blend holds at a rate of 31.
This is listed as design review R46 and in the pending row
``drift:loop_noise``; no loop filter is specified.

Hand-off views, one corner a session
------------------------------------

The sign-off command's notes on closing were corrected after its version 1.2:
with several corners loaded, a partition's fast timing view takes the slow
corner's clock-to-output. The flow writes each view in a session with one
corner loaded (``flow/views.tcl``). ``make view-delays`` reads the
rising-edge arcs of the six views in the build folder of run 11 (final DEFs
``c0d508c1...`` and ``2d62c7aa...``):

=========  =====  ===============  ===============  ===============
Revision   Arcs   Slow (ns)        Typical (ns)     Fast (ns)
=========  =====  ===============  ===============  ===============
base       166    1.286 .. 4.448   0.815 .. 2.842   0.547 .. 1.919
drift      186    1.301 .. 4.389   0.827 .. 2.755   0.554 .. 1.820
=========  =====  ===============  ===============  ===============

The figures are each arc table's first entry (smallest slew and load). The
fast views carry fast delays, so the trap does not apply to these views.
