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
ECO round 1        66          sign-off's slack 11 minutes, route 42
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

3 Whole sign-off
================

The project's own checks on the final layout (scripts/final_checks.sh) all
passed: fanout (20 sinks at most), floorplan, utilization (60.50% of the
core), SLVT share (7.14% of 102,517 cells), stage use (79.6% to 92.8% of
the period at SS), clock report, reset paths, scan shift and the reset
simulation. The views check passed at SS and FF, with clock-to-output
within -1.76 ps (SS) and -2.23 ps (FF) of the layout and setup and hold
equal.

The whole sign-off (sign-off's ``-j 7``, the last check ending at
3,915 s) ended as follows::

   FAIL  rebuilt      2 of 5 items passed, 1 s
           fail views/pnc_top.lef: differs from build/views/pnc_top.lef
           fail views/pnc_top_ss.lib: 819 entries differ from build/views/pnc_top_ss.lib: pnc_top/clk/capacitance (3.0003 against 2.8986), pnc_top/clk/timing/cell_rise/values (542.87335 against 534.69220), ...
           fail views/pnc_top_ff.lib: 843 entries differ from build/views/pnc_top_ff.lib: pnc_top/clk/capacitance (3.4574 against 3.3556), pnc_top/clk/timing/cell_rise/values (342.81653 against 336.51697), ...
   PASS  slack        48 of 48 items passed, 1607 s
   PASS  rtl          6 of 6 items passed, 2119 s
   PASS  ir           2 of 2 items passed, 2277 s
   PASS  clocks       16 of 16 items passed, 2799 s
   PASS  gatesim      24 of 24 items passed, 3117 s
   PASS  routing      6 of 6 items passed, 3439 s
   PASS  drc          3 of 3 items passed, 3726 s
   OPEN  mutants      1 of 2 items passed, 3915 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   figures: ... cell_area_um2=16812 wire_length_um=8.3064e+05 power_mw=64.968 period_ns=1 setup_slack_ns=0.00045 hold_slack_ns=0.001595 ...
   SIGNOFF FAIL pnc_top (not signed off): 27 passed; failed: rebuilt; open: mutants; not applicable: frozen, antenna, levels, faults, record

The rebuilt check compared this build's views with those committed at
``1b4e0fd``, which were still release 1.0's from ``real_route_7``. This
build's LEF and Liberty files were committed at ``b348b46``, copied as
``make views-update`` does. Every other check passed (lock, size,
placement, structure, design, bench, grid, coverage, crossings, equiv,
lvs, electrical, parasitics, corners, power, macros, exceptions,
constrained, sdc, goals). The mutants check drew the same 30 mutants and
left the same survivors as in ``real_route_7``, still on signoff 1.6d.
``--record`` wrote the figures into the clone's runs/signoff.csv, which is
committed. Against ``real_route_7``'s record they differ as the following
table shows, and the other 13 figures are equal.

======================  ================  ================
Figure                  ``real_route_7``  ``real_route_9``
======================  ================  ================
``setup_slack_ns``      0.001033          0.00045
``hold_slack_ns``       0.005069          0.001595
``power_mw``            64.9612           64.9684
``cell_area_um2``       16,810.1          16,811.6
``wire_length_um``      830,607           830,637
======================  ================  ================

The clock insertion of the ``clk`` registers from ``make clock-corners`` on
sign-off's parasitics (one openroad session a corner) is given in the
following table, in ps, beside ``real_route_7``'s.

======  ==========================  ==========================
Corner  ``real_route_7``            ``real_route_9``
======  ==========================  ==========================
SS      506.6 to 582.7, skew 76.1   507.5 to 573.8, skew 66.3
TT      381.2 to 442.9, skew 61.8   382.0 to 435.5, skew 53.4
FF      302.8 to 365.6, skew 62.8   303.1 to 358.9, skew 55.8
======  ==========================  ==========================

Sign-off's clocks check gave a clock-pin slew of 36.5 ps at TT (29.7 ps in
``real_route_7``, limit 60 ps), a port-register skew of 21.5 ps at SS
(limit 50 ps) and a clock skew of 59.2 ps. The worst rail dropped 1.85%
(VDD, 13.0 mV), and VSS 1.61%.

The picture runs/real_route_9.png was generated from this run's
``6_final.def`` by the command of ``make route-image`` (flow/image.py,
wires on M2 to M7 by layer, the power mesh left out).

4 Result
========

The head's flow closes timing after one ECO round from an empty build
folder, and every check of sign-off passes on this build but mutants,
which stays open as a fault of the tool, and rebuilt, which compared with
the views of another build. The setup margin at SS (+0.45 ps) and the hold
margin at FF (+1.6 ps) are thin. A second clean build gave the same
databases and views (runs/repeat_2.rst).
