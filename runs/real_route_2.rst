=====================================================
real_route_2: detailed route attempts and their cause
=====================================================

1 Runs
======

Three runs are recorded here.

* The detailed route of real_route_1's global route (RTL of ``b6b31c2``,
  flow of ``8861401``), with 11 threads, ``ROUTE_ITERATIONS = 24`` and
  ``ROUTE_ALLOW_DRC = 1``, then once more with ``ROUTE_ITERATIONS = 1``.
* The clock tree, repair and global route of real_place_4 (frozen RTL,
  flow of ``df3b06f``), with 4 threads.
* A global route of that database with other layer adjustments and a clock
  rule of twice the spacing only (section 5), with 12 threads.

2 Detailed route of real_route_1
================================

The fill step placed 128,199 fill and decap cells, pin access took 11 min,
and the router's first iteration took 72 min with 11 threads (peak 22.7 GB).
It ended with 71,162 violations::

   [INFO DRT-0199]   Number of violations = 71162.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    615      0    656      0    132      0     78      0
   EOL                  0      0   2104      0    626      0    415      0     31      0     37      0     13
   Metal Spacing      784      0   1198      0   2439      0    322      0   2199      0   1006      0     80
   Recheck             40      0   6895      0   5414      0   1682      0    426      0     93      0     16
   Rect Only            0      0      0      0      0      0      0      0  15367      0   1249      0     30
   Short              132      1   6463    241   2140     57    543     88    784     21    548      3     18
   eolKeepOut           0      0  11460      0   2046      0   1989      0    412      0    192      0     42

The second iteration reached 10% of the die in 11.2 min, 2.6 times the pace
of the first (4.3 min), so the 24 iterations could not end within the
session and the run was stopped. The run with ``ROUTE_ITERATIONS = 1``
repeated the first iteration (79 min, the same 71,162 violations) and then
began a second one, since the router's last iteration is counted from 0; it
was stopped there too. No routed database, ECO, fill, GDS or whole sign-off
run came out of these runs.

3 Clock tree and global route of real_place_4
=============================================

==================================  =========================================
Figure                              Value
==================================  =========================================
Clock tree                          20 min; 384 gates sized to ICGx3; trim
                                    529.7 +- 20 ps at SS over 20,155
                                    registers, 18 buffers bypassed, 34 added
WNS, TNS after the tree             -114.2 ps, -7.0 ns
Repair after the tree               30 min; 14,467 hold buffers for 13,300
                                    endpoints, not all repaired (RSZ-0064)
WNS, TNS, worst hold after repair   -46.4 ps, -1.08 ns, -91.6 ps
Design area after repair            28,880 um2 (62% of the core)
==================================  =========================================

After the tree the worst setup paths run from the input ``s_grid_tvalid``
to the enable checks of fine clock gates. The port's budget follows the
registers' clock arrival (529.7 ps), and the gates take the clock about
140 ps earlier (378 to 396 ps)::

   Startpoint: s_grid_tvalid (input port clocked by clk)
   Endpoint: _156292_ (rising clock gating-check end-point clocked by clk)
                         529.7  529.7   clock network delay (propagated)
                         378.2 1378.2   clock network delay (propagated)
                               -114.2   slack (VIOLATED)

The global route of this database, with the stage's adjustment of 0.25 on
every layer, had not cleared its overflow after 45 extra rounds (against 19
for real_route_1) and was stopped.

4 Diagnosis
===========

The violations of the first iteration fall into two groups.

* M5 and M6: 15,367 and 1,249 ``Rect Only`` violations and 2,199 and 1,006
  spacing violations. Every layer from M2 to M7 is ``RECTONLY`` in the
  kit's technology LEF, and the clock nets, which are routed on M5 to M7,
  carry the rule of ``flow/cts_repair.tcl`` with twice the width and twice
  the spacing there. A wire of twice the width joined to a via or to a wire
  of another width is not one rectangle.
* M2 and M3: 11,460 and 2,046 end-of-line keep-out, 6,463 and 2,140 shorts
  and 6,895 and 5,414 rechecks. Global route had left M2 at 37.8% and M3 at
  33.4% of their derated capacity but M5 at 12.1% and M7 at 2.3%, so the
  short nets crowd the pin-access layers. Of the 15,386 hold buffers of
  real_route_1's repair, 11,995 end on an SI pin: scan links from a flop's
  QN to the next flop, whose clocks differ by the skew between branches of
  the tree. They add about 13% to the cells and nets to be routed.
  Global placement sets its target density to the uniform density plus
  0.20 (0.510 and 0.700 here), so the placement picture of real_place_4
  (``runs/real_place_4.png``) shows the logic packed into the middle of the
  south band with empty area at its corners, and the tree and the hold
  buffers then go into the same area.

5 Global route with other adjustments
=====================================

The global-route stage was run on the repaired tree of real_place_4 with a
copy of ``flow/route_global.tcl`` (``GRT_QUICK = 1``) that set the layer
adjustments to 0.60 on M2, 0.50 on M3, 0.25 on M4 and 0.15 on M5 to M7, and
assigned a clock rule of the default width and twice the spacing on M5 to
M7. The derated capacity became::

   M2         Horizontal    1349591        472410          65.00%
   M3         Vertical      1832130        903991          50.66%
   M4         Horizontal    1402346       1043538          25.59%
   M5         Vertical      1511321       1247996          17.42%

The overflow was not cleared after 47 extra rounds. The router then dropped
the clock rule of a root net to relieve congestion
(``GRT-0273 Disabled NDR (to reduce congestion)``) and ran its extra rounds
again; it had overflow after 51 more, and the run was stopped after 80
minutes. Moving capacity from M2 and M3 to the upper layers therefore
does not clear the overflow of this placement by itself, which points to the
local density of the placement (section 4). The detailed route with the
spacing-only clock rule was not reached, so its effect on the ``Rect Only``
count is not measured.

6 Next steps
============

* Clock rule of twice the spacing and the default width on M5 to M7.
* Layer adjustments of the global route raised on M2 and M3 and lowered
  above M4, set in the global-route stage only.
* A global placement target density nearer the uniform density, so that
  the logic spreads over the south band and leaves room for the tree and
  hold buffers where they are needed.
* Scan links that fail hold: order each chain along the clock tree's
  leaves after the tree is built, so that a link joins flops of one leaf
  buffer, before adding hold buffers.
* Fine clock gates' enable checks: the gates take the clock about 140 ps
  before their registers, which the enable paths from ports pay.
