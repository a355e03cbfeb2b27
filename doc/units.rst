Unit connections
================

The top level ``asrc`` holds the reset pipeline and connects the units below.
Every unit takes ``clk``, ``reset`` (the output of the two-stage reset
pipeline, active high) and ``test_mode``, which are not repeated in the
tables. ``in_port`` and ``out_port`` also take ``rst_n`` itself for their
handshake registers. Signals are named from the driving unit's side, and a
pulse is high for one cycle.

Reset pipeline
--------------

``reset_stage1`` and ``reset_stage2`` are two registers in ``asrc``.
``reset_stage1`` takes ``~rst_n`` and ``reset_stage2`` takes
``reset_stage1``, and ``reset = reset_stage2``. Each unit registers ``reset``
once more in its own ``reset_local`` and resets its registers from that, so
``reset`` ends at nine flops and every reset net inside a unit stays in the
unit's region. The ``~reset`` terms of ``in_ready``, ``out_valid`` and the SRAM
enables also use ``reset_local``. A clock-gate enable is ORed with
``reset_local`` where a register behind the gate has a reset.

Data registers that are always written before they are read have no reset.
Each such group carries a comment in the RTL that says why.

Signals between units
---------------------

================ ========== ============================== ==== =============================================================
signal           from       to                             bits meaning
================ ========== ============================== ==== =============================================================
open             u_seq      u_in_port, u_out_port, u_ratio 1    history clear has finished; ports may open, frame syncs count
frame_count      u_ratio    u_in_port                      8    N, input events so far
sample_valid     u_in_port  u_hist                         1    a sample waits for its history write
sample_channel   u_in_port  u_hist                         3    its channel
sample_index     u_in_port  u_hist                         6    its ring index
sample_data      u_in_port  u_hist                         24   the sample
sample_ready     u_hist     u_in_port                      1    the sample is taken at this edge
packet_valid     u_in_port  u_cfg                          1    a packet or malformed word waits
packet_tag       u_in_port  u_cfg                          8    its tag
packet_payload   u_in_port  u_cfg                          24   its payload
packet_ready     u_cfg      u_in_port                      1    the packet is taken at this edge
run              u_cfg      u_seq                          1    CTRL.run
lag              u_cfg      u_ratio                        5    LAG.D
table_write      u_cfg      u_coef                         1    pulse: write one table entry
table_select     u_cfg      u_coef                         1    0 interpolation, 1 decimation
table_index      u_cfg      u_coef                         11   entry index
table_data       u_cfg      u_coef                         24   entry value
frame_busy       u_seq      u_cfg                          1    a frame is busy or pending
overflow_event   u_seq      u_cfg                          1    pulse: a frame's results were discarded
overrun_event    u_seq      u_cfg                          1    pulse: an output event was dropped
out_event        u_ratio    u_seq                          1    pulse: an output event at this edge
update_valid     u_ratio    u_seq                          1    pulse: the update of the last output event is ready
update_position  u_ratio    u_seq                          40   P of that update
update_step      u_ratio    u_seq                          33   S of that update
update_mute      u_ratio    u_seq                          1    the frame is muted
locked           u_ratio    u_cfg                          1    STATUS.locked
muted            u_ratio    u_cfg                          1    STATUS.muted
unlock_event     u_ratio    u_cfg                          1    pulse: an unlocked update after a locked one
period_in_whole  u_ratio    u_cfg                          16   PERIOD_IN
period_out_whole u_ratio    u_cfg                          16   PERIOD_OUT
ratio_top        u_ratio    u_cfg                          16   RATIO
result_valid     u_seq      u_out_port                     1    pulse: a converted sample for the sample FIFO
result_channel   u_seq      u_out_port                     3    its channel
result_data      u_seq      u_out_port                     24   the sample
sample_free      u_out_port u_seq                          5    free places in the sample FIFO, 0 to 16
reply_valid      u_cfg      u_out_port                     1    a reply waits
reply_word       u_cfg      u_out_port                     32   the reply
reply_ready      u_out_port u_cfg                          1    the reply is taken at this edge
================ ========== ============================== ==== =============================================================

``sample_valid`` and ``packet_valid`` come from the head registers of the
input port's two FIFOs, one for samples and one for packets, so a packet
held by a low ``packet_ready`` does not delay the samples.

``update_valid`` is high exactly 64 cycles after ``out_event`` (the update
of an output event at edge E takes effect at edge E + 64), and no second
``out_event`` comes in between. The sequencer records
``run`` at ``out_event`` and starts the frame, or holds it pending, at
``update_valid``. The result signals may be driven by the lanes directly
where that saves a register stage; the sequencer then provides only the
write enable.

Frame schedule
--------------

A frame runs four rounds, one for each channel pair. In round r, lane 0
computes channel r and lane 1 computes channel r + 4. A round issues 128
taps on consecutive cycles, and each issue cycle t (0 to 127) drives both
filters at once. The interpolator works on held sample i = t / 32 with tap
k = t mod 32, and the decimator works on tap k = t. Eight idle cycles
separate the rounds, and the input history takes sample writes in them.

The sequencer takes a start into its pending register at ``update_valid``,
launches the frame in the next cycle, and the first tap reaches ``u_coef``
three cycles after ``update_valid``. The four rounds take
4 x 128 + 3 x 8 = 536 cycles, so the last tap reaches ``u_coef`` 538 cycles
after ``update_valid``. Its output samples are in the lane registers nine
cycles later and go out on ``result_valid`` in the next two cycles, so the
eighth result enters the sample FIFO 549 cycles after ``update_valid``.
The ``fs_out`` event comes two cycles after the edge is first sampled and
the update 64 cycles after the event, so the last result is in the FIFO 615
cycles after the edge, which leaves 85 cycles of the 700-cycle frame budget
for the FIFO and the output port.

``frame_busy`` falls three cycles after the last result, so that the next
start reads a settled ``sample_free``. It is also high from an
``out_event`` that recorded ``run`` until its ``update_valid``, so a table
write cannot slip in ahead of a recorded start.

Pipeline
~~~~~~~~

Times are counted from the cycle c in which the sequencer presents tap t to
``u_coef``. Each row gives the cycle in which the named value sits in its
register.

========================================== =========
value                                      cycle
========================================== =========
coefficient table words (read at c + 1)    c + 3
coefficient base and difference b - a      c + 4
blend sum and carry vectors                c + 5
interpolation coefficient c_k              c + 6
input history word (read at c + 4)         c + 6
lane interpolator inputs                   c + 7
interpolator product, carry-save           c + 8
interpolator accumulator after tap t       c + 9
held sample (last tap of a held sample)    c + 10
decimation tap d[k]                        c + 4
decimator history words (read at c + 2)    c + 4
pre-added pair and lane copy of d[k]       c + 5
multiplier first stage (four vectors)      c + 6
multiplier second stage (two vectors)      c + 7
decimator accumulator after tap t          c + 8
output sample (last tap of a round)        c + 9
========================================== =========

The input history read is issued three cycles after the coefficient read,
so that the sample word and its coefficient meet at the lanes without
delay registers on the 48-bit word.

SRAM slots
~~~~~~~~~~

================== ========================================================= =====================
macro              reads in a round                                          writes
================== ========================================================= =====================
u_hist/u_ram       every issue cycle (128)                                   samples, in the gaps
u_coef/u_ram_even  t mod 4 = 0 (32), and t mod 4 = 2 at phase 63 (32 more)   tables, while stopped
u_coef/u_ram_odd   t mod 4 = 0 (32)                                          tables, while stopped
u_coef/u_ram_dec   even t (64)                                               tables, while stopped
u_lane<l>/u_dh_*   even t (64), both macros together                         held samples, odd t
================== ========================================================= =====================

The decimator of frame j has n = 4j - 1. Taps 2m and 2m + 1 use the same two
history words, the newer word 2j - 1 - m and the older word 2j + m. Their
sum is odd, so they always lie in opposite macros, and one read of each
macro serves two taps. For example, in frame 5 taps 0 and 1 read word 9 from
``u_dh_odd`` (address {r, 4}) and word 10 from ``u_dh_even`` (address
{r, 5}). The held samples of frame 5 (indices 20 to 23) go back into words
10 and 11, which round r has already read at taps 0 to 3.

A held sample is written in the first cycle after it is ready in which the
history macros are not read. Because the macros are read only on even taps,
it waits at most one cycle. The held sample of the last round is written
after the last tap, before the next frame can start.

The input history takes a sample in any cycle without a tap read. The sample
goes into the macro port registers at the edge where ``sample_ready`` is
high, and the macro writes it at the next edge.

History clear
~~~~~~~~~~~~~

After the sequencer's ``reset_local`` falls, the sequencer writes zero to
the 256 addresses of ``u_hist/u_ram`` and of the four decimator history
macros in parallel, one address a cycle. ``open`` rises as the last clear
write is issued, 259 cycles after the first edge at which ``rst_n`` is sampled high,
which leaves the input port 41 cycles of its 300-cycle budget. The SRAM
enables are held off while ``reset_local`` is high. The held sample register is
zero from reset until the first frame, so the decimator histories take their
clear data straight from it.
