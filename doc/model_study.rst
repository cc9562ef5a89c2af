Reference model
===============

``model/ppmrx_model.py`` is the bit-exact reference for the decoder arithmetic
of the design plan. It is written in Python 3 with numpy and uses integers
throughout, except for the Poisson channel that makes test counts. It contains
the transmitter (outer code, interleaver by its recurrence, accumulator and
PPM mapping), the channel, the tables ``LOG``, ``EXP``, ``CORR`` and ``WT``
generated from their formulas, the branch-metric table, the inner detector,
the windowed outer SISO, the four message banks, the estimator and the frame
loop with its seed, dark-frame and correction rules. The class ``Decoder``
keeps the message banks and the seed from frame to frame, as the hardware
does, and ``run_link`` closes the timing loop through a time-tagger model.

Every state metric, candidate metric and extrinsic difference of the inner
detector and of the outer SISO is checked against the 13-bit two's-complement
range, and every message against 6 bits, so a frame that would overflow stops
the model with an error. No frame of the test cases or of the study below
stopped.

The model runs either revision (``Decoder(revision="base"|"drift")``). With
``DRIFT_ENABLE`` clear the drift revision replays every base case exactly,
which the self-check confirms pass by pass. With it set, ``rate_sums``,
``offset_share`` and ``solve_rate`` give the index-weighted sums and the rate
solve, ``build_tables`` the four quarter tables (each checked against the
base table builder), and ``run_drift_link`` closes the loop through a
time-tagger that applies the offset and rate codes, with a true offset that
moves linearly with the symbol index. The link can also drop a frame start
while both count buffers are busy, which ages the buffers as a captured
start does, and can change ``DRIFT_ENABLE`` from frame to frame, as a case's
``NAME_schedule.hex`` lists. The drift cases in ``tests/cases/drift_*`` come
from it: constant drift, drift across the offset's wrap, a zero true rate, a
dark frame, a near-threshold frame, rates of 11, 20 and 31 with drops,
unevenly weighted halves, the enable bit cleared for one frame, and tables
and frames at the extremes of the sums. ``generate_cases.py`` checks each
against its review row (the residual after the loop settles, the seed after
a cleared bit, the 12-bit expansion) and fails if a case no longer shows
what it is for.

Commands
--------

==============================================================  ============================================
command                                                         result
==============================================================  ============================================
``python3 model/ppmrx_model.py check``                          compares the generated tables with those of
                                                                the design plan, and the inner detector with
                                                                an exhaustive path search over 3 symbols
``python3 model/generate_cases.py``                             writes ``tests/cases/`` and fails if a frame
                                                                that must decode without error does not
``python3 model/ppmrx_model.py dump --case NAME --out DIR``     writes the intermediate data of the first
                                                                frame of a case, for unit testbenches
``python3 model/em_study.py``                                   runs the estimator study below
==============================================================  ============================================

The table check was seen to fail on a copy of the plan with one ``CORR`` entry
changed, and the path search on a copy of the model with the wrong next state.

Test cases
----------

Every file in ``tests/cases/`` is written by ``python3 model/generate_cases.py``
from fixed seeds, starts with a ``//`` comment that says so, and holds one
hexadecimal word per line, so a testbench reads it with ``$readmemh``.

=============  =======  ======  ======  ===========================================
case           frames   passes  S       content
=============  =======  ======  ======  ===========================================
``nominal``    4        8       2.2     true offset 0
``offset``     4        8       2.2     true offset 20, corrected from frame 3 on
``dark``       4        8       2.2     frame 0 has no counts at all, so it is taken
                                        as dark and the seed is dropped
``short``      2        2       3.0     quick run with ``PASSES_MINUS_ONE = 1``
``threshold``  2        8       1.9     near the decoding threshold with true
                                        offset -12, so decoded words and estimates
                                        depend on every bit of the arithmetic
``wrap``       64       1       4.0     true offset drifting by 9 a frame until the
                                        correction code wraps past 511
``faint``      2        2       0.6,    a faint frame, then one with a dark rate of
                                3.0     0.35, so solved levels fall between 0.25
                                        and 1
=============  =======  ======  ======  ===========================================

The dark rate is 0.1 photons per half-slot except in the second frame of
``faint``. In ``threshold``, ``wrap`` and ``faint`` no frame has to decode
without error, and the testbench still compares every decoded word with the
model's. The registers keep their reset values. The signal level of 2.2
photons per pulse is the photon-starved operating point of the design review
(1.1 signal photons in each half-slot). Each case has these files:

==========================  ===========  =========================================
file                        words        content
==========================  ===========  =========================================
``NAME_config.hex``         8            see the next table
``NAME_counts.hex``         512 a frame  ``tt_counts`` of every symbol, in order
``NAME_info.hex``           32 a frame   transmitted bits, in the decoded-word layout
``NAME_decoded.hex``        32 a frame   expected ``dec_data`` words
``NAME_estimates.hex``      3 a frame    ``SIGNAL_EST``, ``DARK_EST`` and
                                         ``OFFSET[9:0]`` after the last pass
``NAME_correction.hex``     one each     expected ``tt_correction`` values in the
                                         order in which they leave
``NAME_in_force.hex``       1 a frame    correction in force while the frame was
                                         binned (``c_buf``)
==========================  ===========  =========================================

=====  ===============================================================
word   content of ``NAME_config.hex``
=====  ===============================================================
0      number of frames
1      ``PASSES_MINUS_ONE``
2      correction delay in frames (3)
3      number of corrections that leave while these frames are fed
4      ``START_SIGNAL``
5      ``START_DARK``
6      ``MIN_SIGNAL``
7      mask of the frames that decode without error (bit ``f`` for frame ``f``)
=====  ===============================================================

The counts of a frame depend on the correction in force, which depends on the
frames decoded before it, so the generator runs the same loop as the
testbench. A correction made by frame ``F`` leaves just after the start of
frame ``F+2`` and is in force from frame ``F+3``. This holds when no frame is
dropped, each frame's decoding starts as soon as its buffer is full, and it
ends after the next frame starts and before the one after it. For a frame
period ``T``, a fill time ``f`` from a frame's start to its last symbol and a
decode time ``t``, these conditions are ``t < T`` and ``T < f + t < 2T``. When
frames arrive as bursts of 512 cycles, ``T`` lies between ``t`` and
``t + 512``. The corrections that frames near the end of a case make would
leave only with further frame starts, so word 3 of the configuration says how
many the testbench sees.

``tests/cases/example_frame.txt`` holds one frame from the transmitter: the
32 information words (termination bits included) followed by the pulse slot of
each of the 512 symbols.

Intermediate data
-----------------

``dump`` decodes the first frame of a case from its committed counts, with
the banks cleared and no seed, as after a reset. Files named ``passP_*`` belong
to pass ``P``, counted from 0. Signed fields are in two's complement at their
width.

=============================  =====  ================================================================
file                           words  content
=============================  =====  ================================================================
``seed_table.hex``             16     table of the first pass, entry ``k`` per line
``passP_table_used.hex``       16     table used in the pass
``passP_table_word.hex``       1      the same as ``table_data[127:0]``
``passP_llr.hex``              512    slot LLRs of symbol ``m``, slot ``w`` in ``[8w+7:8w]``
``passP_apriori.hex``          512    a-priori input of symbol ``m``, bit ``i`` in ``[6i+5:6i]``
``passP_alpha.hex``            512    alpha SRAM word ``m``
``passP_beta.hex``             512    ``beta_{m+1}`` in the alpha word layout
``passP_extrinsic.hex``        512    extrinsic write data of symbol ``m``
``passP_posterior.hex``        512    posterior SRAM word ``m``
``passP_bankB_inner.hex``      512    bank ``B`` after the inner backward phase
``passP_bankB_outer.hex``      512    bank ``B`` after the outer phase
``passP_outer_in.hex``         2048   inner-to-outer message of coded bit ``n``
``passP_outer_extrinsic.hex``  2048   outer extrinsic ``e`` of coded bit ``n``, before the 3/4 scaling
``passP_outer_out.hex``        2048   outer-to-inner message of coded bit ``n``
``passP_decoded.hex``          32     decisions of the pass in the decoded-word layout
``passP_estimator.hex``        9      ``Es``, ``Ls``, ``W``, ``Et``, ``Lt``, ``S``, ``D``, ``r``, ``o``
``passP_table_next.hex``       16     table built from the estimate of the pass
``correction.hex``             1      bit 10 set when a correction is made, value in ``[9:0]``
=============================  =====  ================================================================

Bank bits ``[15:12]`` are never written and appear as 0. Bits ``[11:6]`` also
appear as 0 after the inner phase of pass 0, where the hardware still holds
the previous frame's messages or unknown contents, so a testbench masks them
there.

Estimator study
---------------

The study decodes 20 frames with the timing loop closed, for each signal level
``S``, true offset and posterior weighting, at a dark rate of 0.1 photons per
half-slot. Estimates are the values after the last pass of a frame, and their
means are taken over frames 4 to 19, after the first correction is in force.
The tolerances are 10% on ``S``, 5% on ``D``, 1.5 on the mean offset and 4 on
the offset of any single frame. The weighting ``max`` replaces the max-star
normalizer by a plain maximum, so the best slot always gets ``q = 0``. The
weighting ``WT[15] = 0`` gives the least likely slots no weight at all.

Made by ``python3 model/em_study.py --frames 20``:

===  ======  ====================  ======  ======  ===========  ============  ==========  ========  =========
S    offset  weights               mean S  mean D  mean offset  worst offset  error-free  mean BER  within
                                                                error         frames                tolerance
===  ======  ====================  ======  ======  ===========  ============  ==========  ========  =========
1.1  0       max-star              0.986   0.0986  0.75         3             0 of 20     0.444     no
1.1  0       max                   0.688   0.0698  0.69         3             0 of 20     0.435     no
1.1  0       max-star, WT[15] = 0  1.035   0.0979  1.00         4             0 of 20     0.447     yes
1.1  20      max-star              1.010   0.0984  20.38        4             0 of 20     0.439     yes
1.1  20      max                   0.702   0.0698  20.12        3             0 of 20     0.432     no
1.1  20      max-star, WT[15] = 0  1.012   0.0977  20.75        3             0 of 20     0.439     yes
2.2  0       max-star              2.038   0.0984  -0.31        1             20 of 20    0.000     yes
2.2  0       max                   2.038   0.0984  -0.31        1             20 of 20    0.000     yes
2.2  0       max-star, WT[15] = 0  2.101   0.0981  0.00         2             20 of 20    0.000     yes
2.2  20      max-star              2.045   0.0984  19.75        1             20 of 20    0.000     yes
2.2  20      max                   2.045   0.0984  19.75        1             20 of 20    0.000     yes
2.2  20      max-star, WT[15] = 0  2.116   0.0981  20.12        2             20 of 20    0.000     yes
===  ======  ====================  ======  ======  ===========  ============  ==========  ========  =========

``S = 2.2`` is the operating point. The rows at ``S = 1.1`` (1.1 photons per
pulse, half the operating point) show the estimator below the decoding
threshold. There the decoder fails on every frame, with about 44% of the
bits wrong. This is not a fault of the arithmetic: the same command computes
the mutual information of the channel (16-slot PPM, counts saturated at 3) as
1.38 bits per symbol at ``S = 1.1`` and 2.71 at ``S = 2.2``, against a code
rate of 1.996 bits per symbol, so no decoder can recover frames at 1.1.

Even without decoding, the max-star weights keep ``D`` within 2% and the
offset within a mean of 1 at ``S = 1.1``, but ``S`` reads 10.4% low at offset
0, outside its tolerance, and the command exits with an error for that row.
Plain max-log weights read ``D`` 30% low and ``S`` 37% low at the same point.
Once frames decode, the two weightings give the same estimates, because the
posteriors are then nearly certain. At 2.2 the signal estimate is 7% low with
the specified weights. ``WT[15] = 1`` lets the 15 empty slots of every symbol
add weight to ``W``, and giving them no weight raises the estimate by about
3%. The remaining 4% comes from the saturation of counts at 3, which the
estimator's channel model ignores. The signal and dark estimates move in steps
of about 4% because ``lg`` and ``pw`` resolve 1/16 of a binary logarithm.

The per-frame results below the threshold (``S = 1.1``), from the same command:

=====  ========  =====  ======  ======  =====  ========  =====  ======  ======  =====
frame  in force  S      D       offset  BER    in force  S      D       offset  BER
       (0)       (0)    (0)     (0)     (0)    (20)      (20)   (20)    (20)    (20)
=====  ========  =====  ======  ======  =====  ========  =====  ======  ======  =====
0      0         1.062  0.0938  0       0.477  0         0.930  0.0977  22      0.494
1      0         1.062  0.0938  0       0.415  0         0.867  0.0977  23      0.474
2      0         0.867  0.0977  0       0.465  0         0.992  0.0977  23      0.396
3      0         0.922  0.1016  0       0.443  22        0.922  0.1016  22      0.474
4      0         0.930  0.0977  1       0.482  23        0.867  0.0977  21      0.468
5      0         1.062  0.0938  0       0.404  23        1.008  0.0898  16      0.408
6      0         0.984  0.1016  2       0.447  22        1.055  0.0977  19      0.455
7      1         0.922  0.1016  3       0.451  21        0.922  0.1016  23      0.418
8      0         0.922  0.1016  1       0.475  16        0.984  0.1016  24      0.457
9      2         1.000  0.0938  2       0.445  19        1.000  0.0938  19      0.409
10     3         0.930  0.0977  3       0.466  23        0.992  0.0977  22      0.455
11     1         0.992  0.0977  -2      0.432  24        0.984  0.1016  20      0.415
12     2         1.047  0.1016  -1      0.466  19        1.047  0.1016  19      0.400
13     3         0.930  0.0977  -1      0.439  22        1.125  0.0938  22      0.426
14     -2        0.992  0.0977  3       0.432  20        1.047  0.1016  21      0.395
15     -1        0.984  0.1016  0       0.446  19        0.984  0.1016  19      0.478
16     -1        1.062  0.0938  -1      0.435  22        0.992  0.0977  22      0.449
17     3         1.055  0.0977  3       0.442  21        1.055  0.0977  22      0.441
18     0         1.047  0.1016  0       0.399  19        1.047  0.1016  19      0.416
19     -1        0.922  0.1016  -1      0.425  22        1.055  0.0977  18      0.442
=====  ========  =====  ======  ======  =====  ========  =====  ======  ======  =====

The correction follows each frame's noisy offset estimate without filtering,
so at 1.1 the offset in force wanders by up to 4 around the true value. At
2.2 every frame decodes, and from frame 3 on the offset of every frame is
within 1 of the true value. That table is in ``build/model/em_study.txt``.

Rate study
----------

``python3 model/rate_study.py`` measures the rate that the drift revision
reads with no drift present, where the weight of the pulse slots is uneven
over the frame (plan, Error of the rate read). Each run decodes three frames
at a centre offset of 30, or of -30, binned with code 0, two passes a frame,
with ten seeds for each sign. Frame 0 starts from the start values and frames
1 and 2 from the seed of the frame before. The reads are taken with the sign
of ``r0``, so that a mean is the share of ``r0`` left in the rate. The table
below is the output at the commit of release 1.2.

=========================  =====  ====  ===  ======  =====  ====  ===  ======
Shape                      First frame               Seeded frames
-------------------------  ------------------------  ------------------------
\                          Mean   RMS   Max  Over 6  Mean   RMS   Max  Over 6
=========================  =====  ====  ===  ======  =====  ====  ===  ======
Even                       0.0    2.4   4    0/20    -0.3   2.5   6    0/40
Dark rate, halves 8:1      5.1    6.1   13   8/20    -1.6   2.9   7    2/40
Dark rate, halves 1:8      -3.9   5.1   10   5/20    0.8    2.3   8    1/40
Dark rate, quarters        1.6    2.6   6    0/20    0.1    3.0   7    1/40
Dark rate, ramp            4.1    4.6   9    2/20    -1.7   3.3   8    2/40
Signal, halves 0.73:1.27   11.9   12.2  15   19/20   14.4   14.7  21   40/40
Signal, ramp 2:1           -10.0  10.3  15   17/20   -12.0  12.4  17   38/40
=========================  =====  ====  ===  ======  =====  ====  ===  ======

The dark-rate shapes are removed to within 2 in the seeded frames, and their
scatter is close to that of even weight. The first frame, decoded from the
start values with the offset near the slot edge, keeps up to 5 of its share
on average (design review, R33). A signal level that changes within the frame
is not removed, because the squared weight does not follow the level (R34).


The uneven runs and candidate solves
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``python3 model/rate_study.py --runs`` prints the rate that frames 0, 1 and 2
of the four uneven drift runs report, with the runs' own seeds and bounds,
and ``--first-passes`` repeats them with 2, 3, 4, 6 and 8 passes in every
frame. ``--parts 2`` and ``--parts 4`` replace the drift solve by a candidate
that is not the plan's: the slope of the offsets of two or four equal parts
of the frame, each formed as the estimator forms the frame's offset, with the
part's own dark rate and signal, in the plan's ``lg`` and ``pw`` (design
review, R45). The table is the output of these commands in run 12; a read
outside the run's bound is marked ``*``.

=================  =========  ============  ================  ================  =============
Run                Bound      Plan's solve  Two parts         Four parts        Plan's solve,
                                                                                four passes
=================  =========  ============  ================  ================  =============
drift_uneven       -6 .. 6    4, -3, -1     22*, 2, 8*        15*, 1, 1         1, 0, 3
drift_quarters     -6 .. 6    4, 0, -4      18*, 16*, 12*     17*, 12*, 8*      3, 2, 0
drift_ramp         -6 .. 6    -8*, 0, 1     -18*, -16*, -20*  -20*, -17*, -18*  2, 0, -3
drift_rate_offset  -22 .. -5  6*, -10, -11  30*, -6, -10      23*, -9, -8       -7, -10, -6
=================  =========  ============  ================  ================  =============

The part offsets read worse than the plan's solve, in seeded frames too:
where the dark rate is high, the posterior takes dark slots for pulses, and
the slots it takes hold more counts than the dark mean, so that part's signal
reads high and its offset low. With four passes in every frame the plan's
solve reads every frame of the four runs within its bound; with three,
``drift_ramp`` does (-1, 0, 0) and ``drift_rate_offset`` does not (-1, -11,
-12). The runs are specified with two passes, and the first frame is not
given more (design review, R33).

The cases ``drift_ramp_passes8`` and ``drift_rate_offset_passes8`` repeat
those two runs at the decoder's default of eight passes a frame, with the
same seeds, counts and bounds, so frame 0 is again decoded from the start
values. ``python3 model/generate_cases.py`` holds each of their frames to the
run's bound, as it does for the two-pass cases, and fails otherwise. With the
bound narrowed from 6 to 3 on a copy of the generator, both cases failed
(run 13). Their reads, from run 13:

===========================  =========  =======  =======  =======  ==========
Run                          Bound      Frame 0  Frame 1  Frame 2  Bit errors
===========================  =========  =======  =======  =======  ==========
drift_ramp_passes8           -6 .. 6    -4       0        -2       0, 0, 0
drift_rate_offset_passes8    -22 .. -5  -9       -7       -5       186, 0, 0
===========================  =========  =======  =======  =======  ==========

Both meet their bounds in every frame, where the two-pass runs read -8 and 6
in frame 0. Frame 2 of ``drift_rate_offset_passes8`` lies on the end of its
bound.

The shapes of the first table, at eight passes a frame
(``python3 model/rate_study.py --passes 8``, run 13), show that the bound of
6 is met less often at eight passes than at two, in seeded frames as well as
in the first:

=========================  =====  ====  ===  ======  =====  ====  ===  ======
Shape                      First frame               Seeded frames
-------------------------  ------------------------  ------------------------
\                          Mean   RMS   Max  Over 6  Mean   RMS   Max  Over 6
=========================  =====  ====  ===  ======  =====  ====  ===  ======
Even                       0.1    2.7   6    0/20    -0.2   2.6   6    0/40
Dark rate, halves 8:1      3.9    4.7   11   3/20    3.0    4.4   10   4/40
Dark rate, halves 1:8      -3.3   5.0   10   4/20    -3.2   4.5   10   5/40
Dark rate, quarters        2.5    3.7   8    3/20    2.2    4.0   10   6/40
Dark rate, ramp            2.4    3.8   6    0/20    2.9    4.2   8    4/40
Signal, halves 0.73:1.27   16.6   16.9  22   20/20   17.1   17.4  24   40/40
Signal, ramp 2:1           -14.4  14.8  19   20/20   -13.8  14.1  17   39/40
=========================  =====  ====  ===  ======  =====  ====  ===  ======

With the dark rate uneven, the seeded frames keep a share of about 3 at
eight passes, against 2 or less at two, and 4 to 6 of 40 read beyond 6. The
first frame reads beyond 6 in 3 or 4 of 20 seeds for halves and quarters,
against 8, 5 and 0 of 20 at two passes.

``python3 model/rate_study.py --loop-seeds 8`` runs the four timing-loop
runs on their own seed and seven more (9000 + 37k), and gives for each seed
the largest residual once the loop has settled, or ``left`` where a frame
leaves the slot. A ``*`` marks a seed where the run's claim (every settled
residual within 20, their mean within 8) breaks. Output in run 12:

===============  ===========  =====================================
Run              Claim holds  Largest settled residual by seed
===============  ===========  =====================================
drift_constant   7 of 8       11 19 23* 13 16 13 15 13
drift_rate_11    6 of 8       12 11 11 24* 12 15 27* 13
drift_rate_20    6 of 8       18 26* 6 11 16 23* 18 11
drift_rate_31    2 of 8       11 8 left left 18* left left left
===============  ===========  =====================================

The first column of seeds is the testbench's. The loop holds there, and on
most other seeds below a rate of 31, but the scatter of the rate read,
projected three or four frames ahead, makes the claim depend on the seed
(design review, R38 and R46).

``--inter-weight W`` replaces the rate that a seeded frame sends by the rate
between its absolute offset and its seed's, over the frame starts between
them, with ``W/8`` of the frame's own read blended in (a candidate, not the
plan's loop). Over the same eight seeds the claim holds on:

=====================  ==============  =============  =============  =============
Rate sent              drift_constant  drift_rate_11  drift_rate_20  drift_rate_31
=====================  ==============  =============  =============  =============
the plan's             7               6              6              2
between frames, W = 0  8               4              4              3
W = 1                  8               5              6              3
W = 2                  8               8              7              4
W = 4                  8               8              8              1
=====================  ==============  =============  =============  =============

No blend holds the claim at a rate of 31, where frames still leave the slot.


Hold with a rate in force
-------------------------

The drift revision's model ends a hold as the block does from release 1.8
(interface, Held correction in the drift revision). It counts the
captured frame starts held since the bit was last clear, and a start that
finds the bit set once the limit of the code in force has been held sends as
a release would, clears the bit and sets ``HOLD_ENDED``. The limit is one
start for a rate field ``|rho|`` of 1 to 3 and none for 4 to 31 or for a field
of 0 with ``DRIFT_ENABLE`` set. A field of 0 with ``DRIFT_ENABLE`` clear has
no limit. ``Decoder(bound=False)`` gives the block of release 1.7, which holds
every start that the bit is written for.

The drift revision's copy of the study (``make drift-source``, then
``python3 build/drift_revision/src/model/rate_study.py --hold``) holds the
correction in links at drifts of 1 to 9 with frames back to back, two passes
a frame and seeds 500 to 531, with the bit set from the start of frame 8. A
link leaves the slot where the channel meets a residual past 32. The rules
are run on the block without the bound, except in the last column. The held
starts come from three rules: the true drift (``floor(9/|R|)``), the rate
field of the held code by the interface's rule (``floor(9/(|rho| + 6))``,
none at a field of 0), and the same rule with one start more. The rule
before the design review's R57, ``floor(9/|rho|)`` with no limit at a field
of 0 (run as 20 starts), is run for the record, and run again on the block
with the bound over the frames of the field's run. The script first
recomputes the limits from ``|e| + N*|R| + |R - rho|/2 <= 32`` at ``e = 20``,
checks that one start more breaks each of them and that the block's limit
equals the rule at every field, and it fails if a link held by the
interface's rule leaves the slot, or if a link of the bounded block leaves
or differs from the field's run.

=====  ==========  ==============  ==============  ================  ========  ==============
Drift  Rate field  From the drift  From the field  One start more    Old rule  Old rule, with
                                                                               the bound
=====  ==========  ==============  ==============  ================  ========  ==============
1      -3 to 6     9, 0 left       0 or 1, 0 left  1 or 2, 0 left    0 left    0 or 1, 0 left
2      -4 to 7     4, 0 left       0 or 1, 0 left  1 or 2, 0 left    4 left    0 or 1, 0 left
3      -3 to 6     3, 0 left       0 or 1, 0 left  1 or 2, 0 left    11 left   0 or 1, 0 left
4      -2 to 10    2, 0 left       0 or 1, 0 left  1 or 2, 0 left    6 left    0 or 1, 0 left
5      1 to 9      1, 0 left       0 or 1, 0 left  1 or 2, 0 left    4 left    0 or 1, 0 left
6      1 to 9      1, 0 left       0 or 1, 0 left  1 or 2, 0 left    3 left    0 or 1, 0 left
7      3 to 12     1, 0 left       0 or 1, 0 left  1 or 2, 0 left    4 left    0 or 1, 0 left
8      3 to 11     1, 0 left       0 or 1, 0 left  1 or 2, 1 left    1 left    0 or 1, 0 left
9      5 to 12     1, 0 left       0, 0 left       1, 0 left         0 left    0, 0 left
=====  ==========  ==============  ==============  ================  ========  ==============

Of the 287 links that are in the slot when the hold starts, none leaves by
the interface's rule, 1 leaves with one start more and 33 leave by the old
rule. The largest centre residual of a held frame is 24 by the interface's
rule and 29 from the drift. One link (drift 6, seed 517) leaves the slot
before the hold, with no hold, which is the loop's own scatter of R46. With
the bound, the old rule's hold of up to 20 starts is ended at the limit, and
every one of the 287 links gives the field's run residual for residual, so
none leaves. The other columns are those of release 1.7, which the same
command reproduces.

Held beyond the limit
^^^^^^^^^^^^^^^^^^^^^

The same command then writes holds that the firmware cannot keep within the
limit (design review, R58), each without the bound and with it, over the
hold and three more frames. An APB reset of about 9 frame periods while held
at a drift of 5 keeps the bit set, because no write can clear it, so the
hold lasts 1 to 9 captured starts, from frame 8. Two sets meet a limit of 0.
At a drift of 31, reached through the steps of ``drift_rate_31`` without its
drops, the bit is set from frame 11, where the field reads 25 to 30. After a
core reset the field is 0 until the first code with a rate leaves at frame
start 2, and the bit is set from that start with ``DRIFT_ENABLE`` set. A link
counts as in the slot where it is in the slot when the hold starts with no
hold. Seeds 500 to 531, from the same command:

========================  =====  ==========  =======  =======  ===========  ===========
Set                       Drift  Rate field  Starts   Links    Left         Left with
                                             written  in the   without the  the bound
                                                      slot     bound
========================  =====  ==========  =======  =======  ===========  ===========
APB reset while held      5      1 to 9      1        32       0            0
APB reset while held      5      1 to 9      2        32       0            0
APB reset while held      5      1 to 9      3        32       0            0
APB reset while held      5      1 to 9      4        32       4            0
APB reset while held      5      1 to 9      5        32       7            0
APB reset while held      5      1 to 9      6        32       10           0
APB reset while held      5      1 to 9      7        32       25           0
APB reset while held      5      1 to 9      8        32       30           0
APB reset while held      5      1 to 9      9        32       32           0
Limit 0, drift 31         31     25 to 30    1 or 2   14       14           0
Limit 0, field 0          10     0           1        32       0            0
Limit 0, field 0          10     0           2        32       32           0
Limit 0, field 0          20     0           1 or 2   32       32           0
========================  =====  ==========  =======  =======  ===========  ===========

Without the bound, the held frames at a drift of 5 reach a centre residual of
28 at 4 starts and 32 at 6, and every link leaves at 9 starts. A single held
start leaves the slot at a drift of 31, and after a core reset at a drift of
20. With the bound the block holds one start where the field is 1 to 3 and
none elsewhere, so the held frames at a drift of 5 stay within 19 and those
at a drift of 31 within 20. Wherever the written hold passes the limit, the
block ends it, the bit reads 0 and ``HOLD_ENDED`` 1, and the link matches the
firmware's hold of the limit residual for residual. Only 14 of 32 links at a
drift of 31 are in the slot at frame 11, because the loop's own scatter at
that rate takes the rest out before it (design review, R46). The command
takes about 7 minutes on 4 processes (``--jobs 4``). With the bound switched
off in the model, the check failed on every row (run on two seeds).

Hold cases
^^^^^^^^^^

The cases in ``tests/cases/hold`` are written by the drift revision's
generator (``make drift-source``, then ``python3
build/drift_revision/src/model/generate_cases.py --plan doc/plan.rst --out
tests/cases/hold --drift drift_hold drift_hold_longest``), and
``NAME_schedule.hex`` gives the bit as the firmware writes it ahead of each
frame start. Two configuration words follow the drift: the number of frame
starts held, and ``HOLD_ENDED`` after the last frame.

``drift_hold`` writes the bit ahead of frames 5 to 7 at a rate field of -2,
three starts where the limit is one. Without the bound every one was held and
the firmware's clear released the hold at frame start 8. With it, the block
holds start 5 and ends the hold at start 6, which sends frame 5's record
(6, rate 2) moved by ``L = 2``, so code 10 with rate 2. Start 7 then sends
frame 6's record and the later clear changes nothing. The codes on the port
and their frame starts, the codes in force of frames 7 to 12, the counts of
frames 8, 10 and 12 (frames 9 and 11 are binned with the same code as
before), the estimates and rates of frames 7 to 12 and the corrections seen
(11, was 9) change. The decoded words do not change. Only frames 5 and 6 are
binned with the held code, with centre residuals of 10 and 12, and the dark
frame 7 now follows the release, so the case no longer holds across a dark
frame. The residual after the release stays within 11 (mean 6.7) and the rate
read within -1 to 1 against a drift of 2.

``drift_hold_longest`` holds the one start that its field of -1 allows, and
the firmware's clear releases it at start 6 before the limit is reached, so
its expected values do not change.
