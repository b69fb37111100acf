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

The scratch-top runs (``scratch_floorplan_1``, ``scratch_place_1``,
``scratch_place_2`` and ``scratch_early_1``) were made on a flow bring-up
netlist that the repository does not hold. That netlist had two multiply-add
lanes, a tap-solver stub, the APB registers and the eight macro wrappers,
and it is not ``pnc_top``. These runs cannot be repeated from the
repository, and their figures say nothing about the block. They are kept for
the flow faults that they found, which the records describe.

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
clock_tree_1a          pnc_top      4_2_cts_repair  -9.1      -25.4      +0.3       n/a       n/a      28,468
real_place_7_derived   pnc_top      3_2 (stopped)   -664.9    n/a        -15.4      n/a       n/a      n/a
real_place_7           pnc_top      3_3_repair      -1.6      -6.6       -15.3      n/a       n/a      26,916
clock_tree_1c          pnc_top      4_1_cts         -114.0    -58,233    -109.9     n/a       n/a      27,952
eco_1                  pnc_top      5_3_eco_2       -2.9      -3         -0.4       0         0        28,348
real_place_8           pnc_top      3_3_repair      +0.1      0          -14.5      n/a       n/a      26,795
real_route_5_tree      pnc_top      5_1_grt         -60.6     -15,657    -17.1      0         n/a      n/a
eco_2                  pnc_top      5_3_eco_3 (1)   +0.3      0          +5.0       n/a       n/a      28,349
clock_tree_2a          pnc_top      4_2_cts_repair  -17.6     -17.6      -6.5       n/a       n/a      28,163
clock_tree_2b          pnc_top      4_1_cts         -141.0    -31,597    -281.9     n/a       n/a      27,697
clock_tree_2a_grt      pnc_top      5_1_grt         -46.8     -5,200     -6.3       0         n/a      28,209
real_route_6           pnc_top      6_final (2)     +0.6      0          +5.0       0         0        28,327
ir_1                   pnc_top      6_final (3)     n/a       n/a        n/a        n/a       n/a      n/a
mutants_5              pnc_top      mutants (4)     n/a       n/a        n/a        n/a       n/a      n/a
mutant_proofs_1        pnc_top      formal (4)      n/a       n/a        n/a        n/a       n/a      n/a
clock_tree_3           pnc_top      4_1_cts         -553.7    -210,612   -689.1     n/a       n/a      n/a
clock_tree_4           pnc_top      4_1_cts         -157.2    -8,988     -144.4     n/a       n/a      n/a
real_route_7           pnc_top      6_final (5)     +1.0      0          +5.1       0         0        28,230
mutants_6              pnc_top      mutants (4)     n/a       n/a        n/a        n/a       n/a      n/a
release_1              pnc_top      6_final (6)     +1.0      0          +5.1       0         0        28,230
release_2              pnc_top      6_final (6)     +1.0      0          +5.1       0         0        28,230
real_route_8           pnc_top      6_final (7)     +0.7      0          +0.6       0         0        28,225
repeat_1               pnc_top      5_1_grt (8)     n/a       n/a        n/a        n/a       n/a      n/a
real_route_9           pnc_top      6_final (9)     +0.45     0          +1.6       0         0        28,232
repeat_2               pnc_top      6_final (10)    n/a       n/a        n/a        n/a       n/a      n/a
real_route_10          pnc_top      6_final (11)    +0.45     0          +1.6       0         0        28,232
release_3              pnc_top      6_final (12)    +0.45     0          +1.6       0         0        28,232
mutants_7              pnc_top      mutants (13)    n/a       n/a        n/a        n/a       n/a      n/a
real_route_11          pnc_top      4_2_cts_repair  -52.9     -129,412   -52.5      n/a       n/a      27,542
real_route_12          pnc_top      6_final (14)    +12.8     0          +3.5       0         0        29,200
real_route_13          pnc_top      6_final (15)    +12.8     0          +3.5       0         0        29,202
real_route_14          pnc_top      6_final (16)    +12.8     0          +3.7       0         0        29,209
=====================  ===========  ==============  ========  =========  =========  ========  =======  ======

(1) Repaired, not routed: timing of the ECO session on sign-off's SPEFs of
its input (``runs/eco_2.rst``).

(2) GDS and the whole sign-off (``runs/real_route_6.rst``, section 7):
SIGNOFF FAIL with crossings and ir failed, clocks and mutants open.

(3) Sign-off's ir check alone, on a copy of ``real_route_6``'s final
database with the via stacks of the new power grid added (VSS 1.48%).

(4) No layout was made: the mutants check at ``patience`` 40
(``mutants_5``), the equivalence proofs of mutants 9 and 24 on
``pnc_divider`` and ``pnc_tap_solver`` (``mutant_proofs_1``), and the
mutants check's tool row tried again (``mutants_6``).

(5) GDS and the whole sign-off (``runs/real_route_7.rst``, section 7):
SIGNOFF OPEN, 28 checks passed, mutants open as a tool row.

(6) ``signoff run --release`` on ``real_route_7``'s build at ``d5155f7``
(``release_1``) and at release 1.0, ``58891d7`` (``release_2``), both in
``runs/release_1.rst``: SIGNOFF FAIL, 29 checks passed, mutants failed.

(7) ``make signoff`` of release 1.0's content (``8037a14``) from an empty
build folder, without a restart (``runs/real_route_8.rst``): slack from
sign-off's check of the ECO round's result, hold the worst over SS, TT and
FF; SIGNOFF FAIL, 27 checks passed, rebuilt failed on the committed views,
mutants open.

(8) Stages ``3_2_detail`` to ``5_1_grt`` run twice side by side with the
fixes of the scan reorder's and the mirroring's orders, and
scripts/repeat_stage.sh on the flow before and after them
(``runs/repeat_1.rst``): no timing figures.

(9) ``make signoff`` of ``1b4e0fd`` from an empty build folder, stopped once
in the global route and resumed from its content stamps
(``runs/real_route_9.rst``): slack from sign-off's whole run, hold the worst
over SS, TT and FF; SIGNOFF FAIL, 27 checks passed, rebuilt failed on the
views of release 1.0 that were committed at that commit, mutants open.

(10) ``real_route_9`` and the clean run ``real_route_10`` compared stage by
stage, and the global route's file difference traced
(``runs/repeat_2.rst``): no timing figures of its own.

(11) ``make signoff`` of ``1b4e0fd`` in a clean clone with an empty build
folder, without a stop (``runs/real_route_10.rst``): every database and
view equal to ``real_route_9``'s; SIGNOFF OPEN, 28 checks passed, the
rebuilt check among them, mutants open as a tool row.

(12) ``signoff run --release`` at ``fd5a242`` (release 1.1) on
``real_route_10``'s build (``runs/real_route_10.rst``, section 4):
SIGNOFF FAIL, 29 checks passed, mutants failed, the record check finding the committed figures again.

(13) No layout was made: the mutants check on ``5353e1c`` with the
``round_ties`` case (26 of 30, 18 of 20), and an undecided proof of mutant 8
(``runs/mutants_7.rst``).

(14) GDS and the whole sign-off of the mended RTL (``runs/real_route_12.rst``):
SIGNOFF FAIL, 28 checks passed, electrical failed on 12 clock pins below
one fine clock gate. Overflow is the global route stage's, timing is
sign-off's on the ECO round's result.

(15) ``real_route_12``'s build with the routed ECO that sizes up tree
drivers (``runs/real_route_13.rst``): SIGNOFF FAIL, 28 checks passed,
clocks failed on the port registers' skew (67.1 ps at SS).

(16) ``real_route_13``'s build with the routed ECO that restores an
up-sized tree driver's latency (``runs/real_route_14.rst``): SIGNOFF PASS,
29 checks passed.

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
* ``views_1.rst``: hand-off views of ``real_route_4``'s final database, the
  timing models' derates and the views check.
* ``real_place_7.rst``: synthesis with the slicer table and flops named
  after their RTL bits, the frozen outline, chain ends on reset flags
  (``real_place_7_derived``, ``real_place_7``).
* ``eco_1.rst``: the ECO stage in rounds on sign-off's parasitics, one
  round on ``real_route_4``'s ECO result, and the cause of DRT-1231 in the
  ECO stage's router.
* ``real_place_8.rst``: placement of the RTL with the factor fix, from an
  empty build folder.
* ``real_route_5_tree.rst``: the new clock tree and the global route on
  ``real_place_7``.
* ``rtl_check_1.rst``: the rtl check's memory, the slicer thresholds and
  the check's result; synthesis and outline of the changed RTL.
* ``clock_tree_1.rst``: why clock pins were slow and registers hung on
  upper nets, the leaf and trunk rules of the clock-tree stage, and the tree
  before and after on placement estimates and on the global route
  (``clock_tree_1a`` to ``clock_tree_1c``).
* ``rtl_check_2.rst``: the factor unit's carry-save registers at the rtl
  check, a merged operand select as the cause.
* ``mutants_1.rst``, ``mutants_2.rst``: mutant scores and survivors.
* ``mutants_3.rst``: every survivor examined again, the ports judged in every
  cycle, and the reset runs (25 of 30, 17 of 20).
* ``mutants_4.rst``: the APB response held between accesses, checked by the
  bench (25 of 30, 18 of 20).
* ``ir_1.rst``: the VSS rail below the macro row, cut off from the M5
  straps by the macro grid's halo.
* ``clock_tree_3.rst``: bounds on the gates' enable slack and on the load
  of a net in the latency trim (``clock_tree_3``, ``clock_tree_4``).
* ``real_route_7.rst``: ``make signoff`` with the grid, crossing and tree
  fixes, from an empty build folder.
* ``mutants_5.rst``: the mutants check's proof limit, which ``patience``
  does not change (25 of 30 at ``patience`` 40).
* ``mutant_proofs_1.rst``: formal proofs that mutants 9 and 24 of the draw
  change no output of their module, and the check's two faulty inputs.
* ``mutants_6.rst``: the mutants check's tool row tried again (25 of 30).
* ``release_1.rst``: the release runs of ``d5155f7`` and of release 1.0.
* ``real_route_8.rst``: ``make signoff`` of release 1.0's content from an
  empty build folder, and the views that differ from the committed ones.
* ``repeat_1.rst``: two orders that followed memory addresses, in the scan
  reorder and in the mirroring pass, and the check that a stage repeats.
* ``real_route_9.rst``: ``make signoff`` of the head with both order fixes,
  the views committed from it, and its whole sign-off.
* ``repeat_2.rst``: stale access-point entries in the global route's
  database, and two builds of one commit compared stage by stage.
* ``real_route_10.rst``: ``make signoff`` of the head from a clean
  checkout without a stop, its whole sign-off and the release run.
* ``dft_1.rst``: scan chains and lane stage use before stitching was a stage.
* ``dft_2.rst``: the SRAM enables in shift before and after the gating at
  the macro pins, seen by the shift simulation on two stitched builds.
* ``ci_time_1.rst``: where the CI time goes, and CI's steps run side by side.
* ``eco_2.rst``: the ECO session's port budgets counted from the register
  that sign-off uses, and the clock-gate enable miss of ``eco_1``.
* ``real_route_6.rst``: ``make signoff`` of the current RTL from an empty
  build folder, through the tree, the routes and three ECO rounds.
* ``clock_tree_2.rst``: late branches moved up past parents that also drive
  early ones, the tree's skew after ``4_2``, the gating check that it
  costs and its global route (``clock_tree_2_ref`` to ``clock_tree_2a_grt``).
* ``mutants_7.rst``: rounding ties in the forward sweep that catch mutant 23
  (26 of 30, 18 of 20), and the decision SRAM mutant that no port shows.
* ``real_route_11.rst``: the first layout of the mended RTL. Global
  placement diverged and was mended by a slower density penalty; the run
  stopped in the tree repair on gating and hold misses and RSZ-3009.
* ``real_route_12.rst``: the mended RTL to GDS, with global placement
  stopped at overflow 0.15 and setup repair and useful skew at the global
  route; sign-off failed on the slew below one fine clock gate.
* ``real_route_13.rst``: the routed ECO sizes that gate up and the slew
  passes, but its subtree then runs early and the port registers' skew
  fails.
* ``real_route_14.rst``: buffers ahead of the up-sized gate restore its
  subtree's latency, and the whole sign-off passes.
