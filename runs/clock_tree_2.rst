===========================================================
clock_tree_2: late branches moved up past shared parents
===========================================================

1 Runs
======

The clock-tree stages of flow/backend.mk (``4_1_cts`` and
``4_2_cts_repair``) were run by hand with 2 threads (3 for
``clock_tree_2b``) on the placed database of the current RTL from a run in
an empty build folder (``3_3_repair.odb``), each trial in a build folder of its own and from its own copy of the stage
scripts. Tree figures come from ``scripts/clock_report.tcl`` (SS and FF) and
``scripts/clock_slew.tcl`` (SS, TT and FF, with the specification's 60 ps at
TT given as ``CLOCK_SLEW_LIMITS="typical 60"``) on placement estimates with
clock wires on M5. The runs are listed in the following table.

=====================  =====================================================
Run                    Tree
=====================  =====================================================
``clock_tree_2_ref``   ``flow/cts.tcl`` before this record (the tree of
                       ``clock_tree_1a``)
``clock_tree_2a``      the latency trim moves a wholly late branch up one
                       level past a parent that may drive other branches
``clock_tree_2b``      as ``2a``, with branches that hold a gate driven
                       from an input port kept in place (stopped after
                       ``4_1``, section 5)
=====================  =====================================================

``clock_tree_2_ref`` repeats the figures of the same script run with 8
threads on this database (120.3 ps of skew at SS after ``4_2``, 7,666 hold
buffers), apart from 11 hold buffers.

2 Cause
=======

At the end of ``4_1`` in ``clock_tree_2_ref`` the ``clk`` registers spread
from 536.3 to 655.8 ps at SS. The early end sat on the trim window's lower
edge (555.9 +- 20 ps), and 4,824 registers lay in branches that were late
as a whole, each below a parent that also drove an early branch:

==============================  ===============  =========  ==============
Late branch                     Registers        Span (ps)  Parent's span
==============================  ===============  =========  ==============
``clkbuf_1_1__f_clk_refit``     792              572-625    565-625
``clkbuf_2_1_0_clk_regs``       399              606-621    555-621
``clkbuf_split_555``            299              574-617    555-621
``_154344_`` (gate)             122              579-644    555-644
``_154345_`` (gate)             87               585-656    544-656
==============================  ===============  =========  ==============

The builder puts delay chains both below the port and below the coarse
gates (``delaybuf_114_clk`` to ``delaybuf_116_clk`` under
``u_gate_refit.u_icg``), and the trunk copies of the tree stage hang several
branches on one net. The trim bypassed a buffer only where it drove a single
tree cell, so a chain buffer that fed two gates, one early and one late, was
never bypassed, and the late gate stayed 50 to 70 ps behind the window.

The two gates of the tail, ``_154344_`` and ``_154345_``, clock 209
registers spread over the die. Their builder trees span the whole die
(``_083311_``: 132 um by 146 um, four H-tree levels), the trim had removed
single-cell levels from the early branches, and the leaf cuts and trunk
halving put the far single registers four copies below the gate
(``clkbuf_split_552``, ``557``, ``506``, ``459``) where the early
branches have two. Inside ``_154345_`` the registers spread from 585.0 to
655.8 ps.

3 Fix
=====

The latency trim of ``flow/cts.tcl`` now moves a branch (a buffer or gate
and everything below it) whose registers all lie above the window from its
parent's output net to the parent's input net, where every register below
it stays within the window after. The parent need not drive that branch
alone. A buffer that drives a register is never skipped, nor a gate or a
port buffer. A parent that is left without loads is removed, which covers
the former bypass. One step is taken per branch and pass, in up to 10
passes. The stage log of ``clock_tree_2a`` gives::

   Trim window 555.9 +- 20.0 ps at SS over 20082 registers
   Trim pass 0: 40 branches changed
   Trim pass 1: 21 branches changed
   Trim pass 2: 8 branches changed
   Trim pass 3: 11 branches changed
   Trim pass 4: 8 branches changed
   Trim pass 5: 2 branches changed
   Trim pass 6: 0 branches changed
   Latency trim: 53 branches moved up a level, 15 buffers left without loads removed, 37 added

4 Results
=========

Skew is the spread of the rising clock arrival over the 20,082 ``clk``
registers in ``func``. Slew is the worst at a clock pin of a register or
macro, and no clock pin was over 60 ps at TT in either run. The worst tree
pin at TT was 159.5 ps before (``clkbuf_split_455/A``) and 153.0 ps after
(``clkbuf_0__083312_/A``), both buffer inputs. Setup and hold are the
stage reports' worst slacks. The two trees compare as follows.

==================================  =====================  =====================
Figure                              ``clock_tree_2_ref``   ``clock_tree_2a``
==================================  =====================  =====================
Skew func SS after ``4_1``          119.5 (536.3-655.8)    38.7 (535.9-574.6)
Skew func FF after ``4_1``          75.6 (323.6-399.2)     52.9 (312.2-365.1)
Skew shift SS after ``4_1``         67.4 (553.0-620.5)     27.5 (547.1-574.6)
Macros func SS after ``4_1``        471.5-532.2            462.1-478.0
WNS, TNS after ``4_1``              -169.1 ps, -6.05 ns    -140.0 ps, -5.47 ns
Worst hold after ``4_1``            -98.1 ps               -62.3 ps
Skew func SS after ``4_2``          120.3 (532.4-652.8)    40.3 (533.0-573.4)
Skew func FF after ``4_2``          78.0 (319.8-397.8)     51.8 (310.6-362.5)
Mean insertion func SS, ``4_2``     559.5                  552.0
Macros func SS after ``4_2``        469.8-529.1            460.6-475.3
Clock-pin slew TT after ``4_2``     34.8 ps                34.8 ps
Tree pins over 60 ps at TT          28 (``clk``), 2        35 (``clk``), 2
                                    (``pclk``)             (``pclk``)
Endpoints under hold before repair  3,581                  3,287
Hold buffers (``4_2``)              7,677                  6,147
WNS after ``4_2``                   +2.2 ps                -17.6 ps (1 endpoint)
Worst hold after ``4_2``            +1.1 ps                -6.5 ps
Design area after ``4_2``           28,272 um2             28,163 um2
Stage time ``4_1`` (2 threads)      22.9 min               31.4 min
==================================  =====================  =====================

The macro taps of ``clock_tree_2a`` came within 10.6 ps of their planned
80 ps of early skew (``u_sram_grid_a1`` and ``u_sram_grid_b1`` at
-10.6 ps, just past the 10 ps tolerance, which the stage reports as a
warning), against 7.5 ps in ``clock_tree_2_ref``.

5 Other trial
=============

``clock_tree_2b`` (3 threads) kept every branch that holds a gate whose
enable comes from an input port in place. The stage found 14 such gates
(the grid and channel-table writers' gates, among them ``_154344_`` and
``_154345_``), and the trim then moved 145 branches and removed 48
buffers. After ``4_1`` the skew at SS was 259.8 ps (536.2 to 796.0 ps),
and the worst hold was -281.9 ps, with the capture register
``u_grid_writer.beat_user[2]`` at 794.9 ps. The subtree was not examined.
The likely cause is branches moved below the two held gates onto the gate
outputs themselves, which already drove 23 to 42 fF, because the trim
checks only the branch that moves and not its new siblings. The repair of
this trial was stopped, and the change was not kept.

6 Open
======

* Setup after ``4_2`` misses by 17.6 ps at one endpoint, the clock-gating
  check of ``_154345_`` from the port ``s_grid_tlast``. The trim moved
  this gate three levels up its delay chain, so its clock arrives 56 ps
  earlier and the enable from the port has that much less time. Keeping
  the 14 gates with a port-driven enable in place failed as tried in
  ``clock_tree_2b`` (section 5). A rule that works must keep those gates
  in place and also leave their output nets unloaded, or check each
  gate's own gating slack before it moves. Neither has been run.
* Worst hold after ``4_2`` is -6.5 ps at FF (``u_grid_writer.grid_write_data``
  to ``u_sram_grid_a1.wdata_q``). The hold repair left it short of its
  10 ps margin, and why was not looked into. The stage also warned that
  setup was not fully repaired (``RSZ-0062``).
* ``scripts/clock_slew.tcl`` fails in both runs, on the tree pins over
  60 ps at TT and because the SDCs set no clock-path transition limit at
  SS and FF.
* The extra trim passes add 8.5 minutes to ``4_1`` at 2 threads.
* The clock scripts were not run on the global route's parasitics of this
  tree, nor were the detailed route and sign-off.
* The change is kept on the branch ``cts-tail`` (commit ``d9f2828``) and is
  not in the flow of the main line, whose ``make signoff`` run
  (real_route_6) was already past the tree stage. It goes into the flow
  once the gating miss above has a rule that holds.

7 Global route
==============

The stages of flow/backend.mk through the global route were run on the
same placed database with the tree of ``clock_tree_2a`` and 6 threads
(``make build/flow/5_1_grt.odb FLOW_CORES=6`` in a clone of ``cts-tail``,
run ``clock_tree_2a_grt``). The tree and its repair gave the figures of
section 4 again (6,138 hold buffers, setup -17.6 ps and hold -6.5 ps after
``4_2``). The global route beside real_route_6's, which has the tree of
``clock_tree_2_ref``, is given in the following table.

==============================  =====================  =====================
Figure                          real_route_6           ``clock_tree_2a_grt``
==============================  =====================  =====================
Overflow after extra rounds     0                      0
Hold buffers of the route       564                    625
Setup, session after the route  -52.6 ps, -4,868 ps    -46.8 ps, -5,200 ps
Hold, session after the route   -7.6 ps                -6.3 ps
Design area                     28,314 um2             28,209 um2
==============================  =====================  =====================

The worst setup path is the same in both (``u_tap_solver.fit_busy`` to
``stage1_digits[19]``), inside the tap solver and not set by the tree.
