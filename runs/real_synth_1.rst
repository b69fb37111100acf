========================================
real_synth_1: first synthesis of the RTL
========================================

1 Run
=====

``make synth`` was run on ``rtl/`` as it stood in the work tree after the
commit of the full RTL (``LANES`` = 2), with the settings of
``flow/config.mk``. Other engineers were still editing the RTL.

2 Findings
==========

The first attempt stopped in ORFS's memory guard::

   - Largest single memory instance: 5376 bits (module pnc_top)
   - SYNTH_MEMORY_MAX_BITS: 4096
   - Status: FAIL
   Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

The largest arrays (4 x 1,344 and 2 x 1,152 bits) are register arrays that
the RTL keeps in flops by design, so ``SYNTH_MEMORY_MAX_BITS`` was raised to
8,192. The second attempt synthesized in 27 minutes on one thread (Yosys
peak about 16 GB).

3 Figures
=========

The synthesized netlist is summarized in the following table, against the
plan's estimate.

============================  ===========  ============
Figure                        Synthesis    Plan
============================  ===========  ============
Standard cells                130,043      about 52,000
Flops (``DFFHQNx1``)          21,675       not given
Reset synchronizer flops      4            4
Clock gates (``ICGx1``)       440          not given
SLVT share                    11.2%        at most 28%
Standard-cell area (um2)      17,517       about 7,300
Total area with macros (um2)  28,753       about 18,500
============================  ===========  ============

At 54% and 1.6:1 this area gives a core of about 53,250 um2, or about
293 um x 181 um, against 234 um x 146 um in the plan. The macro row of
190 um still fits. This outline is computed, not run.

Flops by unit, from the register names: ``u_out_reorder`` 4,288,
``u_factor`` 2,949, ``u_group_stage`` 2,795, ``u_lane0`` 2,124,
``g_lane1.u_lane1`` 2,088, ``u_grid_writer`` 2,038, ``u_refit`` 1,656,
``u_tap_solver`` 1,103, the eight SRAM wrappers 1,712 (bank B's input
registers were merged with bank A's).

4 Not done
==========

A second synthesis started on later RTL edits and was stopped, so no
floorplan or placement of the real RTL exists yet. With 130,000 cells
synthesis alone takes about half of the 20 minutes that CI aims at.
