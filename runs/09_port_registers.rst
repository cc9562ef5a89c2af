Run 9: drift port registers and the clock report's skew
=========================================================

Port registers
--------------

Run 7 left three of the drift revision's 83 time-tagger port registers 100 to
101 um from their pins. Reading the placed database showed the cause. Global
placement sets every port register at the strip's west edge, level with its
own pin, so the registers overlap when the legalizer takes them. The strip's
rows level with the top pins are cut by the keep-out along count1's pin
edge, and the legalizer left the usable rows just below that keep-out empty
(438 to 457 um) while it stacked the top pins' registers 30 to 60 um lower.
Fifteen buffers that timing-driven placement had added to the strip's group,
each splitting a register's inner loads from its port net, sat in those top
rows too. The base's 77 registers reach 98 um by the same mechanism.

Taking the buffers out of the group alone did not help (106 to 119 um in
trials on the drift placement). The fix places the registers before
legalization: a drift-only step after the base's global placement
(``flow/eco_port_registers.tcl``, commit ``77eed54``) takes the buffers out
of the group and gives each register a free site of its own in the strip,
nearest its pin, from the top pin down. The base's detailed placement then
legalizes the rest and keeps the registers near those sites. The base's
stage scripts, settings and database are unchanged.

==========================================  ==============  ==============
drift revision                              run 7           run 9
==========================================  ==============  ==============
farthest port register from its pin         101 um          85 um
registers over 100 um                       3 of 83         0 of 83
setup, slow (sign-off)                      +1.133 ns       +1.329 ns
hold, fast (sign-off)                       +0.047 ns       +0.045 ns
global route, edges over adjustment         92              199
routed standard cells                       47,045          47,231
standard-cell area (sign-off)               795,500 um2     801,500 um2
static IR drop                              0.064%          0.063%
power, workload, typical                    53.8 mW         54.8 mW
==========================================  ==============  ==============

No edge of global routing was short of tracks, and the design routed without
violations. ``make drift-check-floorplan``::

   pass  utilization 55.5% (cells 767644 um2, core less macros 1382361 um2), target 55%
   pass  83 time-tagger pins each reach a port register within 100 um
   pass  8 chains of 840 839 839 839 839 839 839 839 flops, all 6713 scan flops

Clock report
------------

The clock report took the SRAM clock pins for flip-flops, because the
timer's ``is_macro`` property is 0 on the SRAM instances. Their intended
0.4 ns lead went into the skew, so every skew figure before this run read
0.3 to 0.4 ns high, and the sink count held the twelve SRAM pins twice. The
report now tells the SRAMs apart by their LEF class (commit ``4b83557``).
Insertion and the SRAM lead are unchanged. Measured again, the base of run 6
has 0.139, 0.076 and 0.052 ns of skew at the slow, typical and fast corners
(0.493, 0.313 and 0.213 before). Run 7's layout was replaced and not
measured again. The drift revision of this run (``make drift-clock-report``)::

   corner   sinks     first    latest      mean      skew     SRAM lead  result
   slow      6660     2.194     2.410     2.228     0.101  0.381- 0.442  pass
   typ       6660     1.393     1.534     1.419     0.068  0.251- 0.293  pass
   fast      6660     0.939     1.028     0.955     0.040  0.167- 0.194  pass

The ``late_clock_leaf`` case is still refused, with 2.300 ns of skew.

Sign-off
--------

``signoff run signoff/ppmrx_drift.toml -j 6 --record`` on the drift layout
(final DEF MD5 ``60ab1bef4e4efab9a29f76e3ff09ed02``)::

   PASS  frozen       8 of 8 items passed, 818 s
   PASS  slack        42 of 42 items passed, 386 s
   PASS  lvs          12 of 12 items passed, 1239 s
   PASS  mutants      2 of 2 items passed, 1577 s
   PASS  drc          3 of 3 items passed, 3320 s
   figures: bench_frame_cycles=17172 synth_cells=39936 die_area_um2=2.2882e+06
     core_area_um2=2.2663e+06 cell_area_um2=8.015e+05 wire_length_um=2.5572e+06
     power_mw=54.773 period_ns=8.7 setup_slack_ns=1.3294 hold_slack_ns=0.044873
   SIGNOFF PASS ppmrx_drift: 30 passed; not applicable: rebuilt, levels, faults, record

Every drift script passed on this layout (``make drift-scripts``): the
floorplan check, the comparison with the base (7 classes equal) and its two
bad inputs, the clock report, the scan shift through 8 chains of 839 and 840
flops, the four-state reset simulation and the capture masks (134 flops).
The mutant survivors are the base's four, as in run 7.
