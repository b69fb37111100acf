==========================================================
real_place_3: placement after the tied clock gates moved
==========================================================

1 Run
=====

The CI run on commit ``8861401`` stopped at the gate on the globally placed
database::

   FAIL  check_setup: Warning: There are 26 unconstrained endpoints.
   flow_gate: 1 failures in build/flow/3_1_global.odb

The 26 endpoints are the SI pins of the sequencer's ``held_timer``
registers. Synthesis gave these registers two clock gates whose enable it
then tied high. The gate's arcs in the kit's Liberty depend on ``ENA`` and
``SE``, and with ``ENA`` held at 1 OpenSTA disables the unconditional
``CLK`` to ``GCLK`` arc and keeps only a falling-edge one, so no rising edge
reaches the registers::

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 235.98:293.73:53.41:61.37
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 222.12:281.18:114.48:135.56

The clock-tree stage already removed such gates, so the routed databases
were not affected, but placement and repair left these 26 registers
untimed. The removal now runs in the scan swap stage (``flow/scan_swap.tcl``,
commit ``df3b06f``), before placement.

The synthesized netlist of real_place_2 (RTL of ``b6b31c2``) was taken
through the scan swap, power grid, global placement, stitch, detailed
placement and repair with 4 threads in a separate build folder, with the
flow of ``df3b06f``.

2 Figures
=========

==============================  ======================  ======================
Figure                          real_place_2            real_place_3
==============================  ======================  ======================
Clock gates with tied enable    kept until the tree     2 removed at the swap
WNS, TNS at global placement    -145.1 ps, -30,988 ps   -123.5 ps, -31,914 ps
WNS, TNS at detailed placement  -189.9 ps, -44,944 ps   -130.6 ps, -43,054 ps
WNS, TNS after timing repair    -50.7 ps, -1,056 ps     -89.3 ps, -461 ps
Worst hold (ideal clocks)       -14.2 ps                -15.2 ps
Design area after repair        27,193 um2              27,199 um2
==============================  ======================  ======================

On the globally placed database the CI gate, the floorplan targets and
``signoff run --early`` passed::

   ok    check_setup is clean
   flow_gate: passed on .../3_1_global.odb
   check_floorplan: all targets met in .../3_1_global.odb
   PASS  constrained  19 of 19 items passed, 313 s
   PASS  sdc          21 of 21 items passed, 313 s

3 Diagnosis
===========

After repair the endpoints with negative slack, grouped by register, are::

   4  -89.3 ps  u_grid_writer.product_1_middle -> u_grid_writer.sum
   11 -43.9 ps  u_lane0.l1_prescale_imag -> u_lane0.l2_prescaled_imag
   4  -19.7 ps  u_refit.product_sum -> u_refit.sum_im
   2   -1.0 ps  u_refit.product_sum -> u_refit.sum_re

The worst path is the same grid writer path as in real_place_2: 29 cells
from ``product_1_middle`` to ``sum[28]``, 1,020.5 ps of arrival against
931.2 ps required. The sum stage adds six partial products of the two
14 x 14 bit products in 29 bits, which is the deepest cone of the flat
netlist (958 ps before placement, real_place_2), and repair reached -50.7
ps on one placement and -89.3 ps on this one. The placement alone does not
hold the target, so the path is cut in the RTL.

4 Fix
=====

The sum stage now adds the three partial products of each product
(``sum_1``, ``sum_2``), and the accumulate stage adds both sums to the
accumulator. Each product is at most 2^26 in magnitude, so each sum fits 29
bits and the accumulator receives the same value as before; the latency of
the fit is unchanged. The bench passed with the change (``signoff run
--only lock,design,bench``: 4,400 cycles of latency, 7,024 cycles of
symbol spacing). The placement of the changed RTL is run real_place_4.
