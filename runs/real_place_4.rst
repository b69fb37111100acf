==============================================
real_place_4: placement with the grid sum cut
==============================================

1 Run
=====

The RTL with the grid writer's sum stage split (real_place_3, section 4)
was synthesized and placed with 4 threads (``make place FLOW_CORES=4`` in a
separate build folder, flow of commit ``df3b06f``). Timing is at SS with
ideal clocks and placement parasitics, 30 ps setup uncertainty and 5%
derates, as in real_place_2 and real_place_3. Synthesis took 19 min 45 s,
global placement 23 min and detailed placement with repair 5 min.

2 Figures
=========

==============================  ======================  ======================
Figure                          real_place_3            real_place_4
==============================  ======================  ======================
Synthesized cells               94,124                  93,856
Synthesized area                24,988 um2              24,969 um2
Cell area at floorplan          13,980.9 um2            13,961.4 um2
WNS, TNS at global placement    -123.5 ps, -31,914 ps   -37.0 ps, -917 ps
WNS, TNS at detailed placement  -130.6 ps, -43,054 ps   -48.7 ps, -1,553 ps
WNS, TNS after timing repair    -89.3 ps, -461 ps       -1.1 ps, -2.4 ps
Worst hold (ideal clocks)       -15.2 ps                -15.1 ps
Design area after repair        27,199 um2              26,978 um2
==============================  ======================  ======================

The project's checks on ``3_3_repair.odb`` gave::

   check_floorplan: all targets met in .../3_3_repair.odb
   utilization    57.82 % (limit 70 %)
   check_slvt: SLVT is 6.96 % of 94086 cells, within 28 %
   registers checked: 3492, most sinks: 21 (u_tap_solver.prep_denominator\[25\]$_DFFE_PP_)
   check_fanout: no lane or tap-solver register drives more than 24 sinks
   ok    s_grid_tready  slack 100.0 ps from rst_n
   ok    s_chan_tready  slack 68.1 ps from rst_n
   ok    m_sym_tvalid   slack 76.2 ps from rst_n
   stage_use: PASS, 7 stages within 0.6 to 1.0 of the period

The lane stages use 85.0, 93.1, 79.3, 94.3, 81.6, 92.5 and 77.4% of the
period (l1 to l7). The 16 scan chains hold 1,272 or 1,273 flops, with one
lockup latch.

The floorplan check first failed on this database::

   FAIL  scan_lockup_12_1 is a DLLx1_ASAP7_75t_R outside the scan chains

Repair had put a buffer (``wire13873``) between the lockup latch and the SI
pin that it feeds. The check now follows buffers from a latch's output to
an SI pin, as the stitch and the scan-enable tracing already did, and passes.

3 Diagnosis
===========

Cutting the deepest cone moved the whole netlist, not only the grid writer:
at global placement the worst slack rose from -123.5 to -37.0 ps and the
total from -31.9 to -0.9 ns. This is the effect described in real_place_2,
where ABC's ``dnsize`` relaxes every cone to the deepest one; with the sum
stage at three operands the deepest cone is shorter and every cone maps
faster. After repair seven endpoints miss, the worst in the refit::

   Startpoint: u_refit.stage3_column[0]$_DFF_P_
   Endpoint: u_refit.rhs_re[1][31]$_SDFFCE_PN0P_
                                 -1.1   slack (VIOLATED)

Placed WNS at SS in ``func`` is -1.1 ps, within the -50 ps target, and every
lane stage stays above 60% of the period.
