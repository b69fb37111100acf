=====================================================================
real_route_3: scan reorder, clock tree and routing of real_place_5
=====================================================================

1 Runs
======

The placed database of ``real_place_5`` (RTL ``4d71576``) was taken through
the back-end stages of flow/backend.mk with ``make`` and 8 threads, in a
build folder of its own. Timing in the stage reports is at SS with
propagated clocks and placement parasitics. Changes made during the run
are named where they took effect.

2 Scan reorder, measured first on the tree of real_place_4
==========================================================

Before it became part of the clock-tree stage, ``flow/scan_reorder.tcl`` was
run on a copy of the tree database of ``real_route_2_tree`` (the clock tree
of ``real_place_4``), with hold counted at FF on placement parasitics as
endpoints within 10 ps of a miss:

=============================  ============  =============
Figure                         As stitched   Reordered
=============================  ============  =============
Links within one leaf net      4,930         17,842
                               of 20,345     of 20,345
SI endpoints near a hold miss  6,099         592
D endpoints near a hold miss   1,216         1,170
Chain wire (Manhattan, um)     33,067        98,002
=============================  ============  =============

A first version that kept the stitched order inside a leaf group gave
139,097 um of chain wire; taking the nearest flop left inside a group gave
the figure above. The worst hold path before the reorder was a scan link
from ``u_refit.pilot_index[1]`` (leaf of the refit's gated tree, 280.9 ps
at FF) to ``u_grid_writer.pilot_store[0][6]`` (a leaf of the register tree,
409.2 ps), -107.9 ps.

3 Clock tree
============

==================================  =========================================
Figure                              Value
==================================  =========================================
Run time                            20 min (``4_1_cts``)
Tree                                2,397 buffers, 20,749 sinks, 392 roots
Clock gates                         384 sized to ICGx3
Slew buffers                        20
Latency trim                        530.6 +- 20 ps at SS over 20,155
                                    registers, 17 buffers bypassed, 30 added
Macro taps                          within 24.9 ps of target (4 channels)
Scan reorder                        links within one leaf net 4,848 before,
                                    17,866 after, of 20,345
WNS, TNS after the tree             -138.8 ps, -42.3 ns
Worst hold after the tree           -99.9 ps
Design area                         27,836 um2 (60%)
==================================  =========================================

The worst setup path after the tree is a lane stage,
``u_lane0.l1_prescale_real[12]`` to ``u_lane0.l2_prescaled_real[13]``: both
registers lie below the group stage's coarse gate, the launch on a leaf
buffer at 536.7 ps and the capture directly on a level-four buffer of the
same subtree at 416.1 ps. The trim works on whole branches and cannot lift
a register that hangs on an upper buffer beside leaf buffers. An
experiment on a copy of this database that put a buffer ahead of each such
group of registers more than 20 ps early (13 buffers in two passes) moved
WNS from -138.8 to -107.1 ps and TNS by 0.04 ns only, so it was not taken
into the flow.

4 Repair after the tree
=======================

The first start of the stage stopped at once::

   [ERROR EST-0104] inconsistent parasitics state

because the lockup latch was swapped back to DLLx1 after the parasitics had
been estimated; the swap now comes first. The second start took 11 min:

==================================  =========================================
Figure                              Value
==================================  =========================================
Setup repair                        1,324 endpoints; 196 buffers, 497 cells
                                    resized, 8 cloned (RSZ-0062: not all
                                    repaired)
Hold repair                         3,172 endpoints; 552 hold buffers
                                    (RSZ-0064: not all within margin)
WNS, TNS at SS                      -20.2 ps, -40.2 ps
Worst hold (FF)                     -60.6 ps
Design area                         28,260 um2 (61%)
==================================  =========================================

Against ``real_route_2_tree`` (the stitched order, the dense placement):
14,467 hold buffers for 13,300 endpoints, WNS -46.4 ps, TNS -1.08 ns,
28,880 um2. The worst hold paths left are register links across tree
branches that differ by about 115 ps at FF, for instance
``u_sram_dec.wdata_q[27]`` to ``u_refit.cycle[4]``, -49.7 ps.

The same stages on ``real_place_6`` (density 0.63) gave -135.1 ps and
-20.4 ns after the tree, and -20.9 ps, -297 ps, hold -61.0 ps, 513 hold
buffers and 28,367 um2 after repair.

5 Global route
==============

With the clock rule of the stage after the tree on 1,223 trunk nets, the
global route had not cleared its overflow after 50 extra rounds (35 min)
and was stopped. A shorter diagnostic run of 8 rounds per pass, without the
router's pin access, took the rule off nets by itself before each new
pass, 109 of them after three passes, 94 the root nets of the fine clock
gates' subtrees::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__084046_

Global placement had put the fine gates beside their enable logic, up to 72
of them in one 20 um square and 63 in another, so their input and output
nets crowd M5 to M7 there. The global-route stage now keeps the rule on
the ungated trunk only (141 nets from the ports through buffers to the
gates) and takes it off the 1,082 nets below the gates.

The stage was then run again with the rule on the ungated trunk only
(``GRT_QUICK = 1``). The router's pin access took 15 min and the overflow
cleared in 4 extra rounds (2.5 min)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              969601        414807           42.78%             0 /  0 /  0
   M3             1361019        494419           36.33%             0 /  0 /  0
   M4             1043538        259214           24.84%             0 /  0 /  0
   M5             1108263        107801            9.73%             0 /  0 /  0
   M6              826855        132588           16.04%             0 /  0 /  0
   M7              880264          3384            0.38%             0 /  0 /  0
   Total          6189540       1412213           22.82%             0 /  0 /  0

Antenna repair found no violation (``ANT-0002 Found 0 net violations``).
On global-route parasitics WNS is -61.6 ps (TNS -13.4 ns) at SS, in the
tap solver (``u_tap_solver.fit_phase[4]`` to
``u_tap_solver.stage1_digits[19]``), and the worst hold -62.6 ps at FF
(``u_factor.set_g[0][257]`` to ``u_sram_table.wdata_q[23]``).

6 Detailed route
================

The detailed route ran with 12 threads, ``ROUTE_ITERATIONS = 0`` (the
router's first iteration only) and ``ROUTE_ALLOW_DRC = 1``, so that the
first pass could reach GDS and a whole sign-off run in a few hours.
The fill step placed the fill and decap cells, pin access took about 12 min
and the first iteration 22.7 min (peak 21.7 GB), against 72 min for
``real_route_2_drt``. It left 37,224 violations and no unrouted net::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    347      0    178      0     65      0      8      0
   EOL                  0      0   1960      0    356      0    183      0      5      0      8      0      0
   Metal Spacing      744      0    862      0   1888      0    192      0     91      0     60      0      4
   Recheck             36      0   6365      0   4335      0   1031      0    137      0     24      0      0
   Short              135      2   3780    148   1000     35    324     25    119     13    138      0      1
   eolKeepOut           0      0  10356      0   1245      0    970      0     24      0     30      0      0

The ``Rect Only`` violations of ``real_route_2_drt`` (15,367 on M5) are
gone with the clock rule of the default width. The rest lie on M2 and M3,
which carry 209 mm and 300 mm of the 836 mm of wire, while M5 to M7 carry
139 mm: the global route's flat adjustment of 0.25 leaves M2 and M3 to the
short nets and M7 almost unused (0.38%).

7 ECO, fill and GDS
===================

The ECO stage ran with ``ECO_REPAIR = none``, so it only extracted the
routed wires and saved the routed database as ``5_3_eco``. The finish stage
found the 149,359 fill and decap cells of the routing stage and added none,
wrote the final database, DEF, netlist and SPEF, and gave on the extracted
parasitics at SS (func) a WNS of -38.7 ps, TNS -1.61 ns, and a worst hold of
-55.4 ps (design area 28,260 um2, 61% of the core), the same figures that
sign-off gives below.

The GDS step first stopped because ``flow/gds.sh`` was not executable in the
repository (``Permission denied``); it is now. It then stopped on 103
KLayout warnings of the kind::

   Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (20/0), ...)

For this pass the stream was let through with that warning allowed, and
the GDS was written (149 MB). Sign-off's lvs check then found 63 wires,
vias or pins of the database missing from the GDS, all on M2, so the
warning marks lost shapes; ``flow/gds.sh`` fails on it again, and the GDS
of this run is not one that the committed flow writes.

An ECO round with repair (``ECO_REPAIR = setup hold``) was tried on a copy
of the routed database: its stage timing read +60.1 ps of setup and
-138.3 ps of hold, far from the finish stage's figures on the same wires,
because ``flow/eco.tcl`` extracts the wires but does not write and read
them as SPEF as ``flow/finish.tcl`` does. It resized or added 923 cells
(1,921 hold endpoints, RSZ-0064: not all repaired) and then stopped in the
incremental global route::

   [ERROR GRT-0116] Global routing finished with congestion.

8 Sign-off
==========

``signoff run signoff/pnc_top.toml -D flow=<build>/flow -j 7 --record`` on
this layout, from the working tree of commit ``00a6af4``.
It took 71 minutes and ended::

   SIGNOFF FAIL pnc_top (not signed off): 20 passed; failed: routing, drc, lvs, slack, clocks, electrical, sdc; open: mutants, rtl; not applicable: frozen, antenna, levels, faults, record

==============  ======  ====================================================
Check           Result  Figure or first line
==============  ======  ====================================================
lock, rebuilt   pass    the feed points were committed again first
size            pass    93,848 synthesized cells (87,331 logic, 20,364
                        registers)
placement       pass    102,556 placed cells, 60.56% of the core
structure       pass    1 latch, 1 constant output, 30 unread inputs listed
design, bench   pass    16 of 16 bench items
crossings       pass    5 of 5
coverage        pass    99.64% lines, 99.54% branches
equiv           pass    with ``scan_en`` = 0, scan outputs not compared
grid, macros    pass
parasitics      pass
corners         pass
power           pass    65.6 mW on the workload (macros 46.6 mW, clock
                        6.9 mW, leakage 1.2 mW)
ir              pass    VSS 2.692% (18.8 mV), VDD 1.879% (13.2 mV), limit
                        3%, at the 40 bump feed points of each rail
exceptions      pass    3 of 3
constrained     pass    19 of 19
gatesim         pass    24 of 24, synthesized and final netlists
goals           pass    3 of 3 (latency margin 168 cycles)
rtl             open    the RTL read killed by the kernel at 32.9 GB
mutants         open    25 of 30 (83.3%), 17 of 20 in control
routing         fail    72,384 rule violations, 0 of 105,312 nets open
drc             fail    30,029 violations; 63 M2 shapes of the database
                        missing from the GDS
lvs             fail    2,162 shorts, the 63 missing shapes
slack           fail    see below
clocks          fail    clock-pin slew 149.1 ps at TT on 34 pins (bar 60);
                        port-register skew 57.4 ps on 4 of 974 (bar 50)
electrical      fail    46 pins over 320 ps of slew at SS, worst 359.7 ps
sdc             fail    no functional-mode budget for the scan ports in
                        the configuration; with the entry added,
                        ``--only sdc`` on this layout passes 21 of 21
==============  ======  ====================================================

Slack by mode and corner, in ps (worst, with the failing endpoints):

=======  ======  ==================  ============================
Mode     Corner  Setup               Hold
=======  ======  ==================  ============================
func     SS      -38.7 (187, -1.61   -38.9 (216 endpoints)
                 ns)
func     TT      +116.8              -43.6 (134)
func     FF      +152.9              -55.4 (250)
shift    SS      +1,748.1            -293.5 (225)
shift    TT      +1,813.3            -233.0 (143)
shift    FF      +1,850.2            -203.4 (259)
=======  ======  ==================  ============================

Worst paths as sign-off gives them:

* setup, func, SS (-38.7 ps): ``grid_read_pipe[2]`` to
  ``u_refit.sample_b[0][17]``, from the grid bank's read pipeline beside the
  macro row to the refit in the south band;
* hold, func, FF (-55.4 ps): ``u_factor.set_g[0][257]`` to the scan input of
  ``u_sram_table.wdata_q[23]``, a scan link across tree branches that hold
  repair left (RSZ-0064);
* hold, func, SS (-38.9 ps): the port ``scan_in[10]`` to the scan input of
  ``u_sram_grid_a0.rdata[5]``;
* hold, shift, SS (-293.5 ps): ``u_regs.u_config_send.request`` (``pclk``)
  to the D pin of ``u_regs.u_config_receive.u_sync_request.sync_stage1``
  (``clk``). In scan shift both clocks run at 10 ns and the synchronizers'
  functional D paths are timed between them.

Clock latency at the registers (``scripts/clock_report.tcl`` on the final
database and SPEF): ``clk`` 446.4 to 598.3 ps at SS (mean 507.1, spread
151.9 ps) and 277.2 to 393.5 ps at FF (spread 116.3 ps); the macros 405.6
to 436.8 ps at SS; ``pclk`` 187.0 to 248.9 ps at SS.

9 The project's checks on the final layout
==========================================

``scripts/final_checks.sh`` on the same build: fanout (at most 19 sinks),
floorplan (every target met on ``6_final.odb``, the lockup latch a DLLx1),
utilization (60.56%), SLVT (6.77% of 102,556 cells), stage use (every lane
stage 75.1% to 96.5% of the period at SS on the extracted wires), clock
report, reset paths (``s_grid_tready``, ``s_chan_tready`` +53.0 ps,
``m_sym_tvalid`` +74.7 ps) and the scan shift simulation (16 chains, 1,321
bits shifted through each, length and inversion as the chain report says)
passed. The four-state reset simulation failed::

   XSIM FAIL scan_out is 1x1xxxxxxx1x1xxx at 32.0 ns
   reset_xsim: FAIL a control output is unknown after reset

Each chain ends on a register without reset, so in functional mode
``scan_out`` shows its unknown state after reset. The check stays as it is
and the miss is listed in signoff/pending.

10 Global route with other adjustments
======================================

On a copy of the repaired tree, the global-route stage with layer
adjustments of 0.55 on M2, 0.45 on M3, 0.30 on M4 and 0.15 on M5 to M7
(in place of 0.25 on every layer) also cleared its overflow in 4 extra
rounds and moved wire from M2 to the upper layers::

   M2              538459        277754           51.58%             0 /  0 /  0
   M3              927411        398377           42.96%             0 /  0 /  0
   M4              932530        346382           37.14%             0 /  0 /  0
   M5             1247996        202151           16.20%             0 /  0 /  0
   M6              944597        177203           18.76%             0 /  0 /  0
   M7             1011343         14372            1.42%             0 /  0 /  0

M2 demand fell from 414,807 to 277,754 and M5 rose from 107,801 to
202,151.

The detailed router's first iteration on that global route (8 threads,
29.2 min, peak 20.8 GB) left 28,677 violations against 37,224, with M2
shorts down from 3,780 to 1,612 and M2 end-of-line keep-out from 10,356 to
7,623; M2 carried 150 mm of wire against 209 mm and M5 112 mm against
61 mm::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    276      0    307      0     91      0     15      0
   EOL                  0      0   1104      0    139      0    126      0     15      0     15      0      1
   Metal Spacing      784      0    519      0   1237      0    172      0    119      0     68      0      4
   Recheck             29      0   6217      0   4156      0   1068      0    151      0     24      0      0
   Short              148      1   1612     58    383     23    306     25    271     17    186      1      5
   eolKeepOut           0      0   7623      0    479      0    767      0     72      0     57      0      6

These adjustments are now in the global-route stage (``flow/route_global.tcl``).

11 Router patches lost in the ECO stage
=======================================

The DEF of the routed database (``5_2_route``) holds 210,497 patch
rectangles of the router; the final DEF of this run holds 347. The ECO stage
ran OpenRCX in the session that then saved ``5_3_eco.odb``, and OpenRCX
drops the router's patches from the database that it runs on (the finish
stage already wrote its views before extracting for that reason). Every view
after the ECO stage, and so the GDS that sign-off judged, lacks those
patches. How much of the routing, drc and lvs counts above comes from that
loss rather than from the router was not measured. ``flow/eco.tcl`` now extracts the routed
wires in a separate OpenROAD session and reads them as SPEF, so that its
timing is also the finish stage's.

The corrected stage was run with ``ECO_REPAIR = none`` on a copy of the
routed database, followed by the finish stage and ``flow/gds.sh`` (run
``real_route_3_eco``). Its ``5_3_eco.odb`` and final DEF keep all 210,497
patches, its timing reads -38.7 ps of setup (TNS -1.61 ns) and -55.4 ps of
hold, and the GDS streamed with no KLayout warning, so the 103 path-join
warnings of section 7 came from the wires that had lost their patches.
``signoff run --only routing,lvs`` on ``real_route_3_eco`` then found every
wire, via and pin of the database in the GDS (gds/wires passes, lvs 6 of 7
items) and 2,334 shorts, which come from the router's unfinished first
iteration; the routing item of that run was stopped before it ended, so
its count is not known. ``signoff run --only drc`` on the same GDS found 626 deck
violations against 30,029 (M4 bends 204, M4 spacing 297, vias 71, M1 width
25), so nearly all of the DRC count of section 8 came from the lost
patches.

12 Next steps
=============

* Route to the end with the new global-route adjustments and the corrected
  ECO stage, then judge routing, drc and lvs again.
* The scan ports and the handshake synchronizers in scan shift: hold of
  -293.5 ps between ``pclk`` and ``clk`` on the synchronizers' D pins.
* Skew between tree branches (151.9 ps at SS across the ``clk``
  registers): registers hang on upper buffers beside leaf buffers.
* ``scan_out`` unknown after reset in functional mode.
* The breadth-first walk of the ungated clock tree appears in both
  ``flow/cts.tcl`` and ``flow/route_global.tcl``; it belongs in one
  procedure of ``flow/setup.tcl``, a change that reruns every stage.
