===================================================================
real_route_6: make signoff of the current RTL from an empty build
===================================================================

1 Run
=====

The build folder of this run (``/var/cache/pnc/n2``) began empty. Synthesis
and placement ran with ``FLOW_CORES=6`` from the main checkout at
``aa6affe`` (run real_place_8). A clean clone then ran ``make signoff
FLOW_CORES=8 SIGNOFF_ARGS=--record`` in the same build folder from
``e5a6f6f``. Every stage through placement was kept, since the content
stamps of its inputs were unchanged (the stamps name the build folder, so
their paths were rewritten from the absolute folder to ``build/flow`` first,
and the file times set back behind each stage's database). The tree, the
global route and the detailed route were built by that make run. The ECO
change of ``bb8100f`` (runs/eco_2.rst) was pulled into the clone before the
ECO stage began, and make was then restarted with ``make views FLOW_CORES=8
ECO_SIGNOFF_CORES=6`` once the detailed route was saved, so that the
committed views could be rebuilt from this layout before sign-off runs.

The stages took the following wall-clock times.

=================  ==========  ============================================
Stage              Minutes     Note
=================  ==========  ============================================
Synthesis          15          real_place_8
Floorplan, place   34          real_place_8, 6 threads
Tree (4_1)         11          8 threads from here on
Tree repair (4_2)  10
Global route       25
Detailed route     80          seven iterations to no violation
=================  ==========  ============================================

2 Tree
======

The tree stage log gives::

   Registers moved from upper nets to leaves: 28, new leaf buffers for the rest: 0
   Trunk buffers copied for slew: 84, gates sized to ICGx5: 10
   Trim window 555.9 +- 20.0 ps at SS over 20082 registers
   Latency trim: 22 buffers bypassed, 37 added
   Scan links within one leaf net: 4712 of 20272 before, 17387 after

The repair added 40 setup buffers, resized 56 cells and added 7,666 hold
buffers for 3,582 endpoints, and ended at setup +2.2 ps and hold +1.1 ps
(design area 28,271 um2, 61% of the core). The clock report of the repaired
tree, on placement parasitics with clock wires on M5, is given in the
following table.

=====  ======  =========  ========  ========  ========  ========
Mode   Corner  Sinks      Min (ps)  Mean      Max       Skew
=====  ======  =========  ========  ========  ========  ========
func   SS      20,082     532.4     559.5     652.8     120.3
func   FF      20,082     319.8     342.0     397.8     78.0
shift  SS      1,732      550.1     591.1     616.5     66.5
func   SS      8 macros   469.8     489.3     529.1     59.3
func   SS      209 pclk   234.3     259.0     269.1     34.9
=====  ======  =========  ========  ========  ========  ========

Half of the ``clk`` registers are clocked by 554.8 ps at SS, 90% by 585.1
ps and 99% by 623.2 ps. The late tail sits under two Yosys clock gates
(``_154344_`` and ``_154345_``) whose registers are spread across the die.
The leaf cuts and trunk halving put up to four split-buffer levels with
wires of up to 100 um under them, where other branches of the same gates
have two.

3 Routing
=========

The global route had no overflow after its extra rounds. Its repair added
564 hold buffers, and on the global route's parasitics the session read
setup -52.6 ps (TNS -4,868 ps, a tap-solver path from ``fit_busy`` to
``stage1_digits[19]``) and hold -7.6 ps. The detailed route reached no
violation in seven iterations (29,921, 3,658, 2,293, 40, 6, 6, 0), with no
unrouted net and no antenna violation, and 833 mm of wire (M2 152, M3 242,
M4 216, M5 113, M6 108 and M7 5 mm).

4 ECO
=====

Sign-off's slack check of ``5_2_route`` (455 s at ``-j 6``) found::

   setup/func/SS: -0.017839 ns, u_refit.stage3_column[1]$_DFF_P_/QN to refit_b0[66]$_SDFF_PN0_/D; 23 of 42053 endpoints miss
   hold/func/SS: -0.014202 ns, scan_in[5] to u_group_stage.weight_buffer[1][1]$_DFF_P_/SI; 5 of 41897 endpoints miss
   hold/func/TT: -0.005279 ns, scan_in[5] to u_group_stage.weight_buffer[1][1]$_DFF_P_/SI; 7 of 41897 endpoints miss
   hold/func/FF: -0.011266 ns, u_out_reorder.store[2][1106]$_DFF_P_/QN to u_out_reorder.store[2][490]$_DFF_P_/SI; 38 of 41897 endpoints miss

and the same hold misses in ``shift``. The ECO session read setup -17.8 ps
and hold -12.5 ps on sign-off's parasitics, as sign-off did, now that it
reads the SDC after the SPEFs (runs/eco_2.rst). The rounds are given in the
following table. Each sign-off row is the slack check of the round's
input, and each session row the ECO session's own timing after its
repairs. The minutes are those of the sign-off check, the repair session
and the route.

=======================  ===========================  ===========================
Figure                   Round 1 (``5_2_route``)      Round 2 (``5_3_eco_1``)
=======================  ===========================  ===========================
Sign-off setup, SS       -17.8 ps, 23 endpoints       met
Sign-off hold, SS        -14.2 ps, 5 endpoints        -8.7 ps, 1 endpoint
Sign-off hold, TT        -5.3 ps, 7 endpoints         -17.9 ps, 1 endpoint
Sign-off hold, FF        -11.3 ps, 38 endpoints       -22.1 ps, 1 endpoint
Repairs                  11 slew buffers, 9 cells     8 hold buffers
                         resized, 154 hold buffers
Cells changed            174                          8
Nets rerouted            332 and 106 cut in a pin     15 and 56 cut in a pin
Session after repair     setup +0.6, hold +5.0 ps     setup +0.6, hold +5.0 ps
Router iterations        1,819, 98, 48, 6, 6, 0       431, 35, 21, 6, 6, 0
Minutes of each step     8, 10, 48                    21, 12, 54
=======================  ===========================  ===========================

The one hold miss after round 1 is a scan link (``u_lane0.l2_prescaled_imag[7]``
to ``u_grid_writer.mac_channel[21]/SI``) whose capture flop is clocked 63 ps
after its launch at FF, behind the factor gate ``_154347_`` in the tree's
late tail. Round 1's session had judged every hold check at 5 ps or more,
on the parasitics of the route before it, so the miss came with the
rerouted wires. Why it moved by at least 27 ps was not examined.

Sign-off's slack check of ``5_3_eco_2`` (890 s at ``-j 6``) passed every
timing item of both modes at SS, TT and FF, 48 of 48, with worst setup
+0.6 ps and worst hold +5.0 ps::

   FAIL  slack        48 of 49 items passed, 890 s
           fail pending/*: nothing fails under the pending row pnc_top:slack: remove the row
   figures: period_ns=1 setup_slack_ns=0.000586 hold_slack_ns=0.005002

The worst slack of each item is given in the following table.

=====  ======  ==========  ==================================================
Mode   Corner  Slack (ps)  Worst path
=====  ======  ==========  ==================================================
func   SS      +0.6        setup, ``u_group_stage.feed_count[5]`` to ``feed_y[18]``
func   TT      +163.5      setup, ``s_grid_tlast`` to the gate ``_154345_``
func   FF      +257.2      setup, the same
func   SS      +9.0        hold, ``s_chan_tdata[21]`` to ``u_table_writer.word_ring[309]``
func   TT      +7.6        hold, ``u_sram_grid_a0.wdata_q[85]`` to ``decision_data[109]/SI``
func   FF      +5.0        hold, ``bank_read_data[299]`` to ``u_group_stage.grid_buffer[1][299]``
shift  SS      +4,920      setup, ``u_regs.response_data[30]`` to ``scan_lockup_14_1``
shift  all     as func     hold
=====  ======  ==========  ==================================================

The one failing item is the pending list's own consistency, so the slack row
was removed from signoff/pending. ``flow/eco_round.sh`` counts that item as
a miss too, so round 3 ran its repair session on ``5_3_eco_2``. The session
read setup +0.6 ps and hold +5.0 ps, changed no cell, and closed the loop
without a route. The script should read only the timing items, and will
once the ECO stage runs again for another reason, since a change to it
makes every round of this run stale.

5 Reset simulation of the final netlist
=======================================

``scripts/reset_xsim.py`` was run on ``6_final.v`` of this run as soon as
the finish stage had written it (51 s)::

   XSIM ID read 504e4301 at 455.3 ns
   XSIM PASS at 755.3 ns
   reset_xsim: PASS

Every chain now ends on a flag that reset defines, so ``scan_out`` is known
after reset on a final netlist, where it had been unknown in real_route_3
and real_route_4. The row was removed from signoff/pending.

6 State
=======

At the time of this record the run had built ``6_final.odb``, the GDS and
the hand-off views, and the reset simulation and the views check had passed
on them (section 5 and below). The project's other checks on the final
layout and the whole ``signoff run`` of this layout have not yet run, so no
figure of this record except the slack check above is a sign-off figure of
the final layout. The rest of ``make signoff`` (the project's own checks on the
final layout, the views check and the whole sign-off with ``--record``)
follows in the same build folder, where every stage that this record
describes is kept on its content stamps.

``make views`` then wrote the hand-off views of this layout (11.5 minutes
after the GDS), and the committed LEF and Liberty models were replaced by
them (``make views-update``). The pin list was unchanged.

The views check (``scripts/check_views.py``, as ``make signoff`` runs it,
here with 4 threads in 3.0 minutes) passed at SS and FF::

   SS: setup 304 arcs +0.00 ps, hold 304 arcs +0.00 ps, clock_to_output 120 arcs -1.79 ps
   FF: setup 304 arcs +0.00 ps, hold 304 arcs +0.00 ps, clock_to_output 120 arcs -2.17 ps
   check_views: every arc within 5 ps or 5% at SS and FF

The earliest clock-to-output, which the check shows and does not judge,
differs on ``s_chan_tready``: the models give 937.1 ps at SS and 556.4 ps
at FF for its fall, where the layout gives 831.5 and 498.7 ps. A top level
that times hold on that port from the models would be 106 ps (SS) and 58
ps (FF) optimistic. This was not examined further, and the integration
datasheet does not yet say it.

The project's own final checks (``scripts/final_checks.sh``, 8 threads)
were started on the final layout before this record was written. These
passed: fanout (at most 20 sinks), floorplan, utilization (60.71% of the
core), SLVT (7.04% of 103,831 cells), stage use (7 stages within 0.6 to 1.0
of the period), the clock report and the reset paths. The scan-shift
simulation and the reset simulation of that script had not ended. The
clock report on the final SPEF is given in the following table.

=====  ======  =========  ========  ========  ========  ========
Mode   Corner  Sinks      Min (ps)  Mean      Max       Skew
=====  ======  =========  ========  ========  ========  ========
func   SS      20,082     508.1     545.0     633.0     124.9
func   FF      20,082     310.8     332.7     382.9     72.1
shift  SS      1,732      526.2     567.8     590.1     63.9
func   SS      8 macros   441.0     467.7     516.5     75.5
func   SS      209 pclk   204.9     224.2     232.4     27.6
=====  ======  =========  ========  ========  ========  ========

The routed-layout picture of ``6_final.def`` (``flow/image.py`` with
``picture=route``, as ``make route-image`` runs it) is runs/real_route_6.png.

7 Whole sign-off
================

``make signoff FLOW_CORES=8 SIGNOFF_ARGS=--record`` was then run in the
clean clone at ``d99b24e``, in the same build folder, where every stage
was kept on its content stamps (all stamps were checked with ``md5sum -c``
first). Only the recipe ran, from 19:15 to 20:29: the project's own final
checks (12 minutes), the views check (3 minutes) and ``signoff run`` at
``-j 7`` (57 minutes). Every own check passed, the scan-shift simulation
and the reset simulation among them, and so did the views check, as
section 6 gives. Sign-off ended::

   SIGNOFF FAIL pnc_top (not signed off): 25 passed; failed: crossings, ir; open: mutants, clocks; not applicable: frozen, antenna, levels, faults, record

The checks that did not pass said::

   FAIL  crossings    1 of 5 items passed, 285 s
           fail unlisted/func: 160 crossings with no [[crossing]] entry: core_rst_n (clk) to u_regs.u_sync_core_ready.sync_stage1 (pclk), ...
   FAIL  ir           1 of 2 items passed, 1783 s
           fail drop/VSS: 4.1869 % (at most 3), 29.3 mV at clkbuf_0_clk (139.212, 89.64)
   OPEN  clocks       14 of 16 items passed, 2282 s
           fail port_skew/func/SS/clk: 0.075682 ns (at most 0.05), u_grid_writer.beat_data[31]$_DFF_P_/CLK at 0.5833, mean 0.5076; 26 of 969 port registers over
           fail port_skew/func/TT/clk: 0.053253 ns (at most 0.05), u_grid_writer.beat_data[31]$_DFF_P_/CLK at 0.4343, mean 0.381; 18 of 969 port registers over
   OPEN  mutants      1 of 2 items passed, 3432 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The causes are these.

* crossings: the configuration's ``[[crossing]]`` entries named the
  handshake registers by their RTL hierarchy. Since real_place_7 synthesis
  names each flop after the net on its output, and that net takes the
  parent's name where the register drives a port of its module
  (``u_regs.u_config_send.data_hold`` is ``u_regs.config_hold``). The
  entries now use the netlist's names, and ``signoff run --only crossings``
  on this layout passes 5 of 5 items (142 s).
* ir: the macro grid's halo ended on the VSS rail of the last row below the
  macro row, which lost its via stacks under the macros (runs/ir_1.rst).
  ``flow/pdn.tcl`` is fixed, and with the missing stacks copied into this
  database the check gives 1.48% on VSS and 1.86% on VDD.
* clocks: clock-pin slew now passes (30.5 ps at TT, 60 allowed), but the
  ``clk`` registers at ports must lie within 50 ps of the mean arrival, and
  the grid writer's port registers under the gates ``_154344_`` and
  ``_154345_`` are 75.7 ps late at SS and 53.3 ps at TT. They are the late
  branches that runs/clock_tree_2.rst describes.
* mutants: the score of mutants_4, where the check's proof limit keeps two
  equivalent survivors (runs/mutants_5.rst, runs/mutant_proofs_1.rst).

The main figures of this run are given in the following table, from
sign-off's report. Power is on the workload run at TT.

==============================  ==============================================
Figure                          Value
==============================  ==============================================
Setup slack, ``func``           +0.6 ps SS, +105.0 ps TT, +145.9 ps FF
Hold slack, ``func``            +9.0 ps SS, +7.6 ps TT, +5.0 ps FF
Setup slack, ``shift``          +1,721.7 ps SS, +1,801.5 ps TT, +1,843.1 ps FF
Hold slack, ``shift``           as ``func``
Mean ``clk`` arrival            507.6 ps SS, 381.0 ps TT, 310.4 ps FF
Clock skew, clock-pin slew      118.5 ps (sign-off's figure), 30.5 ps at TT
Port register skew              75.7 ps SS, 53.3 ps TT, 40.2 ps FF
Power                           64.95 mW (macros 46.57, clock 5.83, leakage
                                1.22)
IR drop                         VSS 4.19%, VDD 1.86%
Cells, area                     92,849 synthesized, 103,831 placed;
                                16,906.5 um2 of cells, 60.71% of the core
Wire, vias                      833.2 mm, 1,151,138
DRC, LVS                        0 violations, 0 shorts, 0 of 106,589 nets
                                open
Coverage, mutants               99.64% lines, 99.54% branches; 25 of 30 and
                                18 of 20
==============================  ==============================================

``runs/signoff.csv`` holds the figures that this run recorded. The
crossings and ir fixes change the configuration and the power grid, so
they reach a layout only through a new run from the pdn stage
(``real_route_7``), which has not finished.
