Run 19: release 1.8, the drift revision's hold bound (in progress)
==================================================================

The drift revision now ends a hold of ``HOLD_CORRECTION`` itself once it has
held the longest hold that the interface allows, ``N_max = floor(9/(|rho| +
6))`` keyed on the rate field of the code in force, and reports it in
``HOLD_ENDED`` (``STATUS[1]``). The end acts as a release by firmware: that
frame start sends the record moved by ``L`` and clears the pending flag, and
the bit reads 0 from the next cycle (:doc:`../doc/interface`, Hold bound in
the drift revision). The change is part of ``eco/drift.patch``. ``rtl/`` and
``eco/metal.patch`` do not change, and the base, metal and speed-grade final
DEFs keep their MD5 sums (``8c5e89ea...``, ``000b9e88...``, ``0c44bd1a...``),
rebuilt with the changed clock-tree script, whose new setting is off by
default.

This record is written while the release is in progress. The sign-off of
the relaid revision, its project scripts and the clean build are listed at
the end with what was and was not run.

Change
------

The count is one flag in ``ingest``, ``held_start``, that each captured frame
start sets when it is held and clears when it is released. ``hold_end``
clears ``HOLD_CORRECTION`` and sets ``HOLD_ENDED`` in the register unit,
opens that unit's core-side clock gate, and wins over a ``CONTROL`` write in
the same cycle. A write with bit 3 set clears ``HOLD_ENDED``. The limit is 1
for a field of 1 to 3 and 0 for any other field, and 0 for a field of 0 when
``DRIFT_ENABLE`` is set or the record carries a rate. With a field of 0, a
record rate of 0 and ``DRIFT_ENABLE`` clear there is no bound, and ``hold``,
``hold_race`` and ``hold_registers`` pass unchanged. No crossing is added.

Review
------

A review of the change against the timing loop, the resets and the register
map found one high fault in the first version, R67: its count restarted
whenever the bit was 0, so a clear and a set written between each pair of
frame starts held five starts in a row against a limit of 1. The count now
restarts only at a released start. R68 (a record with a rate behind a field
of 0 was unbounded) is fixed in the RTL, R69 corrects the interface text, and
R70 is open: with the bound, ``drift_hold`` ends its hold at the second
start, so no run holds across a dark frame any more.

Model and bench
---------------

The model takes the bound, and the hold cases are drawn again. In
``drift_hold`` the three starts written at a field of -2 are now one held
start, ended by the block at start 6 with frame 5's record moved by
``L = 2`` (``00a``, rate 2), so its codes from frame 7 on, the counts of
frames 8, 10 and 12 and the estimates of frames 7, 8 and 10 to 12 change.
``drift_hold_longest`` keeps its expected values. ``rate_study.py --hold``
(:doc:`../doc/model_study`, Hold with a rate in force) gives, for seeds 500
to 531:

=========================================================  ==============  ==========
Hold                                                       Without bound   With bound
=========================================================  ==============  ==========
APB reset while held at a drift of 5, 4 starts             4 of 32         0
APB reset while held at a drift of 5, 9 starts             32 of 32        0
Limit 0 at a drift of 31, 1 or 2 starts                    14 of 14        0
Limit 0, field 0 after a core reset, drift 20              32 of 32        0
=========================================================  ==============  ==========

The bench's new run ``drift_bound`` replaces ``drift_uneven`` in the
sign-off list, whose frames and checks it runs first. It covers both limits,
``HOLD_ENDED``, a clear and a set between two starts (R67), four sweeps of
25 offsets racing the set and the clear against a captured start with a rate
in force, the end against a ``CONTROL`` write in the same cycle, a core
reset while held and ``DRIFT_ENABLE`` written while held. ``drift_hold`` now
holds through an APB reset of 42,938 core cycles (about nine frame periods)
at a limit of 1: the block ends the hold at the second start with the
model's code, and the frames binned with the held code read residuals of 17
and 23. At RTL every run passes but the two listed two-pass misses
(``drift_ramp``, ``drift_rate_offset``). ``tools/bound_mutants.py`` caught 42
of 43 mutants of the bound's lines; the survivor resets the count at a core
reset, after which the field is 0 and the first start reloads the count.

Layout
------

The trials ran the whole drift flow in their own build folders, judged by
the clock report at the slow corner on the flow's parasitics, the flow's
final slack and the gcell edges over the adjusted capacity after the first
global route and after the repair that follows it.

=============================================  =========  =====  ============  ======  ======  =========
Trial                                          insertion  skew   SRAM lead     setup   hold    edges
                                               (ns)       (ns)   (ns)          (ns)    (ns)    over
=============================================  =========  =====  ============  ======  ======  =========
1. release 1.6 netlist, the grade's tree       2.376      0.137  0.117-0.450   +0.785  +0.050  66 / 60
2. 1, read registers three levels below the    2.506      0.335  0.263-0.397   +0.735  +0.055  99 / 83
   branch once the tree is built
3. 2 with drive-8 lead buffers                 2.369      0.216  0.244-0.294   +0.802  +0.052  102 / 111
4. 2 with drive-16 lead buffers                2.355      0.201  0.222-0.296   +0.563  +0.051  117 / 118
5. 3 on the first bound's netlist              2.723      0.274  0.247-0.293   +0.678  +0.056  174 / 129
6. 3 on the final netlist                      2.264      0.208  0.233-0.304   +0.383  +0.061  488 / 261
7. 6 without drive-4 tree buffers              2.214      0.235  0.246-0.303   +0.730  +0.065  81 / 68
8. 7 without drive-4 inverters                 2.221      0.230  0.223-0.309   +0.768  +0.070  88 / 53
=============================================  =========  =====  ============  ======  ======  =========

- Trial 1, the grade's padding, left bank1's read registers two levels
  below their branch (0.117 ns of lead, under the 0.20 ns bound). The
  padding measured each read branch before the whole tree was built, but
  the builder of the whole tree rebuilds those branches flat under the read
  buffer and a clone of it. ``sram_read_levels_least`` now brings the read
  registers to three levels below the branch buffer after the whole tree.
- Trial 2's drive-4 lead buffers made alpha's read registers the latest
  sinks (0.234 ns for the lead buffer). Drive 8 took insertion back.
- Trials 5 and 6 built the tree 22 levels deep, with drive-4 buffers at
  levels 4, 7 and 10 of the root's path. Trial 7 keeps the builder to
  buffers of drive 8 and up, and is the layout of this release; trial 8
  gave the same tree depth. Trial 5 also stopped at first on the
  ``scan_en`` port, which is now buffered as in the speed grade.

The first sign-off run of trial 7 failed one check, and was stopped:

::

   FAIL  crossings    6 of 7 items passed, 162 s
           fail synchroniser/u_registers.request: u_registers.request to u_registers.u_request_sync.u_stage1:
           stage 1 of 2 (u_registers.u_request_sync.u_stage1) must feed one flip-flop of its own clock and
           nothing else, and feeds scan_lockup_7_0, u_registers.u_request_sync.u_stage2

The scan stitch puts the ``apb_clk`` flops into the order as one group after
the ``core_clk`` flop nearest their centre, behind a lockup latch. On this
placement that flop was the request synchronizer's first stage. The stitch
now passes over first stages when it picks that flop, and the layout was
rebuilt from the scan stitch on. Every other check of that run passed, the
bench on the netlists, gates and mutants among them.

Trial 7 before that fix had the final DEF MD5
``593e269d97e73fe09b51e955b85922f3``. Rebuilt with the fix by ``make
drift-final`` from the committed files, the final DEF has MD5
``d0df0938c28235cd492e18d33404f1e7``, and the base, metal and speed-grade
DEFs keep theirs. The rebuilt layout's clock report on the flow's parasitics
(``make drift-clock-report``):

::

   corner   sinks     first    latest      mean      skew     SRAM lead  result
   slow      6708     1.899     2.272     2.013     0.265  0.138- 0.311  pass
   typ       6708     1.184     1.417     1.272     0.165  0.106- 0.209  pass
   fast      6708     0.797     0.950     0.858     0.108  0.076- 0.140  pass

   SRAM      registers register levels   SRAM levels CRPR (ns) slack (ns) lead (ns)  result
   count0           64             4-4           1-1    0.1699     1.6212     0.288  pass
   alpha            22             3-3           1-1    0.1873     1.6384     0.271  pass
   posterior        64             4-4           1-1    0.1745     1.6313     0.293  pass
   bank0            12             3-3           1-1    0.1816     1.6421     0.246  pass

Against release 1.6 (run 17), from the flow's reports and ``make
cell-classes``:

==================================  ==============  ==============
Figure                              Run 17          Run 19
==================================  ==============  ==============
Insertion, slow, flow parasitics    2.689 ns        2.272 ns
Skew, slow                          0.218 ns        0.265 ns
SRAM leads, slow                    0.07-0.27 ns    0.246-0.293 ns
Flow's final setup, slow            +0.727 ns       +0.635 ns
Flow's final hold, fast             +0.039 ns       +0.057 ns
Edges over, global route            117 / 116       13 / 13
Hold buffers                        273             233
Standard cells                      47,295          47,442
==================================  ==============  ==============

Sign-off
--------

``signoff run signoff/ppmrx_drift.toml --record`` on the rebuilt layout ended
``SIGNOFF PASS ppmrx_drift: 30 passed``, with the lock passing, frozen
against the base, the bench of twelve runs on the synthesized and routed
netlists (gates and mutants) and DRC in 1,468 s. Against run 17
(``runs/signoff.csv``):

=======================================  ==========  ==========
Figure                                   Run 17      Run 19
=======================================  ==========  ==========
Setup, slow (worst of setup, recovery)   +0.660 ns   +0.736 ns
Setup alone, slow                        +0.892 ns   +0.736 ns
Hold, fast                               +0.049 ns   +0.062 ns
Power, drift workload                    53.66 mW    54.04 mW
Cell area                                809,518     811,028 um2
Wire length                              2.586 m     2.634 m
=======================================  ==========  ==========

Setup alone is 0.156 ns worse than in run 17. Its worst path runs from the
posterior SRAM's read register ``u_inner.u_posterior.read_data[17]`` through
31 cells to ``u_estimator.symbol_square[10]``, which sign-off timed at
+1.057 ns in run 17. The cause is not traced: the read register now sits
four levels below its branch buffer, and whether its later launch or the
placement of the estimator's squares takes the 0.32 ns was not read.

The correlation (``runs/19_correlation.rst``) has hold within 5 ps and three
setup rows beyond 0.10 ns, all with the flow on the safe side: the
estimator's squares (-0.101 and -0.102 ns) and ``tt_correction[6]``
(-0.149 ns), the port cause of run 17. The clock report on sign-off's
extraction (``make drift-clock-report-signoff``) gives insertion 2.197 ns,
skew 0.246 ns and SRAM leads of 0.138 to 0.295 ns on the corner's mean, the
per-macro leads within the bounds. The path classes (``make
drift-path-classes``) have no class below zero; the tightest are the
estimator's weighted sums (+0.691 ns) at slow and the SRAM data inputs
(+0.057 ns) at fast. ``make drift-scripts`` passed every script but
``drift-bench-misses``, the two listed two-pass runs. The hand-off views
were written one corner a session (``make view-delays``):

::

   build/drift_revision/flow/views/ppmrx_slow.lib: 186 clock-to-output arcs, first cell_rise entry 1.222 .. 4.052 ns
   build/drift_revision/flow/views/ppmrx_typ.lib: 186 clock-to-output arcs, first cell_rise entry 0.770 .. 2.463 ns
   build/drift_revision/flow/views/ppmrx_fast.lib: 186 clock-to-output arcs, first cell_rise entry 0.514 .. 1.570 ns

Not yet run or checked
----------------------

- ``signoff run signoff/ppmrx_drift.toml --release`` on a release commit, and
  ``make signoff`` from a clean clone.
- The cause of the 0.156 ns of setup lost on the estimator's squares.
- Where the 233 hold buffers sit, SRAM inputs or registers.
- The README's hand-off view lines for the drift revision.
- R70: no run holds across a dark frame.
