==============================================
clock_tree_3: a gating-slack bound on the trim
==============================================

1 Run
=====

The latency trim of ``clock_tree_2a`` moves late branches up and took the
skew at SS from 120.3 to 40.3 ps, but it moved the gate ``_154345_`` three
levels up its delay chain, so that the gate's enable from the port
``s_grid_tlast`` missed by 17.6 ps after ``4_2`` (runs/clock_tree_2.rst).
Meanwhile the whole sign-off of ``real_route_6``, built without the trim,
failed on the port registers' skew against the mean arrival (75.7 ps at
SS, 50 allowed), on the late branches that the trim moves up.

This trial (commit ``0f55cd2``) bounds the
trim: a branch moves only where every clock gate in it keeps 10 ps of
setup slack at its enable after the move, counting the skipped delay. The
tree stage (``flow/cts.tcl``) was run by hand with 4 threads on
``real_route_6``'s placed database (``3_3_repair.odb``) in a build folder
of its own.

2 Result
========

The trim did not settle, and its passes grew::

   Trim window 555.9 +- 20.0 ps at SS over 20082 registers
   Trim pass 0: 49 branches changed
   ...
   Trim pass 5: 80 branches changed
   Trim pass 6: 113 branches changed
   Trim pass 7: 0 branches changed
   Latency trim: 330 branches moved up a level, 101 buffers left without loads removed, 38 added, 273 moves held for gating slack

After ``4_1`` the stage report gave WNS -553.7 ps (TNS -210.6 ns) and a
worst hold of -689.1 ps, against -169.1 ps and -98.1 ps for the tree of ``real_route_6``.
A path to ``refit_b1[56]`` timed on the stage's database shows the cause::

   91  105.70  505.03  263.16  475.83 ^ u_gate_refit.u_icg/GCLK (ICGx3_ASAP7_75t_R)

The bound held the refit's gate where it was, and the trim then moved the
branches below that gate up one level at a time until 91 of them hung on
the gate's own output, a load of 105.7 fF with a slew of 505 ps at SS. The
trim checks the arrival of the branch that moves, but not the load of the
net that receives it, so the held gate's output took every branch below
it. ``clock_tree_2b``, which held gates with a port-driven enable in place,
failed the same way (runs/clock_tree_2.rst, section 5).

=================================  ================  ================
Figure after ``4_1``               ``real_route_6``  with the bound
=================================  ================  ================
WNS, TNS at SS                     -169.1 ps, -6.1   -553.7 ps, -210.6
                                   ns                ns
Worst hold                         -98.1 ps          -689.1 ps
Load on ``u_gate_refit.u_icg``     not recorded      91 pins, 105.7 fF
=================================  ================  ================

3 Load bound
============

A second trial (``clock_tree_4``) added a bound of 12 loads on the net that
takes a moved branch to the trim of ``0f55cd2``, and was run the same way.
The change was::

   set new_net [[$parent findITerm A] getNet]
   set new_loads 1
   foreach iterm [$new_net getITerms] {
       if {[$iterm isInputSignal]} { incr new_loads }
   }
   if {$gating ne "" && $gating - $delay < $gate_margin} {
       incr gate_held
   } elseif {$new_loads > $trim_max_loads} {
       incr load_held
   } elseif {$low - $delay >= $trim_target - $trim_window} {

The trim then ended after nine passes::

   Latency trim: 298 branches moved up a level, 83 buffers left without loads removed, 38 added, 366 moves held for gating slack, 338 for load

``scripts/clock_report.tcl`` on its ``4_1_cts.odb`` gave the ``clk``
registers 536.2 to 677.0 ps at SS, 140.8 ps of skew, where the tree of
``clock_tree_2a`` had 38.7 ps after ``4_1`` and that of ``real_route_6``
119.5 ps. Held gates keep their late branches whole, and the load bound
stops the branches below them from moving up, so the late tail stays.

=================================  ================  ================  ================
Figure after ``4_1``               ``real_route_6``  gating bound      gating and load
=================================  ================  ================  ================
WNS at SS                          -169.1 ps         -553.7 ps         -157.2 ps
TNS at SS                          -6.1 ns           -210.6 ns         -9.0 ns
Worst hold                         -98.1 ps          -689.1 ps         -144.4 ps
Skew of ``clk`` registers, SS      119.5 ps          not measured      140.8 ps
=================================  ================  ================  ================

4 Decision
==========

Neither bound is kept. The flow takes the trim of ``clock_tree_2a`` as it
was tried (``d85cf3b``), since its tree kept every register clock pin under
60 ps at TT and left one gating check 17.6 ps short, which the ECO rounds
are to repair. A trim that holds a gate must still bring that gate's registers into the
window, for example by delaying the other branches instead, and that has
not been tried.

5 Open
======

The repair stage after the tree was not run for either trial.
