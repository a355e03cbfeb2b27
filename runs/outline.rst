Frozen outline and input port
=============================

Run outline 2 gives the first layout of the block inside its frozen
outline. Its die is again the one declared at RTL freeze, 3134.88 x
801.36 um around the frozen core of 3114.72 x 778.68 um, where releases 1.0
to 1.2 had a die of 3141.60 x 785.40 um (6.72 um wider and 15.96 um lower),
so every pin has moved. Its input port keeps samples and packets in FIFOs of
their own, so that a packet waiting for a reply place no longer holds up the
samples behind it. The flow maps, places and repairs with the kit's
standard-cell Liberty (revision 0.1.4) from synthesis on, and
``signoff/asrc.toml`` signs off on it, so no library ECO follows. The layout
is not signed off: it misses setup by 0.116 ns and the capacitance limit at
five pins, on long nets between regions that the ECO does not mend.

.. image:: outline_layout.png
   :width: 600

The input port
--------------

A sample goes to its ring index when it is accepted, and the frames that
read that index must use it (interface specification, Samples and the input
ring, and Frames). The input port held every word in one 16-word FIFO with
one head register, and a REG_READ or a refused word waits at that head
while the reply register is full, which it is while ``out_ready`` is low and
the output port's reply buffer cannot drain. With five reads in a sink stall
of 13,000 edges at LAG 8, the samples of the next two input frames reached
the ring only after the stall, and the frames in between read the old
contents of those places.

The captured word now goes to a 16-sample FIFO (15 rows of 33 bits and the
head) or to a 4-packet FIFO (3 rows and the head). ``in_ready`` counts the
word accepted at this edge against both, so with samples alone it rises and
falls exactly as before, and a lone packet is still processed at the third
edge after its accept. The plan derives the bound that the specification
now states in port terms: a frame uses every sample accepted at least 256
edges before its output event (the sixteenth write slot of a sample comes
by A + 274, and a frame's first read no earlier than E + 64).

The bench may hold twelve runs, so the case went into the ``overflow`` run
as a second segment after a reset, built by ``tests/cases/gen_cases.py``
from the reference model: a 13,009-edge sink stall with four reads, an
unknown tag and a malformed sample tag, the samples of the next two input
frames behind them, and then a 5,250-edge stall with twelve words that need
a reply, so that ``in_ready`` falls. On the old input port the run fails::

    FAIL edge 43489: WORD 4743 (013d411f, cycle 43488) not accepted at edge 43489
    FAIL edge 58499: sample 208 of segment 2 is 00ffffa6, expected 00ffffe6
    reason: 2 input handshake failures
    reason: 288 mismatching words
    reason: 104 lost samples
    BENCH FAIL

and on the new one it passes, as do the other eleven runs. The generator
checks that a model that writes the stalled samples only at the end of the
stall changes 36 of the kept frames, so the run can see the fault. The
model now warns where a frame reads a ring place accepted less than 256
edges before its output event, with a test of its own. The twelve words of
the second stall are taken as WORD_WAIT, and the last four are accepted
only after the stall, about 5,000 edges later than the model's corners
assume. They give only replies, which are compared in order, and the
sticky ``packet_error`` bit that they set is not read in that segment.

The outline
-----------

The freeze (commit ``d7e74f3``) declared a die of 3134.88 x 801.36 um with
margins of 10.08 um in x and 11.34 um in y. A later change made the die
exactly 4:1 with margins of 13.44, 3.78 and 2.94 um, and every release since
had a die of 3141.60 x 785.40 um. The locked goal bounded only the die's
area, which that change made smaller, and the floorplan check held the die
to 4:1. The floorplan generator now stops on any die but the frozen one,
the check holds the die to it (fault ``die_off_frozen``, the old die, fails
it with ``outline: die 3141.600 x 785.400 um at 0.00 0.00 is not the frozen
3134.88 x 801.36 um at the origin``), and the locked limits bound the die's
width and height. The core stays 4:1 and the die is 3.912:1, which misses
the outline target of 4:1 and stands in signoff/pending with its cause. The
TopMetal1 straps moved with the die, and the supply feed points of
sign-off were written again from them.

Trial run
---------

We ran the flow with the frozen die and the kit's Liberty up to global
route in a folder of its own, at eight threads, and judged it at each
stage before starting the run below (run ``outline 1`` in the table of
runs).

On the old input port, placement missed setup by 3.368 ns on the ratio
tracker's divider, from ``u_ratio/snap_period_q[1]`` to
``u_ratio/remainder_q[6]``, through fanout buffers with 0.4 ns of delay
each. The density map showed the diamond-shaped hole in the ratio region
that run closure 2 met, and the legalizer had moved the cells of
``u_ratio`` by 43.2 um on average, against 4 to 10 um in the other units,
for 17% more wire::

    average displacement        7.0 u
    max displacement          314.7 u
    delta HPWL                   17 %

After global placement and repair, 81 members of the unit regions crossed
their region's edge, because the placer keeps only a cell's centre inside
its fence (17 in the ratio region, among them 16 registers 0.84 um over
its east edge and a wire buffer of ``u_cfg`` 2.74 um over its west edge).
Legalizing that database as it was gave the same 7.0 um and 17%, and with
the members first moved inside it gave 2.7 um and 4%. The region script now
does that before every legalization (FLW-1018). Placement then ended at
-0.096 ns, with the new input port.

The clock tree stage then ended at -1.246 ns on lane 1's accumulator,
``u_lane1/decim_first_line[5]`` to ``u_lane1/acc_q[2]``, through 56
``sg13g2_buf_1`` named ``rebuffer9710`` to ``rebuffer9765`` in series, 5.5 ns
of them. Its setup repair had added one buffer an iteration for 40
iterations while the worst slack stayed at -0.013 ns: each time it buffered
the branch of a low accumulator bit that shares its driver with the carry
chain. Global route strung another 26 on ``u_lane1/interp_acc_q[12]``
(-0.135 ns). With rebuffering left out of the repair of both stages
(``SETUP_MOVE_SEQUENCE``), the tree stage ended at +0.003 ns with no buffer
added and global route at -0.078 ns with no overflow, which we took as
near enough to start detailed routing.

The run
-------

We cloned main at commit ``20cf34e`` into a new folder with an empty build
folder and a copy of the locked files beside it, and started::

    make release NUM_CORES=8 JOBS=8 RELEASE_SIGNOFF_FLAGS="--release --record"

with ``--record`` because every figure of runs/signoff.csv moves with the
new layout. Synthesis to detailed routing gave the trial's databases (the
placed database byte for byte) and routed with no violation. The extracted
layout then missed setup by 0.026 ns, with 23 slew, 60 capacitance and no
fanout pins over their limits by sign-off's count, and the ECO had to
repair it. Its first two tries made it worse, and we stopped the run in its
third ECO round each time:

========= ================================================ ============= =============
ECO try   repair                                           after round 1 after round 2
========= ================================================ ============= =============
20cf34e   without rebuffering, as the tree                 -0.963 ns     -1.399 ns
179f62b   with rebuffering, as in releases 1.0 to 1.2      -1.098 ns     --
trial     buf_1 and buf_2 barred from the repair           -1.845 ns     --
b5fadbd   antenna diodes off their nets for the repair     -0.070 ns     +0.021 ns
========= ================================================ ============= =============

Each time the worst path ran from ``u_seq/stage_tap[0][10]`` in the lower
channel to ``u_coef`` in the upper one, across the middle macros. Before the
ECO its net and that of ``fanout6988`` already drove 0.21 and 0.29 pF at
1.3 and 1.8 ns of slew, at +0.114 ns. The repair then put one more stage
beside ``fanout6988`` each round (``fanout10096``, ``fanout10164``, both
``sg13g2_buf_1`` driving 0.23 to 0.26 pF, or a ``sg13g2_dlygate4sd3_1`` when
the small buffers were barred). The reason was a fanout miss that sign-off
does not see: OpenSTA counts antenna diodes as loads, and six nets had
eight gates and a diode::

    fanout6988/X                              8      9        (VIOLATED)
    fanout8054/X                              8      9        (VIOLATED)

``repair_design`` gave each such net a buffer stage, and with placement
estimates for the new nets ``repair_timing`` saw +0.30 ns and left them.
The ECO now takes such diodes off their nets for the repair (12 in the
first round) and puts them back after it. Their nets keep the extracted
parasitics of the round, so their capacitance is still repaired.

Sign-off and the own checks
---------------------------

With the ECO of ``b5fadbd`` the stages from the ECO on ran again in the
same folder, from the unchanged routed database (``make signoff`` and
``make views``, with the content stamps of synthesis to detailed routing
unchanged). The ECO's three rounds went from -0.026 ns to -0.070, +0.021 and
-0.125 ns of setup in the flow's extraction, with no slew or fanout pin over
and 6, 6 and 5 capacitance pins over, so the ECO kept its last round with
misses. The release target's sign-off stopped at once, because sign-off
refuses ``--record`` with ``--release`` (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``). We then
ran the sign-off alone with ``--record`` on the final files::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_in_port/head_q[0]$_DFF_P_/Q 324.6 fF (at most 300), fanout7981/X 315.9 fF (at most 300)
    FAIL  slack        29 of 30 items passed
            fail setup/func/slow_1p08V_125C: -0.11622 ns (at least 0), u_seq/stage_tap[0][10]$_DFF_P_/Q to u_coef/last_group_line[0][0]$_DFF_P_/D; 2 of 10101 endpoints miss, by 0.1241 ns in all
    PASS  drc          3 of 3 items passed
    PASS  faults       6 of 6 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL asrc (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, record

Every other check passed: lock, design, bench, coverage (99.8% of lines,
99.3% of branches), mutants, gate-level runs, equivalence, crossings,
placement, grid, routing, antennas, power, IR, LVS, DRC, clocks, the
constraints checks, the goals (die width, height and area among them) and
the six faults with the new ``die_off_frozen``. The macro-gap check passed
(``ok: 8 macros at least 1.8 um apart``). The own checks ran first before
the sign-off had parasitics, on the flow's own final extraction, and again
with the sign-off's, and both times passed seven of eight
(``fill_timing  FAIL: with the fill counted as ground, setup -0.206 ns in
func at slow``). The
views were written and every view check passed, the bounded model check
included (worst 0.003 ns, ``rst_n``), until the Liberty-copies report failed
on the same path with both copies (-0.044 ns with 0.1.3, -0.125 ns with
0.1.4), which stopped the target before its loop reports; those we ran in
sessions of their own on the same views.

We also tried, on the ECO's second-round database, upsizing the drivers of
the nets whose diodes leave for the repair when they are over their
capacitance limit (two drivers). The round after it ended at -0.125 ns with
4 pins over, no better, and it is not in the flow.

=========================== ================ =================
figure                      run outline 2    release 1.2
=========================== ================ =================
setup, slow (sign-off)      -0.116 ns        +0.113 ns
hold, fast (sign-off)       +0.077 ns        +0.068 ns
with the fill, setup / hold -0.206 / +0.083  +0.028 / +0.075
lane 0 / 1 loop, slow       1.021 / 1.200 ns 0.993 / 0.850 ns
worst SRAM read, slow       0.952 ns         0.903 ns
skew, slow / fast           0.291 / 0.121 ns 0.228 / 0.099 ns
cells without buffers       31,841           31,739
standard-cell area          678,399 um2      670,562 um2
utilization                 56.9%            56.6%
wire                        2,180,042 um     2,155,683 um
power                       60.6 mW          59.9 mW
IR drop, worse rail         0.064%           0.068%
Activ density               35.90%           35.55%
=========================== ================ =================

The own-check figures of this table are timed with the sign-off run's
parasitics on the kit's copy, as for release 1.2. The loops gained 0.03 and
0.35 ns, and the skew grew by 0.063 ns at the slow corner, mostly in the
lanes' regions (0.195 and 0.208 ns there). We did not look into either.

Time of each stage, from the stamps (``release.times``) of the one folder:

================================== ======== ========
stage                              ended    minutes
================================== ======== ========
start (20cf34e)                    14:30:17
synthesis                          14:30:50 0.6
floorplan                          14:31:03 0.2
placement                          14:33:56 2.9
clock tree                         14:36:09 2.2
global route                       14:39:29 3.3
detailed route                     14:56:15 16.8
ECO of b5fadbd, three rounds       17:23:41 38.4 (from 16:45)
final, GDS and fill                17:27:07 3.4
================================== ======== ========

The sign-off with ``--record`` took 22 minutes, most of it in DRC.

What went unchecked
-------------------

- No clean release run of this layout was made, and the layout is not
  signed off.
- The spare-cell ECO was not run on this layout.
