Ports and registers
===================

Dado-PPMRX takes photon counts from the time-tagger on a valid-only stream,
one 16-slot symbol a cycle, and returns a timing correction on the same edge.
Decoded bits leave on a valid/ready stream, and an APB3 port reaches the
configuration and status registers. The time-tagger port and the decoded
stream run on ``core_clk``. The APB port runs on ``apb_clk``, which is
asynchronous to it. The arithmetic behind the ports is specified in
:doc:`plan`, and the chip's side of these ports in :doc:`integration`.

Ports
-----

Input and output delays are taken from the port's clock pin at the block's
boundary. The inside budget of every port is derived in :doc:`plan` (Timing
budgets).

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 11 7 16 32

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Outside delay
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - south
     -
     - Core clock, 115 MHz. Also the scan clock in shift mode.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     -
     - Core domain reset, active low
   * - ``tt_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - 5.65 ns
     - A symbol is on ``tt_counts``
   * - ``tt_frame_start``
     - in
     - 1
     - ``core_clk``
     - west
     - 5.65 ns
     - The symbol is symbol 0 of a frame. Ignored without ``tt_valid``.
   * - ``tt_counts``
     - in
     - 64
     - ``core_clk``
     - west
     - 5.65 ns
     - Early and late counts of the 16 slots
   * - ``tt_correction``
     - out
     - 16
     - ``core_clk``
     - west
     - 5.65 ns
     - Timing-offset correction in ``[9:0]``, rate field in ``[15:10]``
   * - ``tt_correction_valid``
     - out
     - 1
     - ``core_clk``
     - west
     - 5.65 ns
     - A new correction is on ``tt_correction`` (one cycle)
   * - ``dec_data``
     - out
     - 32
     - ``core_clk``
     - east
     - 3.9 ns
     - Decoded word
   * - ``dec_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - 3.9 ns
     - A word is offered
   * - ``dec_last``
     - out
     - 1
     - ``core_clk``
     - east
     - 3.9 ns
     - The word is the last of its frame
   * - ``dec_ready``
     - in
     - 1
     - ``core_clk``
     - east
     - 3.9 ns
     - The sink takes the word
   * - ``apb_clk``
     - in
     - 1
     -
     - north
     -
     - APB clock, 50 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - north
     -
     - APB domain reset, active low
   * - ``apb_psel``
     - in
     - 1
     - ``apb_clk``
     - north
     - 8.0 ns
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``apb_clk``
     - north
     - 8.0 ns
     - APB access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - north
     - 8.0 ns
     - Write when high, read when low
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - north
     - 8.0 ns
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - north
     - 8.0 ns
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - north
     - 8.0 ns
     - Read data, valid in the cycle in which a read completes
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - north
     - 8.0 ns
     - The transfer completes in this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - north
     - 8.0 ns
     - The completing transfer failed and had no effect
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - 16 ns (shift)
     - Test mode. Low in functional operation.
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - south
     - 16 ns (shift)
     - Scan shift enable. Low in functional operation.
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - south
     - 16 ns (shift)
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - south
     - 16 ns (shift)
     - Scan chain outputs

The minimum input delay is 0.3 ns on every input and the minimum output delay
0 ns on every output. In the functional mode ``scan_mode`` and ``scan_en`` are
low, and ``scan_out`` carries no function.

Time-tagger port
----------------

The time-tagger delivers one symbol in every cycle in which ``tt_valid`` is
high. There is no backpressure, and the port takes a symbol in every cycle.
``tt_frame_start`` marks symbol 0 of a frame, and the frame's symbols are the
512 valid cycles from that one on. Cycles with ``tt_valid`` low may fall
anywhere in a frame.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits of ``tt_counts``
     - Content
   * - ``[4w+1:4w]``
     - Early-half count of slot ``w`` (0 to 15), saturated at 3
   * - ``[4w+3:4w+2]``
     - Late-half count of slot ``w``, saturated at 3

Slot ``w`` is numbered as in :doc:`plan` (PPM mapping).

Frames and count buffers
~~~~~~~~~~~~~~~~~~~~~~~~

Ingest fills one of two count buffers while the decoder reads the other. A
buffer is free, filling, full or decoding. A frame start takes a free buffer
and fills it from symbol 0. After 512 symbols the buffer is full and waits,
and full buffers are decoded oldest first. Valid symbols outside a frame
(after the 512th, or before the first frame start) are ignored.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frame start arrives while
     - Outcome
   * - A buffer is free and none is filling
     - The frame fills that buffer.
   * - A buffer is filling (a partial frame)
     - The partial frame is abandoned and counted as one drop. The same
       buffer restarts with the new frame.
   * - Both buffers are full or decoding
     - The frame is dropped whole and counted as one drop. Its symbols and
       every valid symbol up to the next frame start are ignored.
   * - The decoder is releasing a buffer
     - The buffer is released once the last word has transferred and the
       last table is written, which can be up to about 72 cycles later. A
       frame start captured 80 or more cycles after the transfer of the
       releasing frame's ``dec_last`` word finds the buffer free (planned).
       Inside that window the order is free, and the frame is either taken
       or dropped.

Drops are counted in ``DROP_COUNT``. A frame start counts at most one drop.

With the frame's 512th symbol valid at the pins in cycle ``t``, an idle decoder
takes the full buffer in cycle ``t + 2``. A busy one takes a waiting buffer in
the cycle in which it releases the previous frame's buffer. ``PASSES_MINUS_ONE``
is sampled in the cycle of the take, and ``START_SIGNAL``, ``START_DARK`` and,
in the drift revision, ``DRIFT_ENABLE`` in the cycle after it.

A frame takes at most ``17,600 - 2,150 x (8 - P)`` cycles of ``core_clk`` to
decode with ``P`` passes, with ``dec_ready`` held high (17,172 measured by the
testbench's workload run at eight passes). This holds for ``OUTER_STEPS = 1``,
the delivered design; with ``OUTER_STEPS = 2`` the limit at eight passes is
13,500 cycles, as the requirements give (12,828 measured). Frames that start
no more often than that are never dropped, which the rate run checks at the
limit of eight passes.

Timing correction
~~~~~~~~~~~~~~~~~

``tt_correction[9:0]`` is the absolute timing offset that the time-tagger
applies to its slot grid, a 10-bit two's-complement code in units of 1/64
slot, taken modulo 1,024 (one symbol). A positive code shifts the grid later.

``tt_correction[15:10]`` is the rate field, a 6-bit two's-complement code in
units of 1/64 slot per frame. With offset code ``c`` and rate code ``rho`` in
force, the time-tagger bins symbol ``m`` (0 to 511) of a frame with the
offset ``c + rho*(2*m - 511)/1024`` in 1/64 slot. The grid therefore sits at
``c`` at the centre of the frame and moves later through the frame for a
positive rate. The ramp restarts at every frame start and is not carried from
one frame to the next, and the time-tagger may round it to its own
interpolator step. The block drives rates from -31 to 31 only, because the
estimate saturates there, and -32 never occurs. The rate never wraps. The
base revision drives zero, and so does the drift revision in every correction
made from a frame taken with ``DRIFT_ENABLE`` clear.

The block sends at most one correction per frame start, and only just after
one. When ``tt_frame_start`` is high with ``tt_valid`` in cycle ``t`` at the
pins, the following happens:

1. The buffer that the frame starts (if any) records the code that is on
   ``tt_correction`` in cycle ``t + 1``, both fields. This is the correction
   the frame was binned with.
2. If a correction is pending, ``tt_correction`` takes it, both fields, in
   cycle ``t + 3``, and ``tt_correction_valid`` is high in cycle ``t + 3``
   only. The pending correction is then cleared.

A captured frame start sends a pending correction whether or not a buffer
takes the frame. ``tt_correction`` changes only in a cycle in which
``tt_correction_valid`` is high, and at a core reset, which returns it to 0.
The time-tagger applies a new code, offset and rate together, from the next
frame that it starts binning, and the buffer started by the next captured
frame start records it.

In the metal and drift revisions step 2 takes place only if
``HOLD_CORRECTION`` is 0 in cycle ``t + 2``. While the bit is 1, a captured
frame start sends nothing, except one with which the drift revision ends a
hold at its limit (Hold bound in the drift revision). ``tt_correction`` and ``tt_correction_valid`` do
not change, and the pending correction stays pending. A newer correction still replaces it, and step 1
is unchanged, so the buffers go on recording the code on ``tt_correction``.
The first captured frame start that finds the bit clear sends the pending
correction, which is the newest, as in step 2. Clearing the bit sends
nothing by itself. The terminal sets the bit to hold the code on
``tt_correction`` while it calibrates the time-tagger or hands the link
over, and clears it to release the grid with the newest estimate. With a
rate of 0 in force the held grid is still. With a rate ``rho`` in force the
time-tagger goes on applying it, so the held grid moves by ``rho/2`` either
side of the held offset in every frame and steps back by ``rho`` at every
frame start (3/64 slot at the largest rate that allows a hold, 31/64 slot at
a rate of 31). Calibration that needs a grid that does not move must
therefore hold a code with rate 0, and in the drift revision with
``DRIFT_ENABLE`` clear, which firmware reaches by clearing ``DRIFT_ENABLE``
and waiting until a code made from a frame taken with it clear has been sent. The estimator goes on
measuring the offset against the held code, within the range of a frame's
residual (:doc:`plan`, Revisions, Metal revision).

A correction becomes pending at the end of a frame's last pass, unless the
frame is taken as dark (:doc:`plan`, Frames and the timing loop).

In the drift revision the offset sent is the correction record's offset moved
forward to the frame that the code will first apply to, ``wrap10(o + L*rate)``,
where ``L`` counts the captured frame starts from the measured frame's own to
that frame (:doc:`plan`, Revisions, Timing loop). While the record holds a
nonzero rate, step 2 above sends the record so moved at every captured frame
start, whether or not it is pending, so that a rate in force keeps moving the
code through dropped and dark frames. The code keeps pace only to the
precision of the rate in force, up to 6 codes a frame start, so a few frame
starts without a new record, or a loop delay ``L`` above 3 from dropped
frames, can take the residual to the slot edge. The loop's figures hold for
frames back to back. With a rate of 0 the drift revision sends only a pending
correction, with the pending offset, as the base does.

Held correction in the drift revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the correction record's rate and the rate field of the code in force
are 0 and ``DRIFT_ENABLE`` is clear, ``HOLD_CORRECTION`` acts in the drift
revision exactly as in the metal revision, cycle for cycle. The record's rate
is 0 from a core reset until a frame taken with ``DRIFT_ENABLE`` set makes a
record, and again once a frame taken with the bit clear has replaced that
record. With a nonzero rate in the record the hold works as follows:

1. A captured frame start that finds the bit set in cycle ``t + 2`` sends
   nothing, unless it ends the hold at its limit, whether or not the record is pending. ``tt_correction`` keeps
   the held code, so the centre of the time-tagger's grid stays where it
   is. The time-tagger still applies the held code's rate as a ramp within
   each frame, restarted at every frame start.
2. The record's age counts every captured frame start, held or not, and a
   newer record replaces the held one with its own offset, rate and age.
3. The first captured frame start that finds the bit clear sends the
   record moved to the frame that it first applies to, ``wrap10(o + L*rate)``
   with its rate, pending or not, and clears the pending flag. ``L`` counts
   the captured frame starts from the measured frame's own to that frame,
   held ones included. Every later frame start sends as in step 2 of
   Timing correction.

Clearing the bit sends nothing by itself, as in the metal revision. The age
saturates at 63, so a record older than 63 captured frame starts is moved by
``64*rate`` only, which no allowed hold reaches.

Frames that start while the bit is set are binned with the held code. With
the true offset moving by ``R`` (1/64 slot) from one frame start to the next,
the centre residual of the frame that starts ``j`` frame starts after the
first one binned with the held code is about ``e + j*R``, where ``e`` is the
residual of that first frame. After a hold of ``N`` captured frame starts,
the frame started by the releasing frame start is the last one binned with
the held code, at ``j = N``. The code sent at the release is the newest
record moved by ``L``. Its frame may have been binned with the held code or,
after a short hold or dark held frames, with a code sent before the hold.
Because the record's offset is absolute, the code places the grid on the
drift again from the next frame on either way.

The estimator decodes these frames as any others. The seed and the start
values are taken against the code that each frame's own buffer recorded,
which is the held code, so neither assumes that a correction computed during
the hold was sent. A frame taken with a seed starts from the seed's offset
moved forward by ``rho_s`` for each captured frame start since the seed's
frame, held ones included, so its first tables follow the growing residual,
and its seed rate is about 0 because the held code carries the rate. The start
values, used after a core reset or a dark frame, assume a residual of 0 and a
rate of 0 against the held code, and the passes then measure the residual from
there.

The offset of a frame is measured within its range while every symbol's
residual lies within -32 to 32. A hold of ``N`` starts therefore needs
``N*|R|`` of 9 or less, which leaves 20 for ``e`` (a settled residual) and 3
for each end of the frame's own ramp (:doc:`plan`, Revisions, Held
correction). Firmware cannot read ``R``. It reads the rate field of the code
in force, ``rho`` (``OFFSET[31:26]``), and the true drift can lie up to 6
beyond it, because a rate read with a drift is held within 6 of it. The
longest hold is therefore keyed on ``rho``, ``N_max = floor(9/(|rho| + 6))``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``|rho|`` (``OFFSET[31:26]``)
     - Longest hold ``N_max`` (captured frame starts)
   * - 0
     - With ``DRIFT_ENABLE`` set, no hold. A field of 0 does not show that
       a rate has been measured, because it reads 0 from a core reset until
       the first code with a rate is sent, and after a code made from a
       frame taken with ``DRIFT_ENABLE`` clear. With ``DRIFT_ENABLE`` clear,
       the metal revision's rule applies (:doc:`plan`, Metal revision).
   * - 1 to 3
     - 1
   * - 4 to 31
     - 0 (no hold)

The block bounds the hold itself (Hold bound in the drift revision).

Hold bound in the drift revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drift revision ends a hold once it has held ``N_max`` captured frame
starts. ``N_max`` is taken from the table above for the rate field of the code
on ``tt_correction`` and for ``DRIFT_ENABLE``, both as they are in the cycle of
the decision. A field of 0 with a record whose rate is not 0 (a frame taken
with ``DRIFT_ENABLE`` set, whose code has not yet been sent) counts as a limit
of 0. With a field of 0, a record rate of 0 and ``DRIFT_ENABLE`` clear there is
no bound, and the hold acts exactly as in the metal revision, cycle for cycle.

The block counts the captured frame starts that it holds. The count restarts
at every captured frame start that finds the bit clear or ends the hold, and
at a core reset, and at no other time. A clear and a set written between two
frame starts therefore continue the hold that was counted before them. A captured frame start that finds
the bit set in cycle ``t + 2`` after ``N_max`` held frame starts ends the hold:

1. It acts as a frame start that finds the bit clear (step 3 of the list
   above). It sends the record moved to the frame that it first applies to,
   ``wrap10(o + L*rate)`` with its rate, in cycle ``t + 3``, pending or not,
   and clears the pending flag. With a rate of 0 in the record it sends a
   pending correction only.
2. ``HOLD_CORRECTION`` reads 0 and ``HOLD_ENDED`` (``STATUS[1]``) reads 1 from
   cycle ``t + 3`` on.

With ``N_max`` of 1 the first captured frame start of a hold is held and the
second one sends. Where ``N_max`` is 0, a set of the bit holds no frame start,
and the first captured frame start sends and ends the hold. The code in force
cannot change while the bit is set, so with a rate field that is not 0 the
limit does not change during a hold, and a newer record with another rate
replaces the held one as before. With a rate field of 0, a newer record
changes the limit: one with a rate makes it 0, and one with rate 0 removes it
while ``DRIFT_ENABLE`` is clear. A write to ``DRIFT_ENABLE`` changes it in the
same way (Requests that meet).

``HOLD_ENDED`` stays set until a core reset or a write to ``CONTROL`` with bit
3 set, which is the write that starts the next hold. Such a write clears it
even while the bit is already set (for example to change the pass count
during a hold), and does not restart the count, so firmware reads ``STATUS``
before it writes ``CONTROL`` during a hold. A write that clears bit 3
leaves it, so firmware that clears the bit after a hold learns from ``STATUS``
whether the block ended the hold first. An APB reset changes neither bit nor
the count, and the block goes on counting held frame starts through it. A hold
that spans an APB reset therefore ends at the limit.

With a rate in force, or with ``DRIFT_ENABLE`` set, no hold can now last
beyond the limit, whether the bit is cleared late, an APB reset cuts the
firmware off, or a write meets a frame start. The block counts the frame
starts that it holds, so the window in time from the set to the clear that
firmware had to meet no longer bounds the hold. Firmware still:

- sets the bit with a rate in force only where the table gives ``N_max`` of 1
  or more, because a set where the limit is 0 holds nothing;
- clears the bit when it no longer needs the hold, which changes nothing if
  the block has already ended it;
- reads ``CONTROL`` and ``STATUS`` back after an APB reset, because a write cut
  off by the reset may have been lost (a lost set holds nothing, and a lost
  clear leaves the block to end the hold at the limit);
- keeps to the metal revision's rule for a hold with ``DRIFT_ENABLE`` clear and
  a field of 0, which the block does not bound.

Clearing the bit before an APB reset, and acquiring the link again after an
overlong hold with a rate in force, are no longer needed.

A hold beyond the limit, which the block now prevents while a rate is in
force, can take a frame's residual past the slot edge, outside the range that
the estimator measures and the branch-metric tables describe.
The offset read then stops at 32 while the true one goes on, so the code sent
at the release misses the drift by the excess. Once more of each pulse falls
in the neighbouring slot than in its own, the posterior takes that slot for
the pulse, the frame decodes wrongly, and the loop can settle on a grid a
whole slot (64 codes) away. The block does not detect this, and its frames
then decode wrongly until the terminal acquires the link again
(:doc:`integration`, Correction loop). This is reasoned from the count model
and not simulated, because the model's channel stops at the slot edge.

A frame that starts only a few cycles after the previous frame start (a
partial frame shorter than the time-tagger's binning delay) can be recorded
with a code that it was not binned with. The time-tagger sends such frames
only after a fault of its own, and the loop recovers over the following
frames.

The code wraps from 511 to -512 and back without a step, because a move of
the grid by a whole symbol is carried in the time-tagger's symbol count.
Every difference between two corrections is taken with ``wrap10``.

Decoded stream
--------------

Each decoded frame leaves as 32 words of 32 bits, during its last pass. Word
``w`` carries decoded bits ``u_hat[32w]`` to ``u_hat[32w+31]``, with
``u_hat[32w+b]`` in bit ``b``. ``dec_last`` is high with word 31 only. Bits 30
and 31 of word 31 are the two termination bits ``u_hat[1022]`` and
``u_hat[1023]``. They are zero in a correctly decoded frame and are passed on
as decided.

A word transfers at a rising edge of ``core_clk`` at which ``dec_valid`` and
``dec_ready`` are both high. Once ``dec_valid`` is high, it stays high and
``dec_data`` and ``dec_last`` hold until the word transfers. ``dec_valid``
does not wait for ``dec_ready``. Words leave in order, and the words of two
frames never interleave. ``dec_data`` and ``dec_last`` are meaningful only
while ``dec_valid`` is high. ``dec_last`` is low after reset.

Backpressure stalls the outer SISO without losing a word, and the next pass
waits for the last word. A long stall lets the decoder fall behind, and ingest
then drops input frames as above.

APB port
--------

The port is an APB3 slave with 32-bit data and a 12-bit byte address. The
registers are in the core domain, and every access to them is carried across
by a request and acknowledge handshake. ``apb_pready`` stays low in the
access phase until the acknowledge returns. With both clocks at their nominal
frequencies an access has between 3 and 8 wait states, and the first access
after an APB reset up to 10, while the synchronizers settle (planned, measured
in the ``registers`` run). The longer waits come from the clocks' phase and
from a transfer that starts before the previous handshake has returned to
idle. The master must accept any number of wait states.

``apb_pslverr`` is high in the completing cycle of a transfer that failed.
A failed transfer has no effect, and a failed read returns 0. A transfer
fails in these cases:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Completion
   * - ``apb_paddr[1:0]`` is not zero
     - With zero or more wait states
   * - The offset is not in the register map (``0x02C`` to ``0xFFC``)
     - With zero or more wait states
   * - A write to a read-only register
     - With zero or more wait states
   * - Any access while the core domain is in reset, as the APB side sees it
     - At once, with no wait state. An access whose setup phase begins
       before the APB side has settled after ``apb_rst_n`` (Resets) waits
       until it has settled.
   * - A transfer waiting for its acknowledge when the core domain enters
       reset
     - When the APB side sees the reset

Register map
------------

Offsets are byte offsets of 32-bit registers. Bits not listed read 0 and
ignore writes. RW registers take a write in the core domain before
``apb_pready`` rises, so a read that follows returns the new value. The one
exception is ``HOLD_CORRECTION`` of the drift revision, which the block can
clear between the write and the read (Hold bound in the drift revision).

.. list-table::
   :header-rows: 1
   :widths: 9 16 9 12 18 36

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Content
   * - ``0x000``
     - ``ID``
     - RO
     - ``[31:0]``
     - ``0x5050_4D31``
     - Block identifier
   * - ``0x004``
     - ``CONTROL``
     - RW
     - ``[2:0]``
     - 7
     - ``PASSES_MINUS_ONE``, the number of passes per frame less one. In
       the metal and drift revisions bit 3 is ``HOLD_CORRECTION`` (Metal
       revision registers).
   * - ``0x008``
     - ``STATUS``
     - RO
     - ``[0]``
     - 0
     - ``BUSY``, high from the taking of a frame until its buffer is released
   * - ``0x00C``
     - ``DROP_COUNT``
     - RO
     - ``[15:0]``
     - 0
     - Dropped frames, saturating at 65,535
   * - ``0x010``
     - ``FRAME_COUNT``
     - RO
     - ``[15:0]``
     - 0
     - Frames decoded, dark frames included, counted when the frame's
       buffer is released; wrapping at 65,536
   * - ``0x014``
     - ``START_SIGNAL``
     - RW
     - ``[15:0]``
     - ``0x1000`` (1.0)
     - Signal level ``S`` of a seed built from start values, Q12
   * - ``0x018``
     - ``START_DARK``
     - RW
     - ``[15:0]``
     - ``0x019A`` (0.1)
     - Dark rate ``D`` of a seed built from start values, Q12
   * - ``0x01C``
     - ``MIN_SIGNAL``
     - RW
     - ``[15:0]``
     - ``0x0200`` (0.125)
     - A frame whose final ``S`` is below this is taken as dark, Q12. A
       frame without signal reads ``S`` of about 0.5 to 1.3 photons with
       one pass, 0.3 to 1.0 with two and 0.1 to 0.85 with three to eight,
       at dark rates of 0.05 to 0.2 (model, run 22), so at the reset value
       a fade is seldom taken as dark. To take a fade as dark, set it above
       that read at the link's dark rate: at ``D`` = 0.1, about 1.1 photons
       with one pass and 1.0 with two to eight.
       ``START_SIGNAL`` must then be raised with it (below).
   * - ``0x020``
     - ``SIGNAL_EST``
     - RO
     - ``[15:0]``
     - 0
     - ``S`` of the last completed pass, Q12
   * - ``0x024``
     - ``DARK_EST``
     - RO
     - ``[15:0]``
     - 0
     - ``D`` of the last completed pass, Q12
   * - ``0x028``
     - ``OFFSET``
     - RO
     - ``[9:0]``, ``[25:16]``
     - 0, 0
     - ``[9:0]``: ``wrap10(c_buf + r)`` of the last completed pass.
       ``[25:16]``: the code on ``tt_correction[9:0]``. Both are 10-bit two's
       complement and are not sign-extended.

``MIN_SIGNAL`` must be above zero. At zero no frame is taken as dark, and a
frame that ends with ``S = 0`` seeds the next one with ``S = 0``, from which
the estimate does not recover.

``START_SIGNAL`` must be at least ``0x0200`` (0.125 photons) and at least
``MIN_SIGNAL``. From a lower value the first frame decoded from the start
values can end with ``S`` below ``MIN_SIGNAL`` and be taken as dark, so the
next frame starts from the same values again, and the estimate does not
recover until the register is rewritten. One pass sets the floor, since the
first frame then has a single pass to move ``S`` from the start value. The
floor holds in the model (run 22) at every pass count, with the pulses within
10 codes of the grid and dark rates of 0.05 to 0.2, for signal levels of 1.1
to 3.5 photons at ``MIN_SIGNAL``'s reset value and of 1.6 to 3.5 photons with
``MIN_SIGNAL`` raised up to 1.1 photons.

Drift revision registers
~~~~~~~~~~~~~~~~~~~~~~~~

The drift revision adds two registers, the rate fields of ``OFFSET`` and
``HOLD_ENDED`` in ``STATUS``, and has the metal revision's ``HOLD_CORRECTION`` in ``CONTROL[3]`` (Metal revision
registers). Every other register is as above, and the last column gives what the base
revision does at the same address and bits.

.. list-table::
   :header-rows: 1
   :widths: 9 14 7 10 13 28 19

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Content
     - Base revision
   * - ``0x028``
     - ``OFFSET``
     - RO
     - ``[15:10]``, ``[31:26]``
     - 0, 0
     - ``[15:10]``: the absolute rate ``rho_abs`` of the last completed pass.
       ``[31:26]``: the code on ``tt_correction[15:10]``. Both are 6-bit two's
       complement and are not sign-extended. ``[9:0]`` and ``[25:16]`` are as
       above.
     - The bits read 0.
   * - ``0x008``
     - ``STATUS``
     - RO
     - ``[1]``
     - 0
     - ``HOLD_ENDED``. Set when the block ends a hold at its limit (Hold
       bound in the drift revision). Cleared by a write to ``CONTROL`` with
       bit 3 set, and by a core reset. ``[0]`` is as above.
     - The bit reads 0.
   * - ``0x034``
     - ``DRIFT``
     - RW
     - ``[0]``
     - 0
     - ``DRIFT_ENABLE``. A frame taken while it is set is decoded with drift
       estimation, and its correction carries its rate.
     - Unmapped. The access fails with ``apb_pslverr``, has no effect and
       reads 0.
   * - ``0x038``
     - ``MIN_RATE_SIGNAL``
     - RW
     - ``[15:0]``
     - ``0x0600`` (0.375)
     - A pass whose ``S`` is below this does not measure the rate and uses
       the frame's seed rate, Q12. The reset value, three times
       ``MIN_SIGNAL``'s, lies below the ``S`` that a frame without signal
       reads with one pass at every dark rate and with two or three passes
       at dark rates of 0.1 and up; with more passes, part of such reads lie
       above it (see ``MIN_SIGNAL``). At the reset values such a frame is
       seldom taken as dark, and where its read lies above this value it
       records a rate measured on noise. Where ``MIN_SIGNAL`` is raised to
       take fades as dark, set this above it too, so that a faint frame
       still keeps the rate known before it.
     - Unmapped, as for ``0x034``.

In the drift revision the offsets ``0x02C``, ``0x030`` and ``0x03C`` to
``0xFFC`` are unmapped, and an access to them fails as in the base. The
arithmetic behind ``rho_abs`` and the two registers is in :doc:`plan`
(Revisions). Software can tell the drift revision by reading ``DRIFT``,
which fails in the base and metal revisions. ``ID`` is the same in every
revision.

``DRIFT`` and ``MIN_RATE_SIGNAL`` are core-domain registers like the other
configuration registers. A core reset alone returns them to their reset
values and clears the rate fields of ``OFFSET``, the correction record and
the seed. An APB reset alone changes neither them nor any drift state, and
decoding goes on with the values programmed (see Resets).

``DRIFT_ENABLE`` is sampled when a frame is taken, like the pass count, so
the frame being decoded keeps its value. ``MIN_RATE_SIGNAL`` is compared once
in every pass, after that pass's ``S`` is solved. A write that reaches the
core in the cycle of the comparison may or may not apply to that pass (order
free). Set ``DRIFT_ENABLE`` only with a time-tagger that applies the rate
field as specified in Timing correction.

Metal revision registers
~~~~~~~~~~~~~~~~~~~~~~~~

The metal revision adds one bit to ``CONTROL``, and the drift revision has the
same bit beside its own registers. Every other register and address of the
metal revision is as in the base, and the last column gives what the base
revision does at the same bit.

.. list-table::
   :header-rows: 1
   :widths: 9 14 7 10 13 28 19

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Content
     - Base revision
   * - ``0x004``
     - ``CONTROL``
     - RW
     - ``[3]``
     - 0
     - ``HOLD_CORRECTION``. While it is set, a captured frame start sends no
       correction, and the pending one is kept (see Timing correction, and
       Held correction in the drift revision). ``[2:0]`` are as above.
     - The bit reads 0 and ignores writes.

``HOLD_CORRECTION`` is a core-domain register like ``PASSES_MINUS_ONE``. A
write to ``CONTROL`` writes bit 3 and bits 2 to 0 together, each with its own
meaning, and a read returns both fields. Software that sets or clears the
hold must therefore write the pass count it wants with it, and software
written for the base must write bit 3 as 0. A core reset returns the bit to
0, and an APB reset alone leaves it as it is (see Resets). Software can tell
the metal revision from the base by setting the bit and reading it back, and
should clear it again unless a hold is wanted.

Requests that meet
------------------

Where two requests can meet on one register, buffer or port, the outcome is
given below. Where the order is free, a testbench must accept every outcome
listed.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - A write to ``CONTROL`` while a frame is decoded
     - The pass count is sampled when a frame is taken. The frame being
       decoded keeps its count, and the next frame taken uses the new one.
   * - A write to ``START_SIGNAL`` or ``START_DARK``
     - Used only when a seed is built from start values, which happens when
       the first frame after a core reset or after a dark frame is taken. A
       frame already taken is not affected.
   * - A write to ``MIN_SIGNAL`` near the end of a frame's last pass
     - The value is compared once, at the end of the last pass. A write
       that reaches the core in the same cycle may or may not apply to that
       frame (order free).
   * - A write reaching the core in the cycle in which the register is
       sampled
     - The old or the new value is used, never a mix of bits (order free).
   * - A read of a status register in the cycle in which it is updated
     - The old or the new value is returned, never a mix of bits (order
       free). Two reads are not taken together, so two registers read one
       after the other can come from different passes.
   * - ``DROP_COUNT`` at 65,535 and a further drop
     - The count stays at 65,535.
   * - A new pending correction while one is pending
     - The newer replaces the older, and only the newer is sent.
   * - A correction becoming pending in the cycle in which a frame start is
       captured
     - It is sent at that frame start or at the next one (order free). The
       buffers record the code that was on ``tt_correction`` either way.
   * - In the metal and drift revisions, a new pending correction while
       ``HOLD_CORRECTION`` is set
     - The newer replaces the held one, which is never sent. The first
       captured frame start that finds the bit clear sends the newer.
   * - In the metal and drift revisions, a write to ``HOLD_CORRECTION``
       and a captured frame start
     - The write reaches the core register before its access completes
       (``apb_pready``), and a frame start captured after that sees the new
       value. A frame start captured during the access uses the old or the
       new value (order free). On a release, the pending correction is then
       sent at that frame start or at the next one, and on a set it is sent
       at that frame start or held. In the drift revision the code sent is
       moved to the frame that it first applies to either way, so ``L`` is
       one larger when it leaves at the next frame start. The age counts the
       frame start with either value. In the drift revision a frame start
       that is held counts towards the limit, and one that is not does not.
   * - In the drift revision, the block ending a hold in the cycle in which
       a write to ``CONTROL`` reaches the core
     - The end wins: ``HOLD_CORRECTION`` reads 0 and ``HOLD_ENDED`` 1, and
       the write's ``PASSES_MINUS_ONE`` takes effect. A write that sets bit 3
       one cycle later starts a new hold and clears ``HOLD_ENDED``. A write
       whose access spans the frame start that ends the hold, and that
       clears bit 3, leaves the bit 0 either way, and ``HOLD_ENDED`` reads 0
       or 1 (order free). One that sets bit 3 (for example to change the
       pass count during the hold) leaves ``HOLD_CORRECTION`` 1 and
       ``HOLD_ENDED`` 0 if it reaches the core after the end, and 0 and 1 if
       it reaches the core before it (order free).
   * - In the metal and drift revisions, a write to ``CONTROL`` that
       changes both ``HOLD_CORRECTION`` and ``PASSES_MINUS_ONE``
     - Each field takes its own meaning. The hold applies to frame starts
       as above, and the pass count is sampled when a frame is taken.
   * - In the metal and drift revisions, a reset while ``HOLD_CORRECTION``
       is set
     - A core reset returns the bit to 0, loses the pending correction and
       returns ``tt_correction`` to 0, as any core reset does. In the drift
       revision it also loses the record's rate and age and returns the
       rate field to 0, so the time-tagger's grid stops ramping from its
       next frame start. A core reset also clears ``HOLD_ENDED`` and the
       count of held frame starts. An APB reset alone changes neither the
       bit nor the record, which goes on counting frame starts. In the metal
       revision, and in the drift revision without a bound, the hold then
       lasts at least until the APB side has left reset and a write clears
       the bit, and every frame start captured meanwhile is held. In the
       drift revision with a bound, the block ends the hold at the limit
       during or after the APB reset, and ``HOLD_ENDED`` reads 1 once the APB
       side has left reset (Hold bound in the drift revision).
   * - In the drift revision, a write to ``DRIFT_ENABLE`` while
       ``HOLD_CORRECTION`` is set
     - The bit is sampled when a frame is taken, as at any time. It changes
       the hold only through its limit, and only while the rate field of the
       code in force is 0: set, it makes the limit 0, so the next captured
       frame start ends the hold; clear, it removes the limit while the
       record's rate is 0, and a newer record with a rate makes it 0 again
       (Hold bound in the drift revision). The
       count of held frame starts goes on either way. A write that reaches
       the core in the cycle of a captured frame start's decision may or may
       not apply to it (order free). A frame taken with it clear makes a record with
       rate 0, which replaces the held one. The release then sends that
       record once, with rate 0, and later frame starts send nothing until
       a new record becomes pending. A frame taken with it set after that
       starts from the seed's rate, which a frame taken with the bit clear
       sets to the rate its own grid was binned with. Where that frame was
       binned while held, this is the held rate.
   * - A frame start while both buffers are full
     - The frame is dropped whole (see Frames and count buffers).
   * - A frame start during a partial frame
     - The partial frame is dropped, and the buffer restarts.
   * - A frame start in each of two consecutive valid cycles
     - The first frame is a partial frame of one symbol and is dropped. The
       second starts the buffer again.
   * - An APB access while the core domain is in reset
     - It completes with ``apb_pslverr`` and no effect, with no wait state
       once the APB side has settled after its own reset (Resets).
   * - The acknowledge and the core-in-reset flag reaching the APB side in
       the same ``apb_clk`` cycle
     - The transfer ends with ``apb_pslverr``. Any write it made is undone
       by the core reset.
   * - A transfer in progress when ``apb_rst_n`` falls
     - The transfer never completes at the port. If its request had reached
       the core, a write takes effect whole, otherwise not at all (order
       free). A partly applied write cannot occur. A write to ``CONTROL``
       cut off so may leave ``HOLD_CORRECTION`` set or clear, and only a
       read shows which. In the drift revision a hold left so ends at the
       limit where there is one.

Resets
------

Each domain's reset pin is asserted asynchronously and released through a
two-stage synchronizer. Both clocks must run while either reset is low.
``core_rst_n`` must stay low for at least four ``apb_clk`` periods (80 ns), so
that the APB side sees the core reset and cancels a pending request before
the core leaves reset. ``apb_rst_n`` needs a low pulse of one ``apb_clk``
period. The APB side has settled with the fifth rising ``apb_clk`` edge after
``apb_rst_n`` rises, or the sixth where the reset synchronizer takes the
release one edge late: the synchronizer releases the APB logic with the
second edge, and the APB side then counts three cycles for its synchronizers
to show the core side. A transfer whose setup phase begins earlier waits
(the row APB, after ``apb_rst_n``, below).

No port accepts a transfer while the logic behind it is in reset. While the
core domain is in reset the time-tagger port captures nothing,
``tt_correction`` is 0, ``tt_correction_valid``, ``dec_valid`` and
``dec_last`` are low, and every APB access fails. While the APB domain is in
reset ``apb_pready`` and ``apb_pslverr`` are low, and no transfer completes.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While it is low
     - After it
   * - ``core_rst_n`` alone
     - Configuration registers return to their reset values
       (``HOLD_CORRECTION`` of the metal and drift revisions to 0), and the
       counters
       and estimates to 0. Both count buffers, the frame being
       decoded and its remaining words, the seed and any pending correction
       are lost. A frame cut off in its output ends without ``dec_last``.
       ``tt_correction`` is 0. APB accesses fail. For a transfer waiting
       for its acknowledge, ``apb_pready`` and ``apb_pslverr`` are high in
       the cycle that begins with the third ``apb_clk`` edge after
       ``core_rst_n`` falls, at the latest, so the master samples the
       failure at the fourth.
     - The next frame start begins a frame, which is decoded from the start
       values with ``r = 0`` and records correction 0, so the loop keeps its
       lock only if the pulses lie within about half a slot of the grid at
       code 0 (:doc:`integration`, Correction loop). APB accesses fail
       until the core-in-reset flag clears.
   * - ``apb_rst_n`` alone
     - Nothing changes in the core domain. Decoding, the registers, the
       counters and the correction go on, and a correction held by
       ``HOLD_CORRECTION`` stays pending. The bit stays set, so frame starts
       captured during the reset are held, in the drift revision up to the
       hold's limit. The APB port completes no transfer.
     - Transfers reach the registers as before.

The ports leave reset on a fixed edge, counted from the rising edge of the
reset pin. The reset synchronizer can take the release one edge late, and the
counts below allow for it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Port
     - First cycle that is taken
   * - Time-tagger, after ``core_rst_n``
     - The cycle that begins with the third rising ``core_clk`` edge. The
       cycle before it may or may not be captured.
   * - APB, after ``core_rst_n``
     - With the APB side settled, a transfer whose setup phase begins with
       the fourth rising ``apb_clk`` edge or later reaches the registers.
       One that begins with the third may instead fail. Earlier ones fail.
   * - APB, after ``apb_rst_n``
     - The APB side has settled with the fifth rising ``apb_clk`` edge (the
       sixth where the synchronizer takes the release one edge late). A
       transfer whose setup phase begins earlier waits, and is decided as
       one that begins with that edge: by the row APB, after
       ``core_rst_n``, where the core leaves reset meanwhile; otherwise it
       fails if the core is in reset and reaches the registers if not.
   * - Decoded stream
     - ``dec_valid`` rises only for a frame received after the reset.
