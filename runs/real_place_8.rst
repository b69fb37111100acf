======================================================
real_place_8: placement of the RTL of the rtl_check_2 fix
======================================================

1 Run
=====

The RTL with the factor unit's reciprocal selected by
``issue_round_scale`` (specification, section 13) was taken through
``make place-checks`` from an empty build folder with 6 threads, in 49.4
minutes, on the flow of this commit: register arrays mapped before the
memory passes, flops named after their RTL bits, the frozen outline, chain
ends on reset flags and the lockup latch kept from placement repair. The
machine was shared with a clock-tree and global-route run of 8 threads.

2 Result
========

Synthesis gave 92,857 cells and 24,852.8 um2 with the macros. The floorplan
stage reported::

   core               273.456 x 170.640 um (1.603:1)
   die                282.096 x 179.280 um
   utilization             53.75 %

The stitch traded all 16 chain ends for reset flags, the farthest 108.3 um
from the flop that it replaced. The stage figures are given in the
following table, beside those of real_place_7 (the RTL before the fix).

==============================  ==================  ==================
Figure                          real_place_7        real_place_8
==============================  ==================  ==================
Synthesized cells               91,867              92,857
WNS, TNS at global placement    -121.2 ps, -16.0 ns +8.9 ps, 0
WNS at detailed placement       not read            -87.5 ps
WNS, TNS after repair           -1.6 ps, -6.6 ps    +0.1 ps, 0
Hold before the tree            -15.3 ps            -14.5 ps
Design area after repair        26,916 um2          26,795 um2
SLVT                            5.83%               7.86% of 92,227
Most sinks of a lane register   19                  20
==============================  ==================  ==================

``check_floorplan`` (with the lockup latch at DLLx1), ``check_utilization``,
``check_slvt``, ``check_fanout`` and ``check_reset_paths`` passed on
``3_3_repair.odb``. The placed setup target (WNS at least -50 ps) is met
with 50.1 ps to spare.

The rtl check on this placed database is given in section 3.

3 rtl check
===========

``signoff run signoff/pnc_top.toml --only rtl -D flow=... -D
stage=3_3_repair -j 4`` on this placed database ended in 10.3 minutes::

   PASS  rtl          6 of 6 items passed, 597 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more

The check is known to end and pass on the placed netlist before the route.
The CI gate, the floorplan check and ``signoff run --early`` were also run
on this run's ``3_1_global.odb`` (section 4).

4 CI checks on the global placement
===================================

``scripts/flow_gate.tcl`` and ``scripts/check_floorplan.tcl`` passed on
``3_1_global.odb``, and ``signoff run --early`` on it passed lock,
placement, exceptions, constrained and sdc (5 checks, 320 s at ``-j 3``).
