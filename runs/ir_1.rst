======================================
ir_1: the VSS rail below the macro row
======================================

1 Miss
======

The whole sign-off of ``real_route_6`` failed the static IR drop on VSS
(the limit is 3% on each rail)::

   FAIL  ir           1 of 2 items passed, 1783 s
           fail drop/VSS: 4.1869 % (at most 3), 29.3 mV at clkbuf_0_clk (139.212, 89.64)

The average VSS drop was 2.94 mV, a tenth of the worst. Only 38 cell pins
were over 21 mV, all on one row segment at y = 89.640 um between x = 132 and
148 um, where the placer had put the root of the ``clk`` tree
(``clkbuf_0_clk``, ``clkbuf_0_clk_regs``, ``clkbuf_macro_tap_2``, three
trim buffers and two delay buffers, 4 to 22 uW each).

2 Cause
=======

The rows stop 1.08 um below the macro row (``flow/floorplan.tcl``), so the
last full row, from 89.370 to 89.640 um, has its VSS rail at 89.640 um. The
macro grid's halo was also 1.08 um, and it ended exactly on that rail.
Inside the halo pdngen cuts the core grid's M5 straps, which ended at
89.123 um below the macro row, so no M2-to-M5 via stack could reach that
rail. A probe of the final database counted the via stacks on each rail
near the macro row:

=========  ======  ==================================
Rail       Net     Via stacks M2 to M5 (VIA23 to 45)
=========  ======  ==================================
88.560     VSS     51
89.100     VSS     51
89.370     VDD     51
89.640     VSS     24 (none under the macro row)
=========  ======  ==================================

The rail was fed only beyond the ends of the macro row, through some 95 um
of M1 and M2 rail. ``real_route_4`` had the same grid, and its VSS drop of
2.86% was near the limit for this reason. The new tree put its root on
that row and took it over.

3 Fix
=====

The macro grid's bottom halo is now 0.945 um (``flow/pdn.tcl``), so that it
ends halfway between the VSS rail at 89.640 um and the VDD rail at 89.910
um, inside the macro's row halo where no cell is placed. The pdn stage of
the flow, run on ``real_route_6``'s ``2_2_scan.odb``, then gave the rail 51
via stacks and the M5 straps below the macro row an end at 89.663 um.

The fix was judged on ``real_route_6``'s final database without a new
route. The 27 via stacks and the 27 M5 strap ends that the new grid adds on
that rail were copied into a copy of ``6_final.odb``, and ``signoff run
--only ir`` was run on it (signal wires were left as they were, since the
check reads only the supply nets)::

   PASS  ir           2 of 2 items passed, 1068 s
           drop/VSS pass 1.4789 % (at most 3), 10.4 mV at hold12756 (122.661, 142.56)
           drop/VDD pass 1.8567 % (at most 3), 13 mV at hold12756 (122.661, 142.83)

================  ==================  ==================
Rail              ``real_route_6``    With the via stacks
================  ==================  ==================
VSS, worst        4.19% (29.3 mV)     1.48% (10.4 mV)
VDD, worst        1.86% (13.0 mV)     1.86% (13.0 mV)
================  ==================  ==================

4 Open
======

The patched database is not a layout of the flow: its added vias were not
checked against the signal wires. The change reaches a routed layout only
through a new run from the pdn stage (``real_route_7``).
