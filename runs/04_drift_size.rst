Run 4: region densities at the drift revision's size
====================================================

The design review's R12 asks whether the drift revision's extra logic fits
the regions of the frozen floorplan. Run 2 spread the growth (8% of the cell
area) over the regions in proportion to where the estimator and branch-metric
cells were placed. Because the base placement put most of the estimator in
channel B and the strip beside alpha, that estimate gave 69.2% and 73.3%
there.

The drift revision places its standard cells again, so ``make drift-size``
now places the base floorplan again with that growth padded into the drift
units. The 1,208 named cells of ``u_estimator`` and ``u_branch_metric`` get
14 sites of padding on each side, 60,250 um2 in all. The chains are
stitched, and the floorplan check reports each region with the padding
counted where its cells are placed. Commit ``426f31a``:

::

   global place: 1208 drift-unit cells padded by 14 sites a side
   worst slack max 0.808
   drift-size placement: 1208 drift-unit cells, 60250 um2 of growth placed with them

   region           area um2   free um2  cells um2     base    drift
   channel A          231296     199933     101026    50.5%    58.9%
   channel B          232849     208799     122833    58.8%    58.9%
   beside alpha        70383      70002      39637    56.6%    56.6%
   middle column      787289     784102     402757    51.4%    56.1%
   channel C1          95904      79803      47962    60.1%    60.1%
   channel C2          96572      80472      38061    47.3%    55.2%
   whole                        1514389     753130    49.7%    53.7%

In this report the base column is the unpadded cells and the drift column
adds the padding. With the padding the placer moves the estimator into the
middle column and channel A, and the inner detector's read registers move
into channel B.

======================  ===============  ==================
region                  run 2 estimate   drift-size placed
======================  ===============  ==================
channel A               55.0%            58.9%
channel B               69.2%            58.9%
beside alpha            73.3%            56.6%
middle column           56.4%            56.1%
channel C1              53.3%            60.1%
channel C2              42.2%            55.2%
======================  ===============  ==================

No region goes over 60.1%, so no unit is fenced, and the outline stays as
it is. The slack at global placement fell from +1.27 to +0.81 ns with the
padded cells, which is an estimate only. The drift logic itself is not
written yet, and the padding stands in for it with the base netlist's
connections. Routing of the drift-size placement was not tried.
