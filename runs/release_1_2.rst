Release 1.2
===========

Release 1.2 is commit ``4a4c475``. Its layout is release 1.1's, and its
views carry the new timing models: a hold model beside each setup model,
and input arcs written without the chip's driver (run record Port models).
It signs off with ``signoff/asrc_lib.toml``, as release 1.1 did. The release
run built every stage, the sign-off and the views from that checkout alone,
and gave release 1.1's layout again in every file that we compared.

The run
-------

We cloned main into a new folder, linked ``build/`` to a new empty folder,
put a copy of the locked files beside the clone so that the lock check
could compare, and started::

    make release-1.2 NUM_CORES=8 JOBS=8

``make release-1.2`` is the same run as ``make release-1.1``: every stage of
release 1.0 from synthesis to the filled GDS, the library ECO and its final
stage, ``make lib-eco-signoff`` with ``--release`` (sign-off, the macro-gap
check and the eight own checks on 0.1.4) and ``make lib-eco-views`` with
the views' checks, now including the bounded model check. It ended with::

    SIGNOFF PASS asrc_lib: 32 passed; not applicable: rebuilt, levels
    ok: 8 macros at least 1.8 um apart
    fill_timing  PASS: with the fill counted as ground, setup 0.028 ns and hold 0.075 ns at worst
    own checks: all 8 passed
    PASS: build/asrc/lib_eco/views/asrc.lef matches build/asrc/lib_eco/results/6_final.odb: 3141.60 x 785.40 um, 90 signal pins on their edges, VDD and VSS on TopMetal1, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
    PASS: 8 models with the abstract's 90 signal pins, supply pins, the die area and the clock's insertion delay
    func slow: 89 ports, worst model - flat slack: hold optimism 0.007 ns (rst_n), hold pessimism 0.001 ns (out_data[8]), setup optimism 0.001 ns (out_data[8]), setup pessimism 0.005 ns (rst_n)
    func fast: 89 ports, worst model - flat slack: hold optimism 0.003 ns (rst_n), hold pessimism 0.001 ns (out_data[8]), setup optimism 0.001 ns (out_data[8]), setup pessimism 0.002 ns (rst_n)
    PASS: 4 pairs of models within 0.010 ns of flat timing at every synchronous port
    PASS: build/asrc/lib_eco/views/asrc.gds is 3141.6 x 785.4 um with 8 macros laid out
    PASS: every view check failed on its broken view
    PASS: 21 paths and 8 mode timings with both copies, largest path difference -0.292 ns (u_lane1 accumulate loop setup)

and make exited with 0. The shift models gave the same model figures as
the functional ones. The lock check compared the checkout with the copy
beside it and passed, as did the frozen check against release 1.0's
``6_final.odb`` from the same run and the record check (19 figures within
2% of the ``asrc_lib`` rows of runs/signoff.csv). The view faults included
the new one, models with every clock-to-output table 0.1 ns longer, which
the bounded check failed (``in_ready hold 2.922 flat, 3.021 model,
optimistic by 0.099 ns``). The checkout was still clean after the run.

Time of each stage, from the run's stamps (``release.times``):

================================ ======== ========
stage                            ended    minutes
================================ ======== ========
start                            22:14:26
synthesis                        22:15:15 0.8
floorplan                        22:15:31 0.3
placement                        22:19:44 4.2
clock tree                       22:22:51 3.1
global route                     22:29:11 6.3
detailed route                   22:51:14 22.1
ECO of release 1.0, three rounds 00:00:32 69.3
final, GDS and fill              00:07:57 7.4
library ECO, one round           00:27:31 19.6
its final stage, GDS and fill    00:36:30 9.0
sign-off, macro gaps, own checks 01:11:22 34.9
views and their checks           01:18:52 7.5
total                                     184.4
================================ ======== ========

Comparison with release 1.1
---------------------------

We compared the run's files with those of the release 1.1 run:

- The placed, clock-tree, routed, ECO and final databases of release 1.0's
  stages, and its final DEF and netlist, are byte-identical. The
  global-route database differs by 36 bytes in length, as it did between
  earlier runs, and so does the content stamp of detailed routing that
  hashes it. Every other stamp is equal.
- The library ECO's routed, fill and final databases, DEF, netlist and SDC
  are byte-identical. The final GDS is equal in KLayout's ``strmcmp``, which
  fails on release 1.0's GDS against release 1.1's. The views' SPEF differs
  only in its date line, and the abstract, netlist and constraints of the
  views are byte-identical.
- Sign-off's report holds 94 figures in each run. 93 are equal, and the one
  that differs is the run time of the RTL simulation (11.24 and 13.84 s).
- The timing reports, the loop and read slacks and the Liberty-copies report
  of the views are byte-identical, and so is the layout picture, which is
  the one in the README.
- The eight timing models equal, byte for byte, those of the development
  run in the run record Port models.

So release 1.2 is release 1.1 with new timing models, and every layout,
sign-off and own-check figure of release 1.1 holds for it.

Main figures on the kit's Liberty (0.1.4), from this run's sign-off, own
checks and views:

============================== ================================
figure                         release 1.2
============================== ================================
setup, func, slow / typ / fast +0.113 / +1.903 / +2.591 ns
hold, func, slow / typ / fast  +0.279 / +0.142 / +0.068 ns
setup, shift, slow / fast      +3.986 / +5.870 ns
with the fill, setup / hold    +0.028 / +0.075 ns
accumulate loops, slow         +0.993 / +0.850 ns
worst SRAM read, slow          +0.903 ns (``u_lane1/u_dh_even``)
skew, all pins, slow / fast    0.228 / 0.099 ns
power (workload, typical)      59.9 mW
IR drop, VDD / VSS             0.068% / 0.061%
DRC                            0 markers, 590 rules
LVS                            clean
models against flat, worst     0.007 ns optimistic (``rst_n``
                               hold, slow), bound 0.010 ns
============================== ================================

What this run did not check
---------------------------

- The SRAMs are black boxes to sign-off's DRC and LVS.
- ``--release`` leaves out the kit's extra DRC rules on a block of over
  10,000 cells. They ran in the library ECO's development sign-off, on a
  GDS that ``strmcmp`` finds equal to this run's, with no marker.
- Sign-off ran without the kit's density deck. The own density check
  measures the layers that the block owns.
- The hold figure with the fill is an estimate, not a bound, because the fill
  counted as ground slows the capture clock as much as the data.
- The models were read back with OpenSTA only, and their input arcs hold
  for the slew of an ``sg13g2_buf_4`` at each pin (run record Port models).
