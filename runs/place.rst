Placement runs
==============

These runs took the block through global placement, scan stitching and
legalization, with the floorplan and flow of commit 14092dd.

Long wire from the lane accumulator
-----------------------------------

The first complete run met the placed target by a small margin (worst slack
-0.054 ns at the slow corner), and the next one, on changed RTL, missed it by
1.7 ns. Its worst paths all started at ``u_lane1.acc_q[27]`` and ended at
``u_lane1.result_sample[*]``, which the placer had pulled 1.1 mm west towards
the output port, so the rounding logic drove a long wire (0.95 ns of slew on
one NAND3). We added a setup repair after the placement's electrical repair.

The same run showed every scan enable pin failing setup in the flow SDC,
since scan_en had only 2.9 ns at the functional period to reach 4,303 flops.
We gave scan_en and test_mode the whole cycle in the flow. The last run needed
no setup repair at all, so the long wire did not recur there rather than
being mended.

======================= ============== ============= ==============
figure (func, slow)     first run      second run    last run
======================= ============== ============= ==============
worst setup slack       -0.054 ns      -1.715 ns     +0.124 ns
total negative slack    -0.283 ns      -22.0 ns      0
upper channel density   47.8%          34.8%         36.8%
lower channel density   37.2%          37.9%         44.7%
======================= ============== ============= ==============

Lines from the last run's reports::

    mode func corner slow
    worst setup slack 0.124 ns
    mode func corner fast
    worst setup slack 2.477 ns
    mode shift corner slow
    worst setup slack 4.903 ns
    ok: 4303 flops on 8 chains of 537 to 538

Hold is not repaired before the clock tree, and the placed databases show
-0.607 ns (slow) and -0.252 ns (fast) in functional mode, mostly at the SRAM
byte-mask inputs, whose Liberty hold time is 0.83 ns at the slow corner.

Lanes outside their columns
---------------------------

The picture of the placement shows that the plan's columns are not yet held.
The input port sits in the west column beside the lane 0 SRAMs, and most of
both lanes' logic is in the east half. Synthesis has merged equal control
registers of the two lanes (``u_lane0.decim_first_line`` drives
``u_lane1.acc_q``), which ties the lanes together. Flat synthesis also drops
the unit names of the combinational cells, so a region can only hold the
flops. Nothing checks that the lanes stay in their columns yet.

.. image:: place_layout.png
