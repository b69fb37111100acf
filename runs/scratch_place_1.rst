==============================================
scratch_place_1: first pass through placement
==============================================

1 Run
=====

The scratch top (two multiply-add lanes, a tap-solver stub, APB registers and
the eight real ``pnc_sram`` wrappers) was taken from synthesis through
``3_3_repair.odb`` with ``make place``, then held to the CI gate and the
placement checks. Synthesis gave 41,561 cells (LVT 5%, RVT 79%, SLVT 16%),
4,047 flops and 29 clock gates, 26 of them from Yosys ``clockgate``. The
scan swap turned all 4,047 flops into ``SDFHx1`` and left the four reset
synchronizer flops alone.

2 Findings
==========

2.1 Repair cells off the supply nets
------------------------------------

The CI gate failed on the globally placed database::

   FAIL  place22786/VDD is not on a POWER net
   FAIL  place22786/VSS is not on a GROUND net
   FAIL  ... 22596 supply pins in all
   [ERROR PSM-0069] Check connectivity failed on VDD.

Port buffers and the buffers that timing-driven placement inserts are
created after ``global_connect`` ran in the power-grid stage. Every stage
now runs ``global_connect`` before it writes its database, using the rules
that the grid stage stored. PSM also reported every unlegalized cell as
unconnected, so the gate checks the grid by ``check_power_grid
-floorplanning`` and the cells' supply pins by net.

2.2 Unbuffered scan enable
--------------------------

The report after timing repair showed the scan-enable net driving every
``SE`` pin directly::

   g_lane[1].u_lane.l2_ii[1][22]$_DFF_P_/SE  320.00 47404.67 -47084.67 (VIOLATED)

``func.sdc`` holds ``scan_en`` at 0, and ``buffer_ports`` and
``repair_design`` skip nets under case analysis. The flow stages now read
``flow/flow.sdc``, which sources ``func.sdc`` and releases ``scan_en`` and
``test_mode``, so the enable tree is buffered and timed as data. Sign-off
still reads ``func.sdc`` and ``shift.sdc`` with their case analysis.

3 Figures
=========

Timing is at the slow corner with ideal clocks and placement parasitics,
after ``place_repair.tcl``. The two runs are compared in the following table.

=================================  ==============  ==============
Figure                             Before          After
=================================  ==============  ==============
WNS (ps)                           -104.0          -106.6
TNS (ps)                           -1,394          -1,196
Worst hold, ideal clocks (ps)      -15.1           -15.5
Worst slew on ``SE`` (ps)          47,405          within 320
Slew violations                    4,047 and more  5 (worst 342 ps)
Unconnected supply pins at gate    22,596          0
Standard cells after placement     51,655          51,858
SLVT share                         17.51%          17.06%
Utilization with macros            58.16%          58.21%
Most sinks of a lane register      17              16
=================================  ==============  ==============

The worst paths run through the scratch top's single-stage 16x16 and 12x12
multipliers, so the setup figures say nothing about the real lanes.

4 Not done
==========

Hold is not repaired before the clock tree. Five slew violations of up to
22 ps remain after ``repair_timing``. No global route was run, so there is
no overflow figure yet.
