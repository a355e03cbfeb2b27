Integration notes
=================

``asrc`` is one flat hard block with a single clock. The chip places it
between the receiver bank (north) and the output port block (south), and
both abut it. This note lists what the chip has to provide and what it gets.
Behaviour at the ports is in the interface specification.

Where a paragraph names no other run, its figures come from the release 1.0
run (commit ``71bf3ca``, built from a clean checkout with ``make release``),
whose layout and reports equal those of run closure 2.

Release 1.1 (commit ``af72a89``, built with ``make release-1.1``) is the same
layout closed on the kit's standard-cell Liberty by the library ECO. Its
outline, pins, supply straps, logic, clock tree, reset and test-mode
sequences are those of release 1.0, so everything below holds for it
except the timing figures, which the next section gives.

Release 1.1
-----------

The ECO resized three buffers, swapped the pins of three gates and added
two buffers and nine antenna diodes. Its views are written by
``make lib-eco-views`` into ``build/asrc/lib_eco/views``, with the same
files as below, and the netlist, SPEF and timing models are written with the
kit's Liberty (revision 0.1.4, ``libs.ref/sg13g2_stdcell/lib``). The SRAM
Liberty is the kit's, as in release 1.0. Figures from the release 1.1 run:

========================================= =================== ===================
figure                                    slow                fast
========================================= =================== ===================
insertion delay, model (no derate)        2.163 to 2.558 ns   0.946 to 1.122 ns
insertion delay to the flops, derated     2.335 to 2.563 ns   1.049 to 1.147 ns
insertion delay to the SRAMs, derated     2.459 to 2.544 ns   1.107 to 1.141 ns
skew over all clock pins, derated         0.228 ns            0.099 ns
spread of the region means                0.053 ns            0.011 ns
lane 0 accumulate loop, setup / hold      0.989 / 0.664 ns    4.577 / 0.243 ns
lane 1 accumulate loop, setup / hold      0.840 / 0.672 ns    4.507 / 0.241 ns
SRAM read setup, worst macro              0.902 ns            4.796 ns
                                          (u_lane1/u_dh_even) (u_lane1/u_dh_even)
SRAM read hold, worst macro               4.801 ns            1.727 ns
                                          (u_lane0/u_dh_even) (u_lane0/u_dh_even)
========================================= =================== ===================

The loops and reads are timed with the views' parasitics. The regions'
means are about 2.50 ns (slow) and 1.12 ns (fast), 0.02 ns later than in
release 1.0. Sign-off gives setup +0.113 ns at the slow corner and hold
+0.068 ns at the fast one, and the workload's power at the typical corner
is 59.9 mW (59.3 mW in release 1.0). The IR drop is 0.068% on VDD and
0.061% on VSS.

The timing models of release 1.1, as released, are optimistic for hold by
up to 0.081 ns at the outputs and 0.046 ns at the inputs (run record Port
models). Release 1.2 replaces them.

Release 1.2
-----------

Release 1.2 is the layout of release 1.1 with new timing models. Its views
are written by ``make lib-eco-views`` as before, and every other file and
figure of release 1.1 holds for it. The models of releases 1.0 and 1.1 as
released were written by commits ``71bf3ca`` and ``af72a89``. Built from
main, both releases get the models of this section, with the same
databases. Each mode and corner now has two
models, and the chip reads them as follows:

======================= ======================= ========================
check at the chip       functional mode         scan shift
======================= ======================= ========================
setup, slow corner      asrc_func_slow.lib      asrc_shift_slow.lib
hold, slow corner       asrc_func_slow_hold.lib asrc_shift_slow_hold.lib
setup, fast corner      asrc_func_fast.lib      asrc_shift_fast.lib
hold, fast corner       asrc_func_fast_hold.lib asrc_shift_fast_hold.lib
======================= ======================= ========================

In OpenSTA that is ``read_liberty -max asrc_func_slow.lib`` and
``read_liberty -min asrc_func_slow_hold.lib`` in the slow corner's session,
and the same at the fast corner. A timer that takes one library per
session reads the setup model for setup and the hold model for hold. The
two files of a pair differ only in their clock-to-output tables, so either
gives the same input arcs.

Release 1.2 is commit ``4a4c475``, built with ``make release-1.2`` from a
clean checkout (run record Release 1.2). Its layout, sign-off and own-check
figures equal release 1.1's, and its models are those of the run record
Port models. The model figures below come from the release 1.2 run.

Release 1.3
-----------

Release 1.3 is the layout of release 1.2 with 34 islands of spare cells,
added by an ECO that moved, resized and removed no cell (plan, section Spare
cells). Outline, pins, supply straps, logic, clock tree, reset and test-mode
sequences are those of release 1.2. Its views are written by
``make spare-eco-views`` into ``build/asrc/spare_eco/views``, with the same
files and the same pair of models per mode and corner as release 1.2. The
netlist and the SPEF hold the spares and their tie cells, whose outputs are
open, so the models have no arc to or from them.

Release 1.3 has not been released yet. Its figures so far come from the
development run of run record Spare cells, which signed off with
``signoff/asrc_spare.toml``. Against release 1.2, setup at the slow corner
is +0.111 ns (from +0.113), hold at the fast corner +0.068 ns, and with the
fill counted as ground setup is +0.024 ns (from +0.028). Lane 1's
accumulate loop lost 0.019 ns (+0.831 ns at slow), because one island sits
beside it. Insertion delay, skew and the SRAM reads are within 0.002 ns
of release 1.1's, power is 59.9 mW and the IR drop 0.067% on VDD. The
standard-cell area is 682,715 um2, 57.1% of the core with the macros.

Spare cells
~~~~~~~~~~~

Each island holds the same 23 cells, and every name starts with
``spare_``:

=============== ======================== ===== ==============================
kind            cell                     count instance names
=============== ======================== ===== ==============================
register        ``sg13g2_sdfrbpq_1``     2     ``<island>_register_0``, ``_1``
nand2           ``sg13g2_nand2_1``       2     ``<island>_nand2_0``, ``_1``
nor2            ``sg13g2_nor2_1``        2     ``<island>_nor2_0``, ``_1``
and2            ``sg13g2_and2_1``        1     ``<island>_and2_0``
or2             ``sg13g2_or2_1``         1     ``<island>_or2_0``
inv             ``sg13g2_inv_1``         2     ``<island>_inv_0``, ``_1``
mux2            ``sg13g2_mux2_1``        1     ``<island>_mux2_0``
xor2            ``sg13g2_xor2_1``        1     ``<island>_xor2_0``
aoi21           ``sg13g2_a21oi_1``       1     ``<island>_aoi21_0``
oai21           ``sg13g2_o21ai_1``       1     ``<island>_oai21_0``
clock buffer    ``sg13g2_buf_16``        1     ``<island>_clock_buffer_0``
delay           ``sg13g2_dlygate4sd3_1`` 2     ``<island>_delay_0``, ``_1``
tie low         ``sg13g2_tielo``         5     ``<island>_tielo_0`` to ``_4``
tie high        ``sg13g2_tiehi``         1     ``<island>_tiehi_0``
=============== ======================== ===== ==============================

An island is named ``spare_<region>_<column><row>``, with columns counted
from the west and rows from the south of its unit region. Its tie nets are
``<island>_lo0`` to ``_lo4`` and ``<island>_hi0``. Every spare input is on
one of them: a register's ``RESET_B`` on the high net, and its ``CLK``,
``D``, ``SCD`` and ``SCE`` and every other input on a low one. No tie cell
drives more than eight pins. Outputs are open. The spares and their tie nets
are marked do-not-touch in the database.

The islands of the final layout, with the nearest clock-tree nets that can
take one more load, are listed below. The spare check writes the table from
the final database.

.. include:: spare_islands.rst

A spare register is clocked in one of two ways. Its ``CLK`` joins the
nearest free leaf net of the table, a net that drives register clock pins,
has no clock gate above it and drives fewer than eight loads. The register
then sits at the depth of its neighbours. Or the island's clock buffer
joins the nearest free net above a leaf buffer, which has the same depth as
the leaf buffer's own input, and drives the spare registers as a new leaf.
The second way serves where no free leaf net is near, as in the two eastern
islands of the lower channel, where every free-running leaf net is full.
A new path that misses hold gets the island's delay cells in front of its
capture pin.

A metal-only change on this layout goes as follows:

1. Map the change onto spares of the nearest island, by instance name, and
   name the nets that they join and leave.
2. In an OpenROAD session on the final database, take out the fill cells,
   run ``global_route -start_incremental``, clear the do-not-touch mark of
   the spares used and of their tie nets, and move their pins from the tie
   nets to the new nets. A tie cell left without loads stays in place.
3. Destroy the wires of every net whose pins changed (``odb::dbWire_destroy``)
   and of the clock nets with a non-default rule, run
   ``global_route -end_incremental`` and ``detailed_route``, then put the fill
   cells back. Extract the result and route again, with the clock nets, any
   net that OpenSTA finds partly annotated, as ``flow/spare_nets.tcl`` does.
4. Run the final stage (GDS and density fill) and sign-off with a
   configuration whose ``[frozen]`` start is release 1.3's final database
   and whose keep list adds ``base_layers``, so that every cell stays where
   it was, and with the equivalence check against the changed RTL.

Outline and pins
----------------

The origin of the block is the lower left corner of its die. Every signal
pin is a 0.2 x 1.0 um rectangle that touches the die edge, on Metal2 at the
north and south edges and on Metal3 at the west edge. The supply pins are the
TopMetal1 straps. The tables below are generated from the final database,
and the abstract holds the same shapes.

.. include:: asrc_layout.rst

Ports and budgets
-----------------

All budgets hold in functional mode at the slow corner and count from the
mean clock arrival at the block's registers. Minimum delays are zero.

=================== === ===== ==================================================
ports               dir edge  outside the block
=================== === ===== ==================================================
clk                 in  west  7.30 ns functional, 20.0 ns scan shift
rst_n               in  west  arrives within 3.6 ns, synchronous
in_valid, in_data   in  north arrive within 3.3 ns
in_ready            out north needed 3.3 ns before the edge
fs_in, fs_out       in  north asynchronous, synchronized inside
out_ready           in  south arrives within 2.9 ns
out_valid, out_data out south needed 2.9 ns before the edge
test_mode, scan_en  in  west  static in functional use; scan_en 8.0 ns in shift
scan_in[7:0]        in  west  8.0 ns in shift
scan_out[7:0]       out west  needed 8.0 ns before the edge in shift
=================== === ===== ==================================================

The block's timing assumes that every input is driven by an
``sg13g2_buf_4`` (``clk`` by an ``sg13g2_buf_8``) and that every output
drives 10 fF, which is one buffer input and about 30 um of wire. Every output
comes straight from a register and every input goes straight into one, so no
path runs through the block from port to port.

Clock
-----

The block's own tree starts at the ``clk`` pin and ends at every register,
clock gate and SRAM clock pin. For the chip's tree the pin is one sink with
a latency of its own, the insertion delay below, so the chip must deliver
its edge to ``clk`` that much earlier than to its own registers that talk to
the block. The timing models carry the same range as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk``, so a tree
builder that reads them (OpenROAD's ``clock_tree_synthesis -insertion_delay``)
can balance the pin against the chip's registers. A timer does not add these
arcs to the clock's arrival, because the setup, hold and output arcs already
count from the pin.

On the layout of release 1.0 the block's tree gave:

========================================= ================= =================
figure                                    slow              fast
========================================= ================= =================
insertion delay, model (no derate)        2.186 to 2.538 ns 0.960 to 1.108 ns
insertion delay to the flops, derated     2.311 to 2.540 ns 1.033 to 1.132 ns
insertion delay to the SRAMs, derated     2.434 to 2.521 ns 1.090 to 1.126 ns
skew over all clock pins, derated         0.229 ns          0.099 ns
========================================= ================= =================

The tree is a trunk from ``clk`` to one tap in each region of the
floorplan, with the stock tree below the taps. Per region, derated, in ns:

=========================== ================== ==================
region                      slow (min to max,  fast (min to max,
                            skew)              skew)
=========================== ================== ==================
lane 0 (west column)        2.311-2.503, 0.192 1.033-1.113, 0.079
west gap column             2.406-2.521, 0.115 1.072-1.125, 0.053
upper centre channel        2.374-2.536, 0.162 1.050-1.126, 0.075
lower centre channel        2.427-2.540, 0.113 1.074-1.132, 0.058
east gap column             2.459-2.527, 0.068 1.086-1.120, 0.034
lane 1 (east column)        2.329-2.485, 0.157 1.037-1.109, 0.072
SRAM clock pins             2.434-2.521, 0.087 1.090-1.126, 0.036
=========================== ================== ==================

The means of the six regions lie within 0.052 ns of each other at the slow
corner and 0.010 ns at the fast one. The chip should balance against the
mean of about 2.48 ns (slow) and 1.10 ns (fast).

The derated figures carry the block's 5% on-chip variation, as the flat
timing sees them. The clock's slew at the pin changes these figures a
little, because the models were written with an ideal edge at ``clk``.

Reset and start-up
------------------

``rst_n`` is synchronous and active low. It must be sampled low at no fewer
than four consecutive clock edges, which covers the reset pipeline, the
local reset registers and the first cycle of the history clear. Both ports
close at the first edge that samples it low. A word can still move at that
edge, since ``in_ready`` and ``out_valid`` were high before it, and an input
word accepted there is discarded. A reset returns every register to its reset
value (``run`` is cleared and LAG goes back to 16), empties the input port's
sample and packet FIFOs, the output FIFO and the reply buffer, and discards
every word in flight, every frame and every pending start. A frame-sync rise
counts only if its event is no earlier than the edge at which ``in_ready``
rises after the reset. The filter tables survive a reset.

After power-up the chip controller brings the block up as follows:

1. Run ``clk`` and hold ``rst_n`` low for at least four edges, with
   ``test_mode`` and ``scan_en`` low.
2. Raise ``rst_n``. The block clears its input and decimator histories and
   raises ``in_ready`` no more than 300 edges after the first edge that
   samples ``rst_n`` high.
3. Load both filter tables with TABLE_ADDR and TABLE_DATA packets, 2,178
   words and about 2,180 cycles for the pair. The tables are unknown after
   power-up, and the block refuses table packets unless ``stopped`` is set,
   which it is after a reset.
4. Set CTRL.run. The first frame starts at the next ``fs_out`` event. Frames
   give zero samples (muted) until the ratio tracker has locked to both
   frame syncs and made eight locked updates.

A later reset repeats steps 1 and 2 only, because the tables are kept.

Test mode
---------

With ``test_mode`` high every register is on one of eight scan chains from
``scan_in[i]`` to ``scan_out[i]``, shifted while ``scan_en`` is high, and the
SRAMs are disabled, so a scan session never changes the filter tables. Test
mode is left as follows:

1. Lower ``scan_en`` and hold ``rst_n`` low while ``test_mode`` is still
   high.
2. Keep both low for at least four clock edges. The reset then reaches every
   register that has one, since the clock gates stay open in test mode.
3. Lower ``test_mode`` and only then raise ``rst_n``. The block then starts
   as in step 2 of the start-up above.

If ``test_mode`` fell first, the shifted state of a memory control could
reach an enabled SRAM and overwrite a table entry.

Power
-----

The block's supply pins are its TopMetal1 straps (VDD and VSS), vertical,
6 um wide, one pair every 75.6 um. It draws nothing on TopMetal2, which the
chip uses for its own grid. The chip joins the block where its TopMetal2
straps cross the block's TopMetal1 straps.

The GDS carries floating density fill (datatype 22) on Activ, Metal1 to
Metal5 and TopMetal1, at least 0.42 um inside the die edge (3 um on TopMetal1,
1.5 um on Activ). Sign-off does not run the kit's density deck on this
block. That deck is written for a finished chip and also asks 25% of
TopMetal2, which belongs to the chip, so its density option is off, as for
any block. The own check ``density`` stands in for it on the layers that the
block owns. It measures them as the deck does, over the die and in 800 um
windows stepped by 400 um, against the kit's ranges, and finds TopMetal2
empty. The chip meets TopMetal2 density with its own grid and fill. On the
filled GDS of release 1.0 it read:

========== ========= =============== ============== ==============
layer      die       kit's die range lowest window  kit's window
                                                    range
========== ========= =============== ============== ==============
Activ      35.56%    35% to 55%      34.58%         25% to 65%
GatPoly    22.30%    at least 15%    18.36%         none
Metal1     40.50%    35% to 60%      39.31%         25% to 75%
Metal2     35.91%    35% to 60%      31.69%         25% to 75%
Metal3     37.53%    35% to 60%      33.57%         25% to 75%
Metal4     36.59%    35% to 60%      30.95%         25% to 75%
Metal5     38.65%    35% to 60%      35.16%         25% to 75%
TopMetal1  36.22%    25% to 70%      33.26%         none
TopMetal2  0%        the chip's      0%             the chip's
========== ========= =============== ============== ==============

Activ and Metal2 are within 1% of their minimum, so any later change to the
layout must keep the fill.

The fill is designed for timing. It keeps clear of every clock net and of
every net with less than 0.6 ns of setup slack after the ECO (1.0 um on the
wire's layer, 0.6 um on the layers above and below, and for clock wires also
two layers away). The hand-off SPEF and timing models, like sign-off and the
ECO, are extracted without the fill. The own check ``fill_timing`` adds the
fill to a copy of the final database as ground wires, which bounds its load
from above, and times both modes at both corners. On release 1.0 the worst
slacks with and without the fill were:

=============== ================= =================
figure          without fill      with fill as
                (sign-off)        ground
=============== ================= =================
setup, slow     +0.265 ns         +0.222 ns
hold, fast      +0.093 ns         +0.094 ns
=============== ================= =================

The chip can take the block's slack as including its fill. Counting the fill
as ground slows the capture clock as much as the data, so the hold figure
with the fill is an estimate rather than a bound. With fill on the clock
nets alone, which is the worst case for hold, the layout of run closure 1
lost at most 22 ps of hold.

The sign-off run measures power on the bench's workload with the extracted
layout at the typical corner, and on the layout of release 1.0 it read
59.3 mW (19.5 mW of it in the clock buffers and clock gates and 18.7 mW in
the SRAMs). Its
static IR drop was analysed with sources only at the assumed TopMetal2
crossings, for chip straps of one VDD and one VSS every 200 um (VDD at
y = 100, 300, 500 and 700 um, VSS at y = 200, 400 and 600 um of the block),
which ``flow/supply_sources.py`` writes from the straps of the floorplan. A
chip grid at least that dense keeps the block's own drop at or below the
figure of the sign-off run of release 1.0, 0.067% on VDD and 0.060% on VSS,
against a limit
of 3% per rail that the chip shares out between its levels.

Hand-off views
--------------

``make views`` writes the views that the chip needs from the final database
into ``build/asrc/views`` and checks them:

=================== ==========================================================
file                contents
=================== ==========================================================
asrc.gds            layout as streamed by the final stage, SRAMs included,
                    nothing on TopMetal2
asrc.lef            abstract with the pins, the supply straps and the blocked
                    layers
asrc.v              netlist of the final layout
asrc_func_slow.lib  timing model, functional mode, slow corner
asrc_func_fast.lib  timing model, functional mode, fast corner
asrc_shift_slow.lib timing model, scan shift, slow corner
asrc_shift_fast.lib timing model, scan shift, fast corner
asrc_*_hold.lib     hold models of the same modes and corners (release 1.2)
asrc_slow.spef      extracted parasitics, slow corner (rules scaled by 1.12)
asrc_fast.spef      extracted parasitics, fast corner (rules scaled by 0.88)
asrc_func.sdc       functional constraints as timed on the layout
asrc_shift.sdc      scan shift constraints as timed on the layout
=================== ==========================================================

The abstract is a BLOCK of the die's size. Its signal pins are the layout's
own pin shapes, and VDD and VSS (USE POWER and GROUND) are every TopMetal1
strap. Metal1 to Metal5 are blocked over the whole die except for 0.5 um
around each signal pin, and TopMetal1 is blocked between the straps, so the
chip can land on a strap anywhere along it but cannot route across the
block. Nothing is drawn or blocked on TopVia2 or TopMetal2.

Each signal pin also carries the antenna areas of its net inside the block,
the gate area of the inputs it drives and the diffusion area of its driver
and of any diode on it, so the chip's antenna check sees the block's gates.
The block's own metal on the net is not given, so the chip should keep its
wire to an input short or put a diode beside the pin, as for any hard block.

The constraints are written from the slow corner's session. Their port
delays count from the register at the mean clock arrival, which that
session picks as the reference pin.

Each timing model is written in a session of its own with only its corner
loaded, because a session with both corners gave the fast model the slow
clock-to-output times and would hide hold misses at the chip level. The
arcs count from the edge at the ``clk`` pin and hold the following:

- The setup and hold arcs of every input include the block's clock tree to
  the capturing register, the data path inside the block and the register's
  own setup or hold time. For example, ``in_valid`` must be held about
  1.3 ns after the edge at the pin at the slow corner, because the edge
  reaches the capturing register about 2.1 ns later.
- The input arcs start at the pin. The chip's driver is not in them, since
  the chip times it into the pin's capacitance itself. They are single
  values, written at the slew that an ``sg13g2_buf_4`` gives at each pin on
  the layout (0.03 to 0.17 ns at the slow corner, the most on the long nets
  of ``fs_in`` and ``test_mode``), so a much slower edge at
  a pin changes the block's first gate delay by a little that the model does
  not follow. The release 1.0 and 1.1 models, as released, also hold the
  buffer's delay into the pin, up to 0.05 ns (``rst_n``), which the chip
  counted once more.
- The clock-to-output arcs include the tree to the launching register, its
  clock-to-output time and the output buffer. They are tables over the total
  capacitance on the output net, and the block's own wire to the pin is
  given as the output pin's capacitance. OpenSTA counts it into the net, and
  a timer that does not must add it (about 20 fF, or 0.1 ns on
  ``out_valid`` at the slow corner).
- The setup model's clock-to-output arcs take the late clock and the hold
  model's the early one. The kit's 0.1.4 Liberty gives input pins a range of
  capacitance, and hold paths take its lower bound, so on release 1.2 the
  hold model's arcs are 0.050 to 0.083 ns shorter at the slow corner and
  0.030 to 0.049 ns at the fast one. With the platform's 0.1.3 Liberty
  (release 1.0) the two differ by under 1 ps.
- The arcs carry neither the clock uncertainty nor the 5% on-chip derate of
  the block's constraints. The chip applies its own to the model as to any
  other cell.
- The source latency is zero, and ``clk`` has no driving cell in the model's
  constraints, which would otherwise be counted into every arc and make hold
  at the top look better than flat timing.
- The functional models have no arcs on ``test_mode`` and ``scan_en``,
  which that mode holds at zero, and the shift models none on ``test_mode``.
  ``fs_in`` and ``fs_out`` have a setup arc from their one-period bound and
  no hold arc, since they are asynchronous. The arc counts the clock tree
  (-1.65 ns at the slow corner), so it allows more than the block's own
  bound and should not be timed as a synchronous input. The chip cuts both
  pins as asynchronous and keeps its wire to each within one clock period,
  as the block does from the pin to its synchronizer.
- VDD and VSS are supply pins at the corner's voltage, and the area is the
  die's.

We also time every port through each model, in a wrapper that holds the
block as its one instance, and flat on the layout, both with zero port
delays and without derate or uncertainty. The check fails if a model gives
any synchronous port, in either mode, at either corner, more setup or hold
slack than flat timing by over 0.010 ns, or if a port has a check on one
side only. ``fs_in`` and ``fs_out`` are outside that bound, for the reason
above. On release 1.2's views no port is optimistic by more than 0.007 ns
(``rst_n``, hold, slow corner) and none is pessimistic by more than
0.005 ns (``rst_n``, setup, slow corner). What is left is the wire. A model
gives each input one lumped capacitance, which the chip's driver sees whole,
while flat timing lets the wire's resistance shield part of it. That
matters only on the two longest nets, ``rst_n`` (338 um to its first cell)
and ``in_valid`` (162 um, 0.004 ns), and every other port agrees within
0.002 ns. On release 1.0's layout, rebuilt with the same writer, the worst
is 0.005 ns on ``rst_n``.

The checks read the views back and compare them with the final database.
The abstract is loaded as a macro on the kit's technology LEF in a fresh
session and must match the die, every port's shape, layer and edge, and
every strap, with obstructions on exactly the layers that the layout uses and
none over a pin. The models must have the abstract's pins, an arc of every
kind that the mode times, and a lower insertion delay at the fast corner
than at the slow one. The GDS must have the abstract's outline, every SRAM
of the netlist with its own layout, and no shape on TopMetal2. Each check is
also run on a broken copy of its view and must fail there.

Timing at hand-off
------------------

The flow times the final layout with the views' own parasitics, one session
for each mode and corner, and reports the paths that the chip's schedule
depends on: each lane's accumulate loop, which carries no timing exception,
and the read of every SRAM into its capture registers. A check fails if any
figure is missing or if an exception covers one of these paths. On the
layout of release 1.0, with the views' parasitics, they were:

============================= ============================ ============================
worst slack                   slow                         fast
============================= ============================ ============================
lane 0 accumulate loop, setup 1.234 ns                     4.773 ns
lane 1 accumulate loop, setup 1.132 ns                     4.698 ns
lane 0 accumulate loop, hold  0.676 ns                     0.248 ns
lane 1 accumulate loop, hold  0.704 ns                     0.258 ns
SRAM read setup, worst macro  0.935 ns (u_lane1/u_dh_even) 4.815 ns (u_lane1/u_dh_even)
SRAM read hold, worst macro   4.833 ns (u_lane0/u_dh_even) 1.745 ns (u_lane0/u_dh_even)
============================= ============================ ============================

Each macro's own figures are in the flow's final reports.

Liberty copies
--------------

The flow, the sign-off timing and the views read the standard-cell Liberty
of the platform (revision 0.1.3, in ``platforms/ihp-sg13g2/lib`` of the flow)
and the SRAM Liberty of the kit, whose timing equals the platform's copy. The
kit ships a newer standard-cell copy (revision 0.1.4, in
``libs.ref/sg13g2_stdcell/lib``). We time the loops, the SRAM reads and the
worst setup path at the slow corner with both copies on the same layout and
parasitics. On the layout of release 1.0 the newer copy was slower
everywhere:

==================================== ======== ========= ==========
setup slack, slow corner             0.1.3    0.1.4     difference
==================================== ======== ========= ==========
lane 0 accumulate loop               1.234 ns 0.989 ns  -0.245 ns
lane 1 accumulate loop               1.132 ns 0.840 ns  -0.292 ns
worst SRAM read, u_lane1/u_dh_even   0.935 ns 0.902 ns  -0.033 ns
worst setup path of 0.1.3            0.260 ns -0.030 ns -0.290 ns
==================================== ======== ========= ==========

Every SRAM read lost 0.029 to 0.033 ns, for setup and hold alike. The worst
setup path is the same with both copies, from
``u_lane1/decim_pair_line[2]`` to ``u_lane1/pair_sum_q[27]``. So the block
meets timing with the copy that the flow and sign-off use, but a chip that
times it flat with the kit's newer copy will see a setup miss of 0.030 ns
there and about 0.25 to 0.3 ns less margin on the accumulate loops. The
timing models of release 1.0 are written from the platform's copy.

The library ECO (run record Library ECO) closes the same layout on the kit's
copy, and release 1.1 is its build. It upsizes three buffers, swaps the
pins of three gates and splits one load with two buffers, with nine antenna
diodes, and its own sign-off
configuration (``signoff/asrc_lib.toml``) times every corner with the kit's
copy. Its views (``make lib-eco-views``) are written with the kit's copy, and
the Liberty-copies report, timed with the views' parasitics, meets both
copies on its layout:

================================== ======== ========
worst slack, ECO layout            0.1.3    0.1.4
================================== ======== ========
functional setup, slow             0.380 ns 0.112 ns
functional hold, fast              0.094 ns 0.068 ns
shift setup, slow                  4.003 ns 3.966 ns
shift hold, fast                   0.094 ns 0.068 ns
lane 0 accumulate loop, slow       1.234 ns 0.989 ns
lane 1 accumulate loop, slow       1.132 ns 0.840 ns
worst SRAM read, u_lane1/u_dh_even 0.935 ns 0.902 ns
================================== ======== ========

So a chip can time the ECO layout with either copy. Hold at the slow corner
is 0.314 and 0.280 ns, and setup at the fast corner over 2.5 ns in both.

Own checks
----------

The sign-off command does not trace scan chains or report single loops, so
``scripts/own_checks.sh`` runs eight short checks on the final database,
netlist and GDS: a flush of every scan chain (with the exit sequence above),
the four-state reset check, the slack of each lane's accumulate loop and of
each SRAM read at both corners as above, the core and channel utilization
with clock insertion delay and skew, the clock figures per region, the
absence of TopMetal2 shapes, the density of the layers the block owns, and
the timing with the fill counted as ground.

On a layout with spare cells (release 1.3) a ninth check,
``scripts/check_spares.py``, holds the final database to the island plan.
It fails unless every island is there with its mix and inside its region,
every spare input is on a tie net of its own island within the fanout limit
of 8, no spare output drives a load, no spare is on the clock tree, and
every register's clock pin is within 250 um of a spare of each kind. It
prints the worst distance per kind, the spare area as a share of the other
standard cells, and for each island the nearest free-running leaf net with
a free load and the nearest free net above a leaf buffer. It fails on a copy
of the database with one island removed and on one with a spare input cut
from its tie cell (faults ``spare_island_removed`` and
``spare_input_floating`` of the sign-off configuration). The spare registers
are left out of the scan flush, since they are on no chain, and out of the
clock figures, since their clock pins are tied off, and both checks print
how many they left out.

The kit's density deck is a chip-level rule set and also asks for 25% of
TopMetal2, which the block must leave empty. The density check therefore
takes over its rules for Activ, GatPoly, Metal1 to Metal5 and TopMetal1, and
fails on any shape on TopMetal2. It combines the purposes as the deck does
(Activ with its mask and fill, the metals with their fill and without slits)
and reads the layer numbers and limits from the kit at run time. The die is
the top cell's extent, as in the deck, because the GDS has no prBoundary
drawing shape.

The 800 um windows step by 400 um from the lower left corner, and one more
window ends at the right edge. Each window is clipped to the die, which on a
die 785.4 um high gives one row of seven windows. Note that the deck's own
window pass lets windows overhang the die, counts the overhang as empty and
then keeps only the windows inside the die. On a die lower than 800 um it
therefore reports no window at all, even on the GDS before fill, where every
Metal2 window is under 25%.

On the filled GDS of run closure 1 the check matched the deck's die figures
to within 0.01%. It takes about 100 s on four threads.

The figures are read with the platform's Liberty copies, as the flow and
the sign-off timing use them. The SDC sets no slew limit on clock paths, so
there is no own check of clock-pin slew. Sign-off holds it to 150 ps at the
typical corner, and the layout of release 1.0 has 67 ps at most at the
slow corner (own clock report).
