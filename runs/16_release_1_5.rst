Run 16: release 1.5, metal-only ECO of the base (HOLD_CORRECTION)
==================================================================

The base revision of release 1.4 goes to the current constellation, so its
base layers are taken as made. This run adds ``CONTROL[3]``,
``HOLD_CORRECTION``, to the base with metal and via layers only, on the
spare cells that releases 1.3 and 1.4 placed for it. The result is a third
configuration, the metal revision (:doc:`../doc/interface`, Metal revision
registers; :doc:`../doc/plan`, Revisions, Metal revision). The base and the
drift revision are not changed, and their final DEFs keep the MD5 sums of
run 15.

Function and sources
--------------------

While the bit is set, a captured frame start neither sends nor clears the
pending correction. In the RTL this is two gates on ``start_seen`` in
ingest, the register beside ``PASSES_MINUS_ONE`` in the register unit, and
bit 3 in the read data of ``CONTROL``. The change is ``eco/metal.patch``,
which ``make metal-source`` applies to a copy of ``rtl/``, ``tb/`` and
``model/`` in ``build/metal_revision/src``. The base's sources, bench cases
and model are unchanged.

The patched bench adds three runs and the patched model holds a correction
while the bit is set (its own check replays the wrap case with a hold across
frame 4):

==================  ============================================================
Run                 What it checks
==================  ============================================================
``hold``            A correction held over several frame starts and replaced while
                    held; an APB reset alone keeps the bit and the pending
                    correction; a core reset while held returns ``CONTROL`` to 7
                    and ``tt_correction`` to 0; after the release nothing is sent
                    for 200 cycles, the next frame start sends the newest
                    correction once, and the one after sends nothing.
``hold_race``       A write of the bit raced against a captured frame start at -5
                    to +19 core cycles, set and clear in turn, over 52 frames. The
                    old value is required for a start captured two or more cycles
                    before the access, the new one after ``apb_pready``, and either
                    in between, with every correction sent exactly once.
``hold_registers``  Read-back and reset value of bit 3, other bits read 0, each
                    reset alone, and the pass count written together with the bit,
                    including a rewrite during decoding that applies to the next
                    frame taken.
==================  ============================================================

The base run ``registers`` writes all ones and ``0xA5A5_5A5A`` to
``CONTROL``. On the metal revision bit 3 reads back, so the patched copy
expects ``0xF`` and ``0xA`` where the base expects ``0x7`` and ``0x2``. What
it writes is unchanged, and every other base run passes unchanged: nine in
the sign-off bench of ``ppmrx_metal`` (``eco/metal.json``) and ``rate``,
``stalls`` and ``dark`` under its ``[[extra_bench]]``.

Sign-off drew no mutant on the changed lines (its nearest, ``start_seen``
inverted, is caught by ``short``), and the four survivors are the base's.
Fourteen mutants of the changed lines were made by hand in a scratch copy and
run in Verilator against the three new runs, and every one failed at least
one run: reset value 1, reset lost, write from bit 2, no write, read-back 0,
read-back inverted, output inverted, pending clear without the hold, valid
without the hold, value without the hold, the hold inverted in the clear and
in the valid, and the hold tied to 0 and to 1 at the top. That scratch run is
not part of the repository's checks.

Connections
-----------

``eco/metal_connections.tcl`` lists 32 connections, each with its function.
``flow/metal_eco.tcl`` (``make metal-route``) makes them on the base's
``final.odb``, inside an incremental global-routing session, destroys the
wires of every net that a pin joined or left, routes those 23 nets again and
runs the detailed router on them, and stops if any cell's master, place or
orientation differs from the base. The base's final stage, stream and views
then run in ``build/metal_revision/flow``.

.. include:: 16_metal_connections.rst

Nets and pins named in the table: ``_02224_`` is the ``CONTROL`` write
enable and ``_01721_`` the decode of ``CONTROL`` in ``hold_word``;
``_01787_`` is bit 3 of every other register's read data, which fed
``core_read_data[3]`` through ``_30839_``; ``_58367_`` sets the next
``correction_pending`` and ``remap50596`` gives ``start_seen`` and
``correction_pending`` to ``sent_valid`` and ``sent_correction``;
``clknet_leaf_0__00374_`` is a leaf of the register unit's gated clock,
``net47541`` a branch of the core reset and ``net44632`` a branch of
``scan_en``.

The write mux is built from gates because each cluster has one mux2, which
scan needs. Its two terms, ``~(we & d)`` and ``~(~we & q)``, are never low
together, so an XOR of them equals their NAND. The mux2 in cluster 7 keeps
``A1`` on its tie, so it passes ``start_seen`` while the bit is clear and 0
while it is set. Sign-off's equivalence check proves the whole netlist equal
to the patched RTL synthesized again.

Choice of clusters. Each cluster was scored by the sum of Manhattan distances
from its centre to the cells that its gates join. For the register, its
write, scan and read logic (ten pins) cluster 13 scored 561 um, cluster 12
1,599 and cluster 18 2,150. For the frame-start gate (``start_seen``, its two
loads and the hold from cluster 13) cluster 7 scored 1,064 um and cluster 3
1,066, a tie; cluster 7 was taken, beside ``start_seen``.

Clock, reset and scan. Every leaf of the register unit's gated clock has
eight sinks, the kit's fanout limit, except ``clknet_leaf_0__00374_``, which
drives one lockup latch 26 um from cluster 13; the register joins it. Its
reset is the configuration registers' reset branch ``net47541`` (5 loads,
then 6). The nearest chain is chain 7, at 785 flip-flops one of the four
short ones, so the register goes between ``start_dark_register[2]`` and
``core_read_data[9]`` through the spare mux2 on ``scan_en``, and chain 7
shifts 786 flip-flops. ``_02224_`` reaches eight loads, the limit.

There was one attempt. Its first connection list had no error, and the
detailed router ended with no violation after 1.4 s.

Results
-------

Sign-off's frozen check against the base's ``final.def``: 0 cells added,
removed, resized or moved, and 23 nets rerouted, with placement, base
layers, ports, pins, pin order, outline and TopVia1 to TopMetal2 held
(passed). Figures of ``signoff run signoff/ppmrx_metal.toml --record`` set
beside the base's of run 15:

====================================  ==================  ======================
Figure                                Base (run 15)       Metal (run 16)
====================================  ==================  ======================
Setup, slow corner (func)             +1.189 ns           +1.189 ns
Hold, fast corner                     +0.037 ns           +0.037 ns
Routed cells                          41,136              41,136
Registers                             6,284               6,285
Wire length                           2,228,266 um        2,229,117 um
Vias                                  314,767             314,812
Power, workload, typical              52.239 mW           52.239 mW
Static IR drop                        0.050%              0.050%
Clock insertion, slow (own report)    1.966 ns            1.966 ns
Clock skew, slow (own report)         0.142 ns            0.142 ns
Clock sinks (own report)              6,236               6,237
Scan chains                           785 and 786         785 and 786 (chain 7
                                                          now 786)
====================================  ==================  ======================

The worst path of each group, from ``make base-signoff-paths`` and ``make
metal-signoff-paths`` (``flow/worst_paths.tcl`` on sign-off's extracted
parasitics, without its 5% OCV), is the same in the base and the metal
revision in every group of both modes, setup at the slow corner and hold at
the fast, except the shift mode's register-to-register setup, 18.931 ns in
the base and 18.921 ns in the metal revision. The worst paths through the
ECO's nets on sign-off's parasitics:

==========================================  ===========  ==========  ====================================
Net                                         Setup, slow  Hold, fast  Worst setup path
==========================================  ===========  ==========  ====================================
``u_registers.hold_correction_register``    +3.586 ns    +0.250 ns   the register to ``sent_correction``
``metal_start_send``                        +3.586 ns    +0.385 ns   the same
``u_ingest.start_seen``                     +4.079 ns    +0.127 ns   ``start_seen`` to ``sent_correction``
``metal_hold_d`` and the write terms        +4.782 ns    +0.373 ns   ``acknowledge`` to the register
``metal_read_bit3``                         +5.261 ns    +0.400 ns   ``hold_word`` to ``core_read_data[3]``
==========================================  ===========  ==========  ====================================

The hold path on ``start_seen`` (+0.127 ns) is the base's scan link to
``beat_weight[1]``. The new scan link from the register to
``core_read_data[9]`` has +0.250 ns of hold. The flow's own extraction reads
+3.900 ns of setup on the register's path, 0.31 ns more than sign-off's. No
path missed, so no spare buffer or inverter was needed.

Project scripts on the metal revision (``make metal-scripts``):

- ``make metal-compare-databases``: outline, core, tracks, pins, pin order,
  macros and the grid's special wiring equal the base's (7 classes).
- ``make changed-masks``: Metal2 to Metal5 and Via1 to Via4 differ (355,
  213, 67 and 11 polygons on Metal2 to Metal5; 26, 106, 31 and 8 on Via1 to
  Via4), and no other layer; Metal1 does not. ``make
  test-changed-masks`` shows a copy of the base stream with one Metal2 shape
  moved passing and one with an Activ shape moved refused.
- ``make metal-clock-report``: 6,237 sinks, the base's insertion and skew at
  every corner (slow 1.966 and 0.142 ns).
- ``make metal-gate-scan``: all eight chains shift, 6,285 flip-flops, 785 to
  786 a chain. ``make metal-gate-reset``: no control output unknown after
  reset.
- ``make metal-capture-masks``: 108 flip-flops, the base's 107 and the new
  register (``doc/capture_masks_metal.txt``).
- ``make metal-views``: abstract and timing views at each corner, with the
  base's 166 clock-to-output arcs and delays (``make metal-view-delays``).

Sign-off
--------

``signoff run signoff/ppmrx_metal.toml --record`` (signoff 1.6d) ended
``SIGNOFF PASS ppmrx_metal: 30 passed; not applicable: rebuilt, levels,
faults, record`` in both modes at the slow, typical and fast corners, and
wrote the metal revision's 14 figures to ``runs/signoff.csv``. Excerpts:

- bench: 16 of 16 items, the 12 listed runs and the three extra ones, with
  a frame of 17,172 cycles. gatesim: 24 of 24 items, every listed run on
  the resynthesized and on the final netlist.
- coverage: 99.349% of lines and 98.035% of branches (98.8% and 96.7% by the
  design's own bench alone). mutants: 28 of 30 caught (93.3%), 18 of 20
  control (90.0%); the survivors are the base's four (``outer_siso.v:114``,
  ``ppmrx.v:159``, ``estimator.v:189``, ``pass_sequencer.v:95``).
- equiv: 6 of 6 items against the resynthesized RTL, with ``scan_en`` and
  ``scan_mode`` at 0. rtl: 7 of 7 items against the patched RTL, with the
  note ``not a full proof: 64 of 20684 compare points rest on 20000 random
  cycles`` (see Not checked).
- frozen: 10 of 10 items; ``cells_added=0 cells_removed=0 cells_resized=0
  cells_moved=0 nets_rerouted=23``.
- crossings: 7 of 7 items, 446 crossings (440 in the base; the new register
  is loaded from the holding register under the listed qualified scheme).
- slack: setup +1.1888 ns, hold +0.0374 ns; power 52.239 mW; IR drop
  0.050%; DRC 0 violations (density not checked), LVS 12 of 12 items.

``signoff run signoff/ppmrx_metal.toml --release`` on release commit
``fbd06d454293d354d6d8252316f523fb5de4cbd8`` ended ``SIGNOFF PASS ppmrx_metal: 31 passed; not
applicable: rebuilt, levels, faults``, its record check matching all 16
figures of ``runs/signoff.csv``.

Clean make signoff
------------------

``make signoff`` from a clean clone of the release commit, with an empty
``HOME``, ran for 4,617 s. It rebuilt the base, the drift revision and the
metal revision with final DEF MD5 ``8c5e89ea06f2c6cbe5a52df41d8e4526``,
``186172c971e73f74fc9dba11863be10c`` and
``000b9e885902cb2f6a68a90b6f91a4a8``, and the three sign-off runs, side by
side, ended:

- ``SIGNOFF PASS ppmrx: 29 passed; not applicable: lock, frozen, rebuilt,
  levels, faults``
- ``SIGNOFF PASS ppmrx_drift: 30 passed; not applicable: lock, rebuilt,
  levels, faults``
- ``SIGNOFF PASS ppmrx_metal: 30 passed; not applicable: lock, rebuilt,
  levels, faults``

The lock check has nothing to compare in a clone without the locked limits
beside it; it passed in the record and release runs above. ``make
metal-scripts`` ended ``metal scripts: every one passed``, and every other
project script passed but ``make drift-bench-misses`` (``drift_ramp`` and
``drift_rate_offset`` in frame 0, as listed since release 1.2), so the
command ended ``signoff: failed: drift-scripts``. ``.ci/run`` passed in a
clean clone with an empty ``HOME``.

Not checked
-----------

- The floorplan and scan target check (``make check-floorplan``) was not
  run on the metal revision: its cells and places are the base's, and its
  chain count reads scan flip-flops, which the spare register is not. The
  routed scan simulation counts the chains instead.
- No ATPG was run; the new register is in a chain and its capture is
  masked like the other registers loaded from the APB side.
- Sign-off's rtl check rests 64 of 20,684 compare points on its random
  runs, which found no difference (55 of 20,681 in the base, run 15). They
  are the upper bits of the same carry-save sums and products as in release
  1.4: ``beat_early_count`` (5), ``beat_late_count`` (5),
  ``beat_early_weighted`` (13), ``beat_late_weighted`` (13), ``beat_weight``
  (10), ``product_high`` (5, 4 in the base) and the inner detector's
  ``state_metric`` (13, 5 in the base). The logic behind them is the base's;
  why more of them stay undecided than in run 15 was not traced. None is
  in the changed logic, and the equivalence check with the resynthesized
  RTL proves every point.
- The drift revision does not have the bit.
