Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it (rows S and M). A second set of cases came
from a later reading of the plan (rows C), and row F from the first routed
layout. Each row gives the failing case,
its severity, the fix and the bench run or flow result that covers it. Bench
runs are named by their ``+test`` argument.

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
     - Every register is reset; only the SRAM tables survive.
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
