=============================================
dft_1: scan chains and lane stage use, placed
=============================================

1 Runs
======

``flow/scan_stitch.tcl`` was run on a copy of ``3_1_global.odb`` of run
real_place_1 (commit ``c2baa5c``, ``LANES`` = 1), then
``scripts/scan_shift_sim.py`` on the stitched database.
``scripts/stage_use.tcl`` was run on ``3_3_repair.odb`` of the same run, at the
slow corner with placement parasitics. The stitch stage is not yet part of the
flow's Makefile.

2 Scan
======

The 19,196 ``clk`` and 207 ``pclk`` scan flops form 16 chains of 1,212 to
1,213 flops with one ``DLLx1_ASAP7_75t_R`` lockup latch (chain 12). No chain
segment ends on one of the 160 flops fed from the other clock, every clock
gate takes SE from ``scan_en``, and only the four reset synchronizer flops are
unscanned. The shift simulation passed on all 16 chains (1,261 bits, 398 s).

3 Lane stage use
================

The use of each lane stage is given in the following table. Three stages are
over the period, so finding R8's figure is not met at placement.

=====  =======  =======  =======  =======  =======  =======  =======
Stage  l1       l2       l3       l4       l5       l6       l7
=====  =======  =======  =======  =======  =======  =======  =======
Use    95.3%    105.5%   84.6%    111.4%   88.1%    106.4%   88.4%
=====  =======  =======  =======  =======  =======  =======  =======

4 Not done
==========

Clock report and clock-pin slew were run only on a trial tree of a scratch
design. Neither SDC sets a clock-path transition limit yet.
