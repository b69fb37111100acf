=================================================================================
repeat_1: orders that followed memory addresses, and a check that a stage repeats
=================================================================================

1 Finding
=========

``make signoff FLOW_CORES=8`` was started in a clean clone at ``8037a14``
with an empty build folder (run ``real_route_8``, runs/real_route_8.rst).
Its content is that of release 1.0 (``58891d7``), whose build is
``real_route_7``'s. Each stage's database was compared byte for byte with
``real_route_7``'s as it was written, which gave the following table.

=========================  ==========================================
Stage output               Against ``real_route_7``
=========================  ==========================================
``1_synth.v``, ``.odb``    equal
``2_1`` to ``2_3``         equal
``3_1_global``             equal
``3_1_stitch``             equal
``3_2_detail``             equal
``3_3_repair``             equal
``4_1_cts``                differs
``4_2_cts_repair``         differs (6,133 hold buffers against 6,152)
=========================  ==========================================

The DEFs of the two ``4_1_cts`` databases differ in 195 scan-input
connections and nowhere else. The tree is the same, and both stage logs
give the same reorder figures::

   Scan links within one leaf net: 4712 of 20272 before, 17387 after

So the chains hold the same links per leaf net, in a different order.

2 Causes
========

2.1 The scan reorder
--------------------

flow/scan_reorder.tcl grouped the flops of each chain run by leaf net in a
Tcl array keyed by the database's object handles. A handle's text holds a
memory address, which differs from one run to the next, and the array
lists its keys in an order that follows their text. The groups were then
sorted by their mean position in the stitched order, and groups with the
same mean position kept the array's order. The left-over buffers were
removed in the handles' sorted order as well, which changes the order in
which the database reuses the freed entries.

The tree stage itself summed the register arrivals for its trim window in
the order of an array keyed by handles (flow/cts.tcl), which can change the
sum's last bit and with it a decision at the window's edge. That did not
happen here, since the tree came out the same.

Fix (commit ``3b1db41``): the groups are keyed by their leaf nets' names
and sorted by name before the sort by mean position, buffers are removed
in the order of their nets' names, and the trim walks the tree's own
breadth-first order.

2.2 The mirroring pass
----------------------

With the first fix, the tree stage was run twice on ``real_route_8``'s
``3_3_repair`` database, side by side at three threads, and gave two equal
databases. The tree repair (``4_2_cts_repair``) was then run twice on that
``4_1_cts`` database in the same way. Its two databases differ in one
cell::

   < - _150296_ XNOR2x2_ASAP7_75t_R + PLACED ( 183330 29970 ) FS ;
   > - _150296_ XNOR2x2_ASAP7_75t_R + PLACED ( 183330 29970 ) S ;

and the logs give ``Mirrored 38665 instances`` and ``Mirrored 38666
instances``. Every other line of the two DEFs, the hold buffers included,
is the same. ``optimize_mirroring`` takes the cells in an order that
follows their places in memory, and after the multi-threaded repairs that
layout differs from run to run. Three sessions that only read the
``4_1_cts`` database and mirrored it gave the same DEF (35,489 cells
mirrored each time).

Fix (commit ``839734b``): ``optimize_mirroring_fresh`` in flow/setup.tcl
writes the database, mirrors it in a one-thread openroad session that only
reads it, and copies the changed orientations and origins back. On the
``4_1_cts`` database its result equals the DEF of a plain mirroring in a
fresh session. The placement stages (``3_2``, ``3_3``) and the tree repair
(``4_2``) use it. In ``3_2_detail`` it mirrors two cells otherwise than
the pass inside the stage's own session did (``grid_write_data[187]`` and
``u_sram_grid_a1.wdata_q[53]``), so every stage from ``3_2`` on now gives
other databases than ``real_route_7``'s.

3 Check
=======

scripts/repeat_stage.sh runs one stage twice side by side on one input
database and fails unless both databases are byte-identical::

   scripts/repeat_stage.sh STAGE [THREADS]

With both fixes, stages ``3_2_detail`` to ``5_1_grt`` were run twice, one
after the other in each of two build folders side by side, at three
threads, from ``real_route_8``'s ``3_1_stitch`` database (the stage
scripts called as the Makefile calls them). The databases compare as
follows.

==================  ====================================  ===============
Stage               MD5 of both runs                      Result
==================  ====================================  ===============
``3_2_detail``      ``94f09ef6d9e9f000986554396c274da2``  equal
``3_3_repair``      ``8407cdd2c3a4f0029b75cca582c80ae6``  equal
``4_1_cts``         ``338458149719099e52ee8b1230612420``  equal
``4_2_cts_repair``  ``12293b2239545d3caaa398d0f059b1f2``  equal
``5_1_grt``         ``d68c77c1...`` and ``a4529c7d...``   files differ
==================  ====================================  ===============

The two ``5_1_grt`` databases give the same DEF, the same route guides
(``write_guides``) and the same guides in the database's own order for
every net, and their logs are the same but for times. The files differ by
8 bytes in length and from byte 55,775,369 on. What differs was not traced,
and the detailed route was not run twice, so it is not known whether the
difference reaches the routed database.

The script itself was run as follows.

==========================================  =======================  ==========
Run                                         Flow                     Result
==========================================  =======================  ==========
``scripts/repeat_stage.sh 3_3_repair 3``    head (both fixes)        pass
``scripts/repeat_stage.sh 4_1_cts 3``       ``8037a14`` (no fix)     fail
==========================================  =======================  ==========

The second run, on the flow of ``8037a14`` with the script copied into its
work tree, is the check's failing input:
it gave ``4bfd7879ea517f6022b56bc26233b643`` and
``ee593381f3a19a5821db35fdcdfcbefe`` from ``real_route_8``'s
``3_3_repair`` database.

4 Open
======

* Release 1.0 (``58891d7``) holds neither fix. A clean ``make signoff`` of
  its content gives other databases from the tree stage on than
  ``real_route_7``, the build whose figures the README gives
  (runs/real_route_8.rst).
* The stages after ``5_1_grt`` (detailed route, ECO rounds, finish) were
  not repeated, and the ECO stage's Tcl was not examined for orders that
  follow memory. The global route's databases differ as files (section 3).
* No whole ``make signoff`` has run with both fixes, so the head has no
  routed figures of its own.
