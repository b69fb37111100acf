==========================================
scratch_floorplan_1: macro row and outline
==========================================

1 Run
=====

The first floorplan stage on the scratch top (41,561 cells after synthesis,
8 ``fakeram_256x128``) stopped while placing the second macro pair.

::

   [INFO MPL-0035] Macro u_sram_table.u_macro placed. Bounding box (51.732um, 59.424um), (68.452um, 143.424um). Orientation R0
   [ERROR MPL-0041] Couldn't place u_sram_grid_a0.u_macro. Found overlap with other macros: u_sram_table.u_macro.

2 Cause and fix
===============

Each macro's x was rounded to the nearest site on its own, so the back of
``u_sram_table`` rounded up by 6 nm into the next pair. The script now steps
along the row: each pair starts at the site at or after the previous pair's
east edge, so the backs of neighbouring pairs abut within one site.

The same run also showed ``place_macro`` moving every macro up by 24 nm to
put its M4 pins on tracks, which took the bottom edge off the row grid. Rows
(0.27 um) and M4 tracks (0.048 um) coincide every 2.16 um, so the core height
is now a multiple of 2.16 um and the macro bottom sits on that grid. The
width is then chosen to restore 54% utilization.

3 Figures
=========

The outline before and after the fix is compared in the following table.

=========================  ==================  ==================
Figure                     Before              After
=========================  ==================  ==================
Core (um)                  224.640 x 140.400   224.208 x 138.240
Aspect                     1.600               1.622
Utilization with macros    53.04%              53.98%
Macro bottom on row grid   no (59.424 um)      yes (60.480 um)
Macro overlap              MPL-0041            none
=========================  ==================  ==================

4 Open points
=============

The 2.16 um height step leaves the aspect ratio up to about 1.5% off 1.6:1.
``scripts/check_floorplan.tcl`` allows 2%.
