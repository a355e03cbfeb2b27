Integration notes
=================

``asrc`` is one flat hard block with a single clock. The chip places it
between the receiver bank (north) and the output port block (south), and
both abut it. This note lists what the chip has to provide and what it gets.
Behaviour at the ports is in the interface specification.

Where a paragraph names no other run, its figures come from run lock
window 2 (run record Tracker lock window), timed with the kit's
standard-cell Liberty (revision 0.1.4) at every corner, as the flow and
sign-off use it. That layout signs off (``SIGNOFF PASS asrc``). The views
to take are those of the release run of commit ``cb3a288`` (``make
release`` from a clean clone), whose databases, abstract and models equal
the development run's byte for byte and whose GDS equals it in strmcmp.

It replaces the layout of run outline 3 and releases 1.0 to 1.2. Its
tracker unlocks when the position runs 2 input periods or more ahead of the
measurement (interface specification, Tracker), so a large upward step of
``fs_out`` at a high input rate now mutes the output for eight frames where
the earlier layout could read input samples that were still arriving. Its
pins are where run outline 3 had them, on the die of 3134.88 x 801.36 um of
the frozen outline, so an abstract of run outline 3 places the same way,
but the timing models must be taken again. Releases 1.0 to 1.2 lay on a die
of 3141.60 x 785.40 um outside that outline. The input port holds samples
and packets in FIFOs of their own (interface specification, Stream words),
so a reply that waits behind a stalled sink never holds up the samples
behind it. The block carries no spare cells.

The chip reads two timing models for each mode and corner:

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

The block's tree gave:

========================================= ================= =================
figure                                    slow              fast
========================================= ================= =================
insertion delay, model (no derate)        2.185 to 2.587 ns 0.954 to 1.140 ns
insertion delay to clock pins, derated    2.359 to 2.630 ns 1.058 to 1.169 ns
insertion delay to the SRAMs, derated     2.484 to 2.578 ns 1.121 to 1.158 ns
skew over all clock pins, derated         0.271 ns          0.111 ns
========================================= ================= =================

The tree is a trunk from ``clk`` to one tap in each region of the
floorplan, with the stock tree below the taps. Per region, derated, in ns:

=========================== ================== ==================
region                      slow (min to max,  fast (min to max,
                            skew)              skew)
=========================== ================== ==================
lane 0 (west column)        2.360-2.542, 0.182 1.067-1.142, 0.075
west gap column             2.431-2.630, 0.200 1.090-1.168, 0.078
upper centre channel        2.420-2.590, 0.170 1.084-1.163, 0.078
lower centre channel        2.417-2.586, 0.168 1.087-1.153, 0.066
east gap column             2.518-2.615, 0.097 1.123-1.169, 0.046
lane 1 (east column)        2.359-2.562, 0.203 1.058-1.147, 0.088
SRAM clock pins             2.484-2.578, 0.093 1.121-1.158, 0.037
=========================== ================== ==================

The means of the six regions lie within 0.065 ns of each other at the slow
corner and 0.019 ns at the fast one. The chip should balance against the
mean of about 2.52 ns (slow) and 1.13 ns (fast). These figures are timed
with the sign-off run's parasitics.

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
filled GDS it read:

========== ========= =============== ============== ==============
layer      die       kit's die range lowest window  kit's window
                                                    range
========== ========= =============== ============== ==============
Activ      35.87%    35% to 55%      35.25%         25% to 65%
GatPoly    21.84%    at least 15%    18.07%         none
Metal1     40.96%    35% to 60%      39.69%         25% to 75%
Metal2     36.60%    35% to 60%      32.28%         25% to 75%
Metal3     37.98%    35% to 60%      33.77%         25% to 75%
Metal4     36.54%    35% to 60%      31.09%         25% to 75%
Metal5     38.41%    35% to 60%      35.53%         25% to 75%
TopMetal1  36.09%    25% to 70%      32.94%         none
TopMetal2  0%        the chip's      0%             the chip's
========== ========= =============== ============== ==============

Activ is within 1% of its minimum, so any later change to the layout must
keep the fill.

The fill is designed for timing. It keeps clear of every clock net and of
every net with less than 0.6 ns of setup slack after the ECO (1.0 um on the
wire's layer, 0.6 um on the layers above and below, and for clock wires also
two layers away). The hand-off SPEF and timing models, like sign-off and the
ECO, are extracted without the fill. The own check ``fill_timing`` adds the
fill to a copy of the final database as ground wires, which bounds its load
from above, and times both modes at both corners. The worst slacks with and
without the fill were:

=============== ================= =================
figure          without fill      with fill as
                (sign-off)        ground
=============== ================= =================
setup, slow     +0.302 ns         +0.235 ns
hold, fast      +0.079 ns         +0.081 ns
=============== ================= =================

Counting the fill as ground slows the capture clock
as much as the data, so the hold figure with the fill is an estimate rather
than a bound. With fill on the clock nets alone, which is the worst case for
hold, the layout of run closure 1 lost at most 22 ps of hold.

The sign-off run measures power on the bench's workload with the extracted
layout at the typical corner, and it read 60.8 mW (20.7 mW of it in the
clock buffers and clock gates and 18.7 mW in the SRAMs). Its static IR drop
was analysed with sources only at the assumed TopMetal2 crossings, for chip
straps of one VDD and one VSS every 200 um (VDD at y = 100, 300, 500 and
700 um, VSS at y = 200, 400 and 600 um of the block), which
``flow/supply_sources.py`` writes from the straps of the floorplan. A chip
grid at least that dense keeps the block's own drop at or below the figure
of the sign-off run, 0.071% on the worse rail, against a limit of 3% per
rail that the chip shares out between its levels.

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
asrc_*_hold.lib     hold models of the same modes and corners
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
  own setup or hold time. For example, a falling ``in_valid`` must be held
  1.05 ns after the edge at the pin at the slow corner, because the edge
  takes longer to reach the capturing register than the data does.
- The input arcs start at the pin. The chip's driver is not in them, since
  the chip times it into the pin's capacitance itself. They are single
  values, written at the slew that an ``sg13g2_buf_4`` gives at each pin on
  the layout (0.027 to 0.038 ns at the slow corner, since every input's
  first buffer sits at its pin), so a much slower edge at a pin changes the
  block's first gate delay by a little that the model does not follow.
- The clock-to-output arcs include the tree to the launching register, its
  clock-to-output time and the output buffer. They are tables over the total
  capacitance on the output net, and the block's own wire to the pin is
  given as the output pin's capacitance. OpenSTA counts it into the net, and
  a timer that does not must add it (about 20 fF, or 0.1 ns on
  ``out_valid`` at the slow corner).
- The setup model's clock-to-output arcs take the late clock and the hold
  model's the early one. The kit's Liberty gives input pins a range of
  capacitance, and hold paths take its lower bound, so the hold model's
  arcs are 0.052 to 0.078 ns shorter at the slow corner and 0.032 to
  0.045 ns at the fast one.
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
  (-0.75 to -0.93 ns at the slow corner), so it allows more than the block's own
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
above. On these views no port is optimistic or pessimistic by more than
0.001 ns. A model gives each input one lumped capacitance, which the chip's
driver sees whole, while flat timing lets the wire's resistance shield part
of it. Every input's first buffer therefore sits at its pin, so the wire
that a model lumps into a pin is a few micrometres long.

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
figure is missing or if an exception covers one of these paths. With the
views' parasitics they were:

============================= ============================ ============================
worst slack                   slow                         fast
============================= ============================ ============================
lane 0 accumulate loop, setup 1.009 ns                     4.622 ns
lane 1 accumulate loop, setup 1.174 ns                     4.673 ns
lane 0 accumulate loop, hold  0.666 ns                     0.244 ns
lane 1 accumulate loop, hold  0.682 ns                     0.250 ns
SRAM read setup, worst macro  0.904 ns (u_coef/u_ram_even) 4.789 ns (u_coef/u_ram_even)
SRAM read hold, worst macro   4.826 ns (u_lane0/u_dh_even) 1.732 ns (u_lane1/u_dh_even)
============================= ============================ ============================

Each macro's own figures are in the flow's final reports.

Liberty copies
--------------

The flow, the sign-off timing and the views read the kit's standard-cell
Liberty (revision 0.1.4, in ``libs.ref/sg13g2_stdcell/lib``) and the SRAM
Liberty of the kit. The platform of the flow carries an older copy
(revision 0.1.3, in ``platforms/ihp-sg13g2/lib``), which releases 1.0 to 1.2
were built with. The views' Liberty-copies report times the loops, the SRAM
reads and both modes at both corners with both copies on the same layout and
parasitics, and fails if either copy misses. On run lock window 2 it gave:

================================== ========= =========
worst slack                        0.1.3     0.1.4
================================== ========= =========
functional setup, slow             0.449 ns  0.300 ns
functional hold, fast              0.099 ns  0.081 ns
shift setup, slow                  3.121 ns  3.088 ns
shift hold, fast                   0.099 ns  0.081 ns
lane 0 accumulate loop, slow       1.273 ns  1.009 ns
lane 1 accumulate loop, slow       1.436 ns  1.174 ns
worst SRAM read, u_coef/u_ram_even 0.935 ns  0.904 ns
================================== ========= =========

The worst setup path with the older copy runs from ``in_valid`` to
``u_in_port/in_ready`` (0.335 ns with the newer copy), and with the newer
copy from ``u_lane1/decim_pair_line[2]`` to ``u_lane1/pair_sum_q[28]``.
Every SRAM read loses 0.029 to 0.033 ns with the newer copy. The layout
meets setup and hold with either copy, and the report passes.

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

The kit's density deck is a chip-level rule set and also asks for 25% of
TopMetal2, which the block must leave empty. The density check therefore
takes over its rules for Activ, GatPoly, Metal1 to Metal5 and TopMetal1, and
fails on any shape on TopMetal2. It combines the purposes as the deck does
(Activ with its mask and fill, the metals with their fill and without slits)
and reads the layer numbers and limits from the kit at run time. The die is
the top cell's extent, as in the deck, because the GDS has no prBoundary
drawing shape.

The 800 um windows step by 400 um from the lower left corner, and one more
window ends at the right and top edges. Each window is clipped to the die,
which on this die of 801.36 um gives two rows of seven windows, the second
1.36 um above the first. Note that the deck's own window pass lets windows
overhang the die, counts the overhang as empty and then keeps only the
windows inside the die.

On the filled GDS of run closure 1 the check matched the deck's die figures
to within 0.01%. It takes about 100 s on four threads.

The figures are read with the kit's Liberty copy, as the flow and the
sign-off timing use it. The SDC sets no slew limit on clock paths, so there
is no own check of clock-pin slew. Sign-off holds it to 150 ps at the
typical corner, and the layout has 75 ps at most at the slow corner (own
clock report).
