First run at RTL freeze
=======================

This run took the frozen RTL (commit d7e74f3) and the floorplan with one row
between the two middle SRAMs through placement, clock tree and global route.
The outline came out as frozen (core 3114.72 x 778.68 um, 52.2%), and the
floorplan check passed with the middle gap, channels at 46.3% and 36.4% and
eight chains of 537 to 538 flops.

The input FIFO's row clock gates were the setup miss of the first sign-off
run (-0.071 ns). With every captured word now going through a row, they no
longer appear among the worst paths.

Global route then showed a new worst path in the input port, from the
captured channel number through the write-index select, the slip compare and
the increment back into the write index::

    Startpoint: u_in_port.capture_word_q[26]$_SDFF_PP0_
    Endpoint: u_in_port.write_index_q[7][5]$_SDFFCE_PN0P_
         9.635   data arrival time
         9.276   data required time
        -0.359   slack (VIOLATED)

The path has 28 cells between the two registers, most of them the 8:1
select in front of the arithmetic. Each channel now computes its own next
index in parallel and the select follows (commit bb348e1). The input port
alone, synthesized and placed at the slow corner with the block's
constraints, went from 1.65 to 2.17 ns of slack.

================ ============ ============ ============
figure           place        cts          grt
================ ============ ============ ============
setup WNS (slow) +0.062 ns    +0.088 ns    -0.359 ns
setup TNS (slow) 0            0            -3.188 ns
hold (fast)      -0.198 ns    +0.045 ns    +0.046 ns
overflow         --           --           0
================ ============ ============ ============

Detailed routing of this run was stopped, and the layout was not finished
or signed off.

After the change
----------------

The second run, on commit bb348e1, went through the same stages with the
same settings and eight threads. The stamping path is gone from the worst
paths, and global route meets setup at the slow corner with no overflow::

    mode func corner slow
    worst setup slack 0.002 ns
    total negative setup slack 0.000 ns
    worst hold slack 0.010 ns

The worst paths left are an SRAM read into its capture register (0.00 ns)
and the lanes' merged restart selects driving the far lane's accumulators
(0.01 to 0.02 ns). Hold at the fast corner is -0.017 ns at global route,
before the detailed route and extraction.

================ ============ ============ ============
figure           place        cts          grt
================ ============ ============ ============
setup WNS (slow) +0.025 ns    +0.031 ns    +0.002 ns
setup TNS (slow) 0            0            0
hold (fast)      -0.235 ns    +0.050 ns    -0.017 ns
overflow         --           --           0
================ ============ ============ ============

This run has not been routed in detail or signed off yet.
