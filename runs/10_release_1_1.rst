Run 10: release 1.1, clean make signoff and the drift release run
==================================================================

Release 1.1 carries run 9's drift layout, the corrected clock report and the
drift runs of design review rows R22, R23, R27, R28 and R29. The base is
unchanged from release 1.0.

Drift release run
-----------------

``signoff run signoff/ppmrx_drift.toml -j 6 --release`` on the working tree's
drift layout, which the clean build below reproduced byte for byte::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 309 s
   PASS  coverage     3 of 3 items passed, 724 s
   PASS  drc          3 of 3 items passed, 1413 s
   PASS  gatesim      24 of 24 items passed, 1420 s
   PASS  mutants      2 of 2 items passed, 1594 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=17172 synth_cells=39936 die_area_um2=2.2882e+06
     cell_area_um2=8.015e+05 power_mw=54.773 setup_slack_ns=1.3294 hold_slack_ns=0.044873
   SIGNOFF PASS ppmrx_drift: 31 passed; not applicable: rebuilt, levels, faults

With the design's own bench alone, which binds at a release, coverage is
99.1% of lines and 97.8% of branches, and 28 of 30 mutants (18 of 20 in
control logic) are caught. The survivors are the base's four. The base's
release verdict of run 8 stands, since neither its files nor its layout
changed. The release bars ran without the kit's extra DRC rules, which the
whole run 9 ran and passed.

Clean make signoff
------------------

Commit ``c8a673d`` was cloned into an empty folder, and ``make signoff`` was
run there with an empty ``HOME`` and no other environment than the kit and
flow paths. It took 65 minutes on 15 cores, beside the release run. The final
DEFs equal those of runs 6 and 9 (MD5 ``c0d508c124e51792e3dbdc2625d595d0``
for the base and ``60ab1bef4e4efab9a29f76e3ff09ed02`` for the drift
revision). The lock check was not applicable in the clone, as in run 8.

::

   SIGNOFF PASS ppmrx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ppmrx_drift: 30 passed; not applicable: lock, rebuilt, levels, faults
   pass  77 time-tagger pins each reach a port register within 100 um
   pass  83 time-tagger pins each reach a port register within 100 um
   compare: 7 classes, every one equal
   BENCH FAIL 43574 ns drift_uneven: frame 0 reads a rate of 12 with no drift, beyond 6
   drift scripts: failed: drift-bench-misses
   signoff: failed: drift-scripts

Every other project script passed: the clock reports of both revisions at
every corner (slow skew 0.139 ns for the base and 0.101 ns for the drift
revision), the constraint and floorplan checks, every bad-input case, the
scan shift, reset and capture-mask checks of both routed netlists, the
drift-size placement and the comparison of the two databases with its two
bad inputs. ``make signoff`` therefore exits with the one failure that
``signoff/pending`` lists (``drift:uneven_rate``), which design review R23
describes.

Antenna probe
-------------

Sign-off's antenna check follows the kit's deck, which relaxes the ratio on
any net with a diode. As a probe, a scratch copy of that deck in which only a
diode of over 0.16 um2 excuses a net, and a smaller one gives no relief, was
run with KLayout on the final GDS of each revision (15 to 17 minutes each).
It reported no violation in any of its 31 categories on either revision. The
copy is not committed, and it was not shown failing on a bad input, so its
clean result is a probe only.
