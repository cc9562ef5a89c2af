Run 7: the drift revision as an ECO on the base
===============================================

``make drift-gds drift-views`` applied ``eco/drift.patch`` to a copy of the
RTL and bench, synthesized the copy with the base's settings, and restarted
from the base's routed database of run 6. The restart stage keeps the
outline, rows, tracks, pins, SRAMs, keep-outs and the grid's special wiring,
drops every standard cell and signal wire, and reads the new netlist into
that floorplan. The base's own stage scripts and settings then placed,
stitched, clocked, routed, repaired and streamed the standard cells.

=================================  ==================  ==================
figure                             base (run 6)        drift revision
=================================  ==================  ==================
synthesized cells                  35,379              39,944
synthesized standard-cell area     578,777 um2         638,814 um2 (+10.4%)
utilization placed (own script)    50.8%               55.6%
routed standard cells              42,064              47,045
routed standard-cell area          730,475 um2         795,496 um2 (+8.9%)
setup, flow, slow corner           +0.918 ns           +1.101 ns
hold, flow, fast corner            +0.055 ns           +0.054 ns
global route over adjusted cap.    99 edges, 104       92 edges, 99
                                   tracks              tracks
=================================  ==================  ==================

The comparison of the two final DEFs (``make compare-databases``) found die,
core and rows, tracks, 223 pins with their 513 shapes and their order, the
8 SRAMs and 56,548 shapes of special wiring equal. Sign-off's frozen check
also passed (ports, pins, pin order, outline and the TopMetal1 and TopMetal2
layers against the base's final DEF).

Region densities
----------------

The floorplan check on the drift revision's own placed database::

   region           area um2   free um2  cells um2     base
   channel A          216469     185106     113776    61.5%
   channel B          218023     193972     119025    61.4%
   beside alpha        70383      70002      40973    58.5%
   middle column      700136     696950     403437    57.9%
   channel C1          88292      72192      46755    64.8%
   channel C2          88961      72860      43698    60.0%
   whole                        1382361     767664    55.5%

The regions are 3 to 5 points fuller than the drift-size placement of run 6
predicted, because the drift logic came out at 10.4% of the synthesized area
against the planned 8%. The design routed without violations.

Port registers
--------------

The floorplan check failed on one target::

   FAIL  port register u_ingest.sent_correction\[0\]$_DFFE_PN0P_ is 100 um from pin tt_correction[0]
   FAIL  port register u_ingest.sent_rate\[4\]$_DFFE_PN0P_ is 100 um from pin tt_correction[14]
   FAIL  port register u_ingest.sent_correction\[7\]$_DFFE_PN0P_ is 101 um from pin tt_correction[7]

The drift revision has 83 time-tagger port registers where the base has 77,
because the rate field's six registers are tied off in the base. The top
pins of the time-tagger column lie beside the keep-out along count1's pin
edge, so the registers of those pins find no free row level with them, and
legalization moves them down the strip. Three attempts, each on its own
placement, did not bring them within 100 um:

==========================================  ==========================================
attempt                                     result
==========================================  ==========================================
port strip 80 um wide instead of 60         3 registers at 101, 112 and 146 um
no wire-length recovery after legalization  2 registers at 107 and 108 um
both                                        2 registers at 101 and 106 um
==========================================  ==========================================

Each change departs from the base's stage scripts or settings, which the ECO is to
reuse as they are, and none met the target, so the base settings stay and
the miss is listed in ``signoff/pending`` with its figure. The outputs'
timing against their 5.65 ns budget is judged by sign-off's port checks.

Sign-off
--------

``signoff run signoff/ppmrx_drift.toml -j 6 --record`` on the drift layout
(final DEF MD5 ``1c842803ae742a3470f2773161bdecbf``) passed every check but
one::

   FAIL  crossings    6 of 7 items passed, 727 s
         fail qualified/u_registers.core_read_data: u_registers.core_read_identifier:
         matches no crossing that an earlier entry has not taken
   PASS  frozen       8 of 8 items passed, 317 s
   PASS  slack        42 of 42 items passed, 597 s
   PASS  lvs          12 of 12 items passed, 1418 s
   PASS  mutants      2 of 2 items passed, 1679 s
   PASS  drc          3 of 3 items passed, 3007 s
   figures: bench_frame_cycles=17172 synth_cells=39936 die_area_um2=2.2882e+06
     core_area_um2=2.2663e+06 cell_area_um2=7.955e+05 wire_length_um=2.56e+06
     power_mw=53.755 period_ns=8.7 setup_slack_ns=1.1333 hold_slack_ns=0.046916
   SIGNOFF FAIL ppmrx_drift (not signed off): 29 passed; failed: crossings

The drift RTL reads every register through the 32-bit read data, so the
separate identifier register of the base is gone, and the configuration's
crossing entry still named it. With the entry narrowed to the read data
(commit ``dee5d83``) the crossings check passed alone (7 of 7, 46 s). The
whole run is repeated by the clean ``make signoff`` of the release.

The mutant check's survivors are the base's four, at their new lines
(``outer_siso.v:114``, ``ppmrx.v:169``, ``estimator.v:244``,
``pass_sequencer.v:95``), with the same arguments.

The clock tree of the routed drift revision (``make drift-clock-report``)::

   corner   sinks     first    latest      mean      skew     SRAM lead  result
   slow      6672     1.737     2.328     2.138     0.479  0.320- 0.401  pass
   typ       6672     1.102     1.492     1.371     0.318  0.218- 0.268  pass
   fast      6672     0.749     1.014     0.933     0.217  0.149- 0.184  pass

The skew column above counted the SRAM clock pins as flip-flops (corrected
in run 9). The port register miss of this run was fixed in run 9.

The scan shift simulation passed through 8 chains of 839 and 840 flops, the
four-state reset simulation passed, and the capture masks (134 flops) match
``doc/capture_masks_drift.txt``.
