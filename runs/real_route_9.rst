=====================================================================
real_route_9: make signoff of the head with both order fixes
=====================================================================

1 Run
=====

``make signoff FLOW_CORES=8 ECO_SIGNOFF_CORES=7 SIGNOFF_CORES=12
SIGNOFF_ARGS=--record`` was started in a clean clone at ``1b4e0fd``, with
a build folder that began empty. That commit holds the fixes of the scan
reorder's and the mirroring pass's orders (runs/repeat_1.rst). The run was
stopped during the global route, after ``4_2_cts_repair``, and was started
again in the same clone and build folder with ``make signoff FLOW_CORES=7
ECO_SIGNOFF_CORES=7 SIGNOFF_CORES=7 SIGNOFF_ARGS=--record``. Every stage
from synthesis to the tree repair was taken from its content stamp, and
every stage from the global route on ran at 7 threads. The databases
through ``4_2_cts_repair`` equal those of two earlier runs at three
threads and of the clean run ``real_route_10`` at seven
(runs/repeat_2.rst), so the stop and the change of thread count left no
trace.

The stages took the following wall-clock times.

=================  ==========  ============================================
Stage              Minutes     Note
=================  ==========  ============================================
Synthesis          15          8 threads
Floorplan to pdn   3
Global placement   26
Stitch to repair   6
Tree (4_1)         24
Tree repair (4_2)  10          6,147 hold buffers
Global route       31          7 threads from here on; 0 overflow, 637
                               hold buffers
Detailed route     88          seven iterations to no violation
ECO round 1        66          sign-off's slack 10 minutes, route 42
ECO round 2        13          sign-off's slack passed: the loop ended
Finish and GDS     9
=================  ==========  ============================================

2 Routing and ECO
=================

The detailed router went from 28,611 violations after its first iteration
to 0 after the seventh (3,724, 2,117, 59, 5, 5). Sign-off's slack check of
the routed database (the first ECO round's input) gave::

   fail setup/func/SS: -0.021399 ns (at least 0), u_tap_solver.fit_busy$_SDFF_PN0_/QN to u_tap_solver.stage1_digits[19]$_DFF_P_/D; 11 of 42053 endpoints miss, by 0.08422 ns in all
   fail hold/func/SS: -0.004829 ns (at least 0), s_chan_tdata[16] to u_table_writer.word_ring[112]$_DFF_P_/D; 14 of 41897 endpoints miss, by 0.03456 ns in all
   fail hold/func/TT: -0.00803 ns (at least 0), s_chan_tdata[5] to u_table_writer.word_ring[101]$_DFF_P_/D; 20 of 41897 endpoints miss, by 0.05691 ns in all
   fail hold/func/FF: -0.012819 ns (at least 0), s_chan_tdata[67] to u_table_writer.word_ring[259]$_DFF_P_/D; 96 of 41897 endpoints miss, by 0.3664 ns in all

and the same hold misses in ``shift``. The first round resized or added
328 cells and rerouted 626 nets, and 106 more nets that the incremental
global route had cut on a GCell line inside a pin (2,238 violations after
the router's first iteration, 0 after the sixth). Sign-off's check of its
result passed all 48 items, so the second round ended the loop without a
change::

   PASS  slack        48 of 48 items passed, 745 s
   figures: period_ns=1 setup_slack_ns=0.00045 hold_slack_ns=0.001595
