=====================================================================
real_route_10: make signoff of the head from a clean checkout
=====================================================================

1 Run
=====

``make signoff FLOW_CORES=7 ECO_SIGNOFF_CORES=7 SIGNOFF_CORES=12
SIGNOFF_ARGS=--record`` was started at 14:49 in a clean clone of
``1b4e0fd``, with a build folder that began empty, and ran without a stop
or a restart. Every flow stage ran at 7 threads. While the run was in its
ECO stage, the clone was brought forward to ``b348b46``, which commits the
views of run ``real_route_9`` and changes only views/, runs/ and the
README. No flow stage reads those files, and every stage's content stamp
was the same before and after. The views check and the whole sign-off
therefore compared this build with views that another build had made.

The stages took the following wall-clock times.

=================  ==========  ============================================
Stage              Minutes     Note
=================  ==========  ============================================
Synthesis          14
Floorplan to pdn   4
Global placement   22
Stitch to repair   6
Tree (4_1)         19
Tree repair (4_2)  8
Global route       34
Detailed route     82          seven iterations to no violation
ECO round 1        75          328 cells, 626 nets
ECO round 2        12          sign-off's slack passed: the loop ended
Finish and GDS     8
=================  ==========  ============================================

Every database, the final netlist and DEF, and every view are
byte-identical to ``real_route_9``'s (runs/repeat_2.rst). The SPEF
differs in its date line and the GDS in its time stamps only.

2 Checks of the build
=====================

The project's own checks on the final layout all passed, as in
``real_route_9``. The views check passed at SS and FF with the same
figures (clock-to-output within -1.76 ps and -2.23 ps of the layout).
Sign-off's rebuilt check, which compares this build's LEF, pin list and
Liberty files with the committed ones, passed::

   PASS  rebuilt      5 of 5 items passed, 1 s

3 Whole sign-off
================

The whole sign-off (sign-off's ``-j 12``, the last check ending at
2,948 s) ended as follows::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        48 of 48 items passed, 1104 s
   PASS  rtl          6 of 6 items passed, 1897 s
   PASS  gatesim      24 of 24 items passed, 2279 s
   PASS  ir           2 of 2 items passed, 2332 s
   PASS  drc          3 of 3 items passed, 2528 s
   PASS  clocks       16 of 16 items passed, 2714 s
   OPEN  mutants      1 of 2 items passed, 2751 s
   PASS  routing      6 of 6 items passed, 2948 s
   figures: ... cell_area_um2=16812 wire_length_um=8.3064e+05 power_mw=64.968 period_ns=1 setup_slack_ns=0.00045 hold_slack_ns=0.001595 ...
   SIGNOFF OPEN pnc_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

Every check passed but mutants, which stays open as the pending list's
tool row (25 of 30 caught, the same survivors as in ``real_route_7`` and
``real_route_9``, still on signoff 1.6d). ``--record`` wrote the clone's
runs/signoff.csv, and the file came out equal to the one committed from
``real_route_9``. Every item of the report, slack paths, clock figures,
IR drop, power and coverage included, is the same as in
``real_route_9``'s report, apart from the rebuilt check's three items,
which failed there against release 1.0's views. The whole ``make signoff``
took 6 hours 3 minutes of wall-clock time, with a peak of 22.3 GB.

4 Release run
=============

Release 1.1 is commit ``fd5a242``, which adds only documents and run
records to ``b348b46``. The clone was brought to it, every content stamp
of the build still matched, and ``signoff run signoff/pnc_top.toml -D
flow=build/flow -D views=build/views -j 14 --release`` ran on this build
(run ``release_3``, the last check ending at 2,571 s). It ended in::

   SIGNOFF FAIL pnc_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

A release allows no open item, so the mutants check's tool row fails it.
The record check compared the committed runs/signoff.csv with this
build's figures and passed 20 of 20 items. Every other check passed, the
rebuilt check among them.
