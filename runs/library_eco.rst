Library ECO
===========

Release 1.0 was closed and signed off on the platform's copy of the
standard-cell Liberty (revision 0.1.3). The kit ships revision 0.1.4, and a
chip team times its blocks with the kit's current library. This run closes
the release 1.0 layout on 0.1.4 by an ECO on the routed database, with the
logic, pins, outline and clock tree frozen. It was built with the flow of
commit ``64b518b`` in the build folder of run closure 2, whose final
database equals release 1.0's (run record Release 1.0). It is a development run: release 1.1 is the same flow run from a clean
checkout with ``make release-1.1``.

What changed in 0.1.4
---------------------

Both copies hold the same 84 cells with the same default limits. In the slow
corner's file the delay tables differ in six gates (``a21oi_1``,
``a21oi_2``, ``a22oi_1``, ``nand4_1``, ``nor4_2``, ``o21ai_1``) and four
flip-flops (``dfrbpq_1``, ``dfrbpq_2``, ``sdfrbp_1``, ``sdfrbp_2``), the
setup and hold tables in most flip-flops, latches and clock gates, and the
output-slew tables in some more cells. The rest are power tables, footprints,
``sdf_cond`` strings and input capacitance ranges. The SRAM views are the
kit's, as in release 1.0.

Before the ECO
--------------

We ran the ECO's sign-off configuration (``signoff/asrc_lib.toml``, the
three corners on the kit's copy) on an unchanged copy of release 1.0's
final files with ``-D eco=build/asrc/lib_eco_before``. Every check passed
except two:

::

    FAIL  slack        29 of 30 items passed
            fail setup/func/slow_1p08V_125C: -0.024922 ns (at least 0), u_lane1/decim_pair_line[2]$_SDFF_PP0_/Q to u_lane1/pair_sum_q[27]$_SDFF_PN0_/D; 2 of 9985 endpoints miss, by 0.04649 ns in all
    ERROR frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself

The frozen check cannot judge a layout that equals its start. Hold, slew,
capacitance, fanout, clocks, port budgets, power, IR drop, routing, LVS and
the gate-level runs passed. That run was stopped by mistake during its DRC,
so DRC, faults, goals and record were run again alone (``--only``): DRC and
the five faults passed, and goals and record can only be judged in a whole
run.

With sign-off's parasitics and the kit's copy, the flow's timing report,
the own loop and clock reports gave:

================================ =============== ========= ===============
release 1.0 layout, 0.1.4        slow            typical   fast
================================ =============== ========= ===============
setup, functional                -0.025 ns       +1.901 ns +2.589 ns
hold, functional                 +0.278 ns       +0.142 ns +0.068 ns
setup, shift                     +3.987 ns       +5.205 ns +5.870 ns
hold, shift                      +0.278 ns       +0.142 ns +0.068 ns
slew, capacitance, fanout misses 0               0         0
accumulate loop, lane 0 / 1      +0.993 / +0.850           +4.572 / +4.497
worst SRAM read                  +0.903 ns                 +4.795 ns
insertion delay                  2.333-2.563 ns            1.047-1.147 ns
skew, all clock pins             0.230 ns                  0.100 ns
================================ =============== ========= ===============

(Shift-mode setup is that of the frame-sync inputs, which carry a 7.30 ns
maximum delay in both modes.) The clock tree moved by a picosecond: on 0.1.3
its skew was 0.229 and 0.099 ns, and the spread of the region means 0.053
and 0.011 ns is the same. So the clock tree needs no change and stays frozen.

The ECO's own extraction at the slow corner found three endpoints under its
0.10 ns target and seven under the repair target of 0.12 ns, from five start
registers:

===================================================== ========
path (start to end)                                   slack
===================================================== ========
u_lane1/decim_pair_line[2] to u_lane1/pair_sum_q[27]  -0.030
u_lane1/decim_pair_line[2] to u_lane1/pair_sum_q[28]  -0.030
u_coef/lane_line[0][4] to u_coef/difference_q[15]     +0.100
u_lane0/decim_pair_line[2] to u_lane0/pair_sum_q[27]  +0.100
u_lane0/decim_pair_line[2] to u_lane0/pair_sum_q[28]  +0.100
u_out_port/sample_read_pointer_q[0] to out_data[17]   +0.110
u_lane1/decim_first_line[5] to u_lane1/acc_q[56]      +0.120
===================================================== ========

Causes
~~~~~~

The worst path is the pre-adder of lane 1. The valid bit
``decim_pair_line[2]`` selects all 29 bits of ``pair_sum_q``, and it reaches
them through a chain of three ``sg13g2_buf_1`` fanout buffers (0.40 to 0.42
ns each at 0.29 to 0.31 ns of slew) and then one ``sg13g2_o21ai_1`` that
drives 45 fF with 0.71 ns of slew. The ``o21ai`` is one of the gates that
0.1.4 makes slower, and the weak buffers were enough on 0.1.3 with 0.26 ns to
spare. Lane 0 has the same structure with a shorter wire. The other four
paths are a 0.1.4 gate behind a weakly driven high-fanout net: the
coefficient difference behind a net that also drives three fanout buffers
430 um away in the lower channel, and the output data multiplexer behind a
``buf_1``. No path loses its time in a wire or in a cell's placement, so the
fix is sizing, pin order and one split load, at the cause.

Bounds
~~~~~~

The bounds in ``signoff/asrc_lib.toml`` were set from these seven endpoints
before the repair ran. A fix at each of the five start registers sizes at
most six cells and adds at most four buffers on its path, which gives 30
resized and 20 added cells. Antenna repair may add up to ten diodes on the
rerouted nets, so at most 30 cells are added. Only added and resized cells
are free to move, so at most 60 move. The clock nets carry a non-default
rule and are routed again whole, as in release 1.0's ECO (207 nets), and the
router rips up neighbours of the touched nets, so at most 400 nets are
rerouted.

The ECO stage
-------------

``make lib-eco`` (``flow/lib_eco.mk``, ``flow/lib_eco.tcl``) starts from
release 1.0's ``6_final.odb`` and works in ``build/asrc/lib_eco``. Each
round extracts the layout at one corner a session, scaled as sign-off
scales it (1.12, 1.0 and 0.88), and checks setup (0.10 ns of margin at
slow, for the fill), hold, slew, capacitance and fanout. If any corner
misses, a repair session with the slow and fast corners loaded runs
``repair_design``, ``repair_timing`` for setup with 0.12 ns and for hold with
0.02 ns of margin, with every register held by ``set_dont_touch``. Unchanged cells are locked for legalization, new cells
join their unit's region, and only the nets whose pins changed, and the
clock nets, are routed again. The database is saved after each round. The
flow's own final stage, views and fill timing then run on the ECO's folder
with the kit's Liberty (``CELL_LIBERTY``), and the fill keeps the rules of
release 1.0: clear of clock nets and of nets with less than 0.6 ns of setup
slack at the slow corner.

The first attempt routed only the ten touched nets. Its sign-off failed the
parasitics check:

::

    fail slow_1p08V_125C: 12 of 43678 loaded nets have no or partial parasitics (unrouted or open?): clk_feed_1, clk_feed_2, clk_feed_3, clk_feed_4, clk_feed_5 and 7 more

The incremental detailed router had ripped up pieces of the clock trunk
(``clk_feed_2`` kept 3.7 of its 357.9 um) and other clock nets with a
non-default rule, and left them open. Its own check did not see this,
because a net without parasitics looks fast. The clock nets are now routed
again whole in every repair round, which release 1.0's ECO also does, and
the trunk came back with the same lengths as in release 1.0. That attempt's
sign-off was stopped. Its repair was the same as the second attempt's, and
its own check read the same setup slack.

One round was enough. Its repair log:

::

    [INFO RSZ-0040] Inserted 2 buffers.
    [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 3 instances.
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-1201] 5 new or resized cells, 43621 cells locked.
    [INFO FLW-1203] 217 nets to route again.
    [INFO GRT-0015] Inserted 9 diodes.

The changes, read from the two databases:

- ``u_lane1/fanout7318`` and ``u_lane1/fanout7317`` from ``buf_1`` to
  ``buf_2``, and the pins of ``u_lane1/_18412_`` (the ``o21ai``) swapped so
  that the valid bit takes the faster input. Lane 0's ``o21ai``
  (``u_lane0/_17009_``) had its pins swapped too.
- ``u_out_port/fanout5971`` from ``buf_1`` to ``buf_2`` (moved 15 um by
  legalization).
- In ``u_coef``, two ``buf_1`` split the loads of the high-fanout net ahead
  of ``difference_q``: one takes the three fanout buffers in the lower
  channel, the other two near gates. Its long net to the lower channel broke
  the antenna rule after routing, and antenna repair added nine diodes
  there.

The second round's check was clean at all three corners:

::

    eco slow worst setup slack 0.112 ns, 0 endpoints under 0.1 ns
    eco slow worst hold slack 0.280 ns, 0 endpoints under 0 ns
    eco typ worst setup slack 1.903 ns, 0 endpoints under 0 ns
    eco fast worst hold slack 0.068 ns, 0 endpoints under 0 ns

The ECO took 23 minutes (one round, two detailed routes because of the
antenna repair) and the final stage with the fill 8 minutes, at eight
threads with other runs beside it.

After the ECO
-------------

``make lib-eco-signoff`` ran sign-off with ``signoff/asrc_lib.toml`` on the
ECO layout, then the macro-gap check and the eight own checks with the
kit's Liberty:

::

    SIGNOFF FAIL asrc_lib (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels
    ok: 8 macros at least 1.8 um apart
    own checks: all 8 passed

The record check failed only because runs/signoff.csv had no row for this
configuration yet (``run once with --record, and commit it``). A second
whole run on the same files with ``--record`` wrote those rows and ended
with::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS asrc_lib: 31 passed; not applicable: rebuilt, levels, record

Its 94 figures equal the first run's, except the run time of the RTL
simulation. The frozen check passed with no change to
logic, pins, outline or clock tree.

Sign-off figures, both runs on the kit's copy at every corner, with release
1.0's own sign-off (platform copy) beside them:

================================ ================ ================ ================
figure                           release 1.0,     release 1.0      ECO layout,
                                 0.1.3            layout, 0.1.4    0.1.4
================================ ================ ================ ================
setup, functional, slow          +0.265 ns        -0.025 ns        +0.113 ns
setup, functional, typical       --               +1.901 ns        +1.903 ns
setup, functional, fast          --               +2.589 ns        +2.591 ns
setup, shift, slow               --               +3.987 ns        +3.986 ns
hold, functional, slow           --               +0.278 ns        +0.279 ns
hold, functional, typical        --               +0.142 ns        +0.142 ns
hold, functional and shift, fast +0.093 ns        +0.068 ns        +0.068 ns
slew, capacitance, fanout misses 0                0                0
power on the workload            59.3 mW          59.9 mW          59.9 mW
static IR drop, VDD / VSS        0.067 / 0.060%   0.07 / 0.06%     0.07 / 0.06%
placed cells                     43,624           43,624           43,635
cell area                        670,493 um2      670,493 um2      670,562 um2
wire length                      2,148,534 um     2,148,534 um     2,148,815 um
DRC, LVS                         clean            clean            clean
================================ ================ ================ ================

The slow corner's setup miss is closed, and no other figure moved by more
than a few picoseconds. Hold was never missed on 0.1.4, so the ECO added no
hold buffer. The worst setup path after the ECO is lane 0's pre-adder
(``u_lane0/decim_pair_line[2]`` to ``u_lane0/pair_sum_q[27]``, +0.112 ns in
the views' timing), through the same three ``buf_1`` and an ``o21ai_1`` that
drives 64 fF with 0.98 ns of slew. The repair stopped there because it had
reached its target. Lane 1's path, the one that missed, is at +0.18 ns.

Own checks on the ECO layout, kit's copy, sign-off's parasitics:

=================================== ===================== =====================
check                               slow                  fast
=================================== ===================== =====================
accumulate loop setup, lane 0 / 1   +0.993 / +0.850 ns    +4.572 / +4.497 ns
accumulate loop hold, lane 0 / 1    +0.664 / +0.674 ns    +0.243 / +0.239 ns
worst SRAM read setup               +0.903 ns             +4.795 ns
                                    (u_lane1/u_dh_even)   (u_lane1/u_dh_even)
insertion delay, all clock pins     2.335 to 2.563 ns     1.049 to 1.147 ns
skew, all clock pins                0.228 ns              0.099 ns
spread of the region means          0.053 ns              0.011 ns
setup / hold with fill as ground    +0.028 / +0.284 ns    +2.555 / +0.075 ns
=================================== ===================== =====================

Skew per region at the slow corner is 0.197 (lane 0 column), 0.116, 0.164
and 0.108 (centre column, upper and lower channel), 0.070, 0.161 (lane 1
column) and 0.085 ns (SRAM clock pins); at the fast corner 0.083, 0.048,
0.077, 0.057, 0.035, 0.076 and 0.034 ns. The scan flush (8 chains of 555 to
556), the four-state reset check, TopMetal2 and density passed. Metal2
density fell from 35.91 to 35.81% against the kit's 35% minimum, because
the fill now keeps clear of 1,012 nets with under 0.6 ns of slack, against
578 on release 1.0. Activ is at 35.55%.

The fill costs more here than on release 1.0: counted as ground, it takes
0.084 ns from lane 0's pre-adder (to +0.028 ns), against 0.043 ns from the
worst path of release 1.0. The ``o21ai_1`` at 0.98 ns of slew is the cause,
because its delay grows fast with load, and the ECO's 0.10 ns margin was set
from the release 1.0 figure. Floating fill loads a wire less than grounded
fill, so the real loss lies below this bound, but the margin is thin.

We tried the ECO once more with a 0.20 ns margin, as release 1.0's ECO
uses, in a folder of its own. Eleven endpoints were under that target
before the repair. ``repair_timing`` reached +0.122 ns on its estimate with
the same three resizes and two buffers, and then stopped the session:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer8944/X' and net 'net8943' at grid (2444400, 306000): found route to 1 pins, expected 4

``rebuffer8944`` is a buffer of the release 1.0 layout, whose net the
incremental global route held with a route to only one of its four pins.
That try was not pursued further, and the stage keeps its 0.10 ns margin.

ECO size against its bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ======================================================
figure          bound sign-off's frozen check
=============== ===== ======================================================
cells_added     30    2 (the two buffers; the nine antenna diodes are not
                      counted there)
cells_resized   30    3
cells_moved     60    1
cells_removed   --    0
nets_rerouted   400   55
=============== ===== ======================================================

Views and both Liberty copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lib-eco-views`` wrote the views from the ECO layout with the kit's
copy (models, SPEF, netlist) and passed every view check:

::

    PASS: build/asrc/lib_eco/views/asrc.lef matches build/asrc/lib_eco/results/6_final.odb: 3141.60 x 785.40 um, 90 signal pins on their edges, VDD and VSS on TopMetal1, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
    PASS: 4 models with the abstract's 90 signal pins, supply pins, the die area and the clock's insertion delay
    PASS: 4 models timed against the flat layout, port by port
    PASS: build/asrc/lib_eco/views/asrc.gds is 3141.6 x 785.4 um with 8 macros laid out
    PASS: every view check failed on its broken view
    PASS: no shape on TopMetal2 in the top cell or below it
    PASS: 21 paths and 8 mode timings with both copies, largest path difference -0.292 ns (u_lane1 accumulate loop setup)

The Liberty-copies report now also times each mode at the slow and fast
corners with both copies, and in the views it fails on a miss with either
(``--both-met``). On release 1.0's layout that option fails, as it must:

::

    FAIL: 21 paths and 8 mode timings with both copies, largest path difference -0.292 ns (u_lane1 accumulate loop setup); misses: kit copy func slow setup -0.030 ns

On the ECO layout, with the views' parasitics:

====== ====== ====== ======== ========
mode   corner check  0.1.3    0.1.4
====== ====== ====== ======== ========
func   slow   setup  +0.380   +0.112
func   slow   hold   +0.314   +0.280
func   fast   setup  +2.658   +2.595
func   fast   hold   +0.094   +0.068
shift  slow   setup  +4.003   +3.966
shift  slow   hold   +0.314   +0.280
shift  fast   setup  +5.902   +5.885
shift  fast   hold   +0.094   +0.068
====== ====== ====== ======== ========

So the layout meets timing with either copy, and no 0.1.3 miss needs a row
in signoff/pending.

What went unchecked
-------------------

- This is a development run in the build folder of run closure 2, not the
  release run. Release 1.1 is ``make release-1.1`` from a clean checkout.
- The before run was stopped during its DRC. Its DRC, faults, goals and
  record were run again alone; goals and record cannot be judged that way,
  so the before column has no goal or record verdict.
- The typical corner was timed by sign-off and by the ECO's own check, not by
  the own checks or the views, which have slow and fast only.
- Hold at the fast corner with the fill is an estimate, as for release 1.0.
- The ECO's own check does not look for open nets: the first attempt's open
  clock nets were found by sign-off's parasitics check.
- ``flow/lib_eco.tcl`` repeats the fanout count of ``flow/eco.tcl`` and the
  region adoption of ``flow/regions.tcl``, which stay as release 1.0 built
  them. Its adoption takes only new and resized cells.

The ECO layout, with cells coloured by unit (grey for fill cells). It looks
as release 1.0's, since three cells were resized and eleven added (two buffers
and nine antenna diodes):

.. image:: library_eco_layout.png
