Run 2: first placement on the designed floorplan
================================================

``make place`` at commit ``fdad38c`` took the whole RTL through synthesis,
floorplan, scan swap, power grid, timing-driven global placement, scan
stitching and detailed placement in about 30 s.

The core was sized from the synthesized area by the plan's rule, with 5%
added for placement growth (scan flops, repair buffers and tie cells), and
came to 1,767.36 x 1,357.02 um (die 1,774.08 x 1,364.58 um, ratio 1.300).

Results at detailed placement, slow corner, ideal clocks, scan flops and
clock gates in, from ``build/flow/logs/detailed_place.log`` and
``make check-floorplan``:

::

   worst slack max 1.272
   tns max 0.000
   worst slack min -0.513
   pass  utilization 50.4% (cells 763547 um2, core less macros 1514389 um2), target 51%
   pass  8 chains of 800 800 800 800 799 799 799 799 flops, all 6396 scan flops

The hold misses are all at SRAM inputs, as the plan expects, and are left
to the clock tree stage (early SRAM clocks) and hold repair.

Region densities, for the base and for the drift revision's estimate (8%
more area in the branch metric and the estimator, where they are placed
now):

==============  =====  =====
region          base   drift
==============  =====  =====
channel A       54.9%  55.0%
channel B       55.7%  69.2%
beside alpha    55.7%  73.3%
middle column   53.8%  56.4%
channel C1      53.3%  53.3%
channel C2      42.2%  42.2%
whole           50.4%  54.5%
==============  =====  =====

Channel B and the strip beside alpha would be too dense in the drift
revision, the case that the design review's R12 describes, because the
estimator is placed there. It is not fenced yet. The estimator must move
toward the middle column before the outline is frozen.

At first the time-tagger port registers were placed 1,100 to 1,700 um from
their pins. They are now held in a 60 um strip along the west edge, level
with their pins, and all 77 registered pins are within 100 um (the six
rate-field outputs are tied low and have no register).
