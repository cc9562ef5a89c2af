Run 11: release 1.2, the drift solve's offset share from the squared weight
===========================================================================

Release 1.1 shipped the drift revision with design review R23 open: with no
drift, ``r0 = 30`` and the pulse slots weighted 0.79 and 1.21 in the two
halves, run ``drift_uneven`` read a rate of 17 and then 12 against a bound of
6. The RTL equalled the model, so the fault was the specification's. The
offset's share ``T`` used the centroid of all slots' weight, which a symbol's
normalization keeps near even, so ``T`` moved the rate by 2 at most. This run
corrects the solve in the drift revision only and rebuilds its layout on the
frozen base. The base's files and final DEF are unchanged.

Cause and fix
-------------

The early-late difference carries the offset in proportion to the signal
photons of a slot, so the share in ``Dx`` follows the centroid of the pulse
slots' weight. Three estimates of that centroid were tried in the model on
the ``drift_uneven`` frames (floating point, not kept). The weighted photon
count, the first candidate, counts the dark photons
with the signal; in ``drift_uneven`` the dark rate is what changes, so that
centroid lies at -59 where the pulse slots centre at +54, and the first pass
reads 28 (review R32). A dark-corrected form of it removed a changing signal
level as well, but needs a sum of 16 shifted counts per symbol and four more
accumulators, about 30,000 um2, where the drift revision had one point of
utilization left. The plan now takes the centroid of the squared weight
``WT2[q] = round(255*2**(-q))``, the weight times the posterior's
probability that the slot holds the pulse (plan, Drift model and Drift
solve). ``W2`` and ``X2 = 511*W2 - 2*PW2`` replace ``W`` and ``Xw`` in the
share, ``lg(W2)`` comes from the log operand of step 1, which the base leaves
unused, and the table is still written in step 37, cycle ``t0 + 42``.

The RTL change adds the squared weights of a symbol ahead of the posterior
register, ``W2`` beside ``W`` and 45 flip-flops in all. Synthesis gives
40,748 cells and 647,879 um2 of standard cells (release 1.1: 39,944 and
638,814), 11.9% over the base against the plan's 8% (10.4% in release 1.1).

Model, review and bench
-----------------------

The model (``model/ppmrx_model.py``) follows the new solve bit for bit, and
every drift case was generated again. Three new cases were written after the
solve was chosen, with seeds not used while choosing it: ``drift_quarters``
(dark rate rising by quarters, ``r0 = -30``), ``drift_ramp`` (dark rate
rising as a ramp, ``r0 = 30``) and ``drift_rate_offset`` (``r0 = 30`` with a
true rate of -16 and the dark rate uneven by halves, the drifted offset
running from 38 to 22, past the slot edge). All have two passes a frame and
three frames binned with code 0, as ``drift_uneven`` has. Their shapes were
among those studied while the solve was chosen. The bench holds every
frame's rate to the plan's bound: within 6 with no drift, and from -22 to -5
for ``drift_rate_offset``. A first quarters pattern and a first form of the
rate case (positive rate, dark rate even) did not fail on the release 1.1
solve in the model, so the patterns above were chosen to make that solve
fail, before the new solve was run on them.

=====================  ==========================  ==========================
Run                    Release 1.1 solve,          Release 1.2 solve,
                       frames 0, 1 and 2           frames 0, 1 and 2
=====================  ==========================  ==========================
``drift_uneven``       12, -2, 1                   4, -3, -1
``drift_quarters``     8, 1, -2                    4, 0, -4
``drift_ramp``         -14, -3, -1                 -8, 0, 1
``drift_rate_offset``  7, -9, -10                  6, -10, -11
=====================  ==========================  ==========================

The release 1.1 figures come from that release's model on the new cases. Its
RTL, run with the new bench on the new cases, failed each run in frame 0 with
the same rate. The release 1.2 RTL equals
the model bit for bit in every drift run (``drift_workload``,
``drift_rate``, ``drift_wrap``, ``drift_dark``, ``drift_faint``,
``drift_reset``, ``drift_uneven``, ``drift_toggle``, ``drift_extremes``)
and in the base runs on the drift revision. ``drift_ramp`` and
``drift_rate_offset`` fail only their bound, in frame 0, exactly as the
model does. ``drift_uneven`` now runs the halves and the quarters cases and
joins the sign-off bench, in place of the base run ``wrap``, which moves to
the extra bench. ``drift_ramp`` and ``drift_rate_offset`` are the listed
misses of ``make drift-bench-misses``.

Frame 0 of these cases is decoded from the start values with the offset near
the slot edge. Its first passes take many dark slots for pulses (248 and 304
bit errors), so the squared weight no longer centres where the pulse slots do
(review R33). The plan's bound of 6 applies to frames seeded by a decoded
frame, and the model study (``python3 model/rate_study.py``, in
``doc/model_study``) gives its basis: with the dark rate uneven by halves,
quarters or a ramp, the share left in seeded frames is within 2 and the
standard deviation at most 3.3, with 1 or 2 of 40 frames beyond 6. The
first frames keep 1.6 to 5.1 of their share on average, and a signal level
that changes within the frame keeps 12 to 15 (R34). Without ``T`` the first
frames keep 3.5 to 7.8 and the signal level 17 to 18.

A reviewer given only the requirements and the changed sections worked cases
through the new solve and its schedule. The ten findings are rows R35 to R44
of the design review. Three are high. The share of a changing signal level
grows with the offset and is projected three frames ahead, so with the same
split in every frame the timing loop diverges (R35, seen in the model with
``--loop``). The squared weight can place a share where ``Dx`` holds none
(R36, answered by the study with and without ``T``). The bound was not yet
given in the text reviewed (R37, now given). Of the rest, the loop's
projection of the rate's scatter (R38) leaves the residual of frames back to
back wandering to 24 in the model, even with eight passes, and stays open
with R44. The step table was found free of conflicts, every operand written
before it is read, and the table written at ``t0 + 42``.

Layout of the drift revision
----------------------------

The ECO stages rebuilt the drift revision's standard cells on the base's
routed database, with the same scripts and settings as run 9
(``make drift-gds drift-views``, 6 minutes). Against run 9:

==============================  ====================  ====================
Figure                          Run 9                 Run 11
==============================  ====================  ====================
Cells, synthesized              39,944                40,748
Cell area, placed               768,017 um2, 55.6%    777,472 um2, 56.2%
Cells, routed                   47,231                48,853
Region densities                58.0 to 64.3%         57.9 to 66.3%
Global route, edges over        199, none short       125, none short
adjusted capacity
Setup, slow (sign-off)          +1.329 ns             +1.055 ns
Hold, fast (sign-off)           +0.045 ns             +0.049 ns
Clock insertion, skew (slow)    2.41 ns, 0.101 ns     2.19 ns, 0.165 ns
Static IR drop                  0.063%                0.057%
Power, workload, typical        54.8 mW               55.3 mW
Final DEF, MD5                  ``60ab1bef...``       ``2d62c7aa...``
==============================  ====================  ====================

The drift logic is 11.9% of the synthesized area against the plan's 8%.
Utilization is within the drift target of 55% +-1.5 points, every
time-tagger pin reaches its port register within 100 um, and the eight scan
chains hold 844 or 845 flip-flops (``make drift-check-floorplan``). The
comparison of the two routed databases finds all seven classes equal. The
base's final DEF is unchanged (MD5 ``c0d508c1...``).

Sign-off
--------

``signoff run signoff/ppmrx_drift.toml -j 8 --record`` (54 minutes, beside
the clean build below)::

   PASS  slack        42 of 42 items passed, 383 s
   PASS  corners      12 of 12 items passed, 383 s
   PASS  bench        16 of 16 items passed, 433 s
   PASS  gatesim      24 of 24 items passed, 762 s
   PASS  mutants      2 of 2 items passed, 1274 s
   PASS  lvs          12 of 12 items passed, 1432 s
   PASS  drc          3 of 3 items passed, 3212 s
   figures: bench_frame_cycles=17172 synth_cells=40740 cell_area_um2=8.1811e+05
     power_mw=55.314 setup_slack_ns=1.055 hold_slack_ns=0.048824
   SIGNOFF PASS ppmrx_drift: 30 passed; not applicable: rebuilt, levels, faults, record

With the design's own bench alone, coverage is 99.0% of lines and 97.7% of
branches, and 28 of 30 mutants (18 of 20 in control logic) are caught. The
survivors are listed with the release run below.

Release run
-----------

``signoff run signoff/ppmrx_drift.toml -j 8 --release`` on the same layout,
after the figures above were recorded (23 minutes)::

   PASS  bench        16 of 16 items passed, 154 s
   PASS  coverage     3 of 3 items passed, 368 s
   PASS  gatesim      24 of 24 items passed, 707 s
   PASS  mutants      2 of 2 items passed, 1090 s
   PASS  drc          3 of 3 items passed, 1367 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ppmrx_drift: 31 passed; not applicable: rebuilt, levels, faults

With the design's own bench alone, which binds at a release, coverage is
99.0% of lines and 97.7% of branches, and 28 of 30 mutants (18 of 20 in
control logic) are caught. The survivors are the four of release 1.1:
``outer_siso.v:114``, ``ppmrx.v:169``, ``estimator.v:284`` (line 244 in
release 1.1, the same reset of ``seed_mode``) and ``pass_sequencer.v:95``.
The release bars ran without the kit's extra DRC rules, which the run above
ran and passed. The base's release verdict of run 8 stands, since neither
its files nor its layout changed.

Clean make signoff
------------------

Commit ``d97434c`` (the record of the figures above included) was cloned
into an empty folder, and ``make signoff`` was run there with an empty
``HOME`` and no other environment than the kit and flow paths. It took 65
minutes on 15 cores. Both final DEFs equal those of this run (MD5
``c0d508c124e51792e3dbdc2625d595d0`` for the base and
``2d62c7aa0aa596de569fd2f78894b903`` for the drift revision)::

   SIGNOFF PASS ppmrx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ppmrx_drift: 30 passed; not applicable: lock, rebuilt, levels, faults
   slow      6705     1.923     2.192     1.984     0.165  0.372- 0.421  pass
   pass  83 time-tagger pins each reach a port register within 100 um
   compare: 7 classes, every one equal
   BENCH FAIL 43574 ns drift_ramp: frame 0 reads a rate of -8, outside -6 .. 6
   BENCH FAIL 43574 ns drift_rate_offset: frame 0 reads a rate of 6, outside -22 .. -5
   drift scripts: failed: drift-bench-misses
   signoff: failed: drift-scripts

Every other project script passed on both revisions: the clock reports at
every corner, the constraint and floorplan checks, every bad-input case, the
scan shift (8 chains of 844 and 845 flip-flops in the drift revision), reset
and capture-mask checks of both routed netlists, the drift-size placement
and the comparison of the two databases. ``make signoff`` therefore exits
with the two misses that ``signoff/pending`` lists (``drift:edge_first_frame``,
design review R33), and the release's aim of a clean exit is not met.

An earlier clean run of commit ``a341288``, started before the figures were
recorded, gave the same DEFs and script results, and its drift sign-off
failed only its record check, because the committed record still held run
9's figures.

CI
--

``.ci/run`` in a clean clone of ``d97434c`` with an empty ``HOME`` passed in
8 minutes 37 seconds.

Worst paths for the hand-off
----------------------------

``make worst-paths`` and ``make drift-worst-paths`` (``flow/worst_paths.tcl``)
time each routed database in four sessions, one for each mode and corner, on
the flow's extraction and ``constraints/func.sdc`` or ``shift.sdc``. They
give, for each path group, the worst setup path at the slow corner and the
worst hold path at the fast corner, with the number of cells on the data
path. They run without sign-off's 5% derate and its own RC extraction, so
their setup slacks are larger than sign-off's: the base's worst SRAM path
reads +0.918 ns here and +0.717 ns in sign-off, the drift revision's worst
path +1.157 ns here and +1.055 ns in sign-off. The script was seen to stop on
a missing SPEF, on a SPEF with one net's parasitics removed and on a group
left with no path. Those cases are not part of ``make test-checks``.

.. list-table:: Worst paths of the base revision
   :header-rows: 1
   :widths: 18 7 8 6 61

   * - Group
     - Check
     - Slack (ns)
     - Cells
     - Start point to end point
   * - Time-tagger in
     - setup
     - 1.877
     - 1
     - ``tt_counts[62]`` to ``u_ingest.port_counts[62]``
   * -
     - hold
     - 0.317
     - 1
     - ``tt_counts[35]`` to ``u_ingest.port_counts[35]``
   * - tt_correction out
     - setup
     - 1.060
     - 1
     - ``u_ingest.sent_correction[8]`` to ``tt_correction[8]``
   * -
     - hold
     - 0.130
     - 1
     - ``u_ingest.sent_correction[0]`` to ``tt_correction[0]``
   * - Decoded stream in
     - setup
     - 3.545
     - 3
     - ``dec_ready`` to ``u_outer.dec_valid_register``
   * -
     - hold
     - 0.358
     - 2
     - ``dec_ready`` to ``u_outer.accepted``
   * - Decoded stream out
     - setup
     - 3.678
     - 2
     - ``u_outer.dec_data_register[1]`` to ``dec_data[1]``
   * -
     - hold
     - 0.094
     - 1
     - ``u_outer.dec_data_register[13]`` to ``dec_data[13]``
   * - APB in
     - setup
     - 9.159
     - 10
     - ``apb_paddr[10]`` to ``u_registers.hold_data[10]``
   * -
     - hold
     - 0.415
     - 3
     - ``apb_pwdata[13]`` to ``u_registers.hold_data[13]``
   * - APB out
     - setup
     - 10.932
     - 1
     - ``u_registers.read_data[7]`` to ``apb_prdata[7]``
   * -
     - hold
     - 0.193
     - 1
     - ``u_registers.read_data[24]`` to ``apb_prdata[24]``
   * - SRAM out to register
     - setup
     - 0.918
     - 3
     - ``u_inner.u_posterior.u_sram/A_DOUT[25]`` to ``u_inner.u_posterior.read_data[25]``
   * -
     - hold
     - 1.989
     - 0
     - ``u_messages.u_bank2.u_sram/A_DOUT[2]`` to ``u_messages.u_bank2.read_data[2]``
   * - Register to SRAM in
     - setup
     - 1.952
     - 22
     - ``u_sequencer.outer_running`` to ``u_messages.u_bank3.u_sram/B_DIN[8]``
   * -
     - hold
     - 0.055
     - 1
     - ``u_inner.posterior_word[28]`` to ``u_inner.u_posterior.u_sram/A_DIN[28]``
   * - Register to register
     - setup
     - 1.146
     - 37
     - ``u_inner.state_metric[1][0]`` to ``u_inner.state_metric[1][7]``
   * -
     - hold
     - 0.094
     - 0
     - ``u_ingest.u_count1.read_data[47]`` to ``u_estimator.counts[28]``
   * - Scan shift
     - recovery
     - 16.662
     - 28
     - ``core_rst_n`` to ``u_outer.dec_data_register[11]``
   * -
     - hold
     - 0.055
     - 1
     - ``u_inner.posterior_word[28]`` to ``u_inner.u_posterior.u_sram/A_DIN[28]``

.. list-table:: Worst paths of the drift revision
   :header-rows: 1
   :widths: 18 7 8 6 61

   * - Group
     - Check
     - Slack (ns)
     - Cells
     - Start point to end point
   * - Time-tagger in
     - setup
     - 1.953
     - 1
     - ``tt_counts[6]`` to ``u_ingest.port_counts[6]``
   * -
     - hold
     - 0.323
     - 1
     - ``tt_counts[53]`` to ``u_ingest.port_counts[53]``
   * - tt_correction out
     - setup
     - 1.717
     - 1
     - ``u_ingest.sent_correction[7]`` to ``tt_correction[7]``
   * -
     - hold
     - 0.159
     - 1
     - ``u_ingest.sent_correction[9]`` to ``tt_correction[9]``
   * - Decoded stream in
     - setup
     - 3.615
     - 3
     - ``dec_ready`` to ``u_outer.dec_valid_register``
   * -
     - hold
     - 0.381
     - 2
     - ``dec_ready`` to ``u_outer.accepted``
   * - Decoded stream out
     - setup
     - 3.604
     - 1
     - ``u_outer.dec_data_register[3]`` to ``dec_data[3]``
   * -
     - hold
     - 0.172
     - 1
     - ``u_outer.dec_data_register[19]`` to ``dec_data[19]``
   * - APB in
     - setup
     - 9.067
     - 13
     - ``apb_paddr[2]`` to ``u_registers.hold_word[3]``
   * -
     - hold
     - 0.413
     - 3
     - ``apb_pwdata[14]`` to ``u_registers.hold_data[14]``
   * - APB out
     - setup
     - 10.925
     - 1
     - ``u_registers.read_data[29]`` to ``apb_prdata[29]``
   * -
     - hold
     - 0.193
     - 1
     - ``u_registers.read_data[18]`` to ``apb_prdata[18]``
   * - SRAM out to register
     - setup
     - 1.176
     - 2
     - ``u_messages.u_bank3.u_sram/A_DOUT[6]`` to ``u_messages.u_bank3.read_data[6]``
   * -
     - hold
     - 2.000
     - 0
     - ``u_messages.u_bank1.u_sram/A_DOUT[0]`` to ``u_messages.u_bank1.read_data[0]``
   * - Register to SRAM in
     - setup
     - 2.076
     - 19
     - ``u_sequencer.outer_running`` to ``u_messages.u_bank0.u_sram/A_MEN``
   * -
     - hold
     - 0.056
     - 1
     - ``u_inner.extrinsic[0][1]`` to ``u_messages.u_bank0.u_sram/B_DIN[1]``
   * - Register to register
     - setup
     - 1.157
     - 39
     - ``u_inner.state_metric[1][1]`` to ``u_inner.state_metric[1][10]``
   * -
     - hold
     - 0.084
     - 0
     - ``u_branch_metric.parameters[21]`` to ``count_quarter[0]``
   * - Scan shift
     - recovery
     - 17.268
     - 30
     - ``core_rst_n`` to ``u_ingest.sent_rate[0]``
   * -
     - hold
     - 0.056
     - 1
     - ``u_inner.extrinsic[0][1]`` to ``u_messages.u_bank0.u_sram/B_DIN[1]``

In both revisions the worst setup paths are the posterior or bank SRAM read
into its register and the inner detector's state-metric recursion. In the
base the posterior's read data leaves the SRAM 6.79 ns after the clock at
the slow corner (sign-off's report), and then crosses count1 to a register
in channel A, 0.46 ns of wire with 0.89 ns of slew. The recursion is one
add-compare-select step of the inner detector a cycle, 37 to 39 cells. The
hold paths are least at the SRAM data inputs and at the scan input of the
first flip-flop after a read register (0.05 to 0.09 ns here).

A next speed grade has to change three things. With the SRAM's 6.79 ns, the
0.26 ns clock uncertainty and the capture register's 0.54 ns setup, less the
SRAMs' 0.4 ns clock lead, an SRAM read fits a period of about 7.2 ns only
with its register beside the macro, so the read registers must be placed at
the SRAM's output edge, or the read must take two cycles. The state-metric
recursion uses about 7.5 ns of the 8.70 ns period before sign-off's derate,
so above about 125 MHz it
needs a shorter compare-select tree or two interleaved trellis steps, which
changes the inner detector's schedule. The hold margins of 0.035 to 0.05 ns
at the fast corner would then have to be closed again.

SRAM read registers
-------------------

The plan places each SRAM's read registers in the channel that its output
edge faces: the count registers in channel A, the posterior and alpha
registers in channel B, the bank registers in channels C1 and C2 (plan,
Floorplan). The farthest register that captures an SRAM's read data, and
the region it lies in:

=============  ============  ==========  ====================  ====================
SRAM           Output edge   Planned     Base                  Drift revision
=============  ============  ==========  ====================  ====================
count0         north         channel A   223 um, channel A     130 um, channel A
count1         south         channel A   132 um, channel A     103 um, channel A
posterior      north         channel B   514 um, channel A     44 um, channel B
alpha          south         channel B   524 um, channel B     219 um, channel B
bank0          north         C1          634 um, middle        200 um, C1
bank1          south         C1          423 um, middle        212 um, middle
bank2          north         C2          508 um, C1            492 um, middle
bank3          south         C2          317 um, C2            625 um, middle
=============  ============  ==========  ====================  ====================

Distances run from the SRAM's read data pin to the register's capture pin.
The placer puts a read register where its timing is best, and no step holds
it beside the macro. In the base the posterior's registers spread from
y = 416 to 885 um (read from its final DEF), and their read is its worst
path. The base's layout is
not changed in this release, and neither revision meets the plan's intent
for every SRAM. The item is listed under Open items in the README.

Antenna probe of run 10
-----------------------

Run 10's antenna probe ran KLayout on a scratch copy of the kit's antenna
deck with a stricter diode rule. No project work may copy a kit file, not
even as scratch, so that probe should not have been made in that way, and
its clean result carries no weight. No antenna probe was made in this run.
A later probe would write its own rules.
