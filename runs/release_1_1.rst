Release 1.1
===========

Release 1.1 is commit ``af72a89``. It is the layout of release 1.0 closed on
the kit's standard-cell Liberty (revision 0.1.4) by the library ECO, and is
signed off with ``signoff/asrc_lib.toml``. The release run built every stage
of release 1.0, the library ECO, its sign-off and its views from that
checkout alone, and gave the same ECO layout as the development run of the
library ECO in every file that we compared.

The run
-------

We cloned main into a new folder, linked ``build/`` to a new empty folder,
put a copy of the locked files beside the clone so that the lock check
could compare, and started::

    make release-1.1 NUM_CORES=8 JOBS=8

``make release-1.1`` refuses a build folder that is not empty. It runs every
stage of release 1.0 from synthesis to the filled GDS, the library ECO and
its final stage, then ``make lib-eco-signoff`` with ``--release`` (sign-off,
the macro-gap check and the eight own checks on 0.1.4) and
``make lib-eco-views`` with the views' checks. It ended with::

    SIGNOFF PASS asrc_lib: 32 passed; not applicable: rebuilt, levels
    ok: 8 macros at least 1.8 um apart
    fill_timing  PASS: with the fill counted as ground, setup 0.028 ns and hold 0.075 ns at worst
    own checks: all 8 passed
    PASS: build/asrc/lib_eco/views/asrc.lef matches build/asrc/lib_eco/results/6_final.odb: 3141.60 x 785.40 um, 90 signal pins on their edges, VDD and VSS on TopMetal1, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
    PASS: 4 models with the abstract's 90 signal pins, supply pins, the die area and the clock's insertion delay
    PASS: 4 models timed against the flat layout, port by port
    PASS: build/asrc/lib_eco/views/asrc.gds is 3141.6 x 785.4 um with 8 macros laid out
    PASS: every view check failed on its broken view
    PASS: 21 paths and 8 mode timings with both copies, largest path difference -0.292 ns (u_lane1 accumulate loop setup)

and make exited with 0. The lock check compared the checkout with the copy
beside it and passed, as did the frozen check against release 1.0's
``6_final.odb`` from the same run. The record check passed with all 19
figures within 2% of the ``asrc_lib`` rows of runs/signoff.csv. The
checkout was still clean after the run.

Time of each stage, from the run's stamps (``release.times``):

================================ ======== ========
stage                            ended    minutes
================================ ======== ========
start                            17:38:31
synthesis                        17:39:23 0.9
floorplan                        17:39:50 0.5
placement                        17:44:05 4.3
clock tree                       17:47:25 3.3
global route                     17:53:25 6.0
detailed route                   18:25:49 32.4
ECO of release 1.0, three rounds 19:48:21 82.5
final, GDS and fill              19:55:32 7.2
library ECO, one round           20:13:32 18.0
its final stage, GDS and fill    20:20:08 6.6
sign-off, macro gaps, own checks 20:50:49 30.7
views and their checks           20:56:08 5.3
total                                     197.6
================================ ======== ========

Detailed route and release 1.0's ECO took 5 and 13 minutes longer than in
the release 1.0 run, and wrote byte-identical databases.

Comparison with the earlier runs
--------------------------------

The stages of release 1.0 gave the same files as the release 1.0 run: equal
content stamps of every stage, byte-identical text reports of every stage,
and byte-identical routed, ECO and final databases, final DEF and netlist.
Only the global-route database differs, by 16 bytes in length, as it did
between release 1.0 and run closure 2, and the routed database that follows
it is byte-identical again.

The library ECO's files were compared with those of its development run
(flow of commit ``64b518b``, whose flow files equal this commit's):

- The ECO database, the fill database, the final database, DEF, netlist and
  SDC are byte-identical. The final GDS and the views' GDS are equal in
  KLayout's ``strmcmp``. The SPEF files differ only in their date line.
- The ECO made the same edits (``5 new or resized cells, 43621 cells
  locked``) and its checks printed the same figures in both runs.
- Sign-off's report holds 94 figures in each run. 93 are equal, and the one
  that differs is the run time of the RTL simulation (14.42 and 11.24 s).
- Every report of the ECO's final stage and views is byte-identical, except
  the worst-path picture drawn by OpenROAD. The layout picture is
  byte-identical, and it is the one in the library ECO's record.
- The own checks' logs are equal apart from run times and the build
  folder's path.

Sign-off took 31 minutes here against 50 in the development run, because
``--release`` leaves out the kit's extra DRC rules (590 rules ran, against
862 there, with no marker on a GDS that ``strmcmp`` finds equal).

Main figures on the kit's Liberty (0.1.4), from this run's sign-off and own
checks. A pair of slacks with the fill gives setup and hold, as the own
check ``fill_timing`` reports them:

============================== ================================
figure                         release 1.1
============================== ================================
setup, func, slow / typ / fast +0.113 / +1.903 / +2.591 ns
hold, func, slow / typ / fast  +0.279 / +0.142 / +0.068 ns
setup, shift, slow / fast      +3.986 / +5.870 ns
hold, shift, slow / fast       +0.279 / +0.068 ns
with the fill, func slow       +0.028 / +0.284 ns
with the fill, func fast       +2.555 / +0.075 ns
with the fill, shift slow      +3.876 / +0.284 ns
with the fill, shift fast      +5.848 / +0.075 ns
clock insertion, slow          2.335 to 2.563 ns
clock insertion, fast          1.049 to 1.147 ns
skew, all pins, slow / fast    0.228 / 0.099 ns
placed cells, cell area        43,635, 670,562 um2
ECO size (bounds)              2 added (30), 3 resized (30),
                               1 moved (60), 0 removed,
                               55 nets rerouted (400)
wire, vias                     2,148,815 um, 271,032
power (workload, typical)      59.9 mW
IR drop, VDD / VSS             0.068% / 0.061%
DRC                            0 markers, 590 rules
LVS                            clean
scan                           8 chains of 555 to 556
============================== ================================

Each lane's accumulate loop and each SRAM read, from the own check
``loop_slack`` with sign-off's parasitics and the kit's Liberty:

================================ ======= ======= ======= =======
worst slack, ns                  slow            fast
-------------------------------- --------------- ---------------
path                             setup   hold    setup   hold
================================ ======= ======= ======= =======
lane 0 accumulate loop           0.993   0.664   4.572   0.243
lane 1 accumulate loop           0.850   0.674   4.497   0.239
u_coef/u_ram_dec read            0.977   4.959   4.823   1.793
u_coef/u_ram_even read           1.033   4.909   4.842   1.764
u_coef/u_ram_odd read            1.001   4.907   4.836   1.765
u_hist/u_ram read                1.036   4.958   4.837   1.793
u_lane0/u_dh_even read           1.170   4.803   4.894   1.725
u_lane0/u_dh_odd read            1.122   4.828   4.878   1.734
u_lane1/u_dh_even read           0.903   4.846   4.795   1.740
u_lane1/u_dh_odd read            1.089   4.845   4.868   1.738
================================ ======= ======= ======= =======

Insertion delay and skew per region, from the own check ``clock`` (min to
max, and skew, in ns):

========= ===== ======================= =======================
region    pins  slow                    fast
========= ===== ======================= =======================
column0   812   2.335 to 2.532, 0.197   1.049 to 1.131, 0.083
column1   1353  2.437 to 2.552, 0.116   1.092 to 1.141, 0.048
column2_1 359   2.396 to 2.560, 0.164   1.065 to 1.142, 0.077
column2_2 572   2.454 to 2.563, 0.108   1.091 to 1.147, 0.057
column3   539   2.488 to 2.559, 0.070   1.104 to 1.140, 0.035
column4   811   2.352 to 2.513, 0.161   1.053 to 1.129, 0.076
SRAMs     8     2.459 to 2.544, 0.085   1.107 to 1.141, 0.034
========= ===== ======================= =======================

Density of the filled GDS by the own check ``density`` (die, and lowest
800 um window): Activ 35.55 / 34.58%, GatPoly 22.30 / 18.36%, Metal1
40.59 / 39.27%, Metal2 35.81 / 31.59%, Metal3 37.44 / 33.63%, Metal4
36.49 / 30.78%, Metal5 38.66 / 35.33%, TopMetal1 36.05 / 33.39%, and
nothing on TopMetal2.

The Liberty-copies report of the views times the same layout with both
copies and the views' parasitics. Both are met in both modes at both
corners: functional setup at the slow corner +0.380 ns with 0.1.3 and
+0.112 ns with 0.1.4, functional hold at the fast corner +0.094 and
+0.068 ns.

The timing models against flat timing
-------------------------------------

The views' check that times every port through each model and flat on the
layout passed, but it reports the differences without a bound. On this
run's models the outputs' hold slack is larger through the model than flat,
by up to 0.081 ns at the slow corner and 0.049 ns at the fast one
(``scan_out[3]``), and by 0.07 ns on every ``out_data`` bit at the slow
corner::

    func slow: 89 ports, largest model - flat slack: hold +0.081 ns (scan_out[3]), setup +2.219 ns (fs_out)
    func fast: 89 ports, largest model - flat slack: hold +0.049 ns (scan_out[3]), setup +0.979 ns (fs_out)
      out_data[0] hold 2.830 flat, 2.902 model

The release 1.0 models, written with the platform's copy, agreed within
0.045 ns at every port (``rst_n``). The cause is in the kit's copy: its
input pins carry a real ``rise_capacitance_range`` and
``fall_capacitance_range`` (``sg13g2_buf_16`` input A 16.8 to 20.1 fF at
the fast corner), where the platform's copy gives equal bounds. Flat timing
takes the lower bound on hold paths, so the clock reaches
``u_out_port/out_data[0]`` at 2.304 ns on the hold path and at 2.370 ns on
the setup path at the slow corner. A timing model has one arc per output,
and ``write_timing_model`` takes it from the setup side (setup agrees
within 1 ps). After the run, flat timing with a scratch copy of the kit's
Liberty from which the ranges were removed put ``out_data[0]`` at the slow
corner between the two, with a hold slack of 2.870 ns and a setup slack of
4.420 ns (flat with the ranges 2.830 and 4.387 ns, model 2.902 and 4.387
ns). So the models of release 1.1 are optimistic for hold at the block's
outputs by up to 0.05 ns at the fast corner. This is listed open in the
README, with the margin that the chip should keep until the views carry the
early clock.

What this run did not check
---------------------------

- The SRAMs are black boxes to sign-off's DRC and LVS.
- ``--release`` leaves out the kit's extra DRC rules on a block of over
  10,000 cells. They ran in the development run's sign-off, on a GDS that
  ``strmcmp`` finds equal to this run's, with no marker.
- Sign-off ran without the kit's density deck. The own density check
  measures the layers that the block owns.
- The hold figure with the fill is an estimate, not a bound, because the fill
  counted as ground slows the capture clock as much as the data.
- The own checks and the views time the slow and fast corners only. The
  typical corner is timed by sign-off and the ECO's checks.
- The difference between the models and flat timing is reported, not
  bounded, by the views' check (above).

.. image:: library_eco_layout.png
   :width: 600
