Dado-PPMRX design plan
======================

Dado-PPMRX decodes serially concatenated PPM frames from a photon-counting
receiver of an optical crosslink terminal. A frame is 512 symbols of 16-slot
PPM. The decoder iterates a fixed number of passes over each frame (eight by
default). Every pass runs an inner detector over the accumulated-PPM trellis,
an outer soft-in soft-out (SISO) decoder of the convolutional code, and an
expectation-maximization (EM) update of the channel model, which rebuilds the
branch-metric table for the next pass. The block is one flat level, ``ppmrx``,
in IHP SG13G2 with the kit's standard cells and eight SRAMs, clocked at
115 MHz.

This document is the specification. The reference model
(``model/ppmrx_model.py``) implements the arithmetic below exactly, and the RTL
matches it bit for bit. Ports and registers are specified in
:doc:`interface`.

Transmitted code
----------------

The transmitter encodes 1,022 information bits ``u[0..1021]`` per frame and
appends two zero termination bits ``u[1022] = u[1023] = 0``.

Outer code
   Four-state feed-forward convolutional code, rate 1/2, generators 5 and 7
   (octal), start state 0. The state before step ``k`` is
   ``s = 2*u[k-1] + u[k-2]`` (with ``u[-1] = u[-2] = 0``). Step ``k`` emits
   ``c0 = u[k] ^ u[k-2]`` (generator 5) and ``c1 = u[k] ^ u[k-1] ^ u[k-2]``
   (generator 7). The coded sequence is ``x[2k] = c0``, ``x[2k+1] = c1``,
   2,048 bits.

Interleaver
   Coded bit ``n`` goes to inner position ``p = pi(n) = (31*n + 64*n*n) mod
   2048`` (a quadratic permutation polynomial). The inner sequence is
   ``v[pi(n)] = x[n]``. For any ``j``, the four bits ``n = 4j .. 4j+3`` have
   ``pi(n) mod 4`` all different, because ``64*n*n`` is a multiple of 4 and 31
   is odd. The hardware computes ``pi`` by recurrences:
   ``pi(n+1) = pi(n) + g(n)`` and ``g(n+1) = g(n) + 128``, with ``pi(0) = 0``
   and ``g(0) = 95``, all modulo 2048.

Accumulator
   ``a[p] = a[p-1] ^ v[p]`` for ``p = 0 .. 2047``, with ``a[-1] = 0``. The
   accumulator is not terminated.

PPM mapping
   Symbol ``m`` carries positions ``4m .. 4m+3``. Its pulse is in slot
   ``w = 8*a[4m] + 4*a[4m+1] + 2*a[4m+2] + a[4m+3]``, so the first bit of a
   symbol is the most significant.

``tests/cases/example_frame.txt`` holds one frame encoded by the model's
transmitter (information bits and the slot of every symbol), for comparison
with the terminal's transmitter.

Channel and counts
------------------

Each slot is split into an early and a late half. The time-tagger counts
photons in each half and saturates each count at 3. The model assumes Poisson
counts: dark counts with mean ``D`` in every half-slot, and in the signal slot
a pulse of mean ``S`` photons, of which a share ``1/2 - r/64`` falls in the
early half and ``1/2 + r/64`` in the late half, where ``r`` is the residual
timing offset in units of 1/64 slot (``-32 <= r <= 32``). A positive ``r``
means the pulse arrives late.

Number formats
--------------

Log-likelihood values (table entries, messages and state metrics) are signed
integers in units of a quarter of a binary logarithm (0.25 log2 units), with a
positive value favouring bit 1 or the signal slot. ``S`` and ``D`` are
unsigned 16-bit numbers with 12 fraction bits (Q12). Offsets and corrections
are 10-bit two's-complement codes in units of 1/64 slot, taken modulo 1,024
(one symbol). ``wrap10(x) = ((x + 512) mod 1024) - 512``, and
``sat(x, lo, hi)`` clamps ``x`` to ``[lo, hi]``.

Branch-metric table
-------------------

The table has 16 signed 8-bit entries ``T[k]``, indexed by ``k = 4*l + e`` for
an early count ``e`` and a late count ``l``. It is built from ``(S, D, r)``:

::

   Se = (S * (32 - r)) >> 6            Q12
   Sl = (S * (32 + r)) >> 6            Q12
   A  = lg(Se + D) - lg(D)             1/16 log2 units
   B  = lg(Sl + D) - lg(D)
   C  = (S * 369 + 131072) >> 18       quarter units, S*log2(e)*4 rounded
   T[4*l + e] = sat(((e*A + l*B + 2) >> 2) - C, -127, 127)

``D`` is at least 1 wherever it is used (a zero is replaced by 1).

``lg(x)`` is a base-2 logarithm in 1/16 units of an integer ``x >= 1``. With
``n`` the position of the leading one and ``f`` the four bits below it (zero
filled), ``lg(x) = 16*n + LOG[f]``, where ``LOG[f] = round(16*log2(1 + f/16))``:

=====  =  =  =  =  =  =  =  =  =  ==  ==  ==  ==  ==  ==  ==
f      0  1  2  3  4  5  6  7  8  9   10  11  12  13  14  15
LOG    0  1  3  4  5  6  7  8  9  10  11  12  13  14  15  15
=====  =  =  =  =  =  =  =  =  =  ==  ==  ==  ==  ==  ==  ==

``pw(y, k)`` is ``2**(y/16 + k)`` for a signed ``y`` in 1/16 units, as an
integer: with ``n = y >> 4`` (floor) and ``f = y & 15``,
``pw(y, k) = floor(EXP[f] * 2**(n + k - 4))``, where
``EXP[f] = round(16 * 2**(f/16))``:

=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
f      0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
EXP    16  17  17  18  19  20  21  22  23  24  25  26  27  28  29  31
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

Rounding is half away from zero for these tables, which the model generates.

Branch metric
-------------

For symbol ``m`` and slot ``w``, the slot log-likelihood is
``L[w] = T[4*late(w) + early(w)]``. The branch-metric unit makes all 16
lookups in one cycle.

Inner detector
--------------

The inner trellis has two states, the accumulator bit before the symbol
(``s = a[4m-1]``). From state ``s``, slot ``w`` corresponds to the bits
``v0 = w[3] ^ s``, ``v1 = w[3] ^ w[2]``, ``v2 = w[2] ^ w[1]``,
``v3 = w[1] ^ w[0]`` and leads to state ``w[0]``. With a-priori messages
``lambda_i`` (6-bit, one for each bit ``i`` of the symbol, all zero in the
first pass of a frame):

::

   gamma(s, w) = L[w] + v0*lambda_0 + v1*lambda_1 + v2*lambda_2 + v3*lambda_3
   G(s, t)     = max over w with w[0] = t of gamma(s, w)

Forward, from ``alpha_0 = (0, -512)``:
``A(t) = max(alpha_m(0) + G(0, t), alpha_m(1) + G(1, t))`` and
``alpha_{m+1}(t) = A(t) - max(A(0), A(1))``. ``alpha_m`` (the metrics before
symbol ``m``) is stored at address ``m`` of the alpha SRAM, state 0 in bits
``[15:0]`` and state 1 in bits ``[31:16]``, sign-extended.

Backward, from ``beta_512 = (0, 0)``:
``B(s) = max(beta_{m+1}(0) + G(s, 0), beta_{m+1}(1) + G(s, 1))`` and
``beta_m(s) = B(s) - max(B(0), B(1))``.

For each of the 32 pairs ``(s, w)``,
``M(s, w) = alpha_m(s) + gamma(s, w) + beta_{m+1}(w[0])``.

Extrinsic message of bit ``i``:
``ext_i = sat(max{M : v_i = 1} - max{M : v_i = 0} - lambda_i, -31, 31)``.

Slot log-posterior ``P(w) = max(M(0, w), M(1, w))``. The normalizer ``Z`` is
the max-star of the 16 values over a balanced binary tree (pairs (0,1), (2,3),
... first), with ``maxstar(a, b) = max(a, b) + CORR[min(|a - b|, 15)]`` and
``CORR[d] = round(4*log2(1 + 2**(-d/4)))``:

=====  =  =  =  =  =  =  =  =  =  =  ==  ==  ==  ==  ==  ==
d      0  1  2  3  4  5  6  7  8  9  10  11  12  13  14  15
CORR   4  4  3  3  2  2  2  2  1  1  1   1   1   1   0   0
=====  =  =  =  =  =  =  =  =  =  =  ==  ==  ==  ==  ==  ==

The stored posterior of slot ``w`` is ``q(w) = min(15, (Z - P(w)) >> 1)``, in
bits ``[4w+3:4w]`` of word ``m`` of the posterior SRAM. All inner arithmetic
fits 13-bit two's complement without overflow.

Outer SISO
----------

Inputs are the inner-to-outer messages ``lambda(n) = ext`` at position
``pi(n)``. For step ``k`` from state ``s`` with input ``u``, the next state is
``2*u + (s >> 1)``, ``c0 = u ^ (s & 1)``, ``c1 = u ^ (s >> 1) ^ (s & 1)`` and
``gamma_k(s, u) = c0*lambda(2k) + c1*lambda(2k+1)``.

Forward metrics start at ``alpha_0 = (0, -512, -512, -512)`` and run through
the whole frame. Backward metrics are computed in windows of 32 steps. For
window ``j`` (steps ``32j .. 32j+31``) the starting metrics
``beta_{32(j+1)}`` come from a warm-up recursion over the next window, steps
``32(j+1) .. 32(j+2)-1``, started from ``(0, 0, 0, 0)``; window 30's warm-up
starts from, and window 31 uses, the terminated metrics
``beta_1024 = (0, -512, -512, -512)``. Metrics may be normalized by
subtracting a common value from all four states at any step, which changes no
output. No saturation occurs in 13-bit state metrics.

For each step, ``M(s, u) = alpha_k(s) + gamma_k(s, u) + beta_{k+1}(next)``.

- Decision: ``u_hat[k] = 1`` when ``max{M : u = 1} > max{M : u = 0}``.
- For ``c`` in ``{c0, c1}`` with its input ``lambda_c``:
  ``e = max{M : c = 1} - max{M : c = 0} - lambda_c`` and the outer-to-inner
  message is ``sat((3*e) >> 2, -31, 31)`` (arithmetic shift), written at
  position ``pi(n)`` of the coded bit.

Message banks
-------------

Inner position ``p`` lives in bank ``p mod 4`` at address ``p >> 2``. Bits
``[5:0]`` of a bank word hold the inner-to-outer message and bits ``[11:6]``
the outer-to-inner message. Bits ``[15:12]`` are never written. Each field is
written alone with the macro's bit mask. The banks are never cleared, so the
inner detector forces its a-priori input to zero in the first pass of every
frame.

Estimator
---------

During the outer phase the estimator reads the counts and posteriors of every
symbol and sums, over all 8,192 slots of the frame, with
``wt = WT[q]`` and ``WT[q] = round(255 * 2**(-q/2))``:

::

   Es = sum wt*e      Ls = sum wt*l      W = sum wt
   Et = sum e         Lt = sum l

=====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
q      0    1    2    3   4   5   6   7   8   9   10  11  12  13  14  15
WT     255  180  128  90  64  45  32  23  16  11  8   6   4   3   2   1
WT2    255  128  64   32  16  8   4   2   1   0   0   0   0   0   0   0
=====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

``WT2[q] = round(255 * 2**(-q))``, about ``WT[q]**2/255``, is used by the drift
revision's solve only (Index-weighted sums).

It then solves for the new parameters:

::

   N  = 255*8192 - W
   Dn = 255*(Et + Lt) - Es - Ls
   D  = sat(pw(lg(Dn) - lg(N) - 16, 12), 1, 65535)     1 if Dn or N is 0
   G  = pw(lg(Es + Ls) - lg(W), 12)                     0 if Es + Ls or W is 0
   S  = sat(G - 2*D, 0, 65535)
   r  = sign(Ls - Es) * min(32, pw(lg(|Ls - Es|) + 272 - lg(W) - lg(S), 0))
                                                        0 if S = 0 or Ls = Es

and writes the table built from ``(S, D, r)``. The table write follows the
last count read of the pass by at most 72 cycles.

Frames and the timing loop
--------------------------

Each count buffer records the correction that was in force at the time-tagger
while it filled (``c_buf``). At the end of a frame's last pass the estimator
forms the absolute offset ``o = wrap10(c_buf + r)``:

- If ``S >= MIN_SIGNAL``, ``o`` becomes the pending correction, and
  ``(S, D, o)`` is kept as the seed of the next frame.
- Otherwise the frame is taken as dark. No correction is sent, and the next
  frame starts from the configured ``START_SIGNAL`` and ``START_DARK`` with
  ``r = 0``.

A frame without signal does not read ``S = 0``: the posterior takes each
symbol's brightest slot for the pulse, so dark counts alone read an ``S``
that is nearly always above the reset value of ``MIN_SIGNAL``. A fade is
therefore taken as dark reliably only with ``MIN_SIGNAL`` set above that read
at the link's dark rate (:doc:`interface`, Register map, where the figures
are).

When a frame is taken for decoding, its first table is built from the seed,
with ``r = sat(wrap10(o - c_buf), -32, 32)`` for that frame's ``c_buf``, or
from the start values after a reset or a dark frame.

A pending correction is sent only just after a ``tt_frame_start`` has been
received, and is recorded as in force from the following frame start. The
time-tagger starts binning a frame before it delivers the frame's
``tt_frame_start``, so a correction sent in that gap would otherwise be
recorded against a frame binned with the old value. The code wraps from 511
to -512 without a step, because the time-tagger carries a whole symbol into
its symbol count at the wrap. Every difference of corrections is taken with
``wrap10``.

Loop delay: frame ``F`` is decoded while frame ``F+1`` fills. Its correction is
sent just after the first ``tt_frame_start`` that follows the end of its last
pass (normally that of frame ``F+2``), and applies from the next frame start
(normally frame ``F+3``).

Architecture
------------

The block is one flat level with eight units. Each unit has its own clock
gate on its internal registers, and every SRAM sits behind a wrapper that
registers its read data in flip-flops beside the macro.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Instance
     - Module
     - Job
   * - ``u_ingest``
     - ``ingest``
     - Time-tagger port registers, frame assembly, the two count buffers and
       the correction register
   * - ``u_branch_metric``
     - ``branch_metric``
     - Branch-metric table in registers and the 16 slot lookups of one symbol
       a cycle
   * - ``u_inner``
     - ``inner_detector``
     - Forward and backward recursions of the inner detector, extrinsic
       messages and normalized slot posteriors
   * - ``u_messages``
     - ``message_memory``
     - Four message banks and the switch between the inner and outer owners
   * - ``u_outer``
     - ``outer_siso``
     - Sliding-window outer SISO, interleaver addresses and the decoded
       stream
   * - ``u_estimator``
     - ``estimator``
     - Weighted count sums, parameter solve, table builds and the correction
   * - ``u_registers``
     - ``apb_registers``
     - APB3 slave, the crossing between the two clocks, configuration and
       status registers
   * - ``u_sequencer``
     - ``pass_sequencer``
     - Frame hand-over and the phases of every pass

``OUTER_STEPS`` (1 or 2) sets how many trellis steps the outer SISO takes per
cycle, and with it most of the outer SISO's area and the pass length. The
first synthesis gave 40,844 cells with ``OUTER_STEPS = 2`` and 35,379 with
``OUTER_STEPS = 1`` (run 1). The design uses ``OUTER_STEPS = 1``, the value
nearest the requirements' estimate of about 31,000 cells, and the planned size
is corrected to about 35,400 cells synthesized. The estimate was low because
the kit's small cells carry the arithmetic in many more cells than planned,
and every flip-flop without a reset takes a tie cell on its reset pin.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Instance
     - Macro
     - Contents
   * - ``u_ingest.u_count0``, ``u_ingest.u_count1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Counts of one frame, word ``m`` for symbol ``m``
   * - ``u_inner.u_alpha``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - Forward state metrics ``alpha_m``
   * - ``u_inner.u_posterior``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Slot posteriors ``q(w)`` of symbol ``m``
   * - ``u_messages.u_bank0`` to ``u_bank3``
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - Messages of inner positions ``p`` with ``p mod 4`` equal to the bank
       number, port A reading and port B writing

A read request is driven from a register in cycle ``c``, and its data is
valid from the wrapper's register in cycle ``c + 2``. No logic sits between a
macro's read data and that register. The wrappers tie ``A_DLY`` and ``B_DLY``
high and the BIST inputs inactive.

Pass schedule
~~~~~~~~~~~~~

A frame is taken for decoding when a count buffer is full. The estimator first
builds the frame's seed table, and the passes then follow one another. Each
pass runs three phases in order.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Phase
     - Cycles (planned)
     - Activity
   * - Inner forward
     - 512 + fill
     - Counts read in order, branch metrics, forward recursion, ``alpha_m``
       written
   * - Inner backward
     - 512 + fill
     - Counts and ``alpha_m`` read in reverse, backward recursion, extrinsic
       messages to the banks, posteriors written
   * - Outer and estimate
     - the later of ``1024 / OUTER_STEPS`` + warm-up and about 584
     - Banks read and written at interleaved positions. The estimator reads
       counts and posteriors of all 512 symbols from the start of the phase
       and writes the next table within 72 cycles of its last count read.

The next pass starts only when the table is written and the outer SISO has
retired its last bank write and handed over its last decoded word. Backpressure
on the decoded stream therefore holds the next pass back. The banks belong to
the inner detector outside the outer phase and to the outer SISO inside it,
never to both.

With ``OUTER_STEPS = 1`` the outer phase takes 1,024 cycles plus the warm-up
(about 20 cycles). The estimator's last count read is in cycle 511 of the
phase, so the table is written by about cycle 584, inside the outer phase. The
two inner phases add about 70 cycles of pipeline fill and hand-over to their
1,024. A pass then takes about 1,024 + 70 + 1,044 = 2,140 cycles, and eight
passes about 17,100, against the limit of 17,600 cycles a frame. The sustained
workload measures 17,172 cycles (commit ``24d7da9``).

Because the estimate ends about 460 cycles before the outer phase, a
correction can be pending before the frame's last decoded word. A one-pass
frame that ends within a frame period of its last symbol therefore sends its
correction at the next frame start, a loop delay of two frames.

With ``OUTER_STEPS = 2`` the outer SISO finishes in 512 cycles plus its
warm-up, the estimate sets the length of the outer phase, and a pass takes
about 1,680 cycles (12,828 cycles a frame measured at commit ``9011e12``).

These cycle counts are planned. The frame period measured by the sustained
workload (``FIGURE frame_cycles``) is recorded in the run table in ``runs/``,
with the run that measured it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 46

   * - Clock
     - Source port
     - Period
     - Registers
   * - ``core_clk``
     - ``core_clk``
     - 8.70 ns (115 MHz)
     - Every unit, and the core side of ``u_registers``
   * - ``apb_clk``
     - ``apb_clk``
     - 20 ns (50 MHz), asynchronous to ``core_clk``
     - APB side of ``u_registers``
   * - ``scan_clk``
     - ``core_clk``
     - 40 ns (25 MHz), shift mode only
     - Every flip-flop

The APB domain takes its clock through a test clock multiplexer
(``u_apb_clock_mux``), which selects ``core_clk`` while ``scan_mode`` is high.
In shift mode both trees are therefore driven from ``core_clk``, and
``scan_clk`` is defined on that port.

Each domain has its own active-low reset pin (``core_rst_n``, ``apb_rst_n``).
It is asserted asynchronously and released through a two-stage reset
synchronizer (``u_core_reset_sync``, ``u_apb_reset_sync``). While
``scan_mode`` is high each synchronizer is bypassed, and the domain's reset
comes straight from its pin, which is held inactive during shift. A shifted
zero in a synchronizer stage then never resets a domain.

The configuration and status registers are in the core domain. The APB side
holds the bus state machine, a request and acknowledge pair and holding
registers for one transfer (address, write flag, write data, read data). A
transfer crosses in a four-phase handshake through two-stage synchronizers.
The request and acknowledge flip-flops are reset, and the holding registers
are not, so that a reset of one side cannot change data that the other side
is sampling.

A core-in-reset flag tells the APB side that the core domain is in reset. Its
first flip-flop, in the APB domain, is cleared asynchronously by the
``core_rst_n`` pin and loads a one on every ``apb_clk`` edge. A two-stage
``apb_clk`` synchronizer follows it, and the APB logic uses only the
synchronizer's output. The flag therefore both sets and clears in step with
``apb_clk``. ``core_rst_n`` must stay low for at least four ``apb_clk``
periods, so that the flag is seen and a pending request is cancelled before
the core leaves reset.

Every unit has at least one integrated clock gate (``sg13g2_slgcp_1`` behind
the ``clock_gate`` wrapper) on its internal registers, enabled while the unit
has work. SRAM clocks and the time-tagger port registers are never gated,
because other units use the SRAMs while their owner is idle and the port
registers must catch a frame start from idle. The gates pass the clock while
``scan_en`` is high.

The modes are ``func`` and ``shift``. In ``func``, ``scan_mode`` and
``scan_en`` are low. In ``shift`` both are held high by case analysis. Full
scan uses ``sg13g2_sdfrbpq_1`` in eight chains balanced to within one
flip-flop. The flip-flops are swapped after the floorplan and stitched by
location after the first global placement. A chain that passes from one clock
tree to the other does so through a lockup latch. Capture between the two
trees is timed in neither mode, so patterns must mask the flip-flops listed in
:doc:`integration`.

Floorplan
---------

The outline is a rectangle 1.3 times as wide as high. The core is sized from
the macro area and the standard-cell area:
core area = macro area + cell area / 0.51. Utilization here is standard-cell
area over core area less macro area, measured on the placed database before
clock tree synthesis.

.. list-table::
   :header-rows: 1
   :widths: 40 24 10 26

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 3
     - 450,307
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 1
     - 79,720
   * - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 402.61 x 219.77
     - 4
     - 353,926
   * - Total
     -
     - 8
     - 883,954

With the estimate of 650,000 um2 of standard cells, the core area is
883,954 + 650,000 / 0.51 = 2,158,000 um2, about 1,675 um wide and 1,290 um
high. The west column's four macros take 765 um of that height and leave
about 525 um to channels A and B. The east column's four banks take 879 um and
leave about 411 um to channels C1 and C2. The die adds the same margin for
the power ring on every side.

At RTL freeze the outline follows the measured cell area. Synthesis gives
578,777 um2 of standard cells in 35,379 cells with ``OUTER_STEPS = 1``, and
670,189 um2 once every flip-flop is counted as its scan twin. The tie cells
and the repair during placement add about 5% more, so the core is sized for
1.05 times that area. The rule gives a core of 1,717.92 x 1,319.22 um, with a
die of 1,724.64 x 1,326.78 um (1.300:1, 2.288 mm2). The placed design then
holds 702,331 um2 of standard cells in 1,382,361 um2 of core less macros, a
utilization of 50.8% (run 6). These dimensions are fixed for both revisions.
The RTL is frozen with them, and a later RTL change needs a reason from a
report, a review or a failing test.

The drift-size placement pads the estimator and the branch metric by the
drift revision's 8% of the cell area (55,356 um2) and places the base again
in the same floorplan (run 6).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Region
     - Free area (um2)
     - Base, placed
     - Drift size, padded
   * - Channel A
     - 185,106
     - 55.2%
     - 59.1%
   * - Channel B
     - 193,972
     - 57.2%
     - 59.8%
   * - Strip beside alpha
     - 70,002
     - 49.2%
     - 57.8%
   * - Middle column
     - 696,950
     - 54.9%
     - 56.6%
   * - Channel C1
     - 72,192
     - 58.8%
     - 62.3%
   * - Channel C2
     - 72,860
     - 41.0%
     - 56.9%
   * - Whole core
     - 1,382,361
     - 50.8%
     - 54.1%

The bank channel C1 reaches 62.3% at the drift size, because the placer packs
the outer SISO's bank interface toward the banks up to its target density of
0.60 and past it by the overflow at which it stops. A target of 0.58 left C1
at 62.3% and raised C2 to 60.6%, so the target stays at 0.60. C1 and C2 hold
no drift-unit logic, and the drift revision's own placement reports them
again.

The macros stand in two columns, and the standard cells fill the channels
between them and the middle column. Every macro keeps its pins on a
horizontal edge (orientation R0 or MX), so that its Metal4 supply pins stay
vertical under the Metal5 straps, and the pins face the logic that uses them.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Region
     - Macros, south to north (pins facing)
     - Logic
   * - West column, flush with the west edge
     - count0 (up), channel A, count1 (down), posterior (up) 4.2 um above
       count1, channel B, alpha (down) in the north-west corner
     - Channel A: time-tagger port registers, ingest, count read registers,
       branch metric toward its east mouth. Channel B and the strip east of
       alpha: estimator, posterior and alpha read registers, APB slave. In
       the drift revision the estimator's front end lies in channel A
       (Drift revision, Layout of release 1.6).
   * - East column, flush with the east edge
     - bank0 (up), channel C1, bank1 (down), bank2 (up) 4.2 um above
       bank1, channel C2, bank3 (down)
     - Bank interfaces and read registers. Decoded stream registers at the
       east end of C1.
   * - Middle column
     - None
     - Inner detector on its west side, outer SISO on its east side,
       sequencer and the core side of the registers

Two SRAMs that face away from each other stand 4.2 um (ten rows) apart, not
edge to edge: an SRAM's n-well reaches its top edge and its Metal2 comes
within 0.03 um of it, so two top edges that touch break the kit's NW.b and
M2.b. The space is taken from channels B and C2 (3,295 and 1,691 um2 of the
free areas above, which are those of run 6, when the pairs touched), and no
cell stands in it.

The column widths (784.48 um and 402.61 um) do not depend on the cell area.
The core can shrink to about 1,450 um wide, which leaves about 260 um for the
middle column and fits down to about 374,000 um2 of cells at 51%.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Interface
     - Edge
     - Pin placement
   * - Time-tagger (83 pins)
     - West
     - On channel A, with every port register within 100 um of its pin
   * - APB (83 pins)
     - North
     - Above the strip east of alpha
   * - Decoded stream (35 pins)
     - East
     - On channel C1
   * - Clock, resets and scan (20 pins)
     - South
     - Middle column

A channel narrower than 20 um between two macros carries a placement
blockage. The share of logic in each region is checked against the region's
area at the first placement, for the drift revision's size as well as the
base's, and units move between regions before the outline is frozen.

SRAM read registers
~~~~~~~~~~~~~~~~~~~

The register that captures each SRAM read data pin is placed in a band of
three rows along the macro's pin edge, beyond the 10 um keep-out, in the
channel that the edge faces. Each band spans the macro's width and is an
exclusive placement region that holds only that SRAM's read registers.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 14 22 20

   * - SRAM
     - Pin edge
     - Channel
     - Registers
     - Band, from the edge
     - Band rows (y, um)
   * - count0
     - north
     - A
     - 64
     - 12.78 to 24.12 um
     - 207.90 to 219.24
   * - count1
     - south
     - A
     - 64
     - 13.68 to 25.02 um
     - 446.04 to 457.38
   * - posterior
     - north
     - B
     - 64
     - 11.88 to 23.22 um
     - 865.62 to 876.96
   * - alpha
     - south
     - B
     - 22
     - 12.78 to 24.12 um
     - 1,107.54 to 1,118.88
   * - bank0
     - north
     - C1
     - 12
     - 10.81 to 22.15 um
     - 234.36 to 245.70
   * - bank1
     - south
     - C1
     - 12
     - 11.87 to 23.21 um
     - 419.58 to 430.92
   * - bank2
     - north
     - C2
     - 12
     - 13.53 to 24.87 um
     - 895.86 to 907.20
   * - bank3
     - south
     - C2
     - 12
     - 10.81 to 22.15 um
     - 1,081.08 to 1,092.42

The bands start at the first row that no blockage touches, so their depth
differs by the row grid. The flow creates the regions and groups before
global placement. After it, each register is given a legal site in its band,
as close to its own pin as the registers before it along the edge allow, and
it stays locked while detailed placement improves the other cells. The
time-tagger port strip along the west edge stops below count1's band. The bar
for both revisions is that every register that captures read data lies within
50 um of its own read data pin, pin to capture pin, Manhattan. The project's
check (``make check-read-registers``, ``make drift-check-read-registers``)
measures every one on the routed database.

The read data now reaches its register over less than 30 um of wire, and the
read's fanout starts at the band and has a whole cycle to cross the channel.
The read path's budget (Timing budgets) then leaves about 1.7 ns of slack at
the slow corner, and the routed layouts of run 14 read +1.57 ns in the base
and +1.55 ns in the drift revision (``make worst-paths``). Logic that combines read data from two channels, such as the
estimator's weighted sums of counts and posteriors, carries its long wires
behind the registers instead.

The clock tree builder clusters sinks by location, so a band's registers
take leaves of their own near the macro, and the SRAM's clock pin keeps the
lead that the tree builds in as skew. The flow does not force the SRAM's
clock pin and its read registers onto one branch. In the base of run 14 the
leaves of count0, alpha, posterior and bank3 meet the SRAM's own leaf buffer
two levels up, those of bank0 and bank1 three levels up, and those of count1
and bank2 six levels up, near the trunk. The SRAM clock pins lead the
flip-flops by 0.35 to 0.41 ns at the slow corner.

The write address and data registers lose the band's three rows next to the
keep-out, which moves them about 11 um from the pins. The hold paths into the
SRAM inputs keep the 0.1 ns margin of timing repair and the 0.05 ns of the
routed ECO. Scan chains are stitched by location after global placement, so
each band's registers join the chains in a run along the edge, and the first
flip-flop after a read register holds its scan input with the same margins.

Spare cells
~~~~~~~~~~~

Spare cells for metal-only changes are placed in the base and the drift
revision, in clusters on a 160 um grid over the core, at every grid point
more than 5 um clear of the macros, their keep-outs and the register bands.
Each cluster holds the cells below, and its inputs are tied low by
``sg13g2_tielo`` cells with at most eight loads each. The flip-flops have
their clock, reset and data tied low, so they hold 0 and belong to no clock
and no scan chain. A change that uses a spare flip-flop joins it to a clock,
and to a scan chain through a spare ``sg13g2_mux2_1`` on ``scan_en`` where
that can be routed with metal only. The flip-flop is left out of scan only
otherwise. The gates and ties are kept from timing repair; the flip-flops
are not, because the clock tree builder stops on a register that is kept.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Per cluster
     - Use
   * - ``sg13g2_dfrbpq_1``
     - 2
     - Flip-flop with reset
   * - ``sg13g2_mux2_1``
     - 1
     - Select
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - Gating
   * - ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``
     - 1 each
     - Compare, and-or
   * - ``sg13g2_inv_2``, ``sg13g2_buf_2``
     - 1 each
     - Polarity, drive
   * - ``sg13g2_tielo``
     - 3
     - Input ties

Each revision has 51 clusters, 714 cells with their ties (1.6% of the base's
routed cells) and 10,549 um2, which adds 0.8 points of utilization. The
metal revision uses a few cells of the clusters beside the logic that it
changes, in the register unit and beside the captured frame start in
ingest (Revisions, Metal revision).

Tie cells and placement buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every constant input gets its value from a tie cell, never from a supply
net. Tied SRAM pins (the BIST inputs, unused write data and masks, ``A_DLY``
and ``B_DLY``) share one tie cell among at most eight neighbouring pins on
one pin edge, within 50 um of edge, which takes the 1,288 tie cells of one
pin each down to 190. The shared nets are kept from later repair. The reset
pins of flip-flops without a reset also share tie cells of at most eight
loads, which design repair places among them. Eight is the kit's fanout
limit. The tied nets carry no transitions, so only their load and wire count
against the tie cell's limits.

Synthesis buffers wide nets for estimated wires. Placement removes those
buffers, other than the ones at ports, places the cells with timing-weighted
nets and no buffering, and then buffers the nets once, for the kit's
fanout, slew and load limits, on the spread placement before legalization.
The widest nets are ``scan_en`` (6,301 scan enables), the reset pins of the
5,903 flip-flops without a reset, and the outer SISO's ``parity_stage``
registers (about 2,100 and 1,600 loads), all bound by the fanout limit.
In release 1.3 timing-driven placement buffered the nets while the cells
were still spread, and those buffers stayed to the end, 4.9% of the base's
placed area (run 15).

Power grid
----------

Standard-cell rails are on Metal1. Straps run vertically on TopMetal1 and
horizontally on TopMetal2, and the block's supply pins are on TopMetal2. Each
SRAM gets Metal5 straps across its Metal4 ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins, joined to TopMetal1. ``VDDARRAY!`` is tied to ``VDD``. Signals
route on Metal1 to Metal5 only.

The static drop from the supply pins is at most 3% of the supply on each rail.
This is the block's share, and the chip-level grid adds its own drop to the
pins (see :doc:`integration`).

Timing budgets
--------------

All budgets are at the slow corner (1.08 V, 125 C) with 5% OCV derate and
0.26 ns of setup uncertainty, against the 8.70 ns period of ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Path
     - Budget
   * - SRAM read to its register
     - 6.48 ns x 1.05 = 6.80 ns of clock-to-output, plus about 0.3 ns of
       setup and 0.26 ns of uncertainty, leaves about 1.3 ns for wire and
       clock skew. The early SRAM clock adds 0.4 ns to it.
   * - Register to SRAM input, setup
     - About 5 ns of slack after the 0.4 ns early SRAM clock.
   * - Register to SRAM input, hold
     - The macros need 0.76 to 0.99 ns of hold on address and data. A
       register's clock-to-output of about 0.33 ns and the 0.4 ns early SRAM
       clock cover 0.73 ns. The remaining 0.03 to 0.26 ns, plus 0.05 ns of
       hold uncertainty, is made up by delay cells, about 700 of them,
       counted in the cell estimate.
   * - Time-tagger input to port register
     - 8.70 - 5.65 - 0.26 = 2.79 ns, less the port register's clock
       deviation from the mean (0.5 ns planned) and its setup, leaves about
       1.95 ns for buffer and wire.
   * - Port register to time-tagger output
     - 2.79 ns, less the same deviation, for clock-to-output, buffer and
       wire.
   * - Decoded stream
     - 8.70 - 3.9 - 0.26 = 4.54 ns inside the block, for the output
       registers' clock-to-output and wire, and for ``dec_ready`` to its first
       register.
   * - APB
     - 20 - 8.0 = 12 ns of the ``apb_clk`` period inside the block, less
       0.26 ns of uncertainty.
   * - Alpha and beta recursions
     - One cycle for a two-way add-compare-select and the normalization.
   * - Table to the 16 slot lookups
     - One cycle, with the table registers driving a buffer tree.
   * - Extrinsic maxima over 32 candidates
     - Two pipeline stages.
   * - Clock insertion and skew
     - At most 2.7 ns of insertion and 0.6 ns of skew, on ``core_clk`` and
       on ``apb_clk`` alike.

The SRAM clock pins are planned to arrive about 0.4 ns ahead of the registers
around them. The port budgets are referenced to the mean clock arrival at the
block's registers, which the chip's clock tree balances against the
time-tagger's (see :doc:`integration`).

The clock root is on the south edge of the middle column. The farthest sink,
alpha's clock pin in the north-west corner, is about 1,900 um of tree away.
Buffers every 100 to 150 um would give 2.9 to 3.2 ns of insertion. The tree
is therefore built from an ``sg13g2_buf_16`` root with buffers at most 350 um
apart, clusters of at most eight sinks (the cells' fanout limit) and a skew
bound of 0.15 ns, and every net that drives only tree buffers is routed on
Metal4 and Metal5 at double width and spacing. The plan first called for a
hand-placed trunk of ``sg13g2_buf_16``, which was not needed: the routed tree
has 2.37 ns of insertion and 0.14 ns of skew at the slow corner, 1.50 and
0.08 ns at the typical and 1.02 and 0.05 ns at the fast corner (run 6,
measured again in run 9), so both margins stay over 0.1 ns. ``apb_clk``
reaches its 60 flip-flops through the test clock multiplexer, with no tree
of its own above it: routed, it has 0.97 ns of insertion and 0.015 ns of
skew at the slow corner (run 23; 0.012 ns in run 21). Insertion and skew of both clocks are
measured after clock tree synthesis and after routing by the project's own
script (``make clock-report``), and the figures are recorded in ``runs/``.

Revisions
---------

Three revisions are built, each with its own sign-off configuration and the
same limits. The base revision estimates one timing offset per frame and ties
the rate field ``tt_correction[15:10]`` to zero. The drift revision also
estimates a timing drift that is linear over the frame. It adds index-weighted
early and late sums and a drift solve to the estimator, and four branch-metric
tables chosen per symbol by the drifted offset, and it sends the drift rate in
the rate field. The metal revision is the base with one control bit,
``HOLD_CORRECTION``, that holds back the correction, made on the base's
spare cells with metal and via layers only. A fourth configuration,
``ppmrx_fast``, is a speed grade of the metal revision's function at 135 MHz
(see Speed grade at 135 MHz).

The metal revision's RTL, bench and model are kept as a patch against the
base's, and the drift revision's as a patch against the metal revision's.
Make copies the base sources and applies the metal patch, and for the drift
revision the drift patch after it, so that the base sources and scripts stay
as they are and ``HOLD_CORRECTION`` has one source in both revisions. The drift
revision reuses the base floorplan database (outline, pins, macro placement
and power grid), and only its standard cells are placed and routed again. A
comparison of the two routed databases checks that the outline, pins, macros
and grid are the same. The metal revision is built on the base's routed
database and moves no cell (see Metal revision).

Drift revision
~~~~~~~~~~~~~~

The drift revision is the base revision with the changes below. Drift
estimation is switched on by ``DRIFT_ENABLE``, which is clear after reset.
It also has the metal revision's ``HOLD_CORRECTION`` (see Held correction).
From a core reset with ``DRIFT_ENABLE`` held clear, every table, estimate,
correction, decoded word and register value equals the metal revision's in
the same cycle, and every access to an address other than ``0x034`` and
``0x038`` has the metal revision's outcome. With ``CONTROL[3]`` written 0 as
well, both equal the base revision's. The estimate writes its table 42 cycles after the last
count read request and the seed build 24 cycles after ``seed_start``, as in
the base, whatever the value of ``DRIFT_ENABLE`` (see Estimate schedule).

Drift model
^^^^^^^^^^^

Within a frame the residual offset of symbol ``m`` is taken as linear in a
centred symbol index:

::

   x(m) = 2*m - 511                    odd, -511 .. 511
   r(m) = r0 + rho * x(m) / 1024       1/64 slot

``r0`` is the residual offset at the centre of the frame, between symbols 255
and 256, in the base's range ``-32 .. 32``. ``rho`` is the residual rate in
units of 1/64 slot per frame. The offset grows by ``rho/512`` from one symbol
to the next, and by ``rho*511/512`` from symbol 0 to symbol 511. A positive
``rho`` means that the pulses arrive later toward the end of the frame. Both
are relative to the grid that the frame's count buffer was binned with.

Because ``x(m)`` sums to zero over the frame, the constant part of the
early-late difference gives ``r0`` through the base solve for ``r``,
unchanged, and the part proportional to ``x(m)`` gives ``rho``. The mean of
``x(m)**2`` over a frame is exactly ``(512**2 - 1)/3 = 87,381``.

The early-late difference of a slot carries the offset in proportion to the
signal photons in it. The index-weighted difference ``Dx`` therefore holds a
share of ``r0`` proportional to the centroid of the weighted signal photons:

::

   c = sum wt*s*x(m) / sum wt*s          s: a slot's expected signal count

``s`` is the pulse's count in the pulse slot and 0 in the others. When the
pulse slots are weighted unevenly over the frame, because the dark rate or
the signal level changes within it, ``c`` moves off the centre and the share
reads as a rate of ``r0*c*1024/87,381 = r0*c/85.3``. With ``r0 = 30`` and the
pulse slots weighted 0.79 and 1.21 of their mean in the two halves
(``c = 54``), that is a rate of 19. The drift solve estimates ``c`` and
removes the share before it solves for ``rho``.

The solve takes for ``c`` the centroid of the squared weight
``w2 = wt**2/255``, the weight times the posterior's probability that the
slot holds the pulse, whose sum over a symbol estimates the weight of its
pulse slot. Two other estimates were found wrong (design review, R23 and
R32). The centroid of all slots' weight, ``sum wt*x(m)/W`` (release 1.1),
stays near the centre, because each symbol's weights are normalized to their
log-sum: 1.02 and 0.98 of the mean in the case above. The centroid of the
weighted photon counts, ``sum wt*(e + l)*x(m)/sum wt*(e + l)``, counts the
dark photons with the signal and moves the wrong way where the dark rate is
what changes: in the first pass of that case it lies at -59, and a
floating-point model of it reads a rate of 28 where the release 1.1 solve
reads 17. The
squared weight follows the weight of the pulse slots but not the signal
level, so a signal level that changes within the frame is not removed (see
Error of the rate read).

Index-weighted sums
^^^^^^^^^^^^^^^^^^^

Beside the base sums, the estimator forms over all 8,192 slots of the frame,
with the base's weight ``wt = WT[q]`` and the squared weight ``w2 = WT2[q]``
of the same posterior code (see Estimator):

::

   Ex = sum wt*e*x(m)      Lx = sum wt*l*x(m)      Dx = Lx - Ex
   X2 = sum w2*x(m)        W2 = sum w2

No multiplier is needed. With ``E(m)``, ``L(m)`` and ``W2(m)`` the weighted
early count, weighted late count and squared weight of symbol ``m``, the
accumulators

::

   PE = sum (511 - m)*E(m)     PL = sum (511 - m)*L(m)     PW2 = sum (511 - m)*W2(m)

are formed by adding the running sums ``Es``, ``Ls`` and ``W2`` over the
symbols before ``m``, in exactly the 512 cycles in which a symbol is added to
the base sums. ``W2`` is summed in the same cycles as ``W``. The sums are
complete with the base sums in step 0 of the estimate. Then:

::

   Dx = 511*(Ls - Es) - 2*(PL - PE)      modulo 2**32
   X2 = 511*W2 - 2*PW2                   modulo 2**32

Both are formed in 32-bit arithmetic and read as two's complement. The terms
``511*(Ls - Es)`` and ``2*(PL - PE)`` reach 3,202,375,680 when every count is
late, beyond ``2**31``, but the results are exact because ``|Dx|`` and
``|X2|`` are below ``2**31``.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Quantity
     - Range
     - Format
   * - ``PE``, ``PL``
     - ``0 .. 1,601,187,840``
     - 31-bit unsigned
   * - ``PW2``
     - ``0 .. 533,729,280``
     - 29-bit unsigned
   * - ``W2``
     - ``0 .. 2,088,960``
     - 21-bit unsigned
   * - ``Dx``
     - ``-1,604,321,280 .. 1,604,321,280``
     - 32-bit two's complement
   * - ``X2``
     - ``-267,386,880 .. 267,386,880``
     - 30-bit two's complement
   * - ``T``
     - ``0 .. 2**31 - 1``
     - 31-bit unsigned, the power unit's result
   * - ``Dx'``
     - ``-(2**32 - 1) .. 2**32 - 1``
     - 33-bit two's complement
   * - ``|Dx'|``
     - ``0 .. 2**32 - 1``
     - 32-bit unsigned, the log operand, widened from 24 to 32 bits

A symbol's squared weight lies between 0 and 4,080, so ``|X2|`` is largest
with every slot of one half at ``q = 0`` and every slot of the other at
``q >= 9``. Because ``|Ls - Es|`` is at most ``3*W`` and ``|X2|/W2`` at most
511, the true value of ``T`` below can pass ``2**31`` only in a frame that
no channel makes, and the power unit saturates it at ``2**31 - 1``.

Drift solve
^^^^^^^^^^^

After the base solve of a pass, and with that pass's ``Ls - Es``, ``W``,
``W2`` and new ``S``:

::

   T   = pw(lg(|Ls - Es|) + lg(|X2|) - lg(W2), 0)      0 if Ls = Es, X2 = 0 or W2 = 0
   Dx' = Dx - sign(Ls - Es) * sign(X2) * T             33-bit two's complement
   rho = sign(Dx') * min(31, pw(lg(|Dx'|) + 169 - lg(W) - lg(S), 0))
                                                       0 if Dx' = 0 or S = 0

``T`` is the share of the offset in ``Dx``, ``(Ls - Es)*X2/W2``. ``W`` is
never 0, because every slot weighs at least 1. ``W2`` is at least 512 in any
frame: ``q`` is a slot's distance below the symbol's log-sum of the 16 slot
metrics, which lies at most 16 above the largest metric (four levels of the
``max*`` correction, at most 4 each), so the most likely slot has ``q`` of 8
or less and ``WT2[q]`` of at least 1. The range of ``X2`` above allows a
symbol with ``W2(m) = 0``, which the posterior never makes, and the zero case
of ``T`` is defined all the same. The power unit is 31 bits wide and
saturates at ``2**31 - 1``. Its base results do not change, because every
base use clamps below ``2**18``. The exponent of ``T`` lies between -335 and
808, and that of ``rho`` between -421 and 472, inside the base's 11-bit
exponent. ``lg(|Dx'|)`` is at most 511.

The rate used by the pass, and reported by it, is chosen in this order:

1. 0 in every pass of a frame taken with ``DRIFT_ENABLE`` clear.
2. The frame's seed rate ``rho_seed`` (see Timing loop) when ``S`` is below
   ``MIN_RATE_SIGNAL``.
3. Otherwise ``rho`` as solved above.

The constant follows from the model. A pulse of ``S/4096`` photons at offset
``r`` gives an expected late-minus-early count of ``S*r/(32*4096)``. With the
weight spread as ``W/512`` per symbol, the expected ``Dx'`` is
``S*rho*W*87,381/2**27``, so ``rho = 2**27*Dx'/(87,381*W*S)``, and
``16*log2(2**27/87,381) = 169.36`` is rounded to 169. Removing ``T`` also
removes the part of ``Ls - Es`` that the rate itself makes, which leaves the
rate scaled by ``1 - c**2/87,381``: 3% low at ``c = 54``. This gain error is
relative, so the timing loop removes it over a few frames.

Error of the rate read
^^^^^^^^^^^^^^^^^^^^^^

With a centre offset ``r0`` and no drift, the rate read differs from 0 by
three terms.

1. The centroid error. ``T`` uses ``X2/W2`` for ``c``, and an error ``dc``
   reads as a rate of ``r0*dc/85.3``. ``X2/W2`` follows ``c`` where the
   posterior finds the pulses, so that ``wt/255`` is close to the
   probability that a slot holds the pulse, and where the signal level is
   the same over the frame. A signal level that changes within the frame
   moves ``c`` but not ``X2/W2``: levels of 0.73 and 1.27 of the mean in the
   two halves give ``c = 69`` and a share of 24 at ``r0 = 30`` by the
   formula, and the model reads 12 to 15 (Rate study). In a frame decoded
   from the start values with ``r0`` near the slot edge, the first passes
   take many dark slots for pulses, and ``X2/W2`` lies far from ``c``. A
   symbol whose pulse slot and a dark slot both carry weight puts part of
   its squared weight on the dark slot, and where that happens more in one
   part of the frame, ``X2/W2`` moves off ``c`` and ``T`` adds a share that
   ``Dx`` does not hold.
2. The selection of dark counts. With tables built for a large offset, a
   slot whose dark counts fall on the late side gets more weight than one
   whose counts fall on the early side, so the slots without the pulse add
   to ``Ls - Es`` in proportion to the dark rate. Where the dark rate changes
   over the frame, that part is not in proportion to ``c`` and reads as a
   rate. It falls as the passes sharpen the posterior.
3. The scatter. With the weight spread evenly, the standard deviation of
   ``rho`` is about 3.5 times that of ``r0`` (see Resets, dark and faint
   frames).
4. The count limit. Counts saturate at 3, so the late-minus-early count of
   a bright pulse near the slot edge is less than the linear model that the
   constant 169 assumes, and more so where the dark rate is higher. This
   lowers the gain, and where the dark rate changes over the frame it adds
   a share of its own.
5. The rounding of ``lg``. Its 1/16-octave steps give ``T`` an error of
   -8% to +4%, a rate of up to 1.6 at ``r0 = 30`` and ``c = 54``.

The model study (:doc:`model_study`, Rate study) measures the three terms
together, on three frames at a time binned with code 0 as in
``drift_uneven``, two passes a frame, ten seeds at ``r0 = 30`` and ten at
``r0 = -30``. Frame 0 is decoded from the start values and frames 1 and 2
from the seed of the frame before. With the weight made uneven by the dark
rate (halves, quarters, a ramp), the share left in the rate of a seeded
frame is within 2, its standard deviation at most 3.3, and 1 or 2 of 40
seeded frames read beyond 6. With even weight the standard deviation is 2.5.

The bound on the rate read with no drift and ``|r0| <= 30``, after the last
pass of a frame seeded by a decoded frame, is therefore 6, about twice the
largest standard deviation, and the testbench holds its cases to it. It is
not a hard limit, because the scatter has no bound.

A frame decoded from the start values (the first after a core reset or a
dark frame) is held to the same bound after eight passes, the default. With
``r0`` near the slot edge and the dark rate uneven, frame 0 of the runs
``drift_ramp_passes8`` and ``drift_rate_offset_passes8`` reads -4 against 6
and -9 against the interval of -22 to -5 given below for a true rate of -16,
in the model and in the testbench. With two passes a frame the rate of such
a frame misses the bound. The same frames then read -8 and 6 (``drift_ramp``
and ``drift_rate_offset``), and over the model study's seeds a share of up to
13 is left (R33, open). At eight passes the scatter is wider than the
two-pass figures above. With the dark rate uneven by halves or quarters, 3 or
4 of 20 first frames and 4 to 6 of 40 seeded frames read beyond 6, and the
seeded frames keep a mean share of about 3 (:doc:`model_study`, Rate study).

A signal level that changes within the frame is outside the bound and stays
open in the design review. It leaves its own share, ``r0*c/85.3``, 12 to 15
for levels of 0.73 and 1.27 of the mean in the two halves (R34).

With a true rate on top of an offset, the read is the true rate scaled by
``1 - c**2/87,381``, with the same error, as long as the drifted offset stays
inside the slot, ``|r0| + |rho|/2 <= 32``. Beyond it the pulse crosses the
slot edge in part of the frame, the early-late split of those symbols
saturates (every pulse photon on one side) and the read falls toward the
slope of the saturated ramp: 10.9 for ``r0 = 30`` and ``rho = 16``, 18.5 for
``rho = 31``. The read is then bounded by that slope and by the true rate,
each widened by the bound above. The timing loop moves the grid by the rate
read, and the frames binned with the new code measure the rest.

Four tables
^^^^^^^^^^^

Table ``j`` (0 to 3) is built for the drifted offset at the centre of quarter
``j`` of the frame (symbols ``128*j`` to ``128*j + 127``), where the mean of
``x(m)`` is ``256*j - 384``:

::

   k(j) = 2*j - 3                                          -3, -1, 1, 3
   d(j) = sign(k(j)*rho) * ((|k(j)|*|rho| + 4) >> 3)       rho*k(j)/8, half away from zero
   r(j) = sat(r0 + d(j), -32, 32)
   T(j) = the table built from (S, D, r(j))

``rho`` here is the rate chosen for the pass. ``|d(j)|`` is at most 12. The
slot LLRs of symbol ``m`` are looked up in table ``j = m >> 7``. The quarter
boundaries lie halfway between the quarter centres, so every symbol uses the
table built for the offset nearest its own ``r(m)``. With ``rho = 0`` the four
tables equal the base table built from ``(S, D, r0)``.

Each table is held in a factored form. ``C`` is common to the four tables,
and ``A(j)`` and ``B(j)`` are ``A`` and ``B`` of Branch-metric table with
``r = r(j)``:

::

   T(j)[4*l + e] = sat(((e*A(j) + l*B(j) + 2) >> 2) - C, -127, 127)

``C`` lies in ``0 .. 92`` (7 bits unsigned), and ``A(j)`` and ``B(j)`` lie in
``0 .. 271`` (9 bits unsigned). The estimator computes the eight gains one a
cycle on the base's multiplier and log unit. It writes them with ``table_write``
into the branch metric as one 79-bit parameter word, with ``C`` in bits
``[6:0]``, ``A(j)`` in bits ``[18*j+15:18*j+7]`` and ``B(j)`` in bits
``[18*j+24:18*j+16]``. The estimator's 128-bit table shift register and its
serial entry generator are removed. Four builds of the base kind in series
would spend 64 cycles on the entries alone and write the last table about 90
cycles after the last count read, and four stored 128-bit tables would add
384 flip-flops.

Table path
^^^^^^^^^^

The branch metric keeps the base's 128-bit table register (the lookup
register), and it alone feeds the 16 slot lookups. The lookup cycle is
therefore the base's: the lookup register and the count read register drive a
16-to-1 selection per slot into the LLR register, with no table selection in
that cycle. The table is chosen one cycle earlier:

1. In cycle ``c`` the inner detector drives the count read address of symbol
   ``m``.
2. In cycle ``c + 1`` a 2-bit quarter register holds ``m >> 7`` (address bits
   ``[8:7]``, registered beside the delay that makes ``count_valid``). The
   expansion logic selects ``A(j)`` and ``B(j)`` of that quarter, forms the 16
   entries of ``T(j)`` and presents them to the lookup register, which loads
   them at the end of the cycle.
3. In cycle ``c + 2`` the counts of symbol ``m`` are in the count read
   register and ``T(m >> 7)`` is in the lookup register, and the lookups
   proceed as in the base.

The expansion forms ``v = e*A(j) + l*B(j) + 2 - 4*C`` for each entry and
saturates ``v >> 2`` (arithmetic) to ``-127 .. 127``, which equals the formula
above. ``v`` lies between -366 and 1,168, so its adders are 12-bit two's
complement. At 11 bits ``S = 4096``, ``D = 1``, ``r = 0`` and ``e = l = 3``
would give 1,034, which wraps to -1,014.

The lookup register loads in every cycle that follows a count read of the
inner detector, so it holds ``T(m >> 7)`` in every cycle in which
``count_valid`` is high for symbol ``m``. A load that would not change its
value may be skipped, except the first load after a ``table_write``. Count
reads of the estimator do not load it. The expansion path (a 4-to-1
selection, three levels of 12-bit adders and the saturation) runs from
register to register inside channel A and is planned at about 4.5 ns of the
8.70 ns period, an estimate.

Estimate schedule
^^^^^^^^^^^^^^^^^

Cycles are counted from cycle ``t0``, in which the estimator drives the read
request of symbol 511. The read data is registered in ``t0 + 2``, the input,
beat and sum registers take three more cycles, and step 0 is cycle
``t0 + 5``, in which the frame sums are complete. The estimator has one log
unit, one exponent accumulator, one power unit and one two-stage multiplier,
as in the base, and the drift revision adds a second exponent accumulator
(the rate exponent) that shares the log and power units.

The units have fixed latencies. A log operand loaded in step ``s`` gives its
``lg`` (and a zero flag) in step ``s + 2``. The power unit works on the
exponent held in step ``s`` and its result is held in step ``s + 1``. A
multiplier operand loaded in step ``s`` gives ``S`` times it in step
``s + 3``, and ``level = (product >> 6) + D`` in the same step. A register
written in step ``s`` holds the new value from step ``s + 1``. The log
operand is ``W`` in every step not listed, and its result is then unused.

.. list-table::
   :header-rows: 1
   :widths: 7 17 17 27 32

   * - Step
     - Multiplier operand
     - Log operand
     - Exponent and power unit
     - Registers written
   * - 0
     -
     -
     -
     - ``Es + Ls``, ``Et + Lt``, ``N``, ``Ls - Es``. Drift: ``Dx``, ``X2``
   * - 1
     -
     - Drift: ``W2``
     -
     - ``Dn``, ``|Ls - Es|``. Drift: ``|X2|``
   * - 2
     -
     - ``Dn``
     -
     -
   * - 3
     -
     - ``N``
     - Drift: rate exponent = ``-lg(W2)``
     -
   * - 4
     -
     - ``Es + Ls``
     - exponent = ``lg(Dn) - 16``
     -
   * - 5
     -
     - ``W``
     - exponent -= ``lg(N)``
     -
   * - 6
     -
     - ``|Ls - Es|``
     - power of exponent, ``k = 12``. Exponent = ``lg(Es + Ls)``
     -
   * - 7
     -
     - ``W``
     - exponent -= ``lg(W)``
     - ``D``
   * - 8
     -
     - Drift: ``|X2|``
     - power of exponent, ``k = 12``. Exponent = ``lg(|Ls - Es|) + 272``.
       Drift: rate exponent += ``lg(|Ls - Es|)``
     -
   * - 9
     -
     -
     - exponent -= ``lg(W)``
     - ``S``
   * - 10
     -
     - ``S``
     - Drift: rate exponent += ``lg(|X2|)``
     -
   * - 11
     -
     - ``W``
     - Drift: power of rate exponent, ``k = 0`` (``T``)
     -
   * - 12
     -
     -
     - exponent -= ``lg(S)``. Drift: rate exponent = ``169 - lg(S)``
     - Drift: ``Dx'``
   * - 13
     -
     -
     - power of exponent, ``k = 0``. Drift: rate exponent -= ``lg(W)``
     - Drift: ``|Dx'|``
   * - 14
     - 369
     - Drift: ``|Dx'|``
     -
     - ``r0`` (from the seed in a seed build)
   * - 15
     - base ``32 - r0``
     -
     -
     - Pass result when ``E`` is clear
   * - 16
     - base ``32 + r0``
     -
     - Drift: rate exponent += ``lg(|Dx'|)``
     -
   * - 17
     -
     - ``D``
     - Drift: power of rate exponent, ``k = 0`` (``|rho|``)
     - ``C``
   * - 18
     -
     - base ``Se + D``
     -
     - Drift: the pass's rate (from the seed in a seed build)
   * - 19
     -
     - base ``Sl + D``
     - exponent = ``lg(D)``
     - Drift: ``r(0)`` to ``r(3)``, and the pass result when ``E`` is set
   * - 20 to 23
     - Drift: ``32 - r(0)`` to ``32 - r(3)``
     -
     -
     - base ``A``, ``B`` in steps 20 and 21
   * - 24 to 27
     - Drift: ``32 + r(0)`` to ``32 + r(3)``
     -
     -
     -
   * - 23 to 30
     -
     - Drift: ``Se(0) + D`` to ``Se(3) + D``, then ``Sl(0) + D`` to
       ``Sl(3) + D``
     -
     -
   * - 25 to 32
     -
     -
     -
     - Drift: ``A(0)`` to ``A(3)``, then ``B(0)`` to ``B(3)``, each
       ``lg(level) - exponent``
   * - 21 to 36
     -
     -
     -
     - base: one table entry a step into the shift register
   * - 37
     -
     -
     -
     - ``table_write`` high. The branch metric loads the table (base) or the
       parameter word (drift) at the end of the step.

Entries marked base are the base revision's and are not used by the drift
revision, which may leave those operands unloaded. ``Dx'`` and ``|Dx'|`` are
loaded only in steps 12 and 13, and ``Dx'`` holds its sign until step 18. A
zero log operand or a zero power result forces the fixed result of its chain
(``D = 1``, ``G = 0``, ``r = 0``, ``T = 0``, ``rho = 0``). In a zero chain
the rate exponent carries a zero flag, set from the log zero flags of
``W2``, ``|Ls - Es|`` and ``|X2|`` for ``T``, and of ``S`` and ``|Dx'|`` for
``rho``. Step 12 starts the chain of ``rho`` and takes its zero flag from
``lg(S)`` alone, so a zero ``T`` never forces ``rho`` to 0.

The estimate has no divider. Every quotient is a difference of ``lg``
values in an exponent accumulator, followed by a step of the power unit. The
drift solve takes ``lg(W2)`` from the log unit's operand in step 1, which the
base leaves unused, so that its rate exponent starts from ``-lg(W2)`` in step 3
and the steps from 8 on are those of release 1.1, with ``lg(|Ls - Es|)`` added
in step 8 where it was set before, and no ``lg(W)`` in step 9. The
multiplier is used by the base steps 14 to 16 and by the drift steps 20 to
27, as before.

The table is written in step 37, cycle ``t0 + 42``, 30 cycles inside the
72-cycle bound, in both revisions and with either value of ``E``. The drift
revision's gains are complete in step 33, and the steps up to 37 are kept so
that the two revisions stay cycle for cycle the same. The pass result
(estimates, correction record and seed) is written in step 15 for a frame
taken with ``E`` clear, as in the base, and in step 19 for a frame taken with
``E`` set, when the rate is known. ``MIN_RATE_SIGNAL`` is compared in step 18.

The seed build enters at step 14 in the cycle after ``seed_start``. It takes
``r0`` from the seed in step 14 and the rate from the seed in step 18, skips
steps 0 to 13, makes no pass result, and writes the table in step 37,
24 cycles after ``seed_start``, as in the base. With ``OUTER_STEPS = 1`` the
outer phase outlasts the estimate by far, so the pass length and the frame
period are the base's.

Timing loop
^^^^^^^^^^^

Each count buffer records the whole code in force while it filled, the offset
``c_buf`` and the rate ``rho_buf``, and the frame's age. The age of a buffer
is cleared by the frame start that begins a frame in it. It is incremented by
every later captured frame start (``tt_frame_start`` with ``tt_valid``),
whether its frame is kept, dropped or cut short, and saturates at 63 (6 bits).
Every frame start counts, because the time-tagger's grid moves with time
whether or not the block keeps the frame.

With ``E`` the value of ``DRIFT_ENABLE`` sampled when the frame was taken and
``rho`` the rate chosen for the pass, every pass reports:

::

   o       = wrap10(c_buf + r0)                  as in the base
   rho_abs = sat(rho_buf + rho, -31, 31)         0 if E is clear

At the end of the last pass, if ``S >= MIN_SIGNAL``, the estimator writes the
correction record and the seed, and the record becomes pending:

::

   record  = (o, rate, age)      rate = rho_abs, or 0 if E is clear
   seed    = (S, D, o, rho_s, age)
             rho_s = rho_abs, or rho_buf if E is clear

``o`` and ``age`` are shared by the two, and the age is the frame's buffer age,
which goes on counting captured frame starts in the record in the same way. A
frame start captured in the cycle of the copy is counted. A frame with ``E``
clear sends rate 0, as in the base, but seeds the rate that its grid was
binned with, so that a later frame with ``E`` set starts from the rate in
force. A frame whose final ``S`` is below ``MIN_SIGNAL`` is taken as dark, as
in the base. It loses the seed and makes nothing pending, but the record and
its age are kept.

A correction is sent just after a captured frame start when the record is
pending, and also at every captured frame start while the record holds a
nonzero rate, unless ``HOLD_CORRECTION`` is set (see Held correction). The code sent carries the record's rate and the record's offset
moved forward to the frame it will first apply to:

::

   L    = age + 1                              1 .. 64, age counting this frame start
   code = wrap10(o + L*rate)

``L`` counts the captured frame starts from the measured frame's own up to and
including the one that sends the code, so of two frame starts captured in
consecutive cycles each sends with its own count, the second one more.

Normally the frame measured is ``F``, its record is made during frame
``F + 1``, it is sent at the frame start of ``F + 2`` with an age of 2, and it
applies from ``F + 3``, so ``L = 3``. A frame delayed by backpressure or by a
drop gets a larger ``L``. With the rate 0 the code is ``o``, as in the base.
Because every frame start sends the record moved forward while a rate is in
force, the code goes on moving through dropped frames and through up to 63
frame starts without a new record, such as dark frames. After that the age
saturates and the code stops moving. It keeps pace with the drift only to the
precision of the rate in force, so frame starts without a new record and
dropped frames can take the residual to the slot edge (:doc:`interface`,
Timing correction); the loop's figures below hold for frames back to back.

The first tables of a frame ``G`` taken with a seed are built from:

::

   d        = age - age_G                        frame starts from the seed's frame to G's
   r0       = sat(wrap10(o + d*rho_s - c_buf), -32, 32)   d*rho_s taken as 0 if E is clear
   rho_seed = sat(rho_s - rho_buf, -31, 31)      0 if E is clear

with the seed's ``o``, ``rho_s`` and ``age``, and ``c_buf``, ``rho_buf`` and
``age_G`` of G's buffer, all read when G is taken. ``E`` here is G's own.
Normally ``d = 1``. After a core reset or a dark frame the first tables are
built from ``START_SIGNAL`` and ``START_DARK`` with ``r0 = 0`` and
``rho_seed = 0``. ``rho_seed`` is kept for the whole frame, for the faint-pass
rule of Drift solve.

The term ``L*rate`` is what keeps the loop stable under a constant drift.
Without it, a drift of ``R`` per frame with frames back to back leaves a
centre residual of ``3*R`` once the loop has settled, which passes the base's
range of 32 at ``R = 11`` and then grows. With it, the code that applies from
frame ``F + 3`` is the offset measured in ``F`` moved forward by ``3*R``, and
the residual returns to 0 once the rate has been measured.

The same term projects the scatter of each frame's rate read ``L`` frames
ahead. At two passes a frame that scatter is about 3.5 code steps, so the
settled residual spreads by about 12 around 0, against the slot edge at 32.
The model keeps the testbench's claims for the loop (every settled residual
within 20, their mean within 8) on the drift runs' own seeds, but not on
every other seed: at a rate of 31, frames leave the slot on 5 of 8 seeds
(:doc:`design_review`, R38 and R46). No loop filter is specified.

The time-tagger applies the offset and the rate of a code together, from its
next frame start, as a ramp centred on the offset that restarts at every
frame (:doc:`interface`, Timing correction). The code recorded with a buffer
therefore describes the whole grid of its frame. The block does not depend on
the time-tagger's rounding of the ramp, which appears in the counts as a
residual offset of at most half an interpolator step. Because every pass forms
the absolute rate from the rate in force and its own residual, an error in one
frame's rate is measured as residual by the first frame binned with it and is
not accumulated.

The centre offset wraps as in the base. Within a frame the ramp can take a
symbol's offset past 511 or -512 (with ``c = 500`` and a rate of 31, symbol
511 is binned at 515.5), and the time-tagger carries the symbol as it does
for a wrapped code, so the frame shows no step. The rate saturates and never
wraps.

Held correction
^^^^^^^^^^^^^^^

The drift revision takes the metal revision's ``HOLD_CORRECTION`` whole: the
register, its reset, its read-back and the gate on the pending flag
(Metal revision). With a rate in force the bit also holds the moved record,
which is sent at every captured frame start otherwise (:doc:`interface`, Held
correction in the drift revision). In the cycle after a captured frame start
(``t + 2`` at the pins) the record decides:

::

   bounded  = code_rate != 0 or rate != 0 or DRIFT_ENABLE
   one      = 1 <= |code_rate| <= 3
   end      = start and HOLD_CORRECTION and bounded and (not one or held)
   released = not HOLD_CORRECTION or end
   send     = start and released and (pending or rate != 0)
   clear    = start and released                        the pending flag

Both take the bit in the same cycle, as in the metal revision. ``code_rate``
is the rate field of the code on ``tt_correction``, ``rate`` the record's, and
``held`` a flag that each captured frame start sets if it is held and clears if
it is released. A clear and a set between two frame starts therefore leave the
count as it was (design review R67). ``end`` clears ``HOLD_CORRECTION`` and sets
``HOLD_ENDED`` in the register unit, whose clock gate it opens, and wins over a
write to ``CONTROL`` in the same cycle. Without a bound (a field of 0 and
``DRIFT_ENABLE`` clear) ``end`` is 0 and the record decides exactly as in the
metal revision. The age counts
the frame start whatever the bit, so ``L = age + 1`` at the release counts the
captured frame starts from the measured frame's own to the frame that the code
first applies to, held ones included, and the code sent is moved to that
frame, as at any other frame start. ``L`` grows with the hold only while no
newer record is made. With frames decoded during the hold the record is
renewed every frame, and ``L`` is 3 at a loop delay of 3 whatever the hold. The bit reaches the record from the
register unit's register through one gate into the send and pending
registers, as in the metal revision and as ``PASSES_MINUS_ONE`` and
``DRIFT_ENABLE`` reach their units. No register is added on the way, because
one would sample the bit a cycle earlier than the metal revision does.

The testbench runs the metal revision's ``hold``, ``hold_race`` and
``hold_registers`` on the drift revision with ``DRIFT`` clear. Its run
``drift_hold`` holds the correction with a rate in force in two cases. In
``drift_hold`` (one pass a frame, a drift of 2) the bit is set over three
frame starts, a dark frame among them, which is longer than the limit at its
rate field, so the block ends the hold at the second start.
After the release the bit is set again with a rate in force, kept through an
APB reset that spans a frame start, and cleared by a core reset. In
``drift_hold_longest`` frames come back to back at a drift of 5, and the bit
is held for the limit that the held code's rate field of -1 gives, one frame
start. The hold starts from a residual of 19 with the held rate six codes off
the drift, so its two frames binned with the held code reach 24 at the centre
and 27 at a frame end. Both cases check the code sent at the release, with
its ``L``, against the model, check that every frame binned with the held
code reads its residual inside the slot, and hold the frames after the
release to the timing loop's bounds (a residual read within 20, its mean
within 8, and a rate read within 6 of the drift).

The longest hold follows from the residuals of the frames binned with the held
code. Let the last code sent before the hold leave at frame start ``s``, moved
to frame ``s + 1``, and let the true centre offset move by ``R`` from one frame
start to the next. A hold of ``N`` captured frame starts covers the starts of
frames ``s + 1`` to ``s + N``, and the releasing frame start ``s + N + 1``
still starts a frame binned with the held code, because a code applies only
from the frame start after the one that sent it. Frame ``s + 1 + j`` therefore
has the centre residual ``e + j*R`` for ``j`` from 0 to ``N``, where ``e`` is
the residual that frame ``s + 1`` would have had without the hold. Within each
frame the held rate ``rho`` leaves a ramp of ``(R - rho)*x(m)/1024``, at most
``|R - rho|/2`` at the ends. Every symbol stays within the range in which the
counts are modelled, the tables are built and ``r`` is read (-32 to 32) when

::

   |e| + N*|R| + |R - rho|/2 <= 32

The settled residual is held within 20 by the drift runs (Timing loop), and
the rate read within 6 of the drift (Error of the rate read), so

::

   N*|R| <= 32 - 20 - 3 = 9

Firmware does not know ``R``. It reads ``rho``, the rate of the code in force,
and by the same bound ``|R| <= |rho| + 6``, so the limit is

::

   N_max = floor(9/(|rho| + 6))

which is one frame start for ``|rho|`` from 1 to 3 and none from 4 up
(:doc:`interface`, Held correction in the drift revision). A field of 0 shows
no measured rate after a core reset or after a code from a frame taken with
``DRIFT_ENABLE`` clear, so no hold is allowed on it with ``DRIFT_ENABLE`` set.
A limit keyed on ``R`` itself (``floor(9/|R|)``, 9 starts at ``|R| = 1``) would
be longer, but a rate field that misses ``R`` by a few codes changes it
several times over. Both terms are statistical, as their sources say (R38,
R46 and R47 of :doc:`design_review`), so the limit is as firm as the loop's
claims. A hold started with the residual near its mean (within 8) has about
12 codes more, which the limit does not count on. With a rate of 0 and
``DRIFT_ENABLE`` clear the limit is the metal revision's, the grid's own drift
against the held code.

The limit counts captured frame starts, which firmware cannot see, and a
start captured during the write that sets or clears the bit may or may not
be held. The block therefore counts the starts that it holds and ends the hold
at the limit itself (:doc:`interface`, Hold bound in the drift revision), so
neither a late clear, a write lost to an APB reset nor an APB reset that spans
the hold can lengthen it. The limit follows the code in force, which cannot
change while the bit is set, and ``DRIFT_ENABLE``, which firmware can write
during a hold. The count and ``HOLD_ENDED`` are core-domain registers read
through the register handshake, so the bound adds no crossing.

The age at the release is ``N`` more than without the hold only while no
newer record is made. With every held frame dark it reaches ``N + 3`` at a
loop delay of 3, so ``L = N + 4`` (``N + 3`` at a delay of 2), 5 within the
limit and 13 for nine held starts, far from the saturation at 63.

The seed and the start values are taken against each buffer's own code, so a
correction computed during the hold but not sent changes neither. The first
tables of a frame ``G`` binned with the held code are built from
``r0 = sat(wrap10(o + d*rho_s - c_buf), -32, 32)``, where ``d`` counts the
held frame starts since the seed's frame, so ``r0`` is the seed's prediction of
G's residual, ``e + j*R``, and grows with the hold. ``rho_seed = rho_s - rho_buf``
is about ``R - rho``, near 0. A frame that follows a dark frame or a core reset
starts from ``r0 = 0`` and ``rho_seed = 0``, that is from the held grid, and
its passes find the residual from there. Near the slot edge such a frame reads
its rate as poorly as the first frames of R33.

Beyond the limit a frame's residual can pass 32. The read of ``r`` saturates at
32 and the tables stop at it, so the record falls behind the true offset by
the excess and the code sent at the release carries it forward. Once a pulse
lies more in the neighbouring slot than in its own, the decoder takes that
slot for it and the loop can lock a whole slot away (:doc:`interface`, Held
correction in the drift revision). This is reasoned from the count model, whose
channel stops at the slot edge. It is not simulated.

Resets, dark and faint frames
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A core reset returns the rate field, the recorded rates and ages, the
configuration and the estimates to their reset values, and loses the seed,
the record and any pending correction. The first frame after it is decoded
from the start values with ``r0 = 0`` and ``rho_seed = 0``, so its first four
tables are equal. An APB reset alone changes nothing in the core domain,
``DRIFT`` and ``MIN_RATE_SIGNAL`` included.

A dark frame loses the seed, so the frame that follows it starts from the
start values with ``r0 = 0`` and ``rho_seed = 0``. It keeps the record, so a
rate in force goes on moving the code at every frame start.

A pass whose ``S`` is below ``MIN_RATE_SIGNAL`` uses ``rho_seed`` for its
tables and reports ``rho_abs = sat(rho_buf + rho_seed, -31, 31)``, the best
rate known before the frame. A frame that ends so with ``S >= MIN_SIGNAL``
corrects the offset and keeps the rate. The rule applies pass by pass, so a
faint frame can use its measured rate in some passes only. With the weight
spread evenly, the standard deviation of ``rho`` is ``sqrt(1024**2/87,381)``,
about 3.5 times that of ``r0``. The offset error it leaves at the ends of a
frame (half of ``rho``) is then about 1.7 times that of ``r0``, and the same
precision needs about three times the signal, so the reset value of
``MIN_RATE_SIGNAL`` is three times that of ``MIN_SIGNAL``. The ratio keeps a
faint frame's rate out only where ``MIN_SIGNAL`` keeps noise out. A frame
without signal nearly always reads more than ``MIN_SIGNAL``'s reset value. It
reads more than ``MIN_RATE_SIGNAL``'s with one pass at every dark rate and
with two or three passes at dark rates of 0.1 and up, and with more passes
part of such reads lie above it (Frames and the timing loop). At the reset
values such a fade is therefore seldom taken as dark, and where its read lies
above ``MIN_RATE_SIGNAL`` it records a rate measured on noise. Taking fades as
dark needs ``MIN_SIGNAL`` above that read at the link's dark rate,
``START_SIGNAL`` at least ``MIN_SIGNAL``, and ``MIN_RATE_SIGNAL`` above
``MIN_SIGNAL``.

Configuration and status
^^^^^^^^^^^^^^^^^^^^^^^^

The drift revision adds the registers ``DRIFT`` and ``MIN_RATE_SIGNAL`` and
the rate fields of ``OFFSET`` (:doc:`interface`, Register map). They are in
the core domain with the other configuration registers, so a core reset
returns them to their reset values and an APB reset alone leaves them as they
are. ``DRIFT_ENABLE`` resets to 0. A time-tagger that does not apply the rate
must never receive one, so only software that knows its time-tagger sets the
bit. The drift mode also waits for the Doppler-rate requirement to be
approved, and with the bit clear the base testbench runs on the drift
revision unchanged. The new registers sit at ``0x034`` and ``0x038``, and
``0x02C`` and ``0x030`` stay unmapped in both revisions, so that the
addresses next to the base register map keep their base outcome.

Area and utilization
^^^^^^^^^^^^^^^^^^^^

The drift revision keeps the base outline, macros and regions (see
Floorplan). The core of 1,717.92 x 1,319.22 um holds 883,954 um2 of macros
and leaves 1,382,361 um2 for standard cells. The base's placed database holds
702,331 um2 of cells, a utilization of 50.8%. The estimate of the drift
revision's additions per unit is below.

.. list-table::
   :header-rows: 1
   :widths: 18 52 12 18

   * - Unit
     - Added (removed)
     - Flip-flops
     - Cells (um2, estimate)
   * - ``estimator``
     - ``PE``, ``PL``, ``PW2``, ``Dx`` and ``Dx'``, ``X2``, ``|X2|`` and
       ``|Dx'|``, the squared weights of a symbol, their sum and ``W2``, the
       32-bit log operand, the rate exponent, the 31-bit power
       result, the rate, ``rho_seed`` and ``r(0..3)``, eight gains, the
       record's rate and age, the seed's rate, the rate of the buffer code,
       correction and estimate, the sampled ``E``, and the two small
       multipliers of the prediction (the 128-bit table shift register and
       the entry generator)
     - +413 (-150)
     - 46,000
   * - ``branch_metric``
     - Parameter word, quarter register, expansion logic (4-to-1 selection,
       18 adders of 12 bits, 16 saturations)
     - +81
     - 17,200
   * - ``ingest``
     - Rate and age of the two buffer records, the rate of the pending code
       and of the port register
     - +42
     - 3,600
   * - ``apb_registers``
     - ``DRIFT``, ``MIN_RATE_SIGNAL``, read path widened from 26 to 32 bits
     - +29
     - 2,800
   * - Total
     -
     - +415 net
     - 69,600

The figures count 68 um2 per scan flip-flop with its tie cell and 40 um2 per
adder bit (the kit has no full-adder cell), from the kit's slow library. With
about 10% for buffering and repair at placement, the drift revision places
about 76,600 um2 more than the base, 10.9%, for a utilization of about 56.3%.
These are estimates, not results of a synthesis of the drift RTL. The
squared weight of release 1.2 accounts for 45 of the flip-flops and about
9,000 um2, taken from its synthesis.

The regions were checked by the drift-size placement (``make drift-size``),
which places the base netlist in the base floorplan with 55,356 um2 of
padding on the estimator and branch-metric cells. At its global placement the
base cells take 691,945 um2 (50.1%) and the padded design 54.1%. Its region
densities are given in Floorplan, and no region that holds drift logic is
above 60%. The padding is about 11,000 um2 below the estimate above, which
adds about 0.8 points on average.

The drift RTL of release 1.1 synthesized to 39,944 cells and 638,814 um2 of
standard cells, 10.4% over the base's 578,777 um2, and placed at
768,017 um2, 55.6% (run 7). The drift RTL of release 1.2 synthesized to
40,748 cells and 647,879 um2, 11.9% over the base against the planned 8%,
and placed at 777,472 um2, 56.2% (run 11). Its own placement put channels A
and B at 62.3% and 62.4%, the strip beside alpha at 59.9%, the middle column
at 57.9% and the bank channels at 66.3% and 65.7%.

Measured by unit at synthesis (``make area-classes``, which counts a gate
with the unit whose registers its output cone reaches), the drift RTL of
release 1.2 adds 48,301 um2 to the estimator, 12,365 to the branch metric,
6,403 to ingest and 2,128 to the APB registers, 69,127 um2 in all against
the estimate of 69,600. The estimator and ingest are over their estimates
by 2,301 and 2,803 um2 and the branch metric is 4,835 under. In release 1.3
timing-driven placement buffered the nets while the cells were still spread,
which put the drift revision at 57.1% with the spare cells. With the
placement buffers of Floorplan (Tie cells and placement buffers), release 1.4
places the base at 50.7% and the drift revision at 56.3%, spare cells
included (run 15). Channels A and B are then at 62.1% and 63.3%, the strip
beside alpha at 62.8%, the middle column at 59.2% and the bank channels at
61.2% and 55.3%.

Layout of release 1.6
^^^^^^^^^^^^^^^^^^^^^

Release 1.6 places, clocks and routes the drift revision's standard cells
again with settings of its own (``eco/drift_settings.tcl``). The base and the
metal revision were closed with the older settings, which stay the flow's
defaults, so their layouts do not change.

*Parasitics.* From the clock tree on, each corner is timed and repaired on
the parasitics that sign-off uses for it: the kit's extraction rules, the cut
resistance that the technology LEF states (20 ohms a cut on Via1 to Via4,
where the platform's estimate values take 2), and the capacitance scaled by
1.12 at the slow corner and 0.88 at the fast one. Estimates take the
platform's wire values with the same scale. The repairs at placement and on
global routes aim low (0.1 ns and 0) and the repair on global routes changes
only the cells of failing paths, so that few cells move before detailed
routing. The routed repair aims at 0.55 ns, so that sign-off's slow corner
keeps 0.5 ns. The flow's extractor reads about 3% more wire capacitance than
sign-off's from the same rules, so the flow's final slack stays somewhat
below sign-off's (``runs/17_correlation.rst``).

*Estimator.* Its data flow splits it in two. The front end (the count and
weight registers and the per-symbol sums, about 71,000 um2) takes 64 bits of
counts each cycle from the count read registers in channel A and 64 bits of
posteriors from the posterior's band in channel B, and reduces them to
per-symbol sums. The back end (the accumulators, the solve and the table
generator, about 123,000 um2) takes those sums and sends the 79-bit table
parameters to the branch metric. Channel B and the strip east of alpha have
264,000 um2 free, which the whole estimator and the APB slave would fill to
about 80%. Placement regions that held the whole estimator there, with a
slice of the middle column, raised the first global route to 15,575 edges
over the adjusted capacity, and a region for the back end alone to 5,250,
because the placer keeps all other logic out of a region. The drift revision
therefore places the front end in channel A beside the count reads and the
back end in channel B and the strip, as the data flow pulls them, without a
region (93% and 92% of their area, ``make drift-unit-places``). The posterior
data and the per-symbol sums cross between the two channels in the middle
column beside count1 and the posterior. Releases 1.3 and 1.4 split the
estimator at no fixed line, with parts of the back end and the table in
channel A and the middle column, which doubled the nets across the split.

*Congestion.* The branch metric's table and lookup wiring is the densest in
the block, and it sits at the east mouth of channel A, where the nets
between the two west channels also pass. Its cells get one empty site on
each side during global placement. The die's west margin beside count1 and
the posterior, between the core and the die edge, is one routing cell wide,
and the nets between the ingest unit's record logic in channel B and its
port registers in channel A overflowed it. It is closed to signal wires,
2 um clear of the time-tagger pins, so those nets take the middle column.

*SRAM clock branches.* Each SRAM's clock pins hang on a buffer placed beside
the macro's pin edge, and its read registers on a second buffer below it.
The tree builder builds the read registers' tree first and then the tree
above the branch buffers, which it balances on their delay, and the clock
pins then go back onto their branch buffer where the builder put a buffer of
its own in front of them. The two clock paths of each SRAM meet at the
branch buffer, one level above the clock pin and two to four above the read
registers, so the timer removes 0.21 to 0.23 ns of pessimism on every read
path (run 17). The macro then leads its read registers by the levels of
their own tree, 0.07 to 0.27 ns at the slow corner, where the base leads by
the planned 0.4 ns. Timing repair makes up the hold that the smaller lead
leaves at the SRAM inputs (273 hold buffers, against 165 in release 1.4).

*Tie cells.* Synthesis drives each tied scan-out port through a buffer from
the constant net. The scan stitch gives the port to the chain's last
flip-flop, which left those eight buffers without a load, and design repair
later gave their inputs a tie cell of their own, which holds nothing else.
In the drift revision the stitch removes the buffers too. The base and the
metal revision keep the nine cells (65 um2).

Metal revision
~~~~~~~~~~~~~~

The metal revision is the base revision with ``HOLD_CORRECTION`` added as
bit 3 of ``CONTROL`` (:doc:`interface`, Timing correction and Metal revision
registers). While the bit is set, a captured frame start neither sends nor
clears the pending correction, and a newer correction still replaces it. The
first captured frame start that finds the bit clear sends the pending
correction as in the base. The drift revision has the same bit, which also
holds a record with a rate in force (Drift revision, Held correction).

With the bit clear the metal revision equals the base in every cycle, and
every access has the base outcome as long as each write to ``CONTROL``
carries 0 in bit 3. The loop is the base's (Frames and the timing loop).
While the bit is set every buffer records the held code, so the offset
estimate ``o = wrap10(c_buf + r)`` stays within 32 codes (half a slot) of
that code, and the correction sent at the release moves the grid by at most
that much. A hold is therefore meant to be short against the drift of the
grid.

The RTL change is kept as a patch against the base RTL, and the drift
revision's patch applies after it (Revisions). The layout is the base's routed database with the spare cells
connected. Every standard cell keeps its place, orientation and size, and no
cell is added or removed, so the base layers (wells, implants, diffusion,
poly and contacts), the outline, pins, SRAM placement, power grid and
utilization are the base's. Only Metal1 to Metal5 and Via1 to Via4 may change.
TopVia1, TopMetal1, TopVia2 and TopMetal2 carry only the power grid and stay
as drawn. The revision has its own sign-off configuration, ``ppmrx_metal``,
with the base's limits, which holds the placement, base layers, ports, pins,
pin order, outline and top grid layers to the base's routed database.

The new register is a spare ``sg13g2_dfrbpq_1`` on a leaf of the core clock
tree behind the register unit's clock gate, reset by the core domain's
synchronized reset. It takes its data from the APB side's holding register,
as ``PASSES_MINUS_ONE`` does, so it joins the scan capture masks
(:doc:`integration`). It joins one of the shorter scan chains through a
spare ``sg13g2_mux2_1`` that selects the scan input while ``scan_en`` is
high, so the eight chains stay balanced within one flip-flop. The write, the
read of bit 3 and the hold of the pending correction use spare nand2, nor2,
xor2, a21oi, inv_2 and mux2 cells. No tree buffer can be added or resized,
so the new sink goes on a leaf with fewer than eight sinks, and clock
insertion and skew are measured again on the routed metal revision. The
cells used and every connection made are listed in the metal revision's run
record.

Speed grade at 135 MHz
~~~~~~~~~~~~~~~~~~~~~~

The speed grade ``ppmrx_fast`` has the metal revision's function, with
``HOLD_CORRECTION``, and runs ``core_clk`` at 7.40 ns (135 MHz) instead of
8.70 ns. Its constraints are the base's with the period, the time-tagger port
and the bounds scaled to 7.40 ns (``constraints/func_fast.sdc``). The
time-tagger port keeps 65% of the period outside the block, 4.81 ns of input
and output delay. The decoded stream keeps 3.9 ns, APB keeps 8.0 ns of its
20 ns, and scan shift stays at 25 MHz. The scan pins take half a period
(3.70 ns), and the crossing and reset bounds one period. The limits, the
frame period of at most 17,600 cycles (130.2 us at 7.40 ns), the cells, IR
drop, layers, SRAM area and die area are the base's. The grade has its own
sign-off configuration with these limits.

The outline, pins, SRAM placement and power grid are the base's, and its
standard cells are synthesized, placed, clocked and routed anew, as the drift
revision's are (``eco/fast_settings.tcl``).

Period and the SRAM read
^^^^^^^^^^^^^^^^^^^^^^^^

The SRAM read sets the shortest period. In the kit's slow Liberty files
(1.08 V, 125 C) the 512-deep macros give read data after the rising clock
edge as below. The first point is the smallest clock slew and load of the
tables. The second is 0.107 ns of clock slew and 5.1 fF, which covers a
clock pin on a branch buffer and a read register less than 30 um away.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Macro
     - First point (ns)
     - 0.107 ns, 5.1 fF (ns)
     - With 5% derate (ns)
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 6.42
     - 6.47
     - 6.79
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 6.38
     - 6.43
     - 6.75
   * - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 6.36
     - 6.41
     - 6.73

These are the rising outputs, which are about 0.11 ns slower than the
falling ones. The constraints derate cell delays by 1.05 late. The read
register (``sg13g2_sdfrbpq_1``) needs 0.32 to 0.34 ns of setup on D at the
slow corner at the tables' first point, and about 0.35 ns with the 0.06 to
0.08 ns transition that the macro drives. With 0.26 ns of setup uncertainty,
the count and posterior read at 7.40 ns leaves

7.40 - 0.26 - 6.79 - 0.35 = 0.00 ns

for the wire and the clock, against 1.30 ns at 8.70 ns. At the tables' first
point it is 0.05 ns (6.42 x 1.05 = 6.74 ns), and the alpha and bank reads have
0.04 and 0.06 ns more. The period is therefore held by the macro's access
time, and the read closes only with a clock that reaches the macro ahead of
its read registers (Clock plan).

The base shows how close this is. Run 15 read the group "SRAM outputs to
registers" at +1.645 ns at 8.70 ns, with the SRAM clocks about 0.4 ns ahead,
and sign-off read the worst register-to-register path at +1.216 ns. The same
layout would give about +0.35 and -0.08 ns at 7.40 ns, since every path
between registers loses 1.30 ns. The read path closes at 7.40 ns with the base's lead, and the
register paths need about 0.1 ns from synthesis, placement and sizing at the
shorter period.

Budgets at 7.40 ns
^^^^^^^^^^^^^^^^^^

All budgets are at the slow corner with the 5% derate and 0.26 ns of setup
uncertainty. A register's clock-to-output is about 0.45 ns at the slow
corner (0.47 ns derated), so a path between two registers has
7.40 - 0.26 - 0.47 - 0.35 = 6.32 ns for its logic and wire, against 7.62 ns
in the base.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Path class
     - Budget
   * - SRAM read to its register
     - 0.00 ns without a lead (above). The lead of at least 0.20 ns gives the
       read path about 0.20 ns for less than 30 um of wire and margin.
   * - Register to SRAM address and data, setup
     - The macros' address and data setup is negative at the slow corner
       (-0.58 to -0.88 ns at 0.107 ns slews). The base planned about 5 ns of
       slack after its 0.4 ns lead, which is about 3.7 ns at 7.40 ns. Run
       15's worst such path read +2.862 ns at 8.70 ns, so about +1.56 ns at
       7.40 ns.
   * - Register to SRAM enable, setup
     - The enables (``MEN``, ``WEN``, ``REN``) need 0.31 to 0.52 ns of setup
       at the slow corner, so 7.40 - 0.26 - 0.47 - 0.52 = 6.15 ns, less the
       lead, is left for logic and wire. The count buffers' read enables
       come from the inner detector across the middle column with up to
       2.5 ns of wire. The lead is therefore held to at most 0.45 ns.
   * - Register to SRAM input, hold
     - Slow corner: 0.76 to 0.99 ns of macro hold on address and data at
       0.107 ns slews, plus 0.05 ns of hold uncertainty, less 0.43 ns of
       clock-to-output (0.45 x 0.95) and the lead (0.19 ns for 0.20 ns, after
       the derate), means that wire and delay cells must add at least
       0.42 ns. Fast corner: 0.25 to 0.37 ns of hold plus 0.05 ns, less
       0.19 ns of clock-to-output and about 0.08 ns of lead, means at least
       0.15 ns. The slow corner binds. The registers that drive a macro's
       inputs share less of the tree with it than its read registers do, so
       they see less lead.
   * - Inner state recursion
     - 6.32 ns for one two-way add-compare-select with its normalization.
       The recursion advances one symbol a cycle, which the architecture
       fixes.
   * - Table to the 16 slot lookups
     - 6.32 ns for the buffer tree from the table registers to the sixteen
       lookups and the lookup itself.
   * - Extrinsic maxima into the message banks
     - 6.32 ns for each of the two max-tree stages. The extrinsic registers
       drive the bank data inputs within the SRAM input budget.
   * - Interleaved addresses to the outer SISO
     - 6.32 ns from the address generators to the address registers, which
       drive the bank address pins within the SRAM input budget. Bank read
       data has 6.32 ns from its read registers into the outer SISO.
   * - Estimator's weighted sums
     - 6.32 ns from the count and weight registers to
       ``beat_early_weighted`` and ``beat_late_weighted``, which sum sixteen
       slots of a 2-bit count times an 8-bit weight in one cycle, and from
       those into the accumulators ``early_weighted`` and
       ``late_weighted``.
   * - Time-tagger input to port register
     - 7.40 - 4.81 - 0.26 = 2.33 ns, less the port register's clock deviation
       from the mean arrival (at most 0.3 ns) and its setup (0.35 ns), leaves
       1.68 ns for buffer and wire. Hold: 0.3 ns of minimum input delay.
   * - Port register to time-tagger output
     - 2.33 ns, less the same deviation and 0.47 ns of clock-to-output,
       leaves 1.56 ns for buffer and wire.
   * - Decoded stream
     - 7.40 - 3.9 - 0.26 = 3.24 ns inside the block, for the output
       registers' clock-to-output and wire, and for ``dec_ready`` to its
       first register.
   * - APB
     - 20 - 8.0 - 0.26 = 11.74 ns, as in the base.
   * - Clock-domain crossings
     - 7.40 ns on the wire between the domains, in both directions.
   * - Reset pins
     - 7.40 ns from ``core_rst_n`` and ``apb_rst_n`` to their loads.
   * - Other register-to-register paths
     - 6.32 ns.
   * - Clock insertion and skew
     - At most 2.7 ns of insertion and 0.6 ns of skew at every corner.

The budgets are checked on the placed database and on the routed one by the
path-class report (``flow/path_classes.tcl``). It prints, for each class,
the worst setup slack at the slow corner, the worst hold slack at the fast
corner where the class has a hold budget, the endpoint and the budget, and it
fails when a class matches no path. Hold into the macros at the slow corner
is read from the sign-off run, which times hold at every corner. Insertion and skew are measured by the
clock report, as in the base.

Clock plan
^^^^^^^^^^

The grade keeps the SRAM clock branches of release 1.6 (Layout of release
1.6). Each SRAM's clock pins hang on a branch buffer beside its pin edge, and
its read registers on a second buffer below it, so the two clock paths meet
one level above the clock pin and the timer removes the pessimism of the
tree above. In release 1.6 the macros led their read registers only by the
levels of the read registers' own tree, 0.07 to 0.27 ns at the slow corner
(run 17), which is too little at 7.40 ns.

Each macro's clock pin must lead its read registers by 0.20 to 0.45 ns at
the slow corner. The lower bound keeps the read path at least 0.20 ns of
slack, and the upper one keeps the enable paths theirs. The clock report
measures each macro's lead as its earliest read register's arrival less its
latest clock pin's at the slow corner, and fails outside these bounds. The lead is the delay of the read registers'
own branch below the point where it leaves the macro's clock pins, so it grows
with that branch's levels. The count and posterior buffers read into 64
registers and get four levels, while alpha and the banks read into 12 to 22
registers and get two, a lead of only about 0.15 ns. Every read branch is
therefore padded to the deepest one's levels, by buffers ahead of its read
buffer, before the rest of the tree is built and balanced on it. The levels
are the means, and the lead bounds are the rule. The macro's
clock pins stay on the branch buffer, so the two paths still meet one level
above the pin and the pessimism of the tree above is removed. Taking the
macro's pins from higher up the tree was not chosen, because a leaf net of the
tree already drives the cells' fanout limit of eight.

Padding delays the read registers, which count in the insertion. The tree is
balanced on them, so insertion grows by about one buffer. The tree builder is
also kept to ``sg13g2_buf_4``, ``sg13g2_buf_8``, ``sg13g2_buf_16`` and the
inverters of the same drives, since the weak cells that it placed near the
root made the drift revision's tree two levels deeper (run 18 gives the
trace). The macro then leads the registers that drive its inputs by about the
same amount, which costs the input paths 0.2 to 0.4 ns of their setup slack
(about +1.56 ns in the scaled run 15 layout) and gives their hold as much at
the slow corner and about 0.4 times that at the fast one.

The time-tagger port budgets are referenced to the mean clock arrival at the
block's registers (``at_mean_arrival`` in the constraints), which the chip's
clock tree balances against the time-tagger (:doc:`integration`). Only the
port registers' deviation from the mean is charged to the block, and the
budgets above allow at most 0.3 ns of it, where the base allowed 0.5 ns.
An early port register costs its input paths, and a late one its output
paths. In run 17 the earliest flip-flop arrived 0.07 ns before the mean and
the latest sink 0.28 ns after it at the slow corner. Insertion stays at most 2.7 ns and skew at
most 0.6 ns at every corner, measured by the clock report after clock tree
synthesis and on the routed database.

Synthesis and floorplan
^^^^^^^^^^^^^^^^^^^^^^^

The grade's sources are the base's with the metal revision's patch. They are
synthesized by the same synthesis script as the base, with
``constraints/func_fast.sdc``, so that synthesis sizes and restructures for
7.40 ns. The floorplan is taken from the base's routed database: outline, pins,
pin order, SRAM placement and orientation, keep-outs and power grid are the
base's, and a comparison of the two routed databases checks them. The core
leaves 1,382,361 um2 for standard cells, and the base placed 702,331 um2
(50.8%). The grade is held to the base's target of 51%, within 1.5 points,
since synthesis at 7.40 ns adds little area (run 18). The drift revision's
55% shows the room that is left for the buffering of the shorter period.
The read register bands, the time-tagger port strip and the spare cells are
placed as in the base. Unit regions, padding and the split of the
estimator may be planned anew from the grade's own placement, as the drift
revision's were.

RTL changes
^^^^^^^^^^^

The grade's RTL is the metal revision's. A change is made only where a
report shows that placement, sizing and the clock plan cannot close a path,
and it is kept as a patch applied after the metal revision's patch, so the
base sources stay as they are. With any such patch the locked bench still
passes, the frame stays within 17,600 cycles, the inner recursion still
advances one symbol a cycle, and the estimate still reaches the table within
72 cycles of the pass's last count read, with the bench's assertion of that
bound unchanged. Mutants that sign-off places on the changed lines are caught
by the bench or listed with the survivors.
