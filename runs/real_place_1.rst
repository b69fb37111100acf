==============================================
real_place_1: first placement of the real RTL
==============================================

1 Run
=====

``make place`` was run at commit ``c2baa5c`` (``LANES`` = 1) with 8 threads:
synthesis, floorplan, power grid, scan flop swap and timing-driven global
placement, detailed placement and timing repair (``3_3_repair.odb``). Timing is at SS with ideal clocks and placement
parasitics, 30 ps setup uncertainty and 5% derates.

2 Figures
=========

The placed design is summarized in the following table.

==============================  =======================================
Figure                          Value
==============================  =======================================
Synthesized cells               96,589 (as real_synth_2)
Instances after placement       106,748 (taps, tie and repair buffers)
Core, die                       274.752 x 170.640 um, 283.392 x 179.280 um
Floorplan utilization           54.02% with macros
Design area after placement     27,961 um2, 60% of the core
WNS, TNS at global placement    -248.4 ps, -440,910 ps
WNS, TNS at detailed placement  -254.6 ps, -444,544 ps
WNS, TNS after timing repair    -187.0 ps, -320,349 ps
Worst hold (ideal clocks)       -14.1 ps
Design area after repair        27,979 um2, 59.68% of the core
SLVT share after repair         10.11% of 108,015 cells
Most sinks on a lane register   19 (u_lane0.l4_forward_digits_imag_b[22])
Placer's routing overflow       11.8 (estimate, no global route)
==============================  =======================================

The floorplan check (``scripts/check_floorplan.tcl``) and the flow gate
(``scripts/flow_gate.tcl``) pass on ``3_1_global.odb``, and the utilization,
SLVT and fanout checks pass on ``3_3_repair.odb``::

   check_floorplan: all targets met in build/flow/3_1_global.odb
   flow_gate: passed on build/flow/3_1_global.odb

3 Diagnosis
===========

The worst paths all lie in the refit. After repair the worst ends in its
multiplier (``u_refit.stage1_x`` to ``u_refit.product``, -187.0 ps) and the next
in its accumulators. At global placement the tool's own path was::

   Startpoint: u_refit.product[0][60]$_DFF_P_
   Endpoint: u_refit.upper_re[0][72]$_SDFFCE_PN0P_
   ... 11 x MAJx2_ASAP7_75t_SL in a row ...
   1194.9   data arrival time
   -248.4   slack (VIOLATED)

A registered product is added into a 73-bit accumulator in one cycle, and
Yosys maps the add as a ripple carry of majority gates, 1,195 ps against the
946 ps available. The fix is in the RTL, not the flow: split each refit
accumulator into a low and a high half with a registered carry between them
(or keep the sums in carry-save form and resolve them once, when the refit
closes), so that no cycle carries more than about 40 bits. The refit has
slack in its schedule for one more cycle of latency. The endpoints of the
other units were not yet examined in this run.

4 Reset paths
=============

OpenSTA leaves preset and clear arcs out by default, so the path from ``rst_n``
through the reset synchronizer's asynchronous clear to the gated handshake
outputs is not timed by the flow. ``scripts/check_reset_paths.tcl`` enables
those arcs and reads the slack on ``3_2_detail.odb``::

   FAIL  s_grid_tready  slack -261.1 ps from rst_n
   FAIL  s_chan_tready  slack -315.4 ps from rst_n
   FAIL  m_sym_tvalid   slack -160.8 ps from rst_n

The outputs were gated by the synchronizer's output, which also resets every
control flop, so the gate hangs on a buffered tree of high fanout (a NOR2x1
alone takes 164 ps). The ports are now gated by ``rst_n`` itself, and the units
keep their synchronous reset from the synchronizer, which holds their ready
and valid flops low until two cycles after release. This change was made
after the run and has not been placed again.

5 Not done
==========

Placement WNS is not within the -50 ps of the specification's placement
target. The refit's multiplier stage also needs a cut. The stage-use figures of
the lane were not measured in this run.
