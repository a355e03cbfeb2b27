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
``reset_stage1``, and ``reset = reset_stage2``. Every clock-gate enable is
ORed with ``reset``, so that gated registers still see the synchronous reset.

Signals between units
---------------------

================ ============= ============= ===== ===========================================================
signal           from          to            bits  meaning
================ ============= ============= ===== ===========================================================
open             u_seq         in_port, out_port, u_ratio  1  history clear has finished; ports may open, frame syncs count
frame_count      u_ratio       u_in_port     8     N, input events so far
sample_valid     u_in_port     u_hist        1     a sample waits for its history write
sample_channel   u_in_port     u_hist        3     its channel
sample_index     u_in_port     u_hist        6     its ring index
sample_data      u_in_port     u_hist        24    the sample
sample_ready     u_hist        u_in_port     1     the write happens at this edge
packet_valid     u_in_port     u_cfg         1     a packet or malformed word waits
packet_tag       u_in_port     u_cfg         8     its tag
packet_payload   u_in_port     u_cfg         24    its payload
packet_ready     u_cfg         u_in_port     1     the packet is taken at this edge
run              u_cfg         u_seq         1     CTRL.run
lag              u_cfg         u_ratio       5     LAG.D
table_write      u_cfg         u_coef        1     pulse: write one table entry
table_select     u_cfg         u_coef        1     0 interpolation, 1 decimation
table_index      u_cfg         u_coef        11    entry index
table_data       u_cfg         u_coef        24    entry value
frame_busy       u_seq         u_cfg         1     a frame is busy or pending
overflow_event   u_seq         u_cfg         1     pulse: a frame's results were discarded
overrun_event    u_seq         u_cfg         1     pulse: an output event was dropped
out_event        u_ratio       u_seq         1     pulse: an output event at this edge
update_valid     u_ratio       u_seq         1     pulse: the update of the last output event is ready
update_position  u_ratio       u_seq         40    P of that update
update_step      u_ratio       u_seq         33    S of that update
update_mute      u_ratio       u_seq         1     the frame is muted
locked           u_ratio       u_cfg         1     STATUS.locked
muted            u_ratio       u_cfg         1     STATUS.muted
unlock_event     u_ratio       u_cfg         1     pulse: an unlocked update after a locked one
period_in_whole  u_ratio       u_cfg         16    PERIOD_IN
period_out_whole u_ratio       u_cfg         16    PERIOD_OUT
ratio_top        u_ratio       u_cfg         16    RATIO
result_valid     u_seq         u_out_port    1     pulse: a converted sample for the sample FIFO
result_channel   u_seq         u_out_port    3     its channel
result_data      u_seq         u_out_port    24    the sample
sample_free      u_out_port    u_seq         5     free places in the sample FIFO, 0 to 16
reply_valid      u_cfg         u_out_port    1     a reply waits
reply_word       u_cfg         u_out_port    32    the reply
reply_ready      u_out_port    u_cfg         1     the reply is taken at this edge
================ ============= ============= ===== ===========================================================

``update_valid`` is high exactly 64 cycles after ``out_event`` (the update
of an output event at edge E takes effect at edge E + 64), and no second
``out_event`` comes in between. The sequencer records
``run`` at ``out_event`` and starts the frame, or holds it pending, at
``update_valid``. The result signals may be driven by the lanes directly
where that saves a register stage; the sequencer then provides only the
write enable.
