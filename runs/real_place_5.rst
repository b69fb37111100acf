=========================================================
real_place_5 and real_place_6: placement density
=========================================================

1 Runs
======

The frozen RTL (``4d71576``) was placed again from its floorplan with two
global placement target densities, in build folders of their own, each
through ``make place``:

* ``real_place_5``: the committed step of ``flow/place_global.tcl``,
  uniform density plus 0.05 (0.510 and 0.560), 8 threads.
* ``real_place_6``: uniform density plus 0.12 (0.630), set by
  ``FLOW_DENSITY_STEP = 0.12`` for the experiment, 4 threads.

Both then went through the clock tree and its repair with the flow of commit
``a21f70e`` (``real_route_3``). Before them the step was 0.20 (0.700,
``real_place_4``), which packed the logic into the middle of the south band
(section 5 of ``real_route_2.rst``).

2 Figures
=========

Slow corner, ideal clocks before the tree, as the stage reports give them
(WNS, TNS and worst hold in ps, design area in um2 with macros):

===============  ==============  ========  ========  ======  ======================
Run              Stage           WNS       TNS       Hold    Area
===============  ==============  ========  ========  ======  ======================
real_place_4     3_1_global      -37.0     -917      n/a     n/a
real_place_4     3_2_detail      -48.7     -1,553    n/a     n/a
real_place_4     3_3_repair      -1.1      -2.4      -15.1   26,978 (57.82%)
real_place_5     3_1_global      -30.8     -300      -15.6   26,977
real_place_5     3_2_detail      -38.7     -923      -15.5   26,991
real_place_5     3_3_repair      -0.06     -0.06     -15.5   26,994 (58%)
real_place_6     3_1_global      -28.4     -390      -15.7   26,977
real_place_6     3_2_detail      -79.3     -2,109    -15.4   26,988
real_place_6     3_3_repair      -0.48     -0.94     -15.4   26,991 (58%)
===============  ==============  ========  ========  ======  ======================

The project's checks on the placed database of ``real_place_5``
(``3_3_repair.odb``), run one by one:

* ``scripts/check_utilization.tcl``: 57.85% of the core (limit 70%), every
  instance inside the core.
* ``scripts/check_slvt.tcl``: SLVT 6.99% of 94,226 cells (limit 28%).
* ``scripts/check_fanout.tcl``: 3,492 lane and tap-solver registers, at
  most 19 sinks (limit 24).
* ``scripts/check_reset_paths.tcl``: ``s_grid_tready`` +104.8 ps,
  ``s_chan_tready`` +57.7 ps, ``m_sym_tvalid`` +84.9 ps from ``rst_n``.
* ``scripts/check_floorplan.tcl``: every item passes but one::

     FAIL  scan_lockup_13_1 is a DLLx2_ASAP7_75t_R outside the scan chains

  The timing repair after placement had sized the lockup latch up. The
  stage after the tree (``flow/cts_repair.tcl``) now puts it back to DLLx1
  and keeps it from sizing; the placed database keeps the DLLx2, so this
  check still fails on ``3_3_repair.odb`` of this flow.

``make early`` on ``real_place_5`` (the CI gate, the floorplan check on
``3_1_global.odb`` and ``signoff run --early``) passed: sdc 21 of 21,
constrained 19 of 19, exceptions 3 of 3, placement 2 of 2.

3 Picture
=========

``runs/real_place_5.png`` (``make place-image``): the logic now covers the
south band and the corners beside the macro row at an even density.

4 Decision
==========

``real_place_5`` keeps the committed step of 0.05. Its detailed placement
loses less than ``real_place_6`` (-38.7 against -79.3 ps), both repair to
within 0.5 ps, and after the tree and its repair the two differ by less
than 1 ps of WNS (``real_route_3``), while ``real_place_5`` leaves more
room for routing.
