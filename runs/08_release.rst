Run 8: release 1.0, clean make signoff and the release bars
==========================================================

Release runs
------------

``signoff run --release`` applies the release bars, at which nothing may be
open and only the design's own bench counts. It ran on the working tree's
layouts of both revisions, which the clean build below reproduced byte for
byte.

``signoff run signoff/ppmrx.toml -j 6 --release``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1075 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=17172 synth_cells=35371 die_area_um2=2.2882e+06
     cell_area_um2=7.3048e+05 power_mw=53.058 setup_slack_ns=0.71689 hold_slack_ns=0.035077
   SIGNOFF PASS ppmrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/ppmrx_drift.toml -j 6 --release``, after the crossing
entry of run 7 was narrowed::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1453 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=17172 synth_cells=39936 die_area_um2=2.2882e+06
     cell_area_um2=7.955e+05 power_mw=53.755 setup_slack_ns=1.1333 hold_slack_ns=0.046916
   SIGNOFF PASS ppmrx_drift: 31 passed; not applicable: rebuilt, levels, faults

Both release verdicts are SIGNOFF PASS. The command noted that the kit's
extra DRC rules were not run at release for a design of over 10,000 cells;
the whole runs 6 and 7 ran them and passed. The project's own pending rows
(the estimator study at 1.1 photons, the argued mutant survivors and the
drift revision's port registers) are not sign-off checks and stay open.

Clean make signoff
------------------

Commit ``d8e865f`` was cloned into an empty folder and ``make signoff`` was
run there with an empty ``HOME``. It built both revisions from the RTL and
the patch to GDS and the hand-off views, ran the two sign-off runs side by
side and then the project's scripts, in 69 minutes on 15 cores while the two
release runs shared the machine. The final DEFs equal those of the working
tree (MD5 ``c0d508c124e51792e3dbdc2625d595d0`` for the base and
``1c842803ae742a3470f2773161bdecbf`` for the drift revision), so the base's
database is rebuilt unchanged beside the ECO. The lock check was not
applicable in the clone, which has no locked copy beside it; the release
runs in the working tree compared it and passed.

::

   SIGNOFF PASS ppmrx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ppmrx_drift: 30 passed; not applicable: lock, rebuilt, levels, faults
   scan shift: PASS, 8 chains, 6284 flops, lengths 785 to 786
   reset: PASS, no control output unknown after reset took effect
   capture masks: 107 flops in 10 registers capture from the other tree
   compare: 7 classes, every one equal
   scan shift: PASS, 8 chains, 6713 flops, lengths 839 to 840
   reset: PASS, no control output unknown after reset took effect
   capture masks: 134 flops in 10 registers capture from the other tree
   FAIL  port register u_ingest.sent_correction\[0\]$_DFFE_PN0P_ is 100 um from pin tt_correction[0]
   FAIL  port register u_ingest.sent_rate\[4\]$_DFFE_PN0P_ is 100 um from pin tt_correction[14]
   FAIL  port register u_ingest.sent_correction\[7\]$_DFFE_PN0P_ is 101 um from pin tt_correction[7]
   drift scripts: failed: drift-check-floorplan
   signoff: failed: drift-scripts

Every other part passed: the clock reports of both revisions at every
corner, the constraint and floorplan checks of the base, every bad-input
case, the scan shift, reset and capture-mask checks of both routed netlists,
the drift-size placement and the comparison of the two databases with its
two bad inputs. ``make signoff`` therefore exits with the one failure that
``signoff/pending`` lists (``drift_port_registers``, run 7).

CI (``.ci/run`` in another clean clone, empty ``HOME``, commit ``71d2a52``)
passed in 466 s with the machine loaded by these runs.
