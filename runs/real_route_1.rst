===================================================
real_route_1: first pass from placement to GDS
===================================================

1 Run
=====

The placed database of real_place_2 (commit ``b6b31c2``) was taken through
the back-end stages of flow/backend.mk with 8 threads, by calling each stage
script as the make recipe does: clock tree (``4_1_cts``), repair after the
tree (``4_2_cts_repair``), global route (``5_1_grt``), detailed route
(``5_2_route``), the ECO stage (``5_3_eco``), fill and final views
(``6_final``) and GDS. This was a first pass, run to reach GDS and a whole
sign-off within the session, so three stage switches were set:
``GRT_QUICK = 1`` (no repair on global-route parasitics), ``ROUTE_ITERATIONS
= 20`` and ``ROUTE_ALLOW_DRC = 1`` (a dirty route is kept), and
``ECO_REPAIR = none``. Timing in the stage reports is at SS with propagated
clocks and placement or global-route parasitics.

2 Clock tree
============

The stage figures are given in the following table.

==================================  =========================================
Figure                              Value
==================================  =========================================
Run time, peak memory               677 s, 2.8 GB
Clock gates                         384 sized to ICGx3, 2 removed (enable
                                    tied high by synthesis)
Tree                                2,384 buffers (BUFx16f), 20,720 sinks
Slew buffers                        24 (clock-pin slew over 60 ps)
Latency trim                        591 +- 20 ps at SS over 20,126 registers,
                                    12 buffers bypassed, 35 added
Macro taps                          4 pin channels, within 8.3 ps of target
WNS, TNS after the tree             -194.2 ps, -23.6 ns
==================================  =========================================

The worst path after the tree is the enable of the coarse gate of the group
stage, launched by the core reset synchronizer near the leaves of the tree
and checked at the gate, which sits near the root::

   Startpoint: u_rst_sync_core.sync_rst_n$_DFF_PN0_
   Endpoint: u_gate_group.u_icg
                               -194.2   slack (VIOLATED)

The clock reaches the coarse gates about 170 ps after the root and the
registers about 600 ps after it, so every coarse gate's enable check loses
about 430 ps.

3 Repair after the tree
=======================

Repair at SS and FF took 1,454 s (2.7 GB). It inserted 13,017 hold buffers
for 14,137 endpoints, most of them scan paths from a flop's QN to the next
flop's SI. Design area rose from 27,193 um2 to 29,189 um2 (63% of the core).

==================================  =========================================
Figure                              Value
==================================  =========================================
WNS, TNS at SS                      -72.4 ps, -4.6 ns
Worst hold                          -76.3 ps (u_refit.period[1] to
                                    u_factor.stage3_dest[1])
==================================  =========================================

4 Global route
==============

The first global route, with the router's pin access, cleared its overflow
in 19 extra rounds (8 min)::

   Total          6204908       1372578           22.12%             0 /  0 /  0

The repair on global-route parasitics that followed worked through about
1,000 nets every 30 s of 117,000, so it was stopped, and the stage was run
again without it (``GRT_QUICK``). A run without the router's pin access had
not cleared the overflow after 32 rounds and was stopped too.

The stage run with ``GRT_QUICK`` again cleared the overflow (final report
total ``0 / 0 / 0``, 22.35% of resources used). Antenna repair found nothing,
as ASAP7 states no antenna rules::

   [INFO ANT-0002] Found 0 net violations.

On global-route parasitics the worst setup slack is -158.8 ps (TNS
-39.5 ns) and the worst hold -54.4 ps. The worst paths now run from the
grid bank read pipeline in ``pnc_top`` to the refit's sample registers, across
the die from the macro row to the south band::

   Startpoint: grid_read_pipe[2]$_DFF_P_
   Endpoint: u_refit.sample_b[0][4]$_SDFFCE_PN0P_
                               -158.8   slack (VIOLATED)

5 Logic checks on the clock-tree database
=========================================

``signoff run signoff/pnc_top.toml --only
gatesim,size,equiv,rtl,structure,crossings -D stage=4_2_cts_repair`` gave:

==========  ======  ==========================================================
Check       Result  Note
==========  ======  ==========================================================
size        pass    94,116 synthesized cells
equiv       pass    compared with ``scan_en`` = 0, scan outputs not compared
crossings   pass    5 of 5 items
gatesim     pass    24 of 24 items (1,443 s)
structure   fail    the scan lockup latch was not listed; now allowed
rtl         error   reading the RTL to gates had not ended after 15 minutes;
                    ``patience = 4`` is now set
==========  ======  ==========================================================

6 Detailed route
================

The detailed route stage first stopped at its fill step, because only LVT
fill cells were listed::

   [ERROR DPL-0050] No fillers found for RVTN.

With the fill and decap cells of every Vt flavour it ran on. The router's
pin access took about 20 minutes, and its first iteration had reached 30% of
the die by 09:11, with 16,603 violations so far::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 16603 violations.

By 09:44 the first iteration stood at 60% with 31,800 violations.

At that rate the 20 iterations of this pass could not end within the
session, so no routed database, ECO, fill, GDS or whole sign-off run came out
of this pass. The ECO and finish stages were run by themselves on an
unrouted copy of an earlier database only (clean run with nothing to repair;
fill and final views written, extraction stopped for want of wires), and the
GDS stream on that copy's DEF took 35 s.

7 Sign-off checks without a routed layout
=========================================

``signoff run signoff/pnc_top.toml --only lock,design,bench,coverage,mutants,
gatesim,size,equiv,rtl,structure,crossings,sdc,constrained,exceptions,rebuilt,
goals -D stage=5_1_grt -j 3 --record`` was run while the router ran. The SDC
checks need extracted wires and stopped (``extraction found no routed net``);
they passed on the placed database in the ``--early`` run of this session
(sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3). The rtl check's RTL
read was killed by the kernel at 26 GB while the router held most of the
memory::

   Out of memory: Killed process 10968 (yosys.bin) total-vm:27936760kB

The run took 63 minutes and ended in SIGNOFF FAIL (rtl, sdc, constrained and
exceptions; mutants open). Its figures were written to runs/signoff.csv by
``--record``; no layout or timing figure is among them. The other results
are in the following table.

==========  ======  ==========================================================
Check       Result  Note
==========  ======  ==========================================================
lock        pass    2 of 2
design      pass    14 of 14
bench       pass    16 of 16, figures unchanged
coverage    pass    99.6% lines, 99.5% branches
size        pass    94,116 synthesized cells
structure   pass    7 of 7, with the lockup latch, pready and the unread APB
                    bits listed
crossings   pass    5 of 5
equiv       pass    compared with ``scan_en`` = 0
rebuilt     pass    feed points equal to the power-grid stage's
gatesim     pass    24 of 24 (3,440 s)
goals       pass    3 of 3, latency margin 168 cycles, spread 0
mutants     open    25 of 30 over all modules, 17 of 20 in control
rtl         error   RTL read killed out of memory
==========  ======  ==========================================================

8 Next
======

* Route with the memory to spare for the rtl check, or run that check alone.
* Setup on route parasitics is -158.8 ps in the grid read path to the refit,
  which crosses the die. The grid bank data needs a register stage near the
  refit, or the refit's sample capture a cycle later.
* The coarse clock gates' enable checks lose about 430 ps to the tree. The
  enable registers (sequencer windows and the core reset synchronizer's
  copy for the gates) belong near the root of the tree.
* 13,017 hold buffers went mostly into scan paths; chain order by clock
  branch, not only by place, would cut them.
