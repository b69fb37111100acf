==========================================================================
real_route_4: make signoff from a clean checkout, with the flow's defaults
==========================================================================

1 Run
=====

The repository was cloned afresh and ``make signoff FLOW_CORES=12
SIGNOFF_ARGS=--record`` was run in the clone, with build/ a link to a new
folder. The stages are rebuilt on their inputs' content (flow/stamp.sh):
the build folder was given the databases of ``real_route_3`` through the
repaired clock tree (``1_synth`` to ``4_2_cts_repair``, built with 8
threads), and their content stamps were computed again in the clone and
matched every input, so make took them as built and started at the global
route. Every stage from there on ran with the flow's defaults and 12
threads: repair on global-route parasitics, the detailed router's full
iterations, the ECO stage's repairs and a strict GDS stream.

The global and detailed routes ran from commit ``b12a6de``. The ECO stage
of the first ``make signoff`` (commit ``5a81eb2``) stopped in the router
(section 4); the second, at commit ``a706886``, which changed only the ECO
stage, took the routed database as built and went on from the ECO stage
to sign-off.

2 Global route
==============

The stage took 26 min. The router's pin access and the first pass cleared
the overflow in 4 extra rounds::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              538459        277754           51.58%             0 /  0 /  0
   M3              927411        398377           42.96%             0 /  0 /  0
   M4              932530        346382           37.14%             0 /  0 /  0
   M5             1247996        202151           16.20%             0 /  0 /  0
   M6              944597        177203           18.76%             0 /  0 /  0
   M7             1011343         14372            1.42%             0 /  0 /  0

Repair on the global route's parasitics found 4 slew violations (6
buffers) and 684 hold endpoints (543 hold buffers at a 10 ps margin); the
incremental route kept no overflow and antenna repair found no violation.
On global-route parasitics at SS, WNS is -44.3 ps and TNS -10.4 ns, and
the worst hold -14.4 ps (design area 28,301 um2, 61%).

3 Detailed route
================

Fill and decap cells went in first. The router took 58 min (peak
22.5 GB) and seven iterations to reach no violation:

=========  ==========
Iteration  Violations
=========  ==========
0          28,833
1          3,653
2          2,198
3          74
4          8
5          8
6          0
=========  ==========

No net is left open and antenna check finds no violation. The wire is
829 mm long: M2 147 mm, M3 241 mm, M4 217 mm, M5 112 mm, M6 103 mm,
M7 9 mm, with 1,151,799 vias.

4 ECO
=====

The stage extracted the routed wires in a session of its own and read them
at both corners: WNS -20.5 ps, TNS -166 ps at SS and the worst hold
-26.4 ps, on 5_2_route's wires. It then ran its default repairs
(``clock design setup hold``):

==================================  =========================================
Repair                              Result
==================================  =========================================
Clock sinks over 50 ps of slew      31 nets, 183 sinks, one BUFx16f for each
at SS                               net at its sinks' centre (5 of them for
                                    a single register hanging on an upper
                                    net of the tree)
Slew and capacitance                4 nets, 4 buffers
Setup (every violating endpoint)    42 endpoints, 27 cells resized (9 up, 18
                                    Vt), 17 left at -8.8 ps (TNS -62.7 ps)
                                    on the old wires' parasitics
Hold, 5 ps margin                   464 endpoints, 379 hold buffers
==================================  =========================================

441 cells were added or resized and legalized with every other cell
locked, and 892 nets lost their wires. The router's first start (commit
``5a81eb2``) stopped in its first iteration::

   [ERROR DRT-1231] Pin u_lane0.u_reverse_imag.g_level\[0\].g_group\[4\].g_bit\[21\].g_adder.u_adder/CON does not have access point
   [ERROR DRT-1231] Pin u_out_reorder.store\[0\]\[2297\]$_DFFE_PP_/SE does not have access point

Neither cell, nor any cell beside them in their rows, differs between
``5_2_route.odb`` and ``5_3_eco.odb`` in master or place (read from both
databases afterwards), so the cause is not a changed neighbour in the row,
and it is not known. The stage
(commit ``a706886``) now also takes the wires off the nets of every cell
beside a new, moved or refilled site and starts the router again on
DRT-1231, up to twice, with a wider neighbourhood and the pins that the
router named. On this run the first start (1,585 changed sites, 1,449
cells beside them, 2,427 more nets) stopped on both pins again, the second
(rows above and below within 2 um: 5,399 cells, 6,977 more nets) on the SE
pin alone, and the third (within 4 um: 8,034 cells, 4,006 more nets)
routed. It took 36 min and seven iterations, from 19,841 violations after
the first to none, with no net open and no antenna violation.

5 Finish and GDS
================

The finish stage found the 149,428 fill and decap cells of the ECO stage
and added none, extracted the final wires and wrote the final database,
DEF, netlist and SPEF. On those parasitics at SS (func) it gives WNS
-9.0 ps, TNS -80.6 ps and a worst hold of -14.7 ps (design area
28,340 um2, 61% of the core). The ECO stage's own report, on the old
wires' parasitics for the nets it changed, had read -8.8 ps and +5.0 ps.
``flow/gds.sh`` streamed the GDS (152 MB) with the platform's layer map and
no warning, and found no orphan cell.

6 The project's checks on the final layout
==========================================

``scripts/final_checks.sh``, run by ``make signoff``:

=============  ======  ====================================================
Check          Result  Figure
=============  ======  ====================================================
fanout         pass    at most 19 sinks on a lane or tap-solver register
                       (bar 24), on ``3_3_repair.odb``
floorplan      pass    every target on ``6_final.odb``; 20,360 scan flops
                       and 384 clock gates on ``scan_en``, 1 lockup latch
utilization    pass    60.73% of the core (bar 70%)
slvt           pass    6.72% of 103,519 cells (bar 28%)
stage_use      pass    every lane stage 75.5% to 93.4% of the period at SS
clock_report   pass    see below
reset_paths    pass    ``s_grid_tready`` +101.9 ps, ``s_chan_tready``
                       +62.0 ps, ``m_sym_tvalid`` +90.1 ps from ``rst_n``
scan_shift     pass    16 chains, 1,321 bits shifted through each, length
                       and inversion as the chain report gives them
reset_xsim     FAIL    ``scan_out`` is ``1x1xxxxxxx1x1xxx`` after reset:
                       each chain ends on a register without reset
=============  ======  ====================================================

Clock arrival at the registers (``scripts/clock_report.tcl`` on the final
database and SPEF), in ps:

======  ======  =====  =========  ======  =====  =====  =====  =====
Mode    Corner  Clock  Sinks      Count   Min    Mean   Max    Skew
======  ======  =====  =========  ======  =====  =====  =====  =====
func    SS      clk    registers  20,155  457.8  513.2  585.4  127.6
func    FF      clk    registers  20,155  283.7  321.2  380.9  97.1
func    SS      clk    macros     8       405.6  422.4  440.0  34.4
func    SS      pclk   registers  209     187.6  229.2  243.5  55.9
func    FF      pclk   registers  209     118.6  145.0  160.7  42.1
======  ======  =====  =========  ======  =====  =====  =====  =====

7 Sign-off
==========

``make signoff`` then ran ``signoff run signoff/pnc_top.toml -D
flow=build/flow -j 7 --record --out build/signoff/pnc_top`` in the clone.
It took 68 minutes and ended::

   SIGNOFF FAIL pnc_top (not signed off): 21 passed; failed: routing, drc, lvs, electrical; open: mutants, rtl, slack, clocks; not applicable: frozen, antenna, levels, faults, record

Routing, drc, lvs and electrical failed only on their pending rows, under
which nothing failed any more ("remove the row"); the rows are removed.
The make then failed, as it must while sign-off and the reset simulation
fail.

==============  ======  ====================================================
Check           Result  Figure or first line
==============  ======  ====================================================
size            pass    93,848 synthesized cells (87,331 logic, 20,364
                        registers)
placement       pass    103,519 placed cells, 60.73% of the core; die
                        282.096 x 179.280 um, 50,574.2 um2
routing         pass    0 rule violations, 0 shorts, 0 of 106,275 nets
                        open, no net above M7; 830 mm of wire
drc             pass    0 violations on the 105 of 522 windows that the
                        deck ran on (62,062 markers in 16 rules that the
                        kit's own blocks break too are not judged); every
                        database shape is in the GDS
lvs             pass    0 shorts, 0 of 106,277 nets open, every port
                        labelled (metal and vias traced to the cells' pins;
                        the kit has no device-level deck)
electrical      pass    slew, capacitance at every corner
slack           open    see below
clocks          open    clock-pin slew 70.9 ps at TT on 14 of 20,365 pins
                        (bar 60), worst ``u_out_reorder.store[0][73]``;
                        port-register skew 46.9 ps (bar 50) passes
ir              pass    VSS 2.864% (20.1 mV), VDD 1.882% (13.2 mV), limit
                        3%, at the 40 bump feed points of each rail
power           pass    65.5 mW on the workload (macros 46.6 mW, clock
                        6.9 mW, leakage 1.2 mW)
exceptions      pass    3 of 3, 9 exceptions, 335 excepted endpoints
constrained,    pass    19 of 19 and 21 of 21
sdc
gatesim         pass    24 of 24, synthesized and final netlists
coverage        pass    99.64% lines, 99.54% branches
mutants         open    25 of 30 (83.3%, bar 85%), 17 of 20 in control
rtl             open    the RTL read killed by the kernel (30.8 GB, after
                        10.5 min)
crossings,      pass
equiv, bench,
design, grid,
macros,
parasitics,
corners, goals
==============  ======  ====================================================

Slack by mode and corner, in ps (worst, with the failing endpoints):

=======  ======  ====================  ==========================
Mode     Corner  Setup                 Hold
=======  ======  ====================  ==========================
func     SS      -9.0 (23 endpoints,   +1.5
                 -85.3 ps in all)
func     TT      +124.1                -7.5 (2 endpoints)
func     FF      +159.0                -14.7 (9, -46.9 ps in all)
shift    SS      +1,757.0              +1.5
shift    TT      +1,820.6              -7.5 (2)
shift    FF      +1,856.3              -14.7 (9)
=======  ======  ====================  ==========================

Worst paths as sign-off gives them:

* setup, func, SS (-9.0 ps): ``u_refit.stage3_column[0]`` to the D pin of
  ``u_refit.rhs_re[2][34]``, inside the refit;
* hold, func and shift, FF (-14.7 ps) and TT (-7.5 ps): the scan link from
  ``u_sram_grid_b0.rdata[68]`` to the scan input of
  ``u_grid_writer.read_pilot[0]``, a register that the ECO stage moved onto
  a sink buffer of its own;
* hold, func, SS (+1.5 ps): the scan link from ``u_sram_grid_b0.rdata[1]``
  to ``u_out_reorder.beat_last_next``;
* setup, shift, SS (+1,757.0 ps): the output ``s_chan_tready`` from
  ``rst_n``.

The shift hold of -293.5 ps at SS of ``real_route_3`` on the pclk-to-clk
synchronizers' D pins is gone with the shift SDC's exception; its
``--only exceptions`` run on real_route_3_eco's layout had passed first, and
``signoff run --early`` on this run's placed database passed (5 checks).

8 Open
======

* Slack: 23 setup endpoints at SS (-9.0 ps) and 9 hold endpoints at FF
  (-14.7 ps) are left after one ECO round; the stage's repairs read the
  old wires' parasitics for the nets they changed and wire-load estimates
  for new ones, so a second round on sign-off's SPEF is the next step.
* Clock-pin slew: 14 pins over 60 ps at TT (70.9 ps) after the sink
  buffers; the ECO's bar of 50 ps at SS did not catch them all.
* The ECO stage's router needed three starts (section 4); the cause of
  DRT-1231 on two unchanged cells is not known, and the comment in
  ``flow/eco.tcl`` names one that this run did not confirm.
* The four-state reset simulation (``scan_out`` unknown after reset), the
  rtl check (killed by the kernel) and the mutants (25 of 30) stay open.
* The DRC deck ran on 105 of the die's 522 windows, as sign-off chooses
  them; the other windows were not checked in this run.
