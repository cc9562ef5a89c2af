Run 18: release 1.7, the 135 MHz speed grade
=============================================

The speed grade ``ppmrx_fast`` is the metal revision's function (the base
with ``HOLD_CORRECTION``) with ``core_clk`` at 7.40 ns, synthesized with
``constraints/func_fast.sdc`` and placed, clocked and routed again in the
base's outline, pins, SRAM placement and grid (:doc:`../doc/plan`, Speed
grade at 135 MHz). Its stages are the drift revision's, now shared in
``flow/relaid.mk``, under ``eco/fast_settings.tcl``. The base, the metal
revision and the drift revision are taken as made. Their final DEFs keep
the MD5 sums of runs 15 to 17 (``8c5e89ea...``, ``000b9e88...`` and
``ca1c2f6c...``), rebuilt with the changed scripts, whose new settings all
default to the older flow. The grade's final DEF has MD5
``0c44bd1a4776c1262df58b17c9f788c8``.

No RTL change was needed. The grade's source is ``rtl/`` with
``eco/metal.patch``, and its bench is the metal revision's fifteen runs.
Synthesis at 7.40 ns gave 35,542 cells and 579,839 um2 against the base's
35,371 cells and 578,975 um2 at 8.70 ns (+0.15% of area), with the
estimator's weighted sums as its longest paths.

Attempts
--------

Each attempt ran the whole flow from synthesis in its own build folder and
was judged at timing repair, global routing and the routed design (setup at
the slow corner on the flow's scaled parasitics, ns) and by the clock
report at the slow corner. Attempt 4 is the release.

===========================================  ======  ======  ======  ======  =========  ======  =============
Attempt                                      repair  global  routed  final   insertion  skew    SRAM lead on
                                                     route                   (ns)       (ns)    the mean (ns)
===========================================  ======  ======  ======  ======  =========  ======  =============
1. the drift revision's settings, the        +0.186  +0.012  -0.365  +0.187  2.179      0.429   0.146-0.302
   grade's constraints
2. 1 with read branches padded, buffers      +0.186  -0.087  -0.256  +0.186  2.710      0.535   -0.087-0.453
   only counted
3. 1 with read branches padded               +0.304  -0.009  -0.307  +0.257  2.592      0.693   0.191-0.467
4. 3 with the tree kept to strong cells      +0.307  +0.229  +0.319  +0.319  2.272      0.173   0.235-0.360
===========================================  ======  ======  ======  ======  =========  ======  =============

- Attempt 1 met 7.40 ns at once, and its worst paths were the SRAM reads of
  alpha and the banks (+0.187 ns), whose read registers hang two levels
  below their branch and see 0.15 ns of lead. Sign-off's timing of that
  layout read +0.186 ns. Its repair first stopped on the ``scan_en`` port,
  whose net was over the limits and is under case analysis, which design
  repair passes over, so the grade buffers that port as it does
  ``scan_mode``.
- Attempt 2 padded every read branch to the deepest one's levels, but the
  count buffers' branches are built of inverters, which the first version
  of the padding did not count, so it padded the deep branches and missed
  the shallow ones. Insertion broke its limit.
- Attempt 3 padded the right branches. The tree built around them missed
  the skew limit by 0.093 ns.
- Attempt 4 also kept the tree builder to ``buf_4``, ``buf_8``, ``buf_16``
  and the inverters of the same drives, which the trace below found to
  remove the weak chain at the root of the drift revision's tree. Insertion
  fell to 2.272 ns and skew to 0.173 ns, and setup did not fall from
  global route to the routed design. The routed ECO mended 21 slew and 34
  load misses of the routed wires (10 buffers, 26 cells resized) and 4 hold
  endpoints (4 cells resized), with no setup endpoint below its margin.

Global routing ends with no overflow. Against the adjusted capacity (the
layer adjustments that the router keeps free), 88 gcell edges are over,
around the branch metric at the mouth between count1 and the middle column
(``doc/ppmrx_fast_congestion.png``, ``make fast-congestion-picture``),
against 177 in the base and 116 in the drift revision.

Budgets against what was reached
--------------------------------

``make fast-path-classes`` (``flow/path_classes.tcl``) on the placed
database (placement estimates, ideal clocks) and on the routed one (the
flow's final parasitics), setup at the slow corner, ns:

==============================  ==============  =========  ======
Class                           Budget          Placed     Routed
==============================  ==============  =========  ======
SRAM reads to read registers    0.00 + lead     +0.046     +0.319
Registers to SRAM addresses     3.7 spare       +2.640     +1.659
Registers to SRAM data          3.7 spare       +2.181     +1.884
Registers to SRAM enables       6.15 - lead     +2.097     +0.732
Inner recursion                 6.32 logic      +0.757     +0.835
Table to slot lookups           6.32 logic      +3.900     +2.808
Inner max trees                 6.32 a stage    +0.524     +0.799
Inner messages to banks         3.7 spare       +5.935     +5.220
Interleaved addresses           6.32 logic      +3.855     +3.750
Outer addresses to banks        3.7 spare       +5.399     +4.706
Bank reads to outer SISO        6.32 logic      +2.554     +2.942
Estimator weighted sums         6.32 logic      -1.203     +0.388
Time-tagger inputs              2.33 inside     +1.897     +1.435
Time-tagger outputs             2.33 inside     +1.716     +1.245
Decoded stream inputs           3.24 inside     +2.547     +2.249
Decoded stream outputs          3.24 inside     +2.655     +2.315
APB inputs                      11.74 inside    +8.973     +9.275
APB outputs                     11.74 inside    +10.590    +10.735
Crossing, core_clk to apb_clk   7.40 bound      +6.377     +6.445
Crossing, apb_clk to core_clk   7.40 bound      +3.870     +3.952
Reset pins                      7.40 bound      +5.982     +6.045
Register to register            6.32 logic      -1.203     +0.388
==============================  ==============  =========  ======

The placed estimator sums miss because their long nets are not yet
buffered there; repair after the tree takes them to +0.388 ns. Hold at the
fast corner is at worst +0.057 ns into the SRAM data pins and +0.089 ns
between registers on the routed design.

Clock tree
----------

The clock report (``make fast-clock-report``, the flow's parasitics; ``make
fast-clock-report-signoff``, sign-off's own extraction of each corner):

=======  =========================  =========================
Corner   Flow's parasitics          Sign-off's extraction
         first / insertion / skew   first / insertion / skew
=======  =========================  =========================
slow     1.991 / 2.272 / 0.173      1.931 / 2.185 / 0.151
typ      1.229 / 1.416 / 0.120      1.196 / 1.372 / 0.111
fast     0.809 / 0.945 / 0.091      0.796 / 0.931 / 0.091
=======  =========================  =========================

Each SRAM's clock pins hang on its branch buffer, and its read registers
meet them one level above the pin. The lead is each macro's earliest read
register's clock arrival less its latest clock pin's at the slow corner,
held to 0.20 to 0.45 ns (design review R63, R65):

==========  =========  ===============  =========  ==========  =========
SRAM        Registers  Register levels  CRPR (ns)  Slack (ns)  Lead (ns)
==========  =========  ===============  =========  ==========  =========
count0      64         4                0.178      +0.310      0.271
count1      64         4                0.179      +0.316      0.281
alpha       22         3                0.174      +0.321      0.251
posterior   64         4                0.174      +0.318      0.281
bank0       12         3                0.167      +0.412      0.318
bank1       12         3                0.169      +0.419      0.325
bank2       12         3                0.169      +0.423      0.329
bank3       12         3                0.168      +0.412      0.317
==========  =========  ===============  =========  ==========  =========

(sign-off's extraction.) The lead costs the paths into the macros as much:
the worst enable path, from the inner detector to count0's ``A_MEN``, keeps
+0.732 ns.

Why the drift revision's tree was late
--------------------------------------

In the clean ``make signoff`` of release 1.6 the drift revision's first
flip-flop arrived at 2.344 ns at the slow corner, against the base's
1.730 ns. That 2.344 ns is the flow's own clock report on its scaled
parasitics, and sign-off reads 2.282 ns on the same layout. The 1.730 ns
is the base on nominal parasitics. ``flow/clock_levels.tcl`` (``make
clock-levels``, ``make drift-clock-levels``) on both routed layouts, at the
slow corner, first and latest flip-flop, ns:

=========  =================  ==================  =====================
Tree       Nominal            Flow's scaling      Sign-off's extraction
=========  =================  ==================  =====================
Base       1.730 / 1.966      1.829 / 2.078       1.795 / 2.026
Drift      2.226 / 2.551      2.344 / 2.689       2.282 / 2.579
=========  =================  ==================  =====================

Of the 0.614 ns, about 0.50 ns is the tree and 0.10 to 0.12 ns the
parasitics. The drift tree has 17 to 20 levels to its flip-flops against
the base's 14 to 18, and its root opens with a chain of single-fanout cells
(``buf_16``, ``inv_2``, ``inv_4``, ``inv_16``) that takes 0.75 to 0.79 ns to
the first branch, where the base's takes 0.43 ns. Fifteen trees were built
again from the drift revision's placement, each with one input changed:
nominal wire values, cut resistance or capacitance alone, no SRAM
branches, no skew bound, other cluster sizes, buffer distances and root
buffers. A rebuild with nothing changed gave run 17's tree exactly, and
every other build was faster, by up to 0.45 ns, with no trend that
follows sign-off's wire values. The cause is the tree builder's spread on
that placement, whose padding of small cells landed on its worst case, and
not the parasitics. Keeping the builder to cells of drive 4 and up was the
one change that gained in every case tried (0.30 ns on the drift
placement), so the grade takes it. The same cause holds in the drift
revision, which is not rebuilt in this release. The grade's tree has 14 to
18 levels to its flip-flops, no cell below drive 4, 1,175 buffers and
inverters (base 1,214) and its first flip-flop at 1.931 ns on sign-off's
extraction. Every output path is charged its launching flop's clock
arrival over the mean arrival that the port budgets reference, so a late
branch of the tree is taken from the output paths that it launches. The
grade's ``tt_correction`` outputs keep +1.245 ns of setup and +0.130 ns of
hold.

Correlation
-----------

``make fast-correlation`` times the routed layout with ``signoff run --only
timing`` and sets its slacks beside the flow's final reports
(``runs/18_correlation.rst``). Every gap is within 0.10 ns:

==============  ==============================================  =========  =============  ========
Check           Endpoint                                        Flow (ns)  Sign-off (ns)  Gap (ns)
==============  ==============================================  =========  =============  ========
Worst setup     ``u_ingest.u_count0.read_data[5]``              +0.319     +0.310         +0.009
Worst hold      ``u_ingest.u_count0.u_sram/A_DIN[9]``           +0.057     +0.050         +0.008
Worst recovery  ``u_outer.read_stage[1]`` reset                 +1.681     +1.765         -0.084
Worst removal   ``u_registers.settle_count[0]`` reset           +0.217     +0.214         +0.003
==============  ==============================================  =========  =============  ========

The twenty worst setup endpoints are count0's read registers, each within
+0.008 to +0.009 ns of sign-off.

Against the base
----------------

Worst path of each group (``make worst-paths``, ``make fast-worst-paths``),
setup at the slow corner and hold at the fast one, ns. The base is read on
its nominal extraction at 8.70 ns, the grade on the flow's scaled one at
7.40 ns:

===================================  ==========  ==========  =========  =========
Group                                Base setup  Fast setup  Base hold  Fast hold
===================================  ==========  ==========  =========  =========
Time-tagger inputs to registers      +1.950      +1.435      +0.342     +0.335
Registers to ``tt_correction``       +1.050      +1.245      +0.125     +0.130
Decoded stream inputs to registers   +3.610      +2.249      +0.360     +0.370
Registers to decoded stream outputs  +3.637      +2.315      +0.137     +0.107
APB inputs to registers              +8.926      +9.275      +0.410     +0.399
Registers to APB outputs             +10.946     +10.735     +0.198     +0.209
SRAM outputs to registers            +1.645      +0.319      +2.018     +2.082
Registers to SRAM inputs             +2.862      +0.732      +0.047     +0.057
Register to register                 +1.581      +0.388      +0.091     +0.089
===================================  ==========  ==========  =========  =========

Sign-off's figures (``runs/signoff.csv``) and the project's scripts:

===================================  ==================  ==================
Figure                               Base (run 15)       Fast (run 18)
===================================  ==================  ==================
Period                               8.70 ns             7.40 ns
Setup, slow, with recovery           +1.189 ns           +0.310 ns
Hold, fast                           +0.037 ns           +0.050 ns
Power, workload, typical corner      52.2 mW             60.8 mW
Static IR drop, worse rail           0.050%              0.065%
Wire length                          2,228,270 um        2,320,510 um
Edges over adjusted capacity, GR     177                 88
Clock insertion / skew, slow         1.966 / 0.142 ns    2.272 / 0.173 ns
Frame, eight passes (bench)          17,172 cycles       17,172 cycles
Frame time                           149.4 us            127.1 us
Frame rate                           6,694 frames/s      7,869 frames/s
Utilization, placed (own script)     50.7%               50.8%
Standard-cell area, routed           727,896 um2         734,375 um2
===================================  ==================  ==================

The base's clock figures are on nominal parasitics and the grade's on the
flow's scaled ones (2.185 and 0.151 ns on sign-off's extraction). Power
rises with the clock, 16.4% for 17.6% more cycles a second.

Routed cells by class (``make fast-cell-classes``):

======================================  ======  ======
Class                                   Base    Fast
======================================  ======  ======
Cells kept from synthesis               33,730  34,163
Tie cells                               946     942
Clock tree                              1,217   1,147
Load, slew and length repair            2,350   2,423
Fanout repair                           787     846
Buffers of placement and timing repair  1,029   1,338
Spare cells and their ties              714     714
Port buffers                            189     189
Hold buffers                            172     280
Lockup latches                          2       2
Total, fillers left out                 41,136  42,044
======================================  ======  ======

The routed area grew by 6,479 um2 (0.9%, ``make fast-area-classes``).
Synthesis at 7.40 ns added 864 um2, and the rest is repair: 309 more timing
buffers, 108 more hold buffers and 132 more load and fanout buffers, less
70 clock tree cells. By unit the estimator grew most (+3,742 um2 routed),
then the inner detector (+1,408 um2) and ingest (+729 um2). Most hold
buffers sit ahead of SRAM inputs, whose hold is large: 161 of the grade's
204 hold chains end on an SRAM pin, against 125 of the base's 148 (counted
on the final DEFs). Why the grade needs 36 more chains there was not
traced; its leads of 0.25 to 0.33 ns are below the 0.4 ns that the base's
tree was asked for.

Sign-off
--------

``signoff run signoff/ppmrx_fast.toml --record`` gave ``SIGNOFF PASS
ppmrx_fast`` with 30 checks, on ``18884f0``, whose sources, constraints and
layout are the release's (the later commits change the floorplan check's
target, the records and the scripts' reports, and the final DEF is the
same). The lock passed, the frozen check against the base passed (8 items),
the bench ran its twelve listed runs on the RTL and on the synthesized and
the routed netlists (gatesim, 24 items) and its three other runs on the RTL,
and DRC, LVS and antennas were clean. Its figures:

.. code-block:: text

   figures: bench_frame_cycles=17172 synth_cells=35534 die_area_um2=2.2882e+06
   core_area_um2=2.2663e+06 cell_area_um2=7.3437e+05 wire_length_um=2.3205e+06
   power_mw=60.8 period_ns=7.4 setup_slack_ns=0.31008 hold_slack_ns=0.049578
   timed_endpoints=26992 exceptions=10 excepted_endpoints=234 max_delays_ns=7.4
   SIGNOFF PASS ppmrx_fast: 30 passed; not applicable: rebuilt, levels, faults, record

Coverage reads 99.3% of lines and 98.0% of branches, and the mutant check
93.3% of all and 90.0% of control mutants, with the base's four survivors.
Every script of ``make fast-scripts`` passed on the routed grade: floorplan
and scan targets (50.8% placed against the base's 51%, 77 time-tagger pins
within 79.8 um of their port registers, eight chains of 785 and 786 flops),
the database comparison (7 classes equal), the clock report on both
extractions with the lead bounds, clock levels, path classes, read
registers (262 within 50 um), worst paths, scan shift and reset
simulations of the routed netlist, capture masks, the correlation and the
bad-input cases of the lead bounds and the path classes.

``signoff run signoff/ppmrx_fast.toml --release`` on the release commit
``c06e67d`` gave ``SIGNOFF PASS ppmrx_fast`` with 31 checks, the record
check (16 items) included, with the lock passing and the frozen check
against the base.

``make signoff`` from a clean clone of ``c06e67d`` with an empty ``HOME``
and the locked limits beside the clone, as CI lays them out, took 78 minutes.
It rebuilt the four configurations with the final DEFs named above (base
``8c5e89ea...``, metal ``000b9e88...``, drift ``ca1c2f6c...``, grade
``0c44bd1a...``) and gave ``SIGNOFF PASS`` on each, with the lock compared
in every run (3 of 3 items; 2 of 2 in the metal revision's). Every project
script passed, the grade's included, but ``make drift-bench-misses``, whose
two listed two-pass drift runs fail as before, so the command exits with an
error. The generated records it rewrote (``runs/17_correlation.rst``,
``runs/18_correlation.rst``) came out equal to the committed ones. A first
clean build, of ``9284890``, ran the four sign-off runs side by side, ran
out of memory, and lost the metal revision's run to the kernel. ``make
signoff`` now runs them two at a time (``ce8750c``), and that is the only
change of the release commit over ``9284890`` apart from a rewrapped plan
paragraph; ``--release`` had also passed on ``9284890``.


Not checked
-----------

- The path-class report gives SRAM input hold at the fast corner only. At
  the slow corner, where the plan's hold budget binds (R64), it is read
  from sign-off's timing of every corner, which passed.
- The path classes are not read on the global-route database, whose
  routes the report's placement estimates do not follow; the budget table
  gives the placed and routed databases.
- The port registers' clock deviation from the mean arrival (0.3 ns in the
  budget) is not measured register by register. The time-tagger paths keep
  +1.245 ns of setup and +0.130 ns of hold.
- Why the grade has 36 more hold chains at SRAM inputs than the base was
  not traced.
- The lead at which the enable paths would fail (about 1.15 ns, R63) is
  computed from the measured slack, not run.
- ``rate``, ``stalls`` and ``dark`` run at RTL only.
- The drift revision is not rebuilt with the strong tree cells, and its
  tree's cause rests on rebuilds from its placement, not on a routed
  rebuild.
- No RTL change was made, so no mutant was drawn on changed lines.
