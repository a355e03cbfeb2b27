Omdurman-ASRC interface
=======================

The block converts eight audio channels from the rate of the input frame
sync ``fs_in`` to the rate of the output frame sync ``fs_out``. Samples and
configuration packets arrive on one 32-bit valid/ready stream, converted
samples and status replies leave on another. Everything here is seen at the
ports of ``asrc`` and is exact to the bit and, where stated, to the cycle. The
Python model in ``model/`` follows this document and nothing else.

Clock edges are numbered. "Edge k" is the k-th rising edge of ``clk``. A
signal "sampled at edge k" is the value that the block's registers capture at
that edge, and an action "at edge k" changes registers at that edge.

Ports
-----

========= === ==== ===== =======================================
port      dir bits edge  function
========= === ==== ===== =======================================
clk       in  1    west  core clock, 137 MHz in functional mode
rst_n     in  1    west  synchronous reset, active low
in_valid  in  1    north input word valid
in_data   in  32   north input word
in_ready  out 1    north block accepts the input word
fs_in     in  1    north input frame sync, asynchronous
fs_out    in  1    north output frame sync, asynchronous
out_valid out 1    south output word valid
out_data  out 32   south output word
out_ready in  1    south sink accepts the output word
test_mode in  1    west  scan test mode, 0 in functional mode
scan_en   in  1    west  scan shift enable, 0 in functional mode
scan_in   in  8    west  scan chain inputs
scan_out  out 8    west  scan chain outputs
========= === ==== ===== =======================================

Both streams follow the usual valid/ready rule. A word moves at edge k when
valid and ready are both sampled high at edge k. The source holds valid and
the word until the word moves. ``in_ready`` and ``out_valid`` come straight
from registers, and nothing combinational runs from an input port to an
output port.

Stream words
------------

Every word is ``{tag[7:0], payload[23:0]}``.

Input words:

============ =========== =============================================================
tag          name        payload
============ =========== =============================================================
0 to 7       sample      24-bit two's-complement sample of channel tag
8 to 127     (malformed) refused with error 0x02
0x80         REG_WRITE   ``{address[7:0], data[15:0]}``
0x81         REG_READ    ``{address[7:0], 16'h0000}``
0x82         TABLE_ADDR  ``{table[1:0], 11'h000, index[10:0]}``
0x83         TABLE_DATA  coefficient (interpolation: bits 15:0; decimation: bits 23:0)
0x84 to 0xFF (unknown)   refused with error 0x01
============ =========== =============================================================

Bits given as zero in a packet are ignored.

Output words:

====== =========== =============================================================
tag    name        payload
====== =========== =============================================================
0 to 7 sample      24-bit two's-complement converted sample
0x81   read reply  ``{address[7:0], data[15:0]}``
0xFF   error reply ``{code[7:0], tag[7:0], payload[23:16]}`` of the refused word
====== =========== =============================================================

Every input word is either a sample or a packet of one word. A REG_WRITE,
TABLE_ADDR or TABLE_DATA that succeeds gives no reply. A REG_READ gives one
read reply. A refused word gives one error reply and changes nothing else.
Replies leave in the order of the words that caused them.

Accepted words wait in two FIFOs of the input port, the sample FIFO for
samples and the packet FIFO for every other word. ``in_ready`` is low while
16 samples or 4 packets wait. A word counts in both FIFOs until its tag is
decoded, one edge after it is accepted. Packets are processed in order, at
most one per edge.

Samples and replies share the output stream, and their interleaving is free.
The testbench therefore compares the sample sequence and the reply sequence
separately.

Error codes
~~~~~~~~~~~

==== ===============================================================================================================================
code cause
==== ===============================================================================================================================
0x01 unknown tag (0x84 to 0xFF)
0x02 malformed sample tag (8 to 127); the sample is dropped
0x03 REG_WRITE or REG_READ to an address that is not in the map, or REG_WRITE to a read-only register
0x04 REG_WRITE of LAG with a value outside 8 to 24
0x05 TABLE_ADDR or TABLE_DATA while ``stopped`` is clear
0x06 TABLE_ADDR with table 2 or 3, or with an index past the end of the table; TABLE_DATA with the pointer past the end of the table
==== ===============================================================================================================================

Where both 0x05 and 0x06 apply, the reply gives 0x05.

A refused TABLE_DATA writes nothing and leaves the pointer where it was.

Registers
---------

Registers are 16 bits wide. Unused bits read as zero and are ignored on a
write.

======= ========== ====== ====== ===========================================================
address name       access reset  contents
======= ========== ====== ====== ===========================================================
0x00    CTRL       rw     0x0000 bit 0 ``run``
0x01    LAG        rw     0x0010 bits 4:0 lag D in input periods, 8 to 24
0x02    STATUS     r/w1c  0x0001 see below
0x03    PERIOD_IN  ro     0x0000 filtered input period, whole cycles (``period_in[23:8]``)
0x04    PERIOD_OUT ro     0x0000 filtered output period, whole cycles (``period_out[23:8]``)
0x05    RATIO      ro     0x0000 ratio bits 34:19 (3 integer and 13 fraction bits)
0x06    ID         ro     0xA5C8 block identifier
======= ========== ====== ====== ===========================================================

STATUS bits:

=== ============ ====== ==================================================================
bit name         kind   set when
=== ============ ====== ==================================================================
0   stopped      live   ``run`` is clear and no frame is busy or pending
1   locked       live   the last tracker update was locked
2   muted        live   the mute counter is not zero
3   overflow     sticky a frame's results were discarded (output FIFO)
4   packet_error sticky a word was refused
5   overrun      sticky an ``fs_out`` event was dropped (frame busy and one start pending)
6   unlock       sticky a tracker update was unlocked after a locked one
=== ============ ====== ==================================================================

A REG_WRITE to STATUS clears each sticky bit whose data bit is 1 and leaves
the live bits alone. When a write and a new setting of a sticky bit happen at
the same edge, the bit ends set.

A register write takes effect when the block processes the packet, at most
24 cycles after the word is accepted while no earlier packet waits for a reply
place. Its order against an ``fs_in`` or ``fs_out`` event inside that window
is free, so tests keep register writes at least 32 cycles away from frame-sync
events. A read reply gives the register as it stands when the packet is
processed, with the same rule.

Filter tables
-------------

The block holds two filter tables in SRAM. They survive a reset and read as
unknown after power-up, so the chip controller loads them before it sets
``run``.

The interpolation table holds the 2048 coefficients ``g[0..2047]`` of a
prototype low-pass at 64 times the input rate. Entry ``i = 32 p + k`` holds
the coefficient of tap ``k`` (0 to 31) at phase ``p`` (0 to 63), which is
``g[64 k + p]``. Coefficients are 16-bit two's complement, and unity gain is
2^14 (the 32 taps of one phase sum to about 16384).

The decimation table holds ``d[0..127]``, the first half of a 256-tap
symmetric low-pass with ``d[255 - k] = d[k]``. Taps are 24-bit two's
complement, and unity gain is 2^23 (all 256 taps sum to about 2^23).

A load is a TABLE_ADDR with table 0 (interpolation) or 1 (decimation) and a
start index, then any number of TABLE_DATA words. Each TABLE_DATA writes the
entry at the pointer and then increments the pointer. After a reset, a
TABLE_DATA before the first TABLE_ADDR is refused with 0x06. Both are refused
unless ``stopped`` is set, so a frame never mixes old and new coefficients.
The tables cannot be read back.

Operation
---------

Reset
~~~~~

``rst_n`` is synchronous and active low. Its minimum length is four cycles:
it must be sampled low at four consecutive edges. A reset returns every
register to its reset value, ``run`` and LAG included, empties the input
port's sample and packet FIFOs, the output FIFO and the reply buffer,
discards every word in flight, frame and pending start, and clears the input
and decimator histories to zero. Only the filter tables survive.

``in_ready`` and ``out_valid`` are registers that sample ``rst_n``
directly. They are low from the first edge at which ``rst_n`` is sampled low,
so no word moves after that edge. A word can still move at that edge itself,
since both registers were high before it. An input word accepted there is
discarded by the reset, and an output word that leaves there belongs to the
time before the reset. A packet accepted at the edge before that one is
discarded too. A packet accepted 2 to 24 edges before it may or may not take
effect, because packets take effect up to 24 cycles after they are accepted
and that order against the reset is free. A controller that must know a
table entry leaves 24 cycles between its last table write and a reset, or
writes the entry again. After
``rst_n`` is sampled high again, the block clears its histories and then
raises ``in_ready``. ``in_ready`` is high again at most 300 edges after the
first edge at which ``rst_n`` is sampled high, and an input word offered
from then on is accepted at once unless the sample FIFO or the packet FIFO
is full. A frame-sync rise counts only if its event is no earlier than the
edge at which ``in_ready`` rises after the reset. Earlier rises, and a level
that is still high then, are ignored. A reset can be applied at any cycle,
and the sequence above holds whatever state the block was in.

Frame-sync events
~~~~~~~~~~~~~~~~~

``fs_in`` and ``fs_out`` are asynchronous. Each passes a two-stage
synchronizer and an edge detector. A rising edge of ``fs_in`` that is first
sampled high at edge k is an input event at edge k + 2, and likewise for
``fs_out``. The levels must stay high and low for at least three cycles each, and
the rising edges of one frame sync must be at least 128 cycles apart.
The event's time stamp is its edge number. Only differences of time stamps
matter.

State that an event updates is seen by other actions from the next edge on.
So an input word accepted at edge k carries the frame count of the input
events at edges before k, and an output event at edge k sees the input events
at edges before k.

Samples and the input ring
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block counts input events in the frame count ``N`` (8 bits, reset 0).
Each channel keeps a write index ``w[c]`` (6 bits, reset 0) and a ring of 64
samples, all cleared to zero by a reset.

When a sample of channel ``c`` is accepted, let ``F = N mod 64`` at the
accept and ``s = (F - w[c]) mod 64`` taken as a signed number from -32 to 31.
If ``s`` is -1, 0 or 1, the sample goes to ring index ``w[c]``. Otherwise the
channel realigns and the sample goes to index ``F``. Either way ``w[c]``
becomes the sample's index plus one.

So in steady operation a channel's samples fill consecutive ring places,
even when the detected ``fs_in`` edge moves by a cycle against the words or a
stall holds a word across an edge. A sample normally belongs to the input
frame in which it is accepted, and its index equals that frame's count or
one less. It is one less from the first sample on when that sample comes
while ``N`` is 1, and after a frame in which the channel sent no sample,
until the channel realigns. For example, a channel whose first sample after
a reset comes in the frame of count 1 writes index 0, and the samples of
input frame ``N`` go to index ``N - 1`` from then on.

An accepted sample reaches its ring place whatever the output stream and the
packets do.

Tracker
~~~~~~~

The tracker measures both periods, filters them, and places the held samples
of each output frame on the input time axis. Positions are unsigned numbers
of 40 bits, in units of 2^-32 input periods, taken modulo 2^40. The top 8 bits
are the input sample count ``m`` modulo 256, the next 6 bits the phase ``p``,
and the next 14 bits the interpolation fraction ``f``. The low 12 bits carry
precision and are not used by the filters.

For each frame sync the tracker keeps:

====== ==== ================================================
name   bits meaning
====== ==== ================================================
age    16   cycles since the last event, saturating at 65535
raw    16   gap at the last event (the last measured period)
period 24   filtered period, 16 integer and 8 fraction bits
seen   2    events since a restart, saturating at 2
====== ==== ================================================

All are zero after reset. At every edge without an event, ``age`` counts up
by one and stops at 65535. So at an event, ``gap = age + 1`` (saturating at
65535) is the number of edges since the previous event.

Input event. ``raw_in`` becomes ``gap``, ``age_in`` restarts at 0 and
``seen_in`` counts up. Then, if ``seen_in`` went from 1 to 2,
``period_in = raw_in * 256``; if it was already 2,
``period_in = period_in + ((raw_in * 256 - period_in) >> 3)``, an arithmetic
shift of the signed difference.

Output event. The output side first checks for a missing ``fs_out``: it is
missing when ``seen_out`` is 2 and ``gap > 2 * (period_out >> 8)``. If so,
``raw_out`` becomes ``gap``, ``seen_out`` becomes 1 and ``period_out`` is
kept. Otherwise the output side updates exactly as the input side does.

Then the tracker computes the frame's positions. The input side is taken as
it stood before this edge (``N``, ``age_in``, ``raw_in``, ``period_in``,
``seen_in``) and the output side after the update above.

1. ``fs_in`` is missing when ``seen_in`` is 2 and
   ``age_in > 2 * (period_in >> 8)``.
2. Ratio ``R = floor(period_out * 2^32 / period_in)``, held to 2^35 - 1, and
   0 when ``period_in`` is 0. R has 3 integer and 32 fraction bits. The step
   between held samples is ``S = R >> 2``.
3. Phase ``q = floor((age_in + 1) * 2^28 / period_in)``, held to 2^20 - 1,
   and 0 when ``period_in`` is 0. It is the fraction of an input period since
   the last input event.
4. Measured position ``Pm = ((N - 1 - D) mod 256) * 2^32 + q * 2^12``, with D
   the LAG register.
5. Predicted position ``Pp = P + 4 * S_last``, where ``P`` and ``S_last``
   are the position and step of the previous update (both 0 after reset).
6. Error ``e = Pm - Pp`` modulo 2^40, taken as a signed number.
7. The update is unlocked when ``fs_in`` is missing, when ``seen_in`` or
   ``seen_out`` is below 2, when ``e >= 4 * 2^32`` (the measured position 4
   input periods or more past the prediction) or when ``e <= -2 * 2^32``
   (2 input periods or more behind it). Otherwise it is locked.
8. Locked: ``P = Pp + (e >> 4)``, an arithmetic shift, and a non-zero mute
   counter counts down by one. Unlocked: ``P = Pm`` and the mute counter
   becomes 8. Either way ``S_last = S``.
9. Restarts. A missing ``fs_in`` sets ``seen_in`` to 0. An update unlocked
   by the error alone (both ``seen`` at 2 and ``fs_in`` present) restarts
   both filters from the last measurement: ``period_in = raw_in * 256`` and
   ``period_out = raw_out * 256``.

The update of an output event at edge E takes effect at edge E + 64. There
the frame starts from it, ``P``, ``S_last`` and the mute counter take their
new values, STATUS.locked, STATUS.muted and RATIO change, and the restarts of
step 9 act, using ``raw_in`` and ``raw_out`` as they stand then. Where an
input event falls on edge E + 64, the restart acts after that event's update.

The first held sample of the frame lies at ``P`` and held sample i (0 to 3)
at ``P + i * S``, modulo 2^40. A frame is muted when the mute counter is not
zero after its update, and a muted frame gives eight zero samples.

The phase loop in step 8 corrects the position by a sixteenth of its error
each frame, so the lag stays at D on average and a locked converter does not
drift. The filtered periods only set the step between frames.

Frames
~~~~~~

An output event starts a frame when ``run`` is set at that edge. The frame
uses that event's tracker update. If a frame is still busy, one start is held
pending and runs as soon as the busy frame ends. The start of an output event
at edge E is decided at E + 64, when its update takes effect. It is dropped,
and sets ``overrun``, if a start is still pending then. The tracker updates
on every output event, whether a frame starts or not.

Frames are numbered j = 0, 1, 2 and so on from the reset. Frame j makes four
held samples ``y_c[4 j + i]`` for each channel c and one output sample
``z_c[j]``.

Interpolation. Held sample i lies at position ``Q = P + i * S``. With
``m = Q[39:32]``, ``p = Q[31:26]`` and ``f = Q[25:12]``, each tap k (0 to 31)
uses the coefficient

``c_k = a + floor((b - a) * f / 2^14)``

where ``a = g[64 k + p]`` and ``b = g[64 k + p + 1]``, with ``g[2048] = 0``.
So phase 63 interpolates toward phase 0 of the next tap. The held sample is

``y = sat28(floor((sum over k of x_c[(m - k) mod 64] * c_k + 2^9) / 2^10))``

where ``x_c[n]`` is the sample at ring index n of channel c and ``sat28``
saturates to the 28-bit two's-complement range. A held sample has 24 integer
and 4 fraction bits.

Decimation. With ``n = 4 j - 1``,

``z = sat24(floor((sum over k = 0 to 127 of d[k] * (y_c[n - k] + y_c[n - 255 + k]) + 2^26) / 2^27))``

where held samples of index below zero are zero. The output of frame j
therefore uses the held samples of frames j - 64 to j - 1 and lags the
interpolator by one frame. The held samples of frame j are written after the
sums of frame j have read what they replace.

Output order. Frame j gives its eight samples in channel order 0, 4, 1, 5,
2, 6, 3, 7, all eight of one frame before any of the next. A muted frame
gives eight zero samples in the same order.

A frame uses every sample accepted at least 256 edges before its output
event. A sample accepted later than that with an index that the frame reads
makes the frame's result free. That cannot happen while both rates lie
between 32 and 192 kHz, every sample is accepted within its own input frame
and the lag is at least 8, whether the channel's index equals the frame
count or is one less. Above 192 kHz at the input it needs a lag of at least
11.

The bound comes from the lock window. A locked update with
``e > -2 * 2^32`` puts ``P`` less than 1.875 input periods (15/16 of 2)
ahead of ``Pm``, and an unlocked one puts it at ``Pm``. The newest held
sample lies ``3 S`` further on, at most 4.5 input periods at a ratio of 6.
At D = 8 the newest tap is then at most ``N - 2.625 + q``, which is index
``N - 2`` when q is 0.625 or more and ``N - 3`` or older otherwise. For a
channel one place behind, index ``N - 2`` holds the samples accepted before
the input event that set the count to ``N``, at least 0.625 input periods
(446 edges at 192 kHz) before the output event, and index ``N - 3`` holds
samples at least one input period old. A channel in step reads places one
input period older still. Above 192 kHz the ratio reaches 8, so ``3 S``
reaches 6, and input events can come 128 edges apart, where 256 edges are 2
input periods. The lag must then cover 1.875 + 6 + 1 + 2 = 10.875 input
periods, which needs 11.

Frame timing and the output FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``out_ready`` high, the last of the eight samples of a frame that was
not held pending leaves at most 700 edges after the rising edge of ``fs_out``
that started it was first sampled high. The output FIFO holds 16 samples
behind the output register, and a sample in the output register takes none
of its places. At the start of a frame, if fewer than 8 places are free, the
frame runs and updates both histories but its eight results are discarded
together and ``overflow`` is set. For example, a frame that starts with 9
samples waiting, one of them stalled in the output register, finds 8 places
free and is kept. With 10 waiting it is discarded. Samples therefore always
leave in whole frames, and channels stay aligned after any stall. Replies
have their own two-word buffer and never take sample places. When replies
back up behind a stalled sink, the packet that waits for a reply place holds
up only the packets behind it, and ``in_ready`` falls once the packet FIFO
is full.

The timing of a frame's samples is exact to the edge when the output FIFO is
empty as the frame starts and, until the frame's last sample has left, no
word is stalled (``out_valid`` high with ``out_ready`` low) and no reply
leaves. Let r be the edge at which the rising edge of ``fs_out`` that
started the frame was first sampled high, and L the edge at which the eighth
sample of the frame before it left under the same conditions. The first
sample then leaves at edge F = max(r + 208, L + 142), or F = r + 208 for the
first frame after a reset. The second term is the larger exactly when the
start was held pending. The eight samples leave at these edges:

====== ======= =========
sample channel edge
====== ======= =========
0      0       F
1      4       F + 1
2      1       F + 136
3      5       F + 137
4      2       F + 272
5      6       F + 273
6      3       F + 408
7      7       F + 409
====== ======= =========

So the last sample of a frame that was not held pending leaves at edge
r + 617, and each sample of a frame started from pending leaves 551 edges
after the same sample of the busy frame.

``stopped`` and tables
~~~~~~~~~~~~~~~~~~~~~~

A frame counts as busy from the output event that starts it, 64 edges
before its update takes effect, until 551 edges after it starts. Clearing
``run`` lets the busy frame and a pending one finish, and ``stopped`` is then
set. Setting ``run`` clears ``stopped`` at once. A table packet is refused
while ``stopped`` is clear, for example when ``run`` has just been cleared
and a frame is still busy.

Test mode
~~~~~~~~~

With ``test_mode`` high the SRAMs are disabled and every register is on one
of eight scan chains from ``scan_in[i]`` to ``scan_out[i]``, shifted while
``scan_en`` is high. Test mode is left with ``rst_n`` low and ``scan_en`` low
for at least four cycles before ``test_mode`` falls, so that no shifted state
of a memory control reaches an enabled SRAM. In functional mode ``scan_out``
carries no meaning.
