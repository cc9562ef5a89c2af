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
f      0  1  2  3  4  5  6  7  8  9  10  11  12  13  14  15
LOG    0  1  3  4  5  6  7  8  9  10 11  12  13  14  15  15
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
recorded against a frame binned with the old value. Because the correction
travels in the same direction as the data, the code wraps from 511 to -512
without a step. The time-tagger carries the whole symbol at a wrap, and every
difference of corrections is taken with ``wrap10``.

Loop delay: frame ``F`` is decoded while frame ``F+1`` fills. Its correction is
sent just after the first ``tt_frame_start`` that follows the end of its last
pass (normally that of frame ``F+2``), and applies from the next frame start
(normally frame ``F+3``).
