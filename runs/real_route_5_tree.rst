=======================================================
real_route_5_tree: the new clock tree on real_place_7
=======================================================

1 Run
=====

The clock-tree stages of this commit (leaves of at most 16 registers within
40 um, no register on an upper net, trunk nets halved over 45 ps at SS,
runs/clock_tree_1.rst) and the global route were run with 8 threads on the
placed database of real_place_7, the RTL before the factor fix of
rtl_check_2. The two netlists differ in the factor unit's operand select and
in ABC's mapping, so the figures show how the tree builds on a second
placement, not on the final netlist. The stages were started by hand on the
stage databases, because make would have rebuilt the synthesis for the new
RTL first.

2 Tree
======

The tree stage took 27 minutes and the repair 20 minutes. The stage log
gives::

   Registers moved from upper nets to leaves: 22, new leaf buffers for the rest: 0
   Trunk buffers copied for slew: 122, gates sized to ICGx5: 9
   Latency trim: 41 buffers bypassed, 59 added
   Scan links within one leaf net: 4670 of 20272 before, 17389 after

The repair added 384 setup buffers and 8,865 hold buffers (3,785 endpoints
under hold before it). Clock arrivals and skew after the repair, on
placement parasitics with clock wires on M5 (``scripts/clock_report.tcl``),
are given in the following table.

=====  ======  =========  ========  ========  ========  ========
Mode   Corner  Sinks      Min (ps)  Mean      Max       Skew
=====  ======  =========  ========  ========  ========  ========
func   SS      20,082     556.9     582.7     696.7     139.8
func   TT      20,082     413.2     441.0     529.8     116.6
func   FF      20,082     333.1     361.8     438.7     105.6
shift  SS      1,732      574.3     625.5     649.6     75.3
func   SS      8 macros   493.5     519.4     538.4     44.9
=====  ======  =========  ========  ========  ========  ========

The skew comes from a tail. Half of the ``clk`` registers are clocked by
577.1 ps at SS, 90% by 608.1 ps and 99% by 648.5 ps. The latest are the
grid writer's read registers (``read_has_minus`` at 696.7 ps, on a net
``clknet_split_436`` that the leaf cut made) and about 40 registers of the
factor unit behind one clock gate (``clknet_3_6__leaf__082287_``, 666 to
669 ps). The worst clock-pin slew of a register was 45.3 ps at SS and 34.3
ps at TT, so no clock pin was over the 60 ps bar at this stage; the worst
pin of the tree was a delay buffer's input (``delaybuf_94_clk/A``, 182.5 ps
at TT).

3 Global route
==============

The global route took 32.5 minutes. It had no overflow after its extra
rounds (M2 51.2% used), and its repair added 609 hold buffers. Setup
on the global route's parasitics was -60.6 ps at SS (TNS -15.7 ns) and hold
-17.1 ps, with the worst path inside the refit's normalization
(``u_refit.norm_first[2]`` to ``refit_a00[35]``, 33 stages, all SLVT).

The clock scripts on the global route's parasitics
(``CLOCK_GLOBAL_ROUTE = 1``) found the worst clock-pin slew of a register
or macro at 40.8 ps at TT and 47.9 ps at SS, with no clock pin over 60 ps
at TT. Inside the tree, 60 buffer inputs of ``clk`` were over 60 ps at TT
(a delay buffer's input at 141.4 ps, split leaf buffers at 99 to 119 ps)
and one of ``pclk`` (the root buffer, 84.5 ps).

4 Result
========

The tree meets the clock-pin slew bar when it is built, but on this
placement its skew at SS (139.8 ps) is not below real_route_4's 127.6 ps,
where on real_route_4's placement it had been 79.1 ps, and it needed 8,865
hold buffers. The late tail behind the leaf cuts and one factor clock gate
is the next thing to mend. The detailed route was not run.
