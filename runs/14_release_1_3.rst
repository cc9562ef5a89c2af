Run 14: release 1.3, SRAM read registers at their macros and spare cells
=========================================================================

The requirements register SRAM read data beside each macro, and neither
released layout did: the placer put each read register where its timing was
best, up to 634 um from its pin in the base (run 6) and 625 um in the drift
revision (run 11). This run holds every read register in a band along its
SRAM's pin edge, adds spare cells, gives the base the drift revision's step
that places the time-tagger port registers, and places and routes the
standard cells of both revisions again. The RTL, constraints, outline, pins,
pin order, SRAM placement and power grid do not change.

Cause and fix
-------------

Global placement now makes an exclusive region of three rows along each
SRAM's pin edge, just beyond the 10 um keep-out, and puts the registers that
the read data pins reach into it (plan, Floorplan, SRAM read registers).
After global placement each register takes a legal site in its band, next to
its own pin, and detailed placement keeps it locked while it improves the
rest. Three things had to be mended on the way, each seen in a stage log:

- With bands of two rows global placement stopped, because 64 registers of
  63.5 um2 fill 69% of a two-row band across a 784 um macro, above the
  target density of 0.6. Three rows hold them at 46%.
- Timing-driven placement put 29 of its buffers into the bands' groups, and
  the placement check failed on 28 of them, off the site grid. They now
  leave the groups before the registers take their sites, as the port
  strip's buffers already did.
- ``improve_placement`` slid eight registers along their bands toward their
  loads, up to 101 um from their pins (bank3's ``read_data[8]``). The bands'
  registers are locked around detailed placement.

The time-tagger port strip along the west edge overlapped count1's band,
whose first pins lie at x = 14 to 50 um. The strip now stops below the band,
and the base runs the step that gives each port register a site of its own
(``flow/eco_port_registers.tcl``, run 9). The farthest port register is 86.7
um from its pin in the base (98 um in run 6) and 96.5 um in the drift
revision (``make check-floorplan``, at detailed placement).

Detailed placement then adds 51 clusters of spare cells on a 160 um grid
(plan, Floorplan, Spare cells): 714 cells with their ties and 10,549 um2 in
each revision. The spare flip-flops have their clock tied, so the capture
mask check, which had failed on them as registers on neither clock tree, now
counts them apart. The drift restart and one bad-input case had to clear the
spare gates' ``dont_touch`` before removing cells.

In the rebuilt drift revision the apb_clk group of the scan order fell at the
end of chain 7, so ``scan_out[7]`` took ``u_registers.hold_data`` from the
apb_clk tree, and sign-off's crossings check failed (the first drift run of
this release, stopped). The stitch now moves the chain's last core flop
behind the group, and the floorplan check refuses a chain that ends on an
apb_clk flop (new case ``apb_tail``). The base's chains did not change.

Read-register check
-------------------

``make read-registers`` runs ``flow/check_read_registers.tcl`` on both
routed databases. It follows every loaded read data pin through
combinational cells to the first sequential pins, measures pin to capture
pin (Manhattan), and fails above 50 um. On release 1.2's final DEFs it
fails::

   read registers: 125 of 262 farther than 50 um from their pins, farthest u_messages.u_bank0.read_data[10]$_DFF_P_/D at 634.05 um
   read registers: 43 of 262 farther than 50 um from their pins, farthest u_messages.u_bank3.read_data[6]$_DFF_P_/D at 624.84 um

Its bad-input case moves one register 60 um from its pin and is refused with
exactly that register named. Farthest read register of each SRAM, from
``make worst-paths`` for runs 6 and 11 and from the check for this run:

=========  ========  ======  ============  ======  =============
SRAM       Pin edge  Run 6   Run 14, base  Run 11  Run 14, drift
=========  ========  ======  ============  ======  =============
count0     north     223 um  25.1 um       130 um  25.1 um
count1     south     132 um  26.0 um       103 um  26.0 um
posterior  north     514 um  24.4 um       44 um   24.4 um
alpha      south     524 um  24.6 um       219 um  24.8 um
bank0      north     634 um  19.4 um       200 um  19.4 um
bank1      south     423 um  20.4 um       212 um  20.4 um
bank2      north     508 um  22.5 um       492 um  21.6 um
bank3      south     317 um  19.5 um       625 um  19.8 um
=========  ========  ======  ============  ======  =============

Layout
------

``make gds views drift-gds drift-views`` rebuilt both revisions, 5 minutes
each on 8 threads. Rebuilding after comment-only changes to two stage
scripts gave the same databases, byte for byte, at every stage. The
comparison script finds release 1.2's base and the new base equal in all
seven classes (outline, core and rows, tracks, pins, pin order, macros and
the grid's special wiring), and the new base and drift revision equal too.

Worst path of each group from ``make worst-paths`` and
``make drift-worst-paths`` (the flow's timer on the final SPEF), setup at
the slow corner and hold at the fast one, in ns:

===================================  =======  =======  ======  ======  =======  =======  ======  ======
Path group                           Base setup        Base hold       Drift setup       Drift hold
-----------------------------------  ----------------  --------------  ----------------  --------------
\                                    Run 6    Run 14   Run 6   Run 14  Run 11   Run 14   Run 11  Run 14
===================================  =======  =======  ======  ======  =======  =======  ======  ======
time-tagger inputs to registers      +1.877   +1.957   +0.317  +0.320  +1.953   +1.912   +0.323  +0.320
registers to tt_correction           +1.060   +1.442   +0.130  +0.172  +1.717   +0.932   +0.159  +0.139
decoded stream inputs to registers   +3.545   +3.536   +0.358  +0.383  +3.615   +3.006   +0.381  +0.548
registers to decoded stream outputs  +3.678   +3.699   +0.094  +0.102  +3.604   +3.659   +0.172  +0.092
APB inputs to registers              +9.159   +8.872   +0.415  +0.410  +9.067   +9.004   +0.413  +0.413
registers to APB outputs             +10.932  +10.837  +0.193  +0.194  +10.925  +10.943  +0.193  +0.191
SRAM outputs to registers            +0.918   +1.566   +1.989  +1.983  +1.176   +1.546   +2.000  +2.016
registers to SRAM inputs             +1.952   +2.695   +0.055  +0.053  +2.076   +2.496   +0.056  +0.055
register to register                 +1.146   +1.014   +0.094  +0.107  +1.157   +1.181   +0.084  +0.084
===================================  =======  =======  ======  ======  =======  =======  ======  ======

The SRAM reads gain 0.4 to 0.6 ns, since the read data now crosses no
channel before its register. Their slack is set by the macros' own
clock-to-output and the capture register's setup. The worst setup path of
the base is now in the estimator (``u_estimator.late_weighted[3]`` to
``weighted_sum[22]``, +1.014 ns here, +0.830 ns in sign-off), an
accumulation whose operands come from channel A and channel B. In the drift
revision it runs from the posterior's read register, in its band in channel
B, through 24 cells to the estimator's ``symbol_square`` (+1.181 ns), the
path behind the register that the plan expects to carry the long wire. The
least hold margins are still at the SRAM data inputs (+0.053 and +0.055 ns,
sign-off's margin below).

Standard cells by class (``make cell-classes``; ``flow/cell_classes.py`` for
runs 6 and 11 on release 1.2's final DEFs):

======================================  ======  ============  ======  =============
class                                   run 6   run 14, base  run 11  run 14, drift
======================================  ======  ============  ======  =============
spare cells and their ties              0       714           0       714
clock tree                              1,274   1,181         1,341   1,327
hold buffers                            185     185           136     145
port buffers                            189     189           199     199
load, slew and length repair            652     1,243         1,446   709
fanout repair                           219     257           160     220
buffers of placement and timing repair  4,617   4,889         5,402   5,126
tie cells                               1,292   1,292         1,292   1,292
antenna diodes                          0       0             0       1
lockup latches                          2       2             2       2
other cells of synthesis                33,634  33,718        38,875  38,808
standard cells, fillers left out        42,064  43,670        48,853  48,543
======================================  ======  ============  ======  =============

==========================================  ===============  ===============  ===============  ===============
Figure                                      Run 6            Run 14, base     Run 11           Run 14, drift
==========================================  ===============  ===============  ===============  ===============
Utilization, placed                         50.8%            51.4%            56.2%            57.1%
Clock insertion, slow                       2.370 ns         2.275 ns         2.192 ns         2.235 ns
Clock skew, slow                            0.139 ns         0.137 ns         0.165 ns         0.107 ns
Clock insertion, fast                       1.019 ns         0.959 ns         0.945 ns         0.967 ns
Global route, edges over adjusted capacity  99               597              125              46 
Final DEF, MD5                              ``c0d508c1...``  ``eccf9ff6...``  ``2d62c7aa...``  ``4923105f...``
==========================================  ===============  ===============  ===============  ===============

Insertion and skew come from ``make clock-report`` and
``make drift-clock-report``. The global router's edges over the adjusted
capacity all kept free tracks, and detailed routing ended with no violation
in both revisions. In the base they rose from 99 to 597, mostly at channel
A's east mouth and east of the posterior, on the branch metric's table nets
(``build/flow/reports/congestion.rpt``); in the drift revision they fell from
125 to 46. The rise in the base was not traced to its cause. The first drift
build of this run, before the scan fix, had a tree of 23 levels and 2.673 ns
of insertion against 2.7 ns, and 434 edges over the adjusted capacity; the
build signed off has 2.235 ns.

The drift revision places at 57.1% against its target of 55% +-1.5 points,
so ``make drift-check-floorplan`` fails. Without the spare cells it would be
56.3%, because its logic is 11.9% over the base against the planned 8%.
This is listed in ``signoff/pending`` (``layout:drift_utilization``); no
spare set of about 1% of the cells fits the 0.2 points that are left.

Sign-off
--------

``signoff run signoff/ppmrx.toml -j 7 --record`` (48 minutes)::

   PASS  mutants      2 of 2 items passed, 1008 s
   PASS  lvs          12 of 12 items passed, 1087 s
   PASS  drc          3 of 3 items passed, 2886 s
   figures: ... cell_area_um2=7.4448e+05 wire_length_um=2.3759e+06 power_mw=52.217 period_ns=8.7 setup_slack_ns=0.82988 hold_slack_ns=0.049578 ...
   SIGNOFF PASS ppmrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/ppmrx_drift.toml -j 7 --record`` (52 minutes, started
beside the base's run)::

   PASS  mutants      2 of 2 items passed, 1497 s
   PASS  lvs          12 of 12 items passed, 1315 s
   PASS  drc          3 of 3 items passed, 3076 s
   figures: ... cell_area_um2=8.1722e+05 wire_length_um=2.6021e+06 power_mw=54.065 period_ns=8.7 setup_slack_ns=0.9688 hold_slack_ns=0.057628 ...
   SIGNOFF PASS ppmrx_drift: 30 passed; not applicable: rebuilt, levels, faults, record

Both runs wrote their figures to ``runs/signoff.csv``. With the design's own
bench alone, coverage is 99.3% of lines and 98.0% of branches in the base
and 99.4% and 98.6% in the drift revision, and 28 of 30 mutants (18 of 20 in
control logic) are caught in each. The survivors are the same four as in
release 1.2 (``signoff/pending``, ``bench:mutant_survivors``).

Worst setup and hold slack (setup / hold) of each mode and corner, from the
sign-off reports of runs 6, 11 and 14, in ns:

==============  ================  ================  ================  ================
Mode, corner    Base, run 6       Base, run 14      Drift, run 11     Drift, run 14
==============  ================  ================  ================  ================
func, slow      +0.717 / +0.186   +0.830 / +0.169   +1.055 / +0.214   +0.969 / +0.205
func, typical   +1.803 / +0.113   +2.074 / +0.104   +2.236 / +0.123   +1.848 / +0.118
func, fast      +2.199 / +0.035   +2.350 / +0.050   +2.431 / +0.049   +2.279 / +0.058
shift, slow     +16.549 / +0.186  +15.577 / +0.169  +16.878 / +0.214  +15.895 / +0.205
shift, typical  +19.211 / +0.113  +18.683 / +0.104  +19.219 / +0.123  +18.856 / +0.118
shift, fast     +19.400 / +0.035  +19.417 / +0.050  +19.410 / +0.049  +19.375 / +0.058
==============  ================  ================  ================  ================

In sign-off the base's worst setup path is the estimator path above and its
worst hold path runs from ``u_outer`` into bank0's data input (+0.050 ns).
The drift revision's worst setup path runs from the posterior's read
register to ``u_estimator.symbol_square[10]`` (+0.969 ns), and its worst
hold path into count1's data input (+0.058 ns). Power for the workload at
the typical corner is 52.2 mW in the base (53.1 in run 6) and 54.1 mW in the
drift revision (55.3 in run 11), and static IR drop 0.059% and 0.049%.

Release runs
------------

``signoff run --release`` on each configuration, on the same layouts after
the figures above were recorded, with 4 cores each beside the clean build
below (40 and 46 minutes)::

   PASS  mutants      2 of 2 items passed, 2376 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ppmrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 2775 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ppmrx_drift: 31 passed; not applicable: rebuilt, levels, faults

The release bars ran without the kit's extra DRC rules, which the recorded
runs above ran and passed. Coverage and the mutant survivors are those of
the recorded runs.

Clean make signoff
------------------

Commit ``1c669af`` was cloned into an empty folder, and ``make signoff`` was
run there with an empty ``HOME`` and no other environment than the kit and
flow paths. It took 84 minutes on 15 cores, beside the release runs above.
Both final DEFs equal those of the recorded runs (MD5
``eccf9ff690a5d2d2e02da7b0adf66919`` for the base and
``4923105fefe95700e000d64c1d7ec1cb`` for the drift revision)::

   SIGNOFF PASS ppmrx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ppmrx_drift: 30 passed; not applicable: lock, rebuilt, levels, faults
   read registers: 262 within 50 um of their pins
   compare: 7 classes, every one equal
   FAIL  utilization 57.1% (cells 789393 um2, core less macros 1382361 um2), target 55%
   BENCH FAIL 43574 ns drift_ramp: frame 0 reads a rate of -8, outside -6 .. 6
   BENCH FAIL 43574 ns drift_rate_offset: frame 0 reads a rate of 6, outside -22 .. -5
   drift_ramp_passes8: PASS
   drift_rate_offset_passes8: PASS
   drift scripts: failed: drift-check-floorplan drift-bench-misses
   signoff: failed: drift-scripts

Every other project script passed on both revisions: the clock reports at
every corner, the constraint and floorplan checks of the base, every
bad-input case (``apb_tail`` and ``far_read_register`` among them), the scan
shift and reset simulations of both routed netlists, the capture mask lists,
the drift-size placement, the read-register checks and the database
comparison. The command exits with an error for the two listed misses:
``layout:drift_utilization`` and ``drift:edge_first_frame``. The lock check
is not applicable in a clone, which holds no locked copy.

The test command (``.ci/run``) passed in another clean clone of the same
commit with an empty ``HOME`` in 9 minutes.

What limits the next speed grade
--------------------------------

With the read registers at the macros, the SRAM read is no longer the worst
path in either revision: its slack of about 1.55 ns at the slow corner is
set by the macro's clock-to-output (6.79 ns at the slow corner) and the
capture register's setup, so it would fit a period of about 7.2 ns. The
worst paths are now logic: the estimator's accumulations in the base and
the path from the posterior's read register to the estimator in the drift
revision. The base's takes 7.15 ns from the launching clock pin at the slow
corner, derates included, against the 8.70 ns period (sign-off's report). A
faster grade needs those paths shortened or pipelined, which changes the
estimator's schedule, the inner detector's state-metric recursion closed
again (one add-compare-select step a cycle, the worst register path of run
11), and the hold margins of 0.05 ns at the SRAM inputs repaired at the new
corner delays.

Not checked
-----------

- The flow does not force the SRAM clock pin and its read registers onto
  one branch of the tree. The leaves of count1 and bank2 meet the SRAM's own
  leaf six levels up (plan, Floorplan).
- The spare cells are not used by any change yet, so no metal-only ECO on
  them was tried.
- The rise of the base's global-route edges over the adjusted capacity was
  not traced to its cause.
