First pass from placement to sign-off
=====================================

This run took the block from the floorplan to GDS with the Metal5 straps of
the grid record and the clock tree, routing and finishing stages as they are
in the flow now. It started from commit 14092dd with those flow changes not
yet committed, and its sign-off run was the first on a routed layout.

SRAM clocks on gated leaves
---------------------------

The tree builder put the SRAM clock pins on a macro tree of their own, so
the flow disconnects them before the tree and hangs each one on a leaf near
its capture registers afterwards. The first version took the leaf of the
capture registers themselves, and on a test copy of the placed database it
reported::

    [INFO FLW-0954] u_coef.u_ram_dec.u_macro clocked from clknet_3_7__leaf_u_coef.decim_clock (7 loads).
    [INFO FLW-0954] u_lane0.u_dh_even.u_macro clocked from clknet_4_13_0_u_lane0.capture_clock (8 loads).

Those leaves are below the clock gates of the capture registers, so the SRAMs
would only have been clocked when the capture was enabled, which changes the
function. The capture registers of ``u_coef.u_ram_dec`` also have a gate in
front of them (``sg13g2_nor2b_1`` on every ``A_DOUT`` bit), so the first walk
found none at all. The hook now walks three cells forward from ``A_DOUT`` and
takes only leaves that the SRAM's own net (``clk``) reaches through tree
buffers. On the test copy the repair after the tree then ended at +0.036 ns
setup and +0.049 ns hold with 538 hold buffers, in 19 seconds.

Clock tree and global route
---------------------------

In the main run two SRAMs found no leaf with room near their registers and
got a copy of the nearest leaf buffer. The tree has a latency of 2.3 to 2.8 ns
at the slow corner. Setup and hold were met after the tree, and global route
had no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal3          280877        110931           39.49%             0 /  0 /  0
    Metal4          356181         46636           13.09%             0 /  0 /  0
    Metal5          448338         48012           10.71%             0 /  0 /  0
    Total          1229918        276588           22.49%             0 /  0 /  0

The only setup miss at global route was the decimator's accumulate loop,
from the restart select that synthesis merged for both lanes to the far
lane's accumulator, by 5 ps::

    Startpoint: u_lane0.decim_first_line[5]$_SDFF_PP0_
    Endpoint: u_lane1.acc_q[58]$_SDFF_PP0_
        2.691 ^ u_lane0.decim_first_line[5]$_SDFF_PP0_/CLK (sg13g2_sdfrbpq_2)
        9.331 v u_lane1.acc_q[58]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)
       -0.005   slack (VIOLATED)

The launch clock is 0.25 ns later than the capture clock there, and the
loop itself takes 6.1 ns of the 7.3 ns period. We judged that close enough
for detailed routing, since extraction usually reads better than the global
route's estimate.

Detailed route
--------------

Detailed routing needed four passes (9,364 markers after the first, then
3,035, 2,610, 45 and none) and 20 minutes. The check after it found 18
antenna violations, and one round of diodes and rerouting cleared them. The
whole stage took 34 minutes with 8 threads and 3.4 GB.

============================= =============================
figure                        value
============================= =============================
wire length                   2,000,562 um
on Metal2, 3, 4, 5            552,479, 782,448, 322,473 and 343,162 um
vias                          267,901
router markers                0
antenna violations            0
============================= =============================

Final timing and sign-off
-------------------------

Timing with extracted parasitics at each corner was slightly worse than at
global route. The flow's final reports and sign-off agree within 7 ps:

======================== ============== ==============
figure                   flow, final    sign-off
======================== ============== ==============
func setup, slow         -0.077 ns      -0.071 ns
func hold, slow          -0.015 ns      -0.014 ns
func hold, fast          -0.061 ns      -0.063 ns
shift hold, fast         -0.012 ns      -0.010 ns
======================== ============== ==============

The setup miss is a clock gate's enable in the input port. It is decoded
from ``u_in_port.head_q`` through about 20 gates, and the last one, an
``sg13g2_o21ai_1``, drives 65 fF with 1.0 ns of slew::

    u_in_port.head_q[28]$_SDFF_PP0_/Q to u_in_port.gen_row[1].u_cg_row.u_gate/GATE
        7.529 v place13312/X (sg13g2_buf_1)
        8.418 ^ _70994_/Y (sg13g2_o21ai_1)
       -0.071 ns slack

The gate is clocked 0.8 ns before the registers, as the tree builder puts
the clock gates near the root. The hold misses are SRAM byte-mask inputs of
``u_lane1.u_dh_even`` (Liberty hold time 0.85 ns at the slow corner), and
two scan paths in shift mode at the fast corner.

Sign-off also found slew and capacitance misses on long nets. The SRAM read
outputs drive up to 97 fF against a limit of 64 fF, because some capture
registers lie far from their SRAM, and ``u_hist.u_ram.u_macro/A_ADDR[0]``
has 1.04 ns of slew against 0.60 ns.

The whole sign-off run took an hour, most of it the DRC deck with the extra
rules. Its verdict was a fail on slack, electrical and record (no recorded
figures yet), with 28 checks passed::

    SIGNOFF FAIL asrc (not signed off): 28 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, levels

=================== ==================================================
check               figure
=================== ==================================================
power               56.1 mW on the workload (typical corner)
ir                  0.097% on VDD, 0.043% on VSS
routing             0 violations, 2,000,691 um, 267,911 vias
lvs, antenna        clean
drc                 0 markers counted
goals               frame 618 cycles (at most 713)
=================== ==================================================

The drop is taken from feed points where we assume the chip's TopMetal2
straps cross the block's TopMetal1 straps, one pair every 200 um (VDD at
y = 100, 300, 500 and 700 um, VSS at 200, 400 and 600 um, on every
TopMetal1 strap of the net). The integration notes should carry that pitch
as the sparsest the block allows for.

The DRC deck did mark two rules, all on the abutment of ``u_coef.u_ram_odd``
and ``u_hist.u_ram`` at y = 373.47 um (1,288 M2.b and 258 NW.b1 markers).
The two SRAMs' own Metal2 lies 0.05 um apart there, and their NWells closer
than 1.8 um. Sign-off reads the kit's SRAMs as black boxes and drops the
markers as inside them, although the abutment makes them real. A small check
of our own (``macro_gaps.py``, run by ``make signoff``) now fails on any two
macros closer than 1.8 um. The pending list cannot carry it, since sign-off
fails a row under which nothing fails. The floorplan must leave a gap between
the two centre SRAMs.

Timing ECO
----------

The ECO stage repaired the routed database with per-corner parasitics
extracted as sign-off does. The first try extracted in the same session and
then routed, and the router stopped on wires that extraction had rewritten::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(53.28, 645.54) end=(53.76, 671.37), layer Metal2 on net net659

The routed database itself had no such wire (a scan of every net of
``5_3_fillcell.odb`` found none), so extraction now runs in a session of its
own that writes only the SPEF files. The second try repaired and rerouted
without error::

    [INFO RSZ-0038] Inserted 29 buffers in 51 nets.
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 177 hold buffers.
    [INFO FLW-0970] 1060 nets to route again.

Routing those nets took five passes, and two rounds of antenna repair took
three more, with no marker left at the end. The stage ran 26 minutes. With
the flow's own extraction (the same rules and scaling as sign-off) the ECO
database reads:

======================== ============== ==============
figure                   before ECO     after ECO
======================== ============== ==============
func setup, slow         -0.077 ns      +0.041 ns
func hold, slow          -0.015 ns      +0.242 ns
func hold, fast          -0.061 ns      +0.071 ns
shift hold, fast         -0.012 ns      +0.071 ns
slew misses, func slow   47             103
cell area                662,713 um2    666,210 um2
======================== ============== ==============

The slew misses went up, because the antenna repair after the ECO's
rerouting hung 68 diodes on one net behind a new ``sg13g2_buf_1``
(``fanout17451``), which gives 5.0 ns of slew there. The ECO database was not
yet taken through the final stage. Sign-off's timing and layout checks on it
(run on ``5_route.odb`` in place of the final database) found every setup and
hold item met, in both modes at every corner, and antennas clean. Its
electrical check failed harder than before::

    fail slew/func/slow_1p08V_125C: 102 pins over; worst ANTENNA_148/A 4.989 ns (at most 2.507)
    fail capacitance/shift/slow_1p08V_125C: 10 pins over; worst fanout17451/X 750.8 fF (at most 300)
    fail capacitance/func/slow_1p08V_125C: 9 pins over; worst u_hist.u_ram.u_macro/A_DOUT[42] 86.83 fF (at most 64)

The antenna rounds need a slew repair after them, or diodes with a ratio
margin as at global route, before the next ECO run.
