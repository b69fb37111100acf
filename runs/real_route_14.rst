=====================================================================
real_route_14: the tree-driver ECO with its latency restored
=====================================================================

1 Run
=====

``make final views FLOW_CORES=13 ECO_SIGNOFF_CORES=13`` ran again in the
clone and build of ``real_route_13`` at ``fdb77c1``. Every stage through
the detailed route kept its content stamp, so the run began at the first
ECO round. The round's tree-driver step now puts BUFx16f ahead of a gate
or buffer that it sizes up, until the mean arrival at its loads' outputs
is again within 10 ps of what it was.

2 ECO
=====

The first round sized ``_161774_`` up as in ``real_route_13`` and put
four buffers ahead of it::

   _161774_ ICGx3_ASAP7_75t_R to ICGx5_ASAP7_75t_R, loads at 431.6 ps
     subtree 68.9 ps early
     subtree 52.1 ps early
     subtree 32.8 ps early
     subtree 13.5 ps early
     subtree -5.8 ps early
   Tree drivers sized up for slew: 1, buffers ahead of them for latency: 4

It also inserted 5 buffers on 3 nets for slew and 109 hold buffers (119
cells added or resized, against 66 in ``real_route_13``), and the router
took the changes from 1,047 violations to 0 in seven iterations.

The second round's checks found one signal pin over the slew limit, which
``real_route_13`` had left at 317.2 ps::

   FAIL  electrical   11 of 13 items passed, 336 s
           fail slew/func/SS: 1 pins over; worst u_tap_solver.work_re[0][1]$_DFF_P_/SI 0.324 ns (at most 0.32)
   PASS  slack        48 of 48 items passed, 337 s

That round inserted 2 buffers for slew and 26 hold buffers (hold had read
+2.3 ps, under the round's 5 ps margin), routed them from 264 violations
to 0, and the third round's checks passed::

   PASS  electrical   13 of 13 items passed, 339 s
   PASS  slack        48 of 48 items passed, 340 s
   figures: period_ns=1 setup_slack_ns=0.012762 hold_slack_ns=0.003736

The third round is the last that the flow runs, so a miss in its input
would have reached sign-off unrepaired.

3 Views and sign-off
====================

Finish, GDS and ``make views`` followed. ``make views-update`` changed the
LEF and both Liberty files (the pin list is unchanged), and they were
committed at ``5006ed4``. ``make signoff FLOW_CORES=13 SIGNOFF_CORES=13
SIGNOFF_ARGS=--record`` then ran once at that commit. The project's final
checks all passed, the views check held every arc within 5 ps or 5% at SS
and FF, and the whole sign-off ended as follows::

   PASS  electrical   13 of 13 items passed, 422 s
   PASS  slack        48 of 48 items passed, 427 s
   PASS  clocks       16 of 16 items passed, 990 s
   PASS  mutants      2 of 2 items passed, 1205 s
   SIGNOFF PASS pnc_top: 29 passed; not applicable: frozen, antenna, levels, faults, record

The buffers ahead of ``_161774_`` brought the stream port registers back
beside the mean arrival::

   pass port_skew/func/SS/clk: 0.047262 ns (at most 0.05), u_grid_writer.beat_data[16]$_DFF_P_/CLK at 0.5714, mean 0.5241; 0 of 971 port registers over

====================================  ==================  ==================
Figure                                ``real_route_13``   ``real_route_14``
====================================  ==================  ==================
Port-register skew, SS, TT, FF        67.1, 58.8, 49.4    47.3, 26.1, 17.2
                                      ps                  ps
Earliest register arrival at SS       487.1 ps            530.8 ps
Clock skew at SS (clock report)       137.9 ps            94.2 ps
Setup at SS, hold at FF               +12.8, +3.5 ps      +12.8, +3.7 ps
Worst signal slew at SS               317.2 ps            within 320 ps
Power at TT                           66.48 mW            66.51 mW
Verdict                               failed: clocks      PASS
====================================  ==================  ==================

The port-register skew at SS passes with 2.7 ps to spare, the setup slack
at SS with 12.8 ps and the hold slack at FF with 3.7 ps. runs/signoff.csv
is the ``--record`` output of this sign-off.

4 Not done
==========

No build of this content from an empty build folder was made: synthesis
to the power grid come from ``real_route_11``, placement to the detailed
route from ``real_route_12`` (placement and tree at 6 threads, later stages
at 13), so neither the repeat of the flow from a clean checkout nor its
result at other thread counts is shown for this layout. No release run
(``signoff run --release``) was made.
