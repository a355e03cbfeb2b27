Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it (rows S and M). A second set of cases came
from a later reading of the plan (rows C), and row F from the first routed
layout. Rows L come from a review of the signed-off layout of commit
22d46c4 and its records, and rows P from a review of the plan changes that
followed (unit regions, die, clock trunk and reset structure), made with
only the requirements, the plan and the interface specification. Rows Q come
from the sign-off run of closure 1, and rows R from a review of the changes
that followed (the decimation table's region and the fill designed for
timing), made with the plan, the interface specification and the changed
scripts, and worked on the closure 1 layout and the new placement. Rows T1
and T2 are faults of the input port and of the tracker found after these
reviews. Each row gives the
failing case, its severity, the fix and the bench run or flow result that
covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20

   * - finding
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - A registered ``out_ready`` presents a word again after the sink took it, and drops one when ``out_ready`` falls.
     - ``out_ready`` and ``in_valid`` drive the handshake registers' load enables directly.
     - ``backpressure`` (random ``out_ready``, every word checked once)
   * - S2
     - serious
     - A short reset while ``fs_in`` is quiet leaves gated frame count and period registers at their old values.
     - Every clock-gate enable is ORed with the reset pipeline.
     - ``reset_sync``; gate-level runs from random and all-ones starts
   * - S3
     - serious
     - From an all-ones start ``run`` stays set and the first frame uses random tables.
     - Every control register is reset, and datapath registers without a reset are written before they are read; only the SRAM tables survive.
     - four-state reset simulation; ``reset_traffic``
   * - S4
     - serious
     - ``run`` is cleared at cycle 200 of a frame and a table write lands at 204, while rounds 1 to 3 still read the table.
     - Table packets are accepted only while ``stopped`` is set (frame drained); otherwise error 0x05.
     - ``packets``
   * - S5
     - serious
     - A step of ``fs_in`` from 48 to 96 kHz, or a stopped ``fs_in``, walks the tap window out of the 64-sample ring.
     - Lag D from 8 to 24; lock detect mutes (eight zero samples a frame), re-centres and restarts the filters.
     - ``track_events``
   * - S6
     - serious
     - The centre channels could not hold the output FIFO, capture registers, sequencer and configuration (81%).
     - The middle macros abut, the input port and tracker go to the north half of the west gap column and the output FIFO and ``cfg_regs`` to its south half.
     - placement run record (channel density)
   * - M1
     - minor
     - Phase 63 taps 4j+1 to 4j+4 straddle two even-table words.
     - The even table is read one word ahead and the previous word is kept.
     - ``phase63``
   * - M2
     - minor
     - At 192 kHz in and 32 kHz out the ratio is 6.0.
     - Three integer bits beside the 32 fraction bits.
     - ``rates_192k_32k``, ``rates_32k_192k``
   * - M3
     - minor
     - A word accepted just before an ``fs_in`` edge but written after it lands in the wrong ring place.
     - The ring index is fixed when the word is accepted, and the model takes accept cycles.
     - ``edge_words``
   * - M4
     - minor
     - Leaving scan mode can write a table.
     - SRAMs are held off in test mode and during reset; test mode is left with ``rst_n`` low for four cycles.
     - scan shift simulation (not yet run)
   * - M5
     - minor
     - A reset shorter than the pipeline reopened ``in_ready`` early.
     - Minimum reset length of four cycles; ``in_ready`` stays low until the history clear has finished.
     - ``reset_traffic``
   * - M6
     - minor
     - ``fs_out`` edges can come 712 cycles apart.
     - Frames are designed for 700 cycles, and one pending start is held.
     - ``workload`` (``frame_cycles``), ``edge_words``
   * - M7
     - minor
     - The decimator history macros are read every second cycle, not every cycle.
     - The schedule says so, and writes use the free cycles.
     - power figure of the sign-off run (not yet run)
   * - M8
     - minor
     - The SRAM read is as tight as the accumulate loop.
     - Capture registers beside each macro, SRAM clock pins on the register tree.
     - per-macro read slack (not yet run)
   * - M9
     - minor
     - IR drop fed over every TopMetal1 strap reads under 1%.
     - Power sources at the chip's TopMetal2 crossings.
     - sign-off ``ir`` check (not yet run)
   * - C1
     - serious
     - The detected ``fs_in`` edge moves by a cycle against the words, so two samples of one channel get the same frame stamp and one ring place keeps a sample 64 frames old.
     - Each channel keeps a write index that advances by one per sample, and realigns to the frame count only when it is more than one place off.
     - ``edge_words``
   * - C2
     - serious
     - Averaging the period ratio biases it, and integrating the position drifts the lag out of its window after about 85 s, so a steady converter mutes periodically.
     - The tracker compares the measured position with the predicted one each frame and corrects by a sixteenth of the error.
     - model test over 10 s at rates near 192 kHz (100 s as a long test)
   * - C3
     - serious
     - ``out_ready`` low for 2,200 cycles fills the output FIFO, and part of a frame is lost, which misaligns the channels.
     - Eight places are reserved at frame start. Otherwise the frame runs and updates the histories, and its eight results are discarded together with a sticky status bit.
     - ``overflow``
   * - C4
     - serious
     - ``out_valid`` on a gated clock misses the direct reset and stays high for two edges, so a word can move after the port should have closed.
     - ``in_ready`` and ``out_valid`` are not clock-gated and sample ``rst_n`` directly.
     - ``reset_traffic`` (reset with the output stalled)
   * - F1
     - serious
     - The first routed layout abuts the two middle SRAMs as planned, and the kit's DRC deck marks 1,288 M2.b and 258 NW.b1 spots along the seam, because each macro's own Metal2 and NWell reach its edge. Sign-off's DRC treats the kit's SRAMs as black boxes and does not count them.
     - The middle macros stand one row (3.78 um) apart; the channels lose 1.9 um each.
     - floorplan check (middle gap); macro-gap check in ``make signoff``
   * - L1
     - serious
     - No bench run drives the 60-bit decimator accumulator near its top, so a mutant at bit 57 of lane 0's partial-product merge survives, and so did bits 51 and 52.
     - ``packets`` gains two full-scale segments (constant tables of full magnitude, full-scale samples, both polarities) that take the accumulator to 2^58 with saturated outputs. Bits 53 to 59 of the first two merged vectors are constant for every operand pair, so bit 57 cannot show, and a proof says so.
     - ``packets`` (bits 51 and 52 stuck at 1 now fail it); ``make proofs`` (partial_merge)
   * - L2
     - minor
     - ``rates_32k_192k``, ``backpressure`` and ``reset_sync`` end before any converted sample other than zero, so they check framing only.
     - The runs are longer, and the case generator fails a run with too few frames of converted data.
     - ``rates_32k_192k`` (101 non-zero samples), ``backpressure`` (90), ``reset_sync`` (276)
   * - L3
     - minor
     - The 48 to 96 kHz step stays locked, so unlock, re-centring and relock are never compared with data.
     - ``track_events`` steps ``fs_in`` from 48 to 192 kHz (unlock on the error) and from 192 to 32 kHz (unlock on the missing sync), with data before and after, and the generator fails unless each step unlocks, mutes eight frames and relocks.
     - ``track_events``
   * - L4
     - minor
     - Three mutants survive (divider enable, frame-tail timing, the reset term of ``in_ready``), and later draws add the frame count's reset value and the pair-sum mux's idle value.
     - The specification fixes the edge at which each sample of a frame leaves, and ``tb/frame_timing.sv`` checks it. The others are equivalent under every legal input, which SBY proofs show.
     - ``edge_words`` with the frame timing check; ``make proofs``
   * - L5
     - serious
     - Flat synthesis merges the two lanes' equal control registers, so one restart select drives both accumulators across the die, and the placed units leave their columns (lane 0's history read data crosses about 2 mm).
     - Synthesis keeps the unit boundaries, and each unit is fenced in its region. The ratio tracker moves to the east gap column, because the west gap's north half cannot hold it beside the input port.
     - floorplan check (99% of each unit's area inside its region; the ``lanes_swapped`` fault fails it); run closure 1
   * - L6
     - minor
     - The die is 3134.88 x 801.36 um (3.91:1), and only the core is 4:1.
     - The die is 3141.60 x 785.40 um around the frozen core, exactly 4:1, and its area is a locked goal.
     - floorplan check (die ratio and frozen core); sign-off goal ``die_area_um2``
   * - L7
     - minor
     - The stock tree gives 0.479 ns of skew and 2.10 to 2.57 ns of insertion delay over the block.
     - A trunk from the clock pin to one tap per column region, the stock builder below the taps, and delay in front of the early taps and gated trees.
     - ``scripts/clock_columns.tcl`` in the own checks; run closure 1
   * - L8
     - serious
     - The worst sign-off setup path runs from the reset pipeline across the die to ``u_lane0.decim_partial_q``, and the SRAM capture registers have a reset gate in front of them.
     - A local reset register in each unit, and no reset on datapath registers that are always written before they are read.
     - four-state reset check; gate-level runs from random and all-ones starts; sign-off timing of run closure 1
   * - L9
     - minor
     - The SRAM input slew (0.548 ns at ``u_hist/u_ram`` ``A_BM[15]`` against 0.595 ns) and the hold at the byte masks are met only by the ECO on the routed database.
     - A buffer beside each switching SRAM input after detailed placement, sized for 0.15 ns at the pins, and 0.20 ns of hold uncertainty at the SRAM clock pins in the flow's constraints.
     - run record of the SRAM inputs; run closure 1
   * - L10
     - minor
     - TopMetal1 covers about 16% of the block against the kit's 25% minimum, Metal2 to Metal5 carry routing only, and sign-off does not check density.
     - Fill in tiles on Activ, Metal1 to Metal5 and TopMetal1 in the GDS's top cell, and the kit's density rules on in sign-off. TopMetal2 stays empty, so the chip-level rule TM2.c cannot pass on the block and stands in the pending list.
     - sign-off drc with density; own TopMetal2 check
   * - P1
     - serious
     - The units see the reset three edges after the pin, so a table write accepted one or two edges before the reset could still be written, while the specification says a reset discards every word in flight.
     - The specification states that a packet accepted at the first low edge or the edge before is discarded, and that one accepted 2 to 24 edges before may or may not take effect.
     - ``reset_traffic`` (table write at both edges)
   * - P2
     - minor
     - The reset pipeline's second stage drives nine local reset registers and its scan successor, over the fanout limit of 8.
     - None in the plan. The flow's repair buffers the net to the Liberty limit like any other.
     - sign-off fanout check
   * - P3
     - minor
     - ``u_coef`` sits in both centre channels, so its one local reset register and its clock gates drive nets across the two middle macros.
     - Accepted. These are flop-to-flop nets of under 1 mm with a whole cycle, and the trunk gives the lower channel its own tap. ``u_hist`` sits wholly in the lower channel.
     - sign-off timing of run closure 1
   * - P4
     - serious
     - The trunk gives the port registers the balanced insertion delay of the whole block, which comes out of the 3.78 and 4.18 ns port budgets.
     - None in the plan. Sign-off times the port budgets with the propagated tree, and the integration notes give the insertion delay per column.
     - sign-off port budgets of run closure 1
   * - P5
     - minor
     - If an SRAM clock pin hung on a gated leaf, the macro would miss its write cycles.
     - None needed. Each SRAM clock pin is joined to a leaf of the ungated clock net nearest its capture registers.
     - gate-level runs of the final netlist
   * - P6
     - minor
     - One centre tap cannot serve both channels, and the trunk cannot cross the middle macros without a buffer.
     - Each channel has its own tap, and the chain to the lower channel runs through the east gap column.
     - run closure 1 (clock report)
   * - P7
     - minor
     - Taps balanced at the slow corner can be skewed at the fast corner.
     - The balance is measured at the slow corner, and the skew is reported at both.
     - ``scripts/clock_columns.tcl`` at both corners
   * - P8
     - minor
     - The plan gave 52.2% for (555,568 + 702,757) / 2,425,370 um2, which is 51.9%.
     - The plan gives both figures and why they differ.
     - floorplan check (utilization)
   * - P9
     - minor
     - The plan gave no area per unit, so the regions' densities could not be checked.
     - The plan's region table gives each region's size and fill from the synthesized area.
     - floorplan check (region density at most 65%)
   * - Q1
     - serious
     - ``u_coef`` was split between the centre channels by instance name. The decimation registers sat in the lower channel, their unnamed gates and the clock gate ``u_cg_decim`` in the upper one, so ten nets over the middle macros reached 0.30 to 0.34 pF against 0.30 pF, and 48 capture registers got their clock 0.86 ns late (port-register skew 0.855 ns against 0.6 ns in shift mode).
     - The decimation table's registers, its clock gate and every gate of ``u_coef`` whose loads all lie in it go to the lower channel, found by connectivity. The floorplan check counts the table as a group of its own.
     - floorplan check and its fault ``decimation_gate_upper``, sign-off of run closure 2
   * - Q2
     - minor
     - With its density option on, sign-off applies the kit's chip-level rule TM2.c (25% TopMetal2) to a block that must leave TopMetal2 empty.
     - Sign-off runs without the density option, as for a block. ``scripts/check_density.py`` measures the owned layers over the die and in 800 um windows and finds TopMetal2 empty.
     - own check ``density`` and its fault ``fill_stripped``
   * - Q3
     - serious
     - The fill is in the GDS only, so every timing figure left it out. Counted as ground it took setup at slow from +0.057 to -0.174 ns on closure 1 (8.2% more net capacitance).
     - The fill keeps clear of clock nets and of nets under 0.6 ns of setup slack, and the ECO keeps a setup margin. An own check times the layout with the fill counted as ground.
     - own check ``fill_timing``, run closure 2
   * - Q4
     - serious
     - A buffer of the ratio tracker that sat in its own region joined lane 1's region, 60 um away, and the legalizer, unable to place it in one pass, placed the whole ratio region again from scratch: 44 um of mean displacement there, a hole in the middle of the region, 18% more wire and -2.8 ns at placement.
     - A cell joins the region that it sits in first, else the nearest one within 60 um, and is moved inside it before legalization.
     - run closure 2 (placement 2.7 um mean displacement, 5% wire)
   * - R1
     - minor
     - The ECO's setup margin was set from the worst path's loss to the fill (0.09 ns). Paths of kept wires lost up to 0.12 ns on closure 1, so 0.15 ns left 0.03 ns.
     - The margin is 0.20 ns.
     - own check ``fill_timing`` of run closure 2
   * - R2
     - minor
     - Growing TopMetal1's free area by half its 6 um spacing closed the 1.4 um keep-out gaps over kept Metal5 wires, and 636 TopMetal1 fill boxes lay over them on closure 1.
     - Boxes that reach into the kept room are dropped after each fill pass.
     - fill of run closure 2
   * - R3
     - minor
     - Fill two layers away still added 4% to the clock nets of closure 1 (11,719 Metal5 boxes over kept Metal3 wires).
     - Clock wires also keep the fill off the layers two above and two below. Signal wires do not, since Metal2 and Metal4 would fall under 35%.
     - own check ``fill_timing`` of run closure 2
   * - R4
     - minor
     - Counting every fill box as ground slows launch, data and capture together, so the hold figure with the fill is no bound. The worst case for hold is fill on the capture clock only.
     - None in the flow. On closure 1 that case cost at most 22 ps and left hold at +0.086 ns. The hold figure with the fill is reported as an estimate.
     - review measurement on closure 1
   * - R5
     - minor
     - The input buffer of ``u_ram_dec`` pin A_DIN[0] lies in the output port's region, 61 um from the lower channel and beyond the 60 um reach.
     - Accepted. The buffer sits beside its pin in the channel's mouth, and the table keeps 99.9% of its area in the lower channel.
     - floorplan check
   * - R6
     - minor
     - The plan counted 408 table cells "at synthesis", but 266 of them are tie cells made in the floorplan, and the table adds about 2 points to the lower channel.
     - The plan gives both figures.
     - plan
   * - R7
     - minor
     - The lower channel is 59.7% full after placement and 69.7% after the clock tree, over the 65% that the floorplan check holds at placement.
     - Accepted. The clock buffers and ties come after the check, and routing of closure 2 ended with no marker.
     - run closure 2 (detailed routing)
   * - R8
     - minor
     - The message FLW 1017 is used twice, and ``adopt_region_cells`` would move a locked cell if the regions outlived global routing.
     - Left for the next change of the region script, since any change to it rebuilds the layout. The regions are lifted for good after global routing, so neither can act today.
     - none
   * - T1
     - serious
     - Five REG_READs during a 13,000-edge sink stall at LAG 8 fill the reply places, and the fifth waits at the head of the input FIFO that samples and packets share. The samples behind it reach the ring only after the stall, and the next frames use old ring contents.
     - Separate sample and packet FIFOs in the input port. The specification states that a frame uses every sample accepted 256 edges before its output event.
     - ``overflow``, its second segment
   * - T2
     - serious
     - At LAG 8 and 192 kHz in, ``fs_out`` steps from 32 to 42 kHz and the tracker stays locked with errors down to -3.52 input periods. The position then leads the measurement by up to 3.3 periods, the newest tap reaches index N - 1, and a channel that writes one place below the frame count has the input frame that is still arriving there (accepted 178 edges after the output event).
     - An update is locked only for errors between -2 and +4 input periods, so the position leads by less than 1.875 periods. The specification states the exact condition of the 256-edge rule, with LAG 11 or more above 192 kHz at the input.
     - ``track_events``, its second segment; model tests of rate steps between the standard rates
