=====================================================================
real_route_12: layout and sign-off of the mended RTL
=====================================================================

1 Run
=====

The run was made in the clean clone of ``real_route_11``, whose build
folder held that run's synthesis, floorplan and power grid. Their content
stamps still matched, so the run began at global placement.
``make cts FLOW_CORES=6`` built the placement and the tree at ``f7a83bd``,
and ``make final views FLOW_CORES=13 ECO_SIGNOFF_CORES=13`` went on from
there at ``d5e8815``.

2 Placement and tree
====================

Global placement now stops at an overflow of 0.15 at the tool's own
penalty growth (``f7a83bd``). Below about 0.13 this netlist's solve
diverges, and the converged solve at 3% growth of ``real_route_11`` put the
module clock gates about 100 um from their enable logic, after which the
tree repair stopped with RSZ-3009. The placement, the tree and the tree
repair of this run are byte-identical in their reports to the trial of
``real_route_11`` on the same setting, section 2 of that record.

=======================  ===========  ===========
Stage report             WNS (ps)     Hold (ps)
=======================  ===========  ===========
``3_1_global``           -87.6
``4_1_cts``              -156.6       -69.5
``4_2_cts_repair``       -27.6        -5.2
=======================  ===========  ===========

3 Global route
==============

A global route of the same tree-repair database (a trial outside the
build, 8 threads) gave 0 overflow and a wire length of 1,059,727 um, but
setup on the route's parasitics was -67.1 ps (TNS -15.6 ns), where the
tree repair's placement estimate had read -27.6 ps. The worst path ran
from ``u_group_stage.read_cycle[2]`` to ``stage_table_address[7]`` with
weak gates on long wires. The routed ECO sizes cells and moves one skew
step of about 15 ps a round, so it could not mend that in its three
rounds. Sizing alone on the global route's parasitics (the ECO's own
``repair_timing`` options) left -53.2 ps on about 20 endpoints in the grid
writer's accumulators and the refit's normalizer::

   -53.2 u_grid_writer.accumulator[8][25]$_DFF_P_/D
   -52.8 u_refit.norm_first[27]$_DFF_P_/D
   -46.1 u_grid_writer.accumulator[8][32]$_DFF_P_/D

These paths have about 930 ps of logic, and their launch and capture
clocks part near the root, so the 5% derate on the two branches costs
about 85 ps. The global route stage therefore now repairs setup as well,
with buffering, and then clocks the capture flops that still miss later,
through a BUFx16f of their own, where their own launches keep 30 ps
(``flow/route_global.tcl`` and ``flow/useful_skew.tcl``, shared with the
ECO). The first try of the skew step stopped on a floating-point signal in
the detailed placer's legal-position search, because the placer had not
been set up; ``d5e8815`` sets it up first.

================================  =================  ==================
After the global route stage      Trial, no repair   This run
================================  =================  ==================
Overflow                          0                  0
Wire length (um)                  1,059,727          1,083,463
Setup WNS, TNS at SS              -67.1 ps, -15.6    -5.1 ps, -8.4 ps
                                  ns
Worst hold                        -8.9 ps            +6.7 ps
================================  =================  ==================

The repair inserted 200 buffers and resized 710 cells (607 of them by Vt),
the skew step put 223 flops on buffers of their own (skew passes 0 and 1
reached -30.5 ps and -12.9 ps), and the hold repair inserted 690 buffers.
The worst path after the stage runs from ``u_refit.norm_first[4]`` to
``refit_a11[33]``.

4 Detailed route and ECO
========================

The detailed router went from 30,785 violations after its first iteration
to 0 after the seventh (4,041, 2,601, 66, 6, 6), in 27 minutes at 13
threads. Sign-off's slack check of the route, the first ECO round's input,
met setup and missed hold by a few picoseconds::

   fail hold/func/SS: -0.0056 ns (at least 0), scan_in[10] to u_group_stage.grid_buffer[0][483]$_DFF_P_/SI; 2 of 42998 endpoints miss, by 0.01099 ns in all
   fail hold/func/FF: -0.002933 ns (at least 0), u_sram_dec.we_q$_DFF_P_/QN to u_group_stage.read_active$_SDFF_PN0_/SI; 9 of 42998 endpoints miss, by 0.01088 ns in all
   figures: period_ns=1 setup_slack_ns=0.01289 hold_slack_ns=-0.0056

The first round inserted 42 hold buffers and 5 buffers for slew (47 cells
added or resized) and routed them to 0 violations in seven iterations.
The second round's slack check passed and ended the loop::

   PASS  slack        48 of 48 items passed, 327 s
   figures: period_ns=1 setup_slack_ns=0.012762 hold_slack_ns=0.003507

5 Sign-off
==========

Finish and GDS followed, and ``make views`` built the hand-off views, which
were committed at ``5eb7efb`` (``make views-update``; the pin list did not
change). ``make signoff FLOW_CORES=13 SIGNOFF_CORES=13 SIGNOFF_ARGS=--record``
then ran the project's final checks (all nine passed, the scan shift check
with every macro enable at 0), the views check (every arc within 5 ps or
5% at SS and FF) and the whole sign-off, which ended as follows::

   FAIL  electrical   11 of 13 items passed, 755 s
           fail slew/func/SS: 12 pins over; worst clkbuf_split_464/A 0.4315 ns (at most 0.32), clkbuf_4_2__f__087206_/A 0.4315 ns (at most 0.32)
   PASS  slack        48 of 48 items passed, 764 s
   PASS  mutants      2 of 2 items passed, 1559 s
   PASS  clocks       16 of 16 items passed, 1754 s
   SIGNOFF FAIL pnc_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

The twelve pins are the output of the fine clock gate ``_161774_`` and the
eleven BUFx16f that it drives, from (64, 165) to (159, 7) um, with the gate
at (115, 86) um. The latency trim of the tree stage had moved those subtree
roots up onto the gate's own output, and no later stage looks at the slew
of a tree net. Timed on the final database and sign-off's SPEF, the gate
as an ICGx5 gives 249.5 ps at its output and at most 298.1 ps at its loads,
with hold at FF then at -8.1 ps on the flow's constraints::

   SLEW _161774_/GCLK 399.846893       (ICGx3)
   SLEW clkbuf_split_464/A 431.532990
   SLEW _161774_/GCLK 249.528503       (ICGx5)
   SLEW clkbuf_split_464/A 298.105713

The routed ECO now judges sign-off's electrical check as well as its slack
check, and sizes up a tree gate or buffer whose loads see more than 300 ps
at SS, before its hold repair (``f563bff``). The layout with that ECO is
run ``real_route_13``. This run's sign-off is not the block's.

6 Not done
==========

``make clock-corners`` and the datasheet's figures were not taken from this
run, whose layout is replaced by ``real_route_13``'s. The runs/signoff.csv
that ``--record`` wrote in the clone was not committed.
