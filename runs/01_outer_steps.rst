Run 1: outer SISO steps per cycle
=================================

The first synthesis of the whole RTL (commit ``fdad38c``, ``make synth``)
gave these counts, SRAMs included. The OUTER_STEPS = 1 figures come from the
same script on a copy of the RTL with the top-level parameter changed.

============  ======  ==========  ============================  ===================================
OUTER_STEPS   cells   registers   standard-cell area (um2)      outer phase (cycles, unit bench)
============  ======  ==========  ============================  ===================================
2             40,852  6,396       638,107                       555 (557 in the last pass)
1             35,379  6,284       578,777                       1,098 (1,100 in the last pass)
============  ======  ==========  ============================  ===================================

Neither value comes near the planned 31,000 cells, although the area with
OUTER_STEPS = 2 is within 2% of the planned 650,000 um2. The count is higher
than planned because the kit's small cells (buffers, ties for the reset pins
of flops without a reset, half adders) carry the arithmetic. The largest
departures from the unit estimates are the outer SISO (about 16,100 cells
against 9,000, most of it window buffers and the three radix-4 recursions)
and the estimator (8,369 against 4,000, most of it the sixteen-slot weighted
sum).

OUTER_STEPS = 1 comes nearer to 31,000 cells, but lengthens each pass by
about 543 cycles, so eight passes take about 17,170 cycles. The workload run
of the bench measured 12,828 cycles a frame with OUTER_STEPS = 2
(``FIGURE frame_cycles 12828``), within the specification's 13,500.
OUTER_STEPS stays at 2, because the frame rate is a limit and the cell count
is an estimate. The outline follows the measured area at 51% utilization,
so the larger count costs no floorplan change.
