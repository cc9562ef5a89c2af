Run 17: release 1.6, the drift revision with HOLD_CORRECTION, relaid
====================================================================

The drift revision takes the metal revision's ``CONTROL[3]``,
``HOLD_CORRECTION``, and its standard cells are placed, clocked and routed
again with settings of its own (:doc:`../doc/plan`, Revisions, Layout of
release 1.6). The base and the metal revision are taken as made. Their
final DEFs keep the MD5 sums of runs 15 and 16 (``8c5e89ea...`` and
``000b9e88...``), rebuilt with the changed scripts, whose new settings all
default to the older flow.

Function
--------

``make drift-source`` now copies ``rtl/``, ``tb/`` and ``model/``, applies
``eco/metal.patch`` and then ``eco/drift.patch``, which is made against the
metal revision's sources, so the register, its reset, read-back and the gate
on the pending flag have one source. The drift RTL adds one term: a captured
frame start sends the moved record only while the bit is clear. The record's
age counts every captured frame start, so the release sends the record moved
by ``L*rate`` with ``L`` counting the held starts. The specification is in
:doc:`../doc/interface` (Held correction in the drift revision) and the plan
(Held correction), and the model takes the function.

A review of the specification change against the timing loop found four
serious faults (rows R57 to R62 of :doc:`../doc/design_review`). The longest
hold was keyed on the true drift, which firmware cannot read. It is now keyed
on the rate field, ``N_max = floor(9/(|rho| + 6))``, which allows one held
frame start for a field of 1 to 3 and none otherwise. In a model sweep of
drifts 1 to 9 over 32 seeds (``rate_study.py --hold`` in the patched model),
the old rule put 33 of 288 links out of the slot and the new one none. The
limit is stated as a time, and firmware rules cover an APB reset while held.
The block itself does not bound a hold (R58, open).

The bench gains ``hold``, ``hold_race`` and ``drift_hold`` in the sign-off
list and ``hold_registers`` under ``[[extra_bench]]``. ``drift_hold`` holds
three frame starts with a rate in force, checks the code, ``L`` and rate sent
at the release against the model and the frames after it against the drift
runs' bounds, takes an APB reset across a frame start, and runs the
longest-hold case (drift 5, held for the rule's one start at a residual of
19, every held frame read within the slot). The sign-off list holds twelve
runs at most, so ``workload``, ``core_reset`` and ``apb_reset`` moved to
``[[extra_bench]]``. Sign-off runs them at RTL but not on the netlists. They
passed on the synthesized netlist in a scratch run outside the project's
checks, and on the final netlist they were not run. ``registers`` expects bit
3 to read back, and every other drift run passes unchanged. The two listed
two-pass runs keep their figures (``make drift-bench-misses``). Sign-off drew
no mutant on the changed lines, and its four survivors are the base's; 15
hand mutants of the changed lines, in a scratch copy, were each caught.

Layout
------

The attempts below were judged at global routing (edges over the adjusted
capacity after the first route and after the repair that follows it, and the
slow corner's setup there), each from its own build folder. The settings of
the last row are those of ``eco/drift_settings.tcl``.

==================================================  ============  ============  ============
Attempt                                             First route   After repair  Setup (ns)
==================================================  ============  ============  ============
Release 1.4 (run 15)                                366           718           +0.343
Sign-off parasitics, repair margin 0.3 before       350           706           +0.298
routing
Whole estimator held to channel B, the strip and    15,575        15,344        -3.732
a 210 um slice of the middle column
Front end held to channel A, back end to channel B  placement     \-            \-
                                                    fails (62.8%
                                                    outside the
                                                    regions)
Back end alone held to channel B and the strip      5,250         4,392         -4.264
Branch metric padded by one site                    206           259           +0.488
Padded by two sites                                 263           597           +0.205
One site, soft keep-out of 40 / 80 um beside the    220 / 206     311 / 236     +0.43 / +0.10
west macros
One site, repair margins 0.1 and 0 before routing   191           190           +0.090
The same with SRAM clock branches                   167 to 202    229 to 352    \-
Branches, west margin closed, the repair on         117           116           +0.153
global routes limited to failing paths
==================================================  ============  ============  ============

Placement regions hold the cells of a group and keep every other cell out,
so the channel that the estimator took lost the logic that it holds in every
other run, and the rest of the core went over the placer's density. The
estimator's two parts lie where the data flow pulls them once the branch
metric is spread, without a region (``make drift-unit-places``, final
databases, share of each part's area):

===============  =======================  =======================
Part             Base (run 15)            Drift revision (run 17)
===============  =======================  =======================
Front end        94% channel A            93% channel A
Back end         87% channel B and strip  92% channel B and strip
Branch metric    88% middle column        87% middle column
===============  =======================  =======================

In release 1.4 the table's registers lay 40% in channel A and 15% in the
middle column, and the accumulators 14% in the middle column, which the run
15 record counted as 142 driver trees joining the halves. The repair after
global routing then raised the overflow by half: it resized cells across the
design for area and moved the cells of met paths, and those nets were routed
again. It now changes only the cells of failing paths.

The 116 remaining edges lie at the two ends of the strip of the middle column
beside count1 and the posterior, where the nets between channels A and B
turn (``doc/ppmrx_drift_congestion.png``, drawn from the first route's
report; ``doc/ppmrx_drift_congestion_1_4.png`` for release 1.4, drawn from
its global-route database rebuilt from commit ``012d2a3``). Every edge keeps
free tracks, and detailed routing and the routed ECO end with no violation.

Timing correlation
------------------

``make drift-correlation`` runs ``signoff run --only timing`` into its own
folder and sets its slacks against the flow's final timer on the same layout.
Release 1.4's gap of 0.64 ns on the worst path came from the flow's nominal
extraction: with the cut resistance of the LEF (20 ohms against 2) and the
slow corner's 1.12 on capacitance, the flow read that layout's worst path
+0.197 ns where sign-off read +0.236.

.. include:: 17_correlation.rst

Hold and removal agree within 5 ps, and setup of register paths and
recovery within 0.091 ns, the flow reading lower. The flow's
extractor reads 3.1% more wire capacitance than sign-off's from the same
rules (454.2 against 440.6 pF at the slow corner),
so its cells and clock buffers read 1 to 10% slower on the same path. The
eight output ports of ``tt_correction`` read 0.16 to 0.17 ns lower in the
flow. Their budget counts from the mean clock arrival, and the register whose
arrival gives it differs: sign-off's lies behind the estimator's clock gate
with no common path to the port register, the flow's shares 0.074 ns of
pessimism removal with it, and the flow's launch arrives 0.105 ns later. The
flow therefore stays on the safe side, and no gap favours the flow by more
than 4 ps.

Clock tree
----------

``make drift-clock-report`` on the flow's final parasitics, with the SRAM
branch table (the same script on sign-off's parasitics gives insertion
2.579 ns, skew 0.174 ns and the same levels, with 6 to 10 ps less pessimism
removed):

::

   corner   sinks     first    latest      mean      skew     SRAM lead  result
   slow      6706     2.344     2.689     2.414     0.218  0.070- 0.271  pass
   typ       6706     1.473     1.660     1.515     0.108  0.056- 0.174  pass
   fast      6706     0.977     1.097     1.009     0.068  0.037- 0.109  pass

   SRAM      registers register levels   SRAM levels CRPR (ns) slack (ns)
   count0           64             4-4           1-1    0.2264     1.6080
   count1           64             4-4           1-1    0.2266     1.6009
   alpha            22             2-2           1-1    0.2339     1.4791
   posterior        64             4-4           1-1    0.2140     1.6067
   bank0            12             2-2           1-1    0.2297     1.5124
   bank1            12             2-2           1-1    0.2302     1.5123
   bank2            12             2-2           1-1    0.2301     1.5115
   bank3            12             2-2           1-1    0.2273     1.5115

On release 1.4's layout and sign-off's parasitics the same script gives
insertion 2.168 ns and skew 0.193 ns, the paths meet 5 to 13 levels above the
read registers and 2 to 10 above the clock pin, and 0.043 to 0.142 ns of
pessimism is removed. The slack column is the worst path from the SRAM's
clock pin into its read registers at the slow corner.

Insertion rose by 0.41 ns. The tree is now built on sign-off's wire values,
and the builder made it two levels deeper (20 against 18) with 128 fewer
buffers. The branch buffers add one level for the read registers. The slow
corner keeps 11 ps to the limit of 2.7 ns on the flow's parasitics and
0.121 ns on sign-off's. The SRAM clocks lead their read registers by 0.07 to
0.27 ns where the base leads by 0.4 ns, and timing repair adds the hold that
this leaves at the SRAM inputs: 273 hold buffers, against 165 in release 1.4.

The tie cell without a load
---------------------------

In the base it is ``_58512__42613`` (``sg13g2_tielo``). Synthesis ties the
eight scan-out ports low through eight ``sg13g2_buf_1`` (``_58507_`` to
``_58514_``) on the constant net. The scan stitch gives each port to its
chain's last flip-flop and leaves the buffers with inputs only, and design
repair at detailed placement splits the constant net into tie cells of eight
loads, one of which takes the eight dead buffers. The base and the metal
revision keep these nine cells (65 um2, the "unattributed" row of
``make area-classes``). The drift revision's stitch removes the buffers as
well, and no tie cell of its final database is without a load.

Sign-off
--------

``signoff run signoff/ppmrx_drift.toml --record`` ended ``SIGNOFF PASS``, 30
checks, in both modes at every corner, with the lock passing and the frozen
check against the base (outline, pins, pin order, TopVia1 to TopMetal2):

::

   SIGNOFF PASS ppmrx_drift: 30 passed; not applicable: rebuilt, levels, faults, record

===============================  ====================  ====================
Figure (sign-off)                Release 1.4 (run 15)  Release 1.6 (run 17)
===============================  ====================  ====================
Setup, core_clk, slow            +0.236 ns             +0.892 ns
                                 (llr_slots[9])        (tt_correction[8])
Recovery, slow                   +1.409 ns             +0.660 ns
Setup, path delay, slow          +4.784 ns             +3.940 ns
Setup, apb_clk, slow             +8.530 ns             +8.926 ns
Hold, core_clk, fast             +0.039 ns             +0.049 ns
Hold, apb_clk, fast              +0.131 ns             +0.141 ns
Removal, fast                    +0.242 ns             +0.226 ns
Power, workload, typical         54.33 mW              53.66 mW
IR drop                          0.045%                0.063%
Cells, synthesized               40,740                40,755
Cells, placed                    48,297                47,295
Cell area                        819,345 um2           809,518 um2
Utilization (own script)         56.3%                 56.4%
Wire                             2,692,810 um          2,585,779 um
Clock latency (sign-off), skew   1.943 ns, 0.194 ns    2.332 ns, 0.174 ns
===============================  ====================  ====================

The sign-off setup figure is the worst of setup and recovery, +0.660 ns. The
compare script finds outline, core and rows, tracks, pins, pin order, macros
and the grid's special wiring equal to the base's; every read register lies
within 50 um of its pin, farthest 26.0 um (``make drift-check-read-registers``);
the spare cells are release 1.3's 51 clusters on the same grid, each
cell within 49 um of its place in release 1.4 (median 7.6 um); and the
floorplan check passes (8 chains of 844 and 845 flip-flops). The 72-cycle bound is asserted
in every bench run, as before.

Clean build
-----------

``signoff run signoff/ppmrx_drift.toml --release`` on ``e475e17`` ended
``SIGNOFF PASS``, 31 checks. ``make signoff`` from a clean clone of
``e475e17`` with an empty ``HOME`` rebuilt the three final DEFs with the MD5
sums above and gave ``SIGNOFF PASS`` on all three, but failed
``make drift-capture-masks``: the drift revision's list lacked
``u_registers.hold_correction_register``, which captures on ``core_clk`` from
the APB side's tree as in the metal revision. ``make
drift-capture-masks-update`` added it (commit ``30bf00d``). ``make signoff``
from a clean clone of ``30bf00d`` with an empty ``HOME`` took 43 minutes::

   SIGNOFF PASS ppmrx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ppmrx_drift: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS ppmrx_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   correlation: 24 rows, 8 gaps over 0.10 ns, written to runs/17_correlation.rst
   drift scripts: failed: drift-bench-misses
   metal scripts: every one passed
   signoff: failed: drift-scripts

Every other project script passed; only the listed two-pass drift runs fail,
with the figures of release 1.4.

Not checked
-----------

- ``workload``, ``core_reset``, ``apb_reset`` and ``hold_registers`` were not
  simulated on the final netlist, and on the synthesized one only outside the
  project's checks.
- No run races ``HOLD_CORRECTION`` against a frame start with a rate in
  force, and the block does not bound a hold (R58).
- The insertion delay keeps 11 ps to its limit on the flow's parasitics; why
  the tree on sign-off's wire values is two levels deeper was not traced.
- The estimator's split is the placer's; no check holds it there.
- The drift revision's floorplan regions other than the estimator's were not
  re-planned; channel B is at 63.8% after placement.
