=====================================================================
clock_tree_1: a clock tree that meets its slew and skew when built
=====================================================================

1 Runs
======

The clock-tree stages of flow/backend.mk (``4_1_cts`` and
``4_2_cts_repair``) were run again on the placed database of
``real_route_4`` (``3_3_repair.odb``), in build folders of their own, with
4 threads. Tree figures come from ``scripts/clock_report.tcl`` and
``scripts/clock_slew.tcl`` at SS, TT and FF in ``func`` and ``shift``
(``CLOCK_CORNERS="slow SS typical TT fast FF"``, with the specification's
60 ps at TT given as ``CLOCK_SLEW_LIMITS="typical 60"``), on placement
estimates with clock wires on M5 as the flow estimates them, and on the
global route's parasitics where stated. The old tree is ``real_route_4``'s
own ``4_1_cts.odb`` and ``4_2_cts_repair.odb`` (built in ``real_route_3``),
measured the same way. The runs are listed in the following table.

==================  =========================================================
Run                 Tree
==================  =========================================================
``real_route_4``    the flow before this record
``clock_tree_1a``   registers moved from upper nets to leaves, leaves cut to
                    40 um, BUFx8 cluster buffers, slow trunk nets halved in
                    three passes
``clock_tree_1b``   as ``1a`` with six passes, repeaters on single-load nets
                    and after the port buffers, and a second slew pass after
                    the latency trim (stopped, see section 6)
``clock_tree_1c``   as ``1b`` with the trim window at the latest 1% of the
                    registers
==================  =========================================================

2 Causes
========

2.1 Leaves
----------

The routed tree of ``real_route_4`` (``5_2_route.odb`` and its SPEF, before
the ECO stage) was read net by net against the placement estimate of the
same tree, with a scratch OpenROAD script that lists each clock net's
driver, loads, half perimeter and worst load slew at TT, and the wire of
each net by layer from the routed DEF. The script is not kept in the
repository. On average the estimate holds (routed over estimated slew at the
loads: median 1.02, 90th percentile 1.15), but the leaves split in two
classes by their half perimeter:

==============  ======  ==============================  ===============
Leaf half       Leaves  Routed slew at TT, median,      Wire over half
perimeter (um)          95th percentile and worst (ps)  perimeter
==============  ======  ==============================  ===============
under 20        1,021   11.0, 15.2, 27.9                1.4
20 to 40        391     15.1, 19.4, 25.1                1.3
40 and over     339     28.8, 51.2, 86.8                1.8
==============  ======  ==============================  ===============

The global router routes leaf nets as signals, so they run on M2 to M4
(16%, 33% and 28% of their wire, against 17% on M5) at 29 ohm/um on
average, while trunk nets run on M5 and M6 at 16 ohm/um. The tree builder
and every estimate after it take 19.3 ohm/um (M5) for both. A leaf of 16
registers within 30 um (``clknet_1_0__leaf__084063_``) was estimated at
26.6 ps and routed at 86.8 ps over 110 um of wire.

Of the 339 leaves over 40 um, 317 are bottom nets of the builder's H-trees
on nets below clock gates. The builder clustered the sinks of only 20 of
its 392 trees (``CTS-0019``); the other 372, with 11,713 sinks and up to
148 on one net, went to the H-tree unclustered, and its stop criterion
leaves up to 15 sinks on a bottom net, wherever they lie::

   [INFO CTS-0027] Generating H-Tree topology for net _084063_.
   [INFO CTS-0028]  Total number of sinks: 28.
   [INFO CTS-0029]  Register sinks will be clustered in groups of up to 16 and with maximum cluster diameter of 20.0 um.
    Level 1
       Sinks per sub-region: 14
       Sub-region size: 21.1000 X 19.4081
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

``-sink_clustering_size`` 8 with ``-sink_clustering_max_diameter`` 12, and
``-sink_clustering_levels`` 2, left these trees as they were in trial runs
of the builder on three nets (the logs of those nets did not change; the
trials were stopped before the builder ended).

2.2 Trunk
---------

In the trees that the builder did cluster, a bottom net of the H-tree
drives up to 15 cluster buffers spread over its sub-region, up to 110 um
from the driver. With BUFx16f cluster buffers (2.44 fF of input each) those
nets reached 100 to 207 ps at TT in the estimate, and 41 nets of the tree
had a load over 60 ps (``clkbuf_leaf_20_clk_refit_regs/A`` 207.0 ps). No
limit below the Liberty default of 320 ps holds the builder there, since
the SDC sets no clock-path transition. These slews do not reach the clock
pins, but they add delay that varies with the wire, and they set most of
the spread inside a tree: the ungated tree alone spread over 94 ps at SS
(502.9 to 596.8 ps).

2.3 Registers on upper nets
---------------------------

The builder itself left 15 registers on 10 nets that also drive tree
buffers, and the flow added more: the clock-pin slew step of
``flow/cts.tcl`` gave groups of one register a buffer, and the latency trim
then bypassed every buffer with a single load, so that the register hung
on the upper net. ``real_route_4``'s tree had 40 registers on 13 such nets
(a register on ``clknet_3_2_0_clk_refit_regs``, 116 um from its driver,
saw 201.5 ps at TT), and the ECO stage later gave five of them a sink
buffer of their own.

3 Fix
=====

``flow/cts.tcl`` now builds the tree as follows, with names found by
query only:

* The builder gives the register clusters BUFx8 (0.88 fF of input), which
  lightens the H-trees' bottom nets.
* Every register on a net that also drives tree cells is moved to the
  nearest leaf below the same net through buffers only, so in the same
  gating domain (a new leaf buffer where there is none).
* Every leaf is cut into groups of at most 16 registers whose half
  perimeter is at most 40 um. Each group gets a copy of the leaf's driver
  at its centre, on the driver's own input net, so that no register
  changes its depth in the tree. A driver more than 20 um from its only
  group moves to the group's centre.
* Trunk nets whose loads see more than 45 ps at SS are halved the same
  way, in up to three passes, so that a parent that takes a new copy is
  checked again. A slow gate output gets an ICGx5. The port buffers are
  not copied.
* The latency trim bypasses a buffer only where it drives a single tree
  cell, never where it drives a register.
* The former clock-pin slew step (a buffer for each group of register
  pins over 60 ps at SS) is gone, since the leaf rule covers it.

4 Results
=========

Every figure below is on placement estimates, from the stage named. Skew
is the spread of the rising clock arrival over the 20,155 ``clk``
registers in ``func``; in ``shift`` the gates are held open and only the
1,733 registers of the ungated tree are timed, so that row gives the
ungated tree alone. Slew is the worst at any clock pin of a register or
macro, in ps, with the count over 60 ps at TT. The tree before and after
this change compares as follows.

================================  ===================  ===================
Figure                            ``real_route_4``     ``clock_tree_1a``
================================  ===================  ===================
Skew func SS (min to max)         140.9 (480.4-621.3)  79.1 (546.8-625.9)
Skew func TT                      120.8 (363.9-484.7)  71.3 (409.4-480.7)
Skew func FF                      109.3 (298.8-408.1)  66.8 (333.1-399.9)
Skew shift SS (ungated tree)      93.9 (502.9-596.8)   65.5 (560.4-625.9)
Skew shift TT                     86.1 (382.8-468.9)   60.3 (420.4-480.7)
Skew shift FF                     82.3 (316.5-398.8)   56.7 (343.2-399.9)
Skew func SS after ``4_2``        138.4 (478.1-616.6)  76.2 (544.9-621.0)
Macros func SS (planned early)    435.5-462.4          475.1-497.2
``pclk`` skew func SS             67.2                 54.3
Clock-pin slew SS, TT, FF         201.0, 201.5, 207.2  45.3, 34.5, 29.1
(``func`` and ``shift`` alike)
Clock pins over 60 ps at TT       3 (13 after repair)  0 (0 after repair)
Tree pins over 60 ps at TT        203                  29
Registers on upper nets           40 on 13 nets        0
Leaves over 40 um                 339                  3
Tree buffers                      2,605                3,208
WNS, TNS after the tree           -138.8 ps, -42.3 ns  -118.4 ps, -40.9 ns
Worst hold after the tree         -99.9 ps             -114.8 ps
Setup repair (``4_2``)            196 buffers, 497     210 buffers, 427
                                  cells resized        cells resized
Hold buffers (``4_2``)            552 (RSZ-0064, not   7,202 (every endpoint
                                  all repaired)        within the margin)
WNS, TNS after ``4_2``            -20.2 ps, -40.2 ps   -9.1 ps, -25.4 ps
Worst hold after ``4_2``          -60.6 ps             +0.3 ps
Design area after ``4_2``         28,260 um2           28,468 um2
================================  ===================  ===================

The builder's log of ``clock_tree_1a`` gives::

   [INFO CTS-0051] Sink buffer is BUFx8_ASAP7_75t_L.
   Registers moved from upper nets to leaves: 15, new leaf buffers for the rest: 0
   Leaf buffers added by span and count: 513
   Trunk pass 0: 61 nets changed, 1 slow nets left on gates or ports
   Trunk pass 1: 33 nets changed, 5 slow nets left on gates or ports
   Trunk pass 2: 21 nets changed, 6 slow nets left on gates or ports
   Trunk buffers copied for slew: 100, gates sized to ICGx5: 15
   Trim window 566.1 +- 20.0 ps at SS over 20155 registers
   Latency trim: 19 buffers bypassed, 34 added

The mean insertion delay rose from 535.0 to 572.4 ps at SS. The spread
left is mostly between domains: the 1,733 registers of the ungated tree
arrive at 599.4 ps on average, against 559.0 to 576.4 ps for the gated
domains, and the trim can delay an early branch but not advance a late
one. Of the 29 tree pins over 60 ps at TT (27 of them in ``clk``), the
worst are the nets after the port buffers (121.1 ps in ``clk`` and
137.0 ps in ``pclk`` at the root buffers) and upper nets of the ungated
tree (135.1 ps), which the three passes did not reach. None of them is a
clock pin.

5 Global route
==============

The repaired tree of ``clock_tree_1a`` was taken through
``flow/route_global.tcl`` with ``GRT_QUICK = 1`` (no repair on the route's
parasitics), 4 threads, in 49 min. The overflow cleared in the router's
extra rounds with the clock rule on 174 nets of the ungated trunk::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              538454        277851           51.60%             0 /  0 /  0
   M5             1247996        207041           16.59%             0 /  0 /  0
   M6              944597        195991           20.75%             0 /  0 /  0
   Total          5602331       1434809           25.61%             0 /  0 /  0

The stage's ``write_spef`` failed (``RCX-0134``, no extraction data), so
the clock scripts were given ``CLOCK_GLOBAL_ROUTE = 1`` and estimate the
parasitics of ``5_1_grt.odb`` from its route, with leaves on the layers
that the router gave them. The old tree was not routed again in this
record. The routed figures of ``real_route_4`` (final database and SPEF,
after the ECO stage's 31 sink buffers) stand beside them in the
following table.

==========================  ===================  ===================
Figure                      ``real_route_4``,    ``clock_tree_1a``,
                            routed, after ECO    global route
==========================  ===================  ===================
Skew func SS (min to max)   127.6 (457.8-585.4)  99.0 (543.4-642.5)
Skew func TT                n/a                  86.1 (409.2-495.3)
Skew func FF                97.1 (283.7-380.9)   79.1 (334.2-413.4)
Skew shift SS (ungated)     n/a                  69.4 (573.1-642.5)
Clock-pin slew SS, TT, FF   n/a, 70.9, n/a       48.1, 37.5, 33.6
Clock pins over 60 ps, TT   14 (sign-off)        0
Tree pins over 60 ps, TT    n/a                  41
==========================  ===================  ===================

Skew on the global route is 20 ps above the placement estimate, all of it
at the late end (642.5 against 625.9 ps, in the ungated tree). WNS and TNS
on the route's parasitics are -99.6 ps and -13.3 ns and the worst hold
-22.7 ps, before any repair there; ``real_route_4``'s figures at that
stage (-44.3 ps, -10.4 ns, -14.4 ps) came after its repair and are not
comparable.

6 Other trials
==============

``clock_tree_1b`` stopped after its latency trim::

   Error: cts.tcl, 625 wrong # args: should be "foreach varList list ?varList list ...? command"

OpenROAD reads the stage script as it runs, and ``flow/cts.tcl`` had been
edited for the next trial in the meantime. Its tree figures were not
taken.

``clock_tree_1c`` (six passes, repeaters after the port buffers, trim
window at the latest 1%) reached 0 clock pins over 60 ps at TT (45.2 ps at
SS, 34.3 at TT, 29.0 at FF) and 22 tree pins over 60 ps, but its trim
target was 659.3 ps against a mean of 608.4 ps, so the trim delayed most
branches: skew 103.0 ps at SS (614.9 to 718.0), 81.4 at TT and 75.2 at FF,
and a mean insertion of 657.3 ps. WNS and TNS after the tree were
-114.0 ps and -58.2 ns. Its repair stage was stopped during hold repair,
and it was not taken into the flow. Its macro taps came within 12.1 ps of
their targets.

7 Open
======

* Hold buffers: ``4_2_cts_repair`` inserted 7,202 hold buffers on the new
  tree against 552 on the old one, and closed every endpoint to its
  10 ps margin where the old run left -60.6 ps. After the tree, 1,008 D
  pins missed hold at FF (-27.2 ns in all) against 797 (-18.0 ns), most
  of them the SRAM wrappers' write registers (``wdata_q``). Why each
  buffer repairs so much less than before was not found. The worst of
  them at FF on the tree of ``clock_tree_1a``, ``u_table_writer.word_ring[279]``
  to ``u_sram_table.wdata_q[23]``, is launched from a gated leaf at
  303.8 ps and captured in the ungated tree at 396.9 ps, behind two
  copied trunk buffers of 49.6 and 40.2 ps (``clkbuf_split_609`` and
  ``clkbuf_split_612``, on nets that the three passes left slow), so the
  late ungated tree is the first suspect.
* Macro taps: ``u_sram_grid_a2`` and ``u_sram_grid_b2`` are clocked
  31.0 ps before their target (111 ps of early skew against the planned
  80 ps), and ``u_sram_dec`` with ``u_sram_table`` 10.7 ps before; the
  old tree held every channel within 24.9 ps.
* 29 tree pins over 60 ps at TT on placement estimates and 41 on the
  global route (section 4), none of them a clock pin, and the 6 slow gate
  outputs that an ICGx5 did not cure. Six passes and repeaters after the
  port buffers brought them to 22 in ``clock_tree_1c``. The same with the
  trim window at the mean (``clock_tree_1b``) is still to be measured.
* The tree has not been routed in detail nor judged by sign-off. The
  next route and ECO run will show whether the ECO stage still needs its
  clock-sink buffers.
