Run 15: release 1.4, area recovery at placement
================================================

Release 1.3 placed the drift revision at 57.1% of the core less macros,
against its target of 55% +-1.5 points (run 14). The outline, pins, SRAM
placement, grid and spare set are frozen, so only the cells could give the
area back. This run counts where the placed area goes in both revisions,
removes what serves no limit, and places and routes both revisions again
with the same flow. The RTL, the drift patch, the model, the bench and the
constraints do not change.

Where the area goes
-------------------

``make area-classes`` (``flow/area_classes.py``) reads the floorplan,
detailed-placement and final DEFs of both revisions and prints the cell area
by unit, by the step that added each cell and by the root of each buffer
tree. Its full output for this run is in ``runs/15_area_classes.rst``. The
floorplan check measures utilization on the detailed placement, before the
clock tree, so that stage decides the target. Placed standard-cell area by
class, in um2:

==========================================  =============  ============  =============  =============
Class                                       Base, run 14   Base, run 15  Drift, run 14  Drift, run 15
==========================================  =============  ============  =============  =============
Flip-flops as their plain twins             307,846        307,846       331,066        331,066
Scan swap (scan twin over plain twin)       91,302         91,215        98,257         98,094
Other cells of synthesis                    256,762        257,797       300,944        301,842
Buffers of timing-driven placement          32,570         0             36,707         0
Design repair (fanout, slew, load)          2,211          27,207        2,435          30,104
Tie cells, spare and latch ties left out    9,362          6,851         9,362          7,199
Spare cells with their ties                 10,549         10,549        10,549         10,549
Lockup latches with their ties              73             73            73             73
Total                                       710,675        701,538       789,393        778,927
Utilization, placed                         51.4%          50.7%         57.1%          56.3%
==========================================  =============  ============  =============  =============

In run 14 timing-driven global placement buffered and sized the netlist
when its overflow first fell to about 0.3, while the cells were still
spread, and those 5,069 buffers (34,798 um2 in the base, 4.9% of the placed
area) stayed to the end. It first removed the 1,501 buffers that synthesis
had put on wide nets (13,530 um2), and buffered them again. Of the buffers
of run 14, 1,062 (7,083 um2) carried one tie cell to the reset pins of the
5,903 flip-flops without a reset, and 1,061 (7,247 um2) carried
``scan_en`` to 6,301 scan enables. The other 1,288 tie cells each held one
SRAM pin (BIST inputs, unused write data and masks, ``A_DLY`` and
``B_DLY``), since design repair gives each pin of a macro a tie cell of its
own. The README's sentence that they held flip-flop resets was wrong.

The drift logic synthesizes to 69,127 um2 over the base, against the plan's
per-unit estimate of 69,600 um2. The estimator is 2,301 um2 over its
estimate (registers +15,058, AND-OR logic +22,185 and adders +7,766 of its
+48,301) and ingest 2,803 over, while the branch metric is 4,835 under. The
gates are counted with the unit whose registers their output cone reaches,
so shared logic may fall to either unit. The drift function itself needs no
more area than planned, and the plan's 56.3% for the drift revision held
once placement added no more than it needed. Other cells of synthesis grew
by about 1,000 um2 in each revision, because run 14's placement had also
dropped 173 inverters of synthesis (1,007 um2 in the base), which now stay.

Recovery
--------

The flow now removes synthesis buffers, other than those at ports, before
global placement, and places with timing-weighted nets but without
buffering (``global_placement -keep_resize_below_overflow 0``). Design
repair at detailed placement buffers the nets once, on the spread
placement, for the kit's fanout limit of 8 and its slew and load limits.
Tied SRAM pins then share one tie cell among up to eight neighbouring pins
on one edge, within 50 um of edge, and those nets are kept from later
repair (plan, Floorplan, Tie cells and placement buffers). Design repair
already gives the flip-flops' reset pins shared tie cells of eight loads,
placed among them, in place of run 14's buffer tree: 749 tie cells
(5,436 um2) in the base. No margin was taken from the constraints, and hold
and slew repair run as before.

Each attempt, judged at detailed placement and global routing (WNS at the
slow corner on estimated parasitics, ns; edges over the adjusted capacity):

=======================================  =========  =========  ==========  ==============  ==============  ===================
Attempt                                  Base       Drift      Base WNS    Base global     Drift global    Result
                                         placed     placed     placed      route           route
=======================================  =========  =========  ==========  ==============  ==============  ===================
Run 14                                   51.4%      57.1%      -1.431      +0.879, 597     +0.902, 46      drift missed
A. No placement buffering, SRAM ties     51.0%      not run    +1.047      +0.995, 247     not run         synthesis buffers
   shared                                                                                                  kept (13,392 um2)
B. A without timing-driven placement     51.0%      not run    -0.460      stopped         not run         dropped
C. A with synthesis buffers removed      50.7%      56.3%      +0.817      +0.759, 177     +0.343, 718     taken
D. C, then repair and placement again    50.9%      56.5%      +0.770      +0.863, 201     stopped         dropped, drift
                                                                                                           over 56.5%
E. Synthesis at high effort              -0.1% of   not run    not placed  not placed      not placed      dropped
                                         cell area
F. C with power recovery after the tree  50.7%      not run    +0.817      +0.299, 155     not run         dropped
=======================================  =========  =========  ==========  ==============  ==============  ===================

- A and C share the early trial's first step. With timing weights but no
  buffers, global placement reads the unbuffered wide nets at up to -21 ns
  (-110 ns with the synthesis buffers removed), yet after design repair the
  detailed placement of C is at +0.817 ns, against -1.431 ns in run 14.
- B and D stopped in timing repair after the tree, because the net from the
  ``scan_en`` port to its first buffers exceeded the 350 um wire limit, and
  a port under case analysis is left unbuffered there. In C design repair
  buffers that net before legalization.
- D placed the buffers in a second, incremental global placement. Detailed
  placement then repaired again and the drift revision came to 56.5%.
- E synthesized the base at high effort, 35,122 cells and 1,423 um2 less
  (0.1% of the cells' area). It was not worth a netlist different from
  release 1.3's.
- F recovered 2,058 um2 after the tree at a cost of 0.46 ns of setup slack
  at global routing. The target is measured before the tree, and sign-off
  power is set by switching, so it was dropped.
- The first build of C also removed the buffers at ports. In the drift
  revision the tie cell behind the scan-out ports then gave its net the name
  ``scan_out[0]``, which stayed on the SRAM ties once the stitch took the
  ports, and the netlist could not be written. Buffers at ports now stay.
- The new drift placement put a synchronizer's first stage before an
  apb_clk group at the end of chain 7, and the stitch, which treated the two
  cases one after the other, ended the chain on the apb_clk register. It now
  ends each chain on the last flop that is neither.

Global routing
--------------

In run 14 the base's global routing ended with 597 gcell edges over the
adjusted capacity (688 tracks), against 99 in release 1.2. All of them kept
free tracks, and detailed routing finished clean. The edges and nets of the
run 14 global-route database were counted region by region and class by
class. 555 of the 597 edges lie in the middle column west of
x = 1,050 um, at channel A's east mouth (177), beside count1 (238), beside
the posterior (96) and beside channel B (44), and 488 are on Metal2 and
Metal4. Apart from a 3.4 um margin at the west edge, that strip is the only
vertical path between channels A and B, and it holds the branch metric,
whose sixteen lookups each read all 128 table registers. Branch-metric nets
make up 57% of the crossings of those edges, the inner detector 9%, the
estimator 9% and the posterior's read-register fan-out 8%, while spare-cell
ties, scan and clock nets make up under 4%.

Placements from the same power-grid database with each change of release
1.3 left out show the cause. The read-register bands alone moved the cells,
by a median of 82 um, while the spare cells and the port-register sites
moved them by 4 um. With the bands the branch metric lay 38 um and the inner
detector's south edge 42 um further south, wire in two windows on the strip
rose by 7% and 18%, and Metal4 in the first reached 85% of the adjusted
capacity, against 77%. Nets with both ends on the west side that pass round
the east end of count1 and the posterior rose from 71 to 89. The first full
route had 204 edges over the adjusted capacity, and the incremental routing
after timing repair raised them to 597. A trial that held global placement
to 80% density in the two windows brought them down to 215, but it was not
routed in detail and is not used.

With the new flow global routing of the base ends with 177 edges over the
adjusted capacity (208 tracks) and that of the drift revision with 718 (837
tracks, 46 in run 14). Every edge keeps free tracks, and detailed routing
ends with no violation in both revisions. Counted from the global-route
databases in the same way, by region, in edges:

=====================================  ============  ============  =============  =============
Region                                 Base, run 14  Base, run 15  Drift, run 14  Drift, run 15
=====================================  ============  ============  =============  =============
Middle column beside channel A         177           43            19             233
Middle column beside count1            238           61            18             260
Middle column beside the posterior     96            12            7              92
Middle column beside channel B         44            5             0              26
Channels A and B                       34            1             2              45
West margin (one gcell column)         5             53            0              59
Elsewhere                              3             2             0              3
Total                                  597           177           46             718
=====================================  ============  ============  =============  =============

The first full route of the base has 214 edges over the adjusted capacity,
against 204 in run 14, with about the same wire in the middle column, so the
fall does not come from the placement buffers that were removed. It comes
from the timing repair after global routing. In run 14 that repair inserted
138 buffers for a slack of -1.782 ns and the incremental routing raised the
count to 597. The base now meets setup before it, the repair only resizes 84
cells and adds 6 hold buffers, and rerouting lowers the count to 177. 53 of
them are Metal2 edges along the west margin, one track over each, where three
ingest nets run between channels A and B. In the drift revision the first
full route already has 366 edges, and the repair after it (197 buffers in,
151 out, for -0.321 ns at four endpoints) raises them to 718, 611 of them in
the middle column. The branch metric's table-entry and lookup nets still
carry half of the crossings there, as in run 14, but their wire in the
column hardly changed, and the four-table selection carries 1.2% of them.
The new load is the estimator: placement now splits it between channels A
and B with 142 driver trees joining the halves (65 in run 14), and its wire
in the middle column rises from 62 to 160 mm. Why the placement splits it
was not traced. The density cap of the trial above was not applied, because
its repair added 0.8% of cell area, more than the drift revision's margin of
0.15 points.

Layout
------

``make gds views drift-gds drift-views`` rebuilt both revisions, about 6 and
8 minutes on 8 threads. The comparison script finds release 1.3's base and
the new base equal in all seven classes (outline, core and rows, tracks,
pins, pin order, macros and the grid's special wiring), and the new base and
drift revision equal too. The drift source copied and patched by
``make drift-source`` holds bench files with the same MD5 as release 1.3's
(``tb/ppmrx_tb.sv`` ``e9c00fea...``, ``tb/runs.txt`` ``3ba1278b...`` and the
other three), since ``tb/``, the bench cases and ``eco/drift.patch`` did not
change.

Worst path of each group from ``make worst-paths`` and
``make drift-worst-paths`` (the flow's timer on its own extraction), setup at
the slow corner and hold at the fast one, in ns:

===================================  =======  =======  ======  ======  =======  =======  ======  ======
Path group                           Base setup        Base hold       Drift setup       Drift hold
-----------------------------------  ----------------  --------------  ----------------  --------------
\                                    Run 14   Run 15   Run 14  Run 15  Run 14   Run 15   Run 14  Run 15
===================================  =======  =======  ======  ======  =======  =======  ======  ======
time-tagger inputs to registers      +1.957   +1.950   +0.320  +0.342  +1.912   +1.934   +0.320  +0.334
registers to tt_correction           +1.442   +1.050   +0.172  +0.125  +0.932   +0.723   +0.139  +0.129
decoded stream inputs to registers   +3.536   +3.610   +0.383  +0.360  +3.006   +3.566   +0.548  +0.370
registers to decoded stream outputs  +3.699   +3.637   +0.102  +0.137  +3.659   +3.512   +0.092  +0.117
APB inputs to registers              +8.872   +8.926   +0.410  +0.410  +9.004   +8.572   +0.413  +0.405
registers to APB outputs             +10.837  +10.946  +0.194  +0.198  +10.943  +10.825  +0.191  +0.201
SRAM outputs to registers            +1.566   +1.645   +1.983  +2.018  +1.546   +1.640   +2.016  +2.012
registers to SRAM inputs             +2.695   +2.862   +0.053  +0.047  +2.496   +2.495   +0.055  +0.051
register to register                 +1.014   +1.581   +0.107  +0.091  +1.181   +0.873   +0.084  +0.087
===================================  =======  =======  ======  ======  =======  =======  ======  ======

Standard cells by class (``make cell-classes``):

======================================  ============  ============  =============  =============
class                                   run 14, base  run 15, base  run 14, drift  run 15, drift
======================================  ============  ============  =============  =============
spare cells and their ties              714           714           714            714
clock tree                              1,181         1,217         1,327          1,401
hold buffers                            185           172           145            165
port buffers                            189           189           199            199
load, slew and length repair            1,243         2,350         709            4,109
fanout repair                           257           787           220            1,416
buffers of placement and timing repair  4,889         1,029         5,126          197
tie cells                               1,292         946           1,292          992
antenna diodes                          0             0             1              1
lockup latches                          2             2             2              2
other cells of synthesis                33,718        33,730        38,808         39,101
standard cells, fillers left out        43,670        41,136        48,543         48,297
======================================  ============  ============  =============  =============

==========================================  ===============  ===============  ===============  ===============
Figure                                      Run 14, base     Run 15, base     Run 14, drift    Run 15, drift
==========================================  ===============  ===============  ===============  ===============
Utilization, placed                         51.4%            50.7%            57.1%            56.3%
Channel A / channel B                       56.8% / 57.3%    53.3% / 59.6%    63.3% / 63.1%    62.1% / 63.3%
Beside alpha / middle column                49.1% / 55.9%    42.7% / 56.8%    60.4% / 60.0%    62.8% / 59.2%
Channel C1 / channel C2                     54.7% / 42.4%    53.1% / 31.8%    62.3% / 60.9%    61.2% / 55.3%
Standard-cell area, routed                  744,485 um2      727,896 um2      817,218 um2      819,345 um2
Clock insertion, slow                       2.275 ns         1.966 ns         2.235 ns         2.081 ns
Clock skew, slow                            0.137 ns         0.142 ns         0.107 ns         0.165 ns
Clock insertion, fast                       0.959 ns         0.852 ns         0.967 ns         0.893 ns
Farthest port register                      86.7 um          81.8 um          96.5 um          81.3 um
Global route, edges over adjusted capacity  597              177              46               718
Final DEF, MD5                              ``eccf9ff6...``  ``8c5e89ea...``  ``4923105f...``  ``186172c9...``
==========================================  ===============  ===============  ===============  ===============

Region densities and the port registers come from ``make check-floorplan``
and ``make drift-check-floorplan`` at detailed placement, insertion and skew
from ``make clock-report`` and ``make drift-clock-report``. The drift
revision's routed area is 2,127 um2 above run 14's, because design repair,
the clock tree and the ECO buffer the long wires that its placement now has,
while the base's is 16,589 um2 below. The drift-size placement
(``make drift-size``) now runs through detailed placement, since design
repair adds its buffers there, and places the base with the drift growth at
50.8% (54.8% with the growth), every region at 62.0% or less.

Sign-off
--------

``signoff run signoff/ppmrx.toml --record`` (about 48 minutes)::

   PASS  mutants      2 of 2 items passed, 712 s
   PASS  lvs          12 of 12 items passed, 1219 s
   PASS  drc          3 of 3 items passed, 2645 s
   figures: ... cell_area_um2=7.279e+05 wire_length_um=2.2283e+06 power_mw=52.239 period_ns=8.7 setup_slack_ns=1.1888 hold_slack_ns=0.037443 ...
   SIGNOFF PASS ppmrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/ppmrx_drift.toml --record`` (about 52 minutes, beside
the base's run)::

   PASS  mutants      2 of 2 items passed, 941 s
   PASS  lvs          12 of 12 items passed, 1323 s
   PASS  drc          3 of 3 items passed, 2894 s
   figures: ... cell_area_um2=8.1934e+05 wire_length_um=2.6928e+06 power_mw=54.334 period_ns=8.7 setup_slack_ns=0.23564 hold_slack_ns=0.038782 ...
   SIGNOFF PASS ppmrx_drift: 30 passed; not applicable: rebuilt, levels, faults, record

Both runs wrote their figures to ``runs/signoff.csv``. Coverage with the
design's own bench is 99.3% of lines and 98.0% of branches in the base and
99.4% and 98.6% in the drift revision, and 28 of 30 mutants (18 of 20 in
control logic) are caught in each, the same four survivors as before.

Worst setup and hold slack (setup / hold) of each mode and corner, from the
sign-off reports of runs 14 and 15, in ns:

==============  ================  ================  ================  ================
Mode, corner    Base, run 14      Base, run 15      Drift, run 14     Drift, run 15
==============  ================  ================  ================  ================
func, slow      +0.830 / +0.169   +1.216 / +0.181   +0.969 / +0.205   +0.236 / +0.181
func, typical   +2.074 / +0.104   +2.239 / +0.111   +1.848 / +0.118   +2.250 / +0.114
func, fast      +2.350 / +0.050   +2.424 / +0.037   +2.279 / +0.058   +2.438 / +0.039
shift, slow     +15.577 / +0.169  +18.931 / +0.181  +15.895 / +0.205  +18.846 / +0.181
shift, typical  +18.683 / +0.104  +19.231 / +0.111  +18.856 / +0.118  +19.176 / +0.114
shift, fast     +19.417 / +0.050  +19.413 / +0.037  +19.375 / +0.058  +19.363 / +0.039
==============  ================  ================  ================  ================

The base's figure of +1.189 ns is its worst timed check of any kind at the
slow corner (the output to ``tt_correction``), and its worst register path
has +1.216 ns. The drift revision's worst setup path runs from
``u_ingest.buffer_state1[0]`` through 17 cells, three wires of about 0.5 pF
among them, to the branch metric's ``llr_slots[9]``. The flow's own timer
reads the same path at +0.873 ns on its extraction. The flow times every
corner on one nominal extraction, while sign-off scales capacitance by 1.12
at the slow corner, and the path is dominated by long wires. The gap was
not traced further. The least hold margin of the base is at count0's data
input (+0.037 ns at the fast corner, +0.050 ns in run 14), and that of the
drift revision at the scan input of ``u_estimator.gains[59]`` (+0.039 ns,
+0.058 ns in run 14).

Power for the workload at the typical corner is 52.2 mW in the base (52.2 in
run 14) and 54.3 mW in the drift revision (54.1), so the recovery saved no
power: the buffers that went were mostly on tied, scan-enable and reset nets,
which do not switch in the workload, while the drift revision's longer wires
switch more. Static IR drop is 0.050% and 0.045%. The recovery cost the base
no setup slack (+1.189 ns against +0.830) and 0.013 ns of hold, and the
drift revision 0.733 ns of setup slack and 0.019 ns of hold.

Sign-off's rtl check passes with a note on both revisions, as in run 14:
55 of 20,681 compare points in the base and 83 of 22,103 in the drift
revision rest on 64 random runs of 20,000 cycles, which found no difference
(59 and 85 in run 14). Every open point is the next state of a register that
pairs by name with the RTL, and every register's clock and reset is proved.
They are upper bits of multi-operand sums and products: the estimator's five
slot sums (``beat_early_weighted`` and ``beat_late_weighted`` bits 1 to 13,
``beat_weight`` bits 2 to 11, ``beat_early_count`` and ``beat_late_count``
bits 1 to 5), a few bits of the shared multiplier ``product_high`` and of the
inner detector's ``state_metric``, and in the drift revision also
``symbol_square`` bits 1 to 11, ``seed_move``, ``forward_code`` and one bit
of ``drift_difference``. Synthesis builds each such sum as one carry-save
tree closed by a single carry network, while the check reads the RTL into an
adder form of its own. The two share no inner nets, and the check's
satisfiability budget runs out on every such point without a
counterexample. On release 1.3's leftover base miter, 33 times that budget
closed 8 of the 59 points. The estimator's slot sum alone, compared with the
same RTL read in the check's second adder form, stays open in the same bits,
so the cause is the comparison of two adder forms, not a fault in the
netlist. Synthesis restricted to provable rewrites, with proved handling of
unknowns, or with both, gives a byte-identical base netlist. In the drift
revision the provable rule set changes the netlist (110 um2 more) and leaves
81 points open against 88 for the release netlist before layout, all 57 sum
points among them, so it was not taken. ``make equivalence`` proves the
stitched netlist of each revision equal to the RTL against the synthesis
stages, and sign-off's equiv check proves the final netlist equal to the
synthesized one with no open point.

Release runs
------------

``signoff run --release -j 4`` on each configuration, on the same layouts
after the figures above were recorded, beside the clean build below (about
35 and 45 minutes)::

   PASS  drc          3 of 3 items passed, 1647 s
   PASS  mutants      2 of 2 items passed, 1904 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ppmrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1567 s
   PASS  mutants      2 of 2 items passed, 2540 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ppmrx_drift: 31 passed; not applicable: rebuilt, levels, faults

The release bars ran without the kit's extra DRC rules, which the recorded
runs above ran and passed. Coverage and the mutant survivors are those of
the recorded runs.

Clean make signoff
------------------

Commit ``fb94614`` was cloned into an empty folder, and ``make signoff`` was
run there with an empty ``HOME`` and no other environment than the kit and
flow paths. It took 81 minutes, beside the release runs above. Both final
DEFs equal those of the recorded runs (MD5
``8c5e89ea06f2c6cbe5a52df41d8e4526`` for the base and
``186172c971e73f74fc9dba11863be10c`` for the drift revision)::

   SIGNOFF PASS ppmrx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ppmrx_drift: 30 passed; not applicable: lock, rebuilt, levels, faults
   pass  utilization 50.7% (cells 701538 um2, core less macros 1382361 um2), target 51%
   pass  utilization 56.3% (cells 778927 um2, core less macros 1382361 um2), target 55%
   read registers: 262 within 50 um of their pins
   compare: 7 classes, every one equal
   BENCH FAIL 43574 ns drift_ramp: frame 0 reads a rate of -8, outside -6 .. 6
   BENCH FAIL 43574 ns drift_rate_offset: frame 0 reads a rate of 6, outside -22 .. -5
   drift_ramp_passes8: PASS
   drift_rate_offset_passes8: PASS
   drift scripts: failed: drift-bench-misses
   signoff: failed: drift-scripts

Every other project script passed on both revisions: the clock reports at
every corner, the constraint and floorplan checks, every bad-input case, the
scan shift and reset simulations of both routed netlists, the capture mask
lists, the drift-size placement, the read-register checks and the database
comparison. The command exits with an error for the listed two-pass drift
runs alone (``drift:edge_first_frame``). The commit after the release record
(``fb94614``) changed only the floorplan check, which no longer judges
utilization on the stitched database before design repair; the test command
(``.ci/run``) passed on it in another clean clone with an empty ``HOME`` in 9
minutes.

Not checked
-----------

- Why the drift revision's placement splits the estimator between channels
  A and B, which doubles its cut and moves the global-route overflow into
  the middle column, was not traced.
- The gap between the flow's timing and sign-off's on the drift revision's
  long-wire path (0.64 ns) was not traced. The routed ECO repairs on the
  flow's nominal extraction.
- One tie cell in each revision holds no load (7 um2). Where it comes from
  was not traced.
- Attempts A, B, E and F were not taken to the drift revision, and no
  attempt other than C was routed in detail.
- The global-route counts by region and net class come from the final
  databases only, so which nets the repair after global routing added to
  the overflow is not separated.
- The flow still does not force an SRAM's clock pin and its read registers
  onto one branch of the clock tree, and no metal-only ECO has been tried on
  the spare cells.
