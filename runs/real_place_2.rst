=================================================
real_place_2: placement of the re-timed RTL
=================================================

1 Run
=====

The RTL of commit ``b6b31c2`` was synthesized and placed with 8 threads
(``make place``; the stitch, detailed placement and repair stages were run
by hand with the same scripts after a stop described in section 4, and
then stamped, commit ``3a29d27``). Timing is at SS with ideal clocks and
placement parasitics, 30 ps setup uncertainty and 5% derates.

The refit, tap solver, factor unit, lanes, grid and table writers, output
reorder and sequencer had been re-timed in the RTL after real_place_1 (commits
``a974b12``, ``657bb84`` and ``b6b31c2``). In each unit the long paths were
cut by carry-save forms, selects decoded a cycle early from registers, split
products and moved tree levels. Outputs, latency and spacing are unchanged.

2 Figures
=========

The placed design is summarized in the following table, against
real_place_1.

==============================  ======================  ======================
Figure                          real_place_1            real_place_2
==============================  ======================  ======================
Synthesized cells               96,589                  94,124
Synthesized area                25,098 um2              24,988 um2
WNS, TNS at global placement    -248.4 ps, -440,910 ps  -145.1 ps, -30,988 ps
WNS, TNS at detailed placement  -254.6 ps, -444,544 ps  -189.9 ps, -44,944 ps
WNS, TNS after timing repair    -187.0 ps, -320,349 ps  -50.7 ps, -1,056 ps
Worst hold (ideal clocks)       -14.1 ps                -14.2 ps
Design area after repair        27,979 um2              27,193 um2
Utilization after repair        59.68%                  58.23%
SLVT share after repair         10.11% of 108,015       6.54% of 96,719
Most sinks on a lane register   19                      19
==============================  ======================  ======================

The project's checks on ``3_3_repair.odb`` gave::

   check_floorplan: all targets met in build/flow/3_3_repair.odb
   utilization    58.23 % (limit 70 %)
   check_slvt: SLVT is 6.54 % of 96719 cells, within 28 %
   check_fanout: no lane or tap-solver register drives more than 24 sinks
   ok    s_grid_tready  slack 97.0 ps from rst_n
   ok    s_chan_tready  slack 69.4 ps from rst_n
   ok    m_sym_tvalid   slack 80.9 ps from rst_n
   stage_use: PASS, 7 stages within 0.6 to 1.0 of the period

The lane stages use 85.0, 98.2, 78.3, 94.6, 75.4, 94.5 and 77.8% of the
period (l1 to l7). The 16 scan chains hold 1,270 or 1,271 flops, with one
lockup latch where chain 11 passes from ``pclk`` to ``clk``.

3 Diagnosis
===========

After repair the worst paths end in the grid writer's sum and the lane's
second stage::

   Startpoint: u_grid_writer.product_1_middle[1]$_DFF_P_
   Endpoint: u_grid_writer.sum[28]$_DFF_P_
                                -50.7   slack (VIOLATED)
   Startpoint: u_lane0.l1_prescale_real[46]$_DFF_P_
   Endpoint: u_lane0.l2_prescaled_real[12]$_DFF_P_
                                -49.3   slack (VIOLATED)

Both units had at least +290 ps of slack when synthesized alone. In the
flat netlist, before placement and with every clock at 1 ns, the deepest
register path is 958 ps (the same grid writer path), and the next endpoints
(the lane's result and second stage, the factor unit's divider) lie within
30 ps of it. ABC's stock speed script ends
in ``upsize`` and ``dnsize`` with no delay target, and ``dnsize`` slows every
cone down to the deepest one. A delay target on ``&nf``, ``upsize`` and
``dnsize`` (tried on a small multiplier, and in a full synthesis, which gave
the same 94,124 cells and the same area) did not change that: ``dnsize`` relaxes to the larger of its target and the current
worst delay, and ``&nf -D`` had no effect. The remaining misses are
therefore set by the deepest cone of the whole block, not by one unit.

WNS after repair is 0.7 ps short of the -50 ps target at placement.

4 Stops on the way
==================

The stitch stage first stopped::

   scan_stitch: SE of u_factor.a_im\[0\]$_DFFE_PP_ is not on scan_en

Timing-driven placement now buffers ``scan_en`` into a tree 17 levels deep,
because the flow no longer times setup from it. The stitch traced 16 buffers
back from each SE pin. It now follows up to 64, and the floorplan check up to
128. The floorplan check also took the stitch's lockup latch for an unscanned
flop, and now accepts a ``DLLx1`` that feeds an SI pin.
