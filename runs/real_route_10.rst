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
