Run 5: make signoff from a clean checkout
=========================================

Commit ``75420eb`` was cloned into an empty folder and ``make signoff`` was
run there with an empty ``HOME``. It built every stage from the RTL to the
GDS and the hand-off views, ran the whole sign-off and then the project's own
scripts, in 24 minutes on 15 cores. The lock check was not applicable there,
because the clone had no locked copy beside it to compare with. The sign-off
run in the working tree compares it and passes.

::

   PASS  drc          3 of 3 items passed, 1269 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=12828 synth_cells=40844 die_area_um2=2.4209e+06
     core_area_um2=2.3983e+06 cell_area_um2=7.9363e+05 wire_length_um=2.4444e+06
     power_mw=62.097 period_ns=8.7 setup_slack_ns=1.3486 hold_slack_ns=0.072232
   SIGNOFF PASS ppmrx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   scan shift: PASS, 8 chains, 6396 flops, lengths 799 to 800
   reset: PASS, no control output unknown after reset took effect
   capture masks: 107 flops in 10 registers capture from the other tree
   signoff: every part passed

The figures equal those of run 3, because the flow is deterministic at its
fixed thread counts: the clean build rebuilt the same layout. Every bad-input
case of ``make test-checks`` and ``make gate-checks`` was refused with its
own message. The clock report of this commit covered the slow and fast
corners. The typical corner was added in a later commit and measured on the
same layout (run 3).
