====
Runs
====

1 Table
=======

Each run that decided something is listed below, oldest first. Timing is at
the slow corner (SS, 0.63 V, 100 C) with ideal clocks and placement
parasitics (propagated clocks from the clock tree on), as the flow's own
stage report gives it. Overflow is the global router's total after its
extra rounds, and the DRC count is the detailed router's. Area is the design area
with macros, in um2. Every figure rests on the typical-only SRAM view and is
an estimate. The routed runs (``real_route_3`` and after) give timing on
extracted parasitics, setup at SS and hold at FF in ``func``, and the DRC
count of the detailed router's last iteration.

The runs are given in the following table.

=====================  ===========  ==============  ========  =========  =========  ========  =======  ======
Run                    Design       Stage reached   WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC      Area
=====================  ===========  ==============  ========  =========  =========  ========  =======  ======
scratch_floorplan_1    scratch top  floorplan       n/a       n/a        n/a        n/a       n/a      16,730
scratch_place_1        scratch top  3_3_repair      -104.0    -1,394     -15.1      n/a       n/a      18,025
scratch_place_2        scratch top  3_3_repair      -106.6    -1,196     -15.5      n/a       n/a      18,042
scratch_early_1        scratch top  3_3_repair      n/a       n/a        n/a        n/a       n/a      18,042
real_synth_1           pnc_top      synthesis       n/a       n/a        n/a        n/a       n/a      28,753
real_synth_2           pnc_top      synthesis       n/a       n/a        n/a        n/a       n/a      25,098
real_place_1           pnc_top      3_3_repair      -187.0    -320,349   -14.1      n/a       n/a      27,979
real_place_2           pnc_top      3_3_repair      -50.7     -1,056     -14.2      n/a       n/a      27,193
real_route_1           pnc_top      4_2_cts_repair  -72.4     -4,611     -76.3      0         n/a      29,189
real_place_3           pnc_top      3_3_repair      -89.3     -461       -15.2      n/a       n/a      27,199
real_place_4           pnc_top      3_3_repair      -1.1      -2.4       -15.1      n/a       n/a      26,978
real_route_2_drt       pnc_top      5_2 (stopped)   n/a       n/a        n/a        0         71,162   n/a
real_route_2_tree      pnc_top      4_2_cts_repair  -46.4     -1,080     -91.6      stopped   n/a      28,880
real_place_5           pnc_top      3_3_repair      -0.06     -0.06      -15.5      n/a       n/a      26,994
real_place_6           pnc_top      3_3_repair      -0.48     -0.94      -15.4      n/a       n/a      26,991
real_route_3_tree      pnc_top      4_2_cts_repair  -20.2     -40.2      -60.6      n/a       n/a      28,260
real_route_3           pnc_top      6_final, GDS    -38.7     -1,608     -55.4      0         37,224   28,260
real_route_3_eco       pnc_top      6_final, GDS    -38.7     -1,606     -55.4      0         37,224   28,260
real_route_4           pnc_top      6_final, GDS    -9.0      -85        -14.7      0         0        28,340
=====================  ===========  ==============  ========  =========  =========  ========  =======  ======

2 Records
=========

* ``scratch_floorplan_1.rst``: macro row overlap and the outline grid.
* ``scratch_place_1.rst``: supply connections of repair cells and the scan
  enable tree (runs ``scratch_place_1`` and ``scratch_place_2``).
* ``scratch_early_1.rst``: reset port budgets at the early sign-off check.
* ``real_synth_1.rst``: first synthesis of the RTL, size against the plan.
* ``real_synth_2.rst``: synthesis at one lane and the choice of ``LANES``.
* ``real_place_1.rst``: first placement of the real RTL, the refit accumulators.
* ``real_place_2.rst``: placement of the re-timed RTL, ABC's relaxation to the
  deepest cone.
* ``real_route_1.rst``: first pass from placement to GDS and sign-off.
* ``real_place_3.rst``: clock gates with a tied enable removed before
  placement; the grid writer's sum stage as the deepest cone.
* ``real_place_4.rst``: placement with the grid writer's sum stage split.
* ``real_route_2.rst``: detailed route attempts on the pre-freeze layout
  (``real_route_2_drt``), clock tree of the frozen RTL
  (``real_route_2_tree``), the causes of the router's violations.
* ``real_place_5.rst``: placement at a target density near the uniform one
  (``real_place_5``) and at 0.63 (``real_place_6``).
* ``real_route_3.rst``: scan chains reordered along the clock leaves, the
  clock tree, repair, global and detailed route of ``real_place_5``, GDS and
  the first whole sign-off run (``real_route_3_tree``, ``real_route_3``).
* ``real_route_4.rst``: ``make signoff`` from a clean checkout with the
  flow's defaults: global route with repair, the router to no violation,
  the ECO stage's repairs, GDS and the whole sign-off run.
* ``rtl_check_1.rst``: the rtl check's memory, the slicer thresholds and
  the check's result; synthesis and outline of the changed RTL.
* ``rtl_check_2.rst``: the factor unit's carry-save registers at the rtl
  check, a merged operand select as the cause.
* ``mutants_1.rst``, ``mutants_2.rst``: mutant scores and survivors.
* ``dft_1.rst``: scan chains and lane stage use before stitching was a stage.
