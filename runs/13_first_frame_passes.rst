Run 13: the drift runs' first frame at eight passes
===================================================

Design review R33 is decided: three solves missed the bound in frame 0 of
``drift_ramp`` and ``drift_rate_offset``, a two-pass frame decoded from the
start values, so both runs keep failing in ``make drift-bench-misses`` and
the pending row ``drift:edge_first_frame`` keeps their best figures. This
run adds the same two runs at the decoder's default of eight passes a frame,
with frames 0 to 2 held to the same bounds, first in the model and then in
the drift testbench. No RTL, constraint, flow script or layout changed. The
sign-off command (version 1.6d) was run on its lock, design and bench checks
only.

Commands, from the project's root:

::

   python3 model/generate_cases.py drift_ramp_passes8 drift_rate_offset_passes8
   python3 model/generate_cases.py --out DIR      every case, compared with tests/cases
   python3 model/rate_study.py --runs --first-passes
   python3 model/rate_study.py
   python3 model/rate_study.py --passes 8
   make drift-source drift-bench-passes8 drift-bench-misses
   signoff run signoff/ppmrx_drift.toml --only lock,design,bench

Model cases
-----------

``drift_ramp_passes8`` and ``drift_rate_offset_passes8`` are the two-pass
cases with ``passes=8`` and nothing else changed, so their counts files are
the same bytes as those of the two-pass cases. The generator's own check
holds every frame to the case's rate bound and exits with an error otherwise.
Generated again from scratch, all 241 case files equal the committed ones,
and the generator still fails only on the two two-pass cases, as before.

The check was seen to fail on a copy of the generator with
``UNEVEN_RATE_BOUND = 3``:

::

   // drift_ramp_passes8: rate reported by each frame [-4, 0, -2], bound -3 .. 3
   FAIL drift_ramp_passes8: a rate read lies outside -3 .. 3
   FAIL drift_rate_offset_passes8: a rate read lies outside -19 .. -8

``python3 model/rate_study.py`` without ``--runs`` had stopped with an
``UnboundLocalError`` since run 12, because the ``--runs`` branch reused the
name of the function ``reads`` for a local list. The list was renamed. The
two-pass table then came out exactly as the one recorded at release 1.2.

Bench runs
----------

The drift patch adds the task ``run_drift_passes8`` and the runs
``drift_ramp_passes8`` and ``drift_rate_offset_passes8``, with the same
bounds as the two-pass runs (6, and -22 to -5). The task fails a case that
does not hold eight passes a frame, and ``+rate_limit=N`` widens the
interval by ``N`` in place of 6. The patch was made again with ``diff -ruN``
from a patched copy, and ``make drift-source`` applies it. The two-pass runs
are unchanged and still fail in frame 0.

=========================  ======  =======  =======  =======  =========  ============
Run                        Passes  Frame 0  Frame 1  Frame 2  Bound      Result
=========================  ======  =======  =======  =======  =========  ============
drift_ramp                 2       -8       0        1        -6 .. 6    fails
drift_ramp_passes8         8       -4       0        -2       -6 .. 6    BENCH PASS
drift_rate_offset          2       6        -10      -11      -22 .. -5  fails
drift_rate_offset_passes8  8       -9       -7       -5       -22 .. -5  BENCH PASS
=========================  ======  =======  =======  =======  =========  ============

The RTL matches the model in every frame: the testbench compares each
frame's ``OFFSET`` rate field with the model's before it holds the field to
the bound. The bound was seen to fail with ``+rate_limit=3``, in the
simulator for both runs and in Verilator for ``drift_ramp_passes8``. The
passes check was seen to fail in the simulator on the two-pass files copied
under the new name (``+case_dir``):

::

   BENCH FAIL 155554 ns drift_ramp_passes8: frame 0 reads a rate of -4, outside -3 .. 3
   BENCH FAIL 304854 ns drift_rate_offset_passes8: frame 1 reads a rate of -7, outside -19 .. -8
   BENCH FAIL 454214 ns drift_rate_offset_passes8: frame 2 reads a rate of -5, outside -19 .. -8
   BENCH FAIL 1094 ns drift_ramp_passes8: case drift_ramp_passes8 has 2 passes a frame, not eight

Each run simulates 455 us, three frames 17,172 cycles apart. It takes 2 to
3 s in the simulator and 0.9 s in Verilator, against 14.7 s for the twelve
runs of the sign-off bench together. The sign-off bench already holds the
twelve runs that the command allows (its design check reads "12 runs (at
most 12)"), so the runs stand in ``make drift-bench-passes8`` beside the
misses, and ``make drift-scripts``, which ``make signoff`` runs, calls it.
``make drift-bench-passes8`` passed in 5 s. The sign-off run gave:

::

   PASS  bench        16 of 16 items passed, 75 s
   figures: bench_frame_cycles=17172

The rate study at eight passes
------------------------------

Frame 0 of both runs meets its bound at eight passes, so the plan and the
integration notes now give the bound for a frame decoded from the start
values at eight passes, and say that with two passes such a frame misses it.
The study over seeds (:doc:`../doc/model_study`, Rate study) qualifies this.
At eight passes, 3 or 4 of 20 first frames with the dark rate uneven by
halves or quarters read beyond 6, against 8, 5 and 0 of 20 at two passes,
and the seeded frames do worse than at two passes: a mean share of about 3
and 4 to 6 of 40 beyond 6, against 1 or 2 of 40. The bound of 6 was derived
from the two-pass figures, so at eight passes it is met less often.

Not run or still open
---------------------

- ``make drift-bench-misses`` fails, as it must while R33 stands, and so
  does ``python3 model/generate_cases.py`` over every case.
- The new runs are outside the sign-off bench, so they had no gate-level,
  coverage or mutant run. They ran on the RTL only.
- ``make drift-scripts`` and ``make signoff`` were not run. Both need the
  routed drift database.
- Frame 2 of ``drift_rate_offset_passes8`` reads -5, on the end of its
  bound, so that run has no margin.
- The wider scatter at eight passes, in seeded frames as well as the first,
  has no row of its own in the design review.
