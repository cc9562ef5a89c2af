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
=====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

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

``OUTER_STEPS`` (1 or 2, default 2) sets how many trellis steps the outer SISO
takes per cycle, and with it most of the outer SISO's area and the pass length.
Its value is fixed after the first synthesis.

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

With ``OUTER_STEPS = 2`` the outer SISO finishes its 1,024 steps in 512 cycles
plus its window warm-up, before the estimator. The estimator's last count read
is in cycle 511 of the phase, so the table is written by about cycle 584 and
sets the length of the phase. The two inner phases add about 70 cycles of
pipeline fill and hand-over to their 1,024. A pass then takes about
1,024 + 70 + 584 = 1,680 cycles, and eight passes about 13,440. That leaves
about 60 cycles of the 13,500-cycle frame period for the seed table and the
frame hand-over.

With ``OUTER_STEPS = 1`` the outer phase takes 1,024 cycles plus the warm-up
(about 20 cycles) and the estimator finishes inside it. A pass takes about
1,024 + 70 + 1,044 = 2,140 cycles, and eight passes about 17,100. This misses
the frame period of the specification (13,500 cycles) with eight passes. It
meets it only with six passes or fewer (``PASSES_MINUS_ONE`` at most 5).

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
638,107 um2 of standard cells (40,852 cells with ``OUTER_STEPS = 2``). The scan
swap, tie cells and the repair during placement add about 5%, so the core is
sized for 1.05 times the synthesized area and comes to 1,767.36 x 1,357.02 um,
with a die of 1,774.08 x 1,364.58 um (1.300:1). The placed design then holds
763,547 um2 of standard cells in 1,514,389 um2 of core less macros, a
utilization of 50.4% (run 2). These dimensions are fixed for both revisions.
The RTL is frozen with them, and a later RTL change needs a reason from a
report, a review or a failing test.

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
     - count0 (up), channel A, count1 (down), posterior (up) back to back
       with count1, channel B, alpha (down) in the north-west corner
     - Channel A: time-tagger port registers, ingest, count read registers,
       branch metric toward its east mouth. Channel B and the strip east of
       alpha: estimator, posterior and alpha read registers, APB slave.
   * - East column, flush with the east edge
     - bank0 (up), channel C1, bank1 (down), bank2 (up) back to back with
       bank1, channel C2, bank3 (down)
     - Bank interfaces and read registers. Decoded stream registers at the
       east end of C1.
   * - Middle column
     - None
     - Inner detector on its west side, outer SISO on its east side,
       sequencer and the core side of the registers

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
     - At most 2.7 ns of insertion and 0.6 ns of skew.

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
has 2.46 ns of insertion and 0.51 ns of skew at the slow corner. Insertion and
skew are measured after clock tree synthesis and after routing by the
project's own script (``make clock-report``), and the figures are recorded in
``runs/``.

Revisions
---------

Two revisions are built, each with its own sign-off configuration and the
same limits. The base revision estimates one
timing offset per frame. The drift revision adds index-weighted early and
late accumulators and a drift solve to the estimator, and four branch-metric
tables chosen per symbol by the drifted offset. It carries the drift rate in
``tt_correction[15:10]``, which the base revision ties to zero.

The drift RTL is kept as a patch against the base RTL, which make applies to a
copy, so that the base sources and scripts stay as they are. The drift
revision reuses the base floorplan database (outline, pins, macro placement
and power grid), and only its standard cells are placed and routed again.
About 8% more logic in the same core gives 702,000 / 1,274,510, about 55%
utilization. The floorplan regions of the branch metric and the estimator are
sized for the drift revision from the start, and the table write still
follows the last count read of a pass by at most 72 cycles. A comparison of
the two routed databases checks that the outline, pins, macros and grid are
the same.
