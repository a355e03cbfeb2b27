Runs of the asrc flow
=====================

Each row is one stage of a run. Slack is in functional mode with the flow's
reports (sign-off's own figures where the stage says so): setup at the slow
corner, hold the worst of both corners. Area is the standard-cell area
without fill, with the utilization of the core (macros included).

=============== ===================== ========== ========= ========= ========= ======== ========== ==================== ==========
run             state                 stage      WNS (ns)  TNS (ns)  hold (ns) overflow DRC        area (um2)           run time
=============== ===================== ========== ========= ========= ========= ======== ========== ==================== ==========
place 1         before 14092dd        place      -0.054    -0.283    --        --       --         --                   --
place 2         before 14092dd, new   place      -1.715    -22.0     --        --       --         --                   --
                RTL
place 3         14092dd               place      +0.124    0         -0.607    --       --         --                   --
backend 1       14092dd with Metal5   place      +0.012    0         -0.563    --       --         590,937 (53.3%)      11 min
                grid and back-end
                flow
backend 1       same                  cts        +0.024    0         +0.050    --       --         659,950 (56.2%)      2 min
backend 1       same                  grt        -0.005    -0.005    +0.042    0        --         662,615 (56.3%)      6 min
backend 1       same                  route      --        --        --        --       0 router   662,713 (56.3%)      34 min
backend 1       same                  final      -0.077    -0.077    -0.061    --       --         662,713 (56.3%)      5 min
backend 1       same                  sign-off   -0.071    -0.071    -0.063    --       0 (1,546)  662,713 (56.3%)      60 min
backend 1       same, ECO on the      eco        +0.041    0         +0.071    --       0 router   666,210 (56.4%)      26 min
                routed database
freeze 1        d7e74f3, one row      place      +0.062    0         -0.477    --       --         --                   --
                between the middle
                SRAMs
freeze 1        same                  cts        +0.088    0         +0.045    --       --         --                   3 min
freeze 1        same                  grt        -0.359    -3.188    +0.046    0        --         --                   6 min
freeze 2        bb348e1, stamping     place      +0.025    0         -0.567    --       --         --                   --
                in parallel
freeze 2        same                  cts        +0.031    0         +0.050    --       --         --                   --
freeze 2        same                  grt        +0.002    0         -0.017    0        --         --                   --
freeze 2        same                  route      --        --        --        --       0 router   --                   24 min
freeze 2        6c22d24, ECO in       eco        +0.119    0         +0.060    --       0 router   --                   15 min
                rounds
freeze 2        same                  final      +0.119    0         +0.074    --       --         670,900 (56.6%)      5 min
freeze 2        same                  sign-off   +0.124    0         +0.074    --       0          670,900 (56.6%)      43 min
clean           22d46c4, clean        signoff    +0.124    0         +0.074    0        0          670,900 (56.6%)      122 min
                checkout, one run
sram inputs     freeze 2 placement,   place      -0.014    -0.014    -0.550    --       --         600,683 (53.7%)      3 min
                buffers at SRAM
                inputs
sram inputs     same                  cts        +0.109    0         +0.048    --       --         669,477 (56.6%)      2 min
sram inputs     same                  grt        -0.062    -0.091    +0.050    0        --         671,054 (56.6%)      10 min
sram inputs     same                  route      --        --        --        --       0 router   --                   67 min
sram inputs     same, first ECO check eco check  -0.676    --        -0.051    --       --         --                   --
sram inputs     same with 0.20 ns     grt        +0.004    0         +0.041    0        --         672,743 (56.7%)      6 min
                hold uncertainty at
                the SRAM clocks
closure 1       b06b00c RTL, 8d1ec54  place      -0.054    -0.130    -0.558    --       --         --                   5 min
                flow: unit regions,
                4:1 die, trunk, SRAM
                input buffers
closure 1       same                  cts        +0.003    0         +0.054    --       --         --                   4 min
closure 1       same                  grt        -0.004    -0.004    +0.059    0        --         --                   7 min
closure 1       same                  route      --        --        --        --       0 router   --                   38 min
closure 1       same, ECO in three    eco        +0.057    0         +0.086    --       0 router   --                   56 min
                rounds
closure 1       same                  sign-off   +0.060    0         +0.085    0        1 (TM2.c)  671,783 (56.7%)      54 min
closure 2       b06b00c RTL, 6b32eb3  place      +0.020    0         -0.516    --       --         --                   5 min
                flow: decimation
                table in the lower
                channel, region
                adoption, fill for
                timing
closure 2       same                  cts        +0.021    0         +0.050    --       --         --                   3 min
closure 2       same                  grt        -0.068    -0.318    +0.078    0        --         --                   6 min
closure 2       same                  route      --        --        --        --       0 router   --                   30 min
closure 2       same, ECO in three    eco        +0.260    0         +0.091    --       0 router   --                   72 min
                rounds
closure 2       same, density deck    sign-off   +0.265    0         +0.093    0        0          670,493 (56.6%)      48 min
                off
release 1.0     71bf3ca, clean        place      +0.020    0         -0.516    --       --         --                   5 min
                checkout, make
                release
release 1.0     same                  cts        +0.021    0         +0.050    --       --         --                   4 min
release 1.0     same                  grt        -0.068    -0.318    +0.078    0        --         --                   7 min
release 1.0     same                  route      --        --        --        --       0 router   --                   27 min
release 1.0     same, ECO in three    eco        +0.260    0         +0.091    --       0 router   --                   69 min
                rounds
release 1.0     same, --release       sign-off   +0.265    0         +0.093    0        0          670,493 (56.6%)      26 min
library eco     release 1.0 layout,   sign-off   -0.025    -0.046    +0.068    0        0          670,493 (56.6%)      --
                kit Liberty 0.1.4
library eco     first ECO, touched    eco        +0.112    0         +0.065    --       0 router   --                   50 min
                nets only routed
library eco     same                  sign-off   --        --        --        --       --         --                   --
                                      (stopped)
library eco     clock nets routed     eco        +0.112    0         +0.068    --       0 router   670,562 (56.6%)      23 min
                again whole
library eco     same                  final      --        --        --        --       --         670,562 (56.6%)      8 min
library eco     same                  sign-off   +0.113    0         +0.068    0        0          670,562 (56.6%)      50 min
library eco     same, --record        sign-off   +0.113    0         +0.068    0        0          670,562 (56.6%)      62 min
release 1.1     af72a89, clean        place      +0.020    0         -0.516    --       --         --                   4 min
                checkout, make
                release-1.1
release 1.1     same                  cts        +0.021    0         +0.050    --       --         --                   3 min
release 1.1     same                  grt        -0.068    -0.318    +0.078    0        --         --                   6 min
release 1.1     same                  route      --        --        --        --       0 router   --                   32 min
release 1.1     same, release 1.0's   eco        +0.260    0         +0.091    --       0 router   --                   83 min
                ECO in three rounds
release 1.1     same, library ECO     eco        +0.112    0         +0.068    --       0 router   670,562 (56.6%)      18 min
release 1.1     same                  final      --        --        --        --       --         670,562 (56.6%)      7 min
release 1.1     same, --release       sign-off   +0.113    0         +0.068    0        0          670,562 (56.6%)      31 min
port models     a7b11a5 views on      views      +0.112    0         +0.068    --       --         670,562 (56.6%)      7 min
                release 1.1's layout
port models     a7b11a5 views on      views      +0.260    0         +0.094    --       --         670,493 (56.6%)      7 min
                release 1.0's layout
release 1.2     4a4c475, clean        place      +0.020    0         -0.516    --       --         --                   4 min
                checkout, make
                release-1.2
release 1.2     same                  cts        +0.021    0         +0.050    --       --         --                   3 min
release 1.2     same                  grt        -0.068    -0.318    +0.078    0        --         --                   6 min
release 1.2     same                  route      --        --        --        --       0 router   --                   22 min
release 1.2     same, release 1.0's   eco        +0.260    0         +0.091    --       0 router   --                   69 min
                ECO in three rounds
release 1.2     same, library ECO     eco        +0.112    0         +0.068    --       0 router   670,562 (56.6%)      20 min
release 1.2     same                  final      --        --        --        --       --         670,562 (56.6%)      9 min
release 1.2     same, --release       sign-off   +0.113    0         +0.068    0        0          670,562 (56.6%)      35 min
release 1.2     same                  views      +0.112    0         +0.068    --       --         670,562 (56.6%)      8 min
spare cells     4eb2257, islands on   eco        +0.103    0         +0.068    --       0 router   682,715 (57.1%)      14 min
                release 1.2's layout
spare cells     same, one tie net     sign-off   +0.111    0         +0.069    0        0          682,715 (57.1%)      56 min
                with partial
                parasitics
spare cells     that net routed again eco        +0.103    0         +0.067    --       0 router   682,715 (57.1%)      14 min
                with the clock nets
spare cells     same                  final      --        --        --        --       --         682,715 (57.1%)      9 min
spare cells     same, --record        sign-off   +0.111    0         +0.068    0        0          682,715 (57.1%)      57 min
spare cells     same                  views      +0.103    0         +0.067    --       --         682,715 (57.1%)      10 min
spare cells     31bb3dc clean         final      --        --        --        --       --         682,715 (57.1%)      30 min
                checkout from release
                1.2's build, same
                databases
outline 1       fc5bca7 with the      place      -3.368    -114.6    -0.529    --       --         --                   4 min
                frozen die and the
                kit's Liberty
outline 1       new input port, whole place      -0.096    -0.404    -0.522    --       --         --                   4 min
                cells in their
                regions
outline 1       same                  cts        -1.246    --        +0.056    --       --         --                   3 min
outline 1       same                  grt        -0.135    --        +0.062    0        --         --                   3 min
outline 1       no rebuffering in the cts        +0.003    0         +0.056    --       --         --                   3 min
                tree's and global
                route's repair
outline 1       same                  grt        -0.078    -0.361    +0.054    0        --         --                   3 min
outline 2       20cf34e, clean        place      -0.096    -0.404    -0.522    --       --         --                   3 min
                checkout
outline 2       same                  cts        +0.003    0         +0.056    --       --         --                   2 min
outline 2       same                  grt        -0.078    -0.361    +0.054    0        --         --                   3 min
outline 2       same                  route      --        --        --        --       0 router   --                   17 min
outline 2       same, ECO without     eco        -1.399    --        +0.073    --       0 router   --                   stopped
                rebuffering, two
                rounds
outline 2       179f62b, ECO with     eco        -1.098    --        +0.076    --       0 router   --                   stopped
                rebuffering, one
                round
outline 2       b5fadbd, diodes off   eco        -0.125    --        +0.080    --       0 router   --                   38 min
                their nets, three
                rounds
outline 2       same, --record        sign-off   -0.116    -0.124    +0.077    0        0          678,399 (56.9%)      22 min
outline 3       9fae5ee from run      grt        -0.130    -0.243    +0.058    0        --         --                   3 min
                outline 2's tree,
                fitted wire values
outline 3       same                  route      --        --        --        --       0 router   --                   11 min
outline 3       ECO without sizing    eco        +0.322    --        +0.081    --       0 router   --                   13 min
                (2 capacitance pins
                left)
outline 3       9fae5ee, ECO sizes    eco        +0.320    --        +0.078    --       0 router   --                   13 min
                drivers over their
                limit
outline 3       same, --record        sign-off   +0.323    0         +0.075    0        0          679,564 (57.0%)      22 min
outline 3       same                  views      +0.320    0         +0.080    --       --         679,564 (57.0%)      5 min
outline 3       1874887, clean clone, sign-off   +0.323    0         +0.075    0        0          679,564 (57.0%)      47 min
                make release, all
                stages up to sign-off
outline 3       same                  views      +0.320    0         +0.080    --       --         679,564 (57.0%)      3 min
lock window 1   54838e8, from         grt        -0.507    -1.799    +0.053    0        --         --                   3 min
                synthesis
lock window 1   same                  route      --        --        --        --       0 router   --                   11 min
lock window 1   same                  eco        +0.247    --        +0.080    --       0 router   --                   14 min
lock window 1   same, --record        sign-off   +0.243    0         +0.079    0        0          679,974 (57.0%)      27 min
lock window 1   same, model check     views      --        --        --        --       --         679,974 (57.0%)      1 min
                failed (rst_n)
lock window 2   d45f10a, input        grt        -0.455    -1.629    +0.056    0        --         --                   3 min
                buffers at their
                pins, from placement
lock window 2   same                  route      --        --        --        --       0 router   --                   13 min
lock window 2   same                  eco        +0.300    --        +0.079    --       0 router   --                   17 min
lock window 2   same, --record        sign-off   +0.302    0         +0.079    0        0          679,977 (57.0%)      27 min
lock window 2   same, report fix      views      +0.300    0         +0.081    --       --         679,977 (57.0%)      3 min
lock window 2   cb3a288, clean clone, sign-off   +0.302    0         +0.079    0        0          679,977 (57.0%)      53 min
                make release, all
                stages up to sign-off
lock window 2   same                  views      +0.300    0         +0.081    --       --         679,977 (57.0%)      3 min
=============== ===================== ========== ========= ========= ========= ======== ========== ==================== ==========

The sign-off DRC count in parentheses is the deck's markers between two
abutting SRAMs, which sign-off drops as inside its black boxes.

Records:

- RTL freeze: the first run on the frozen RTL and floorplan, stopped for an
  RTL fix after global route, and the run after that fix.

- Placement runs: the long wire from the lane accumulator, and the lanes
  outside their columns.
- Metal5 straps over the cells: why the grid's Metal5 straps run mid-row.
- First pass from placement to sign-off: SRAM clocks on the register tree,
  global and detailed route, the final misses and the ECO.
- Second pass to sign-off: detailed route of the post-freeze RTL, the ECO in
  rounds with buffers at SRAM pins, and ``make signoff`` from a clean
  checkout, which ended in SIGNOFF PASS.
- SRAM input buffers in the flow: a buffer beside every SRAM input after
  detailed placement, and a hold margin at the SRAM clock pins.
- Closure on the designed floorplan: unit regions, the 4:1 die, the clock
  trunk, local resets, SRAM input buffers and fill, with the three stops on
  the way, the ECO rounds and the figures before and after.
- Closure with the decimation table in one channel and fill designed for
  timing: the table's region by connectivity, the hole that region adoption
  left in the ratio region, the fill kept clear of critical and clock wires,
  and the sign-off run that ended in SIGNOFF PASS.
- Release 1.0: ``make release`` from a clean checkout, its verdict, the time
  of each stage and the file-by-file comparison with run closure 2.
- Library ECO: the release 1.0 layout timed with the kit's Liberty 0.1.4,
  the causes of its misses, the ECO's bounds, the open clock nets of the
  first attempt, and the figures before and after with both Liberty copies.
- Release 1.1: ``make release-1.1`` from a clean checkout, its verdict, the
  time of each stage, the comparison with the library ECO's development run,
  and the timing models' hold at the outputs on the kit's Liberty.
- Port models: the views' model check bounded at 0.010 ns, release 1.1's
  models against it, the two causes (the early clock at the outputs and the
  inputs' driver counted twice), the hold models and driverless input arcs
  that fix them, and the port wires that needed no change.
- Release 1.2: ``make release-1.2`` from a clean checkout, its verdict, the
  time of each stage and the comparison with the release 1.1 run.
- Spare cells: the 34 islands of the plan added to release 1.2's layout,
  the plan's figures against the run's, the tie net that did not extract
  whole and the round that routes such nets again, the own checks that
  needed to know about spares, the ECO's size against its goals and the
  figures against release 1.2.
- Frozen outline and input port: the input port's fault and its mend, the
  die back at the frozen outline, the trial run's hole in the ratio region
  and rebuffered side paths, the ECO's tries on the new layout and the
  sign-off that missed setup and capacitance.
- Wire values fitted to the extraction: why the global route's estimates
  saw the nets across the middle macros at half their load, the fit and its
  check on other routes, run outline 3 from the tree to sign-off, the ECO's
  sizing of drivers left over their limit, and the sign-off that passed.
- Tracker lock window: the fault at LAG 8 after an upward step of
  ``fs_out``, its case in the bench, run lock window 1 and its model check
  that failed on ``rst_n``, the input buffers moved to their pins, run lock
  window 2 to sign-off and views, and its release run.

The final layout of run closure 2, with cells coloured by unit (grey for
fill cells):

.. image:: final_layout.png
