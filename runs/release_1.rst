Release 1.0
===========

Release 1.0 is commit ``71bf3ca``. Its RTL and flow are those of commit
``6a250a6``, which recorded the figures of run closure 2. The commits in
between changed only documents. The release run built the block from that
checkout alone, with nothing kept from earlier runs, and gave the same
layout as run closure 2 in every file that we compared.

The run
-------

We cloned main into a new folder, linked ``build/`` to a new empty folder
and started::

    make release NUM_CORES=8 JOBS=8

``make release`` refuses a build folder that is not empty, runs every stage
from synthesis to the filled GDS, then ``make signoff`` with ``--release``
(sign-off, the macro-gap check and the eight own checks) and ``make views``
with the views' checks. It ended with::

    SIGNOFF PASS asrc: 30 passed; not applicable: lock, frozen, rebuilt, levels
    ok: 8 macros at least 1.8 um apart
    own checks: all 8 passed
    PASS: build/asrc/views/asrc.lef matches build/asrc/results/6_final.odb: 3141.60 x 785.40 um, 90 signal pins on their edges, VDD and VSS on TopMetal1, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
    PASS: 4 models with the abstract's 90 signal pins, supply pins, the die area and the clock's insertion delay
    PASS: 4 models timed against the flat layout, port by port
    PASS: build/asrc/views/asrc.gds is 3141.6 x 785.4 um with 8 macros laid out
    PASS: every view check failed on its broken view

and ``make release`` exited with 0. The lock check had nothing to compare,
because no copy of the locked limits lay beside the new checkout. With that
copy in place, ``signoff run signoff/asrc.toml --only lock`` on the same
checkout passed (``0 of 1 locked files are missing or changed``), and CI
compares the lock on every landing. The record check, not applicable in the
sign-off of closure 2 because it wrote runs/signoff.csv, passed here with
all 19 figures within 2% of that file. The checkout was still clean after
the run.

Time of each stage, from the run's stamps (``release.times``):

================================ ======== ========
stage                            ended    minutes
================================ ======== ========
start                            08:08:12
synthesis                        08:09:24 1.2
floorplan                        08:09:48 0.4
placement                        08:14:35 4.8
clock tree                       08:18:15 3.7
global route                     08:24:46 6.5
detailed route                   08:52:06 27.3
ECO, three rounds                10:01:10 69.1
final, GDS and fill              10:08:14 7.1
sign-off, macro gaps, own checks 10:34:14 26.0
views and their checks           10:41:13 7.0
total                                     153.0
================================ ======== ========

Sign-off took 26 minutes here against 48 in closure 2, because ``--release``
leaves out the kit's extra DRC rules (590 rules ran, against 862).

An earlier release run of commit ``6a250a6`` stopped with its session after
the final stage, before its sign-off. Its folder was kept for comparison
only. Its final GDS equals closure 2's in KLayout's ``strmcmp``.

Comparison with run closure 2
-----------------------------

Run closure 2 was built stage by stage in one build folder, from the same RTL
and flow, and its sign-off ran without ``--release``. We compared the two
build folders file by file:

- Sign-off's report holds 89 figures in each run. 88 are equal, and the one
  that differs is the run time of the RTL simulation (12.98 and 13.61 s).
  Both runs passed the same 30 checks.
- The content stamps of every stage are equal, except the one of detailed
  routing, whose input is the global-route database (below).
- All 24 text reports of the flow (timing of each stage, mode and corner,
  scan chains, synthesis statistics, loop and SRAM-read slack, models
  against flat timing, Liberty copies) are byte-identical.
- The logs of the own checks are byte-identical, apart from the run times
  in the density log.
- The databases of the routed layout and of each ECO round are
  byte-identical, the final DEF is the same below its header, the final GDS
  is equal in ``strmcmp``, and the layout picture is byte-identical.
- Of the hand-off views, the netlist, LEF, both SDC files and the four
  Liberty models are byte-identical, the two SPEF files differ only in
  their date line, and the GDS is equal in ``strmcmp``.

The ECO's fourth check of closure 2 had printed "misses remain" after a clean
check, from the margin fault fixed in commit ``6b32eb3``. In this run the same
check printed ``ECO clean``, and the three repair rounds wrote byte-identical
databases.

The global-route database is 32 bytes shorter than closure 2's, although the
DEF written from each, the preferred pin access points and the route guides
are the same, and the routed database that follows is byte-identical. We did
not find which field differs.

Main figures of both runs. A pair of slacks with the fill gives setup and
hold, as the own check ``fill_timing`` reports them:

============================== ======================== ========================
figure                         closure 2                release 1.0
============================== ======================== ========================
setup, func, slow / fast       +0.265 / +2.653 ns       +0.265 / +2.653 ns
hold, func, slow / fast        +0.315 / +0.093 ns       +0.315 / +0.093 ns
setup, shift, slow / fast      +4.022 / +5.888 ns       +4.022 / +5.888 ns
hold, shift, slow / fast       +0.315 / +0.093 ns       +0.315 / +0.093 ns
with the fill, func slow       +0.222 / +0.315 ns       +0.222 / +0.315 ns
with the fill, func fast       +2.621 / +0.094 ns       +2.621 / +0.094 ns
with the fill, shift slow      +3.909 / +0.315 ns       +3.909 / +0.315 ns
with the fill, shift fast      +5.870 / +0.094 ns       +5.870 / +0.094 ns
clock insertion, slow          2.311 to 2.540 ns        2.311 to 2.540 ns
clock insertion, fast          1.033 to 1.132 ns        1.033 to 1.132 ns
skew, all pins, slow / fast    0.229 / 0.099 ns         0.229 / 0.099 ns
cells after synthesis          33,279 (31,739 logic)    33,279 (31,739 logic)
placed cells, cell area        43,624, 670,493 um2      43,624, 670,493 um2
die, utilization               3141.60 x 785.40 um,     3141.60 x 785.40 um,
                               56.6%                    56.6%
wire, vias                     2,148,534 um, 270,982    2,148,534 um, 270,982
power (workload, typical)      59.3 mW                  59.3 mW
IR drop, VDD / VSS             0.067% / 0.060%          0.067% / 0.060%
DRC                            0 markers, 862 rules     0 markers, 590 rules
LVS                            clean                    clean, 128,416 instances,
                                                        44,029 nets, 92 ports
scan                           8 chains of 555 to 556   8 chains of 555 to 556
============================== ======================== ========================

Each lane's accumulate loop and each SRAM read, from the own check
``loop_slack`` with sign-off's parasitics. Both runs wrote the same logs.

================================ ======= ======= ======= =======
worst slack, ns                  slow            fast
-------------------------------- --------------- ---------------
path                             setup   hold    setup   hold
================================ ======= ======= ======= =======
lane 0 accumulate loop           1.237   0.676   4.769   0.248
lane 1 accumulate loop           1.142   0.704   4.689   0.257
u_coef/u_ram_dec read            1.006   4.988   4.839   1.809
u_coef/u_ram_even read           1.063   4.940   4.860   1.783
u_coef/u_ram_odd read            1.032   4.938   4.854   1.783
u_hist/u_ram read                1.065   4.986   4.854   1.810
u_lane0/u_dh_even read           1.202   4.835   4.913   1.744
u_lane0/u_dh_odd read            1.154   4.860   4.897   1.753
u_lane1/u_dh_even read           0.936   4.878   4.815   1.759
u_lane1/u_dh_odd read            1.121   4.876   4.887   1.757
================================ ======= ======= ======= =======

Insertion delay and skew per region, from the own check ``clock`` (min to
max, and skew, in ns), the same in both runs:

========= ===== ======================= =======================
region    pins  slow                    fast
========= ===== ======================= =======================
column0   812   2.311 to 2.503, 0.192   1.033 to 1.113, 0.079
column1   1353  2.406 to 2.521, 0.115   1.072 to 1.125, 0.053
column2_1 359   2.374 to 2.536, 0.162   1.050 to 1.126, 0.075
column2_2 572   2.427 to 2.540, 0.113   1.074 to 1.132, 0.058
column3   539   2.459 to 2.527, 0.068   1.086 to 1.120, 0.034
column4   811   2.329 to 2.485, 0.157   1.037 to 1.109, 0.072
SRAMs     8     2.434 to 2.521, 0.087   1.090 to 1.126, 0.036
========= ===== ======================= =======================

Density of the filled GDS by the own check ``density`` (die, and lowest
800 um window), the same in both runs: Activ 35.56 / 34.58%, GatPoly
22.30 / 18.36%, Metal1 40.50 / 39.31%, Metal2 35.91 / 31.69%, Metal3
37.53 / 33.57%, Metal4 36.59 / 30.95%, Metal5 38.65 / 35.16%, TopMetal1
36.22 / 33.26%, and nothing on TopMetal2.

Read from the final database
----------------------------

Every used read-data bit of the eight macros goes straight to the D pin of a
capture register, which has no reset, except bits 54 and 55 of
``u_lane1/u_dh_even``. Those pass one buffer each (``wire7117`` and
``wire7118``, added by the repair for wire length), and they set that
macro's read slack, the worst of the eight. The lanes' cells stay in their
columns: 99.98% of lane 0's cell area and 99.81% of lane 1's lie inside.
Outside are one cell of lane 0 and twelve ``sg13g2_buf_8`` of lane 1,
which the repair for capacitance and slew added in the centre column
between x = 1365 and 1522 um.

What this run did not check
---------------------------

- The SRAMs are black boxes to sign-off's DRC and LVS: their pins, spacing
  to their metal and shorts are checked, their inside is not.
- ``--release`` leaves out the kit's extra DRC rules on a block of over
  10,000 cells. They ran in the sign-off of closure 2, on a GDS that
  ``strmcmp`` finds equal to this run's, with no marker.
- Sign-off ran without the kit's density deck, whose TM2.c rule asks for
  TopMetal2, the chip's layer. The own density check measures the layers
  that the block owns. TopMetal2 density is left to the chip.
- The hold figure with the fill is an estimate, not a bound, because the fill
  counted as ground slows the capture clock as much as the data.
- The flow, sign-off and the views read the platform's standard-cell
  Liberty. Timed with the kit's newer copy on this layout, the worst setup
  path misses by 0.030 ns and the accumulate loops have 0.25 to 0.29 ns less
  slack (own report of the Liberty copies, integration notes).

.. image:: final_layout.png
   :width: 600
