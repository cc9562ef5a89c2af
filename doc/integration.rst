Integration notes
=================

Dado-PPMRX is one hard block, ``ppmrx``, placed once on the terminal ASIC
between the time-tagger and the consumer of the decoded stream. It runs on two
asynchronous clocks, decodes one 512-symbol frame at most every 17,600 cycles
of ``core_clk`` with eight passes, and returns a timing correction to the
time-tagger once per frame. Its ports and registers are specified in :doc:`interface`, and its
floorplan, clocking and budgets in :doc:`plan`.

Revisions
---------

Three revisions are delivered, built from the same floorplan database. They
share the outline (1,724.64 x 1,326.78 um), every pin's shape, layer and
place, the SRAM placement and the power grid, which the comparison of the
routed databases shows (``make compare-databases``,
``make metal-compare-databases``). Either drops into the
same place on the chip without a change to the chip's floorplan, grid or
routing.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Revision
     - Use
   * - Base
     - One timing offset per frame. ``tt_correction[15:10]`` is tied to
       zero. For the current constellation.
   * - Drift
     - Adds frame-linear timing drift: the rate field
       ``tt_correction[15:10]`` and the registers ``DRIFT`` and
       ``MIN_RATE_SIGNAL`` (:doc:`interface`). For high-velocity crosslinks
       once the Doppler-rate requirement is approved. With ``DRIFT`` clear,
       its reset value, it behaves at its ports exactly as the base. From
       release 1.6 it also has the metal revision's ``HOLD_CORRECTION``;
       with ``DRIFT`` and ``CONTROL[3]`` clear it behaves as the base.
   * - Metal
     - The base with ``HOLD_CORRECTION`` in ``CONTROL[3]``, which holds a
       pending correction back until it is cleared (:doc:`interface`). Made
       on the base's spare cells with metal and via layers only, so it
       shares the base's placement and base layers. With the bit clear it
       behaves at its ports exactly as the base.

In the drift revision the block ends a hold with a rate in force, or with
``DRIFT_ENABLE`` set, at the limit that the interface gives and reports it in
``HOLD_ENDED``; a hold with a rate field of 0, a record rate of 0 and
``DRIFT_ENABLE`` clear keeps the metal revision's rule (:doc:`interface`, Hold
bound in the drift revision).

The clocks, resets, frame period, scan modes and power below hold for all
three. The base's and the drift revision's timing views differ, since the
standard cells of each were placed and routed on their own. The metal
revision's views are those of the base with the new wires extracted.

Clocks and resets
-----------------

The chip provides the following.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - Requirement
   * - ``core_clk``
     - 115 MHz (8.70 ns), with the time-tagger and the decoded-stream sink on
       the same clock. In test, the scan clock at 25 MHz.
   * - ``apb_clk``
     - 50 MHz (20 ns), asynchronous to ``core_clk``. Not used in test.
   * - ``core_rst_n``
     - Active low. It may be asserted and released asynchronously, and must
       stay low for at least four ``apb_clk`` periods (80 ns).
   * - ``apb_rst_n``
     - Active low. It may be asserted and released asynchronously, and a
       low pulse of one ``apb_clk`` period is enough.

Both clocks must run while either reset is low, and the two resets need no
order between them. A reset of one domain alone is allowed at any time, and
its effect is given in :doc:`interface` (Resets).

Each of the block's two functional clocks has an insertion delay of at most
2.7 ns and a skew of at most 0.6 ns at every corner, measured over that
clock's flip-flops (and, for ``core_clk``, the SRAM clock pins) by the clock
report on each routed database and carried in the Liberty views. At the slow
corner on the flow's parasitics (run 23):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Configuration
     - ``core_clk`` insertion
     - ``core_clk`` mean
     - ``core_clk`` skew
     - ``apb_clk`` insertion
     - ``apb_clk`` mean
     - ``apb_clk`` skew
   * - Base and metal revision
     - 2.392 ns
     - 2.152 ns
     - 0.182 ns
     - 0.974 ns
     - 0.923 ns
     - 0.015 ns
   * - Drift revision
     - 2.114 ns
     - 1.893 ns
     - 0.209 ns
     - 0.915 ns
     - 0.858 ns
     - 0.101 ns
   * - Speed grade
     - 2.295 ns
     - 2.091 ns
     - 0.193 ns
     - 0.919 ns
     - 0.850 ns
     - 0.085 ns

The mean is the average arrival at the clock's flip-flops. On sign-off's
extraction the drift revision reads 2.073 and 0.206 ns for ``core_clk`` and
0.906 and 0.097 ns for ``apb_clk``, and the speed grade 2.189 and 0.171 ns and
0.912 and 0.086 ns (insertion and skew). The time-tagger port leaves only
2.79 ns inside the block, so the chip's clock tree must balance the block's
mean ``core_clk`` insertion against the time-tagger's registers, and likewise
for the decoded-stream sink. Only the port registers' deviation from the
block's mean arrival is then charged to the block. The APB port is balanced
in the same way against the mean ``apb_clk`` insertion.

Scan
----

The block has full scan in eight chains, ``scan_in[k]`` to ``scan_out[k]``,
balanced to within one flip-flop. The chains are stitched after placement, so
their order is given by the delivered netlist.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pin
     - In test
   * - ``scan_mode``
     - High for the whole test. It selects ``core_clk`` for the APB domain and
       takes each domain's reset straight from its pin.
   * - ``scan_en``
     - High during shift, low for capture. Clock gates pass the clock while
       it is high.
   * - ``core_clk``
     - Scan clock. Shift at 25 MHz (40 ns) at most.
   * - ``core_rst_n``, ``apb_rst_n``
     - Held high (inactive) during shift and capture.
   * - ``apb_clk``
     - Not used.

In test both clock trees are driven from ``core_clk``, the APB tree through
the test clock multiplexer, and a chain passes from one tree to the other only
through a lockup latch. The shift mode is the only test mode timed by the
block's constraints, so capture pulses must also keep to 25 MHz.

Capture between the two trees is not timed, and in test the APB tree is
clocked later than the core tree by the multiplexer's delay. Patterns must
therefore mask, in capture, every flip-flop that takes data from the other
tree:

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Flip-flops
     - RTL names under ``u_registers``
     - Clock
   * - First stage of the request synchronizer
     - ``u_request_sync.u_stage1``
     - ``core_clk``
   * - First stage of the acknowledge synchronizer
     - ``u_acknowledge_sync.u_stage1``
     - ``apb_clk``
   * - APB read-data registers
     - ``read_data[25:0]``, ``read_identifier``
     - ``apb_clk``
   * - Core-side registers loaded from the APB holding registers
     - ``passes_register[2:0]``, ``start_signal_register[15:0]``,
       ``start_dark_register[15:0]``, ``min_signal_register[15:0]``,
       ``core_read_data[25:0]``, ``core_read_identifier``
     - ``core_clk``

These are 107 flip-flops in the base revision. The drift revision widens the
read data to 32 bits and adds the core-side ``drift_register`` and
``min_rate_register``, 134 flip-flops in all, listed in
``doc/capture_masks_drift.txt`` (``make drift-capture-masks``). The metal
revision adds its ``HOLD_CORRECTION`` register, the spare flip-flop
``spare_13_168``, 108 flip-flops in all, listed in
``doc/capture_masks_metal.txt`` (``make metal-capture-masks``). The list is derived from the stitched netlist by
``make capture-masks``, which times every path from one tree to the other
with the two clocks unrelated, ``scan_mode`` high and ``scan_en`` low. Its
result is kept with the netlist names in ``doc/capture_masks.txt``, and the
target fails when the netlist and that file differ. The APB holding
registers (``hold_word``, ``hold_write``, ``hold_data``) and the first stage
of ``u_core_running_sync`` launch toward the other tree but capture nothing
from it. The reset synchronizers (``u_core_reset_sync``,
``u_apb_reset_sync``) need no mask, because they are bypassed in test.

Frame rate
----------

With eight passes a frame is decoded every 17,172 cycles of ``core_clk``
(149.4 us at 115 MHz), measured by the sustained workload of the testbench at
commit ``24d7da9``. The limit is 17,600 cycles (153.1 us). The time-tagger
must deliver frames no faster than this on average. Ingest writes the idle
count buffer while the other is decoded, so a frame that starts while both
buffers are full is dropped whole and counted in ``DROP_COUNT``
(:doc:`interface`). With ``P`` passes the limit is
``17,600 - 2,150 x (8 - P)`` cycles (:doc:`interface`, Frames and count
buffers). The decoded-stream sink must take the 32 words of a frame within the
same period. A sink that holds ``dec_ready`` low stalls the outer SISO and
with it the next pass, so the decoder falls behind and drops input frames.

Correction loop
---------------

The decoder measures the residual timing offset of each frame and returns the
absolute offset to the time-tagger as a 10-bit code, just after a frame start
(:doc:`interface`, Timing correction). Decoding lags ingest by one frame, so
the correction measured on a frame applies from the third frame after it
(:doc:`plan`, Frames and the timing loop). The time-tagger must do the
following:

- Deliver each frame as a frame start and 512 valid symbols, with every
  half-slot count saturated at 3.
- Bin every frame with one correction, the code on ``tt_correction`` when it
  begins to bin the frame. A code announced by ``tt_correction_valid`` is
  therefore applied from the next frame it starts binning, never within a
  frame.
- Begin binning the frame that follows a delivered frame start (cycle ``t``)
  after cycle ``t + 3``. Its delay from the start of binning a frame to the
  delivery of that frame's start must be shorter than a frame less three
  cycles.
- Move its slot grid by ``wrap10(new - old)`` units of 1/64 slot at each new
  code. A step from 511 to -512 moves the grid one unit later and carries a
  whole symbol (1,024 units) into its symbol count, so every frame keeps 512
  whole symbols.
- Take the zero that ``tt_correction`` shows after a core reset like any
  other code, from the next frame it starts binning. The first frame after a
  core reset may be binned with the earlier code while the block records
  zero, so the first correction after a core reset can be off by that code.

The block reads the residual within half a slot (32 codes) of the grid that a
frame was binned with and does not search for the pulses. The terminal brings
them within that range of the grid at code 0 before the first frame after
power-up or a core reset. A core reset returns the code to 0, so the loop
keeps its lock only while the code in force lies within about 32 of 0;
otherwise it can settle one or more whole slots away, decoding every frame
wrongly, and the terminal must acquire the link again.

In the base revision ``tt_correction[15:10]`` is zero. The drift revision
carries the drift rate there, in units of 1/64 slot per frame, and the
time-tagger must apply offset and rate together from its next frame start,
moving symbol ``m`` of the frame by the rate times ``(2m - 511)/1024``
(:doc:`interface`, Timing correction). While the rate is not zero the block
sends a code at every frame start, moved forward by the rate.

Known limits of the drift revision's timing loop, from the model (design
review R33 to R35, R38 and R46; none is fixed in release 1.2):

- With two passes a frame and frames back to back, the settled residual
  spreads by about 12 of the 32 steps to the slot edge. In the model the
  loop runs hold their claims on the testbench's seeds, but a steady rate of
  31 takes frames out of the slot on 5 of 8 other seeds, and rates of 11 and
  20 break the claim on 2 of 8.
- The first frame after a core reset or a dark frame is decoded from the
  start values. At the default of eight passes a frame its rate read is
  held to the same bound as any other frame, 6 with no drift. With the
  offset near the slot edge and a dark rate that changes over the frame it
  reads -4 with no drift (``drift_ramp_passes8``) and -9 for a true rate of
  -16 (``drift_rate_offset_passes8``, bound -22 to -5). With two passes
  a frame the rate of such a frame misses the bound: the same frames read -8
  and +6 (``drift_ramp`` and ``drift_rate_offset``). The bound is a
  statistical one. With the dark rate uneven by halves or quarters, 3 or 4
  of 20 such frames in the model read beyond 6 at eight passes.
- A signal level that changes within the frame, the same in every frame,
  reads as a rate in proportion to the residual offset and can make the loop
  diverge.
- The code keeps pace with the drift through dropped and dark frames only
  to the precision of the rate in force (:doc:`interface`, Timing
  correction).

Power
-----

The block's supply pins are ``VDD`` and ``VSS`` on TopMetal2. The SRAM array
supply is tied to ``VDD`` inside the block. The static IR drop inside the
block, from its pins to the cells, is held to 3% of the supply on each rail,
which is the specification's limit for this level. The chip-level grid's drop
to the block's pins adds to it, so the chip's own share must leave room for
the block's 3%. The block's switching activity for the power analysis comes
from the sustained workload run.

Fill, density and seal ring
---------------------------

The block contains no metal fill, no density check and no seal ring. The
block's own DRC at sign-off was run without the kit deck's density rules. The
chip must do the following over the block's area:

- Fill every layer from Metal1 to TopMetal2, Activ and GatPoly over the block
  as over the rest of the die, with the kit's fill script, and meet the
  density rules of the kit's DRC deck in every window that overlaps the
  block.
- Keep fill out of the SRAM macros, which carry their own fill and
  obstructions. The block's abstract marks them as obstructions on every
  routing layer.
- Leave the block's signal routing on Metal1 to Metal5 and its power straps
  on TopMetal1 and TopMetal2 untouched. Fill must keep the deck's spacing to
  them, and none of it may connect to a net.

No keep-out beyond the macros is needed for the block's function.

Spare cells
-----------

The base and the drift revision carry 51 clusters of spare cells on a 160 um grid for
metal-only changes after tape-out (plan, Floorplan, Spare cells). Each
cluster is named ``spare_<cluster>_<index>`` and holds two
``sg13g2_dfrbpq_1`` flip-flops, a ``sg13g2_mux2_1``, two each of
``sg13g2_nand2_1`` and ``sg13g2_nor2_1``, a ``sg13g2_xor2_1``, a
``sg13g2_a21oi_1``, a ``sg13g2_inv_2`` and a ``sg13g2_buf_2``, with every
input tied low by ``sg13g2_tielo`` cells. The flip-flops have clock, reset
and data tied low, belong to no clock tree and no scan chain, and hold 0. A
change that uses one must connect its clock to the tree and its reset, and
joins a scan chain through a spare ``sg13g2_mux2_1`` on ``scan_en`` where
that can be routed with metal only. The netlist delivered with each revision
contains the spare cells, and those that no change uses have unconnected
outputs. The metal revision uses nine cells of clusters 13 and 7, and its
flip-flop lengthens scan chain 7 from 785 to 786 flip-flops (runs 16 and 23).

Views delivered
---------------

The three revisions are delivered in the same outline and with the same
pins, macro placement and power grid.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - Routed layout with the SRAMs merged
   * - LEF
     - Abstract with pins, obstructions and the TopMetal2 supply pins
   * - Liberty
     - Timing views at the slow, typical and fast corners, each written in
       a session of its own, including the clock insertion
   * - Netlist
     - Verilog, scan-stitched, with the chain order
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes
   * - Reports
     - Sign-off reports and the run records in ``runs/``

The Makefile builds every view from the repository and the installed tools:
``make views`` for the base in ``build/flow/views`` and ``make drift-views``
for the drift revision in ``build/drift_revision/flow/views``, and
``make metal-views`` for the metal revision in
``build/metal_revision/flow/views``, with the GDS,
netlist and SPEF of each beside them.
