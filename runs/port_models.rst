Port models
===========

The chip times hold at its top through the block's Liberty timing models, so
a model must never give a port more slack than the layout has. Release 1.1's
models did, by up to 0.081 ns at the outputs and 0.046 ns at the inputs. This
run found two causes in the way the views are written, changed the view
writer (commit ``a7b11a5``) and bounded the views' model check. The layout
did not change, so release 1.2 is release 1.1's layout with new views, and it
signs off with ``signoff/asrc_lib.toml`` as release 1.1 did.

Every figure below is from release 1.1's final database. The "before" models
are the views of the release 1.1 run as released. The "after" models were
written by ``make lib-eco-views`` at commit ``a7b11a5`` in the development
build, whose ``lib_eco/results/6_final.odb`` is byte-identical to the release
1.1 run's (``cmp``).

The bounded check
-----------------

``scripts/model_vs_flat.py`` times every port in both modes at the slow and
fast corners, once flat on the layout with the views' SPEF and once through
the models, with the block as the one instance of a wrapper. Both sides use
the mode's SDC without the clock's driving cell, zero port delays, and no
derate or uncertainty, since the models carry neither. The check fails when
a model's setup or hold slack exceeds flat slack by more than 0.010 ns at any
synchronous port, and when a port has a path on one side only. It writes the
slack of every port and check to ``model_vs_flat/ports.txt`` and prints
pessimism over 0.010 ns per port.

``fs_in`` and ``fs_out`` are outside the bound, and the check says why. They
are asynchronous, and flat timing bounds each by a maximum delay of one
period from the pin to its synchronizer, which ``write_timing_model`` turns
into a setup arc that counts the clock tree (``setup_rising`` of -1.654 ns
at the slow corner, so 8.831 ns of model slack against 6.508 ns flat). The
check prints both figures. ``test_mode`` has no check in either mode, and
``scan_en`` none in functional mode, because the modes hold them by case
analysis. The check lists them as such on both sides.

Before
------

The released views have one model per mode and corner. We timed hold
through the same file, as a chip reading them must, from a copy with only
the library renamed. The check failed::

    func slow: 89 ports, worst model - flat slack: hold optimism 0.081 ns (scan_out[3]), hold pessimism none, setup optimism 0.001 ns (out_data[8]), setup pessimism 0.053 ns (rst_n)
    func fast: 89 ports, worst model - flat slack: hold optimism 0.049 ns (scan_out[3]), hold pessimism none, setup optimism 0.001 ns (out_data[8]), setup pessimism 0.018 ns (rst_n)
    finding: func slow: in_data[10] hold -1.152 flat, -1.131 model, optimistic by 0.021 ns
    FAIL: 216 port checks optimistic by more than 0.010 ns or timed on one side only

The shift models gave the same figures. Release 1.1's own run passed the
unbounded check of the time, which only reported these differences.

Causes
------

*Outputs.* The kit's 0.1.4 Liberty gives each input pin a range of
capacitance, and flat timing takes the lower bound on hold paths. The clock
therefore reaches the output registers earlier on hold paths, 2.304 against
2.370 ns at ``u_out_port/out_data[0]`` at the slow corner. A model has one
clock-to-output arc per output, and ``write_timing_model`` takes it from the
late arrival, as its OpenSTA source shows (it has no option for the early
side, and the installed command takes only a scene, a library name and a
cell name). On the platform's 0.1.3 Liberty, whose ranges are single
values, the two arrivals are equal, which is why release 1.0's models
agreed at the outputs.

*Inputs.* Release 1.1's integration notes put the input differences down
to the block's wire on ``in_data[14]``, ``[15]`` and ``[19]``. The paths show
another cause. Timed flat with a zero input delay,
``in_data[10]`` reads::

    0.0183    0.0444    0.0214    0.0214 v in_data[10] (in)
              0.0444    0.0000    0.0214 v hold9942/A (sg13g2_dlygate4sd3_1)
    ...
                                  0.9380   data arrival time
                       -0.2623    2.0899   library hold time

and through the model::

    0.0184    0.0460    0.0205    0.0205 v in_data[10] (in)
                        1.1519    1.1519   library hold time

The model's hold arc, 1.1519 ns, is 2.0899 less 0.9380 ns, so it already
contains the 0.0214 ns of the SDC's ``sg13g2_buf_4`` driving the pin. The
chip's timer adds its own driver's delay into the model's pin capacitance
once more. ``write_timing_model`` sets port delays, loads and derates aside
while it writes, but not driving cells. The error is the driver's delay into
the port's load, so it grows with the load rather than with the distance to
a hold buffer: 0.021 ns on ``in_data[10]`` (18 fF), 0.039 ns on ``in_valid``
and 0.046 ns on ``rst_n``, whose nets reach 162 and 338 um into the block.

Fixes
-----

Both fixes are in the view writer (``flow/mode_views.tcl``,
``flow/hold_model.py``). The kit's Liberty is read as installed.

- Each mode and corner now has a hold model, ``asrc_MODE_CORNER_hold.lib``,
  beside the setup model ``asrc_MODE_CORNER.lib``. The writer's session
  reads the early and late arrival at every output and edge under the
  model's own conditions (no port load, no derate), and ``hold_model.py``
  moves each clock-to-output table of the setup model by their difference,
  from -0.083 ns (``scan_out[3]``, slow) to -0.030 ns (``out_valid``,
  fast). The chip reads the
  hold model as its min library and the setup model as its max library.
- The models are written from a copy of the constraints without the inputs'
  driving cell. A session before the writer's reads each input's slew as
  the ``sg13g2_buf_4`` gives it on the layout (0.054 ns rising on
  ``in_data[10]`` at the slow corner, 0.087 ns on ``rst_n``), and the writer
  takes those as input transitions, so the arcs start at the pin with the
  slew that the chip's driver gives there.

After
-----

The check passed, and the hold models pass the model check
(``scripts/check_models.py``) as the setup models do::

    func slow: 89 ports, worst model - flat slack: hold optimism 0.007 ns (rst_n), hold pessimism 0.001 ns (out_data[8]), setup optimism 0.001 ns (out_data[8]), setup pessimism 0.005 ns (rst_n)
    PASS: 4 pairs of models within 0.010 ns of flat timing at every synchronous port

Worst model slack less flat slack, in ns, over the synchronous ports:

=================== ======================= ======================= ======================= =======================
mode, corner, check worst optimism, before  worst optimism, after   worst pessimism, before worst pessimism, after
=================== ======================= ======================= ======================= =======================
func slow, setup    0.001 (``out_data[8]``) 0.001 (``out_data[8]``) 0.053 (``rst_n``)       0.005 (``rst_n``)
func slow, hold     0.081 (``scan_out[3]``) 0.007 (``rst_n``)       none                    0.001 (``out_data[8]``)
func fast, setup    0.001 (``out_data[8]``) 0.001 (``out_data[8]``) 0.018 (``rst_n``)       0.002 (``rst_n``)
func fast, hold     0.049 (``scan_out[3]``) 0.003 (``rst_n``)       none                    0.001 (``out_data[8]``)
shift slow, setup   0.001 (``out_data[8]``) 0.001 (``out_data[8]``) 0.053 (``rst_n``)       0.005 (``rst_n``)
shift slow, hold    0.081 (``scan_out[3]``) 0.007 (``rst_n``)       none                    0.001 (``out_data[8]``)
shift fast, setup   0.001 (``out_data[8]``) 0.001 (``out_data[8]``) 0.018 (``rst_n``)       0.002 (``rst_n``)
shift fast, hold    0.049 (``scan_out[3]``) 0.003 (``rst_n``)       none                    0.001 (``out_data[8]``)
port checks over    216                     0
the bound
=================== ======================= ======================= ======================= =======================

The ports that release 1.1's integration notes named, and the outputs, in
functional mode. Model slack less flat slack in ns, before / after (from
``ports.txt``; the shift models agree):

=============== =============== =============== =============== ===============
port            slow, setup     slow, hold      fast, setup     fast, hold
=============== =============== =============== =============== ===============
``out_data[0]`` +0.000 / +0.000 +0.072 / -0.000 +0.000 / +0.000 +0.043 / -0.000
``scan_out[3]`` +0.000 / +0.000 +0.081 / -0.000 +0.000 / +0.000 +0.049 / -0.000
``in_ready``    +0.001 / +0.001 +0.052 / -0.001 +0.001 / +0.001 +0.031 / -0.001
``out_valid``   +0.001 / +0.001 +0.049 / -0.001 +0.001 / +0.001 +0.030 / -0.001
``in_data[14]`` -0.020 / -0.001 +0.020 / +0.001 -0.008 / -0.001 +0.007 / +0.001
``in_data[15]`` -0.015 / -0.001 +0.017 / +0.001 -0.005 / -0.000 +0.005 / +0.000
``in_data[19]`` -0.010 / -0.001 +0.010 / +0.001 -0.004 / -0.000 +0.004 / +0.000
``in_valid``    -0.044 / -0.004 +0.039 / +0.004 -0.015 / -0.002 +0.013 / +0.002
``out_ready``   -0.017 / -0.001 +0.017 / +0.001 -0.006 / -0.000 +0.006 / +0.001
``rst_n``       -0.053 / -0.005 +0.046 / +0.007 -0.018 / -0.002 +0.016 / +0.003
=============== =============== =============== =============== ===============

Every ``out_data`` bit behaves as ``out_data[0]`` (0.070 to 0.073 ns of
hold optimism at the slow corner before, none after).

What is left is the wire. A model gives each input one lumped capacitance,
the port's wire and gates together, and the chip's driver sees it whole,
while flat timing lets the wire's resistance shield part of it. That leaves
0.007 ns of hold optimism on ``rst_n`` at the slow corner and 0.004 ns on
``in_valid``, and every other input within 0.002 ns.

The port wires
--------------

The first cell of each of these inputs, on release 1.1's layout (pin and cell
corners in um):

=============== =============== ============================ =============== ========
port            pin             first cell                   its corner      distance
=============== =============== ============================ =============== ========
``in_data[14]`` (964.2, 784.4)  ``hold10071``, dlygate4sd3_1 (1007.5, 729.5) 70 um
``in_data[15]`` (973.8, 784.4)  ``hold9928``, dlygate4sd3_1  (897.6, 759.8)  80 um
``in_data[19]`` (1011.7, 784.4) ``hold9936``, dlygate4sd3_1  (1009.4, 733.3) 52 um
``in_valid``    (822.6, 784.4)  ``input5705``, buf_1         (977.3, 737.1)  162 um
``rst_n``       (0.0, 430.4)    ``input5707``, buf_1         (336.5, 393.1)  338 um
=============== =============== ============================ =============== ========

The data inputs reach their capture registers through a hold buffer and the
flow's input buffer. Hold repair placed the delay cell between the pin and
the input buffer, which sits beside the input port's registers in the west
gap column, so the pin's net runs 50 to 80 um. ``in_valid``'s buffer sits
beside the handshake gate that it drives. ``rst_n`` enters on the west edge
and drives the handshake registers and the reset pipeline at the west gap
column, about 1,000 um away beyond lane 0's column, and global placement put
its input buffer a third of the way there. The flow places input buffers by
their loads, not at the pin.

No layout change is needed. With the driver counted once the worst input
is 0.007 ns inside the bound, and the lumped load errs by a few picoseconds
only on the two longest nets. A buffer at ``rst_n``'s pin should take most of
that 0.007 ns away (not tried), but it would be an ECO on a signed-off
layout for a figure that already meets its bound, so we left it. ``fs_in`` (846 um) and
``fs_out`` (836 um) have the longest port nets, and ``test_mode`` (456 um)
has no arc. The chip sees those loads as the models' pin capacitances (0.098
pF on ``fs_in``).

The broken view
---------------

``scripts/view_faults.sh`` now also adds 0.1 ns to every clock-to-output
table of every model, setup and hold alike, and runs the bounded check on
that copy. It failed as it must::

    model_late_outputs: finding: func slow: in_ready hold 2.922 flat, 3.021 model, optimistic by 0.099 ns
    PASS: every view check failed on its broken view

Release 1.0's views
-------------------

``make views`` on release 1.0's final database (byte-identical to the
release 1.0 run's) with the new writer and the platform's 0.1.3 Liberty also
passed the bound: worst hold optimism 0.005 ns (``rst_n``, slow), worst
pessimism 0.005 ns (``rst_n`` setup, slow), and every other view check
passed. There the hold models differ from the setup models by under 1 ps,
since 0.1.3 has no capacitance ranges.

Unchecked
---------

- The arcs are single values at the slew that an ``sg13g2_buf_4`` gives at
  each pin. A chip driver with a slower edge changes the block's first gate
  delay, which the model does not follow.
- The hold model moves a whole clock-to-output table by the difference at
  the model's own load. The output buffer's delay against load is taken from
  the late side, so at loads far from the writer's the hold table carries
  that side's slope.
- The models were read back with OpenSTA's ``read_liberty -min`` and
  ``-max`` only. No other timer was tried.
- This run made views only. The release 1.2 run from a clean checkout of
  commit ``4a4c475`` then built the layout again, signed it off and wrote the
  same models byte for byte (run record Release 1.2).
