Tracker lock window
===================

At LAG 8 with 192 kHz in, a step of ``fs_out`` from 32 to 42 kHz kept the
tracker locked while its position ran ahead of the measurement, and frames
read the ring place of the input frame that was still arriving. Commit
``54838e8`` narrows the lock window on that side, and two runs from
synthesis followed. Run lock window 1 signed off but its timing model of
``rst_n`` failed the views' model check. Run lock window 2, with the input
port buffers placed at their pins, signs off and passes every view check.

.. image:: lock_window_layout.png
   :width: 600

The fault
---------

A locked update sets ``P = Pp + (e >> 4)``, which puts the position 15/16
of ``|e|`` ahead of the measured one when the error is negative, up to 3.75
input periods inside the old window of plus and minus four. After ``fs_out``
steps up, the filtered output period follows at an eighth per event, so the
prediction runs ahead for several frames. The newest held sample lies
``3 S`` further on, 4.5 input periods at a ratio of 6. A channel whose first
sample after a reset comes in the frame of count 1 writes the samples of
input frame ``N`` to index ``N - 1``, so that place is still being filled
when the frame reads it.

The new second segment of ``track_events`` drives that case: a reset, LAG 8,
``fs_in`` at 192 kHz and ``fs_out`` at 32 kHz, the eight samples of each
input frame on consecutive edges ending 5 edges before the next input event,
and ``fs_out`` at 3,262 cycles from 12 frames after the lock. With the old
window the model's updates after the step were (error in input periods,
newest tap against the frame count):

====== ======= =============== ==== ======= =========
update locked  error           q    N       newest
====== ======= =============== ==== ======= =========
1      yes     -1.43           0.59 133     130
2      yes     -2.59           0.16 138     135
3      yes     -3.52           0.73 142     141
4      no      -4.26           0.30 147     142
====== ======= =============== ==== ======= =========

Update 3 reads index 141, whose samples came 178 to 185 edges after its
output event, and the generator stops on the model's warning::

    gen_cases: track_events: edge 253392: frame reads a ring place (channel 0, index 13) accepted 178 edges after its output event

With the new window update 2 unlocks, the converter mutes for 8 frames and
relocks, with 14 frames of converted data before the step and 20 after.
The same case on the RTL before the mend gave ``BENCH FAIL`` with 176
mismatches in segment 2, and on commit ``54838e8`` the bench passed 15 of
15 items.

Run lock window 1
-----------------

Commit ``54838e8`` was built from synthesis in a clean clone at eight
threads with ``make signoff SIGNOFF_FLAGS=--record`` and then
``make views``. Sign-off's size check counted 31,858 cells (31,841 on run
outline 3). The global route's repair ended at -0.507 ns on lane 0's
pre-adder (``u_lane0/decim_pair_line[2]`` to ``u_lane0/pair_sum_q[28]``),
with no overflow. Detailed routing ended with no violation in 11 minutes,
and the routed extraction read -0.072 ns on the same path, hold +0.010 ns
and 5 capacitance pins over. The ECO closed it in two rounds (+0.246 and
+0.247 ns, hold +0.079 and +0.080 ns, no pin over).

Sign-off passed::

    PASS  slack        30 of 30 items passed, 51 s
    PASS  drc          3 of 3 items passed, 1318 s
    SIGNOFF PASS asrc: 30 passed; not applicable: frozen, rebuilt, levels, record
    own checks: all 8 passed

The views' model check then failed::

    func slow: 89 ports, worst model - flat slack: hold optimism 0.011 ns (rst_n), hold pessimism 0.001 ns (out_data[21]), setup optimism 0.001 ns (out_data[24]), setup pessimism 0.008 ns (rst_n)
    finding: func slow: rst_n hold -1.334 flat, -1.323 model, optimistic by 0.011 ns
    FAIL: 2 port checks optimistic by more than 0.010 ns or timed on one side only

The abstract and the models' pin checks had passed. The Liberty-copies
report, the GDS checks and the layout tables were not reached.

The port buffer of ``rst_n`` (``input5764``, an ``sg13g2_buf_1`` that
``buffer_ports`` inserts) sat at x = 543 um, where the placer had pulled it
towards its loads in the gap column. On run outline 3 it sat at 178 um, and
the same check read 0.002 ns. A timing model gives each input one lumped
capacitance, which the chip's driver sees whole, while flat timing lets the
wire's resistance shield the far part. Both length and resistance grow with
the distance, so three times the wire gave about five times the error.
Commit ``d45f10a`` moves each of the 38 input port buffers to the core point
nearest its pin after global placement, as the scan ports' buffers already
are, and legalization leaves the buffer of ``rst_n`` 11 um from its pin.

Run lock window 2
-----------------

Commit ``d45f10a`` started from run lock window 1's synthesis and floorplan,
whose content stamps held, at eight threads. Placement read -0.100 ns
(-0.126 ns on run 1). The global route's repair found 99 capacitance and 21
slew violations, inserted 102 buffers and resized 171 cells, and ended at
-0.455 ns, again on lane 0's pre-adder, with no overflow. Detailed routing
ended with no violation in 13 minutes, and the routed extraction read
+0.088 ns, hold +0.042 ns and 9 capacitance pins over, all of them
``u_ratio`` registers at 0.31 to 0.34 pF. ECO rounds in the flow's
extraction (setup, hold, capacitance pins over):

====== ============================ ============================
round  run lock window 1            run lock window 2
====== ============================ ============================
0      -0.072, +0.010, 5            +0.088, +0.042, 9
1      +0.246, +0.079, 1            +0.227, +0.080, 1
2      +0.247, +0.080, 0, ECO clean +0.300, +0.079, 0, ECO clean
====== ============================ ============================

Sign-off with ``--record`` on the final files::

    PASS  electrical   19 of 19 items passed
    PASS  slack        30 of 30 items passed
    PASS  lvs          11 of 11 items passed, 398 s
    PASS  drc          3 of 3 items passed, 1283 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       6 of 6 items passed, 66 s
    SIGNOFF PASS asrc: 30 passed; not applicable: frozen, rebuilt, levels, record
    ok: 8 macros at least 1.8 um apart
    own checks: all 8 passed

The first ``make views`` stopped in the Liberty-copies report, after every
other view check had passed::

    FAIL: path in_valid to u_in_port/in_ready$_DFF_P_/D not found

With the platform's older Liberty the worst setup path now starts at the
port ``in_valid``, and ``scripts/worst_path.tcl`` looked the ends of the
given path up as pins only. It now takes a port where no pin has the name,
and ``make views`` on the same database passed::

    PASS: 4 pairs of models within 0.010 ns of flat timing at every synchronous port
    PASS: every view check failed on its broken view
    PASS: doc/asrc_layout.rst from build/asrc/results/6_final.odb, 14 port groups, 90 signal pins
    PASS: 21 paths and 8 mode timings with both copies, largest path difference -0.264 ns (u_lane0 accumulate loop setup)

No pin moved, so doc/asrc_layout.rst is unchanged. Figures of the three
layouts:

=============================== ================ ================ ================
figure                          lock window 2    lock window 1    outline 3
=============================== ================ ================ ================
setup, func, slow               +0.302 ns        +0.243 ns        +0.323 ns
setup, func, typical / fast     +1.710 / +2.463  +2.156 / +2.744  +1.758 / +2.454
hold, fast (both modes)         +0.079 ns        +0.079 ns        +0.075 ns
setup, shift, slow              +3.106 ns        +3.833 ns        +3.829 ns
with the fill, setup / hold     +0.235 / +0.081  +0.126 / +0.081  +0.286 / +0.082
accumulate loops, slow          +1.012 / +1.182  +0.943 / +1.096  +1.011 / +1.257
worst SRAM read, slow           +0.906 ns        +0.891 ns        +0.910 ns
clock skew, slow / fast         0.271 / 0.111    0.286 / 0.123    0.282 / 0.117
cells, sign-off size check      31,858           31,858           31,841
cell area                       679,977 um2      679,974 um2      679,564 um2
wire length                     2,182,923 um     2,191,612 um     2,179,058 um
power, typical, workload        60.8 mW          60.7 mW          60.7 mW
IR drop, worse rail             0.071%           0.066%           0.064%
Activ density over the die      35.87%           35.85%           35.89%
models against flat, worst      0.001 ns         0.011 ns         0.002 ns
=============================== ================ ================ ================

The worst setup path is lane 1's pre-adder, from
``u_lane1/decim_pair_line[2]`` to ``u_lane1/pair_sum_q[28]``. The fill
keeps clear of 1,498 clock nets and 594 nets under 0.6 ns of setup slack,
and with it counted as ground the worst path is lane 0's pre-adder at
+0.235 ns.

Stage times at eight threads: placement 2, clock tree 2, global route 3,
detailed route 13, ECO 17, final stage 4, sign-off with the own checks 27,
views 3 minutes.

Release run
-----------

Commit ``cb3a288`` (the flow of ``d45f10a`` with the report fix and
runs/signoff.csv written by the sign-off above) was cloned into a new
folder with no build folder and a copy of the locked files beside it, and
built with::

    make release NUM_CORES=8 JOBS=8

with an empty home folder, not resumed or restarted. It took 56 minutes:
synthesis 0.4, floorplan 0.2, placement 2.3, clock tree 1.8, global route
2.7, detailed route 13.3, ECO 16.9, final stage 3.5, sign-off with
``--release`` and the own checks 12.4, views 3.1. make exited 0 and the
checkout stayed clean::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 55 s
    PASS  slack        30 of 30 items passed, 56 s
    PASS  lvs          11 of 11 items passed, 401 s
    PASS  drc          3 of 3 items passed, 442 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS asrc: 31 passed; not applicable: frozen, rebuilt, levels
    ok: 8 macros at least 1.8 um apart
    own checks: all 8 passed

Every view check passed as above. The placed and tree databases, the
routed database before and after the ECO, the final database, DEF and
netlist, the views' Liberty and LEF, and the final timing and
Liberty-copies reports are byte for byte those of the development run. The
global-route database has the same size but other bytes, and the routed
database made from it is equal. The final and view GDS are equal in
strmcmp, and the SPEF files differ only in their date. Of the 89 sign-off
figures, 88 are equal and the other is the RTL simulation's run time (7.29
against 7.00 s).

What was not checked
--------------------

- The wire values were fitted to run outline 2 and have not been checked on
  this placement. The global route read lane 0's pre-adder, a chain of short
  nets, 0.54 ns worse than the routed extraction.
- On run lock window 1 the fill as ground cost 0.117 ns on the path from
  ``u_seq/clear_write`` into ``u_in_port/row_count_q[3]``, whose
  ``u_hist`` gate drives 156 fF at a slew of 1.5 ns. On run lock window 2
  that path is not among the 20 worst endpoints with the fill, which reach
  +0.52 ns. The path was not looked into further.
- The lock window bound is shown by the model tests over steps between the
  seven standard rates (three phases each) and by reasoning in the
  interface specification, not for every rate pair or for slow drifts of
  the rates.
