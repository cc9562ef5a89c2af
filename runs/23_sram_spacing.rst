Run 23: SRAM pairs set apart, the kit's decks beside the SRAMs, and the bench with OUTER_STEPS = 2
==================================================================================================

Two faults passed every check of commit ``043d2ed``:

- The four streamed layouts broke the kit's rules NW.b (n-well space or notch,
  0.62 um) and M2.b (Metal2 space, 0.21 um) where count1 and posterior, and
  bank1 and bank2, stood top edge to top edge. Sign-off's DRC passed, since it
  takes the kit's SRAMs as black boxes (its note: "black boxes, not checked
  inside"): it checks the design's shapes against the SRAMs' metal, but not
  the SRAMs' n-wells and inner metal against anything beside them.
- Two one-line changes in the code that ``OUTER_STEPS = 2`` builds, a removed
  bank write in ``outer_siso.v`` (``bank_write_data`` of the radix-4 output)
  and a wrong sign bit of state 1's forward metric (``alpha_narrow[8]`` for
  ``alpha_narrow[9]``), passed every test, since no test built
  ``OUTER_STEPS = 2``.

No RTL changed. The floorplan sets the two SRAM pairs 4.2 um apart, a new
script runs the kit's decks beside the SRAMs, a second runs the bench with
``OUTER_STEPS = 2`` and mutants of its code, and all four configurations were
laid again in the changed floorplan and signed off with ``--record``.

What was run and what was not
-----------------------------

- The base of commit ``043d2ed`` rebuilt on this machine (final DEF
  ``8c5e89ea...``, as before) and checked by the new script: it fails with
  the faults below.
- The four configurations laid again from the changed floorplan (commands
  below), each with ``signoff run signoff/NAME.toml --record``, the new script
  on each GDS, and every project script that ``make signoff`` runs, each
  target by itself. ``make signoff`` was not run as one command, and no clean
  build from a fresh clone was made.
- No release run (``--release``). The extra rules run in the new script, not
  in sign-off, whose DRC at a ``--release`` of over 10,000 cells leaves them
  out.
- The ``OUTER_STEPS = 2`` build is simulated at RTL only: it is not
  synthesized, laid out or run at gate level.

Commands, from the project's root:

::

   make gds views
   make drift-gds drift-views metal-synth metal-gds metal-views
   make fast-gds fast-views
   signoff run signoff/ppmrx.toml --record        # and _drift, _metal, _fast
   make macro-drc drift-macro-drc metal-macro-drc fast-macro-drc
   make floorplan-macro-drc test-macro-drc steps-mutants test-steps-mutants
   make clock-report check-constraints check-floorplan test-checks gate-scan gate-reset gate-checks
   make capture-masks CAPTURE_MASKS_DB=build/flow/final.odb
   make read-registers drift-size drift-scripts metal-scripts fast-scripts

The kit's decks beside the SRAMs
--------------------------------

``flow/macro_drc.py`` cuts a strip along each edge of each SRAM out of the
GDS, 6 um into the SRAM and 6 um out of it and 6 um past its corners, joins
the strips and cuts them into abutting rectangles, and runs the kit's
``run_drc.py`` on them flat with the main deck and the extra rules
(``sg13g2_maximal``), without density. Cutting breaks width and enclosure
rules at every cut, and the SRAMs break a few rules of their own, so each
SRAM is checked a second time alone in the same strips, set apart from the
others; a marker counts only at least 1 um inside the strips and where the
SRAM alone has none of the same rule at the same place. On the old base
(126,201 um2 of strips on the new base, 121,136 um2 there, where the pairs
overlap):

::

   macro drc: 8 SRAMs in build/flow/final.gds, windows of 121136 um2 in 28 rectangles
   macro drc: 76946 markers in the windows: 32 the SRAMs' own, 75100 within 1.0 um of a window's cut, 1814 counted
     M2.b: 1810 at (3.565, 662.400); (4.560, 662.400); (5.380, 662.400); (5.875, 662.400) and 1806 more um
     NW.b: 4 at (1318.950, 662.560); (1463.060, 662.560); (1576.670, 662.560); (1720.780, 662.560) um
   macro drc: FAIL. 2 rules broken beside the SRAMs of build/flow/final.gds

Of the M2.b markers, 1,288 lie along the west joint (count1 and posterior,
y = 662.40 um) and 522 along the east joint (bank1 and bank2, y = 662.56
um); the four NW.b markers lie along the east joint. No other rule broke
beside any SRAM. Each SRAM's n-well reaches its top edge, and its Metal2
comes within 0.025 um (the 1P SRAMs) or 0.030 um (the 2P banks) of it, read
from the kit's GDS.

On the new layouts of this run every configuration passes:

::

   macro drc: 75575 markers in the windows: 32 the SRAMs' own, 75543 within 1.0 um of a window's cut, 0 counted
   macro drc: PASS. no rule broken beside the 8 SRAMs of build/flow/final.gds

with 75,612, 75,575 and 75,335 markers, all of them at a cut or the SRAMs'
own, for the drift revision, the metal revision and the speed grade. Each
took 20 to 25 minutes on a loaded machine; the extra rules run flat on one
core and take most of it.

In the test command, ``make floorplan-macro-drc`` builds the SRAMs alone as
the floorplan's DEF places them and checks only between the two pairs less
than 20 um apart (19,536 um2, about 8 minutes loaded), and ``make
test-macro-drc`` sees the script refuse two bad inputs: two banks stacked
with no gap, and the floorplan made with ``macro_gap`` at 0
(``tests/cases/layout/touching_srams.tcl``):

::

   touching_srams: refused,   NW.b: 2 at (144.500, 219.770); (258.110, 219.770) um
   touching_floorplan: refused,   NW.b: 4 at (1318.950, 662.560); (1463.060, 662.560); (1576.670, 662.560); (1720.780, 662.560) um

Before the floorplan changed, two banks stacked 4.2 um apart passed the
same script (13,780 markers, all at a cut).

Floorplan
---------

``macro_gap`` (4.2 um, ten rows) is added between count1 and posterior and
between bank1 and bank2; channels B and C2 give it up, and the pins, channels
A and C1, the outline and the other SRAMs keep their places. The narrow
channel rule closes the gap to cells. In the new placement the scan enable's
first tree level stood 420 um of wire from the ``scan_en`` pin (limit 350),
which the repair leaves alone on a port under case analysis, and the stage
stopped; ``scan_en`` now gets a port buffer, as ``scan_mode`` already did.

The metal revision's connection list names four objects that the base's
layout makes, and three had changed: the scan enable branch beside cluster
13 is ``net44749`` (was ``net44632``), chain 7 now goes on from
``start_dark_register[2]`` to ``start_dark_register[0]`` (was
``core_read_data[9]``), and ``start_seen`` reaches ``sent_valid`` through
``_31247_``'s pin B (was ``remap50596``'s A). The configuration registers'
reset branch ``net47541`` now drives eight loads, the kit's fanout limit, so
the register joins its branch ``net47542`` (seven loads, then eight). The
clock leaf ``clknet_leaf_0__00374_`` is unchanged. The ECO again makes 32
connections and routes 23 nets again.

Results
-------

Sign-off with ``--record``, slow-corner setup and fast-corner hold from the
reports (ns):

===============  ===========  =========================  ======  ======  ======  =========  ======
Configuration    final DEF    sign-off                   setup   hold    cells   edges      power
                 MD5                                                             over adj.  (mW)
===============  ===========  =========================  ======  ======  ======  =========  ======
base             b7295840...  SIGNOFF PASS, 29 passed    +1.087  +0.052  41,447  208        52.0
drift revision   1df79760...  SIGNOFF PASS, 30 passed    +0.952  +0.055  47,445  115        54.0
metal revision   eeb88bf4...  SIGNOFF PASS, 30 passed    +1.087  +0.052  41,447  n/a (ECO)  52.0
speed grade      3491ad7e...  SIGNOFF PASS, 30 passed    +0.302  +0.048  41,755  32         60.9
===============  ===========  =========================  ======  ======  ======  =========  ======

The speed grade's setup is at 7.40 ns. Routing ended with no router
violation in each.

``make clock-report``, base, routed on the flow's parasitics:

::

   clock    corner   sinks     first    latest      mean      skew     SRAM lead  result
   core_clk slow      6236     2.096     2.392     2.152     0.182  0.324- 0.416  pass
   core_clk typ       6236     1.335     1.516     1.371     0.109  0.218- 0.276  pass
   core_clk fast      6236     0.895     1.004     0.919     0.062  0.155- 0.191  pass
   apb_clk  slow        60     0.912     0.974     0.923     0.015             -  pass
   apb_clk  typ         60     0.579     0.622     0.589     0.014             -  pass
   apb_clk  fast        60     0.383     0.416     0.393     0.013             -  pass

The base's ``core_clk`` insertion at slow rose from 1.966 ns (run 21) to
2.392 ns, 0.31 ns under the limit; the tree was built anew on the new
placement, and the cause of the rise was not traced.

The metal revision's routed clock report equals the base's. The drift
revision's and the speed grade's, at the slow corner on the flow's
parasitics (scaled as sign-off scales them) and on sign-off's own extraction:

==============  ===================  ===================  ===================  ===============
Configuration   ``core_clk``         ``core_clk``,        ``apb_clk``          SRAM lead (ns)
                insertion / skew     sign-off's           insertion / skew
                (ns)                 extraction           (ns)
==============  ===================  ===================  ===================  ===============
drift revision  2.114 / 0.209        2.073 / 0.206        0.915 / 0.101        0.138 to 0.306
speed grade     2.295 / 0.193        2.189 / 0.171        0.919 / 0.085        0.225 to 0.389
==============  ===================  ===================  ===================  ===============

The speed grade's leads lie within the 0.20 to 0.45 ns that its clock report
holds them to. The correlation tables of the flow's final timer against
sign-off are ``runs/23_drift_correlation.rst`` and
``runs/23_fast_correlation.rst`` (generated by ``make drift-correlation`` and
``make fast-correlation``; runs 18 and 19 keep their own): the flow reads the
drift revision's worst setup 0.092 ns and the grade's 0.010 ns below
sign-off, and hold within 5 ps in both. The metal revision's connection
table is ``runs/23_metal_connections.rst`` (``make metal-table``); the
spares' nets gain 1,007.1 um of wire. Sign-off's frozen check of the metal
revision counts no cell added, removed, resized or moved and 24 nets
rerouted; the ECO routes 23 nets again, and the 24th was not traced. ``make
changed-masks`` finds only Metal2 to Metal5 and Via1 to Via4 changed.

Every project script that ``make signoff`` runs passed on the four layouts
but ``make drift-bench-misses``, whose runs ``drift_ramp`` and
``drift_rate_offset`` fail in frame 0 as before (read -8 against 6, and 6
against -22 .. -5), as listed under Open items.

The base's floorplan check reads 50.8% utilization (701,614 um2 of cells),
every time-tagger pin within 77.1 um of its port register, and chains of 785
and 786 flip-flops. Every SRAM read register lies within 26.0 um of its pin.
The drift-size placement reads 54.8% over the whole core, and channel B
62.1% and the strip beside alpha 62.3% at the drift revision's size.

OUTER_STEPS = 2
---------------

``tools/steps_mutants.py`` copies ``rtl/`` and ``tb/``, sets the default of
``OUTER_STEPS`` in the copy of ``ppmrx.v`` to 2 and runs the twelve runs of
the sign-off bench on it: all pass against the same cases, the workload at
12,828 cycles a frame. Then 19 mutants of the code that only that value
builds are each run until a run fails:

::

   write_data_removed       caught    workload fails
   alpha_state1_sign        caught    workload fails
   alpha_state3_sign        caught    threshold fails
   first_step_alpha_sign    caught    threshold fails
   read_order               caught    workload fails
   write_order              caught    workload fails
   middle_branch_bit        caught    threshold fails
   second_branch_field      caught    workload fails
   decisions_swapped        caught    workload fails
   beta_low_stale           caught    workload fails
   first_metric_sign        caught    workload fails
   first_metric_sum         caught    workload fails
   second_metric_field      caught    workload fails
   entry_sum                caught    workload fails
   alpha_metric_field       caught    workload fails
   beta_metric_field        caught    threshold fails
   acs_sum_carry            caught    threshold fails
   acs_compare_sign         caught    workload fails
   acs_tie_to_upper         caught    workload fails
   caught: 19 of 19
   steps mutants: PASS

The first two are the faults above. In a first scratch run of all twelve
runs, the removed bank write failed ten of them (``registers`` and ``wrap``
passed) and the wrong sign bit eleven (``registers`` passed). ``make test-steps-mutants`` runs the
copy without a mutant as the one mutant, which survives, so the script
fails. The 19 mutants were written by hand; no random draw was made over
that code.
