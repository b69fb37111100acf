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

3 State
=======

At the time of this record the detailed route was running. The ECO
rounds, the GDS, the views and the whole sign-off follow in the same
build folder.
