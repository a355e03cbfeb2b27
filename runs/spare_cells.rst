Spare cells
===========

Release 1.2's layout carried no spare cells, so any functional fix after
tape-out would have changed every mask. This run adds the 34 islands of the
plan (section Spare cells) to release 1.2's final database by a scripted
ECO, ``make spare-eco``, and signs the result off with
``signoff/asrc_spare.toml``. Release 1.2's RTL, constraints and scripts are
unchanged, and ``make``, ``make release-1.1`` and ``make release-1.2`` still
build their own databases. All runs here used eight threads, on the
development build folder whose release 1.2 databases equal those of the
release 1.2 run.

Plan against the run
--------------------

The plan's figures were derived from release 1.2's register positions
before the ECO ran. The run's figures come from the spare check on the
final database of the signed-off development run.

=========================================== ================== ==================================
figure                                      plan               run
=========================================== ================== ==================================
islands                                     34                 34, each with its mix
spare cells and tie cells                   578 and 204        578 and 204
spare inputs tied, tie fanout               1,292, at most 8   1,292, at most 8
spare area                                  12,153 um2, 1.81%  12,152.9 um2, 1.81% of 670,562 um2
worst distance, register to island centre   220.0 um (lane 0)  --
worst distance to a spare, per kind         under 250 um       212.0 (delay) to 232.5 um (xor2)
existing cells moved, resized, removed      0                  0, 0, 0
sites refused for a signal via on Metal1    --                 0
=========================================== ================== ==================================

The spare check's distances are measured from each register's clock pin to
the centre of the nearest spare of each kind:

.. code-block:: text

    4446 registers, distance bound 250 um (Manhattan, clock pin to spare centre)
    register      sg13g2_sdfrbpq_1        68 spares, worst  217.6 um at u_lane0/even_data_q\[47\]$_DFF_P_
    nand2         sg13g2_nand2_1          68 spares, worst  212.4 um at u_lane1/pair_sum_q\[2\]$_SDFF_PN0_
    nor2          sg13g2_nor2_1           68 spares, worst  216.3 um at u_lane1/odd_data_q\[17\]$_DFF_P_
    and2          sg13g2_and2_1           34 spares, worst  223.7 um at u_lane1/odd_data_q\[16\]$_DFF_P_
    or2           sg13g2_or2_1            34 spares, worst  221.3 um at u_lane0/odd_address_q\[0\]$_SDFF_PP0_
    inv           sg13g2_inv_1            68 spares, worst  215.9 um at u_lane0/product_carry_q\[26\]$_DFF_P_
    mux2          sg13g2_mux2_1           34 spares, worst  228.5 um at u_lane0/odd_data_q\[46\]$_DFF_P_
    xor2          sg13g2_xor2_1           34 spares, worst  232.5 um at u_lane0/odd_data_q\[46\]$_DFF_P_
    aoi21         sg13g2_a21oi_1          34 spares, worst  225.6 um at u_lane0/even_data_q\[46\]$_DFF_P_
    oai21         sg13g2_o21ai_1          34 spares, worst  227.0 um at u_lane0/even_data_q\[15\]$_DFF_P_
    clock_buffer  sg13g2_buf_16           34 spares, worst  223.3 um at u_lane1/even_data_q\[18\]$_DFF_P_
    delay         sg13g2_dlygate4sd3_1    68 spares, worst  212.0 um at u_lane0/odd_address_q\[6\]$_SDFF_PP0_
    spare area 12152.9 um2, 1.81% of the 670562.3 um2 of the other standard cells

The widest island spreads its cells over about 45 um in y
(``spare_lane0_01``), where the free sites near the centre are taken, and
the worst distance grew by 12.5 um over the plan's 220.0 um to an island
centre, within the 25 um kept for the spread.

Development runs
----------------

The first try of ``flow/spare_eco.tcl`` stopped at once: a tie cell marked
do-not-touch cannot be connected (``ODB-0369``), so the marks now come after
the ties. The second placed every island (``FLW-1303 578 spare cells and
204 tie cells placed, 0 sites refused for a signal via on Metal1``), routed
the tie nets and the 207 clock nets (0th iteration 1,500 markers, 0 after
four iterations) and needed no antenna diode. Its log then showed
``ODB-0383 ... is marked do not touch and will be skipped in global
connections`` for every spare, which had left them without supply pins. The
supplies are now connected before the marks are set, and the script stops
(``FLW-1305``) on any spare without both.

The third try, through ``make spare-eco``, gave the same placement. The
library ECO's check found it clean at the three corners (setup 0.103 ns at
slow against the 0.10 ns fill margin, hold 0.068 ns at fast), and the spare
check passed. Its sign-off, the first on ``signoff/asrc_spare.toml``, ended
in ``SIGNOFF FAIL asrc_spare: 30 passed; failed: parasitics``:

.. code-block:: text

    FAIL  parasitics   0 of 3 items passed, 120 s
            fail slow_1p08V_125C: 1 of 43882 loaded nets have no or partial parasitics (unrouted or open?): spare_out_port_00_lo2

Every other check passed there: equivalence with the synthesized netlist,
the gate-level runs, DRC and LVS, the frozen check (``frozen.except allows
68 changes`` to logic and to the clock tree, the 68 spare registers), the
goals and the seven faults, the two spare faults among them. The net's
shapes touch (LVS passed), but the router stores a net as separate pieces,
and the extractor split this one in two at its Metal2 trunk: the tie cell
with the NOR, OAI and their pins on one side, the spare register's scan
pins and the mux on the other. We did not look for a router setting that
avoids it. Instead ``flow/spare_nets.tcl`` now extracts the routed layout, lists the drivers
that OpenSTA reports as partly annotated, and routes their nets again, for
at most three rounds.

Routing the one net again alone did not work. The detailed router then
found 371 spacing markers on the stored clock wires under their
non-default rule and mended none in three iterations, with and without an
incremental global route. Routed again with the 207 clock nets, as in the
ECO itself, it converged (915 markers in the first iteration, 0 after the
fourth), and the next extraction found no net with partial parasitics. That round is now part of
``make spare-eco``, and its result was the same database, byte for byte,
in the scratch try and in the make run.

The same sign-off run also showed three own checks that did not know about
spares. The scan flush counted the 68 spare registers against the chain
report and failed. The tree check passed with an insertion delay of
``-inf`` and a skew of ``inf``, because Tcl takes ``-inf`` as a valid number
for an unclocked register, and the clock check stopped on it. Both timing
checks now fail on any clock pin without a finite arrival, and all three
leave out the registers with the spare prefix and print how many. On the
first spare layout the tree check without the prefix now fails
(``FAIL: no clock arrival at spare_seq_20_register_1/CLK``).

The first spare check also failed the eastern two islands of the lower
channel: their nearest free-running leaf net with a free load was 414 and
488 um away. All 35 free-running leaf nets in that channel drive eight
loads. The 58 with room there are below clock gates, which would clock a
spare register only when their enable is set. In release 1.2's layout every
one of the 105 nets that drive free-running leaf buffers has a free load, so the check and the
plan now also give the nearest of those, which the island's clock buffer
can join, and the check fails an island only if neither is within 250 um.

The signed-off run
------------------

``make spare-eco`` with the extra round, then
``make spare-eco-signoff SIGNOFF_FLAGS=--record`` and
``make spare-eco-views``, ended with::

    spare ECO: 1 rounds of nets routed again
    eco slow worst setup slack 0.103 ns, 0 endpoints under 0.1 ns
    eco fast worst hold slack 0.067 ns, 0 endpoints under 0 ns
    SIGNOFF PASS asrc_spare: 31 passed; not applicable: rebuilt, levels, record
    ok: 8 macros at least 1.8 um apart
    fill_timing  PASS: with the fill counted as ground, setup 0.024 ns and hold 0.075 ns at worst
    spares       PASS: 34 islands of 34 with their mix, 1292 spare inputs tied, outputs open, none on the clock tree or a scan chain, every register within 250 um of each kind, spare area 1.81%
    own checks: all 9 passed
    PASS: 4 pairs of models within 0.010 ns of flat timing at every synchronous port
    PASS: every view check failed on its broken view
    PASS: 21 paths and 8 mode timings with both copies, largest path difference -0.294 ns (u_lane1 accumulate loop setup)

The record check is not applicable in a ``--record`` run, which wrote the
``asrc_spare`` rows of runs/signoff.csv. The frozen check compared the
final database with release 1.2's and found no change to logic, pins, pin
order, outline or clock tree once the 68 spare registers are set aside by
``frozen.except`` (``logic: frozen.except allows 68 changes``, and the same
for the clock tree). Equivalence with the synthesized netlist, the
gate-level runs, DRC and LVS passed with the spares in the netlist, and no
check needed a setting for them beyond that one.

ECO size against the goals of the configuration, derived in the plan from
the island count:

============== ===== ====
figure         goal  run
============== ===== ====
cells_added    782   782
cells_removed  0     0
cells_resized  0     0
cells_moved    0     0
nets_rerouted  615   423
============== ===== ====

Both spare faults failed the spare check as they must, in the sign-off's
fault check: ``spare_island_removed`` (``island spare_coef_10 is missing``)
and ``spare_input_floating`` (``spare_lane1_31_nand2_0/B is not
tied``).

Against release 1.2
-------------------

Every figure of the README's targets table, release 1.2's run against
this run, both on the kit's Liberty (0.1.4). Figures that the table lists
without change (bench, cells, outline, die, scan chains, models against
flat, port-register skew) are the same in both.

================================== ======================= =======================
figure                             release 1.2             spare layout
================================== ======================= =======================
setup, slow (sign-off)             +0.113 ns               +0.111 ns
hold, fast (sign-off)              +0.068 ns               +0.068 ns
setup / hold with the fill         +0.028 / +0.075 ns      +0.024 / +0.075 ns
slew, capacitance, fanout          met                     met
accumulate loop setup, lane 0 / 1  +0.993 / +0.850 ns      +0.992 / +0.831 ns
accumulate loop hold (fast)        +0.243 / +0.239 ns      +0.243 / +0.239 ns
SRAM read, worst macro             +0.903 ns               +0.904 ns
clock skew, all pins               0.228 / 0.099 ns        0.228 / 0.099 ns
utilization after routing          56.6%                   57.1%
standard-cell area                 670,562 um2             682,715 um2
static IR drop (VDD)               0.068%                  0.067%
DRC and LVS                        clean                   clean
density, lowest                    Activ 35.55%,           Activ 35.63%,
                                   Metal2 35.81%           Metal2 35.73%
power (workload)                   59.9 mW                 59.9 mW
platform Liberty (0.1.3)           +0.380 / +0.094 ns      +0.377 / +0.092 ns
timing models against flat         0.007 ns (rst_n)        0.007 ns (rst_n)
================================== ======================= =======================

Only lane 1's accumulate loop moved by more than 0.005 ns, by 0.019 ns, and
with the fill counted as ground the same path is now the worst at +0.024 ns
(it was +0.04 ns, below lane 0's pre-adder at +0.028 ns, which is
unchanged). Its clock arrivals are the same to the picosecond (launch 2.491 ns, capture
9.509 ns in the views' timing), and the data arrival rose from 9.043 to
9.063 ns. Island ``spare_lane1_00`` has its centre
(2442.2, 267.0) within 2 um of ``u_lane1/_10805_``, a gate of that path, and
its tie wires and cells now lie beside the path's nets ``u_lane1/_02549_``
and ``u_lane1/_02550_``, whose own wires are unchanged. Their load rose
from 14 to 15 fF and from 13 to 14 fF, which took 0.016 ns at the two
gates that drive them. We did not move the
island: the plan places islands by register distance only, and margins stay
positive.

The other changes are the added cells and their wires: 782 cells,
12,153 um2 and 6,868 um of wire (2,148,815 to 2,155,683 um). Activ density
rose with the cells. Metal2 density fell by 0.08 points although it gained
2,860 um of wire, and we did not look into why.

A clean checkout of commit ``31bb3dc``, with a copy of the release 1.2
run's build folder as its start, ran ``make spare-eco-final check-spares``
at eight threads in 30 minutes. Its spare database, routed database and
final database are byte for byte those of the development run, the round
found the same one net, the spare check passed, and the checkout stayed
clean, the island table included. The sign-off and views were not run
there.

Layout
------

The final layout with cells coloured by unit, the spare cells in black and
each island framed:

.. image:: spare_cells_layout.png

Not checked
-----------

- The metal-only procedure of the integration notes was not tried on this
  layout. No spare has been used, so no path through a spare is timed.
- The spare registers are never clocked or reset, so their state is unknown
  in the gate-level runs. Their outputs are open, and the bench and the
  four-state check passed with them.
- The islands were placed without regard to critical nets, which cost lane
  1's accumulate loop 0.019 ns (above).
- The clock figures for an island give the nearest net with a free load
  by Manhattan distance. Their skew after a change is not estimated.
