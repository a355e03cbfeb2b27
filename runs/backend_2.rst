Second pass to sign-off, on the post-freeze RTL
===============================================

This run continued the second freeze run (RTL of commit bb348e1, one row
between the middle SRAMs) from its global route through detailed routing,
the timing ECO, finishing and the full sign-off. The ECO stage and the views
are those of commit 6c22d24. Every stage ran with eight threads.

Detailed route
--------------

Detailed routing took 24 minutes and seven passes (9,275 markers after the
first, then 2,969, 2,377, 61, 1, 1 and none). The antenna check after it
sent one round of diodes and rerouting (150, 16, 7, then no markers), and
no antenna violation was left.

============================= =============================
figure                        value
============================= =============================
wire length                   2,006,900 um
on Metal2, 3, 4, 5            549,943, 803,251, 316,122 and 337,582 um
vias                          269,307
router markers                0
antenna violations            0
============================= =============================

Extracted timing and the ECO
----------------------------

Global route had met setup at the slow corner by 2 ps. With extracted
parasitics (the kit's rules scaled by 1.12 at slow and 0.88 at fast, as
sign-off takes them) the routed layout missed by 0.778 ns. The worst path
runs from the synchronized reset through two small gates that each drive a
long wire, and the estimate at global route left out most of those wires'
coupling::

    _38887_/Y (sg13g2_nor2_1)     0.179 pF  slew 2.276 ns  delay 1.861 ns
    _55352_/Y (sg13g2_a22oi_1)    0.171 pF  slew 2.192 ns  delay 1.918 ns
    u_coef.decim_address_q[2]$_SDFF_PP0_/D
       -0.778   slack (VIOLATED)

The ``_55352_`` output runs 400 um from y = 540 to a buffer at y = 144 next
to the coefficient SRAM. The check also found 12 slew and 10 capacitance
misses, all on SRAM pins but one register input (``A_DIN`` of the coefficient SRAMs, whose
write data is shared by two macros 177 um apart, and ``A_DOUT`` of
``u_hist.u_ram`` and ``u_coef.u_ram_dec``), and hold down to -0.064 ns at
the SRAM byte masks of ``u_lane1.u_dh_odd``.

The ECO stage now checks the extracted layout and repairs it in rounds until
the check is clean. The first version of the rounds repaired with the
extracted parasitics alone. Every net that the repair made then had no
parasitics at all (EST-0027), so the resizer put an ``sg13g2_buf_1`` on the
shared coefficient write data, and the next check read 1.15 ns of slew at
``A_DIN[8]`` and setup at -0.415 ns. We stopped that run at its second check.
The repair now buffers each SRAM pin that is over its limit with an
``sg13g2_buf_4`` beside the pin, and estimates every net that it changes from
placement while the other nets keep their extracted parasitics. One round
was enough::

    [INFO FLW-0972] 20 SRAM pins buffered.
    [INFO RSZ-0038] Inserted 9 buffers in 30 nets.
    [INFO RSZ-0032] Inserted 98 hold buffers.
    [INFO FLW-0971] 44499 unchanged cells locked for legalization.
    [INFO FLW-0970] 389 nets to route again.

================================ ============== ==============
figure (flow SDC, both corners)  before ECO     after one round
================================ ============== ==============
worst setup slack                -0.778 ns      +0.119 ns
worst hold slack                 -0.064 ns      +0.060 ns
slew misses                      12             0
capacitance misses               10             0
fanout misses (diodes aside)     0              0
================================ ============== ==============

The round took 15 minutes, of which the reroute of 389 nets and its antenna
check took three. The flow's final reports, one session per mode and corner
on the views' SPEF, agree:

============ ============ ============ ============ ============
mode         setup, slow  hold, slow   setup, fast  hold, fast
============ ============ ============ ============ ============
func         +0.119 ns    +0.255 ns    +2.518 ns    +0.074 ns
shift        +4.214 ns    +0.255 ns    +5.984 ns    +0.078 ns
============ ============ ============ ============ ============

Sign-off
--------

The first sign-off run on this layout (with ``--record``, 43 minutes with
eight jobs) met every limit. It failed only on the pending rows of the first
layout, which sign-off rejects once nothing fails under them, and on the
record, which it wrote then::

    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row asrc:slack:setup/func/slow_1p08V_125C: remove the row
    fail pending/slew/*: nothing fails under the pending row asrc:electrical:slew/*: remove the row
    note: 17 figures were written to runs/signoff.csv, not compared

With the rows removed (commit 22d46c4), ``make signoff`` ran on a clean
checkout of that commit with eight threads. It rebuilt the block from
synthesis to GDS in 77 minutes, and every stage gave the figures of the
first build (placement +0.025 ns, global route +0.002 ns, the same ECO
round, then +0.119 ns and +0.060 ns). The sign-off run and the own checks
took another 45 minutes, DRC 41 of them, and ended in::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS asrc: 31 passed; not applicable: frozen, rebuilt, levels
    ok: 8 macros at least 1.8 um apart
    own checks: all 5 passed

The figures below come from that run.

=================== ==================================================
check               figure
=================== ==================================================
setup, slow         +0.124 ns, reset to ``u_lane0.decim_partial_q[0][25]``
hold, fast          +0.074 ns, ``u_coef.interp_wmask_q[47]`` to the SRAM
                    byte mask ``u_coef.u_ram_odd`` ``A_BM[32]``
hold, shift, fast   +0.075 ns on a scan path of the output port
slew, slow          worst 0.548 ns at ``u_hist.u_ram`` ``A_BM[15]``
                    (at most 0.595 ns)
capacitance, slow   worst 61.2 fF at ``u_hist.u_ram`` ``A_DOUT[43]``
                    (at most 64 fF)
clock slew, typical 77 ps (at most 150 ps)
port skew, slow     0.156 ns (at most 0.5 ns)
power               57.2 mW on the workload (typical corner)
ir                  0.084% on VDD, 0.051% on VSS
routing             0 violations, 2,009,700 um
drc, lvs, antenna   clean (the SRAMs as black boxes), DRC 41 minutes
cells               32,997 after synthesis, buffers and ties aside
=================== ==================================================

The project's own checks passed in the same run, as did the macro-gap check
(eight macros at least 1.8 um apart, so the middle SRAMs' seam of the first
layout is gone)::

    scan         PASS: 8 chains of 537 to 538 flops shift with exactly their length, and no SRAM was enabled in test mode or at its exit
    reset_x      PASS: in_ready and out_valid known for 600 cycles after a 4-cycle reset, on both netlists
    loop_slack   PASS: corner slow, worst setup 0.240 ns, worst hold 0.731 ns over 2 accumulate loops and 8 SRAM reads / corner fast, worst setup 4.560 ns, worst hold 0.267 ns over 2 accumulate loops and 8 SRAM reads
    tree         PASS: corner slow, utilization 56.6%, insertion delay 2.095 to 2.574 ns, skew 0.479 ns / corner fast, utilization 56.6%, insertion delay 0.945 to 1.136 ns, skew 0.191 ns
    topmetal2    PASS: no shape on TopMetal2 in the top cell or below it

Not checked: sign-off's DRC does not check metal density, and it reads the
SRAMs as black boxes in DRC and LVS.
