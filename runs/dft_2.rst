==============================================
dft_2: SRAM enables in shift, before and after
==============================================

1 Cause
=======

``pnc_sram`` applied ``test_mode`` ahead of its input registers and drove the
macro's ``ce_in`` and ``we_in`` straight from ``ce_q`` and ``we_q``. The scan
swap makes those registers scan flops, so in shift they held pattern bits
and every macro was enabled and written at random. Case analysis on
``test_mode`` ended at the registers' D pins, so timing showed nothing.

2 Fix
=====

``ce_in`` and ``we_in`` are now ``ce_q & ~test_mode`` and ``we_q &
~test_mode`` at the macro, and the register-side gating is dropped. With
``test_mode`` at 0 the function is unchanged. ``scripts/scan_shift_sim.py``
now also samples both enable pins of every macro 1 ns ahead of each rising
edge of the shift and fails on any value other than 0.

3 Runs
======

Both builds ran ``make build/<folder>/3_1_stitch.odb FLOW_CORES=4`` side by
side from an empty build folder, the first with ``FLOW_RTL`` set to the RTL
of ``acc6794``, the second on ``9e54e42``. Each took 19 minutes (synthesis
6, floorplan to power grid 1.5, global placement 11.3, stitch 0.3). The shift
simulation then ran on each ``3_1_stitch.odb`` with its
``reports/scan_chains.rpt`` and took 141 s.

On ``acc6794`` every chain shifted and every enable failed::

   u_sram_grid_b0.u_macro       ce_in     49     1217  FAIL ce_in of u_sram_grid_b0.u_macro is x at cycle 0 and first 1 at cycle 1219
   u_sram_table.u_macro         we_in     27     1260  FAIL we_in of u_sram_table.u_macro is x at cycle 0 and first 1 at cycle 1260
   scan_shift_sim: FAIL 16 of 16 macro enables leave 0 in shift, first ce_in of u_sram_dec.u_macro is x at cycle 0 and first 1 at cycle 1269

On ``9e54e42`` the check passed::

   scan_shift_sim: PASS, 16 chains shift 1316 bits and 8 macros hold ce_in and we_in at 0

Synthesis merges the three grid wrappers of a bank into one ``ce_q`` and one
``we_q``, so eight flops drive the 16 pins. They sit at positions 1,217 to
1,267 of chains 5 and 10, so each enable is unknown until the pattern reaches
its flop and is then 1 in about half of the remaining cycles. The two builds
are compared in the following table.

==========================  ================  ================
Figure                      ``acc6794``       ``9e54e42``
==========================  ================  ================
Chains that shift           16 of 16          16 of 16
Scan flops                  20,287            20,287
Macro enables held at 0     0 of 16           16 of 16
Cycles at 1, per enable     25 to 49          0
Cycles unknown, per enable  1,217 to 1,267    0
Shift-mode paths to ce_in   8 timed           none (constant)
==========================  ================  ================

The last row comes from ``report_checks`` to the eight ``ce_in`` pins under
``constraints/shift.sdc`` on ``2_3_pdn.odb``. Under ``constraints/func.sdc``
the ``clk`` setup slack to ``ce_in`` is +741.7 ps after the fix against
+747.7 ps before, at the slow corner with ideal clocks.

``tests/scripts/bad_inputs.sh`` ran on the ``9e54e42`` build. The new
faulty inputs of ``scan_tiny.v`` were caught::

   caught  scan_shift_sim_macro_enable (exit 1):
           u_sram_table.u_macro         we_in     21        2  FAIL we_in of u_sram_table.u_macro is x at cycle 0 and first 1 at cycle 4
   caught  scan_shift_sim_seven_macros (exit 1):
           scan_shift_sim: FAIL .../scan_tiny_seven_macros.v holds 7 fakeram_256x128 instances, not 8
   caught  scan_shift_sim_open_enable (exit 1):
           scan_shift_sim: FAIL u_sram_grid_b1.u_macro: no net on ce_in

4 Not done
==========

No build went past ``3_1_stitch``, so ``scripts/final_checks.sh``, the views
and sign-off were not run on the new RTL. ``CLOCK_ODB`` named a database
without a clock tree, so ``clock_slew_tight`` of ``bad_inputs.sh`` failed for
that reason and proves nothing here. The mutant draw and the function
benches of sign-off were not run on the new ``pnc_sram``.
