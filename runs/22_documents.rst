Run 22: the least START_SIGNAL and the fade read at every pass count, and the APB side after its reset
======================================================================================================

Three rules stated in run 20's document correction were false, or left a
reader to guess, in a legal configuration: the least ``START_SIGNAL``
(studied at two and eight passes only), the ``S`` that a frame without signal
reads (no figure for one pass), and the edge at which the APB side has
settled after ``apb_rst_n`` (three cycles, with no edge counted from the
pin). In each case the RTL does what the requirements allow, so only the
interface and the plan changed. No RTL, model, bench, constraint, flow script
or layout changed; the probes below ran on copies outside the repository, on
the sources of commit ``a9ea26c``.

What was run and what was not
-----------------------------

- Model probes at every pass count from one to eight gave the least
  ``START_SIGNAL``, its rise with ``MIN_SIGNAL``, and the ``S`` read on a frame
  without signal, in the base model and, for the fade read, in the drift
  model with ``DRIFT_ENABLE`` set.
- An RTL probe testbench (a copy of the bench with one more test) gave the
  edge at which the APB side decides a transfer after ``apb_rst_n``, in four
  sweeps on the base's sources.
- Read in the RTL and not simulated: the case where the reset synchronizer
  takes the release one edge late (the RTL simulation has no metastability,
  so every count moves by one edge in that case, as the interface states);
  and the metal and drift revisions' APB side, whose patches leave the settle
  counter, the decision logic and the synchronizers unchanged.
- Not run: any first frame with the pulses more than 10 codes from the grid,
  dark rates outside 0.05 to 0.2, or ``MIN_SIGNAL`` above 1.1 photons. A
  frame at 1.1 photons lies below the decoding threshold and decodes with
  many wrong bits even where it is not taken as dark.

Least START_SIGNAL
------------------

One frame decoded from the start values, with the pulses at an offset drawn
from -10 to 10 codes of the grid, 40 seeds at each of the dark rates 0.05,
0.1 and 0.2 (120 first frames a cell); the frame is taken as dark when its
final ``S`` is below ``MIN_SIGNAL``. With ``MIN_SIGNAL`` at its reset value
(``0x0200``), first frames taken as dark:

==============  ======  =====  =====  =====  =====  =====  =====  =====
START_SIGNAL    Passes  1.1    1.2    1.3    1.4    1.6    2.0    3.5
==============  ======  =====  =====  =====  =====  =====  =====  =====
``0x0120``      1       40     28     6      1      0      0      0
``0x0120``      2 to 8  0      0      0      0      0      0      0
``0x0180``      1       2      0      0      0      0      0      0
``0x0180``      2 to 8  0      0      0      0      0      0      0
``0x01C0``      1 to 8  0      0      0      0      0      0      0
``0x0200``      1 to 8  0      0      0      0      0      0      0
==============  ======  =====  =====  =====  =====  =====  =====  =====

The column heads are the signal level in photons. A longer run at one pass,
200 seeds at each dark rate and signal levels of 1.1 to 1.4 photons (600
first frames a cell), left none of ``0x01C0``'s or ``0x0200``'s frames dark.
``0x0200`` (0.125 photons) is therefore the floor, one step of 64 above the
least value without misses.

``MIN_SIGNAL`` raised to take fades as dark raises the floor. With 40 seeds
at each dark rate as above, first frames taken as dark:

==========  ============  =======  =====  =====  =====  =====
MIN_SIGNAL  START_SIGNAL  Passes   1.6    2.0    2.5    3.5
==========  ============  =======  =====  =====  =====  =====
``0x1000``  ``0x0200``    1        120    120    120    112
``0x1000``  ``0x0200``    2        109    15     0      0
``0x1000``  ``0x0200``    8        0      0      0      0
``0x1000``  ``0x0800``    1        17     0      0      0
``0x1000``  ``0x0800``    2, 8     0      0      0      0
``0x1000``  ``0x1000``    1, 2, 8  0      0      0      0
``0x1199``  ``0x0200``    1        120    120    120    120
``0x1199``  ``0x0200``    2        117    34     0      0
``0x1199``  ``0x0200``    8        0      0      0      0
``0x1199``  ``0x0800``    1        41     0      0      0
``0x1199``  ``0x0800``    2, 8     0      0      0      0
``0x1199``  ``0x1000``    1, 2, 8  0      0      0      0
==========  ============  =======  =====  =====  =====  =====

With ``START_SIGNAL`` equal to ``MIN_SIGNAL``, for ``MIN_SIGNAL`` of
``0x0200``, ``0x0400``, ``0x0800``, ``0x1000`` and ``0x1199`` at every pass
count from one to eight and signal levels of 1.6, 2.0, 2.5 and 3.5 photons,
none of the 19,200 first frames was taken as dark. The interface therefore
asks for ``START_SIGNAL`` of at least ``0x0200`` and at least ``MIN_SIGNAL``.

The probe, run from the repository's top folder with the model on the path
(the other probes differ in the loops and the decoder's settings)::

   def offset_of(seed):
       return int(np.random.default_rng([7, seed]).integers(-10, 11))

   def one(job):
       value, passes, signal, dark, seed = job
       decoder = Decoder(passes=passes, start_signal=value)
       records, _ = run_link([FrameSpec(signal=signal, dark=dark, offset=offset_of(seed))],
                             seed, decoder, delay=2)
       return job, records[0].result.passes[-1].signal < MIN_SIGNAL

Fade read at every pass count
-----------------------------

A frame at 3.5 photons, then a frame of dark counts only, decoded with the
base model at the reset values and a loop delay of 2; ``S`` read on the
second frame, in photons, with the share at or above ``MIN_RATE_SIGNAL``'s
reset value (0.375). 2,000 seeds a point at one and two passes, 400 at three
to eight:

======  =====  ===============  ======  ==================
Passes  Dark   S read           Median  At or above 0.375
======  =====  ===============  ======  ==================
1       0.05   0.545 to 0.760   0.637   all
1       0.1    0.766 to 0.992   0.867   all
1       0.2    1.047 to 1.297   1.172   all
2       0.05   0.336 to 0.527   0.422   339 of first 400
2       0.1    0.523 to 0.750   0.625   all
2       0.2    0.641 to 0.984   0.828   all
3       0.05   0.266 to 0.434   0.367   172 of 400
3       0.1    0.391 to 0.625   0.492   all
3       0.2    0.547 to 0.844   0.703   all
4       0.05   0.215 to 0.434   0.324   37 of 400
4       0.1    0.312 to 0.562   0.445   384 of 400
4       0.2    0.484 to 0.781   0.609   all
5       0.05   0.191 to 0.434   0.281   6 of 400
5       0.1    0.266 to 0.523   0.391   273 of 400
5       0.2    0.422 to 0.703   0.609   all
6       0.05   0.160 to 0.414   0.258   5 of 400
6       0.1    0.250 to 0.492   0.359   159 of 400
6       0.2    0.344 to 0.703   0.547   397 of 400
7       0.05   0.148 to 0.414   0.230   3 of 400
7       0.1    0.227 to 0.492   0.320   108 of 400
7       0.2    0.344 to 0.656   0.547   396 of 400
8       0.05   0.133 to 0.383   0.215   1 of 400
8       0.1    0.211 to 0.484   0.312   75 of 400
8       0.2    0.312 to 0.641   0.516   381 of 400
======  =====  ===============  ======  ==================

The shares at one and two passes come from a first run of 400 seeds, whose
spans lie within the 2,000-seed spans above; with two passes and a dark rate
of 0.05, 339 of those 400 reads lay at or above 0.375. A longer run at a dark rate of 0.05 and 2,000 seeds read 0.148
to 0.434 at six passes, 0.129 to 0.453 at seven and 0.113 to 0.430 at eight,
where 2 of the 2,000 reads fell below ``MIN_SIGNAL``'s reset value of 0.125,
so a fade at the reset value is taken as dark seldom, not never. The drift
model with ``DRIFT_ENABLE`` set, 200 seeds at one, two, three and eight
passes, read within the same spans (one pass 0.572 to 1.281, two 0.336 to
0.969, three 0.266 to 0.828, eight 0.125 to 0.656).

The interface rounds these to about 0.5 to 1.3 photons with one pass, 0.3 to
1.0 with two and 0.1 to 0.85 with three to eight, and advises ``MIN_SIGNAL``
of about 1.1 photons at a dark rate of 0.1 with one pass, above the largest
read there (0.992), and 1.0 with two to eight (largest read 0.750).

Edge at which the APB side has settled
--------------------------------------

A copy of the bench gained a test with four sweeps, each access starting 1 ns
after an ``apb_clk`` edge, and a monitor that prints the APB side's state
0.5 ns after each rising edge, counted from the rising edge of the pin:

1. The core long out of reset, a pulse on ``apb_rst_n``, and a write to
   ``START_SIGNAL`` whose setup phase begins with edge 1 to 8 after the pin.
2. Both resets low, ``apb_rst_n`` rising, ``core_rst_n`` rising between edges
   1 and 2 after it, and the same write at edges 1 to 8 (the case in which
   counting three cycles from the pin gives a different outcome).
3. The APB side settled, a pulse on ``core_rst_n``, and the write at edges 1
   to 6 after its pin.
4. Both resets low, ``apb_rst_n`` rising, ``core_rst_n`` rising between edges
   ``j`` and ``j + 1`` after it for ``j`` = 0 to 5, and the write at edge 1.

Every write was read back after the APB side had settled. The bench's own
checks passed.

============  ==========================  ==============  ================  ======
Sweep         Setup phase begins with     Decided at      Wait states       Result
============  ==========================  ==============  ================  ======
1             edges 1 to 5                edge 6          8, 7, 6, 5, 4     taken
1             edges 6, 7, 8               edges 7, 8, 9   4 each            taken
2             edges 1 to 5                edge 6          6, 6, 5, 4, 3     taken
2             edges 6, 7, 8               edges 7, 8, 9   4, 3, 3           taken
3             edges 1, 2 after core pin   at once         0                 failed
3             edges 3 to 6 after it       edges 4 to 7    4, 4, 4, 3        taken
4, j 0 to 2   edge 1                      edge 6          7 each            taken
4, j 3 to 5   edge 1                      edge 6          4 each            failed
============  ==========================  ==============  ================  ======

Sweep 2 at edge 3 is the case that a reader counting three cycles from the
pin would take to fail: the write completes without ``apb_pslverr`` after 5
wait states and takes effect. The monitor around it::

   PROBE sweep 2, k 3: apb_rst_n rises, core_rst_n rises between edges 1 and 2 after it
   PROBE   edge 2 after the pin: apb_reset_n 1 settle_count 0 core_available 0 psel 0 request 0 ready 0 pslverr 0
   PROBE   edge 3 after the pin: apb_reset_n 1 settle_count 1 core_available 0 psel 0 request 0 ready 0 pslverr 0
   PROBE   edge 4 after the pin: apb_reset_n 1 settle_count 2 core_available 1 psel 1 request 0 ready 0 pslverr 0
   PROBE   edge 5 after the pin: apb_reset_n 1 settle_count 3 core_available 1 psel 1 request 0 ready 0 pslverr 0
   PROBE   edge 6 after the pin: apb_reset_n 1 settle_count 3 core_available 1 psel 1 request 1 ready 0 pslverr 0
   PROBE   edge 9 after the pin: apb_reset_n 1 settle_count 3 core_available 1 psel 1 request 0 ready 1 pslverr 0
   PROBE   setup phase with edge 3 (edge 2 after core_rst_n): apb_pready high in the cycle that begins with edge 9 after the pin, 5 wait states, pslverr 0
   PROBE   START_SIGNAL reads 00000303 (written 00000303): took effect

The APB logic leaves reset with the second edge, the settle counter reaches
3 with the fifth, and a transfer begun earlier is decided at the sixth, as
one whose setup phase begins with the fifth. Sweep 4 shows that decision
following the row for ``core_rst_n``: with ``core_rst_n`` rising before edge
3, edge 5 is its third edge or later and the write is taken; with it rising
after edge 3, edge 5 is its second or earlier and the write fails. Sweep 3
holds the row for ``core_rst_n`` as stated (in the RTL simulation the write
at the third edge is taken; the interface allows it to fail where the flag's
first flip-flop takes the release one edge late).
