Run 6: one outer step a cycle, re-sized and signed off again
============================================================

The top level now sets ``OUTER_STEPS = 1`` (commit ``5ebc5ff``). Synthesis
gives 35,379 cells and 578,777 um2 of standard cells. The floorplan stage,
with an empty core height, sized the core by the 51% rule to
1,717.92 x 1,319.22 um (die 1,724.64 x 1,326.78 um, 2.288 mm2), and that
height is frozen in ``flow/settings.tcl``. The placed design holds
702,331 um2 of cells, 50.8% of the core less macros. The bench measures
17,172 cycles a frame against the limit of 17,600.

First route
-----------

The flow of commit 9011e12, unchanged but for the outline, routed the
re-sized design with +0.872 ns of setup slack and +0.091 ns of hold, and
its final stage failed the load check on four pins::

   u_ingest.pending_value[9]$_DFFE_PP_/Q    0.30    0.31   -0.01 (VIOLATED)
   u_ingest.pending_value[6]$_DFFE_PP_/Q    0.30    0.31   -0.01 (VIOLATED)
   max_cap9180/X                            0.30    0.32   -0.02 (VIOLATED)
   u_inner.u_posterior.read_data[2]$_DFF_P_/Q    0.30    0.30   -0.00 (VIOLATED)

These nets run between the channels, for example from the posterior read
registers in channel B at y = 872 um to the estimator in channel A at
y = 452 um. About 500 um of routed wire (0.303 pF, so about 0.6 fF/um)
fills a cell's 0.30 pF limit, and the routed ECO repairs on global-route
estimates, which read such nets up to 13% low. The ECO's hold repair also
loaded the nets that its repair of load had just split.

Cells added after synthesis
---------------------------

Counted by instance name in the final DEF (fillers left out). The placement
class holds the buffers and resized cells that timing-driven global
placement keeps; the repair classes are those of the later stages.

=====================================  ==============  ==============  ==============
class                                  run 5           first route     run 6
=====================================  ==============  ==============  ==============
synthesized standard cells             40,836          35,371          35,371
kept from synthesis                    39,234          33,697          33,689
buffers kept from global placement     4,967           4,643           4,617
tie cells (flops without a reset)      1,292           1,292           1,292
clock tree                             1,340           1,274           1,274
hold buffers                           340             373             181
of which ending at SRAM inputs         191             248             136
port buffers                           189             189             189
load, slew and length repair           12              30              597
fanout repair                          341             198             219
antenna diodes                         1               1               0
lockup latches                         2               2               2
routed standard cells                  47,718          41,699          42,060
=====================================  ==============  ==============  ==============

The hold buffers came mostly from margins, not from misses. At global route
hold was already met (+0.004 ns), and repair to the 0.1 ns margin added 150
buffers; the routed ECO then padded 159 ends that met hold narrowly and
added 139 more. The estimates at global route and in the ECO came within
0.013 ns of sign-off's hold figure in run 3, so both now repair only the
ends under a margin of 0.03 ns. Placement keeps the 0.1 ns margin, because
the SRAM inputs miss hold there by up to 0.32 ns on placement estimates (the
planned early SRAM clock covers 0.73 ns of the macros' 0.76 to 0.99 ns).

A run that kept none of global placement's buffers
(``-keep_resize_below_overflow 0``) saved only 270 cells: later repair
inserted 1,156 setup and 604 fanout buffers, the tie cells rose from 1,292
to 2,043, and global route overflowed 478 tracks over the adjusted capacity
against 34. That class is a need, so the setting was put back.

Repair before routing now splits wires longer than 350 um (a third short of
the 500 um that fills a 0.30 pF limit, for the detours round the SRAMs) and
keeps 10% of each load limit in hand, and the routed ECO keeps 20% and
repairs load again after hold. This added about 580 buffers, and the final
load check passed.

Sign-off
--------

``signoff run signoff/ppmrx.toml -j 6 --record`` on the layout of commit
``79dc39d`` (final DEF MD5 ``c0d508c124e51792e3dbdc2625d595d0``) ended::

   PASS  slack        42 of 42 items passed, 210 s
   PASS  lvs          12 of 12 items passed, 925 s
   PASS  mutants      2 of 2 items passed, 1082 s
   PASS  drc          3 of 3 items passed, 2677 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_frame_cycles=17172 synth_cells=35371 die_area_um2=2.2882e+06
     core_area_um2=2.2663e+06 cell_area_um2=7.3048e+05 wire_length_um=2.3288e+06
     power_mw=53.058 period_ns=8.7 setup_slack_ns=0.71689 hold_slack_ns=0.035077
   SIGNOFF PASS ppmrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The layout before the last hold change (ECO margin 0.03 ns, final DEF MD5
``7f662e3f8df2a0571ba68c0378d633a5``) had also passed, with +0.663 ns of
setup and +0.0046 ns of hold. Its worst hold path ran from
``u_ingest.write_data[28]`` to ``u_ingest.u_count0.u_sram/A_DIN[28]`` at the
fast corner, where the ECO had read +0.040 ns: sign-off times that corner
with 0.88 of the extracted capacitance. The ECO now keeps 0.05 ns, which
cost 4 hold buffers and raised sign-off's hold to +0.035 ns.

============================  ==================  ==================
figure                        run 5               run 6
============================  ==================  ==================
``OUTER_STEPS``               2                   1
synthesized cells             40,844              35,379
routed standard cells         47,718              42,064
routed standard-cell area     793,629 um2         730,475 um2
die                           2.421 mm2           2.288 mm2
setup, slow                   +1.349 ns           +0.717 ns
hold, fast                    +0.072 ns           +0.035 ns
frame period (bench)          12,828 cycles       17,172 cycles
clock insertion, slow         2.455 ns            2.370 ns
clock skew, slow              0.509 ns            0.493 ns
static IR drop                0.054%              0.068%
power, workload, typical      62.1 mW             53.1 mW
============================  ==================  ==================

Clock insertion and skew of the routed tree (``make clock-report``), with a
margin over 0.1 ns against both limits at every corner, so no hand-built
trunk was needed::

   corner   sinks     first    latest      mean      skew     SRAM lead  result
   slow      6248     1.764     2.370     2.179     0.493  0.365- 0.415  pass
   typ       6248     1.115     1.500     1.390     0.313  0.241- 0.275  pass
   fast      6248     0.757     1.019     0.943     0.213  0.161- 0.185  pass

The skew column above counted the SRAM clock pins as flip-flops. Measured
again in run 9 with the corrected report, the flip-flops' skew is 0.139,
0.076 and 0.052 ns at the slow, typical and fast corners.

Every project script passed on this layout: the constraint check, the
floorplan and scan targets (50.8%, 8 chains of 785 and 786 flops, 77 port
registers within 100 um), the bad-input cases, the scan shift and reset
simulations of the routed netlist, the capture masks (107 flops) and the
drift-size placement.

The mutant check's four survivors are those of run 3 but one:
``estimator.v:189`` (``seed_mode`` without a reset) replaces
``ingest.v:36``. ``seed_mode`` is read only in the solve steps, which a
``seed_start`` or an ``accumulate_start`` always precedes after reset, and
each of these loads it. This is an argument, not a proof.
