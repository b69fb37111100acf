=============================================================
real_place_7: the slicer table, flop names and frozen outline
=============================================================

1 Runs
======

The RTL with the slicer's threshold table (section 13 of the specification)
was synthesized with the new mapping of register arrays and flop names
(``make synth``, 4 threads, 16.9 min, peak 4.9 GB before ABC) and taken
through ``make place-checks`` with 8 threads. The first placement used the
outline that the floorplan stage then still derived from the netlist; the
second used the frozen outline. The machine was shared with other long runs
throughout (load average 15 to 24 on 15 cores), so the times are long.

2 Synthesis and the rtl check
=============================

Synthesis gave 91,867 cells and 24,754.5 um2 with the macros (93,856 and
24,968.9 um2 for ``4d71576``). The rtl check, ``signoff run --only rtl
-D stage=1_synth -j 4``, ended in 1,644 s::

   OPEN  rtl          5 of 6 items passed, 1644 s
           fail registers: 134 of 21004 registers' next states differ from the RTL: u_factor.partial_carry[10], ...

The same check on the placed database (``-D stage=3_3_repair -j 3``) ended
in 1,441 s with the same 134 registers and a note that the lockup latch has
no partner. Its points, by register, are given in the following table.

====  ==========  ==========================================================
Bits  Kind        Registers
====  ==========  ==========================================================
72    differs     ``u_factor.partial_sum``
62    differs     ``u_factor.partial_carry``
52    undecided   ``feed_y``, grid writer products, ``u_refit.stage1_y``,
                  ``pilot_value`` and lane registers (random runs)
1     no partner  ``scan_lockup_15_1``
====  ==========  ==========================================================

The sweep buffer, ``l5_sweep`` and the refit's ``rhs`` registers of
rtl_check_1 are proved now. The factor's carry-save pair is open
(signoff/pending).

3 Outline
=========

The floorplan stage sized the core at 54% of the arriving netlist, so the
smaller netlist got a die of 279.720 x 179.280 um. Global placement on it
ended at -913.8 ps::

   Startpoint: u_lane0.l6_weight_digits_real_a[4]$_DFF_P_
   Endpoint: u_lane0.l7_weight_sum_real[7]$_DFF_P_
     11   39.2  515.8  209.1  209.1 ^ u_lane0.l6_weight_digits_real_a[4]$_DFF_P_/QN
      1   12.8  481.7  344.7 1785.0 ^ ...g_level[4].g_group[0].g_bit[7].g_adder.u_adder/SN (FAx1_ASAP7_75t_L)
                            -913.8   slack (VIOLATED)

The lane's weight tree had been pulled apart in the strip west of the
macros: its flops spread over y = 4.7 to 171.1 um, where they had spread
over 33.4 to 46.7 um in real_route_4, and the synthesized netlist alone
(no wires) had +45.7 ps on the same endpoints. The outline is frozen
(specification 12.4), so the floorplan now sets the core to 273.456 x
170.640 um and only reports the utilization (53.54%). The run was stopped
during placement repair and started again from the floorplan.

4 Chain ends and the lockup latch
=================================

The stitch now ends every chain on a valid, active or busy flag with a
synchronous reset to ``rst_n``. With only free-running flags allowed it
found five and stopped::

   Error: scan_stitch.tcl, 413 scan_stitch: no free flag of clock clk to end chain 5

The unit clock gates of the RTL open while ``rst_n`` is low (sequencer,
``enable_* = ... | ~rst_n``), so flags behind them count too. Then 15 of
the 16 chain ends were traded, the farthest 113.0 um from the flop that it
replaced. The lockup latch is dont_touch during placement repair, and the
floorplan check passed on ``3_3_repair.odb`` with it at DLLx1.

5 Result
========

The placement figures of both runs are given in the following table.

=============================  ====================  ====================
Figure                         derived outline       frozen outline
=============================  ====================  ====================
Die                            279.720 x 179.280 um  282.096 x 179.280 um
Starting utilization           54.01%                53.54%
WNS, TNS at global placement   -913.8 ps, -113.9 ns  -121.2 ps, -16.0 ns
WNS at detailed placement      -664.9 ps             not read
WNS, TNS after repair          stopped               -1.6 ps, -6.6 ps
Hold before the tree           -15.4 ps              -15.3 ps
Design area after repair       n/a                   26,916 um2 (58%)
SLVT                           n/a                   5.83% of 93,953 cells
=============================  ====================  ====================

The worst path at global placement of the second run lies in the factor's
divider (``u_factor.u_divider.remainder[1]`` to ``remainder[32]``, 27
stages and no wire over 10 fF), and placement repair brought it within
the period. ``check_floorplan``, ``check_utilization``, ``check_slvt``,
``check_fanout`` (19 sinks at most) and ``check_reset_paths`` passed on
``3_3_repair.odb``. The trial change of rtl_check_1 had placed at -102.3
ps after repair, with the old mapping and the derived outline.

The four-state reset simulation (``scripts/reset_xsim.py``) was run on a
netlist written from ``3_3_repair.odb`` without the physical cells, as the
finish stage writes ``6_final.v``. It passed, with ``scan_out`` known in
every cycle after reset::

   XSIM ID read 504e4301 at 455.3 ns
   XSIM PASS at 755.3 ns
