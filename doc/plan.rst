Omdurman-ASRC plan
==================

Omdurman-ASRC is the sample rate converter of a professional audio
interface chip. It takes eight channels of 24-bit samples at the rate of
``fs_in`` and gives them out at the rate of ``fs_out``, both between 32 and
192 kHz and unrelated. It is one flat block, ``asrc``, on IHP SG13G2, with a
single clock ``clk`` at 137 MHz (7.30 ns at the slow corner, 1.08 V, 125 C)
and eight single-port SRAM macros. What is seen at the ports is specified in
the interface specification; this document explains how the block is built
and derives its main sizes and margins.

Conversion
----------

Each output sample is made in two steps. The interpolator evaluates a
64-phase, 32-tap polyphase FIR at four times the output rate, with 16-bit
coefficients linearly interpolated between adjacent phases (14-bit
fraction). Its held samples are rounded half up to 28 bits (24 integer and
4 fraction bits). The decimator filters them with a 256-tap symmetric FIR and
keeps every fourth result. It pre-adds the mirrored samples to 29 bits,
multiplies by the 24-bit tap and accumulates in 60 bits, then rounds half up
and saturates to 24 bits.

The ratio tracker time-stamps both frame syncs on ``clk``, filters both
periods and divides them to a ratio with 3 integer and 32 fraction bits. It
places the four held samples of each output frame on a grid of 2^20 steps per
input period. A phase loop pulls the position toward the measured one by a
sixteenth of the error each frame, so the lag behind the newest input frame
stays at the LAG setting D and a locked converter never drifts. For example,
at 192 kHz in and out the measured periods alternate between 713 and 714
cycles, so the filtered periods are slightly off their mean and the ratio
carries a small bias. Integrated over minutes, that bias alone would move the
lag by several periods, but the phase loop removes it within a few dozen
frames.

Clock, reset and modes
----------------------

There is one clock and one clock domain. ``fs_in`` and ``fs_out`` pass
two-stage synchronizers (``sync_2ff``) and edge detectors in the ratio
tracker. ``rst_n`` is synchronous. The handshake registers ``in_ready`` and
``out_valid`` sample it directly and are not clock-gated, so both ports close
at the first edge that samples it low. A two-stage reset pipeline at the
west edge feeds one local reset register in each unit, placed in the unit's
region, and that register resets the unit's control registers. So the long
wire from the pipeline ends at nine flops, and each unit's reset net stays
inside its region. Every clock-gate enable is ORed with the reset that its
registers see. Datapath registers that are always written before they are
read (pipeline data, products, partial sums, the SRAM read-data capture
registers) carry no reset, while their valid bits, counters and state keep
theirs. So no reset gate stands between an SRAM output and its capture
register, and no datapath register waits on a net that crosses the die.
After a reset the sequencer clears the five history macros in 256 cycles,
all in parallel, and only then opens the ports. A unit sees the reset three
edges after ``rst_n``, two for the pipeline and one for its local register.
The handshake registers need ``rst_n`` low for those three edges to stay
closed until the clear has started, so the minimum reset length of four
cycles leaves one cycle of margin.

===== ======= ================================== ==================================
mode  clk     held by case analysis              timed
===== ======= ================================== ==================================
func  7.30 ns ``test_mode`` = 0, ``scan_en`` = 0 all functional paths, port budgets
shift 20.0 ns ``test_mode`` = 1                  scan shift and slow capture
===== ======= ================================== ==================================

Every register is a scan flop on one of eight chains, balanced to within one
flop and stitched by placement. Registers with a common load enable are
clock-gated through ``cg_cell`` (``sg13g2_slgcp_1``, test enable on
``test_mode``). In test mode the SRAMs are disabled, so shifting cannot
change the tables.

Units
-----

================= ======================== ================================================================
unit              instance                 function
================= ======================== ================================================================
``in_port``       ``u_in_port``            input handshake, tag decode, ring index, sample and packet FIFOs
``cfg_regs``      ``u_cfg``                registers, packets, table writes, replies
``ratio_tracker`` ``u_ratio``              synchronizers, periods, ratio divider, phase loop, lock and mute
``sequencer``     ``u_seq``                frame starts, rounds, tap counters, addresses, history clear
``hist_in``       ``u_hist``               input history SRAM, sample writes, tap reads
``coef_unit``     ``u_coef``               three coefficient SRAMs, phase interpolation, broadcast
``mac_lane``      ``u_lane0``, ``u_lane1`` interpolator MAC, decimator history pair, pre-add, decimator MAC
``out_port``      ``u_out_port``           16-word sample FIFO, reply buffer, output handshake
================= ======================== ================================================================

The unit connections and the frame schedule are in the document of that
name.

Lanes
~~~~~

``LANES`` is a parameter of ``asrc`` with the value 2. A lane has one
interpolator and one decimator multiplier and spends 128 cycles in each per
output sample of a channel. Two lanes run the eight channels in four rounds of
128 cycles, so a frame needs 512 busy cycles. The input history gives one
64-bit word a cycle, which holds two 24-bit samples, one for each lane. A
third lane would wait on that port, so the memory set fixes the lane count
and trial synthesis only corrects the planned cell count.

Memories
--------

All eight are ``RM_IHPSG13_1P_*_c2_bm_bist`` behind ``sram_256x64`` and
``sram_64x64``, with the BIST inputs tied off and ``A_DLY`` tied to 1.

================= =================== ============================================== ====================================
memory            instance            contents                                       access per frame (192 kHz out)
================= =================== ============================================== ====================================
input history     u_hist/u_ram        64-sample ring per channel, ``{ch r+4, ch r}`` 512 reads, up to 16 half-word writes
interp. even      u_coef/u_ram_even   phases 0, 2 to 62, four taps a word            128 reads
interp. odd       u_coef/u_ram_odd    phases 1, 3 to 63, four taps a word            128 reads
decimation        u_coef/u_ram_dec    ``d[0..127]``, two taps a word                 256 reads
decimator history u_lane<l>/u_dh_even 256-sample ring per channel, even words        256 reads, 4 writes
decimator history u_lane<l>/u_dh_odd  the odd words                                  256 reads, 4 writes
================= =================== ============================================== ====================================

The input ring needs 64 places. With the lag D between 8 and 24 and the
phase loop's window of four periods, the newest tap lies at most
``D + 4 + 4.5`` periods behind the newest input frame and the oldest 31 taps
further, so at most 60 places are live.

Budgets
-------

Frame
~~~~~

At 192 kHz out, ``fs_out`` edges come every 137 MHz / 192 kHz = 713.5 cycles,
and the synchronizer moves an edge by a cycle, so two edges can be 712 cycles
apart. A frame takes the synchronizer and edge detector (3 cycles), the
tracker update (64 cycles, two sequential divisions of 35 and 20 quotient
bits), four rounds of 128 cycles with short gaps for input writes, the
pipeline drain and the output FIFO. It is designed to finish within 700
cycles, and the bench measures it (``frame_cycles``).

Ports
~~~~~

The input stream carries eight samples per input frame, which at 192 kHz is
1.5 million words a second, about 1% of the cycles. Configuration traffic is
one word a cycle at most, and a full table load (2,178 words with its two
TABLE_ADDR) takes about 2,180 cycles. The output carries eight samples per
output frame plus replies. Every port is driven straight from a register or
goes straight into one, and ``in_valid`` and ``out_ready`` drive the load
enables of the handshake registers. With 3.3 ns outside,
7.30 - 3.3 - 0.22 = 3.78 ns remain inside for the input stream, and 4.18 ns
for the output stream.

Sample writes
~~~~~~~~~~~~~

Behind its capture register the input port keeps samples and packets in
separate FIFOs, 16 samples as 15 rows and a head register and 4 packets as 3
rows and a head register. A REG_READ or a refused word waits while the reply
register of ``cfg_regs`` is full, which happens when ``out_ready`` is low and
the output port's reply buffer cannot drain. Such a packet holds up only the
packets behind it and never a sample. ``in_ready`` is registered and stays
high only while both FIFOs can take the word captured at this edge and one
more. A lone packet is processed at the third edge after its accept (capture,
row, head), and packets are processed in order, at most one per edge.

A sample accepted at edge A is captured there, enters a row at A + 1 and
reaches the head at A + 2 at the earliest. It is written in a cycle without a
history read, and with up to 15 samples ahead of it it needs 16 such cycles.
History reads come in rounds of 128 cycles with 8 idle cycles between them.
Between the last read of a frame and the first read of a pending one there
are at least 15 idle cycles, because the frame is busy for 551 edges and its
reads span 4 x 128 + 3 x 8 = 536. So the sixteenth write slot comes no later
than A + 3 + 128 + 8 + 128 + 7 = A + 274, and the macro holds the sample from
edge A + 276. The first read of a frame whose output event is at edge E
comes no earlier than its update at E + 64, so a sample accepted at E - 212
or earlier is read by the frame. The interface specification rounds this to
256 edges before the output event.

SRAM read
~~~~~~~~~

The slow-corner Liberty gives 5.15 to 5.29 ns from ``A_CLK`` to ``A_DOUT``
over its load range, 5.43 ns with the 5% late derate on the light loads of a
capture register at the macro. That leaves 7.30 - 0.22 - 5.43 - 0.1 (setup)
= about 1.55 ns, from which the wire to the capture register and the clock
skew between the macro and that register are taken. So the read data is
registered beside the macro with no logic in front of the register, and each
SRAM clock pin hangs on the register tree beside its capture registers.

Accumulate loop
~~~~~~~~~~~~~~~

The decimator adds one product a cycle, still in carry-save form, into its
60-bit accumulator, or restarts it. The loop holds a 3:2 compressor, the
restart select and a 60-bit carry-propagate adder, and it carries no timing
exception. Everything else is pipelined around it: the pre-add, the partial
products and the compressor tree take their own stages.

Floorplan
---------

The outline is a 4:1 rectangle sized from the synthesized cell area plus the
macros at 52% utilization. The macros take 702,753 um2 by their LEF sizes
(seven of 784.48 x 118.78 um and one of 784.48 x 64.36 um). At RTL freeze the
netlist held 32,840 cells without buffers, 555,568 um2 once every flop is its
scan twin, so the core is (555,568 + 702,753) / 0.52 = 2.42 mm2. Rounded to
whole rows and sites it is frozen at 3114.72 x 778.68 um, which is 51.9% by
that count and 52.2% in the floorplan database, where every tie load has a
tie cell of its own. The die is the size that the chip
places, and it was frozen with the core at 3134.88 x 801.36 um
(2,512,168 um2). Its margins are 10.08 um (21 sites) east and west and
11.34 um (three rows, 27 tracks) north and south, so the rows and tracks
start on the core edge. The core is 4:1, but the die is 3.912:1, because
the receiver bank and the output port block fix the block's height, and
the die therefore misses the outline's 4:1 by 0.088 (signoff/pending). A macro is 784 um wide, so three fit
across the core, and the block is arranged as three columns.

::

   north: in_*, fs_* pins in the west gap
   +---------+         +---------+         +---------+
   | DH0 even|         | COEF ev |         | DH1 even|
   +--pins---+ in_port +--pins---+  ratio  +--pins---+
                        coef interp
     lane 0             +--pins---+           lane 1
     logic     gap      | COEF odd|  gap      logic
              column    +---------+ column
                        | IN HIST |
               out FIFO +--pins---+
               cfg        seq
   +--pins---+         +--pins---+         +--pins---+
   | DH0 odd |         | DEC COEF|         | DH1 odd |
   +---------+         +---------+         +---------+
   south: out_* pins in the west gap     west: clk, rst_n, scan

Each lane owns the west or east column, with its two decimator history macros
on the north and south edges, pins facing the lane's logic between them. The
shared memories stack in the centre column in two facing pairs, and the two
middle macros stand back to back one row (3.78 um) apart. They cannot abut,
because their own Metal2 and NWell reach the macro edge and the kit's rules
M2.b and NW.b1 fail between abutted copies. The channels between the pin
edges hold only the capture and write registers, the coefficient
interpolation (upper) and the sequencer (lower). The input port sits in the
north of the west gap column beside its pins, and the output FIFO and
``cfg_regs`` in its south. Macros sit flush with the core edges, with a 20 um
halo elsewhere, and soft blockages keep the channel mouths clear.

Each unit is held in a region of its own, a fence that its cells must stay
inside and other cells must stay out of. A lane's region is its whole column
between the halos of its two macros. A region in a gap column is sized from
its units' cell area (flops at their scan twin's area) so that they fill it to
about 50%, which is the placement density of 60% with a fifth kept for the
sizing that repair does. Every box is then shrunk to whole rows and sites. The
channel regions are the channels less their mouths.

======== ========================================= =============== ===========
region   cells                                     size, um        units' fill
======== ========================================= =============== ===========
lane0    ``u_lane0``                               784.32 x 498.96 33.7%
lane1    ``u_lane1``                               784.32 x 498.96 33.7%
in_port  ``u_in_port``                             340.32 x 389.34 50.1%
out_port ``u_out_port``, ``u_cfg``                 340.32 x 302.40 50.3%
ratio    ``u_ratio``                               340.80 x 343.98 50.1%
coef     ``u_coef`` but its decimation table       704.16 x 132.30 47.1%
seq      ``u_seq``, ``u_hist``, decimation table   704.16 x 132.30 47.6%
======== ========================================= =============== ===========

The figures are those of the floorplan of run outline 2.

The decimation table's macro (``u_coef/u_ram_dec``) faces the lower channel,
while the rest of ``u_coef`` works in the upper one. Its registers
(``u_coef/decim_*``), its clock gate ``u_cg_decim`` and every gate of
``u_coef`` whose loads all lie among them therefore go to the lower channel.
The region script finds those gates from the registers, the gate and the
macro backwards to a fixed point (408 cells in the floorplan database, 266 of
them the tie cells of the macro's constant inputs). A gate that also feeds
the rest of ``u_coef`` stays in the upper channel. The fill column above
counts the table with ``u_coef`` by name, so the lower channel holds about
2 points more than it shows.

The ratio tracker was planned beside the input port. At 50% the two need
245,000 um2, and the north half of the west gap column has 133,000 um2, so
the ratio tracker moved to the north of the east gap column, which had no
unit. Its frame sync pins stay in the west gap, because the path from a pin
to its synchronizer's first stage has a whole cycle. The room between the
regions (the middle of the west gap column, most of the east one, the strips
beside the lanes' macros and the channel mouths) takes the top-level cells
and the clock and repair buffers that land outside the regions. A buffer
that lands in a region joins it before legalization, and one that lands
within 60 um of a region joins the nearest one and is first moved inside it.
The legalizer would otherwise push it out of the fence, and a cell that it
cannot place in one pass makes it place the whole region again from scratch,
which once left a hole in the middle of the ratio region.

Both placers keep a fenced cell inside its region, so the floorplan check
requires 99% of each unit's cell area inside its region after legalization.
The 1% allows for a few cells that legalization leaves across a region's
edge. It counts the decimation table as a group of its own, which must also
have 99% of its area in the lower channel, with its clock gate there.

Routing uses Metal1 to Metal5. The power grid uses Metal5 and TopMetal1,
with Metal5 straps across each macro's Metal4 supply pins, and the block's
supply pins are its TopMetal1 straps. TopMetal2 belongs to the chip.

Unit boundaries
~~~~~~~~~~~~~~~

Synthesis keeps the unit boundaries, so every cell carries its unit's name
and each lane keeps its own control registers (flat synthesis merged the two
lanes' equal registers, and one restart select drove both accumulators across
the die). The regions above then hold each unit beside its memories and
pins. Top-level cells and the clock and repair buffers belong to no unit.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the west edge, and the stock builder alone
gave 0.48 ns of skew and 2.1 to 2.6 ns of insertion delay at the slow corner
over the 3.1 mm block. We build the top of the tree ourselves from the
floorplan. The clock regions are the two lane columns, the two gap columns
and the two centre channels, six in all. A chain of ``sg13g2_buf_16`` runs
from the pin to a root in the upper channel, with a buffer at most every
400 um, and the root drives six chains of exactly four buffers, one to a
tap at the centre of each region's registers. The chain to the lower
channel goes round through the east gap column, because the middle macros
leave no rows on the direct way. The stock builder then grows a tree only
below each tap and behind each clock gate, and each clock gate is first
moved to the middle of its registers. Last, buffers in front of the early
taps and gated trees bring their mean arrival at the slow corner to that of
the latest one. Each SRAM clock pin hangs on the register tree beside its
capture registers. The own checks report insertion delay and skew per
region at both corners.

Density fill
~~~~~~~~~~~~

The kit's density rules ask for 35% to 60% on Metal1 to Metal5, 25% to 70%
on TopMetal1 and 35% to 55% on Activ, over the die and in 800 um windows.
Routing alone covers 16% to 26%, so the GDS gets fill in tiles on those
layers in its top cell after streaming, kept clear of cells, macros and
existing shapes. GatPoly already has 22% against its 15%. TopMetal2 stays
empty. The kit's density deck is written for a chip and asks 25% of
TopMetal2 too, so sign-off runs without it, and an own check measures the
owned layers against the kit's ranges and finds TopMetal2 empty. The chip
meets TopMetal2 density with its own grid and fill.

The fill floats, and sign-off, the ECO and the hand-off SPEF and Liberty are
extracted without it. Counted as ground, which bounds its load from above,
fill everywhere added 8% to the net capacitance of closure 1 and cost its
worst path 0.23 ns at the slow corner, mostly where fill lay over or under a
wire on the next layer. So the fill keeps clear of the wires that cannot
afford it: every clock net, and every net with less than 0.6 ns of setup
slack at the slow corner after the ECO. It keeps 1.0 um from them on their
own layer and 0.6 um on the layers above and below, and clock wires also on
the layers two above and two below. Paths of kept wires still lost up to
0.12 ns, so the ECO meets setup with 0.20 ns to spare. An own check adds the
fill of the final GDS to a copy of the database as ground wires, extracts
both corners and fails on any negative setup or hold slack in either mode.
Counting the fill as ground slows the capture clock as much as the data, so
the hold figure is an estimate rather than a bound.

Spare cells
~~~~~~~~~~~

A functional fix after tape-out is cheapest when it changes only metal
masks, so the layout carries spare gates and registers spread over its
area, with inputs tied and outputs open. The plan below was applied to
release 1.2's routed layout by the spare-cell ECO, which moved no cell, in a
development run (run record Spare cells). No release carries the spares: the
present layout has a new die and netlist, and the ECO has not been run on
it.

The mix of one island takes the cells that the design already uses, so a
fix is drawn from the netlist's own vocabulary:

=================== ======================== ===== =========== ============================================
kind                cell                     count area, um2   why
=================== ======================== ===== =========== ============================================
register            ``sg13g2_sdfrbpq_1``     2     127.01      the flow's scan flop with reset; two allow a
                                                               missing pipeline stage or a two-bit state
nand2, nor2         ``sg13g2_nand2_1``,      2, 2  29.03       the commonest gates of the netlist, and either
                    ``sg13g2_nor2_1``                          one builds any small function
and2, or2           ``sg13g2_and2_1``,       1, 1  18.14       a gate or qualify without an extra inverter
                    ``sg13g2_or2_1``
inv                 ``sg13g2_inv_1``         2     10.89       polarity fixes
mux2                ``sg13g2_mux2_1``        1     18.14       a select or a hold-value path
xor2                ``sg13g2_xor2_1``        1     14.52       a compare or a parity bit
aoi21, oai21        ``sg13g2_a21oi_1``,      1, 1  18.14       a term added to an existing enable
                    ``sg13g2_o21ai_1``
clock buffer        ``sg13g2_buf_16``        1     45.36       the tree's leaf buffer, to clock the spare
                                                               registers (see below)
delay               ``sg13g2_dlygate4sd3_1`` 2     32.66       the hold-repair cell, for a new short path
tie                 ``sg13g2_tielo``,        5, 1  43.55       ties of the island's 38 spare inputs
                    ``sg13g2_tiehi``
=================== ======================== ===== =========== ============================================

An island is 23 cells, 94.56 um of row and 357.44 um2.

Islands sit on a grid in each unit region, at the centres of equal cells
of the region's box. Every register of release 1.2 lies in a region, so no
island is needed in the room between regions. The regions exclude the macro
halos and the channel mouths (the soft blockages), so no island lands there
either. The grid was chosen from the clock-pin positions of release 1.2's
4,446 registers, by the Manhattan distance to the nearest island centre.
The bound is 250 um to the nearest spare of each kind. An island's cells
spread around its centre, and we keep 25 um of the bound for that, so the
centres must reach every register within about 225 um.

======== ==== ======= ================================= ====================
region   grid islands worst distance to a centre, um    a coarser grid gives
======== ==== ======= ================================= ====================
lane0    4x2  8       220.0                             252.6 (3x2)
lane1    4x2  8       216.7                             244.9 (3x2)
in_port  2x2  4       164.4                             246.8 (1x2)
out_port 2x2  4       154.5                             228.3 (1x2)
ratio    2x2  4       166.2                             241.3 (1x2)
coef     3x1  3       176.6                             239.4 (2x1)
seq      3x1  3       178.1                             231.7 (2x1)
======== ==== ======= ================================= ====================

A lane needs eight islands: with six its corner registers by the macros'
pin edges are 252.6 um from the nearest centre, over the bound before any
spread. The gap-column regions and the channels would fit the bound at
their centres with two islands each, but with less than the spread to
spare, so they get four and three. The 34 islands hold 12,153 um2, which is
1.81% of release 1.2's 670,562 um2 of standard cells and inside the 1% to
2% that we allow for spares. The distance bound binds the lanes and the
area bound binds the mix, so neither gives.

The ECO places each island's cells, widest first, in the free sites
nearest the island's centre inside its region, after the fill cells have
been taken out. A site is refused where a signal via lands on Metal1, since
a spare's Metal1 pins would short to it. The island's inputs are then
tied, eight at most to a tie cell (the Liberty fanout limit), each tie cell
at the middle of its pins. A spare register's reset is tied high (inactive),
and its clock, scan enable, scan input and data low, so it is on no clock
tree and in no scan chain. Outputs are left open. Only the tie nets are
new, and the router also routes the clock nets again whole, because its
incremental mode leaves pieces of the rule-carrying clock nets open.

Every spare cell, tie cell and tie net carries the prefix ``spare_``. An
island is named ``spare_<region>_<column><row>``, counted from the west and
from the south (``spare_lane0_00`` is the south-west island of lane 0). Its
cells are ``<island>_<kind>_<n>``, its tie cells ``<island>_tielo_<n>`` and
``<island>_tiehi_0``, and its tie nets ``<island>_lo<n>`` and
``<island>_hi0``.

A spare register is clocked by joining its clock pin to the nearest leaf
net of the tree that drives fewer than eight loads and has no clock gate
above it. It then sits at the depth of its neighbours and shares their
skew. Of release 1.2's 871 leaf nets, 724 drive fewer than eight loads, and
the spare check names the nearest one for each island, with the nearest
net above a leaf buffer for the second way below. Where no such net is
near enough, or more spare registers need a clock than one net can take,
the island's ``sg13g2_buf_16`` is joined to the net above a leaf buffer, if
that net has a free load, and drives up to eight spare registers. A new
path that misses hold is repaired with the island's delay cells in front of
its capture pin.

The ECO's size follows from the island count: 34 islands of 17 spares and
6 tie cells add 782 cells, and no cell is moved, resized or removed. The
204 tie nets are new, at most 207 clock nets are routed again, and we allow
one rerouted neighbour for each tie net, so at most 615 nets are rerouted.
These are the goals of the ECO's sign-off configuration.
