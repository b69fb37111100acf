=======================================================================
real_route_8: make signoff of release 1.0's content from an empty build
=======================================================================

1 Run
=====

``make signoff FLOW_CORES=8 ECO_SIGNOFF_CORES=7 SIGNOFF_CORES=12
SIGNOFF_ARGS=--record`` was started at 06:22 in a clean clone at
``8037a14``, with a build folder that began empty
(``/var/cache/pnc/n6``), and ran without a stop or a restart. ``8037a14``
differs from release 1.0 (``58891d7``) in documents and run records only.
``ECO_SIGNOFF_CORES`` and ``SIGNOFF_CORES`` set sign-off's ``-j`` alone;
every flow stage ran at 8 threads, as in ``real_route_7``.

The stages took the following wall-clock times.

=================  ==========  ============================================
Stage              Minutes     Note
=================  ==========  ============================================
Synthesis          14          ``1_synth.v`` equal to ``real_route_7``'s
Floorplan to pdn   5           databases equal to ``real_route_7``'s
Global placement   21          equal
Stitch to repair   5           equal
Tree (4_1)         22          195 scan links in another order
Tree repair (4_2)  9           6,133 hold buffers (6,152 in
                               ``real_route_7``)
Global route       27          0 overflow, 644 hold buffers
Detailed route     81          seven iterations to no violation
ECO round 1        65          sign-off's slack 10 minutes, route 44
ECO round 2        14          sign-off's slack passed: the loop ended
Finish and GDS     6
=================  ==========  ============================================

2 Why it differs from real_route_7
==================================

Every database through ``3_3_repair`` is byte for byte that of
``real_route_7``. From the tree stage on they differ, because the scan
reorder took groups of equal mean position in an order that followed
memory addresses (runs/repeat_1.rst). The chains hold the same links per
leaf net in both runs (4,712 of 20,272 before the reorder, 17,387 after),
so the hold repairs that follow differ in detail and not in kind.

3 Routing and ECO
=================

The detailed router went from 29,661 violations after its first iteration
to 0 after the seventh (3,645, 2,198, 27, 4, 4). Sign-off's slack check of
the routed database (the first ECO round's input) gave::

   fail setup/func/SS: -0.02971 ns (at least 0), u_group_stage.feed_count[4]$_SDFFE_PP0P_/QN to feed_y[20]$_DFF_P_/D; 20 of 42053 endpoints miss, by 0.1405 ns in all
   fail hold/func/SS: -0.022339 ns (at least 0), scan_in[5] to u_group_stage.weight_buffer[1][1]$_DFF_P_/SI; 32 of 41897 endpoints miss, by 0.1496 ns in all
   fail hold/func/TT: -0.010012 ns (at least 0), s_chan_tdata[5] to u_table_writer.word_ring[101]$_DFF_P_/D; 28 of 41897 endpoints miss, by 0.1009 ns in all
   fail hold/func/FF: -0.01573 ns (at least 0), s_chan_tdata[5] to u_table_writer.word_ring[101]$_DFF_P_/D; 97 of 41897 endpoints miss, by 0.5152 ns in all

and the same hold misses in ``shift``. The first round resized or added
221 cells, 201 of them hold buffers, and rerouted 410 nets (2,114
violations after the router's first iteration, 0 after the sixth).
Sign-off's check of its result passed all 48 items (setup +0.7 ps, hold
+0.6 ps), so the second round ended the loop without a change::

   PASS  slack        48 of 48 items passed, 794 s
   figures: period_ns=1 setup_slack_ns=0.000713 hold_slack_ns=0.000602

4 Whole sign-off
================

The project's own checks on the final layout (scripts/final_checks.sh) all
passed: fanout, floorplan, utilization, SLVT share, stage use, clock
report, reset paths, scan shift and the reset simulation. The views check
passed at SS and FF, with clock-to-output within -1.77 ps (SS) and -2.16 ps
(FF) of the layout.

Sign-off's rebuilt check failed, because the views built from this layout
are not those committed from ``real_route_7``'s::

   FAIL  rebuilt      2 of 5 items passed, 0 s
           fail views/pnc_top.lef: differs from build/views/pnc_top.lef
           fail views/pnc_top_ss.lib: 769 entries differ from build/views/pnc_top_ss.lib: pnc_top/clk/capacitance (3.0003 against 2.8977), pnc_top/clk/timing/cell_rise/values (542.87335 against 532.21106), ...
           fail views/pnc_top_ff.lib: 738 entries differ from build/views/pnc_top_ff.lib: pnc_top/clk/capacitance (3.4574 against 3.3547), pnc_top/clk/timing/cell_rise/values (342.81653 against 327.07779), ...

The LEF differs in the obstruction rectangles near the die edges, which
follow the routed wires there, and the pin list and power feed points are
equal. The Liberty files differ in the ``clk`` pin's capacitance and
insertion delay and in the arcs that carry them.

The whole sign-off ended as follows (sign-off's ``-j 12``, the last check
ending at 2,799 s)::

   PASS  slack        48 of 48 items passed, 1196 s
   PASS  clocks       16 of 16 items passed, 2798 s
   PASS  ir           2 of 2 items passed, 2225 s
   PASS  drc          3 of 3 items passed, 2378 s
   PASS  routing      6 of 6 items passed, 2511 s
   OPEN  mutants      1 of 2 items passed, 2588 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   figures: ... cell_area_um2=16805 wire_length_um=8.3025e+05 power_mw=64.957 period_ns=1 setup_slack_ns=0.000713 hold_slack_ns=0.00060
   SIGNOFF FAIL pnc_top (not signed off): 27 passed; failed: rebuilt; open: mutants; not applicable: frozen, antenna, levels, faults, record

Every other check passed (lock, size, placement, structure, design, bench,
grid, coverage, crossings, equiv, lvs, electrical, parasitics, corners,
power, macros, rtl, gatesim, exceptions, constrained, sdc, goals). The
mutants check drew the same 30 mutants and left the same survivors as in
``real_route_7``. ``--record`` wrote this run's figures into the clone's
runs/signoff.csv, which was not committed, since the committed views and
record stay those of ``real_route_7``. Against ``real_route_7``'s record
the figures differ as the following table shows.

======================  ================  ================
Figure                  ``real_route_7``  ``real_route_8``
======================  ================  ================
``setup_slack_ns``      0.001033          0.000713
``hold_slack_ns``       0.005069          0.000602
``power_mw``            64.9612           64.9574
``cell_area_um2``       16,810.1          16,804.7
``wire_length_um``      830,607           830,245
======================  ================  ================

The other 13 figures are equal.

The picture runs/real_route_8.png was generated from this run's
``6_final.def`` by the command of ``make route-image`` (flow/image.py,
wires on M2 to M7 by layer, the power mesh left out).

5 Result
========

Release 1.0's content does not repeat from a clean checkout: the layout
and the views depend on memory addresses in two flow steps
(runs/repeat_1.rst), and the committed views hold for ``real_route_7``'s
build only. The fixes are in the head, whose flow has not yet run through
routing.
