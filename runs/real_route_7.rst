=================================================================
real_route_7: make signoff with the grid, crossing and tree fixes
=================================================================

1 Run
=====

``make signoff FLOW_CORES=8 ECO_SIGNOFF_CORES=6 SIGNOFF_CORES=10
SIGNOFF_ARGS=--record`` was started at 20:11 in a clean clone at
``451395d``, which holds the power-grid fix of runs/ir_1.rst and the
netlist names of the crossing entries, with a build folder that began
empty (``/var/cache/pnc/n5``). Once placement was saved, make was stopped
at the start of the tree stage, the clone was pulled to ``348de22``, which
adds the latency trim of ``clock_tree_2a`` (runs/clock_tree_3.rst) and the
ECO round's filter of pending items, and make was started again with the
same arguments. Every stage before the tree kept its content stamp, since
neither change is an input of those stages.

The stages took the following wall-clock times, at 8 threads from the
floorplan on.

=================  ==========  ============================================
Stage              Minutes     Note
=================  ==========  ============================================
Synthesis          14
Floorplan to pdn   3
Global placement   24
Stitch to repair   4
Tree (4_1)         19          restarted at 20:58; the trim's passes
Tree repair (4_2)  9           6,152 hold buffers
Global route       30          0 overflow, 640 hold buffers
Detailed route     74          seven iterations to no violation
ECO round 1        61          sign-off's slack 8 minutes, route 31
=================  ==========  ============================================

2 Tree
======

The placement equals that of ``real_route_6``: the grid fix adds only
supply vias, and the tree stage found the same trim window (555.9 +- 20 ps
at SS over 20,082 registers) and made the same moves as ``clock_tree_2a``::

   Latency trim: 53 branches moved up a level, 15 buffers left without loads removed, 37 added

The stage reports give the figures of ``clock_tree_2a`` on the same
placement, as the following table shows.

==========================  ====================  ====================
Figure (stage report, SS)   ``real_route_6``      ``real_route_7``
==========================  ====================  ====================
WNS, TNS after ``4_1``      -169.1 ps, -6.06 ns   -140.0 ps, -5.47 ns
Worst hold after ``4_1``    -98.1 ps              -62.3 ps
WNS after ``4_2``           +2.2 ps               -17.6 ps (gating
                                                  check of ``_154345_``)
Worst hold after ``4_2``    +1.1 ps               -6.5 ps
Hold buffers, ``4_2``       7,666                 6,152
WNS, TNS after global       -52.6 ps, -4.87 ns    -48.9 ps, -5.24 ns
route
Worst hold after global     -7.6 ps               -7.2 ps
route
==========================  ====================  ====================

3 Routing and ECO
=================

The detailed router went from 29,300 violations after its first iteration
to 0 after the seventh (3,709, 2,300, 68, 6, 5). Sign-off's slack check of
the routed database (the first ECO round's input) gave::

   fail setup/func/SS: -0.027927 ns (at least 0), u_tap_solver.fit_busy$_SDFF_PN0_/QN to u_tap_solver.stage1_digits[19]$_DFF_P_/D; 14 of 42053 endpoints miss, by 0.1106 ns in all
   fail hold/func/SS: -0.009842 ns (at least 0), s_chan_tdata[0] to u_table_writer.word_ring[288]$_DFF_P_/D; 34 of 41897 endpoints miss, by 0.1477 ns in all
   fail hold/func/FF: -0.012166 ns (at least 0), s_chan_tdata[10] to u_table_writer.word_ring[298]$_DFF_P_/D; 90 of 41897 endpoints miss, by 0.4471 ns in all

The clock-gating check of ``_154345_``, 17.6 ps short after ``4_2`` on
placement estimates, passed on sign-off's extraction of the routed
database, with 40.4 ps of setup slack at SS (from ``s_grid_tvalid``). The
first round resized or added 293 cells, 260 of them hold buffers, and
rerouted them with no violation. Sign-off's check of its result gave one
miss::

   fail hold/func/FF: -0.002244 ns (at least 0), u_out_reorder.beat_pick[0][5]$_SDFF_PN0_/QN to u_out_reorder.store[1][536]$_DFF_P_/SI; 1 of 41897 endpoints miss, by 0.002244 ns in all

and the same endpoint in ``shift``. Every setup item passed in both modes.

4 Clocks
========

Sign-off's clocks check was run alone on the routed database (``signoff
run --only clocks -D stage=5_2_route -j 3``, 2,691 s). Every item passed,
and the only failure was the pending row that no longer had anything under
it, so the row was removed::

   pass port_skew/func/SS/clk 0.025407 ns (at most 0.05), u_grid_writer.beat_data[31]$_DFF_P_/CLK at 0.5262, mean 0.5008; 0 of 969 port registers over
   pass slew/func/TT 29.702 ps (at most 60), u_grid_writer.beat_data[12]$_DFF_P_/CLK; 0 of 20292 pins over
   fail pending/* nothing fails under the pending row pnc_top:clocks: remove the row

====================================  ================  ================
Figure (sign-off's clocks check)      ``real_route_6``  ``real_route_7``
====================================  ================  ================
Port registers from the mean, SS      75.7 ps           25.4 ps
Port registers from the mean, TT      53.3 ps           18.0 ps
Port registers from the mean, FF      40.2 ps           15.6 ps
Clock-pin slew at TT                  30.5 ps           29.7 ps
Clock skew (sign-off's figure)        118.5 ps          67.8 ps
Mean ``clk`` arrival at SS            507.6 ps          500.8 ps
====================================  ================  ================

The ECO rounds add no clock buffer unless a register's slack calls for it,
and the first round added none, so the tree of the final layout is
expected to be the same. Only the whole sign-off of the final layout can
show that.

5 Second and third ECO rounds
=============================

The second round added 4 hold buffers and rerouted them with no violation
(59 minutes, 01:10). The third round's slack check of that database
passed every item and closed the loop::

   PASS  slack        48 of 48 items passed, 689 s

==============  ==========  ==========  ==========  ==========
Mode, check     SS (ps)     TT (ps)     FF (ps)     Worst path at SS
==============  ==========  ==========  ==========  ==========
func setup      +1.0        +121.8      +157.2      ``u_factor.stage2_dest[1]`` to ``u_factor.d_im[8]``
func hold       +6.0        +8.4        +5.1        ``u_grid_writer.read_pipe[2]`` to ``u_refit.column1[1]`` (SI)
shift setup     +1,747.8    +1,818.3    +1,854.4    outputs; registers +4,919.9
shift hold      +6.0        +8.4        +5.1        as ``func``
==============  ==========  ==========  ==========  ==========

The setup figures at TT and FF are sign-off's, which include the outputs;
the gating check of ``_154345_`` has +178.4 ps at TT and +256.3 ps at FF.

6 State
=======

At the time of this record the final stage was running. The GDS, the
views and the whole sign-off follow in the same build folder. The
clone was pulled to ``844f1f1`` during the second round; every commit
since ``348de22`` changes only documents and ``signoff/pending``, and every
content stamp was checked after the pull.

7 Whole sign-off
================

The third round closed the ECO loop, and make wrote the final database, the
GDS and the views (01:36). The committed LEF and Liberty models were
replaced by the views of this layout (``ee84bc0``, ``make views-update``
in effect) and the clone was pulled to that commit before the sign-off
step; every content stamp still matched. Every own final check passed
(SLVT 7.14% of 102,493 cells, 7 lane stages within 0.6 to 1.0 of the
period, 16 chains shifting 1,316 bits, the four-state reset simulation),
and the views check passed at SS and FF (clock-to-output within -1.73 and
-2.24 ps; the earliest clock-to-output of ``s_chan_tready``, shown and not
judged, is 118.9 ps before the model's at SS and 59.4 ps at FF). The
clock report on the final SPEF gave the ``clk`` registers 506.6 to 582.7
ps at SS (76.1 ps of skew, 124.9 in ``real_route_6``) and 302.8 to 365.6
ps at FF. ``signoff run`` at ``-j 10`` took 48 minutes and ended::

   SIGNOFF OPEN pnc_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

=============================  ============================================
Figure                         Value
=============================  ============================================
Setup slack, ``func``          +1.0 ps SS, +121.8 ps TT, +157.2 ps FF
Hold slack, ``func``           +6.0 ps SS, +8.4 ps TT, +5.1 ps FF
Setup, hold, ``shift``         +1,747.8 ps at SS (outputs); hold as ``func``
Mean ``clk`` arrival           500.9 ps SS, 375.3 ps TT, 305.4 ps FF
Port-register skew, slew       22.8 ps at SS, 29.7 ps at TT
Clock skew (sign-off)          67.8 ps
IR drop                        1.86% (13.0 mV), worst rail
Power on the workload, TT      64.96 mW (macros 46.57, clock 5.88,
                               leakage 1.22)
Cells                          92,849 synthesized, 102,493 placed,
                               16,810.1 um2, 60.50% of the core
Wire, vias                     830.6 mm, 1,144,751
DRC, LVS, routing              0 violations, 0 shorts, 0 opens
Coverage, mutants              99.64% lines, 99.54% branches; 25 of 30
                               and 18 of 20 (tool row)
=============================  ============================================

``runs/signoff.csv`` holds the figures this run recorded. The release run
(``signoff run --release``) has not been run on it.
